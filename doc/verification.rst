Lorne-ASU verification
======================

The unit is verified at the top level. The testbench (`asu_tb`) drives every
port of `asu_top` from behavioural models of the setup unit, the rasterizer, two
shaders and an APB master, and checks every plane set against the reference
model (`asu_ref_pkg` in `model/asu_ref.sv`). Both were written from the
Lorne-ASU specification and interface. The model follows the slot ring by
position, so it knows which primitive each quad names, and it accepts every
outcome that the interface leaves free, for example a read that may or may not
see a write accepted at the same edge. The shader model checks that no plane
set arrives without a credit counted 8 edges earlier, and the monitor checks the
ready outputs against every reset. Each run ends with `BENCH PASS` or prints
`BENCH FAIL` with its reason, and a watchdog stops a run at 400 us.

The bank partition is tested where it stands, as the four instances inside
`asu_top`, by the same runs.

Testbench runs
--------------

You run each entry from the project root with `+period_ns=0.8889` added; sign-off
does this for you. Add `+trace` to print every transfer, plane set and credit.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it covers
   * - `+test=workload +seed=1`
     - Setup of 120 primitives at the specified write rate, with the holding
       queue depth inferred from the 7-cycle credit loop. Then the uncontended
       latency of each bank, an attr2 stream (32 warps on two primitives in
       neighbouring banks) and an attr8 stream (8 warps on eight primitives,
       half on slots 0, 1, 2, 4, 5, 6, 7, 11 from a base). Each warp in the
       streams is launched, reads its eight attributes in a row and retires.
       The run ends with mixed traffic that wraps the ring, and is the activity
       for power. It prints the throughput, latency and setup figures.
   * - `+test=review`
     - One directed case for each serious finding of the design review:
       arbitration of gapped and plain warps cycle by cycle, a launch inside
       an attr2 stream, a write waiting for its credit followed by a read of
       its slot, credits after reset with reads saturating a bank while its
       writes queue, accesses offered in every cycle around the end of a
       reset, shader credits from the first legal cycle at full rate on 8
       credits, 200 primitives mostly passed without warps, a read and a
       retire of one warp in the same cycle, and traffic after a reset from
       traffic.
   * - `+test=cases`
     - The five cases of the second review: a relaunch on slot 9 after a read
       on slot 0; a read held with credits withheld, its retire waiting and the
       warp relaunched; a launch on slot 0 while the next primitive waits for
       it; a write to the oldest slot of a full ring, which is the next
       primitive; and reads accepted at every edge at one cycle per attribute.
       Then three cases from the protocol models: a pass that would free the
       tail while an update of it waits for its credit (case 6), a read that
       counted a queued launch and must not wait for a later relaunch of its
       warp (case 7), and a retire of a warp whose launch still waits in the
       launch station (case 8). Each fails on a copy of the RTL with its rule
       removed.
   * - `+test=resets`
     - Each reset alone in traffic, APB accesses during a core reset and
       through an APB reset, accesses in the first cycle after each reset, and
       minimum-length resets (alone and together, from traffic) at every offset
       across the clear and snapshot crossings. After each reset the run checks
       traffic and a flag round trip through `ERROR` and `CLEAR`.
   * - `+test=apb`
     - The register map, low address bits, slverr cases, wait states, each
       protocol error of the interface with its effect, `CLEAR` with and
       without its strobe and data bit, and the counters during traffic.
   * - `+test=random +seed=1`, `2`, `3`
     - Legal random traffic with the full scoreboard, random shader credit
       delays and stalls, random setup updates, passes, partial quads and a
       core reset half way. It ends with exact checks of `STATUS`, `ERROR`,
       `READS` and `PLANE_SETS`.
   * - `+test=ordering`
     - For each bank, writes to one slot queued behind reads of that bank,
       with two of them to one attribute at every pair of offsets and every
       queue position, and the read of that attribute must return the newer
       write. Then an update that waits for its bank's credit, with a read of
       its slot right after the update's handshake, which must return the
       update.
   * - `+test=wrap +seed=1`, `2`
     - 640 steps on a full ring with 3 to 16 warps in flight and some retired
       early and out of order. The write that opens the next primitive must
       leave the setup station more than 2 and at most 20 + 2n edges after the
       last retire of the oldest slot's warps (n retires in the step). Then 64
       launches naming up to 127 positions past the reached position, reads of
       retired warps, which must flag `READ_WARP`, and a relaunch with quad 1
       invalid, which must return masks of the valid quads only.

The eleven runs take about 3 s together. The workload run printed these
figures on the RTL of the commit that the README names:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - `attr2_cycles_x100`
     - 100
     - 100
   * - `attr8_cycles_x100`
     - 400
     - 400
   * - `latency_spread`
     - 0
     - 0
   * - `read_latency_cycles` (read transfer to the sampling edge)
     - 10 for every bank
     -
   * - `grant_to_port_cycles`
     - 5
     - 9
   * - `setup_bank_cycles_per_primitive_x100` at `WQ_DEPTH` 5
     - 1120
     -

Holding depth runs
------------------

The bench cannot override `WQ_DEPTH`, so `tests/depth_runs.sh` builds a copy of
the RTL at each end of the accepted range, under `build/depth_runs`, and runs
the workload, review, ordering and one random run on it. At depth 2 all four
pass, the bench infers a depth of 2 from the credit loop, and one bank takes
28 cycles for a primitive of eight attributes, as the specification states. A
copy at depth 1, outside the accepted range, fails the ordering run, which
shows that the script can fail.

Mutants and coverage
--------------------

Sign-off's mutant check (`signoff run signoff/NAME.toml --only mutants`) draws
30 mutants over all modules and 20 in control logic.

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - lines
     - branches
   * - `asu_top`
     - 30 of 30
     - 20 of 20
     - 100%
     - 100%
   * - `asu_bank`
     - 29 of 30 (one set aside)
     - 18 of 20
     - 100%
     - 100%

At the top level every mutant of the draw is caught since the ordering run
gained a held-burst case: for each bank and eight start offsets, a warp whose
eight primitives sit in that bank is read without a gap while twelve updates go
to one slot of the bank, and a read of that slot accepted one edge after the
last update must return it. The two mutants of the write hold in
`asu_hub_arbiter` (the hold of bank 3 stuck off, and the hold ignored) are
caught by this case only in its last rounds (bank 3, offset 0), because idle
cycles elsewhere let the queue drain before the read is granted. A check of the
burst time, which grows from 17 edges to about 50 without the hold, would catch
them in every round, and is not written yet.

Three bank mutants survive. Each changes nothing that a port of `asu_top` can
see, by the argument given (read from the RTL, not proved):

- `sram_enable` with the queue head stuck valid: the SRAMs are read in idle
  cycles, no write happens then, and the return station loads only in the cycle
  after a request.
- The write station's gate held open: the payload loads the same value at every
  edge with `wq_valid` high, and is read only through the push that follows.
- `rt_valid` stuck high in reset: it loads only the hub return station, and the
  first grant comes at edge 11 at the earliest, after those loads are
  overwritten. A check at the partition port is not possible in the top-level
  bench.

Four-state reset check
----------------------

`tests/four_state.sh` runs `asu_top` in Icarus Verilog with every register
starting unknown, holds both resets for 8 `pclk` cycles, and checks every
control output of the top (the ready outputs, `sp0_valid`, `sp1_valid`,
`apb_ready`, `apb_slverr`) and of each bank (`rt_valid`, `rt_credit`) at every
cycle for 120 cycles, with a write, a pass, a read, a retire and an APB read
offered. It passes with 1,920 checks and none unknown. Run with
`+skip_reset`, which never asserts the resets, it fails with 1,680 unknown, so
the check can fail. Icarus does not take concurrent assertions, so they are
left out of this run.

Scan shift
----------

`tests/scan_shift.sh` checks every chain of a level on its netlist. It traces
each chain from `scan_in` through the flops, buffers and bank instances to
`scan_out` and holds it to the chain list that the flow writes (no break,
branch, loop or second driver, every scan flop on one chain). It then shifts
each chain in Verilator with `scan_en` high, once with the resets asserted and
once with them released, and checks the length, the polarity and every bit of
a pattern longer than the chain. `--simulator icarus` runs the kit's own flop
and clock gate models instead, which takes about 29 minutes at the top.
`--self-test` cuts one chain and shortens another in a copy of the netlist
and expects both to fail.

============ ====== =============================================== ======================
level        chains lengths                                         polarity
============ ====== =============================================== ======================
`asu_bank`   4      706, 705, 706, 705                              follows the flop count
`asu_top`    8      2824, 2820, 2824, 2820, 2199, 2198, 2198, 126   follows the flop count
============ ====== =============================================== ======================

These lengths come from the placed netlists. The run on the final netlists is
part of `make signoff`.

Own layout and timing checks
----------------------------

`make signoff` runs these after sign-off at both levels. Each fails when it
cannot read its input, and `tests/checks_selftest.sh` feeds each one a bad
input that it must reject.

======================== =========================================================
script                   checks
======================== =========================================================
`check_slvt.tcl`         SLVT cells at most 35% of a level's standard cells
`check_utilization.tcl`  flat utilization of the top, with the banks' own cells
`check_clock_tree.tcl`   insertion delay and skew of a level's registers, at SS and FF
`check_latency.sh`       grant-to-port latency of at most 9 cycles, equal for all banks
`check_ir.tcl`           static drop of the top's VDD and VSS from its bumps, with each
                         64x28 SRAM at 1 mW and each bank at its three 256x128 SRAMs'
                         6 mW plus the standard-cell power of the bank's sign-off run
`flat_timing.sh`         both levels' final netlists and SPEFs in OpenSTA, per corner
                         and mode: setup, hold, every long-bus segment, the
                         partition budgets at all four banks, and clock skew
                         between hub and bank registers on the buses
======================== =========================================================

The SDCs set no limit on clock-path slew, so there is no check of it beyond
sign-off's own. The flat timing script holds `scan_en` high at the scan flops'
`SE` pins in shift instead of at the port, because OpenSTA passes no rising
edge through an ASAP7 clock gate whose `SE` is held at 1.

Protocol models
---------------

The ordering, slot release and forwarding rules are checked in two Murphi
models, described with their results in the Lorne-ASU protocol models
document.

What is not verified yet
------------------------

- Scan shift with cell delays. The shift runs are zero-delay.
- The balance of each bank against the hub in `check_clock_tree.tcl`. It
  takes the midpoint of the bank view's minimum and maximum clock tree paths
  as the bank's registers, and on top-12 that midpoint lay 53 ps before the
  register mean that flat timing gives for `u_bank3`. Flat timing's register
  means are the measure used in the bus plan.
- Clock periods other than 888.9 ps.
- Launch ordering violations, which the unit does not check.
- A retire while the launch of its warp waits for a slot with all 128 slots
  open, which the specification forbids the shader to depend on.
