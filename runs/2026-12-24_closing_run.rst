=============================================
Closing run: port buffers, ECO rounds, release
=============================================

Each run below is a clone of the repository at one commit with an empty
``build/``, built with ``make signoff SIGNOFF_ARGS=--record`` at 8 threads,
unless the run says otherwise. Slack is at SS in the func view, in ps.

Run ``close_a``: commit ``199720e``
-----------------------------------

Placement gave +20.1 ps, the clock tree +9.1 ps. Global routing ended at
-26.0 ps (TNS -194 ps) and then stopped at the port check that the stage had
gained one commit before::

    ERROR: ports without a buffer beside them: res_tdata[21] meets hold18195 (BUFx2_ASAP7_75t_R) 30.770 um away

Hold repair puts its buffers between the input buffer and the logic, and
may place them further from the port than the 30 um that the check allowed
at placement. The check after placement keeps 30 um; after the repairs of
global routing and the ECO it allows 60 um
(``PLACE_PORT_BUFFER_DISTANCE_REPAIRED``), which still finds a port whose
first buffer stands in the core. The worst path of that global route ran
in lane 1 from ``sum_stage_write_temporary_reg`` to
``accumulator_imaginary[37]_reg``, launched through ``clkbuf_5_26__f`` and
``clkbuf_leaf_93`` with 94 ps on the leaf wire. The global-route and ECO
repairs may now use SLVT cells (``GRT_SLVT``, ``ECO_SLVT``); placement and
the clock tree still may not. The global-route stage of commit ``3403ceb``,
run with 4 threads on ``close_a``'s clock-tree database, gave +7.9 ps.

Run ``runF``: commit ``3403ceb``
--------------------------------

=========== =========== =========== ======= =========================================
stage       setup (ps)  hold (ps)   cells   note
=========== =========== =========== ======= =========================================
placement   +20.1       --          73,442  utilization 50.5%, 0 SLVT
clock tree  +9.1        +13.8       82,558  8,317 hold buffers, ``clk`` spread 63.3 ps
global rt.  +7.9        +4.8        83,501  -113.4 ps before repair; overflow 0
eco         +11.1       +10.5       83,513  -40.3 ps before; 184 nets routed again
=========== =========== =========== ======= =========================================

The global route gave the same figures as the 4-thread trial above.
Detailed routing took 3,051 s and 29.4 GB, the ECO 2,182 s and 32.7 GB. The
build then stopped at the hand-off check::

    check_setup: Warning: There are 174 combinational loops in the design.
    check_setup: output_buffer_32/A
    check_setup: output_buffer_32/Y
    check_setup: | loop cut point
    SDC check, kiska_irc_slow.sdc: FAIL (21 problems)

The netlist showed the cause::

    BUFx2_ASAP7_75t_R output_buffer_32 (.A(hreadyout),
       .Y(output_buffer_net_32));
    assign hreadyout = output_buffer_net_32;

The placement stage put each output buffer on the port's net and moved the
port to a new net, so the driver's net kept the port's name. In the
database a net and a port have names of their own, but the netlist writer
names a port's wire after the port, so the driver's net and the buffer's
output became one wire. Commit ``fc19203`` gives each port's net the port's
name in the final stage. It does so there, and not at placement, so that
every stage up to the ECO keeps its inputs and its results.

The final stage of ``fc19203``, run in ``runF``'s folder, passed both SDC
checks and the LEF check. Its final timing read::

    func slow setup: WNS     -3.0 ps, TNS       -3.0 ps
    func fast hold : WNS      9.3 ps, TNS        0.0 ps

One path missed, from the register file's entry 26 to lane 1's
``operand_a[6]``, launched on the gated entry clock at 388.8 ps and captured
at 334.4 ps. The ECO had read +11.1 ps on the same database. A session
like the ECO's, with both corners loaded and the final SPEF read, read
-3.0 ps too, so the difference is not the session but the parasitics: after
its repairs the ECO times the touched nets on placement estimates, and its
closing figures were never taken on the extraction of its result. In run
``runE`` the same gap was 5.6 ps (+10.2 in the ECO, +4.6 in sign-off run
``whole_e3``).

The sign-off run started on that database was ended during its timing
check, when the process group that it shared with another build was
stopped; it had passed lock, size, design, structure, placement, bench and
crossings. It is not counted.

ECO rounds: commit ``5ab1e85``
------------------------------

The ECO stage now runs in rounds (``flow/eco_rounds.sh``). Each round is a
session of its own that reads the database and the SPEF of the round before,
judges setup at SS, hold at FF and the electrical margins on that
extraction, and repairs if any misses. It then routes the touched nets,
writes its database and extracts it. The rounds stop at the first that
finds nothing to repair, or after ``ECO_ROUNDS`` (3) repair rounds and one
that only judges.

Trial ``eco_try`` ran rounds 2 and 3 of that stage on ``runF``'s ECO
database, which is what round 1 writes, extracted by the same rules::

    eco round 2: input, extracted: setup at slow: WNS     -3.0 ps, TNS       -3.0 ps
    eco round 2: input, extracted: hold  at fast: WNS      9.3 ps, TNS        0.0 ps
    eco round 2: 2 threshold swaps; nets routed again: 4
    eco round 3: input, extracted: setup at slow: WNS     11.1 ps, TNS        0.0 ps
    eco round 3: input, extracted: hold  at fast: WNS      9.3 ps, TNS        0.0 ps
    eco round 3: met

Round 2 took about 37 minutes and 32 GB, nearly all in detailed routing,
which passes over the whole die for four nets.
