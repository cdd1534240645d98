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

![Routed top level (run top-15b): the hub at the west end with its two warp table SRAMs, the four banks eastward as outlines, the long buses on M6 (violet) over the banks, M7 (blue) and the hub's M5 (green)](runs/asu_top_final.png)

The design is **not signed off**. The bank partition is: its GDS passes every
`signoff` check (SIGNOFF PASS, run bank-15, recorded in `runs/signoff.csv`).
The top, run top-15b, is routed with its two-round post-route ECO and taken
through fill, GDS and a recorded sign-off run (`make signoff RECORD=--record`).
Its setup and hold pass at every corner and mode, and its DRC, LVS, routing,
structure, equivalence and crossing checks are clean. Every miss is a row of
`signoff/pending` with its figure and cause.

The RTL is frozen as of commit 3da8d1a, with one change since: the APB
snapshot request is held through a core reset while its copy is in flight
(commit 5810ba0, for the hazard that the specification's APB registers
section describes). A change to the RTL needs a reason from a report, a
review or a failing test, given in its commit.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, bank | 888.9 ps | setup +52.8 ps, hold +5.0 ps, all modes and corners, extracted | sign-off of bank-15 |
| core clock, top | 888.9 ps | setup +7.9 ps, hold +3.0 ps (worst of SS, TT and FF in both modes), extracted | sign-off of top-15b |
| attribute, two primitives in two banks | 100 (x100 cycles) | 100 | bench `test=workload` |
| attribute, eight primitives | 400 (x100 cycles) | 400 | bench `test=workload` |
| read latency spread over banks | 0 | 0 | bench `test=workload` |
| grant to shader port | 9 cycles, equal for all banks | 5 for every bank | bench `test=workload`, `check_latency.sh` |
| outline, top | 55,510 um2 | 59,786 um2 (341.712 x 174.96 um); the 317.088 um outline (55,478 um2) routed in top-13 E2 and top-14 E3 but is not signed off | top-15b |
| utilization, top, flat | 53% | 49.14% final, with the routed banks (outline 341.712 x 174.96 um) | top-15b (`check_utilization.tcl`) |
| SLVT share | 35% per level | bank 0.22%, top 2.66% | bank-15, top-15b (`check_slvt.tcl`) |
| static IR drop, bank | 0.3% | 0.14% | sign-off of bank-15 |
| static IR drop, top | 2.2% | 1.92% VDD, 1.83% VSS with each 64x28 at 1 mW and each bank at its sign-off power (`check_ir.tcl`); sign-off reads 2.67% and 2.91% at a warp table SRAM, which it counts at its Liberty power of about 3.2 mW | top-15b |
| DRC and LVS, bank | clean | 0 and 0 | sign-off of bank-15 |
| DRC and LVS, top | clean | 0 and 0 | sign-off of top-15b |
| clock skew, bank | 45 ps (own check) | 31.9 ps at SS, 22.9 ps at FF | `check_clock_tree.tcl` on bank-15 |
| clock tree, top | 45 ps skew, 500 ps insertion, banks within 20 ps (own check) | hub register skew 110.9 ps at SS and 88.7 ps at FF, insertion up to 538.9 ps; the banks' registers 20.6 to 52.5 ps after the hub's mean | `check_clock_tree.tcl` on top-15b |
| line and branch coverage | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| mutants, all and control | 85% and 70% | top 100% and 100%, bank 96.7% and 95% (with the bank testbench) | `signoff run --only mutants` |
| global-route overflow, top | none | 7 after the tree (1,533 in top-12), 0 routing violations after the first detailed route | top-15 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks pass; open: goals (outline), electrical (118 slew pins at SS), clocks (clock pin slew and one port register), ir (tool row) and macros; see `signoff/pending` | `make signoff` on top-15b, figures recorded by its `RECORD=--record` run |

The run table is `runs/runs.csv`, and the records of this closure work are
`runs/closure_*.rst` (routing, setup, outline, ECO, IR, macros). Earlier
records are `runs/asu_bank_route.rst` and `runs/asu_top_route.rst`. Both
levels' sign-off figures are recorded in `runs/signoff.csv`, and the flat
timing summaries of top-15b are in `runs/flat_top15b/`. Figures that rest on
the SRAMs' Liberty views are estimates, because the kit ships those views
for the typical corner only; the constraints derate the SRAMs by 10% for that
reason.

## What is closed and what is open

Closed: the specification and interface, the design review table, the RTL at
full size, the testbench with its reference model and a bank-level bench, the
four-state reset check, the two protocol models, the constraints of both
levels in both modes, the bank through GDS and sign-off, the top through
detailed routing, the ECO, fill and GDS, the project's own checks (scan shift,
flat timing with every unannotated driver listed, SLVT, utilization, clock
tree judged by the banks' registers, static IR drop, latency, the bank's
power intent), each with a self-test that feeds it a bad input, and the
hand-off views (`make handoff`) with the integration guide.

Open (each miss is a row of `signoff/pending` with its figure):

- Outline. The top is 341.712 um long (59,786 um2) against the goal of
  55,510 um2. The 317.088 um outline that the specification derives routed in
  top-13 E2 and top-14 E3, and top-15's run of it (E5) stopped in OpenROAD's
  slew repair with signal 11 right after scan stitching. A fix that tells the
  timer about the netlist change before the repair touches both levels'
  placement stage and was left for the next run. Flat utilization is 49.14%
  against 53% for the same reason.
- Top clock tree. The hub's registers spread from 428.0 to 538.9 ps at SS
  (110.9 ps of skew), and the banks' registers come 20.6 to 52.5 ps after the
  hub's mean, because the tree stage balances them on estimated wires and the
  ECO can delay a bank's feed but not the hub. Sign-off's clocks check finds
  29 clock pins over 60 ps of slew at TT and one port register 74.8 ps from
  the mean, all in arbiter stations behind the ECO's clock splits.
- Slew. 118 pins are over 320 ps at SS (worst 370.8 ps), none at TT and FF.
- Flat timing (`flat_timing.sh levels` on top-15b with bank-15): setup
  -15.0 ps at SS in func on an input path that sign-off, with the bank's
  view, reads at +5.3 ps; hold +7.3 ps at SS and -1.4 ps at FF. The return bus of `u_bank2` misses its
  budget on `rt_valid` by 106.5 ps, and `u_bank0`'s `rt_mask[6]` comes 40.7 ps
  early, with the banks' clocks late against the hub's.
- Static IR drop. Sign-off's `ir` check counts each warp table SRAM at its
  Liberty power at the workload (about 3.2 mW) against the 1 mW of the
  requirements and reads 2.67% and 2.91% at that SRAM. `check_ir.tcl` at 1 mW
  reads 1.92% and 1.83% against 2.2%, so the row is a `tool:` row.
- Macros. The top is laid out on the bank's flow abstract without its M5
  obstruction, which the delivered abstract keeps. An abstract with only the
  bank's own M5 shapes would still halve M6 over half the gcells of a bank
  (runs/closure_macros.rst).
- Mutants 18 and 90 of the bank change only the return payload during the
  bank's reset, which the specification leaves free, so sign-off keeps them as
  survivors. The own test `tests/bank_power_intent.sh` kills both.
- A BUFx6f (`wire11220`) that placement's slew repair put on the `clk` port
  net drives nothing since the tree took its loads. Flat timing lists it with
  that reason, and the flow does not remove it yet.
- Budgets and the bus plan's flat slack table, the integration guide's
  figures and the hand-off views have not been regenerated from top-15b.
  The release (`signoff run --release`) has not been run.

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off
command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, and
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. The protocol models also
need Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks of both levels, the bank through global placement with its checks, early constraint checks of both levels, the floorplan and scan checks of both placed levels (with the bank's views taken from placement), and the four-state reset check |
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
