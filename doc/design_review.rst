=========================
Kiska-IRC design review
=========================

The plan was reviewed twice, each time by reading it against the
requirements and working concrete cases through it, and its clock schedule
once more after release 1.0. Faults found at the ports and in the
constraints after release 1.1 are listed with them. Every finding is given
with its failing case, its severity, the fix (or the reason for none) and the
test or run that covers it. The status column says whether that test has
run on the design and what it showed.

First review
============

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Group states were "valid since reset". After a solved slot, a dropped
       symbol 0 followed by a good symbol 1 added the new sums to the old
       merged ones, and the solve inverted three symbols of two slots.
     - high
     - Each group is empty, symbol 0 stored or merged. Symbol 1 is accepted
       only after a stored symbol 0, and the load, a dropped symbol 0 or a
       reset empties the group.
     - bench run ``errors`` (dropped symbol 0 after a solved slot, repeated
       symbol 1)
   * - L2
     - A write of s while ``rst_n`` was low read back correctly but never
       reached the core, which left reset with the reset value.
     - high
     - The AHB registers are the one master copy. After either reset the
       whole configuration is sent again, and ``res_tready`` and new solves
       wait until it is applied.
     - bench run ``resets`` (a write during and just after each reset,
       followed by a group whose weights depend on s)
   * - L3
     - With ``hresetn`` through a synchronizer, the first transfer after it
       was lost while ``hreadyout`` showed OKAY.
     - high
     - ``hresetn`` resets the slave directly. Only its copy into the core is
       synchronized.
     - bench run ``resets`` (a read and a write in the first cycle after each
       reset)
   * - L4
     - A reset two cycles after a write cleared the held configuration word
       while the core captured it.
     - medium
     - The held word of each handshake has no reset and loads only at a
       send.
     - bench run ``resets`` (each reset asserted in every cycle of a
       configuration transfer)
   * - L5
     - Group 45's last merge write was still in the pipeline when solve 0
       began loading from the same single-port SRAMs.
     - medium
     - The store is busy until its merge pipeline is empty, and a group is
       merged only when its last write has landed.
     - bench run ``workload`` (group 0 solved right after the last merge,
       bit-exact) and the store's assertion of one access per SRAM per cycle

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - At 337 x 84 um the covariance SRAMs filled their region exactly, with
       no halo and pins off the routing tracks.
     - high
     - Regions are sized from the measured cell area, every SRAM has a 2 um
       halo, and each SRAM is placed so that its pins land on the tracks.
       With the SRAMs upright (S3) their pins are horizontal M4 stubs on the
       M4 tracks.
     - floorplan check in CI (halos, orientation, grid offsets), routing of
       the SRAM pins in the first routed run
   * - B2
     - The flat SRAMs' M4 supply bars ran parallel to the M5 straps, so a
       4 mW macro could stay unconnected.
     - high
     - The SRAMs stand upright (S3), so their bars are horizontal and the M5
       straps cross them. The flow stops on any unconnected supply pin.
     - supply check of the power-grid stage, sign-off checks ``grid`` and
       ``macros``
   * - B3
     - The lane and register-file region held 28,500 cells at 65% density
       while the covariance region sat at 9%.
     - medium
     - The lanes sit on both sides of the register file, the solver and
       reciprocal unit move to the covariance channel, and each region is
       sized at its density target.
     - floorplan check in CI (region densities), congestion map at global
       route
   * - B4
     - The rule for choosing L was stated at L = 2 only.
     - medium
     - Both values are counted at the first synthesis and placement, and L is
       the one nearest 50,000 placed cells. The floorplan is derived again at
       that L.
     - runs table (both counts and the choice)
   * - B5
     - 202 residual pins on M5 above a 9.5 um channel needed more tracks than
       the channel had.
     - medium
     - The residual pins spread over about 150 um of the north edge and reach
       the input registers over the SRAMs on M5 to M7.
     - floorplan check in CI (pin sides and spans), global route overflow

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - At one vector per 24.5 cycles, solves started in the gaps and held the
       source off every second group, so symbol 1 overran its 35.7 us.
     - high
     - Solves wait for the end of the symbol-1 stream, or for a job that a
       merged group holds.
     - bench run ``paced`` (hold-off bound, no solve before the stream ends)
   * - O2
     - The choice of L, found independently.
     - medium
     - As B4.
     - As B4.
   * - O3
     - The lane and register-file region was too full, found independently.
     - medium
     - As B3.
     - As B3.
   * - O4
     - ``group_cycles_max`` never measured group 0.
     - low
     - Group 0 is counted from the end of group 45's symbol-1 job.
     - bench run ``workload`` (see S5 for how the end is found)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The source stops inside group 45 of symbol 1 without ``res_tlast``.
       A group stays partly received, so the symbol-1 stream never ends and
       45 finished groups wait for the next slot.
     - high
     - After 2,048 quiet cycles the partly received group is dropped and
       solves may start, so only group 45 is lost.
     - bench run ``errors`` (a stream that stops inside group 45)
   * - S2
     - The estimator is reset alone between the symbols of a slot and resumes
       at symbol 1 of the next slot. Every group is still in symbol 0 stored
       and merges with the old slot's sums.
     - high
     - Symbol-0-stored groups return to empty when the symbol-0 lifetime ends
       (``CONFIG.LIFETIME``, 466 us after the last symbol-0 vector by
       default).
     - bench run ``errors`` (a short lifetime that expires before symbol 1)
   * - S3
     - The flat covariance SRAMs were turned a quarter, which puts their fins
       and gates at right angles to the rest of the die. That cannot be made,
       and the abstract views would not show it.
     - high
     - Only R0 and MY are allowed. The covariance SRAMs stand upright, and the
       strip is about 88 um tall to hold them.
     - floorplan check in CI (orientation), the placement stage's macro check
   * - S4
     - ``hresetn`` alone while solves are queued: the core kept running on the
       old shift while the registers showed the reset value.
     - medium
     - A reset of the AHB side also blocks new solve starts until the reset
       values have been applied. A running solve finishes with its latched
       shift.
     - bench run ``resets`` (``hresetn`` with solves queued, one switch of
       shift in group order)
   * - S5
     - With group 45 of symbol 1 held back until the lanes were idle, group 0
       was solved before group 45 arrived, so its time came out negative and
       was never bounded.
     - low
     - The bench sends 17 vectors of group 45 and holds only the last one, so
       the partly received group keeps solves from starting. The job's end
       follows from the last handshake by a fixed rule (specification, Solve
       timing).
     - bench run ``workload``

Clock schedule review
=====================

This review read the plan for release 1.1 against the hold buffers and
clock figures of release 1.0 (run ``runG``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The SRAMs' early clock was one figure, but a tap in the tree leads by
       a share of the tree's delay, so 80 ps at SS is about 50 ps at FF,
       where hold is repaired. The worst FF hold path of release 1.0, into
       write data bit 92 of ingress SRAM 1, would still be buffered.
     - high
     - The lead is stated at SS, TT and FF, and the tap is chosen from the
       FF hold sum (SRAM hold, uncertainty and the repair margin, less the
       launch's minimum delay and the common path lost). Setup into the
       SRAMs is checked against the latest launching register.
     - the four sums of each SRAM in the tree stage's summary, and the
       hold buffers at SRAM inputs counted after the tree
   * - R2
     - Most hold buffers were not at SRAM pins. Of the 8,317 that the tree
       stage added, about three quarters ended at scan inputs of chain
       links stitched before the tree, whose links mostly cross leaves.
     - high
     - Chains are re-ordered by leaf after the tree, links between leaves
       running from the later leaf to the earlier one. The spread target is
       stated at FF as well.
     - the count by chain end at the tree, global-route and ECO stages; the
       scan check and the shift test on the new order
   * - R3
     - A rebuilt tree moves the mean arrival that the top is balanced to
       (366.8 ps at SS, 230.0 ps at FF). The block's own sign-off measures
       against its new mean and can't see the top's loss.
     - high
     - The mean stays within 5 ps of release 1.0's, trimmed at the clock
       entry, or the release is handed off as an interface change.
     - the clock report's comparison with release 1.0, and the README
   * - R4
     - No check held the SRAM clock pins to the clock limits. Sign-off's
       clock-slew check counts register pins only, and the ECO's clock-slew
       step could put a buffer on an SRAM clock after its lead was chosen.
     - medium
     - The clock report gives each SRAM clock pin's slew at TT against
       60 ps and its lead at SS, TT and FF. The ECO's clock-slew step
       leaves the SRAM clock nets alone.
     - the clock report in ``make signoff``, seen to fail on a bad input

Port and constraint review
==========================

Faults at the ports of release 1.1 against the interface, and places where
its constraints checked less than the specification and the integration notes
claim, each with the input that showed it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - At ``LIFETIME`` 2, a symbol 0 that waited in its buffer behind a
       stalled drain was taken 3,800 cycles after the lifetime had ended.
       The end had been a pulse, so the group stayed stored, and a symbol 1
       sent 24,576 cycles later merged with it. The same held for a symbol 0
       waiting under Schedule rule 4.
     - high
     - The end of the lifetime marks both group buffers, a buffer's mark is
       cleared when a symbol-0 vector is written into it, and a symbol-0 job
       taken from a marked buffer leaves its group empty.
     - bench run ``port_rules`` (both cases, dropped and counted)
   * - P2
     - ``res_tready`` and ``inv_tvalid`` stayed high for four edges after
       ``rst_n`` fell, because their registers were cleared by the fourth
       stage of the reset pipeline. A vector or beat could move and be lost.
     - medium
     - Both registers are cleared from the first edge that samples ``rst_n``
       low.
     - every bench run's port monitor, from the second edge of a reset; bench
       run ``port_rules`` with a beat waiting
   * - P3
     - ``STATUS`` read 0 for one read at the end of a core reset, before the
       configuration was resent, because the send was requested one
       ``hclk`` cycle after the reset had ended.
     - medium
     - The send is requested through the core reset, so ``CONFIG_PENDING``
       stays high until the resent word is acknowledged.
     - bench run ``port_rules`` (back-to-back reads through eight resets at
       eight ``hclk`` phases)
   * - P4
     - P1's first fix held the end of the lifetime only until the next
       accepted symbol-0 vector of any group. A symbol 0 of group 12 that was
       complete when the count ended, and whose job was taken after group 0's
       symbol 0 had arrived, was still stored. At ``LIFETIME`` 2 its symbol 1,
       about 14,500 cycles later, merged with it.
     - high
     - P1's fix as it stands. The marks are per buffer, so a symbol-0 vector
       clears only the mark of the buffer it is written to.
     - bench run ``port_rules`` (group 0's symbol 0 between the end and the
       stale job)
   * - C1
     - The SRAMs' 10% derate was set on their delays only, so their setup and
       hold checks kept the typical view's 50 ps.
     - medium
     - A ``-cell_check`` derate of 10% on both SRAM cells in both modes
       (55 ps).
     - sign-off ``slack`` in both modes at SS, TT and FF
   * - C2
     - The shift mode held ``scan_en`` at 1, so no sign-off view timed it
       switching 2.0 ns into the tester's cycle, and the flop stage after the
       ECO changed the SE pins' cells unjudged.
     - medium
     - The scan mode times ``scan_en`` switching with the tester's budget.
       The crossing captures lose their hold check from the other clock
       only, and the flop stage measures hold at SE.
     - sign-off ``slack`` in shift mode; the shift-exception check

Status of the covering tests and runs
=====================================

============================ ==========================================================
finding                      result so far
============================ ==========================================================
L1, S1, S2                   bench runs ``errors`` and ``group_rules`` pass (sign-off
                             run ``whole_g``, RTL of commit ``d8ca83a``); ``group_rules``
                             drops a malformed symbol 1 on each of the 46 groups in turn
L2, L3, L4, S4               bench runs ``resets_traffic``, ``resets_alone`` and
                             ``resets_both`` pass; the edge unit bench sweeps each reset
                             over every cycle of a transfer and passes
L5, O4, S5                   bench run ``workload`` passes bit-exact, ``group_cycles_max``
                             414 with group 0 counted (``whole_g``); the store's
                             one-access assertion never fired
O1                           bench run ``paced`` passes: longest hold-off 184 cycles,
                             before the vector that follows group 45 (bound 240)
B1, B3, B5, S3               ``flow/check_floorplan.py`` passes on the placement of run
                             ``runE`` (orientations R0 and MY, grid offsets, halos, pin
                             sides, register-file region at 42%); its global route has
                             no overflow, and its detailed route reaches every SRAM pin
                             with 0 violations; sign-off ``routing`` passes (runs
                             ``whole_e3`` and ``whole_g``)
B2                           the power-grid stage's supply check passes on run ``runE``;
                             sign-off ``macros`` and ``grid`` pass on it, and ``ir`` as
                             given in the README's targets table (run ``whole_g``)
B4, O2                       recorded in the runs (L = 2: 75,753 cells synthesized at
                             ``d8ca83a``, 72,949 placed in run ``runE``; L = 3: 97,725
                             synthesized at ``68be7fb``)
O3                           as B3
control mutant 107           survived in sign-off runs ``whole_e3`` and ``whole_g`` (19
                             of 20 control mutants caught). It ties ``!sram_we[sram]`` high on line
                             145 of the covariance store, so ``read_issued`` is also
                             set in the cycle after a merge write, and ``read_word``
                             then captures that cycle's SRAM read data, which is the
                             old content of the word just written. After a symbol-1
                             merge this is the word that the merge read three cycles
                             earlier and ``read_word`` still holds. After a symbol-0
                             merge the cleared word is replaced by the old sums at that
                             address (X if never written).

                             ``read_word`` feeds only the merge adders, which sample it
                             under ``merge_add``, and ``load_rdata``, which only the
                             shrink reads, under ``load_rdata_valid``. In the cycle
                             before each of those uses it is rewritten the same way in
                             both designs. The ``merge_wait`` cycle clears it or
                             captures the merge's own read, and a load issued in cycle
                             t is captured at the end of t+1 and used in t+2. This
                             holds because a merge write never falls into a merge read
                             cycle (rounds are at least 18 cycles apart) or into a load
                             cycle (no load while the store is busy). The SRAM contents
                             and every port therefore follow the same sequence, and no
                             port sequence of the RTL can observe the mutant.

                             Gaps: the load rule rests on the scheduler and on bench
                             assertions that never fired, not on a proof. In the
                             netlist the 512 read-word flops (``old_word_reg``) are on
                             the scan chains, so a scan unload just after a symbol-0
                             merge would show the mutant, but the RTL ties ``scan_out``
                             low. Within the RTL only an internal assertion
                             (``read_word`` unchanged in the cycle after a merge write)
                             would catch it.
R1                           release run ``release_1_1`` and sign-off run
                             ``whole_rel11`` pass on run ``rel11`` (commit ``962b0e3``).
                             Its tree stage gives each SRAM's lead and four sums on
                             estimates, and 169 hold buffers at SRAM inputs after the
                             tree, against 150 (missed). The clock report on the
                             final extraction gives leads on the launching registers
                             of 65.0 to 92.3 ps at SS, 49.0 to 75.8 ps at TT and 40.5
                             to 66.5 ps at FF. On the same extraction
                             (``flow/probes/sram_sums.tcl``, SRAM views typical only)
                             write setup at SS is 43.6 to 270.9 ps, write hold at FF
                             20.7 to 36.7 ps, read setup at SS 467.5 to 557.7 ps and
                             read hold at FF 88.2 to 148.3 ps
R2                           run ``rel11`` counts 125 hold buffers at scan inputs
                             after the tree (6,256 in release 1.0, rebuilt as run
                             ``r10``); the tree stage's scan check passes on the new
                             order (16 chains of 486 to 487 flops, one lockup latch),
                             and the shift test passes through all 16 re-ordered
                             chains of the routed database in ``make signoff``
R3                           on the final extraction of run ``rel11`` the clock
                             report flags the ``clk`` mean 6.5 ps later at SS and 7.2
                             ps at FF (373.3 and 237.2 ps) than release 1.0's, past
                             the 5 ps, so release 1.1 is handed off as an interface
                             change (README and *Kiska-IRC integration notes*,
                             section Clocks). Run ``rel12`` (commit ``b3eed33``,
                             with the balance on the global routes; not signed
                             off, one hold miss at SS) reads 367.5 and 230.1 ps on
                             its final extraction, within 5 ps of release 1.0's, and
                             run ``rel12c`` (commit ``d607006``; not signed off, slew
                             over the limit at SS on 84 pins) 366.5 and 229.3 ps.
                             Release 1.2 (run ``rel15``) reads 384.8 and 248.4 ps,
                             so it is handed off as an interface change too
R4                           the clock report's SRAM rows fail on a slew over the
                             limit, a missing pin, a missing slew or lead and a
                             missing mean (``tests/clock``, run by ``make model``); the
                             ECO's clock-slew step left the SRAM clock nets alone in
                             run ``rel11`` (25 register clock pins split, none at an
                             SRAM), and the clock report in its ``make signoff``
                             passed with the six SRAM clock pins at 18.9 to 19.8 ps
                             at TT
P1, P2, P3                   bench run ``port_rules``, without its P4 case, passes on
                             the RTL of commit ``829164a`` (sign-off run with ``--only
                             lock,design,bench,coverage,mutants`` at ``7668826``:
                             bench 16 of 16, coverage 8 of 8, mutants 2 of 2). On the
                             RTL before it (``c364532``) each of its checks fails at
                             seeds 1 to 8: group 12 is sent though none is expected
                             and ``DROPPED`` reads 0 (P1), ``res_tready`` and
                             ``inv_tvalid`` are high at edge 2 of ``rst_n`` low (P2),
                             and ``STATUS`` reads 0 before the configuration is
                             acknowledged (P3); bench runs ``resets_traffic``,
                             ``resets_alone`` and ``resets_both`` fail there on P2 as
                             well
P4                           bench run ``port_rules`` passes on the RTL of commit
                             ``ac59f07`` at seeds 1 and 2, with the case of a symbol 0
                             of group 0 between the lifetime's end and group 12's
                             stale job. On the RTL before it (``b1d7b8a``) the run
                             fails at seed 1: group 12 is sent though none is
                             expected, ``DROPPED`` reads 2 against 3 and ``SOLVED``
                             9 against 8. In sign-off run ``whole_rel15`` (release
                             1.2) ``port_rules`` passes in the bench and in
                             gate-level simulation of the synthesized and the final
                             netlist, and the final netlist is proved equal to the
                             RTL (``rtl``: 7,795 of 7,795 registers)
C1                           in a two-cell OpenSTA trial the SRAM input reports 55.00
                             ps of library hold time and -55.00 ps of setup time with
                             the ``-cell_check`` derate, 50.00 without it; the early
                             sign-off on run ``rel13``'s placement passes (``sdc`` 21
                             of 21, ``constrained`` 19 of 19, ``exceptions`` 3 of 3).
                             Sign-off run ``whole_rel15`` (release 1.2, commit
                             ``05a601c``) passes with it: setup +0.06 ps at SS and
                             hold +9.1 ps at FF over every endpoint, the SRAM
                             inputs included
C2                           the shift-exception check reads both capture lists and
                             fails on an SDC with one. On run ``rel13``'s routed
                             extraction (``flow/probes/scan_mode_timing.tcl``, before
                             the ECO) the scan mode reads +67.5 ps of setup from
                             ``scan_en`` at SS and +8.5 ps of hold over every endpoint
                             at FF; run ``rel14``'s ECO judges read its first round in
                             the scan mode at setup +57.9 ps and hold +11.6 ps at SS,
                             setup +415.6 ps and hold +6.5 ps at FF. Sign-off run
                             ``whole_rel15`` passes the scan mode with ``scan_en``
                             switching at setup +152.6 ps at SS and hold +9.1 ps at
                             FF, and the shift-exception check passes on run
                             ``rel15``'s final netlist
============================ ==========================================================
