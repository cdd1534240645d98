Top to the clock tree and global route
======================================

Run top-8 takes the top with the routed bank's views (bank-11) through
placement, the clock tree and global routing, with 8 threads. It stopped in
the repair after global routing, and no detailed route of the top exists yet.

M6 over the banks
-----------------

Placement of the previous runs overflowed on M6 over every bank even with the
return buses in bands of their own. The global router read only 3 tracks of M6
in each 0.57 um gcell over a bank, against 8 to 9 elsewhere::

    comment: capacity:3 usage:6 overflow:3
    bbox = (78.6600, 100.3200) - (79.2300, 100.8900) on Layer -

The router halves the capacity of a layer whose default via pad is wider than
0.8 of its track pitch (M6, with the 0.054 um pad of VIA67 on 0.064 um tracks)
over every gcell that a macro obstructs on the layer below. The bank's
abstract obstructs M5 over its whole area. The top now reads a copy of the
abstract without the M5 obstruction and blocks M5 over each bank itself, which
the router does not halve. The delivered abstract keeps its M5 obstruction.

================================ ========== ======== ======== ==========
placement estimate               M6 supply  M6 over  M2 over  total over
================================ ========== ======== ======== ==========
hub 45.36 um (top-6)             741,252    85,592   not kept 166,574
hub 64.8 um, bus stations        823,516    51,068   31,539   132,948
M5 blocked at the top (top-8)    1,387,968  1,431    86       14,587
================================ ========== ======== ======== ==========

Clock tree
----------

The tree builder put the hub's 158 clock gates and the four banks on one macro
tree across the die. The hub's registers came out at 690 ps at SS, and the
warp table SRAMs, hung on the root, 520 ps ahead of them, which cost 308 ps of
setup on the SRAM address::

    -308.1   slack (VIOLATED)   u_hub.u_launch_station.head_index -> u_hub.u_read.u_table.u_sram_low.u_ram/addr_in[3]

The SRAMs and banks now stay off the tree. Each SRAM hangs on its nearest
register's clock path at the net closest to 150 ps ahead of the hub's mean,
and each bank is fed from a trunk of its own, padded until its registers meet
the hub's mean arrival. In top-8 the hub's registers arrive at 407.4 ps at SS,
and the flow delayed them by four buffers to 481.4 ps:

======== ================ ================= ===========
bank     clock pin (ps)   registers (ps)    pad buffers
======== ================ ================= ===========
u_bank0  253.7            484.8             3
u_bank1  241.4            472.5             1
u_bank2  284.9            516.1             1
u_bank3  259.8            490.9             0
======== ================ ================= ===========

These are estimated arrivals at SS with the bank's insertion delay of 231.2 ps
from its timing view. `u_bank2` lands 34.7 ps late, beyond the 20 ps aimed at,
because a pad buffer is not a fine enough step there. After the tree, repair
put in 2,901 hold buffers and left setup at +2.0 ps and hold at +1.9 ps on
estimated wires.

Global route
------------

Global routing after the tree took 1 h 39 min for 50 rounds and still
overflowed by 70,065, mostly on M6 (26,750), M5 (15,569) and M3 (12,818). The
clock tree and the 2,901 hold buffers added demand in the hub and over
`u_bank0` that the placement estimate did not have. Repair on the routed wires
then had 35,039 nets to look at and was stopped. The next run needs the hold
buffers out of the hub's vertical channels, and a narrower clock tree under
the gated nets, before global routing.

============ ======= ======== ======== ========= ===========
run          stage   WNS (ps) TNS (ps) hold (ps) overflow
============ ======= ======== ======== ========= ===========
top-8        place   -44.1    -158.1   -9.5      14,587
top-8        cts     +2.0     0.0      +1.9      not run
top-8        grt     stopped  stopped  stopped   70,065
============ ======= ======== ======== ========= ===========

Not run: detailed routing, fill, GDS, extraction and sign-off of the top, and
flat timing across the levels.

Runs top-9 and top-10
---------------------

Both runs start from the frozen RTL (3da8d1a) and bank-11's views. An
analysis of top-8's databases came first:

* Extra rounds of the global router made top-8 worse. On its clock tree
  database the router overflowed by 48,628 with no extra round, 19,714 with
  10 and 70,065 with 50. The top now runs 10.
* With 10 rounds, 15,500 of the 19,714 were vertical, inside the hub.
* Top-8's hold repair used 2,901 BUFx2 cells and 5,130 hold cells in all.
  About 40% of them were on paths into the hub from its input ports, from
  `u_bank0`'s return bus or on scan paths between hub flops. The hub's
  registers arrived from 440 to 560 ps at SS, because the tree builder
  balances the gated branches only coarsely.

Top-9 widened the hub from 64.8 to 75.6 um. It also let hold repair use the
kit's hold delay cells (HBnxp67) and padded the early clock leaves up to the
90th percentile of the registers' arrivals. Its global route after the tree
overflowed by 4,258. Of that, 3,483 was vertical in a band at y 80 to 95 um,
the row of the warp table SRAMs. Of the nets there with a bus name, the
setup planes came up most often: the west ports stood in the middle of the edge (y 64 to 111 um),
and the setup data crossed the SRAM row on its way north to the write band.

Top-10 moves the west ports to the upper part of the edge, with the setup
ports highest. It was built with 6 threads.

=============== ========================= ========= ========= ==========
run             stage                     WNS (ps)  hold (ps) overflow
=============== ========================= ========= ========= ==========
top-9           place (estimate)          -79.1     -9.5      3,386
top-9           cts                       -9.7      -61.1     not run
top-9           grt, before repair        -165.6    -168.7    4,258
top-10          place (estimate)          -60.3     -9.3      582
top-10          cts                       -27.7     +1.7      not run
top-10          grt, before repair        -123.4    -56.6     763
=============== ========================= ========= ========= ==========

Flat utilization of top-10 after placement is 47.97%, from
`scripts/check_utilization.tcl`. After the leaf padding (573 buffers on 385
leaves), the hub's leaf means at SS spread from 446.0 to 505.5 ps, against
343.9 to 505.5 ps before.

Top-10's first tree padded each bank's feed at the bank's pin, where one
BUFx4 pad drives the 33 fF pin. The steps were about 50 ps, and `u_bank3`
landed 40 ps late. The pads now go ahead of the feed's last stage. The
banks' registers then landed -5.6, +5.6, +10.6 and +11.2 ps against the
hub's mean of 498.7 ps at SS (estimated wires).

Repair on global-route wires was slow at this size. In top-9 it went from
-165.6 to -259.2 ps of setup, and its hold repair was stopped. In top-10 the
hold repair (2,020 endpoints) made no progress in 17 minutes, so the top now
leaves hold to the post-route ECO on extracted wires. The worst setup after
top-10's repair, -51.7 ps, was on the scan enable of `pclk` registers. That
path exists only in the flow's own mode, where `scan_en` is free; sign-off
holds `scan_en` by case analysis in both of its modes.

Top-10 to GDS
-------------

Top-10's detailed route (6 threads) took 1 h 37 min. It fell from 31,244
violations after the first round to 333 after the fourth, then by a few per
round in rounds that ran on one thread at about 4.5 minutes each, and ended
with 21 after 21 rounds. On the extracted wires, setup was -85.6 ps and hold
-66.8 ps.

The first ECO stopped in legalization with 36 overlaps, because cells that
repair had resized stayed locked; the top's ECO now frees them. The second
ECO repaired slew (713 buffers), hold (1,931 endpoints, 2,012 cells) and
setup (to -48.0 ps, on a path that exists only in the flow's own mode), then
spent over 18 minutes in the incremental global route with the router's
default 50 extra rounds and was stopped. To reach fill, GDS and sign-off in
this pass, top-10 leaves the ECO out (`eco_enabled 0`), and the ECO's
incremental route now takes the level's rounds.

Flat timing of top-10 with bank-11 (`scripts/flat_timing.sh run` on the
flow's final netlists and SPEF, `func`) is in `runs/flat_top10/`:

========= ============ ============ ==============================
corner    setup WNS    hold WNS     worst segment
========= ============ ============ ==============================
SS        -85.6 ps     -84.3 ps     `u_bank3` write, budget -220.2 ps
FF        +157.2 ps    -61.2 ps     `u_bank0` return hold
========= ============ ============ ==============================

The hub's registers arrive at 531.5 ps at SS on extracted wires, the banks'
at 459.8 to 479.3 ps. The tree stage balanced them on estimated clock wires
to within 11.2 ps, so the balance has to be set again on extracted wires.

The own checks on top-10's final database: `check_slvt.tcl` passes (486 of
31,864 cells SLVT, 1.53%); `check_clock_tree.tcl` fails, with the hub's
registers from 486.3 to 592.7 ps at SS (skew 106.3 ps, 70.3 ps at FF, against
45 ps) on extracted wires, where the leaf padding had them within 446.0 to
505.5 ps on estimated wires.

`tests/scan_shift.sh asu_top` on top-10's and bank-11's final netlists
passes: all 8 chains shift with resets asserted.

Sign-off of top-10 (`signoff run signoff/asu_top.toml -j 8`, 20 minutes)
ends SIGNOFF FAIL: 18 checks pass, and structure, crossings, macros, routing,
ir, drc, lvs, slack, clocks, electrical, levels and record fail. Each failing
check is a row of `signoff/pending` with its figure. The checks that pass
include lock, design, bench, coverage, mutants, gatesim, equiv, rtl, sdc,
constrained, exceptions, corners, power, grid, placement and goals. The
levels check failed because the bank's run on its re-streamed GDS finished
after it; run alone afterwards (`--only levels`), it passed.

Top-11: supply grid, port buffers and the ECO
---------------------------------------------

Top-10's sign-off found three causes that only a new run could remove. The
warp table SRAMs read 18.7% of static drop, because each drew its current
over 10 to 20 um of 0.12 um M5 straps to an M8 strap 1.0 um wide, each rail
every 40 um, and every bump stood 10 um off the M8 strap of its rail. The
stacks from M5 to M8 landed on M6 in shapes 0.966 um tall, over the 640 nm
that M6.W.2 allows. And 57 ports met logic with no buffer.

Top-11 changes the grid, the ports and the ECO:

- M8 straps are 2.0 um wide, in VDD and VSS pairs 5 um apart with one pair
  every 20 um, and M9 straps 3.2 um wide. Stacks from M5 to M8 keep 5 cuts,
  so that their M6 landing is 0.51 um tall.
- The second warp table SRAM moves 20 um north, so that each SRAM lies under a
  pair. Bumps sit on crossings of their own rail's M8 and M9 straps.
- Each port whose net meets logic gets a BUFx2 at the floorplan (509 ports),
  and each of the hub's scan inputs gets one beside its first flop.
- The post-route ECO runs. It first pads each bank's clock feed until the
  bank's registers meet the hub's mean arrival on the routed wires, and it
  splits leaf clock nets whose pins exceed 80 ps of slew at SS.

The grid was judged before the run by replacing top-10's grid on its routed
database and solving both rails at the bumps with OpenROAD's
`analyze_power_grid`, with the cells' 14 mW spread evenly:

=============================== ============ ============ ============
grid on top-10's layout         SRAM power   VDD drop     VSS drop
=============================== ============ ============ ============
top-10's grid and bumps         4.16 mW      18.0%        10.6%
top-10's grid and bumps         1 mW         5.7%         3.5%
top-11's grid and bumps         1 mW         1.4%         1.6%
top-11's grid and bumps         4.16 mW      5.0%         5.5%
=============================== ============ ============ ============

At 4.16 mW the estimate matches sign-off's 18.7% on top-10 to within a
point. Sign-off reads each SRAM at 4.16 mW, the 3.16 mW of its Liberty view
at the workload plus the 1 mW that the specification gives, so its `ir`
check cannot pass on any grid of this kind (see `signoff/pending`).

The moved SRAM cost routing room. Placement's global-route estimate rose from
582 to 1,249, and the global route after the tree from 763 to 1,780. Of that,
1,611 was vertical in the hub at y 80 to 110 um, around the SRAM column. The
detailed route still closed faster than top-10's: 27,308 violations after the
first round, 4 after the twentieth, in 38 minutes.

======== ================= ========= ========= ========== ==========
run      stage             WNS (ps)  hold (ps) overflow   violations
======== ================= ========= ========= ========== ==========
top-10   place (estimate)  -60.3     -9.3      582
top-11   place (estimate)  -45.0     -7.7      1,249
top-10   cts               -27.7     +1.7
top-11   cts               -19.7     +0.4
top-10   grt               -20.5     -77.0     763
top-11   grt               -54.3     -107.2    1,780
top-10   route, extracted  -85.6     -66.8                21
top-11   route, extracted  -52.4     -108.0               4
======== ================= ========= ========= ========== ==========

The first ECO of top-11 split 22 clock nets, among them nets of the trunk,
which put a BUFx8 ahead of half a subtree. After extraction setup read
-301.6 ps and hold -304.2 ps, with 412 ps in front of one leaf
(`clock_split_13`). The ECO now splits only nets whose loads are all
registers, and was run again.

The second ECO found 1,841 hold endpoints on the routed wires but inserted
only 40 buffers (RSZ-0064), and split 2 leaf clock nets. Its router then
stopped in the third round with DRT-1231, no access point on
`u_hub.u_setup.wq_planes[21]/SI`, a pin that the ECO had not touched. Top-11
therefore goes to fill and GDS from its detailed route (`eco_enabled 0`).
The ECO's balance of the bank feeds had asked for one pad only (`u_bank0`),
because on the library view of the bank its registers already read 529.2 to
537.0 ps against the hub's 533.0 ps.

Sign-off of top-11 (`make -j4 signoff RECORD=--record SIGNOFF_JOBS=8`, 25
minutes for the top) ends SIGNOFF FAIL with 17 checks passed:

============ ==================== ==========================================
check        top-10               top-11
============ ==================== ==========================================
drc          148 markers (M6.W.2) pass
lvs          7 shorts             pass
ir           18.7% / 10.9%        5.07% / 6.23% (SRAM at 4.16 mW)
routing      21 markers           4 markers (M5, apb_rdata pins)
slack        -85.6 / -66.8 ps     -49.6 / -108.0 ps (setup / hold at SS)
electrical   1,411 slew pins, 57  1,318 slew pins, 4 ports without a buffer
             ports unbuffered
structure    39 unread inputs     7 loops through buffered output ports
equiv, rtl   pass                 fail on the same 7 outputs
crossings    91 unlisted          pass
============ ==================== ==========================================

The loops come from the port buffers. The floorplan moved each buffered
output port to a new net, and the cell pins stayed on a net with the port's
name, which `write_verilog` then joined to the port with an assign. The
floorplan now moves the cell pins instead and keeps the port on its own net.
The same fault breaks scan chain 5 in `tests/scan_shift.sh`.

The own checks on top-11's final database: `check_ir.tcl` reads 2.54% on VDD
and 2.57% on VSS with each SRAM at 1 mW (fail, against 2.0%; top-10 read
9.41% and 7.03%); `check_slvt.tcl` passes at 1.83%; `check_utilization.tcl`
fails at 49.22%; `check_clock_tree.tcl` fails with the hub's registers from
443.4 to 613.0 ps at SS. `flat_timing.sh levels` on the sign-off outputs
read setup +210.0 ps and hold -80.6 ps at FF in `func`, and stopped with no
constrained setup path at SS in both modes. The latency and bank scan shift checks pass.

Top-12: pins, scan enables, leaf groups and an ECO that routes afresh
---------------------------------------------------------------------

Top-11's sign-off and own checks called for five changes, which top-12 carries
on the same frozen RTL and bank:

- The south pins keep off the hub's M5 strap pairs. Top-11's four routing
  markers were APB pins that the pin placer had set beside a VDD strap, which
  the grid draws after it; 19 of top-11's south pins lay near a strap, and
  none of top-12's.
- Each buffered port stays on its own net, and the cell pins move to the
  buffer's output (the cause of top-11's seven output loops and of its broken
  scan chain 5). `scan_in[0]` to `scan_in[3]` get a port buffer too.
- The scan enables of the flops hang behind the `scan_en` port buffer. The
  first placement of top-12 read WNS -746.8 ps, with 1,474 ps from `scan_en`
  to a clock gate, because stitching had joined every SE pin to the port's own
  net.
- Registers that the tree stage splits off a net which feeds further clock
  cells get one pad buffer for each group within the cluster diameter
  (30 um). Top-11's `leaf_pad_55` drove registers 146 um apart, at 121 ps of
  slew.
- The post-route ECO runs again, splits leaf clock nets over 60 ps of slew at
  SS, pads its new and resized cells by one site a side, and routes every
  signal net afresh (below).

Up to detailed routing top-12 was built twice from the same flow, the second
time from an empty build folder, and both builds gave the same figures at
every stage: placement WNS -1.1 ps, the tree -73.4 ps of setup and +2.9 ps of
hold (541 pads on 390 leaves, banks +1.6 to +13.7 ps against the hub on
estimated wires), global route 1,533 overflow, and a detailed route with 1
violation (M2 spacing at `u_sram_low`) after 18 rounds in 38 minutes at 6
threads. On the extracted wires setup read -124.3 ps and hold -64.9 ps.

The ECO on those wires added 270 buffers for slew, 461 hold buffers and a
split of the one leaf clock net over 60 ps (140 ps, a station clock of 13
pins), 1,276 cells in all, and its own view then read setup +1.6 ps and hold
+3.0 ps. It left the bank feeds alone: on the bank's timing view each bank's
registers already came 12.9 to 24.8 ps after the hub's mean of 549.8 ps.

Its incremental route did not converge. With the new cells padded by one site
it stopped once with DRT-1231 (no access point on `wq_planes[247]` SE), routed
again after unrouting that flop's nets, and ended its eighth round with 5,735
violations (3,536 shorts, 1,563 end-of-line keep-outs) spread over the whole
hub; the rounds after the third hardly reduced them (5,845 to 5,735). An
earlier build without the padding had stopped twice with DRT-1231 and stood at
6,966 violations in its third round when it was cut off.

The ECO therefore now routes every signal net afresh once its cells are
placed: a new global route with the stage's settings (overflow 1,561, 6
minutes) and a full detailed route, which reached 0 violations after 9 rounds
in 32 minutes. The repair had been judged on the first route's wires, and on
the new wires setup reads -174.2 ps and hold -29.9 ps. The worst setup path is
the one that led before the ECO, from `u_setup.bank_block[2]` to the enable of
the `g_station[3]` clock gate, whose clock arrives at 281.4 ps at SS against the
hub registers' 514.5 ps; two wire buffers on its way take 194.8 ps.

For comparison the first route was also taken through fill, GDS and sign-off
without the ECO (the top's configuration pointed at that database, run
outside `make`): setup -124.3 ps, hold -43.6 ps at SS and -48.6 ps at FF (637
endpoints at FF), 1,069 slew pins at SS, one clock pin at 134.2 ps of slew at
TT, port skew 59.4 ps, and the router's one M2 marker. The ECO's layout is the
one that `make` builds and the one signed off below.

======== ================= ========= ========= ========== ==========
run      stage             WNS (ps)  hold (ps) overflow   violations
======== ================= ========= ========= ========== ==========
top-11   place (estimate)  -45.0     -7.7      1,249
top-12   place (estimate)  -1.1      -5.8      not recorded
top-11   cts               -19.7     +0.4
top-12   cts               -73.4     +2.9
top-11   grt               -54.3     -107.2    1,780
top-12   grt               -73.8     -56.5     1,533
top-11   route, extracted  -52.4     -108.0               4
top-12   route, extracted  -124.3    -64.9                1
top-12   ECO, extracted    -174.2    -29.9     1,561      0
======== ================= ========= ========= ========== ==========

Sign-off of top-12 (`make -j4 signoff RECORD=--record SIGNOFF_JOBS=8`, 17
minutes for the top's run; the bank's recorded run passed again with unchanged
figures) ends SIGNOFF FAIL with 20 checks passed:

============ ======================================= =====================================
check        top-11                                  top-12
============ ======================================= =====================================
drc, lvs     pass                                    pass
routing      4 markers (M5, apb_rdata pins)          pass
structure    7 loops through buffered output ports   pass
equiv, rtl   fail on the same 7 outputs              pass
slack        -49.6 / -108.0 ps (setup / hold at SS)  -174.2 / -29.9 ps; -29.8 ps hold at FF
electrical   1,318 slew pins at SS, 4 bare ports     531 slew pins at SS, 1 capacitance pin
clocks       port skew 61.7 ps, clock slew 117.2 ps  port skew 54.1 ps
ir           5.07% / 6.23% (SRAM at 4.16 mW)         5.09% / 6.23%
macros       flow abstract                           flow abstract
============ ======================================= =====================================

The structure, equiv and rtl checks fail only on their pending rows, which
the run asked to remove, and which are removed. The worst slew pins are SI pins
of hub flops.

The own checks on top-12 (`make signoff`): scan shift of all chains at both
levels, latency, four-state and SLVT (1.76% at the top) pass. Utilization
fails at 49.21%. `check_clock_tree.tcl` fails: the hub's registers reach
585.0 ps at SS with 133.8 ps of skew (85.4 ps at FF), and it puts the banks
62 to 72 ps before the hub, from the midpoint of each view's clock tree paths.
`check_ir.tcl` reads 2.80% on VDD and 4.03% on VSS, at bank terminals.

Flat timing (`flat_timing.sh levels` on the sign-off outputs) now runs at both
corners in both modes; its summaries are in `runs/flat_top12/`. It gives the
same setup and hold as sign-off, and puts the banks' registers at 508.9 to
518.6 ps at SS against the hub's 514.5 ps: the clock balance that the ECO
aimed at holds on the extracted wires. The port budgets it checks are in the
bus plan (Flat slack of the segments).
