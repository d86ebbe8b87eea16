==========================================================
Clock spread on the routes: its causes, and two fixes
==========================================================

Run ``runH``'s tree read 35.2 ps of ``clk`` spread at SS on the tree stage's
placement estimate and 93.4 ps on its final extraction (78.4 ps at FF), more
than release 1.0's 78.8 and 69.3 ps. This record reads where the latest
registers lose their time on ``runH``'s final database, and gives two
changes aimed at those causes: a balance step judged on the global routes
(run ``dev_i``) and an ECO clock-slew split that adds no stage (a probe on
``runH``'s routed database). Neither is in release 1.1, which was built from
commit ``962b0e3`` before they were written.

Where the time goes
-------------------

``flow/probes/clock_stages.tcl`` loads ``runH``'s ``final.odb`` with its SPEF
at one corner and, for each of the 501 cells that drive registers, reads
the arrival at its input and the mean from there to its registers. It then
lists the tree path of the twelve latest::

    leaves 501, median leaf max 369.0, median input 342.9, median leaf stage 29.4
    leaf u_store/eco_clock_buffer_012480  in 416.6 (+73.7) stage 22.0 (-7.4) max 438.8 regs  8
    leaf u_store/eco_clock_buffer_212482  in 413.8 (+70.9) stage 19.7 (-9.6) max 433.6 regs  3
    leaf clkbuf_leaf_96_clk_regs          in 389.3 (+46.4) stage 30.4 (+1.1) max 421.4 regs 20
    leaf clkbuf_leaf_91_clk_regs          in 391.3 (+48.4) stage 29.7 (+0.3) max 421.2 regs 20

(SS, ps; input arrival against the median leaf input, leaf stage against
the median leaf stage.) Two causes stand out:

- The latest registers hang on buffers that the ECO's clock-slew step put
  *below* a leaf (``eco_clock_buffer_*``, 25 clock pins on 4 leaves), so
  they gained a stage: 438.8 ps at SS and 293.1 ps at FF, the maximum of the
  block at both corners. Without those 25 pins the maximum is 421.4 ps at
  SS and 281.7 ps at FF, a spread of 76.0 and 67.0 ps.
- The next latest, solver lane 1 and part of the store, all lie under
  ``clkbuf_3_6_0_clk_regs``. Its net reaches six loads over 110 um and takes
  60 ps from the driver's input to theirs, where the sibling
  ``clkbuf_3_4_0_clk_regs`` takes 32 ps over 60 um. Below it the tree
  stage's balance had split a branch (``clkbuf_split_210615``, eight leaves
  over 68.5 um), and the routes made that split late too, 52 ps to its
  leaves' inputs.

The tree stage read 35.2 ps of spread on the placement estimate, so these
paths were not late there; how far the estimate and the routes differ on
each of these nets was not measured net by net.

ECO clock-slew split as a sibling of the leaf
----------------------------------------------

The ECO's clock-slew step (``flow/eco_clock.tcl`` from commit ``21c7c76``)
now moves the far pins of a leaf whose clock pins are over 55 ps of slew at
SS to a copy of the leaf buffer at their centre, fed from the leaf's input
net, in place of a buffer driven by the leaf. ``flow/probes/eco_split.tcl``
runs the old and the new procedures on ``runH``'s ``route.odb`` with its
``route.spef``, the touched nets estimated from placement as in the ECO,
then legalizes:

============================== ================== ==================
figure, SS                     below the leaf     beside the leaf
============================== ================== ==================
25 split pins                  406.8 to 439.4 ps  362.0 to 397.2 ps
split pins' slew               9.3 to 12.8 ps     8.9 to 11.5 ps
``clk`` spread                 94.5 ps            78.6 ps
``clk`` spread at FF           73.4 ps            65.2 ps
``clk`` mean                   372.7 ps           372.6 ps
============================== ================== ==================

``check_placement`` passed after both. The new procedure has not run inside
an ECO round, so its routing and extraction are not measured.

Balance on the global routes (run ``dev_i``)
--------------------------------------------

``flow/grt_balance.tcl`` (commit ``2e915fe``, ``GRT_BALANCE``) runs in a
session of its own at the start of the global-route stage. It routes the
tree stage's database, reads the arrivals at SS on the global routes'
parasitics, and follows each register that is more than 20 ps after the
register median up the tree to the stage that is slowest against the
median of its level by more than 8 ps. That stage's net keeps the loads
nearer its driver than their median distance, and the others move to a
copy of the driver at their centre, fed from the driver's input. It makes
two passes, and the stage then routes the result afresh and repairs as
before. SRAM taps and clock gates are left as the tree stage built them.

Run ``dev_i`` took ``runH``'s tree-stage database (commit ``5568409``,
which equals ``962b0e3`` up to that stage) and ran the global-route stage of
``2e915fe`` with 4 threads (``runH`` had 8). The first pass split 15 nets,
among them ``clkbuf_3_6_0_clk_regs`` (2 of 6 loads) and the four leaves
that the ECO of ``runH`` would later split for slew; the second split 5.

===================================== ================ ================
figure at global routing              ``runH``         ``dev_i``
===================================== ================ ================
``clk`` spread at SS / FF (ps)        100.1 / 95.7     55.1 / 47.6
``clk`` mean at SS / FF (ps)          414.2 / 262.6    405.6 / 253.3
setup at SS / hold at FF (ps)         +4.7 / +11.9     +8.5 / +12.0
hold buffers added there              263              61
hold buffers after the stage          1,576            1,374
cells                                 76,057           75,849
SRAM lead on the register mean, SS    37.9 to 83.9     47.1 to 91.3
SRAM lead on the register mean, FF    19.0 to 57.0     24.8 to 58.1
balance session / stage time          -- / 607 s       359 s / 626 s
===================================== ================ ================

The global routes read the mean about 40 ps later than the extraction
(``runH``: 414.2 ps against 373.3 ps at SS) and the spread a little wider
(100.1 against 93.4 ps), so these figures are to be compared with each
other, not with the targets.

Two first attempts stopped: an ``insert_buffer`` for the copy stopped the
session in the placer's legality check (SIGFPE in
``dpl::Opendp::pointOffMacro``), and copies made in the database before
the router's incremental mode stopped it at the next legalization (SIGSEGV
in ``grt::GlobalRouter::addDirtyNet``). With the incremental mode opened
first, the repairs of the same session then stopped on the estimate
(EST-0104, inconsistent parasitics state), so the balance now writes
``grt_balanced.odb`` and the stage's own session starts from it.

Routed (run ``dev_i``)
----------------------

After the release build had ended, ``dev_i``'s global-route database was
routed in detail with 8 threads (3,408 s, 29.3 GB; the stamps' thread count
was moved from 4 to 8 by hand, so the global route itself is the 4-thread
one above), and the clock report of ``make signoff`` read the routed
database with the route stage's SPEF at every corner, before any ECO::

    clk   SS     7698      347.6    401.4    366.6     53.8
    clk   TT     7698      263.8    309.1    278.5     45.3
    clk   FF     7698      214.4    257.8    229.3     43.4
    The clk register mean at SS is 366.6 ps, -0.2 ps from release 1.0's 366.8 ps.
    The clk register mean at FF is 229.3 ps, -0.7 ps from release 1.0's 230.0 ps.

The spread is within the targets of 60 ps at SS and 50 ps at FF, and the mean
within 1 ps of release 1.0's, where release 1.1 reads 93.4 and 78.4 ps of
spread and a mean of 373.3 and 237.2 ps on its final extraction. The store
still spreads most (53.5 ps at SS), the lanes 32.0 and 34.3 ps. The six SRAM
clock pins read 19.1 to 20.6 ps of slew at TT and lead their launching
registers by 63.2 to 91.6 ps at SS and 38.4 to 58.0 ps at FF.

What was not run
----------------

``dev_i`` has not run the ECO, the final stage or sign-off, so its routed
timing, its ECO's clock-slew splits and its power are not known, and release
1.1 holds neither change. A first detailed route of ``dev_i`` (6 threads),
started once the release build's ECO had ended, was stopped 27 minutes in,
when it and the release build's sign-off run left 1 GB of memory free. The
balance was judged on one tree only (``runH``'s). The ECO probe judged the
new split on estimates for the touched nets.
