Bank to GDS: clock tree, hold, routing and the stream
=====================================================

The bank is taken from its placed database through the clock tree, global
and detailed routing, a post-route timing ECO, fill and the GDS. Run bank-10
(8 threads) passed every sign-off check but gatesim and the run record. Run
bank-11 (6 threads), on the frozen RTL of commit 3da8d1a, is signed off:
``signoff run signoff/asu_bank.toml --record`` ended with SIGNOFF PASS.
Bank-11 ran its stages up to detailed routing with the clock tree script of
commit f54bcf7, whose commands for a level without hardened blocks are those
of the later script, and its ECO, fill, GDS and views with the flow of the
commit that records it.

Hold at the clock tree
----------------------

The first tree left 2,500 endpoints short of hold, and repair stopped at its
buffer limit (RSZ-0060). Two causes stood out in the paths:

* The SRAMs were hung on the nearest register's leaf net, which was a gated
  net, so every SRAM input needed its 50 ps of hold from buffers. The SRAMs
  now take their clock from the root through a buffer of their own, about
  150 ps ahead of the registers at SS.
* The bus inputs had a hold budget of 0 ps from the mean clock arrival, while
  the gated nets that capture them arrive up to 30 ps after the mean at FF::

    write_planes[116]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  157.31  127.48  -29.83 (VIOLATED)

  A hub scan flop launches every such input, 33 ps from clock to output at
  FF, so the inputs now change no sooner than 25 ps after the mean arrival.

============================== ============= ============ ==============
run                            hold buffers  GR overflow  setup after GR
============================== ============= ============ ==============
margin 12 ps, input hold 0 ps  3,412         892          (not routed)
margin 5 ps, input hold 25 ps  1,547 + 66    0            +24.7 ps
============================== ============= ============ ==============

The tree builder balances the gated nets at SS, and they spread by about
50 ps at FF after extraction. The clock skew that sign-off reads is 53.8 ps.

The stream
----------

Sign-off's first look at the GDS found 10,174 wires, vias or pins of the
database missing, all of them the router's patch shapes. The DEF was written
after extraction, and ``extract_parasitics`` drops the patches from the wires
held in memory (16,091 ``RECT`` patches in a DEF written before it, none
after). The netlist and DEF are now written before extraction, and the route
stage saves its database before it extracts. The same fault had left 5,548
V1 enclosure markers in the deck, which are gone with it.

Each ``scan_out`` port also had two drivers in the written netlist, because
stitching kept the synthesis port buffer and its tie cell on the old net.
Stitching now removes both.

Slew after routing
------------------

Bank-11 first read 30 pins over Liberty's 320 ps slew limit (worst
``_08410_/B2`` at 360 ps at FF), which the placement-time repair had not
seen on the routed wires. The post-route ECO now runs ``repair_design`` on the
extracted wires ahead of the hold repair, and electrical passes.

Results
-------

Figures from ``signoff run signoff/asu_bank.toml``:

============================== ============ ============
figure                         bank-10      bank-11
============================== ============ ============
setup slack, func, SS          +17.6 ps     +36.6 ps
hold slack, FF                 +4.0 ps      +3.4 ps
clock latency, SS              254 ps       251 ps
clock skew                     53.8 ps      62.4 ps
clock slew                     40.3 ps      51.3 ps
placed cells                   9,026        9,058
utilization                    63.2%        63.2%
static drop                    0.28%        0.15%
power (workload)               29.0 mW      29.0 mW
router and deck violations     0 and 0      0 and 0
verdict                        FAIL         PASS
============================== ============ ============

The project's clock tree check reads the bank-11 registers' arrivals from
214.8 to 278.8 ps at SS (64.0 ps of skew, over its 45 ps limit) and from
117.1 to 160.0 ps at FF (43.0 ps).

Gatesim fails in every run from random starts and from all ones, because the
hub's assertions judge registers before the reset has reached them::

    %Error: asu_hub_warps.sv:310: Assertion failed in asu_tb.dut.u_hub.u_warps.warp_count_range

The assertions are now armed by a flag that the first reset sets, and the
bench judges ``apb_ready`` from the fourth edge into the APB reset instead of
the third, since a gate-level start may hold it high until the reset has
cleared it. Gatesim passes on bank-11.
