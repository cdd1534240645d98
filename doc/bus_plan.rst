Lorne-ASU bus plan
==================

Every long bus of the top is a single-cycle segment between a hub station
and a bank station, with repeaters but no register on the way. The layout
figures below are read from the final database of run top-16b with bank-16,
except the write bus stations, which came with run top-18. They were not
read again on top-28, top-32 or top-34, which the flow placed afresh. The
slack figures come from flat timing of top-34 with bank-16. The positions
of the banks, channels and monitor gap are given in the integration guide
(Outline and placement), and the bank's pin bands in its Pins section.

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

In top-16b the write station's registers stand in the hub at x 8.4 to 56.0 um
and y 132.0 to 170.4 um, the request stations' registers that stay in the hub
at x 40.9 to 58.5 um and y 132.0 to 136.9 um, and the reset register at
(40.77, 89.91) um. Return stations 0 and 1 stand at y 91.5 to 136.4 um, return
station 2 at y 3.5 to 77.8 um and return station 3 at y 48.1 to 131.2 um, all
between x 27.2 and 58.2 um.

Note that placement drew 53 registers and two clock gates of request stations 1
to 3 out of the hub towards their banks. Nine registers of station 1 stand in
the channel after `u_bank0` (x 119.5 um, y 135.3 to 137.7 um). Stations 2 and 3
stand in the monitor gap (x 179.4 to 198.2 um, y 133.3 to 139.6 um) with their
clock gates, all but `rq_valid[2]` and `rq_valid[3]`, which stay in the hub.
The write station's `wq_valid[2]` stands in the monitor gap as well, at
(179.388, 134.730) um. For these bits the long wire lies ahead of the station
register, on the hub's own paths.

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
     - 394, y 67.344 to 173.648
     - 393, y 112.016 to 173.584
     - 393, y 85.392 to 173.584
   * - request 1
     - 14, y 118.544 to 137.296
     - 1, y 132.112
     -
   * - request 2
     - 1, y 133.584
     - 1, y 122.448
     -
   * - request 3
     - 1, y 140.688
     - 1, y 126.224
     - 23, y 124.688 to 135.888
   * - return 1
     - 403, y 72.912 to 136.016
     -
     -
   * - return 2
     - 403, y 0.208 to 45.072
     - 403, y 0.208 to 109.712
     -
   * - return 3
     - 403, y 39.056 to 94.288
     - 403, y 34.256 to 108.368
     - 403, y 41.552 to 131.280
   * - core reset
     - 1, y 132.752
     - 1, y 132.752
     - 1, y 132.752
   * - `scan_en`
     - 1, y 106.000
     - 2, y 133.520 to 133.648
     - 1, y 132.880
   * - scan, bank to bank
     - 4, y 133.008 to 133.456
     - 4, y 126.992 to 133.072
     - 4, y 129.296 to 133.648
   * - `scan_out` to the top
     - 4, y 35.152 to 42.768
     - 4, y 42.256 to 95.888
     - 4, y 85.456 to 87.312

Request 0 and return 0 never cross a bank. Because most of request stations 2
and 3 stand in the monitor gap, only their valid bits cross `u_bank0` and
`u_bank1`. Where a bit of a bus takes more than one track over a bank, it jogs
on M7 over that bank. The bands overlap more than the pin bands suggest (the
write bus reaches down to y 67.3 um over `u_bank0`, into the bands of returns
1 and 3), because the detailed router was free to move wires between tracks.

Bus routes and repeater sites
-----------------------------

Repeaters are named by the step that placed them. `bus_` cells are the bus
stage's stations, placed before global placement in the order of the bank's
pins, so that the wires keep their order in the band. `place` and `wire`
cells come from repair of slew and capacitance at placement, `hold` cells from
hold repair, and `port_buffer` cells are the top's port buffers. The write bus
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
     - from the station in the hub's north half, east on M6 over `u_bank0`
       to the first `bus_` station, on over `u_bank1` to the second, and on
       over `u_bank2`, with a tap down to M4 at each bank's `wq_` pins in the
       halo and the channels
     - From top-17 on, inverters and `place` buffers in the hub drive each
       net to `u_bank0` and the first station. The first station holds 393
       BUFx4 in the channel after `u_bank0` at x 118.206, 119.232 and
       120.258, y 135.000 to 170.370, and drives `u_bank1` and the second
       station. The second holds 392 BUFx4 in the monitor gap at x 182.466,
       189.216 and 195.966 over the same rows, and drives `u_bank2` and
       `u_bank3`. The `wq_valid` nets of `u_bank1` to `u_bank3` pass the
       stations up to their own bank, one repeater each. In top-18 the ECO
       upsized one repeater of the second station to BUFx8
   * - request 0
     - mostly M4 across the 2.16 um halo
     - 23 INVx1 and 7 `hold` HB4xp67 in the hub at x 43.200 to 59.346,
       y 132.570 to 135.540
   * - request 1
     - east on M6 over `u_bank0`
     - 6 `place` and 3 `wire` BUFx2 in the hub at x 44.334 to 59.184,
       y 132.300 to 134.190, and 23 INVx1 with 5 `hold` HB4xp67 in the
       channel after `u_bank0` at x 118.962 to 120.690, y 133.110 to 136.890
   * - request 2
     - `rq_valid` east on M6 over `u_bank0` and `u_bank1`, the other bits
       from the station in the monitor gap
     - one INVx4 in the hub at (44.010, 133.380), and 22 INVx1 with 17
       `hold` HB4xp67 in the monitor gap at x 179.388 to 199.152, y 132.840
       to 139.860
   * - request 3
     - east on M6 over `u_bank2` from the station in the monitor gap, and
       `rq_valid` from the hub over `u_bank0` and `u_bank1`
     - one INVx2 and one `place` BUFx4 in the hub at x 43.740 to 45.414,
       y 132.840 to 133.650, 17 INVx1 in the monitor gap at x 188.946 to
       199.314, y 133.650 to 137.430, and 5 INVx1 in the channel after
       `u_bank2` at x 260.496 to 260.658, y 134.190 to 136.080
   * - return 0
     - from `u_bank0`'s pins across the halo on M4 into the hub
     - none
   * - return 1
     - west on M6 over `u_bank0`, with M7 jogs over it, into the hub
     - 401 `place` BUFx2 and one `place` BUFx4 in the channel after
       `u_bank0` at x 118.044 to 120.150, y 92.610 to 135.540
   * - return 2
     - west from the pins into the monitor gap, down on M7 in the gap, west
       on M6 over `u_bank1` to the station in the channel after `u_bank0`,
       west on M6 over `u_bank0` in the band at y 0.2 to 45.1 um into the hub
     - 403 `place` BUFx2 and 403 `place` BUFx3 in the monitor gap at
       x 179.388 to 198.450, y 55.080 to 131.490. The `bus_` station of 403
       BUFx4 in the channel after `u_bank0`, three columns at x 118.206,
       119.232 and 120.258, rows y 2.160 to 38.340
   * - return 3
     - west on M6 over `u_bank2`, through both stations, west on M6 over
       `u_bank1` and `u_bank0` in the band at y 34.3 to 108.4 um into the hub
     - 403 `place` BUFx3 in the channel after `u_bank2` at x 258.012 to
       260.496, y 89.640 to 132.030. A `bus_` station of 403 BUFx4 in the
       monitor gap, three columns at x 182.466, 189.216 and 195.966, rows
       y 47.250 to 83.430. A second `bus_` station of 403 BUFx4 in the
       channel after `u_bank0`, columns at x 118.206, 119.232 and 120.258,
       rows y 47.250 to 83.430
   * - core reset
     - east on M6 from the hub at y 132.752 um, one net tapping all four
       banks' `rst_n` pins
     - one INVx3 at (43.146, 131.490) in the hub, shared by all four banks
   * - `scan_in[3:0]`
     - from the south pins north on M7 through the hub and its halo to
       `u_bank0`
     - 4 `port_buffer` BUFx2 in the hub at x 57.672 to 58.158, y 131.760
       to 132.030
   * - bank to bank scan
     - each `scan_out[3:0]` straight to the next bank's `scan_in[3:0]` on M6
     - none
   * - `scan_out[3:0]`
     - from `u_bank3` west on M6 over `u_bank2` to `u_bank0`, then south
       through the hub to the south pins
     - 4 `place` BUFx3 in the monitor gap at x 189.918 to 190.296, y 86.400
       to 87.210, 4 `place` BUFx3 at x 120.528, y 42.120 to 42.930 in the
       channel after `u_bank0`, and 4 `wire` BUFx16f at x 58.320, y 0.810 to
       1.620 in the hub
   * - `scan_en`
     - from its south pin north in the hub, east on M6
     - the `port_buffer` BUFx12 at (57.132, 0.540) and 3 `place` buffers
       (BUFx2, BUFx5) in the hub, 2 `place` BUFx2 in the channel after
       `u_bank0` at x 118.044 to 120.582, y 132.030 to 133.380, for `u_bank1`
       and `u_bank2`, and one `place` BUFx6f at (197.748, 133.920) in the
       monitor gap for `u_bank3`

The longest segment is `u_bank3`'s return bus, from x 263.1 um to return
station 3 through two `bus_` stations. Its nets carry 112 mm of wire, about
280 um a bit.

The process monitor
-------------------

The monitor's keep-out takes the south 20 um of the monitor gap, at x
179.432 to 199.432 um. Its rows are cut, so no repeater stands there, and no
signal wire of top-16b crosses it. This was not probed on top-32 or
top-34. The lowest row above it starts at y 20.25 um and holds only tap and
decap cells, and the lowest repeater above it stands at y 47.25 um. The gap is 24.624 um wide
so that it holds the monitor's 20 um with a halo on either side, which
neither 7.344 um channel can do. The south end of the gap is also the part
that no bus station needs. The return station of `u_bank2` stands in the
channel after `u_bank0` at y 2.16 to 38.34 um, and the stations of `u_bank3`
stand at y 47.25 to 83.43 um, so the buses need no site or track in the
keep-out.

Flat slack of the segments
--------------------------

`scripts/flat_timing.sh levels` times the top's and the bank's netlists and
parasitics that sign-off wrote for top-34 and bank-16, flat, with propagated
clocks, at SS and FF in `func` and `shift`, with 25 ps of setup and 8 ps of
hold uncertainty. For each bank and each bus of its ports it gives the worst
setup and hold slack of the paths through the ports, the budget margin (the
bank's 533.3 ps budget less the latest outside delay of any port of the
group), and the early margin (the earliest outside delay less the budget's
minimum, 25 ps for inputs and 0 ps for outputs). The check writes a summary
and a port list with each pin's figures for every corner and mode. The
summaries of top-34 are kept in `runs/flat_top34/`, those of top-32 in
`runs/flat_top32/`, those of top-28, top-26, top-25, top-23 and top-22 in
`runs/flat_top28/`, `runs/flat_top26/`, `runs/flat_top25/`,
`runs/flat_top23/` and `runs/flat_top22/`, and those of top-16b in
`runs/flat_top16b/`. In top-34 the banks' registers arrive on average 22.0
ps to 11.0 ps before the hub's at SS (hub 462.9 ps, banks 440.9 to 451.9 ps)
and from 4.3 ps before to 8.7 ps after it at FF (hub 271.6 ps, banks 267.3
to 280.3 ps). The earlier runs are kept for comparison. In top-32 the banks
arrived 20.4 ps to 9.4 ps before the hub's at SS (hub 461.3 ps) and from 3.1
ps before to 9.9 ps after it at FF (hub 270.4 ps), with the same bank
figures as top-34. In top-28 they arrived 16.2 ps to 3.5 ps before the hub's
at SS and 0.5 ps to 17.1 ps after it at FF.

Figures of top-34 at SS in `func`, in ps:

.. list-table::
   :header-rows: 1

   * - segment
     - setup
     - hold
     - budget margin
     - early margin
   * - write, `u_bank0`
     - +354.5
     - +97.9
     - +164.2
     - +59.6
   * - write, `u_bank1`
     - +291.8
     - +152.5
     - +95.2
     - +115.9
   * - write, `u_bank2`
     - +213.8
     - +223.2
     - +13.4
     - +186.5
   * - write, `u_bank3`
     - +186.5
     - +233.6
     - +2.6
     - +195.4
   * - request 0
     - +425.2
     - +135.5
     - +219.4
     - +75.3
   * - request 1
     - +382.2
     - +144.1
     - +166.8
     - +110.1
   * - request 2
     - +449.6
     - +76.3
     - +267.3
     - +48.9
   * - request 3
     - +296.3
     - +133.4
     - +197.6
     - +107.2
   * - return 0
     - +456.3
     - +74.3
     - +270.0
     - +27.2
   * - return 1
     - +367.0
     - +48.6
     - +221.4
     - +2.2
   * - return 2
     - +218.0
     - +159.5
     - +55.2
     - +112.6
   * - return 3
     - +274.9
     - +136.4
     - +109.5
     - +91.7
   * - reset, `u_bank0`
     - +413.3
     - +233.0
     - +229.1
     - +169.3
   * - reset, `u_bank1`
     - +493.2
     - +179.0
     - +306.7
     - +103.6
   * - reset, `u_bank2`
     - +323.0
     - +325.2
     - +134.2
     - +248.9
   * - reset, `u_bank3`
     - +312.1
     - +336.4
     - +123.6
     - +258.6

Figures of top-34 at FF in `func`, in ps:

.. list-table::
   :header-rows: 1

   * - segment
     - setup
     - hold
     - budget margin
     - early margin
   * - write, `u_bank0`
     - +619.9
     - +36.8
     - +356.4
     - +14.8
   * - write, `u_bank1`
     - +584.7
     - +60.0
     - +325.9
     - +39.4
   * - write, `u_bank2`
     - +545.4
     - +96.7
     - +282.7
     - +73.6
   * - write, `u_bank3`
     - +523.9
     - +101.5
     - +268.9
     - +77.7
   * - request 0
     - +655.6
     - +48.4
     - +388.4
     - +20.3
   * - request 1
     - +602.2
     - +54.5
     - +327.5
     - +37.1
   * - request 2
     - +648.6
     - +32.9
     - +397.6
     - +16.4
   * - request 3
     - +565.5
     - +51.9
     - +350.1
     - +38.1
   * - return 0
     - +642.5
     - +31.9
     - +410.2
     - +13.9
   * - return 1
     - +589.8
     - +30.8
     - +357.5
     - +11.3
   * - return 2
     - +485.8
     - +98.0
     - +243.8
     - +78.8
   * - return 3
     - +518.6
     - +90.7
     - +275.9
     - +73.6
   * - reset, `u_bank0`
     - +649.7
     - +90.5
     - +389.3
     - +61.9
   * - reset, `u_bank1`
     - +682.4
     - +65.4
     - +425.3
     - +34.6
   * - reset, `u_bank2`
     - +602.3
     - +133.1
     - +343.9
     - +104.2
   * - reset, `u_bank3`
     - +596.0
     - +137.8
     - +339.2
     - +108.2

In `shift` every segment has the same hold slack and early margin as in
`func` and more than 4.2 ns of setup slack, and every margin is met.

Every segment meets setup and hold at both corners. Flat setup is +6.3 ps
at SS, on a path inside the hub, and flat hold is +16.4 ps at SS and
+4.0 ps at FF, where top-32 missed hold by 6.6 ps at SS on a top-level scan
path (`scan_in[5]` into return port 1). Every late budget is met. The write
bus is the closest, with 2.6 ps of budget margin into `u_bank3` on
`wq_planes[4]` and `wq_planes[45]` and 13.4 ps into `u_bank2` on
`wq_planes[45]`. In top-29 an HB4xp67 of the ECO's hold repair on the hub's
write station output put `u_bank3`'s `wq_planes[45]` 37.9 ps over its
budget, because that net feeds the write stations of every bank. From
top-32 on the tree stage and the ECO hold every bank input to its late
budget. Return 3's `rt_valid`, which ran 39.2 ps over in top-23 behind a
BUFx3 at 137.8 ps of slew and two station BUFx4, keeps 109.5 ps in top-34.

Request 2 changed most against top-32. It gained 29.0 ps of setup and
lost 25.2 ps of hold and 25.1 ps of early margin at SS, and 16.7 ps, 14.7 ps
and 14.6 ps at FF. Its station registers in the monitor gap are among the
34 registers whose clock lost the branch pad `outside_branch_2_pad_0`
(32.8 ps at SS) in the ECO's clock tail round of top-34. The paths were not
compared one by one. Request 3, whose station shares that branch, changed
by at most 2.3 ps, and why has not been traced.

Every early budget is met. Return 0's outputs reach return station 0's
registers without a cell on the way, and their clock arrives after
`u_bank0`'s mean register. Up to top-25 the outside delay of 201 of these
pins fell below the 0 ps minimum, by up to 49.2 ps at SS and 22.9 ps at FF
on `rt_planes[96]`, and from top-26 on the ECO's second round holds such
outputs to their early budget. In top-34 it held 77 outputs of `u_bank0`
and 119 of `u_bank1`, and return 0 keeps 27.2 ps of early margin at SS and
13.9 ps at FF (`rt_planes[312]`). The closest output is return 1's
`rt_attr[0]` (2.2 ps at SS). From top-32 on the tree stage also holds the
bank inputs to their early budget, and in top-34 it held 196 of them, 174
of `u_bank0`. The closest inputs are `u_bank0`'s write inputs (14.8 ps of
margin at FF, `wq_planes[233]`), `u_bank2`'s request inputs (16.4 ps,
`rq_attr[0]`) and `u_bank0`'s request inputs (20.3 ps, `rq_valid`), and
`u_bank0`'s `rst_n` keeps 61.9 ps. `u_bank0`'s `wq_planes[281]`, which
missed its early budget by 3.1 ps at FF in top-29, keeps 45.7 ps.

The scan feeds are not timed segment by segment. Flat timing reports no
figure for `scan_in`, `scan_out` or `scan_en` of the banks, although its
whole-design figures include those paths. Sign-off of top-34, with the bank's
timing view, reads 1,992.5 ps of setup at SS in `shift` on the output path
from `u_bank3/scan_out[3]` to the top's `scan_out[3]` (top-16b: 1,987.7 ps).
