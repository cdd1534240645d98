Release 1.4
===========

Release 1.4 carries top-34 and bank-16 to chip integration. It is the first
release whose top passes every own check. Its flow is that of commit
c6555c7, and the layout run is recorded in runs/closure_top34.rst. This
record holds the build, the release bars and the hand-off.

The build
---------

`make -j4 signoff RECORD=--record SIGNOFF_JOBS=6` ran in a clone of the flow,
with the locked limits beside it, on a copy of release 1.3's build folder.
Every stage key but the top's ECO and the stages after it matched, so only
those ran again. The ECO's first two rounds wrote a database equal, byte for
byte, to release 1.3's, and the clock tail round followed. The run ended
with SIGNOFF PASS at both levels (bank 27 checks, top 29 checks) and every
own check passing::

    signoff-asu_bank   passed
    signoff-asu_top    passed
    flat-timing        passed
    clock-tree-top     passed

Release bars
------------

`signoff run --release` ran at both levels in that clone, on the databases
of its `make signoff`, side by side with `-j 4` each, in about 2,200 s (the
bank's ended after about 850 s)::

    SIGNOFF PASS asu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS asu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars count no pending row, and no pending row is left in the
project, so both levels are signed off.

Hand-off
--------

`make handoff` then passed in that clone::

    port_budgets: PASS pins, abstract and budgets agree
    handoff: wrote build/handoff/manifest.tsv with 36 files

The manifest names the final databases by checksum, and the integration
guide gives top-34's figures.

Not checked
-----------

- The tag adds documents and records to the commit whose flow was run
  (c6555c7). Its flow, RTL, constraints, sign-off configuration and Makefile
  are those of c6555c7.
- The build did not start from an empty folder. Release 1.2 was the last
  release built from an empty folder, and release 1.3's build took stages
  by key as well.
- The release bars and the hand-off ran side by side on the same machine,
  so their durations are longer than on an idle one.
