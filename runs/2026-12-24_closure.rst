======================================
Closure: placement, ECO and sign-off
======================================

Three runs of the flow with 8 threads and one ECO trial with 6, on the
commits below. Slack is at SS in the func view unless a line says otherwise.

ECO trial ``ecoC``: run ``runC``'s routed database
--------------------------------------------------

The ECO stage had been off, because ``repair_timing`` on the routed database
stopped with RSZ-0074 (a net rebuilt from a global route that reaches one
pin). The log showed the move that failed: cloning a driver of
``u_solver/drain_entry[3]``. With buffering, buffer removal and cloning left
out, the repair sizes cells, swaps thresholds and swaps pins, and every
net keeps its pins::

    before the eco, setup at slow: WNS    -34.4 ps, TNS     -850.8 ps
    before the eco, hold  at fast: WNS     -5.0 ps, TNS       -5.0 ps
    setup at slow: WNS      5.4 ps, TNS        0.0 ps
    hold  at fast: WNS      8.1 ps, TNS        0.0 ps
    nets routed again: 409

147 cells were resized (99 threshold swaps), 15 had pins swapped and one
hold buffer went in. The router took 44 minutes and 30.7 GB to bring the 409
nets back to 0 violations (3,178 after its first pass). The trial ran the
stage's script of commit ``be8d9a2`` with margins of 5 ps. The stage is on
from that commit, with margins of 10 ps, since sign-off had read that
database's hold 4 ps worse than OpenROAD's extraction.

Run ``runD``: commit ``ab60b06`` with the flow changes
------------------------------------------------------

The store's symbol select had moved off the adder inputs, and placement now
ran ``repair_timing`` with ideal clocks and a 20 ps margin. Everything but
one cone met, and repair could not close that one::

    final |  0 |  223 |  60 |  2 |  27 | +0.0% | -99.318 | ... | u_solver/u_shrink/rounded_real\[32\]_reg/D
    setup at SS, func with scan_en low: WNS -101.0 ps, TNS -350.1 ps

The path runs from ``halved_real[4]`` through 16 OR gates to
``rounded_real[32]``: the round-half-up increment's carry, built as a
chain. A synthesis of its own showed why (OpenSTA on the netlist, no
wires). ABC maps each module for that module's longest path, and the
shrink's longest path was about 780 ps, so every cone of the shrink was
relaxed to 780 ps and the carry became the cheapest chain. A lower ABC
delay target changed nothing, and neither did the carry written as AND
trees, which ABC rebuilt into the same chain.

======================================= ================ ====================
synthesized shrink, cell delay at SS    rounded_real[32] shrink's worst cone
======================================= ================ ====================
increment inside kiska_shrink           782 ps           782 ps
carry as AND trees                      791 ps           791 ps
increment in kiska_round_increment      293 ps           < 692 ps
======================================= ================ ====================

Run ``runE``: commit ``d8ca83a`` (RTL) and ``f089518`` (flow)
-------------------------------------------------------------

The increment stands in its own module, and the store clears the even-round
entry bit that the rtl check could not prove. Placement, now with an input
buffer on each of the 33 data inputs that met logic::

    placed: 72949 cells (taps and macros aside)
    utilization: 50.3% of the core (cells, taps and macros)
    slvt: 0 cells, 0.0%
    setup at SS, func with scan_en low: WNS 20.1 ps, TNS 0.0 ps
    setup at SS, scan_en switching: WNS 20.1 ps

A first tree on this placement showed the scan outputs' new AND gates driving
the west-edge ports from up to 360 um away with no repeater (1,366 ps of slew
at ``scan_out[6]``, -93.8 ps in the flow's view with ``scan_en`` free). A
buffer beside each port (``f089518``) made that wire an internal net, and
the run went on from the scan stitch.

============================== ============ ============ ============
figure                         placement    clock tree   global route
============================== ============ ============ ============
setup WNS at SS (ps)           +20.1 ideal  +0.3         +7.2
setup TNS at SS (ns)           0            0            0
hold WNS at FF (ps)            --           +13.0        +18.5
clk spread at SS (ps)          --           68.1         77.3
standard cells                 72,949       82,452       83,236
global-route overflow          --           --           0
antenna violations             --           --           0
============================== ============ ============ ============

Against run ``runC`` the tree's clusters of at most 20 sinks within 25 um
spread the clock more after the tree (68.1 against 38.7 ps) but less after
global routing (77.3 against 109.7 ps), and the tree needed 5,143 hold
buffers where ``runC``'s needed 8,144. Global routing's repair closed setup
before hold repair, and the hold buffers (561) left it at +7.2 ps, so the
second setup repair did not run.

Detailed routing took 59 minutes (30.1 GB) to 0 violations after 4
iterations. The ECO stage then read the routed parasitics::

    before the eco, setup at slow: WNS    -18.4 ps, TNS      -97.7 ps
    before the eco, hold  at fast: WNS      7.0 ps, TNS        0.0 ps
    setup at slow: WNS     10.2 ps, TNS        0.0 ps
    hold  at fast: WNS     10.1 ps, TNS        0.0 ps
    nets routed again: 195

It resized 51 cells (34 threshold swaps), swapped pins on 6 and inserted 6
hold buffers, and the router brought the 195 nets back to 0 violations. The
stage took 37 minutes, 32 of them in the router (31.5 GB). Sign-off run
``whole_e`` on this database passed setup, hold, DRC, the clock tree and the
rtl check, and failed the static drop::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 3.1187 % (at most 3), 21.8 mV at clkbuf_leaf_123_clk_regs (356.616, 63.99)

The drop had risen in the covariance strip only. In bins of 20 by 25 um the
worst drop east of x = 320 um went from 20.0 to 21.8 mV against run
``runC``, while no bin of the west half rose: with M7 straps in place of the
M5-to-M8 via stacks, the four SRAMs' current reaches M8 through fewer vias.
M8 and M9 carry no signal, so the final stage now widens their straps from
1.6 um to 2 um, the kit's widest, on the routed database. The sign-off
script of ``whole_e``, repeated on that database with the wider straps, read
19.5 mV (2.79%) at the same buffer.

Sign-off run ``whole_e3``
-------------------------

The final stage, GDS, views and the whole sign-off run were repeated with the
widened straps (commit ``e781053``), ``runs/signoff.csv`` written from
``whole_e`` and the pending list down to its electrical row::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    OPEN  electrical   11 of 13 items passed
            fail slew/shift/SS: 2 pins over; worst u_egress/_1655_/A1 0.3245 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[8]
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN kiska_irc (not signed off): 28 passed; open: electrical

================================ ============================ ============================
figure                           ``whole_c2`` (run ``runC``)  ``whole_e3`` (run ``runE``)
================================ ============================ ============================
setup WNS, func SS / TT / FF     -34.4 / +155.2 / +216.6 ps   +4.6 / +164.8 / +224.9 ps
hold WNS, func SS / TT / FF      -8.1 / -6.6 / -9.1 ps        +35.5 / +22.9 / +9.9 ps
setup WNS, shift SS              +2,341 ps                    +2,341 ps
clock-pin slew at TT             92.3 ps (14 pins over 60)    49.5 ps
power (workload, TT)             67.3 mW                      66.6 mW
IR drop VDD / VSS                2.88% / 2.41%                1.82% / 1.84%
DRC markers, judged rules        181                          0
cells placed, routed             77,722, 88,043               72,949, 83,242
================================ ============================ ============================

The IR figure of ``whole_e3`` is lower than the hand repeat of the sign-off
script (2.79%); the difference was not traced, and the sign-off run's figure
is the one recorded. The project's scripts (``make -f
scripts/signoff/signoff.mk BUILD=build/runE all``) passed on the final
database: the reset check on the RTL and on the final netlist, the shift of
all 16 chains (1,006 cycles), the SLVT share (0% at each stage), the
register-file report (read slack +10.1 to +25.3 ps at SS) and the clock
report (``clk`` skew 73.1 ps at SS).

Not done: the egress net's shift-mode slew and the buffer on ``scan_in[8]``
need a change to the placement rule for input buffers and an electrical
repair in both modes on the routed database; neither was run.
