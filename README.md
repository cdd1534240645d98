# Lorne-ASU

Lorne-ASU is the pixel attribute staging unit of a GPU's pixel front end, one
for each of the chip's twelve graphics clusters. Setup writes the plane
equations of each primitive's attributes (FP32 A, B and C of a vec4, 384 bits)
into one of 128 primitive slots. The rasterizer launches warps of eight quads,
and a shader reads one attribute of a warp at a time and gets back one plane set
for each distinct primitive of the warp, with its quad mask, on one of two
credit-based shader ports. The block is built in ASAP7 for a core clock of
1.125 GHz at SS, as four hardened bank partitions (`asu_bank`, three 256x128
SRAMs each) east of a hub at the top level (`asu_top`, two 64x28 SRAMs).

![Routed top level (run top-34): the hub at the west end with its two warp table SRAMs, the four banks eastward as outlines, the long buses on M6 (violet) over the banks, M7 (blue) and the hub's M5 (green)](runs/asu_top_final.png)

The bank partition is signed off (SIGNOFF PASS, run bank-16). The top on
main is run top-34 on the 317.088 x 174.96 um outline. It is routed, filled
and streamed out, and it reads SIGNOFF PASS with 29 checks passed, beside
bank-16's SIGNOFF PASS. In its recorded sign-off setup reads +6.3 ps at SS
and hold +4.6 ps at FF. Every own check passes, flat timing with the
partition budgets and the top's clock tree included, and no pending row is
left, so both levels are signed off. The run record is
runs/closure_top34.rst. Release 1.4 (tag `v1.4`) carries top-34 and bank-16
with their hand-off views.

The RTL was frozen as of commit 3da8d1a. It has changed since for the APB
snapshot request in a core reset (commit 5810ba0) and for the hub's freeing
and retire rules (commits 1556a80 and 8f5ff82, record "Hub repairs"). A
change to the RTL needs a reason from a report, a review or a failing test,
given in its commit.

## The hub's freeing and retire rules

The hub keeps the first position of each warp in flight by warp ID and frees
the tail when no warp in flight starts at it. Retires leave the retire
station into a record by warp ID, and each takes effect on its own once its
warp's reads are served, five edges after its transfer at the earliest. The
bench's repairs run (`+test=cases +repairs`) and the message model check
both rules.

## Top-34

Top-34 is the flow of commit c6555c7 with bank-16. It adds a clock tail
round at the end of the top's post-route ECO (specification, Clock trees).
On the routed wires the round took off the tree stage's branch pad in front
of the monitor gap (`outside_branch_2_pad_0`, 32.8 ps at SS), behind which
arbiter stations 2 and 3 and `rq_valid[2]` had been the hub's latest
registers at both corners. It then repaired hold with the core clock's input
ports held 12 ps earlier, because flat timing counts the ports from the mean
of every register, the banks' included, which stands about 10 ps before the
hub's at SS. That took 274 hold cells. The stages before the ECO are those
of top-32. No script or patch of an ECO or metal change was made outside the
flow, so none stays behind. The table sets top-34 against top-32 (release
1.3) and top-28 (release 1.2).

| item | top-34 | top-32 (release 1.3) | top-28 (release 1.2) |
|---|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| setup at SS, worst hold | +6.3 ps, +4.6 ps | +12.5 ps, +3.9 ps | +6.9 ps, +6.0 ps |
| port register skew, SS/TT/FF | 16.9 / 13.0 / 15.6 ps | 17.5 / 13.4 / 15.5 ps | 17.3 / 14.2 / 11.8 ps |
| closest partition budget, late / early | +2.6 ps / +2.2 ps | +4.8 ps / +4.4 ps | +19.4 ps / +2.7 ps |
| flat hold at SS, FF | +16.4 ps, +4.0 ps | -6.6 ps (`func`), +4.0 ps | +16.4 ps, +4.0 ps |
| hub register skew at SS, FF | 39.3 ps, 41.4 ps | 60.3 ps, 58.0 ps | 63.9 ps, 52.0 ps |
| latest hub register at SS | 493.7 ps | 514.4 ps | 522.6 ps |
| banks against the hub's mean | -15.7 to -4.4 ps at SS, -0.5 to +12.7 ps at FF | -14.0 to -2.7 ps, +0.7 to +13.9 ps | -10.0 to +2.9 ps, +4.2 to +21.0 ps |
| placed cells, top | 33,945 | 33,672 | 33,000 |
| cell area, top | 5,087.95 um2 | 5,060.09 um2 | 5,106.28 um2 |
| power at TT | 97.11 mW | 97.07 mW | 97.16 mW |
| static drop in sign-off | 2.18% VDD, 1.89% VSS | 2.18%, 1.89% | 2.18%, 1.89% |
| flat utilization | 53.07% | 53.02% | 53.10% |
| SLVT share, top | 2.22% | 2.23% | 1.21% |

The worst setup fell to +6.3 ps on the path from
`u_hub.u_read.u_queue.count[16]` to the enable of arbiter station 2's clock
gate, which the removed pad now clocks earlier (see the weaknesses below).

## Release 1.4

Release 1.4 is tag `v1.4`, the current release, and the first whose top
passes every own check. It carries top-34 and bank-16, built by `make -j4
signoff RECORD=--record SIGNOFF_JOBS=6` in a clone of the flow of commit
c6555c7 with the locked limits beside it, on a copy of release 1.3's build
folder. Only the top's ECO and the stages after it ran again, because the
inputs of every other stage are unchanged. It ended with SIGNOFF PASS at
both levels and every own check passing. `signoff run --release` in that
clone then passed at both levels (bank 28 checks, top 30 checks), and `make
handoff` passed with 36 files. The tag adds documents and records to the
flow of c6555c7. The record is runs/release_1.4.rst.

## Release 1.3

Release 1.3 is tag `v1.3`. It carries the repaired hub in top-32 and
bank-16, built by `make -j4 signoff RECORD=--record SIGNOFF_JOBS=6` in a
fresh clone of the flow of commit 3af2a7d with the locked limits beside it.
The build folder took both levels' synthesis and the bank's stages up to
placement by key from top-30's empty-build run, whose inputs for those
stages are the same, and rebuilt the rest. It ended with SIGNOFF PASS at
both levels, and bank-16's recorded figures came out unchanged. `signoff run
--release` in that clone then passed at both levels (bank 28 checks, top 30
checks), and `make handoff` passed with 36 files. The release is not signed
off, because the own flat timing and clock tree checks of top-32 failed
(runs/closure_top32.rst). The tag adds documents and records to the flow of
3af2a7d. The record is runs/release_1.3.rst.

## Release 1.2

Release 1.2 is tag `v1.2`. Its layouts are bank-16 and
top-28, built by make from an empty build folder in a fresh clone of commit
20f000e, with the locked limits beside it. `make -j4 signoff RECORD=--record
SIGNOFF_JOBS=6` took 18,327 s and ended with SIGNOFF PASS at both levels
(bank 27 checks, top 29 checks passed) and every own check passing but the
top's clock tree. The bank's recorded figures were rebuilt to the last digit.
`make handoff` then passed in 166 s with 36 files. The tag adds documents and
records to 20f000e.

`signoff run --release` in that clone then passed at both levels (bank 28
checks, top 30 checks, 2,474 s side by side). Neither level has a pending
row of sign-off's own left. The release is still not signed off, because the
own clock tree check of the top fails, and that row stands in
`signoff/pending`. The table sets top-28 against top-26 of release 1.1.

| item | figure, top-28 | top-26 (release 1.1) |
|---|---|---|
| hub register skew, own check | 63.9 ps at SS, 52.0 ps at FF | 56.3 ps, 56.1 ps |
| latest hub register at SS | 522.6 ps | 514.9 ps |
| banks against the hub's mean | -10.0 to +2.9 ps at SS, +4.2 to +21.0 ps at FF | -1.7 to +11.8 ps, +3.6 to +23.2 ps |
| `clk` tree | 1,197 buffers and inverters, 156 clock gates, 20 levels | 1,242, 156 and 21 |
| hold cells | 3,978 HB4xp67, 406.0 um2 | 4,209 (4,208 HB4xp67 and one BUFx4), 429.6 um2 |
| placed cells, top | 33,000 | 33,278 |
| power at TT | 97.16 mW | 97.41 mW |
| static drop in sign-off | 2.18% VDD, 1.89% VSS | 2.73%, 3.02% |

The clock tree counts come from the own check's log, the power from
sign-off's `power` check at its TT corner on the workload run, and the cell
counts from sign-off. The hold cells were counted by name (`hold*`) by a
probe on each final database, which was not committed. The nine registers
of arbiter station 1 that stand in the channel after `u_bank0` are the
whole of the hub's tail. The tree stage feeds them from their clock gate in
the hub over `u_bank0`, and on the routed wires that branch comes 47.5 ps
after the hub's mean. Without them the hub would read 39.2 ps and 36.6 ps
of skew and 498.0 ps at the latest, an estimate from the measured arrivals.
The runs, with the tools' own lines, are in runs/release_1.2.rst.

## Release 1.1

Release 1.1 is tag `v1.1`, now history. Its layouts are bank-16 and
top-26, built by make from an empty build folder in a fresh clone of commit
c61208f, with the locked limits beside it. `make -j4 signoff RECORD=--record
SIGNOFF_JOBS=6` took 10,651 s and rebuilt every recorded figure of both runs
to the last digit. `make handoff` then refused the hand-off, because the top's
GDS key had been written before the bank's GDS existed and make streamed the
top out again after sign-off. Commit fd38b26 fixes the key. At that commit
`make signoff RECORD=--record` in the same clone redid no flow stage, ran the
top's sign-off and the own checks again with the same figures, and `make
handoff` passed. The tag adds documents and records to fd38b26.

`signoff run --release` in that clone passes the bank (28 checks). The top
fails there on ir alone, because a pending row does not count under the
release bars:

| pending row | reason |
|---|---|
| `asu_top:ir` | `tool:` sign-off counts each 64x28 SRAM at its Liberty power (about 3.2 mW) against the requirements' 1 mW, refuses a negative addition, and reads 2.73% (VDD) and 3.02% (VSS) at `u_sram_low`; `check_ir.tcl` at 1 mW reads 2.10% and 1.93% against 2.2%. The local SRAM grid of top-27 passes at 2.18% and 1.89% |
| `top_clock_tree` | own check: hub register skew 56.3 ps at SS and 56.1 ps at FF against 45 ps, hub registers up to 514.9 ps at SS against 500 ps, and `u_bank3` 23.2 ps after the hub's mean at FF against 20 ps |

The runs, with the tools' own lines, are in runs/release_1.1.rst.

## Release 1.0

Release 1.0 is tag `v1.0`, now history. Its layouts are run bank-16 and run top-16b, and
its figures come from one `make signoff RECORD=--record` at commit d84d554,
run from a fresh clone of that commit with `build/` on the kept results. Each
stage is keyed by the content of its inputs, so make redid no flow stage and
redid every check. `make handoff` ran from the same clone. At the tag the
flow, RTL, constraints and sign-off configuration are those of d84d554, apart
from the wording of the pending reasons, and the later commits change
documents, records and comments only.

`signoff run --release` was run at both levels on the same databases. The bank
passes the release bars. The top ends SIGNOFF FAIL there, with 27 checks
passed, because electrical, ir and macros fail under the release bars, where
a pending row does not count. These are the rows:

| pending row | reason |
|---|---|
| `asu_top:electrical` | 2 pins over the 320 ps slew limit at SS (worst 336.2 ps), two placement buffers left over the limit after the ECO's second round; none at TT and FF |
| `asu_top:ir` | `tool:` sign-off counts each 64x28 SRAM at its Liberty power (about 3.2 mW) against the requirements' 1 mW and reads 2.73% (VDD) and 3.03% (VSS) at that SRAM; `check_ir.tcl` at 1 mW reads 2.11% and 2.18% against 2.2% |
| `asu_top:macros` | the top is laid out on the bank's flow abstract without the M5 obstruction, which the abstract in the sign-off configuration keeps (runs/closure_macros.rst) |
| `flat_timing` | flat setup -117.7 ps at SS on the write bus bit `wq_planes[278]`, which runs 250 um without a repeater; six write bus bits miss the write budgets of `u_bank1` to `u_bank3` by 5.6 to 114.0 ps; four early outside delays below budget (up to 43.7 ps) |
| `top_clock_tree` | hub register skew 62.2 ps at SS and 51.0 ps at FF against the own 45 ps, and `u_bank3` 20.5 ps after the hub's mean at FF against 20 ps |
| `top_utilization` | 52.63% flat against 53%: the outline meets the 55,510 um2 goal, but the final layout holds 223 um2 fewer cells than the frozen design from which the goal was derived |

The full reasons, with each figure's source, were in `signoff/pending` at the
tag. Note that the flow at the tag does not rebuild top-16b, because it still
set the ECO's repeaters on wires over 160 um of the stopped trial top-16c
(runs/release_1.0.rst, Correction).

## Targets and results

Every figure of the top below comes from the recorded run of top-34, `make
-j4 signoff RECORD=--record SIGNOFF_JOBS=6` in a clone of the flow of commit
c6555c7 (runs/closure_top34.rst), and every figure of the bank from bank-16,
unless the row says otherwise. It ended with SIGNOFF PASS at both levels
(bank 27 checks, top 29 checks passed) and every own check passing.
Top-32's figures are in its record, and release 1.2's (top-28) in
runs/release_1.2.rst.

| target | limit | measured | source |
|---|---|---|---|
| core clock, bank | 888.9 ps, setup and hold in every mode at SS, TT and FF | setup +43.8 ps, hold +4.0 ps, extracted | sign-off, bank-16 |
| core clock, top | as above | setup +6.3 ps at SS, hold +16.9 ps at SS and +4.6 ps at FF, extracted | sign-off, top-34 |
| flat setup and hold across both levels | met | setup +6.3 ps at SS; hold +16.4 ps at SS and +4.0 ps at FF, in `func` and `shift` | `flat_timing.sh levels`, top-34 |
| partition budgets, four contexts | met | met: closest late +2.6 ps (`u_bank3`'s `wq_planes[4]`, SS), closest input early +14.8 ps (`u_bank0`'s `wq_planes[233]`, FF), closest output early +2.2 ps (`u_bank1`'s `rt_attr[0]`, SS) | `flat_timing.sh levels`, top-34 |
| attribute, two primitives in two banks | 1 cycle (100 x100) | 100 | bench `test=workload` |
| attribute, eight primitives | 4 cycles (400 x100) | 400 | bench `test=workload` |
| grant to shader port | 9 cycles, equal for all banks | 5 for every bank, on RTL and on the final netlist | `check_latency.sh` on the bench and on sign-off's gate-level runs |
| write holding depth | 2 to 5 | 5 | bench |
| outline, top | 55,510 um2 | 55,478 um2 (317.088 x 174.96 um) | sign-off goal, top-34 |
| utilization, top, flat | 53% | 53.07% (29,440.2 um2 of cells and SRAMs; top-32: 53.02%) | `check_utilization.tcl`, top-34 |
| plain channels | at most 10 um | 7.344 um | floorplan, top-29 (top-34 keeps the floorplan) |
| routing layers | bank M1 to M5, top M1 to M7 | as limited, routing clean | sign-off `routing` |
| static IR drop, bank | 0.3% | 0.14% | sign-off, bank-16 |
| static IR drop, top | 2.2% | 2.18% VDD and 1.89% VSS, both at `u_bank3`, on the local SRAM grid (sign-off counts each 64x28 SRAM at its Liberty power of about 3.2 mW); 2.10% and 1.84% with each 64x28 at 1 mW (`check_ir.tcl`) | sign-off `ir` and `check_ir.tcl`, top-34 |
| SLVT share | 35% per level | bank 0.23%, top 2.22% | `check_slvt.tcl`, top-34 |
| DRC and LVS | clean | 0 and clean at both levels | sign-off |
| clock pin slew | 60 ps at TT | 35.09 ps | sign-off `clocks`, top-34 |
| port register skew | 44.4 ps | 16.9 ps at SS, 13.0 ps at TT and 15.6 ps at FF, none of 1,813 registers over | sign-off `clocks`, top-34 |
| slew | 320 ps, and 200 ps into a bank input | none over at either level | sign-off `electrical` |
| clock tree, bank | 45 ps skew (own) | 29.5 ps at SS, 23.0 ps at FF | `check_clock_tree.tcl`, bank-16 |
| clock tree, top | 45 ps skew, 500 ps insertion, banks within 20 ps (own) | skew 39.3 ps at SS and 41.4 ps at FF, insertion 493.7 ps; banks -15.7 to -4.4 ps at SS and -0.5 to +12.7 ps at FF | `check_clock_tree.tcl`, top-34 |
| line and branch coverage | 90% | 100% and 100% at both levels | sign-off `coverage` |
| mutants, all and control | 85% and 70% | top 100% and 95%, bank 96.7% and 95% | sign-off `mutants` |
| power | none | 97.11 mW at TT on the sustained workload run `test=workload,seed=1` (each bank at its own run's 19.62 mW; top-32: 97.07 mW) | sign-off `power`, top-34 |
| placed cells | about 96,000 (estimate) | 72,749: 33,945 at the top and 9,701 in each bank | sign-off, top-34 |

The run table is `runs/runs.csv`, and the records of the closure work are
`runs/closure_*.rst`. Both levels' sign-off figures are recorded in
`runs/signoff.csv`, and the flat timing summaries are in `runs/flat_top34/`
(top-32: `runs/flat_top32/`, top-29: `runs/flat_top29/`, release 1.2: `runs/flat_top28/`, release 1.1: `runs/flat_top26/`, release
1.0: `runs/flat_top16b/`).
Figures that rest on the SRAMs' Liberty views are estimates, because the kit
ships those views for the typical corner only; the constraints derate the
SRAMs by 10% for that reason.

## What is closed and what is open

Closed: the specification and interface, the design review table, the RTL at
full size, the testbench with its reference model and a bank-level bench, the
four-state reset check, the waiting launch check, the two protocol models, the
constraints of both levels in both modes, sign-off of both levels (SIGNOFF
PASS), the delivered bank abstract in the top's final database, flat timing
with every partition budget at SS and FF in both modes, flat utilization, the
top's and the bank's clock trees, the own static drop check, every other own
check (each with a self-test that feeds it a bad input), and the hand-off
views of top-34 with the integration guide and the bus plan.

Open: no row of sign-off's pending list is left. The two rows of release
1.3, flat hold on the `scan_in[5]` path and the top's clock tree, were
closed by top-34's clock tail round (runs/closure_top34.rst), and the
earlier attempts at the clock tree are recorded in runs/closure_clock.rst,
runs/closure_top20.rst, runs/closure_top22.rst, runs/closure_clock_tail.rst,
runs/hub_repairs.rst, runs/closure_top30.rst and runs/closure_top32.rst.

The `asu_top:ir` row, a `tool:` row up to release 1.1, is gone. Sign-off
still counts each 64x28 SRAM at its Liberty power of about 3.2 mW against the
requirements' 1 mW and refuses a negative addition, but on the local SRAM
grid the top passes its `ir` check at 2.18% and 1.89% even so.

Weaknesses found by the design review and the run records, not fixed:

- On the local SRAM grid the top's worst drop is `u_bank3`'s own feed at
  2.18% on VDD, 0.15 mV below the limit, and no SRAM grid moves it. Earlier
  runs read 15.25 to 15.33 mV there (design review row 48).
- A register cut off from its clock gate by a bank, in a group of one, is
  still fed by a branch from the gate's output, behind the gate and the tree
  builder's delay buffers. Groups of two or more get a copy of the gate
  beside them since top-29. A copied or moved gate's enable net is repaired
  with the rest, and its timing was read only through sign-off's slack.
- The first retire pick of the hub repairs (commit 1556a80) read -141.3 ps
  of setup after the tree stage (top-29b), which no bench or lint step
  could show. Synthesis timing is first read at placement, where the
  replacement read -9.7 ps on the same loop.
- The banks' midpoint balance holds each bank within 10 ps of the hub's
  mean at the midpoint only, so one corner can reach half the SS-to-FF
  spread plus 10 ps, and no step of the flow checks the corners apart
  (design review row 49). In top-28 `u_bank3` read +21.0 ps at FF, in
  top-29 +18.9 ps, in top-32 +13.9 ps and in top-34 +12.7 ps.
- The path of a clock gate outside the hub whose registers stand inside it
  was never exercised, and legalization is not checked against the regions.
  A region's branch is padded on estimated wires, and the top's clock tail
  round takes a pad off again only on the latest register's path. The tree
  stage's line "clock pins behind cells other than a clock gate left to the
  tree" counts the two clock gates of `pclk`, which
  are left to the tree as they should be.
- On the tree stage's estimated wires the warp table SRAMs' clock lead over
  the hub's registers fell from about 110 to 95 ps at SS, with about 400
  more hold buffers at that stage. Their hold was not timed apart before
  routing. Sign-off's hold check passes at every corner in top-28, top-32
  and top-34.
- The scripts of the SRAM grid study, of the clock tail trace and of the
  probes that counted the hold cells and timed single registers in top-28
  were not committed. Their records (runs/closure_ir.rst,
  runs/closure_clock_tail.rst, runs/release_1.2.rst) say what they did.

- The bank's own hold checks count its minimum input and output delays from
  the reference register's early arrival, while flat timing counts the
  budgets from the mean of the bank's registers in context. The two checks
  do not add up to flat hold (by about 19 ps at FF and 33 ps at SS on
  `u_bank0`'s `rt_planes[5]`), so flat hold is the only check of the bank's
  edge paths (design review row 46).
- The budget steps estimate a bank's mean register clock from the view's
  latest register, and cover the error with fixed margins sized on
  `u_bank0` to `u_bank3` of top-25 and top-29 (11.8 ps for outputs, 12.3 to
  12.6 ps late and 9.1 to 11.0 ps early for inputs). They read no pin again
  after repair (design review row 47).
- The edge hold margins are fixed figures sized on top-22. The margin at the
  registers that capture bank outputs applies to every path into those
  clock pins, scan inputs included. In top-29 and top-31 the ECO's first
  round found about 1,150 hold violations, the worst at a return station
  scan input, and the split of that count was not traced. Top-33, which set
  the margin on the return bus outputs alone, failed sign-off's hold by
  1.25 ps on the `scan_in[5]` path that the margin holds in top-32
  (runs/closure_top32.rst).
- The bench's repairs run writes its directed cases as runs of the same
  shape (the `duplicates` tool on the change since release 1.2).
- `flow/lib/budgets.tcl` reads a pin's latest arrival and slack with the
  same lines in its output and input late budget steps, and its input early
  budget step sets and reports its min delays with the lines of the ECO's
  output early budget step (the `duplicates` tool on the change since
  top-30's records). Merging them changes the stage keys of both levels
  from the tree stage on, so it was left for a run that rebuilds them.

- The clock tail round's setup guard reads the registers behind a pad and
  not the enables of the clock gates behind it. In top-34 the pad that it
  took off left the enable of arbiter station 2's clock gate at +6.3 ps, the
  level's worst setup, where top-32 read +12.5 ps at the worst.
- The tail round holds all 492 input ports of the core clock 12 ps earlier
  for hold repair, where flat timing of top-32 had one port path short. It
  added 274 hold cells, and their split between the ports and the paths of
  the registers that it clocked earlier was not counted. The 12 ps is a
  fixed figure sized on top-32's flat means, not a figure that the round
  reads from the banks.
- `flow/lib/clock_tail.tcl` repeats lines of the ECO in several places (the
  setup of the session, the locking of the placed cells, taking a buffer off
  a clock path, and collecting and unrouting the changed nets), and its call
  of the partition steps repeats those of the tree stage and the ECO (the `duplicates` tool on the change since release
  1.3). Merging them into one procedure changes the stage keys of both
  levels, so it was left for a run that rebuilds them.

Sign-off keeps mutants 18 and 90 of the bank as survivors, because they
change only the return payload during the bank's reset, which the
specification leaves free. The own test `tests/bank_power_intent.sh` kills
both.

## Hand-off views

`make handoff` writes the views below into `build/handoff/` from the final
databases of both levels (for release 1.0, runs top-16b and bank-16) and
from sign-off's extraction, and lists each file
with its checksum, origin and command in `build/handoff/manifest.tsv`. The
set was last made from top-34 and bank-16, after the recorded sign-off of
both, in the clone of that run. Run
`make signoff` first, because the script refuses parasitics that sign-off
extracted from another database. The views are generated and never
committed. The integration guide (Views) says how each one was made and what
it leaves out.

| file | made by | contents |
|---|---|---|
| `gds/asu_top.gds`, `gds/asu_bank.gds` | the flow's GDS stage (`flow/lib/gds.sh`) | layouts of both levels, the top with the bank's cells |
| `lef/asu_top.lef` | `scripts/handoff_views.tcl` on the final database | abstract of the top |
| `lef/asu_bank.lef` | the flow's views stage (`flow/lib/abstract.tcl`) | the delivered bank abstract, with the M5 obstruction, which the top's final database carries |
| `lib/LEVEL_ss.lib`, `lib/LEVEL_ff.lib` | `flow/lib/timing_model.tcl` (bank), `scripts/handoff_views.tcl` with `scripts/view_limits.tcl` (top), one corner a session, from an SDC without a driving cell on `clk` | timing views at SS and FF, with a slew limit on every signal pin (bank inputs 200 ps, top inputs 100 ps, outputs 320 ps) |
| `netlist/LEVEL.v` | the flow's final stage | gate-level netlists |
| `spef/LEVEL_CORNER.spef` | sign-off's extraction (SS, TT, FF) | parasitics of each signed-off corner |
| `sdc/LEVEL_func.sdc`, `sdc/LEVEL_shift.sdc` | `scripts/handoff_views.tcl` from `constraints/` | constraints of both modes |
| `pins/LEVEL.EDGE.pins`, `pins/asu_top.asu_bank.*` | `scripts/pin_order.tcl` on the final databases | pin order of every edge (name, layer, position) and the banks' placement and pin landings |
| `budgets/asu_bank.GROUP.budget` | `scripts/port_budgets.py` | input and output delay, clock and mode of each bank port group in all four contexts, cross-checked against the bank's constraints and the top's placement |

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off
command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, and
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. The protocol models also
need Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command (701 s in a fresh clone of commit 4895913 with an empty HOME, 913 s at 54b70fe beside two layout runs, 1,056 s at 0ba3b4a beside the release bars of release 1.2, 787 s at 162e83b on 8 CPUs beside a layout run, 1,241 s at 8f5ff82 on 4 CPUs beside sign-off, 606 s at d11a5c0): sign-off's lock, design, bench, mutant and coverage checks of both levels, the bank through global placement with its checks, early constraint and tap checks of both levels on their stitched placement, the floorplan and scan checks of both placed levels (with the bank's views taken from placement), the four-state reset check and the waiting launch check |
| `make bank`, `make top` | each level to GDS, with the bank's abstract and timing views |
| `make signoff` | both levels to GDS, `signoff` at both levels, then the project's own checks; `RECORD=--record` renews `runs/signoff.csv`. The bank's run is kept while its inputs stand; remove `build/checks` to repeat it |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make four-state` | the Icarus reset check |
| `make launch-wait` | the Icarus check of a waiting launch's timing |
| `make images` | placement and routed pictures of both levels |
| `make handoff` | hand-off views of both levels into `build/handoff/` (GDS, LEF, Liberty at SS and FF, netlists, sign-off's SPEF of each corner, SDC of func and shift, pin orders, the bank's port budgets and a manifest); run `make signoff` first |
| `make model` | the Murphi protocol models (outside CI) |

Each flow stage saves a database under `build/` and is redone only when the
content of its inputs or its thread count changes. Placement, repair and the
detailed router repeat exactly only at a fixed thread count, so the Makefile
pins one for each level and stage (`asu_bank_threads`, its per-stage
exceptions, and `asu_top_threads`): the bank runs at 6, and 8 from the
post-route ECO on, the top at 6. The post-route ECO runs in two rounds in one
make step, and at the top the clock tail round follows in the same step.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/`, `model/asu_ref.sv` | the top-level testbench with its reference model, and the bank-level testbench |
| `model/` | the Murphi protocol models |
| `tests/` | the four-state reset check, the waiting launch check with its planted fault (`tests/faults/`), the scan shift check, the bank's power-intent test, the snapshot handshake monitor, the mutant port comparison and the self-test of the own checks |
| `constraints/` | SDC of both levels, modes selected by `SIGNOFF_MODE` |
| `flow/` | the Tcl flow library and each level's setup, floorplan and power grid |
| `scripts/` | the floorplan, SLVT, utilization, clock tree, IR and latency checks, flat timing with its list of unannotated drivers, the bump source generator, and the hand-off views, pin orders and port budgets |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, bus plan, design review, verification, integration guide, protocol models |
| `runs/` | run table, run records and layout pictures |
