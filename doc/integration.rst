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

Every figure names the run it comes from. Run ``rel11`` is the routed design
of release 1.1 (commit ``962b0e3``), and sign-off run ``whole_rel11`` was made
on it. Release 1.0 (commit ``655f083``) is run ``runG`` with sign-off run
``whole_g``; its figures are given where release 1.1 changes them. Release 1.1
changes the clock interface: the ``clk`` insertion delay that the top must
match is 6.5 ps longer at SS and 7.2 ps longer at FF (section Clocks).

Known faults of release 1.1
===========================

Release 1.1 does not meet *Kiska-IRC interface* and the block specification
in three places, each mended in the RTL of the main line (*Kiska-IRC block
specification*, section RTL freeze), which no signed-off layout holds yet:

- ``res_tready`` and ``inv_tvalid`` stay high for four ``clk`` edges after
  ``rst_n`` falls, so a vector or a weight beat can move while the block
  resets and is then lost. A top that drives ``rst_n`` should hold
  ``res_tvalid`` low and ``inv_tready`` low from the cycle it lowers
  ``rst_n``.
- ``STATUS`` can read 0 for one read at the end of a core reset, before the
  configuration is resent and acknowledged. Software that polls ``STATUS``
  after a reset should read 0 twice in a row.
- A symbol-0 group taken after its lifetime has ended (only after an egress
  stall longer than the lifetime) stays stored, so a symbol 1 arriving much
  later merges with it.

Release 1.1's sign-off also checked the SRAM inputs against 50 ps of setup
and hold, without the 10% derate of their typical-only view, and timed no
path from ``scan_en`` switching.

Hand-off views
==============

``make handoff`` writes the views from the final database into one folder
(``build/handoff`` unless ``HANDOFF`` names another) and checks them. None of
them is kept in the repository.

======================= ================================================= =========
file                    content                                           size (MB)
======================= ================================================= =========
``kiska_irc.gds``       layout, with the standard cells' own layouts      157.6
``kiska_irc.lef``       abstract: outline, pins, supply pins, obstruction 0.07
``kiska_irc.v``         netlist, without fill and tap cells               17.4
``kiska_irc_slow.lib``  timing model at SS                                0.33
``kiska_irc_fast.lib``  timing model at FF                                0.33
``kiska_irc_slow.spef`` parasitics for SS                                 148.1
``kiska_irc_fast.spef`` parasitics for FF                                 148.1
``kiska_irc_slow.sdc``  functional constraints with SS budgets            0.14
``kiska_irc_fast.sdc``  functional constraints with FF budgets            0.14
======================= ================================================= =========

Sizes from the hand-off of run ``rel11``.

The block's own constraints set each port budget against the mean clock arrival
at the block's registers, through one register's clock pin. The top sees no
such pin in the timing model, so the hand-off SDCs give every budget as a
number. The number includes the clock tree's insertion delay, which differs
between corners, so there is one SDC per corner. Both hold the functional mode,
with ``scan_en`` at 0. Each SDC reads in a fresh OpenSTA session with the
netlist, the SPEF of its corner and the kit's Liberty files, and sources no
other file. ``make handoff`` fails if reading the netlist, SPEF or SDC gives a
warning or an error. The table gives the worst slack that this check reports
for each SDC on run ``rel11``, and the input delay that each SDC puts on
``res_tdata`` (run ``runG``'s in parentheses, which move with the insertion
delay).

====== ================ =============== ===========================================
corner setup slack (ps) hold slack (ps) ``res_tdata`` input delay, max and min (ps)
====== ================ =============== ===========================================
SS     10.1             8.9             756.7 and 345.0 (748.9 and 339.6)
FF     241.8            7.0             609.4 and 219.9 (601.6 and 213.3)
====== ================ =============== ===========================================

The worst setup slack at SS and the worst hold slack at FF are the same as in
sign-off run ``whole_rel11``, which times the block's own constraints in functional
mode.

=========== ============== ====================
worst slack SDC check (ps) ``whole_rel11`` (ps)
=========== ============== ====================
setup at SS 10.1           10.1
hold at FF  7.0            7.0
=========== ============== ====================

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
pin coordinate along the edge, in the abstract of run ``rel11``, whose pins
are those of run ``runG``.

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
0, so the top adds its own. The insertion delay below is taken at each
register's clock pin, midway between the early and the late arrival.

===== ====== ========= ======== ======== ========= =========
clock corner registers min (ps) max (ps) mean (ps) skew (ps)
===== ====== ========= ======== ======== ========= =========
clk   SS     7698      345.4    438.8    373.3     93.4
clk   TT     7698      262.0    345.1    285.9     83.1
clk   FF     7698      214.7    293.1    237.2     78.4
hclk  SS     89        82.6     88.4     86.4      5.8
hclk  TT     89        58.8     64.8     62.7      5.9
hclk  FF     89        46.0     52.7     50.1      6.7
===== ====== ========= ======== ======== ========= =========

Clock report on run ``rel11``. The means match sign-off run ``whole_rel11``.
Release 1.0 (run ``runG``) had a ``clk`` mean of 366.8 ps at SS and 230.0 ps
at FF, with 78.8 and 69.3 ps of skew; ``hclk`` is unchanged.

The port budgets (355 ps of outside delay on the ``res_`` and ``inv_`` ports,
1.0 ns on the AHB ports) count from the mean register arrival. The top must
therefore clock the estimator's and the combiner's port registers at the
block's ``clk`` pin plus 373.3 ps at SS (285.9 ps at TT, 237.2 ps at FF), and the
AHB fabric's registers at the ``hclk`` pin plus 86.4 ps (62.7 ps, 50.1 ps), as in
run ``rel11``. This is an interface change from release 1.0, whose ``clk``
figures were 366.8 ps at SS and 230.0 ps at FF: a top balanced to release 1.0
gives the block's port paths 6.5 ps less at SS and 7.2 ps less at FF. Any
difference shifts the budgets by the same amount. The timing models carry the
internal insertion delay in their arcs, so a top analysis with the ``.lib``
views sees it without further input.

The clock-tree stage re-orders the scan chains by clock leaf and hangs each
SRAM's clock on the register tree through a tap: a BUFx4f on the path up
from the SRAM's nearest leaf, up to five levels above it, then a BUFx12f
beside the macro. Each SRAM is clocked ahead of the registers that launch
into it, by the lead below (the register mean less the SRAM clock pin's
arrival, then the same against the launching registers' mean).

====================================== ============ ============ ============ ============
SRAM clock pin                         slew TT (ps) lead SS (ps) lead TT (ps) lead FF (ps)
====================================== ============ ============ ============ ============
u_ingress/u_ingress_sram0/u_macro/clk  19.4         87.1 / 70.5  68.4 / 56.0  58.2 / 47.9
u_ingress/u_ingress_sram1/u_macro/clk  19.7         82.1 / 65.6  61.5 / 49.2  50.7 / 40.5
u_store/u_covariance_sram0/u_macro/clk 19.2         65.8 / 92.3  50.0 / 75.8  41.3 / 66.5
u_store/u_covariance_sram1/u_macro/clk 18.9         64.3 / 76.4  50.0 / 60.7  41.9 / 52.1
u_store/u_covariance_sram2/u_macro/clk 19.7         48.4 / 65.0  33.9 / 49.0  25.9 / 40.5
u_store/u_covariance_sram3/u_macro/clk 19.8         48.3 / 72.7  35.2 / 58.4  28.0 / 50.9
====================================== ============ ============ ============ ============

Clock report on run ``rel11``. In that run the ECO gave four groups of far
sinks (25 clock pins) a buffer of their own below their leaf
(``eco_clock_buffer_*`` in the netlist), because their clock pins had over
55 ps of slew at SS, which the ECO takes as its margin on sign-off's limit of
60 ps at TT; these 25 registers are the block's latest. Sign-off run
``whole_rel11`` finds at most 43.3 ps at TT on any register clock pin.

Resets
======

``rst_n`` (core) and ``hresetn`` (AHB) are active low and synchronous. The
SoC's reset controller must deassert each on an edge of its own clock and hold
each low for at least 16 ``hclk`` cycles (32 ns, or 36 ``clk`` cycles).

=========== ========================================= =========================================
reset       when asserted alone                       first transfers after it ends
=========== ========================================= =========================================
``rst_n``   Jobs, solves and group states are lost.   AHB in the first cycle. Residual vectors
            The AHB registers keep their values       once ``res_tready`` rises, after the
            and keep answering.                       fifth ``clk`` edge that samples ``rst_n``
                                                      high and once the core has applied the
                                                      configuration again.
``hresetn`` The AHB registers take their reset        AHB in the first cycle. Residual vectors
            values. The core keeps its group states   once ``res_tready`` rises, when the core
            and sums and lets a running solve finish. has applied the reset values.
=========== ========================================= =========================================

A weight beat that has not moved by the first ``clk`` edge that samples
``rst_n`` low is abandoned, and ``inv_tvalid`` is low from the second such edge
to at least the fifth edge that samples ``rst_n`` high. Every case is listed in
*Kiska-IRC interface*, section Where requests meet.

Scan
====

Every flip-flop is on one of 16 chains, stitched by placement and re-ordered
by clock leaf once the tree is built, so that the flops of one leaf follow
each other. The chains keep their lengths, ports and lockup latch. The scan cells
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

Chain list of run ``rel11`` (``cts_scan_chains.json`` of its tree stage),
7,786 flip-flops in all.

Each chain's last flip-flop reaches its ``scan_out`` pin through an AND gate
with ``scan_en``, so every ``scan_out`` is low in functional mode, as the RTL
ties it. ``scan_en`` also drives the test enable of every clock gate.

Under the tester the block runs in scan mode. The tester clocks ``clk`` and
``hclk`` together at 200 MHz (5.0 ns) on one edge, with both resets high, and
switches ``scan_en`` between shift (high) and capture (low). It may drive
``scan_in`` and ``scan_en`` up to 2.0 ns after the clock edge, and
``scan_out`` is valid 3.0 ns after it, both counted from the mean register
arrival, so the path from ``scan_en`` through a ``scan_out`` gate to its port
has 940 ps. The scan-mode constraints time ``scan_en`` switching. Release 1.1
was signed off with ``scan_en`` held high in this mode, and sign-off run
``whole_rel11`` gives the following worst slack there.

===== ====== ==========
check corner slack (ps)
===== ====== ==========
setup SS     2341.8
hold  FF     7.0
===== ====== ==========

In a capture cycle the tester pulses ``clk`` and ``hclk`` in separate cycles,
or ATPG masks the 49 crossing captures listed in the scan-mode constraints,
which keep no hold check from the other clock.

Power
=====

The workload draws 66.72 mW at TT in functional mode with both clocks at speed
(sign-off run ``whole_rel11``, test ``workload``), 0.13 mW more than release
1.0's 66.59 mW: its clock tree draws 0.25 mW more, and its logic 0.15 mW less.

=================== ========== ===========
group               power (mW) release 1.0
=================== ========== ===========
SRAMs               39.98      39.98
clock tree          7.16       6.91
registers           9.77       9.74
combinational logic 9.81       9.96
total               66.72      66.59
=================== ========== ===========

Sign-off run ``whole_rel11`` counts 0.83 mW of leakage within the total (0.83 mW in
release 1.0).

The block is fed only at its M9 straps, which are the supply pins of the
abstract. The straps run north to south, 2.0 um wide at a pitch of 21.6 um for
each net, with VSS and VDD alternating 10.8 um apart. In the abstract of run
``rel11`` there are 17 VDD straps (x 15.96 to 363.56 um, y 2.151 to 97.709 um)
and 18 VSS straps (x 5.16 to 374.36 um, y 2.151 to 97.479 um). The grid stage
draws the M8 and M9 straps at their final width (``PDN_M9_WIDTH`` and
``PDN_M9_PITCH`` of the flow settings for M9), and no later stage changes them.

The drop analysis feeds every M9 strap where the level above crosses it, at
y 27.151 and 77.151 um, so 50 um apart (``signoff/kiska_irc.sources.toml``).
The top must connect to the straps at least that densely.

==== =============== ========================================================================
rail static drop     worst point
==== =============== ========================================================================
VDD  1.71% (12.0 mV) ``u_store/u_covariance_sram3/u_macro`` at (372.392, 46.08) um
VSS  1.66% (11.6 mV) ``u_store/u_covariance_sram0/sram_clkbuf_210640`` at (237.222, 88.02) um
==== =============== ========================================================================

Static drop within the block at TT with the workload's activity, sign-off run
``whole_rel11``. The limit is 3% per rail, and the top's own drop adds to it.

Limits of the models
====================

The SRAMs have a typical Liberty view only. Both corners use it with a 10%
derate, so every figure that rests on an SRAM is an estimate. That covers the
SRAM read paths, the hold buffers on their inputs and 39.98 mW of the power in
sign-off run ``whole_rel11``. The kit has one extraction deck, so the SS and FF
SPEF files carry the same parasitics.

Register file
=============

The solver's register file (``u_solver.u_register_file``) holds 18,100 cells of
2,057.2 um2, of which 44 clock gates take 11.5 um2. For each read port the
table gives the worst setup slack at SS from the port's address register
through the read mux to its consumer's register.

==== ======================= ==========
port use                     slack (ps)
==== ======================= ==========
0    lane 0 operand a        20.8
1    lane 0 operand b        13.5
2    lane 1 operand a        13.7
3    lane 1 operand b        11.6
4    reciprocal unit (pivot) 12.1
5    drain                   14.4
r0   lane 0 reciprocal       164.2
r1   lane 1 reciprocal       208.5
==== ======================= ==========

Register-file report on run ``rel11``.

Open points
===========

Sign-off run ``whole_rel11`` passes. The electrical check passes in functional and
shift mode at SS, TT and FF, against limits of 320 ps of slew and 23.04 fF of
load, and every port, the scan inputs included, meets a buffer before any
logic.

===== ====== =============== =============== =========
mode  corner worst slew (ps) worst load (fF) pins over
===== ====== =============== =============== =========
func  SS     283.8           11.89           0
func  TT     247.5           12.56           0
func  FF     250.2           13.53           0
shift SS     283.8           11.89           0
shift TT     247.5           12.56           0
shift FF     250.2           13.53           0
===== ====== =============== =============== =========

No point is open after sign-off run ``whole_rel11``. A few things lie outside what
it covers. The kit has no antenna rules, so antennas were not checked. The DRC
deck ran on 78 of the die's 390 windows, and the rules that the kit's stock
blocks also break were not judged. The kit has no LVS deck, so the GDS's metal
and vias were traced to the cells' pins and no device was extracted. Sign-off
does not prove the two hold false paths of the shift constraints on the
crossing captures. The project's shift-exception check does, on the final
netlist of run ``rel11``: each of the 49 captures is a scan flip-flop whose
scan enable is ``scan_en`` through buffers, so in shift its D is never
sampled. These exceptions do not reach the hand-off views, which hold the
functional mode only.
