Top-34: the monitor gap's branch pad and the flat hold of the scan ports
=======================================================================

Top-32 signed off at both levels and met every partition budget, but two
own checks failed. The hub's clock tree had a late tail, and flat timing
missed hold on one scan port path that sign-off passed. Top-34 adds a clock
tail round at the end of the top's post-route ECO, and every check passes.

Causes
------

A probe of top-32's final database (not committed) listed the hub's latest
registers at each corner. The 34 registers behind the tree stage's branch
pad `outside_branch_2_pad_0` (arbiter stations 2 and 3 behind their clock
gates, and `rq_valid[2]` behind three register pads) were the latest of the
level at both corners, with a gap to the next register::

    ss: behind registers 34 from 529.7 to 540.1 ps, next 516.0 ps
    ff: behind registers 34 from 330.1 to 338.3 ps, next 309.3 ps

The tree stage had padded the branch on estimated wires, and its routed
wire came later (`outside_branch_2_1` alone took 97.0 ps at SS). The pad
was no longer needed once the wire was routed.

Flat timing counts the top's input ports from the register nearest the mean
of every register, the banks' included. At SS the banks' registers stood
9.4 to 20.4 ps before the hub's mean of 461.3 ps, which put the ports
10.5 ps earlier than in the top's own timing. The path from `scan_in[5]`
through one BUFx2 to the scan input of
`u_hub.u_read.u_return.g_port[1].planes[346]` therefore held +3.9 ps at the
top and -6.6 ps flat.

The clock tail round
--------------------

The round is `flow/lib/clock_tail.tcl` with the settings in
`flow/asu_top/tail.tcl`, and it runs as the third step of the top's ECO
(commit c6555c7). On the second round's routed and extracted database it
walks the clock path of the latest hub register at SS. A tree stage pad on
that path comes off where the registers behind it keep 10 ps of setup over
the pad's delay and the hub's register skew falls at both corners. Hold
repair then runs with the ECO's partition margins and budgets, and with
the core clock's input ports held 12 ps earlier::

    flow: pad outside_branch_2_pad_0, 32.8 ps at SS over 34 registers: taken
    flow: hub register skew 39.1 ps at SS and 42.3 ps at FF, latest at SS u_hub.u_read.lookup_reuse$_DFF_P_/CLK
    flow: 492 input ports held 12.0 ps earlier for hold, hold now -8.4 ps
    [INFO RSZ-0046] Found 392 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 274 hold buffers.
    flow: clock tail round added 273 cells and reroutes 549 nets
    [INFO DRT-0199]   Number of violations = 0.

The round was first tried by hand on a copy of top-32's ECO database at the
same thread count, and gave the same database as the make run.

The run
-------

`make -j4 signoff RECORD=--record SIGNOFF_JOBS=6` ran in a clone of commit
c6555c7 with the locked limits beside it, on a copy of top-32's build
folder. Only the top's ECO and the stages after it were redone, because no
other stage's inputs changed. The ECO's second round wrote a database
equal, byte for byte, to top-32's. Sign-off and the own checks::

    SIGNOFF PASS asu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS asu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    clock_tree: ss clk PASS register skew 39.3 ps against at most 45.0 ps
    clock_tree: ff clk PASS register skew 41.4 ps against at most 45.0 ps
    flat: corner ss, mode func, 2 threads
    flat: setup WNS 6.3 ps, TNS 0.0 ps
    flat: hold WNS 16.4 ps, TNS 0.0 ps
    flat: corner ff, mode func, 2 threads
    flat: setup WNS 203.6 ps, TNS 0.0 ps
    flat: hold WNS 4.0 ps, TNS 0.0 ps

=============================== ========================== ==========================
item                            top-34                     top-32
=============================== ========================== ==========================
sign-off, both levels           PASS (top 29 checks)       PASS (top 29 checks)
setup at SS, hold (worst)       +6.3 ps, +4.6 ps at FF     +12.5 ps, +3.9 ps at SS
hold at SS                      +16.9 ps                   +3.9 ps
port register skew, SS/TT/FF    16.9 / 13.0 / 15.6 ps      17.5 / 13.4 / 15.5 ps
closest late budget (SS)        +2.6 ps (`u_bank3`         +4.8 ps (`u_bank3`
                                `wq_planes[4]`)            `wq_planes[4]`)
closest input early budget (FF) +14.8 ps (`u_bank0`        +13.4 ps (`u_bank0`
                                `wq_planes[233]`)          `wq_planes[233]`)
closest output early budget     +2.2 ps (`u_bank1`         +4.4 ps (`u_bank1`
(SS)                            `rt_attr[0]`)              `rt_attr[0]`)
flat setup, hold at SS, FF      +6.3, +16.4, +4.0 ps       +12.5, -6.6, +4.0 ps
hub registers at SS             454.4 to 493.7 ps          454.1 to 514.4 ps
hub register skew, SS / FF      39.3 / 41.4 ps             60.3 / 58.0 ps
banks from the hub's mean       -15.7 to -4.4 ps at SS,    -14.0 to -2.7 ps at SS,
                                -0.5 to +12.7 ps at FF     +0.7 to +13.9 ps at FF
hold cells (`hold*`), top       4,194                      3,920
cell area, top                  5,087.95 um2               5,060.09 um2
placed cells, top               33,945                     33,672
power at TT                     97.11 mW                   97.07 mW
static drop in sign-off         2.18% VDD, 1.89% VSS       2.18%, 1.89%
flat utilization                53.07%                     53.02%
SLVT share, top                 2.22%                      2.23%
=============================== ========================== ==========================

The hub figures are those of the own clock check, which counts nominal
arrivals. Release 1.2 (top-28) read 63.9 and 52.0 ps of hub register skew
at SS and FF and 522.6 ps at the latest.

What it cost and what is left
-----------------------------

The level's worst setup at SS fell from +12.5 to +6.3 ps, on
`u_hub.u_read.u_queue.count[16]` to the enable of arbiter station 2's clock
gate, which the removed pad now clocks 32.8 ps earlier. The round's setup
guard reads the registers behind a pad and not the enables of the clock
gates behind it, so it did not see this path. Sign-off passes it.

The 12 ps input step holds 492 ports, and hold repair put 274 cells on their
paths and on those of the moved registers. The split between the two was
not counted. Most of the ports had no flat hold miss in top-32, so a step
that held only the ports short in flat timing would have taken fewer cells.

The closest late and output early budgets fell by 2.2 ps each (to +2.6 and
+2.2 ps), and both are met. The cause was not traced. The hub's mean at SS
in flat timing rose from 461.3 to 462.9 ps although 34 registers came
earlier, and the round rerouted the tree's root net, which feeds the
branch.

Not run or not checked: the probe of the late registers was not committed.
The round's trial by hand ran on a copy of the database outside the build
folder, and its figures above are those of the make run.
