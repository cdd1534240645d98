Top setup: clock gate enables
=============================

Run top-12 ended at -174.2 ps of setup at SS in sign-off, and already at
-70.5 ps after its clock tree, on the path from `u_hub.u_setup.bank_block[2]`
to the enable of the `u_hub.u_read.u_arbiter.g_station[3]` clock gate::

    Endpoint: u_hub.u_read.u_arbiter.g_station[3].u_gate.u_icg
    -70.5   slack (VIOLATED)

Cause
-----

A clock gate takes its clock ahead of its registers by its own delay and that
of the tree below it, and its enable loses that time. The leaf balancing of
the top's tree made this lead much larger. It padded each early leaf in front
of the buffer that drives it, so behind a clock gate the pads went below the
gate. In top-12's tree the `g_station[3]` gate took its clock at 297.9 ps and
its 22 registers at 463.3 ps on average, 165.4 ps later, and 6 of the 9
buffers below the gate were pads. The largest lead was 226.6 ps, at the
`g_port[0]` return station gate, with 67 pads below it.

Fix
---

The tree stage now pads in front of each clock gate's `CLK` pin by the steps
that the least padded of its leaves needs, and pads the leaves only for the
rest (flow/lib/cts.tcl, reviewed as row 24 of the design review). No RTL was
changed.

Before and after
----------------

Estimated wires after the tree at SS (`cts.odb`), and extracted wires for
the route. The lead is the gate's registers' mean arrival less the gate's
own clock arrival.

=================================== ========== ========== ==========
figure                              top-12     top-13 E1  top-13 E2
=================================== ========== ========== ==========
pads above clock gates              0          24         135
pads on leaves                      541        116        218
`g_station[3]` gate lead            165.4 ps   131.8 ps   not read
largest gate lead                   226.6 ps   147.9 ps   not read
mean gate lead (158 gates)          99.2 ps    88.8 ps    not read
setup after the tree                -73.4 ps   +1.7 ps    -5.4 ps
setup on the route's wires          -124.3 ps  +11.1 ps   -8.7 ps
=================================== ========== ========== ==========

The scan stitching fix of the same run (see the routing record) also changed
the placement, so the setup figures show both changes together. In top-13 E1
the worst setup path after the tree ends at a warp table SRAM (+1.7 ps), and
after the route at `u_hub.u_read.u_table.lookup_quads` (+11.1 ps).

What is open
------------

The remaining lead of 80 to 150 ps is the gate and the tree that the tree
builder puts below it. Cloning the gates by their registers, or computing
the enables a cycle earlier, was not needed on top-13 and was not tried.
Output setup (-45.2 ps on `sp1_planes[145]` in top-12) waits for the sign-off
of the next complete run.
