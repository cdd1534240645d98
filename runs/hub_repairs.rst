Hub repairs: top-29
===================

Two faults of the hub were mended in the RTL, and the top was laid out and
signed off again as top-29. The bank's RTL did not change, and bank-16 was
rebuilt by make from an empty build to the same figures.

The faults
----------

The tail freed slots that warps in flight still named. `asu_hub_setup` freed
the tail on `warps_idle || (oldest_live && oldest_first != tail)`, and
`asu_hub_warps` registered `oldest_live` and `oldest_first` from an oldest
pointer that followed a retire by two edges. When the last warp in flight
retired and a launch came within those two edges, `warps_idle` was already
false, the stale first position lay behind the tail, and the inequality let
the tail run over the new warp's positions. A freed slot could then reopen
for a new primitive while an older warp still named it.

The unit hung when a read or a retire that belongs to a queued launch held
the head of its first-in, first-out station while that launch waited for
something behind it. A launch waited for the oldest warp's retire once 64
launch indices were in use, which one warp in flight could cause, and a
relaunch waits for the old warp's retire, which the shader may send after
other retires and reads. The protocol rule on 64 warps in flight did not
cover the first case, and no rule covered the second.

The mends
---------

`asu_hub_warps` keeps the first position of each warp in flight by warp ID,
and the tail frees when no warp in flight starts at it. The test reads the
flight bits and first positions as they stand, so nothing lags. Launch
indices, the live bits, the oldest pointer and the 64-index limit are gone.

Retires leave the retire station into a record of two bits a warp, bounded
by the warp's instances (in flight and queued launches of its ID). A
round-robin pick checks one recorded warp a cycle for reads, one cycle
ahead of the take, so no retire waits behind another. A retire now takes
effect five edges after its transfer at the earliest, against two before.
The first version of the pick (commit 1556a80) scanned 64 bits in one loop
and built its mask with a 64-bit subtract. Top-29b's tree stage read
-141.3 ps of setup on that loop, and commit 8f5ff82 replaced it with a
search in groups of eight and a pointer compare, which read -9.7 ps at
placement and -7.9 ps after the tree stage in top-29.

The bench's repairs run (`+test=cases +repairs`) carries the issue's
sequences: fault 1 edge for edge, and cases A to E of queued launches, each
from a core reset with exact checks of planes, `ERROR` and `STATUS`. On the
hub before 1556a80 every part failed, fault 1 on the planes read back and
`STATUS`, and cases A to E on a hang. Its part `ids` retires every warp ID
alone. The message model, with the old hub and the shader rule lifted,
reported liveness "every accepted request completes" violated after
3,372,367 states, and passes on the mended model (7,486,299 states, 231 s).

The tree stage
--------------

The new netlist placed the clock gates of arbiter stations 2 and 3 in the
channel after `u_bank0`, with their registers in the monitor gap and the
channel after `u_bank2`. In top-29a the tree stage stopped at station 2,
because its region branch found no register behind the gate. With that
mended, top-29b fed those registers from the gates' outputs across the
banks, and on the estimated wires they came at 442.7 and 477.7 ps against a
mean of 329.1 ps. The tree stage now gives a clock gate a copy, with the
same enable and test enable, beside each group of two or more of its
registers in another region, and moves a gate whose own region holds none
of them to its largest group. That is the first of the next steps recorded
for top-28's clock tail, and it also gives station 1's channel registers a
gate of their own.

Top-29
------

Top-29 is the flow of commit 8f5ff82 with bank-16, built by make in a
build folder that started empty in this session. Every stage of both
levels ran in it, the bank's again from its tree stage after each change
of the shared tree stage script, each time to the same figures.
`make top images` took 74 min for the top. The tree stage made 2 gate
copies (station 1's nine channel registers after `u_bank0`, and station 3's
registers in the channel after `u_bank2`) and moved no gate. Its lines::

    flow: u_hub.u_read.u_arbiter.g_station\[1\].u_gate.u_icg_region_1 registers at 327.6 ps, 0 pad buffers
    flow: u_hub.u_read.u_arbiter.g_station\[2\].u_gate.u_icg registers at 324.4 ps, 0 pad buffers
    flow: u_hub.u_read.u_arbiter.g_station\[3\].u_gate.u_icg registers at 333.6 ps, 0 pad buffers
    flow: setup -7.9 ps, hold 5.8 ps

The post-route ECO began at setup +6.1 ps and hold -6.3 ps on the
extracted wires, changed 1,141 cells in its first round and 519 in its
second (514 partition outputs held to their early budget), and the final
stage read setup +6.1 ps and hold +6.0 ps after extraction.

Sign-off and own checks
-----------------------

`make -j4 signoff RECORD=--record SIGNOFF_JOBS=6` on that build took
2,760 s (the bank's run was kept from its own earlier run on the RTL of
8f5ff82)::

    SIGNOFF PASS asu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS asu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    flat-timing        FAILED (1)
    clock-tree-top     FAILED (1)

Every other own check passed. The top's sign-off passed `equiv` and `rtl`
with the clock gate copies, and its mutant draw kept one survivor, 100 in
`asu_hub_apb` (the snapshot request held through a core reset), which the
own four-state check kills (Lorne-ASU verification, "Four-state reset
check"). Before the bench's `ids` part, the draw on 1556a80 also kept
mutant 23 (warp 63's readiness read at warp 31's record), which that part
and case A both catch.

============================== =============================== ===============================
item                           top-29                          top-28 (release 1.2)
============================== =============================== ===============================
setup at SS, hold at FF        +6.1 ps, +4.6 ps                +6.9 ps, +6.0 ps
port register skew, SS/TT/FF   16.8 / 24.7 / 29.0 ps           17.3 / 14.2 / 11.8 ps
hub register skew, SS / FF     79.7 ps / 44.2 ps               63.9 ps / 52.0 ps
latest hub register, SS        492.9 ps                        522.6 ps
banks against the hub's mean   -7.3 to +7.0 ps at SS,          -10.0 to +2.9 ps at SS,
                               +5.7 to +18.9 ps at FF          +4.2 to +21.0 ps at FF
`clk` tree                     986 buffers, 94 gates, 20       1,197 buffers, 156 gates, 20
                               levels                          levels
placed cells, top              33,597                          33,000
cell area, top                 5,052.13 um2                    5,106.28 um2
power at TT                    97.03 mW                        97.16 mW
flat utilization               53.00%                          53.10%
flat setup, hold (SS, FF)      +6.1, +16.1 and +4.0 ps         +6.9, +16.4 and +4.0 ps
partition budgets              3 pins missed                   all met
============================== =============================== ===============================

The clock tree check fails on SS skew alone::

    clock_tree: ss clk PASS registers   6406 pins, arrival min 413.2 max 492.9 mean 471.7 ps against at most 500.0 ps
    clock_tree: ss clk FAIL register skew 79.7 ps against at most 45.0 ps
    clock_tree: ff clk PASS register skew 44.2 ps against at most 45.0 ps
    clock_tree: ff clk PASS u_bank3 pin 165.9 ps, registers 128.3 ps inside, mean 294.1 ps, +18.9 ps from the mean register against 20.0 ps

A probe of the final database (nominal arrivals on the final SPEF, as the
check times them; not committed) found one register at 413.2 ps, the
arbiter's `rq_valid[2]` in the monitor gap, and every other register at
453.7 to 492.9 ps (39.2 ps). That register stands behind no clock gate and
hangs straight on the monitor gap's branch, which the tree stage padded for
the registers behind the region's two clock gates. The stage pads a
region's clock gates but no free register, so the next step is a pad in
front of a region's free registers.

Flat timing fails on three partition budgets of the write bus::

    flat: FAIL u_bank2/wq_planes[45] misses its 533.3 ps budget by 2.5 ps
    flat: FAIL u_bank3/wq_planes[45] misses its 533.3 ps budget by 37.9 ps
    flat: FAIL u_bank0/wq_planes[281] has an early outside delay of 21.9 ps, below its 25.0 ps budget

The late path of `wq_planes[45]` runs through `hold14004` (HB4xp67, 111.3
ps at SS) right after the hub's write station register, ahead of the bus
repeaters, so the hold buffer that a near bank's early budget asked for
delays every bank. Flat setup on those paths still holds +191.3 ps
(`u_bank2`) and +147.1 ps (`u_bank3`). The summaries are in
`runs/flat_top29/`.

What was not run: `make handoff` and `signoff run --release` on top-29, and
a count of the hold cells by name.
