Release 1.2 runs
================

Release 1.2 carries bank-16 and top-28. Both were built by make from an
empty build folder, in a fresh clone of commit 20f000e with the locked
limits beside it, by `make -j4 signoff RECORD=--record SIGNOFF_JOBS=6`. The
run started at 10:17:07 UTC and ended after 18,327 s (5 h 05 min)::

    SIGNOFF PASS asu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS asu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    signoff-asu_bank   passed
    signoff-asu_top    passed
    scan-shift-bank    passed
    scan-shift-top     passed
    four-state         passed
    bank-power-intent  passed
    flat-timing        passed
    slvt-bank          passed
    slvt-top           passed
    utilization        passed
    clock-tree-bank    passed
    clock-tree-top     FAILED (1)
    latency            passed
    ir-top             passed

Both sign-off runs compared the lock (3 of 3 items). The record changed only
the top's rows of `runs/signoff.csv`, so every figure of bank-16 was rebuilt
to the last digit. The top's sign-off passed its `ir` check, and noted
"nothing fails under the pending row asu_top:ir in signoff 1.6d: remove the
row if its fault is mended". The row is removed. The fault itself stands,
because sign-off still counts each 64x28 SRAM at its Liberty power, but the
local grid passes in spite of it::

    drop/VDD: 2.1784 % (at most 2.2), 15.2 mV at u_bank3 (265.458, 88.463)
    drop/VSS: 1.8913 % (at most 2.2), 13.2 mV at u_bank3 (265.443, 88.463)

The top's figures, against those of top-26 in release 1.1:

=============================== ============================ ============================
item                            top-28                       top-26
=============================== ============================ ============================
setup at SS                     +6.9 ps                      +23.3 ps
hold at FF                      +6.0 ps                      +6.0 ps
port register skew, SS/TT/FF    17.3 / 14.2 / 11.8 ps        21.4 / 25.7 / 27.3 ps
placed cells                    33,000                       33,278
cell area                       5,106.28 um2                 5,136.91 um2
power at TT                     97.16 mW                     97.41 mW
flat utilization                53.10%                       53.15%
`clk` tree                      1,197 buffers, 156 gates,    1,242 buffers, 156 gates,
                                20 levels                    21 levels
hold cells                      3,978 (406.0 um2)            4,209 (429.6 um2)
=============================== ============================ ============================

The worst setup path of top-28 runs from `u_hub.u_read.u_queue.count[26]`
to the enable of arbiter station 2's clock gate, which stands in the
monitor gap. The hold cells were counted by name (`hold*`) on each final
database by a probe that was not committed, the `clk` tree by the own
clock tree check, and the rest by sign-off.

The clock tree check
--------------------

The own check fails at both corners::

    clock_tree: ss clk FAIL registers   6740 pins, arrival min 458.8 max 522.6 mean 475.1 ps against at most 500.0 ps
    clock_tree: ss clk FAIL register skew 63.9 ps against at most 45.0 ps
    clock_tree: ff clk FAIL register skew 52.0 ps against at most 45.0 ps
    clock_tree: ff clk FAIL u_bank3 pin 169.3 ps, registers 128.3 ps inside, mean 297.5 ps, +21.0 ps from the mean register against 20.0 ps

The nine registers of arbiter station 1 in the channel after `u_bank0`
arrive together at 522.6 ps at SS and 314.5 ps at FF, and the next latest
at 498.0 and 299.2 ps. The cause, the trace and the next steps are in the
record "Hub clock tail", section "Fifth attempt: top-28".

Flat timing
-----------

The summaries are in `runs/flat_top28/`. Setup reads +6.9 ps at SS, and
hold +16.4 ps at SS and +4.0 ps at FF. The closest late budget is the write
bus into `u_bank3` at +19.4 ps (`wq_planes[81]`, top-26: +1.7 ps), and
`rt_valid` of `u_bank3` keeps +22.1 ps. The closest early budgets are
`u_bank1`'s `rt_planes[322]` at +2.7 ps at SS and `u_bank0`'s
`wq_planes[222]` at +2.9 ps at FF.

The hand-off
------------

`make handoff` then passed in 166 s::

    port_budgets: PASS pins, abstract and budgets agree
    handoff: wrote build/handoff/manifest.tsv with 36 files

Release bars
------------

`signoff run --release` ran at both levels in that clone, on the databases
of its `make signoff`, side by side in 2,474 s::

    SIGNOFF PASS asu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS asu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars count no pending row, and none of sign-off's checks needed
one. The only item open is the own clock tree check of the top, so the
design is not signed off.

Not checked
-----------

- The tag adds documents and records to the commit that was run (20f000e).
  Its flow, RTL, constraints, sign-off configuration and Makefile are those
  of 20f000e, apart from the pending reasons and the removed `asu_top:ir`
  row.
- The empty-build run shared the machine with a CI dry run for its first
  23 minutes and with probes of its own databases at the end, and the
  release bars ran beside a second CI dry run, so the durations are longer
  than on an idle machine.
