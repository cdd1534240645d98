Lorne-ASU bus plan
==================

Every long bus of the top is a single-cycle segment between a hub station and a
bank station, with repeaters but no register on the way. This document gives,
for each bus, its layers and tracks, its repeater sites and its route, and the
flat slack of its segments where a run has measured it.

Layers and tracks
-----------------

Over a bank the top has M6 as its only horizontal layer and M7 as its only
vertical one, because the bank routes M1 to M5 and the top blocks M5 over each
bank instance. M6 has 2,733 tracks of 0.064 um over the 174.96 um height. The
bank's pins are on M4 at its west edge, in bands:

======================== ================== =====
pins                     y (um)             count
======================== ================== =====
`rt_` (return)           93.936 - 132.528   403
`clk`, `rst_n`, scan     132.624 - 133.584  11
`rq_` (request)          133.680 - 135.792  23
`wq_` (write)            135.888 - 173.520  393
======================== ================== =====

Every bank has the same pins at the same heights, so the return buses of banks
2 and 3 leave the return band for bands of their own further south, and the
three return buses that cross `u_bank0` take three separate bands.

Bus routes
----------

All four banks stand in R0 with their west edges at x = 77.760, 141.696,
223.776 and 287.712 um. The hub is x 0 to 75.6 um.

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - route
     - repeater sites
   * - write
     - 393
     - hub write station on the hub's east side, east on M6 in the write band
       over all four banks, one tap into each bank's `wq_` pins
     - chosen by repair on the long net, in the channels
   * - request k
     - 23 each
     - hub request station k, east on M6 in the request band to bank k's `rq_`
       pins; those of banks 1 to 3 share the band over `u_bank0` and jog to
       neighbouring tracks
     - chosen by repair
   * - return 0
     - 403
     - `u_bank0`'s pins across the 2.16 um halo on M4 into hub return
       station 0
     - none
   * - return 1
     - 403
     - west on M6 in the return band over `u_bank0` into hub return station 1,
       about 66 um
     - none
   * - return 2
     - 403
     - west on M6 in the return band over `u_bank1`, down on M7 to y 2.2 to
       44 um, west over `u_bank0` into hub return station 2
     - one station of BUFx4, three columns, in the channel between `u_bank0`
       and `u_bank1` at y 2.16 to 44 um
   * - return 3
     - 403
     - west on M6 in the return band over `u_bank2`, down on M7 to y 47 to
       88 um, west over `u_bank1` and `u_bank0` into hub return station 3
     - two stations of BUFx4, three columns each, in the monitor gap and in
       the channel between `u_bank0` and `u_bank1`, both at y 47 to 88 um

The return stations' repeaters are placed, in the order of the bank's pins,
by the flow's bus stage before global placement, so that the wires keep their
order in the band. The longest segment is `u_bank2`'s return bus to its
station, about 82 um west and 50 to 90 um down on M7.

Flat slack of the segments
--------------------------

Run top-10 gives the first flat figures: `scripts/flat_timing.sh run` on the
flow's final netlists and extracted SPEF of both levels (top-10 and bank-11),
in `func`, with propagated clocks. Top-10 left out the post-route ECO, so its
hold is unrepaired. Setup slack of each segment at SS, hold slack at FF, and
the margin left inside the 533 ps budget of each partition port at SS:

========= ================ ================ ================ ================
bus       `u_bank0`        `u_bank1`        `u_bank2`        `u_bank3`
========= ================ ================ ================ ================
write     +115.1 / -60.0   +57.3 / -116.2   -42.8 / -187.2   -84.7 / -220.2
request   +311.9 / +139.9  +240.7 / +47.4   +202.4 / +52.2   +225.0 / +75.1
return    +425.3 / +274.4  +309.7 / +257.0  +200.1 / +37.3   +228.7 / +71.6
========= ================ ================ ================ ================

(setup at SS / budget margin at SS, in ps)

========= ======== ======== ======== ========
hold, FF  `u_bank0` `u_bank1` `u_bank2` `u_bank3`
========= ======== ======== ======== ========
write     +79.6    +120.4   +144.1   +148.5
request   +74.4    +63.4    +75.1    +65.7
return    -61.2    -14.2    +67.1    +57.9
========= ======== ======== ======== ========

On the extracted wires the hub's registers arrive at 531.5 ps at SS (mean of
6,740) and each bank's at 459.8 to 479.3 ps, 52 to 72 ps earlier, where the
clock tree stage's estimate had them within 11.2 ps. That early bank clock
costs the write bus its setup and the return buses of `u_bank0` and `u_bank1`
their hold. The shift mode was not run on this
layout. The full reports are in `runs/flat_top10/`.
