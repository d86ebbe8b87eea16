# Kiska-IRC

Kiska-IRC (`kiska_irc`) is the uplink interference-covariance and IRC weight
engine of a 5G base-station baseband SoC. For each 6-RB group of a 273-RB,
30 kHz carrier it sums the spatial covariance of the DMRS residuals over eight
antenna ports and the slot's two DMRS symbols, shrinks it toward its scaled
trace, normalizes it with one block exponent and inverts it by LDL^H for the
rejection combiner. It is one flat ASAP7 block with six SRAM macros, clocked
at 1.125 GHz at SS, with an AHB-Lite control port.

<img src="doc/images/layout.png" alt="routed kiska_irc, release 1.2 (run rel15)" width="640">

Release 1.2 is commit `05a601c`, and it is signed off. Its build, run
`rel15`, is a clean clone with an empty `build/` at 14 threads. It built
commit `ac59f07` through detailed routing, moved to `e28c4b4` for the ECO,
and was resumed at `05a601c` after the ECO, once the flop stage had been
mended. The RTL, constraints and stage scripts of every stage up to the ECO
are the same in the three commits, and each stage's stamp (a hash of its
inputs) stayed unchanged across both moves, so a clean build of `05a601c`
at 14 threads runs every stage on the same inputs. No such uninterrupted
build has been run. Sign-off run `whole_rel15` ended `SIGNOFF
PASS kiska_irc: 28 passed`, and the release run on the same database,
`signoff run signoff/kiska_irc.toml --release` (run `release_rel15`),
ended `SIGNOFF PASS kiska_irc: 29 passed`. Every own script of `make
signoff` passed, and `signoff/pending` is empty. The record *Build rel15: the lifetime's buffer
marks, and a wire split on a pin* in `runs/` gives the figures, and every
figure below comes from `rel15` and `whole_rel15` unless the row says
otherwise. Commits after `05a601c` change only documents and records.

Against release 1.1 (commit `962b0e3`), release 1.2 holds:

- four RTL changes at the ports (`829164a`, `ac59f07`). A symbol-0 group
  that waited through the end of the symbol-0 lifetime is no longer stored
  when its job is taken, whatever arrives in between. `res_tready` and
  `inv_tvalid` are low from the second edge of a core reset, and `STATUS`
  no longer reads 0 for one read at the end of a core reset. Bench run
  `port_rules` fails on each of them in release 1.1's RTL;
- constraints that derate the SRAMs' setup and hold checks by 10% and time
  `scan_en` switching 2.0 ns into the tester's cycle in the scan mode
  (`f75f388`), and a flow view that gives the path from `scan_en` through a
  chain's `scan_out` gate its 940 ps (`3552533`);
- the register-tree balance on the global routes, the ECO's judge of each
  round in each view, one view a session (`3f19309`), with its setup rule
  (`768471c`), its clock split through the pin (`141fae2`), its routing of
  nets split on a pin at a router worker border (`03ae60f`) and its 25 ps
  setup margin (`2661770`), and 14 threads (`ef635a5`);
- the flop stage after the ECO, which swaps 7,455 of the 7,788 LVT scan
  flops to RVT of the same footprint, with its slew fix (`328c4e2`) and its
  setup guard (`05a601c`).

**Interface change.** Release 1.2 moves the `clk` register mean to 384.8 ps
at SS, 297.0 ps at TT and 248.4 ps at FF, 11.5, 11.1 and 11.2 ps later than
release 1.1's (18.0 and 18.4 ps later than release 1.0's at SS and FF). The
`hclk` mean is 83.2, 60.3 and 48.0 ps. The north and south signal pins moved
by up to 0.192 um along their edges, because the floorplan spreads them
over regions sized from the synthesized cell area. *Kiska-IRC integration
notes* gives the new figures, and the hand-off views carry them.

Release 1.1 is commit `962b0e3` (run `rel11`, sign-off run `whole_rel11`,
release run `release_1_1`, both `SIGNOFF PASS`), and release 1.0 is commit
`655f083` (run `runG`, sign-off run `whole_g`, release run `release_1_0`).
Each stays buildable from a clean clone with an empty `build/`, as its
commit's README says. Run `r10` rebuilt release 1.0 through global routing
in this way and gave `runG`'s figures.

Earlier builds toward release 1.2 did not sign off. Builds `rel12`
(`b3eed33`) and `rel12c` (`d607006`) failed sign-off on one hold path and on
slew (section *Release 1.2 builds before rel15*). Build `rel13` (`cc748ce`)
stopped in the ECO on a bracketed clock net name. Build `rel14`
(`ef635a5`) stopped after the ECO's first round on its own judge, and
development run `eco14` then in the second round's router (`DRT-1231`), on
a net that the first round had left split on a pin at a border of the
router's whole-die pass. Build `rel15` first stopped in the flop stage,
whose floor looked only at each swapped flop's own paths, at -0.1 ps; the
guard of `05a601c` mends that. Records *Build of the port mends: an ECO stop
and the scan mode's scan_out*, *Build rel14: 14 threads, and an ECO judge
that stopped too soon* and *Build rel15: the lifetime's buffer marks, and a
wire split on a pin*.

The register-tree balance judged on fresh global routes (`GRT_BALANCE_FRESH`)
and, off by default too, three power levers, a larger tap for the SRAMs that
lead least and the flop swap ahead of hold repair (`CTS_FLOPS_RVT`) stay in
the flow as options.

The RTL is frozen at commit `7b839c3` with the seven changes listed in the
specification's RTL freeze section. The outline is a core of 380.592 x
95.310 um in a die of 384.912 x 99.630 um (38,349 um2).

## Release 1.1

Release 1.1 keeps release 1.0's RTL, outline, macros, placement and bench,
and changes the clock schedule after the tree:

- the scan chains are re-ordered by clock leaf after the tree, and the scan
  inputs are repaired to a hold margin of their own (12 ps at the tree and
  global-route stages, 5 ps in the ECO on extraction);
- each SRAM is clocked early through a tap on a branch of the register tree
  (a BUFx4f on the branch up to 5 levels above its nearest leaf, then a
  BUFx12f beside the macro), chosen for a lead of 55 ps at FF;
- late leaves and early clock gates are balanced on the tree stage's
  estimate, and the first `clk` entry buffer is a BUFx12f;
- the ECO routes the touched nets in one incremental pass before its repair
  passes.

| figure | target | release 1.0 | release 1.1 | |
|---|---|---|---|---|
| hold buffers at scan inputs, after the tree | at most 1,000 | 6,256 (`r10`) | 125 | met |
| hold buffers at SRAM inputs, after the tree | at most 150 | 703 (`r10`) | 169 | missed |
| hold buffers at register D pins, after the tree | no more than release 1.0 | 365 (`r10`) | 353 | met |
| hold buffers at other gates, after the tree | no more than release 1.0 | 993 (`r10`) | 666 | met |
| hold buffers, all stages | at most 3,000 | 9,097 | 1,578 | met |
| cells, routed | at most 78,000 | 83,517 | 76,068 | met |
| `clk` spread at SS and FF | at most 60 and 50 ps | 78.8 and 69.3 ps | 93.4 and 78.4 ps | missed |
| `clk` mean at SS and FF | within 5 ps of 366.8 and 230.0 ps | 366.8 and 230.0 ps | 373.3 and 237.2 ps (+6.5, +7.2) | missed: interface change |
| SRAM clock pins | slew at most 60 ps at TT; lead stated | -- | slew 18.9 to 19.8 ps; lead in the record | met |
| power on the workload at TT | below 66.59 mW | 66.59 mW | 66.72 mW | missed |
| detailed routing | reported | 3,191 s, 30 GB | 2,788 s, 29.7 GB | |
| ECO | reported | 4,651 s, 32 GB, 3 rounds | 5,273 s, 31.8 GB, 3 rounds (70, 6 and 2 nets routed again) | |
| sign-off | SIGNOFF PASS in both runs | PASS, PASS | PASS, PASS | met |

Release 1.0's figures come from `runG` and `whole_g`, and its hold-buffer
counts by chain end from the rebuild `r10` counted by the same script
(`flow/scripts/hold_buffers.py`); the earlier estimates for release 1.0
(about 5,990, 880, 882 and 560) were not reproduced. By that count, D-pin and
other-gate chains are fewer than release 1.0's; against the estimate of
about 560 other-gate buffers, 666 would be more.

Power by group against release 1.0 (mW, TT, workload): clock tree 7.16
(6.91), registers 9.77 (9.74), combinational logic 9.81 (9.96), SRAMs 39.98
(39.98), leakage 0.83 (0.83).

**Interface change.** The `clk` register mean is 6.5 ps later at SS and 7.2
ps later at FF than release 1.0's, past the 5 ps that the top was told to
allow, so release 1.1 changes the clock interface: the top clocks the
estimator's and the combiner's port registers at the block's `clk` pin plus
373.3 ps at SS, 285.9 ps at TT and 237.2 ps at FF (release 1.0: 366.8 and
230.0 ps). The `hclk` figures are unchanged (86.4 and 50.1 ps). The
hand-off views and *Kiska-IRC integration notes* carry the new figures.

What limits the missed targets, and what was tried:

- **`clk` spread** (93.4 and 78.4 ps). The tree stage's balance splits late
  leaves and delays early gates on the placement estimate, where the spread
  reads 35.2 ps, and the routes undo it. On the extracted routes the latest
  25 registers hang on buffers that the ECO's clock-slew step put below a
  leaf, and the next latest lie under one branch net of 110 um
  (`clkbuf_3_6_0_clk_regs`). Three attempts: the tree-stage balance (in
  the release); a balance judged on the global routes (run `dev_i`, commit
  `2e915fe`: 55.1 and 47.6 ps at global routing, where the release's tree
  reads 100.1 and 95.7 ps); and the ECO split beside the leaf (commit
  `21c7c76`: 78.6 and 65.2 ps at SS and FF on the routed parasitics of run
  `runH` in a probe). The last two came after the release build had
  started. Run `dev_i` was then routed in detail: on the route stage's
  extraction, before any ECO, its spread is 53.8 ps at SS and 43.4 ps at
  FF, within the targets, and its mean 366.6 and 229.3 ps, within 1 ps of
  release 1.0's. It has not run the ECO, the final stage or sign-off, so it
  is not a release.
- **`clk` mean** (+6.5 and +7.2 ps). The SRAM taps' load moves it; the
  BUFx12f entry buffer took back 2.4 ps at SS and nothing at FF. With the
  balance on the global routes, `dev_i`'s routed mean is 366.6 and 229.3 ps
  (above), so the next build should hold the interface of release 1.0.
- **SRAM-input hold buffers** (169). Five variants of the tap: BUFx12f
  taps (130 and 197, mean +8.5 ps), BUFx4f taps (169, released), six levels
  (191) and BUFx12f where the lead falls short (126, mean +6.2 ps at FF). The
  tap's drive pulls against the mean, and the store's write setup at SS
  read 11 to 24 ps after repair on the tree stage's estimate in every
  variant (43.6 to 46.6 ps on the release's extraction, so a larger lead
  into the store may have room that the estimate did not show).
- **Power** (0.13 mW over). The clock tree's 0.25 mW more, from the balance
  buffers and the SRAM taps, outweighs the 0.15 mW that the fewer hold
  buffers save. No change aimed at power was tried for release 1.1; the
  next section gives those tried since.

The records *Clock schedule and hold recovery: development runs*, *Run
runH: the first build of the 1.1 schedule* and *Clock spread on the routes:
its causes, and two fixes* in `runs/` give the runs.

## Release 1.2 builds before rel15

**Run `rel12`** built commit `b3eed33` from a clean clone with an empty
`build/`, with 8 threads, as release 1.1 was built. It differs from release
1.1 in the register-tree balance on the global routes and in the ECO's
clock-slew split (which found nothing to split). Its sign-off run
`whole_rel12` ended `SIGNOFF FAIL kiska_irc (not signed off): 27 passed;
failed: slack`, and its release run `release_1_2` the same with 28 passed.
The one miss is a hold path at SS, from the port `scan_in[9]` to a scan
input of the register file, by 0.2 ps: the ECO had judged hold with both
corners loaded, where the port budgets count from another reference
register. The fix (`3f19309`, `ba052b5` on the release branch) judges each
ECO round's result again in each mode at each corner, one view a session,
buffers each hold endpoint under 3 ps there in the next round, and fails if
any remain. Record: *Build of release 1.2: sign-off fails on one hold path,
and its fix*.

**Run `rel12c`** built commit `d607006` (branch `release-1.2`: `ba052b5`
and a flop stage after the ECO) the same way, from 17:55 to 21:11 UTC with
no change of commit. Up to routing it equals `rel12` line for line, and its
ECO found and buffered the one endpoint (`eco_hold_2_0`). The flop stage
swapped 7,512 of the 7,786 LVT scan flops to RVT of the same footprint
where setup allowed (record *Power recovery on the scan flops: LVT to RVT
after the ECO*). Its sign-off run `whole_rel12c` ended `SIGNOFF FAIL
kiska_irc (not signed off): 27 passed; failed: electrical`, and the release
run `release_1_2` `SIGNOFF FAIL kiska_irc (not signed off): 28 passed;
failed: electrical`. 84 register-file read-mux inputs are over the 320 ps
slew limit at SS, in func and shift (349.5 ps at worst), on nets of
register-file flops that RVT drives more slowly; the stage had judged setup
and hold only. Every other check and every own script passed. The fix
(`328c4e2` on the main line, `880bf88` on a branch) swaps back each flop
whose output net then has a pin over 288 ps at SS, and fails the stage on
any slew or capacitance miss; on `rel12c`'s own ECO database (run
`vt2_dev`) it swapped 7,446 flops, and its sign-off run ended `SIGNOFF PASS
kiska_irc: 29 passed` with the workload at 66.52 mW; it is a development
run, not a release. Record: *Second build
of release 1.2: sign-off fails on slew after the flop swap*.

| figure | target | release 1.0 | release 1.1 | build `rel12` | build `rel12c` | release 1.2 (`rel15`) |  |
| --- | --- | --- | --- | --- | --- | --- | --- |
| hold buffers at SRAM inputs, after the tree | at most 150 | 703 (`r10`) | 169 | 169 | 169 | 225 | missed |
| hold buffers, all stages | at most 3,000 | 9,097 | 1,578 | 1,374 | 1,375 | 1,965 | met |
| cells, routed | at most 78,000 | 83,517 | 76,068 | 75,857 | 75,858 | 77,378 | met |
| `clk` spread at SS and FF | at most 60 and 50 ps | 78.8 and 69.3 ps | 93.4 and 78.4 ps | 53.9 and 43.9 ps | 53.9 and 43.1 ps | 90.2 and 91.9 ps | missed |
| `clk` mean at SS and FF | within 5 ps of 366.8 and 230.0 ps | 366.8 and 230.0 ps | 373.3 and 237.2 ps | 367.5 and 230.1 ps | 366.5 and 229.3 ps | 384.8 and 248.4 ps | missed: interface change |
| power on the workload at TT | below 66.59 mW | 66.59 mW | 66.72 mW | 66.87 mW | 66.52 mW | 66.81 mW | missed |
| setup at SS, hold at FF (func) | slack >= 0 | +11.1, +9.3 ps | +10.1, +7.0 ps | +6.5, +3.9 ps | +5.8, +12.6 ps | +0.06, +9.1 ps | met |
| hold at SS (func and shift) | slack >= 0 | +16.8 ps | +8.9 ps | -0.2 ps | +31.1 ps | +40.2 ps | met |
| slew at SS | at most 320 ps | met | met | met | 84 pins over, 349.5 ps | 308.0 ps, 0 pins over | met |
| detailed routing | reported | 3,191 s, 30 GB | 2,788 s, 29.7 GB | 3,156 s, 29.2 GB | 2,923 s, 28.8 GB | 5,862 s, 32.1 GB |  |
| ECO | reported | 4,651 s, 32 GB, 3 rounds | 5,273 s, 31.8 GB, 3 rounds | 2,125 s, 31.9 GB, 1 repair round (31 nets) | 3,663 s, 31.8 GB, 2 repair rounds (31 and 2 nets) | 8,833 s, 35.5 GB, 3 repair rounds (314, 49 and 41 nets) |  |
| sign-off | SIGNOFF PASS in both runs | PASS, PASS | PASS, PASS | FAIL, FAIL | FAIL, FAIL | PASS, PASS | met |

Release 1.2 misses four of these targets. The `clk` spread (90.2 and 91.9
ps) is as wide as release 1.1's: the tree stage left 68.4 ps at SS on its
estimate and the balance on the global routes 68.2 ps, against 46.7 ps in
run `dev_pd`, and why this build's balance ended higher has not been
examined. The mean moved with it, so the clock interface changes (above).
The SRAM-input hold buffers (225) serve checks that now carry the 10%
derate, 55 ps of hold in place of 50. The workload's 66.81 mW is 0.22 mW
over release 1.0's, although the flop stage moved 7,455 flops to RVT: the
clock tree draws 7.50 mW (release 1.1: 7.16 mW). Setup at SS is met by
0.06 ps, on a path through read port 3 of the register file.

The `clk` figures are the clock report's on the final extraction (mean
also sign-off's clock arrival). In `rel12c` the stages' count took
buffers by the name that `repair_timing` gives them (1,374) and left out
the ECO's one endpoint buffer; since `0117f20` it counts that too, and
reads 1,375 on `rel12c`'s ECO database (the ECO's buffer at a scan input). Power by group in `rel12c` (mW, TT, workload): clock tree
7.21 (1.1: 7.16), registers 9.46 (9.77), combinational logic 9.87 (9.81),
SRAMs 39.98, leakage 0.81 (0.83). Static drop: VDD 1.80%, VSS 1.65%. With
the register mean within 0.7 ps of release 1.0's, a build like `rel12c`
keeps release 1.0's clock interface, which release 1.1 changed.

Work on the targets beside the builds (records *Power levers, short SRAM
taps and a balance on fresh global routes* and *Power recovery on the scan
flops: LVT to RVT after the ECO*):

- **Power.** Four changes to the clock tree were tried (BUFx6f leaves in
  `dev_pa`, `dev_pb` and `dev_pe`; power recovery at global routing in
  `dev_pc`); each cost the tree's balance on the global routes or saved
  about 0.03 mW. The scan flops are the block's largest logic group (9.76
  mW), and RVT flops of the same footprint draw less on each clock edge:
  the flop stage after the ECO takes the workload from 66.87 to 66.52 mW
  (run `vt_dev`, then build `rel12c`), below the target.
- **SRAM-input hold buffers** (169 after the tree, target 150). All of them
  lie on the store's two east SRAMs, which lead least. A BUFx12f tap only
  where the lead stays under 35 ps at FF (`dev_ps`, `CTS_SRAM_SHORT_LEAD_PS`)
  gave 126, but the global-route stage's mean came out 10.3 ps later
  (`dev_ps2` against `dev_pd`), so it is off by default. RVT flops ahead of
  hold repair (`dev_fr`, `CTS_FLOPS_RVT`) cut the tree stage's hold buffers
  from 1,313 to 1,023 but left 163 at SRAM inputs: the flops that launch
  into those two SRAMs have about 22 ps of write setup at SS and stay LVT.
- **Balance on fresh routes.** The balance had judged its own incremental
  routes, which the stage's next session does not keep: `dev_pa` and
  `dev_ps` read 52.5 ps after the balance and 75.5 ps at the end of the
  stage. It now judges each pass on a fresh route (`255c91a`), and on
  `dev_i`'s tree (`dev_pd`) the stage ends at 46.7 and 34.9 ps of spread,
  with the mean 1.9 and 1.5 ps earlier than `dev_i`'s. The global router's
  detours on clock nets move with small changes of the netlist, which makes
  the stage's spread and mean vary by 10 ps and more between variants.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 36/L cycles per vector, 18 at L = 2 | 18 (lane cycles per vector 36) | bench `test=workload` in `whole_rel15` |
| solve, shrink to last beat | at most 1,000 cycles per group | 414 (`group_cycles_max`, group 0 included) | same |
| bit-exact against the model | every beat | all 12 bench runs pass; gate-level runs 24 of 24 on the synthesized and the final netlist | `whole_rel15` |
| coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 100% and 100%; 30 of 30, 19 of 20 | `whole_rel15` |
| lanes L | 2 or 3, nearest 50,000 placed cells | L = 2: 75,973 cells synthesized, 74,027 placed, 77,378 routed; L = 3: 97,725 synthesized | `rel15`, `trial_l3` (68be7fb) |
| placed setup at SS | WNS no worse than -45 ps | +20.0 ps, TNS 0 (ideal clocks, func view; +20.0 ps with `scan_en` switching) | `rel15` placement |
| setup, func | slack >= 0 | SS +0.06 ps, TT +165.1 ps, FF +236.8 ps; TNS 0 | `whole_rel15` |
| hold, func | slack >= 0 | SS +40.2 ps, TT +23.4 ps, FF +9.1 ps | `whole_rel15` |
| setup and hold, scan mode (`scan_en` switching) | slack >= 0 | setup SS +152.6 ps, TT +338.4 ps, FF +448.4 ps; hold SS +40.2 ps, TT +23.4 ps, FF +9.1 ps | `whole_rel15` |
| SRAM checks | 55 ps of setup and hold (10% derate) | met within the setup and hold figures above | `whole_rel15` |
| electrical | no slew, capacitance or port-buffer miss | 0 pins over in func and shift at SS, TT and FF (slew 308.0 ps at worst, limit 320); 0 ports without a buffer | `whole_rel15` |
| clocks | clock-pin slew at most 60 ps at TT | 45.9 ps worst (0 of 7,789 pins over); `clk` at SS 357.2 to 447.3 ps (90.2 ps of spread), port skew 27.4 ps at SS in func | `whole_rel15`, clock report of `rel15` |
| SLVT share | at most 25% of cells | 0% synthesized and placed, 1.0% routed (RVT 78.6%, LVT 20.4%) | `rel15` |
| utilization | 50% at the start | 50.6% placed, 51.8% routed (cells, taps and macros) | `rel15`, `whole_rel15` |
| outline | die at most 38,349 um2 | core 380.592 x 95.310 um, die 384.912 x 99.630 um (38,349 um2) | `whole_rel15` |
| scan | 16 chains within one flop | 16 chains of 486 to 487 flops, one lockup latch, re-ordered by clock leaf; the shift test passes through all 16 on the routed database | `rel15` |
| power | reported | 66.81 mW on the workload at TT (SRAMs 39.99 mW, clock 7.50 mW, leakage 0.82 mW) | `whole_rel15` |
| static IR drop | at most 3% per rail | VDD 1.72% (12.0 mV), VSS 1.80% (12.6 mV), fed at the M9 straps every 50 um | `whole_rel15` |
| routing | M1 to M7, no violation | 0 router violations, 661,531 um of wire (the kit has no antenna rules) | `rel15`, `whole_rel15` |
| DRC | no marker beyond a stock block's | 0 markers of the judged rules in 78 of 390 windows (39,120 markers in 16 rules that stock blocks break too) | `whole_rel15` |
| LVS | clean | pass (7 of 7 items) | `whole_rel15` |
| register file | reported | 2,128.9 um2 (18,764 cells, 44 clock gates); read slack at SS +0.1 to +17.0 ps on the six read ports | register-file report of `rel15` |

## Open items and limits

Nothing is open in sign-off: `signoff/pending` is empty, and release 1.2
passed both runs. Release 1.1's port faults and its two checks weaker than
the documents (findings P1 to P4, C1 and C2 of *Kiska-IRC design
review*) are mended in release 1.2. Release 1.2 misses four of its own
targets (`clk` spread and mean, SRAM-input hold buffers, power), as the
section *Release 1.2 builds before rel15* lists. What the figures rest on:

- The SRAMs have a typical timing view only, used at every corner with a
  10% derate on their delays and on their setup and hold checks, so their
  paths and their 39.99 mW are estimates. The kit has one extraction deck,
  so SS and FF share parasitics.
- Setup at SS is met by 0.06 ps. The ECO met it in its third round, and
  each round's router changes the wires of far more nets than it is given,
  clock nets among them, so the rounds do not converge quickly. Holding the
  untouched nets' wires for the router, as special nets in a session of
  their own, has not been tried.
- The DRC deck ran on 78 of the die's 390 windows, the windows that sign-off
  draws; the others were not run.
- One control mutant survives: the covariance store's read capture on
  write cycles (`kiska_covariance_store.sv`, line 145). *Kiska-IRC design
  review*, section Status of the covering tests and runs, gives the argument
  that no port sequence of the RTL can observe it, and its gaps.

## Hand-off views

`make handoff` builds the views from the final database into `build/handoff`
(or the folder that `HANDOFF` names) and checks them: each SDC is read in a
fresh OpenSTA session with only the hand-off netlist, SPEF and the kit's
Liberty files, and the LEF's pins are checked against the specification's
sides. None of the views is committed. *Kiska-IRC integration notes*
describes them for the top level.

| file | content | size (MB) |
|---|---|---|
| `kiska_irc.gds` | layout with the standard cells' own layouts | 160.7 |
| `kiska_irc.lef` | abstract: outline, pins, M9 supply pins, obstruction | 0.07 |
| `kiska_irc.v` | netlist, without fill and tap cells | 17.6 |
| `kiska_irc_slow.lib`, `kiska_irc_fast.lib` | timing models at SS and FF, one corner a session | 0.33 each |
| `kiska_irc_slow.spef`, `kiska_irc_fast.spef` | parasitics for SS and FF | 152.1 each |
| `kiska_irc_slow.sdc`, `kiska_irc_fast.sdc` | functional constraints with numeric budgets for SS and FF | 0.14 each |

Sizes from the hand-off of run `rel15`. The commands:

    make handoff          # views and their checks (after the stages it needs)
    make signoff          # every stage, the views, sign-off and the project's scripts
    HANDOFF=/path make handoff

## Documents

- `doc/specification.rst`: function, numbers, schedule, clocks, resets, floorplan, frozen outline, RTL freeze and release.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/units.rst`: ports between the units.
- `doc/integration.rst`: hand-off views, pins, clocks, resets, scan and power for the top level.
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the machine's EDA image: Yosys 0.69 with read_slang,
OpenROAD, OpenSTA, KLayout, Verilator 5 and Icarus Verilog 13, the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the
`signoff` command, which is the project's sign-off. Python 3 with numpy and
pytest runs the reference model.

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs the model's tests, then `signoff run signoff/kiska_irc.toml --only
lock,design,bench,coverage,mutants` beside the flow through placement (`make
place`), and after both the early sign-off run on the placed database and the
floorplan and scan checks (`flow/check_floorplan.py`, `flow/check_scan.py`).
CI took 2,223 s on commit `268adc8` (14 threads). The flow through placement
takes most of that (global placement alone 1,522 s with 8 threads on a 2.0 GHz
host, in build `rel13`), and the function sign-off runs beside it, so CI
can't come down to 20 minutes without leaving out the placed database that
the early sign-off and the floorplan and scan checks judge.

`make signoff` builds every stage to the GDS and the hand-off views, runs the
whole `signoff run signoff/kiska_irc.toml`, and then the project's own scripts
(`scripts/signoff/signoff.mk`): the four-state reset check in Icarus on the
RTL and the final netlist, the scan shift through all 16 chains of the routed
database, the check of the scan mode's hold exceptions on the final netlist
(each crossing capture a scan flip-flop on `scan_en`), the SLVT share by
stage, the register-file report, and the clock report with insertion delay
and skew for each group of sinks. The clock report also gives each SRAM clock
pin's slew at TT against 60 ps and its lead on the launching registers at SS,
TT and FF, and compares the `clk` mean with release 1.0's.

Within the flow:

- the clock-tree stage re-orders the scan chains by clock leaf and checks
  them, and the clock-tree, global-route and ECO stages add to their
  summaries the hold buffers counted by the pin that each chain ends at
  (`flow/scripts/hold_buffers.py`);
- the global-route stage first balances the register tree on a global route
  in a session of its own (`flow/grt_balance.tcl`, `GRT_BALANCE`); with
  `GRT_BALANCE_FRESH`, off by default, it judges each pass on a fresh route;
- the ECO splits clock nets with a pin over its slew limit, judges each
  round's result in each mode at each corner, one view a session
  (`flow/eco_judge.tcl`), buffers the hold endpoints under 3 ps there in its
  next round, and fails if any remain. Before each round's router it routes
  again every net whose wire is split on one of its own pins at a border of
  the router's whole-die pass, away from the pin's access points, where the
  router would stop with `DRT-1231`;
- the stage `flops` after the ECO swaps the LVT scan flops with setup to
  spare to RVT of the same footprint, one view a session (`flow/flops.tcl`,
  `FLOPS_ENABLE`), swaps back each whose output net then has a pin over
  288 ps of slew at SS, then swaps back the swapped flops on the nets of
  any path at SS under 2 ps (or under the setup before the swap, if lower),
  and fails on any setup, hold, slew or capacitance miss.

`make model` also runs the tests of the hold-buffer count (`tests/flow`) and
of the clock report's SRAM rows (`tests/clock`).
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. Other
targets: `make place` (or any stage: synth, floorplan, pdn, scan, gpl, stitch,
place, cts, grt, route, eco, flops, final, gds, timing, handoff), `make images` for
the layout and congestion pictures, and `make cases` to rebuild the model's
data sets. The flow runs with 14 threads (`THREADS` in `flow/settings.mk`), and
a build should have the machine to itself. `build/` may be a link to a cache
folder; every result is rebuilt from the committed files. Another build
folder can be judged with `signoff run signoff/kiska_irc.toml -D
build=build/NAME`.
