# Top clock tree, routing and fill settings

# Clock tree: LVT buffers for the hub's registers
set clock_port clk
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_buffer_offset 4.0
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 30

# Leaves whose registers come early against the 90th percentile of all
# registers' arrivals at SS get pad buffers of about 22 ps each. On top-8's
# tree this took the hub's registers from 440 - 560 ps to 510 - 560 ps with
# 460 buffers.
set leaf_balance_percentile 90
set leaf_pad_delay_ps 22.0

# Leaves whose registers spread over more than a cluster get a buffer for
# each group, and pads above a clock gate repeat the wire from its driver
set leaf_group_um 30.0
set leaf_group_buffer BUFx8_ASAP7_75t_L
set gate_pads_repeat 1
set gate_repeat_um 30.0

# Registers and clock gates that placement leaves outside the hub, in the
# channels and the monitor gap, are fed by branches of their own from the
# hub's tree or from their clock gate, never by the tree builder's clusters
set outside_branches 1

# A region's branch starts at a net of the hub's free tree within this reach
# of the hub's edge. Within 40 um the earliest net was a leaf, and the monitor
# gap's branch came 25 ps after the hub's mean on estimated wires.
set outside_source_um 80.0

# Slew and capacitance repair before the tree keeps 20% in hand for the
# detours of routing
set tree_slew_margin 20

# Hold margin in ps. Flat timing of top-18 read -2.5 ps at FF from u_bank0's
# return outputs into return station 0, where the bank's view had left +3.0 ps.
set hold_margin 6

# Hold repair may also use the kit's hold delay cells, which the placement's
# dont-use list bars along with every other xp cell. One of them does the
# work of two to four BUFx2, and top-8 needed 2,901 buffers in the hub.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing. Global routing overflows in the hub, so this pass lets it finish
# congested and bounds the detailed router's rounds. Extra rounds of the
# global router made it worse on top-8's clock tree database: overflow 48,628
# with none, 19,714 with 10 and 70,065 with 50 (1 h 39 min).
set grt_iterations 10
# Hold waits for the post-route ECO on extracted wires: on global-route
# wires, top-10's hold repair (2,020 endpoints) made no progress in 17 min.
set grt_hold_repair 0
set grt_options {-allow_congestion}
set droute_options {-droute_end_iter 20}
# The bank trunk nets get straight guides on M6 in their driver's row
# (top-20's clock_trunk_0_net took 155 um against 86 um)
set straight_guide_nets {clock_trunk_[0-9]_net}
set straight_guide_layer M6
# The ECO's router stops after 10 rounds. In top-10's route, the rounds after
# the fifth ran on one thread at about 4.5 minutes each, for a few violations.
set eco_droute_options {-droute_end_iter 10}
# Resized cells move in the ECO's legalization: locked, 36 overlaps stopped
# top-10's first ECO
set eco_free_resized 1
# Top-10's ECO repaired 1,931 hold endpoints with 2,012 cells. Its
# incremental global route ran over 18 minutes with the router's default 50
# extra rounds, so the ECO's incremental route takes the level's rounds.
set eco_enabled 1
# The ECO splits clock nets whose register pins exceed this slew at SS on the
# routed wires. Sign-off holds clock pins to 60 ps at TT, and top-10's worst
# pin read 162 ps there, on a station clock whose 14 registers spread over
# 67 um. Wire slew hardly changes with the corner (top-11's worst pin read
# 121 ps at SS in the flow and 117 ps at TT in sign-off), so the limit
# stands at SS too.
set eco_clock_slew_ps 60.0
set eco_clock_split_buffer BUFx8_ASAP7_75t_L
# Port registers more than 36 ps from their mean at SS may lose a chain
# buffer that drives a clock cell within 10 um, with 10 ps of setup left.
# Sign-off allows 44.4 ps at every corner, and read top-20's latest port
# register 3.2 ps further from the mean than the flow did.
set eco_port_window_ps 36.0
set eco_port_reach_um 10.0
set eco_port_setup_margin_ps 10.0
# Where no buffer can go, a buffer on the path may take a larger size
set eco_port_upsizes {BUFx4 {BUFx6f BUFx8 BUFx12f} BUFx6f {BUFx8 BUFx12f} BUFx8 {BUFx12f BUFx16f} BUFx12f BUFx16f}
# Hold margin at the partitions' edges, over the SDC's 8 ps: 18 ps at the
# partitions' clock pins, and 12 ps at the registers that capture partition
# outputs, over the 9.8 ps by which the view read u_bank0's rt_mask[5] late
# at FF. Inputs that the margin leaves short of their early budget get the
# early budget step below.
set eco_partition_hold_ps {input 18.0 output 12.0}
# Partition outputs of the return buses keep 5 ps inside their 533.3 ps late
# budget at SS
set eco_output_budget_ps {late 533.3 margin 5.0 ports {rt_*}}
# Partition inputs keep 5 ps inside their 533.3 ps late budget at SS, and
# 13 ps more, because the view's latest-register insertion puts a bank's
# mean register clock late: on top-29's final database the step's estimate
# read u_bank3's and u_bank2's wq_planes[45] 12.6 and 12.3 ps earlier
# against the budget than flat timing did. At FF they keep 3 ps above their
# 25 ps early budget, less 9 ps for the same late mean: on top-29's final
# database the early step's estimate read each of the 1,668 inputs 9.1 to
# 11.0 ps below flat timing's early outside delay.
set eco_input_budget_ps {late 533.3 margin 18.0 early 25.0 early_margin -6.0 ports {wq_* rq_* rst_n}}
# Partition outputs keep 17 ps above their 0 ps early budget at SS, because
# the view's latest-register insertion put u_bank0's mean register clock
# 11.8 ps late in top-25 (465.4 ps against 453.6 ps flat). A hold cell is
# taken as 1.6 times slower at SS than at FF, below the 1.7 to 2.1 of the
# buffers on top-25's clock paths, so that FF repair leaves enough at SS.
set eco_output_early_ps {early 0.0 margin 17.0 ratio 1.6}
# Drivers of nets that the ECO's repair leaves over the slew limit go two
# sizes up
set eco_upsize_map {INVx1 INVx3 INVx2 INVx4 INVx3 INVx6 INVx4 INVx8 BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx8
  BUFx5 BUFx10 BUFx6f BUFx12f BUFx8 BUFx16f}
set eco_split_buffer BUFx12f_ASAP7_75t_L
# No repeaters by wire length in the ECO. Top-16c's, on wires over 160 um,
# put 403 buffers on 401 nets, and its incremental route stood at 5,246
# violations after 40 minutes. The write bus, whose bit wq_planes[278] had
# run 250 um unrepeated, has stations of its own from top-17 on.
set eco_max_wire_um {}
# ECO placement pads new and resized cells by one site a side, and the ECO
# route may stop with DRT-1231 six times before it routes every net again
set eco_padding_sites 1
set eco_route_stops 6
# The ECO routes only the nets that it changed. Top-12's incremental route
# left 5,735 violations after 8 rounds in the hub's congestion; where it
# leaves any, the ECO routes every signal net again.
set eco_route_afresh 0

# Macro clocks. The warp table SRAMs lead the hub's registers by 150 ps, and
# each bank is fed from a trunk of its own so that its registers meet the
# hub's within the balance (ps, at SS).
set macro_clock_pin clk
set sram_clock_lead 150.0
set clock_buffer_delay 15.0
set clock_blocks {asu_bank}
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_pad_buffer BUFx4_ASAP7_75t_L
set block_feed_offset 3.0
set clock_balance_ps 10.0

# The final database carries the bank abstract that is handed over, with its
# M5 obstruction, which the level's own M5 blockage over each bank covers
set delivered_abstracts [list asu_bank $bank_dir/asu_bank.lef]
