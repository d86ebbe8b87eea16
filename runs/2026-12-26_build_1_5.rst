===================================================================
Build rel15: the lifetime's buffer marks, and a wire split on a pin
===================================================================

Run ``rel15`` is a clean clone beside the project with an empty ``build/``
(a link to an empty cache folder). It built commit ``ac59f07`` (the
scheduler's buffer marks for the symbol-0 lifetime) through detailed routing
with ``make route``, from 15:34 (UTC). The clone was then moved to commit
``e28c4b4``, which changes only the ECO script and its settings, the sign-off
configuration, the bench and the documents against ``ac59f07``, and ran::

    make signoff SIGNOFF_ARGS="--record --out build/signoff/whole_rel15"

Every stage through routing keeps its stamp across the move (the stamps hash
the RTL, the stage scripts, ``flow/common.tcl`` and the stage's settings,
none of which changed), so a clean build of ``e28c4b4`` at 14 threads runs
those stages on the same inputs. No uninterrupted build of it, or of
``05a601c``, has been run.

The build routed with 0 violations. Its ECO met setup only in its third
round, at +0.1 ps at SS (func at SS: -13.9 ps routed, -3.1 ps after round 1,
-9.7 ps after round 2, +0.1 ps after round 3), and every round routed, past
the DRT-1231 stop of runs ``eco14`` and ``eco14b``. The flop stage after the
ECO then took setup to -0.1 ps and stopped the build at 21:07.

The flop stage was mended in commit ``05a601c``, and the build was resumed
at that commit from the ECO's database. It signed off: sign-off run
``whole_rel15`` ended ``SIGNOFF PASS kiska_irc: 28 passed`` and the release
run ``release_rel15`` ``SIGNOFF PASS kiska_irc: 29 passed``, with setup at
SS met by 0.06 ps (section *Resumed at 05a601c*). Commit ``05a601c`` is
release 1.2.

The DRT-1231 stop of the ECO's second round
-------------------------------------------

The second round of development runs ``eco14`` and ``eco14b`` stopped at the
start of its router's whole-die pass with::

    [ERROR DRT-1231] Pin u_solver/u_register_file/g_entry\[17\].value\[10\]_reg/SE does not have access point

The stored access data is not the cause. For that flop, ``route.odb``,
``eco_round1.odb`` and the second round's database before routing hold the
same master, place (54.648, 26.730 um, MX), pin access index and preferred
access points, and every core pin of ``route.odb`` and ``eco_round1.odb`` has
a preferred access point.

The first round's wire of the flop's scan-enable net,
``scan_enable_net_0_36910362``, is two M2 segments that meet at (55.860,
26.955) um. That point is a border of the whole-die pass's workers (7 gcells
of 0.57 um from 0, so a border every 3.99 um, and 55.860 = 14 x 3.99) and
lies on the M2 of the flop's ``SE`` pin (x 54.859 to 55.877 um), whose access
points all lie left of it. The worker right of the border takes the segment
end as a pin of its own and finds none of its access points in its box. In
``route.odb`` the same net was one segment across that border, so the first
round's repair passes split it there. A scan of every wire point on a border
of that pass which lies on a pin of its own net, away from the pin's access
points, finds no net in ``rel14``'s ``route.odb`` and the same three nets in
the round-1 databases of both runs (the scan-enable nets of
``g_entry[17]``/``[18].value[10]_reg`` and ``g_entry[21].value[25]_reg``, and
``_00378_`` on the ``SI`` pin of ``g_entry[31].value[26]_reg``).

Commit ``03ae60f`` runs that scan before each round's router and routes such
nets again. On the kept database of ``eco14`` at 4 threads the router had
stopped 44 s into the pass; with the three nets' wires removed it ran 5 min
45 s into the pass with no DRT-1231, until the 12 GB cap of that probe ended
it, which is past the worker that had stopped. The workers of the other two
nets come later in the pass and were not reached in the probe. At the
borders of the repair passes (offsets -2 and -5) ``route.odb`` holds 19 and
18 such ends, and ``rel14``'s first round ran its repair passes at every
offset on it without a stop, so only the whole-die pass's borders are
scanned.

ECO
---

The routed extraction read -13.9 ps of setup at SS (TNS -70.2 ps) and +2.8
ps of hold at FF, with 23 clock pins on four leaf nets over 55 ps of slew
(``rel14``: -35.4 ps, one net).

Round 1 split the four clock nets, buffered 16 nets for slew, resized 183
cells (151 to another threshold voltage, 32 larger), swapped 7 pin pairs and
added 12 hold buffers, and ended at +25.2 ps on its estimate. The scan found
one net of ``route.odb`` split on a pin at a border of the whole-die pass::

    eco: u_solver/g_lane\[1\].u_lane/scan_enable_net_0_17510566 split on a pin at (211.470, 78.795) on M2, routed again

so without ``03ae60f`` this build's first round could have stopped as
``eco14``'s second did. Its router took four passes for the 314 nets
(3,969, 1,578, 12 and 0 violations; 16, 19, 8 and 1 minutes, peak 34.0
GB). The judges read::

    eco judge func_slow round 1: setup WNS -3.1 ps, hold WNS 27.5 ps, 0 hold endpoints under 3 ps
    eco judge func_slow round 1: setup misses by -3.1 ps, left to the next round
    eco judge func_fast round 1: setup WNS 239.1 ps, hold WNS 6.7 ps, 0 hold endpoints under 3 ps
    eco judge shift_slow round 1: setup WNS 152.3 ps, hold WNS 27.5 ps, 0 hold endpoints under 3 ps
    eco judge shift_fast round 1: setup WNS 447.7 ps, hold WNS 6.7 ps, 0 hold endpoints under 3 ps

The estimate was 28.3 ps optimistic, more than in ``rel14`` (14.7 ps) and
``eco14b`` (21.1 ps), so the wider margin again left the miss to round 2.
Round 2 read 3.8% of slew margin left, buffered 4 nets for slew, resized 70
cells (64 to another threshold voltage) and swapped 2 pin pairs. Its scan
found one more net, split by round 1's router::

    eco: u_solver/g_lane\[1\].u_lane/_10718_ split on a pin at (143.640, 90.261) on M2, routed again

Round 2 ended at +25.2 ps on its estimate. Its router took four passes
for the 49 nets (1,637 violations after the whole-die pass, most of them
shorts and end-of-line keep-outs on M2 to M4, then down to 0), and its
judges read::

    eco judge func_slow round 2: setup WNS -9.7 ps, hold WNS 27.5 ps, 0 hold endpoints under 3 ps
    eco judge func_slow round 2: setup misses by -9.7 ps, left to the next round
    eco judge func_fast round 2: setup WNS 238.3 ps, hold WNS 6.7 ps, 0 hold endpoints under 3 ps
    eco judge shift_slow round 2: setup WNS 152.3 ps, hold WNS 27.5 ps, 0 hold endpoints under 3 ps
    eco judge shift_fast round 2: setup WNS 447.7 ps, hold WNS 6.7 ps, 0 hold endpoints under 3 ps

So the round made setup worse, on another endpoint: round 2 started at
-3.1 ps on ``g_lane[1].u_lane/operand_b[29]_reg/D`` and round 3 at -9.7 ps
on ``g_lane[0].u_lane/operand_b[24]_reg/D``. A probe that lists each net's
wire length in the databases of the stages (``wire_lengths.tcl`` in the
cache beside the run, not committed) shows why the rounds do not converge.
Each round's router changes far more wires than the nets it was given:

=============================== ================ ==================== ===========
from, to                        nets given       nets whose wire      of them
                                                 length changed       clock nets
=============================== ================ ==================== ===========
``route.odb``, round 1          314              2,739                107
round 1, round 2                49               1,180                79
=============================== ================ ==================== ===========

The passes after the whole-die pass rip up every net in a violation's
area, clock nets included, so the clock arrivals and the wires of paths
that no repair touched move in every round, by more than the round's
margin. An ECO router that leaves the clock nets' wires and the untouched
nets alone would make the rounds converge; how to do that in this router
has not been tried.

Round 3 started at 20:17 from -9.7 ps, resized 9 cells and swapped 5 pin
pairs for +25.1 ps on its estimate, and routed 41 nets in three passes (577,
117 and 0 violations). Its judges met setup in every view::

    eco judge func_slow round 3: setup WNS 0.1 ps, hold WNS 27.5 ps, 0 hold endpoints under 3 ps
    eco judge func_fast round 3: setup WNS 238.1 ps, hold WNS 6.7 ps, 0 hold endpoints under 3 ps
    eco judge shift_slow round 3: setup WNS 152.3 ps, hold WNS 27.5 ps, 0 hold endpoints under 3 ps
    eco judge shift_fast round 3: setup WNS 447.7 ps, hold WNS 6.7 ps, 0 hold endpoints under 3 ps

Round 4, which only judges, read +0.1 ps of setup at SS and +6.6 ps of hold
at FF on that extraction, and ended ``missed after 3 repair rounds``
because slew stayed within 3.8% of its limit against the ECO's 10% margin.
The stage passed (8,833 s, peak 35.5 GB), with 77,378 cells.

The flop stage then swapped 7,484 of 7,788 scan flops to RVT (130 ruled
out by the measures, 94 swapped back on setup and 80 on slew), and its
judge failed the stage::

    flops swap: func SS setup WNS 0.1 ps before, -0.1 ps after
    ERROR: flops judge func_slow: setup -0.1 ps, hold 40.5 ps, slew share 0.037, capacitance share 0.310

The stage swapped back a flop whose own launch or capture paths read under
10 ps at SS, but a swapped flop also loads the nets that drive its ``D``,
``SI`` and ``CLK`` pins, and that moves paths to other endpoints, which the
floor does not look at. With 0.1 ps left after the ECO, that was enough. The
build stopped at 21:07 (``make signoff`` exit 2), and the project's scripts
then stopped on the missing final netlist.

Resumed at 05a601c
------------------

The flop stage now guards setup over the whole design. After its floor and
slew passes it finds each func path at SS under ``FLOPS_SETUP_PS`` (2 ps),
or under the setup before the swap where that is lower, and swaps back every
swapped flop that loads a net of the path's data, launch clock or capture
clock path. It repeats until no such path is left, and fails the stage if a
path under the guard holds no swapped flop. A trial on a copy of the build's
``eco.odb`` gave the result below before the commit.

The clone was moved to ``05a601c`` at 21:59 and ran ``make signoff
SIGNOFF_ARGS="--record --out build/signoff/whole_rel15"`` again. Only the
flop stage and the stages after it ran, because the ECO's stamp and every
earlier stamp were unchanged. The guard found one path and swapped back 29
flops::

    flops swap pass 1: 94 swapped back
    flops guard pass 1: 1 paths under 0.1 ps, 29 swapped back
    flops swap: 7455 of 7788 SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R (130 ruled out by the measures, 94 swapped back on setup, 80 on slew, 29 by the guard)
    flops swap: func SS setup WNS 0.1 ps before, 0.1 ps after
    flops judge func_slow: setup WNS 0.1 ps, hold WNS 40.2 ps, slew within 3.7%, capacitance within 31.0% of their limits
    flops judge func_fast: setup WNS 236.8 ps, hold WNS 9.1 ps, slew within 12.5%, capacitance within 30.5% of their limits

The final, hand-off, GDS and timing stages passed, and so did sign-off and
every script of the project in ``make signoff`` (the reset check on the RTL
and on the final netlist, the scan shift through all 16 chains, the shift
exceptions, the SLVT share, and the register-file and clock reports). The
make ran 69 minutes::

    SIGNOFF PASS kiska_irc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run on the same database, ``signoff run signoff/kiska_irc.toml
--release --out build/signoff/release_rel15``, ended at 23:33::

    SIGNOFF PASS kiska_irc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's scripts were run once more on their own beside it
(``make -f scripts/signoff/signoff.mk all``) and passed again. Commit
``05a601c`` is release 1.2.

============================== ====== ====== ======
sign-off run ``whole_rel15``   SS     TT     FF
============================== ====== ====== ======
func setup (ps)                +0.06  +165.1 +236.8
func hold (ps)                 +40.2  +23.4  +9.1
shift setup (ps)               +152.6 +338.4 +448.4
shift hold (ps)                +40.2  +23.4  +9.1
worst slew (ps, limit 320)     308.0  287.3  280.1
============================== ====== ====== ======

The worst setup path at SS runs from ``u_solver/operation[50]_reg`` to
``u_solver/g_lane[1].u_lane/operand_b[9]_reg/D``, through read port 3 of
the register file. The workload draws 66.81 mW at TT (release 1.1: 66.72
mW), of which the clock tree takes 7.50 mW and the registers 9.49 mW. The
static drop is 1.72% on VDD and 1.80% on VSS. The DRC deck ran on 78 of the
die's 390 windows, as in every sign-off run, with 0 violations. Sign-off
wrote its 17 figures to ``runs/signoff.csv``.

The ``clk`` register mean is 384.8 ps at SS and 248.4 ps at FF, 11.5 and
11.2 ps later than release 1.1's, and the spread 90.2 and 91.9 ps (release
1.1: 93.4 and 78.4 ps; ``rel12c``: 53.9 and 43.1 ps). The tree stage had
left 68.4 ps of spread at SS on its estimate and the balance on the global
routes 68.2 ps, against 46.7 ps in run ``dev_pd`` and 38.5 ps in ``rel14``,
whose stages before the ECO differ only by the RTL of ``ac59f07`` (the
buffer marks). On the final extraction the latest registers are in the
store (up to 447.3 ps at SS) and in lane 0 (443.6 ps), and the earliest are
the register file's gated entries (357.2 ps), from the project's clock
report. Why this build's
balance ended higher has not been examined.

Other changes against rel14
---------------------------

- ``ECO_SETUP_MARGIN_PS`` is 25 ps in place of 10 (``2661770``). The first
  rounds of ``rel14`` and ``eco14b`` read 14.7 and 21.1 ps better on their
  estimates of the touched nets than once extracted.
- The reset crossings between ``clk`` and ``hclk`` are listed in both modes
  (``e28c4b4``). The scan mode no longer holds ``scan_en`` at 1, so the
  crossing check searches its functional paths and found the two reset
  synchronizers that only the func mode listed (see run ``dev15`` below).

Development run dev15
---------------------

The stages after the ECO had not run on the main line's constraints (the
SRAM check derate and the scan mode with ``scan_en`` switching). Run
``dev15`` ran them on a copy of ``rel14``'s first-round ECO database with the
scripts of ``2661770``, at 4 threads and a low priority beside ``rel15``'s
routing, from 16:31:

- The flop stage swapped 7,367 of 7,786 scan flops to RVT and then failed its
  judge on the input's setup miss (func at SS: -4.4 ps before and after), as
  it should. Run again with ``FLOPS_ENABLE=0``, the final, timing, hand-off
  and GDS stages passed.
- Its sign-off run (``-D build=...``, 4 cores) failed where the old netlist
  meets the new RTL and bench (``rtl``: 958 registers differ, ``gatesim``:
  ``port_rules`` on both netlists, the new case's group 12), on the input's
  setup miss (``slack``: -4.4 ps, 7 endpoints of func at SS), and in
  ``crossings`` on the two reset synchronizers in the scan mode, which
  ``e28c4b4`` lists (``--only crossings`` then passed, 7 of 7). Its
  ``routing`` check's router was ended by the kernel's memory limit, because
  the run shared the machine with ``rel15``'s detailed routing and its
  processes were marked to go first. Every other check that ran passed,
  among them ``sdc``, ``constrained``, ``exceptions``, ``clocks``,
  ``electrical``, ``corners``, ``power``, ``ir``, ``grid``, ``macros``,
  ``drc`` and ``lvs``, and every hold view of both modes.

Stages
------

Slack in ps, at SS for setup and FF for hold, from each stage's summary,
and stage times in s:

======================================= ================ =================
figure                                  ``rel14``        ``rel15``
======================================= ================ =================
cells placed                            73,875           74,027
placement setup (func, ``scan_en``      +19.9            +20.0
switching)
cells after the tree                    76,322           76,476
tree stage setup / hold                 -7.2 / +2.1      +8.7 / +11.3
hold buffers after the tree             1,602            1,609
cells after global routing              76,781           77,343
global-route setup / hold               +9.2 / +12.1     +9.9 / +8.2
hold buffers at global routing          1,773            1,953
overflow after every global route       0                0
router violations                       0                0
routed extraction, setup at SS          -35.4            -13.9
setup at SS after the ECO               --               +0.1
setup at SS after the flop stage        --               +0.1 (+0.06 in
                                                         sign-off)
global placement time                   1,311            1,272
clock tree time                         1,227            1,137
register balance time                   406              559
global routing time                     971              1,318
detailed routing time (peak)            4,775 (32.0 GB)  5,862 (32.1 GB)
======================================= ================ =================

Run ``dev15`` and the router probes of the DRT-1231 stop shared the machine
with ``rel15``'s register balance, global routing and detailed routing, which
slowed those stages although ``dev15`` ran at a lower priority. Detailed routing left 23,416 violations after
iteration 0, 2,858 after 1 and 2,051 after 2, then 74, 18, 12, 8, 7, 7 and
0.
