Write bus budgets: top-17 to top-19
===================================

Flat timing of top-16b, the released top, timed the bank netlists inside the
top and found the write bus missing setup and the banks' input budgets, while
sign-off, which times the banks by their timing views, passed the same paths::

    setup_wns_ps = -117.7
    setup_worst_path = u_hub.u_setup.wq_planes[278]$_DFF_P_/QN to u_bank3/write_planes[278]$_DFF_P_/D
    u_bank3 wq wq_planes[278] 647.3 -114.0 494.0 469.0

Cause
-----

The write bus ran from the hub's write station to all four banks without a
repeater outside the hub. Its 394 inverters and 341 placement buffers stood
at the hub's east edge or further west, so bits such as `wq_planes[278]`,
driven by an INVx6 at x 12.3 um, ran 250 um on M6 to `u_bank3`. On top-16b's
extracted wires at SS the edge of that bit reached 1,442 ps at `u_bank3`,
and 645 write pins of the banks were over the kit's 320 ps.

The top's repair and sign-off's slew check never saw those edges, because
the bank's timing view had no `max_transition` on any pin. Its setup and
hold values are scalars, which `write_timing_model` computes with the bank's
own BUFx4 drive whatever the input transition (a view written with the
inputs at 0 ps gave the same numbers), so the slow edges cost time that only
flat timing shows.

Fix
---

Both changes went through the design review (rows 39 and 40).

- The buses stage gives every write net two stations of FIRM BUFx4 in three
  columns: one in the channel after `u_bank0`, which takes over the pins of
  `u_bank1` to `u_bank3`, and one in the monitor gap, which takes over those
  of `u_bank2` and `u_bank3`. They fill the rows from y 135.0 um, level with
  the write pins. The stage reported 395 and 394 repeaters.
- The bank's views limit the edge at each input to 200 ps and at each output
  to the kit's 320 ps. On bank-16's extracted wires at SS, with the BUFx4
  drive replaced by an input transition, the bank's worst input path
  (`wq_valid` to the write clock gate's enable) kept +52.5 ps at 18 ps,
  +12.4 ps at 200 ps and -3.8 ps at 320 ps.

The ECO's repeaters on wires over 160 um, which top-16c had tried and which
had stayed set in the flow after that trial, are off.

Runs
----

Top-17 took the stations with a 320 ps limit on the bank's inputs. It placed
with WNS +67.3 ps and routed to no violations, but the ECO's first round
(202 hold buffers) left 233 routing violations in the hub on M2 to M4, both
in its incremental route and in the full route that follows it, and the run
was stopped in the second round. Top-18 is the committed flow (commit
18dfca2) with the 200 ps input limit, built by `make top` in a fresh work
tree with the bank copied from bank-16. Its first `make` was stopped by
mistake while the ECO's second round ran. That round ran to its end and wrote
its database, and a second `make top` ran the final and GDS stages.

=================================== ============ ============ ============
figure (SS unless noted)            top-16b      top-17       top-18
=================================== ============ ============ ============
cell area at placement              4,525.1 um2  4,600.0 um2  4,608.0 um2
setup at placement                  +71.2 ps     +67.3 ps     +75.0 ps
overflow after the tree             5            2            4
route violations before the ECO     0            0            0
route violations after the ECO      0            233          0
sign-off setup                      +4.5 ps      not run      -12.1 ps
sign-off hold (FF)                  +3.0 ps      not run      +3.0 ps
sign-off slew pins                  2            not run      0
flat setup                          -117.7 ps    not run      -11.4 ps
flat hold at FF                     +1.1 ps      not run      -2.5 ps
worst write budget margin           -114.0 ps    not run      +46.2 ps
write early margin at FF, u_bank0   -7.4 ps      not run      +2.3 ps
=================================== ============ ============ ============

Top-19 tried two changes on top of top-18 in a work tree, without committing
them. The top's constraints tightened the core ports' late budgets by 15 ps
in the flow's own mode, against the reference register gap described below,
and the hold margin went from 3 to 6 ps against the flat hold miss at FF.
It placed with WNS +45.8 ps, its tree ended at setup +0.2 ps and hold
+5.6 ps, its global route overflowed by 8, and it routed to no violations.
The ECO read setup -13.3 ps and hold -58.2 ps on the routed wires and then
stopped in its first step, the removal of unloaded clock buffers, with
GRT-0703 ("No segment was found in the routing that connects to the pin
position") from `remove_buffers` under the incremental global route. The
same step had removed `wire10064` in top-18 and `wire10037` in top-16b. A
fix to the ECO would have changed the bank's ECO key as well and meant
building both levels again, which did not fit the time left, so top-19 was
given up and its changes were not kept.

`make -j4 signoff RECORD=--record SIGNOFF_JOBS=6` at commit fa46df1, with
the pending rows renewed for top-18, ended with::

    SIGNOFF PASS asu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN asu_top (not signed off): 26 passed; open: macros, ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
    flat-timing        FAILED (1)
    utilization        FAILED (1)
    clock-tree-top     FAILED (1)
    ir-top             FAILED (1)

Every other own check passed. The first sign-off of top-18, in the work tree
with the pending rows of top-16b, had ended SIGNOFF FAIL with 24 checks
passed, because no pin was left under the electrical row.

Top-18's flat summaries, from the run at fa46df1, are in `runs/flat_top18/`. Every write pin of every
bank meets its budget at both corners, the worst being `wq_planes[11]` into
`u_bank3` with 46.2 ps to spare at SS.

What is left
------------

- Setup at SS misses by 12.1 ps in sign-off (11.4 ps flat) on two input paths
  from `read_warp[3]` to `u_hub.u_read.wait_count[1]`. The flow's own timing
  read +2.5 ps on the same path. Its sessions load SS and FF together, and
  the input delay's reference register, the one nearest the mean at both
  corners, arrived at 477.7 ps at SS, against 492.3 ps for the register that
  sign-off picks at SS alone.
- Flat hold at FF is -2.5 ps from `u_bank0`'s return outputs into return
  station 0, and `u_bank0`'s return outputs miss their 0 ps early budget by
  up to 51.6 ps at SS (`rt_planes[96]`). At FF `rq_attr[0]` of `u_bank2`
  changes 17.1 ps after the clock, against 25 ps.
- The hub's registers spread over 66.4 ps at SS and 60.5 ps at FF, and the
  latest arrives at 516.6 ps, over the own check's 500 ps. The latest are the
  nine arbiter registers of request station 1 that placement drew into the
  channel after `u_bank0` (541 to 542 ps in a probe of top-18's final
  database), behind a leaf buffer that the tree stage moved there, about
  60 um from their clock gate. An ECO step that padded early leaves to
  within 38 ps of the latest register was tried by hand on top-17's route
  and stopped in its first round: the latest register read 548.4 ps after
  the step that delays the hub, so the step put 455 pads on 452 leaves, and
  it ran after the banks had been balanced against the hub's mean. It was
  not kept.
- `scripts/check_ir.tcl` reads 2.11% on VDD and 2.31% on VSS, against 2.2%,
  at `clkbuf_0_u_hub.u_warps.g_warp[57].index_clock` in the hub's west
  column. Top-16b read 2.18% on VSS.
- Flat utilization is 52.80% (top-16b: 52.63%).
- Top-17's routing violations were not traced to a cause. Only 57 of the
  233 lay beside one of the ECO's hold buffers.
