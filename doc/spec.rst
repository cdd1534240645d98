Lorne-ASU specification
=======================

Lorne-ASU stages pixel attributes for one graphics cluster. The setup unit writes
the plane equations of each primitive's attributes (FP32 A, B and C of a vec4,
384 bits) into one of 128 primitive slots. The rasterizer launches warps of
eight quads, each quad naming the slot of its primitive. A shader then reads one
attribute of a warp at a time and gets back one plane set for each distinct
primitive of the warp, with the mask of the quads that use it, on one of two
credit-based shader ports.

The slots live in four bank partitions (`asu_bank`, slot modulo four), each with
three 256x128 SRAMs for the A, B and C planes. The hub (`asu_hub`) at the west
end owns the slot ring, the warp table and the shader ports, and drives the long
buses that run east to the banks. This document is the specification that the
RTL, the reference model and the testbench are written from. The interface
document (Lorne-ASU interface) gives every port and register and the outcome
wherever two requests meet on one resource.

The RTL that this specification describes is frozen as of commit 3da8d1a. A
later change to it needs a reason from a report, a review or a failing test.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - top
     - `asu_top`
     - `asu_hub`, four `asu_bank` (`u_bank0` to `u_bank3`, west to east), bus repeaters
   * - hub
     - `asu_hub`
     - reset synchronizer and reset pipeline, four input stations, slot ring and
       write issue (`asu_hub_setup`), warp tracking and retire (`asu_hub_warps`),
       read path (`asu_hub_read`: warp table, merge, descriptor queue, arbiter,
       return stations, crossbar, shader credits), APB registers with their
       clock-domain crossings (`asu_hub_apb`)
   * - partition
     - `asu_bank`
     - write station, holding queue with read-after-write forwarding
       (`asu_bank_queue`), request station, return station, three
       `fakeram_256x128` behind `asu_sram_256x128`

SRAMs, clock gates and synchronizers sit behind the wrappers `asu_sram_256x128`,
`asu_sram_64x28`, `asu_clock_gate` (ICGx1) and `asu_sync`.

Timing convention
-----------------

Every interface is sampled at the rising edge of `clk` (APB at `pclk`). A
transfer takes place at an edge at which both `valid` and `ready` are high.
Latencies below count edges: a latency of n means that the effect is sampled n
edges after the edge of the cause.

Slot ring
---------

Slots open and free in ring order (slot 127 is followed by slot 0). The hub keeps
the oldest open slot (the tail), the newest open slot (the head) and the number
of open slots (0 to 128). Internally each position on the ring carries an 8-bit
sequence number, so that a slot number can name either its current primitive or
the next one. The number of open slots is the difference of the two positions,
and only whether the ring is full or has an open slot is held in flops.

Opening and updating
~~~~~~~~~~~~~~~~~~~~

After a core reset the ring is empty and has no origin. A setup write to slot s
is taken as follows, when it reaches the head of the setup station:

1. If the ring has no origin, slot s opens and becomes both tail and head.
2. If s is the slot after the head, the write opens a new primitive in s. It
   waits while all 128 slots are open, which is the only case in which it waits
   for a slot. This rule comes first, so while all 128 slots are open the oldest
   slot cannot be updated: a write to it is the next primitive.
3. Otherwise, if s is open, the write updates s.
4. Otherwise the write is a protocol error. It is dropped and flags
   `SETUP_SLOT`.

A write that opens a primitive clears the slot's record of warps that named it.

Naming, passes and the reached position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hub keeps the reached position R, the newest ring position that a launch or
a pass has named. R starts at the origin when the first setup write opens it.
Launches and passes wait in the launch station until that write.

Each quad slot of a launch is mapped to the first ring position at or after R
that has that slot number. Launches must name positions in non-decreasing order,
within and across warps, and at most 127 positions after R. The hub does
not check these rules, and a launch that breaks them gets the plane sets of
whichever primitives the mapping gives.

A launch with no valid quad is a slot pass. It names in quad 0 the slot that
the rasterizer has reached, moves R there, takes no warp entry and is never
retired. A pass never waits once the ring has an origin, and it may name a
slot that is not open yet.

A launch whose quads name only open positions moves R to its last valid quad
and enters the warp table. A launch that names a position beyond the head (a
slot whose setup write has not opened it yet) waits in the launch station until
that position opens. While it waits, R moves to its first valid quad as if it
were a pass, because otherwise the tail could never free and the write that
opens the slot would wait for ever. The hub checks a launch or a pass one cycle
before it leaves the station, so launches leave at most every second cycle.
A move of R discards the check made in that cycle. R moves to a waiting
launch's first valid quad once, and not at all if it stands there already, so
from then on the launch is checked in every cycle. When the setup write that
opens its last named position is accepted at edge 0 into an empty setup
station, with its bank's credit at hand, while the holding register is free
and the warp ID is not in flight, the launch leaves the station at edge 3. If
a second launch waits behind it, `launch_ready` is low until then and takes
the next launch at edge 4.

Freeing
~~~~~~~

The tail frees, one slot per cycle at most, when R is beyond it and no warp in
flight names it. The hub keeps, for each warp ID, the first position that the
warp in flight with that ID named. Because launches name positions in order, a
warp in flight names the tail exactly when its first position is the tail, so
the hub needs no record of each slot's users. The test reads the flight bits and
first positions as they stand in each cycle, and a slot can free in the cycle
after the retire of its last user takes effect. A launch that breaks the
ordering rules can free a slot that one of its quads still names.

The tail also stays open while the setup station holds an update of it, because
otherwise a pass could free it under the update, which would then be dropped or
taken as the next primitive. With all 128 slots open a write to the tail's slot
is the next primitive and waits for the tail to free, so it holds nothing.

This bounds primitive throughput: a new primitive needs a free slot, and a slot
frees only when the rasterizer has moved past it and its warps have retired.

Warps
-----

Launch
~~~~~~

A launch carries a warp ID (0 to 63), eight 7-bit quad slots and eight quad
valid bits. It leaves the launch station for the launch holding register when
all of the following hold: the holding register is free or is written to the
table in that cycle, the warp ID is not in flight (a relaunch waits until the
retire of the previous warp with that ID has taken effect), and every valid
quad names an open position. At that edge the warp is in flight, and the first
position that it names is kept until its retire takes effect.

The holding register writes the warp table, two `fakeram7_64x28` (quads 0 to 3
and 4 to 7, 7 bits each) and the 64 x 8 array of quad valid bits, in a cycle
with no table read. It takes the table in preference to a read when another
launch waits in the launch station, so that reads cannot starve launches. A read
of a warp that is in the holding register takes the register's contents. The
quad valid bits reach the array one edge after the table write, through a
pending register, and a lookup in that cycle takes them from the pending
register. A retire never meets its own warp there, because it waits while the
warp is in the holding register and is checked one cycle ahead.

Read
~~~~

A read names a warp and an attribute. The hub looks up the warp's quads (from
the holding register, or the table), merges quads that share a slot into one
request with a quad mask, and puts one descriptor of up to eight requests into
the descriptor queue. Requests in a descriptor are ordered by their first quad.
The hub keeps the descriptor of the last read and reuses it when the next read
names the same warp, so a warp's attributes read in a row use the table once.
The kept descriptor is dropped when the retire of its warp takes effect.

A read of a warp that is not in flight (or whose retire has taken effect) is a
protocol error. It flags `READ_WARP`, its descriptor has no requests, and no
plane set is returned.

A read accepted at the same edge as a launch of its warp, or while that launch
waits in the launch station, belongs to the new warp, even when the old warp's
retire is accepted at that edge. When it enters the read station it counts the
launches of its warp that are queued, and it waits at the head of the station
until those launches have left, holding the reads behind it. The count falls as
each launch of the warp leaves, so a read never waits for a relaunch sent after
it. A read accepted before the launch belongs to the previous warp with that ID
and goes on, so a relaunch never waits for its own reads. If no warp with that
ID is in flight when such a read is accepted, it may flag `READ_WARP` or be
served with the new warp, depending on the reads ahead of it: do not send one.
A relaunch waits only for the launches ahead of it, for the retire of the
previous warp with its ID, and for its positions to open. That retire waits only
for reads accepted before the relaunch, which are ahead of the waiting read, and
retires never wait for each other (see Retire). None of these waits therefore
depends on a read behind the waiting one, except with all 128 slots open, when
the launch waits for its slot to open. In that case the shader must not make the
retire of a warp on the oldest slot depend on a read issued after the read of
the waiting warp, or the unit deadlocks.

Retire
~~~~~~

The hub takes a retire from the retire station two edges after its transfer at
the earliest, one every second cycle at most, and records it against its warp
ID. A warp can hold one recorded retire for the warp in flight and one for each
launch of its ID that waits in the launch station, and the later ones belong to
those launches in order. A retire beyond that is a protocol error: it flags
`RETIRE_WARP` and is dropped. A retire accepted at the same edge as a launch of
a warp that is not in flight belongs to that launch. The station never waits for
a read or a launch.

A recorded retire takes effect when its warp is in flight, no read of the warp
is in flight and the warp is not in the launch holding register. Reads are
counted in the read station (except tagged reads of a waiting relaunch), the
table lookup, the merge, the descriptor queue and the requests of the head
descriptor not yet granted. The hub picks one warp a cycle among those with a
recorded retire, in turn from a round-robin pointer, and checks its reads one
cycle ahead of the take, so a retire takes effect five edges after its transfer
at the earliest. A retire that waits for reads never holds the retire of another
warp. When it takes effect, the warp leaves flight, its quad valid bits clear
and the kept descriptor is dropped if it belongs to the warp. A read of the warp
accepted at the same edge as the retire, or earlier, is served before the retire
takes effect, unless it belongs to a relaunch (see Read). A read accepted after
the retire is served only if the retire has not taken effect yet, so the shader
must not send one.

Arbitration and return scheduling
---------------------------------

Each cycle the arbiter grants up to two requests of the head descriptor. It
ranks the banks by the number of requests left in the head descriptor, takes the
two banks with the most (the lower bank index first on a tie), and grants in
each its first remaining request. A bank is left out while a setup write waits
for its holding-queue credit (see Setup writes). Each grant also needs a credit
on the shader port that it is given: the bank ranked first gets the lower
numbered port with a credit, the second bank the other port. With one port
credit only one request is granted. A descriptor with no requests leaves the
head in one cycle without a grant.

This schedule takes max(ceil(n / 2), m) cycles for a descriptor with n requests
of which at most m are in one bank, with credits and no write waiting. Two
primitives in different banks take one cycle, and eight primitives take four,
whatever their order.

A grant fixes the cycle and the port of its return, because the latency from
grant to port is the same for every bank and a port gets at most one grant a
cycle. The hub keeps, for each port, a delay line of the bank index and uses it
to steer the crossbar.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - register that loads
   * - 0
     - hub
     - read station (the read transfer)
   * - 1
     - hub
     - table lookup stage, warp table SRAM address
   * - 2
     - hub
     - merged descriptor
   * - 3
     - hub
     - descriptor queue head
   * - 4
     - hub
     - request station (the grant)
   * - 5
     - bank
     - bank request station
   * - 6
     - bank
     - SRAM address, forwarded planes
   * - 7
     - bank
     - return station
   * - 8
     - hub
     - hub return station
   * - 9
     - hub
     - shader port register

An uncontended read accepted at edge 0, whose descriptor reaches an empty queue
and is granted at once, is sampled on its port (`sp_valid` high) at edge 10. The
grant-to-port latency is 5 edges (edge 4 to edge 9) for every bank, against the
limit of 9. Reads behind a busy head descriptor wait in the queue; reads of the
same warp take the same path with the kept descriptor.

Shader ports and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Each port has a credit counter of 0 to 15 that starts at zero after a core
reset. A grant to the port takes one credit. `sp_credit` is sampled into a flop
at each edge and added to the counter at the next edge. A credit is counted only
if it is sampled at an edge at which the ready outputs are high after reset
(the first legal credit cycle), and credits sampled before it are ignored.
The shader side of each port is reset with the core. A credit that would take
the counter past 15 is dropped and flags `SP0_CREDIT` or `SP1_CREDIT`.

The round trip from a grant to the grant that reuses its credit is 8 edges when
the shader returns the credit in the cycle in which it sees `sp_valid`. A port
therefore needs 8 credits to take one plane set a cycle; with fewer it works at
a lower rate.

Setup writes
------------

A setup write leaves the setup station when its slot rule lets it (it is an
update, or a new primitive with a slot to open) and its bank has a
holding-queue credit. At that edge the hub write station loads and the slot
opens if the write is a new primitive. The bank's write station loads one edge
later, and the write enters the holding queue at the next edge. A queued write
drains into the SRAMs in a cycle with no read, which returns its credit on
`rt_credit`.

Ordering against reads
~~~~~~~~~~~~~~~~~~~~~~

The arbiter grants nothing to a bank while the head of the setup station waits
for that bank's credit (an update, or a new primitive with a slot to open), or
while the second entry is an update of an open slot of that bank and the head
does not wait for a free slot. A write that is a protocol error holds nothing.
The mask is registered, which is safe because a read reaches its grant at least
four edges after its transfer. The write bus and the request bus take the same number of
edges to every bank, and a read in the bank takes the data of the newest queued
write to its address, or of the write arriving in the same cycle. Together:

- A read sees every write to its slot and attribute accepted at an earlier edge.
- A write accepted at the same edge as a read or later may or may not be seen
  by it (the order is free).
- Exception: while the station's head is a new primitive waiting for a slot
  (all 128 slots open), a following update of another slot does not hold the
  arbiter, because holding it could deadlock. Reads accepted after that update
  may then miss it until it leaves the station.

Reads are not held while a write waits for a free slot, because no launch can
name that slot before it opens.

Setup write rate
~~~~~~~~~~~~~~~~

All eight attributes of a primitive go to one bank, so the setup rate is set by
that bank's credit loop. The loop from a write leaving the setup station to the
write that reuses its credit is 7 edges when the bank drains at once, so a bank
takes WQ_DEPTH writes every 7 cycles (table below). A read of the same bank in a
cycle delays a drain by one cycle. While a write waits for its credit the
arbiter holds reads of that bank, so the queue drains and setup writes cannot
starve.

.. list-table::
   :header-rows: 1

   * - WQ_DEPTH
     - writes a cycle, one bank
     - cycles for a primitive of eight attributes
   * - 2
     - 2/7
     - 28
   * - 3
     - 3/7
     - about 19
   * - 4
     - 4/7
     - 14
   * - 5
     - 5/7
     - about 11

Bank partition
--------------

The bank registers every input at its edge: the write station from `wq_`, the
request station from `rq_`, and its own copy of `rst_n`. A request in the
request station reads the three SRAMs at address {slot, attribute}, and the
forwarding logic compares that address with every valid holding-queue entry and
with the write station, and registers which entry holds the newest match. In the
next cycle that entry's planes are selected, and the return station loads them
on a match, else the SRAM data, with the request's mask, warp and attribute.
The matched entry cannot change in between, because a read cycle never drains
and a write always lands in a free entry. Registering the entry select instead
of 384 planes saves about 380 flops and shortens the forwarding path.
The return station drives `rt_` directly.

The holding queue has `WQ_DEPTH` entries (2 to 5, a default of `asu_bank` that
is never overridden at the instance). A counter of credits owed starts at
`WQ_DEPTH` in reset, adds one at each drain, and sends one `rt_credit` pulse in
each cycle while it is not zero. The hub starts with no write credit and keeps
no copy of the depth.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - what it resets
   * - `rst_n`
     - `clk`
     - 4 `clk` cycles low
     - every `clk` register of the hub and the banks and the shader side of
       both ports (the snapshot holds, and a snapshot request in flight
       completes)
   * - `presetn`
     - `pclk`
     - 4 `pclk` cycles low
     - `apb_ready` and the clear toggle; the response registers reload in each
       of its cycles, while the snapshot copy is kept and its handshake runs
       on, so reads after the reset return current values

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer in its own clock, and the logic uses synchronous reset.
The synchronizer's output for the core reset loads two registers: the hub reset
register, which resets the hub, and a register at the hub's east side, which
drives `rst_n` of the four banks. Each bank registers it once more.

After `rst_n` rises and is first sampled high at edge 0, the hub leaves reset at
edge 2 and the banks at edge 3. Each bank sends its first credit at edge 4, the
hub return stations hold it at edge 5, and the hub raises its ready outputs
after edge 6. Every `ready` stays low, and credit inputs are ignored, until then,
because no port may accept a transfer while the logic behind it is in reset. The
first transfer can take place at edge 7.

While `rst_n` is low the ready outputs fall within three edges, as the
synchronizer delays the reset. A transfer accepted in those edges is lost with
the rest of the state, which is correct because the units on the other side of
each port are reset with the core.

A core reset alone empties the ring, the warp table's valid bits, every queue
and credit, and the error flags, and leaves the APB side running. APB reads then
return the last values that crossed before the reset (see the interface
document). An APB reset alone leaves the core running; the crossing registers
resynchronize within a few `pclk` cycles. The SRAM contents are not reset, and a
read of an attribute that the slot's primitive has not written returns
undefined planes. A write still in a bank's holding queue when the core reset
acts may or may not reach the SRAMs.

Clock gating and scan
---------------------

Register banks with an enable (holding-queue entries, station payloads, the hub
return stations, the descriptor queue, the APB registers) are gated by ICGx1
with `SE` on `scan_en`. The domain's reset is ORed into every gate's enable.
Valid bits, credits, pointers and every other bit with a reset value sit in
flops that are not gated, because a synchronous reset needs a clock edge.

Each input station keeps the fields that the hub decodes before it takes an
entry (the slot of a setup write, and the whole of a launch, a read or a
retire) in a head and a second register in arrival order, so that they come
straight from flops. The head register loads when the entry is taken, which is
decided late in the cycle, so it has a load enable and is not gated. The setup
planes and attribute stay in two gated entries selected by a head pointer.

Every flop is a scan flop, and scan flops have no asynchronous reset. In mode
`shift` both clocks run at 200 MHz with `scan_en` high, and in mode `func`
`scan_en` is low. Each partition has four chains (`scan_in[3:0]` to
`scan_out[3:0]`). The top has eight: chain k of 0 to 3 runs through chain k of
all four banks in turn, chains 4 to 6 hold the hub's `clk` flops, and chain 7
holds the `pclk` flops. Chains never mix `clk`
and `pclk`, and never end on a synchronizer's first stage.

The flow stitches each chain by location after placement. The flops are
ordered in stripes 5.4 um wide (rows in the bank, columns in the hub), in
alternate directions, and the list is cut into chains of equal length. Up to
run top-12 the stripe was compared in microns against positions in database
units, so each stripe was 5.4 nm wide. In the hub a chain then ran up and down
the whole height between neighbouring columns: 1,903 of the 6,866 hops were
over 40 um long (up to 124 um) at placement, and in the bank every row was
stitched west to east. In run top-13 the longest hub hop is 66 um (103 um in
the shorter outline, at a chain's cut), and 7 hops (3) are over 40 um.

Clock trees
-----------

Each level builds its own tree of LVT buffers for its registers. The clock
gates of a level are sinks of the root tree, and each gated net gets a tree of
its own below its gate. The SRAMs and the banks are kept off that tree,
because the tree builder would put them on one macro tree with the clock
gates, spread over the whole die.

Every SRAM takes its clock through a buffer of its own, ahead of the
registers, because each SRAM input needs 50 ps of hold and an early clock
gives it without hold buffers. Their read paths gain the same time, and the
paths into the SRAMs lose it. In the bank the buffer hangs on the root, about
150 ps ahead of the registers at SS. In the hub it hangs on the net of the
nearest register's clock path whose arrival is closest to 150 ps ahead of the
hub's mean.

The tree builder balances the branches behind clock gates against the free
ones only coarsely: in run top-8 the hub's registers arrived from 440 to
560 ps at SS. The flow therefore balances the leaves of the top's tree after
building it. Each leaf net whose registers arrive, on average, earlier than the
90th percentile of all the registers' arrivals at SS gets BUFx4 pad buffers of
about 22 ps each in front of its driver. Where a leaf net also feeds further
clock cells, its registers first move behind a buffer of their own. From
run bank-15 the bank balances its leaves the same way. Its tree alone left
58.6 ps of register skew at SS in bank-13, and a trial of the balance gave
31.9 ps (22.9 ps at FF).

The tree builder clusters the registers behind a clock gate poorly where they
lie far apart: in run top-15b the arbiter's station registers behind two
gates sat in groups 130 um apart, each leaf was driven from a buffer near
the gate up to 80 um away, and those leaves reached 150 ps of slew on the
routed wires. Before the balance, each leaf of `clk` whose registers spread
over more than a 30 um square is therefore cut into groups within such a
square, and each group of two or more registers gets a BUFx8 of its own at
its centre. A leaf with one group whose buffer stands more than 30 um from
the group's centre gets its buffer moved there.

Pads for the leaves behind a clock gate go in front of the gate where they
can. The flow first gives each gate as many pads in front of its `CLK` pin as
the least padded of its leaves needs, and pads the leaves below only for the
rest. Padded below the gate, as in run top-12, a gate took its clock up to
165 ps before its registers (the `g_station[3]` gate of the arbiter), and its
enable path lost that time, so the worst setup path of the top ended on that
enable. The pads stand evenly along the line from the gate's driver to the
gate, moved off any bank to its nearer side, so that they also repeat that
wire, and a gate more than 30 um from its driver gets one pad even when it
needs no delay. In run top-15b the tree builder's leaf buffer for the return
station `g_station[3]` gate stood 128 um from the gate, its two pads stood at
the gate, and that wire cost 89 ps at SS on the routed wires, which made the
station's 401 registers the latest of the hub.

Placement leaves a few of the hub's registers and clock gates outside the
hub, in the channels and the monitor gap, and it can leave a clock gate
beside its enable logic with its registers beyond a bank. In run top-26 nine
registers of arbiter station 1 stood in the channel after `u_bank0` while
their gate stood in the hub, and in run top-29a the gates of stations 2 and
3 stood in that channel with their registers in the monitor gap and the
channel after `u_bank2`. A branch from a gate's output across a bank comes
late (station 1's nine registers came 47.5 ps after the hub's mean in run
top-28, stations 2 and 3 114 and 149 ps on the estimated wires of run
top-29a). Before the tree is built, the flow therefore gives each clock gate
a copy beside every group of two or more of its registers in another region,
with the same enable and test enable, and moves a gate whose own region holds
none of its registers to its largest group. It then takes every register and
clock gate east of the first bank off the tree, and every register that still
stands on the other side of a bank from its clock gate. No net of the hub's
tree then leaves the hub. Each of them gets a branch of its own, a chain of
BUFx12f with one buffer beside its source, one in each channel that it passes
and one at the centre of its pins:

* A register cut off from its clock gate is fed from the gate's output,
  before the leaves are balanced, so that the balance treats it as one more
  leaf of that gate.
* The clock gates and free registers of a region are fed, after the
  balance, from a net of the hub's free tree within 80 um of the hub's edge
  at the region's height. The flow takes the latest such net that leaves
  none of the region's groups more than 10 ps after the hub's mean, pads
  the chain with BUFx4 until its latest group meets the mean, and then pads
  each early clock gate of the region on its own input. Each of these
  clock gates drives its registers through one BUFx12f at their centre.
  The region's free registers, which hang straight on the chain, are
  padded with BUFx4 at their centre until they meet the mean within 10 ps.

Because the branches hang on the hub's tree, they follow the hub's root
pads, and a later or earlier mean of the hub comes off those pads.

In run top-32 the tree stage made two gate copies, for station 1's nine
channel registers after `u_bank0` and station 3's registers in the channel
after `u_bank2`, and gave the one free register of the monitor gap,
`rq_valid[2]` of the arbiter, three pads.

At the top a trunk of BUFx12f runs from the root along the banks' clock pin
height, with one stage in front of each bank, and each stage drives its bank
through a buffer of its own. Each trunk net is routed on one straight M6
guide in its driver's gcell row, with a column down to each pin, and the ECO
gives the same guide to every trunk net that it routes again. The global
router can otherwise send a trunk net down and back over M6 and M7 steps
across a bank, which delays every bank behind it (`clock_trunk_0_net`
routed 155.2 um in run top-20 and 62.2 um on the guide in run top-22). Each
bank's registers lag its clock pin by the bank's insertion delay (223.6 ps
at SS in its timing view). The flow delays the hub's tree until no bank
comes late, then pads each bank's feed with BUFx4 stages until its
registers meet the hub's mean arrival within 10 ps, so that hub and bank
registers on the long buses are balanced. A bank's lateness here is the
midpoint of its offsets from the hub's mean at SS and at FF, each taken from
its clock pin's late arrival and the insertion delay of its timing view at
that corner. A bank's feed is mostly trunk wire, which does not speed up at
FF as the hub's cells do, so a bank that is balanced at SS alone comes late
at FF (`u_bank3` read +7.3 ps at SS and +23.2 ps at FF in run top-26).

That balance rests on estimated clock wires. On the routed wires of run
top-10, the banks' registers landed 52 to 72 ps ahead of the hub's in flat
timing, and in run top-15b 20 to 53 ps after them, so the post-route ECO sets
the balance again on the routed parasitics. For a bank that comes more than
10 ps late it first takes out the tree stage's pads on that bank's feed, one
at a time. While a bank is still late it delays the hub's tree by BUFx4 pads
in front of the tree stage's first root pad (at most four a round, and a bank
that is late with no root pad to delay behind stops the run). Then it pads
each early bank's feed, ahead of its last stage, until the bank's registers
(its clock pin's arrival plus its insertion delay) meet the hub's mean
arrival within the same 10 ps, at the midpoint of SS and FF as in the tree
stage. The bank's insertion delay here is the latest register's, from its
timing view, and the arrivals carry the SDC's derates. On top-26 this reads
a bank about 5 ps earlier at SS and 3 ps later at FF than the clock tree
check, which counts nominal arrivals and the bank's mean register. The
10 ps window is wider than the room that the check leaves a bank whose two
offsets lie far apart: in run top-28 the ECO left `u_bank3`, which has no
feed pad, at a midpoint of +7.1 ps (-9.7 ps at SS and +24.0 ps at FF), and
the check read it at -4.3 and +21.0 ps, 1.0 ps over its limit at FF. The ECO also splits any leaf
clock net whose register pins see more than 60 ps of slew at SS: a BUFx8 at
the centre of the farther half of the pins takes those pins over. The tree
stage sizes its nets on estimated wires, and repair of slew leaves clock nets
out. After its slew repair the ECO upsizes, two sizes up, the driver of every
net still over the slew limit: in run top-15b the repair left 118 pins over
320 ps at SS, 117 of them behind INVx3, BUFx2 and BUFx3 drivers of the write
bus and of placement buffers. The ECO then routes only the nets that it changed, and routes every
signal net again only if violations are left. It runs in two rounds. The
second repairs the first one's routed and extracted result, because the cells
and clock buffers that the first round adds are timed on estimates until
they are routed: in run top-13 a single round left hold at -127.2 ps after
extraction, behind a clock split whose net routed to 88 ps at FF. A round
that changes nothing passes the database on. The incremental global route
follows every net from before the first change, and a round ends by routing
any net that is still without wires, because in run top-15 one clock split
net was left open with no routing violation. In top-23's flat timing the
banks' registers arrive on average at 453.6 to 466.8 ps at SS against the
hub's 461.5 ps, and at 277.1 to 296.5 ps at FF against 277.1 ps.

Sign-off holds the port registers of `clk` (those on paths from a data input
other than `scan_en`, or to an output) within 5% of the period (44.4 ps) of
their mean at every corner. In its first round, before the banks' balance,
the ECO therefore pulls in the latest of them while it stands more than
36 ps after their mean at SS. It first takes a chain buffer off that
register's clock path, where the buffer drives a single clock cell within
10 um, so that its input net hardly grows. Each candidate is judged by the
spread of all port registers about their new mean. A buffer comes off only
if the registers and clock gate enables behind it keep setup of 10 ps more
than the buffer's stage delay, and the paths that those registers launch to
cells that keep their clock keep hold of at least that stage's delay at FF.
Scan inputs are left to the hold repair that follows. Where no chain buffer
qualifies, a buffer on the path is tried at larger sizes (up to BUFx16f)
and timed with the resized cell. The size that narrows the spread most is
kept if setup behind the buffer stays at 10 ps or more and hold stays
positive. In run top-22 the step took `delaybuf_1_clk` off arbiter
station 3's path and made `clkbuf_leaf_37_clk` a BUFx12f, and sign-off read
19.9 ps of port register skew at SS.

The hold repairs of the tree stage and the ECO take more margin at the
partitions' edges than the SDC's 8 ps of hold uncertainty: 18 ps more at
each partition's `clk` pin, whose view hold checks the partition inputs use,
and 12 ps more at the registers that capture a partition output. A timing
view has one table for each arc, which reads a bank output later than its
shortest path: at FF the view put `u_bank0`'s `rt_mask[5]` 168.1 ps after
the bank's clock pin, where flat timing of top-22 read 158.3 ps, and the
return station register behind it missed hold by 3.1 ps flat while the top
read +6.5 ps. Sign-off reads the SDC as it stands. The margin at the
capturing registers also holds their scan hops.

Both repairs hold the partitions' edges to their budgets with path
exceptions, which last for the stage. The top sees a partition's mean
register clock as its clock pin's late arrival plus the view's insertion,
brought to the midpoint of the SDC's derates.

* Every partition input of the write, request and reset buses gets a max
  delay to its pin, and every return bus output a max delay through its
  pin, that leaves the 533.3 ps late budget outside at SS, less 5 ps. An
  input keeps 13 ps more, because the view's latest-register insertion
  puts the mean late. Setup repair then works on a pin short of its budget,
  and hold repair puts no cell on a path that the budget cannot take. A bus
  net in the hub feeds every bank, and without the input limits hold repair
  buffered it for the nearest bank: in run top-29 an HB4xp67 (111.3 ps at
  SS) on the hub's write station output put `u_bank3`'s `wq_planes[45]`
  37.9 ps over its budget.
* Every partition input whose earliest arrival at FF stands less than
  19 ps after the mean register clock gets a min delay to its pin that
  raises its hold requirement by the shortfall. The view's latest-register
  insertion puts the mean 9.1 to 11.0 ps late at FF, so the 19 ps keep the
  25 ps early budget with 3 ps to spare. In run top-29, without this step,
  `u_bank0`'s `wq_planes[281]` held 24.2 ps of hold on its view at FF and
  came 21.9 ps after the mean in flat timing.
* In its second round the ECO also holds each partition output to its 0 ps
  early budget at SS. The outside delay is estimated from the hold slack and
  arrival of the pin's worst path at SS, with the path's hold uncertainty
  added back. An output that stands less than 17 ps above the budget gets a
  min delay through its pin, so that its FF hold check fails by the
  shortfall over 1.6, the lowest ratio of a hold cell's delay at SS to that
  at FF. The margin covers the mean estimate, which the view puts 11.8 ps
  late on `u_bank0`. The step waits for the second round because the first
  round reroutes clock nets, and with 401 more return paths to reroute in
  the first round two clock nets of return port 1 came out 100 to 180 um
  longer.

The tree stage applies the margins and budgets before its own repair, so
that most hold cells at the partitions' edges are placed before routing.
In run top-31, which left that to the ECO, the ECO's first round took 1,150
hold cells and its incremental route stopped with DRT-1231 and routed every
signal net again. In run top-32 the tree stage held 196 inputs to their
early budget, and the ECO's rounds took 510 and 197 hold cells with no
full reroute.

The top's ECO ends with a clock tail round on the second round's routed and
extracted result. The tree stage pads branches, clock gates and free
registers on estimated wires, and where a branch then routes later than
estimated its pads leave its registers the latest of the level. In run
top-32 the 34 registers behind the monitor gap's branch pad
(`outside_branch_2_pad_0`) came 529.7 to 540.1 ps at SS with the derates,
against 516.0 ps for the next, and set the hub's register skew at 60.3 ps at
SS and 58.0 ps at FF. The round walks the clock path of the latest hub
register at SS and looks at the tree stage pads on it, which are the branch,
clock gate, register and leaf pads that drive one clock cell. The root's
pads and the banks' feeds set the balance against the banks and stay. A pad
comes off where the registers behind it keep setup of 10 ps more than its
stage delay at SS, and where the hub's register skew, with those registers
moved earlier by the stage, falls at SS and at FF. The enables of the clock
gates behind it are not read. The pad's load then joins its input net, and
the round repeats for the new latest register.

Hold repair follows with the partition margins and budgets above, and with
the core clock's input ports other than `scan_en` held 12 ps earlier. Flat
timing counts a port from the register nearest the mean of every register,
the banks' included, and the banks' registers stand before the hub's at SS.
In run top-32 that put the ports 10.5 ps earlier than the top's own timing,
and `scan_in[5]` missed flat hold by 6.6 ps where the top read +3.9 ps. The
round then routes the nets that it changed, and stops if one is left without
wires. In run top-34 it took that pad off and added 274 hold cells, and the
own clock check read 39.3 ps of hub register skew at SS and 41.4 ps at FF,
with the latest hub register at 493.7 ps.

APB registers
-------------

The APB registers run on `pclk` and are listed in the interface document. Core
state reaches them through a snapshot handshake: the `clk` side captures the
status, error flags and counters into a snapshot register and toggles a request,
and the `pclk` side copies the snapshot after the request has passed its
synchronizer and toggles an acknowledge back. The `clk` side takes the next
snapshot only when the synchronized acknowledge equals the request, so the
snapshot is stable while either toggle is in flight. The 32-bit counters count
in 16-bit halves with a registered carry, and no snapshot is taken in a carry
cycle. Writing the clear register toggles a one-bit request to the `clk` side,
which clears the error flags when the toggle arrives.

The snapshot register has no reset and holds its value through a core reset,
in which no snapshot is taken. The request is held out of the core reset while
its toggle is in flight, because a copy in flight at the end of a core reset
could otherwise sample a changing snapshot. Once the acknowledge has returned,
the reset clears the request, which sends at most one more copy of the
unchanged snapshot. The first snapshot after the reset therefore waits until
every copy sent before it has been acknowledged. A copy that samples a
changing snapshot cannot be seen in simulation, because the copy always
samples cleanly there. After a core reset at any offset across the snapshot
crossing, every read must return either a value that crossed before the reset
or one taken after it, within the lag that the interface document gives.

The request and acknowledge toggles and their synchronizers are not reset by
`presetn`, so the snapshot handshake runs on through an APB reset. The clear
toggle is reset by `presetn`, and the `clk` side ignores it while it sees the
APB reset, so an APB reset alone never clears the error flags.

Sizes
-----

The first synthesis gave the sizes below (mapped cells before the scan swap,
without SRAMs; the run is recorded in the runs folder as the bank sizing). Each
holding-queue entry costs about 900 cells and 396 flops. `WQ_DEPTH` is 5, the
deepest accepted value, because even then a bank comes to about 7,100 cells
against the 20,000 that the architecture plan estimated. The planned bank size
is corrected to 7,100 cells, and the design is not padded to reach the old
figure.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area (um2)
     - with SRAMs (um2)
   * - `asu_bank`, `WQ_DEPTH` 5
     - 7,102
     - 2,822
     - 1,196
     - 5,410
   * - `asu_hub` (top level without the banks)
     - 22,602
     - 6,707
     - 3,434
     - 3,584

Floorplan
---------

Both levels are 648 rows of 0.27 um, 174.96 um tall. About 1,710 bus wires
cross `u_bank0` on M6 (1,209 return bits of banks 1 to 3, 396 write bits, 69
request bits of banks 1 to 3, and the reset and scan wires). With 10% of the tracks
under supply via stacks, a global-route adjustment of 0.05 and demand held to
80%, they need 1710 / (0.9 x 0.95 x 0.8) = 2,500 tracks of 0.064 um, or 160 um.
Planes A and B stacked take 168 um, which sets the height. The 2,733 M6 tracks
are then 73% used after the same losses.

The partition is 54.0 um wide, the least that its SRAM columns allow. Planes A
and B stand at the east edge, one above the other, with their pin edges facing
west. Plane C stands in the middle column on the south half, with its back to a
10 um channel in front of A and B that holds their hold buffers and the SRAM
input logic. The west strip holds the stations, and the band above C holds the
holding queue. Every partition pin is on the west edge, on M4, at y of 24 um or
more, in the order of the buses. The partition routes on M1 to M5.

Over a bank the top routes on M6 and M7 only, and it blocks M5 over each bank
instance itself. It is laid out on a copy of the bank's abstract without the
M5 obstruction, because the global router halves M6 over every gcell in
which a macro obstructs M5, which would leave about 1,366 M6 tracks over
`u_bank0` for the 1,710 bus wires. The final stage then gives the bank
master the M5 obstruction of the delivered abstract, after checking that the
top's own blockage covers it on every bank. The top's final database
therefore carries the delivered bank abstract, and sign-off's macros and
routing checks read the top against it.

The outline goal is 55,510 um2, the 29,421 um2 of cells and SRAMs of the
frozen design at 53%, so the top may be at most 317.27 um long. Four banks
take 216 um. Each plain channel needs room for one station of three columns
of BUFx4 repeaters (0.378 um wide) between the two 2.16 um halos, and the
bank grid of 0.432 um makes it 7.344 um. The monitor gap needs the monitor's
20 um and a 2.16 um halo on either side, 24.32 um, which is 57 grid steps
(24.624 um). With the hub's 2.16 um halo, 59.4 um remain for the hub, and the
outline is 317.088 x 174.96 um (55,478 um2). The hub then holds the top's
27,400 placed cells of run top-12 and its SRAMs at about 46% of its area, and
its 806 north pins take 73% of the pin slots at two-track spacing on M5 and
M7. Run top-13 tries this outline beside the present one, with the warp
table SRAMs moved out of the crossbar's path (below), and keeps it only if
its global route after the clock tree overflows less than top-12's.

The top-12 outline is 341.712 um long. From the west it holds the hub (75.6 um and a
2.16 um halo), `u_bank0` and `u_bank1` with a 9.94 um channel between them, a
28.08 um gap, `u_bank2` and `u_bank3` with a 9.94 um channel, all banks in R0.
The hub is wider than its 45 um minimum, because at that width its vertical
layers overflowed where the four return buses turn north to the crossbar. At
64.8 um the global route of run top-8 after the clock tree still overflowed by
about 15,500 on the hub's vertical layers, out of 19,714 in all; at 75.6 um
the placement estimate of run top-9 overflowed by 3,386 in all.
The process monitor keep-out, 20 x 20 um, is centred in the gap on the south
edge. It has a placement blockage and routing blockages on M1 to M6, so signals
cross it on M7 only. The setup, launch, read and retire ports are on the west
edge from y 115 um north, the setup ports highest, level with the write band, the shader ports on the north edge over the hub (M5 and M7, two-track
spacing), and APB, clocks, resets and scan on the south edge west of the
monitor. The top routes signals on M1 to M7.

Every bank has its pins at the same heights, so the return buses of banks 1
to 3 would all want the same M6 tracks over `u_bank0`. The return bus of
`u_bank1` keeps its pin band. Those of `u_bank2` and `u_bank3` move south to
bands of their own through BUFx4 repeaters that the flow places before global
placement: `u_bank2`'s in the channel between `u_bank0` and `u_bank1` at y 2.2
to 44 um, and `u_bank3`'s in the monitor gap and in that channel at y 47 to
88 um. Each station is three columns of repeaters in the order of the bank's
pins, so that the wires keep their order in the band. The bus plan gives the
tracks, repeater sites and flat slack of every segment.

The write bus reaches all four banks from the hub's write station. From run
top-17 on, each of its nets gets a BUFx4 in the channel between `u_bank0`
and `u_bank1`, which takes over the pins of `u_bank1` to `u_bank3`, and a
second one in the monitor gap, which takes over those of `u_bank2` and
`u_bank3`. Both stations fill three columns of the rows from y 135.0 um up,
level with the banks' write pins (y 135.9 to 173.5 um), so no segment runs
much beyond 80 um. A net that serves one bank only (`wq_valid` of `u_bank1`
to `u_bank3`) leaves the stations after its bank. In top-16b, without
stations, bit `wq_planes[278]` ran 250 um from an INVx6 in the hub, its edge
at `u_bank3` took 1,442 ps at SS, and flat timing lost 117.7 ps of setup
on it.

Utilization
~~~~~~~~~~~

The flat utilization counts the routed banks' cells and SRAMs with the hub's.
At the 341.712 um outline of run top-15b it reads 49.14%, and the check
reports that 316.8 um would reach 53%, which the 317.088 um outline derived
above meets. Until a run of that outline is signed off, the target stands as
an open item with its figure. The partition itself reads about 63% once
routed.

Power grid
----------

The partition's grid has M1 and M2 rails and M5 straps 0.12 um wide at a pitch
of 5.4 um, which are its supply pins (VDD and VSS). The SRAM rings on M4 reach
the M5 straps that cross them.

The top adds M8 straps 2.0 um wide in VDD and VSS pairs 1 um apart, VDD below,
eleven pairs from the south edge to the north edge at a pitch of 16.996 um,
so that a pair lies on each edge and one on the banks' middle row. A further
strap of each rail stands in the gaps on either side of the middle pair and in
the gap below them (y 55 to 72 um), which holds the warp table's clock gates
in the hub's west column. Without it, VSS rose 9 mV between the straps there
in top-18's own check, to 2.31%. M9 straps 3.2 um
wide alternate between the rails every 6.44 um. Via stacks run from M8 down
to the M5 straps of the hub and of the partitions, only where an M8 strap
crosses an M5 strap. Each stack keeps five cuts in a row, so that its M6
landing is 0.51 um tall, within the 640 nm vertical width that the deck
allows on M6. The stacks take about 11% of the M6 tracks over a partition
(299 of 2,734 on the grid of top-20).

The solver ties all pin shapes of a bank to one terminal and draws its current
at the ends and the middle of each M5 strap, so the pairs stand at those
rows. On top-12's grid (pairs 5 um apart every 20 um from y 1.14 um, each rail
on M9 every 40 um) the stacks nearest those rows were up to 14 um away, and
the own check read 2.80% on VDD and 4.03% on VSS. The warp table SRAMs stand
at y 16.512 and 33.552 um (the second asked at 33.508 um and snapped to the
rows), each spanning both straps of a pair.

Each rail has 40 bumps on the 317.088 um outline (45 on the 341.712 um one of
run top-15b), on every third of its M9 straps where they cross its
strap of every other pair from the second, about 39 um apart across and 34 um
along the die. Each VSS bump stands 19.32 um east of and 3.0 um above a VDD
bump, so the nearest VDD and VSS bumps are 19.55 um apart. (On the
341.712 um outline, with 26 straps of each rail, the VSS bumps were also the
VDD bumps turned half a turn about the die's centre; with 24 they are not.) Sign-off
is given them as power sources (scripts/bump_sources.tcl writes the table).

The static drop limit of 2.5% is split as 0.3% inside a partition,
which is fed along its whole M5 straps, and 2.2% at the top. The SRAMs draw
6 mW (256x128) and 1 mW (64x28) each. Sign-off adds a fixed power to each
SRAM's Liberty power at the workload (about 3.18 mW for either size): 2.83 mW
for the 256x128, which makes its 6 mW, and nothing for the 64x28, which then
counts at about 3.2 mW. The own static drop check of the top takes each 64x28
at exactly 1 mW.

Each 64x28 SRAM has eight M4 supply stripes a rail. The top's setting
`sram_grid local`, the default, gives each SRAM M5 straps of its own, 0.12
um wide at a 1.2 um pitch, each stacked to the M8 pair above, and cuts the
core's straps within the SRAM's 1 um halo. Sign-off then reads 2.18% and
1.89% for the whole top (runs top-27 and top-28), where `u_bank3`'s own feed
binds. With `sram_grid ring` the SRAM's stripes are joined only to the
core's M5 straps that cross it (three pairs), as in release 1.1, and at its
Liberty power sign-off reads 2.73% on VDD and 3.02% on VSS at the SRAM.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - interface
     - outside (func)
     - reference
   * - `setup_`, `launch_`, `read_`
     - 360 ps in and out
     - mean `clk` arrival
   * - `retire_`
     - 400 ps
     - mean `clk` arrival
   * - `sp0_`, `sp1_`
     - 480 ps
     - mean `clk` arrival
   * - `apb_`
     - 4 ns
     - mean `pclk` arrival
   * - partition `wq_`, `rq_`, `rst_n` in, `rt_` out
     - 533 ps (60% of the cycle)
     - mean `clk` arrival at the partition
   * - scan ports
     - half the cycle
     - their chain's clock

The partition's inputs (`wq_`, `rq_`, `rst_n`) change no sooner than 25 ps
after the mean `clk` arrival, because a hub scan flop launches each of them
and takes 33 ps from clock to output at FF. The partition's hold checks use
that figure, and flat timing checks the real one.

The partition budgets leave 356 ps inside the partition for a port path. Flat
timing must show that they hold in all four places. The worst long-bus segment
runs from `u_bank3` to the hub, about 250 um. At SS it has 889 - 25
(uncertainty) - 20 (skew) - 150 (scan flop clock to output and setup) - 35 (5%
derate) = about 660 ps for wire and repeaters.
