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
`signoff` check (SIGNOFF PASS, run bank-11). The top, run top-10, is routed
on the frozen RTL and taken through the post-route ECO; the section on what
is open gives how far its fill, GDS and sign-off got.

The RTL is frozen as of commit 3da8d1a. From here on, a change to the RTL
needs a reason from a report, a review or a failing test, given in its commit.
Runs top-9 and top-10 are the first top runs on the frozen RTL.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, bank | 888.9 ps | setup +36.6 ps, hold +3.4 ps, all modes and corners, extracted | sign-off of bank-11 |
| core clock, top | 888.9 ps | flat, extracted, no ECO: setup -85.6 ps at SS, hold -84.3 ps at SS and -61.2 ps at FF (func) | top-10 with bank-11, `flat_timing.sh run` |
| attribute, two primitives in two banks | 100 (x100 cycles) | 100 | bench `test=workload` |
| attribute, eight primitives | 400 (x100 cycles) | 400 | bench `test=workload` |
| read latency spread over banks | 0 | 0 | bench `test=workload` |
| grant to shader port | 9 cycles, equal for all banks | 5 for every bank | bench `test=workload` |
| utilization, top, flat | 53% | 47.97% at placement, with the routed banks (outline 341.71 x 174.96 um) | top-10, bank-11 |
| utilization, bank | | 63.2% | sign-off of bank-11 |
| SLVT share | 35% per level | bank 0.2%, top 1.53% (final) | bank-11, top-10 (`check_slvt.tcl`) |
| static IR drop, bank | 0.5% | 0.15% | sign-off of bank-11 |
| DRC and LVS, bank | clean | 0 and 0 | sign-off of bank-11 |
| clock skew, bank | 45 ps (own check) | 64.0 ps at SS, 43.0 ps at FF | `check_clock_tree.tcl` on bank-11 |
| hub to bank clock balance | about 20 ps | banks 52 to 72 ps early at SS on extracted wires (estimate at the tree: -5.6 to +11.2 ps) | top-10, flat |
| line and branch coverage | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| mutants, all and control | 85% and 70% | top 100% and 100%, bank 97% and 90% | `signoff run --only mutants` |
| global-route overflow, top | none | 582 at placement, 763 after the tree; detailed route left 21 violations after 21 rounds | top-10 |
| top sign-off | SIGNOFF PASS | failing; see `signoff/pending` for each miss and its figure | `signoff run signoff/asu_top.toml` on top-10 |

Bank-11, top-8, top-9 and top-10 are rows of `runs/runs.csv` (bank-11 and
top-10 on the RTL of 3da8d1a); their records, which give the flow changes,
are `runs/asu_bank_route.rst` and `runs/asu_top_route.rst`, and the bank's
sign-off figures are recorded in `runs/signoff.csv`. The flat timing reports
of top-10 are in `runs/flat_top10/`. Figures that rest on the SRAMs' Liberty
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

- The top's sign-off (run on top-10) ends SIGNOFF FAIL with 18 checks passed
  and 12 failed: slack, electrical, clocks, IR drop (18.7% at the warp table
  SRAMs), routing, DRC and LVS (the router's 21 leftover violations and M6
  width), macros, crossings and structure (configuration entries not yet
  written), levels (an ordering miss, passed when run alone) and record. Top-10 left out
  the post-route ECO: its first ECO repaired hold with 2,012 cells, but its
  incremental global route then ran over 18 minutes and was stopped.
- Flat timing on top-10 (`func`, SS and FF) fails setup on the write buses of
  `u_bank0` to `u_bank3` and hold on the return buses of `u_bank0` and
  `u_bank1`. On the extracted wires the banks' registers arrive 52 to 72 ps
  before the hub's at SS, where the clock tree stage estimated -5.6 to
  +11.2 ps; the balance must be set on extracted clock wires.
- Utilization at the top is 47.97% against the 53% target. The banks cannot be
  narrower than their SRAM columns, and the hub was widened to 75.6 um to
  relieve its vertical layers (see the specification, Utilization).
- The bank's register skew is 64.0 ps at SS, over the 45 ps of the own check.
  The top's is 106.3 ps at SS on extracted wires, with insertion up to
  592.7 ps against 500 ps (`check_clock_tree.tcl` on top-10).
- The bank's GDS was streamed again from the same database during top-10, so
  its file differs from the one that bank-11's recorded sign-off read. Sign-off
  was run again on it (`signoff run signoff/asu_bank.toml`, without
  `--record`): SIGNOFF PASS, 28 checks passed. `runs/signoff.csv` still holds
  the recorded run.
- `make signoff` has not been run end to end.

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off
command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, and
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. The protocol models also
need Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks of both levels, the bank through global placement with its checks, early constraint checks of both levels, the floorplan and scan checks of both placed levels (with the bank's views taken from placement), and the four-state reset check |
| `make bank`, `make top` | each level to GDS, with the bank's abstract and timing views |
| `make signoff` | both levels to GDS, `signoff` at both levels, then the project's own checks; `RECORD=--record` renews `runs/signoff.csv` |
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
| `scripts/` | the floorplan, SLVT, utilization, clock tree and latency checks, flat timing, and the bump source generator |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, bus plan, design review, verification, protocol models |
| `runs/` | run table, run records and layout pictures |
