# Scan flop stage

source flow/lib/common.tcl

load_stage tap ss

# Replace each DFFHQN by the SDFH of its size and Vt, with SE on scan_en.
# scan_replace crashes on this kit and swapMaster needs equal pin counts, so
# the flop is rebuilt in odb under its own name.
set block_db [ord::get_db_block]
set scan_enable [$block_db findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: $block has no scan_en net"
}

# Join the flops to the logic behind the port's buffer, where the floorplan
# placed one. On the port's own net they would sit ahead of that buffer, and
# top-12's first placement strung the buffer's loads behind the flops' tree
# (scan_en to a clock gate in 1,474 ps).
set loads [$scan_enable getITerms]
if {[llength $loads] == 1 && [string match port_buffer_* [[[lindex $loads 0] getInst] getName]]} {
  set scan_enable [[[lindex $loads 0] getInst] getFirstOutput]
  set scan_enable [$scan_enable getNet]
}
set swapped 0
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block_db $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: swapped $swapped flops to SDFH"

# Stop on any flop left without a scan twin
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "scan: [$inst getName] ($master) has no scan flop"
  }
}

save_stage scan
