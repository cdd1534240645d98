Release 1.3
===========

Release 1.3 carries the repaired hub to chip integration. Its layouts are
top-32 and bank-16, and its flow is that of commit 3af2a7d. The layout runs
are in runs/closure_top32.rst, and this record holds the release bars and the
hand-off.

The build
---------

`make -j4 signoff RECORD=--record SIGNOFF_JOBS=6` ran in a fresh clone of
the flow, with the locked limits beside it. Unlike release 1.2, the build
folder did not start empty: both levels' synthesis and the bank's stages up
to placement were taken by key from the empty-build run of top-30, whose
inputs for those stages are the same. The bank was built again from its tree
stage and the top from its floorplan. Bank-16's recorded figures came out
unchanged, and the run ended with SIGNOFF PASS at both levels (bank 27
checks, top 29 checks). Of the own checks, flat timing and the top's clock
tree failed, and every other passed.

Release bars
------------

`signoff run --release` ran at both levels in that clone, on the databases
of its `make signoff`, side by side with `-j 4` each, in about 2,600 s (the bank's ended after
about 1,150 s)::

    SIGNOFF PASS asu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS asu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars count no pending row, and none of sign-off's checks needed
one. The two own checks that fail stand in `signoff/pending`, so the design
is not signed off.

Hand-off
--------

`make handoff` then passed in that clone::

    port_budgets: PASS pins, abstract and budgets agree
    handoff: wrote build/handoff/manifest.tsv with 36 files

The manifest names the final databases by checksum, and the integration
guide gives top-32's figures.

Not checked
-----------

- The tag adds documents and records to the commit whose flow was run
  (3af2a7d). Its flow, RTL, constraints, sign-off configuration and Makefile
  are those of 3af2a7d.
- The release bars and the hand-off shared the machine with a layout trial
  (top-33) and a CI dry run, so their durations are longer than on an idle
  machine.
