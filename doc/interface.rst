Lorne-ASU interface
===================

This document gives what you see at the ports and registers of `asu_top`, and
the outcome wherever two requests meet on one address or resource. The
behaviour behind it, with the latencies and the slot and warp rules, is in the
Lorne-ASU specification.

Ports
-----

Every valid/ready interface transfers at a rising edge of `clk` at which
`valid` and `ready` are both high. `ready` depends only on the state of the
hub (the occupancy of a two-entry input station and the reset state), never on
an input in the same cycle. Once `valid` is high, the payload must hold until the
transfer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - `clk`
     - in
     - 1
     - core clock, 888.9 ps
   * - `rst_n`
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - `setup_valid`, `setup_ready`
     - in, out
     - 1, 1
     - setup write handshake
   * - `setup_slot`
     - in
     - 7
     - primitive slot
   * - `setup_attr`
     - in
     - 3
     - attribute
   * - `setup_planes`
     - in
     - 384
     - A [127:0], B [255:128], C [383:256]
   * - `launch_valid`, `launch_ready`
     - in, out
     - 1, 1
     - warp launch handshake
   * - `launch_warp`
     - in
     - 6
     - warp ID
   * - `launch_slots`
     - in
     - 56
     - slot of quad q in bits 7q+6 to 7q
   * - `launch_quads`
     - in
     - 8
     - quad valid bits; all zero makes the launch a slot pass
   * - `read_valid`, `read_ready`
     - in, out
     - 1, 1
     - warp read handshake
   * - `read_warp`, `read_attr`
     - in
     - 6, 3
     - warp and attribute
   * - `retire_valid`, `retire_ready`
     - in, out
     - 1, 1
     - retire handshake
   * - `retire_warp`
     - in
     - 6
     - warp ID
   * - `sp0_valid`, `sp1_valid`
     - out
     - 1
     - a plane set on the port, for one edge
   * - `sp0_planes`, `sp1_planes`
     - out
     - 384
     - plane set, laid out as `setup_planes`
   * - `sp0_mask`, `sp1_mask`
     - out
     - 8
     - quads of the warp that use this primitive
   * - `sp0_warp`, `sp1_warp`
     - out
     - 6
     - warp of the read
   * - `sp0_attr`, `sp1_attr`
     - out
     - 3
     - attribute of the read
   * - `sp0_credit`, `sp1_credit`
     - in
     - 1
     - one shader buffer entry freed, one per edge at most
   * - `pclk`
     - in
     - 1
     - APB clock, 10 ns, asynchronous to `clk`
   * - `presetn`
     - in
     - 1
     - APB reset, active low, asynchronous at the pin
   * - `apb_sel`, `apb_enable`, `apb_write`
     - in
     - 1
     - APB4 control
   * - `apb_addr`
     - in
     - 12
     - byte address
   * - `apb_wdata`, `apb_strb`, `apb_prot`
     - in
     - 32, 4, 3
     - write data, byte strobes, protection (ignored)
   * - `apb_rdata`, `apb_ready`, `apb_slverr`
     - out
     - 32, 1, 1
     - read data, ready, error
   * - `scan_en`
     - in
     - 1
     - scan enable, low in functional mode
   * - `scan_in`, `scan_out`
     - in, out
     - 8, 8
     - scan chains

The plane set outputs, mask, warp and attribute are valid only with
`sp_valid`. A read is complete for the shader when the masks of its plane sets,
over both ports, cover the warp's valid quads. Plane sets of one read may come
in any order and on either port. Plane sets of different reads come in read
order on each port.

Reset and start
---------------

After a core reset every `ready` output is low until the banks have returned
their first holding-queue credit, which is 6 edges after `rst_n` is first
sampled high. The shader returns its buffer depth on `sp_credit`, one credit an
edge, starting at the first edge at which it samples the ready outputs high.
Credits before that are ignored. Eight credits on a port give a plane set every
cycle; fewer are allowed and lower the rate.

Protocol errors
---------------

.. list-table::
   :header-rows: 1

   * - error
     - flag
     - what happens
   * - setup write to a slot that is neither open nor the next to open
     - `SETUP_SLOT`
     - the write is dropped
   * - read of a warp that is not in flight
     - `READ_WARP`
     - no plane set is returned
   * - retire beyond the warps of its ID, counting the warp in flight and the
       launches of that ID waiting in the launch station, each of which takes
       one retire
     - `RETIRE_WARP`
     - the retire is dropped
   * - credit beyond 15 on a shader port
     - `SP0_CREDIT`, `SP1_CREDIT`
     - the credit is dropped

The hub does not check the launch ordering rules. A launch that names slots
out of ring order, or more than 127 positions after the last named one, reads
whichever primitives the mapping in the specification gives.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - setup write and read of one slot and attribute
     - The read sees every write accepted at an earlier edge. A write accepted
       at the same edge or later may or may not be seen (the order is free).
       While the setup station's head waits for a free slot, a following update
       is not ordered against reads until it leaves the station.
   * - two setup writes to one slot and attribute
     - They take effect in order; a later read sees the second.
   * - setup update of an older primitive
     - Update only one of the 127 newest primitives, and only while the
       rasterizer has not passed it or a warp that names it is in flight.
       Otherwise its slot may have freed, and the update is dropped with
       `SETUP_SLOT`, or it may be the oldest of 128 open slots, and the update
       opens the next primitive there, so a warp that reads the old primitive
       misses it.
   * - write, drain and read in one bank
     - A read takes the SRAMs in its cycle and the drain waits. The read gets
       the newest queued write to its address, or the write arriving in the
       same cycle, else the SRAM data.
   * - launch and read of one warp
     - A read accepted at the same edge as the launch or later sees the new
       launch. It waits while the launch waits in the launch station, and takes
       the holding register's contents until the table is written. A read of a
       warp that is not in flight, accepted before its launch, may flag
       `READ_WARP` or be served with the new warp; do not send one.
   * - read and retire of one warp
     - A read accepted at the same edge as the retire or earlier is served in
       full before the retire takes effect, unless it is accepted at the same
       edge as a relaunch of its warp or later: it then belongs to the new warp,
       even when the old warp's retire is accepted at that edge. A read
       accepted after the retire is an error if the retire has taken effect,
       and is served otherwise; do not send one.
   * - retire and relaunch of one warp ID
     - The launch waits in the launch station until the retire of the old warp
       takes effect, so the new warp never loses its entry to the old retire.
       The two retires may be sent in either order against the relaunch: the
       first retire of the ID belongs to the old warp and the next to the new
       one. The descriptor kept for the old warp is dropped when the retire
       takes effect, so a read of the new warp uses the table.
   * - retires of different warps
     - Each takes effect once the reads of its own warp are served, in any
       order, so a retire that waits never holds another.
   * - launch naming a slot whose setup write waits for a free slot
     - The launch waits until that slot opens, so it reads the new primitive.
   * - setup write to the oldest slot with all 128 slots open
     - The write is the next primitive, never an update. It waits until the
       oldest slot frees.
   * - credit and grant on one port at the same edge
     - Both take effect; the counter moves by the difference. A grant needs a
       credit counted at an earlier edge.
   * - two grants and the two ports
     - At most one grant a port a cycle, so two returns never meet on a port.
   * - APB access during a core reset
     - The access completes with no wait state. Reads return the last snapshot
       that crossed before the reset. A write to `CLEAR` may be lost, and the
       error flags are reset anyway.
   * - APB access during an APB reset
     - `apb_ready` is low while the APB side is in reset, so no access
       completes.

APB registers
-------------

`apb_ready` is high whenever the APB side is out of reset, so every access
takes two `pclk` cycles. `apb_slverr` is high for an access to an address that
is not in the table and for a write to a read-only register. Such a write has no
effect, and such a read returns 0. Addresses are byte addresses of 32-bit
words; the low two bits are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - `ID`
     - read
     - 0x4C41_5301
   * - 0x004
     - `STATUS`
     - read
     - bit 0: ready outputs enabled (the banks have returned credits); bits 15
       to 8: open slots (0 to 128); bits 22 to 16: warps in flight (0 to 64)
   * - 0x008
     - `ERROR`
     - read
     - sticky flags: bit 0 `SETUP_SLOT`, bit 1 `READ_WARP`, bit 2
       `RETIRE_WARP`, bit 3 `SP0_CREDIT`, bit 4 `SP1_CREDIT`
   * - 0x00C
     - `CLEAR`
     - write
     - writing 1 to bit 0 (with `apb_strb[0]`) clears `ERROR`; reads return 0
   * - 0x010
     - `READS`
     - read
     - reads accepted since the core reset, modulo 2^32
   * - 0x014
     - `PLANE_SETS`
     - read
     - plane sets sent on both ports since the core reset, modulo 2^32

`STATUS`, `ERROR`, `READS` and `PLANE_SETS` are read from a snapshot of the
core state. A snapshot is taken every few cycles, so a value lags the core by at
most 12 `pclk` cycles, counted to the edge at which the access completes. A
`CLEAR` write reaches the core within 4 `pclk` cycles, even if an APB reset
follows it, and then shows in `ERROR` within the snapshot lag; a flag raised by
the core again after the clear stays set.
