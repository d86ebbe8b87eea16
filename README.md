# Kiska-IRC

Kiska-IRC (`kiska_irc`) is the uplink interference-covariance and IRC weight
engine of a 5G base-station baseband SoC. For each 6-RB group of a 273-RB,
30 kHz carrier it sums the spatial covariance of the DMRS residuals over eight
antenna ports and the slot's two DMRS symbols, shrinks it toward its scaled
trace, normalizes it with one block exponent and inverts it by LDL^H for the
rejection combiner. It is one flat ASAP7 block with six SRAM macros, clocked
at 1.125 GHz at SS, with an AHB-Lite control port.

![routed kiska_irc](doc/images/layout.png)

The RTL is frozen (commit `7b839c3`, see the specification's RTL freeze
section) and the outline is fixed at a core of 380.592 x 95.310 um and a die of
384.912 x 99.630 um (38,349 um2). The design has been taken through the whole
flow to a routed database and a GDS, and the whole sign-off run has executed
every check. It is not signed off: the last whole run (`whole_c2`, after the shift-constraint change) ends `SIGNOFF OPEN kiska_irc (not signed off): 23 passed; open: rtl, drc, slack, clocks, electrical`; the first (`whole_c`) ended SIGNOFF FAIL with the same five failing, before the pending list existed. Every open item stands in
`signoff/pending` with its figure and cause, and is listed below. Every figure
names the run and commit that made it; runs are recorded in `runs/`. The
sign-off runs read the folder `runC_noeco`, whose final database is
byte-identical to that of run `runC` with the ECO stage off.

## Targets and measured results

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | 36/L cycles per vector, 18 at L = 2 | 18 (lane cycles per vector 36) | `whole_c` sign-off, bench `test=workload` (7b839c3) |
| solve, shrink to last beat | at most 1,000 cycles per group | 414 (`group_cycles_max`, group 0 included) | same |
| bit-exact against the model | every beat | 46 of 46 groups, all eleven bench runs pass; gate-level runs 22 of 22 | same |
| coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 100% and 100%; 30 of 30, 19 of 20 | same |
| lanes L | 2 or 3, nearest 50,000 placed cells | L = 2: 80,498 cells synthesized, 77,722 placed, 88,043 routed; L = 3: 97,725 synthesized | `runC` (7b839c3), `trial_l3` (68be7fb) |
| setup at SS, func | slack >= 0 | -34.4 ps, 71 endpoints, TNS -0.85 ns (TT +155.2, FF +216.6) | `whole_c` on `runC` |
| hold, func | slack >= 0 | SS -8.1 ps, TT -6.6 ps, FF -9.1 ps (one port path) | same |
| setup and hold, shift | slack >= 0 | setup +2,341 ps; hold -9.1 ps at FF on the same port path (`whole_c2`); -252.6 ps on 15 functional crossing captures before their hold checks were taken off in shift (`whole_c`) | `whole_c`, `whole_c2` |
| clocks | clock-pin slew at most 60 ps at TT | 92.3 ps on 14 flops; `clk` latency 377 ps, skew 96.7 ps, port skew 37.2 ps at SS | same |
| SLVT share | at most 25% of cells | 0% at synthesis, placement and routing | `make -f scripts/signoff/signoff.mk` on `runC` |
| utilization | 50% at the start | 50.4% at the floorplan, 51.6% placed; core 380.592 x 95.310 um, die 384.912 x 99.630 um (38,349 um2) | `runC` |
| scan | 16 chains within one flop | 16 chains of 488 to 489 flops, one lockup latch; the shift test passes through all 16 on the routed database | `runC` |
| power | reported | 67.3 mW on the workload at TT (SRAMs 40.0 mW, clock 7.5 mW) | `whole_c` |
| static IR drop | at most 3% per rail | 2.88% (20.2 mV), fed at the M9 straps every 50 um | same |
| routing | M1 to M7, no violation | 0 router violations, 0 antenna violations, 688,560 um of wire | `runC`, `whole_c` |
| DRC | no marker beyond a stock block's | 181 markers in 78 of 390 windows (M6.W.2, V7.M7.EN.1) | `whole_c` |
| LVS | clean | pass (7 of 7 items) | same |
| register file | reported | 2,145.5 um2 (19,310 cells, 44 clock gates); read slack at SS -6.5 to -32.5 ps per port | own report on `runC` |

## Open items

- Setup at SS misses by 34.4 ps on 71 endpoints (TNS -0.85 ns) after
  routing. The worst paths are the covariance store's `merge_symbol`, which
  selects the old word for all 512 adder inputs through buffers of 30 to 60
  loads, and the register-file reads (6.5 to 32.5 ps short per port). The
  placed figure of the frozen RTL was -78.6 ps, past the aim of about 45 ps.
- The timing ECO on the routed database is off: repair_timing there stops
  with RSZ-0074 (run record of the route), so the last misses were not
  repaired.
- Hold misses by 9.1 ps at FF on one port path (`res_tuser[4]` into
  `u_ingress.vector_tags[4]`), in both modes. The shift mode's larger misses
  (-252.6 ps) were functional crossing captures that shift mode timed between
  the two tester clocks; the shift constraints now take those captures' hold
  checks off by name (run `shift_c`: only the port path remains).
- Slew: 67 pins of the register file's read muxes exceed 320 ps at SS (worst
  382 ps), 14 clock pins of the store exceed 60 ps at TT (92.3 ps), and 20
  AHB inputs reach logic with no input buffer.
- DRC: 181 markers of two rules (M6.W.2, V7.M7.EN.1) in the 78 windows
  checked, in the power grid's via stacks; the cause is not yet traced.
- The `rtl` check: with the registers that synthesis recodes or moves listed
  under `[[retimed]]`, its random runs still differ at one covariance SRAM's
  address in cycle 0. A run with Yosys's FSM recoding off (`rtltest`) left
  fewer differences; the cause of the rest is not found.
- The project's reset check fails on the final netlist: `scan_out` is unknown
  after reset, because the chains end on flops without a reset. It passes on
  the RTL.
- One mutant survives: the covariance store's read capture on write cycles
  (`kiska_covariance_store.sv`, line 140), which changes no port; no test
  can catch it, and sign-off could not prove it equivalent.
- Each of the five failing sign-off checks has a row in `signoff/pending`.

## Documents

- `doc/specification.rst`: function, numbers, schedule, clocks, resets, floorplan, frozen outline, RTL freeze.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/units.rst`: ports between the units.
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

It runs the model's tests, `signoff run signoff/kiska_irc.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (`make
place`), `signoff run --early` on the placed database, and the floorplan and
scan checks (`flow/check_floorplan.py`, `flow/check_scan.py`).

`make signoff` builds every stage to the GDS and the hand-off views, runs the
whole `signoff run signoff/kiska_irc.toml`, and then the project's own scripts
(`scripts/signoff/signoff.mk`): the four-state reset check in Icarus on the
RTL and the final netlist, the scan shift through all 16 chains of the routed
database, the SLVT share by stage, the register-file report, and clock skew
and insertion delay. Other targets: `make place` (or any stage: synth,
floorplan, pdn, scan, gpl, stitch, place, cts, grt, route, eco, final, gds,
timing, handoff) and `make cases` to rebuild the model's data sets. The flow
runs with 8 threads. `build/` may be a link to a cache folder; every result
is rebuilt from the committed files. Another build folder can be judged with
`signoff run signoff/kiska_irc.toml -D build=build/NAME`.
