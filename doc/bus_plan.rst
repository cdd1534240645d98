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

Run top-12 gives the figures below: `scripts/flat_timing.sh levels` on the
netlists and extracted parasitics that sign-off wrote for top-12 and the bank
(bank-11's layout, rebuilt identically), from `make signoff`, with propagated
clocks, at SS and FF in `func`. Setup slack of each segment at SS, and the
margin left inside the 533.3 ps budget of each partition port at SS:

========= ================ ================ ================ ================
bus       `u_bank0`        `u_bank1`        `u_bank2`        `u_bank3`
========= ================ ================ ================ ================
write     +239.7 / +64.4   +206.9 / +34.8   +153.6 / -16.2   +140.6 / -27.0
request   +322.5 / +157.0  +291.8 / +137.3  +292.7 / +234.3  +461.4 / +272.6
return    +407.2 / +239.6  +320.2 / +146.7  +130.0 / -46.7   +167.1 / +4.0
reset     +441.3 / +288.5  +412.5 / +265.2  +378.9 / +235.5  +370.5 / +228.9
========= ================ ================ ================ ================

(setup at SS / budget margin at SS, in ps)

=========== ======== ======== ======== ========
hold        `u_bank0` `u_bank1` `u_bank2` `u_bank3`
=========== ======== ======== ======== ========
write, SS   +71.5    +140.1   +148.3   +187.8
write, FF   +30.2    +55.8    +41.4    +99.4
request, SS +79.3    +58.2    +78.2    +40.3
request, FF +24.9    +16.0    +21.4    -6.2
return, SS  -3.4     -8.3     +174.9   +136.1
return, FF  -11.2    -12.2    +101.8   +86.7
=========== ======== ======== ======== ========

Every segment meets setup. The write buses of `u_bank2` and `u_bank3` and the
return bus of `u_bank2` (`rt_valid`, 46.7 ps) take more of the cycle outside
the partition than its 533.3 ps budget allows, although the flat paths meet
setup. The return buses of `u_bank0` and `u_bank1` miss hold by up to
12.2 ps at FF, where their early outside delay falls below the 0 ps budget,
and the request bus of `u_bank3` by 6.2 ps at FF. Flat timing puts the
banks' registers at 508.9 to 518.6 ps at SS against the hub's 514.5 ps, so
these misses come from the paths, not from the clock balance. The `shift`
mode gives the same hold misses and meets setup. The summaries of all four
runs are in `runs/flat_top12/`; top-10's first flat figures are in
`runs/flat_top10/`.
