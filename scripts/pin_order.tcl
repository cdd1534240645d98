# Pin order of one level

if {![info exists ::env(PIN_ODB)] || ![info exists ::env(PIN_DIR)]} {
  error "pin_order: set PIN_ODB to a final database and PIN_DIR to the output folder"
}
set odb $::env(PIN_ODB)
set out_dir $::env(PIN_DIR)
set partition asu_bank
if {[info exists ::env(PIN_PARTITION)]} {
  set partition $::env(PIN_PARTITION)
}
if {![file readable $odb]} {
  error "pin_order: cannot read $odb"
}
file mkdir $out_dir

read_db $odb
set block [ord::get_db_block]
set name [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "pin_order: $name from $odb"

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc centre {rect} {
  return [list [um [expr {([$rect xMin] + [$rect xMax]) / 2.0}]] [um [expr {([$rect yMin] + [$rect yMax]) / 2.0}]]]
}

# Sort each signal pin onto the die edge that it touches
set edges {west {} east {} south {} north {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin_order: [$bterm getName] has [llength $bpins] pins, where one is expected"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "pin_order: [$bterm getName] has [llength $boxes] shapes, where one is expected"
  }
  set box [lindex $boxes 0]
  set touched {}
  if {[$box xMin] == [$die xMin]} { lappend touched west }
  if {[$box xMax] == [$die xMax]} { lappend touched east }
  if {[$box yMin] == [$die yMin]} { lappend touched south }
  if {[$box yMax] == [$die yMax]} { lappend touched north }
  if {[llength $touched] != 1} {
    error "pin_order: [$bterm getName] touches the edges {$touched} of $name, where one is expected"
  }
  lassign [centre $box] x y
  set edge [lindex $touched 0]
  set position [expr {$edge in {west east} ? $y : $x}]
  dict lappend edges $edge [list $position [$bterm getName] [[$box getTechLayer] getName] $x $y [$bterm getIoType]]
}

# Write one file an edge, in order along the edge
set outline "[um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]]"
dict for {edge pins} $edges {
  set file [open $out_dir/$name.$edge.pins w]
  puts $file "# $name $edge edge, outline $outline um, origin [um [$die xMin]] [um [$die yMin]]"
  puts $file "# pin layer x_um y_um direction"
  foreach pin [lsort -real -index 0 $pins] {
    puts $file [join [lrange $pin 1 end] " "]
  }
  close $file
  puts "pin_order: wrote $out_dir/$name.$edge.pins with [llength $pins] pins"
}

# Give each partition instance's placement and where its pins land
set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend instances [list [$inst getName] $inst]
  }
}
if {![llength $instances]} {
  puts "pin_order: $name holds no $partition"
  exit
}
set placement [open $out_dir/$name.$partition.placement w]
set landing [open $out_dir/$name.$partition.landing w]
puts $placement "# instance x_um y_um orientation width_um height_um status"
puts $landing "# instance pin layer x_um y_um"
foreach item [lsort -dictionary -index 0 $instances] {
  set inst [lindex $item 1]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $placement "[$inst getName] [um $x] [um $y] [$inst getOrient] [um [$master getWidth]]\
    [um [$master getHeight]] [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layers [lsort -unique [concat {*}[lmap mpin [$mterm getMPins] {
      lmap shape [$mpin getGeometry] {[$shape getTechLayer] getName}
    }]]]
    puts $landing "[$inst getName] [$mterm getName] [join $layers ,] [join [centre [$iterm getBBox]] { }]"
  }
}
close $placement
close $landing
puts "pin_order: wrote $out_dir/$name.$partition.placement and .landing for [llength $instances] instances"

# Record the partition master that the level was laid out with
set master [[ord::get_db] findMaster $partition]
set file [open $out_dir/$name.$partition.master w]
puts $file "# library [[$master getLib] getName], size [um [$master getWidth]] [um [$master getHeight]]"
puts $file "# pin layer x_min y_min x_max y_max, or obstruction layer"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      puts $file "pin [$mterm getName] [[$shape getTechLayer] getName] [um [$shape xMin]] [um [$shape yMin]]\
        [um [$shape xMax]] [um [$shape yMax]]"
    }
  }
}
foreach shape [$master getObstructions] {
  puts $file "obstruction [[$shape getTechLayer] getName] [um [$shape xMin]] [um [$shape yMin]]\
    [um [$shape xMax]] [um [$shape yMax]]"
}
close $file
puts "pin_order: wrote $out_dir/$name.$partition.master"
