==========================================
Detailed route, GDS and the whole sign-off
==========================================

Run ``runC`` (commit ``7b839c3``, frozen RTL and outline) from its global
route (see the pipelined-RTL record) through detailed routing, fill, GDS and
the timing views, with 8 threads, and ``signoff run signoff/kiska_irc.toml``
with every check on it (out folder ``whole_c``, ``--record``). The same
database was finished in the folder ``runC_noeco`` from a copy of the routed
database while the ECO stage was being tried; its ``final.odb`` is
byte-identical to that of ``runC`` with the stage off, and the sign-off run
read that folder.

Detailed routing
----------------

The router converged in eight iterations and 66 minutes, at a peak of 30 GB::

    iteration 0: 23,847 violations (14.5 min)     iteration 1: 3,155 (19 min)
    iteration 2:  2,525 (12.5 min)                 iteration 6: 18
    iteration 7:      0
    router violations: 0, antenna violations: 0, every net routed: yes

Timing ECO
----------

With the routed database's extracted parasitics, setup read -34.4 ps (TNS
-0.85 ns, 96 endpoints) and hold -5.0 ps at FF, against -80.0 ps on other
endpoints with the global routes' estimate. The first ECO repaired against
that estimate and went to the wrong endpoints; it was stopped during its
router pass (which costs about 13 minutes for each full iteration). Repairs
on the extracted parasitics then stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_solver/_3243_/Y'
      and net 'u_solver/drain_entry\[3\]' at grid (122835, 41325): found route to 1 pin

with the placement estimate named for the touched nets, and again without
rebuffering. The stage is off (``ECO_ENABLE = 0``) and passes the routed
database on unchanged.

Sign-off
--------

``SIGNOFF FAIL kiska_irc (not signed off): 23 passed; failed: rtl, drc,
slack, clocks, electrical`` (the pending list did not exist yet). Passing:
lock, design, bench, coverage (100% of lines and branches), mutants (30 of 30,
19 of 20), gatesim (22 of 22), size, equiv, structure, crossings, placement,
macros, grid, routing (0 violations), power, ir, lvs, corners, parasitics,
sdc, constrained, exceptions, goals. The tool's main lines::

    fail setup/func/SS: -0.034427 ns, u_store/merge_symbol_reg/QN to u_store/merge_result[8]_reg/D;
         71 of 16637 endpoints miss, by 0.8508 ns in all
    fail hold/func/FF: -0.00909 ns, res_tuser[4] to u_ingress/vector_tags[4]_reg/D; 1 of 16629 endpoints miss
    fail hold/shift/SS: -0.25258 ns, u_ahb_regs/ahb_reset_reg/QN to u_ahb_regs/u_ahb_reset_sync/u_sync/meta_reg/D;
         15 of 16635 endpoints miss
    fail slew/func/SS: 67 pins over; worst u_solver/u_register_file/_34003_/B 0.382 ns (at most 0.32)
    fail port_buffers: 20 ports meet logic with no buffer or pad between: haddr[0], ...
    fail slew/func/TT: 92.299 ps (at most 60), u_store/merge_result[59]_reg/CLK; 14 of 7814 pins over
    fail rule/M6.W.2: 147 of 'Max. vertical width of M6 : 640nm'
    fail rule/V7.M7.EN.1: 34 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    fail random: 16 differences from the RTL in 64 random runs of 20000 cycles:
         u_store.u_covariance_sram3.u_macro/addr_in[0] in cycle 0, ...

================================ ======================================
figure                           value (run ``whole_c``)
================================ ======================================
setup WNS, func SS / TT / FF     -34.4 / +155.2 / +216.6 ps
hold WNS, func SS / TT / FF      -8.1 / -6.6 / -9.1 ps
setup WNS, shift SS              +2,341 ps
hold WNS, shift SS / TT / FF     -252.6 / -203.0 / -174.1 ps
clk latency, skew, port skew     377 ps, 96.7 ps, 37.2 ps (SS)
power (workload, TT)             67.3 mW (macros 40.0, clock 7.5)
IR drop                          2.88% (20.2 mV)
DRC                              181 markers in 78 of 390 windows
LVS                              pass (7 of 7)
cells placed                     88,043 (10,765 um2), SLVT 0%
die                              384.912 x 99.630 um (38,349 um2)
================================ ======================================

The shift-mode hold misses are the functional crossings (synchronizer first
stages and the handshakes' held-word captures), which shift mode timed
between the two tester clocks with about 300 ps of insertion between them.
In shift every flop takes its scan input, so the shift constraints now take
those captures' hold checks off by name, and leave the scan paths between
the clocks (through the lockup latch) checked.

A second whole run (``whole_c2``, ``--record``) with ``signoff/pending`` in
place and the new shift constraints ended::

    SIGNOFF OPEN kiska_irc (not signed off): 23 passed; open: rtl, drc, slack, clocks, electrical

Shift hold now misses only on the ``res_tuser[4]`` port path (-9.1 ps at FF),
as func does. Every other figure is as in ``whole_c``.

The project's own scripts on the same database (``make -f
scripts/signoff/signoff.mk BUILD=build/runC all``): the scan shift passed
through all 16 chains (1,010 cycles), the SLVT share is 0% at every stage
(RVT 69.6%, LVT 30.4% at the end), the reset check passed on the RTL but
failed on the final netlist because ``scan_out`` is unknown after reset (the
chains end on flops without a reset), and the register-file report failed:
its 2,145.5 um2 (19,310 cells, 44 clock gates) read at -6.5 to -32.5 ps per
read port at SS.

Clock report (``scripts/signoff/clock_report.py`` on ``runC``'s final database)::

    clock corner registers min (ps) max (ps) mean (ps) skew (ps)
    ===== ====== ========= ======== ======== ========= =========
    clk   SS     7725      347.4    444.1    377.4     96.7
    clk   TT     7725      258.9    353.8    288.6     94.9
    clk   FF     7725      210.0    304.4    238.9     94.4
    hclk  SS     89        78.7     83.5     81.2      4.8
    hclk  TT     89        55.8     60.8     58.5      5.0
    hclk  FF     89        43.4     48.8     46.3      5.4
    ===== ====== ========= ======== ======== ========= =========
    clock_report: written to /work/main/build/scripts/clock_report.rst

Register-file report (``scripts/signoff/register_file_report.py``, SS, extracted)::

    ==== ======================= ==================== ========== =========== =========================================================================
    port use                     address register     slack (ps) from Q (ps) worst path
    ==== ======================= ==================== ========== =========== =========================================================================
    0    lane 0 operand a        operation.a_address  -20.1      738.4       u_solver/operation[27]_reg to u_solver/g_lane[0].u_lane/operand_a[2]_reg
    1    lane 0 operand b        operation.b_address  -26.0      730.3       u_solver/operation[13]_reg to u_solver/g_lane[0].u_lane/operand_b[14]_reg
    2    lane 1 operand a        operation.a_address  -20.7      781.0       u_solver/operation[63]_reg to u_solver/g_lane[1].u_lane/operand_a[4]_reg
    3    lane 1 operand b        operation.b_address  -6.5       756.4       u_solver/operation[51]_reg to u_solver/g_lane[1].u_lane/operand_b[17]_reg
    4    reciprocal unit (pivot) pivot_address        -6.9       698.3       u_solver/pivot_address[3]_reg to u_solver/u_reciprocal/saturate_reg
    5    drain                   drain_entry          -32.5      747.5       u_solver/drain_entry[2]_reg to u_solver/beat_data[0]_reg
    r0   lane 0 reciprocal       operation.reciprocal 140.8      570.3       u_solver/operation[9]_reg to u_solver/g_lane[0].u_lane/operand_b[9]_reg
    r1   lane 1 reciprocal       operation.reciprocal 159.5      553.2       u_solver/operation[47]_reg to u_solver/g_lane[1].u_lane/operand_b[9]_reg
    ==== ======================= ==================== ========== =========== =========================================================================
