Bank sizing and the outline
===========================

The outline of both levels comes from the first synthesis. You can repeat the
top's figure with ``make build/asu_top/synth.v``. The bank was synthesized once
at each accepted holding depth, each time from a scratch copy of its RTL with
the default of ``WQ_DEPTH`` changed, so the repository never held another
depth. Cells are mapped cells before the scan swap, without SRAMs.

======== ====== ====== ======= ================= ==========================
level    depth  cells  flops   cell area (um2)   with SRAMs (um2)
======== ====== ====== ======= ================= ==========================
bank     2      4,382  1,633     638.1           4,851.5
bank     3      5,283  2,029     803.2           5,016.6
bank     4      6,199  2,426   1,014.3           5,227.7
bank     5      7,102  2,822   1,196.3           5,409.7
hub             22,602 6,707   3,433.6           3,584.1
======== ====== ====== ======= ================= ==========================

Each entry of the holding queue costs about 900 cells and 396 flops. The RTL
default is 5. A bank comes to about 7,100 cells, well under the 20,000 that the
plan expected, as the Lorne-ASU design review foresaw.

Height
------

About 1,710 bus wires cross ``u_bank0`` on M6. With 10% of the tracks under
supply via stacks, an adjustment of 0.05 and demand held to 80%, they need
1710 / (0.9 x 0.95 x 0.8) = 2,500 tracks of 0.064 um, or 160 um. Planes A and
B stacked take 168 um, so both levels are 648 rows tall (174.96 um). That gives
2,733 M6 tracks, of which the buses would use 73% after the same losses.

Length
------

Four banks at depth 5 and the hub come to 25,223 um2 of cells and SRAMs. At
53% utilization that needs a core of 47,590 um2, which is 272 um long. The
widths that the Lorne-ASU architecture plan sets (Floorplan) allow no less than
311.47 um:

* the hub, 45.36 um, and a 2.16 um halo before ``u_bank0``
* four banks of 54.0 um
* channels of 9.94 um, and 28.08 um for the monitor gap

The outline is therefore 311.472 x 174.96 um. It reads 46.3% at synthesis and
about 48% once every flop is a scan flop, so 53% cannot be reached while the
banks stay 54 um or wider. The floorplan check accepts a utilization under the
target only at this shortest length.

The bank is 54.0 x 174.96 um, the narrowest that the plan allows. It reads
57.4% at synthesis and 61.5% after placement, against its own target of 60%
with a tolerance of 5 points.
