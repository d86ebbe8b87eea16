=================================================
First synthesis at L = 2 and L = 3 (choice of L)
=================================================

Run ``trial_l2`` and ``trial_l3``: ``make -f flow/Makefile synth LANES=2`` and
``LANES=3`` on commit ``68be7fb`` (the first integrated RTL), Yosys 0.69 with
read_slang, RVT and LVT cells, flattened.

The plan sets ``LANES`` to the value whose placed cell count comes nearest to
50,000. Both counts are already above it after synthesis, before any placement
buffer, so the choice does not depend on the trial placement.

====== ========= ================= ==================== ===================
L      cells     cell area (um2)   with macros (um2)    cycles per vector
====== ========= ================= ==================== ===================
2      78,821    9,196             17,734               18
3      97,725    11,294            19,832               12
====== ========= ================= ==================== ===================

The cell area is the total less the six SRAMs at their Liberty area
(8,538.59 um2). The first version of this table took their LEF area
(8,730.12 um2) off instead and read 9,004 and 11,102 um2. A repeat of both
syntheses (RTL of ``68be7fb``, synthesis script of ``fce1936``) gave the same
totals.

The tool's own lines (``reports/synth_stat.txt``)::

    78821 1.77E+04 kiska_irc
    97725 1.98E+04 kiska_irc

We set ``LANES = 2``. The count is 58% above the plan's estimate of
50,000 cells. The largest units at L = 2 are the register file (19,314
cells), the covariance store (16,937) and each lane (10,866). The store is
mostly its five pipeline stages of 4 x 128 bits and sixteen 32-bit merge adders.
The plan's estimates of 13,000, 2,500 and 5,000 did not count the pipeline
registers that 0.889 ns needs, nor the write muxes that Yosys maps for flops
without an enable.

Both counts stay within the sign-off size bar (1.5 times the 100,000 cells of
the limits). The outline is derived from the L = 2 area in the floorplan stage.
