==================================================
Clock schedule and hold recovery: development runs
==================================================

Release 1.0 closed with 8,317 hold buffers from the clock-tree stage, 769
more from global routing and 11 from the ECO (run ``runG``). We changed the
clock schedule after the tree and left the RTL, the outline, the macros and
the placement alone. Every run below restarted from the same placed
database, copied from a build of commit ``d39b932`` at 8 threads (the
stages up to placement are the same at every commit here), and ran the
clock-tree stage and sometimes global routing. Figures are the stage's own
estimates from placement, in ps, with setup at SS and hold at FF. Hold
buffers are counted by ``flow/scripts/hold_buffers.py`` at the pin that
each chain of them ends at, looking through repair's own buffers and
inverters.

Counting first
--------------

The count on ``runG``'s tree database, before any change, with the first
form of the script (which stopped at the first load that was not a hold
buffer)::

    hold buffers at cts: 8317 (scan input 6256 (1708 with other loads), sram input 631, register d 359, other 1071)

A chain that ends at an SI pin and at other pins is counted as a scan
chain, and 1,708 buffers sat on such chains. Some chains ended at an
inverter or buffer of the timing repair in front of SRAM write data or a D
pin, so the script now looks through those. A rebuild of release 1.0's
commit ``655f083`` through the tree stage (run ``r10``, 4 threads) gave the
same tree as ``runG`` (8,317 hold buffers, 82,558 cells, ``clk`` spread
63.3 ps at SS), and the final script counts it so::

    hold buffers at cts: 8317 in 6013 chains (scan input 6256 (1708 with other loads), sram input 703, register d 365, other 993)

These are release 1.0's figures in the tables below and in the README.

Scan chains by leaf and their own margin
----------------------------------------

Run ``dev_a`` (commit ``d39b932``) re-orders each chain after the tree
(``flow/scan_reorder.tcl``). Within each clock piece of a chain it keeps the
first and last flop, groups the others by leaf net, and orders the leaves
by their mean arrival at FF, latest first, so that a link between leaves
runs from a later leaf to an earlier one. Within a leaf it goes to the
nearest flop::

    scan order: 7769 links, 3626 between leaves before and 745 after, 1839 of them to a later leaf before and 235 after
    scan order: chain wire 24546 um before, 36776 um after

The re-order alone took the scan-input chains from 6,256 to 4,703, so the
links inside one leaf still needed buffers against the common 20 ps margin.
Scan inputs therefore get a margin of their own. On ``runG``'s routed
database, the 4,117 SI pins whose placement-estimate hold slack at FF was
under 30 ps read at most 10.7 ps worse once extracted (8.5 ps at the 0.1
percentile, 4.9 ps at the 1st). So the tree and global-route stages repair
SI pins to 12 ps in a second pass, after the first pass has repaired every
other pin to 20 ps with the SI pins set aside by a false path
(``repair_hold`` in ``flow/report.tcl``). The ECO, which judges extracted
parasitics, repairs them to 5 ps, which covers the 4 ps by which sign-off
once read hold worse than the ECO. The release run's hold in shift mode is
the check on this margin.

=========================== ======= ======= ====== ====== ===== ====== =======
run                         setup   hold    total  scan   SRAM  D      other
=========================== ======= ======= ====== ====== ===== ====== =======
``r10`` tree (1.0 rebuilt)  +9.1    +13.8   8,317  6,256  703   365    993
``dev_a`` tree, re-order    --      --      6,779  4,703  611   360    1,105
``dev_a`` tree              +7.9    +10.5   3,671  112    1,038 366    2,155
``dev_a`` global route      +10.1   +12.0   3,898  143    1,058 374    2,323
=========================== ======= ======= ====== ====== ===== ====== =======

The re-order-only row uses the first form of the count.
``dev_a`` had 77,933 cells after the tree (82,558 in ``runG``) and 78,315
after global routing, with no overflow. Global routing took 630 s.

A tighter tree, and SRAM clocks early
-------------------------------------

``clk`` spread 63.3 ps at SS and 53.8 ps at FF in ``dev_a``'s tree, as in
``runG``'s. ``flow/cts_balance.tcl`` reads the built tree: leaves whose
input arrives more than 10 ps after the median move onto a copy of their
branch buffer placed at their centre, fed from the branch's input, and
each clock gate whose registers run more than 10 ps ahead of the mean gets
a buffer in front. In the first run it split three branches and delayed 20
gates of the register file.

Each SRAM's clock then taps the tree on the path up from its nearest leaf
(``flow/cts_sram_clocks.tcl``), one level higher at a time, until the SRAM
leads the registers that launch into it by 55 ps at FF or it reaches 5
levels. The SRAMs had hung on a buffer beside their nearest leaf, 9 to 26
ps after the register mean.

=========== =================================== ====== ====== =========== ====== ===== ====== ======
run         SRAM tap                            mean   mean   spread      hold   SRAM  D      other
                                                SS     FF     SS / FF     buffers
=========== =================================== ====== ====== =========== ====== ===== ====== ======
``dev_a``   beside the nearest leaf             380.4  233.4  63.3 / 53.8 3,671  1,038 366    2,155
``dev_b``   one BUFx12f, wire from the branch   414.5  257.9  74.6 / 61.7 1,119  --    --     --
``dev_c``   tap BUFx12f at the branch's driver  385.4  236.5  36.6 / 33.2 1,473  197   339    807
``dev_d``   tap BUFx12f beside the path buffer  388.9  241.0  41.7 / 40.0 1,131  130   334    548
``dev_e``   tap BUFx4f, entry buffer BUFx12f    382.1  237.0  35.2 / 33.9 1,313  169   353    666
``dev_f``   as ``dev_e``, up to 6 levels        382.5  237.0  35.6 / 33.8 1,449  191   353    784
``dev_g``   as ``dev_e``, BUFx12f where short   384.9  239.6  38.6 / 37.0 1,162  126   358    555
``dev_h``   as ``dev_g``, its branches BUFx16f  386.1  240.8  40.0 / 38.4 1,172  126   367    563
=========== =================================== ====== ====== =========== ====== ===== ====== ======

The scan-input chains were 112 to 130 in every run. ``dev_b``'s count by
chain end was not kept.

In ``dev_b`` each SRAM's one buffer sat beside the macro, so its wire hung
on a branch one level below the trunk. With the six buffers' inputs
disconnected, the same tree read a mean of 380.9 ps at SS and a spread of
35.0 ps (29.4 ps at FF), so the balance had worked and the taps' wire had
made every register below them 34 ps later. ``dev_c`` puts a second buffer
on the branch at its driver to carry that wire, but the store's two far
SRAMs then led by only 21 and 20 ps at FF. ``dev_d`` puts the tap beside the
tree's own buffer that the branch feeds on the way to the nearest leaf, so
the branch gains a short stub and the tap's wire to the macro is shorter.
That met the SRAM target, but the taps' input load moved the mean 8.5 ps
later at SS and 7.6 ps at FF.

On ``dev_d``'s database a probe swapped cells and read the mean again.
BUFx4f taps gave 384.5 and 236.9 ps, and a BUFx12f in place of the first
``clk`` entry buffer (BUFx6f) took 2.4 ps off at SS and nothing at FF
(a BUFx16f did less). ``dev_e`` builds that, and is what commit ``e3aea6e``
holds. Its mean is 1.7 ps later than ``dev_a``'s at SS and 3.6 ps at FF,
within the 5 ps that the top allows, but the smaller taps lead less: the
ingress SRAMs by 42 and 46 ps at FF and the store's far two by 30 and 29 ps,
all at the top level. ``dev_f`` let them climb one more level, to the
trunk, and they led less again, since the BUFx4f then drives a longer wire.

``dev_g`` (4 threads, after the release build had started) keeps the
BUFx4f tap where it reaches the lead and swaps it for a BUFx12f where it
falls short at the top level, as it did for four of the six SRAMs. That met
the SRAM and other-gate targets and moved the mean 6.2 ps later at FF.
``dev_h`` also swapped the two tree buffers that drive those taps' branches
for BUFx16f, which moved the mean later still.

The tap's drive and the mean pull against each other: a BUFx12f tap meets
the SRAM target and moves the mean by 8 ps, and a BUFx4f tap holds the mean
and leaves 169 hold buffers at SRAM inputs against 150. The write setup into
the store's SRAMs at SS is about 11 to 24 ps after repair in every variant,
so a larger lead has little room left at SS either.

Sums into the SRAMs
-------------------

``dev_e``'s tree stage gives the four sums of each SRAM, on the typical-only
SRAM view derated 10% at both corners, so they are estimates. Lead is the
launching registers' mean arrival less the SRAM's, with the earliest and
latest register in parentheses::

    sram lead: u_ingress/u_ingress_sram0/u_macro   slow 63.0 ps (55.7 to 74.7), fast 42.2 ps (34.5 to 52.3)
    sram sums: u_ingress/u_ingress_sram0/u_macro   write setup at slow 237.7 ps, write hold at fast 38.1 ps, read setup at slow 495.9 ps, read hold at fast 158.9 ps (estimates)
    sram lead: u_store/u_covariance_sram0/u_macro  slow 86.8 ps (67.5 to 98.5), fast 57.8 ps (44.7 to 66.7)
    sram sums: u_store/u_covariance_sram0/u_macro  write setup at slow 12.1 ps, write hold at fast 32.2 ps, read setup at slow 551.0 ps, read hold at fast 132.0 ps (estimates)
    sram lead: u_store/u_covariance_sram3/u_macro  slow 47.7 ps (29.6 to 63.8), fast 28.6 ps (17.1 to 40.0)
    sram sums: u_store/u_covariance_sram3/u_macro  write setup at slow 21.7 ps, write hold at fast 20.1 ps, read setup at slow 556.0 ps, read hold at fast 157.0 ps (estimates)

The hold sums are after repair, so they include the buffers that remain.
The release record gives the lead at SS, TT and FF from the clock report
on extracted parasitics.

ECO routing
-----------

The ECO's detailed route passed over the whole die three times in its
first iterations (37 minutes and 32 GB for four nets in ``runG``). The
router's incremental ripup mode (3) routes only nets without wires and
leaves the others alone, but it still visits every tile of the die. The
ECO now makes one such pass and then repair passes that rip up only where
violations lie, with the router's own schedule as a fallback if any
violation remains. On the ASAP7 platform's ``gcd`` design, with two
buffers inserted and 12 nets' wires removed, the sequence ended with 0
violations and every net routed, in 28.3 s against 30.5 s for the plain
route; the first pass left the 421 untouched nets' wires as they were, and
the repair passes rerouted 16 of them. ``drt::check_drc`` found one corner
spacing more after the sequence than after the plain route. The time on
``kiska_irc`` is in the release record.

What was not run
----------------

``dev_b`` to ``dev_f`` stopped after the tree stage, so none of the clock
variants was judged at global routing before the release build, and
``dev_b`` and ``dev_c`` were run with 4 threads in place of 8. The
analysis of the scan inputs' extracted slack on ``runG`` was made with
scripts that were not kept; its figures stand as read then. ``dev_g`` and
``dev_h`` were run with 4 threads and were not built into a release. Only
``dev_a`` (commit ``d39b932``) and ``dev_e`` (commit ``e3aea6e``) can be
rebuilt from a commit; the other variants were states of the scripts
between commits and were not kept.
