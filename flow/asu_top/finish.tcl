# Top clock tree, routing and fill settings

# Clock tree: LVT buffers, the SRAMs clocked from the root, the banks on the
# tree with their own insertion delay
set clock_port clk
set sram_clock_pin clk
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
