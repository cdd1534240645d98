Bank placement: scan enable timed at the core clock
===================================================

The first placement of the bank missed setup by 33 ps, on every ``SE`` pin. In
the flow's own mode the SDC leaves ``scan_en`` free, so that hold repair later
sees the shift paths into ``SI``. The scan enable was then timed as a data input
of the 888.9 ps core clock. ``repair_design`` had buffered its 2,800 loads as a
chain of twelve buffers, and the path report read::

    16   21.0   58.0   29.8   29.8 v scan_en (in)
    34   40.2   33.5   40.2   70.0 v load_slew127/Y (BUFx16f_ASAP7_75t_SL)
   175  207.0  102.1   66.8  478.3 v load_slew112/Y (BUFx24_ASAP7_75t_SL)
    35   41.7   43.1   59.5  834.4 v load_slew100/Y (BUFx16f_ASAP7_75t_R)
                46.6    6.8  841.2 v _14593_/SE (SDFHx1_ASAP7_75t_L)
                             -33.1   slack (VIOLATED)

The same database read in the func mode, where case analysis holds
``scan_en`` low, met setup by 130.7 ps, with the worst path on an ``rt_planes``
output. The miss was therefore in the flow's constraint and not in the design.
The enable changes only around shift, which runs at 5 ns. Sign-off never times
it: the bank's SDC holds it by case analysis, at 1 in the shift mode and at 0 in
the func mode, so only the flow's own mode times it, with the five cycles
below.

Fix
---

In the flow's own mode the SDC gives paths from ``scan_en`` five core cycles
for setup and keeps their hold check at the launching edge
(``set_multicycle_path -setup 5`` and ``-hold 4``). The func and shift modes
that sign-off reads are unchanged.

=================== ============ ============= =========== ========
run                 WNS (ps)     TNS (ps)      cells       util.
=================== ============ ============= =========== ========
before, 59.94 um    -33.1        -1,045.0      8,786       55.8%
after, 54.0 um      +111.5       0             8,280       61.8%
=================== ============ ============= =========== ========

Both runs are placed with ideal clocks at SS with 5% derates and 25 ps of
uncertainty. Between them the bank also narrowed to 54 um and its RTL changed
(a forwarding register was removed), so the slack after the fix is not from
the constraint alone. The global-route overflow of these two runs was not
recorded. Hold reads -10.1 ps at FF in both, on input station flops fed
straight from ports, and is left to repair after clock tree synthesis.
