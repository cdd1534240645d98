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

![Placed top level: hub at the west end, the four banks eastward, the monitor gap between u_bank1 and u_bank2](runs/asu_top_place.png)

The design is **not signed off**. The bank partition is: its GDS passes every
`signoff` check (SIGNOFF PASS, run bank-11, rebuilt from an empty build folder
with the same figures and recorded again with top-12). The top, run top-12,
is routed on the frozen RTL, repaired by its post-route ECO, routed again,
and taken through fill, GDS and a recorded sign-off run (`make signoff`). Its
DRC, LVS and routing checks are clean; its misses are listed below and in
`signoff/pending`.

The RTL is frozen as of commit 3da8d1a. From here on, a change to the RTL
needs a reason from a report, a review or a failing test, given in its commit.
Runs top-9 to top-12 are top runs on the frozen RTL.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, bank | 888.9 ps | setup +36.6 ps, hold +3.4 ps, all modes and corners, extracted | sign-off of bank-11 |
| core clock, top | 888.9 ps | setup -174.2 ps at SS, hold -29.9 ps at SS and -29.8 ps at FF, extracted | sign-off of top-12 |
| attribute, two primitives in two banks | 100 (x100 cycles) | 100 | bench `test=workload` |
| attribute, eight primitives | 400 (x100 cycles) | 400 | bench `test=workload` |
| read latency spread over banks | 0 | 0 | bench `test=workload` |
| grant to shader port | 9 cycles, equal for all banks | 5 for every bank | bench `test=workload` |
| utilization, top, flat | 53% | 49.21% final, with the routed banks (outline 341.71 x 174.96 um) | top-12, bank-11 (`check_utilization.tcl`) |
| utilization, bank | | 63.2% | sign-off of bank-11 |
| SLVT share | 35% per level | bank 0.2%, top 1.76% (final) | bank-11, top-12 (`check_slvt.tcl`) |
| static IR drop, bank | 0.5% | 0.15% | sign-off of bank-11 |
| DRC and LVS, bank | clean | 0 and 0 | sign-off of bank-11 |
| static IR drop, top | 2.0% | 2.80% VDD, 4.03% VSS with each 64x28 at 1 mW and each bank at 19.51 mW (`check_ir.tcl`); sign-off reads 5.09% and 6.23% with 4.16 mW per SRAM | top-12 |
| DRC and LVS, top | clean | 0 and 0 | sign-off of top-12 |
| clock skew, bank | 45 ps (own check) | 64.0 ps at SS, 43.0 ps at FF | `check_clock_tree.tcl` on bank-11 |
| hub to bank clock balance | about 20 ps | banks' register means 508.9 to 518.6 ps against the hub's 514.5 ps at SS (flat timing); `check_clock_tree.tcl` reads the banks' view midpoints 62 to 72 ps early | top-12 |
| line and branch coverage | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| mutants, all and control | 85% and 70% | top 100% and 100%, bank 97% and 90% | `signoff run --only mutants` |
| global-route overflow, top | none | 1,533 after the tree, 1,561 after the ECO; the ECO's detailed route left 0 violations after 9 rounds | top-12 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 20 passed; see `signoff/pending` for each miss and its figure | `make signoff RECORD=--record` on top-12 |

Bank-11 and top-8 to top-12 are rows of `runs/runs.csv` (bank-11 and top-10
to top-12 on the RTL of 3da8d1a); their records, which give the flow changes,
are `runs/asu_bank_route.rst` and `runs/asu_top_route.rst`, and both levels'
sign-off figures are recorded in `runs/signoff.csv`. The flat timing
summaries of top-12 are in `runs/flat_top12/` (those of top-10 in
`runs/flat_top10/`). Figures that rest on the SRAMs' Liberty
views are estimates, because the kit ships those views for the typical corner
only; the constraints derate the SRAMs by 10% for that reason.

## What is closed and what is open

Closed: the specification and interface, the design review table, the RTL at
full size and frozen, the testbench with its reference model, the four-state
reset check, the two protocol models, the constraints of both levels in both
modes, the bank through GDS and sign-off, the top through detailed routing,
fill and GDS, and the project's own checks (scan shift, flat timing, SLVT,
utilization, clock tree, latency), each with a self-test that feeds it a bad
input.

Open (each miss is a row of `signoff/pending` with its figure):

- The top's sign-off (top-12, `make signoff RECORD=--record`) ends SIGNOFF
  FAIL with 20 checks passed. DRC, LVS, routing, structure, equiv, rtl,
  crossings, levels and record pass. Slack (setup -174.2 ps at SS, hold
  -29.9 ps), electrical (531 slew pins at SS), clocks (port skew 54.1 ps),
  ir and macros stay open.
- Top timing after the ECO. The ECO repairs on the first route's wires and
  then routes every net afresh, because its incremental route did not
  converge (5,735 violations after 8 rounds); the new wires cost setup
  (-124.3 ps before the ECO, -174.2 ps after), on the path to the enable of
  the `g_station[3]` clock gate. A second repair on the new wires is the next
  step.
- Static IR drop. The locked `macro_mw` of 1 mW is added by sign-off's `ir`
  check to the 3.16 mW that the 64x28 SRAM's Liberty gives, so it reads each
  SRAM at 4.16 mW against the 1 mW of the requirements; that limit misstates
  the requirement. `scripts/check_ir.tcl` draws each 64x28 at exactly 1 mW and
  each bank at 19.51 mW (its SRAMs at 6 mW each and its cells from the bank's
  sign-off run), and reads 2.80% and 4.03% on top-12 against 2.0%, worst at
  bank terminals, so the grid misses either way. The VSS bump rows are
  sparser than the VDD rows (32 bumps against 45, and no VSS M9 strap east of
  x 310 um).
- Flat timing (`flat_timing.sh levels`, all four corner and mode runs):
  hold misses of up to 12.2 ps on the return buses of `u_bank0` and
  `u_bank1`, and three ports over their budget at SS (see the bus plan).
- Utilization at the top is 49.21% against the 53% target. The banks cannot
  be narrower than their SRAM columns, and the hub was widened to 75.6 um to
  relieve its vertical layers (see the specification, Utilization).
- The bank's register skew is 64.0 ps at SS, over the 45 ps of the own check.
  The top's is 133.8 ps at SS, with insertion up to 585.0 ps against 500 ps.
  `check_clock_tree.tcl` judges a bank by the midpoint of its view's clock
  tree paths (58.9 and 231.2 ps at SS); for `u_bank3` that midpoint lies
  53 ps before the register mean that flat timing gives, so the check's bank
  balance item does not measure the registers.
- The macros check compares the top against the bank's delivered abstract,
  while the top was laid out with a copy without the M5 obstruction, because
  the global router halves M6 over a macro's M5 obstruction.
- The APB snapshot can be copied while it changes, when a core reset ends
  during a copy (see the specification, APB registers). It was found by
  reading the RTL, and the frozen RTL keeps it.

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
| `make model` | the Murphi protocol models (outside CI) |

Each flow stage saves a database under `build/` and is redone only when the
content of its inputs or its thread count changes. Placement, repair and the
detailed router repeat exactly only at a fixed thread count, so the Makefile
pins one for each level and stage (`asu_bank_threads`, its per-stage
exceptions, and `asu_top_threads`): the bank runs at the counts that built the
signed-off bank-11 (6, and 8 from the post-route ECO on), the top at 6.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/`, `model/asu_ref.sv` | the testbench and its reference model |
| `model/` | the Murphi protocol models |
| `tests/` | the four-state reset check, the scan shift check and the self-test of the own checks |
| `constraints/` | SDC of both levels, modes selected by `SIGNOFF_MODE` |
| `flow/` | the Tcl flow library and each level's setup, floorplan and power grid |
| `scripts/` | the floorplan, SLVT, utilization, clock tree, IR and latency checks, flat timing, and the bump source generator |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, bus plan, design review, verification, protocol models |
| `runs/` | run table, run records and layout pictures |
