==========================================
First clock tree and global route (trial)
==========================================

Run ``lead_l2``: the placed database of commit ``fce1936`` taken through
``make cts grt`` (``flow/cts.tcl``, ``flow/grt.tcl``) with 8 threads and
``GRT_CONGESTION_ITERATIONS=30``. The RTL of this run is the one before the
drain and ``inv_tlast`` changes of the next commit, which touch a handful of
cells, so the figures stand for the current design as a trial, not as its
record.

Clock tree
----------

The SRAM clock pins were taken off the net before the tree was built and hung
on the leaf nets after it. The tree has a BUFx16f root and BUFx12f buffers,
with clock wires estimated on M5. The tool's lines::

    clock clk  slow:  7437 registers, insertion 359.1 to 492.0 ps, mean 399.7 ps, spread 132.9 ps
    clock hclk slow:    89 registers, insertion 98.6 to 104.0 ps, mean 101.4 ps, spread 5.4 ps
    sram clock: u_store/u_covariance_sram1/u_macro  clk, slow 465.5 ps (+65.8 from the registers)

The 133 ps spread on ``clk`` lies between the gated register-file entries and
the lane registers. The tree builder balances gated branches only coarsely;
this is the first thing to improve before routing is judged.

Timing and routing
------------------

============================== ============ ============ ============
figure                         after place  after tree   after route
============================== ============ ============ ============
setup WNS at SS (ps)           -65.2 ideal  -38.8        -47.0
setup TNS at SS (ns)           --           -0.99        -0.54
hold WNS at FF (ps)            --           +8.8         +10.0
global-route overflow          --           --           0
antenna violations             --           --           0
standard cells                 76,461       87,015       88,233
SLVT share                     0%           0%           0%
============================== ============ ============ ============

Hold repair added 6,587 buffers, mostly at the SRAM inputs (50 ps hold) and
at ports with a zero minimum delay. The global router met every layer with no
overflow at the first pass::

    Total          4647989       1059373           22.79%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 765278 um
    overflow: 0 after every route

M2 is the busiest layer at 49% and M6, the only horizontal layer over the
SRAMs, is at 22%, so the covariance SRAMs standing across most of the strip
do not block the east-west traffic.

Not done in this run: detailed routing (started afterwards on this
database as a trial), extraction, and the sign-off timing.
