==========================================================
Power recovery on the scan flops: LVT to RVT after the ECO
==========================================================

The workload power at TT had missed its target (below 66.59 mW) in release
1.1 (66.72 mW) and in build ``rel12`` (66.87 mW). The levers tried before
(record *Power levers, short SRAM taps and a balance on fresh global
routes*) worked on the clock tree, and each put the tree's balance on the
global routes out of reach. This record gives a lever outside the tree: the
scan flops' threshold voltage, changed on the routed, repaired database.

Where the power is
------------------

Sign-off run ``whole_fix12`` (run ``fix12``: ``b3eed33`` with the ECO judge
of ``3f19309``, record *Build of release 1.2: sign-off fails on one hold
path, and its fix*) writes the power of each instance on the workload at TT
(``power/instances.tsv``). Summed by threshold voltage and kind of cell
(awk over that file, fill, tap and decap cells apart):

================== ======== ============ ==============
cells              count    leakage (mW) power (mW)
================== ======== ============ ==============
LVT flops, latch   7,787    0.021        9.76
LVT other cells    17,609   0.023        10.61
RVT cells          49,916   0.005        5.73
SLVT cells         546      0.007        0.79
SRAMs              6        0.773        18.98
================== ======== ============ ==============

The SRAMs' sum here is their cells' own; sign-off's SRAM group (39.98 mW)
counts more than the instances' lines, and no change of this work touches
it. The standard cells leak 0.06 mW in all, so leakage is no lever at TT.
The 7,786 ``SDFHx1_ASAP7_75t_L`` scan flops (and one lockup latch) are the
largest group of logic power: 1.25 uW each, nearly all of it inside the
cell on each clock edge.

In the kit's TT views the RVT ``SDFHx1`` has a clock pin of 0.520 fF
against LVT's 0.540 fF, and less internal energy per clock edge; at SS its
clock-to-output is 18 to 23 ps longer at the loads that these flops drive
(``asap7sc7p5t_SEQ`` SS tables, first rows). Hold constraints at D and SI
differ by a few ps either way. The two cells share outline and pin shapes, so
a swap needs no routing.

Probes on ``fix12``'s final database
-------------------------------------

``flow/probes/flop_vt_power.tcl`` reads the TT views, ``fix12``'s final
database, sign-off's TT extraction and its activity file (the workload), and
sums ``sta::instance_power`` over the instances, then swaps every LVT scan
flop to RVT and sums again. Its own total (45.80 mW) leaves out what
sign-off adds for the SRAMs, so only the difference counts: swapping all
7,786 flops takes 0.36 mW off (flops 9.75 to 9.44 mW, the rest from their
smaller clock and data pins).

``flow/probes/flop_vt_slack.tcl`` reads each flop's worst setup slack at SS
in func, one corner in the session: 7,611 of 7,786 have over 40 ps through
their output and over 20 ps at D and SI. The flops under 20 ps at
either end number 73.

The stage
---------

``flow/flops.tcl`` and ``flow/flops.sh`` (commits ``036b17d`` and
``d3e965a`` on the main line) add a stage ``flops`` between the ECO and
the final stage, one step a session:

1. extract ``eco.odb`` with the final stage's rules;
2. in each mode at each corner alone, write each LVT scan flop's setup
   slack at launch and at capture and its hold slack at D and SI;
3. at SS alone, in func: swap each flop that keeps 40 ps at launch, 20 ps
   at capture and 5 ps of hold at D and SI in every view
   (``FLOPS_LAUNCH_PS``, ``FLOPS_CAPTURE_PS``, ``FLOPS_HOLD_PS``); time
   again and swap back each swapped flop whose paths read under 10 ps
   (``FLOPS_FLOOR_PS``), until none does; check that the two masters share
   outline and pin shapes; write ``flops.odb``;
4. time ``flops.odb`` in each mode at each corner alone; the stage fails on
   any setup or hold miss.

The final stage reads ``flops.odb``; ``FLOPS_ENABLE=0`` copies
``eco.odb``.

Run ``vt_dev``
--------------

Worktree of ``ba052b5`` (release 1.2's commit before the stage, the same
ECO as ``fix12``'s) with the stage on top (``01d1643``, ``d607006``), on a
copy of ``fix12``'s ``eco.odb``, 3 threads and two sessions side by side.
Then the final stage, the GDS, and ``signoff run signoff/kiska_irc.toml
--only power,slack,clocks --out build/signoff/vt_dev``.

The stage's summary (``reports/flops.txt``)::

    flops swap: 7512 of 7786 SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R (175 ruled out by the measures, 99 swapped back)
    flops swap: func SS setup WNS 6.5 ps before, 5.8 ps after
    flops judge func_slow: setup WNS 5.8 ps, hold WNS 31.1 ps
    flops judge func_fast: setup WNS 251.0 ps, hold WNS 12.6 ps
    flops judge shift_slow: setup WNS 2315.6 ps, hold WNS 31.1 ps
    flops judge shift_fast: setup WNS 2382.8 ps, hold WNS 14.0 ps

It took 461 s. The sign-off run ended ``SIGNOFF PARTIAL kiska_irc (not
signed off): 3 passed`` (power, slack, clocks; the rest not run). Against
``whole_fix12``:

============================== ============= ==========
figure                         ``fix12``     ``vt_dev``
============================== ============= ==========
power at TT, workload (mW)     66.87         66.52
clock tree (mW)                7.26          7.21
registers (mW)                 9.76          9.46
combinational (mW)             9.87          9.87
SRAMs (mW)                     39.98         39.98
leakage (mW)                   0.83          0.81
setup WNS func SS (ps)         +6.5          +5.8
hold WNS func SS / TT / FF     +14.8 / +12.2 +31.1 / +20.8
(ps)                           / +6.7        / +12.6
``clk`` arrival SS / FF (ps)   366.7 / 229.4 366.5 / 229.3
``clk`` skew (sign-off, ps)    --            53.9
============================== ============= ==========

The power falls below the target by 0.07 mW. Hold improves at every corner,
since most launches are now slower and the captures moved by a few ps at
most. The ``clk`` arrival moves by 0.2 ps at most.

The stage's checks, each seen to fail on a bad input on a copy of the same
``eco.odb`` (2 threads, two sessions side by side):

- ``FLOPS_TO=SDFHx2_ASAP7_75t_R`` (another outline): the swap step stopped
  with ``ERROR: SDFHx1_ASAP7_75t_L and SDFHx2_ASAP7_75t_R differ in outline
  or pin shapes``, and make failed;
- every margin at -1000 ps (all 7,786 flops swapped): ``func SS setup WNS
  6.5 ps before, -63.5 ps after``, and the judge of ``func_slow`` stopped
  with ``ERROR: flops judge func_slow: setup -63.5 ps, hold 29.1 ps``; make
  failed and deleted ``flops.odb``.

In that second run ``flops.sh`` named the wrong view in its own message
(``judge func_fast failed``), since it waited on the first session under
the name of the last one started. Commit ``f31db1e`` names the view of the
session that failed; a stand-in for OpenROAD that fails the ``func_slow``
judge then gave ``flops: judge func_slow failed``. Release 1.2's commit
holds the earlier message; the stage fails in the same cases either way.

Before hold repair: run ``dev_fr``
----------------------------------

The swap after the ECO leaves the hold buffers that slower launches would
have made needless. Run ``dev_fr`` tried the swap in the tree stage instead,
after the setup repair and before the hold repair (``CTS_FLOPS_RVT=1``,
commit ``cad9465``, off by default): a worktree of ``d607006`` on ``dev_i``'s
placement (the release's own), 4 threads, ``CTS_FLOPS_LAUNCH_PS=50`` and
``CTS_FLOPS_CAPTURE_PS=25`` on the placement estimate with both corners
loaded. A first version, which read each flop's slack after the swap of the
flop before, was stopped after 21 minutes in that loop; the run below reads
every flop first and swaps once.

====================================== =============== ===============
tree stage (``reports/cts.txt``)       ``rel12``       ``dev_fr``
====================================== =============== ===============
flops swapped to RVT                   0               7,445 of 7,786
setup WNS at SS (ps)                   +7.8            +1.1
hold WNS at FF (ps)                    +10.4           +3.3
hold buffers (scan / SRAM / D / other) 1,313 (125 /    1,023 (38 /
                                       169 / 353 /     163 / 292 /
                                       666)            530)
cells                                  75,615          75,325
====================================== =============== ===============

The tree stage's hold buffers fall by 290, most at scan inputs and other
gates, but the SRAM inputs keep 163 (target 150): the flops that launch
into the store's two east SRAMs, which carry those buffers, have 21.8 to
21.9 ps of write setup at SS on this estimate (the stage's SRAM sums), too
little for RVT's longer clock-to-output, so the swap leaves them LVT. The
stage also ends with less setup and hold slack. ``dev_fr`` was not taken
past the tree stage.

Not done here: the DRC, LVS, routing and electrical checks and the project's
own scripts ran on no ``vt_dev`` database; a release build with the stage
runs them. The flops were swapped after hold repair, so the ECO's hold
buffers that the slower launches make needless stay in.

Afterwards: the slew limit
--------------------------

Build ``rel12c`` (commit ``d607006``, record *Second build of release 1.2:
sign-off fails on slew after the flop swap*) ran this stage and failed
sign-off's ``electrical`` check: 84 register-file read-mux inputs over the
320 ps slew limit at SS (349.5 ps at worst), on nets that the swapped
register-file flops drive. ``vt_dev`` had not run that check. Commit
``328c4e2`` swaps back each flop whose output net then has a pin over 288
ps at SS and judges slew and capacitance in each view; on ``rel12c``'s ECO
database it kept 7,446 flops swapped (66 swapped back on slew), and the
whole sign-off run of that database (run ``vt2_dev``) passed with the
workload at 66.52 mW.
