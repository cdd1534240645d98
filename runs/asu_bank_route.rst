Bank to GDS: clock tree, hold, routing and the stream
=====================================================

The bank is taken from its placed database through the clock tree, global
and detailed routing, a post-route timing ECO, fill and the GDS, all with 8
threads. The last run, bank-10, passes every sign-off check except gatesim and
the run record (sign-off run ``build/signoff/asu_bank``).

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

Results
-------

Figures of bank-10 from ``signoff run signoff/asu_bank.toml``:

============================== =====================
figure                         value
============================== =====================
setup slack, func, SS          +17.6 ps
hold slack, FF                 +4.0 ps
clock latency, SS              254 ps
clock skew                     53.8 ps
clock slew                     40.3 ps
placed cells                   9,026
utilization                    63.2%
static drop                    0.28%
power (workload)               29.0 mW
router and deck violations     0 and 0
============================== =====================

Gatesim fails in every run from random starts and from all ones, because the
hub's assertions judge registers before the reset has reached them::

    %Error: asu_hub_warps.sv:310: Assertion failed in asu_tb.dut.u_hub.u_warps.warp_count_range

The assertions are now armed by a flag that the first reset sets. That change
is in the RTL that the next run builds, and gatesim was not run on it yet.
