Top outline: the 55,510 um2 goal
================================

The top's limits hold the outline to 55,510 um2, the 29,421 um2 of cells and
SRAMs of the frozen design at 53% flat utilization. At 174.96 um tall that is
317.27 um. Run top-12 was 341.712 um long (59,786 um2, 49.21% flat).

Cause
-----

The length came from a 75.6 um hub and channels of 9.94 um, with a 28.08 um
monitor gap. The hub had been widened step by step, from 45.36 um in top-6, to
relieve the overflow of its vertical layers, which the routing record traces
to the scan stitching. Its channels and the monitor gap were wider than their
contents need.

Fix
---

The specification (Floorplan) derives the shorter outline. Each plain channel
holds one station of three BUFx4 columns between two 2.16 um halos, which the
bank grid of 0.432 um makes 7.344 um. The monitor gap needs the monitor's
20 um and a halo either side, so 57 grid steps (24.624 um). That leaves
59.4 um for the hub, for 317.088 x 174.96 um (55,478 um2). The design review
(rows 29 to 31) corrected the first derivation, whose gap lost 0.128 um to the
grid, and asked that the outline be kept only if the global route after the
tree overflowed less than top-12's.

Attempts
--------

=============================== ============ ============ ============
figure                          top-12       top-13 E2    top-14 E3
=============================== ============ ============ ============
outline length                  341.712 um   317.088 um   317.088 um
utilization at placement        71.2%        76.6%        76.6%
overflow after the tree         1,533        6            20
setup after the tree            -73.4 ps     -5.4 ps      +1.7 ps
hold after the tree             +2.9 ps      -41.8 ps     +3.0 ps
route violations left           1            0            1
setup on the route's wires      -124.3 ps    -8.7 ps      +9.7 ps
hold on the route's wires       -64.9 ps     -40.9 ps     -29.9 ps
=============================== ============ ============ ============

Utilization at placement counts cells over the core less the macros; the
flat figure of the check counts the routed banks.

Top-13 E2 routed to no violations in 20 minutes, but its tree had come out
with leaf means from 389.7 to 530.7 ps before balancing, and the balance took
135 pads above clock gates and 218 on leaves. On the route's wires hold was
-40.9 ps at FF, at registers behind delay chains of ten BUFx12f that the tree
builder had added, and the ECO's hold repair stopped with RSZ-0064 after 10
buffers. Its ECO was stopped in its route after a DRT-1231 stop. Top-14 E3
has the same outline with the new supply grid and the warp table SRAMs 4.1 um
lower (see the IR record).

Top-14 E3 routed to one marker, an M5 spacing between the shader port pin
`sp0_credit` and a VSS strap of the hub, which no routing can clear; the
long outline of the same run (E4) left the same kind of marker at
`sp1_planes[112]`. Both ECOs were stopped. The north pins now keep off the
hub's M5 straps as the south pins do, and run top-15 repeats both outlines.

Run top-15 repeated the short outline (E5) with bank-15 and the north pin
exclusions, and OpenROAD stopped in the placement stage's slew repair right
after the scan chains were stitched::

    scan: stitched 6866 flops into 4 chains
    Signal 11 received
     2# odb::dbITerm::getInst() const
     3# sta::Network::isTopLevelPort(sta::Pin const*) const
     5# rsz::RepairDesign::repairDriver(...)

The stitching step destroys the tie cells and port buffers that held the
scan outputs, and the repair then read a pin of the timing graph that pointed
at a destroyed cell. The same step passed in every other run, top-14 E3 in
the same outline among them, so the fault depends on the placement. A fix
(telling the timer that the netlist changed before the repair) changes the
placement stage of both levels and was left for the next run. The long
outline of top-15 (E4's floorplan) went on to sign-off, so the outline goal
stays open in signoff/pending with the three attempts above.


Top-16: the short outline signed off
------------------------------------

The crash came from the resizer's list of driver pins, which it keeps from
its first repair in a stage and which the stitching step did not update when
it destroyed the scan outputs' tie cells. The place stage now frees the scan
outputs from their tie cells before its first repair, at both levels, and
stitching stops with an error if a scan output is still driven (design
review row 36). Bank-16 was built with that change, and run top-16 took the
317.088 um outline through routing, the ECO, GDS and sign-off::

    flow: outline 317.088 x 174.96 um, banks at 61.776 123.120 201.744 263.088
    scan: stitched 6866 flops into 4 chains
    place: wns_ps 71.2, ..., core_area_um2 55477.7, utilization_pct 76.6

========================== ============ ============
figure                     top-15b      top-16
========================== ============ ============
outline length             341.712 um   317.088 um
die area                   59,786 um2   55,478 um2
overflow after the tree    7            5
route violations left      0            0
flat utilization           49.14%       52.63%
========================== ============ ============

Sign-off's goal on the die area passes (55,478 against 55,510 um2). The own
utilization check reads 52.63% against 53%: the final layout holds
29,198.5 um2 of cells and SRAMs, 223 um2 less than the frozen design's
29,421 um2 from which the goal was derived, and the outline would have to be
314.9 um long. The hub cannot give the 2.2 um, because its north edge carries
the 806 shader pins at 87% of the free two-track slots (design review row
32), and each plain channel holds one repeater station between its halos, so
the check stays a row of signoff/pending.
