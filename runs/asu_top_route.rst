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
