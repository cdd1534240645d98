Top placement: scan ends, legalizing over the banks, and M6
===========================================================

The top is placed with the four banks as macros, each read from its own
abstract and timing views. The hub's flops form chains 4 to 7 and the banks'
chains are linked in the RTL as chains 0 to 3.

Scan chain ends
---------------

In the second placement the worst path ran from the last flop of chain 6 to
its shader port::

    -151.5     1     u_hub.u_read.u_return.g_port[0].planes[296]$_DFF_P_/QN sp0_planes[296]

That flop also drove the wire to ``scan_out[6]`` on the south edge, across the
whole height of the die. Stitching now puts a BUFx4 beside the last flop of
each chain, and a second ``repair_design`` drives the long scan wires after
stitching.

Legalizing over the banks
-------------------------

Repair puts buffers on long bus nets wherever their routes lie, some of them
over a bank. The legalizer reaches only 500 sites (27 um) by default, and a
buffer near the middle of a 54 um bank failed to find a row::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  place5700
    [INFO DPL-0035]  place4861
    [ERROR DPL-0036] Detailed placement failed.

Both were BUFx24 cells at x 134.95 and 70.69 um, inside ``u_bank1`` and
``u_bank0``. Every detailed placement now allows 60 um across and 20 um up
or down. The hub's chains are also ordered along columns at the top, so that a
chain walks the hub and each channel in turn instead of hopping over the banks
in every stripe.

With the longer reach, the next placement still left nine flops of the hub's
return stations (``u_hub.u_read.u_return.g_station[1].planes[160]`` and
others) without a row. Global placement had filled the 10 um channels with
hub logic, as the picture of the earlier run shows, and the legalizer found
no room left there. The channels and
the monitor gap now carry a 20% partial blockage during global placement, as
the bank's channel does, so that the hub's logic stays in the hub and the
channels keep only repeaters.

M6 over the banks
-----------------

Global routing still overflows on M6 over the first three banks. The estimate
uses ten rip-up iterations and the 0.05 adjustment on M6::

    M4              428701        192966           45.01%             7 /  1 / 36768
    M6              741252        449260           60.61%            10 /  1 / 85592
    M7             1000049        204798           20.48%             1 /  4 / 5252
    Total          3535330       1576501           44.59%            26 / 23 / 166574

Average M6 use is 61%, but every bank has its pins at the same heights, so the
return buses of ``u_bank1`` to ``u_bank3`` all want the same tracks over
``u_bank0``. They need jogs on M7 in the channels to tracks of their own, which
is the track plan of the bus plan and is not done yet. The supply stacks
leave at least 94.7% of the M6 tracks over each bank free, against the 90%
that the plan asks.

Results
-------

============================ ========== ========== ========= ========== ========
run                          WNS (ps)   TNS (ps)   hold (ps) overflow   cells
============================ ========== ========== ========= ========== ========
first placement              -52.9      -1,408.9   -9.4      not run    23,835
scan_out on the flop         -151.5     -1,179.7   -9.4      230,877    23,942
buffered chain ends          -36.1      -451.7     -9.5      155,325    24,569
hub kept out of the channels -50.3      -183.0     -9.5      166,574    24,653
============================ ========== ========== ========= ========== ========

All are placed with ideal clocks, at SS for setup and FF for hold, with 5%
derates and 25 ps of setup uncertainty. In the last run the worst paths are
the RTL's own: from ``u_hub.u_setup_station.head_index`` to
``u_hub.u_setup.open_count`` and ``next_position`` through 15 to 16 cells
(-50.3 ps), and from ``u_hub.u_read.u_queue.read_pointer`` to
``u_hub.u_read.u_queue.count`` through 14 cells (-8.3 ps). The flat
utilization is 50.9% and SLVT is 2.3% of the top's cells. The global route of
the first run was stopped after 13 of 50 iterations and its overflow was not
recorded. No detailed route has been run, so the DRC count is unknown. The M6
figures come from the global router's estimate and are not a routed result.

Open count from the ring pointers
---------------------------------

The worst path of the last run ends in the open-slot counter, whose adder sits
behind the classification of the setup station's head. One run derived the
count as the difference of the ring pointers instead, which takes the adder off
that path. All eleven bench runs passed on it, but placement then read
-69.3 ps, with a new worst path from ``u_hub.u_launch_station.head_index`` to
the quad valid bits of the warp table through 14 cells::

    -69.3      14    u_hub.u_launch_station.head_index$_SDFFE_PP0P_/QN  u_hub.u_read.u_table.quad_valid[401]$_SDFF_PP0_/D

The change moved the miss rather than removing it, so it was not kept. Both
paths start at a station's head pointer, whose 2:1 selection of a whole entry
loads it heavily. Selecting the few control fields from each entry before the
pointer, or duplicating the pointer for them, is the next step.
