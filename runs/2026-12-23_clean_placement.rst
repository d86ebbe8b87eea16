===================================================
Clean placement of the committed design (CI run)
===================================================

Run ``ci_clone``: ``bash .ci/run`` in a fresh clone of commit ``8400c51``
with an empty HOME, the way CI runs it. It passed (exit 0): the model's tests,
``signoff run --only lock,design,bench,mutants`` (PARTIAL with all four
passing; lanes 2, cycles_per_vector 18, group_cycles_max 388; mutants 28 of
30 and 19 of 20), the flow through placement, ``signoff run --early`` on the
placed database (PARTIAL with lock, placement, constrained, exceptions and
sdc passing) and both floorplan and scan checks.

The stage times were 110 s for synthesis, 15 s floorplan, 63 s power grid,
2 s scan replacement, 1,109 s global placement, 3 s stitching and 68 s for
repair and detailed placement, with 8 threads.

The tool's own lines::

    placed: 77002 cells (taps and macros aside)
    utilization: 52.0% of the core (cells, taps and macros)
    slvt: 0 cells, 0.0%
    setup at SS, func with scan_en low: WNS -139.8 ps, TNS -30178.7 ps

This is worse than run ``lead_l2`` (-65.2 ps) on nearly the same RTL; the
drain and ``inv_tlast`` changes moved the placement. The worst path is now in
the shrink unit's rounding stage, a chain of eleven OR gates that forms the
rounding carry and the saturation test of one entry in a single cycle
(``u_solver/u_shrink/halved_real[4]_reg`` to ``write_data[10]_reg``, 973 ps
of arrival against 833 ps required). No repair_timing runs at placement;
in run ``lead_l2`` the clock-tree stage's repair recovered about 27 ps and
global route ended at -47.0 ps. The cause is in the RTL: the shrink's round
and saturate stage needs a second register stage or a carry-select form,
which the solve's load sequence can absorb with one more cycle.

Not done in this run: the clock tree and routing.
