# Flat utilization check of the top

# Read the top's database and its limit
if {![info exists ::env(CHECK_ODB)]} {
  error "check_utilization: set CHECK_ODB to the top's database"
}
set odb $::env(CHECK_ODB)
if {![file readable $odb]} {
  error "check_utilization: cannot read $odb"
}
set target_pct 53.0
if {[info exists ::env(CHECK_UTILIZATION_TARGET_PCT)]} {
  set target_pct $::env(CHECK_UTILIZATION_TARGET_PCT)
}
set tolerance_pct 0.0
if {[info exists ::env(CHECK_UTILIZATION_TOLERANCE_PCT)]} {
  set tolerance_pct $::env(CHECK_UTILIZATION_TOLERANCE_PCT)
}
read_db $odb
set top [ord::get_db_block]
puts "utilization: [$top getName] from $odb"

# Add up the area of a database's own cells and macros, fill left out
proc own_area {block skip_master} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $skip_master || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Find the partition instances
set partition_master asu_bank
if {[info exists ::env(CHECK_PARTITION_MASTER)]} {
  set partition_master $::env(CHECK_PARTITION_MASTER)
}
set partitions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
if {![llength $partitions]} {
  error "check_utilization: [$top getName] holds no $partition_master, so this is no top-level database"
}

# Read the partition's own database. By default it is the same stage as the
# top's, so both come from one build.
set build_root [file dirname [file dirname $odb]]
set partition_odb [file join $build_root $partition_master [file tail $odb]]
if {[info exists ::env(CHECK_PARTITION_ODB)]} {
  set partition_odb $::env(CHECK_PARTITION_ODB)
}
if {![file readable $partition_odb]} {
  error "check_utilization: cannot read the partition database $partition_odb"
}
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $partition_odb
set partition [[$partition_db getChip] getBlock]
if {[$partition getName] ne $partition_master} {
  error "check_utilization: $partition_odb holds [$partition getName], not $partition_master"
}
puts "utilization: [llength $partitions] x $partition_master from $partition_odb"

# Check that the partition database is the one that the top placed. The
# abstract takes the die as its outline.
set master [[lindex $partitions 0] getMaster]
set outline [format "%.3f x %.3f" [expr {[$master getWidth] / double([$top getDbUnitsPerMicron])}] \
  [expr {[$master getHeight] / double([$top getDbUnitsPerMicron])}]]
set die [$partition getDieArea]
set die_size [format "%.3f x %.3f" [expr {[$die dx] / double([$partition getDbUnitsPerMicron])}] \
  [expr {[$die dy] / double([$partition getDbUnitsPerMicron])}]]
if {$outline ne $die_size} {
  error "check_utilization: the top places $partition_master at $outline um, its database is $die_size um"
}

# Add up the areas
lassign [own_area $top $partition_master] top_cells top_macros
lassign [own_area $partition ""] partition_cells partition_macros
set count [llength $partitions]
set area [expr {$top_cells + $top_macros + $count * ($partition_cells + $partition_macros)}]
set dbu [$top getDbUnitsPerMicron]
set core [$top getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set core_height [expr {[$core dy] / double($dbu)}]
if {$core_area <= 0} {
  error "check_utilization: [$top getName] has no core area"
}
puts [format "utilization: top cells %.1f um2, top SRAMs %.1f um2" $top_cells $top_macros]
puts [format "utilization: each partition's cells %.1f um2, its SRAMs %.1f um2" $partition_cells $partition_macros]
puts [format "utilization: %.1f um2 over a core of %.2f x %.2f um (%.1f um2)" \
  $area [expr {[$core dx] / double($dbu)}] $core_height $core_area]

# Compare with the limit, and give the core length that the target needs
set utilization [expr {100.0 * $area / $core_area}]
set needed_length [expr {$area / ($target_pct / 100.0) / $core_height}]
set verdict [expr {$utilization >= $target_pct - $tolerance_pct ? "PASS" : "FAIL"}]
puts [format "utilization: %.1f um of core length would reach %.1f%%" $needed_length $target_pct]
puts [format "utilization: %s flat %.2f%% against %.1f%% less %.1f points" \
  $verdict $utilization $target_pct $tolerance_pct]
if {$verdict ne "PASS"} {
  error "check_utilization: flat utilization of [$top getName] is under its limit"
}
