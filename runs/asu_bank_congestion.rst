Bank placement: routing around plane C
======================================

The bank routes on M1 to M5 only. Over an SRAM, M1 to M4 are blocked and M5
runs north and south, so no wire can cross plane C from east to west. The
placer does not see that barrier. In the first placements at 54 um, global
routing left most of its overflow on gcells of zero capacity over C::

    M2              128106         60528           47.25%             7 /  2 / 9454
    M3              177746        108913           61.27%             2 /  8 / 3165
    M4              138686         48288           34.82%             3 /  1 / 1452
    M5              130497         44482           34.09%             0 /  4 / 491
    Total           575035        262211           45.60%            12 / 15 / 14562

Of that overflow, 10,856 lay in horizontal gcells over C. The nets were those
between the west strip and the channel in front of A. About a quarter of the
holding queue's flops had been placed in the channel (517 of 1,960), and the
pins sat in bus order from 39 um upwards, so that the return station and the
write station were far from the queue in the band above C. The west strip,
10 um wide, then also overflowed vertically.

Fix
---

Three changes were tried in turn, each on a fresh placement:

1. A 10.8 um passage under C, with the return bus at the south end of the
   pins, so that A's read data could reach the west strip without crossing C.
2. A partial placement blockage (15%) over the channel in front of A during
   global placement, so that only cells that A's pins need are put there.
3. All pins moved beside the band above C, at two tracks, with the return bus
   lowest and the write bus highest, and the passage removed again. Only the
   data of A and C then runs north and south, A's in the channel and C's in
   the west strip.

========================== ========== ========== ============== ========
run                        overflow   WNS (ps)   crossing nets  cells
========================== ========== ========== ============== ========
bus order, pins 39-159 um  14,562     +119.6     not counted    7,225
1. passage, return low     13,839     +122.1     484            7,227
2. channel blockage        7,382      +41.5      261            7,362
3. pins beside the band    0          +162.7     0              7,125
========================== ========== ========== ============== ========

The first run used 50 rip-up iterations and the others 10, so its overflow is
not strictly comparable. With the third change the global route reads 26% on
M2, 44% on M3, 35% on M4 and 34% on M5 with no overflow, and the bank keeps the
plan's arrangement: stations in the west strip, the queue in the band, and an
almost empty channel. The slack of run 2 was set by ``rt_valid``, whose flop
had moved away from its pin. No detailed route has been run yet, so the DRC
count is unknown.
