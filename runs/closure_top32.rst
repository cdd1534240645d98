Top-32: partition budgets and the monitor gap register
======================================================

Top-29, the first layout of the repaired hub, missed three write bus budgets
and the hub's register skew. An HB4xp67 that the post-route ECO put on a hub
write station output for `u_bank0` delayed every bank behind it, and the
monitor gap register `u_hub.u_read.u_arbiter.rq_valid[2]` hung straight on
its region's branch, 58.5 ps before the hub's mean at SS. Three runs followed
the withdrawn top-30. Top-32 is the layout on main: it meets every partition
budget and signs off at both levels, and it leaves one flat hold path and the
hub's clock tail open.

The flow of top-32
------------------

The flow is that of commit 3af2a7d.

- The tree stage pads the free registers of a branch outside the hub with
  BUFx4 at their centre until they meet the hub's mean within 10 ps (from
  top-30).
- The partition steps live in `flow/lib/budgets.tcl`, and the tree stage's
  repair applies them as well as the ECO's: the hold margins at the bank
  edges (18 ps at the banks' `clk` pins, 12 ps at the registers that
  capture bank outputs), a max delay to every bank input of the write,
  request and reset buses and through every return bus output that leaves
  its late budget, and a new input early budget step.
- The input early budget step gives each bank input whose earliest FF
  arrival stands less than 19 ps after the bank's estimated mean register
  clock a min delay to its pin, which adds the shortfall to its hold
  requirement. On top-29's final database the estimate read each of the
  1,668 inputs 9.1 to 11.0 ps below flat timing's early outside delay, so
  19 ps keeps the 25 ps budget with 3 ps to spare. The probe also showed
  that a min delay to a bank pin adds to the view's own hold check
  (`set_min_delay 50` moved `u_bank0`'s `wq_planes[281]` from +24.2 to
  -25.8 ps).

Top-31 and what it showed
-------------------------

Top-31 was top-30's flow with the input hold margin back at 18 ps, its tree
stage onward rebuilt in top-30's clone. Its ECO's first round still found
1,168 hold violations and took 1,150 hold buffers::

    [INFO RSZ-0046] Found 1168 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -14.570 | -1314.449 | u_hub.u_read.u_return.g_station[0].planes[94]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 1150 hold buffers.
    flow: the incremental route stopped with DRT-1231 on u_hub.u_setup.wq_planes\[185\]$_DFF_P_/SI; ...
    flow: the incremental route left 94 violations against 0 before it, so every signal net is routed again

Top-29's first round had found 1,150 violations too, with the same worst
endpoint, and mended them with 153 buffers. The worst endpoints are the
scan inputs of the return stations, whose clock pins carry the 12 ps output
margin. The likely reason for the difference, which was not traced buffer
by buffer, is that in top-29 a buffer on a shared net, ahead of a bus and
the scan inputs behind it, mended many endpoints at once, and that with the
inputs held to their late budgets hold repair buffers each endpoint on its
own. Either way the 24 ps input margin did not cause top-30's 1,275 buffers,
as top-30's record had found. After the full reroute the second round again took two
feed pads out and delayed the hub's tree by two pads, and the own clock
check read the hub at 496.3 to 546.7 ps at SS (50.4 ps of skew) with
`u_bank2` 21.7 ps early. Top-31's sign-off was stopped before it finished,
and its flat timing was not run.

Top-32
------

Top-32 applies the steps in the tree stage as well, so that the tree
stage's repair places hold cells with the budgets in force and the route
stage routes them. `make -j4 signoff RECORD=--record SIGNOFF_JOBS=6` ran in
a fresh clone of the flow with the locked limits beside it. The build
folder took the stages up to both levels' placement by key from top-30's
empty-build run, and rebuilt the bank from its tree stage and the top from
its floorplan. Bank-16 came out with the same figures. The tree stage held
196 inputs to their early budget and made 8 hold buffers. The ECO's first
round no longer stopped in its route::

    flow: 1668 partition inputs held to the late budget, the closest u_bank3/wq_planes[5] with -101.6 ps left
    [INFO RSZ-0046] Found 520 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 510 hold buffers.
    flow: ECO changed 509 cells in number and rerouted 1091 nets
    flow: ECO round 2, before it setup 10.3 ps, hold 6.0 ps
    flow: the top's tree delayed by 0 pad buffers
    flow: 196 partition outputs held to the early budget
    [INFO RSZ-0032] Inserted 197 hold buffers.

Sign-off and the own checks::

    SIGNOFF PASS asu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS asu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat: FAIL hold slack -6.6 ps
    clock_tree: FAIL ss clk registers insertion 514.4 ps over 500.0 ps; clk register skew 60.3 ps over 45.0 ps
    clock_tree: FAIL ff clk register skew 58.0 ps over 45.0 ps

=============================== ========================== ==========================
item                            top-32                     top-29
=============================== ========================== ==========================
sign-off, both levels           PASS (top 29 checks)       PASS (top 29 checks)
setup at SS, hold (worst)       +12.5 ps, +3.9 ps at SS    +6.1 ps, +4.6 ps at FF
port register skew, SS/TT/FF    17.5 / 13.4 / 15.5 ps      16.8 / 24.7 / 29.0 ps
closest late budget (SS)        +4.8 ps (`u_bank3`         -37.9 ps (`u_bank3`
                                `wq_planes[4]`)            `wq_planes[45]`)
closest input early budget (FF) +13.4 ps (`u_bank0`        -3.1 ps (`u_bank0`
                                `wq_planes[233]`)          `wq_planes[281]`)
closest output early budget     +4.4 ps (`u_bank1`         +3.4 ps (`u_bank1`
(SS)                            `rt_attr[0]`)              `rt_planes[19]`)
flat setup, hold at SS, FF      +12.5, -6.6, +4.0 ps       +6.1, +16.1, +4.0 ps
hub registers at SS             454.1 to 514.4 ps          413.2 to 492.9 ps
hub register skew, SS / FF      60.3 / 58.0 ps             79.7 / 44.2 ps
banks from the hub's mean       -14.0 to -2.7 ps at SS,    -7.3 to +7.0 ps at SS,
                                +0.7 to +13.9 ps at FF     +5.7 to +18.9 ps at FF
hold cells (`hold*`), top       3,920                      3,848
cell area, top                  5,060.09 um2               5,052.13 um2
placed cells, top               33,672                     33,597
power at TT                     97.07 mW                   97.03 mW
static drop in sign-off         2.18% VDD, 1.89% VSS       2.18%, 1.89%
flat utilization                53.02%                     53.00%
SLVT share, top                 2.23%                      2.11%
=============================== ========================== ==========================

Release 1.2 (top-28) read 63.9 and 52.0 ps of hub register skew at SS and
FF, 522.6 ps at the latest, and banks up to +21.0 ps at FF.

What is left
------------

Every partition budget is met. Flat timing fails on one hold path at SS in
`func`: the top port `scan_in[5]` reaches the scan input of
`u_hub.u_read.u_return.g_port[1].planes[346]` through one BUFx2 and misses
by 6.6 ps, where sign-off's hold check of the same path passes. Flat timing
counts the port from a launch clock of 416.9 ps and the register's clock at
486.1 ps. The same path holds +6.0 ps in `shift`, the only mode in which a
scan input is used.

The hub's clock tree misses on a late tail in the monitor gap. A probe of the
final database (not committed) read arbiter stations 2 and 3 and
`rq_valid[2]` as the 30 latest hub registers, 530.7 to 540.1 ps at SS with
the derates. The tree stage had put station 3's registers 10.5 ps after the
hub's mean on its estimated wires, and `rq_valid[2]` 1.5 ps before it after
three pads, and the routed branch to the region comes later still. The
skew at SS and the latest register are better than release 1.2's, and the
skew at FF (58.0 ps against 52.0 ps) is worse.

Top-33, a trial
---------------

Top-33 set the 12 ps output margin as a min delay through each return bus
output instead of on the capturing registers' clock pins, so that it no
longer held their scan hops. It ran in a clone of its own from the bank's
tree stage, on a branch that was not merged. Its ECO rounds took 222 and
573 hold buffers, and it met every partition budget (late +5.3 ps, output
early +1.5 ps at SS, input early +4.6 ps at FF). But it failed sign-off on
the path above::

    SIGNOFF FAIL asu_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
    fail hold/func/SS: -0.00125 ns (at least 0), scan_in[5] to u_hub.u_read.u_return.g_port[1].planes[346]$_DFF_P_/SI; 1 of 14825 endpoints miss, by 0.00125 ns in all

Flat hold read -11.3 ps at SS on it, flat utilization fell to 52.89%
against 53%, and the clock check read 453.7 to 513.0 ps at SS (59.3 ps) and
55.6 ps at FF. The margin at the return stations' clock pins is therefore
what holds that scan path in top-32, and top-33 was dropped.

Not run or not checked: the probes of this record (hold cell count, late
registers, min delay and estimate calibration) were not committed. Top-31's
sign-off and flat timing did not finish.
