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
`signoff` check (SIGNOFF PASS, run bank-11, recorded again at commit 70dcc8d).
The top, run top-11, is routed on the frozen RTL with a new supply grid and
taken through fill, GDS and a recorded sign-off run, without its post-route
ECO. Its DRC and LVS are clean, and its misses are listed below and in
`signoff/pending`.

The RTL is frozen as of commit 3da8d1a. From here on, a change to the RTL
needs a reason from a report, a review or a failing test, given in its commit.
Runs top-9, top-10 and top-11 are top runs on the frozen RTL.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, bank | 888.9 ps | setup +36.6 ps, hold +3.4 ps, all modes and corners, extracted | sign-off of bank-11 |
| core clock, top | 888.9 ps | setup -49.6 ps at SS, hold -108.0 ps at SS and -80.6 ps at FF, extracted, no ECO | sign-off of top-11 |
| attribute, two primitives in two banks | 100 (x100 cycles) | 100 | bench `test=workload` |
| attribute, eight primitives | 400 (x100 cycles) | 400 | bench `test=workload` |
| read latency spread over banks | 0 | 0 | bench `test=workload` |
| grant to shader port | 9 cycles, equal for all banks | 5 for every bank | bench `test=workload` |
| utilization, top, flat | 53% | 49.22% final, with the routed banks (outline 341.71 x 174.96 um) | top-11, bank-11 (`check_utilization.tcl`) |
| utilization, bank | | 63.2% | sign-off of bank-11 |
| SLVT share | 35% per level | bank 0.2%, top 1.83% (final) | bank-11, top-11 (`check_slvt.tcl`) |
| static IR drop, bank | 0.5% | 0.15% | sign-off of bank-11 |
| DRC and LVS, bank | clean | 0 and 0 | sign-off of bank-11 |
| static IR drop, top | 2.0% | 2.54% VDD, 2.57% VSS with each 64x28 at 1 mW (`check_ir.tcl`); sign-off reads 5.07% and 6.23% with 4.16 mW per SRAM | top-11 |
| DRC and LVS, top | clean | 0 and 0 | sign-off of top-11 |
| clock skew, bank | 45 ps (own check) | 64.0 ps at SS, 43.0 ps at FF | `check_clock_tree.tcl` on bank-11 |
| hub to bank clock balance | about 20 ps | banks' register midpoints 71 to 101 ps before the hub's mean at SS (estimate at the tree: -4.9 to +7.2 ps) | top-11, `check_clock_tree.tcl` |
| line and branch coverage | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| mutants, all and control | 85% and 70% | top 100% and 100%, bank 97% and 90% | `signoff run --only mutants` |
| global-route overflow, top | none | 1,249 at placement, 1,780 after the tree; detailed route left 4 violations after 20 rounds | top-11 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 17 passed; see `signoff/pending` for each miss and its figure | `make signoff RECORD=--record` on top-11 |

Bank-11 and top-8 to top-11 are rows of `runs/runs.csv` (bank-11, top-10
and top-11 on the RTL of 3da8d1a); their records, which give the flow changes,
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

- The top's sign-off (top-11, `make signoff RECORD=--record`) ends SIGNOFF
  FAIL with 17 checks passed. DRC, LVS, crossings, levels and record pass.
  Slack, electrical, clocks, routing (4 markers) and macros stay open. Top-11
  had no post-route ECO: its second ECO stopped in the router with DRT-1231
  on a pin that it had not touched, and its first one split trunk clock nets
  (fixed, see `runs/asu_top_route.rst`).
- Structure, equiv and rtl fail on seven top outputs. Top-11's port buffers
  left an inner net with the port's name, which the netlist writer joined to
  the port, so those outputs form loops. The same fault breaks scan chain 5
  in `tests/scan_shift.sh`. The floorplan now keeps each port on its own net
  (commit 91a7f2a), and the next top run has to confirm it.
- Static IR drop. Sign-off's `ir` check adds the specification's 1 mW to the
  3.16 mW that the 64x28 SRAM's Liberty gives, so its figure cannot meet 2%
  with each SRAM at 4.16 mW. This is a `tool:` row of `signoff/pending`, and
  `scripts/check_ir.tcl` stands in for it with each SRAM at exactly 1 mW. It
  reads 2.54% and 2.57% on top-11, against 2.0%.
- Flat timing from the sign-off outputs (`flat_timing.sh levels`) reads
  setup +210.0 ps and hold -80.6 ps at FF in `func` on top-11, but stops at
  SS with no constrained setup path, so the SS figures and the bus segments
  are missing. Top-10's flat run (`runs/flat_top10/`) is the last full one.
- Utilization at the top is 49.22% against the 53% target. The banks cannot
  be narrower than their SRAM columns, and the hub was widened to 75.6 um to
  relieve its vertical layers (see the specification, Utilization).
- The bank's register skew is 64.0 ps at SS, over the 45 ps of the own check.
  The top's is 169.6 ps at SS, with insertion up to 613.0 ps against 500 ps.
- The APB snapshot can be copied while it changes, when a core reset ends
  during a copy (see the specification, APB registers). It was found by
  reading the RTL, and the frozen RTL keeps it.
- Moving the second warp table SRAM 20 um north raised the hub's vertical
  overflow in global routing (1,611 of 1,780 at y 80 to 110 um).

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
