Post-route ECO: hold, slew and convergence
==========================================

Run top-12's ECO repaired slew and hold on the first route's extracted wires
(270 slew buffers and 461 hold buffers). Its incremental route then stood at
5,735 violations after eight rounds, 3,536 of them shorts across the hub, so
every signal net was routed again. The new wires cost setup (-124.3 ps before
the ECO, -174.2 ps after it) and left hold at -29.9 ps and 531 slew pins at
sign-off.

Causes
------

The incremental route failed in the hub's congestion, which the routing
record traces to the scan stitching. With that fixed, top-13 E1's single ECO
round routed its 431 changed nets to no violations. Its hold after
extraction was still -127.2 ps, behind one of the three clock nets that the
ECO had split for slew::

    371.5 ^ clock_split_1/Y (BUFx8_ASAP7_75t_L)    88.4 ps at FF
    -100.6   slack (VIOLATED)

The ECO had repaired hold with the split net unrouted, so it timed that net
on estimates. Every cell that an ECO adds is timed this way until it is
routed.

Fix
---

The ECO runs in two rounds (flow/lib/eco.tcl, and the eco stage of the
Makefile). Each round extracts its routed result, and the second round
repairs that result and routes only what it changes. A round that changes
nothing passes the database on. Only the first round splits clock nets. A
round routes every signal net again only when its incremental route leaves
more violations than its input had.

Results
-------

============== ====================================== ==================
run            rounds                                 after extraction
============== ====================================== ==================
top-12         1: 731 cells; incremental route did    -174.2 / -29.9 ps
               not converge, every net routed again
top-13 E1      1: 158 cells, 3 clock splits;          +11.2 / -127.2 ps
               431 nets, 0 violations
bank-13        1: 38 cells; 2: 1 cell; 0 violations   +29.9 / +5.0 ps
bank-15        1: 63 cells, a DRT-1231 stop, 59       +55.9 / +4.9 ps
               violations, every net routed again
               to 59; 2: 178 cells, 356 nets, 0
============== ====================================== ==================

Setup and hold are in ps at SS and FF from the final stage's extraction.

Top-15, the first top run with both rounds, went from +23.9 / -34.6 ps on
its route's wires to +22.3 / +2.9 ps after extraction (172 hold buffers in
the first round, 63 in the second). Its sign-off then found one net open::

    fail opens: 1 of 33583 signal nets open: clock_split_2_net
    (u_hub.u_read.u_arbiter.g_station[2].warp[0]$_DFF_P_/CLK ... does not reach clock_split_2/Y)

The first round had split that clock net before it started following nets
for the incremental global route, and the net had no wires after the second
round, with no routing violation to show it. The ECO now starts following
nets before any change, and each round routes every net that is still
without wires and stops if one stays open. Top-15's ECO was run again from
its route with these changes (top-15b).

Weaknesses
----------

The reroute test compares counts only, so a new marker that replaces a
cleared one does not trigger it (design review row 34). Bank-15's first
round shows that a full reroute can end no better than the incremental route
it replaces; its second round cleared the markers.
