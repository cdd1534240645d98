Lorne-ASU integration guide
===========================

Lorne-ASU comes to chip integration as two hard macros in ASAP7. The top
(`asu_top`) holds the hub with its two 64x28 SRAMs and four instances of the
bank partition (`u_bank0` to `u_bank3`, west to east). The bank (`asu_bank`)
holds three 256x128 SRAMs and is delivered as a macro of its own, because the
top's netlist refers to it. The core clock is 1.125 GHz at SS
(`clk`, 888.9 ps), and the APB registers run on `pclk`.

The bank is signed off (run bank-11). The top (run top-12) is routed with DRC
and LVS clean, but its sign-off still fails on timing, slew, clock skew, IR drop
and the bank abstract, as the status tables below give. The figures in this
guide come from those two runs, and will be renewed from the final run.

Outline and placement
---------------------

The outlines, positions and pin bands below are those of top-12 and bank-11,
read from their final databases.

.. list-table::
   :header-rows: 1

   * - macro
     - outline (um)
     - signal pins
     - routing inside
     - supply pins
   * - `asu_top`
     - 341.712 x 174.96
     - 1,402 on the west, north and south edges
     - signals M1 to M7, supply grid up to M9
     - VDD and VSS straps on M9, 3.2 um wide, full height
   * - `asu_bank`
     - 54.0 x 174.96
     - 830 on the west edge, all on M4
     - M1 to M5
     - VDD and VSS straps on M5, 0.12 um wide at a pitch of 5.4 um, 30 of each

Both levels were laid out and checked in R0 only. You can mirror a macro
(MX or MY), which keeps every layer's routing direction, but not rotate it by
90 degrees, which would turn its M4 and M5 pins and its M8 and M9 straps across
their layers' directions. Inside the top every bank stands in R0 at y = 0, with
its west edge at x = 77.760, 141.696, 223.776 and 287.712 um.

The top's abstract obstructs M1 to M9 over the whole outline, so no chip wire
may cross the macro. The top itself blocks M5 over each bank instance, and the
bank abstract leaves M5 out (see Hand-off views), so if you place `asu_bank` on
its own you must block M5 over it in the same way.

A 20 x 20 um keep-out for the process monitor lies on the south edge of the
top, from (199.736, 0) to (219.736, 20.0) um, in the gap between `u_bank1` and
`u_bank2`. It holds no cells and no wires on M1 to M6. Signals of the top cross
it on M7, and two M8 straps and one M9 strap of the grid cross it. Note that
the abstract does not open the keep-out. If the monitor is to stand there, cut
the obstruction of M1 to M6 out of the abstract over that box.

Pins
~~~~

The pin-order files (`pins/LEVEL.EDGE.pins`) give every signal pin of one edge
in order along the edge, with its layer and the centre of its shape. The top's
pins lie in these bands:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - from (um)
     - to (um)
     - pins, from the south or west end
   * - west (y)
     - M4
     - 121.212
     - 167.868
     - `retire_*`, `read_*`, `launch_*`, `setup_*`
   * - north (x)
     - M5 and M7
     - 26.064
     - 77.244
     - `sp1_*`, then `sp0_*`, interleaved where they meet
   * - south (x)
     - M5
     - 1.884
     - 74.556
     - APB, clocks, resets and scan, interleaved (see the pin-order file)

The bank's pins are all on its west edge on M4, in the bands that the bus plan
gives (Layers and tracks): the return bus lowest, then `clk`, `rst_n` and scan,
then the request bus and the write bus.

Power
-----

The top is fed only through its M9 straps. In top-12 each rail has a strap
every 40 um, VDD at x = 10 + 40k um (k from 0 to 8) and VSS at x = 30 + 40k um
(k from 0 to 7). Bumps are expected where a rail's M9 strap crosses every other M8 strap of the
same rail, so that each rail is fed on a 40 x 40 um grid, with each VSS bump
20 um east and 25 um north of the nearest VDD bump. That gives 45 VDD points at
y = 1.14 + 40k um (k from 0 to 4) and 32 VSS points at y = 26.14 + 40k um (k
from 0 to 3). They are the power sources that the sign-off configuration of the
top lists under Bumps, and every drop figure below assumes exactly these
points. If your bump map differs, the drop inside the top has to be analysed
again.

Inside the top, via stacks run from M8 down to the M5 straps of the hub and of
each bank, only where an M8 strap crosses an M5 strap. The bank takes its supply
along its whole M5 straps.

The specification's static drop limit of 2.5% on each rail is shared as 2.2%
at the top and 0.3% inside a bank. The SRAM models are typical only, so every
power and drop figure is an estimate. The SRAMs are assumed to draw the
following:

.. list-table::
   :header-rows: 1

   * - SRAM
     - count
     - required
     - current limits
     - drawn in the recorded runs
   * - `fakeram_256x128`
     - 3 in each bank
     - 6 mW
     - 6 mW (its Liberty view gives about 3.18 mW at the workload, 2.83 mW is added)
     - 9.18 mW in sign-off of bank-11 (6.0 mW was then added), 6 mW in `check_ir.tcl`
   * - `fakeram7_64x28`
     - 2 in the hub
     - 1 mW
     - about 3.2 mW (its Liberty view alone, nothing added)
     - 4.16 mW in sign-off of top-12 (1 mW was then added), 1 mW in `check_ir.tcl`

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - uncertainty (setup, hold)
   * - `clk`
     - 888.9 ps (`func`), 5 ns (`shift`)
     - core clock
     - 25 ps, 8 ps
   * - `pclk`
     - 10 ns (`func`), 5 ns (`shift`)
     - APB clock, asynchronous to `clk`
     - 25 ps, 8 ps

Every cell and net delay carries an on-chip variation derate of 5% (early 0.95,
late 1.05), and the SRAMs 10%. The SDC drives `clk` and `pclk` with a BUFx4
like every other input. Each level builds its own clock tree, so the insertion
delay that you must balance against lies inside the macro. The timing views give it as the clock tree path
of each clock pin:

.. list-table::
   :header-rows: 1

   * - clock pin
     - corner
     - clock tree path, min to max (ps)
     - mean register arrival (ps)
     - run
   * - `asu_top` `clk`
     - SS
     - 280.4 to 594.3
     - 514.5
     - top-12
   * - `asu_top` `clk`
     - FF
     - 192.6 to 392.4
     - 324.9
     - top-12
   * - `asu_top` `pclk`
     - SS
     - 103.3 to 130.8
     - 132.2
     - top-12
   * - `asu_top` `pclk`
     - FF
     - 59.7 to 74.3
     - 75.3
     - top-12
   * - `asu_bank` `clk`
     - SS
     - 58.9 to 232.3
     - 250.6
     - bank-11
   * - `asu_bank` `clk`
     - FF
     - 39.8 to 147.6
     - 139.8
     - bank-11

The clock tree paths come from the hand-off timing views, and the mean arrivals
from sign-off of each run. The mean arrivals include the BUFx4 on the clock
port, which the views leave out, so a mean can lie beyond the view's maximum. Inside the top, each bank's feed is padded until the
bank's registers meet the hub's mean arrival within 10 ps (see the
specification, Clock trees).

Both resets are active low, asynchronous at the pins, and pass a two-flop
synchronizer in their own clock. The SDC bounds each reset input to one core
cycle and checks no hold on it.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - after release
   * - `rst_n`
     - `clk`
     - 4 `clk` cycles
     - the ready outputs rise 6 edges after `rst_n` is first sampled high, and the first transfer can take place at edge 7
   * - `presetn`
     - `pclk`
     - 4 `pclk` cycles
     - `apb_ready` is high once the APB side is out of reset

While `rst_n` is low the ready outputs fall within three edges. A transfer
accepted in those edges is lost, which is correct only if the unit on the other
side of each port is reset with the core, so drive the shader side of both ports
from the same reset.

Scan
----

Every flop is a scan flop without asynchronous reset. In mode `shift` both
clocks run at 200 MHz with `scan_en` high, and in mode `func` `scan_en` must be
held low. The top has eight chains:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
     - polarity
     - path
   * - 0, 2
     - `clk`
     - 2,824
     - non-inverting
     - chain k of `u_bank0`, `u_bank1`, `u_bank2` and `u_bank3` in turn
   * - 1, 3
     - `clk`
     - 2,820
     - non-inverting
     - as chains 0 and 2
   * - 4, 5
     - `clk`
     - 2,247
     - inverting
     - hub `clk` flops
   * - 6
     - `clk`
     - 2,246
     - non-inverting
     - hub `clk` flops
   * - 7
     - `pclk`
     - 126
     - non-inverting
     - hub `pclk` flops

The lengths and polarities are those that the scan shift check flushed on the
netlists of top-12 and bank-11. On its own, the bank has four chains of 706, 705, 706 and
705 flops, of which chains 1 and 3 invert. Chains never mix `clk` and `pclk`, so
chain 7 shifts on `pclk` and the others on `clk`.

Port budgets
------------

Every budget counts from the mean clock arrival at the macro's own registers.
The SDC expresses this with a reference pin, the register whose arrival is
nearest the mean at every corner, so the delay outside the macro is measured
against that register's clock. The top was closed against the budgets below,
every minimum delay being 0. With the timing views you can time the chip side
of each path directly.

.. list-table::
   :header-rows: 1

   * - ports
     - `func`
     - `shift`
   * - `setup_*`, `launch_*`, `read_*` in and out
     - 360 ps
     - 360 ps
   * - `retire_*`
     - 400 ps
     - 400 ps
   * - `sp0_*`, `sp1_*`
     - 480 ps
     - 480 ps
   * - `apb_*` (from `pclk`)
     - 4 ns (40% of the cycle)
     - 2 ns
   * - `scan_en`, `scan_in`, `scan_out` (chain 7 from `pclk`)
     - 10% of the cycle while idle (88.9 ps, 1 ns for chain 7)
     - 2.5 ns (half the shift cycle)

Every input is assumed to be driven by a BUFx4_ASAP7_75t_L and every output to
load 4.0 fF, at both levels.

The bank's budgets give 60% of the cycle to the outside, which leaves 356 ps
inside the bank for a port path. Its inputs change no sooner than 25 ps after
the mean arrival, because a hub scan flop launches each of them.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - `func` min, max (ps)
     - `shift` min, max (ps)
   * - write bus
     - `wq_*` (393 inputs)
     - 25.0, 533.3
     - 25.0, 3000
   * - request bus
     - `rq_*` (23 inputs)
     - 25.0, 533.3
     - 25.0, 3000
   * - return bus
     - `rt_*` (403 outputs)
     - 0, 533.3
     - 0, 3000
   * - core reset
     - `rst_n`
     - 25.0, 533.3
     - 25.0, 3000
   * - scan feeds
     - `scan_in[3:0]`, `scan_out[3:0]`, `scan_en`
     - 0, 88.9
     - 0, 2500

The budget files (`budgets/asu_bank.GROUP.budget`) repeat each group's budget
for each bank instance, `u_bank0` to `u_bank3`, with the reference register by
its name inside that instance. Flat timing of top-12 shows where the top's buses
exceed them (see the bus plan, Flat slack of the segments, and the status table
below).

Rules for shader cores
----------------------

Each shader port is a credit-based output without `ready`. A plane set is on
the port for one edge with `sp_valid` high, and the shader must take it. The
shader core must follow these rules:

- Return your buffer depth on `sp_credit`, one credit an edge, starting at the
  first edge at which you sample the ready outputs high after a core reset.
  Credits before that edge are ignored.
- Give each port at least 8 credits. The round trip from a grant to the grant
  that reuses its credit is 8 edges when you return the credit in the cycle in
  which you see `sp_valid`, so fewer credits cannot take a plane set every
  cycle.
- Never give a port more than 15 credits. A credit that would take the hub's
  counter past 15 is dropped and flags `SP0_CREDIT` or `SP1_CREDIT`.
- Expect an uncontended read accepted at edge 0 on its port at edge 10. The
  grant-to-port latency is 5 edges for every bank, and a read waits longer only
  behind a busy descriptor queue or for credits.
- Collect a read over both ports. Its plane sets come in any order and on
  either port, and the read is complete when their masks cover the warp's valid
  quads. Plane sets of different reads come in read order on each port.
- Never send a read of a warp after its retire. A read accepted at the same
  edge as the retire, or earlier, is served in full first.
- While all 128 slots are open, never make the retire of a warp on the oldest
  slot depend on a read issued after a read of a warp whose launch waits for
  its slot.
- While all 128 slots are open or 64 warps are in flight, never retire a warp
  whose launch may still wait ahead of the retires that free the oldest slot or
  the oldest launch index.
- Reset the shader side of each port with `rst_n`.

The specification gives the reasons (Read, Retire, Shader ports and credits),
and the interface document gives the outcome wherever two requests meet.

Hand-off views
--------------

`make handoff` builds every view afresh into `build/handoff/` from the final
databases of both levels and from sign-off's outputs of the same databases. Run
`make signoff` first. The views are never committed.

.. list-table::
   :header-rows: 1

   * - files
     - contents
     - how they are made
   * - `gds/asu_top.gds`, `gds/asu_bank.gds`
     - layout, the top with the bank's merged in
     - copies of the flow's GDS stage
   * - `lef/asu_top.lef`
     - abstract of the top, every used layer obstructed
     - `write_abstract_lef -bloat_occupied_layers` on the top's final database
   * - `lef/asu_bank.lef`
     - abstract of the bank without its M5 obstruction
     - copy of the bank abstract that the top was laid out on
   * - `lib/asu_top_ss.lib`, `lib/asu_top_ff.lib`
     - timing views of the top
     - `write_timing_model` on the final database and the flow's extraction, one corner a session
   * - `lib/asu_bank_ss.lib`, `lib/asu_bank_ff.lib`
     - timing views of the bank
     - copies of the flow's views, made the same way
   * - `netlist/asu_top.v`, `netlist/asu_bank.v`
     - gate-level netlists without fill, tap and decap cells
     - copies of the flow's final stage
   * - `spef/LEVEL_CORNER.spef`
     - parasitics at SS, TT and FF
     - copies of sign-off's extraction
   * - `sdc/LEVEL_MODE.sdc`
     - constraints of `func` and `shift`, in ps and fF
     - `write_sdc` after reading each level's SDC on its final database
   * - `pins/`, `budgets/`
     - pin orders, the top's placement of each bank, and the bank's port budgets
     - `scripts/pin_order.tcl` and `scripts/port_budgets.py`
   * - `manifest.tsv`
     - each file with its checksum, its origin and the command that made it
     - `scripts/handoff.sh`

Note the following when you use the views:

- The SRAM models have no layout, so both GDS files leave the SRAM cells empty.
  The abstracts and netlists name them (`fakeram_256x128`, `fakeram7_64x28`).
- The top's netlist refers to `asu_bank` and the SRAMs as modules that it does
  not define. Read the bank's netlist with it.
- The three SPEF files of a level are identical, because the kit has one set of
  extraction rules for every corner.
- The timing views were written from an SDC that gives the clock ports no
  driving cell, because `write_timing_model` counts the clock's driver into
  every arc. On top-12 at SS, leaving it in delayed every clock-to-output arc
  and hold check by 17 to 22 ps, and eased every setup check by 15 to 20 ps.
- With the SRAM views typical only, every arc through an SRAM is an estimate,
  derated by 10% as in the SDC.
- Neither abstract carries antenna data.

`scripts/handoff.sh` stops unless the bank's views come from its current final
stage, the top was laid out on exactly those views, and sign-off read both
final databases. `scripts/port_budgets.py` then checks that every bank pin lies
where the top's placement of each instance puts it, that the bank abstract
equals the master in the top's database, that every bank port except `clk` is
in exactly one budget group, and that the bank's SDC and sign-off configuration
agree on every port budget, drive, load and clock. It fails and names the pin or
port otherwise.

Status
------

The tables hold the figures of the runs named, from the run table, the sign-off
record and the project overview (Lorne-ASU, Targets and results). Figures marked as estimates rest on the typical-only
SRAM models. Slack includes the SRAM paths, timed on the typical views with the
10% derate.

.. list-table::
   :header-rows: 1

   * - figure
     - `asu_top`
     - `asu_bank`
   * - run
     - top-12
     - bank-11
   * - sign-off
     - SIGNOFF FAIL, 20 checks passed
     - SIGNOFF PASS
   * - cells
     - 33,660
     - 9,058
   * - utilization
     - 49.21% flat, against a target of 53%
     - 63.2%
   * - DRC and LVS
     - 0 and 0
     - 0 and 0
   * - setup slack, worst corner
     - -174.2 ps at SS
     - +36.6 ps
   * - hold slack, worst corner
     - -29.9 ps at SS, -29.8 ps at FF
     - +3.4 ps
   * - slew
     - 531 pins over 320 ps at SS
     - none over
   * - port register skew at SS
     - 54.1 ps, against 44.4 ps
     - 42.8 ps, against 44.4 ps
   * - power at TT, workload
     - 139.2 mW, each bank at 29.05 mW (estimate)
     - 29.05 mW (estimate)

.. list-table::
   :header-rows: 1

   * - static drop
     - limit
     - VDD
     - VSS
     - how
   * - top-12, sign-off
     - 2.2%
     - 5.09%
     - 6.23%
     - each 64x28 SRAM at 4.16 mW (estimate)
   * - top-12, `check_ir.tcl`
     - 2.2%
     - 2.80%
     - 4.03%
     - each 64x28 SRAM at 1 mW, each bank at 19.51 mW (estimate)
   * - bank-11, sign-off
     - 0.3%
     - 0.13%
     - 0.15%
     - each 256x128 SRAM at 9.18 mW (estimate)

.. list-table::
   :header-rows: 1

   * - flat timing of top-12 with bank-11, worst miss
     - figure
   * - return-bus hold at `u_bank0` and `u_bank1`
     - -11.2 ps and -12.2 ps at FF
   * - request-bus hold at `u_bank3`
     - -6.2 ps at FF
   * - write bus over its budget at `u_bank2` and `u_bank3`
     - 16.2 ps and 27.0 ps at SS
   * - `rt_valid` of `u_bank2` over its budget
     - 46.7 ps at SS

The drop runs of top-12 and bank-11 were made against the earlier split of
2.0% and 0.5%, and have not been repeated with the current limits. The top
misses 2.2% at either SRAM power.

The hand-off scripts were run on copies of the top-12 and bank-11 databases and
their sign-off outputs, and every cross-check passed. Each check was also seen
to fail on an altered copy: a bank pin moved by one track, a mirrored bank
instance, the bank abstract with its M5 obstruction, a budget changed
in the configuration or in the SDC, an extra bank port, sign-off's record of
another database, and views of another stage. `make handoff` has not yet been
run in the build folder. No chip-level timing, drop or LVS has been run with
these views, and the top's timing views have not been compared with flat timing.
