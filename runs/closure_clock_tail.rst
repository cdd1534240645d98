Hub clock tail: trace on top-26
===============================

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
