===============================================================
Build rel14: 14 threads, and an ECO judge that stopped too soon
===============================================================

Run ``rel14`` built commit ``ef635a5`` (the main line of the port mends with
the flow at 14 threads) from a clean clone beside the project with an empty
``build/`` (a link to an empty cache folder), with::

    make signoff SIGNOFF_ARGS="--record --out build/signoff/whole_rel14"

from 09:03 (UTC). Its ECO stopped at 12:31 after its first round, so it is no
release.

Threads
-------

The flow had run with 8 threads. Build ``rel13`` took 8,184 s in detailed
routing on this 2.0 GHz host, so ``ef635a5`` pins 14 of the 15 cores and a
build runs alone. Stage times in s, with the peak memory of routing:

================== ========== ===========
stage              ``rel13``  ``rel14``
================== ========== ===========
synthesis          205        199
global placement   1,522      1,311
placement          179        203
clock tree         1,244      1,227
register balance   499        406
global routing     1,162      971
detailed routing   8,184      4,775 (32.0 GB)
================== ========== ===========

Global placement and placement give the same figures at 14 threads as at 8:
the last iteration of global placement reads ``Iter: 402, overflow: 0.195,
... HPWL: 465281193`` in both, and ``reports/place.txt`` is the same file
(73,875 cells, 50.6% of the core, setup +19.9 ps at SS in func and with
``scan_en`` switching).

Stages
------

Slack in ps, at SS for setup and FF for hold, from each stage's summary:

======================================= ================ =================
figure                                  ``rel13``        ``rel14``
======================================= ================ =================
cells after the tree                    76,322           76,322
tree stage setup / hold                 -7.2 / +2.1      -7.2 / +2.1
hold buffers after the tree             1,602            1,602
cells after global routing              76,792           76,781
global-route setup / hold               +6.1 / +12.0     +9.2 / +12.1
hold buffers at global routing          1,795            1,773
overflow after every global route       0                0
router violations                       0                0
======================================= ================ =================

The tree stages' summaries differ only in setup at FF (237.2 ps before
repair against 215.2 ps); the flow's view of ``rel14`` gives ``scan_out`` the
tester's budget (``3552533``). The register balance of the global-route stage
started from 56.2 ps of ``clk`` spread at SS against 48.9 ps and split 7 nets
in its first pass against 9, and from there the builds part. The hold buffers at
global routing by chain end are 154 at scan inputs, 209 at SRAM inputs, 402
at register D pins and 1,008 at other gates (171 of them added there).
Detailed routing left 22,839 violations after iteration 0, 2,984 after 1 and
2,187 after 2, then 61, 6, 2, 2 and 0.

The ECO stop
------------

The ECO's first round read the routed extraction at -35.4 ps of setup at SS
(TNS -197.4 ps) and -0.3 ps of hold at FF, with one net 0.3% over its slew
limit and five clock pins of ``clknet_leaf_92_clk_regs`` over 55 ps. It split
that net, buffered 11 nets for slew, resized 45 cells, swapped one pin pair and
added 3 hold buffers, and ended at +10.3 ps on its estimate. Its router took
six passes over the die (2,770, 1,173, 12, 2, 2 and 0 violations; 15, 18, 6,
2, 1 and 2 minutes, peak 34.3 GB) for the 139 nets routed again. The round's
result was then judged in each mode at each corner, one view a session::

    eco judge func_fast round 1: setup WNS 242.2 ps, hold WNS 6.5 ps, 0 hold endpoints under 3 ps
    eco judge func_slow round 1: setup WNS -4.4 ps, hold WNS 11.6 ps, 0 hold endpoints under 3 ps
    ERROR: eco judge func_slow: setup misses by -4.4 ps in a session of its own
    eco judge shift_fast round 1: setup WNS 415.6 ps, hold WNS 6.5 ps, 0 hold endpoints under 3 ps
    eco judge shift_slow round 1: setup WNS 57.9 ps, hold WNS 11.6 ps, 0 hold endpoints under 3 ps

The judge failed the stage on any setup miss, although the round had
repaired and two repair rounds remained, whose first would time the same
extraction and repair it. In builds ``rel12`` and ``rel12c`` the first
round's routes had met setup, so the rule had never acted. Commit
``768471c`` fails a judge on setup only when its round found setup met or no
round follows (``JUDGE_SETUP``, set by ``flow/eco_rounds.sh``). On
``rel14``'s round-1 database the judge of func at SS then gives::

    JUDGE_SETUP=1:  ERROR: eco judge func_slow: setup misses by -4.4 ps in a session of its own   (exit 2)
    JUDGE_SETUP=0:  eco judge func_slow round 1: setup misses by -4.4 ps, left to the next round   (exit 0)
    unset:          ERROR: eco judge func_slow: JUDGE_SETUP must be 0 or 1                           (exit 2)

The ECO split's net check of ``141fae2`` had not seen a bad input in build
``rel13``. Probe ``flow/probes/eco_split_bad_net.tcl`` disconnects a register
clock pin on ``rel13``'s ``cts.odb`` and hands it to the split, which stops
with ``ERROR: eco: no database net for the clock net clknet_3_3__leaf_hclk``
(exit 1).

Development run eco14
---------------------

Development run ``eco14`` resumes the ECO at round 2 on copies of ``rel14``'s
``route.odb``, ``route.spef`` and round-1 database and extraction, with the
rounds of ``768471c`` (a copy of ``flow/eco_rounds.sh`` whose loop starts at
round 2 and takes round 1's judges as the build left them), then runs the
flop, final and hand-off stages, the whole sign-off run and the project's
scripts on it, 14 threads, from 12:46.

Round 2 read the round-1 extraction at -4.4 ps of setup at SS (17 endpoints,
TNS -15.9 ps, the lane operands worst), with one net to buffer for slew,
and repaired it to +10.1 ps on its estimate (23 cells resized, 22 of them to
another threshold voltage, one pin swap); 15 nets were changed. The router
then stopped at 12:55, at the start of its first pass::

    [ERROR DRT-1231] Pin u_solver/u_register_file/g_entry\[17\].value\[10\]_reg/SE does not have access point
    Error: eco.tcl, 267 DRT-1231

What was read after the stop, on a database that a copy of ``eco.tcl``
wrote just before routing in a second run of round 2 (the same repair
figures):

- The flop (``SDFHx1_ASAP7_75t_L``, MX, at x 54.648 um, y 26.730 um) and
  the 22 cells within 1.5 um of it in x and 0.3 um in y have the same
  masters, orientations and places as in the round-1 database, whose routing
  had passed.
- None of the flop's nets is among the 78 nets without wires that the
  router was to connect (the round-1 database has none; the stage counted
  15 changed nets, and the others belong to the resized cells). The flop's ``SE`` net,
  ``scan_enable_net_0_36910362`` (19 pins), keeps its wires.
- The router's pin access reads ``#stdCellPinNoAp = 0`` on 612 unique
  instances, as in round 1 (609). So the pin has access points in its
  unique instance, and the miss comes from the access pattern chosen for
  the instance in its row, which a change elsewhere in the same row can
  alter.

The cause is not proven and the stage has no remedy for it yet (see also
run ``eco14b`` below). The
database before routing is kept in the cache beside the run
(``eco_round2_prerouting.odb``), where the stop repeats within about five
minutes of starting the router.

Development run eco14b
----------------------

Round 1 of ``rel14`` ended at +10.3 ps on its estimate and its routes read
-4.4 ps: the estimate of the touched nets was 14.7 ps optimistic. Run
``eco14b`` repeats the ECO on a copy of ``rel14``'s ``route.odb`` and
``route.spef`` with a setup margin of 25 ps in place of 10
(``ECO_SETUP_MARGIN_PS=25`` on the command line, ``768471c``), to learn
whether one repair round then meets setup on its routes, which would leave
the second round, and its router, out. It started at 13:23.

Its first round resized 207 cells (190 to another threshold voltage, 17
larger), swapped 5 pin pairs, buffered 11 nets for slew and added 3 hold
buffers, and ended at +19.1 ps on its estimate with 3 endpoints still under
the margin. It routed 170 nets again in six passes (4,215, 1,980, 16, 9, 9 and 0
violations). Its judges read::

    eco judge func_fast round 1: setup WNS 242.8 ps, hold WNS 5.2 ps, 0 hold endpoints under 3 ps
    eco judge func_slow round 1: setup WNS -2.0 ps, hold WNS 12.8 ps, 0 hold endpoints under 3 ps
    eco judge func_slow round 1: setup misses by -2.0 ps, left to the next round
    eco judge shift_fast round 1: setup WNS 415.6 ps, hold WNS 5.2 ps, 0 hold endpoints under 3 ps
    eco judge shift_slow round 1: setup WNS 57.9 ps, hold WNS 12.8 ps, 0 hold endpoints under 3 ps

The wider margin bought 2.4 ps on the routes for 162 more resized cells:
the estimate was 21.1 ps optimistic this time against 14.7 ps. A wider
margin alone does not make one round enough. The estimate of the touched
nets is what misleads the rounds, and the judge's new rule passed the miss
on to round 2 as it should.

Its round 2 read 7.7% of slew margin left, changed 33 nets, and its router
stopped on the same pin as ``eco14``'s::

    [ERROR DRT-1231] Pin u_solver/u_register_file/g_entry\[17\].value\[10\]_reg/SE does not have access point

So the stop is not tied to one round's changes: in both runs the first
round, which starts from the route stage's database, routes, and the second,
which starts from the database that the first round wrote after its own
routing, stops on this pin. What the round's database holds for that pin's
access, against the route stage's, has not been read.
