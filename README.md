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

![Routed top level (run top-26): the hub at the west end with its two warp table SRAMs, the four banks eastward as outlines, the long buses on M6 (violet) over the banks, M7 (blue) and the hub's M5 (green)](runs/asu_top_final.png)

The bank partition is signed off (SIGNOFF PASS, run bank-16). The top on main
and in release 1.1, run top-26 on the 317.088 x 174.96 um outline, is routed,
filled and streamed out. Its flow routes the bank clock trunk on straight M6
guides. Its post-route ECO pulls in the latest port registers, repairs hold
with extra margin at the partitions' edges and holds the partitions' outputs
to their late and early budgets, and its final database carries the delivered
bank abstract. In the release run, setup reads +23.3 ps at SS and hold +6.0 ps
at FF, port register skew is at most 27.3 ps, and every sign-off check passes
but ir, which stays a `tool:` row (SIGNOFF OPEN, 28 checks passed). Flat
timing passes at SS and FF in both modes, with every partition budget met. The
own checks of static drop, flat utilization, latency, scan shift, SLVT,
four-state reset, bank power intent and the bank's clock tree pass as well,
while that of the top's clock tree fails. The top is therefore not signed
off. That takes one recorded run that reads SIGNOFF PASS at both levels with
every own check passing, and until then every miss is a row of
`signoff/pending` with its figure and cause.

A supply grid of their own over the two warp table SRAMs (the top's setting
`sram_grid local`, off by default) brings sign-off's drop to 2.18% on VDD and
1.89% on VSS. Run top-27 was built on it from an empty build and passes
sign-off at both levels, but it misses one early budget of `u_bank0` by
0.9 ps at FF in flat timing and its hub clock skew rose to 80.6 ps, so it
was not released (runs/closure_ir.rst).

The RTL is frozen as of commit 3da8d1a, with one change since: the APB
snapshot request is held through a core reset while its copy is in flight
(commit 5810ba0, for the hazard that the specification's APB registers
section describes). A change to the RTL needs a reason from a report, a
review or a failing test, given in its commit.

## Release 1.1

Release 1.1 is tag `v1.1`, the current release. Its layouts are bank-16 and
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

Every figure below comes from the release 1.1 run, `make -j4 signoff
RECORD=--record SIGNOFF_JOBS=6` from an empty build in a fresh clone of
commit c61208f and again at fd38b26 in the same clone (runs/release_1.1.rst),
on bank-16 and top-26, unless the row says otherwise. Both runs ended with
SIGNOFF OPEN for the top (28 checks passed; open: ir), the first with
SIGNOFF PASS for the bank (27 checks passed), which the second kept, and in
both only the top's clock tree failed of the own checks. Top-26's figures equal those of its first recorded run at commit
d979a0b, where it was top-22's routed database with the post-route ECO of
commit 1c64081.

| target | limit | measured | source |
|---|---|---|---|
| core clock, bank | 888.9 ps, setup and hold in every mode at SS, TT and FF | setup +43.8 ps, hold +4.0 ps, extracted | sign-off, bank-16 |
| core clock, top | as above | setup +23.3 ps at SS (`read_warp[0]` to `u_hub.u_read.wait_count[1]`), hold +6.0 ps at FF, extracted | sign-off, top-26 |
| flat setup and hold across both levels | met | setup +23.3 ps at SS; hold +16.4 ps at SS and +4.0 ps at FF | `flat_timing.sh levels`, top-26 |
| partition budgets, four contexts | met | every late budget met (worst write +1.7 ps into `u_bank3`, `rt_valid` of `u_bank3` +22.1 ps); every early budget met, the return outputs' worst `u_bank1`'s `rt_attr[2]` (+13.4 ps at SS) and `u_bank0`'s `rt_credit` (+14.8 ps at SS, +15.8 ps at FF; top-25: -49.2 and -22.9 ps on 201 pins of `u_bank0`) and the inputs' worst `u_bank0`'s `rst_n` (+2.7 ps at FF) | `flat_timing.sh levels`, top-26 |
| attribute, two primitives in two banks | 1 cycle (100 x100) | 100 | bench `test=workload` |
| attribute, eight primitives | 4 cycles (400 x100) | 400 | bench `test=workload` |
| grant to shader port | 9 cycles, equal for all banks | 5 for every bank, on RTL and on the final netlist | `check_latency.sh` on the bench and on sign-off's gate-level runs |
| write holding depth | 2 to 5 | 5 | bench |
| outline, top | 55,510 um2 | 55,478 um2 (317.088 x 174.96 um) | sign-off goal, top-26 |
| utilization, top, flat | 53% | 53.15% (29,489.2 um2 of cells and SRAMs); the ECO's hold buffers added 113.1 um2 to top-22's 52.95% | `check_utilization.tcl`, top-26 |
| plain channels | at most 10 um | 7.344 um | floorplan, top-26 |
| routing layers | bank M1 to M5, top M1 to M7 | as limited, routing clean | sign-off `routing` |
| static IR drop, bank | 0.3% | 0.14% | sign-off, bank-16 |
| static IR drop, top | 2.2% | 2.10% VDD, 1.93% VSS with each 64x28 at 1 mW (`check_ir.tcl`); sign-off reads 2.73% and 3.02% with its 3.2 mW, and 2.18% and 1.89% on the local SRAM grid of top-27 | top-26, top-27 |
| SLVT share | 35% per level | bank 0.23%, top 1.35% | `check_slvt.tcl`, top-26 |
| DRC and LVS | clean | 0 and clean at both levels | sign-off |
| clock pin slew | 60 ps at TT | 31.96 ps | sign-off `clocks`, top-26 |
| port register skew | 44.4 ps | 21.4 ps at SS, 25.7 ps at TT and 27.3 ps at FF, none of 1,815 registers over (worst at SS `u_hub.u_read.u_return.g_port[1].planes[377]`) | sign-off `clocks`, top-26 |
| slew | 320 ps, and 200 ps into a bank input | none over at either level | sign-off `electrical` |
| clock tree, bank | 45 ps skew (own) | 29.5 ps at SS, 23.0 ps at FF | `check_clock_tree.tcl`, bank-16 |
| clock tree, top | 45 ps skew, 500 ps insertion, banks within 20 ps (own) | skew 56.3 ps (SS) and 56.1 ps (FF), insertion 514.9 ps, banks -1.7 to +11.8 ps at SS and +3.6 to +23.2 ps at FF | `check_clock_tree.tcl`, top-26 |
| line and branch coverage | 90% | 100% and 100% at both levels | sign-off `coverage` |
| mutants, all and control | 85% and 70% | top 100% and 95%, bank 96.7% and 95% | sign-off `mutants` |
| power | none | 97.4 mW at TT on the sustained workload run `test=workload,seed=1` (each bank at its own run's 19.6 mW) | sign-off `power`, top-26 |
| placed cells | about 96,000 (estimate) | 72,082: 33,278 at the top and 9,701 in each bank | sign-off, top-26 |

The run table is `runs/runs.csv`, and the records of the closure work are
`runs/closure_*.rst`. Both levels' sign-off figures are recorded in
`runs/signoff.csv`, and the flat timing summaries are in `runs/flat_top26/`
(release 1.0: `runs/flat_top16b/`).
Figures that rest on the SRAMs' Liberty views are estimates, because the kit
ships those views for the typical corner only; the constraints derate the
SRAMs by 10% for that reason.

## What is closed and what is open

Closed: the specification and interface, the design review table, the RTL at
full size, the testbench with its reference model and a bank-level bench, the
four-state reset check, the two protocol models, the constraints of both
levels in both modes, the bank through sign-off, the top through GDS with its
outline goal, setup, hold, slew, clock slew and port register skew passing
sign-off, the delivered bank abstract in the top's final database, flat
timing at SS and FF in both modes with every partition budget, flat
utilization, the own static drop check, the project's own checks (each with
a self-test that feeds it a bad input), and the hand-off views of top-26
with the integration guide and the bus plan.

Open, each a row of `signoff/pending`:

- The top's clock tree in the own check, with hub register skew 56.3 ps at
  SS and 56.1 ps at FF against 45 ps, hub registers at 458.6 to 514.9 ps at
  SS against 500 ps, and `u_bank3` 23.2 ps after the hub's mean at FF
  against 20 ps in top-26, as in top-25 and top-23 (top-22: 54.7, 54.9,
  513.2 and 23.0 ps). The latest hub registers hang on the tree buffers in
  the channel after `u_bank0`, where the tree builder clustered the arbiter
  and return gates (runs/closure_top22.rst).
- Static IR drop at the top, a `tool:` row. Sign-off (1.6 and 1.6d) reads
  2.73% on VDD and 3.02% on VSS at `u_sram_low`, because it counts each
  64x28 SRAM at its Liberty power of about 3.2 mW, and it refuses a
  negative addition that would bring the SRAM to 1 mW. The own check at the
  required 1 mW reads 2.10% and 1.93% and passes. With a grid of their own
  over the SRAMs (`sram_grid local`), run top-27 passes sign-off at both
  levels at 2.18% and 1.89%, but it misses one early budget of `u_bank0` by
  0.9 ps at FF in flat timing and its hub clock skew rose to 80.6 ps at SS,
  so it was not released. Those two are the next top run's work on that grid
  (runs/closure_ir.rst).

Flat timing, which missed `u_bank0`'s return early budget up to top-25, passes
in top-26, after the ECO's second round put a hold cell behind each short
output of `u_bank0` (runs/closure_top23.rst).

Weaknesses found by the design review and the run records, not fixed:

- On the local SRAM grid the top's worst drop is `u_bank3`'s own feed at
  2.18% on VDD, 0.15 mV below the limit, and no SRAM grid moves it. Earlier
  runs read 15.25 to 15.33 mV there (design review row 48).
- The top's clock tree tail rests on one clock buffer that the tree builder
  places in the channel after `u_bank0`. Its place moves with any ECO
  legalization, and in top-27 a move of 5.1 um made the tail 25 ps later.
- The scripts of the SRAM grid study and of the clock tail trace were not
  committed. Their records (runs/closure_ir.rst, runs/closure_clock_tail.rst)
  say what they did.

- The bank's own hold checks count its minimum input and output delays from
  the reference register's early arrival, while flat timing counts the
  budgets from the mean of the bank's registers in context. The two checks
  do not add up to flat hold (by about 19 ps at FF and 33 ps at SS on
  `u_bank0`'s `rt_planes[5]`), so flat hold is the only check of the bank's
  edge paths (design review row 46).
- The ECO's early budget step estimates the bank's mean register clock from
  the view's latest register (11.8 ps late on `u_bank0`), covers it with a
  fixed 17 ps margin sized on `u_bank0`, and reads no output again after
  repair (design review row 47).
- The ECO's edge margins are fixed figures sized on top-22 and apply to every
  path into those clock pins, scan inputs included.
- `flow/lib/eco.tcl` reads the SDC's derates and the partitions' mean
  register clock twice, in the late and the early budget steps, and has a
  duplicated clock path walk and hold test in its port register step.
  Merging them changes the ECO's key, so they were left for the next run.

Sign-off keeps mutants 18 and 90 of the bank as survivors, because they
change only the return payload during the bank's reset, which the
specification leaves free. The own test `tests/bank_power_intent.sh` kills
both.

## Hand-off views

`make handoff` writes the views below into `build/handoff/` from the final
databases of both levels (for release 1.0, runs top-16b and bank-16) and
from sign-off's extraction, and lists each file
with its checksum, origin and command in `build/handoff/manifest.tsv`. The
set in the build folder was last made from top-26 and bank-16, after the
recorded sign-off of both. Run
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
| `make ci` | the test command (701 s in a fresh clone of commit 4895913 with an empty HOME, 913 s at 54b70fe beside two layout runs): sign-off's lock, design, bench, mutant and coverage checks of both levels, the bank through global placement with its checks, early constraint checks of both levels, the floorplan and scan checks of both placed levels (with the bank's views taken from placement), and the four-state reset check |
| `make bank`, `make top` | each level to GDS, with the bank's abstract and timing views |
| `make signoff` | both levels to GDS, `signoff` at both levels, then the project's own checks; `RECORD=--record` renews `runs/signoff.csv`. The bank's run is kept while its inputs stand; remove `build/checks` to repeat it |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make four-state` | the Icarus reset check |
| `make images` | placement and routed pictures of both levels |
| `make handoff` | hand-off views of both levels into `build/handoff/` (GDS, LEF, Liberty at SS and FF, netlists, sign-off's SPEF of each corner, SDC of func and shift, pin orders, the bank's port budgets and a manifest); run `make signoff` first |
| `make model` | the Murphi protocol models (outside CI) |

Each flow stage saves a database under `build/` and is redone only when the
content of its inputs or its thread count changes. Placement, repair and the
detailed router repeat exactly only at a fixed thread count, so the Makefile
pins one for each level and stage (`asu_bank_threads`, its per-stage
exceptions, and `asu_top_threads`): the bank runs at 6, and 8 from the
post-route ECO on, the top at 6. The post-route ECO runs in two rounds in one
make step.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/`, `model/asu_ref.sv` | the top-level testbench with its reference model, and the bank-level testbench |
| `model/` | the Murphi protocol models |
| `tests/` | the four-state reset check, the scan shift check, the bank's power-intent test, the snapshot handshake monitor, the mutant port comparison and the self-test of the own checks |
| `constraints/` | SDC of both levels, modes selected by `SIGNOFF_MODE` |
| `flow/` | the Tcl flow library and each level's setup, floorplan and power grid |
| `scripts/` | the floorplan, SLVT, utilization, clock tree, IR and latency checks, flat timing with its list of unannotated drivers, the bump source generator, and the hand-off views, pin orders and port budgets |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, bus plan, design review, verification, integration guide, protocol models |
| `runs/` | run table, run records and layout pictures |
