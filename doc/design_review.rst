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
