# Bank clock tree, routing and fill settings

# Clock tree: LVT buffers, the SRAMs clocked from the root
set clock_port clk
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_buffer_offset 4.0
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 30

# Pad the early leaves up to the 90th percentile of the registers' arrivals,
# as the top does. Bank-13's tree alone left 58.6 ps of register skew at SS.
set leaf_balance_percentile 90
set leaf_group_um {}
set gate_pads_repeat 0
set gate_repeat_um {}
set leaf_pad_delay_ps 22.0
set clock_pad_buffer BUFx4_ASAP7_75t_L
set tree_slew_margin {}

# The bank holds no block, so nothing of its tree lies outside
set outside_branches 0

# Hold margin in ps, because flat timing reads a few ps worse inside a block
set hold_margin 5

# Hold repair uses buffers only
set hold_cells {}

# Routing
set grt_iterations 50
set grt_hold_repair 1
set grt_options {}
set droute_options {}
set straight_guide_nets {}
set straight_guide_layer {}
set eco_droute_options {}
set eco_upsize_map {}
set eco_split_buffer {}
set eco_max_wire_um {}
# Bank-11's ECO left resized cells locked; the bank keeps that until it is
# rebuilt
set eco_free_resized 0
set eco_enabled 1
set eco_clock_slew_ps {}
set eco_port_window_ps {}
set eco_port_reach_um {}
set eco_port_setup_margin_ps {}
set eco_port_upsizes {}
# No partition inside, so no margin or budget at partition edges
set eco_partition_hold_ps {}
set eco_output_budget_ps {}
set eco_input_budget_ps {}
set eco_output_early_ps {}
# ECO placement without padding, as in bank-11. The ECO route may stop twice
# with DRT-1231 before it routes every net again.
set eco_padding_sites 0
set eco_route_stops 2
# The ECO routes only the nets that it changed
set eco_route_afresh 0

# Macro clocks: the SRAMs hang on the root, and there is no hardened block
set macro_clock_pin clk
set sram_clock_lead {}
set clock_blocks {}
set clock_buffer_delay 15.0

# The bank lays out on its macros' own abstracts
set delivered_abstracts {}
