==================
Kiska-IRC units
==================

This page fixes the ports between the units of ``kiska_irc``, so that each
unit can be built and tested on its own. Signal names are as in the RTL.
Every unit in the ``clk`` domain takes ``clk`` and ``rst``, the core reset
(active high, synchronous, from the four-stage reset pipeline in the top).
``L`` is the top's parameter ``LANES``.

Hierarchy
=========

.. code-block:: text

   kiska_irc
     u_ahb_regs      kiska_ahb_regs (kiska_handshake x2, kiska_reset_sync, kiska_sync)
     u_ingress       kiska_ingress (kiska_sram_64x256 x2: u_ingress_sram0, u_ingress_sram1)
     u_scheduler     kiska_scheduler
     u_outer_product kiska_outer_product
     u_store         kiska_covariance_store (kiska_sram_256x128 x4: u_covariance_sram0..3)
     u_solver        kiska_solver (kiska_lane xL, kiska_register_file, kiska_reciprocal,
                                   kiska_shrink (kiska_round_increment x2),
                                   kiska_clock_gate per register-file entry)
     u_egress        kiska_egress

The macro instance inside each SRAM wrapper is ``u_macro``.

Wrappers
========

``kiska_sram_64x256`` (``fakeram7_64x256``) and ``kiska_sram_256x128``
(``fakeram_256x128``): ``clk``, ``ce``, ``we``, ``addr``, ``wdata``,
``rdata``. Read data appears after the rising edge of a cycle with ``ce`` high
and ``we`` low, and is valid only until the next edge, so it is captured in a
register in the next cycle. A write stores ``wdata`` whole. The simulation
views of the macros are in ``sim/``.

``kiska_clock_gate``: ``clk``, ``enable``, ``test_enable``, ``gclk``, around
``ICGx1_ASAP7_75t_R`` (``CLK``, ``ENA``, ``SE``, ``GCLK``).

``kiska_round_increment``: ``halved`` (34 bits) in, ``rounded`` (33 bits) out,
the shrink's round-half-up step ``halved[33:1] + halved[0]``. It stands in a
module of its own because synthesis maps each module for that module's longest
path. Inside the shrink, the increment's carry came out as a chain of 16 OR
gates, 101 ps short after placement (run ``runD``).

``kiska_sync #(WIDTH)``: ``clk``, ``d``, ``q``. Two flip-flops, no reset.

``kiska_reset_sync``: ``clk``, ``reset_in`` (active high, from the other
domain), ``reset_out`` (active high). Asserts within three cycles of
``reset_in`` and releases three cycles after it falls. No reset of its own.

``kiska_handshake #(WIDTH)``: source side ``src_clk``, ``src_reset``,
``src_send`` (pulse), ``src_data``, ``src_busy``; destination side
``dst_clk``, ``dst_reset``, ``dst_valid`` (pulse), ``dst_data``. A toggle
request and a toggle acknowledge, each through ``kiska_sync``. The held word
has no reset and loads only at a send. ``src_busy`` is high from a send until
its acknowledge returns. A reset on either side returns that side's toggle to
the idle state, and the other side sees the toggles agree again within a
round trip.

AHB registers
=============

``kiska_ahb_regs #(LANES)`` holds the registers and both crossings.

=================== ===== ============================================================
port                dir   use
=================== ===== ============================================================
``hclk``            in    AHB clock
``hresetn``         in    AHB reset
AHB-Lite slave      in    ``hsel`` to ``hresp``, as at the top
``clk``, ``rst``    in    core clock and core reset
``ahb_reset_core``  out   ``hresetn`` seen in the ``clk`` domain, active high
``cfg_applied``     out   ``clk`` domain: the configuration has been applied since the
                          last reset of either side
``cfg_shift``       out   ``clk`` domain, 3 bits, the applied ``SHIFT``
``cfg_lifetime``    out   ``clk`` domain, 8 bits, the applied ``LIFETIME``
``status_dropped``  in    ``clk`` domain, 16 bits
``status_solved``   in    ``clk`` domain, 16 bits
=================== ===== ============================================================

``cfg_applied`` falls in the cycle after ``rst`` or ``ahb_reset_core`` rises
and rises when a configuration word arrives after both are low.

Ingress
=======

``kiska_ingress`` owns the two ingress SRAMs. A buffer holds one group,
vector n at word n, with bits 191:0 the data and bits 198:192 the tags.

=================== ===== ============================================================
port                dir   use
=================== ===== ============================================================
``res_*``           both  the residual stream
``accept``          in    the core may accept vectors (``cfg_applied`` and out of reset)
``group_ready``     out   a complete, well-formed group waits in buffer ``group_buffer``
``group_buffer``    out   1 bit
``group_number``    out   6 bits
``group_symbol``    out   1 bit
``group_take``      in    pulse: the scheduler takes the waiting group for a job
``group_discard``   in    pulse: the scheduler drops the waiting group (state check)
``job_release``     in    pulse: the job on buffer ``release_buffer`` has read its last
                          vector, so the buffer is free
``release_buffer``  in    1 bit
``read_enable``     in    read one vector
``read_buffer``     in    1 bit
``read_address``    in    6 bits
``read_data``       out   192 bits, registered, two cycles after ``read_enable``
``partial``         out   a group is partly received
``quiet_64``        out   ``res_tvalid`` has been low for 64 cycles or more
``symbol0_seen``    out   pulse: a symbol-0 vector was accepted
``symbol0_buffer``  out   the group buffer that vector was written to
``drop_valid``      out   pulse: a malformed group was dropped by the ingress
``drop_number``     out   its group tag (6 bits, may be above 45)
``drop_symbol``     out   its symbol tag
=================== ===== ============================================================

The ingress drops on its own every case that the stream shows (tags, count,
``res_tlast``, group above 45, the 2,048-cycle timeout). The scheduler drops
symbol-1 groups that fail the state check and counts every drop.

The last vector of a group is written to the SRAM in the cycle after its
handshake, and ``group_ready`` rises in the cycle after that.

Scheduler
=========

``kiska_scheduler`` keeps the 46 group states and applies the job rules.

=================== ===== ============================================================
port                dir   use
=================== ===== ============================================================
ingress ports       both  ``group_*``, ``partial``, ``quiet_64``, ``symbol0_*``,
                          ``drop_*``
``cfg_applied``     in
``cfg_shift``       in
``cfg_lifetime``    in
``job_start``       out   pulse: an outer-product job starts
``job_buffer``      out
``job_number``      out   6 bits
``job_symbol``      out
``job_release``     in    pulse from the outer product: the job has read its last vector,
                          so the next job may start with no gap
``job_done``        in    pulse from the store: the job's last write has landed
``group_sent``      in    pulse, one cycle after the last beat of a group has moved at
                          the ``inv_`` port
``store_busy``      in    the merge pipeline is not empty
``solve_start``     out   pulse
``solve_number``    out   6 bits
``solve_shift``     out   3 bits, ``cfg_shift`` at the start
``solve_loaded``    in    pulse: the group's sums have been read
``solve_busy``      in    the solver is working (until its last beat has moved)
``dropped_count``   out   16 bits, saturating
``solved_count``    out   16 bits, counted at ``group_sent``, wraps
=================== ===== ============================================================

Outer product
=============

``kiska_outer_product #(LANES)`` runs one job: 36/L rounds over the buffered
vectors, and hands the sums of each round to the store.

=================== ===== ============================================================
port                dir   use
=================== ===== ============================================================
``job_*``           both  from the scheduler (``job_done`` comes from the store)
``read_*``          out   to the ingress, ``read_data`` back
``job_release``     out   with ``release_buffer``, to the ingress
``lane_valid``      out   a vector for the lanes this cycle
``lane_first``      out   first vector of a round (the lanes start their sums)
``lane_last``       out   last vector of a round (the lanes hand out their sums)
``lane_a``          out   L x 24 bits, sample x_i for each lane's entry (Q above I)
``lane_b``          out   L x 24 bits, sample x_j
``sum_valid``       in    from the solver: one round's sums
``sum_data``        in    L x 64 bits, per lane {Q[31:0], I[31:0]}
``write_valid``     out   to the store: one round's sums
``write_number``    out   group
``write_symbol``    out   0 writes, 1 merges
``write_entry``     out   entry index of lane 0 (lane l has entry + l)
``write_data``      out   L x 64 bits
``write_last``      out   last round of the job
=================== ===== ============================================================

Solver
======

``kiska_solver #(LANES)`` holds the lanes, the register file, the reciprocal
unit and the shrink unit. In an outer-product job it passes ``lane_*`` to the
lanes and returns ``sum_valid`` and ``sum_data`` a fixed number of cycles after
``lane_last``. In a solve it reads the group from the store, shrinks it,
loads the register file, factors and inverts, and drains the nine beats.

==================== ===== ============================================================
port                 dir   use
==================== ===== ============================================================
``scan_en``          in    test enable of the clock gates
``lane_*``/``sum_*``       as above
``solve_start``      in    with ``solve_number`` and ``solve_shift``
``solve_loaded``     out   pulse
``solve_busy``       out
``load_valid``       out   read request: group ``load_number``, word ``load_word`` (0 to 4)
``load_number``      out   6 bits
``load_word``        out   3 bits
``load_rdata_valid`` in    the store's answer
``load_rdata``       in    512 bits, entry 8w+n at bits 64n+63:64n, {Q[31:0], I[31:0]},
                           entries above 35 are zero
``beat_valid``       out   to the egress
``beat_ready``       in
``beat_data``        out   128 bits
``beat_user``        out   11 bits, {exponent, group}
``beat_last``        out
==================== ===== ============================================================

Covariance store
================

``kiska_covariance_store`` takes the ``write_*`` port from the outer product
and the ``load_*`` port from the solver, and reports ``store_busy`` and
``job_done``. A load word reads word 5g+w of all four SRAMs in one cycle and
answers two cycles later.

Egress
======

``kiska_egress`` takes ``beat_*`` and drives ``inv_*`` from registers, with a
two-beat buffer so that ``beat_ready`` is a register.
