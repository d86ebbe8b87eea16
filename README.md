# Kiska-IRC

Kiska-IRC (`kiska_irc`) is the uplink interference-covariance and IRC weight
engine of a 5G base-station baseband SoC. For each 6-RB group of a 273-RB,
30 kHz carrier it sums the spatial covariance of the DMRS residuals over eight
antenna ports and the slot's two DMRS symbols, shrinks it toward its scaled
trace, normalizes it with one block exponent and inverts it by LDL^H for the
rejection combiner. It is one flat ASAP7 block with six SRAM macros, clocked
at 1.125 GHz at SS, with an AHB-Lite control port.

![routed kiska_irc](doc/images/layout.png)

The RTL was frozen at commit `7b839c3`; the three changes since then, each
with its reason, are listed in the specification's RTL freeze section. The
outline is fixed at a core of 380.592 x 95.310 um and a die of 384.912 x
99.630 um (38,349 um2). Run `runE` (flow of commit `f089518` to the ECO, and
the final stage of `e781053`, which widens the M8 and M9 straps) takes the
design from RTL to a routed, ECO-repaired database and a GDS. The whole
sign-off run `whole_e3` on it ends `SIGNOFF OPEN kiska_irc (not signed off):
28 passed; open: electrical`, with five checks not applicable. The open check
has its row in `signoff/pending` with its figures and cause, and the open
items are listed below. Every figure names the run that made it; runs are
recorded in `runs/`.

## Targets and measured results

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | 36/L cycles per vector, 18 at L = 2 | 18 (lane cycles per vector 36) | bench `test=workload` in `whole_e3` (d8ca83a) |
| solve, shrink to last beat | at most 1,000 cycles per group | 414 (`group_cycles_max`, group 0 included) | same |
| bit-exact against the model | every beat | 46 of 46 groups, all eleven bench runs pass; gate-level runs 22 of 22 | `whole_e3` |
| coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 100% and 100%; 30 of 30, 19 of 20 | `whole_e3` |
| lanes L | 2 or 3, nearest 50,000 placed cells | L = 2: 75,753 cells synthesized, 72,949 placed, 83,242 routed; L = 3: 97,725 synthesized | `runE` (d8ca83a), `trial_l3` (68be7fb) |
| placed setup at SS | WNS no worse than -45 ps | +20.1 ps, TNS 0 (ideal clocks, func view; +20.1 ps with `scan_en` switching) | `runE` placement, and CI |
| setup at SS, func | slack >= 0 | SS +4.6 ps, TT +164.8 ps, FF +224.9 ps; ECO before sign-off took SS from -18.4 to +10.2 ps in OpenROAD's extraction | `whole_e3` on `runE` |
| hold, func | slack >= 0 | SS +35.5 ps, TT +22.9 ps, FF +9.9 ps | same |
| setup and hold, shift | slack >= 0 | setup SS +2,341 ps; hold +9.9 ps at FF | same |
| clocks | clock-pin slew at most 60 ps at TT | 49.5 ps worst (0 of 7,787 pins over); `clk` latency 332.5 to 405.6 ps at SS (skew 73.1 ps), port skew 14.8 ps | same |
| SLVT share | at most 25% of cells | 0% at synthesis, placement and routing (RVT 69.1%, LVT 30.9% routed) | `make -f scripts/signoff/signoff.mk` on `runE` |
| utilization | 50% at the start | 50.3% placed, 52.8% routed (cells, taps and macros); core 380.592 x 95.310 um, die 384.912 x 99.630 um | `runE` |
| scan | 16 chains within one flop | 16 chains of 486 to 487 flops, one lockup latch; the shift test passes through all 16 on the routed database | `runE` |
| power | reported | 66.6 mW on the workload at TT (SRAMs 40.0 mW, clock 6.9 mW, leakage 0.8 mW) | `whole_e3` |
| static IR drop | at most 3% per rail | VDD 1.82% (12.7 mV), VSS 1.84% (12.9 mV), fed at the M9 straps every 50 um; 3.12% on VDD in `whole_e`, before the M8 and M9 straps were widened | same |
| routing | M1 to M7, no violation | 0 router violations, 0 antenna violations, 629,549 um of wire | `runE`, `whole_e3` |
| DRC | no marker beyond a stock block's | 0 markers of the judged rules in 78 of 390 windows (36,305 markers in 16 rules that stock blocks break too) | `whole_e3` |
| LVS | clean | pass (7 of 7 items) | same |
| register file | reported | 2,124.7 um2 (19,107 cells, 44 clock gates); read slack at SS +10.1 to +25.3 ps per port | own report on `runE` |

## Open items

- Electrical, in shift mode only: one egress output net (`u_egress/_1134_`,
  an INVx1 driving `inv_tdata[16]` and a local gate) reaches 324.5 ps of slew
  at SS against 320 ps. The ECO stage repairs timing in the func mode alone,
  and no stage repairs slew on the routed database.
- Electrical: `scan_in[8]` meets a flop's scan input with no buffer. The
  placement stage buffers only inputs that meet logic, and sign-off wants a
  buffer at every port that switches; the other 15 scan inputs reach a hold
  buffer first.
- The drop figure of `whole_e3` (1.82%) is well below what the sign-off IR
  script of `whole_e`, repeated by hand with the widened straps, read
  (2.79%); the cause of the difference was not traced, and the sign-off run's
  figure is the one given.
- The widened M8 and M9 straps are made by the final stage on the routed
  database; the power-grid stage still draws them at 1.6 um.
- One mutant survives: the covariance store's read capture on write cycles
  (`kiska_covariance_store.sv`, line 145), which changes no port; no test can
  catch it, and sign-off could not prove it equivalent.
- The DRC check samples 78 of the die's 390 windows; the others were not
  run.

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
