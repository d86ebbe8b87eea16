=====================
Kiska-IRC interface
=====================

This is what the SoC sees of ``kiska_irc``: its ports, its registers, and the
outcome wherever two requests can meet. The function and the numbers are in
*Kiska-IRC block specification*.

Ports
=====

================ ===== ====== ======= ==============================================
port             dir   width  clock   use
================ ===== ====== ======= ==============================================
``clk``          in    1              core clock, 1.125 GHz
``rst_n``        in    1      clk     core reset, active low, synchronous
``hclk``         in    1              AHB clock, 500 MHz, asynchronous to ``clk``
``hresetn``      in    1      hclk    AHB reset, active low, synchronous
``res_tvalid``   in    1      clk     residual vector valid
``res_tready``   out   1      clk     residual vector accepted
``res_tdata``    in    192    clk     port p at bits 24p+23:24p, Q (23:12) above I
                                      (11:0), two's complement
``res_tuser``    in    7      clk     bit 6 symbol (0 or 1), bits 5:0 group
``res_tlast``    in    1      clk     last vector of the group
``inv_tvalid``   out   1      clk     weight beat valid
``inv_tready``   in    1      clk     weight beat accepted
``inv_tdata``    out   128    clk     four entries, entry m of the beat at
                                      bits 32m+31:32m, Q above I
``inv_tuser``    out   11     clk     bits 5:0 group, bits 10:6 exponent
``inv_tlast``    out   1      clk     ninth beat of the group
``hsel``         in    1      hclk    AHB-Lite slave select
``haddr``        in    12     hclk    byte address
``htrans``       in    2      hclk    transfer type
``hwrite``       in    1      hclk    write
``hsize``        in    3      hclk    transfer size
``hwdata``       in    32     hclk    write data
``hready``       in    1      hclk    previous transfer done
``hreadyout``    out   1      hclk    this slave is ready
``hrdata``       out   32     hclk    read data
``hresp``        out   1      hclk    ERROR when high
``scan_en``      in    1              scan shift enable
``scan_in``      in    16             scan chain inputs
``scan_out``     out   16             scan chain outputs
================ ===== ====== ======= ==============================================

Both streams follow AXI4-Stream. A beat moves in a cycle in which valid and
ready are both high. Once ``inv_tvalid`` is high, it and ``inv_tdata``,
``inv_tuser`` and ``inv_tlast`` hold until the beat moves. ``res_tready``
may fall without a transfer.

The outside delays are 355 ps on the ``res_`` and ``inv_`` ports and 1.0 ns on
the AHB ports, each from the mean clock arrival at the registers.

Residual stream
===============

Vectors come in groups, one group per 6-RB group and symbol. Groups 0 to 44
carry 36 vectors and group 45 carries 18. ``res_tuser`` holds the same value
for every vector of a group, and ``res_tlast`` marks its last vector. A slot
sends symbol 0 for groups 0 to 45, then symbol 1 for groups 0 to 45.

``res_tready`` is low:

* at every ``clk`` edge from the second that samples ``rst_n`` low to the
  fifth that samples it high;
* after either reset, until the core has applied the configuration;
* while both group buffers are taken, each by a running outer-product job or
  by a complete group that waits;
* in single cycles while the next vector would complete a group and the other
  buffer is taken.

A malformed group is accepted vector by vector and then dropped, as
*Kiska-IRC block specification* lists. It is counted in ``DROPPED`` and sends
nothing.

Weight stream
=============

Each solved group sends nine beats. Beat b carries entries 4b to 4b+3 of the
upper triangle of ``B`` in row order: (0,0), (0,1), ..., (0,7), (1,1), ...,
(7,7). ``inv_tuser`` holds the group number and the block exponent on every
beat, and ``inv_tlast`` is high on beat 8. Groups leave in the order they are
solved, which is the order of the group numbers within a slot. A group that was
dropped leaves a gap in the group numbers.

``inv_tvalid`` is low at the same edges of a core reset as ``res_tready``.
``inv_tready`` may be held low for any time. The solve then waits at its drain
and the next solve waits for it. A solve ends when its last beat enters the
two-beat output buffer, so the next solve may start while up to two beats of
the previous group wait at the port.

Registers
=========

The registers sit in the ``hclk`` domain. Every transfer is a 32-bit word at
an address that is a multiple of 4, with no wait states.

======== ============ ====== ==========================================================
address  name         access reset and content
======== ============ ====== ==========================================================
0x000    ``ID``       RO     0x4B49_0000 plus ``LANES`` in bits 3:0
0x004    ``CONFIG``   RW     bits 2:0 ``SHIFT`` (reset 3), bits 15:8 ``LIFETIME`` (reset 128)
0x008    ``STATUS``   RO     bit 0 ``CORE_RESET``, bit 1 ``CONFIG_PENDING``
0x00C    ``DROPPED``  RO     bits 15:0 dropped groups since ``rst_n``, holds at 65,535
0x010    ``SOLVED``   RO     bits 15:0 groups sent since ``rst_n``, wraps
======== ============ ====== ==========================================================

Bits not listed read as zero and ignore writes.

* ``SHIFT`` is the shrink shift s, 1 to 7. A write of 0 stores 1.
* ``LIFETIME`` is the symbol-0 lifetime in units of 4,096 ``clk`` cycles. A
  value of 0 turns it off. A new value applies to the count already running.
* ``CORE_RESET`` is high while the core is in reset, as seen through the
  reset synchronizer. It rises at most three ``hclk`` edges after the core's
  reset, which follows ``rst_n`` by four ``clk`` edges, and falls as late
  after the release.
* ``CONFIG_PENDING`` is high from a write to ``CONFIG`` or the end of either
  reset until the core has acknowledged the configuration, and while
  ``CORE_RESET`` is high, since the core then holds no configuration. In the
  first reads after ``rst_n`` falls, before ``CORE_RESET`` shows the reset,
  it may read either value.
* ``DROPPED`` and ``SOLVED`` are counted in the core and copied to the
  ``hclk`` side by the status handshake, so a read shows a value at most 7
  ``hclk`` and 6 ``clk`` cycles old, counted from the event at the ports to
  the data phase of the read. A symbol-1 group dropped for the state of its
  group is judged in arrival order. Its event is its last vector or, if later,
  the moment the complete group received before it is taken or dropped. Both
  read 0 while the core is in reset. After ``hresetn``, a read whose data
  phase starts within 3 ``hclk`` and 4 ``clk`` cycles of the first ``hclk``
  edge that samples ``hresetn`` high may show the values from before the
  reset.

Responses
---------

A transfer is a cycle with ``hsel``, ``hready`` and ``htrans`` NONSEQ or SEQ.
IDLE and BUSY get OKAY with no wait. A read or write of a mapped address with
``hsize`` of a word gets OKAY with no wait. These get the two-cycle ERROR
response (``hreadyout`` low with ``hresp`` high, then both high) and change
nothing:

* an address that is not listed above, or not a multiple of 4;
* an ``hsize`` other than a word;
* a write to a read-only register.

``hrdata`` is zero outside the data phase of an OKAY read.

Where requests meet
===================

================================ ==========================================================
case                             outcome
================================ ==========================================================
``CONFIG`` write during a solve  The running solve keeps the shift it latched at its start.
                                 Solves that start after the core has applied the new word
                                 use it. The core applies it at most 3 ``hclk`` and
                                 7 ``clk`` cycles after the write's data phase.
two ``CONFIG`` writes in a row   The last value written is applied. A value in between may
                                 never reach the core.
symbol-0 group for a group that  Its job waits until that group's solve has loaded, then
is still merged                  overwrites the new sums. A waiting job does not block
                                 solves.
symbol-1 merge and a solve load  The load waits until every merge write has landed, since
                                 the store has one port per SRAM.
``rst_n`` alone, mid-traffic     Jobs, solves and group states are lost. A beat on ``inv_``
                                 that has not moved by the first ``clk`` edge that samples
                                 ``rst_n`` low is abandoned, and both stream ports are idle
                                 from the second such edge to at least the fifth edge that
                                 samples ``rst_n`` high. The AHB side keeps answering. The
                                 configuration is sent again, and ``res_tready`` rises once
                                 the core has applied it.
``hresetn`` alone, mid-traffic   The AHB registers take their reset values, but ``DROPPED``
                                 and ``SOLVED`` keep their values. The core keeps its group
                                 states and sums, lets a running job or solve finish,
                                 starts no new solve and holds ``res_tready`` low until the
                                 reset values have been applied.
a transfer in the first cycle    Taken normally, as ``hresetn`` resets the slave directly.
after ``hresetn`` rises
a transfer in the first cycle    Taken normally. The AHB side does not see ``rst_n`` except
after ``rst_n`` rises            through ``STATUS``.
``CONFIG`` write while ``rst_n`` Completes with OKAY and reads back the new value. The core
is low                           applies it after it leaves reset.
``CONFIG`` write during or just  A write while ``hresetn`` is low is not a transfer. A write
after ``hresetn``                in the first cycles after it is taken and is applied by
                                 the core, after or in place of the reset values.
both resets, either order        Each has its own effect. The configuration is sent once
                                 both have ended, and ``res_tready`` rises once it is
                                 applied.
a reset asserted during a        The held word does not change, so the other side applies
handshake transfer               either the old or the new word in full, never a mix, and
                                 the word is sent again once the reset ends.
================================ ==========================================================

Each reset must be held for at least 16 ``hclk`` cycles (32 ns, or 36 ``clk``
cycles).
