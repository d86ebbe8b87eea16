=============================================
Run runH: the first build of the 1.1 schedule
=============================================

Run ``runH`` was meant as release 1.1: a clone of commit ``5568409`` with an
empty ``build/``, built with ``make signoff SIGNOFF_ARGS=--record`` at 8
threads. It stopped at the start of the ECO stage::

    Error: eco.tcl, 102 invalid bareword "isBlock"

The clock-slew step's test for SRAM clock pins, new at that commit, had one
bracket short, and no earlier run had reached the ECO with it. Commit
``e3a917e`` mends that line only. The clone was moved to it and ``make
signoff`` went on from the ECO stage, whose stamp had changed, so every stage
up to detailed routing is ``5568409``'s and the ECO and everything after it
are ``e3a917e``'s. That is the kind of build that release 1.1 must not be,
so ``runH`` is a development run, and release 1.1 needs a build of one
commit from the start.

Stages
------

``runH`` against the rebuild of release 1.0's commit ``655f083`` (run
``r10``, 4 threads, which gave the same tree and global route as ``runG``).
Slack is the stage's own, at SS for setup and FF for hold, in ps; the clock
figures at these stages are estimates.

=============================== ============== ==============
figure                          release 1.0    ``runH``
=============================== ============== ==============
cells after the tree            82,558         75,615
hold buffers after the tree     8,317          1,313
scan-input chains               6,256          125
SRAM-input chains               703            169
register-D chains               365            353
other-gate chains               993            666
tree stage setup / hold         +9.1 / +13.8   +7.8 / +10.4
tree stage time                 242 s          704 s
``clk`` spread at the tree, SS  63.3           35.2
``clk`` spread at the tree, FF  53.8           33.9
``clk`` mean at the tree, SS    380.4          382.1
``clk`` mean at the tree, FF    233.4          237.0
cells after global routing      83,501         76,057
hold buffers added there        769            263
global-route setup / hold       +7.9 / +4.8    +4.7 / +11.9
``clk`` spread at global route  97.5 / 85.2    100.1 / 95.7
``clk`` mean at global route    411.8 / 257.4  414.2 / 262.6
detailed routing                3,191 s, 30 GB 3,283 s, 29.2 GB
routed setup / hold, extracted  -40.3 / +0.6   -18.2 / +5.1
=============================== ============== ==============

Release 1.0's tree-stage time, detailed-routing and routed figures are
``runG``'s. The tree
stage now takes longer because each SRAM's tap is judged one level at a
time with the timing brought up to date.

The tree is tighter on the placement estimate, but not on the global routes.
On ``runH``'s global-route database the placement estimate still reads 35.2
ps of spread, and a fresh global route of the same database in a probe read
92.8 ps; the same probe on ``dev_a``'s database (the tree of release 1.0)
read 93.9 ps. The latest registers on the global routes are the store's
merge registers and lane 1's partial sums, on 27 leaves under the branch
of the tree that feeds the store and lane 1. The balance step judges leaves on the placement
estimate, which uses one clock layer's resistance and no vias, and on this
tree the difference between leaves comes mostly from the routes. Release
1.0's own spread read 97.5 ps at global routing and 78.8 ps at sign-off, so
the global routes overstate it; the sign-off figure for ``runH`` was not
taken on the extracted routes below.

ECO
---

Round 1 judged the extracted routes (setup -18.2 ps at SS, hold +5.1 ps at
FF, one slew miss of 2.6% over the limit), buffered four slew misses,
resized gates for setup, split 25 clock pins on four leaves onto buffers
of their own, and routed 70 nets again::

    eco: 70 nets to route again
    [INFO DRT-0199]   Number of violations = 1583.
    [INFO DRT-0199]   Number of violations = 510.
    eco: 0 violations after 3 routing passes over the touched nets

Each of the three passes took about 9.5 minutes and 29 to 30 GB at 8
threads. The round took 33 minutes in all, 28 of them in routing, against
37 minutes for a round of four nets with the router's own schedule in
``runG``. The incremental
first pass leaves every other wire in place, so the new wires met old ones
at 1,583 places, and the repair passes then ripped up around them. Every
pass of this router visits every tile of the die, whatever its ripup mode,
so the router can't be held to the touched nets' neighbourhood from its Tcl
interface; what the short schedule saves is the router's second and third
whole-die passes.

Round 2 read its input's extraction at -15.0 ps of setup at SS, where round
1 had closed at +10.4 ps on its estimates, and hold at +4.3 ps at FF. It
repaired again and routed 6 nets in four passes, in 30 minutes. Round 3
found setup 5.0 ps short and routed 2 nets. Each round's repairs are judged
on placement estimates for the nets they touch, and the extraction of round
1's result read 25.4 ps worse than its closing estimate. Release 1.0's
rounds showed the same kind of gap.

===== ================ =============== =========== ==============
round input setup (ps) input hold (ps) nets routed routing passes
===== ================ =============== =========== ==============
1     -18.2            +5.1            70          3
2     -15.0            +4.3            6           4
3     -5.0             +6.1            2           3
4     +10.1            +6.2            --          --
===== ================ =============== =========== ==============

Round 4 only judged, and the stage ended met with 76,068 cells::

    hold buffers at eco: 1578 in 1007 chains (scan input 196 (3 with other loads), sram input 185, register d 373, other 824)
    hold buffers added at eco: 2 in 2 chains (scan input 1 (0 with other loads), sram input 0, register d 0, other 1)

The ECO stage took 5,661 s and 31.8 GB at its peak, against 4,651 s and
32 GB for the three rounds of ``runG``: three rounds of about 30 minutes
each. The short routing schedule saves a few minutes a round, and the
repeated rounds cost far more.

Clocks on the extracted routes
------------------------------

The clock report of commit ``21b3af3`` on ``runH``'s final database and its
SPEF (the committed report of ``e3a917e`` stopped on a path method that this
OpenSTA lacks; ``21b3af3`` reads each corner's slew from the vertex)::

    clk   SS     7698      345.4    438.8    373.3     93.4
    clk   TT     7698      262.0    345.1    285.9     83.1
    clk   FF     7698      214.7    293.1    237.2     78.4
    The clk register mean at SS is 373.3 ps, +6.5 ps from release 1.0's 366.8 ps, FLAG: more than 5 ps.
    The clk register mean at FF is 237.2 ps, +7.2 ps from release 1.0's 230.0 ps, FLAG: more than 5 ps.

====================================== ======= ============ ============ ============
SRAM clock pin                         slew TT lead SS      lead TT      lead FF
====================================== ======= ============ ============ ============
u_ingress/u_ingress_sram0/u_macro/clk  19.4    87.1 / 70.5  68.4 / 56.0  58.2 / 47.9
u_ingress/u_ingress_sram1/u_macro/clk  19.7    82.1 / 65.6  61.5 / 49.2  50.7 / 40.5
u_store/u_covariance_sram0/u_macro/clk 19.2    65.8 / 92.3  50.0 / 75.8  41.3 / 66.5
u_store/u_covariance_sram1/u_macro/clk 18.9    64.3 / 76.4  50.0 / 60.7  41.9 / 52.1
u_store/u_covariance_sram2/u_macro/clk 19.7    48.4 / 65.0  33.9 / 49.0  25.9 / 40.5
u_store/u_covariance_sram3/u_macro/clk 19.8    48.3 / 72.7  35.2 / 58.4  28.0 / 50.9
====================================== ======= ============ ============ ============

Slew and lead in ps. The lead is the ``clk`` register mean less the pin's
arrival, then the same against the registers that launch into the SRAM.
Every SRAM clock pin is far inside the 60 ps limit. The spread, though, is
wider than release 1.0's (78.8 ps at SS and 69.3 ps at FF), mostly in the
store (84.2 ps at SS) and the lanes (68.4 and 70.5 ps), and the mean is
6.5 ps later at SS and 7.2 ps at FF, past the 5 ps that the top allows. As
built, ``runH`` would be an interface change. The balance step and the
taps were judged on the placement estimate, and the routes undo both: the
estimate at the tree read +1.7 and +3.6 ps for the mean and 35.2 ps of
spread.

Final timing
------------

The final stage's own timing, one corner a session on the final SPEF, as
the hand-off views are written::

    func slow setup: WNS     10.1 ps, TNS        0.0 ps
    func fast hold : WNS      7.0 ps, TNS        0.0 ps
    shift slow setup: WNS   2341.8 ps, TNS        0.0 ps
    shift fast hold : WNS      7.5 ps, TNS        0.0 ps
    func fast electrical: slew 0, capacitance 0, fanout 0 violations

Hold in shift mode at FF, where the scan inputs' 12 ps margin is judged,
is met by 7.5 ps on these views; sign-off's own timing of it did not run.

Sign-off
--------

The sign-off run of ``make signoff`` on ``runH``'s database ended::

    PASS  power        4 of 4 items passed, 393 s
    PASS  ir           2 of 2 items passed, 686 s
    PASS  routing      6 of 6 items passed, 753 s
    SIGNOFF PASS kiska_irc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================= ============ ==========
figure                    ``whole_g``  ``runH``
========================= ============ ==========
setup at SS (ps)          +11.1        +10.1
hold at FF (ps)           +9.3         +7.0
power at TT (mW)          66.59        66.72
clock tree (mW)           6.91         7.16
registers (mW)            9.74         9.77
combinational (mW)        9.96         9.81
SRAMs (mW)                39.98        39.98
leakage (mW)              0.83         0.83
static drop VDD / VSS (%) 1.75 / 1.67  1.71 / 1.66
wire (um)                 633,500      640,640
========================= ============ ==========

The power misses its target of less than release 1.0's by 0.13 mW: the
clock tree's 0.25 mW more (the balance buffers and the SRAM taps) outweighs
the 0.15 mW that the fewer hold buffers save in the logic.

What was not run
----------------

The project's own scripts of ``make signoff`` passed on ``runH`` up to the
last one: the reset check on the RTL and the final netlist, the scan shift
through all 16 re-ordered chains of the routed database (``run_shift:
PASS, 16 chains, 1006 shift cycles``), the proof of the shift exceptions
(49 captures, 0 problems), the SLVT share (0.4% routed) and the
register-file report (read slack at SS 11.6 to 20.8 ps on the six read
ports). The last, the clock report of ``e3a917e``, had already failed on
this database when run on its own (``Invalid method`` on a path's slew),
and was still running when the session's work ended; the mended report of
``21b3af3`` gave the figures above. No release run was made. The hand-off
views were written and checked by ``make handoff`` but not read further.
