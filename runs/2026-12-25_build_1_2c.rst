=======================================================================
Second build of release 1.2: sign-off fails on slew after the flop swap
=======================================================================

Run ``rel12c`` built commit ``d607006`` (branch ``release-1.2``) as release
1.2: a clean clone beside the project with an empty ``build/`` (a link to an
empty cache folder), the flow's 8 threads, and::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/kiska_irc.toml --release --out build/signoff/release_1_2

from 17:55 to 21:11 (UTC). ``git rev-parse HEAD`` in the clone gave
``d607006`` at the start and at the end. The commit is ``ba052b5`` (the ECO
judge that mends build ``rel12``'s miss, record *Build of release 1.2:
sign-off fails on one hold path, and its fix*) with the flop stage of record
*Power recovery on the scan flops: LVT to RVT after the ECO* on top. A
first clone of ``ba052b5`` alone had been started at 17:16 and was stopped
at 17:55, during its global-route stage, for this one.

It is not a release: release 1.1 (``962b0e3``) stays the signed-off release.

The tool's own last lines
-------------------------

Sign-off run ``whole_rel12c`` (``make signoff``)::

    FAIL  electrical   11 of 13 items passed, 275 s
    ...
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kiska_irc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels

Release run ``release_1_2``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL kiska_irc (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The miss
--------

``electrical``, items ``slew/func/SS`` and ``slew/shift/SS``::

    84 pins over; worst u_solver/u_register_file/_20195_/A 0.3495 ns (at most 0.32), u_solver/u_register_file/_34236_/B 0.3478 ns (at most 0.32)

TT and FF pass (worst 240.9 and 235.0 ps), and capacitance passes at every
corner (11.9 fF of 23.0 at worst). The pins are inputs of the register
file's read muxes. The worst one's net is driven by
``u_solver/u_register_file/g_entry[35].value[30]_reg/QN`` (345.6 ps at SS on
the flop stage's extraction, ``flops.odb`` of run ``vt_dev``): the register
file's entry flops drive their read muxes with a high fanout, and the ECO
had left those nets within 10.4% of the 320 ps limit at SS with LVT flops.
RVT's weaker output took them over it.

Why it was not seen before the build: the flop stage judged setup and hold
only, and development run ``vt_dev`` ran sign-off's ``power``, ``slack``
and ``clocks`` checks, not ``electrical``.

Stages
------

Up to detailed routing the reports equal build ``rel12``'s line for line
(``diff`` of ``reports/cts.txt``, ``grt.txt`` and ``route.txt``); its ECO
summary equals run ``fix12``'s, and its flop stage's summary and its final
netlist equal run ``vt_dev``'s (``cmp`` of ``final.v``):

======================================= =========================
figure                                  ``rel12c``
======================================= =========================
detailed routing                        2,923 s, 28.8 GB
ECO                                     3,663 s, 31.8 GB; 2 repair
                                        rounds (31 and 2 nets
                                        routed again), then 1
                                        that only judged
flop stage                              266 s, 1.9 GB; 7,512 of
                                        7,786 flops to RVT
hold buffers (tree / global route /     1,313 / 61 / 0 and the
ECO)                                    endpoint buffer
                                        ``eco_hold_2_0``: 1,375
routed cells                            75,858
======================================= =========================

Everything else that sign-off judged passed. From ``whole_rel12c``:

============================== ======================================
figure                         ``whole_rel12c``
============================== ======================================
setup WNS, func SS / TT / FF   +5.8 / +180.2 / +251.0 ps
hold WNS, func SS / TT / FF    +31.1 / +20.8 / +12.6 ps (shift the same)
setup WNS, shift SS / TT / FF  +2,315.6 / +2,358.9 / +2,382.8 ps
power at TT, workload          66.52 mW (clock 7.21, registers 9.46,
                               combinational 9.87, SRAMs 39.98,
                               leakage 0.81)
``clk`` arrival SS / TT / FF   366.5 / 278.4 / 229.3 ps
``clk`` skew (sign-off)        53.9 ps; clock-pin slew 38.6 ps at TT
port skew                      18.1 ps
static drop                    VDD 1.80%, VSS 1.65%
routing                        0 router violations, 633,300 um of wire
DRC, LVS                       0 markers of the judged rules; pass
============================== ======================================

The workload power is below the target of 66.59 mW, and the ``clk`` mean
is within 0.7 ps of release 1.0's.

``make signoff`` stops at a failed sign-off, so the project's scripts were
then run on the clone's build by themselves (``make -f
scripts/signoff/signoff.mk BUILD=... all``), and all passed::

    PASS xcheck
    PASS xcheck
    SCAN SHIFT PASS: 16 chains
    run_shift: PASS, 16 chains, 1006 shift cycles, 194 cell types, verilator
    SHIFT EXCEPTIONS PASS: 49 captures of 8 patterns, 0 problems
    PASS slvt_share
    PASS register_file_report
    The clk register mean at SS is 366.5 ps, -0.3 ps from release 1.0's 366.8 ps.
    The clk register mean at FF is 229.3 ps, -0.7 ps from release 1.0's 230.0 ps.
    PASS clock_report

The fix
-------

Commit ``328c4e2`` on the main line (``880bf88`` on a branch from
``d607006`` with the message fix ``f31db1e``): after the setup pass, the
flop stage swaps back each swapped flop whose output net has a pin over
``FLOPS_MAX_SLEW_PS`` at SS (288 ps: the 320 ps limit less the ECO's 10%
margin), and its judges fail on any pin over its slew or capacitance limit
in any view.

Development run ``vt2_dev`` ran that branch's flop stage, final stage and
GDS on a copy of ``rel12c``'s own ``eco.odb`` (4 threads, four sessions
side by side), then the whole ``signoff run signoff/kiska_irc.toml --out
build/signoff/vt2_dev``. The stage's summary::

    flops slew pass 1: 66 swapped back
    flops swap: 7446 of 7786 SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R (175 ruled out by the measures, 99 swapped back on setup, 66 on slew)
    flops swap: slew within 10.1%, capacitance within 48.4% of their limits at SS
    flops judge func_slow: setup WNS 5.8 ps, hold WNS 31.1 ps, slew within 10.1%, capacitance within 48.4% of their limits
    flops judge func_fast: setup WNS 251.0 ps, hold WNS 12.6 ps, slew within 26.6%, capacitance within 41.3% of their limits

The sign-off run ended::

    PASS  electrical   13 of 13 items passed, 293 s
    ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kiska_irc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the worst slew at SS 287.5 ps (``u_store/merge_result[284]_reg/SI``,
limit 320), setup at SS +5.8 ps, hold at FF +12.6 ps, TT +20.8 ps and SS
+31.1 ps, the workload power 66.52 mW at TT (registers 9.47 mW; the 66
flops kept LVT add 0.001 mW), ``clk`` arrival 366.6 ps at SS and 229.3 ps
at FF, and static drop VDD 1.80% and VSS 1.65%. Its ``record`` check
compared its figures with ``runs/signoff.csv`` of release 1.1 (19 of 19
within 2%). The project's scripts (``make -f scripts/signoff/signoff.mk
BUILD=... all``) then passed on it: both reset checks, the scan shift
through 16 chains, the shift exceptions (49 captures), the SLVT share, the
register-file report and the clock report (``clk`` mean 366.6 ps at SS and
229.3 ps at FF). It is a development run on a build's database with a
stage of another commit, so it is no release.

What was not run
----------------

No build of a commit with the fix has run from a clean clone; it is the
next release build. The SRAM sums of ``flow/probes/sram_sums.tcl`` were not
run on ``rel12c``.

The stages' hold-buffer count left out the ECO's endpoint buffer, which it
did not take by name. Commit ``0117f20`` counts it; on ``rel12c``'s
``eco.odb`` it then reads ``hold buffers at eco: 1375 in 862 chains (scan
input 165 (0 with other loads), sram input 176, register d 353, other
681)``.
