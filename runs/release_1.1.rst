Release 1.1 runs
================

Release 1.1 carries bank-16 and top-26. Both were built by make from an empty
build folder, in a fresh clone of commit c61208f with the locked limits
beside it, by `make -j4 signoff RECORD=--record SIGNOFF_JOBS=6`. The run
started at 04:15:52 UTC and ended after 10,651 s (2 h 57 min)::

    SIGNOFF PASS asu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN asu_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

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

Both sign-off runs compared the lock (3 of 3 items). The record left
`runs/signoff.csv` as it was, so every figure of bank-16 and top-26 was
rebuilt to the last digit, and the flat timing summaries equal those in
`runs/flat_top26/` apart from their paths and run times. The two failing
items are the rows of `signoff/pending`.

The hand-off
------------

`make handoff` then stopped after 13 s::

    handoff: FAIL sign-off of asu_top read another build/asu_top/final.gds than build/asu_top/final.gds; run make signoff

The top's GDS key hashes the bank's GDS and abstract, but they were not its
prerequisites. In an empty build make wrote that key at the start, before the
bank's GDS existed, with empty hashes, and `make handoff` wrote it again
with the real ones and streamed the top out a second time. Commit fd38b26
makes the key wait for those files, and the key script now stops on a
missing input. Neither changes any key's content.

In the same clone at fd38b26, `make -j4 signoff RECORD=--record
SIGNOFF_JOBS=6` (2,127 s) redid no flow stage, kept the bank's sign-off,
whose inputs stood, ran the top's sign-off and every own check again on the
second GDS, and gave the same lines and figures (`runs/signoff.csv` again
unchanged). `make handoff` (106 s) then ended::

    port_budgets: PASS pins, abstract and budgets agree
    handoff: wrote build/handoff/manifest.tsv with 36 files

Release bars
------------

`signoff run --release` ran at both levels in that clone, on the databases
of its `make signoff`::

    SIGNOFF PASS asu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL asu_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The two ran side by side in 2,404 s. The top's failing items were::

    fail drop/VDD: 2.7266 % (at most 2.2), 19.1 mV at u_hub.u_read.u_table.u_sram_low.u_ram (13.795, 36.672)
    fail drop/VSS: 3.0226 % (at most 2.2), 21.2 mV at u_hub.u_read.u_table.u_sram_low.u_ram (13.795, 36.288)

The top fails only on ir, its `tool:` row. Sign-off counts each 64x28 SRAM
at its Liberty power (about 3.2 mW) against the requirements' 1 mW, and
refuses a negative addition. The own check at 1 mW passes (2.10% and 1.93%).
The local grid over the SRAMs that passes sign-off's ir is recorded as run
top-27 in runs/closure_ir.rst.

Not checked
-----------

- The tag adds documents and records to the commit that was run (fd38b26).
  Its flow, RTL, constraints, sign-off configuration and Makefile are those
  of fd38b26, apart from the wording of the pending reasons.
- The empty-build run shared the machine with a second one (top-27), and
  the release bars ran beside the second `make signoff`, so every duration
  here is longer than on an idle machine.
