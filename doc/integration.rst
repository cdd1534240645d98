Lorne-ASU integration guide
===========================

Lorne-ASU comes to chip integration as two hard macros in ASAP7. The top
(`asu_top`) holds the hub with its two 64x28 SRAMs and four instances of the
bank partition (`u_bank0` to `u_bank3`, west to east). The bank (`asu_bank`)
holds three 256x128 SRAMs and is delivered as a macro of its own, because the
top's netlist refers to it. The core clock is 1.125 GHz at SS
(`clk`, 888.9 ps), and the APB registers run on `pclk`.

Release 1.4 carries run top-34 and run bank-16. Top-34 was built by the
flow of commit c6555c7 with `make -j4 signoff` in a clone, on a copy of
top-32's build folder, so the bank and the top's stages before the ECO
were taken by key and bank-16 is unchanged. Top-34 repeats the stages of
top-32, with the same figures in the logs of the tree stage and both ECO
rounds, and adds a clock tail round at the end
of the post-route ECO (see Clocks and resets). Like top-32 it keeps the
outline, bank placement and pins of top-22, which are those of top-16b (the
run of release 1.0), the write bus stations of top-18, the supply grid of
top-28 and the two-round post-route ECO of top-26. Its tree stage copies a
clock gate beside each group of two or more of its registers in another
region, and it pads the free registers of each region outside the hub. The
tree stage and the ECO both repair hold with the margins at the bank edges
and hold every bank pin to its budgets (see Port budgets). A figure from an
earlier run says so.

Sign-off of top-34 reads SIGNOFF PASS at both levels, with 29 checks passed
at the top and 27 at the bank. Every own check of the project passes as
well, flat timing and the top's clock tree check included (see Status).

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - macro
     - outline (um)
     - signal pins
     - routing inside
     - supply pins
   * - `asu_top`
     - 317.088 x 174.96
     - 1,402 on the west, north and south edges
     - signals M1 to M7, supply grid up to M9
     - 24 VDD and 24 VSS straps on M9, 3.2 um wide, full height
   * - `asu_bank`
     - 54.0 x 174.96
     - 830 on the west edge, all on M4
     - M1 to M5
     - 10 VDD and 10 VSS straps on M5, 0.12 um wide at a pitch of 5.4 um

Both levels were laid out and checked in R0 only. You can mirror a macro
(MX or MY), which keeps every layer's routing direction, but you must not
rotate it by 90 degrees, which would turn its M4 and M5 pins and its M8 and
M9 straps across their layers' directions.

Every bank stands in R0 at y = 0, full height, as top-22 placed it. The
placement file of top-34's hand-off set gives the same origins. From the
west:

.. list-table::
   :header-rows: 1

   * - part
     - x from (um)
     - x to (um)
   * - hub
     - 0
     - 59.616
   * - halo
     - 59.616
     - 61.776
   * - `u_bank0`
     - 61.776
     - 115.776
   * - channel
     - 115.776
     - 123.120
   * - `u_bank1`
     - 123.120
     - 177.120
   * - monitor gap
     - 177.120
     - 201.744
   * - `u_bank2`
     - 201.744
     - 255.744
   * - channel
     - 255.744
     - 263.088
   * - `u_bank3`
     - 263.088
     - 317.088

The hub is set at 59.4 um, and the first bank snaps east to the 0.432 um bank
grid, so the rows of the hub reach 0.216 um further than that before the
bank's 2.16 um halo.

The warp table SRAMs stand in the hub in R0 at x = 6.48 um,
`u_hub.u_read.u_table.u_sram_high.u_ram` at y = 16.512 um and
`u_hub.u_read.u_table.u_sram_low.u_ram` at y = 33.552 um, each under both
straps of an M8 supply pair.

The top's abstract obstructs M1 to M9 over the whole outline, so no chip wire
may cross the macro. The top blocks M5 over each bank instance itself. It is
laid out on a copy of the bank's abstract without the M5 obstruction, and its
final database then carries the delivered bank abstract, which obstructs M5
over the whole bank. That abstract is the one in the hand-off set (see
Hand-off views).

A 20 x 20 um keep-out for the process monitor lies on the south edge of the
top, from (179.432, 0) to (199.432, 20.0) um, centred in the monitor gap. It
has a placement blockage and routing blockages on M1 to M6, and its rows are
cut. A probe on top-23's final DEF, which is not committed, found no cell
with its origin in it and no signal wire entering it on any layer, and it
was not repeated on top-25 or any later run. The supply grid crosses it with
three M8 straps (VDD at y 1.0 and 17.996 um, VSS at y 4.0 um), the edge of
the VSS strap at y 20.996 um, three M9 straps (VSS at x 181.084 and 193.964
um, VDD at x 187.524 um) and the edge of the VDD strap at x 200.404 um. No
bump centre lies over it, but the VDD bump at (200.404, 17.996) um and the
VSS bump at (181.084, 20.996) um stand within 1 um of its edges. Note that
the abstract does not open the keep-out. If the monitor is to stand there,
cut the obstruction of M1 to M6 out of the abstract over that box, and check
both bumps against the monitor.

North of the keep-out the gap holds bus repeaters. In top-20 it contains a
return station of `u_bank3` (403 BUFx4) and the second write bus station
(394 BUFx4, in rows from y 135.0 um). The channel after `u_bank0` contains the
return stations of `u_bank2` and `u_bank3` (806) and the first write bus
station (395). These counts were not taken again on top-22, whose placement
is top-20's up to global routing, on top-23 to top-26, which keep top-22's
placement and add only the ECO's cells, or on top-28, top-32 and top-34,
which were placed afresh by the flow. The bus plan gives their sites.

Pins
~~~~

The pin-order files (`pins/LEVEL.EDGE.pins`) give every signal pin of one edge
in order along the edge, with its layer and the centre of its shape. The pins
of top-22 lie in these bands (centres), exactly where they lie in top-20, and
the pin files of top-34's hand-off set give the same bands:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - from (um)
     - to (um)
     - pins, from the south or west end
   * - west (y)
     - M4
     - 121.212
     - 167.868
     - 8 `retire_*`, 11 `read_*`, 72 `launch_*`, 396 `setup_*`
   * - north (x)
     - M5 (476) and M7 (330)
     - 5.916
     - 61.264
     - 403 `sp1_*` up to x 35.664 um, then 403 `sp0_*` from x 33.180 um,
       interleaved where they meet
   * - south (x)
     - M5 (68) and M7 (41)
     - 1.884
     - 58.332
     - 88 APB pins, 17 scan pins, `clk` (7.260), `rst_n` (57.468),
       `presetn` (57.564) and `pclk` (57.660)

The north pins keep off the hub's M5 supply straps, as the south pins do.

The bank's pins of bank-16 are all on its west edge on M4, 0.096 um apart:

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - y from (um)
     - y to (um)
   * - `rt_*` (return bus)
     - 403
     - 93.948
     - 132.540
   * - `clk`
     - 1
     - 132.636
     - 132.636
   * - `rst_n`
     - 1
     - 132.732
     - 132.732
   * - `scan_en`, `scan_in[3:0]`, `scan_out[3:0]`
     - 9
     - 132.828
     - 133.596
   * - `rq_*` (request bus)
     - 23
     - 133.692
     - 135.804
   * - `wq_*` (write bus)
     - 393
     - 135.900
     - 173.532

Power
-----

The top is fed only through its M9 straps. Top-34 keeps the grid of top-28,
which is top-20's with a grid added over each warp table SRAM. It is built as
follows:

- M8 straps 2.0 um wide in VDD and VSS pairs 1 um apart, VDD below, eleven
  pairs from the south edge to the north edge at a pitch of 16.996 um (VDD at
  y = 1.0 + 16.996k um, VSS at y = 4.0 + 16.996k um, k from 0 to 10).
- A further strap of each rail in the gaps on either side of the middle pair
  and in the gap below them, VDD at y 59.488, 76.484 and 93.480 um and VSS at
  y 64.484, 81.480 and 98.476 um. The gap below (y 55 to 72 um) holds the
  warp table's clock gates in the hub's west column, where VSS rose 9 mV
  between the straps in top-18's own check.
- M9 straps 3.2 um wide alternating between the rails every 6.44 um, VDD at
  x = 7.204 + 12.88k um and VSS at x = 13.644 + 12.88k um (k from 0 to 23).
- Via stacks from M8 down to the M5 straps of the hub and of each bank, only
  where an M8 strap crosses an M5 strap, five cuts in a row.
- Over each warp table SRAM, M5 straps 0.12 um wide at a pitch of 1.2 um
  with stacks to the M8 pair above, and the hub's M5 straps cut within the
  SRAM's 1 um halo (the top's setting `sram_grid local`, the default from
  top-28 on).

Each rail is fed at 40 bumps (8 columns by 5 rows), on every third of its M9
straps where they cross its M8 strap of every other pair from the second. The
VDD bumps stand at x = 7.204 + 38.64i um (i from 0 to 7) and
y = 17.996 + 33.992j um (j from 0 to 4). The VSS bumps take every third VSS
strap from the second, at x = 26.524 + 38.64i um and y = 20.996 + 33.992j um,
so each stands 19.32 um east of and 3.0 um above a VDD bump. The nearest VDD
and VSS bumps are 19.55 um apart. These are the power sources that the
top's sign-off configuration lists (written by `scripts/bump_sources.tcl`),
and every drop figure below assumes exactly these points. If your bump map
differs, the drop inside the top has to be analysed again. Note that the
abstract's VDD and VSS pins also carry small shapes on M1, M2, M5 and M8
where rails and straps end at the outline. Connect the supply at the M9
straps only.

The bank takes its supply along its whole M5 straps.

The specification's static drop limit of 2.5% on each rail is shared as 2.2%
at the top and 0.3% inside a bank. The SRAM models are typical only, so every
power and drop figure is an estimate. The SRAMs are counted as follows:

.. list-table::
   :header-rows: 1

   * - SRAM
     - count
     - required
     - sign-off
     - `check_ir.tcl`
   * - `fakeram_256x128`
     - 3 in each bank
     - 6 mW
     - 6.0 mW, its Liberty power at the workload (about 3.18 mW) and 2.83 mW
       added (18.03 mW for the three in bank-16)
     - inside the bank's 19.63 mW of bank-16
   * - `fakeram7_64x28`
     - 2 in the hub
     - 1 mW
     - its Liberty power at the workload, nothing added (3.165 and
       3.160 mW in top-34, as `check_ir.tcl` reads it)
     - 1 mW each

Sign-off and `scripts/check_ir.tcl` count each bank at the 19.63 mW that
bank-16's sign-off measured. In top-34 sign-off's `ir` check passes on both
rails with the SRAMs at their Liberty power, and the own check at the
required power passes as well. The worst terminal in sign-off is `u_bank3`'s
feed on both rails.

Note that sign-off counts each 64x28 SRAM at its Liberty power at the
workload (about 3.2 mW), more than three times the specification's 1 mW. It
cannot be given the required power, because it refuses a negative addition
for the SRAM, so `scripts/check_ir.tcl` gives the figure at 1 mW. Run at
3.2 mW for each SRAM on top-20, the own check read 2.79% on VDD and 3.09%
on VSS at `u_sram_low`, within 0.07 points of sign-off. That case was not
run on top-22 or any later run.

Without the local grid, sign-off missed 2.2% at `u_sram_low`. Run on top-22
alone (`--only ir`), sign-off 1.6d read 2.7264% on VDD and 3.0224% on VSS,
and on top-23, top-25 and top-26 it read 2.7266% and 3.0226%, so the ECO's
hold buffers left the drop where it was. Top-27 was the first full run on
the local grid and read 2.18% on VDD and 1.89% on VSS. It was not released,
because it missed one early budget of `u_bank0` by 0.9 ps in flat timing.

.. list-table::
   :header-rows: 1

   * - static drop
     - limit
     - VDD
     - VSS
     - worst terminal
   * - bank-16, sign-off
     - 0.3%
     - 0.141% (0.984 mV)
     - 0.138% (0.967 mV)
     - clock root buffers near (8.0, 126.0) um
   * - top-34, sign-off
     - 2.2%
     - 2.1781% (15.2 mV)
     - 1.891% (13.2 mV)
     - `u_bank3` at (265.458, 88.463) um for VDD and (265.443, 88.463) um
       for VSS
   * - top-34, `check_ir.tcl`
     - 2.2%
     - 2.10% (14.70 mV)
     - 1.84% (12.90 mV)
     - `u_bank3` at (265.458, 88.463) um for VDD and (265.443, 88.463) um
       for VSS
   * - top-26, sign-off, without the local grid
     - 2.2%
     - 2.73% (19.1 mV)
     - 3.02% (21.2 mV)
     - `u_sram_low` at (13.8, 36.7) um for VDD and (13.8, 36.3) um for VSS

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - uncertainty (setup, hold)
   * - `clk`
     - 888.9 ps (`func`), 5 ns (`shift`)
     - core clock
     - 25 ps, 8 ps
   * - `pclk`
     - 10 ns (`func`), 5 ns (`shift`)
     - APB clock, asynchronous to `clk`
     - 25 ps, 8 ps

Every cell and net delay carries an on-chip variation derate of 5% (early 0.95,
late 1.05), and the SRAMs 10%. The SDC drives `clk` and `pclk` with a BUFx4
like every other input. Each level builds its own clock tree, so the insertion
delay that you must balance against lies inside the macro. The project's own
clock tree check gives the register arrivals on each level's final database
and extraction, and the hand-off timing views give the clock tree path of each
clock pin:

.. list-table::
   :header-rows: 1

   * - clock pin
     - corner
     - register arrival, min to max (ps)
     - mean (ps)
     - register skew (ps)
     - view clock tree path, rise (ps)
   * - `asu_top` `clk`
     - SS
     - 454.4 to 493.7
     - 473.3
     - 39.3
     - not read
   * - `asu_top` `clk`
     - FF
     - 264.9 to 306.3
     - 276.3
     - 41.4
     - not read
   * - `asu_top` `pclk`
     - SS
     - 130.7 to 145.4
     - 139.9
     - 14.7
     - not read
   * - `asu_top` `pclk`
     - FF
     - 73.1 to 82.9
     - 79.2
     - 9.9
     - not read
   * - `asu_bank` `clk`
     - SS
     - 244.8 to 274.3
     - 261.0
     - 29.5
     - 54.4 to 224.9
   * - `asu_bank` `clk`
     - FF
     - 132.1 to 155.1
     - 144.3
     - 23.0
     - 36.0 to 136.6

The top's rows are from the own check of top-34, and the bank's from
bank-16. The clock tree paths in the top's views were not read for top-34.
The own check limits insertion to 500 ps and register skew to 45 ps, and
both levels meet both limits on both clocks. The top's `clk` tree has 985
buffers and inverters, 94 clock gates and 20 levels (top-32: 986, 94 and
20). The hub's registers are counted without the banks' registers, and the
views leave out the BUFx4 on the clock port (see Hand-off views).

The tree stage pads branches, clock gates and free registers on estimated
wires. In top-34, as in top-32, it made two gate copies, one for arbiter
station 1's registers in the channel after `u_bank0` and one for station
3's registers in the channel after `u_bank2`, and moved no gate. In the
monitor gap it padded the branch once (`outside_branch_2_pad_0`), left the
clock gates of stations 2 and 3 unpadded at an estimated 324.4 ps and
333.6 ps against the hub's mean of 323.1 ps at SS, and gave the free
register `rq_valid[2]` three BUFx4 pads (estimated 321.6 ps). On top-32's
routed wires these cells formed the late tail. Read from top-32's final
database with the SDC's derates at SS, the hub's mean was 461.3 ps,
station 2's registers arrived at 530.8 to 531.5 ps, `rq_valid[2]` at
534.7 ps and station 3's latest registers at 539.5 to 540.1 ps. Why the
routed branch into the monitor gap comes so much later than the estimate
has not been traced.

The ECO therefore ends with a clock tail round on the routed and extracted
database of its second round. The round walks the clock path of the latest
hub register at SS and takes off a tree stage pad on it where the registers
behind the pad keep 10 ps of setup over the pad's stage delay at SS and the
hub's register skew falls at both SS and FF. It then repeats for the new
latest register. The root's pads and the banks' feed pads stay. In top-34
the round read a hub register skew of 63.3 ps at SS and 60.9 ps at FF on its
own timing, with `u_hub.u_read.u_arbiter.g_station[3].mask[5]` the latest
register. It took off `outside_branch_2_pad_0` (32.8 ps at SS), which
clocked the 34 registers of arbiter stations 2 and 3 and `rq_valid[2]`,
and estimated 39.1 ps at SS and 42.3 ps at FF after it, with
`u_hub.u_read.lookup_reuse` the latest register. It took off no other pad.

Note that the round's setup guard reads the registers behind a pad, not the
enables of the clock gates behind it. The removed pad now clocks the gate
of arbiter station 2 earlier, and the top's worst setup at SS is the path
from `u_hub.u_read.u_queue.count[16]` to that gate's enable, +6.3 ps in
top-34 against +12.5 ps in top-32 (see Status).

The tails of earlier runs are kept here as history. Top-32 read the latest
hub register at 514.4 ps at SS, with a skew of 60.3 ps at SS and 58.0 ps at
FF, and the own check failed on both limits. In top-28 the tail was
the nine registers of arbiter station 1 in the channel after `u_bank0`,
fed over `u_bank0` from their clock gate in the hub, and it read 522.6 ps
at SS with 63.9 ps of skew (record "Hub clock tail", section "Fifth
attempt: top-28"). Top-26 read 514.9 ps at SS and a skew of 56.3 ps at SS
and 56.1 ps at FF (top-22: 513.2 ps, 54.7 ps and 54.9 ps, top-20: 594.3 ps,
89.0 ps and 73.0 ps).

Inside the top, each bank's feed is padded so that the midpoint of the bank's
SS and FF offsets from the hub's mean register arrival lies within 10 ps
(see the specification, Clock trees). The own check allows 20 ps at each
corner. In top-34 the banks' registers arrive as follows:

.. list-table::
   :header-rows: 1

   * - bank
     - clock pin at SS (ps)
     - after the hub's mean at SS (ps)
     - clock pin at FF (ps)
     - after the hub's mean at FF (ps)
   * - `u_bank0`
     - 238.5
     - -15.7
     - 147.5
     - -0.5
   * - `u_bank1`
     - 249.8
     - -4.4
     - 155.4
     - +7.4
   * - `u_bank2`
     - 243.3
     - -10.8
     - 158.0
     - +10.0
   * - `u_bank3`
     - 240.4
     - -13.8
     - 160.7
     - +12.7

The check adds the bank's own register arrival behind its clock pin, 219.2
ps at SS and 128.3 ps at FF, timed on bank-16. The post-route ECO balances
the banks again on the routed wires, taking out the feed pads of a late bank
and delaying the hub's root if needed. In top-34 every bank passes the own
check at both corners. The tree stage padded the feeds of `u_bank0` to
`u_bank2` with 5, 3 and 1 BUFx4 and delayed the top's tree by 7 buffers.
The ECO's first round took one feed pad out of a late bank and delayed
nothing, and its second round read the banks' midpoints at -8.6 to +2.0 ps,
inside the 10 ps window. The tail round leaves the feeds alone. The own
check reads the hub's mean 1.7 ps later at SS and 1.2 ps later at FF than in
top-32, so every bank stands that much earlier against it (top-32: -14.0 to
-2.7 ps at SS and +0.7 to +13.9 ps at FF).

Both resets are active low, asynchronous at the pins, and pass a two-flop
synchronizer in their own clock. The SDC bounds each reset input to one core
cycle and checks no hold on it. The banks take their core reset from one hub
register (`u_hub.u_reset.bank_rst_n`), and each bank registers it once more.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - after release
   * - `rst_n`
     - `clk`
     - 4 `clk` cycles
     - the ready outputs rise 6 edges after `rst_n` is first sampled high, and the first transfer can take place at edge 7
   * - `presetn`
     - `pclk`
     - 4 `pclk` cycles
     - `apb_ready` falls within three `pclk` edges while `presetn` is low; with `presetn` first sampled high at edge 0 it is high from edge 3, so an access can first complete at edge 4

While `rst_n` is low the ready outputs fall within three edges. A transfer
accepted in those edges is lost, which is correct only if the unit on the other
side of each port is reset with the core, so drive the shader side of both ports
from the same reset.

Scan
----

Every flop is a scan flop without asynchronous reset. In mode `shift` both
clocks run at 200 MHz with `scan_en` high, and in mode `func` `scan_en` must be
held low. The flow stitches the chains by location after placement, ordering
the flops in stripes 5.4 um wide (columns in the hub, rows in the bank) in
alternate directions. The top has eight chains:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
     - polarity
     - first flop, last flop
   * - 0, 2
     - `clk`
     - 2,824
     - non-inverting
     - chain k of `u_bank0`, `u_bank1`, `u_bank2` and `u_bank3` in turn
   * - 1, 3
     - `clk`
     - 2,820
     - non-inverting
     - as chains 0 and 2
   * - 4
     - `clk`
     - 2,136
     - non-inverting
     - `u_hub.u_read.u_table.hold_slots[8]`,
       `u_hub.u_setup_station.g_payload.g_entry[0].data[108]`
   * - 5
     - `clk`
     - 2,135
     - inverting
     - `u_hub.u_read.u_return.g_port[1].planes[346]`,
       `u_hub.u_read.u_return.g_station[2].planes[85]`
   * - 6
     - `clk`
     - 2,135
     - inverting
     - `u_hub.u_apb.snapshot_planes[7]`,
       `u_hub.u_read.u_arbiter.g_station[3].slot[0]`
   * - 7
     - `pclk`
     - 126
     - non-inverting
     - `u_hub.u_apb.shadow_open[1]`, `u_hub.u_apb.clear_toggle`

On its own the bank has four chains:

.. list-table::
   :header-rows: 1

   * - chain
     - length
     - polarity
     - first flop, last flop
   * - 0
     - 706
     - non-inverting
     - `u_queue.g_entry[1].planes[293]`, `rt_planes[71]`
   * - 1
     - 705
     - inverting
     - `rt_planes[86]`, `rt_planes[203]`
   * - 2
     - 706
     - non-inverting
     - `rt_planes[208]`, `write_planes[37]`
   * - 3
     - 705
     - inverting
     - `write_planes[57]`, `write_planes[357]`

The lengths and polarities are those that the scan shift check traced and
flushed on sign-off's netlists of top-34 and bank-16, with the resets
deasserted and asserted. The first and last flops are from each level's scan
stitching record. Chains never mix `clk` and `pclk`, so chain 7 shifts on
`pclk` and the others on `clk`.

Port budgets
------------

Every budget counts from the mean clock arrival at the macro's own registers.
The SDC expresses this with a reference pin, the register whose arrival is
nearest the mean at every corner, so the delay outside the macro is measured
against that register's clock. The top was closed against the budgets below,
every minimum delay being 0. With the timing views you can time the chip side
of each path directly.

Note that the reference register depends on the corners that are loaded with
the SDC. The flow loads SS and FF together and took a register that arrived at
477.7 ps at SS in top-18, while sign-off loads SS alone and took one at
492.3 ps, so sign-off of top-18 missed setup by 12.1 ps at SS on two paths
from `read_warp[3]`. The flow therefore tightens the late budgets of the core
ports by 15 ps in its own mode (`io_margin` in the top's SDC). Sign-off's
modes and the hand-off SDC keep the budgets below. In top-34 sign-off reads
setup +6.3 ps at SS (top-32: +12.5 ps), worst on a path inside the hub from
`u_hub.u_read.u_queue.count[16]` to the enable of arbiter station 2's clock
gate, so every core input meets its full budget.

.. list-table::
   :header-rows: 1

   * - ports
     - `func`
     - `shift`
   * - `setup_*`, `launch_*`, `read_*` in and out
     - 360 ps
     - 360 ps
   * - `retire_*`
     - 400 ps
     - 400 ps
   * - `sp0_*`, `sp1_*`
     - 480 ps
     - 480 ps
   * - `apb_*` (from `pclk`)
     - 4 ns (40% of the cycle)
     - 2 ns
   * - `scan_en`, `scan_in`, `scan_out` (chain 7 from `pclk`)
     - 10% of the cycle while idle (88.9 ps, 1 ns for chain 7)
     - 2.5 ns (half the shift cycle)

Every input is assumed to be driven by a BUFx4_ASAP7_75t_L and every output to
load 4.0 fF, at both levels. The hand-off SDC of the top sets the driving cell
on 552 inputs, clocks included, and the load on 850 outputs, and that of the
bank on 423 inputs and 407 outputs.

The bank's budgets give 60% of the cycle to the outside, which leaves 356 ps
inside the bank for a port path. Its inputs change no sooner than 25 ps after
the mean arrival, because a hub scan flop launches each of them. The budget
files (`budgets/asu_bank.GROUP.budget`) give each group's budget for each bank
instance, `u_bank0` to `u_bank3`, in both modes:

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - `func` min, max (ps)
     - `shift` min, max (ps)
   * - write bus
     - `wq_*` (393 inputs)
     - 25.0, 533.34
     - 25.0, 3000
   * - request bus
     - `rq_*` (23 inputs)
     - 25.0, 533.34
     - 25.0, 3000
   * - return bus
     - `rt_*` (403 outputs)
     - 0, 533.34
     - 0, 3000
   * - core reset
     - `rst_n`
     - 25.0, 533.34
     - 25.0, 3000
   * - scan feeds
     - `scan_in[3:0]`, `scan_en` in, `scan_out[3:0]` out
     - 0, 88.89
     - 0, 2500

Every group refers to `u_queue.g_entry[1].planes[192]` in `func` and to
`read_valid` in `shift`, by its name inside each instance. The
drive is BUFx4_ASAP7_75t_L for every input and the load 4 fF for every output.

Note that the bank's own hold checks and flat timing count these minimum
delays from different points. The bank's SDC counts them from its reference
register's early arrival (231.1 ps at SS and 129.3 ps at FF in bank-16,
where its late arrival is 274.0 ps and 151.7 ps). Flat timing counts the
budgets from the mean of the bank's registers in context. On `rt_planes[5]`
the output changes 52.2 ps after the early reference at FF in the bank's own
timing, but only 33.2 ps after `u_bank0`'s mean in flat timing of top-25.
A bank that meets its own check and a top that meets the budget therefore
do not add up to flat hold, and flat hold is the check of these paths (see
the design review, row 46).

The top's hold repair times each bank by its timing view, and the view is
more optimistic for hold than flat timing at both the bank's outputs and its
inputs. A view has one table for each arc, and at FF it gives `u_bank0`'s
`rt_mask[5]` 168.1 ps after the bank's clock pin, where flat timing of
top-22 reads 158.3 ps. The view's hold check at an input is the real check
inside the bank, so it does not hold the input to its 25 ps early budget. In
top-22 the return station register behind `rt_mask[5]` therefore missed flat
hold by 3.1 ps at FF, and 17 request inputs of `u_bank2` changed as early as
11.7 ps after the bank's mean register clock (`rq_slot[1]`), while sign-off
of the top passed. The hold repair of the tree stage and that of the
post-route ECO therefore add margin to the SDC's 8 ps of hold uncertainty at
the banks' edges:

.. list-table::
   :header-rows: 1

   * - clock pins
     - added hold margin
     - covers
   * - `clk` of each bank instance
     - 18 ps
     - every view hold check at a bank input
   * - the 1,608 registers that capture any of the banks' 1,628 outputs
     - 12 ps
     - the view's late reading of the bank's outputs

Sign-off and the hand-off SDC keep the SDC as it stands. The margins are
fixed figures sized on top-22 and cover every path into those clock pins,
scan inputs included. Top-23 to top-28 applied them in the ECO only. From
top-32 on the tree stage applies them before its own repair as well, so
that most hold cells at the bank edges are placed before routing. In top-34
every repair read 26.0 ps at the four bank clock pins and 20.0 ps at the
1,608 registers, with the SDC's 8 ps included, and the ECO's two rounds
inserted 510 and 197 hold buffers, as in top-32.

The clock tail round repairs hold once more with the same margins and
budgets. It also holds the core clock's input ports 12 ps earlier, all but
`scan_en`, because flat timing counts a top port from the register nearest
the mean of every register, the banks' included. The banks' registers
stand before the hub's at SS, and in top-32 this put the ports 10.5 ps
earlier than the top's own timing, so `scan_in[5]` missed flat hold by
6.6 ps where sign-off read +3.9 ps. `scan_in[7]` is counted from `pclk` and
is left out. In top-34 the round held 492 input ports, found 392 endpoints
below their hold target (worst -8.4 ps, at the scan input of
`u_hub.u_read.u_return.g_port[1].planes[346]`, the first flop of chain 5),
inserted 274 hold buffers and rerouted 549 nets with 0 violations. The
12 ps are a setting of the flow (`flow/asu_top/tail.tcl`), so sign-off and
the hand-off SDC do not carry them.

The tree stage and the ECO also hold every bank pin to its late budget at
SS. They take the bank's mean register clock as the clock pin's late arrival
plus the view's insertion, at the midpoint of the SDC's derates. Every input
of the write and request buses and every `rst_n` pin gets a max delay to the
pin that leaves the 533.3 ps budget outside less 18 ps, and every return bus
output gets a max delay through its pin that leaves the budget less 5 ps.
Setup repair then works on a pin that is short of its budget, and hold
repair adds no cell that would take a bus net shared by all four banks past
the far banks' budgets. Up to top-29 only the outputs were held, in the ECO
alone. In top-29 an ECO hold buffer of about 111 ps at SS on the hub's write
station output put `u_bank3`'s `wq_planes[45]` 37.9 ps over its budget. In
top-34 all 1,668 inputs and 1,612 outputs were held in the tree stage, in
both ECO rounds and in the tail round. The tree stage found every input at
least 71.8 ps inside its limit (`u_bank3`'s `wq_planes[339]`), the ECO's
second round estimated `u_bank3`'s `wq_planes[4]` 6.9 ps past its limit and
the tail round 0.7 ps past it. Flat timing, which is the check of these
pins, reads the closest write pins, `u_bank3`'s `wq_planes[4]` and
`wq_planes[45]`, 2.6 ps inside the budget at SS (top-32: 4.8 ps).

The tree stage and the ECO also hold the inputs to their 25 ps early budget.
An input whose earliest arrival at FF stands less than 19 ps after the
bank's estimated mean register clock gets a min delay to its pin, so that
hold repair raises it by the shortfall. The 19 ps keep 3 ps spare and allow
for the view's latest-register insertion, which puts the mean 9.1 to 11.0 ps
late. In top-29, which had no such step, `u_bank0`'s `wq_planes[281]` kept
24.2 ps of hold on its view at FF and came 21.9 ps after the mean in flat
timing. In top-34 the tree stage held 196 inputs (174 of `u_bank0`, 8 of
`u_bank1`, 4 of `u_bank2` and 10 of `u_bank3`), with min delays up to 10.4
ps, and neither ECO round nor the tail round found another.

Top-25 left 201 of `u_bank0`'s return outputs below their 0 ps early budget
at SS, because nothing lies between the bank's pins and return station 0's
registers, whose clock arrives after `u_bank0`'s mean. In its second round
the ECO therefore also holds each bank output to its early budget at SS. It
estimates the delay outside the pin at SS from the same mean register clock
and from the hold slack and arrival of the pin's worst path, with the path's
hold uncertainty added back. An output that stands less than 17 ps above the
budget gets a min delay through its pin, sized so that its FF hold check
fails by the shortfall over 1.6. Hold repair works at FF, and a hold cell of
the kit is 1.66 to 2.19 times slower at SS, so the cell that repair adds
covers the shortfall at SS. The 17 ps cover the estimate's mean register
clock, which the view's latest-register insertion puts 11.8 ps late on
`u_bank0`. The step waits for the second round, because in the first round
the extra hold cells on the return paths pushed two clock nets of return
port 1 onto detours (runs top-26a and top-26b, both stopped). The step is
unchanged in top-34. The table keeps the earlier runs for comparison:

.. list-table::
   :header-rows: 1

   * - figure
     - top-25
     - top-26
     - top-28
     - top-32
     - top-34
     - source
   * - outputs held in round 2
     - no such step
     - 342 of `u_bank0`, min delays 29.1 to 48.0 ps
     - 265, 71 of `u_bank0` and 194 of `u_bank1`, min delays 30.7 to
       54.1 ps
     - 196, 77 of `u_bank0` and 119 of `u_bank1`, min delays 28.6 to
       73.0 ps
     - 196, 77 of `u_bank0` and 119 of `u_bank1`, min delays 28.6 to
       73.0 ps
     - ECO log
   * - hold buffers inserted in round 2
     - 202
     - 403
     - 334
     - 197
     - 197
     - ECO log
   * - placed cells at the top
     - 33,077
     - 33,278
     - 33,000
     - 33,672
     - 33,945
     - sign-off
   * - cell area at the top
     - 5,116.4 um2
     - 5,136.9 um2
     - 5,106.3 um2
     - 5,060.1 um2
     - 5,088.0 um2
     - sign-off
   * - `u_bank0` return early margin, SS and FF
     - -49.2 ps and -22.9 ps
     - +14.8 ps and +15.8 ps
     - +29.7 ps and +15.6 ps
     - +29.4 ps and +15.5 ps
     - +27.2 ps and +13.9 ps
     - flat timing

In top-26 the 201 extra hold buffers added 20.5 um2 of cells. Compared pin
by pin in flat timing at SS, the 201 outputs that top-25 left below the
budget kept at least 73.5 ps of it, and the hold cells cost them up to
157.2 ps of late margin, of which every one kept at least 298.2 ps. This
comparison was not made on top-28, top-32 or top-34, whose placement and
tree differ from top-25's. The placed cells of top-34 are 273 more than
top-32's, the tail round's 274 hold buffers less the pad that it took
off.

Flat timing of top-34 with bank-16 meets every budget. The closest late
budgets are `wq_planes[4]` and `wq_planes[45]` into `u_bank3` with 2.6 ps to
spare at SS, and the closest output is `rt_valid` of `u_bank2` with
55.2 ps. The closest input early budgets are `u_bank0`'s `wq_planes[233]`
with 14.8 ps, `u_bank2`'s `rq_attr[0]` with 16.4 ps and `u_bank0`'s
`rq_valid` with 20.3 ps to spare at FF. Every output keeps its 0 ps early
budget. The closest is `u_bank1`'s `rt_attr[0]` with 2.2 ps at SS and
11.3 ps at FF, and `u_bank0`'s outputs keep at least 27.2 ps at SS and
13.9 ps at FF (`rt_planes[312]`). The bus plan gives the figures of every segment (Flat
slack of the segments).

Rules for shader cores
----------------------

Each shader port is a credit-based output without `ready`. A plane set is on
the port for one edge with `sp_valid` high, and the shader must take it. The
shader core must follow these rules:

- Return your buffer depth on `sp_credit`, one credit an edge, starting at the
  first edge at which you sample the ready outputs high after a core reset.
  Credits before that edge are ignored.
- Give each port 8 credits for a plane set every cycle. The round trip from a
  grant to the grant that reuses its credit is 8 edges when you return the
  credit in the cycle in which you see `sp_valid`. Fewer credits are allowed
  and lower the rate.
- Never give a port more than 15 credits. A credit that would take the hub's
  counter past 15 is dropped and flags `SP0_CREDIT` or `SP1_CREDIT`.
- Expect an uncontended read accepted at edge 0 on its port at edge 10. The
  grant-to-port latency is 5 edges for every bank, and a read waits longer only
  behind a busy descriptor queue or for credits.
- Collect a read over both ports. Its plane sets come in any order and on
  either port, and the read is complete when their masks cover the warp's valid
  quads. Plane sets of different reads come in read order on each port.
- Never send a read of a warp after its retire. A read accepted at the same
  edge as the retire, or earlier, is served in full first, unless a relaunch
  of the warp is accepted at the read's edge or earlier: the read then belongs
  to the new warp.
- While all 128 slots are open, never make the retire of a warp on the oldest
  slot depend on a read issued after a read of a warp whose launch waits for
  its slot.
- Reset the shader side of each port with `rst_n`.

The latency check read a grant-to-port latency of 5 cycles for all four banks
on the workload run of the RTL in top-34's sign-off, and the same on
sign-off's gate-level runs of the top-34 netlist from random and all-ones
initial states. Sign-off's bench read 10 cycles from read to port for every bank
in top-34. The specification gives the
reasons (Read, Retire, Shader ports and credits), and the interface document
gives the outcome wherever two requests meet.

Hand-off views
--------------

`make handoff` builds every view afresh into `build/handoff/` from the final
databases of both levels and from sign-off's outputs of the same databases. Run
`make signoff` first. The views are never committed. Each file is listed in
`manifest.tsv` with its checksum, its origin and the command that made it, and
the manifest's head gives the checksums of the two final databases.

.. list-table::
   :header-rows: 1

   * - files
     - contents
     - how they are made
   * - `gds/asu_top.gds`, `gds/asu_bank.gds`
     - layout, the top with the bank's merged in
     - copies of the flow's GDS stage
   * - `lef/asu_top.lef`
     - abstract of the top, M1 to M9 obstructed, 1,404 pins with the two
       supply pins
     - `write_abstract_lef -bloat_occupied_layers` on the top's final database
       (`scripts/handoff_views.tcl`)
   * - `lef/asu_bank.lef`
     - abstract of the bank, 832 pins, obstructions on M1 to M5
     - copy of the bank's delivered abstract, which the top's final database
       carries
   * - `lib/asu_top_ss.lib`, `lib/asu_top_ff.lib`
     - timing views of the top, with slew limits on the signal pins
     - `write_timing_model` on the final database and the flow's extraction,
       one corner a session, then the limits (`scripts/handoff_views.tcl`,
       `scripts/view_limits.tcl`)
   * - `lib/asu_bank_ss.lib`, `lib/asu_bank_ff.lib`
     - timing views of the bank
     - copies of the flow's views, made the same way
   * - `netlist/asu_top.v`, `netlist/asu_bank.v`
     - gate-level netlists without fill, tap and decap cells
     - copies of the flow's final stage
   * - `spef/LEVEL_CORNER.spef`
     - parasitics at SS, TT and FF
     - copies of sign-off's extraction
   * - `sdc/LEVEL_MODE.sdc`
     - constraints of `func` and `shift`, in ps and fF
     - `write_sdc` after reading each level's SDC on its final database
   * - `pins/`
     - pin orders of every edge of both levels, the top's placement of each
       bank, the bank master and the pin landings
     - `scripts/pin_order.tcl` on each final database
   * - `budgets/`
     - the bank's port budgets, one file for each port group
     - `scripts/port_budgets.py` from the bank's sign-off configuration and
       the hand-off SDC

Note the following when you use the views:

- The SRAM models have no layout, so both GDS files leave the SRAM cells empty.
  The abstracts and netlists name them (`fakeram_256x128`, `fakeram7_64x28`).
- The top's netlist refers to `asu_bank` and the SRAMs as modules that it does
  not define. Read the bank's netlist with it.
- The three SPEF files of a level are identical, because the kit has one set of
  extraction rules for every corner.
- The top's timing views were written from an SDC that gives the clock ports
  no driving cell, because `write_timing_model` counts the clock's driver into
  every arc. On top-12 at SS, leaving it in delayed every clock-to-output arc
  and hold check by 17 to 22 ps and eased every setup check by 15 to 20 ps.
  This was not measured again on top-16b or any later run.
- The bank's timing views limit the edge at each input to 200 ps and at each
  output to the kit's 320 ps, so that the top's repair and sign-off's slew
  check see a slow write bus edge. Their setup and hold values are scalars,
  which `write_timing_model` derives from the bank's own BUFx4 drive, so an
  edge up to the limit costs time inside the bank that only flat timing
  shows. The 200 ps come from bank-16's extracted wires at SS, where the
  bank's worst input path (`wq_valid` to the write clock gate's enable) keeps
  +12.4 ps with every input at that edge and misses by 3.8 ps at 320 ps.
- The top's timing views limit the edge at each data input to 100 ps and at
  each output to the kit's 320 ps. `clk`, `pclk` and the supply pins carry
  no limit. As in the bank's views, the setup and hold values are scalars
  from a BUFx4 drive on every data input, so you must keep the edge at the
  top's inputs within 100 ps to avoid setup misses that the views do not
  show. The limit was probed on top-20's final database in `func`, with an
  input transition in place of the BUFx4 on all 550 data inputs, and the
  probe was not repeated on a later run. The slowest tested edge at
  which every input path keeps positive setup at SS is 100 ps:

  .. list-table::
     :header-rows: 1

     * - input edge
       - worst setup at SS
       - endpoints below zero at SS
       - worst hold at SS
       - worst hold at FF
     * - BUFx4
       - +29.8 ps
       - 0
       - +12.7 ps
       - +4.5 ps
     * - 18 ps
       - +30.0 ps
       - 0
       - +4.3 ps
       - +4.2 ps
     * - 50 ps
       - +23.9 ps
       - 0
       - +11.9 ps
       - +9.8 ps
     * - 100 ps
       - +10.3 ps
       - 0
       - +21.2 ps
       - +16.6 ps
     * - 150 ps
       - -9.4 ps
       - 8
       - +27.7 ps
       - +19.2 ps
     * - 200 ps
       - -25.7 ps
       - 15
       - +30.3 ps
       - +20.2 ps
     * - 250 ps
       - -42.0 ps
       - 17
       - +32.8 ps
       - +21.0 ps
     * - 320 ps
       - -64.8 ps
       - 28
       - +36.3 ps
       - +22.3 ps

  From 100 ps on, the worst path runs from `setup_slot[4]` into
  `u_hub.u_setup.tail_slot[4]`. Setup at FF stayed above +189 ps at every
  edge. Hold is tightest at the sharpest edge, +4.2 ps at FF at 18 ps. The
  BUFx4 row equals top-20's sign-off setup at SS and hold at FF, against
  which top-34's sign-off reads 23.5 ps less setup (+6.3 ps, on a path
  inside the hub) and 0.1 ps more hold (+4.6 ps). Top-18's probe gave a
  limit of 50 ps only, because its open setup miss from `read_warp[3]` left
  no margin for slower edges. The probe did not cover TT, the `shift` mode,
  edges below 18 ps or different edges on different inputs. The output limit
  is the kit's and was not probed against the load on the top's outputs.
- With the SRAM views typical only, every arc through an SRAM is an estimate,
  derated by 10% as in the SDC.
- Neither abstract carries antenna data.

`scripts/handoff.sh` stops unless the bank's views come from its current final
stage, the top was laid out on exactly those views, and sign-off read both
final databases. `scripts/port_budgets.py` then checks that every bank pin lies
where the top's placement of each instance puts it, that the bank abstract
equals the master in the top's database, that every bank port except `clk` is
in exactly one budget group, and that the bank's SDC and sign-off configuration
agree on every port budget, drive, load and clock. It fails and names the pin or
port otherwise. Once the top's timing views are written, `scripts/handoff.sh`
also stops unless every pin of the top's two views but the clocks and the
supplies carries a limit and every data input carries the one set in
`flow/asu_top/views.tcl`.

The hand-off set of release 1.4 was made by `make handoff` from top-34 and
bank-16 in the run's clone, after the sign-off of both, and the manifest
lists 36 files. The checksums in its head equal those of the two final
databases in that clone. The top's two views limit 550 inputs to 100 ps and
850 outputs to 320 ps, and the limit check passed, since the script wrote
the manifest after it. The budget step read all 830 pins in place in each
of the four instances (`u_bank0` to `u_bank3` at x 61.776, 123.120, 201.744
and 263.088 um), found the bank abstract, with its M5 obstruction, equal to
the top's master (library `asu_bank_flow`), and reported that pins,
abstract and budgets agree. Run by hand on pin files written from top-22's final
database, the same abstract comparison fails on the M5 obstruction when it
is given the flow copy. Each of these checks was also seen to fail on
altered copies of the top-12 and bank-11 databases: a bank pin moved by one
track, a mirrored bank instance, the bank abstract with its M5 obstruction
against a master without it, a budget changed in the configuration or in the
SDC, an extra bank port, sign-off's record of another database, and views of
another stage. The slew limit check was seen to fail on top-18's view
without limits, on a copy of the new view with the limit of `sp0_valid`
removed, and against an input limit other than the one set.


Status
------

Release 1.4 carries run top-34 and run bank-16, and this guide describes
them. Top-34 is the layout of commit c6555c7, which adds the clock tail
round to the flow of top-32, and the rules for shader cores above follow
its RTL.

Figures marked as estimates rest on the typical-only SRAM models. Slack
includes the SRAM paths, timed on the typical views with the 10% derate.

.. list-table::
   :header-rows: 1

   * - figure
     - `asu_top`
     - `asu_bank`
   * - run
     - top-34
     - bank-16
   * - sign-off
     - SIGNOFF PASS with 29 checks passed
     - SIGNOFF PASS with 27 checks passed
   * - placed cells
     - 33,945
     - 9,701
   * - die area
     - 55,478 um2, against the goal of 55,510 um2
     - 9,448 um2
   * - utilization
     - 53.07% flat with the routed banks, against 53%
     - 63.7%
   * - DRC and LVS
     - 0 and 0
     - 0 and 0
   * - setup slack, worst corner
     - +6.3 ps at SS
     - +43.8 ps at SS
   * - hold slack, worst corner
     - +4.6 ps at FF
     - +4.0 ps at FF
   * - slew at SS
     - none over its limit, worst `scan_in_buffer_5/A` at 302.7 ps against
       320 ps (at TT `u_bank3/wq_planes[216]` at 149.6 ps against 200 ps)
     - none over 320 ps, worst 302.5 ps
   * - clock pin slew at TT
     - none of 6,532 pins over 60 ps, worst 35.1 ps
     - none of 2,822 over, worst 54.4 ps
   * - port register skew at SS
     - 16.9 ps, none of 1,813 registers over 44.4 ps (13.0 ps at TT,
       15.6 ps at FF)
     - 12.9 ps, none of 821 over 44.4 ps
   * - power at TT, workload
     - 97.11 mW with each bank at 19.62 mW (estimate, top-32: 97.07 mW)
     - 19.62 mW (estimate)

The top's figures are from sign-off 1.6d of top-34 in the run's clone, and
the bank's from its sign-off there, which gave bank-16's figures. The
utilization is the own check's figure from the same run. Every check of
sign-off that applies passed at both levels.

The own checks of top-34 read as follows:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - clock tree, top
     - pass
     - hub register skew 39.3 ps at SS and 41.4 ps at FF against 45 ps,
       latest hub register 493.7 ps at SS against 500 ps, banks -15.7 to
       -4.4 ps at SS and -0.5 to +12.7 ps at FF against 20 ps
   * - flat timing
     - pass
     - setup +6.3 ps at SS, hold +16.4 ps at SS and +4.0 ps at FF, every
       bank budget met
   * - clock tree, bank
     - pass
     - skew 29.5 ps at SS and 23.0 ps at FF, latest register 274.3 ps
   * - latency
     - pass
     - grant to port 5 cycles for every bank in RTL and gate-level runs
   * - utilization
     - pass
     - 53.07% flat against 53%, 5,256.1 um2 of top cells
   * - SLVT share, top
     - pass
     - 2.22% of 33,945 cells against 35%
   * - static drop, top
     - pass
     - 2.10% on VDD and 1.84% on VSS against 2.2%
   * - scan shift, top
     - pass
     - 8 chains traced and flushed with the resets deasserted and asserted

The bank's SLVT share, scan shift, power intent and the four-state reset
check pass as well.

Sign-off timed the top with the bank's timing views. Flat timing of top-34
with bank-16, on sign-off's netlists and parasitics of both levels, reads
setup +6.3 ps at SS and +203.6 ps at FF in `func`. Hold reads +16.4 ps at
SS and +4.0 ps at FF in both modes, where top-32 missed by 6.6 ps at SS in
`func` on the scan input path from `scan_in[5]`. Every bank budget is met
at SS and FF in both modes.

No item is open. Note that the worst setup of the top at SS fell from
+12.5 ps in top-32 to +6.3 ps in top-34. It lies on the path from
`u_hub.u_read.u_queue.count[16]` to the enable of arbiter station 2's clock
gate, which the pad that the tail round took off now clocks earlier (see
Clocks and resets).

The hand-off views were made from top-34 and bank-16 by `make handoff` (see
Hand-off views). No chip-level timing, drop or LVS has been run with these
views, and the top's timing views have not been compared with flat timing.
