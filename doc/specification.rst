=====================================
Kiska-IRC block specification
=====================================

Kiska-IRC (``kiska_irc``) forms the 8x8 spatial covariance of the DMRS
residuals of one 273-RB, 30 kHz carrier, per 6-RB group, over the two DMRS
symbols of a slot. It shrinks each covariance toward its scaled trace,
normalizes it to 16 bits with one block exponent, and inverts it with an
LDL^H factorization for the IRC combiner. The SoC carries eight instances, one
per 100 MHz carrier-sector. The block is hardened flat in ASAP7 at 1.125 GHz
(0.889 ns) at the SS corner, 0.63 V, 100 C.

What is visible at the ports and registers, with every ordering rule, is in
*Kiska-IRC interface*. This document covers the function, the schedule, the
numbers, the clocks and resets, and the physical plan.

Function
========

Residual vectors
----------------

A DMRS symbol carries 1,638 residual vectors (273 RBs with 6 DMRS subcarriers
each). Each vector holds eight complex samples, one per antenna port, with
12-bit signed I and Q. Vectors arrive in group order. Groups 0 to 44 hold 36
vectors each, and group 45 holds the last 3 RBs, so 18 vectors.

For each group and symbol the block sums the outer products of the group's
vectors. With ``x`` the vector and ``*`` the complex conjugate, entry (i, j)
for i <= j is

.. math::

   E_{ij} = \sum_v x_i(v) \, x_j(v)^*

so ``E.I = xi.I*xj.I + xi.Q*xj.Q`` and ``E.Q = xi.Q*xj.I - xi.I*xj.Q``. These
sums are exact. One product needs at most 2 x 2^22 = 2^23, and 72 of them
(two symbols of 36 vectors) stay below 2^30, so a 32-bit signed I and Q per
entry never overflows. The diagonal's Q part is always zero.

Only the upper triangle is kept. We number its 36 entries row by row, so
entry index ``e`` runs (0,0), (0,1), ..., (0,7), (1,1), (1,2), ..., (7,7).
The same numbering is used in the covariance store, the register file and the
egress beats.

Merge
-----

The symbol-0 sums of a group are written to the covariance store. The
symbol-1 sums are added to them (the merge), and the merged sums are the
group's covariance ``R``. A group's sums never span more than the two symbols
of one slot (see `Group states`_).

Shrink
------

With the shift ``s`` (1 to 7, register ``CONFIG.SHIFT``) latched at the start
of the solve, and ``>>`` an arithmetic shift that floors:

.. code-block:: text

   trace = R00.I + R11.I + ... + R77.I          (35-bit signed)
   mean  = trace >> 3
   S.I   = R.I - (R.I >> s)                     every entry
   S.Q   = R.Q - (R.Q >> s)
   Sii.I = Sii.I + (mean >> s)                  diagonal only

This is R - 2^-s R + 2^-s (tr R / 8) I, computed with floor shifts.

Block exponent and rounding
---------------------------

The exponent ``x`` is the smallest value from 0 upwards for which
``max_i(Sii.I) >> x`` is below 2^14. Every entry is then rounded half up and
saturated to 16 bits:

.. code-block:: text

   rnd(v, n)  = (v + 2^(n-1)) >> n       for n > 0, and v for n = 0
   sat16(v)   = min(max(v, -32768), 32767)
   A.I        = sat16(rnd(S.I, x))        and the same for Q

``A`` is read as Q1.15, so its largest diagonal element lies in [0.25, 0.5]
for x above 0 (rounding can reach 0.5 exactly). The diagonal dominates every
other component of a positive semidefinite matrix, which is why the exponent
is taken from the diagonal alone. The exponent goes out with the group's
weights. Sums of 12-bit samples keep it at 16 or less.

LDL^H factorization
-------------------

The solve works in place on the 36 entries ``A`` (upper triangle, now called
``E``) and the 8 reciprocals ``r``. It factors ``A = U^H D U`` with ``U`` unit
upper triangular and ``D`` real diagonal, then forms ``A^-1 = V D^-1 V^H``
with ``V = U^-1``. Every step below is a complex multiply-accumulate with
exact products and sums and one rounding at the write. The formats are:

=============== ========== =================================================
quantity        format     range
=============== ========== =================================================
``A``, ``D``    Q1.15      [-1, 1)
``r``           Q7.8       [0, 128), unsigned in 15 bits
``U``, ``V``    Q4.12      [-8, 8)
``T`` (factor)  Q4.12      the scaled row element, a lane temporary
``T`` (output)  Q8.8       the scaled element of the output sum
output ``B``    Q8.8       [-128, 128)
=============== ========== =================================================

Products are ``a*b`` or ``a*conj(b)`` in full precision. A reciprocal is a
real operand, and ``ONE`` is the constant 4096 (1.0 in Q4.12). Rounding
``rnd`` and ``sat16`` act on I and Q separately.

Reciprocal
~~~~~~~~~~

For a pivot ``d`` (the I part of a diagonal entry, Q1.15):

.. code-block:: text

   recip(d) = 32767                      if d <= 256
            = floor(2^23 / d)            otherwise

so ``r`` is 1/d in Q7.8, saturated at 128.

Step k, for k = 0 to 7
~~~~~~~~~~~~~~~~~~~~~~

Every read in step k sees the values from the end of step k-1.

.. code-block:: text

   r[k] = recip(E[k][k].I)
   for each i in k+1..7:
       T[i]    = sat16(rnd(E[k][i] * r[k], 11))                  Q4.12
       E[i][i] = sat16(rnd(E[i][i]*ONE - T[i]*conj(E[k][i]), 12)), Q part 0
       for each j in k+1..i-1:
           E[j][i] = sat16(rnd(E[j][i]*ONE - T[i]*conj(E[k][j]), 12))
       E[k][i] = T[i]

After step 7, ``E[k][k]`` holds ``D``, ``E[k][i]`` (k < i) holds ``U``, and
``r`` holds the reciprocals of ``D``.

Inverse of U
~~~~~~~~~~~~

For j = 7 down to 1 and i = j-1 down to 0, ``V[i][j]`` replaces ``U[i][j]``:

.. code-block:: text

   V[i][j] = sat16(rnd(-(U[i][j]*ONE + sum_{k=i+1}^{j-1} U[i][k]*V[k][j]), 12))

The sum is negated before it is rounded. ``U[i][k]`` is the value from the end
of the factorization, and ``V[k][j]`` the value just computed.

Output
~~~~~~

For i = 0 to 7 and a = 0 to i, ``B[a][i]`` replaces ``V[a][i]``, with
``V[i][i]`` taken as ``ONE``:

.. code-block:: text

   P = V[a][i] * r[i]
   for each k in i+1..7:
       T = sat16(rnd(V[a][k] * r[k], 12))                          Q8.8
       P = P + T * conj(V[i][k])
   B[a][i] = sat16(rnd(P, 12)),  Q part 0 when a = i

``V`` here is the value from the end of the previous phase, so the order of
the 36 outputs is free.

``B`` is the upper triangle of ``A^-1`` in Q8.8.

Note that a pivot below 1/128 of full scale saturates its reciprocal, and the
output then saturates too. With an interferer about 20 dB above the noise this
starts at s = 5, so the reset value of 3 is the one to use unless the
combiner expects clipped weights. The combiner recovers the
inverse of the shrunk covariance as ``S^-1 = B * 2^-(x + 23)``.

The reference model (``model/kiska_model.py``) carries out exactly these
steps, and the testbench compares every output bit with it.

Egress format
-------------

A group leaves as nine beats of 128 bits. Beat b holds entries 4b to 4b+3,
entry 4b+m at bits 32m+31 to 32m, with I in the low 16 bits and Q in the
high 16 bits. The sideband carries the group number and the exponent ``x``.

Schedule
========

Two kinds of jobs share the lanes. An outer-product job takes one buffered
group of one symbol. A solve takes one merged group through shrink, load,
factorization, inverse and drain. With L lanes an outer-product job runs
36/L rounds, one cycle per vector a round, so 18 cycles per vector at L = 2
and 12 at L = 3. A symbol's 1,638 vectors take 29,484 cycles at L = 2, or
26.2 us against the 40,162 cycles (35.7 us) of a symbol.

Jobs switch only at their boundaries, by these rules:

1. Outer-product jobs go first. A solve starts only when no outer-product job
   is running or ready, the configuration has been applied (see `Resets`_),
   and one of these holds:

   * the slot's symbol-1 stream has ended, which means the last finished job
     was group 45's symbol-1 job, or no group is partly received and
     ``res_tvalid`` has been low for 64 cycles;
   * a group has been partly received and ``res_tvalid`` has been low for
     2,048 cycles. That group is then dropped as malformed, so a source that
     stops inside group 45 loses only group 45;
   * a waiting job is held by a merged group (rule 4).

   Once started, a solve runs to completion.
2. A group becomes merged only when its last merge write has landed in the
   covariance SRAMs. The store reports busy until its merge pipeline is
   empty, and no solve loads while it is busy, because the SRAMs have one
   port.
3. Solves take the lowest-numbered merged group.
4. A symbol-0 job for a group that is still merged waits until that group's
   solve has loaded, so a new slot never overwrites sums that are still to be
   solved. A waiting job does not count as ready.
5. A solve does not overlap the next one, because both use the register file.
   The drain of group g ends before the next group is loaded.

With a source that never stalls, the outer products of a slot run back to
back at exactly 36/L cycles per vector and the 46 solves follow. With the
estimator's mean rate of one vector per about 24.5 cycles, the lanes keep
ahead of the source by 6.5 cycles a vector at L = 2, so no solve slips into a
gap. The 64-cycle quiet rule is far longer than a gap at that rate.

Hold-off bound
--------------

The ingress has two group buffers. A group can be received while the other is
in its job, so at a steady rate slower than 36/L cycles per vector the source
is held off only at a group change, for at most the time that the running job
still needs after the new group's last vector. Group 45 is the exception,
because its 18 vectors arrive in half the time of a full group's job.

For a source pacing one vector every 24 cycles or more at L = 2, and after
the configuration has been applied, ``res_tready`` is low for at most 36
cycles in a row, except before the first vector that follows group 45. That
vector waits until group 44's job has released its buffer, which is at most
648 + 16 - 18 x 24 = 232 cycles, and the bound there is 240 cycles. At
L = 3 the same bounds hold. The estimator sends the next symbol's group 0
much later than that, so the exception costs nothing in a real slot. The
paced testbench run measures both.

Group states
------------

Each group is empty, symbol 0 stored, or merged.

============================ ================================================
event                        effect
============================ ================================================
symbol-0 job taken           symbol 0 stored (a repeated symbol 0 overwrites)
symbol-1 job taken           merged, which is the group's pending solve
solve loads the group        empty
malformed symbol 0           empty, if it was symbol 0 stored (a merged group
                             keeps its pending solve)
symbol-0 lifetime ends       every symbol-0-stored group becomes empty
symbol-0 job, marked buffer  empty, if its group waited in its buffer through
                             the lifetime's end
core reset                   empty
============================ ================================================

A symbol-1 group is accepted only in state symbol 0 stored. In any other
state it is dropped and counted. The state changes when the scheduler takes a
job, which is the order in which the groups arrived. Jobs run one at a time
and no solve starts while one runs, so a solve never sees a group whose merge
is still under way (rule 2). A malformed symbol 0 that is found while a
complete group waits to be taken acts after that group has been taken or
dropped, which keeps the arrival order.

The symbol-0 lifetime is counted from the last accepted symbol-0 vector, in
units of 4,096 cycles set by ``CONFIG.LIFETIME`` (reset value 128, so
524,288 cycles or 466 us). The same slot's symbol 1 always arrives sooner and
the next slot's later, so stale symbol-0 sums cannot merge with a symbol 1 of
another slot. When the count ends, both group buffers are marked, and a
buffer's mark is cleared when a symbol-0 vector is written into it. A
symbol-0 group that was complete in its buffer when the count ended, waiting
for the lanes or under Schedule rule 4, is therefore not stored when its job
is taken, whatever arrives in between, and its symbol 1 is dropped. A value of
0 turns the lifetime off.

Malformed groups
----------------

A group begins with the first vector after a reset or after the end of the
previous group, and takes its tags from that vector. It ends at the vector
with ``res_tlast``, or just before a vector whose tags differ. It is malformed
when:

* its tags change before ``res_tlast`` (the vector with new tags starts the
  next group);
* its count at ``res_tlast`` is not 36 (18 for group 45);
* its group tag is above 45;
* it stays partly received for 2,048 quiet cycles;
* it is a symbol-1 group whose group is not in state symbol 0 stored.

A malformed group is dropped whole, counted in ``DROPPED``, and never reaches
egress. Vectors past 64 in one group are accepted and not stored.

Solve timing
------------

The solve has a fixed sequence: shrink and load (two passes over the group's
45 covariance words), the factorization with its eight reciprocals, the
inverse of U, the output and the nine drain beats. With ``inv_tready`` high it
takes at most 1,000 cycles from the start of the load to the last egress beat.
The workload run reports the largest spacing between the last beats of
consecutive groups as ``group_cycles_max``. Group 0 is counted from the end of
group 45's symbol-1 job.

An outer-product job whose group's last vector is accepted while the lanes are
idle ends exactly N x 36/L + 16 cycles after the cycle of that last handshake,
with N the group's vector count (18 for group 45). The job ends when its last
merge write has landed, so a solve may load from the next cycle on. This is
how the bench finds the end of group 45's job at the ports.

Architecture
============

Units
-----

=========================== ===================================================
module                      job
=========================== ===================================================
``kiska_irc``               top level, parameter ``LANES`` (2 or 3)
``kiska_ingress``           AXI4-Stream slave, tag and count checks, ping-pong
                            buffers in two ``kiska_sram_64x256``
``kiska_outer_product``     entry rounds, vector reads, lane control, merge
                            requests
``kiska_lane``              complex 16x16 multiply, 40-bit accumulate, round
                            half up and saturate at the write
``kiska_covariance_store``  four ``kiska_sram_256x128``, address map, merge
                            adders, solve load reads
``kiska_shrink``            trace, floor shifts, block exponent, rounding
``kiska_round_increment``   the shrink's round-half-up increment
``kiska_register_file``     36 complex entries and 8 reciprocals, 2L+2 read
                            and L+2 write ports
``kiska_reciprocal``        15-bit reciprocal of a pivot, fixed latency
``kiska_solver``            lane operations of the factorization, inverse and
                            output, and the drain
``kiska_egress``            AXI4-Stream master, 9 beats a group
``kiska_scheduler``         job rules and group states
``kiska_ahb_regs``          AHB-Lite slave and registers (``hclk``)
``kiska_sync``              two-flop synchronizer
``kiska_handshake``         toggle handshake carrying a held word
``kiska_reset_sync``        a reset into the other clock domain
``kiska_clock_gate``        wrapper of ``ICGx1_ASAP7_75t_R``
=========================== ===================================================

Outer product
-------------

The outer product runs entry-major. For one round each of the L lanes owns one
entry (lane l takes entry L*r + l in round r), and every cycle one vector of
the buffered group is read from the ingress SRAM and broadcast to all lanes. A
lane takes sign-extended 12-bit samples and keeps the exact sum. At the end of
a round each lane hands its 32-bit I and Q sums to the covariance store.

Covariance store
----------------

Entry e of group g lives in SRAM e mod 4, word 5g + (e div 8), in the low
half (bits 63:0) when (e div 4) is even and the high half otherwise. Within
a half, I is in bits 31:0 and Q in bits 63:32. Groups 0 to 45 use words 0 to
229. Both halves of a word are written together, so the store holds the first
entry of a pair until its partner arrives four entries later. A symbol-0 job
writes the sums, and a symbol-1 job reads the word, adds, and writes it back
through a pipelined adder. The SRAMs' read data goes into a register before
any logic.

Register file
-------------

The register file holds the 36 entries as 16-bit I and Q (1,152 bits) and the
8 reciprocals, all in flip-flops beside the lanes. Read ports 0 to 2L-1 are
the lanes' two operands, port 2L feeds the reciprocal unit and port 2L+1 the
drain. Each is an address register, a 36-way decode and a 36-entry read mux
into the consumer's operand register, in one cycle. The reciprocals reach each
lane through a separate 8-entry mux. Write ports 0 to L-1 come from the lanes,
port L from the reciprocal unit (into the reciprocal bank only), and port L+1
is the load port from the shrink unit. Each entry has its own clock gate,
whose enable is the OR of the port hits, so the data mux has no hold input.
Every write port's enable and address come straight from flip-flops in the
lanes, the reciprocal unit and the shrink unit. The gate's enable is then one
address compare and an OR, which settles before the early clock edge at the
gate. A value written at an edge is read by every port in the next cycle,
with no bypass. Two writes to one entry in one cycle are a solver fault, and an
assertion catches them.

Lanes
-----

A lane has an operand register and five stages: partial products and
compression, carry-propagate add, accumulate, round and saturate, and the
write register that drives the register file and the temporary. A dependent
operation can therefore issue six cycles after its source. The outer-product
sums skip the write register and leave from the accumulator, four cycles after
the last sample of a round. The lane's temporary ``T`` (one per lane) holds a
scaled element between two operations, so the three-factor products of the
factorization and the output never need a register-file entry.

Clocks, resets and modes
========================

Clocks
------

=========== ================= ==================== =====================
clock       kind              func                 shift
=========== ================= ==================== =====================
``clk``     core              0.889 ns             5.0 ns
``hclk``    AHB, asynchronous 2.0 ns               5.0 ns, with ``clk``
=========== ================= ==================== =====================

Setup uncertainty is 27 ps on ``clk`` and 60 ps on ``hclk``, hold uncertainty
8 ps on both. The timing budget is derived in `Timing budget`_.

Resets
------

``rst_n`` resets the core and ``hresetn`` the AHB side. Both are active low
and synchronous, and the SoC's reset controller deasserts each on an edge of
its own clock, so each is timed as an input of that clock.

* ``hresetn`` resets the AHB slave directly, so the first transfer after it
  ends is taken. Its copy into the core domain (through ``kiska_reset_sync``)
  clears the core's end of both handshakes and marks the configuration as not
  applied. Queued solves wait, ``res_tready`` goes low, and a running solve
  finishes with the shift it latched. Group states and stored sums are kept.
* ``rst_n`` enters a register pipeline of four stages that fans out to the
  core. ``res_tready`` and ``inv_tvalid`` are cleared from the first edge that
  samples ``rst_n`` low, ahead of the pipeline, and stay low until it has
  released. All group states become empty and every job is abandoned. Its
  copy into the
  ``hclk`` domain clears the AHB end of both handshakes and sets
  ``STATUS.CORE_RESET``. The AHB registers keep their values and keep
  answering.
* After either reset ends, the whole configuration is sent to the core again,
  and ``res_tready`` stays low and no solve starts until the core has applied
  it. The core never runs on values that the registers do not show.

The held source word of each handshake has no reset and changes only when a
transfer is launched, so a reset of either side never changes it while the
other side captures it.

Each reset must be held for at least 16 ``hclk`` cycles (32 ns, 36 ``clk``
cycles). That covers the two-flop synchronizers on both sides (3 cycles of the
slower clock each), the four-stage core reset pipeline, and one handshake round
trip of 4 ``hclk`` and 4 ``clk`` cycles, with margin.

Modes
-----

In ``func`` both clocks run at their own rates. In ``shift`` both come from
the tester at 200 MHz on one edge, ``scan_en`` is high, and both resets are
held high. Every flip-flop has a synchronous reset or none. Scan is full, in
16 chains that differ in length by at most one flip-flop, stitched by
placement, with a lockup latch where a chain passes from one clock domain to
the other. ``scan_en`` also drives the test enable of every clock gate.

Timing budget
=============

The period of 889 ps less 27 ps of uncertainty and 5% of derate leaves about
815 ps for clock-to-output, logic, wire and setup. A register-file read is
planned at 470 ps and a multiplier stage at 690 ps. An SRAM read is about
240 ps (218 ps typical, derated by 10%) plus the wire to its capture register.
The SRAMs need 50 ps of hold (55 ps derated), longer than a flip-flop's
clock-to-output at FF, so every SRAM input gets hold buffers.

The residual and egress ports have 355 ps of outside delay each, which leaves
about 460 ps from a pin to its first register. The AHB ports have 1.0 ns of
outside delay in a 2.0 ns period.

Synthesis maps to RVT and LVT. Only timing repair may use SLVT, on the
register-file read muxes and multiplier trees first. SLVT is held to 25% of
all cells.

Physical plan
=============

Outline
-------

The outline is a 4:1 strip in the uplink column, with the channel estimator
along the north long edge and the combiner along the south. Its area is the
cell and macro area at 50% utilization. The covariance SRAMs stand upright
(R0 and MY only), because a quarter turn would put their fins and gates at
right angles to those of the standard cells, which the process cannot print.
A covariance SRAM is 84 um tall, so the core is at least 84 um plus the
halos, which fixes the height at about 88 um. The width follows from the area.
The measured figures and the frozen outline are in `Frozen outline`_.

Regions, west to east
---------------------

================ ============================================================
region           contents
================ ============================================================
control          AHB registers, crossings, reset logic, clock entry, scan
                 ports
ingress          the two ingress SRAMs at the north edge (MY and R0) with
                 their pins facing a shared channel that holds the input and
                 read-data registers, and ingress control below them
register file    the register file at the centre, the lanes on both sides,
                 the egress logic along the south edge
covariance       the four covariance SRAMs upright in two facing pairs (MY
                 then R0), each pair's pins facing its own channel with the
                 store's merge pipeline; the reciprocal unit, solver and
                 shrink logic between the pairs
================ ============================================================

Each region's width comes from its measured cell area, with the register-file
region at about 45% density and the rest at 60% or less. Every SRAM has a
2 um halo. The residual pins spread along the north edge over the ingress and
register-file regions, and reach the channel's input registers over the SRAMs
on M5 to M7, since the SRAMs block only M1 to M4. The egress pins sit on the
south edge under the egress logic. AHB, clocks, resets and scan sit on the
west edge.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps of
0.16 um over the M5 straps, and M8 and M9 straps at 21.6 um that carry power
alone. Every M5 and M7 strap meets each M6 strap it crosses with vias, and M7
meets M8. No via stack runs from M5 to M8: the M6 and M7 pads of such stacks
took the M8 strap's height and broke the kit's M6 width and V7 enclosure
rules (run ``runC``). Every SRAM keeps
its M4 supply bars horizontal, so M5 straps cross them. The block is fed at
its M9 straps. The IR analysis uses 2.5 mW per active ingress SRAM and 4 mW
per active covariance SRAM, and the static drop must stay within 3% per
rail.

Signals route on M1 to M7.

Frozen outline
--------------

The outline was fixed at RTL freeze from the measured areas of the frozen
RTL. At L = 2 the synthesized cells take 9,406 um2 and the six SRAMs
8,730 um2, so 50% utilization asks for 36,272 um2. The core is 95.31 um tall
(353 rows of 0.27 um, enough for the 84 um SRAMs and their halos) and
380.59 um wide, which is 36,274 um2 at an aspect of 3.99. With a 2.16 um
margin the die is 384.91 x 99.63 um, or 38,349 um2 (run ``runC``, placement).
The floorplan stage takes this core as given and fails if the regions or the
SRAMs would no longer fit in it.

============== ========== ============================================
region         width (um) cells at that run, and placed density
============== ========== ============================================
control        7.7        326 um2, 17%
ingress        87.4       456 um2 and the two ingress SRAMs, 35%
register file  115.2      4,941 um2, 43%
covariance     170.3      3,684 um2 and the four covariance SRAMs, 40%
============== ========== ============================================

RTL freeze
----------

The RTL is frozen from commit ``7b839c3``, which registers the SOLVED count at the
egress port, splits the lane's conjugate signs and shifts the shrink in a
stage of its own. From then on an RTL change needs a reason from a timing
report, a review finding or a failing test, written in its commit message.

Changes since the freeze are listed below. The first three change no port's
behaviour. The last four mend behaviour at the ports that did not meet the
interface or this specification. The testbench run ``port_rules`` fails on
each of the four without its change, and the reset runs fail without the
change to ``res_tready`` and ``inv_tvalid``.

=========== ===================================== ===================================
commit      change                                reason
=========== ===================================== ===================================
``ab60b06`` the store clears the read word of a   the symbol select's fan-out to 512
            symbol-0 merge instead of selecting   adder inputs, worst placed and
            zero at the adder                     routed path of run ``runC``
``d8ca83a`` the shrink's rounding increment in    a 16-gate carry chain, -101 ps
            ``kiska_round_increment``             placed (run ``runD``)
``d8ca83a`` the store clears entry bit 0 of its   the one register that the netlist
            request (rounds start on even         check could not prove, and random
            entries with two lanes)               runs that differed at an SRAM
                                                  address (sign-off run ``whole_c2``)
``829164a`` the symbol-0 lifetime stays over      a symbol-0 group taken after the
            until the next accepted symbol-0      lifetime had ended was stored, and
            vector                                merged with a symbol 1 arriving
                                                  much later
``829164a`` ``res_tready`` and ``inv_tvalid``     both stayed high for four edges
            are cleared from the first edge that  after ``rst_n`` fell, so a vector
            samples ``rst_n`` low                 or beat could move in reset
``829164a`` the configuration send is requested   ``STATUS`` read 0 for one read at
            through a core reset                  the end of a core reset, before
                                                  the configuration was acknowledged
``ac59f07`` the lifetime's end marks both group   a symbol-0 group complete when the
            buffers, and a symbol-0 job taken     count ended and taken after
            from a marked buffer leaves its       another group's symbol-0 vector
            group empty                           was stored, and merged with a
                                                  symbol 1 about 14,500 cycles later
=========== ===================================== ===================================

Release
-------

Release 1.0 is commit ``655f083``, with the RTL of the freeze and the changes
above. Its layout was built by run ``runG`` and judged by sign-off run
``whole_g`` and the release run ``release_1_0``, which applies the release
bars. Both ended with ``SIGNOFF PASS``, with nothing open. The runs' record
*Closing run: port buffers, ECO rounds, release* gives the figures.

Release 1.1 is commit ``962b0e3``, with the same RTL, outline, macros and
placement. It changes the clock schedule after the tree: the scan chains are
re-ordered by clock leaf, each SRAM is clocked early through a tap on the
register tree, late leaves and early clock gates are balanced, and the ECO
routes only the touched nets before its repair passes. Its layout was built
by run ``rel11`` from a clean checkout with an empty build folder, and judged
by sign-off run ``whole_rel11`` and the release run ``release_1_1``. Both
ended with ``SIGNOFF PASS``. Release 1.1 changes the clock interface: the
``clk`` insertion delay that the top matches is 373.3 ps at SS and 237.2 ps
at FF, against 366.8 and 230.0 ps in release 1.0 (*Kiska-IRC integration
notes*, section Clocks). The runs' record *Release 1.1: build and sign-off*
gives the figures, and the targets that it misses.

Release 1.2 is commit ``05a601c``. It holds the port changes of
``829164a`` and ``ac59f07``, the constraints that derate the SRAM checks and
time ``scan_en`` switching, and a flop stage after the ECO that moves scan
flip-flops with setup to spare from LVT to RVT. Its layout was built by run
``rel15`` from a clean checkout with an empty build folder, moved between
commits that leave every stage's inputs unchanged and resumed after the
ECO, and judged by sign-off run ``whole_rel15`` and the release run
``release_rel15``. Both ended with ``SIGNOFF PASS``. Release 1.2 changes the
clock interface again: the ``clk`` insertion delay that the top matches is
384.8 ps at SS and 248.4 ps at FF (*Kiska-IRC integration notes*, section
Clocks). The runs' record *Build rel15: the lifetime's buffer marks, and a
wire split on a pin* gives the figures.

Four earlier builds toward release 1.2 did not sign off, nor did the first
pass of run ``rel15``. Commit ``b3eed33``
(run ``rel12``) missed hold at SS on one path by 0.2 ps, and commit
``d607006`` (run ``rel12c``) missed the slew limit at SS on 84
register-file mux inputs after the flop swap. Commit ``cc748ce`` (run
``rel13``) stopped in the ECO on a clock net name, and commit ``ef635a5``
(run ``rel14``) on the ECO's own judge after its first round. Run ``rel15``
first stopped in the flop stage, which missed setup by 0.1 ps. The runs' records *Build of release 1.2: sign-off fails on one hold
path, and its fix*, *Second build of release 1.2: sign-off fails on slew
after the flop swap*, *Build of the port mends: an ECO stop and the scan
mode's scan_out* and *Build rel14: 14 threads, and an ECO judge that
stopped too soon* give the figures.
