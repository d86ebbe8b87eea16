==============================================
Closing run: port buffers, ECO rounds, release
==============================================

Each run below is a clone of the repository at one commit with an empty
``build/``, built with ``make signoff SIGNOFF_ARGS=--record`` at 8 threads,
unless the run says otherwise. Slack is at SS in the func view, in ps.

Run ``close_a``: commit ``199720e``
-----------------------------------

Placement gave +20.1 ps, the clock tree +9.1 ps. Global routing ended at
-26.0 ps (TNS -194 ps) and then stopped at the port check that the stage had
gained one commit before::

    ERROR: ports without a buffer beside them: res_tdata[21] meets hold18195 (BUFx2_ASAP7_75t_R) 30.770 um away

Hold repair puts its buffers between the input buffer and the logic, and
may place them further from the port than the 30 um that the check allowed
at placement. The check after placement keeps 30 um; after the repairs of
global routing and the ECO it allows 60 um
(``PLACE_PORT_BUFFER_DISTANCE_REPAIRED``), which still finds a port whose
first buffer stands in the core. The worst path of that global route ran
in lane 1 from ``sum_stage_write_temporary_reg`` to
``accumulator_imaginary[37]_reg``, launched through ``clkbuf_5_26__f`` and
``clkbuf_leaf_93`` with 94 ps on the leaf wire. The global-route and ECO
repairs may now use SLVT cells (``GRT_SLVT``, ``ECO_SLVT``); placement and
the clock tree still may not. The global-route stage of commit ``3403ceb``,
run with 4 threads on ``close_a``'s clock-tree database, gave +7.9 ps.

Run ``runF``: commit ``3403ceb``
--------------------------------

=========== =========== =========== ======= =========================================
stage       setup (ps)  hold (ps)   cells   note
=========== =========== =========== ======= =========================================
placement   +20.1       --          73,442  utilization 50.5%, 0 SLVT
clock tree  +9.1        +13.8       82,558  8,317 hold buffers, ``clk`` spread 63.3 ps
global rt.  +7.9        +4.8        83,501  -113.4 ps before repair; overflow 0
eco         +11.1       +10.5       83,513  -40.3 ps before; 184 nets routed again
=========== =========== =========== ======= =========================================

The global route gave the same figures as the 4-thread trial above.
Detailed routing took 3,051 s and 29.4 GB, the ECO 2,182 s and 32.7 GB. The
build then stopped at the hand-off check::

    check_setup: Warning: There are 174 combinational loops in the design.
    check_setup: output_buffer_32/A
    check_setup: output_buffer_32/Y
    check_setup: | loop cut point
    SDC check, kiska_irc_slow.sdc: FAIL (21 problems)

The netlist showed the cause::

    BUFx2_ASAP7_75t_R output_buffer_32 (.A(hreadyout),
       .Y(output_buffer_net_32));
    assign hreadyout = output_buffer_net_32;

The placement stage put each output buffer on the port's net and moved the
port to a new net, so the driver's net kept the port's name. In the
database a net and a port have names of their own, but the netlist writer
names a port's wire after the port, so the driver's net and the buffer's
output became one wire. Commit ``fc19203`` gives each port's net the port's
name in the final stage. It does so there, and not at placement, so that
every stage up to the ECO keeps its inputs and its results.

The final stage of ``fc19203``, run in ``runF``'s folder, passed both SDC
checks and the LEF check. Its final timing read::

    func slow setup: WNS     -3.0 ps, TNS       -3.0 ps
    func fast hold : WNS      9.3 ps, TNS        0.0 ps

One path missed, from the register file's entry 26 to lane 1's
``operand_a[6]``, launched on the gated entry clock at 388.8 ps and captured
at 334.4 ps. The ECO had read +11.1 ps on the same database. A session
like the ECO's, with both corners loaded and the final SPEF read, read
-3.0 ps too, so the difference is not the session but the parasitics: after
its repairs the ECO times the touched nets on placement estimates, and its
closing figures were never taken on the extraction of its result. In run
``runE`` the same gap was 5.6 ps (+10.2 in the ECO, +4.6 in sign-off run
``whole_e3``).

The sign-off run started on that database was ended during its timing
check, when the process group that it shared with another build was
stopped; it had passed lock, size, design, structure, placement, bench and
crossings. It is not counted.

ECO rounds: commit ``5ab1e85``
------------------------------

The ECO stage now runs in rounds (``flow/eco_rounds.sh``). Each round is a
session of its own that reads the database and the SPEF of the round before,
judges setup at SS, hold at FF and the electrical margins on that
extraction, and repairs if any misses. It then routes the touched nets,
writes its database and extracts it. The rounds stop at the first that
finds nothing to repair, or after ``ECO_ROUNDS`` (3) repair rounds and one
that only judges.

Trial ``eco_try`` ran rounds 2 and 3 of that stage on ``runF``'s ECO
database, which is what round 1 writes, extracted by the same rules::

    eco round 2: input, extracted: setup at slow: WNS     -3.0 ps, TNS       -3.0 ps
    eco round 2: input, extracted: hold  at fast: WNS      9.3 ps, TNS        0.0 ps
    eco round 2: 2 threshold swaps; nets routed again: 4
    eco round 3: input, extracted: setup at slow: WNS     11.1 ps, TNS        0.0 ps
    eco round 3: input, extracted: hold  at fast: WNS      9.3 ps, TNS        0.0 ps
    eco round 3: met

Round 2 took about 37 minutes and 32 GB, nearly all in detailed routing,
which passes over the whole die for four nets.

Sign-off run ``whole_f``: ``runF`` with the trial's ECO
-------------------------------------------------------

The trial's round-3 database went through the final stage, the hand-off
views and the timing of commit ``5ab1e85`` in ``runF``'s folder (the ECO
stage's stamp renewed by hand), and then through the whole sign-off run. It
is a trial, not a clean build::

    FAIL  clocks       14 of 16 items passed, 758 s
            fail slew/func/TT: 84.428 ps (at most 60), u_store/g_sram[3].old_word[100]_reg/CLK; 22 of 7787 pins over
    SIGNOFF FAIL kiska_irc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, electrical among them (0 pins over in func and
shift at SS, TT and FF, and 0 ports without a buffer). Setup read +11.1 ps
at SS and hold +9.3 ps at FF, as the ECO's round 3 had.

The 22 pins sat on three leaves of the tree that also drove a far group of
sinks. ``clkbuf_leaf_216_clk_regs`` at x = 334 um drove 14 flops beside it
and six of the store at x = 357 to 360 um, so those six saw 90.1 ps at SS
and 84.4 ps at TT. The flops had not moved since placement; the tree builder
had clustered them so. Over the 7,793 register clock pins, at SS and TT on
that database:

============================= ====== ============== ==============
pins                          count  SS (ps)        TT (ps)
============================= ====== ============== ==============
on the four leaves, far group 27     62.9 to 90.1   up to 84.4
every other pin               7,766  at most 50.4   at most 42.5
============================= ====== ============== ==============

Commit ``655f083`` adds a step to each ECO round. Register clock pins over
55 ps at SS (``ECO_CLOCK_SLEW_PS``), grouped by their net, get a
``BUFx12f_ASAP7_75t_L`` of their own at their centre, driven from the leaf,
and the round counts them as a miss. On the trial's database the step put
four buffers in and the estimated slew at those pins fell to 11 to 14 ps.

Run ``runG``: the closing run and release 1.0
---------------------------------------------

The clone started at commit ``5ab1e85`` with an empty ``build/``, running
``make grt`` and then ``make signoff SIGNOFF_ARGS=--record``. While it
routed, sign-off run ``whole_f`` found the clock slew above, and the clone
was moved to commit ``655f083`` before the ECO stage began. That commit
changes only the ECO stage's script and its ``ECO_`` settings, so every
stamp from synthesis to detailed routing is the same at both commits. The
make that had started at ``5ab1e85`` still held the old settings and
stopped at the start of the ECO::

    Error: eco.tcl, 99 can't read "::env(ECO_CLOCK_SLEW_PS)": no such variable

A second ``make signoff SIGNOFF_ARGS=--record`` at ``655f083`` redid
nothing up to routing and ran the ECO and every later stage. A ``make
handoff`` afterwards, at the same commit, found every stamp current. Up to
global routing the reports equal ``runF``'s, and the routed SPEF equals
``runF``'s but for its date line, so the 8-thread flow repeats exactly.
Detailed routing took 3,191 s and 30.0 GB.

The ECO needed three rounds::

    round 1  input, extracted: setup at slow: WNS    -40.3 ps, TNS     -168.6 ps
             clock pins over 55 ps of slew at SS: 27
             nets routed again: 296
    round 2  input, extracted: setup at slow: WNS     -3.1 ps, TNS       -3.1 ps
             nets routed again: 4
    round 3  input, extracted: setup at slow: WNS     11.1 ps, TNS        0.0 ps
             input, extracted: hold  at fast: WNS      9.3 ps, TNS        0.0 ps
             eco round 3: met

Sign-off run ``whole_g`` (``make signoff``, recorded in ``runs/signoff.csv``)
and the release run ``release_1_0`` (``signoff run signoff/kiska_irc.toml
--release --out build/signoff/release``, 1,265 s) ended::

    SIGNOFF PASS kiska_irc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kiska_irc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's scripts that ``make signoff`` runs after sign-off all passed:
the reset check on the RTL and on the final netlist (0 failures in 2,193
``clk`` samples), the scan shift (16 chains, 0 wrong bits), the SLVT share
(0.4% routed), the register-file report and the clock report.

======================= ================== ==================
figure                  ``whole_e3``       ``whole_g``
======================= ================== ==================
verdict                 OPEN: electrical   PASS
setup, func, SS         +4.6 ps            +11.1 ps
setup, func, TT / FF    +164.8 / +224.9 ps +183.0 / +245.3 ps
hold, func, SS / TT     +35.5 / +22.9 ps   +16.8 / +17.1 ps
hold, func, FF          +9.9 ps            +9.3 ps
setup, shift, SS        +2,341 ps          +2,341 ps
electrical, shift, SS   324.5 ps slew      0 pins over
ports without buffer    1 (``scan_in[8]``) 0
clock-pin slew, TT      49.5 ps            41.2 ps
``clk`` latency, SS     332.5 to 405.6 ps  338.1 to 417.0 ps
static drop VDD / VSS   1.82% / 1.84%      1.75% / 1.67%
power, TT workload      66.58 mW           66.59 mW
cells routed            83,242             83,517 (0.4% SLVT)
wire                    629,549 um         633,500 um
DRC markers, judged     0                  0
LVS                     pass               pass
======================= ================== ==================

Clock tree
----------

The clock report of run ``runG`` (``scripts/signoff/clock_report.py`` in
``make signoff``) gives ``clk`` at SS from 338.1 to 417.0 ps over its 7,698
registers, 78.8 ps of spread. By group of sinks at SS:

==================== ===== ======== ========= ======== =========
group                sinks min (ps) mean (ps) max (ps) skew (ps)
==================== ===== ======== ========= ======== =========
register file, gated 1272  338.1    357.8     370.5    32.3
SRAM clock pins      6     378.2    391.3     410.5    32.3
solver lane 0        715   347.0    362.9     411.2    64.2
solver lane 1        715   351.3    372.3     417.0    65.7
solver shrink        1376  359.0    369.9     394.2    35.2
store                1975  355.5    376.5     412.4    56.8
ingress              468   346.4    358.2     371.5    25.0
egress               282   359.2    365.8     375.6    16.5
==================== ===== ======== ========= ======== =========

The register file's 44 gated entries are not the cause: they sit early and
within 32 ps of each other. The spread lies inside the two lanes and the
store, where a few leaves at the far end of their branches arrive 36 to
48 ps after the group's mean. The setup repair relies on none of it as
useful skew: the worst setup path of ``runG`` runs inside lane 1, and the
one that ``runF`` missed launched from the register file at 388.8 ps and was
captured in lane 1 at 334.4 ps, so the spread cost it time. The latest
register arrives at 417.0 ps, against 405.6 ps in ``runE``; which leaves set
that figure, and how much the ECO's four clock buffers add, was not traced. The
tree's settings were not changed in this work; the per-group figures are
given so that a change to the leaf clustering can be judged against them.

Static drop
-----------

``whole_g`` reads 1.75% (12.2 mV) on VDD and 1.67% (11.7 mV) on VSS, so
1.25 and 1.33 points remain under the specification's 3% per rail. Both
worst points are the SRAM clock buffer beside covariance SRAM 2 at
(356.6, 72.1) um. The worst 20 x 25 um bins, from
``scripts/signoff/ir_map.py`` on sign-off's voltage files:

==== ======== ======== ============= ==========================================
rail x (um)   y (um)   worst (mV)    worst instance
==== ======== ======== ============= ==========================================
VDD  340-360  50-75    12.25 (1.75%) ``u_store/u_covariance_sram2/sram_clkbuf_410617``
VDD  360-380  25-50    12.00 (1.71%) ``u_store/u_covariance_sram3/u_macro``
VDD  220-240  0-25     11.85 (1.69%) filler at (236.9, 23.0)
VSS  340-360  50-75    11.72 (1.67%) ``u_store/u_covariance_sram2/sram_clkbuf_410617``
VSS  320-340  50-75    10.92 (1.56%) ``clkbuf_5_31__f_clk_regs``
VSS  140-160  75-100   10.81 (1.54%) filler at (156.9, 82.1)
==== ======== ======== ============= ==========================================

The maps are ``doc/images/ir_vdd.png`` and ``doc/images/ir_vss.png``. The
straps are drawn at 2.0 um by the power-grid stage, and sign-off draws its
feed boxes 2.0 um wide, as in ``whole_e3``; the record *Static drop: why
whole_e3 read 1.82% where a repeat read 2.79%* explains why the figure
depends on that width.

What was not run
----------------

The DRC deck ran on 78 of the die's 390 windows, as in every sign-off run.
No build of ``655f083`` was made from an empty folder from the start: the
clone of ``runG`` began at ``5ab1e85`` as described above. The clock-tree
settings were not changed.

Worst paths of the final timing
-------------------------------

Generated by ``scripts/records/path_excerpt.py`` from the final timing
reports of run ``runG``:

::

    run runG, final timing, func at SS, setup: worst of 20 paths (group clk, max)
    Startpoint: u_solver/g_lane[1].u_lane/operand_b[6]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_solver/g_lane[1].u_lane/partial_real[9]_reg (rising edge-triggered flip-flop clocked by clk)

       Delay     Time   Description
        3.82   384.97 ^ u_solver/g_lane[1].u_lane/operand_b[6]_reg/CLK (SDFHx1_ASAP7_75t_L)
       81.73   466.70 v u_solver/g_lane[1].u_lane/operand_b[6]_reg/QN (SDFHx1_ASAP7_75t_L)
       52.88   519.58 v u_solver/g_lane[1].u_lane/place9080/Y (BUFx6f_ASAP7_75t_R)
       70.85   590.42 v u_solver/g_lane[1].u_lane/place9079/Y (BUFx6f_ASAP7_75t_L)
       80.84   671.27 v u_solver/g_lane[1].u_lane/_20665_/Y (OR3x1_ASAP7_75t_R)
      135.53   806.79   (4 stages left out)
       49.51   856.30 ^ u_solver/g_lane[1].u_lane/_20697_/Y (MAJx2_ASAP7_75t_L)
       31.22   887.52   (1 stage left out)
       68.31   955.83 ^ u_solver/g_lane[1].u_lane/_20698_/Y (MAJx2_ASAP7_75t_R)
       50.45  1006.28 ^ u_solver/g_lane[1].u_lane/_20856_/Y (XNOR2x1_ASAP7_75t_L)
      111.35  1117.63   (3 stages left out)
       60.48  1178.12 ^ u_solver/g_lane[1].u_lane/_20956_/Y (XOR2x2_ASAP7_75t_L)
       36.59  1214.71   (1 stage left out)
        0.06  1214.77 ^ u_solver/g_lane[1].u_lane/partial_real[9]_reg/D (SDFHx1_ASAP7_75t_L)

              1214.77   data arrival time
              1225.85   data required time
                11.07   slack (MET)

::

    run runG, final timing, func at FF, hold: worst of 20 paths (group clk, min)
    Startpoint: u_ingress/vector_data[92]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_ingress/u_ingress_sram1/u_macro (rising edge-triggered flip-flop clocked by clk)

       Delay     Time   Description
        1.92   203.48 ^ u_ingress/vector_data[92]_reg/CLK (SDFHx1_ASAP7_75t_L)
       31.39   234.87 ^ u_ingress/vector_data[92]_reg/QN (SDFHx1_ASAP7_75t_L)
       14.93   249.81 ^ u_ingress/hold19810/Y (BUFx2_ASAP7_75t_R)
       13.13   262.94 ^ u_ingress/hold12937/Y (BUFx2_ASAP7_75t_R)
        5.42   268.35 v u_ingress/_2108_/Y (INVx1_ASAP7_75t_R)
       11.84   280.20 v u_ingress/hold12938/Y (BUFx2_ASAP7_75t_R)
       18.13   298.33 v u_ingress/place8345/Y (BUFx3_ASAP7_75t_R)
        9.75   308.08 v u_ingress/u_ingress_sram1/u_macro/wd_in[92] (fakeram7_64x256)

               308.08   data arrival time
               298.81   data required time
                 9.27   slack (MET)
