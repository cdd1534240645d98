Lorne-ASU design review
=======================

The architecture plan was reviewed against the requirements before design work
by readers who had no part in it, and a second set of cases was raised later
from the plan and the requirements alone. Each row gives the failing case, its
severity, the fix now in the specification, and the test, model or run that
covers it. Bench runs are named by their plusargs (for example `test=review`).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Pairing the oldest requests first schedules a warp on slots 0, 1, 2, 4,
       5, 6, 7, 11 (banks 0, 1, 2, 0, 1, 2, 3, 3) in five cycles, not four.
     - serious
     - The arbiter grants in the two banks with the most requests left, which
       reaches max(ceil(n/2), m) cycles.
     - `test=review` (gapped slots), `test=workload` (`attr8_cycles_x100`)
   * - 2
     - A launch takes a cycle of the single-port warp table from reads, so a
       warp with eight reads gets eight cycles in nine.
     - serious
     - The last merged descriptor is reused for a read of the same warp, and a
       launch waits in a holding register that writes the table in a free
       cycle and serves reads of its warp.
     - `test=workload` (`attr2_cycles_x100` with launches and retires in the
       stream)
   * - 3
     - A `ready` computed from the payload leaves 64 to 144 ps inside the
       cycle, and registering it naively lets a later read overtake a write
       that waits for its credit.
     - serious
     - Input stations whose `ready` depends only on their occupancy, and no
       grant to a bank while a write to an open slot of that bank waits.
     - sign-off timing with the locked port budgets, `test=review` (write
       waiting for its credit, then a read of its slot), message model
   * - 4
     - The hub counts holding-queue credits for a depth that only the bank
       knows; a bank built at depth 2 overflows silently.
     - serious
     - Each bank returns `WQ_DEPTH` credits after reset and the hub starts at
       zero.
     - bank pipeline model at depth 2, `test=review` (reads saturating a bank
       while its writes queue), bench runs at depth 2 and 5
   * - 5
     - A setup write accepted while the banks are still in reset is lost with
       its credit, and at depth 2 setup stops for good.
     - serious
     - Every `ready` stays low and credit inputs are ignored until every bank's
       first credit has arrived; each reset has a minimum length.
     - `test=review` and `test=resets` (an access offered in every cycle around
       the end of each reset)
   * - 6
     - Shader credits returned during the hub's reset are lost, and after a
       core reset alone a shader can return credits that the hub no longer
       counts.
     - serious
     - The first legal credit cycle is stated, and the shader side of each port
       is reset with the core.
     - `test=resets` (credits from the first legal cycle, then full rate)
   * - 7
     - If primitives make no warps, no launch names a younger slot, slot 0
       never frees and the 129th primitive waits for ever.
     - serious
     - A launch with no valid quad is a slot pass, and the first write after a
       core reset sets the ring's origin.
     - `test=review` (more than 128 primitives, most passed), message model
       (deadlock)
   * - 8
     - A read and a retire of one warp in the same cycle: the retire takes
       effect first and the read returns another primitive's planes.
     - serious
     - The retire waits while any read of the warp is in flight, counting the
       read station.
     - `test=review`, message model
   * - 9
     - Gated registers get no edge in reset, and a return station gated on
       `rt_valid` never loads `rt_credit`.
     - serious
     - The reset is ORed into every gate's enable; valid bits, credits and
       other reset-valued bits are not gated.
     - sign-off gate-level runs from random and all-ones starts, the
       four-state Icarus run, `test=workload`
   * - 10
     - The first split of the IR-drop limit starves the top level.
     - serious
     - 0.5% inside a partition and 2.0% at the top, with bumps 40 um apart or
       less.
     - sign-off `ir` at both levels with the bumps as sources
   * - 11
     - The first outline cannot reach 53% utilization.
     - serious
     - The length is derived from the first synthesis at 53%; the planned bank
       size is corrected in the specification instead of padding the design.
     - the floorplan check at placement
   * - 12
     - The write credit loop bounds the setup rate.
     - minor
     - The specification states the rate for each `WQ_DEPTH`.
     - `test=workload`
   * - 13
     - A one-cycle skip rule fires again while the credit is in flight.
     - minor
     - Replaced by the rule of row 3.
     - `test=review` (reads saturating one bank while its writes queue)
   * - 14
     - The quad valid bits had no storage.
     - minor
     - A 64 x 8 flop array, written at launch and cleared at retire.
     - bench warps with partial quads (`test=random`)
   * - 15
     - The long-bus budget used fast-corner figures.
     - minor
     - The worst segment is restated at the slow corner: about 660 ps for wire
       and repeaters.
     - flat timing per bus segment in the bus plan
   * - 16
     - M6 over `u_bank0` is nearly full at the platform's global-route
       adjustment.
     - minor
     - The top's M6 adjustment is set explicitly near 0.05.
     - the top's global-route congestion report
   * - 17
     - 60 ps of skew between hub and partitions costs about 1,600 hold
       buffers.
     - minor
     - The top's tree balances hub and partition registers to about 20 ps.
     - flat hold at the fast corner, the skew script
   * - 18
     - The kept descriptor survives a retire and a relaunch, so a reused warp
       ID reads the old slots when no other read comes between.
     - serious
     - The kept descriptor is dropped when the retire of its warp takes effect.
     - `test=cases` (case 1)
   * - 19
     - A warp ID is relaunched while its accepted retire still waits; the old
       read gets the new slots and the retire removes the new warp.
     - serious
     - A launch waits in its station while its warp ID is in flight, including
       while the retire waits.
     - `test=cases` (case 2), message model
   * - 20
     - A launch names a slot whose setup write still waits for the slot to
       free, and its warp reads the old primitive.
     - serious
     - The launch waits until every position it names is open; meanwhile its
       quad 0 acts as a slot pass so that the oldest slot can free.
     - `test=cases` (case 3), message model
   * - 21
     - With all 128 slots open a write to the oldest slot is both an update and
       a new primitive.
     - serious
     - A write to the slot after the newest always opens a new primitive and
       waits if necessary.
     - `test=cases` (case 4)
   * - 22
     - One-entry input stations accept every second cycle and halve the read
       and setup rates.
     - serious
     - Every input station has two entries and `ready` falls only when both
       are full.
     - `test=cases` (case 5), `test=workload`
   * - 23
     - A core reset clears the snapshot request while a copy is in flight, so
       the first snapshot after the reset can change in the setup window of
       the `pclk` edge that copies it, and the APB registers can read mixed
       bits. Found by reading the RTL.
     - serious
     - The request keeps its level through a core reset while its toggle is
       in flight and is cleared only once its acknowledge has returned, so
       the first snapshot after the reset waits for every earlier copy.
     - `test=snapshot_reset`
   * - 24
     - No failing case was found for the pads moved in front of clock gates. A
       gate still takes its clock before its own registers, by its own delay
       and that of the tree below it, and no leaf ends more than half a pad
       (11 ps) before the target (512.6 ps at SS in top-12). A register in
       another branch that launches a gate's enable is therefore clocked no
       earlier than the gate, so the enable's hold check does not get harder.
       Each gate takes only the steps of its least padded leaf, so none of its
       leaves ends late.
     - none
     - No change. The enable of the `g_station[3]` gate (-70.5 ps after
       top-12's tree) gains one pad delay for every pad moved in front of the
       gate.
     - clock gating setup and hold at SS and FF in top-13's tree report and in
       sign-off, the flow's count of pads above clock gates
   * - 25
     - The slew and capacitance repair with a 20% margin before the tree can
       also buffer the long bus segments. A buffer placed over a bank is
       legalized up to 60 um away into a channel, outside the repeater
       stations, where it breaks the order of the wires in their band and takes
       rows that the stations and the bank clock feeds need.
     - minor
     - If top-13 shows such buffers, the bus nets are marked don't-touch for
       this repair.
     - the repair's buffer count in top-13's tree log and the cells in the
       channels after the tree, pins over the slew limit in sign-off against
       top-12's 531
   * - 26
     - No failing case was found for the scan order. Cell positions are in
       database units (1,000 per um), and the 5.4 um stripe is now converted to
       the same unit. Chains are still split by clock, and the synchronizer
       rule is applied after the split, so no chain mixes `clk` and `pclk` or
       ends on a first stage. The bank orders its chains with the same code (in
       rows), so bank-11 keeps its old order until the bank is built again.
     - none
     - No change.
     - the longest hop of top-13's chains, far below top-12's 118 um, `shift`
       timing in sign-off, the scan shift simulation
   * - 27
     - The worst setup path after top-12's tree ends on a warp table SRAM
       (`hold_warp[5]` to `addr_in[0]`, -73.4 ps), because every path into the
       SRAMs loses their clock lead of 150 ps. In the south-west corner the
       SRAMs stand about 60 um further from the read and launch ports (y 115 um
       and up) and their stations, so these paths get longer wires within the
       same budget.
     - serious
     - The move stands only if the paths into the SRAMs are no worse after
       top-13's tree than after top-12's. Otherwise the lead comes down, for
       example to 100 ps at SS, which still covers the SRAMs' 50 ps of hold, or
       the SRAMs move back toward the ports at a place clear of the crossbar's
       traffic.
     - setup at the SRAMs' `addr_in`, `wd_in`, `we_in` and `ce_in` pins in
       top-13's tree report against top-12's -73.4 ps, hold at those pins at FF
       in sign-off
   * - 28
     - No supply or clock rule is broken at the new SRAM place. At y 20.64 and
       40.64 um each SRAM stands three M8 pitches below its top-12 place, so it
       lies under the same part of one VDD and VSS pair, and at x 6.48 um three
       pairs of M5 straps cross it instead of two. Its clock buffer lands about
       2.5 um from the die edge, in the 4.32 um of rows west of its halo. The
       65 signal pins of each SRAM sit on consecutive M4 tracks of its west
       edge and now face the die edge 6.48 um away instead of 12.96 um, so
       every one of them turns in that strip or climbs back over the SRAM on M5
       and M6.
     - minor
     - No change before the run. If route markers or overflow gather at the
       pins, the SRAMs are mirrored (MY) at the same place to face east.
     - global route overflow west of the SRAMs and route markers at their pins
       in top-13, sign-off `ir` at the SRAMs
   * - 29
     - The floorplan puts each bank on the 0.432 um grid, and the proposed
       widths do not survive it. The banks stand at x 61.776, 123.120, 201.312
       and 262.656 um, the plain channels are 7.344 um and the monitor gap is
       24.192 um. That gap is 0.128 um short of the 20 um keep-out and its two
       2.16 um halos. The length of 316.66 um comes from these snapped
       positions, not from the widths that the derivation gives.
     - serious
     - The gap must be 57 grid steps (24.624 um, set as 24.62 um), which leaves
       2.31 um on either side of the keep-out. Channels of 17 steps (7.344 um)
       leave 3.024 um of rows between the halos, where three columns of BUFx4
       (0.378 um wide, not 0.3 um) fit at a pitch of 1.008 um. The outline is
       then 317.088 x 174.96 um (55,478 um2), still under the goal, and the
       derivation must use the snapped widths. The trial needs settings of its
       own, because the top's settings still give the 341.712 um outline.
     - the outline and bank positions in top-13's floorplan log, the bus
       stage's column fit check
   * - 30
     - The hub at 59.4 um is narrower than the 64.8 um at which top-8's global
       route after the tree overflowed by about 15,500 on the hub's vertical
       layers. It loses a fifth of its vertical tracks while the crossbar's
       demand stays. Top-12 already overflowed by 1,387 on M3, M5 and M7 (1,533
       in all), and the SRAM move removes at most 1,300 of that. The 806 shader
       port pins (two ports of 403 bits in the RTL) take 73% of the 1,107
       two-track slots over the 60.8 um north edge (633 on M5 at 0.096 um, 474
       on M7 at 0.128 um), against 58% over top-12's 76.8 um. Unlike the south
       edge, the north edge has no exclusion at the hub's M5 straps.
     - serious
     - The shorter outline is adopted only if top-13's global route after the
       tree overflows less on the hub's vertical layers than top-12's and its
       route closes. Otherwise the hub keeps its 75.6 um and the outline goal
       stays open. If markers appear at the north pins, they get the same strap
       exclusion as the south pins.
     - global route overflow after the tree on M3, M5 and M7 in top-13 against
       top-12's 549, 643 and 195, route markers at the north pins
   * - 31
     - No bus plan rule is broken by the shorter outline. The station bands
       keep their heights, M6 keeps its 2,733 tracks because the height is
       unchanged, and every bus segment gets shorter as the banks move 16 to
       25 um west. In the 7.344 um channels the two stations of 403 repeaters
       fill 37% of the 3.024 um of rows over y 2.16 to 88 um, beside the bank
       clock feeds 3 um west of each bank and the repair buffers that come from
       over the banks. The bank positions and hub width given in the bus plan
       no longer hold.
     - minor
     - The bus plan's positions are updated if the outline is adopted.
     - flat timing per bus segment and global route overflow in the two plain
       channels in top-13
   * - 32
     - The strap exclusions stop at the hub's width, but the north pins run
       on to 0.5 um short of `u_bank0` (61.276 um in the short outline,
       77.26 um in the long one), and the core grid has one more M5 pair in
       the halo east of the hub (VDD at x 60.6 um and VSS at 60.792 um, or
       76.8 and 76.992 um). That pair gets no exclusion, so a pin can still
       land beside its VSS strap. In top-12's final layout `sp0_credit`
       stands at x 76.956 um. The pins of top-14 were not read, so which strap
       they faced is not known. The pins fit in either case. On the tracks
       from x 0.5 um, the 806 pins take 87.0% of the 926 two-track slots left
       in the short outline (528 on M5, 398 on M7) and 88.7% of 909 with the
       halo pair excluded as well. In the long outline they take 69.1% of
       1,167 and 69.9% of 1,153. The exclusions also remove M7 slots, which
       no M5 strap can affect, because they apply to every layer of the edge.
     - serious
     - The exclusions of the north edge run over every M5 strap west of
       `u_bank0`, up to the end of the north pin region, not only those of
       the hub.
     - north pin positions in top-15's floorplan against the M5 strap
       positions, route markers at the north pins in both outlines
   * - 33
     - No failing case was found for the balance of the bank's leaves. The
       latest register moves from 264.0 to 276.6 ps and stays about 15 ps
       after the mean, so the bank's mean still lands about 15 ps before the
       hub's mean once the top's balance aligns the latest register. The
       inputs change 25 ps after the bank's mean and the latest register
       comes 15.4 ps after it (15.9 ps before), so their hold is not harder,
       and the earliest registers now gain 26 ps on input setup. The lead of
       the SRAMs (117 ps at SS) grows from 131 to 144 ps against the mean and
       from 88 to 128 ps against the earliest registers. Paths into the SRAMs
       from formerly early leaves therefore lose up to 39 ps, and SRAM read
       data into the return station gets harder for hold by the same amount.
       The trial covers both with setup at +29.9 ps and hold at the 5 ps
       margin, and the hold result may rest on new hold buffers. The bank's
       growth of about 13 ps is outside the top's 10 ps window if a top run
       pairs the new bank with an older timing view. Bank-15's tree log shows
       1 pad above the 9 gates and 23 on 21 leaves, so the gated registers
       are padded mostly below their gates.
     - minor
     - No change. Every top run uses the timing view of the same bank run.
     - hold buffer count and worst hold at the SRAM `dout` paths in bank-15
       against bank-13, clock gating setup at the bank's gates in sign-off,
       the bank register spread in top-15's flat timing
   * - 34
     - The ECO's fallback compares counts only. An incremental route that
       clears the starting database's marker and leaves a new one elsewhere
       leaves as many violations as before, so the nets are not routed again
       and the new marker remains. A missing report counts as zero, and a
       stopped route in the second round can leave the first round's
       `eco_drc.rpt` in place to be read as both counts.
     - minor
     - The fallback compares the violations by type, layer and place against
       the starting report, and a missing or stale report is an error.
     - route violations listed in each ECO round's log, sign-off DRC
   * - 35
     - The pads above a clock gate are spread only when the gate needs pads.
       A gate whose leaves are already the latest gets none, so its long wire
       is never repeated. In top-15b the `g_station[3]` gate received two pads
       only because the estimate put it early. Where the line from the driver
       crosses a bank, the pads are placed over it. From `clkbuf_leaf_37_clk`
       at (134.0, 125.8) um to the gate at (65.6, 65.6) um, the pads land at
       (111.2, 105.7) and (88.4, 85.7) um, both over `u_bank0` in top-15b's
       outline. Legalization
       moves the first into the channel beside the driver and the second to
       the hub's edge, so about 60 um of wire over the bank is left without a
       repeater. The pad in the channel takes rows that the repeater stations
       and the bank clock feeds need, as in row 25. The leaf split adds a BUFx8 level to every spread leaf,
       including those of `pclk`, which the balance does not pad. It also
       gives a group of one register its own BUFx8, so the station and port
       registers on split leaves depend on the new level costing less than
       the slew it removes.
     - serious
     - A point of the line that lies over a bank moves to the nearer side of
       that bank before the pad is added. A gate whose driver stands more
       than 30 um away gets one pad on that wire even when the balance gives
       it none. Only `clk` leaves are split, and a group of one register
       stays on the leaf's own buffer.
     - pads in the channels after the next top run's tree, the arrival of the
       `g_station[3]` registers at SS against top-15b's 539 ps, clock pin
       slew at TT and port register skew at SS in sign-off against 29 pins
       and 74.8 ps, hold at FF at the station and port registers
   * - 36
     - No failing case was found for the clock port nets in the repair before
       the tree or for the release of the scan outputs. The nets of `clk` and
       `pclk` are found from their clocks' source ports and are don't-touch
       only while the repair runs, and the bank does not run that repair. The
       place stage loads the scan chain procedures before the new call. At
       the top it frees `scan_out[4]` to `scan_out[7]` (the bank frees
       `scan_out[0]` to `scan_out[3]`) before its first repair, and stitching
       stops with an error if a port is still driven.
     - none
     - No change.
     - no repair buffer on a clock port net in the next top run's tree log, no
       unloaded clock buffer in sign-off, the place stage's repair at the
       317.088 um outline, the scan shift simulation
   * - 37
     - The ECO delays the hub only in front of `clock_pad_0`. A tree stage
       that adds no hub pad leaves no such cell, and the ECO then skips the
       step silently and reports that no pads were needed. Delaying the hub
       also raises its insertion. In top-15b's ECO the latest bank,
       `u_bank1`, came 45.3 ps (first round) and 51.7 ps (second round)
       after the hub's mean, so two pads of about 22 ps are needed. The
       hub's latest register then moves from 538.9 ps to about 583 ps and its
       mean from 461.6 ps to about 506 ps, both over the own check's 500 ps.
       The tree stage had already put 4, 3, 1 and 0 pads on the feeds of
       `u_bank0` to `u_bank3`, so part of the lateness could be removed from
       the banks' side. Paths into the hub from the banks' `rt_` outputs lose
       hold by the delay (less at FF). In top-15b's flat timing hold at FF was
       already -1.4 ps, and `u_bank0`'s `rt_mask[6]` had an early outside
       delay of -40.7 ps. The hub-to-bank write and request buses give back
       the 20 to 53 ps that the late banks lent them. The banks' means then
       land about 15 ps before the hub's, which stays within the 20 ps that
       the long-bus budget allows. The SRAMs hang on `delaynet_54_clk` inside
       the hub's tree and keep their lead. The port constraints are referenced
       to a hub register pin and move with the hub. The loop is bounded at
       four pads per round, so two rounds can add eight, and it stops the run
       with an error when four pads are not enough. The first round judges
       the pads on the root net after that net's extracted network has lost
       the pad's pin. The second round reads the routed result again.
     - serious
     - If `clock_pad_0` is missing while a bank is late, the ECO must stop
       with an error. Before it delays the hub, the ECO removes the tree
       stage's feed pads of each late bank and then delays the hub only by
       what remains. The insertion over 500 ps remains open unless the
       repeated gate wire of row 35 brings the hub's tail down.
     - the ECO log's pad counts in each round, hub insertion and the balance of
       each bank at SS and FF in the own clock tree check against top-15b,
       flat setup on `wq_` and `rq_` and flat hold at FF on `rt_`, the SRAM
       `addr_in` setup and `dout` hold
   * - 38
     - No floorplan rule is broken by returning to the 317.088 um outline. The
       snapping places the banks at x 61.776, 123.120, 201.744 and
       263.088 um. That gives channels of 7.344 um, a monitor gap of
       24.624 um and 59.616 um of rows for the hub's 59.4 um. Row 29 gave
       201.312 and 262.656 um for the old gap. The channel setting reads
       7.56 um, and the snap takes it down to 7.344 um only because the
       channel positions are rounded down to the grid. The M9 offset of
       7.204 um centres 24 straps of each rail, as 6.636 um centred 26. Each
       rail gets fewer bumps at the same 38.64 um spacing across the die.
     - minor
     - No change before the run. The comment on the channel setting should
       give the snapped 7.344 um. The bus plan's positions follow row 31 if
       the outline is adopted.
     - bank positions and die size in the next top run's floorplan log, sign-off `ir`
       with the bumps of the short outline, the route conditions of rows 30
       to 32
   * - 39
     - The write bus stations were reviewed while top-17 was under way. They
       fit and keep the order of the bus, but they make hold into `u_bank0`
       harder and leave no room for wide cells in the channel above y 135.0 um.
       Each station fills 132 of the 148 rows from y 135.0 um (up to
       y 170.37 um) with BUFx4 at x 118.206, 119.232 and 120.258 um in the
       channel and at 182.466, 189.216 and 195.966 um in the monitor gap. These
       are the columns of the return stations, which routed in top-16b under
       the same straps and followpins. They clear the tap cells at 117.936 and
       120.852 um by 0.162 and 0.216 um. The rows are filled three nets at a
       time in the order of the pins' y, and at most three wires pass between
       two columns in a row of about four M6 tracks, as in the return
       stations. The gaps left in a channel row (0.162, 0.648, 0.648 and
       0.216 um) take inverters, hold buffers and BUFx2, but no scan flop
       (1.35 um), ICGx1 or BUFx12f (0.972 um). The nine registers of request
       station 1 that top-16b placed at x 119.5 um, y 135.3 to 137.7 um must
       therefore go below y 135.0 um, into rows that already hold the clock
       feed of `u_bank1` (clock pin at y 132.624 um), the request 1 inverters
       and hold buffers, the `scan_en` buffers and the placement buffers of
       return 1 up to y 135.5 um. The ECO upsizes the driver of a net over
       the slew limit in place, a BUFx4 to a BUFx8 (0.648 um), and in the
       channel's east column that cell would overlap the tap cell at
       120.852 um. Each hub net now ends at the channel station with two pins
       instead of four (`wq_planes[278]` with about 107 um of wire instead of
       250 um), and repair need not put back top-16b's 341 placement buffers,
       so the edge reaches `u_bank0` earlier. In top-16b at FF, 44
       write inputs of `u_bank0` already changed sooner than the 25 ps budget
       (early margin -7.4 ps on `wq_planes[273]`) with flat hold at +7.3 ps.
       The banks behind the stations gain one or two BUFx4 delays, which helps
       their hold. The buffers are non-inverting, hold no state and are added
       after the scan swap and before stitching, so chains, equivalence and
       LVS see only extra cells and new net names.
     - serious
     - The stations stand. If top-17's flat timing at FF shows hold below zero
       or an early margin worse than -7.4 ps on the write bus into `u_bank0`,
       the top's hold repair must hold the `wq_` pins of `u_bank0` to the
       25 ps budget, so that its buffers go on the branch to `u_bank0` and
       not ahead of the channel station. An upsized station cell must be
       free to move off the tap cell. The ECO already releases every cell
       that it resizes, FIRM ones included, before its legalization
       (`eco_free_resized`). Request station 1 and the clock feed of
       `u_bank1` must not be legalized far from the channel.
     - flat hold and early margin at FF on write `u_bank0` in top-17 against
       top-16b's +7.3 and -7.4 ps, flat setup and budget margin at SS on
       write `u_bank1` to `u_bank3`, the cells in the channel rows and their
       displacement in top-17's placement log, the bus stage's column fit
       check, sign-off DRC at the tap cells of the channel
   * - 40
     - The limit of 320 ps is the kit's default for its own cells, whose
       delay and setup tables run to that edge. The bank's view has scalar
       setup and hold values from the bank's own sign-off, which drives every
       data input from a BUFx4. Into the pin loads of 0.68 to 2.51 fF that
       edge is about 18 ps at SS (17.5 ps at 2.88 fF in the kit's SS
       library). Any edge between that and 320 ps therefore passes the top's
       repair and the slew check in sign-off, while its cost inside the bank,
       in the input wire, the first cell and the register's setup, is seen
       only in flat timing. Top-17's placement reads 184.6 ps at `u_bank0`
       and 64.9 to 101.7 ps behind the stations, which is inside the limit
       and still far slower than the edge that the bank was timed with. On
       outputs the limit does not hide any delay, because the view's delay
       tables run to 46 fF. The `rt_` pins reach 320 ps at about 23 fF,
       against the bank's own load of 4.0 fF, and `scan_out` near 107 fF.
       An `rt_` pin that repair leaves over the limit remains a sign-off
       violation, because the ECO neither upsizes nor splits the driver of a
       block, and in top-15b one bank output's load stayed over the limit
       after the ECO. The script also limits the `VDD` and `VSS` pins, which
       the view lists as inputs, so its count of 831 pins in each corner
       includes them.
     - serious
     - The view's limit on inputs must be the edge at which the bank is
       signed off. Either the bank's constraints time `wq_`, `rq_` and
       `rst_n` with a maximum input transition equal to that limit, keeping
       the BUFx4 drive for hold, and the bank is signed off again, or the
       limit comes down to an edge that the bank's sign-off covers. Until
       then flat timing at SS stays the check of the write bus. The supply
       pins are left out of the limit. Following the review, the inputs take
       200 ps from top-18 on. On bank-16's extracted wires at SS, with the
       BUFx4 drive replaced by an input transition on `wq_`, `rq_` and
       `rst_n`, the worst input path (`wq_valid` to the write clock gate's
       enable) keeps +52.5 ps at 18 ps, +12.4 ps at 200 ps and -3.8 ps at
       320 ps. The bank's sign-off itself still drives its inputs from a
       BUFx4.
     - the bank's input setup at SS in its own sign-off with the slow edge,
       flat setup and budget margin at SS on every write segment of top-17,
       bank input pins over the limit in top-17's sign-off against top-16b's
       645, bank output pins over the limit in the same check
   * - 41
     - No failing case was found for turning off repeaters by wire length in
       the ECO. With the setting empty the ECO runs its slew and capacitance
       repair without a wire length, as top-16b's released database was
       built. Top-16b's trial at 160 um put 397 buffers on 396 nets, about
       the count of the write bus, which now has its own stations. The long
       nets that remain, the core reset to the four banks and `scan_out[3:0]`
       from `u_bank3`, had +325.0 ps of flat setup at SS into `u_bank3` and
       1,987.7 ps in `shift`, and their bank pins now carry the view's slew
       limit, so repair still buffers them where the edge is slow.
     - none
     - No change.
     - route violations and run time of top-17's ECO rounds against top-16c,
       flat setup at SS on the reset segments and the sign-off `shift` setup
       of `scan_out[3]`
   * - 42
     - No failing case was found for the extra straps in the gap below the
       middle row. A trial of the grid stage on top-18's floorplan placed a
       VDD strap at y 58.488 to 60.488 um and a VSS strap at y 63.484 to
       65.484 um across the die, each with 59 stacks (12 in the hub, 10 over
       each bank and 7 in the channels and the monitor gap). Their M6 landings
       are 0.51 um tall like all others. The straps keep 2.5 um from the
       VSS strap of pair 3 and the VDD strap of pair 4 and 3.0 um from each
       other, where the deck asks 1.0 um between 2 um wide M8 straps. They
       stand 19 um above the higher warp table SRAM (y 33.552 to 39.552 um)
       and 38 um above the monitor keep-out. The bump rows are picked by pair
       index, and `scripts/bump_sources.tcl` gives the same 40 sources of
       each rail on the trial grid as the power table of the sign-off
       configuration. Over the banks both straps lie in the band of return 3,
       and over `u_bank1` also in that of return 2. A stack row takes 11 M6
       tracks at the 0.072 um spacing of its landing, and top-18's routes
       leave 10 or 11 tracks free across each existing landing. The stacks
       therefore take 299 of the 2,734 tracks over a bank instead of 277
       (10.9% instead of 10.1%). In top-18 the 22 new tracks carried 14 wires
       of return 3 over `u_bank0`, 13 over `u_bank1` and 6 over `u_bank2`.
       Between the stacks of pair 3 and pair 4 (y 55.3 to 68.7 um) top-18
       used 133 of 208 free tracks over `u_bank0` and 125 over `u_bank1`,
       which leaves 53 and 61 of the 186 that remain. In the hub 13 M6
       segments and in the channels and the monitor gap 23 cross the new
       stack sites, where the return 3 stations stand. The hub's VSS stacks
       at x 1.392 and 6.792 um and y 64.484 um flank the ten terminals over
       the limit (x 2 to 6 um, y 64.26 um). The drop with the new straps was
       not computed. The next hot gap, y 107 to 119 um in the hub's west
       column, read 13.15 mV on VSS at (4.374, 113.40) um (1.88%) and
       11.19 mV on VDD in the own check of top-18, so it needs no strap yet.
       The change leaves the worst VDD terminal (`u_bank3` at y 88.463 um,
       14.74 mV or 2.11%) and sign-off's 3.05% at the SRAMs as they are.
     - minor
     - The change stands. The specification (Power grid) must name the
       third gap and give the stacks' share as about 11% of the M6 tracks
       over a partition. The gap at y 107 to 119 um takes the same
       pair, one pair above the middle one in the loop, only if a run puts
       it over 2.2%.
     - the own static drop check of top-20 against top-18's 2.11% (VDD) and
       2.31% (VSS), sign-off `ir` against 2.75% and 3.05%, route violations
       of top-20, the M6 track counts of returns 2 and 3 over each bank, flat
       budget margin of return 3 at SS against +5.3 ps, the bump table from
       top-20's grid
   * - 43
     - The chain buffer step of the ECO was reviewed while top-21 was under
       way, from the change and the log of that run's first ECO round. It can
       make hold fail on the request bus. The registers of arbiter stations 0,
       1 and 3 drive `rq_` of `u_bank0`, `u_bank1` and `u_bank3` directly. In
       top-20 they came 45 to 80 ps after the hub's other registers at SS,
       which gave those pins a hold margin that `u_bank2` does not have
       (`rq_attr[0]` changed 17.1 ps after the clock at FF against 25 ps in
       top-18). The step takes one buffer for each late leaf in a pass, and
       each station gate feeds two leaves, so two buffers can come off one
       gate's path before it is timed again. Top-21's first round took
       `leaf_pad_3` and `leaf_pad_2` off station 1 in this way, stages of
       45.6 and 36.2 ps at SS in top-20's final database. Station 1's leaf in
       the hub (600.8 to 603.5 ps, about 58 ps after the median of 544.0 ps)
       gains as much as its leaf in the channel (622.4 to 624.0 ps), so it
       can land about 20 ps before the mean, less the delay of the new wire,
       which was not computed. Taking out `delaybuf_0_clk` and
       `delaybuf_1_clk` (25.0 and 16.9 ps) advances every load below
       `delaybuf_2_clk`, not only station 3's gate. The window is judged at
       SS alone. The 70 um limit counts only the new hop from the driver to
       the load and not the wire that the driver already drives. In top-20 a
       BUFx4 over 61.8 um gave 102.2 ps at station 1's gate at SS, and the
       BUFx8 `clkbuf_leaf_37_clk` now drives that wire in addition to its own
       69.9 um. No later step repairs this edge, because the clock split
       treats only nets that end on registers and runs in the first round
       only, and the slew repair leaves clock nets alone. The edited nets lose
       their extracted wires, and the step's later passes, the clock split and
       the round's hold repair time them on wire load models (EST-0027 in
       every ECO round of top-20 and top-21). A leaf therefore reads earlier
       than it will route, and the step can stop while the leaf is still
       late. After the second round nothing but sign-off reads the routed
       result. The banks are balanced before the step, and the step moves the
       hub's mean earlier. In top-21's first round `u_bank1` was left 12.0 ps
       after the mean of 524.1 ps against the 10 ps balance, and it moves
       further out until the second round balances it again. The 30 ps window
       is sound. It lies above the hub's main group of registers (530.5 to
       566 ps in top-20) and 14 ps inside sign-off's 44.4 ps port register
       skew. The step cannot reach return port 1, whose pad would leave a
       97 um wire, and 21 leaves stayed over the window after the first
       round. The name filter also covers the ECO's own root and feed pads.
     - serious
     - The step must judge each clock gate once a pass, not each leaf, and
       take a buffer only when the gate's earliest leaf stays at or after the
       mean without that buffer's stage delay. It must run before the banks
       are balanced, so that the balance and the hub's root pads see the
       final mean. The wire limit must count the driver's whole net after the
       move, and the step runs in the first round only, so that the second
       round times every removal on routed wires. The clock split must also
       treat nets that end on clock gates. The top's hold repair must hold the
       `rq_` pins of every bank to the 25 ps early budget, as row 39 asks for
       `wq_` of `u_bank0`. Top-21 ended with hold at -14.3 ps at FF and port
       register skew at 69.1 ps at SS, and the step was not kept in the flow.
     - the chain buffers listed in both ECO rounds of top-21, flat early
       margin at FF on `rq_` of `u_bank0`, `u_bank1` and `u_bank3` against
       17.1 ps, flat hold at FF, clock pin slew at TT in top-21's sign-off
       against 60 ps, station 1's two leaves at SS against the hub's mean,
       the balance of `u_bank1` in the second round's log, sign-off port
       register skew against top-20's 47.3 ps
   * - 44
     - The straight trunk guide, the ECO's port register step and the bank
       obstruction in the final stage were reviewed from the change and
       top-20's databases, and this row was recorded before top-22's first
       run. The port register step can fail sign-off's port register skew
       and hold on the request bus. The dry run takes `leaf_pad_10` (53.0 ps)
       off return port 1's 401 registers and `delaybuf_1_clk` (17.1 ps) off
       the register at +44.1 ps. That moves the mean of the 1,816 port
       registers 11.7 ps earlier, to about 540.4 ps, but every register is
       judged against the old mean of 552.1 ps. The register behind
       `delaybuf_1_clk` then stands at +38.7 ps against the new mean, over
       the step's own 36 ps window and at 41.9 ps for sign-off, which read
       that register 3.2 ps later than the flow. Any port register that is not
       behind either buffer and stood more than 29.5 ps after the old mean
       fails the 44.4 ps limit in the same way. This is top-21's failure
       again on a smaller scale. In top-20's final database `leaf_pad_10`
       (BUFx4 at x 59.1, y 143.4 um) drives 33.8 um to return port 1's
       clock gate at x 30.2 um, and its input net `clknet_leaf_37_clk` is
       77.8 um long from the BUFx8 `clkbuf_leaf_37_clk` in the channel.
       Without the pad that BUFx8 drives about 112 um. The 53.0 ps stage
       includes the output wire, which remains, and the added load makes
       `leaf_pad_2` and `delaybuf_0_clk` on the same net later, which moves
       stations 1 and 3 and the register behind `delaybuf_1_clk`. The step
       has no slew or wire bound, and the clock split skips nets that end on
       clock gates. The setup test reads the data pins of the registers
       behind a buffer but not the enable of a clock gate that moves with
       them, and no hold is checked. Station 3 drives `rq_` of `u_bank3`
       directly, so its launch 17.1 ps earlier at SS eats into the 25 ps
       early budget. The top's hold repair still does not hold `rq_` pins to
       that budget. The step still runs after the banks' balance and in both
       ECO rounds, although row 43 asked for neither. The edited nets are
       timed on estimates for the rest of the round, and round 2's removals
       are seen routed only by sign-off. The step also counts 1,816 port
       registers where sign-off counts 1,815 and judges SS alone. For the
       trunk guide no failing case was found in the route stage. In top-20's
       global route the driver's row (y 132.24 to 132.81 um, nine M6 tracks)
       held M6 guides of 8 nets over `u_bank0`, 5 to 7 in each of 95 gcells,
       with no power shape in the row. The trunk adds one wire, and the
       guide runs from x 58.71 to 120.27 um. The detour of
       `clock_trunk_0_net` (155.2 um, 54.3 um of it on M7) was already in
       top-20's routed database, and the ECO left it alone. The ECO did route
       `clock_trunk_1_net` to `clock_trunk_3_net` again after the balance
       changed their feed pads, and its incremental global route gives no
       straight guide. If `u_bank0` comes late and `clock_feed_0_1` is taken
       out, the detour can return. A shorter trunk moves every bank about
       28 ps earlier, and the balance then leaves them anywhere within 10 ps
       of the mean. A bank that ends early loses setup on the write bus and
       hold on its return outputs, where `u_bank0` already missed its early
       budget by 18.4 ps at FF in top-20. The step does not check that each
       pin kept a guide. For the obstruction no failing case was found. The
       flow copy and the delivered abstract differ only in the M5 rectangle
       (0, 0, 54, 174.96) um. The top's M5 blockage over each bank has exactly the bank's
       outline, all four banks stand in R0, and a test in memory on top-20's
       final database added the rectangle to the master. After the change
       the macros item compares the delivered abstract with a master that
       the final stage has edited. The evidence that the route kept off M5
       over the banks then comes from the coverage test and sign-off's
       routing check alone.
     - serious
     - The guide and the obstruction stand. The port register step must
       recompute the mean after each removal and keep every port register,
       not only those behind the buffer, within the window of the new mean.
       It must judge the upstream net as it will be after the move, with its
       whole wire and load, and take a buffer only where that net's slew
       stays within the ECO's 60 ps. Its setup test must include clock gate
       enables, and hold at FF must be checked on the paths that the moved
       registers launch. It must run before the banks' balance and in the
       first round only, as row 43 asks. If it cannot be changed before
       top-22, the run goes without it (`eco_port_window_ps` empty). The
       balance should keep the feed pad on each trunk net, or the ECO should
       give a rerouted trunk net its straight guide again. Changed before
       top-22: the step judges each buffer by the spread of all port
       registers about their new mean and takes the one that narrows it
       most, takes only a buffer whose load stands within 10 um (which keeps
       the upstream net's wire, so no slew bound was added), reads setup on
       the clock gates behind it too, checks hold at FF on every path from
       the registers behind it to a cell that keeps its clock (scan inputs
       aside, which the hold repair that follows mends), and runs before the
       balance in the first round only. The ECO gives each rerouted trunk
       net its straight guide again. A dry run on top-20's final database
       then took `delaybuf_1_clk` (17.1 ps) alone. `leaf_pad_10` was
       refused, its load being 34.0 um away, which leaves return port 1 at
       an estimated +42.0 ps.
     - top-22's sign-off clocks `port_skew` items at SS, FF and TT against
       top-20's 47.3 ps, the step's log line (buffers taken, port register
       mean) against the dry run's 552.1 ps, the port register mean in the
       second round, sign-off hold at FF against +4.5 ps, flat hold at FF
       against +1.1 ps, flat early margin at FF on `rq_` of `u_bank3` and on
       `u_bank0`'s return outputs (-18.4 ps in top-20), slew at return port
       1's clock gate, routed length of `clock_trunk_0_net` in the route and
       final databases against 155.2 um, the straight guide log line, route
       violations of the route stage, the ECO's feed pads taken out and bank
       arrivals against the mean, sign-off macros, routing and grid checks,
       and the final log's "1 added (M5)"
   * - 45
     - The ECO's clock buffer upsizing in the port register step was reviewed
       from the change, the dry run and read-only probes of top-20's final
       database. This row was recorded while top-22b's ECO was running,
       after the step had been added. Its first round printed the same
       choice on top-20's routed database (`clkbuf_leaf_37_clk` from BUFx8
       to BUFx12f over 467 registers, a spread of 27.4 ps about 482.1 ps),
       and its routed result had not been timed. The gain is timed on wires
       that the ECO does not keep. `clkbuf_leaf_37_clk` (0.648 um wide, at
       x 118.584 um and y 138.780 um) fills the whole gap between the FIRM
       write bus buffers `bus_u_bank1_wq_planes_31__0` and
       `bus_u_bank1_wq_planes_32__0`. The BUFx12f is 0.972 um wide and keeps
       one free site a side, so the detailed placement must move it, and the
       ECO then routes `clknet_2_3_0_clk` and `clknet_leaf_37_clk` again.
       Nothing reads the port registers' spread after that before sign-off,
       because the step runs in the first round only. The upstream net has
       no bound either. At SS the slew at the buffer's input is 141.9 ps in
       top-20 and 152.3 ps with the BUFx12f, whose input pin has 2.3 to
       2.7 fF against 0.8 to 1.0 fF. That input comes 3.7 ps later, while its two siblings
       move by 0.1 ps. The registers behind the buffer come 18.6 ps earlier
       at SS (591.9 to 573.3 ps) but only 8.2 ps at FF, and the spread is
       judged at SS alone. The four clock gates behind it (return port 1 and
       stations 0, 1 and 3) move with their registers, 18.0 to 19.1 ps at SS
       and 7.9 to 8.4 ps at FF. Their enables keep 181 ps of setup or more
       and their hold is unchanged. The hold test reads slack against the
       banks' timing views, which is 115.1 ps on `rq_` of `u_bank0` and does
       not change, so it cannot see the 25 ps early budget. In top-20 the
       `rq_` pins that stations 0, 1 and 3 drive had early margins of 33.5,
       31.8 and 31.4 ps at FF, so 23 to 25 ps remain after 8 ps, less the
       chain stage that station 3 also loses. The arrivals that the upsizing
       reads after the chain buffer removal are early. Once
       `delaybuf_1_clk` comes off, `delaynet_0_clk` is the one partially
       annotated driver, and `delaybuf_2_clk/A` has no node in its
       parasitics, so the new hop of up to 10 um is timed without wire. The
       own clock tree check already fails at SS in top-20 (insertion 594.3 ps
       against 500 ps, register skew 89.0 ps against 45 ps), and this step
       cannot change that verdict. BUFx16f and BUFx6f are outside the
       tree's buffer list, although top-22b's choice is a BUFx12f. In
       top-22b's first round the balance left `u_bank1` 13.3 ps after the
       top's mean of 522.8 ps with three feed pads, over the 10 ps balance.
     - minor
     - No change for top-22b. The step should refuse a size that does not
       fit the gap that the cell stands in, or the second round should
       print the port registers' spread on the routed wires. The step should
       also refuse a size that takes the upstream net's slew over the ECO's
       60 ps, judge the spread at FF as well as SS, and hold the `rq_` pins
       to the 25 ps early budget, as rows 43 and 44 ask. This was not done
       before top-22b.
     - top-22b's sign-off `port_skew` at SS, FF and TT against 44.655 ps
       before the upsizing and the 44.445 ps limit, the master and place of
       `clkbuf_leaf_37_clk` and its displacement in top-22b's final
       database, routed lengths of `clknet_2_3_0_clk` and
       `clknet_leaf_37_clk` against top-20, slew at `clkbuf_leaf_37_clk/A`
       at SS against 152.3 ps, flat early margin at FF on `rq_` of
       `u_bank0`, `u_bank1` and `u_bank3` against 33.5, 31.8 and 31.4 ps,
       sign-off hold at FF, the balance of `u_bank1` in the second round's
       log, and the own clock tree check at SS against 594.3 ps and
       89.0 ps. For top-22 the same items apply if the step is kept.
   * - 46
     - The change gives the return outputs (`rt_*`) an early budget of -25 ps
       instead of 0 ps in the bank's SDC, its sign-off configuration and the
       flat timing script. It was reviewed from the uncommitted change,
       top-25's recorded sign-off outputs and read-only probes of bank-16,
       while a bank run on the new SDC (bank-17) had reached routing. In the timer the change
       does what its comment says. At `rt_planes[96]` the required time of the
       hold check moves exactly 25.0 ps later, from 137.3 to 162.3 ps at FF and
       from 239.1 to 264.1 ps at SS. The lowest slack of the 403 outputs falls
       from 40.8 to 15.8 ps at FF (`rt_planes[9]`), from 57.4 to 32.4 ps at TT
       and from 83.7 to 58.7 ps at SS (`rt_credit`), and sign-off's timing
       groups pass on bank-16 with it. The `output_ns` entry of -0.025 matches
       the SDC in both modes. Sign-off only asks that the SDC's minimum be at
       most that figure, so the old entry of 0.0 would have passed -25 ps as
       well, and the new one keeps the SDC from going back to 0 ps. The timer
       counts both minimum delays from the reference register's early arrival
       (129.3 ps at FF and 231.1 ps at SS, where its late arrival is 151.7 and
       274.0 ps), and the input delay of `rst_n` likewise starts at 154.3 ps at
       FF. Flat timing counts the budgets from the bank's mean of midpoints, so
       the two checks measure an output's early budget from different points.
       On `rt_planes[5]` the output changes 52.2 ps (FF) and 100.9 ps (SS)
       after the early reference in the bank's own timing, but only 33.2 and
       68.3 ps after `u_bank0`'s mean (277.1 and 453.6 ps) in top-25's flat
       timing. At FF that pin keeps +7.4 ps of flat hold at an early outside
       delay of -17.7 ps, so at the full -25 ps it would keep 0.1 ps, while the
       bank's own check keeps 19.2 ps. A bank that meets its check with nothing
       to spare and a top that uses the whole budget would therefore miss flat
       hold by about 19 ps at FF and 33 ps at SS, and flat hold stays the only
       check of these paths. The 25 ps figure comes from the inputs, where it
       rests on the hub flop's 33 ps from clock to output at FF, the corner at
       which an input changes soonest. For the outputs SS binds, and there the
       figure falls short. With the changed script on top-25's recorded
       outputs, flat timing passes at FF with 2.1 ps to spare (`rt_planes[96]`)
       and fails at SS, where all 201 pins of `u_bank0` that missed 0 ps still
       miss -25 ps, by 6.4 to 24.2 ps (worst -49.2 ps, median -38.2 ps). The
       cause is the derate on clock paths that share nothing. The `clk` port
       drives the bank trunk root (`clock_trunk_root`) and the hub's root pad
       chain separately, so clock reconvergence pessimism is 0.0 ps. The early
       outside delay is the bank's mean less the capture register's late clock
       and hold time, plus the wire (453.6 - 491.0 - 3.8 + 1.7 ps on
       `rt_planes[5]` at SS, about the port table's -39.4 ps), and the 5% late
       derate on the capture clock makes up about 23 ps of it at SS and 14 ps
       at FF. No single figure fits both corners on these numbers, because
       -49.2 ps would fail bank-16's own hold check at FF by 8.4 ps. TT is not
       timed flat. Bank-16 already meets the new check at FF with 15.8 ps,
       above the flow's 5 ps hold margin, so the rebuild from the floorplan
       does not follow from the check. It does replace the placement, clock
       tree and views on which top-25 was closed. `scripts/port_budgets.py`
       passes unchanged on hand-off SDCs written with the change and gives the
       return group a minimum of -25.00 ps in all four contexts and both modes.
       The integration guide still lists 0 ps for `rt_*`, explains only the
       inputs' early budget and does not tell an integrator what a negative
       minimum output delay allows. The specification's Budgets section, the
       bus plan's account of flat timing and the open flat timing item also
       still give 0 ps for outputs.
     - serious
     - The change was withdrawn before it was committed, bank-17 was stopped
       at its ECO, and the early budget of the outputs stays 0 ps. The top
       meets it with delay on the return paths instead (row 47). Two points
       stand for any later change of the early budgets. The bank's check and
       flat timing must count from the same point, and the figure for the
       outputs must be derived at the corner that binds them, which is SS.
       Counted from the reference register's early arrival, the need on
       top-25 is near -37 ps at FF and -72 ps at SS (5% of 277.1 and
       453.6 ps added, an estimate that was not run), and bank-16's own check
       leaves 40.8 ps at FF and 83.7 ps at SS with a 0 ps budget, so one
       figure cannot serve both corners.
     - This review's probes of bank-16 at SS, TT and FF, and flat timing of
       top-25's recorded outputs with the changed script (FF met by 2.1 ps,
       SS missed by 24.2 ps on 201 pins). For the withdrawn change nothing
       further is run. The different reference points of the bank's check and
       flat timing stand for the input budgets as well and are listed as a
       weakness in the README.
   * - 47
     - The ECO step that holds each partition output to its early budget at SS
       was reviewed from the uncommitted change, read-only probes of top-25's
       final database and of top-22's routed database, and the logs of top-26's
       ECO while that run was under way. The step's outside delay is the
       quantity that flat timing checks. Both add the path's hold uncertainty
       back, flat timing the SDC's 8 ps and the step the path's own 20 ps (8 ps
       and the ECO's 12 ps at the capturing registers), so neither figure
       contains it, and the SS arrival at the pin cancels out of the step's
       formula. Two terms differ. The mean register clock is estimated from the
       view's latest register, which puts it 11.7 to 12.1 ps late in every bank
       of top-25 (465.3 ps against 453.6 ps flat for `u_bank0`), so the
       estimate errs on the optimistic side by that much. The step also counts
       the outside path from the bank pin with the view's drive, where flat
       timing counts it from the driving cell inside the bank. That term runs
       from -3.5 to +5.7 ps on `u_bank0`'s 403 return outputs and from -3.5 to
       -0.2 ps on the 201 that miss the budget, so on those pins the estimate
       stands 8.2 to 11.5 ps above flat timing's figure. At an estimate of
       exactly 17 ps they would keep at least 5.5 ps flat. The term reaches
       +11.9 ps on `u_bank1`, whose estimate runs up to 24.0 ps above flat
       timing, so the margin would not cover a short pin there. Taking the
       worst path through the pin for the worst load costs nothing in this
       design. Every output drives one endpoint, and on all 1,628 outputs the
       worst path at SS also has the largest required time less delay over both
       edges. With several loads or edges that arrive apart, the choice can
       only be optimistic. Paths that end at another partition's input carry 26
       ps of uncertainty in the ECO, but the step adds back 8 ps, so each
       bank's four `scan_out` pins read 18 ps low, which errs on the safe side
       (66 to 119 ps, none held). Hold repair in the top uses
       HB4xp67_ASAP7_75t_R alone (all 4,007 hold cells of top-25's final
       netlist). The kit's tables give it 93.9 ps at SS and 46.1 ps at FF at 20
       ps of input slew and 1 fF (a ratio of 2.04), and 2.17 in a chain of like
       cells. Every HB1xp67 to HB4xp67 cell of the three threshold voltages
       lies between 1.66 and 2.19, so the ratio of 1.6 is safe. It also matters
       little, because repair adds whole cells. On top-25's final database the
       201 held pins need 23.4 to 34.3 ps at FF, or 29.4 to 40.3 ps with the 6
       ps hold margin, which one HB4xp67 covers. By the tables each pin then
       gains about 95 to 105 ps at SS for a shortfall of 37.5 to 54.8 ps. These
       pins keep at least 439.7 ps of flat setup and 283.3 ps of late budget at
       SS, so the extra delay costs no setup. With the min delays set, 176 of
       the 201 pins also fail hold at SS (worst -5.9 ps), and the same cell
       repairs them. The min delay is the FF slack plus the shortfall over the
       ratio, and it becomes negative where the FF slack is below minus that
       quotient. The timer adds the min delay to the required time of every
       path through the pin (30 ps lowered the slack of `rt_planes[96]` by
       exactly 30 ps at both corners), so a negative figure relaxes the check
       and repair stops short of the ECO's margins on that pin. No pin came
       near it (min delays of 32.8 ps or more on top-25's final database and
       26.9 ps or more on top-22's routed database). The SS and FF paths ended
       at the same register on every output. Where they do not, the min delay
       follows the FF path's slack, and repair buffers only the loads whose
       slack fails, so the SS path's register can be left without delay while
       the log lists its pin as held. Other loads of a pin are treated in the
       same way. `rt_valid` (189.6 ps or more, into each station's clock gate
       enable) and `u_bank0`'s `rt_credit` (25.8 ps) are not held. A pin that
       also carries the late budget's max delay, as `u_bank3`'s `rt_valid`
       does, can have its hold cell refused by repair's setup test. Nothing
       reads the outputs after repair, and the log gives each held pin's
       estimate but not its min delay or shortfall. In top-26's first round the
       step held 401 of `u_bank0`'s 403 outputs, not the 201 of the probe, at
       estimates of -33.0 to -15.6 ps. It runs before any hold repair, on the
       routed database whose hub the round's balance has just delayed by one
       root pad, so it also holds the pins that the 12 ps output margin repairs
       by itself (in top-25 with one HB4xp67 each, as on `rt_attr[2]` and
       `rt_mask[5]`). The 13 kB log line of held pins came out damaged in two
       places, and 400 entries can be read. Hold repair then inserted 1,675
       buffers against top-25's 1,333. The first detailed route pass ended at
       3,124 violations against 1,729, and the route still reached 0 in five
       more passes, as top-25's did. The round took 27.3 min from its key to
       its database against top-25's 19.4 min. Its routed result was far worse
       than top-25's. Round 2 began at -167.7 ps of hold and -102.3 ps of setup
       after extraction, where top-25's began at +0.7 and +18.9 ps. The cause
       is return port 1's clock. `clknet_2_3_0_clk` and `clknet_leaf_37_clk`
       were routed to 49.5 and 44.6 fF (5.9 and 5.3 kOhm) against 28.9 and 17.7
       fF in top-25's final database, and the stages into `clkbuf_leaf_37_clk`
       and `leaf_pad_10` took 146.1 and 131.5 ps at FF. The port's registers
       therefore take their clock about 150 ps late, which fails hold at their
       inputs (worst `g_port[1].planes[367]`) and setup at the `sp1_` outputs
       (worst `sp1_planes[308]`). The three clock cells stand where they stood
       in top-25, and 372 hold cells lie within 10 um of them against 334. This
       step and its cells are the only change from top-25's first round, so
       they most likely pushed the two nets onto detours, but the route was not
       traced. Round 2 reads the SDC again, so round 1's min delays are gone,
       and it holds only the pins that round 1's routed result still leaves
       short. Its hold cells are seen routed only by sign-off and flat timing.
       Round 2 held no output and found 833 hold violations against top-25's
       231. Its hold repair stopped at -94.0 ps after 37 cells, its setup
       repair at -64.3 ps on 150 endpoints after resizing 571 cells, and the
       round then placed 4,463 new or resized cells and rerouted 8,448 nets.
       The run (top-26a) was stopped during that round's route. The step
       sets each min delay inside its loop, so the next search times the design
       again. On top-25's final database the ECO's three edge steps took 446 s
       on 4 threads with 201 min delays set one by one. Searching all 1,628
       outputs there without setting anything took 355 s on 2 threads at four
       searches a pin, and the 201 min delays, set together, were timed in 3.1
       s. At the bank level the setting is empty and the step does not run, but
       the new key in the bank's settings renews its stage keys, so the bank is
       built again from its clock tree.
     - serious
     - Top-26a was stopped, and the step was changed before it was committed.
       The min delays are set after the search and only where they are
       positive, and the log gives each held pin's outside delay, shortfall
       and min delay on a line of its own. Moving the new cells to the
       registers they feed (top-26b) left the two clock nets on detours of
       263.9 and 245.3 um, so that change was dropped. The step runs in the
       second round only, after the first round has routed its clock changes,
       so it holds only the pins that are still short (342 in top-26). Not
       done: the step reads no held pin again after repair, the margin is
       sized on `u_bank0` alone, and the mean is still estimated from the
       view's latest register. These stand as weaknesses in the run record
       and the README.
     - Top-26's ECO logs (round 1 as top-25's, 1,333 hold buffers and round 2
       starting at +18.9 and +0.7 ps; round 2 with 342 outputs held and 403
       hold buffers), its recorded sign-off (setup +23.3 ps at SS, hold
       +6.0 ps at FF, port register skew 27.3 ps at the worst corner) and
       its flat timing (`u_bank0`'s return early margin +14.8 ps at SS and
       +15.8 ps at FF, every budget met), and the bank's run from its clock
       tree on the new settings, identical to bank-16.
   * - 48
     - Sign-off's static drop check counts each 64x28 SRAM at its Liberty
       power at the workload (about 3.2 mW), and it cannot be given the
       requirements' 1 mW, because it refuses a negative addition. On top-26
       it reads 2.7266% on VDD and 3.0226% on VSS at `u_sram_low`, against
       2.2%. The SRAM's eight M4 supply stripes a rail reach only the three
       pairs of 0.12 um core straps that cross it at the 5.4 um pitch. In the
       solution the current runs up to 1.8 um along the 96 nm stripes, through
       single V4 arrays and one five-cut stack a strap to the M8 pair above,
       and the largest current in one resistor there is 1.36 mA.
       The candidate (setting `sram_grid local`) gives each SRAM its own 0.12
       um M5 straps at a 1.2 um pitch, twelve a rail, each stacked to the M8
       pair above with the core's cut pitch and five rows. The core's straps
       are cut within the SRAM's 1 um halo. A read-only review of the
       candidate and its study found:
       the study (top-26's routed database with its supply wires and pins
       replaced, judged by sign-off's own `--only ir`) rebuilds top-26's grid
       to the recorded 2.7266% and 3.0226%, so it is a fair estimate of the
       drop, but not of routing or DRC;
       with the candidate the SRAM reads 1.47% and 1.86%, and the top's worst
       is `u_bank3` at 2.1784% on VDD, which no SRAM grid moves (15.249 to
       15.254 mV on every candidate, 15.250 to 15.333 mV in earlier runs), so
       the top passes by 0.15 mV;
       every via type of the candidate is one the core grid already has, and
       the straps' x edges lie on the 24 nm M5 grid, but only a full run's
       drc shows the 96 V4 arrays a rail on the SRAM's pins (24 before) and
       the respacing of rerouted signals;
       the straps take about 132 of the 346 M5 tracks over each SRAM and its
       halo (28 before), where top-26 routed 6 and 29 signal segments across
       the SRAMs, and 4 of those M5 nets and one M6 landing overlap the new
       shapes in the study database, so a full run must reroute them;
       the SRAM's signal pins stay reachable (the nearest strap is 0.2 um
       from them, where the core's VDD strap stood 24 nm away), and no
       standard-cell row loses its strap.
     - serious
     - The candidate stands behind the setting, with top-26's grid (`ring`)
       as the default. The larger wide straps tried in the study (0.312 um at
       2.4 um, 1.31% and 1.71% at the SRAM) were not taken, because their via
       arrays and M6 landings are of types that no passing run has. Not
       done: `u_bank3`'s margin of 0.15 mV on VDD is left as it is, because
       its cause is the bank's feed at the east end and not the SRAMs' grid.
     - The study's `--only ir` runs (sign-off 1.6d) on top-26's routed
       database with each grid, and top-27, the top on the local grid from an
       empty build: sign-off passes at both levels and reads 2.18% and 1.89%,
       as the study did, but flat timing misses one early budget of `u_bank0`
       by 0.9 ps at FF and the hub's clock skew rises to 80.6 ps, so top-27
       was not released.
   * - 49
     - The top's clock tree misses its limits in run top-26 (hub register
       skew 56.3 ps at SS and 56.1 ps at FF, latest register 514.9 ps,
       `u_bank3` +23.2 ps at FF). The tree builder clustered sinks across
       `u_bank0`: arbiter station 1's clock gate in the hub took its clock
       from a buffer in the channel after `u_bank0`, and nine of its
       registers in that channel were fed from the hub again. The ECO
       balanced each bank at SS only, while a bank's feed is mostly trunk
       wire, which does not speed up at FF. The change takes every register
       and clock gate outside the hub off the tree, and every register on the
       other side of a bank from its clock gate, and gives each a chain of
       its own (from the gate's output before the leaf balance, or from a net
       of the hub's free tree within 80 um of the hub's edge after it). The
       banks are balanced at the midpoint of their SS and FF offsets in the
       tree stage and in the ECO. A read-only review of the change, its tree
       stage logs on top-26's placed database and probes of them found:
       with a 40 um reach the monitor gap's branch came 25.2 ps late and
       nothing reported it, because no earlier net was in reach;
       the midpoint holds each bank within 10 ps of the mean only at the
       midpoint, so one corner can reach half the SS-to-FF spread plus
       10 ps, and no step checks the corners apart;
       against the clock tree check, the ECO's terms (late derates, the
       view's latest-register insertion) read a bank about 4.9 ps early at
       SS and 2.9 ps late at FF on top-26's figures, within 1.0 ps at the
       midpoint;
       sinks behind cells other than a clock gate were skipped without a
       count, and the path of a gate outside the hub with registers inside
       it was not exercised;
       the SRAMs' clock lead fell from about 110 to 95 ps at SS on the tree
       stage's estimate, and their hold was not timed;
       station 1's channel registers came at +16.8 ps from the mean, not at
       it;
       no net of the hub's tree spans a bank after the stage, and the ECO's
       later clock steps cannot add one;
       every stage key of both levels changes, so a build starts again from
       the floorplans.
     - serious
     - The reach is 80 um, which gave the monitor gap's latest group
       -4.5 ps and station 2 +9.9 ps after one pad, and the stage prints the
       number of skipped sinks. Not done: a check of each bank's corners
       apart in the flow, the unexercised path, and the SRAMs' hold before
       routing, which the ECO's hold repair and sign-off cover.
     - The tree stage on top-26's placed database (estimated wires), and
       run top-28 from an empty build, recorded in the clock tail record.
       The own clock tree check still fails on top-28 (hub register skew
       63.9 ps at SS and 52.0 ps at FF, latest register 522.6 ps, `u_bank3`
       +21.0 ps at FF). The monitor gap's branch arrives within the hub's
       spread, but station 1's channel registers, fed from their gate's
       output over `u_bank0`, came 47.5 ps after the mean, and `u_bank3`
       missed at FF as the review's second finding allows.
