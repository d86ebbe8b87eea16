Static drop: why whole_e3 read 1.82% where a repeat read 2.79%
==============================================================

Sign-off run ``whole_e`` read 3.12% of drop on VDD with the M8 and M9
straps at 1.6 um. The IR script of that run, repeated on run ``runE``'s
database after the final stage had widened the straps to 2.0 um, read
2.79%. Sign-off run ``whole_e3`` read 1.82% on that same database. We traced
the difference with one factor changed at a time, each case a copy of a
sign-off IR script with only its output folder and the named lines changed,
run with ``openroad -threads 4`` (65 to 88 s each).

Cause
-----

The two scripts differ in four lines: the output folder, the instance power,
the database and the feed boxes. Sign-off draws each feed point of
``power.sources`` as a square as wide as the M9 strap under it, so
``whole_e`` drew 1.6 um boxes and ``whole_e3`` 2.0 um boxes, on the same
centres. The repeat kept the 1.6 um boxes on the wider straps.

The solver makes every M9 node inside or on the edge of a box an ideal
source, and places its M9 nodes every 0.8 um along a strap. Its chain of M9
resistors along each VDD strap is also open just above each M8 crossing,
between y = 76.151 and 76.951 um at the upper feed row, on all 17 straps and
in every case. The 2.0 um box (y = 76.151 to 78.151) takes in the node at
76.151, which reaches the M8 strap at y = 75.109 through one via. The 1.6 um
box (76.351 to 77.951) misses it, and its feed then reaches M8 only at
y = 96.709, about 19 um further up. The current files show it on the strap
at x = 362.56 um::

    resistor (VDD)                                           repeat      whole_e3
    M9 (362.560, 76.151) - via node (363.073, 75.736)        0.137 mA    4.948 mA
    M9 (362.560, 77.751) - M9 (362.560, 78.551)              2.346 mA    0.678 mA
    M9 (362.560, 76.151) - M9 (362.560, 76.951)              no resistor in either

The metal is one continuous strap, so a real feed at y = 77.151 um reaches
the M8 strap 2 um below it, and ``whole_e3``'s 1.82% is the closer of the two
figures. The open link was read from the solver's current files. Its reason
in the solver's source was not looked for.

================================================ ========= ========== =========================
case (VDD)                                       straps    feed boxes drop
================================================ ========= ========== =========================
``whole_e`` as run                               1.6 um    1.6 um     3.12% (21.83 mV)
``whole_e``'s script on the widened database     2.0 um    1.6 um     2.79% (19.51 mV)
same, with ``whole_e3``'s instance power         2.0 um    1.6 um     2.79%
same, with ``whole_e3``'s feed boxes             2.0 um    2.0 um     1.82% (12.75 mV)
``whole_e3`` as run                              2.0 um    2.0 um     1.82%
``whole_e3``, lower edge of upper boxes +1 nm    2.0 um    2.0 um     2.68%
================================================ ========= ========== =========================

With the feed boxes held fixed, the wider straps are worth 0.33 points at
1.6 um boxes and 0.04 points at 2.0 um boxes. On VSS the same steps read
2.16% (``whole_e``), 2.01% (repeat) and 1.84% (``whole_e3``). ``whole_e``'s
failure rests largely on the same effect, so the strap widening did less
than the earlier record credited to it.

``whole_e3``'s VDD and VSS scripts, run again unchanged but for the output
folder, read 1.82% and 1.84%, and the voltage and current files came out
byte-identical. The drop figures in the README come from the sign-off run
itself and repeat exactly. Even the reading with the feed boxes that miss
the node under each break (2.79%) stays under the specification's 3% per
rail.

Worst bins
----------

Bins of 20 by 25 um from ``scripts/signoff/ir_map.py`` on ``whole_e3``'s
voltage files (the map generator failed, as it should, on a missing file, a
short row, an unreadable voltage, a current file and a file with no rows)::

    VDD  340-360 x 50-75 um   12.75 mV  1.82%  clkbuf_leaf_127_clk_regs (356.616, 60.210)
    VDD  220-240 x  0-25 um   12.63 mV  1.80%  FILLER_3_4350 (237.114, 2.970)
    VDD  220-240 x 25-50 um   12.39 mV  1.77%  clkbuf_5_17__f_clk_regs (237.006, 25.650)
    VSS  320-340 x 50-75 um   12.86 mV  1.84%  clkbuf_5_31__f_clk_regs (334.584, 67.500)
    VSS  340-360 x 50-75 um   12.28 mV  1.75%  clkbuf_leaf_123_clk_regs (356.616, 63.720)
    VSS   40-60  x 75-100 um  12.19 mV  1.74%  clkbuf_5_11__f_clk_regs (59.022, 85.860)

Open
----

The figure moves with where a feed box edge falls on the solver's 0.8 um
node grid. Feed points on the M8/M9 crossings would not depend on it, but
they need a change to ``flow/power_sources.py`` and a new sign-off run, and
neither was made.
