=================================================================
Build of the port mends: an ECO stop and the scan mode's scan_out
=================================================================

Run ``rel13`` built commit ``cc748ce`` from a clean clone beside the project
with an empty ``build/`` (a link to an empty cache folder), with the flow's 8
threads and::

    make signoff SIGNOFF_ARGS="--record --out build/signoff/whole_rel13"

from 03:17 (UTC). The commit holds the three RTL mends at the ports
(``829164a``), the SRAM check derate and the scan mode with ``scan_en``
switching (``f75f388``), and the flow of the release 1.2 builds with the flop
stage's slew fix (``328c4e2``) and the fresh-route balance off
(``cc748ce``). It stopped in the ECO at 06:58, three minutes after detailed
routing had ended, so it is no release.

Stages
------

Slack in ps, at SS for setup and FF for hold, from each stage's summary
(``reports/place.txt``, ``cts.txt``, ``grt.txt``, ``route.txt``), against
build ``rel12c`` (``d607006``, the same flow without the RTL and constraint
changes):

======================================= ================ =================
figure                                  ``rel12c``       ``rel13``
======================================= ================ =================
placed setup, func / ``scan_en`` free   --               +19.9 / +19.9
cells after the tree                    75,615           76,322
tree stage setup / hold                 +7.8 / +10.4     -7.2 / +2.1
hold buffers after the tree             1,313            1,602
cells after global routing              75,849           76,792
global-route setup / hold               +8.5 / +12.0     +6.1 / +12.0
overflow after every global route       0                0
detailed routing                        2,923 s, 28.8 GB 8,100 s, 28 GB
router violations                       0                0
======================================= ================ =================

The tree stage's setup of -7.2 ps (TNS -65.1 ps) is repaired by the
global-route stage. The hold buffers after the tree by chain end:

===================== ===== ==== ===== ===== =====
stage                 all   scan SRAM  D     other
===================== ===== ==== ===== ===== =====
tree, ``rel12c``      1,313 125  169   353   666
tree, ``rel13``       1,602 98   206   401   897
added at global route 193   64   0     1     128
===================== ===== ==== ===== ===== =====

The SRAM inputs take 37 more, since their hold check is now 55 ps and no
longer the typical view's 50. The tree stage's SRAM sums (estimates, SRAM
views typical only) read 8.9 to 234.3 ps of write setup at SS and 19.2 to
39.1 ps of write hold at FF. Detailed routing took 2.8 times as long as
``rel12c``'s on this machine (Xeon at 2.0 GHz): 22,542 violations after
iteration 0, 2,988 after 1, 1,999 after 2, then 1 and 0.

The scan_out path
-----------------

Since ``f75f388`` the scan mode times ``scan_en`` switching 2.0 ns into the
tester's 5.0 ns cycle, with ``scan_out`` strobed at 3.0 ns. That leaves
5,000 - 60 - 2,000 - 2,000 = 940 ps from ``scan_en`` through a chain's
``scan_out`` gate to its port. On ``rel13``'s global-route database, with
wires estimated from the placement (``flow/probes/scan_mode_timing.tcl``,
CORNER=slow), the scan mode reads::

    scan_out[6] (output)                 3361.15 3361.68   -0.53 (VIOLATED)
    scan mode slow (placement estimate): from scan_en setup -0.53 ps, hold 213.12 ps; every endpoint setup -0.53 ps, hold 25.42 ps

The path runs from the port through three ``scan_enable_buffer`` levels to
``scan_out_gate_6`` (AND2x2) beside the chain's last flop, then over about
320 ps of wire to ``scan_out_buffer_6`` at the west edge. The flow's view
(the func SDC with ``scan_en`` switching) had bounded every path from
``scan_en`` by 5.0 ns, so no repair stage saw this budget. At FF the scan mode
reads +10.1 ps of hold over every endpoint and +109.6 ps from ``scan_en``.

Commit ``3552533`` gives the flow's view the tester's budget on this path: a
late output delay of -2,078 ps on ``scan_out`` puts the 3.0 ns strobe into
one ``clk`` period (889 - 27 + 2,078 = 2,940 ps, as 5,000 - 60 - 2,000 in
the scan mode), and the 5.0 ns bound from ``scan_en`` now covers only the
registers and the clock gates' test enables. With it the flow's view reads
the same path at -0.53 ps on the same database, so placement, global
routing and the ECO repair it. The offset cannot be a bound on the path
itself, because ``set_max_delay`` leaves out the clock latency that the
input delay's reference pin carries (-421.7 ps in that trial). Development
run ``place13`` built global placement and placement of ``3552533`` from
``rel13``'s scan database with 4 threads, and its summary equals
``rel13``'s (``setup at SS, scan_en switching: WNS 19.9 ps``, 73,875 cells):
with ideal clocks the path is within its 940 ps, and the stages after the
tree are the first to see it.

On ``rel13``'s routed database with its extraction (``route.odb`` and
``route.spef``, the same probe, run at 08:25) the scan mode meets it::

    scan mode slow (SPEF): from scan_en setup 67.54 ps, hold 185.10 ps; every endpoint setup 67.54 ps, hold 18.06 ps
    scan mode fast (SPEF): from scan_en setup 412.62 ps, hold 94.34 ps; every endpoint setup 412.62 ps, hold 8.52 ps

The worst of these paths on the extraction is ``scan_out[11]`` at +67.5 ps,
where the placement estimate gave ``scan_out[6]`` -0.53 ps, and the routed
design before its ECO meets setup and hold in the scan mode at SS and FF.
The change keeps the flow's stages from relying on that margin.

The ECO stop
------------

The ECO's first repair round split two clock nets whose pins had over 55 ps
of slew at SS, and stopped on the second::

    eco: 7 clock pins on 2 nets over 55 ps of slew
    eco: 5 clock pins of clknet_leaf_92_clk_regs moved to eco_clock_buffer_1_0 beside clkbuf_leaf_92_clk_regs, driven from clknet_5_26__leaf_clk_regs
    Error: eco.tcl, 267 invalid command name "NULL"

The second net is ``clknet_2_3_0_u_solver/u_register_file/g_entry[18].gated_clock``.
The split looked its net up in the database by the timer's name, and the
database holds the brackets escaped, so ``findNet`` gave ``NULL`` where
``sta::sta_to_db_net`` of the pin's net gives the net (a session on
``route.odb`` and ``route.spef`` at SS listed both nets and both lookups).
No earlier build had a gated register-file clock net over the limit.
Commit ``141fae2`` takes the net through the pin and fails the stage with
a message if none is found.

Development run ``eco13`` ran the ECO of the main line (``141fae2``, with the
flow view of ``3552533``) on a copy of ``rel13``'s ``route.odb`` and
``route.spef``, 8 threads, from 07:06. Its first round split both nets::

    eco: 5 clock pins of clknet_leaf_92_clk_regs moved to eco_clock_buffer_1_0 beside clkbuf_leaf_92_clk_regs, driven from clknet_5_26__leaf_clk_regs
    eco: 2 clock pins of clknet_2_3_0_u_solver/u_register_file/g_entry[18].gated_clock moved to eco_clock_buffer_1_1 beside clkbuf_2_3_0_u_solver\/u_register_file\/g_entry\[18\].gated_clock, driven from clknet_0_u_solver\/u_register_file\/g_entry\[18\].gated_clock
    eco: 192 nets to route again

and its setup repair on the extraction started from -32.4 ps at SS
(61 endpoints, the lane operands worst) and ended at +11.2 ps on its
estimate (42 cells resized, 4 pin swaps, 14 slew buffers and 8 hold
buffers, one of them at a covariance SRAM's write data). Its router then
needed 40 and 36 minutes for its first two passes over the die (2,693 and 1,051 violations
left), and the run was stopped in its third pass at 08:24, before any judge
of the round, so it gives no figure of the scan mode.

Checks run beside the build
---------------------------

On commit ``7668826`` (the mends with the bench's new run):
``signoff run --only lock,design,bench,coverage,mutants`` passed (bench 16
of 16 items, 12 runs; coverage 8 of 8; mutants 2 of 2, survivor 107 as
before), and ``--only gatesim`` on ``rel13``'s synthesized netlist passed
its 12 runs (the final netlist did not exist yet, so that check ended in
error on it). The four-state reset check on the mended RTL passed (``PASS
xcheck``, 2,193 ``clk`` samples).

What was not run
----------------

The ECO, flop, final and hand-off stages, the whole sign-off run and the
project's scripts did not run on ``rel13``. No layout with the port mends is
signed off. The check in the split that fails on a missing net has not seen
a bad input.
