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
