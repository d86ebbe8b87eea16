===================================================================
Power levers, short SRAM taps and a balance on fresh global routes
===================================================================

Development runs made while commit ``b3eed33`` was built as release 1.2
(run ``rel12``, record *Build of release 1.2: sign-off fails on one hold
path, and its fix*), each from the placement of run ``dev_i`` (that build's
own placement) with 4 threads, judged at the
clock-tree and global-route stages. None of them was routed in detail. They
aim at the two targets that release 1.1 missed and that the balance on the
global routes does not touch: the workload power (below 66.59 mW at TT) and
the SRAM-input hold buffers after the tree (at most 150).

The global-route balance of ``dev_pc`` at 4 threads gave the same report,
line for line, as ``dev_i``'s at 8 threads, so these runs compare with
``dev_i`` directly. Each run is the flow with the settings below on make's
command line (``dev_pd`` with none), from ``dev_i``'s placement, or from its
tree where the run keeps it, for example::

    make grt THREADS=4 CTS_SRAM_SHORT_LEAD_PS=35

``dev_pa``, ``dev_pb``, ``dev_pc`` and ``dev_ps`` ran before the balance on
fresh routes was written, with the balance of commit ``2e915fe``;
``dev_pa2``, ``dev_ps2``, ``dev_pd``, ``dev_pe`` and ``dev_pf`` ran with it,
as in commit ``255c91a``.

Where the power goes
--------------------

Sign-off run ``whole_rel11`` writes the power of each instance on the
workload at TT (``power/instances.tsv``). Summed by kind of cell (mW):

================================================ ======= ==========
instances                                        count   power (mW)
================================================ ======= ==========
leaf buffers of the tree (``clkbuf_leaf_*``,     337     5.09
and the tree stage's leaf splits)
other buffers of the tree, SRAM taps             448     1.92
hold buffers (``hold*``)                         1,578   0.03
registers, latches and clock gates               7,831   9.78
other logic                                      65,874  9.93
================================================ ======= ==========

Instances are told apart by name and cell; tap and fill cells and the SRAMs
are left out.

The leaf buffers take 5.09 mW: 2.33 mW inside the cells and the rest in the
nets that they drive (the registers' clock pins and the leaf wires). A
BUFx12f's internal energy per transition is about twice a BUFx6f's in the
kit's TT view (1.08 against 0.55 at a 23 fF load, at the table's second
input slew), and its input pin is twice as large (2.44 against 1.25 fF). The hold buffers are no lever.

The estimates below are OpenSTA's ``report_power`` at SS with its default
activity, on placement parasitics (``flow/probes/power_estimate.tcl``); the
clock group does not depend on that activity. They compare runs; sign-off's
figure comes from the workload at TT.

Runs
----

=========== ========================================= ===================================
run         change against ``dev_i``                  settings on make's command line
=========== ========================================= ===================================
``dev_pa``  every leaf a BUFx6f (the tree builder's   ``CTS_SINK_BUFFER=BUFx6f_ASAP7_75t_L``
            ``-sink_clustering_buffer``)              ``CTS_SINK_SLEW_PS=0``
``dev_pb``  as ``dev_pa``, and a leaf whose clock     ``CTS_SINK_BUFFER=BUFx6f_ASAP7_75t_L``
            pins read over 45 ps at SS takes a
            BUFx12f again: 23 of 335 leaves
``dev_pc``  ``dev_i``'s tree; ``repair_timing         ``GRT_RECOVER_POWER_PCT=100``
            -recover_power 100`` at global routing,
            before hold repair
``dev_ps``  an SRAM tap still short of 35 ps of lead  ``CTS_SRAM_SHORT_LEAD_PS=35``
            at FF at its top level takes a BUFx12f:
            the store's two east SRAMs
``dev_pd``  ``dev_i``'s tree; the balance on fresh    none
            global routes (below)
``dev_pe``  BUFx6f leaves of at most 16 registers     as ``dev_pa``, and
            within 20 um                              ``CTS_CLUSTER_SIZE=16``
                                                      ``CTS_CLUSTER_DIAMETER=20``
``dev_pf``  BUFx6f leaves of at most 12 registers     as ``dev_pa``, and
            within 18 um                              ``CTS_CLUSTER_SIZE=12``
                                                      ``CTS_CLUSTER_DIAMETER=18``
=========== ========================================= ===================================

Tree stage (placement estimate; hold buffers by chain end: scan inputs /
SRAM inputs / D pins / other gates; clock group of the power estimate at SS):

=========== =========== ============= ================================ ===========
run         spread SS / mean SS / FF  hold buffers after the tree      clock (mW)
            FF (ps)     (ps)
=========== =========== ============= ================================ ===========
``dev_i``   35.2 / 33.9 382.1 / 237.0 1,313 (125 / 169 / 353 / 666)    5.85
``dev_pa``  43.7 / 41.7 380.9 / 234.5 1,365 (111 / 180 / 341 / 733)    4.63
``dev_pb``  66.9 / 63.7 374.6 / 233.2 1,419 (104 / 181 / 368 / 766)    4.58
``dev_ps``  38.6 / 37.0 383.8 / 238.6 1,108 (122 / 126 / 318 / 542)    5.86
``dev_pe``  35.5 / 35.3 381.9 / 235.5 1,191 (130 / 201 / 235 / 625)    5.00
``dev_pf``  44.4 / 42.3 383.0 / 236.9 1,305 (138 / 197 / 258 / 712)    5.76
=========== =========== ============= ================================ ===========

Global-route stage (after its repairs; ``dev_pa2`` and ``dev_ps2`` are
``dev_pa`` and ``dev_ps`` again with the balance on fresh routes, from the
same tree):

=========== ================== ============= ============= ============= =======
run         balance            spread SS /   mean SS /     setup SS /    hold
                               FF (ps)       FF (ps)       hold FF (ps)  buffers
=========== ================== ============= ============= ============= =======
``dev_i``   incremental routes 55.1 / 47.6   405.6 / 253.3 +8.5 / +12.0  1,374
``dev_pc``  incremental routes 55.1 / 47.6   405.6 / 253.3 +2.9 / +12.1  1,374
``dev_pa``  incremental routes 75.6 / 64.3   416.4 / 260.0 +9.7 / +12.2  1,439
``dev_pb``  incremental routes 86.6 / 71.8   394.0 / 247.0 +10.0 / +12.0 1,481
``dev_ps``  incremental routes 75.5 / 66.8   416.3 / 262.9 +3.8 / +12.0  1,221
``dev_pa2`` fresh routes       71.9 / 63.8   413.1 / 257.3 +7.8 / +12.3  1,430
``dev_ps2`` fresh routes       59.2 / 53.1   414.0 / 260.6 +8.5 / +12.0  1,178
``dev_pd``  fresh routes       46.7 / 34.9   403.7 / 251.8 +8.6 / +12.0  1,354
=========== ================== ============= ============= ============= =======

Release 1.0's interface, which the global-route figures are held to, is
366.8 and 230.0 ps on the extraction; ``dev_i`` read 405.6 and 253.3 ps at
global routing and 366.6 and 229.3 ps on its routed extraction, so a global
route reads about 39 ps later at SS and 24 ps at FF here.

Power levers
------------

Leaf buffers. With BUFx6f leaves the clock group's estimate falls from 5.85
to 4.63 mW at SS (21%), internal power from 2.67 to 1.66 mW. The mean is 1.2
ps earlier at SS, since the smaller input pins load the level above, but the
tree loses its balance: 43.7 ps of spread at the tree stage against 35.2, 7
leaves of 9 to 20 registers over the ECO's 55 ps of clock slew at SS (worst
71.3 ps), and at global routing 75.6 and 64.3 ps of spread with the mean 10.8
ps later at SS. Sizing the 23 slowest leaves back to BUFx12f (``dev_pb``)
made the tree stage's spread worse, 66.9 ps: those leaves are then early, and
the tree stage's balance splits late leaves and delays early clock gates,
but has no move for an early leaf. With the balance on fresh routes (below)
the BUFx6f tree still read 71.9 and 63.8 ps at global routing
(``dev_pa2``), its mean 9.4 ps later at SS than ``dev_pd``'s on
``dev_i``'s tree.

Power recovery. ``repair_timing -recover_power`` resized 3,959 cells (to
higher thresholds and smaller sizes) and took 0.53 mW off an estimate of
212.40 mW at SS (0.25%), 49 um2 of area, and 5.6 ps of setup slack at SS.
Scaled to the workload's 9.81 mW of logic, that is about 0.03 mW, a quarter
of the 0.13 mW that release 1.1 missed by.

Smaller clusters for the small leaf. With BUFx6f leaves of at most 16
registers within 20 um (``dev_pe``: ``CTS_CLUSTER_SIZE=16
CTS_CLUSTER_DIAMETER=20`` beside the leaf settings of ``dev_pa``) the tree
stage matches ``dev_i``: 35.5 and 35.3 ps of spread, a mean of 381.9 and
235.5 ps, 1,191 hold buffers after the tree (scan 130, SRAM 201, D 235,
other 625), the worst register clock pin at 49.1 ps of slew at SS, and the
clock group's estimate at 5.00 mW against 5.85 (15% less). On the first
global route, though, it read 64.6 ps of spread at SS (``dev_i``: 100.1),
and the balance made it worse: its first pass's 12 splits read 81.0 ps on
the next fresh route, and after the second pass 84.8 and 74.8 ps, with the
mean at 418.1 and 262.6 ps (``dev_pd``: 403.7 and 251.8). Most of its splits
were of leaves, and each copy's input adds a pin to the net above it. With
at most 12 registers within 18 um (``dev_pf``) the tree stage read 44.4 ps
of spread and the clock group 5.76 mW; it was stopped before the balance.

So four changes aimed at power were tried and none is fit for a build: the
small leaf saves enough at the tree stage, but no variant of it kept the
tree balanced on the global routes, and power recovery saves too little. A
balance that counts the load its copies add above them, or a tree whose
global routes stay put (below), was not tried.

Short SRAM taps
---------------

On ``dev_i``'s tree every SRAM-input hold buffer lies on the store's two east
SRAMs (``u_covariance_sram2`` and ``u_covariance_sram3``), which lead their
launching registers by 29.6 and 28.6 ps at FF; the ingress SRAMs lead by 42.2
and 45.9 ps and have none (``flow/probes/sram_hold_buffers.py``, which
counts from each SRAM input back through repeaters, on the tree-stage
databases of ``dev_i`` and ``dev_pa``: 87 and 195 on ``dev_i``'s two east
SRAMs and none on the others; it takes a buffer once for each input that it
reaches, where the stage's count takes each chain once by the class of its
end, and the two were not reconciled: 282 against 169 on ``dev_i``, 126
against 126 on ``dev_ps``). Release 1.1's variant ``dev_g`` gave four taps a
BUFx12f and moved the mean 6.2 ps at FF. ``dev_ps`` gives the larger cell
only to the taps that stay below 35 ps: the two east SRAMs' leads rose to
38.7 and 36.6 ps at FF, the SRAM-input hold buffers after the tree fell from
169 to 126, all hold buffers after the tree from 1,313 to 1,108, and the
tree-stage mean moved 1.7 ps at SS and 1.6 ps at FF. The store's write setup
at SS on the tree stage's estimate fell from 21.8 and 21.7 ps to 16.2 and
16.0 ps.

Balance on fresh global routes
------------------------------

``dev_pa`` and ``dev_ps``, with the balance of commit ``2e915fe``, read 52.5
ps of spread at SS after the balance and 75.5 to 75.6 ps at the end of the
global-route stage, with the mean 9 to 12 ps later. The balance session
judged the incremental routes of its own passes, and the stage's next
session routes the balanced database afresh; the fresh route of the same
netlist takes other detours. On ``dev_ps`` a fresh route after the first
pass's four splits read 108.9 ps of spread, where the incremental routes had
read about 50.

The balance now judges each pass, and gives its figures after the last one,
on a fresh route of the whole design (commit ``255c91a``). On ``dev_ps``
the stage's final figures then equal those after the balance, line for line
(59.2 and 53.1 ps of spread, mean 414.0 and 260.6 ps at SS and FF).

On ``dev_i``'s own tree, which run ``rel12`` built, the balance on fresh
routes (``dev_pd``) ends the global-route stage with 46.7 ps of spread at SS
and 34.9 ps at FF, against ``dev_i``'s 55.1 and 47.6 ps, and its mean 1.9
ps earlier at SS and 1.5 ps at FF. Its passes split 15 and 5 nets, as
``dev_i``'s did, and its stage added 41 hold buffers (``dev_i``: 61). Its
first pass's splits read 83.6 ps of spread on the next fresh route before the
second pass brought it to 46.7 ps, so the global router's detours on clock
nets move with small changes of the netlist, and two passes are not always
enough: ``dev_ps2`` ended at 59.2 ps.

The same chaos moves the mean. ``dev_ps``'s two larger taps moved the tree
stage's mean by 1.7 ps, and the global-route stage's by 10.3 ps at SS against
``dev_pd``, whose tree differs in those two cells and in the hold buffers
that follow from them. A tree whose global
routes don't move with the rest of the netlist (clock nets routed first, and
kept, in every session) would make both figures steady; it was not tried.

What the next build takes
-------------------------

Main after ``b3eed33`` keeps the balance on fresh routes on (``GRT_BALANCE``,
commit ``255c91a``), judged on ``dev_pd`` above and not yet routed in detail.
The leaf buffer (``CTS_SINK_BUFFER``, ``CTS_SINK_SLEW_PS``), power recovery
(``GRT_RECOVER_POWER_PCT``) and the short SRAM taps
(``CTS_SRAM_SHORT_LEAD_PS``) stay in the flow, off by default, with these
runs as their record. The short taps meet the SRAM target at the tree stage
(126 against 150) and would go into a build once the register mean holds
with them at global routing: ``dev_ps2``'s is 10.3 ps later than
``dev_pd``'s at SS.
