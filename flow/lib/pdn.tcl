# Power grid stage

source flow/lib/common.tcl

load_stage floorplan ss

source flow/$block/pdn.tcl
pdngen

save_stage pdn
