==============================================
Pipelined RTL: placement, clock tree and route
==============================================

Two runs of the whole flow with 8 threads, each on its own commit.

Run ``flow``: commit ``a606cf1``
--------------------------------

The shrink's round and saturate and the lane's write register had just been
split into stages. Placed at SS (func view, ideal clocks)::

    placed: 77544 cells (taps and macros aside)
    setup at SS, func with scan_en low: WNS -63.5 ps, TNS -5798.5 ps

The worst paths were now three others: ``inv_tready`` (355 ps input budget)
into the 16-bit SOLVED increment through a 200 um wire, the lane's
``operand_negate`` fanning out through three buffers to every Booth row, and
the shrink's barrel shift and subtraction in one cycle. All three went into
the RTL of the next commit (``7b839c3``). The clock tree repaired the rest::

    setup at slow: WNS    -47.5 ps, TNS     -138.8 ps   (only solved_count)
    hold  at fast: WNS     16.2 ps, TNS        0.0 ps
    clock clk  slow:  7590 registers, insertion 343.4 to 415.6 ps, mean 374.5 ps, spread 72.2 ps
    hold buffers: 9612

Global routing met every layer with no overflow and no antenna violation,
at setup -57.4 ps (TNS -1.08 ns) and hold -0.5 ps. Detailed routing was
started on this database to learn its time and memory: iteration 0 took
about 15 minutes and 26 GB and left 13,534 violations, and iteration 1 was
still at 40% when the run was stopped to give the machine to run ``runC``
(two routers at once would not fit in 47 GB).

Gate-level simulation (``signoff run --only gatesim``) passed all 22 items
on this run's synthesized netlist and clock-tree database (343 s), and the
structure, size and equivalence checks ran on the same database.

Run ``runC``: commit ``7b839c3`` with the frozen outline
--------------------------------------------------------

The frozen RTL at the frozen outline (core 380.592 x 95.310 um).

============================== ============ ============ ============
figure                         placement    clock tree   global route
============================== ============ ============ ============
setup WNS at SS (ps)           -78.6 ideal  +3.6         -80.0
setup TNS at SS (ns)           -2.06        0            -0.39
hold WNS at FF (ps)            --           +12.0        +15.1
clk spread at SS (ps)          --           38.7         109.7
standard cells                 77,722       86,952       88,043
global-route overflow          --           --           0
antenna violations             --           --           0
============================== ============ ============ ============

The placement's worst path moved to the covariance store: ``merge_symbol``
selects the old word for all 512 adder inputs, and repair_design strings its
1,357 loads through buffers of 30 to 60 loads each. The tree's repair closed
setup (+3.6 ps), but with the global routes' parasitics the same path reads
-80.0 ps, and the clock spread triples, because the routes of the tree's
nets are longer than the M5 estimate. A trial that rebuilt the
``merge_symbol`` net as a tree by location, in a scratch session on the
routed-globally database, made the path worse (-198.7 ps): the register sits
at the far end of its loads and is clocked 53 ps late, so the fix has to come
from timing repair with extracted parasitics, not from buffering alone.

Stage times: synthesis 105 s, floorplan 18 s, power grid 60 s, global
placement 972 s, placement 73 s, clock tree 265 s, global route 1,110 s.
