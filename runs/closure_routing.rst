Top routing: the hub's vertical overflow
========================================

Run top-12 overflowed by 1,533 in the global route after the clock tree, and
1,300 of that lay on the vertical layers of the hub between y 80 and 110 um,
over and beside the upper warp table SRAM::

    M3   735115  351249  47.78%  0 / 4 / 549
    M5   542646  260454  48.00%  0 / 5 / 643
    M7  1096915  142135  12.96%  0 / 2 / 195
    Total                       7 / 14 / 1533

Cause
-----

The nets named in the congestion report at x 0 to 40 um and y 95 to 112 um
were not bus or crossbar nets but the hub's own logic (the warp table, the
read queue and the warps), and the global route's wire length of 1,003 mm was
far above what the hub's 27,400 cells need. The scan chains explained it.
The stitching step ordered the flops in stripes whose width it compared in
microns against positions in database units, so each stripe was 5.4 nm wide.
In the hub, where the stripes are columns, a chain then ran up and down the
whole 175 um height between neighbouring columns. Placement of top-12 had
1,903 of its 6,866 scan hops over 40 um long, up to 124 um, all on vertical
layers, and the hub's logic was placed around them.

Fix
---

The stripe is now converted to database units (flow/lib/scan_chains.tcl).
Run top-13 also moves the warp table SRAMs out of the middle of the hub to
x 6.48 um and y 20.64 and 40.64 um, because the congestion sat at the upper
SRAM, and the slew repair before the tree keeps a 20% margin. Both changes
came in the same run, so their shares of the gain are not separated; the
paths into the SRAMs, which the review feared would lengthen, came out at
+1.7 ps after the tree (-73.4 ps in top-12). Top-13 was built in two
outlines, 341.712 um as before (E1) and 317.088 um for the outline goal (E2,
see the outline record).

Before and after
----------------

All at 6 threads, with the bank rebuilt on the same scan fix (setup +29.9 ps,
hold +5.0 ps after extraction).

=============================== ============ ============ ============
figure                          top-12       top-13 E1    top-13 E2
=============================== ============ ============ ============
scan hops over 40 um (place)    1,903        7            3
longest scan hop (place)        124.3 um     66.5 um      103.1 um
overflow, placement estimate    1,172        9            1
overflow after the tree         1,533        5            6
global route wire length        1,003 mm     729 mm       692 mm
setup at placement              -1.1 ps      +70.0 ps     +67.2 ps
setup after the tree            -73.4 ps     +1.7 ps      -5.4 ps
first routing round             25,870       14,820       11,743
detailed route                  1 left,      0 left,      0 left,
                                39 min       21 min       20 min
=============================== ============ ============ ============

The longest hops that remain lie where the list is cut into chains. The few
overflows left are on M6 (1 horizontal at most in any gcell).

What is open
------------

The shares of the scan fix and the SRAM move in the gain were not measured
separately. The congestion was judged from the reports, not from a picture
of the congestion map.

