Top-30: a trial on the two open own checks, withdrawn
=====================================================

Top-29 missed two own checks. One register in the monitor gap
(`u_hub.u_read.u_arbiter.rq_valid[2]`) hung straight on its region's branch
and came 40.5 ps before the earliest other hub register at SS. Flat timing
missed three write bus budgets, because the post-route ECO's hold repair
had put an HB4xp67 on a hub write station output that every bank shares.
Top-30 tried three flow changes (commit ec056bb, with the procedures of
commit c0a647e). It met every partition budget and the monitor gap register
joined the hub's spread, but sign-off of the top failed on setup and slew,
so both commits were reverted and top-29 stays the layout on main.

The changes
-----------

- The tree stage pads the free registers of a branch outside the hub with
  BUFx4 at their centre until they meet the hub's mean within 10 ps.
- Before hold repair, the ECO gives each bank input of the write and
  request buses and `rst_n` a max delay that leaves its setup slack equal to
  the time to its 533.3 ps late budget, less 18 ps. Hold repair buffers the
  first driver on a path whose loads leave setup slack for the buffer, so it
  no longer delays a shared bus net beyond the far banks' budgets.
- The ECO's added hold margin at the banks' clock pins went from 18 to
  24 ps, because top-29's `u_bank0` `wq_planes[281]` held 24.2 ps of hold on
  its view at FF and 3.1 ps less than its 25 ps early budget in flat timing.

Before the run, probes on top-29's final database showed that the max delay
gives exactly the computed slack, and that the step's estimate of the bank's
mean register clock reads 12.3 and 12.6 ps earlier against the budget than
flat timing on `u_bank2` and `u_bank3`, which the 18 ps cover. The tree
stage and an ECO round, run again on top-29's placement and routed database
with c0a647e, wrote the same progress lines as with ec056bb. None of these
probe scripts was committed.

The run
-------

`make -j4 signoff RECORD=--record SIGNOFF_JOBS=6` ran in a fresh clone of
c0a647e with the locked limits beside it, from an empty build folder, in
12,097 s. Bank-16 was rebuilt to the same figures. The tree stage gave the
monitor gap register three pads::

    flow: 1 registers of branch outside_branch_2 at 321.6 ps, 3 pad buffers

In the ECO's first round the new margin found 1,293 hold violations and
took 1,275 hold buffers (top-29: 153). The incremental route then stopped
with DRT-1231 and left 169 violations, so the round routed every signal net
again. On the new wires the second round took a feed pad off a bank and
delayed the hub's tree by two pads, held 1,668 inputs with the closest at
-33.5 ps of its budget (setup repair brought it to +0.2 ps by 9 Vt swaps),
and took 444 more hold buffers::

    SIGNOFF PASS asu_bank: 27 passed
    SIGNOFF FAIL asu_top (not signed off): 27 passed; failed: slack, electrical
    fail setup/func/SS: -0.006783 ns (at least 0), u_hub.u_read.u_queue.remaining[0]$_SDFFE_PP0P_/QN to u_hub.u_read.u_arbiter.g_station[3].slot[2]$_DFF_P_/D
    fail slew/func/SS: 3 pins over; worst hold14975/A 0.3569 ns (at most 0.32), u_bank1/rt_planes[0] 0.3526 ns (at most 0.32)
    clock_tree: ss clk FAIL registers   6406 pins, arrival min 496.6 max 544.0 mean 514.6 ps against at most 500.0 ps
    clock_tree: ss clk FAIL register skew 47.4 ps against at most 45.0 ps

The failing setup path launches at 554.3 ps behind a leaf pad of the hub
and captures at 473.8 ps on the branch to the channel after `u_bank2`.

=============================== ======================== ========================
item                            top-30                   top-29
=============================== ======================== ========================
sign-off, top                   FAIL (slack, electrical) PASS, 29 checks
setup at SS, worst hold         -6.8 ps, +2.9 ps         +6.1 ps, +4.6 ps
hub registers at SS             496.6 to 544.0 ps        413.2 to 492.9 ps
hub register skew, SS / FF      47.4 / 40.4 ps           79.7 / 44.2 ps
hold buffers, ECO rounds        1,275 and 444            153 and not counted
cell area, top                  5,057.7 um2              5,052.13 um2
power at TT                     97.09 mW                 97.03 mW
closest late budget             +4.1 ps (`u_bank3`       -37.9 ps (`u_bank3`
                                `wq_planes[155]`, SS)    `wq_planes[45]`, SS)
closest early budget            +0.3 ps (`u_bank1`       -3.1 ps (`u_bank0`
                                `rt_planes[25]`, SS),    `wq_planes[281]`, FF)
                                +3.2 ps (`u_bank0`
                                `wq_planes[262]`, FF)
=============================== ======================== ========================

Every other own check passed, among them latency, utilization, SLVT, the
top's drop and both scan shift checks.

Findings
--------

The input budget step did what it was meant to do: every partition budget
was met, with the write bus into `u_bank3` at +4.1 ps. The register pad did
too: the earliest hub register came at 496.6 ps, inside the hub's spread.
The margin of 24 ps is what broke the run. It moved most of `u_bank0`'s
inputs into repair, about eight times the hold buffers, and the full reroute
that followed moved the banks' feeds, so the second round delayed the whole
hub by two pads. That took the latest hub register to 544.0 ps and opened
the setup path above.

Correction, from top-31 (runs/closure_top32.rst): with the 18 ps margin the
ECO's first round still took 1,150 hold buffers, so the 24 ps margin did not
cause the count. The late budget step probably did, by keeping hold repair
off nets that feed both a bus and return station scan inputs.

The next run should keep the step and the pad, keep the 18 ps margin, and
hold the few inputs short of their early budget with a step of their own,
as the ECO already does for the bank outputs. The two pending rows stand
with top-29's figures. `make handoff` and `signoff run --release` were not
run on top-30, and its flat timing summaries and the probes were not committed.
