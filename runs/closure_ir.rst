Top supply grid: static IR drop
===============================

The locked limits give the top 2.2% of static drop and a bank 0.3%. On run
top-12 the own static drop check read 2.80% on VDD and 4.03% on VSS, with each
64x28 SRAM at the 1 mW of the requirements and each bank at 19.51 mW (its
three 256x128 SRAMs at 6 mW and the cells of run bank-11). These figures come
from the check as it stood at commit c6a926d. The grid below was judged on
top-12's routed database with its supply wires and pins replaced, and it
still needs a full run.

Cause
-----

The worst drop is at the bank terminals. The solver ties all the pin shapes of
a bank's abstract to one terminal and draws the bank's current at the centre
of each shape. Each M5 strap of the abstract is one shape 174.96 um long with
a 24 nm cap at each end, so a bank's current enters its straps at y 0, at the
middle row (y 87.48) and at y 174.96. Only the stacks next to those three rows
carry much current. In sign-off's solution of top-12 (older power settings),
the stacks over u_bank2 carried::

    VDD  y 1.14: 21.1 mA   y 81.14: 8.0 mA   y 161.14: 4.3 mA   of 41.5 mA
    VSS  y 6.14:  7.3 mA   y 86.14: 17.3 mA  y 166.14: 5.8 mA   of 41.5 mA

Each stack from M8 to M5 has five cuts a level, about 5.6 ohm, and the
0.12 um M5 strap adds 3.9 ohm per um between the stack and the row. On top-12's
grid (pairs every 20 um from y 1.14) the VDD stacks were 6.3 um from the
middle row and 13.8 um from the north end, and the VSS stacks 6.1 um from the
south end and 8.8 um from the north end.

VSS also had fewer bumps (32 against 45) and no M9 strap east of x 310 um,
so u_bank3 took its VSS current over up to 32 um of M8. With a bump at every
crossing of a rail's own M8 and M9 straps (81 and 72), top-12's grid still
read 2.77% and 3.09%, so the bumps explain about a point of VSS and the stacks
the rest.

Fix
---

The proposed grid treats both rails alike:

- M8 pairs 2.0 um wide with a 1.0 um gap, VDD below, eleven pairs from the
  south edge to the north edge at a pitch of 16.996 um. A pair then lies on
  each edge and one on the middle row, so each rail has a stack within 1.5 um
  of the middle row and within 1 or 4 um of each end.
- A strap of each rail in the gap on either side of the middle pair (VDD at
  y 76.48 and 93.48, VSS at 81.48 and 98.48), 2.5 um from the pairs beside it.
- M9 straps 3.2 um wide alternating between the rails every 6.44 um, 26 of
  each, centred on the die.
- 45 bumps for each rail, on every third M9 strap of the rail and every other
  pair from the second, 38.64 um apart across and 33.99 um apart along the
  die. The VSS bumps are the VDD bumps turned half a turn about the die's
  centre. The nearest VDD and VSS bumps are 19.55 um apart (32 um on top-12).
- The warp table SRAMs move from y 20.64 um to 16.512 um, so that each spans
  both straps of the second or third pair. The floorplan places the second
  one pitch above the first, at 33.508 um.

The stacks keep five cuts with a cut pitch of 0.114 um, the same via
definitions as top-12, so the M6 landing stays 0.51 um tall. The grid adds no
M6 or M7 strap.

Measurements
------------

Every figure comes from the own check at commit c6a926d on top-12's database,
with the grid replaced by the given script and the [power] table that
`scripts/bump_sources.tcl` prints for it::

    CHECK_ODB=<top-12 final database with the candidate grid>
    CHECK_SPEF=<top-12 final SPEF> CHECK_BANK_REPORT=<bank-11 sign-off report>
    CHECK_IR_TOML=<table> CHECK_IR_LIMIT_PCT=2.2 BLOCK=asu_top
    openroad -no_init -threads 3 -exit scripts/check_ir.tcl

The grid was replaced in a session that deletes the VDD and VSS special wires
and pins and runs `pdngen` with the candidate's `pdn.tcl`. For candidate D the
session also moves the SRAMs to the floorplan's places, cuts the rows around
them and legalizes the cells (fillers removed, so the check reads 39,728
terminals instead of 108,761).

========================== ========= ========= ========= =====================
grid                       bumps     VDD drop  VSS drop  worst terminals
========================== ========= ========= ========= =====================
top-12                     45 / 32   2.80%     4.03%     u_bank2, u_bank3
top-12, bump at every      81 / 72   2.77%     3.09%     u_bank2, u_bank3
crossing
B: 11 pairs, M9 each rail  45 / 45   2.44%     2.34%     u_bank3, u_bank0
every 39.8 um
C: B with M9 each rail     45 / 45   2.24%     2.28%     u_bank3, SRAM
every 19.3 um
D: C with M9 each rail     45 / 45   1.91%     1.82%     u_bank3, u_bank0
every 12.88 um, four
straps at the middle row
D, bump at every crossing  338 / 338 1.51%     1.58%     hub cells
(SRAMs at top-12's places)
========================== ========= ========= ========= =====================

The check's own lines for D::

    ir: VDD worst terminal u_bank3 on M1 at (290.0820, 88.4630), 13.37 mV of drop, 39728 terminals read
    ir: VSS worst terminal u_bank0 on M1 at (80.1150, 88.4630), 12.74 mV of drop, 39728 terminals read
    ir: PASS asu_top VDD 1.91%, VSS 1.82% against at most 2.20%

With the SRAMs where top-12 had them (the second moved to y 97.636 um as the
floorplan would), D read 1.91% and 1.86%. A first candidate that kept 20 um
pairs and added one edge strap a rail was not measured, because `pdngen`
dropped the lone VSS strap at the north edge without a message.

C's bumps stood 10.1 um from the other rail's, too close for a bump array,
and B's and D's stand 19.55 um apart or more.

D meets the 2.2% limit at the powers of the requirements but not the 1.8%
that was aimed for. With the SRAMs at top-12's places and a bump at every
crossing it reads 1.51% and 1.58%, and u_bank3's VDD terminal 10.24 mV
instead of 13.37 mV. About 3.1 mV therefore lies between the bumps and the M8
straps, mostly at the east end, where the last VDD bump column stands 26 um
from the edge.

D at other powers (same grid, table and resistances):

=================================================== ========= =========
powers                                              VDD drop  VSS drop
=================================================== ========= =========
each bank at bank-11's 29.05 mW, SRAMs at 1 mW      2.84%     2.69%
(the check at commit 615511e); top-12 4.17%, 6.00%
banks at 19.51 mW, SRAMs at their Liberty 3.16 mW   2.67%     2.91%
(worst at u_sram_low); top-12 4.47%, 4.93%
=================================================== ========= =========

M6 over a bank
--------------

Counting every M6 track within 0.072 um spacing of a stack landing, the
stacks over each bank take:

====== ============== ============== ============
grid   M6 tracks      landing only   M6-M7 vias
====== ============== ============== ============
top-12 193 (7.1%)     144 (5.3%)     180
B, C   235 (8.6%)     not counted    220
D      277 (10.1%)    207 (7.6%)     260
====== ============== ============== ============

Over u_bank0 the 1,710 bus wires then use 73% of the remaining tracks after
the global router's adjustment of 0.05, against the 80% that the floorplan
allows. By band over u_bank0 (Lorne-ASU bus plan, Layers and tracks):

=========================== ====== ============= ============= =========
band                        wires  top-12 under  D under       D use
=========================== ====== ============= ============= =========
u_bank2 return, y 2 to 44   403    43 of 653     53 of 653     71%
u_bank3 return, y 47 to 88  403    43 of 640     75 of 640     75%
u_bank1 return, y 94 to 133 403    43 of 603     53 of 603     77%
write, y 136 to 174         393    43 of 589     54 of 589     77%
=========================== ====== ============= ============= =========

On a routed layout
------------------

Run top-14 E3 was built with this grid in the short outline (317.088 um),
where it has 40 bumps a rail (8 columns of 5). The own check on its route
database and extracted wires, with its bump table written by
`scripts/bump_sources.tcl` from its power grid stage, read::

    ir: PASS VDD worst drop 14.64 mV, 2.09% of 0.7 V
    ir: VSS worst terminal u_bank3 on M1 at (265.4430, 88.4630), 12.86 mV of drop, 37309 terminals read
    ir: PASS asu_top VDD 2.09%, VSS 1.84% against at most 2.20%

with each bank at bank-13's 19.51 mW and each 64x28 SRAM at 1 mW. The short
outline loses one bump column a rail against the long one, and VDD rises from
1.91% to 2.09%.

Not checked
-----------

- DRC. The via definitions are top-12's, which passed DRC, but the 1.0 um
  gap between the straps of a pair sits exactly at the technology LEF's
  spacing for 2 um M8, and the edge straps now touch the die's south and
  north edges. Only a full run shows DRC and the routing of the buses.
- Sign-off's `ir` check. It counts each 64x28 SRAM at its Liberty power and
  uses its own resistances for M8 and M9 and a source square the width of the
  strap, so its figure will differ. At the SRAMs' Liberty power the own check
  reads 2.91% on VSS with D.
- The SRAMs' new place (4.13 um south of top-13's) and its effect on the
  hub's global route.
- The bump pitch that the package allows between VDD and VSS bumps, now
  19.55 um.
- The bank's own figure assumes it is fed along its whole M5 straps. D keeps
  a pair every 17 um, closer than top-12's 20 um.

Local grid over the warp table SRAMs
------------------------------------

From top-20 on, the top's grid meets 2.2% with each 64x28 SRAM at the
requirements' 1 mW, but sign-off counts the SRAM at its Liberty power at the
workload (about 3.2 mW) and cannot be given less: a negative
`macro_mw.fakeram7_64x28` stops its `ir` check ("must be a macro of the
layout, with a power above zero", sign-off 1.6d on top-26). On top-26 it
reads 2.7266% on VDD and 3.0226% on VSS at `u_sram_low`.

The SRAM's eight M4 stripes a rail (96 nm wide) reached only the three pairs
of 0.12 um core straps that cross it at the 5.4 um pitch. The solver draws
the SRAM's current at the middle of each stripe (x 13.795 um), so it ran up
to 1.8 um along the stripes, through one V4 array at each crossing and one
five-cut stack a strap to the M8 pair above. The largest currents near the
SRAM were 1.36 mA in the stack at x 12.0 um and 0.53 mA along a stripe.

The candidates below give each SRAM a macro grid of its own M5 straps, with
stacks to the M8 pair above at the core's cut pitch of 0.114 um. The core's
straps are then cut within the SRAM's 1 um halo. Each was judged on top-26's
routed database with its VDD and VSS wires and pins replaced by `pdngen`, by
sign-off's own check (`signoff run ... --only ir`, with the database as a
variable of a copy of the configuration). Rebuilding top-26's grid that way
gives exactly the recorded 2.7266% and 3.0226%. The study's scripts were
not committed.

======================================== =============== =============== =========
grid over each SRAM                      top, VDD / VSS  u_sram_low      M5 tracks
======================================== =============== =============== =========
top-26 (core straps only)                2.73% / 3.02%   2.73% / 3.02%   28
A: 0.312 um straps at 2.4 um             2.18% / 1.89%   1.31% / 1.71%   114
B: 0.12 um straps at 1.2 um              2.18% / 1.89%   1.47% / 1.86%   132
C: A with stacks the height of the M8    2.18% / 1.89%   1.10% / 1.45%   114
D: 0.216 um straps at 2.4 um             2.18% / 1.89%   1.47% / 1.82%   not counted
E: 0.312 um straps at 3.6 um             2.18% / 1.92%   1.52% / 1.92%   not counted
======================================== =============== =============== =========

The M5 column counts the tracks over each SRAM and its halo (346 in all)
that a supply shape touches, with 72 nm of spacing. In top-26's routed DEF,
6 signal segments on M5 cross `u_sram_high` and 29 cross `u_sram_low`. C's
taller stacks touch 67 of the 125 M6 rows there, against 20 for the others.

B was taken (setting `sram_grid local` in the top's flow). Its straps and
stacks use exactly the core's via definitions, which pass sign-off's
drc in top-26, while the wider straps of A, C, D and E bring via arrays
and M6 landings that no run has had. With every candidate the top's worst
terminal is `u_bank3` on VDD (15.249 to 15.254 mV, 2.18%), as it was in
top-18b, top-20 and top-26 (15.250 to 15.333 mV), so the top passes by
about 0.15 mV whatever the SRAMs' grid. The study does not show routing or
DRC. In it, 4 M5 nets and one M6 landing overlap B's new shapes, which a
full run reroutes.

Full run on the local grid (top-27)
-----------------------------------

Top-27 is the top built from an empty build folder with `sram_grid local`
(commit 461879c on a branch of its own, the flow of c61208f otherwise), by
`make -j4 signoff RECORD=--record SIGNOFF_JOBS=6` in a fresh clone, which
took 10,656 s with bank-16 rebuilt beside it. Its placed and clock tree
databases hold top-26's cells at top-26's places (every instance, master,
place and orientation read from both), and the routes differ from global
routing on. Sign-off passes
at both levels, and its drop check reads what the study predicted::

    SIGNOFF PASS asu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    Percentage drop  : 2.18 %      (VDD, u_bank3, 15.25 mV; u_sram_low 10.27 mV)
    Percentage drop  : 1.89 %      (VSS, u_bank3, 13.24 mV; u_sram_low 13.01 mV)

Drc and the router's checker found nothing on the new straps and stacks.
Two own checks fail, so top-27 was not released:

================================= ================= =================
item                              top-26            top-27
================================= ================= =================
setup at SS, sign-off             +23.3 ps          +9.2 ps
hold at FF, sign-off              +6.0 ps           +5.9 ps
port register skew, sign-off      27.3 ps           35.5 ps
static drop, sign-off             2.73% / 3.02%     2.18% / 1.89%
flat early margin, `u_bank0` wq   met               -0.9 ps at FF
                                                    (`wq_planes[36]`)
hub register skew, own check      56.3 / 56.1 ps    80.6 / 69.8 ps
latest hub register at SS         514.9 ps          539.7 ps
`u_bank3` at FF against the mean  +23.2 ps          +24.9 ps
cells, cell area                  33,278, 5,136.9   33,335, 5,142.5
================================= ================= =================

The second ECO round held 316 outputs with 343 hold cells (top-26: 342 and
403) and began at +9.2 ps of setup and +4.1 ps of hold. The tree's late tail
is the one that the top's clock tree row describes: in the ECO's first round
`clkbuf_leaf_37_clk` in the channel after `u_bank0` was legalized 5.1 um
north, and its output came 26.0 ps later at SS, so the nine registers of
arbiter station 1 that stand in that channel and the return port 1
registers behind it moved up by about 25 ps. The grid does not reach that
channel. The flat miss is one write bus input of `u_bank0` whose outside
early delay is 0.9 ps below the bank's 25 ps budget at FF. Both stand as
the next top run's work, on the local grid.
