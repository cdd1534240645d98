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

The design is **not signed off**. Both levels are synthesized, scan-inserted and
placed at full size; clock trees, routing, GDS and a whole `signoff` run are the
next work.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 888.9 ps | placed WNS top -50.3 ps, bank +167.6 ps (SS, 5% OCV, 25 ps uncertainty, estimated wires, ideal clocks) | runs top-6, bank-9 |
| attribute, two primitives in two banks | 100 (x100 cycles) | 100 | bench `test=workload` |
| attribute, eight primitives | 400 (x100 cycles) | 400 | bench `test=workload` |
| read latency spread over banks | 0 | 0 | bench `test=workload` |
| grant to shader port | 9 cycles, equal for all banks | 5 for every bank | bench `test=workload` |
| utilization, top, flat | 53% | 50.9% (outline 311.47 x 174.96 um); bank 61.5% | runs top-6, bank-9 |
| bank cells | 20,000 planned | 7,128 placed (7,102 at synthesis) | run bank-9 |
| top cells, without the banks | 16,000 planned | 24,653 placed (22,630 at synthesis) | run top-6 |
| SLVT share | 35% per level | top 2.3%, bank 0.3% | runs top-6, bank-9 |
| line and branch coverage | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| mutants, all and control | 85% and 70% | top 100% and 100%, bank 97% and 90% | `signoff run --only mutants` |
| global-route overflow, top | none | 166,574 (85,592 on M6) | run top-6 |
| setup and hold, flat, extracted | met | not run yet | |
| static IR drop | 0.5% bank, 2.0% top | not run yet | |
| DRC, LVS | clean | not run yet | |

The flow figures come from commit 892dd9f and are rows of `runs/runs.csv`;
the bench, coverage and mutant figures come from sign-off runs on the RTL of
the same commit. Figures that rest on the SRAMs' Liberty
views are estimates, because the kit ships those views for the typical corner
only; the constraints derate the SRAMs by 10% for that reason.

## What is closed and what is open

Closed: the specification and interface, the design review table, the RTL at
full size, the testbench with its reference model (eleven runs, all passing,
mutants and coverage above their bars), the four-state reset check, the two
protocol models, the constraints of both levels in both modes, and the flow
through placement with scan chains stitched.

Open:

- Utilization at the top is under the 53% target. The banks cannot be narrower
  than their SRAM columns, and the outline is already the shortest that the
  floorplan allows (see the specification, Utilization).
- The bank holds about 7,100 cells, not the 20,000 first planned, at the
  deepest accepted holding queue. The specification corrects the planned size.
- Clock trees, routing, GDS, extraction, flat timing across the levels, the
  scan shift simulation, IR drop, DRC and LVS are not built or run yet.
- The top misses setup at placement by 50.3 ps, on the setup station's head
  pointer through the slot classification into the ring counters, a little
  beyond the 45 ps (5%) aimed at. The bank meets with 167.6 ps to spare.
- Global routing of the top overflows on M6 over the first banks, because all
  four banks have their pins at the same heights and the return buses of
  `u_bank1` to `u_bank3` want the same tracks; a track plan with M7 jogs in the
  channels is needed before detailed routing.
- Three bank mutants survive that change nothing visible at the ports as far as
  the bench can tell (listed in the verification document).

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off
command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, and
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. The protocol models also
need Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks of both levels, the bank through global placement with its checks, early constraint checks of both levels, the floorplan and scan checks of both placed levels, and the four-state reset check |
| `make bank`, `make top` | each level through placement, with the bank's abstract and timing views |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make four-state` | the Icarus reset check |
| `make model` | the Murphi protocol models (outside CI) |

Each flow stage saves a database under `build/` and is redone only when the
content of its inputs changes. `make ci` took 19 minutes on a clean checkout of
this machine (15 cores), with both levels placed.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/`, `model/asu_ref.sv` | the testbench and its reference model |
| `model/` | the Murphi protocol models |
| `tests/` | the four-state reset check |
| `constraints/` | SDC of both levels, modes selected by `SIGNOFF_MODE` |
| `flow/` | the Tcl flow library and each level's setup, floorplan and power grid |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table, run records and layout pictures |
