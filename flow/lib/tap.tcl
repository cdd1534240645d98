# Tap cell stage

source flow/lib/common.tcl

load_stage pdn ss

# Place taps every 25 um, inside the 30 um that sign-off allows
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 \
  -halo_width_y 0
global_connect

save_stage tap
