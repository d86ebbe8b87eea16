=================================
Release 1.1: build and sign-off
=================================

Release 1.1 is commit ``962b0e3``. Run ``rel11`` cloned it into a new
folder beside the project with an empty ``build/`` (a link to an empty cache
folder), and ran::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/kiska_irc.toml --release --out build/signoff/release_1_1

with the flow's 8 threads, from 06:30 to 10:22 (UTC). ``git rev-parse HEAD``
in the clone gave ``962b0e3`` at the start and at the end, and no stage was
run at another commit. Up to global routing its reports equal those of
run ``runH`` (commit ``5568409`` there, which differs from ``962b0e3`` only
in the ECO, the clock report and the records), and so do its routed and
final figures below, which ``runH`` reached with the ECO of ``e3a917e``.

The tool's own last lines
-------------------------

Sign-off run ``whole_rel11`` (``make signoff``, recorded in
``runs/signoff.csv``)::

    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kiska_irc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run ``release_1_1``::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kiska_irc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's scripts that ``make signoff`` runs after sign-off::

    xcheck: 2193 clk samples, 975 hclk samples, 9 weight beats, 0 failures
    PASS xcheck
    xcheck: 2193 clk samples, 975 hclk samples, 9 weight beats, 0 failures
    PASS xcheck
    run_shift: PASS, 16 chains, 1006 shift cycles, 188 cell types, verilator
    SHIFT EXCEPTIONS PASS: 49 captures of 8 patterns, 0 problems
    PASS slvt_share
    PASS register_file_report
    The clk register mean at SS is 373.3 ps, +6.5 ps from release 1.0's 366.8 ps, FLAG: more than 5 ps.
    The clk register mean at FF is 237.2 ps, +7.2 ps from release 1.0's 230.0 ps, FLAG: more than 5 ps.
    PASS clock_report

Stages
------

======================================= ================ =================
figure                                  release 1.0      release 1.1
======================================= ================ =================
cells after the tree                    82,558 (``r10``) 75,615
tree stage setup at SS / hold at FF     +9.1 / +13.8     +7.8 / +10.4
cells after global routing              83,501 (``r10``) 76,057
global-route setup / hold               +7.9 / +4.8      +4.7 / +11.9
overflow after every global route       0                0
detailed routing                        3,191 s, 30.0 GB 2,788 s, 29.7 GB
routed setup / hold, extracted          -40.3 / +0.6     -18.2 / +5.1
ECO                                     4,651 s, 32 GB   5,273 s, 31.8 GB
ECO rounds                              3                3
routed cells                            83,517           76,068
======================================= ================ =================

Slack in ps, at SS for setup and FF for hold, from each stage's summary.
Release 1.0's tree and global-route figures are the rebuild ``r10``'s, its
routing and routed figures ``runG``'s.

The ECO's rounds rerouted 70, 6 and 2 nets, in 3, 4 and 3 routing passes,
and its fourth round only judged (setup +10.1 ps at SS, hold +6.2 ps at FF
on its input's extraction). Each round's first pass is incremental (ripup
mode 3) and leaves every other wire in place, but every pass of this router
visits every tile of the die, whatever its ripup mode, so it can't be held
to the touched nets' neighbourhood from its Tcl interface (run ``runH``:
about 9.5 minutes and 30 GB a pass). What the short schedule saves is the
router's second and third whole-die passes. Every net stayed routed with 0
violations, and sign-off's ``routing`` check passed (6 of 6 items).

Hold buffers by chain end and stage
-----------------------------------

Counted by ``flow/scripts/hold_buffers.py`` on each stage's database, by the
pin each chain of hold buffers ends at:

===================== ============== ======= ========== ===== =====
stage                 all            scan    SRAM       D     other
===================== ============== ======= ========== ===== =====
tree, release 1.0     8,317          6,256   703        365   993
tree, release 1.1     1,313          125     169        353   666
added at global route 263            70      16         20    157
added in the ECO      2              1       0          0     1
all stages, 1.1       1,578          196     185        373   824
all stages, 1.0       9,097          --      --         --    --
===================== ============== ======= ========== ===== =====

Release 1.0's tree figures are ``r10``'s, its total ``runG``'s (8,317 at the
tree, 769 at global routing, 11 in the ECO). The scan column counts chains
that end at a scan input alone or with other loads (3 of the 196 in 1.1).

Timing by mode and corner
-------------------------

Sign-off run ``whole_rel11``, worst slack in ps; no endpoint fails, so every
total negative slack is 0.

===== ====== ========== ========= ==========================
mode  corner setup WNS  hold WNS  ``whole_g`` setup / hold
===== ====== ========== ========= ==========================
func  SS     +10.1      +8.9      +11.1 / +16.8
func  TT     +182.1     +12.4     +183.0 / +17.1
func  FF     +241.8     +7.0      +245.3 / +9.3
shift SS     +2341.8    +8.9      +2,341 / +16.8
shift TT     +2373.6    +12.4     -- / --
shift FF     +2390.8    +7.0      -- / +9.3
===== ====== ========== ========= ==========================

The worst setup path at SS runs from the register file to the reciprocal
unit's saturation flag; the worst hold at FF is a scan input of the register
file, fed from the outer product (``u_outer_product/lane_a[7]_reg`` to
``g_entry[27].value[2]_reg/SI``).

Clocks
------

The clock report of ``make signoff`` on the final database and its SPEF:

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

The clk register mean at SS is 373.3 ps, +6.5 ps from release 1.0's 366.8 ps, FLAG: more than 5 ps.
The clk register mean at FF is 237.2 ps, +7.2 ps from release 1.0's 230.0 ps, FLAG: more than 5 ps.

=========================== ========== ========== ==========
``clk`` group, SS           min (ps)   mean (ps)  max (ps)
=========================== ========== ========== ==========
register file, gated        354.0      365.2      377.2
SRAM clock pins             286.2      307.3      325.0
solver lane 0               346.5      364.1      414.9
solver lane 1               350.9      377.1      421.4
solver shrink               365.5      379.5      412.7
solver reciprocal           348.2      351.7      357.7
solver control              348.7      359.1      385.8
ingress                     347.2      355.9      363.3
outer product               347.2      356.9      395.5
store                       354.6      388.8      438.8
egress                      359.0      367.8      385.8
scheduler                   345.7      355.6      368.7
AHB registers               345.4      349.9      364.7
top level                   352.2      358.7      382.2
=========================== ========== ========== ==========

SRAM clock pins, slew at TT and lead (E) at SS, TT and FF, in ps: the
``clk`` register mean less the pin's arrival, then the same against the mean
of the registers that launch into the SRAM:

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

The four sums of each SRAM on the final extraction (one corner a session,
SRAM views typical only with a 10% derate, so estimates): worst setup into
its inputs at SS (write), hold into them at FF, and setup and hold on the
paths from its outputs (read).

================================== =========== ========== ========== ==========
SRAM                               write setup write hold read setup read hold
                                   SS (ps)     FF (ps)    SS (ps)    FF (ps)
================================== =========== ========== ========== ==========
u_ingress/u_ingress_sram0/u_macro  218.2       36.7       467.5      148.1
u_ingress/u_ingress_sram1/u_macro  270.9       27.9       495.5      144.7
u_store/u_covariance_sram0/u_macro 43.6        22.7       534.9      88.2
u_store/u_covariance_sram1/u_macro 46.1        33.9       553.5      100.9
u_store/u_covariance_sram2/u_macro 46.6        24.6       546.0      148.3
u_store/u_covariance_sram3/u_macro 45.9        20.6       557.7      119.5
================================== =========== ========== ========== ==========

Sign-off's clock check counts register pins: worst clock-pin slew 43.3 ps
at TT (0 of 7,787 over 60 ps), port skew at most 26.2 ps at SS in func
against 44.45 ps.

Power, drop, routing
--------------------

========================= ============ ==============
figure                    ``whole_g``  ``whole_rel11``
========================= ============ ==============
power at TT (mW)          66.59        66.72
clock tree (mW)           6.91         7.16
registers (mW)            9.74         9.77
combinational (mW)        9.96         9.81
SRAMs (mW)                39.98        39.98
leakage (mW)              0.83         0.83
static drop VDD (%)       1.75         1.71
static drop VSS (%)       1.67         1.66
wire (um)                 633,500      640,641
router violations         0            0
DRC markers, judged       0            0
LVS                       pass         pass
cells routed              83,517       76,068
utilization routed        52.9%        51.4%
SLVT routed               0.4%         0.4%
========================= ============ ==============

The power misses its target of less than release 1.0's by 0.13 mW: the
clock tree draws 0.25 mW more (the balance buffers and the SRAM taps), and
the logic 0.15 mW less (fewer hold buffers).

Targets
-------

================================== ===================== ========== ========== ==========
target                             bound                 1.0        1.1        status
================================== ===================== ========== ========== ==========
hold buffers at scan inputs, tree  at most 1,000         6,256      125        met
hold buffers at SRAM inputs, tree  at most 150           703        169        missed
hold buffers at D pins, tree       no more than 1.0      365        353        met
hold buffers at other gates, tree  no more than 1.0      993        666        met
hold buffers, all stages           at most 3,000         9,097      1,578      met
cells, routed                      at most 78,000        83,517     76,068     met
clk spread at SS (ps)              at most 60            78.8       93.4       missed
clk spread at FF (ps)              at most 50            69.3       78.4       missed
clk mean at SS (ps)                366.8 +- 5            366.8      373.3      missed
clk mean at FF (ps)                230.0 +- 5            230.0      237.2      missed
SRAM clock slew at TT (ps)         at most 60            --         19.8       met
power at TT (mW)                   below 66.59           66.59      66.72      missed
SIGNOFF PASS, both runs            PASS                  PASS       PASS       met
================================== ===================== ========== ========== ==========

What limits the four missed targets, and the attempts on each, are in the
README's release 1.1 section and in the records *Clock schedule and hold
recovery: development runs* and *Clock spread on the routes: its causes,
and two fixes*.

Worst paths of the final timing
-------------------------------

Generated by ``scripts/records/path_excerpt.py`` from the final timing
reports of run ``rel11``:

::

    run rel11, final timing, func at SS, setup: worst of 20 paths (group clk, max)
    Startpoint: u_solver/u_register_file/g_entry[22].value[10]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_solver/u_reciprocal/saturate_reg (rising edge-triggered flip-flop clocked by clk)

       Delay     Time   Description
        0.27   385.20 ^ u_solver/u_register_file/g_entry[22].value[10]_reg/CLK (SDFHx1_ASAP7_75t_L)
      139.24   524.44 ^ u_solver/u_register_file/g_entry[22].value[10]_reg/QN (SDFHx1_ASAP7_75t_L)
      146.35   670.79 v u_solver/u_register_file/_21933_/Y (INVx1_ASAP7_75t_R)
      100.51   771.31 v u_solver/u_register_file/_33694_/Y (OA211x2_ASAP7_75t_R)
       55.83   827.14 v u_solver/u_register_file/_33695_/Y (OR4x1_ASAP7_75t_L)
       37.07   864.21 v u_solver/u_register_file/_33696_/Y (AND2x2_ASAP7_75t_L)
       76.17   940.38 v u_solver/u_register_file/_33737_/Y (AO32x1_ASAP7_75t_SL)
       71.98  1012.36 v u_solver/u_reciprocal/_1331_/Y (OR4x1_ASAP7_75t_L)
       47.91  1060.26 v u_solver/u_reciprocal/_1332_/Y (OR3x1_ASAP7_75t_R)
       35.44  1095.70 v u_solver/u_reciprocal/_1333_/Y (AO21x1_ASAP7_75t_R)
       39.50  1135.20 v u_solver/u_reciprocal/_1334_/Y (AND3x1_ASAP7_75t_R)
       26.40  1161.61 ^ u_solver/u_reciprocal/_1335_/Y (AOI21x1_ASAP7_75t_R)
        0.07  1161.68 ^ u_solver/u_reciprocal/saturate_reg/D (SDFHx1_ASAP7_75t_L)

              1161.68   data arrival time
              1171.77   data required time
                10.10   slack (MET)

::

    run rel11, final timing, func at FF, hold: worst of 20 paths (group clk, min)
    Startpoint: u_outer_product/lane_a[7]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_solver/u_register_file/g_entry[27].value[2]_reg (rising edge-triggered flip-flop clocked by clk)

       Delay     Time   Description
        2.01   204.47 ^ u_outer_product/lane_a[7]_reg/CLK (SDFHx1_ASAP7_75t_L)
       33.00   237.47 v u_outer_product/lane_a[7]_reg/QN (SDFHx1_ASAP7_75t_L)
       18.94   256.41 v u_solver/u_register_file/hold11921/Y (BUFx2_ASAP7_75t_R)
        0.66   257.07 v u_solver/u_register_file/g_entry[27].value[2]_reg/SI (SDFHx1_ASAP7_75t_L)

               257.07   data arrival time
               250.09   data required time
                 6.98   slack (MET)

::

    run rel11, final timing, shift at FF, hold: worst of 40 paths (group clk, min)
    Startpoint: u_solver/u_shrink/diagonal_maximum[26]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_store/merge_data[340]_reg (rising edge-triggered flip-flop clocked by clk)

       Delay     Time   Description
        5.37   225.51 ^ u_solver/u_shrink/diagonal_maximum[26]_reg/CLK (SDFHx1_ASAP7_75t_L)
       42.41   267.92 v u_solver/u_shrink/diagonal_maximum[26]_reg/QN (SDFHx1_ASAP7_75t_L)
        3.29   271.21 v u_store/merge_data[340]_reg/SI (SDFHx1_ASAP7_75t_L)

               271.21   data arrival time
               263.76   data required time
                 7.45   slack (MET)

What was not run
----------------

The DRC deck ran on 78 of the die's 390 windows, as in every sign-off run.
The balance on the global routes and the ECO split beside the leaf (commits
``2e915fe`` and ``21c7c76``) came after this build had started and are not
in release 1.1. A first detailed route of run ``dev_i`` (6 threads) began when
this build's ECO had ended and was stopped 27 minutes in, when it and this
build's sign-off run left 1 GB of memory free; ``dev_i`` was routed again
after this build had ended (record *Clock spread on the routes: its causes,
and two fixes*). The picture
``doc/images/layout.png`` is drawn from this build's ``final.gds`` by
``flow/layout_image.py``.
