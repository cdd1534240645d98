# Settings of the top's clock tail round (flow/lib/clock_tail.tcl)

# A tree pad goes where the registers behind it keep 10 ps of setup over the
# pad's delay at SS, and where the hub's register skew then falls at SS and
# at FF
set tail_setup_margin_ps 10.0

# Flat timing counts the top's input ports from the register nearest the mean
# of every register, the banks' included, and the banks' registers stand
# before the hub's at SS. In top-32 that put the ports 10.5 ps earlier than
# the top's own timing did (flat SS hub mean 461.3 ps, banks 440.9 to
# 451.9 ps), and scan_in[5] missed hold in flat timing by 6.6 ps with +3.9 ps
# at the top. Hold repair here holds the core clock's input ports 12 ps
# earlier. scan_en is held constant in every sign-off mode, and scan_in[7]
# counts from pclk.
set tail_input_hold {margin 12.0 ports {setup_* launch_* read_* retire_* sp0_credit sp1_credit
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}}
