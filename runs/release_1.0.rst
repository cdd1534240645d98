Release 1.0 runs
================

`make -j4 signoff RECORD=--record SIGNOFF_JOBS=8` from a fresh clone of
commit d84d554, with `build/checks` removed first, ended with::

    signoff-asu_bank.log:SIGNOFF PASS asu_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    signoff-asu_top.log:SIGNOFF OPEN asu_top (not signed off): 25 passed; open: macros, ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

    check: flat-timing FAILED, log build/checks/flat-timing.log
    signoff-asu_bank   passed
    signoff-asu_top    passed
    scan-shift-bank    passed
    scan-shift-top     passed
    four-state         passed
    bank-power-intent  passed
    flat-timing        FAILED (1)
    slvt-bank          passed
    slvt-top           passed
    utilization        FAILED (1)
    clock-tree-bank    passed
    clock-tree-top     FAILED (1)
    latency            passed
    ir-top             passed
    make: *** [Makefile:237: signoff] Error 1

The three failed own checks and the three open sign-off checks are the rows
of signoff/pending. In the clone the lock check had no lock to compare
against; the release runs below were made in the working checkout, where it
compared the locked limits and passed. `signoff run --release` on the same databases gave::

    rel_bank.log:SIGNOFF PASS asu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    rel_top.log:SIGNOFF FAIL asu_top (not signed off): 27 passed; failed: macros, ir, electrical; not applicable: frozen, antenna, rebuilt, faults

`make handoff` from the same clone ended with::

    port_budgets: wrote build/handoff/budgets/asu_bank.scan.budget: 9 ports, 4 budgets for each of 4 contexts
    port_budgets: PASS pins, abstract and budgets agree
    handoff: wrote build/handoff/manifest.tsv with 36 files

Correction
----------

The flow of release 1.0 does not rebuild top-16b. Commit 5b998a3 set the
top's ECO to put repeaters on wires over 160 um for the trial top-16c, and the
commit that recorded the trial's stop left that setting in place. Top-16b was
built before it, and the release run reused top-16b's databases, whose stage
keys had been rewritten by hand after flow changes that were argued not to
touch them. A `make` from an empty build at tag v1.0 would therefore run the
ECO of top-16c. Commit 18dfca2 turns the setting off, and later top runs are
built by `make` from their committed flow.
