Hub clock tail: trace on top-26 and run top-28
==============================================

The own clock tree check fails on top-26 because of a late tail. The hub's
6,740 registers arrive at 458.6 to 495.6 ps at SS, and then nine more stand
alone at 512.5 to 514.9 ps. This record traces those registers on top-26's
routed clock nets, as a start on the next clock tree change. Arrivals are
nominal, with the final SPEF, no derates and one corner a session, as the
own check times them (its figures were matched exactly). Wire lengths are
the routed lengths in the final DEF. The probe scripts were not committed.

The tail
--------

Every late chain shares the root pads and `clkbuf_0_clk` (58.5, 106.7 um).
The nine latest registers belong to arbiter station 1 and stand in the
channel after `u_bank0` (x 118 to 120 um, y 133 to 135 um). Their clock
crosses the bank three times:

================================================ ================ ============ ============
cell (master)                                    place, um        output net   SS / FF, ps
================================================ ================ ============ ============
`clkbuf_2_3_0_clk` (BUFx12f)                     37.2, 113.9 hub  162.3 um     208.8 / 129.3
`clkbuf_leaf_37_clk` (BUFx12f)                   118.1, 133.7     101.2 um     282.3 / 184.6
`leaf_pad_2`, `leaf_pad_3` (BUFx4)               118.6, 135.5     116.0 um     362.5 / 226.8
station 1 clock gate (ICGx1)                     58.5, 133.7 hub  1.0 um       433.1 / 272.3
station 1 `clkbuf_0` (BUFx12f)                   58.5, 133.4 hub  108.7 um     464.0 / 287.4
station 1 `clkbuf_1_1__f` (BUFx12f)              118.5, 133.9     101.8 um     512.4 / 321.1
================================================ ================ ============ ============

The tree builder hung the arbiter's and the return port's gates on
`clkbuf_leaf_37_clk`, whose loads lie on both sides of `u_bank0`, and
legalizing put it in the channel. The gate of station 1 stands in the hub,
so the clock goes out to the channel, back to the gate and out again. The
other 13 registers of station 1, in the hub, arrive at 493.7 to 495.6 ps.
The 401 registers of return port 1 (gate at 29.7, 148.0 um, all registers in
the hub) are fed out through the same buffer and back over `leaf_pad_10`,
and arrive 17.3 ps after the hub's mean at SS and 25.0 ps after it at FF.

Seven clock nets reach loads on both sides of a bank, besides the bank
trunk: `clknet_2_3_0_clk` (162.3 um), `delaynet_2_clk` (171.7 um),
`leaf_pad_3_net` (116.0 um), station 1's own gated net (108.7 um),
`clknet_leaf_37_clk` (101.2 um), `clknet_leaf_38_clk` (99.0 um) and
`leaf_pad_7_net` (94.5 um). Of the hub's registers, 6,687 stand in the hub,
9 in the channel after `u_bank0` and 44 in the monitor gap.

Taking registers out of the measured set shows what each part costs:

============================================= ============ ============ ============
registers left out                            skew at SS   latest, SS   skew at FF
============================================= ============ ============ ============
none (the check's figures)                    56.3 ps      514.9 ps     56.1 ps
station 1's nine channel registers            37.1 ps      495.6 ps     42.1 ps
all of station 1                              34.8 ps      not read     42.1 ps
station 1 and return port 1                   34.0 ps      not read     27.4 ps
============================================= ============ ============ ============

These are estimates from the measured arrivals, not from a rebuilt tree,
which would also pad the other leaves again.

In top-27, whose placement and tree are top-26's, the ECO's first round
legalized `clkbuf_leaf_37_clk` to (118.6, 138.8) um, and its output came at
308.3 ps at SS instead of 282.3 ps. The same nine registers then arrived at
538.3 to 539.7 ps, and hub skew read 80.6 ps.

The banks
---------

The four bank feeds branch from the port net `clk` through the bank trunk,
which is mostly wire, with 4, 3, 1 and 0 pad buffers on `u_bank0` to
`u_bank3`. Pads are cell delay, which shrinks at FF, so the banks with more
trunk and fewer pads come later at FF: `u_bank3` moves from +7.3 ps at SS to
+23.2 ps at FF against the hub's mean. That is the second cause, and it is
separate from the tail.

What follows
------------

The tree must keep the hub's gates and the buffers above them in the hub,
and give the registers in the channels and the monitor gap a branch of
their own, so that no clock net reaches loads on both sides of a bank. The
banks must be balanced at the midpoint of their SS and FF offsets. Neither
was built or run here.

Fifth attempt: top-28
---------------------

Run top-28 is the release 1.2 run: the flow of commit 20f000e from an empty
build, in a fresh clone with the locked limits beside it (record "Release 1.2 runs").
Its tree stage takes the hub's registers and clock gates outside the hub off
the tree builder and gives them branches of their own, and both the tree
stage and the ECO balance each bank at the midpoint of its SS and FF offsets
(specification, Clock trees). It is built on `sram_grid local`. The figures
below are the own clock tree check's, on the final SPEF, nominal, one corner
a session; the arrivals of single registers come from a probe that times
them the same way (not committed).

The tree stage took two regions off the tree: the nine channel registers
of arbiter station 1 (region 1) and the clock gates of stations 2 and 3 in
the monitor gap (region 2). On estimated wires its leaf means were 266.9
to 363.8 ps before the balance and 319.3 to 354.5 ps after it, with the
hub's mean at 336.1 ps, and station 1's branch was the latest leaf at
363.8 ps.

On the routed wires:

================================= ================== ================== =========
item                              SS                 FF                 limit
================================= ================== ================== =========
hub registers (6,740)             458.8 to 522.6 ps  262.6 to 314.5 ps  500 ps
hub register skew                 63.9 ps            52.0 ps            45 ps
without station 1's nine          458.8 to 498.0 ps  262.6 to 299.2 ps
skew without them                 39.2 ps            36.6 ps            45 ps
`u_bank0` against the hub's mean  -10.0 ps           +4.2 ps            20 ps
`u_bank1`                         +2.9 ps            +15.1 ps           20 ps
`u_bank2`                         -5.1 ps            +14.5 ps           20 ps
`u_bank3`                         -4.3 ps            +21.0 ps           20 ps
================================= ================== ================== =========

The `clk` tree has 1,197 buffers and inverters, 156 clock gates and 20
levels (top-26: 1,242, 156 and 21). The rows without the nine registers are
estimates from the measured arrivals, not from a rebuilt tree.

The regions in the monitor gap work: stations 2 and 3 arrive within the
spread of the hub (station 2 at 299.2 ps at FF, the latest but the nine).
The nine channel registers of station 1 are the whole tail, as in top-26,
by another path. The tree stage feeds them from their clock gate's output,
which stands in the hub (47.95, 133.65 um beside it; the gate's own hub
registers arrive at 473.6 to 474.2 ps at SS):

==================================================== ============== ============
cell (master)                                        place, um      SS, ps
==================================================== ============== ============
`delaybuf_0_clk` (BUFx12f), last of four before gate  hub            377.4
station 1 clock gate `GCLK` (ICGx1)                  hub            425.2
`outside_branch_0_0` (BUFx12f)                       47.95, 133.65  457.6
`outside_branch_0_1` (BUFx12f)                       118.53, 134.19 522.4
==================================================== ============== ============

The branch costs 97.4 ps after the gate's output, against about 49 ps for
the gate's own leaves in the hub, because its one wire runs about 71 um over
`u_bank0` into the channel. On estimated wires the tree stage put that
branch 27.7 ps after the hub's mean; on routed wires it is 47.5 ps after
it. The leaf balance can only pad the other leaves, not make one earlier,
and the four delay buffers that the tree builder put in front of the gate
(68.2 ps at SS) stand in front of the branch as well.

`u_bank3` has no pad on its feed, and its SS and FF offsets lie 25.3 ps
apart in the check, so both lie within 20 ps only while their midpoint is
within 7.4 ps of the hub's mean; the check reads it at +8.4 ps. The ECO read
the bank at -9.7 ps at SS and +24.0 ps at FF in its own terms, a midpoint
of +7.1 ps, inside its 10 ps window, so it delayed nothing. Its window is
wider than the room that the check leaves, and a BUFx4 pad (about 24 ps at
SS) is too coarse a step to use that room.

Next steps, not built or run here:

- feed a register that stands on the other side of a bank from its clock
  gate from a copy of the gate placed beside it, with the copy fed as the
  region gates are, from a net of the hub's free tree near the hub's edge,
  so that the gated clock does not cross the bank;
- narrow the ECO's window for a bank's midpoint to what the check leaves
  from the spread of its two offsets, and balance a bank without feed pads
  by a finer step than a BUFx4 pad (a resized trunk stage, say).
