# Kiska-IRC

Kiska-IRC (`kiska_irc`) is the uplink interference-covariance and IRC weight
engine of a 5G base-station baseband SoC. For each 6-RB group of a 273-RB,
30 kHz carrier it sums the spatial covariance of the DMRS residuals over eight
antenna ports and the slot's two DMRS symbols, shrinks it toward its scaled
trace, normalizes it with one block exponent and inverts it by LDL^H for the
rejection combiner. It is one flat ASAP7 block with six SRAM macros, clocked
at 1.125 GHz at SS, with an AHB-Lite control port.

<img src="doc/images/layout.png" alt="routed kiska_irc" width="640">

Release 1.0 is commit `655f083`, and it is signed off. Its closing run
`runG` built every stage from an empty `build/` with `make signoff`, and the
sign-off run `whole_g` in it ended `SIGNOFF PASS kiska_irc: 28 passed`. The
release run on the same database, `signoff run signoff/kiska_irc.toml
--release`, ended `SIGNOFF PASS kiska_irc: 29 passed` (run `release_1_0`).
The project's own scripts after sign-off all passed, and `signoff/pending`
is empty. The clone of `runG` began at commit `5ab1e85` and was moved to
`655f083`, which changes only the ECO stage, before that stage ran; the
record *Closing run: port buffers, ECO rounds, release* in `runs/` says how,
and that no stage before the ECO was redone at `655f083`.
The RTL is frozen at commit `7b839c3` with the three changes listed in the
specification's RTL freeze section. The outline is a core of 380.592 x
95.310 um in a die of 384.912 x 99.630 um (38,349 um2). Every figure below
comes from run `runG` and its sign-off run unless the row says otherwise;
runs are recorded in `runs/`.

Release 1.0 stays buildable: a clone of commit `655f083` with an empty
`build/` runs `make signoff` as that commit's README says. Run `r10` rebuilt
it through global routing in this way and gave `runG`'s figures (82,558
cells and 8,317 hold buffers after the tree, 83,501 cells after global
routing).

## Release 1.1 in preparation

Release 1.1 keeps release 1.0's RTL, outline, macros and placement and
changes the clock schedule after the tree. The scan chains are re-ordered
by clock leaf and their scan inputs repaired to their own hold margin, each
SRAM is clocked early through a tap on a branch of the register tree, late
leaves and early clock gates are balanced, and the ECO routes the touched
nets in one incremental pass before its repair passes. It is not released
yet. Its first build, run `runH`, was moved from commit `5568409` to
`e3a917e` at the ECO stage, so it can't be the release. Its sign-off run
ended `SIGNOFF PASS kiska_irc: 28 passed`. The clock report of `e3a917e`
failed on its database (mended in `21b3af3`, whose report ran on the same
database). The project's other scripts passed, the scan shift through the
16 re-ordered chains among them. No release run was made. The records
*Clock schedule and hold recovery: development runs* and *Run runH: the
first build of the 1.1 schedule* in `runs/` give the runs.

| figure | target | release 1.0 | `runH` so far |
|---|---|---|---|
| hold buffers at scan inputs, after the tree | at most 1,000 | 6,256 (`r10`) | 125 |
| hold buffers at SRAM inputs, after the tree | at most 150 | 703 (`r10`) | 169 (missed) |
| hold buffers at register D pins and other gates, after the tree | no more than release 1.0 | 365 and 993 (`r10`) | 353 and 666 |
| hold buffers, all stages | at most 3,000 | 9,097 (`runG`) | 1,578 after the ECO |
| cells | at most 78,000 routed | 83,517 (`runG`) | 76,068 after the ECO |
| `clk` spread at SS and FF | at most 60 and 50 ps | 78.8 and 69.3 ps (`whole_g`) | 93.4 and 78.4 ps extracted (missed); 35.2 and 33.9 ps on the tree's estimate |
| `clk` mean at SS and FF | within 5 ps of 366.8 and 230.0 ps | 366.8 and 230.0 ps (`whole_g`) | 373.3 and 237.2 ps extracted, +6.5 and +7.2 ps (missed) |
| SRAM clock pins | slew at most 60 ps at TT; lead stated at SS, TT and FF | 14 to 26 ps after the register mean at SS, 9 to 23 ps at FF (`r10`, tree estimate) | slew 18.9 to 19.8 ps; lead on the launching registers 65.0 to 92.3 ps at SS, 49.0 to 75.8 ps at TT, 40.5 to 66.5 ps at FF |
| detailed routing | reported | 3,191 s, 30 GB | 3,283 s, 29.2 GB |
| ECO | reported | 4,651 s, 32 GB, 3 rounds (37 min for a round of 4 nets) | 5,661 s, 31.8 GB, 3 rounds (33 min for 70 nets, 28 of them in 3 routing passes); setup +10.1 ps at SS and hold +6.2 ps at FF on its extraction |
| setup at SS, hold at FF (func; shift hold) | slack >= 0 | +11.1, +9.3; +9.3 (`whole_g`) | +10.1, +7.0; +7.5 (final stage's timing) |
| power on the workload at TT | below 66.59 mW | 66.59 mW (clock 6.91, SRAMs 39.98, leakage 0.83) | 66.72 mW (missed): clock 7.16, registers 9.77, combinational 9.81, SRAMs 39.98, leakage 0.83 |
| sign-off | SIGNOFF PASS | `whole_g`: PASS, 28 passed | sign-off run of `runH`: PASS, 28 passed (static drop 1.71% VDD, 1.66% VSS) |

The figures of release 1.0 marked `r10` come from the rebuild above, counted
by the same script. A BUFx12f tap on the four SRAMs that fall short of
their lead at the top of the tree met the SRAM target (126) in run `dev_g`
but moved the mean 6.2 ps later at FF, past the 5 ps that the top allows.
On the extracted routes the tree spreads wider than release 1.0's and its
mean is over 5 ps later, because the balance step and the SRAM taps were
judged on the placement estimate, which the routes don't follow. As built,
release 1.1 would be an interface change, and its power is 0.13 mW above
release 1.0's, from the larger clock tree. The release needs a build of one
commit.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 36/L cycles per vector, 18 at L = 2 | 18 (lane cycles per vector 36) | bench `test=workload` in `whole_g` |
| solve, shrink to last beat | at most 1,000 cycles per group | 414 (`group_cycles_max`, group 0 included) | same |
| bit-exact against the model | every beat | all 11 bench runs pass; gate-level runs 22 of 22 on the synthesized and the final netlist | `whole_g` |
| coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 100% and 100%; 30 of 30, 19 of 20 | `whole_g` |
| lanes L | 2 or 3, nearest 50,000 placed cells | L = 2: 75,753 cells synthesized, 73,442 placed, 83,517 routed; L = 3: 97,725 synthesized | `runG`, `trial_l3` (68be7fb) |
| placed setup at SS | WNS no worse than -45 ps | +20.1 ps, TNS 0 (ideal clocks, func view; +20.1 ps with `scan_en` switching) | `runG` placement |
| setup, func | slack >= 0 | SS +11.1 ps, TT +183.0 ps, FF +245.3 ps | `whole_g` |
| hold, func | slack >= 0 | SS +16.8 ps, TT +17.1 ps, FF +9.3 ps | `whole_g` |
| setup and hold, shift | slack >= 0 | setup SS +2,341 ps; hold SS +16.8 ps, FF +9.3 ps | `whole_g` |
| electrical | no slew, capacitance or port-buffer miss | 0 pins over in func and shift at SS, TT and FF; 0 ports without a buffer | `whole_g` |
| clocks | clock-pin slew at most 60 ps at TT | 41.2 ps worst (0 of 7,787 pins over); `clk` at SS 338.1 to 417.0 ps (78.8 ps of spread), port skew 20.3 ps | `whole_g`, clock report of `runG` |
| SLVT share | at most 25% of cells | 0% synthesized and placed, 0.4% routed (RVT 69.2%, LVT 30.4%) | `runG` |
| utilization | 50% at the start | 50.5% placed, 52.9% routed (cells, taps and macros) | `runG` |
| outline | die at most 38,349 um2 | core 380.592 x 95.310 um, die 384.912 x 99.630 um (38,349 um2) | `whole_g` |
| scan | 16 chains within one flop | 16 chains of 486 to 487 flops, one lockup latch; the shift test passes through all 16 on the routed database | `runG` |
| power | reported | 66.59 mW on the workload at TT (SRAMs 39.98 mW, clock 6.91 mW, leakage 0.83 mW) | `whole_g` |
| static IR drop | at most 3% per rail | VDD 1.75% (12.2 mV), VSS 1.67% (11.7 mV), fed at the M9 straps every 50 um | `whole_g` |
| routing | M1 to M7, no violation | 0 router violations, 0 antenna violations, 633,500 um of wire | `runG`, `whole_g` |
| DRC | no marker beyond a stock block's | 0 markers of the judged rules in 78 of 390 windows (37,250 markers in 16 rules that stock blocks break too) | `whole_g` |
| LVS | clean | pass (7 of 7 items) | `whole_g` |
| register file | reported | 2,128.2 um2 (19,133 cells, 44 clock gates); read slack at SS +11.1 to +17.8 ps on the six read ports | register-file report of `runG` |

## Open items and limits

Nothing is open against the specification. What the figures rest on:

- The SRAMs have a typical timing view only, used at every corner with a
  10% derate, so their paths and their 39.98 mW are estimates. The kit has
  one extraction deck, so SS and FF share parasitics.
- The DRC deck ran on 78 of the die's 390 windows, the windows that sign-off
  draws; the others were not run.
- One control mutant survives: the covariance store's read capture on
  write cycles (`kiska_covariance_store.sv`, line 145). *Kiska-IRC design
  review*, section Status of the covering tests and runs, gives the argument
  that no port sequence of the RTL can observe it, and its gaps.
- The `clk` tree of release 1.0 spreads 78.8 ps at SS, mostly inside the
  lanes and the store. Setup does not rely on it. Release 1.1's balance step
  works on the placement estimate, and on run `runH`'s extracted routes the
  spread was 93.4 ps at SS (see the release 1.1 section).

## Hand-off views

`make handoff` builds the views from the final database into `build/handoff`
(or the folder that `HANDOFF` names) and checks them: each SDC is read in a
fresh OpenSTA session with only the hand-off netlist, SPEF and the kit's
Liberty files, and the LEF's pins are checked against the specification's
sides. None of the views is committed. *Kiska-IRC integration notes*
describes them for the top level.

| file | content | size (MB) |
|---|---|---|
| `kiska_irc.gds` | layout with the standard cells' own layouts | 159.9 |
| `kiska_irc.lef` | abstract: outline, pins, M9 supply pins, obstruction | 0.07 |
| `kiska_irc.v` | netlist, without fill and tap cells | 18.5 |
| `kiska_irc_slow.lib`, `kiska_irc_fast.lib` | timing models at SS and FF, one corner a session | 0.33 each |
| `kiska_irc_slow.spef`, `kiska_irc_fast.spef` | parasitics for SS and FF | 151.6 each |
| `kiska_irc_slow.sdc`, `kiska_irc_fast.sdc` | functional constraints with numeric budgets for SS and FF | 0.14 each |

Sizes from the hand-off of run `runG`. The commands:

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
The last CI run took 1,288 s. The flow through placement takes about 1,200 s of
that (global placement alone about 890 s), and the function sign-off runs
beside it, so CI can't come down to 20 minutes without leaving out the placed
database that the early sign-off and the floorplan and scan checks judge.

`make signoff` builds every stage to the GDS and the hand-off views, runs the
whole `signoff run signoff/kiska_irc.toml`, and then the project's own scripts
(`scripts/signoff/signoff.mk`): the four-state reset check in Icarus on the
RTL and the final netlist, the scan shift through all 16 chains of the routed
database, the proof of the shift mode's hold exceptions on the final netlist
(added after release 1.0; it passed on run `runG`'s netlist), the SLVT share by stage, the register-file report, and the clock
report with insertion delay and skew for each group of sinks.
The clock report also gives each SRAM clock pin's slew at TT against 60 ps
and its lead on the launching registers at SS, TT and FF, and compares the
`clk` mean with release 1.0's. The clock-tree, global-route and ECO stages
add to their summaries the hold buffers counted by the pin that each chain
ends at (`flow/scripts/hold_buffers.py`), and the clock-tree stage checks
the re-ordered scan chains. `make model` also runs the tests of that count
(`tests/flow`) and of the clock report's SRAM rows (`tests/clock`).
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. Other
targets: `make place` (or any stage: synth, floorplan, pdn, scan, gpl, stitch,
place, cts, grt, route, eco, final, gds, timing, handoff), `make images` for
the layout and congestion pictures, and `make cases` to rebuild the model's
data sets. The flow runs with 8 threads. `build/` may be a link to a cache
folder; every result is rebuilt from the committed files. Another build
folder can be judged with `signoff run signoff/kiska_irc.toml -D
build=build/NAME`.
