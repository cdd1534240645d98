Lorne-ASU bus plan
==================

Every long bus of the top is a single-cycle segment between a hub station and a
bank station, with repeaters but no register on the way. The layout figures
below are read from the final database of run top-15b with bank-15, and the
slack figures from flat timing of the same pair. The positions of the banks,
channels and monitor gap are given in the integration guide (Outline and
placement), and the bank's pin bands in its Pins section.

Stations
--------

Each hub station register drives its bit from `QN` through an inverter, and
each bank station registers its port once.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - hub station
     - bank station
   * - write
     - 393, one tree for all four banks
     - `u_hub.u_setup.wq_planes`, `wq_slot`, `wq_attr`, `wq_valid`
     - `write_planes`, `write_slot`, `write_attr`, and `wq_valid` into the
       write clock gate's enable and `write_valid`
   * - request k
     - 23 each
     - `u_hub.u_read.u_arbiter.g_station[k]` (`slot`, `mask`, `warp`,
       `attr`) and `u_hub.u_read.u_arbiter.rq_valid[k]`
     - `request_slot`, `request_mask`, `request_warp`, `request_attr`, and
       `rq_valid` into `request_valid`
   * - return k
     - 403 each
     - `u_hub.u_read.u_return.g_station[k]` (`planes`, `mask`, `warp`,
       `attr`), its clock gate `u_gate.u_icg` enabled from `rt_valid`
       through an OR2, and `u_hub.u_read.u_return.bank_credit[k]` from
       `rt_credit` through an AND2
     - `rt_planes`, `rt_mask`, `rt_warp`, `rt_attr`, `rt_valid`, `rt_credit`
   * - core reset
     - 1, one net for all four banks
     - `u_hub.u_reset.bank_rst_n`
     - `local_reset`
   * - scan feeds
     - 4 chains and `scan_en`
     - none (top ports `scan_in[3:0]`, `scan_out[3:0]`, `scan_en`)
     - first and last flop of each bank chain (integration guide, Scan)

In top-15b the write station's registers stand in the hub at x 19.9 to 71.2 um
and y 97.5 to 170.6 um, the request stations' registers that stay in the hub at
y 132.0 to 136.4 um, and the reset register at (56.86, 130.68) um. Return
stations 0 and 1 stand at y 91.3 to 134.5 um, return station 2 at y 4.1 to 54.3
um and return station 3 at y 47.5 to 84.2 um, all between x 38.3 and 74.2 um.

Note that placement drew 33 registers and two clock gates of request stations 1
to 3 out of the hub towards their banks. Nine registers of station 1 and five
of station 2, with the clock gates of stations 2 and 3, stand in the channel
after `u_bank0` (x 134.0 to 138.5 um, y 135.8 to 156.3 um), and ten registers
of station 2 and nine of station 3 stand in the monitor gap (x 198.0 to 211.0
um, y 145.3 to 159.3 um). The registers that sign-off's clocks row names
(`g_station[2].warp[1]` and `g_station[2].attr[1]`) are among those in the
monitor gap. For these bits the long wire lies ahead of the station register,
on the hub's own paths, and the segment from the station to the bank is short.

Layers and tracks
-----------------

Over a bank the top has M6 as its only horizontal layer and M7 as its only
vertical one, because the bank routes M1 to M5 and the top blocks M5 over each
bank instance. M6 has 2,733 tracks of 0.064 um over the 174.96 um height. Every
bank has its pins at the same heights, so the return buses of `u_bank2` and
`u_bank3` leave the pin band for bands of their own further south. The tables
give the M6 wires of each bus at the middle of each bank that it crosses
(count of distinct tracks, and the lowest and highest track):

.. list-table::
   :header-rows: 1

   * - bus
     - over `u_bank0`
     - over `u_bank1`
     - over `u_bank2`
   * - write
     - 393, y 111.120 to 173.584
     - 393, y 85.584 to 173.584
     - 393, y 106.320 to 173.584
   * - request 1
     - 14, y 132.944 to 137.104
     -
     -
   * - request 2
     - 8, y 133.520 to 135.760
     - 14, y 98.128 to 153.936
     -
   * - request 3
     - 14, y 107.920 to 134.800
     - 14, y 98.960 to 134.800
     - 23, y 98.064 to 135.888
   * - return 1
     - 403, y 52.944 to 134.864
     -
     -
   * - return 2
     - 403, y 0.272 to 55.696
     - 405, y 0.528 to 143.440
     -
   * - return 3
     - 403, y 38.416 to 91.344
     - 403, y 36.432 to 99.856
     - 403, y 33.936 to 132.560
   * - core reset
     - 1, y 132.368
     - 1, y 132.240
     - 1, y 132.752
   * - `scan_en`
     - 2, y 127.568 to 153.680
     - 1, y 132.048
     - 1, y 132.880
   * - scan, bank to bank
     - 4, y 110.352 to 133.072
     - 4, y 119.504 to 133.328
     - 4, y 133.136 to 133.456
   * - `scan_out` to the top
     - 4, y 32.144 to 122.576
     - 4, y 27.408 to 129.360
     - 4, y 90.768 to 130.000

Request 0 and return 0 never cross a bank. Where a bit of a bus takes more
than one track over a bank, it jogs on M7 over that bank. The bands overlap
more than the pin bands suggest (the write bus reaches down to y 85.6 um
over `u_bank1`, into the band of return 3), because the detailed router was
free to move wires between tracks.

Bus routes and repeater sites
-----------------------------

Repeaters are named by the step that placed them. `bus_` cells are the bus
stage's stations, placed before global placement in the order of the bank's
pins, so that the wires keep their order in the band. `place` and `wire`
cells come from repair of slew and capacitance at placement, `hold` cells from
hold repair, and `port` cells are the top's port buffers. The write bus
inverters behind the hub station registers carry the synthesis names
(`_NNNNN_`). No bus uses a cell or port inside a bank, so there are no
feedthroughs. Every bus crosses a bank over the top of the macro on M6 and M7.
Coordinates are cell origins in um. Unless a row says otherwise, a site serves
one bank only.

.. list-table::
   :header-rows: 1

   * - bus
     - route
     - repeater sites
   * - write
     - from the station in the hub's north half, east on M6 over `u_bank0`,
       `u_bank1` and `u_bank2`, with a tap down to M4 at each bank's `wq_`
       pins in the halo and the channels
     - 396 inverters (INVx1 to INVx4) and 109 buffers (`place` BUFx2 to
       BUFx4, two `wire` BUFx16f) in the hub at x 21.924 to 75.276, y 133.920
       to 172.800, shared by all four banks. 13 `place` BUFx2 in the channel
       after `u_bank0` at x 134.028 to 135.648, y 151.200 to 172.800, on the
       branches to `u_bank1` to `u_bank3`
   * - request 0
     - mostly M4 across the 2.16 um halo
     - 23 INVx1 and 3 `hold` HB4xp67 in the hub at x 51.462 to 75.330,
       y 132.840 to 136.350
   * - request 1
     - east on M6 over `u_bank0`
     - 14 `place` BUFx2 in the hub at x 53.622 to 68.526, y 132.840 to
       134.460, and 23 INVx1 with 8 `hold` HB4xp67 in the channel after
       `u_bank0` at x 138.078 to 139.266, y 133.380 to 156.600
   * - request 2
     - east on M6 over `u_bank0` and `u_bank1`
     - 8 INVx2 in the hub at x 56.916 to 75.276, y 133.380 to 135.000,
       5 INVx1 and INVx2 in the channel after `u_bank0` at x 134.028 to
       139.266, y 135.540 to 146.880, and 10 INVx1 with 3 `hold` HB4xp67 in
       the monitor gap at x 197.964 to 221.346, y 144.450 to 159.030
   * - request 3
     - east on M6 over `u_bank0` to `u_bank2`, with M7 jogs over each
     - 14 inverters and 11 `place` buffers in the hub at x 53.082 to 68.526,
       y 132.570 to 135.000, and 9 inverters with one `wire` BUFx16f in the
       monitor gap at x 197.964 to 216.540, y 151.470 to 158.760
   * - return 0
     - from `u_bank0`'s pins across the halo on M4 into the hub
     - 9 `hold` HB4xp67 and one `place` BUFx2 in the hub at x 46.926 to
       75.114, y 94.230 to 132.300
   * - return 1
     - west on M6 over `u_bank0`, with 168 M7 jogs over it between y 40.5
       and 135.8 um, into the hub
     - 279 `wire` buffers (BUFx2 to BUFx12f) in the channel after `u_bank0`
       at x 134.028 to 138.996, y 72.630 to 132.570, and 403 `place` BUFx2
       and 260 `wire` buffers in the hub at x 28.188 to 75.222, y 73.440 to
       133.380
   * - return 2
     - west on M6 over `u_bank1`, down on M7 in the channel after `u_bank0`
       to the station, west on M6 over `u_bank0` in the band at y 0.3 to
       55.7 um into the hub
     - 351 `wire` and 323 `place` buffers in the monitor gap at x 197.964 to
       221.076, y 20.250 to 144.720. The `bus_` station of 403 BUFx4 in the
       channel after `u_bank0`, three columns at x 134.622, 136.512 and
       138.402, rows y 2.160 to 38.340, with 483 `place` and 4 `wire`
       buffers around it at x 134.028 to 139.158, y 2.160 to 143.640
   * - return 3
     - west on M6 over `u_bank2`, through both stations, west on M6 over
       `u_bank1` and `u_bank0` in the band at y 33.9 to 99.9 um into the hub
     - 164 `place` and 186 `wire` buffers in the channel after `u_bank2` at
       x 280.044 to 285.012, y 57.240 to 133.650. A `bus_` station of 403
       BUFx4 in the monitor gap, three columns at x 201.582, 209.520 and
       217.458, rows y 47.250 to 83.430, with 239 `place` and 140 `wire`
       buffers at x 197.964 to 221.184, y 32.400 to 132.840. A second `bus_`
       station of 403 BUFx4 in the channel after `u_bank0`, columns at
       x 134.622, 136.512 and 138.402, rows y 47.250 to 83.430
   * - core reset
     - east on M6 from the hub at y 132.2 to 132.8 um, one net tapping all
       four banks' `rst_n` pins
     - one INVx2 at (58.266, 130.950) and one `place` BUFx2 at (59.184,
       131.760) in the hub, shared by all four banks
   * - `scan_in[3:0]`
     - from the south pins north on M7 through the hub and its halo to
       `u_bank0`
     - 4 `port` BUFx2 in the hub at x 66.798 to 71.226, y 0.810 to 132.300
   * - bank to bank scan
     - each `scan_out[3:0]` straight to the next bank's `scan_in[3:0]` on M6
     - none
   * - `scan_out[3:0]`
     - from `u_bank3` west on M6 over `u_bank2` to `u_bank0`, down on M7 at
       the hub's east side to the south pins
     - 4 buffers (BUFx3, BUFx16f) in the monitor gap at x 197.964 to
       220.320, one BUFx3 at (134.028, 129.600) in the channel after
       `u_bank0`, and 11 in the hub at x 64.962 to 75.168
   * - `scan_en`
     - from its south pin north in the hub, east on M6
     - the `port` BUFx12 at (67.878, 0.270) and 3 `place` buffers in the hub,
       one `place` BUFx2 at (197.964, 147.960) in the monitor gap for
       `u_bank2` and `u_bank3`

The longest segment is `u_bank3`'s return bus, from x 287.7 um to return
station 3 through two `bus_` stations. Its nets carry 116 mm of wire, about
290 um a bit.

The process monitor
-------------------

The monitor's keep-out takes the south 20 um of the monitor gap, at x 199.736
to 219.736 um. Its rows are cut, so no repeater stands there, and no signal
wire of top-15b crosses it. The lowest cell above it stands at y 20.25 um. The
gap is 28.08 um wide so that it holds the monitor's 20 um with a 2.16 um halo
on either side, which neither 9.94 um channel can do. The south end of the gap
is also the part that no bus station needs. The return station of `u_bank2`
stands in the channel after `u_bank0` at y 2.16 to 38.34 um, and the stations
of `u_bank3` stand at y 47.25 to 83.43 um, so the buses need no site or track
in the keep-out.

Flat slack of the segments
--------------------------

`scripts/flat_timing.sh levels` times the top's and the bank's netlists and
parasitics that sign-off wrote for top-15b and bank-15, flat, with propagated
clocks, at SS and FF in `func` and `shift`, with 25 ps of setup and 8 ps of
hold uncertainty. For each bank and each bus of its ports it gives the worst
setup and hold slack of the paths through the ports, the budget margin (the
bank's 533.3 ps budget less the latest outside delay of any port of the
group), and the early margin (the earliest outside delay less the budget's
minimum, 25 ps for inputs and 0 ps for outputs). The summaries are in
`runs/flat_top15b/`, and each pin's figures are in the run's port list. The
banks' registers arrive later than the hub's, on average by 14.7 to 46.2 ps at
SS (hub 450.4 ps, banks 465.1 to 496.6 ps) and by 12.7 to 46.7 ps at FF (hub
267.8 ps, banks 280.5 to 314.5 ps).

Figures at SS in `func`, in ps:

.. list-table::
   :header-rows: 1

   * - segment
     - setup
     - hold
     - budget margin
     - early margin
   * - write, `u_bank0`
     - +368.2
     - +31.9
     - +225.4
     - +3.4
   * - write, `u_bank1`
     - +304.1
     - +82.6
     - +168.9
     - +25.1
   * - write, `u_bank2`
     - +233.7
     - +111.0
     - +112.5
     - +49.7
   * - write, `u_bank3`
     - +197.1
     - +116.6
     - +105.4
     - +53.7
   * - request 0
     - +469.9
     - +31.6
     - +295.3
     - +7.4
   * - request 1
     - +450.1
     - +43.8
     - +307.6
     - +7.7
   * - request 2
     - +334.7
     - +71.8
     - +166.9
     - +39.8
   * - request 3
     - +252.9
     - +93.5
     - +113.5
     - +48.7
   * - return 0
     - +412.0
     - +7.3
     - +281.0
     - -40.7 (`rt_mask[6]`)
   * - return 1
     - +235.7
     - +132.1
     - +143.0
     - +49.1
   * - return 2
     - +60.9
     - +252.6
     - -106.5 (`rt_valid`)
     - +195.7
   * - return 3
     - +230.1
     - +160.5
     - +82.2
     - +114.1
   * - reset, `u_bank0`
     - +462.6
     - +182.1
     - +313.6
     - +75.9
   * - reset, `u_bank1`
     - +455.7
     - +184.6
     - +313.2
     - +75.5
   * - reset, `u_bank2`
     - +408.5
     - +229.7
     - +271.8
     - +113.7
   * - reset, `u_bank3`
     - +399.2
     - +238.2
     - +264.4
     - +120.1

Figures at FF in `func`, in ps:

.. list-table::
   :header-rows: 1

   * - segment
     - setup
     - hold
     - budget margin
     - early margin
   * - write, `u_bank0`
     - +609.9
     - -1.4
     - +370.9
     - -17.9 (`wq_planes[130]`)
   * - write, `u_bank1`
     - +540.4
     - +19.9
     - +313.7
     - -10.4 (`wq_planes[339]`)
   * - write, `u_bank2`
     - +469.6
     - +40.1
     - +264.6
     - +5.9
   * - write, `u_bank3`
     - +467.7
     - +39.0
     - +264.7
     - +4.0
   * - request 0
     - +681.5
     - -1.4
     - +427.7
     - -17.1 (`rq_attr[0]`)
   * - request 1
     - +671.9
     - +8.5
     - +426.3
     - -11.0 (`rq_warp[4]`)
   * - request 2
     - +610.5
     - +27.8
     - +357.6
     - +9.7
   * - request 3
     - +497.2
     - +29.5
     - +267.1
     - +5.6
   * - return 0
     - +618.9
     - +2.7
     - +390.8
     - -17.9 (`rt_mask[2]`)
   * - return 1
     - +517.9
     - +79.8
     - +301.3
     - +46.9
   * - return 2
     - +401.0
     - +154.3
     - +158.4
     - +131.7
   * - return 3
     - +509.7
     - +85.5
     - +275.2
     - +68.5
   * - reset, `u_bank0`
     - +678.6
     - +64.2
     - +435.6
     - +22.7
   * - reset, `u_bank1`
     - +668.2
     - +64.8
     - +432.3
     - +22.1
   * - reset, `u_bank2`
     - +630.3
     - +96.7
     - +400.0
     - +50.8
   * - reset, `u_bank3`
     - +627.1
     - +97.6
     - +398.8
     - +51.1

In `shift` every segment has the same hold slack and early margin as in
`func` and more than 4 ns of setup slack, so the same early margin misses are
reported and no budget margin is missed.

Every segment meets setup at both corners. Three results miss:

- Return 2 misses its budget by 106.5 ps at SS on `rt_valid` alone, whose
  outside delay is 639.8 ps. That path ends at the enable of return station
  2's clock gate, which takes its clock ahead of the station's registers. The
  next worst pin of that bus, `rt_planes[333]`, keeps 66.0 ps.
- Return 0 has an outside delay of -40.7 ps at SS on `rt_mask[6]` (-17.9 ps at
  FF on `rt_mask[2]`) against its 0 ps minimum, because `u_bank0`'s registers
  arrive after the hub's while its return wires are short. Its flat hold slack
  is still +7.3 ps at SS and +2.7 ps at FF.
- The write and request buses into `u_bank0` miss hold by 1.4 ps at FF, from
  `u_hub.u_setup.wq_planes[195]` to `u_bank0/write_planes[195]` on the worst
  path. The write and request buses into `u_bank0` and `u_bank1` also change
  sooner than the 25 ps that the bank's budget allows (the early margins
  above).

The scan feeds are not timed segment by segment. Flat timing reports no
figure for `scan_in`, `scan_out` or `scan_en` of the banks, although its
whole-design figures include those paths. Sign-off of top-15b, with the bank's
timing view, reads 1,852.2 ps of setup at SS in `shift` on the output path
from `u_bank3/scan_out[3]` to the top's `scan_out[3]`.
