=====================================================================
Build of release 1.2: sign-off fails on one hold path, and its fix
=====================================================================

Commit ``b3eed33`` was built as release 1.2 (run ``rel12``): a clean clone
with an empty ``build/`` (a link to an empty cache folder), then::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/kiska_irc.toml --release --out build/signoff/release_1_2

with the flow's 8 threads, from 11:55 to 15:00 (UTC; ``make signoff`` ended
at 14:40). ``git rev-parse HEAD`` in the clone gave ``b3eed33`` at the start and at the end. Sign-off run
``whole_rel12`` failed on one hold path at SS, so ``b3eed33`` is not a
release, and release 1.1 stays the signed-off release. Up to detailed
routing its reports equal those of run ``dev_i``, line for line.

The tool's own last lines
-------------------------

Sign-off run ``whole_rel12`` (``make signoff``)::

    FAIL  slack        34 of 36 items passed, 490 s
            fail hold/func/SS: -0.000219 ns (at least 0), scan_in[9] to u_solver/u_register_file/g_entry[13].value[23]_reg/SI; 1 of 16575 endpoints miss, by 0.000219 ns in all
            fail hold/shift/SS: -0.000219 ns (at least 0), scan_in[9] to u_solver/u_register_file/g_entry[13].value[23]_reg/SI; 1 of 16532 endpoints miss, by 0.000219 ns in all
    ...
    SIGNOFF FAIL kiska_irc (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run ``release_1_2``::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL kiska_irc (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` stops at the failed sign-off run, so the project's own
scripts did not run in the build. They were run afterwards on the build's final
database, in the same clone at ``b3eed33`` (``make -f
scripts/signoff/signoff.mk all``), and all passed::

    xcheck: 2193 clk samples, 975 hclk samples, 9 weight beats, 0 failures
    PASS xcheck
    xcheck: 2193 clk samples, 975 hclk samples, 9 weight beats, 0 failures
    PASS xcheck
    run_shift: PASS, 16 chains, 1006 shift cycles, 193 cell types, verilator
    SHIFT EXCEPTIONS PASS: 49 captures of 8 patterns, 0 problems
    PASS slvt_share
    PASS register_file_report
    The clk register mean at SS is 367.5 ps, +0.7 ps from release 1.0's 366.8 ps.
    The clk register mean at FF is 230.1 ps, +0.1 ps from release 1.0's 230.0 ps.
    PASS clock_report

The miss
--------

One path of the 16,575 hold endpoints misses, by 0.2 ps, at SS only: from
the port ``scan_in[9]`` through its input buffer to the scan input of a
register-file flip-flop (``g_entry[13].value[23]_reg/SI``), in the
functional and the shift mode of sign-off. The port's budget counts from
the reference register that the constraints choose nearest the ``clk`` mean
(``u_solver/g_lane[1].u_lane/single_real[11]_reg``, early arrival 339.5 ps
at SS), and the flip-flop sits behind a register-file clock gate, whose
late arrival is 399.3 ps at SS, 60 ps after it. The data reach the pin 71
ps after the port's edge.

The flow's own final timing, one view a session, read the same -0.2 ps
(``timing_func_slow.txt``), and nothing stopped the build there. The ECO
had judged hold with both corners loaded and read +13.8 ps at SS at the end
of its rounds. The constraints count port budgets from the register
nearest the ``clk`` mean at every corner loaded: with both corners loaded
they chose ``u_solver/u_shrink/word[356]_reg``, with SS alone, as in the
final timing and in sign-off, ``single_real[11]_reg``
(``flow/probes/reference_pin.tcl`` on the final database). The two-corner
session reads 0.0 ps on the path (its worst over both corners), the SS
session -0.2 ps.

The fix
-------

Commit ``3f19309``: after each ECO round, ``flow/eco_judge.tcl`` times the
round's result again in each mode at each corner, one view a session, as
the final timing and sign-off do. Each hold endpoint under 3 ps there
(``ECO_ENDPOINT_HOLD_MARGIN_PS``) gets a buffer of its own in the next round
(``ECO_ENDPOINT_BUFFER``, a BUFx2 at the endpoint's cell, named
``eco_hold_<round>_<n>``), and the ECO stage fails if any remain after its
last round, or if a view of its own misses setup.

Run ``fix12`` tried the fix on this build's own routed database: a worktree
of ``b3eed33`` with ``3f19309`` applied on top (a local commit, not in main,
whose flow differs from ``b3eed33``'s only by that change), whose ``build/``
held ``rel12``'s stages up to detailed routing with their stamps' paths
changed to the worktree, so that no stage before the ECO ran again; then
``make signoff`` (from 15:01 UTC; a first start about 20 minutes earlier was
killed by the kernel at 27.7 GB in round 1's routing, while ``rel12``'s
release run ran beside it). Its ECO (4,062 s, 31.8 GB):

======= =================================== ===============================
round   two corners loaded                  views of their own (SS and FF)
======= =================================== ===============================
1       setup -24.2 ps at SS on the route   func at SS: hold -0.2 ps, one
        stage's extraction; repaired, 31    endpoint under 3 ps
        nets routed again
2       setup +6.5, hold +6.1 ps; the one   func at SS: hold +14.8 ps; none
        endpoint buffered by
        ``eco_hold_2_0``, 2 nets routed
        again
3       setup +6.5, hold +6.2 ps; met       none under 3 ps; func at FF
                                            +6.7 ps, shift +22.4 and +8.9 ps
======= =================================== ===============================

The judge's figures in round 1 equal the final timing and sign-off of
``rel12`` on the same path (-0.2 ps). Sign-off run ``whole_fix12`` on its final database
(``make signoff``, without ``--record`` and without a release run) ended::

    SIGNOFF PASS kiska_irc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===== ====== ================ =================
mode  corner ``whole_rel12``  ``whole_fix12``
             setup / hold     setup / hold
===== ====== ================ =================
func  SS     +6.5 / -0.2      +6.5 / +14.8
func  TT     +186.9 / +3.2    +187.7 / +12.2
func  FF     +252.7 / +3.9    +252.7 / +6.7
shift SS     +2341.6 / -0.2   +2341.7 / +14.8
shift TT     +2373.5 / +3.2   +2373.5 / +12.2
shift FF     +2390.7 / +3.9   +2390.7 / +6.7
===== ====== ================ =================

Power on the workload at TT is 66.87 mW as in ``rel12``, with 75,858
routed cells (one more). The project's scripts of ``make signoff`` all passed on it: xcheck on the
RTL and the final netlist, the shift through all 16 chains, the
shift-exception proof (49 captures), the SLVT share, the register-file
report and the clock report (``clk`` mean 366.7, 278.6 and 229.4 ps and
spread 53.9, 45.4 and 43.2 ps at SS, TT and FF; every arrival about 0.8 ps
earlier at SS than in ``rel12``'s report from the same tree, which was not
traced). ``fix12`` is a development run: it was
not built from a clean clone of one commit of main, so it is no release.
A release of a commit with the fix is the next build.

Figures of the build
--------------------

Sign-off run ``whole_rel12`` against release 1.1's ``whole_rel11`` and
release 1.0's ``whole_g``, worst slack in ps:

===== ====== ================ ================ =================
mode  corner ``whole_g``      ``whole_rel11``  ``whole_rel12``
             setup / hold     setup / hold     setup / hold
===== ====== ================ ================ =================
func  SS     +11.1 / +16.8    +10.1 / +8.9     +6.5 / -0.2
func  TT     +183.0 / +17.1   +182.1 / +12.4   +186.9 / +3.2
func  FF     +245.3 / +9.3    +241.8 / +7.0    +252.7 / +3.9
shift SS     +2,341 / +16.8   +2341.8 / +8.9   +2341.6 / -0.2
shift TT     -- / --          +2373.6 / +12.4  +2373.5 / +3.2
shift FF     -- / +9.3        +2390.8 / +7.0   +2390.7 / +3.9
===== ====== ================ ================ =================

========================= ============ =============== ===============
figure                    ``whole_g``  ``whole_rel11`` ``whole_rel12``
========================= ============ =============== ===============
power at TT (mW)          66.59        66.72           66.87
clock tree (mW)           6.91         7.16            7.26
registers (mW)            9.74         9.77            9.76
combinational (mW)        9.96         9.81            9.87
SRAMs (mW)                39.98        39.98           39.98
leakage (mW)              0.83         0.83            0.83
static drop VDD (%)       1.75         1.71            1.81
static drop VSS (%)       1.67         1.66            1.66
clock-pin slew, TT (ps)   --           43.3            39.0
wire (um)                 633,500      640,641         633,298
cells routed              83,517       76,068          75,857
utilization routed (%)    52.9         51.4            51.4
========================= ============ =============== ===============

Hold buffers by chain end (``flow/scripts/hold_buffers.py``):

===================== ============== ======= ========== ===== =====
stage                 all            scan    SRAM       D     other
===================== ============== ======= ========== ===== =====
tree                  1,313          125     169        353   666
added at global route 61             39      7          0     15
added in the ECO      0              0       0          0     0
all stages            1,374          164     176        353   681
all stages, 1.1       1,578          196     185        373   824
===================== ============== ======= ========== ===== =====

The clock report on the final database and its SPEF (run afterwards, as
above):

===== ====== ========= ======== ======== ========= =========
clock corner registers min (ps) max (ps) mean (ps) skew (ps)
===== ====== ========= ======== ======== ========= =========
clk   SS     7698      348.4    402.3    367.5     53.9
clk   TT     7698      264.6    310.0    279.3     45.4
clk   FF     7698      214.8    258.7    230.1     43.9
hclk  SS     89        82.9     88.8     86.5      5.9
hclk  TT     89        59.0     64.9     62.8      5.9
hclk  FF     89        46.1     52.8     50.1      6.7
===== ====== ========= ======== ======== ========= =========

The ``clk`` spread is within the targets of 60 ps at SS and 50 ps at FF,
and the mean within 0.7 ps of release 1.0's at SS and 0.1 ps at FF, so a
build like this keeps release 1.0's clock interface, which release 1.1
changed. SRAM clock pins, slew at TT and lead at SS, TT and FF (the ``clk``
register mean less the pin's arrival, then the same against the launching
registers' mean):

====================================== ============ ============ ============ ============
SRAM clock pin                         slew TT (ps) lead SS (ps) lead TT (ps) lead FF (ps)
====================================== ============ ============ ============ ============
u_ingress/u_ingress_sram0/u_macro/clk  19.4         78.6 / 70.5  59.2 / 55.9  48.9 / 47.8
u_ingress/u_ingress_sram1/u_macro/clk  19.8         71.2 / 63.2  50.5 / 47.3  39.8 / 38.8
u_store/u_covariance_sram0/u_macro/clk 19.2         79.8 / 84.1  60.0 / 65.1  49.2 / 54.7
u_store/u_covariance_sram1/u_macro/clk 19.1         82.7 / 92.5  63.3 / 70.4  52.7 / 58.5
u_store/u_covariance_sram2/u_macro/clk 20.7         61.8 / 64.5  44.4 / 47.0  35.0 / 37.7
u_store/u_covariance_sram3/u_macro/clk 19.8         62.8 / 66.3  45.4 / 48.8  35.9 / 39.3
====================================== ============ ============ ============ ============

Stages and time: global routing as ``dev_i`` (setup +8.5 ps at SS, hold
+12.0 ps at FF, 75,849 cells); detailed routing 3,156 s and 29.2 GB; on the
route stage's extraction setup -24.2 ps at SS (TNS -180.2 ps) and hold +5.9
ps at FF. The ECO's first round resized cells on the missing paths and
routed 31 nets again, and its second only judged (setup +6.5 ps at SS, hold
+6.1 ps at FF with both corners loaded): 2,125 s and 31.9 GB in all, against
5,273 s in release 1.1. It found no clock pin over its 55 ps of slew at SS,
so the clock-slew split beside the leaf did not act. 75,857 cells routed.

What was not run
----------------

The ECO stage's failure when hold endpoints remain after its last round, or
when a view of its own misses setup, has not run: in ``fix12`` the judge
found one endpoint after round 1 and none after round 2. The hold-buffer
count (``flow/scripts/hold_buffers.py``) counts buffers named ``hold<N>``,
so ``fix12``'s ``eco_hold_2_0`` is not in its figures (its ECO line reads 0
added).

The project's own scripts of ``make signoff`` did not run in the build
(above). The DRC deck ran on 78 of the die's 390 windows. The ECO's judge
views are the flow's func and shift views at SS and FF; sign-off also
times TT, where this build's worst hold is +3.2 ps, and its shift mode
read the same -0.2 ps as func at SS where the flow's shift view reads +22.4
ps, so sign-off's shift mode and the flow's shift view differ for this path;
that difference was not traced.
