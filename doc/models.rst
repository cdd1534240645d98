Lorne-ASU protocol models
=========================

Two Murphi models check the hub protocol at a size far below the real unit.
The message model follows setup writes, launches, passes, reads and retires
through the hub stations, the slot ring and the warp table, and checks slot
ownership, returned data, read-after-write order and deadlock. The bank
pipeline model follows one bank cycle by cycle and checks forwarding and the
holding-queue credits. Both are written from the Lorne-ASU specification.

Running the models
------------------

You run both models with `make model`, which calls `model/run.sh`. The models
are not part of CI. The script needs Debian's `rumur` package and a C compiler.
For each model it generates the checker with two threads, compiles it with
`cc -O2 -mcx16` and runs it with a limit of 300 s. Output goes to `build/model/`.
The script reports PASS with the state count and time only when the checker
prints "No error found". A missing tool, a compile error, a time-out or any
error trace makes it fail.

Message model
-------------

Every position on the ring is stored relative to the tail, and every slot
relative to the tail's slot, so a state has no rotated copies. When the tail
frees, all stored positions move down by one, and a position that would go
below the tail fails the check. Warp IDs are a scalarset. Free station entries,
free warp records and the data of freed slots are left undefined.

The environment sends new primitives, updates, launches of one or two quads,
passes, reads and retires in any order that the specification allows. This
includes a relaunch sent before the retire of the old warp and a retire of a
warp whose launch still waits for a slot. The hub side implements the slot
rules, the reached position, the freeing rule by the first position of each
warp in flight, tagged reads of a relaunch, the kept descriptor, the bank block
and retires recorded by warp ID. A recorded retire takes effect when its warp is
in flight and has no read in flight, and retires of different warps take effect
in any order.

.. list-table::
   :header-rows: 1

   * - parameter
     - model
     - unit
   * - slots
     - 3
     - 128
   * - warp IDs
     - 2
     - 64
   * - quads a warp
     - 2
     - 8
   * - attributes
     - 1
     - 8
   * - banks
     - 1
     - 4
   * - holding-queue credits
     - 1
     - `WQ_DEPTH`
   * - setup, launch, read stations
     - 2, 1, 1
     - 2 each
   * - recorded retires a warp ID
     - 2
     - 3
   * - descriptor queue
     - 1
     - 4

Three slots are used so that a full ring still has an open slot between the
tail and the head, and an update of an older primitive can meet the next
primitive on the tail's slot. Two warp IDs are needed for a relaunch to meet
another warp, and they are enough to show the hang of the old retire station
(see Findings), so the recorded retires need no other size. A warp ID holds at
most two recorded retires here because the launch station has one entry.
Smaller sizes were not run.

The checks are the following:

- No warp in flight, setup write, read or launch names the tail when it frees.
- A warp in flight names only open positions.
- Each write opens or updates exactly the primitive that it was sent for.
- Each plane set carries the primitive that every quad of its mask named.
- A read is never granted while a write accepted before it to the same
  primitive waits in the setup station.
- A retire is recorded only while its warp ID has more warps in flight or
  waiting in the launch station than recorded retires. The model's shader never
  sends the extra retire that the unit flags as `RETIRE_WARP`.
- From every state the unit can return to having no request in any station and
  no recorded retire (Rumur liveness), and no state is stuck.

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The holding register is merged into the launch, so a launch writes the table in
the same step, and the retire wait on the holding register is not checked. The
retire station is merged into the record, because it never waits. With the
station kept, a run explored more than 15.8 million states and did not finish
its liveness proof within the limit.
The hub picks the next retire round robin, and the model lets any ready retire
go first, which covers that order. The read station has one entry, so no read
can wait behind a tagged read, and the shader rule on reads with all slots open
is neither needed nor checked.

Shader port credits, the arbiter's bank ranking and the return path are left
out because they cannot block a request in an untimed model. Cycle timing is
not modelled, so a freeing test that reads a stale copy of a first position, as
the old hub's registered oldest warp did, cannot be seen. The bank block is
wider than in the unit: every update in the setup station holds the grant, not
only one that waits for its credit, because a head with a credit is not forced
to leave before a grant. With one bank, a
block of the wrong bank cannot be seen. A new primitive enters the setup
station only while no other new primitive is in it, which holds whenever a
primitive has more attributes than the station has entries.

Bank pipeline model
-------------------

One rule is one clock edge of the hub write issue, the bank write station, the
holding queue with forwarding, the request station, the lookup register and the
return station, with the credit loop between bank and hub. It checks that every
read returns the planes of the newest write to its address at the time of its
grant, that the queue never overflows, that credits are conserved, and that a
waiting setup write always issues. The model uses `WQ_DEPTH` 2, two addresses
and five plane versions. It leaves out the slot ring and the warps.

Results
-------

These are the figures of one run of `model/run.sh` on two threads, with the
recorded retires and the freeing rule by first position, while other jobs
shared the machine.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - message
     - 7 486 299
     - 228 s
     - no error
   * - bank pipeline
     - 18 772
     - below 1 s
     - no error

The message model explores its states in about 90 s and spends the rest in the
liveness proof.

The checks of the new freeing and retire rules were each seen to fail once on
a changed copy of the model.

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - tail frees while a warp in flight starts on it
     - "slot freed while a warp in flight names it" after 2653 states
   * - retire takes effect with a read of its warp in flight
     - "read of a warp that is not in flight" after 1076 states
   * - shader sends a retire for a warp ID with none owed
     - "retire beyond the warps of its ID" after 2 states
   * - retire recorded without the check on its warp ID
     - invariant "recorded retires never outnumber the warps of their ID"
       fails after 2 states
   * - retire of a one-quad warp never takes effect
     - liveness property "every accepted request completes" violated after
       7 486 299 states in 578 s

The last change's counterexample took longer than the script's limit, so under
`make model` that change ends in a time-out, which the script also reports as a
failure.

Before the cut, the message model explored about 27 million states in five
minutes at every size tried and did not finish.

Findings
--------

Each finding below was a counterexample of the message model or a choice that
the model forced. The specification sections named are those of the Lorne-ASU
specification unless the Lorne-ASU interface is named.

.. list-table::
   :header-rows: 1

   * - finding
     - answer
     - bench case
   * - A warp retired with no reads before its launch leaves the launch
       station flags `RETIRE_WARP`, and the warp then stays in flight.
     - Retire: a warp ID holds one recorded retire for each of its launches
       that wait in the launch station, so the retire is kept until the launch
       is in flight.
     - `test=cases` (case 8)
   * - A pass frees the tail while an update of it waits for its credit, and
       the update is then dropped or taken as the next primitive.
     - Freeing: the tail stays open while the setup station holds an update of
       it. Dropping this rule gives "slot freed under an update of it" after
       410 states.
     - `test=cases` (case 6)
   * - Without the bank block, a read is granted while a write accepted before
       it waits for its credit.
     - Ordering against reads. Dropping the block gives "read overtakes a setup
       write accepted before it" after 1020 states.
     - `test=review` (write waiting for its credit, then a read of its slot)
   * - A read tagged for a launch stays tagged after that launch leaves. When a
       relaunch of the same warp then waits, the read waits for the relaunch,
       the retire of the old warp no longer counts it, and the read is served
       with the new warp's quads.
     - Read: a read counts the launches of its warp queued when it arrives
       and waits until those have left, so it never waits for a later
       relaunch. The model clears its tag when the launch leaves. Without that
       it fails with "descriptor covers other quads".
     - `test=cases` (case 7)
   * - The old hub hung when a retire of a warp whose launch still waited sat
       at the head of the retire station. The launch waited for a slot, for a
       launch index (64 could be in use with one warp in flight) or for the
       retire of the old warp, and the retire that would release it could not
       enter the station. With the old hub and the shader rule that forbade
       such a retire dropped, the model reported liveness property "every
       accepted request completes" violated after 3 372 367 states in 107 s.
       In the trace warp 1 is relaunched on a slot that is not open yet while
       all three slots are open, its retire waits at the station head, and the
       retire of warp 0, which holds the tail, cannot be sent.
     - Retire: the hub records every retire by warp ID, and each takes effect
       once its own warp is in flight and has no read in flight. Launch: the
       launch index window is gone. The shader rule is withdrawn, and the
       model's shader sends such retires.
     - `test=repairs` (cases A to E)
   * - With every slot open, an update of the oldest primitive, sent before
       the newest primitive opened, is taken as the next primitive.
     - Opening and updating, rule 2, and the Lorne-ASU interface, Requests
       that meet. The model's setup unit updates only the newest two
       primitives (127 in the unit).
     - `test=cases` (case 4)
   * - While the setup station's head waits for a slot, a read may be granted
       ahead of an update behind it.
     - Ordering against reads, exception. The order check allows it.
     - none directed
