# Kiska-IRC

Kiska-IRC (`kiska_irc`) is the uplink interference-covariance and IRC weight
engine of a 5G base-station baseband SoC. For each 6-RB group of a 273-RB,
30 kHz carrier it sums the spatial covariance of the DMRS residuals over eight
antenna ports and the slot's two DMRS symbols, shrinks it toward its scaled
trace, normalizes it with one block exponent and inverts it by LDL^H for the
rejection combiner. It is one flat ASAP7 block with six SRAM macros, clocked
at 1.125 GHz at SS, with an AHB-Lite control port.

![placed kiska_irc](doc/images/placement.png)

The design is placed at full size, and a trial clock tree and global route
of that placement have run. It is not signed off: detailed routing, the GDS
and the whole sign-off run are still to come, and the table below says which
targets have a measured figure so far. Every
figure names the run and commit that made it; runs are recorded in `runs/`.

## Targets and measured results

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | 36/L cycles per vector, 18 at L = 2 | 18 (lane cycles per vector 36) | `signoff run --only lock,design,bench`, bench `test=workload` (cd4e98b) |
| solve, shrink to last beat | at most 1,000 cycles per group | 388 (`group_cycles_max`, group 0 included) | same |
| bit-exact against the model | every beat | 46 of 46 groups, all ten bench runs pass | same |
| lanes L | 2 or 3, nearest 50,000 placed cells | L = 2: 78,821 cells synthesized, 76,461 placed; L = 3: 97,725 synthesized | `trial_l2`, `trial_l3`, `lead_l2` (68be7fb, fce1936) |
| setup at SS with 5% OCV and uncertainty | slack >= 0 after routing (placed: within about 45 ps) | placed, ideal clocks, func with `scan_en` low: WNS -139.8 ps, TNS -30.2 ns (clean CI run); -65.2 ps in the earlier `lead_l2` placement | `ci_clone` (8400c51), `lead_l2` (fce1936) |
| SLVT share | at most 25% of cells | 0% placed (RVT 71%, LVT 29%) | `lead_l2` placement |
| utilization | 50% at the start | 52.0% placed, core 378.9 x 94.8 um, die 383.2 x 99.1 um | `ci_clone` (8400c51) |
| scan | 16 chains within one flop | 16 chains of 470 to 471 flops, one lockup latch | `lead_l2` scan stitching |
| after clock tree and global route (trial) | setup and hold met | SS setup WNS -47.0 ps, TNS -0.54 ns; FF hold WNS +10.0 ps; overflow 0; antennas 0; 88,233 cells | `lead_l2` cts and grt (fce1936) |
| clock skew | no target of its own | `clk` insertion 359 to 492 ps at SS (spread 133 ps), `hclk` 99 to 104 ps | `lead_l2` cts |
| routed timing, IR drop, DRC, LVS, power | met | not measured yet | |

`signoff run --early` on the placed database passes its checks (lock,
placement taps, constrained, exceptions, sdc; run `lead_l2`, SIGNOFF PARTIAL).
`signoff` figures that need routing are open.

## Open items

- Placed WNS at SS is -139.8 ps in the clean run of the committed design
  (-65.2 ps in the earlier `lead_l2` placement), past the aim of about 45 ps
  at placement. The worst path is the shrink unit's one-cycle round and
  saturate (an eleven-gate OR chain), which needs another register stage. In
  `lead_l2` the trial tree and global route repaired the placed -65.2 ps to
  -38.8 and -47.0 ps.
- `scan_en` is buffered by the placement's electrical repair as a long chain
  (about 3.9 ns to the farthest flop). The func mode holds it low, but the
  shift mode's 5 ns cycle would be missed: it needs a built buffer tree.
- The `clk` tree spreads 133 ps at SS between the gated register-file entries
  and the lane registers.
- Detailed routing, GDS, extraction and the whole `signoff run` have not run
  to completion; the pending list is therefore not written yet.
- Three mutants survive the bench (28 of 30 and 19 of 20 are caught, above the
  bars): the one-cycle boundary of the 64-cycle quiet rule in
  `kiska_ingress`, a stuck symbol flag of the malformed-group drop in
  `kiska_scheduler`, and a read capture on write cycles in
  `kiska_covariance_store`. They have no better test yet.

## Documents

- `doc/specification.rst`: function, numbers, schedule, clocks, resets, floorplan.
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
lock,design,bench,mutants`, the flow through placement (`make place`),
`signoff run --early` on the placed database, and the floorplan and scan
checks (`flow/check_floorplan.py`, `flow/check_scan.py`).

Other targets: `make place` (or any stage: synth, floorplan, pdn, scan, gpl,
stitch, place, cts, grt, route, final, gds, handoff), `make cases` to rebuild
the model's data sets, and `make signoff` for the whole run with the project's
own scripts in `scripts/signoff/`. `build/` may be a link to a cache folder;
every result is rebuilt from the committed files.
