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
