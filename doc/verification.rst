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
`asu_top`, by the same runs, and at its own ports by the bank testbench
(`asu_bank_tb`).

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
   * - `+test=cases +repairs`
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
       removed. With `+repairs` the run goes on with the repairs run below,
       because sign-off takes twelve runs at most.
   * - `+test=repairs`
     - Directed cases of slot freeing and retires, each from a core reset,
       with exact checks of the returned planes, `ERROR` and `STATUS`. Fault 1
       is a fixed schedule on slots 3 to 10 with 15 and 14 shader credits, in
       which warps in flight must keep slots 4, 9 and 10 open, so that updates
       of slots 9 and 4 are read back by warps 39 and 37. Cases A to E must not
       hang. In cases A and B, warp 0 stays in flight while warps 1 to 63 pass
       the next slot, and warp 1 is then relaunched. In cases C to E,
       relaunches of warps 5 and 12 wait while reads and retires of other
       warps, or of the same warp, queue behind them. A third retire of warp 5
       with two instances must flag `RETIRE_WARP` and be dropped. On the hub
       before commit 1556a80 each of these parts fails, fault 1 on the planes
       read back and cases A to E on a hang. In the last part, every warp ID
       from 0 to 63 is launched alone on one slot, read and retired, and
       `STATUS` must show no warp in flight before the next ID, after which
       warps 0, 31, 32 and 63 are relaunched and read on the next slot. Each
       part prints its verdict, and `+part=NAME` (`fault1`, `update`, `A` to
       `E`, `third`, `ids`) runs one part alone.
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
   * - `+test=snapshot_reset`
     - 272 core resets, each after a setup write, a launch, a read and a
       retire of a warp that is not in flight, so that every snapshot field
       differs from its reset value, and a whole snapshot lag with the core
       quiet. The reset starts 0 to 33 `clk` edges after
       a `pclk` edge, at a random phase within the cycle, and lasts 4, 5, 7, 10,
       14, 19, 25 or 32 edges, so that it ends at every point of a snapshot
       round trip. APB reads of `STATUS`, `ERROR`, `READS` and `PLANE_SETS` run
       throughout, and each value must be one that the reference model held
       within the snapshot lag, or before the last core reset.

The twelve runs take about 2 s together in Verilator. The workload run printed these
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

The bench sees the snapshot only through APB reads, and the copy samples
cleanly in simulation, so a snapshot that changes under a copy in flight does
not show in those reads. `tests/snapshot_reset.sh` runs the `snapshot_reset`
case in Verilator with a monitor on the handshake flops of `asu_hub_apb` beside
the bench, and then a small bench of its own with the same sweep in Icarus,
which cannot compile the reference model. That bench accepts only the values
that its idle unit can hold. The monitor takes a request toggle as in flight
until every flop of the request and acknowledge synchronizers holds the
request's value, and fails when the snapshot register loads while a toggle is
in flight. It also fails when no reset ended with a toggle in flight within 3
edges of an acknowledge's return, so a sweep that misses the hazard cannot
pass. Because the monitor names flops inside `asu_hub_apb`, a renamed flop
stops its build, and the script then fails. Add `--apb FILE` to run it on
another copy of that block.

.. list-table::
   :header-rows: 1

   * - `asu_hub_apb`
     - simulator
     - resets ending in flight
     - of those, near a return
     - snapshot loads in flight
     - result
   * - commit c6a926d
     - Verilator
     - 213 of 273
     - 78
     - 270 of 748
     - fail
   * - commit c6a926d
     - Icarus
     - 222 of 273
     - 88
     - 206 of 478
     - fail
   * - commit 5810ba0
     - Verilator
     - 198 of 273
     - 39
     - 0 of 571
     - pass
   * - commit 5810ba0
     - Icarus
     - 216 of 273
     - 27
     - 0 of 212
     - pass

Commit 5810ba0 holds a request in flight through a core reset. On commit
c6a926d the core reset clears the request toggle while the earlier
toggle is still in the `pclk` synchronizer, so the first capture after the
reset loads the snapshot's reset value (all fields zero) with that copy in
flight. Captures in the cycles after such a reset also load with a toggle in
flight, because the synchronizers then hold more than one toggle.
The bench's own checks pass on both versions, as the specification
expects, because every value read is one that the core held.

Bank testbench runs
~~~~~~~~~~~~~~~~~~~

`asu_bank_tb` drives the ports of one `asu_bank` for 20,000 cycles with writes
on returned credits, random requests and resets of 2 to 7 edges at random
points (about 4 in every 1,000 cycles). It checks that a return follows its
request by exactly 3 edges (request station, SRAM cycle, return station), that
none comes while the bank's own copy of the reset was set at any of those
edges, and that mask, warp, attribute and planes match the request and the
newest write taken at or before its edge. Sign-off runs it for the bank as an
extra bench, with `+period_ns` added as for the top runs. Its runs count in the
bank's mutant and coverage checks, but not at a release.

.. list-table::
   :header-rows: 1

   * - plusargs
     - edges checked
     - returns
   * - `+seed=1`
     - 20,352
     - 8,964
   * - `+seed=2`
     - 20,352
     - 8,986
   * - `+seed=3`
     - 20,509
     - 8,864

These are the Verilator runs of the bank's sign-off with
`--only lock,design,bench,mutants` on commit 615511e, with the bank testbench
registered. All three pass.

Waiting launch bench
~~~~~~~~~~~~~~~~~~~~

The reference model accepts a launch at any edge within its settle window of
256 edges, so the testbench's runs do not time a launch that waits for its
slot. `asu_launch_wait_tb` does. After a core reset it opens slot 0, queues a
launch of warp 1 on slot 2 with a launch of warp 2 behind it, and opens slot
1. The write that opens slot 2 then goes in 16 to 19 edges after the second
launch is taken (phases 0 to 3), with a launch of warp 3 offered from the same
edge. The third launch must be taken exactly 4 edges after that write
(Lorne-ASU specification, "Naming, passes and the reached position"). In
phases 2 and 3, quads 0 to 3 of warp 1 are invalid and name slot 9, so its
first valid quad is quad 4.

`tests/launch_wait.sh` runs the bench in Icarus Verilog and passes only on a
last line of `BENCH PASS`. CI and `make signoff` run it. Sign-off also runs it
as an extra bench of the top (run `test=launch_wait`), where it counts in the
mutant and coverage checks, but not at a release.

Sign-off's faults check plants `tests/faults/check_move_one.patch` in a copy
of the project and expects the script to fail. The patch sets `check_move` in
`asu_hub_warps` when the first valid quad is not 1 position past R, in place
of not 0. A waiting launch then moves R again, to the same position, in every
second cycle, which discards every second check. With the patch the bench
fails at phases 0 and 2, where the third launch is taken after 5 edges (the
faults check's log of `signoff run signoff/asu_top.toml --only
lock,design,faults`), and the testbench's twelve runs still pass (`--only
bench` on a copy of the RTL with the patch). The same patch leaves R one position
short while a launch waits with its first quad 1 position past R, which
changes when the tail can free. No test times that half of the change.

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
     - 19 of 20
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

The bank's mutant figures come from its sign-off run with
`--only lock,design,bench,mutants` on commit 615511e, with the bank testbench
registered as an extra bench. Its coverage figures come from an earlier run
without that bench and were not repeated. Without the bank testbench, which is
how a release counts, the bank scores 29 of 30 and 18 of 20.

Three bank mutants survived the top bench's runs. They do not show at the ports
of `asu_top`, because the hub return stations that take the bank's `rt_` bus
are overwritten before any grant uses them (read from the RTL, not proved). At
the ports of the bank they do show, as the table gives.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - seen at the bank ports
     - outcome
   * - 18 (all)
     - `sram_enable` with the queue head stuck valid
     - `rt_planes` with `rt_valid` low, from the first edges of a reset until
       the next return, because the SRAMs read the address that the write bus
       names in reset and the return station loads the result
     - survives
   * - 90 (control)
     - the write station's gate held open
     - `rt_planes` with `rt_valid` low for one edge in a reset, when a request
       matched a queued write and the write bus changed while idle
     - survives
   * - 103 (control)
     - `rt_valid` stuck high in reset
     - `rt_valid` high in reset
     - caught by the bank testbench (run `seed=3` in the mutant list)

`tests/bank_mutant_ports.sh` shows each of these. It runs an unchanged bank and
a copy with one mutant side by side in Icarus, with inputs aimed at that mutant,
and compares every output at every edge. The unchanged copies never differ, and
each mutant does (18 edges for mutant 18, 1 for mutant 90, 8 for mutant 103).
Because mutants 18 and 90 change a port, no proof of equivalence can close for
them.

Both change only the values that the return station loads during a bank
reset, which then stand until the next return. The rule that would expose
them, that the payload (`rt_planes`, `rt_mask`, `rt_warp`, `rt_attr`) holds
while `rt_valid` is low, is not kept by the unchanged RTL. It is therefore not
in the specification, and the bank testbench does not check it.

The bank's reset is ORed into the enable of every station's clock gate, so the
request, read and return stations load at every edge at which the bank's copy
of the reset is set. For a reset with `rst_n` sampled low at L edges, these are
the L edges from the second low edge to the first high one. At each of them the
return station takes the read stage's tags and the SRAM or forwarded planes
with `rt_valid` low, and the request station takes the request bus whether
`rq_valid` is high or not. Outside these edges the payload changes only at an
edge that raises or keeps `rt_valid` high.

A monitor beside `asu_bank_tb` in Icarus compared the payload after every edge
with the one before. It is not kept in the project.

.. list-table::
   :header-rows: 1

   * - RTL and stimulus
     - seeds
     - resets
     - edges with `rt_valid` low
     - payload changes in reset
     - payload changes out of reset
   * - unchanged
     - 1 to 9
     - 699
     - 103,508
     - 2,076 (348 in `rt_planes`)
     - 0
   * - unchanged, request bus idle in reset
     - 1 to 3
     - 221
     - 34,475
     - 205 (87 in `rt_planes`)
     - 0
   * - mutant 18
     - 1, 2
     - 123
     - 22,755
     - 424
     - 0
   * - mutant 90
     - 1, 2
     - 123
     - 22,755
     - 385
     - 0

In the unchanged runs of seeds 1 to 9 the payload changed at the first reset
edge in 338 of the 699 resets (326 with a request in flight), at the second in
8, and at every edge from the third on, where the tags sampled from the request
bus in reset arrive. With `rq_valid` low and the bus held in reset it still
changed, mostly at the first edge with a request in flight and at the third
when the held bus differed from the last request. Because both mutants also
change the payload only in reset, a rule for the cycles out of reset would not
catch them either. A test for them needs a value of the payload in reset, which
the specification leaves free, so they remain survivors.

Both stay survivors of sign-off's draw, but inside the bank each breaks a power
rule, and `tests/bank_power_intent.sh` kills both. It runs the bank testbench in
Icarus with a monitor on the SRAM enables and the station clock gates of
`asu_bank`, and holds them at every edge to what the ports imply. An SRAM must
be enabled in every cycle with a read in the request station or a drain of a
queued write and in no other, and must write only in a drain (Lorne-ASU
interface, "Requests that meet"). The gate of each station (write, request,
read, return) must open at every edge at which the station loads or the bank's
copy of the reset is set and at no other (Lorne-ASU specification, "Clock gating
and scan"). The monitor checks each gate at its enable and at its gated clock.
The script runs seeds 1 to 4 unless you give `--seeds`, and `--mutant 18` or
`--mutant 90` runs a copy of the bank with that mutant's line changed. It prints
the first offending edge of each seed and exits non-zero on a failure. These
runs used seeds 1 to 8 on commit 53d9ac4.

.. list-table::
   :header-rows: 1

   * - RTL
     - verdict in seeds 1 to 8
     - first offending edge
     - violations in seed 1
   * - unchanged
     - pass, with 3,714 to 4,055 idle SRAM cycles and 12,361 to 12,538 edges
       with the write station gate closed in each seed
     - none
     - 0
   * - mutant 18
     - fails in every seed
     - 3, the first edge checked, with the SRAMs enabled in the bank's reset
     - 11,646 (each SRAM in each of 3,882 idle cycles)
   * - mutant 90
     - fails in every seed
     - 8, the first edge after the bank leaves reset
     - 25,046 (enable and gated clock at each of 12,523 closed edges)

The bank testbench passes in all 24 runs. Sign-off does not count this test,
because sign-off's bench must not reach inside the design, so the draw's figures
above stand. `make signoff` runs it as the own check `check-bank-power-intent`.

The bank testbench catches mutant 103 with its check of `rt_valid` against the
bank's own copy of the reset. Each of its three seeds fails at edge 6 with the
mutant on (seed 3 in the sign-off run, seeds 1 and 2 repeated from its command
file). The top bench cannot make this check, because sign-off rejects a bench
that reaches into `dut`. With the same check in the top bench, reading the
ports of `u_bank0` to `u_bank3`, the draw caught mutant 103, but the design
check failed on those 12 references, so the check was taken out of the top
bench again.

Four-state reset check
----------------------

`tests/four_state.sh` runs `asu_top` in Icarus Verilog with every register
starting unknown, holds both resets for 8 `pclk` cycles, and checks every
control output of the top (the ready outputs, `sp0_valid`, `sp1_valid`,
`apb_ready`, `apb_slverr`), of each bank (`rt_valid`, `rt_credit`) and the two
snapshot toggles on the `clk` side (`u_hub.u_apb.request` and
`acknowledge_sync`) at every cycle for 120 cycles, with a write, a pass, a read,
a retire and an APB read offered. It passes with 2,160 checks and none unknown.
Run with `+skip_reset`, which never asserts the resets, it fails with 1,920
unknown, so the check can fail. Icarus does not take concurrent assertions, so
they are left out of this run.

The snapshot toggles are checked because the core reset must clear the request
once its acknowledge has returned (Lorne-ASU specification, "APB registers").
Sign-off's draw on the hub of commit 1556a80 keeps mutant 100 as a survivor: it
holds the request through every core reset. In two-state simulation that only
moves the first snapshot after a reset by a few `pclk` cycles, which the
interface's lag allows, so the top bench cannot tell. In this check the mutant
leaves the request unknown for good and fails with 240 unknown values, the
first at 110 ns. The check ran on a copy of the RTL with that line changed.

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
`check_clock_tree.tcl`   insertion delay and skew of a level's registers, and the balance
                         of each bank's registers against the hub's, at SS and FF
`check_latency.sh`       grant-to-port latency of at most 9 cycles, equal for all banks
`check_ir.tcl`           static drop of the top's VDD and VSS from its bumps, against
                         the top's locked limit
`flat_timing.sh`         both levels' final netlists and SPEFs in OpenSTA, per corner
                         and mode, with every driver that lacks parasitics accounted
                         for (setup, hold, every long-bus segment, the partition
                         budgets at all four banks, and clock skew between hub and
                         bank registers on the buses)
======================== =========================================================

The SDCs set no limit on clock-path slew, so there is no check of it beyond
sign-off's own. The flat timing script holds `scan_en` high at the scan flops'
`SE` pins in shift instead of at the port, because OpenSTA passes no rising
edge through an ASAP7 clock gate whose `SE` is held at 1.

Flat timing
~~~~~~~~~~~

`scripts/flat_timing.sh levels` reads the final netlists and SPEF files that
sign-off writes for both levels, with the bank's SPEF read under each of the
four bank instances. Before timing, the script lists every driver that is left
without parasitics, and each must be named in
`scripts/flat_timing_unannotated.txt` with its reason. An entry marked
`unloaded` covers a driver only while its net has no load, so a loaded net can
never pass as an unused one. A run with a driver that the list does not cover
stops with result `ERROR` and prints the names. A partly annotated driver is
held to the list in the same way. The drivers of each run are
written with their load counts to `flat_CORNER_MODE_unannotated.txt` beside
the summary. `FLAT_UNANNOTATED` names another list.

On top-12 with bank-11, each of the four runs finds 258 drivers without
parasitics on 75,157 nets, and none of them has a load:

========================================== ===== ====================================
drivers                                    count reason
========================================== ===== ====================================
top CTS load cells (`clkload*/Y`)          147   output left unconnected by CTS
bank CTS load cells (`u_bank*/clkload*/Y`) 72    18 in each bank, output unconnected
APB inputs                                 39    `apb_addr[1:0]`, `apb_prot`,
                                                 `apb_strb[3:1]` and `apb_wdata[31:1]`
                                                 are never decoded
========================================== ===== ====================================

The bank's SPEF matches every net under `read_spef -path` without a warning,
so every loaded net has parasitics. The timing results of these runs did not
change, and the Lorne-ASU bus plan gives them by segment.

`tests/checks_selftest.sh` runs the SS func case on the same sign-off outputs
with two bad inputs. With the top's CTS load cells left out of the list, the
run stops on 147 unlisted drivers. With the first three nets cut from the top's
SPEF, it stops with "SPEF leaves 3 drivers without parasitics ... (3 with
loads)" and their names. `flat_timing.sh selftest` reads the bank's SPEF as
the top's on the placed netlists, and that run stops on 29,614 unlisted
drivers.

Clock tree
~~~~~~~~~~

`check_clock_tree.tcl` times one level on its final database and extracted
SPEF, at SS and at FF, without the OCV derates. It requires a built tree on
every clock, and holds the insertion delay of the registers to 500 ps and the
skew among one level's registers to 45 ps. At the top it also judges each bank
by its registers. A bank's register mean is the clock arrival at its `clk` pin
at the top plus the mean arrival at the bank's registers from that pin. The
second part is timed on the bank's own final database and SPEF in a session of
its own, with the pin undriven and given the slew that the top delivers there.
The bank's register mean must lie within 20 ps of the mean of the hub's `clk`
registers. `CHECK_PARTITION_ODB` names the bank database, which the Makefile
sets to the bank's final database.

The balance on top-12 with bank-11, in ps from the hub's register mean:

========= ========= ================= ============ ========= ================= ============
bank      SS check  SS view midpoint  SS flat      FF check  FF view midpoint  FF flat
========= ========= ================= ============ ========= ================= ============
`u_bank0` +5.4      -68.0             -1.2         +3.9      -33.4             +0.5
`u_bank1` +11.1     -62.2             +4.1         +9.1      -28.1             +5.4
`u_bank2` +1.5      -71.8             -5.6         +6.4      -30.8             +2.6
`u_bank3` +4.3      -69.3             -4.1         +14.8     -22.6             +9.6
========= ========= ================= ============ ========= ================= ============

The view midpoint is the figure that the check gave before, from the bank
view's minimum and maximum clock tree paths (58.9 and 231.2 ps at SS). The
flat figures are the register means of flat timing in func. Every bank now
passes. The check reads 3 to 8 ps later than flat timing, because the top's
database lumps the bank's clock net into the view's pin capacitance, and the
bank's database then times the wire from the pin to the root buffer again. The
check still fails top-12 on the hub's own tree (585.0 ps of insertion and
133.8 ps of skew at SS, 85.4 ps of skew at FF) and bank-11 on 64.0 ps of skew
at SS.

`tests/checks_selftest.sh` builds a copy of the bank's final database with
every CTS buffer changed to `BUFx2`, which moves the bank's register mean from
218.6 to 370.5 ps at SS. With the balance limit raised to 60 ps through
`CHECK_PARTITION_SKEW_LIMIT_PS`, the real bank passes and the slow one fails by
153 to 163 ps. A bank database without its SPEF fails as well.

Static IR drop
~~~~~~~~~~~~~~

`check_ir.tcl` solves the top's VDD and VSS grids in PSM from the bumps of
sign-off's power table, with the top's final SPEF and every net that no clock
drives toggling once in ten cycles. Each 64x28 SRAM draws exactly the 1 mW of
the requirements, and each bank draws the total power of the bank's own
sign-off run (its `power_mw` figure). The limit is the `ir_drop_pct` of the
top's locked limits, 2.2% of 0.7 V, which leaves 0.3% of the 2.5% inside a
bank. `CHECK_IR_LIMIT_PCT` overrides it for tests only.

Top-12, with each bank at the 29.05 mW of bank-11's sign-off and 148.9 mW in
all, reads:

===== ========== ======= ==================
rail  worst drop  share   worst terminal
===== ========== ======= ==================
VDD   29.20 mV   4.17%   `u_bank2`, M1
VSS   42.03 mV   6.00%   `u_bank3`, M1
===== ========== ======= ==================

Bank-11's sign-off added the earlier 6.0 mW to each 256x128 SRAM's own
Liberty power, so its SRAMs count 9.18 mW each. The bank's present limits
give 6 mW each, about 19.5 mW for the bank. With each bank at 19.51 mW, the
earlier version of this check read 2.80% on VDD and 4.03% on VSS on top-12. The grid misses the limit at either power.

`tests/checks_selftest.sh` shows that the check fails with a tight limit taken
from a copy of the limits file and with a limits file that gives no
`ir_drop_pct`, as well as with an open VDD grid, a bump on the wrong rail, a
garbled or empty bump table and a bank report without its `power_mw` figure.

Protocol models
---------------

The ordering, slot release and forwarding rules are checked in two Murphi
models, described with their results in the Lorne-ASU protocol models
document.

What is not verified yet
------------------------

- Scan shift with cell delays. The shift runs are zero-delay.
- Clock periods other than 888.9 ps.
- Launch ordering violations, which the unit does not check.
- A retire while the launch of its warp waits for a slot with all 128 slots
  open, which the specification forbids the shader to depend on.
- The bank's `rt_` payload during a bank reset, which the specification leaves
  free. Mutants 18 and 90 of the bank's draw change only that value.
