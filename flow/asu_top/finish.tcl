# Top clock tree, routing and fill settings

# Clock tree: LVT buffers for the hub's registers
set clock_port clk
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_buffer_offset 4.0
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 30

# Hold margin in ps
set hold_margin 3

# Routing. Global routing overflows over the banks and in the hub, so this
# first pass lets it finish congested and bounds the detailed router's rounds.
set grt_options {-allow_congestion}
set droute_options {-droute_end_iter 20}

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
