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

Every figure names the run it comes from. Run ``rel15`` is the routed design of
commit ``05a601c``, and sign-off run ``whole_rel15`` was made on it. Its build
was resumed at that commit after the ECO stage, whose inputs and those of every
earlier stage are the same at that commit, as the stage hashes show. Release
1.1 (commit ``962b0e3``) is run ``rel11`` with sign-off run ``whole_rel11``,
and release 1.0 (commit ``655f083``) is run ``runG`` with sign-off run
``whole_g``. Their figures are given where run ``rel15`` changes them.

Run ``rel15`` changes the clock interface against both releases. The ``clk``
insertion delay that the top must match is 11.5 ps longer at SS and 11.2 ps
longer at FF than in release 1.1, and 18.0 ps and 18.4 ps longer than in
release 1.0 (section Clocks).

Known faults of release 1.1
===========================

Release 1.1 does not meet *Kiska-IRC interface* and the block specification
in the three places below. Each is mended in the RTL of the main line
(*Kiska-IRC block specification*, section RTL freeze), and run ``rel15`` holds
the mends.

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
path from ``scan_en`` switching. Sign-off run ``whole_rel15`` applies the
derate to those checks and times ``scan_en`` switching in the scan mode
(section Scan).

Hand-off views
==============

``make handoff`` writes the views from the final database into one folder
(``build/handoff`` unless ``HANDOFF`` names another) and checks them. None of
them is kept in the repository.

======================= ================================================= =========
file                    content                                           size (MB)
======================= ================================================= =========
``kiska_irc.gds``       layout, with the standard cells' own layouts      160.7
``kiska_irc.lef``       abstract: outline, pins, supply pins, obstruction 0.07
``kiska_irc.v``         netlist, without fill and tap cells               17.6
``kiska_irc_slow.lib``  timing model at SS                                0.33
``kiska_irc_fast.lib``  timing model at FF                                0.33
``kiska_irc_slow.spef`` parasitics for SS                                 152.1
``kiska_irc_fast.spef`` parasitics for FF                                 152.1
``kiska_irc_slow.sdc``  functional constraints with SS budgets            0.14
``kiska_irc_fast.sdc``  functional constraints with FF budgets            0.14
======================= ================================================= =========

Sizes from the hand-off of run ``rel15``.

The block's own constraints set each port budget against the mean clock arrival
at the block's registers, through one register's clock pin. The top sees no
such pin in the timing model, so the hand-off SDCs give every budget as a
number. The number includes the clock tree's insertion delay, which differs
between corners, so there is one SDC per corner. Both hold the functional mode,
with ``scan_en`` at 0. Each SDC reads in a fresh OpenSTA session with the
netlist, the SPEF of its corner and the kit's Liberty files, and sources no
other file. ``make handoff`` fails if reading the netlist, SPEF or SDC gives a
warning or an error. The table gives the worst slack that this check reports
for each SDC on run ``rel15``, and the input delay that each SDC puts on
``res_tdata`` (run ``rel11``'s in parentheses, which move with the insertion
delay).

====== ================ =============== ===========================================
corner setup slack (ps) hold slack (ps) ``res_tdata`` input delay, max and min (ps)
====== ================ =============== ===========================================
SS     0.06             40.19           770.7 and 353.8 (756.7 and 345.0)
FF     236.83           9.11            621.9 and 229.9 (609.4 and 219.9)
====== ================ =============== ===========================================

The worst setup slack at SS and the worst hold slack at FF are the same as in
sign-off run ``whole_rel15``, which times the block's own constraints in
functional mode.

=========== ============== ====================
worst slack SDC check (ps) ``whole_rel15`` (ps)
=========== ============== ====================
setup at SS 0.06           0.06
hold at FF  9.11           9.11
=========== ============== ====================

In sign-off run ``whole_rel15`` the setup slack at SS belongs to a path inside
the solver (``u_solver/operation[50]_reg`` to lane 1's ``operand_b[9]_reg``,
through read port 3 of the register file). The worst path to an output port
has 108.5 ps at SS (``res_tready``).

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
pin coordinate along the edge, in the abstract of run ``rel15``.

The west pins are where they were in run ``rel11``. The north and south pins
have moved, with the ends of their spans up to 0.192 um from those of run
``rel11``, because the floorplan spreads them over regions that it sizes from
the synthesised cell area, which changed with the RTL. The top must take their
positions from the abstract of run ``rel15``.

===== ===== ==================== ==== ==================================================================================
edge  layer span (um)            pins ports
===== ===== ==================== ==== ==================================================================================
north M7    x 11.136 to 205.024  192  ``res_tdata``
north M7    x 206.016 to 215.200 10   ``res_tlast``, ``res_tready``, ``res_tuser``, ``res_tvalid``
south M7    x 99.264 to 203.744  128  ``inv_tdata``
south M7    x 204.544 to 215.264 14   ``inv_tlast``, ``inv_tready``, ``inv_tuser``, ``inv_tvalid``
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
clk   SS     7701      357.2    447.3    384.8     90.2
clk   TT     7701      265.0    356.3    297.0     91.3
clk   FF     7701      214.1    306.0    248.4     91.9
hclk  SS     88        80.7     86.0     83.2      5.3
hclk  TT     88        57.8     63.0     60.3      5.2
hclk  FF     88        45.4     50.7     48.0      5.3
===== ====== ========= ======== ======== ========= =========

Clock report on run ``rel15``. The ``hclk`` registers include the scan lockup
latch. The means match sign-off run ``whole_rel15``. Release 1.1 (run
``rel11``) had ``clk`` means of 373.3, 285.9 and 237.2 ps at SS, TT and FF,
with 93.4, 83.1 and 78.4 ps of skew, and ``hclk`` means of 86.4, 62.7 and
50.1 ps. Release 1.0 (run ``runG``) had a ``clk`` mean of 366.8 ps at SS and
230.0 ps at FF, with 78.8 and 69.3 ps of skew.

The port budgets (355 ps of outside delay on the ``res_`` and ``inv_`` ports,
1.0 ns on the AHB ports) count from the mean register arrival. The top must
therefore clock the estimator's and the combiner's port registers at the
block's ``clk`` pin plus 384.8 ps at SS (297.0 ps at TT, 248.4 ps at FF), and the
AHB fabric's registers at the ``hclk`` pin plus 83.2 ps (60.3 ps, 48.0 ps), as in
run ``rel15``. This is an interface change from both releases. The ``clk``
figures are 11.5, 11.1 and 11.2 ps longer than release 1.1's and 18.0 ps (SS)
and 18.4 ps (FF) longer than release 1.0's. A top balanced to either release
clocks its ``clk`` port registers early by that much, which takes it from the
block's output paths for setup and from its input paths for hold. The ``hclk``
figures are 3.2, 2.4 and 2.1 ps shorter than release 1.1's, so a top balanced
to release 1.1 clocks its AHB registers late by that much, which takes it from
the AHB input paths for setup and from the output paths for hold. Any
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
u_ingress/u_ingress_sram0/u_macro/clk  20.4         78.7 / 61.8  63.6 / 49.8  55.6 / 43.3
u_ingress/u_ingress_sram1/u_macro/clk  19.2         81.6 / 64.6  67.3 / 53.5  59.7 / 47.3
u_store/u_covariance_sram0/u_macro/clk 21.7         67.6 / 90.5  53.4 / 76.0  45.6 / 67.9
u_store/u_covariance_sram1/u_macro/clk 19.1         80.0 / 89.2  62.6 / 71.6  53.4 / 62.4
u_store/u_covariance_sram2/u_macro/clk 19.8         44.3 / 44.7  32.7 / 34.3  26.6 / 29.1
u_store/u_covariance_sram3/u_macro/clk 20.0         41.2 / 42.6  32.0 / 34.4  27.0 / 30.2
====================================== ============ ============ ============ ============

Clock report on run ``rel15``. In that run the ECO gave four groups of far
sinks (23 clock pins) a buffer of their own beside their leaf buffer, driven
from the leaf's input net (``eco_clock_buffer_*`` in the netlist). Their clock
pins had over 55 ps of slew at SS, which the ECO takes as its margin on
sign-off's limit of 60 ps at TT. Sign-off run ``whole_rel15`` finds at most
45.9 ps at TT on any register clock pin
(``u_store/g_sram[0].old_word[94]_reg``).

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

Every flip-flop is on one of 16 chains, stitched by placement and re-ordered by
clock leaf once the tree is built, so that the flops of one leaf follow each
other. The chains keep their lengths, ports and lockup latch. The scan cells
shift through ``QN``, so a chain of odd length returns the stream inverted.
Chain 7 starts in the ``hclk`` domain and passes to ``clk`` through a lockup
latch (``scan_lockup_7_1``, after
``u_ahb_regs/u_config_handshake/held[5]_reg``). Every other chain stays in
``clk``.

============================ ========== ============== ========
chains                       flip-flops domains        inverted
============================ ========== ============== ========
0 to 4, 8 to 10, 12, 14, 15  487        clk            yes
7                            487        hclk, then clk yes
5, 6, 11, 13                 486        clk            no
============================ ========== ============== ========

Chain list of run ``rel15`` (``cts_scan_chains.json`` of its tree stage),
7,788 flip-flops in all. A shift through every chain of the routed design of
run ``rel15`` (1,006 shift cycles) returns each stream with no wrong bit.

Each chain's last flip-flop reaches its ``scan_out`` pin through an AND gate
with ``scan_en``, so every ``scan_out`` is low in functional mode, as the RTL
ties it. ``scan_en`` also drives the test enable of every clock gate.

Under the tester the block runs in scan mode. The tester clocks ``clk`` and
``hclk`` together at 200 MHz (5.0 ns) on one edge, with both resets high, and
switches ``scan_en`` between shift (high) and capture (low). It may drive
``scan_in`` and ``scan_en`` up to 2.0 ns after the clock edge, and
``scan_out`` is valid 3.0 ns after it, both counted from the mean register
arrival, so the path from ``scan_en`` through a ``scan_out`` gate to its port
has 940 ps. The scan-mode constraints time ``scan_en`` switching, and sign-off
run ``whole_rel15`` gives the following worst slack in this mode.

===== ====== ========== ===============================================================
check corner slack (ps) path
===== ====== ========== ===============================================================
setup SS     152.6      ``scan_en`` to ``scan_out[12]``
hold  FF     9.1        ``scan_in[15]`` to ``u_ingress/vector_data[28]_reg/SI``
===== ====== ========== ===============================================================

In a capture cycle the tester pulses ``clk`` and ``hclk`` in separate cycles,
or ATPG masks the 49 crossing captures listed in the scan-mode constraints,
which keep no hold check from the other clock.

Power
=====

The workload draws 66.81 mW at TT in functional mode with both clocks at speed
(sign-off run ``whole_rel15``, test ``workload``). That is 0.09 mW more than
release 1.1's 66.72 mW and 0.22 mW more than release 1.0's 66.59 mW. Against
release 1.1 the clock tree draws 0.34 mW more and the registers 0.28 mW less.
The flop stage of run ``rel15`` put 7,455 of the 7,788 flip-flops on the RVT
scan cell in place of the LVT one.

===================== ==================== ================
group                 ``whole_rel15`` (mW) release 1.1 (mW)
===================== ==================== ================
SRAMs                 39.99                39.98
clock tree            7.50                 7.16
registers             9.49                 9.77
combinational logic   9.84                 9.81
total                 66.81                66.72
leakage, in the total 0.82                 0.83
===================== ==================== ================

The block is fed only at its M9 straps, which are the supply pins of the
abstract. The straps run north to south, 2.0 um wide at a pitch of 21.6 um for
each net, with VSS and VDD alternating 10.8 um apart. In the abstract of run
``rel15`` there are 17 VDD straps (x 15.96 to 363.56 um, y 2.151 to 97.709 um)
and 18 VSS straps (x 5.16 to 374.36 um, y 2.151 to 97.479 um), the same as in
run ``rel11``. The grid stage draws the M8 and M9 straps at their final width
(``PDN_M9_WIDTH`` and ``PDN_M9_PITCH`` of the flow settings for M9), and no
later stage changes them.

The drop analysis feeds every M9 strap where the level above crosses it, at
y 27.151 and 77.151 um, so 50 um apart (``signoff/kiska_irc.sources.toml``).
The top must connect to the straps at least that densely.

==== =============== ========================================================================
rail static drop     worst point
==== =============== ========================================================================
VDD  1.72% (12.0 mV) ``u_store/u_covariance_sram3/u_macro`` at (372.392, 46.08) um
VSS  1.80% (12.6 mV) ``clkbuf_split_011275`` at (225.072, 90.18) um
==== =============== ========================================================================

Static drop within the block at TT with the workload's activity, sign-off run
``whole_rel15``. The limit is 3% per rail, and the top's own drop adds to it.

Limits of the models
====================

The SRAMs have a typical Liberty view only. Both corners use it with a 10%
derate on its delays and on its setup and hold times, so every figure that
rests on an SRAM is an estimate. That covers the SRAM read paths, the hold
buffers on their inputs and 39.99 mW of the power in sign-off run
``whole_rel15``. The kit has one extraction deck, so the SS and FF SPEF files
carry the same parasitics.

Register file
=============

The solver's register file (``u_solver.u_register_file``) holds 18,764 cells of
2,128.9 um2, of which 44 clock gates take 11.5 um2. For each read port the
table gives the worst setup slack at SS from the port's address register
through the read mux to its consumer's register.

==== ======================= ==========
port use                     slack (ps)
==== ======================= ==========
0    lane 0 operand a        16.4
1    lane 0 operand b        17.0
2    lane 1 operand a        12.8
3    lane 1 operand b        0.1
4    reciprocal unit (pivot) 17.0
5    drain                   12.0
r0   lane 0 reciprocal       39.8
r1   lane 1 reciprocal       23.9
==== ======================= ==========

Register-file report on run ``rel15``. Port 3's path is also the block's worst
setup path at SS in sign-off run ``whole_rel15``.

Open points
===========

Sign-off run ``whole_rel15`` passes. The electrical check passes in functional
and shift mode at SS, TT and FF, against limits of 320 ps of slew and 23.04 fF
of load, and every port, the scan inputs included, meets a buffer before any
logic.

===== ====== =============== =============== =========
mode  corner worst slew (ps) worst load (fF) pins over
===== ====== =============== =============== =========
func  SS     308.0           15.90           0
func  TT     287.3           15.94           0
func  FF     280.1           16.01           0
shift SS     308.0           15.90           0
shift TT     287.3           15.94           0
shift FF     280.1           16.01           0
===== ====== =============== =============== =========

No point is open after sign-off run ``whole_rel15``. A few things lie outside
what it covers. The kit has no antenna rules, so antennas were not checked. The
DRC deck ran on 78 of the die's 390 windows, and the rules that the kit's stock
blocks also break were not judged. The kit has no LVS deck, so the GDS's metal
and vias were traced to the cells' pins and no device was extracted. Sign-off
does not prove the two hold false paths of the shift constraints on the
crossing captures. The project's shift-exception check does, on the final
netlist of run ``rel15``: each of the 49 captures is a scan flip-flop whose
scan enable is ``scan_en`` through buffers, so in shift its D is never sampled.
In a capture cycle they rest on the tester pulsing ``clk`` and ``hclk`` in
separate cycles, or on ATPG masking the captures (section Scan). These
exceptions do not reach the hand-off views, which hold the functional mode
only.
