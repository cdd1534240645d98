Top clock tree, slew and long wires: top-16
============================================

Run top-15b signed off setup and hold, but its clock tree missed the own
check and sign-off's clocks check, and 118 pins were over the slew limit.
Run top-16 (317.088 um outline, bank-16) took the fixes below from the tree
stage on. Its ECO was then run again from the same route twice: top-16b
with the unloaded clock buffer removed and drivers without a larger size
split, which is the release's top, and top-16c with repeaters on wires over
160 um, which was stopped.

Causes
------

The routed hub came earlier than the tree stage had estimated it, and the
banks, balanced on the estimate, came late. In top-15b the own check read
the hub's registers at 428.0 to 538.9 ps (mean 461.6 ps) at SS, against the
tree stage's mean of 515.9 ps, and the banks' registers 20.6 to 52.5 ps after
that mean. The ECO could pad an early bank but not a late one.

The latest 401 registers were those of the return station
`u_hub.u_read.u_return.g_station[3]`. The tree builder had clustered that
station's clock gate with a delay buffer 128 um away, and the balance put
both of the gate's pads at the gate, so the wire from the leaf buffer to the
first pad was left unrepeated::

    2   35.0   69.5  102.6  289.2 ^ clkbuf_leaf_37_clk/Y (BUFx8_ASAP7_75t_L)
    1    0.8   17.7   89.1  378.3 ^ leaf_pad_0/Y (BUFx4_ASAP7_75t_L)

The arbiter's station registers behind `g_station[2]` and `[3]` sat in two
groups 130 um apart, and the tree builder drove each leaf from a buffer near
the gate. Those leaves reached 150 ps of slew on the routed wires; the ECO's
split of the far half left 29 clock pins over 60 ps at TT and one port
register (`g_station[2].warp[1]`) 74.8 ps from the mean in sign-off.

Of the 118 slew pins at SS, 117 were behind INVx3, BUFx2 and BUFx3 drivers
of the write bus and of placement buffers, which the ECO's slew repair left
alone on the routed wires. A trial on top-15b's final database showed that
two sizes up cleared all but one.

The tree stage's repair of long clock wires put a BUFx12f on the `clk` port
net ahead of the hub's roots, and the hub's delay pads then took its loads
(`wire11220` in top-15b, `wire10037` in top-16). Flat timing found it
without loads.

Fixes
-----

All are in the specification (Clock trees) and went through design review
rows 35 to 37 before the run:

- the tree stage cuts each `clk` leaf whose registers spread over more than a
  30 um square into groups with a BUFx8 each, and moves a single group's
  buffer to the group
- the pads above a clock gate stand evenly along the wire from its driver,
  moved off the banks, and a gate more than 30 um from its driver gets one pad
- the ECO takes out a late bank's feed pads before it delays the hub's root,
  and stops if a bank is late with no root pad to delay behind
- the ECO removes clock buffers left without loads, upsizes the drivers of
  nets still over the slew limit two sizes, and splits the far half of a net
  whose driver has no larger size

Results
-------

Own clock check (`check_clock_tree.tcl`) and sign-off, at SS unless noted:

============================== ============ ============ ============
figure                         top-15b      top-16       top-16b
============================== ============ ============ ============
hub registers, min to max      428.0-538.9  446.7-508.3  436.9-499.1
hub register skew, SS / FF     110.9 / 88.7 61.6 / 50.7  62.2 / 51.0
banks after the hub's mean     20.6 to 52.5 -0.8 to 11.1 6.8 to 15.5
clock pin slew at TT           127.8 ps     32.0 ps      32.0 ps
port register skew             74.8 ps      27.2 ps      27.4 ps
slew pins SS / TT / FF         118 / 0 / 0  17 / 21 / 49 2 / 0 / 0
sign-off setup                 +7.9 ps      +2.8 ps      +4.5 ps
sign-off hold                  +3.0 ps      +3.0 ps      +3.0 ps
============================== ============ ============ ============

In top-16 the ECO's first round took out three feed pads and needed no hub
pad; the banks' registers came within 8 ps of the hub's mean on the routed
wires. The 49 slew pins at FF in top-16 were the loads of one BUFx16f
(`load_slew11904`) on a select of 49 OA21 gates, which the split in top-16b
cleared.

Flat timing of top-16b
----------------------

Flat timing of top-16b read setup at -117.7 ps at SS on the write bus bit
`wq_planes[278]` into `u_bank3`, while sign-off, with the bank's timing view,
passed it::

     4  104.0  125.3   43.2  621.0 ^ _30808_/Y (INVx6_ASAP7_75t_R)
     1    2.3   68.9  711.2 1332.2 ^ u_bank3/hold3009/Y (BUFx2_ASAP7_75t_R)

The bit ran 250 um from its station's inverter to all four banks without a
repeater, and the bank's view takes the slow input edge from beyond its
table. The write budgets of `u_bank1` to `u_bank3` missed by 47.6 to
114.0 ps on that bit.

Top-16c ran the ECO again from the same route with repeaters on every wire
over 160 um (a trial on top-16b's final database had put 397 buffers on 396
nets, and 1,963 at 90 um). Its first round put 403 buffers on 401 nets and
rerouted 1,325 nets, and the incremental route did not settle::

    [INFO DRT-0199]   Number of violations = 18584.
    Completing 90% with 5246 violations.

That was 40 minutes into the round, with the fallback to a full route and a
second round still ahead, so the run was stopped, the change reverted, and
top-16b kept. A repair limited to the nets that feed the banks' inputs is
the next step.

What is open
------------

The hub's register skew (62.2 ps at SS, 51.0 ps at FF in top-16b) still
misses the own 45 ps. The spread comes from the tree builder's delay chains
on the free branches, which it adds to meet the gated ones, and from gated
branches that the balance leaves late. The insertion passes only by 0.9 ps.
