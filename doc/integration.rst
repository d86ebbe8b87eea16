=============================
Kiska-IRC integration notes
=============================

``kiska_irc`` is a hard block of the uplink column. The channel estimator sits
along its north long edge and sends the residual stream down into it, and the
IRC combiner sits along its south edge and takes the weights. AHB, clocks,
resets and scan enter from the west. The SoC places eight instances, one per
100 MHz carrier-sector. The function and the port protocol are in
*Kiska-IRC block specification* and *Kiska-IRC interface*. This note gives the
top-level owner what is needed to place, clock, power and test the block.

Every figure names the run it comes from. Run ``runG`` is the routed design of
release 1.0 (commit ``655f083``), and sign-off run ``whole_g`` was made on it.

Hand-off views
==============

``make handoff`` writes the views from the final database into one folder
(``build/handoff`` unless ``HANDOFF`` names another) and checks them. None of
them is kept in the repository.

======================= ================================================= =========
file                    content                                           size (MB)
======================= ================================================= =========
``kiska_irc.gds``       layout, with the standard cells' own layouts      159.9
``kiska_irc.lef``       abstract: outline, pins, supply pins, obstruction 0.07
``kiska_irc.v``         netlist, without fill and tap cells               18.5
``kiska_irc_slow.lib``  timing model at SS                                0.33
``kiska_irc_fast.lib``  timing model at FF                                0.33
``kiska_irc_slow.spef`` parasitics for SS                                 151.6
``kiska_irc_fast.spef`` parasitics for FF                                 151.6
``kiska_irc_slow.sdc``  functional constraints with SS budgets            0.14
``kiska_irc_fast.sdc``  functional constraints with FF budgets            0.14
======================= ================================================= =========

Sizes from the hand-off of run ``runG``.

The block's own constraints set each port budget against the mean clock arrival
at the block's registers, through one register's clock pin. The top sees no
such pin in the timing model, so the hand-off SDCs give every budget as a
number. The number includes the clock tree's insertion delay, which differs
between corners, so there is one SDC per corner. Both hold the functional mode,
with ``scan_en`` at 0. Each SDC reads in a fresh OpenSTA session with the
netlist, the SPEF of its corner and the kit's Liberty files, and sources no
other file. ``make handoff`` fails if reading the netlist, SPEF or SDC gives a
warning or an error. The table gives the worst slack that this check reports
for each SDC on run ``runG``, and the input delay that each SDC puts on
``res_tdata``.

====== ================ =============== ===========================================
corner setup slack (ps) hold slack (ps) ``res_tdata`` input delay, max and min (ps)
====== ================ =============== ===========================================
SS     11.1             16.8            748.9 and 339.6
FF     245.3            9.3             601.6 and 213.3
====== ================ =============== ===========================================

The worst setup slack at SS and the worst hold slack at FF are the same as in
sign-off run ``whole_g``, which times the block's own constraints in functional
mode.

=========== ============== ================
worst slack SDC check (ps) ``whole_g`` (ps)
=========== ============== ================
setup at SS 11.1           11.1
hold at FF  9.3            9.3
=========== ============== ================

The timing models are written with one corner loaded and without the driving
cell that the block's constraints put on its inputs. On the clock pin that
cell's delay (about 25 ps) would enter every arc and make hold look better than
it is. The top times its own drivers.

Outline and pins
================

The die is 384.912 x 99.630 um (38,349 um2), and the core sits 2.16 um inside
it. The abstract obstructs M1 to M9 from x 0 to 382.752 um over the full
height, so no top signal crosses the block. The last 2.16 um at the east edge
hold no shape of the block. Every signal pin is a 0.032 x 0.200 um rectangle at
the die edge, on M7 along the north and south edges and on M6 along the west
edge. The east edge has no pin. Each span runs from the lowest to the highest
pin coordinate along the edge, in the abstract of run ``runG``.

===== ===== ==================== ==== ==================================================================================
edge  layer span (um)            pins ports
===== ===== ==================== ==== ==================================================================================
north M7    x 11.136 to 204.832  192  ``res_tdata``
north M7    x 205.824 to 215.008 10   ``res_tlast``, ``res_tready``, ``res_tuser``, ``res_tvalid``
south M7    x 99.392 to 203.616  128  ``inv_tdata``
south M7    x 204.416 to 215.072 14   ``inv_tlast``, ``inv_tready``, ``inv_tuser``, ``inv_tvalid``
west  M6    y 2.560              1    ``clk``
west  M6    y 3.328 to 11.872    12   ``haddr``
west  M6    y 12.608             1    ``hclk``
west  M6    y 13.376 to 37.408   32   ``hrdata``
west  M6    y 38.208 to 45.152   10   ``hready``, ``hreadyout``, ``hresetn``, ``hresp``, ``hsel``, ``hsize``, ``htrans``
west  M6    y 45.952 to 69.984   32   ``hwdata``
west  M6    y 70.720 to 72.288   3    ``hwrite``, ``rst_n``, ``scan_en``
west  M6    y 73.024 to 84.704   16   ``scan_in``
west  M6    y 85.440 to 97.120   16   ``scan_out``
===== ===== ==================== ==== ==================================================================================

The residual pins lie over the ingress SRAMs and the register file, and the
weight pins over the egress logic. The estimator and the combiner should place
their own port registers over the same x range.

Clocks
======

``clk`` (0.889 ns) and ``hclk`` (2.0 ns) are asynchronous to each other. The
block's clock trees start at its pins, and the views assume a source latency of
0, so the top adds its own. In run ``runG`` the ECO gave four groups of far
sinks (27 clock pins) a leaf buffer of their own (``eco_clock_buffer_*`` in the
netlist), because their clock pins had over 55 ps of slew at SS, which the ECO
takes as its margin on sign-off's limit of 60 ps at TT. Sign-off run
``whole_g`` finds at most 41.2 ps at TT on any clock pin. The insertion delay
below is taken at each register's clock pin, midway between the early and the
late arrival.

===== ====== ========= ======== ======== ========= =========
clock corner registers min (ps) max (ps) mean (ps) skew (ps)
===== ====== ========= ======== ======== ========= =========
clk   SS     7698      338.1    417.0    366.8     78.8
clk   FF     7698      206.3    275.6    230.0     69.3
hclk  SS     89        82.7     88.4     86.4      5.8
hclk  FF     89        46.0     52.5     50.1      6.5
===== ====== ========= ======== ======== ========= =========

Clock report on run ``runG``. The means match sign-off run ``whole_g``.

The port budgets (355 ps of outside delay on the ``res_`` and ``inv_`` ports,
1.0 ns on the AHB ports) count from the mean register arrival. The top must
therefore clock the estimator's and the combiner's port registers at the
block's ``clk`` pin plus 366.8 ps at SS (230.0 ps at FF), and the AHB fabric's
registers at the ``hclk`` pin plus 86.4 ps (50.1 ps), as in run ``runG``. Any
difference shifts the budgets by the same amount. The timing models carry the
internal insertion delay in their arcs, so a top analysis with the ``.lib``
views sees it without further input.

Resets
======

``rst_n`` (core) and ``hresetn`` (AHB) are active low and synchronous. The
SoC's reset controller must deassert each on an edge of its own clock and hold
each low for at least 16 ``hclk`` cycles (32 ns, or 36 ``clk`` cycles).

=========== ========================================= =========================================
reset       when asserted alone                       first transfers after it ends
=========== ========================================= =========================================
``rst_n``   Jobs, solves and group states are lost.   AHB in the first cycle. Residual vectors
            The AHB registers keep their values       once ``res_tready`` rises, at least 4
            and keep answering.                       ``clk`` cycles after the release and once
                                                      the core has applied the configuration
                                                      again.
``hresetn`` The AHB registers take their reset        AHB in the first cycle. Residual vectors
            values. The core keeps its group states   once ``res_tready`` rises, when the core
            and sums and lets a running solve finish. has applied the reset values.
=========== ========================================= =========================================

A weight beat in flight when ``rst_n`` falls is abandoned, and ``inv_tvalid``
stays low until 4 cycles after ``rst_n`` rises. Every case is listed in
*Kiska-IRC interface*, section Where requests meet.

Scan
====

Every flip-flop is on one of 16 chains, stitched by placement. The scan cells
shift through ``QN``, so a chain of odd length returns the stream inverted.
Chain 8 starts in the ``hclk`` domain and passes to ``clk`` through a lockup
latch (``scan_lockup_8_1``, after ``u_ahb_regs/lifetime[6]_reg``). Every other
chain stays in ``clk``.

==================== ========== ============== ========
chains               flip-flops domains        inverted
==================== ========== ============== ========
0 to 4, 7, 9, 10, 15 487        clk            yes
8                    487        hclk, then clk yes
5, 6, 11 to 14       486        clk            no
==================== ========== ============== ========

Chain list of run ``runG``, 7,786 flip-flops in all.

Each chain's last flip-flop reaches its ``scan_out`` pin through an AND gate
with ``scan_en``, so every ``scan_out`` is low in functional mode, as the RTL
ties it. ``scan_en`` also drives the test enable of every clock gate.

In shift mode the tester clocks ``clk`` and ``hclk`` together at 200 MHz
(5.0 ns) on one edge, with ``scan_en`` high and both resets high. It may drive
``scan_in`` and ``scan_en`` up to 2.0 ns after the clock edge, and
``scan_out`` is valid 3.0 ns after it, both counted from the mean register
arrival. Sign-off run ``whole_g`` gives the following worst slack in this
mode.

===== ====== ==========
check corner slack (ps)
===== ====== ==========
setup SS     2340.7
hold  FF     9.3
===== ====== ==========

Power
=====

The workload draws 66.59 mW at TT in functional mode with both clocks at speed
(sign-off run ``whole_g``, test ``workload``).

=================== ==========
group               power (mW)
=================== ==========
SRAMs               39.98
clock tree          6.91
registers           9.74
combinational logic 9.96
total               66.59
=================== ==========

Sign-off run ``whole_g`` counts 0.83 mW of leakage within the total.

The block is fed only at its M9 straps, which are the supply pins of the
abstract. The straps run north to south, 2.0 um wide at a pitch of 21.6 um for
each net, with VSS and VDD alternating 10.8 um apart. In the abstract of run
``runG`` there are 17 VDD straps (x 15.96 to 363.56 um, y 2.151 to 97.709 um)
and 18 VSS straps (x 5.16 to 374.36 um, y 2.151 to 97.479 um). The grid stage
draws the M8 and M9 straps at their final width (``PDN_M9_WIDTH`` and
``PDN_M9_PITCH`` of the flow settings for M9), and no later stage changes them.

The drop analysis feeds every M9 strap where the level above crosses it, at
y 27.151 and 77.151 um, so 50 um apart (``signoff/kiska_irc.sources.toml``).
The top must connect to the straps at least that densely.

==== =============== ========================================================================
rail static drop     worst point
==== =============== ========================================================================
VDD  1.75% (12.2 mV) ``u_store/u_covariance_sram2/sram_clkbuf_410617`` at (356.616, 72.09) um
VSS  1.67% (11.7 mV) ``u_store/u_covariance_sram2/sram_clkbuf_410617`` at (356.616, 71.82) um
==== =============== ========================================================================

Static drop within the block at TT with the workload's activity, sign-off run
``whole_g``. The limit is 3% per rail, and the top's own drop adds to it.

Limits of the models
====================

The SRAMs have a typical Liberty view only. Both corners use it with a 10%
derate, so every figure that rests on an SRAM is an estimate. That covers the
SRAM read paths, the hold buffers on their inputs and 39.98 mW of the power in
sign-off run ``whole_g``. The kit has one extraction deck, so the SS and FF
SPEF files carry the same parasitics.

Register file
=============

The solver's register file (``u_solver.u_register_file``) holds 19,133 cells of
2,128.2 um2, of which 44 clock gates take 11.5 um2. For each read port the
table gives the worst setup slack at SS from the port's address register
through the read mux to its consumer's register.

==== ======================= ==========
port use                     slack (ps)
==== ======================= ==========
0    lane 0 operand a        11.5
1    lane 0 operand b        17.8
2    lane 1 operand a        14.9
3    lane 1 operand b        14.2
4    reciprocal unit (pivot) 11.1
5    drain                   15.8
r0   lane 0 reciprocal       171.8
r1   lane 1 reciprocal       213.3
==== ======================= ==========

Register-file report on run ``runG``.

Open points
===========

Sign-off run ``whole_g`` passes. The electrical check passes in functional and
shift mode at SS, TT and FF, against limits of 320 ps of slew and 23.04 fF of
load, and every port, the scan inputs included, meets a buffer before any
logic.

===== ====== =============== =============== =========
mode  corner worst slew (ps) worst load (fF) pins over
===== ====== =============== =============== =========
func  SS     285.0           12.03           0
func  TT     244.8           12.70           0
func  FF     237.2           13.67           0
shift SS     285.0           12.03           0
shift TT     244.8           12.70           0
shift FF     237.2           13.67           0
===== ====== =============== =============== =========

No point is open after sign-off run ``whole_g``. A few things lie outside what
it covers. The kit has no antenna rules, so antennas were not checked. The DRC
deck ran on 78 of the die's 390 windows, and 16 rules that the kit's stock
blocks also break were not judged. The kit has no LVS deck, so the GDS's metal
and vias were traced to the cells' pins and no device was extracted. Sign-off
does not prove the two hold false paths of the shift constraints on the
crossing captures. The project's shift-exception check does, on the final
netlist of run ``runG``: each of the 49 captures is a scan flip-flop whose
scan enable is ``scan_en`` through buffers, so in shift its D is never
sampled. These exceptions do not reach the hand-off views, which hold the
functional mode only.
