=====================================================
Global placement with a register-file density guide
=====================================================

The first placements of the full design (runs ``lead_l2`` and ``flow`` of
17:48, RTL of commit ``68be7fb`` with the later edge units) put a partial
placement blockage with a maximum density of 45% over the register-file
region, so that the register file would sit at the plan's density. Global
placement did not converge. The overflow fell to 0.24 by iteration 390, then
rose to about 0.45 and stayed there, while the wire length grew thirty times
(``gpl_notd``, without timing-driven mode, shows the same)::

      390 |   0.2448 |  6.596496e+05 |   +4.03% |  9.45e-06 |
      470 |   0.4351 |  8.620881e+06 |  +81.35% |  9.89e-05 |
      510 |   0.4338 |  1.562405e+07 |   +3.72% |  1.04e-04 |
    [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000.

The placement that came out of it was spread far apart, and timing was lost in
long-wire buffers. The worst path ran from a lane's accumulator to a
register-file entry through eleven repair buffers::

    placed: 83478 cells (taps and macros aside)
    setup at SS: WNS -522.3 ps, TNS -497527.2 ps

The register-file cells alone need 45% of the region, so a cap at exactly
45% left the placer no room. The same database without the guide (run
``gpl_noblock``) converged in 452 iterations, and its estimated worst setup
slack at SS after global placement was -40.9 ps::

    [INFO GPL-1001] Global placement finished at iteration 452
    worst slack max -40.89

============================= ============== ============== =================
run                           iterations     overflow       WNS at SS
============================= ============== ============== =================
guide at 45%, timing-driven   5,000 (limit)  0.47           -522.3 ps placed
guide at 45%, plain           stopped at 680 0.46           not timed
no guide, timing-driven       452            0.10           -40.9 ps estimated
============================= ============== ============== =================

The guide was first removed (run ``lead_l2``). The cause was then found in
how the placer counts a partial blockage: it fills the blocked share with
dummy cells that count against the target density, so a guide at 45% left the
real cells about 5%. ``flow/gpl.tcl`` now sets the blockage so that 45% is
left to the cells (85% blocked share against the 0.60 target), which converges
(CI run of commit ``8400c51``, register-file region at 42% placed). Global
placement is a stage of its own, so that the scan chains can be stitched
between it and the repair and detailed placement.
