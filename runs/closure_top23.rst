Hold margin and budgets at the partitions' edges: top-23 to top-26
==================================================================

Top-22 ended with flat hold at -3.1 ps at FF, from `u_bank0`'s `rt_mask[5]`
into return station 0, while sign-off of the top, which reads the bank by
its timing view, gave that path +6.5 ps. At FF 17 request inputs of
`u_bank2` also changed sooner than the 25 ps after the bank's mean register
clock that the bank's budget allows (worst `rq_slot[1]`, 11.7 ps). Top-23
changes only the post-route ECO (commit c2eadc1) and runs it on top-22's
routed database.

Causes
------

**The view reads a bank output late.** Top-22's path, read three ways at FF
(probes on the recorded sign-off outputs, not committed):

=================================== ============ ============ ============
`u_bank0` clock pin to `rt_mask[5]` flat timing   bank alone   timing view
=================================== ============ ============ ============
path                                158.3 ps     164.8 ps     168.1 ps
=================================== ============ ============ ============

"Flat timing" is the flat run's launch at the bank's register (263.1 ps) and
its inverter output (304.6 ps) less the pin's arrival in sign-off of the top
(146.3 ps). "Bank alone" is the shortest path in the bank's own session with
the view's SDC and extracted wires. The view, written by
`write_timing_model`, has one table for each arc, and at the smallest load
it gives 171.8 ps for the fall, so the top's hold repair saw the output
about 10 ps later than flat timing does. The repair stopped at the top's
6 ps margin, and the flat path missed by 3.1 ps. The flat path's capture
register took its clock 31.3 ps after the launching one (294.4 against
263.1 ps), behind return station 0's clock gate.

**The views' input checks do not carry the early budget.** The budget holds
each input at least 25 ps after the bank's mean register clock, and the
bank's own hold closure assumed it. The view's hold check at `rq_slot[1]` is
the real one inside the bank, 108.9 ps after the pin's clock at FF, which the
top met with 6.6 ps to spare while the pin changed 11.7 ps after the mean.
Set against flat timing's port table (`flat_ff_func_ports.txt`) and
sign-off's hold slack at each pin, every input that missed its early budget
at FF would have met it with at most 15.6 ps of hold margin over the top's
6 ps.

Fix
---

The ECO now adds hold margin at the partitions' edges, in the ECO only and
on top of the SDC's 8 ps of hold uncertainty, as pin uncertainty on the
clock pins of the checks (`eco_partition_hold_ps` in the top's settings):

- 18 ps at each partition's `clk` pin, which every view hold check at a
  partition input uses;
- 12 ps at the 1,608 registers that capture any of the partitions' 1,628
  outputs (the fanout endpoints of the output pins, partition pins left
  out).

Sign-off reads the SDC as it stands. The step stops if the SDC gives `clk`
no hold uncertainty to add to, and that stop was seen on a copy of the SDC
without the line. A probe on top-22's final database showed the margins on
the two paths above before the run (uncertainty 20 ps and 26 ps).

Runs
----

Top-23 ran `make top` in a work tree holding top-22's routed database, with
its stage keys renewed for the new settings, so that only the ECO and the
stages after it ran. The top's earlier stages read the new settings file but
not the new key, which only the ECO reads. The bank's settings file gained
the key (empty), so `make bank` ran the bank again from its clock tree in a
second work tree: its netlist, DEF, abstracts and timing views came out the
same as bank-16's, and its GDS and extracted wires differ in their dates.

The ECO's first round repeated top-22's up to the new step, line for line in
its log. With the margins, hold repair found 1,298 endpoints and inserted
1,333 hold buffers (top-22: 569 cells in the round), and the round changed
1,332 cells and rerouted 2,613 nets to 0 violations. The second round added
202 hold buffers and routed to 0 violations. The flow read setup +19.0 ps and
hold +6.0 ps after extraction. The recorded sign-off ran at commit 0c20d18 on
main, whose build holds top-23 and bank-16.

=================================== ============ ============
figure                              top-22       top-23
=================================== ============ ============
sign-off setup at SS                +23.4 ps     +22.3 ps
sign-off hold at FF                 +6.0 ps      +6.0 ps
port register skew SS, TT, FF       19.9, 24.3,  21.5, 25.7,
                                    26.0 ps      27.3 ps
placed cells at the top             32,170       33,077
top cell area                       5,023.8 um2  5,116.4 um2
power at TT                         97.36 mW     97.39 mW
flat setup at SS                    +23.3 ps     +23.4 ps
flat hold at SS                     +2.5 ps      +16.4 ps
flat hold at FF                     -3.1 ps      +4.0 ps
`u_bank0` return early, SS / FF     -48.9 /      -49.1 /
                                    -23.1 ps     -22.9 ps
`u_bank2` request early at FF       -13.3 ps     +21.6 ps
`u_bank3` `rt_valid` late at SS     -39.1 ps     -39.2 ps
write budget margin, `u_bank3`      +24.2 ps     +1.7 ps
flat utilization                    52.95%       53.12%
hub register skew SS / FF (own)     54.7 /       56.3 /
                                    54.9 ps      56.1 ps
latest hub register at SS (own)     513.2 ps     514.8 ps
`u_bank3` after the hub's mean, FF  +23.0 ps     +23.1 ps
=================================== ============ ============

The early and late budget figures are margins (negative is a miss). Sign-off
figures for top-22 come from its recorded run at 42b7d29; top-23's are the
work tree's sign-off run, which the recorded run repeated.

What the margins cost
---------------------

- Flat utilization now passes, 53.12% against 53%, because the hold buffers
  added 92.5 um2 of cells to the 29,376.1 um2 of top-22. The margin over the
  limit is 0.12 points and rests on those buffers.
- The write bus to `u_bank3` keeps 1.7 ps of its late budget at SS
  (`wq_planes[28]`), against 24.2 ps in top-22. For the input margin at
  `u_bank0`, hold repair put HB4xp67 cells (111.6 ps at SS on
  `wq_planes[35]`) on more outputs of the hub's 396 write bus registers: 138
  against 112 in top-22, with `wq_planes[28]` and `wq_planes[35]` among the
  new ones. Those nets feed the write stations of all four banks, so
  `u_bank3`'s bits carry the cells too. Repair does not see the late budget,
  only the slack of the path (+202.0 ps flat at SS on `wq_planes[35]`).
- Port register skew grew by 1.3 to 1.6 ps at each corner, and the own clock
  tree check's skew by 1.6 ps at SS. The clock tree and its pads are those
  of top-22, and the cause of the change was not traced.

What is left
------------

- `u_bank0`'s return outputs stay below their 0 ps early budget on 201 of
  403 pins (401 in top-22), by as much as before. The budget measures the outside path from the bank's mean
  register clock. Return station 0's registers take their clock about 17 ps
  after that mean at FF (294.4 ps against 277.1 ps flat for `rt_mask[5]`),
  and at SS the 5% derates widen the gap, since the station's branch and the
  bank's part at the root. Meeting the budget with delay would take about
  50 ps at SS on each of those bits; the margins here were sized for hold
  only, and the miss is unchanged.
- `u_bank3`'s `rt_valid` misses its late budget by 39.2 ps at SS. The bit
  leaves the bank through an INVx1 into a BUFx3 (`place8297`) that drives
  30 fF at 137.8 ps of slew, and then two station BUFx4 of 117.6 and
  77.4 ps, into the OR gate before return station 3's clock gate. Flat setup
  on the path is +126.8 ps, so repair leaves it alone. Top-25 closes it
  (below).
- The top's own clock tree check, unchanged in cause (runs/closure_top22.rst).
- Sign-off's `ir` row, a `tool:` row. Sign-off 1.6d reads the same drop as
  1.6: 2.7264% and 3.0224% on top-22 (`--only ir`), and 2.7266% and
  3.0226% on top-23.
- The margins are fixed figures taken from top-22, not derived in the run
  from the views and budgets, and they apply to every path that ends at
  those clock pins, scan inputs included.
- The hold repair puts a margin's buffer on a net that feeds several banks,
  as on 26 more write bus register outputs than in top-22.

Top-24: a margin for `u_bank0`'s outputs (stopped)
--------------------------------------------------

Top-24 tried to meet `u_bank0`'s return early budget with the same step: the
registers that capture `u_bank0`'s outputs took 52 ps over the SDC's 8 ps
instead of 12 ps. The figure came from top-23's port table and sign-off's
hold slack at each pin, with a hold cell's delay at SS counted as 1.8 times
that at FF: each of the 201 pins would have met the budget at 37 ps or less
over the 12 ps. It ran in a work tree on top-22's routed database, as top-23
did, with the change left uncommitted.

- Round 1 put 60 ps of hold uncertainty on 402 registers and inserted 2,391
  hold buffers (top-23: 1,333). Its incremental route stopped once with
  DRT-1231 on a return station 1 register and then left 99 violations, so
  every signal net was routed again, and that route also ended at 99
  (36 Lef58EolKeepOut, 31 Short, 21 Metal Spacing), spread over the hub at
  x 19 to 57 um and y 43 to 174 um.
- On the new wires, round 2 found the hub's registers 16 ps later (511.7 ps
  against 495.7 ps at SS in the flow's timing) and delayed the tree by one
  root pad and three banks by one feed pad each. Its incremental route stood
  at 446 violations when the run was stopped, because neither the route nor
  the clock tree was converging.

The hub has no room for about a thousand more hold cells, and a full reroute
moves the clock tree. The early budget of `u_bank0`'s outputs needs the clock
of return station 0 moved towards `u_bank0`'s mean register instead, which
the hub's own skew limit also bounds (see the top clock tree row), or a
different budget for the bank's outputs, which changes the bank's
constraints and therefore its layout.

Top-25: the late budget of partition outputs
--------------------------------------------

Top-23 left `u_bank3`'s `rt_valid` 39.2 ps over its late budget at SS, on a
path with +126.8 ps of flat setup slack that repair had no reason to touch.
The ECO now holds each partition output to the budget in each round (commit
3aaf2dd). It takes the partition's mean register clock as the clock pin's
late arrival plus the view's insertion (224.9 ps at SS), brought to the
midpoint of the SDC's 0.95 and 1.05 derates, and computes the time outside
the pin that the output's slack leaves. An output over 533.3 ps less 5 ps
gets a max delay through its pin, set so that its path fails by the excess,
and setup repair then works on it. The step stops when the SDC gives no
setup uncertainty or cell derates, and that stop was seen on a copy without
the late derate. A probe on top-23's final database held one output,
`rt_valid`, at -55.1 ps, where flat timing read 39.2 ps plus the 5 ps margin.

Top-25 ran the ECO again on top-22's routed database in a work tree, as
top-23 did. In round 1 the step held `rt_valid` at -55.5 ps, and repair
resized six cells (one up, five to a faster threshold voltage) to +1.3 ps.
Both rounds routed to 0 violations, and round 2 held no output. The bank ran
again from its clock tree on the new settings in a second work tree, with
the same netlist, DEF, abstracts and views as bank-16. The recorded run at
commit 3aaf2dd read:

=================================== ============ ============
figure                              top-23       top-25
=================================== ============ ============
sign-off setup at SS                +22.3 ps     +23.3 ps
sign-off hold at FF                 +6.0 ps      +6.0 ps
port register skew SS, TT, FF       21.5, 25.7,  21.5, 25.7,
                                    27.3 ps      27.3 ps
placed cells at the top             33,077       33,077
SLVT cells at the top               445          448
`u_bank3` `rt_valid` late at SS     -39.2 ps     +22.1 ps
flat setup / hold at SS             +23.4 /      +23.4 /
                                    +16.4 ps     +16.4 ps
flat hold at FF                     +4.0 ps      +4.0 ps
`u_bank0` return early, SS / FF     -49.1 /      -49.2 /
                                    -22.9 ps     -22.9 ps
flat utilization                    53.12%       53.12%
=================================== ============ ============

The own clock tree check reads the same as top-23's. Flat timing now misses
only `u_bank0`'s return early budget.

A -25 ps early budget for the outputs (withdrawn)
-------------------------------------------------

The bank's outputs hold much longer than their 0 ps early budget asks. With
that budget the bank's own hold checks at its return outputs keep at least
40.8 ps at FF (`rt_planes[9]`) and 83.7 ps at SS (`rt_credit`) in bank-16.
A budget of -25 ps, which mirrors the inputs' 25 ps because a bank scan flop
launches each output, was tried in the bank's SDC, its sign-off
configuration and the flat timing script. On top-25's recorded outputs flat
timing then met it at FF, with 2.1 ps to spare, and missed it at SS on the
same 201 pins by up to 24.2 ps. The design review (row 46) also found that
the bank's check counts the minimum delays from its reference register's
early arrival, where flat timing counts from the mean of the bank's
registers in context, so the two checks do not add up to flat hold. The
change was withdrawn before it was committed, and the bank run on the new
SDC (bank-17) was stopped in its ECO.

Top-26: the early budget of partition outputs
---------------------------------------------

The early budget of `u_bank0`'s outputs is missed because nothing lies
between the bank's pins and return station 0's registers, while the clock
of those registers arrives after `u_bank0`'s mean and the 5% derates on two
clock trees that share no path (the `clk` port drives the bank trunk and the
hub's root pads apart) widen the gap at SS. The worst path at SS launches at
430.0 ps and captures at 491.0 ps, with no clock reconvergence pessimism
removed. The ECO now holds each partition output to its early budget at SS
(commit 1c64081). It estimates the outside delay at SS from the same mean
register clock as the late budget step and from the hold slack and arrival
of the pin's worst path at SS, with the path's hold uncertainty added back.
An output short of the budget plus a 17 ps margin gets a min delay through
its pin, sized so that its FF hold check fails by the shortfall over 1.6,
because hold repair works at FF and a hold cell is 1.66 to 2.19 times slower
at SS in the kit's tables. The margin covers the estimate's mean, which the
view's latest-register insertion puts 11.8 ps late on `u_bank0` (465.4 ps
against 453.6 ps flat at SS). A probe showed that a min delay of 30 ps
lowers the path's hold slack by exactly 30 ps at both corners, and the step
stops on an SDC without hold uncertainty.

The step first ran in the ECO's first round, on top-22's routed database.

- Top-26a held 401 outputs, and hold repair inserted 1,675 buffers (top-25:
  1,333). The route ended at 0 violations, but two clock nets of return
  port 1 that the round reroutes, because it upsizes `clkbuf_leaf_37_clk`,
  came out on detours: `clknet_2_3_0_clk` at 305.4 um and 49.5 fF, and
  `clknet_leaf_37_clk` at 279.4 um and 44.6 fF, against 162.5 um and
  28.9 fF, and 101.3 um and 17.7 fF, in top-25. Round 2 began at setup
  -102.3 ps and hold -167.7 ps, all of it on return port 1's registers, and
  was stopped in its route after it had changed 4,241 cells.
- Top-26b moved the new cells on the outputs to the registers they feed
  (x 26 to 48 um instead of 44 to 58 um). The two nets still routed to
  263.9 and 245.3 um, and round 2 began at -22.1 ps and -100.2 ps, so it
  was stopped as well. In its global route 77 nets of `u_bank0`'s return
  bus took M6 over `u_bank0` between y 125 and 160 um, where the clock nets
  run in top-25, against one net there in top-25.

The step therefore runs in the second round only. The first round is then
top-25's, line for line (1,333 hold buffers, round 2 starting at +18.9 ps
and +0.7 ps), and its clock nets are routed before any return path takes a
cell. In round 2 the step held 342 outputs of `u_bank0` at estimates of
-37.8 to -20.3 ps, with min delays of 29.1 to 48.0 ps, and hold repair
inserted 403 buffers (top-25: 202). The route took four passes from 1,738
violations to 0, and the flow read setup +18.8 ps and hold +6.0 ps after
extraction. Top-26 ran in a work tree with bank-16, whose stages from its
clock tree ran again on the new settings in a second work tree and gave the
same netlist, DEF, abstracts and views. Sign-off and flat timing of top-26
read:

=================================== ============ ============
figure                              top-25       top-26
=================================== ============ ============
sign-off setup at SS                +23.3 ps     +23.3 ps
sign-off hold at FF                 +6.0 ps      +6.0 ps
port register skew, worst corner    27.3 ps      27.3 ps
placed cells at the top             33,077       33,278
cell area at the top                5,116.4 um2  5,136.9 um2
`u_bank0` return early, SS / FF     -49.2 /      +14.8 /
                                    -22.9 ps     +15.8 ps
`u_bank0` return late margin, SS    +283.3 ps    +282.0 ps
flat setup / hold at SS             +23.4 /      +23.3 /
                                    +16.4 ps     +16.4 ps
flat hold at FF                     +4.0 ps      +4.0 ps
worst input early margin, FF        +3.1 ps      +2.7 ps
=================================== ============ ============

Flat timing passes at SS and FF in both modes, with every late and early
budget met. The closest early margins are `rt_attr[2]` of `u_bank1`
(+13.4 ps at SS, where the step held nothing), `rt_credit` of `u_bank0`
(+14.8 ps at SS) and `rst_n` of `u_bank0` (+2.7 ps at FF).

Not checked
-----------

- The view gap was measured on one output (`rt_mask[5]`) at FF, not over
  every output or at SS.
- The probes that read the paths are not committed.
- The early step reads back no output after repair, so an output whose
  hold cell repair refuses, or whose SS and FF paths end at different
  registers, would stay short until flat timing. In top-26 every output's
  SS and FF paths end at one register.
- The 17 ps margin is sized on `u_bank0`, where the view's drive puts the
  estimate up to 11.5 ps above flat timing. On `u_bank1` that term reaches
  11.9 ps more, which the margin would not cover if one of its outputs were
  short (none is).
- Round 2's hold cells are timed on estimated wires until sign-off, as the
  202 of top-25's round 2 were.
