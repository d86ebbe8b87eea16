========================================
Scan-enable tree and a second clock tree
========================================

Run ``runA``: the committed RTL of ``6e1f0e1`` (before the pipelining of
``a606cf1``), synthesized and globally placed with 8 threads, then taken
through the new placement stage (``flow/scan_enable_tree.tcl``) and the
clock-tree stage with 4 threads.

Scan enable
-----------

Global placement's timing-driven repair had hung 665 buffers on ``scan_en``,
as chains that the earlier record measured at about 3.9 ns to the farthest
flop. The placement stage now takes them off, puts the 7,569 loads back on
the port's net and builds the tree by location, leaves first::

    scan enable tree: 665 buffers removed, 7569 loads, 411 BUFx4f_ASAP7_75t_R,
      35 BUFx8_ASAP7_75t_R, 3 BUFx12f_ASAP7_75t_R buffers by level, 3 loads on scan_en

The first try failed on names: ``get_pins`` on written-out instance names
missed the escaped brackets of flops such as ``reset_pipe[0]_reg``. The
script now takes the loads as timing-graph pins of the net and never builds
a name. The placed func view was unchanged (WNS -139.7 ps against -139.8),
and the view with ``scan_en`` switching (2.0 ns input delay, 5.0 ns bound)
has the same worst path, so the scan enable is no longer the limit there.
The shift test (``tests/scan/run_shift.py``) passed on this database::

    run_shift: PASS, 16 chains, 974 shift cycles, 119 cell types, verilator

Clock tree
----------

The same tree settings as run ``lead_l2`` gave a much smaller spread on
``clk`` (52.5 ps against 132.9 ps), with the SRAMs within 15 ps of their
registers' mean::

    clock clk  slow:  7437 registers, insertion 357.2 to 409.6 ps, mean 372.7 ps, spread 52.5 ps
    clock hclk slow:    89 registers, insertion 89.0 to 91.7 ps, mean 90.8 ps, spread 2.7 ps
    setup at slow: WNS    -73.4 ps, TNS     -723.6 ps
    hold  at fast: WNS     15.8 ps, TNS        0.0 ps
    hold buffers: 7929

A second tree with ``-balance_levels`` (``CTS_BALANCE_LEVELS=1``) built the
same buffer counts level by level and was stopped during its repair. The run
was stopped after the tree, since the RTL had moved on; its setup figure is
that of the old shrink path.
