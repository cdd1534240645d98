# SLVT share check

# Read the level's database, named by CHECK_ODB
if {![info exists ::env(CHECK_ODB)]} {
  error "check_slvt: set CHECK_ODB to the database of one level"
}
set odb $::env(CHECK_ODB)
if {![file readable $odb]} {
  error "check_slvt: cannot read $odb"
}
set limit_pct 35.0
if {[info exists ::env(CHECK_SLVT_LIMIT_PCT)]} {
  set limit_pct $::env(CHECK_SLVT_LIMIT_PCT)
}
read_db $odb
set block [ord::get_db_block]
puts "slvt: [$block getName] from $odb"

# Count standard cells by threshold voltage. Taps, fill and decap cells carry
# no logic, and macros are no standard cells.
set cells 0
set slvt 0
set skipped 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
    incr skipped
    continue
  }
  if {![string match CORE* $type]} {
    error "check_slvt: [$inst getName] is a $type cell ([$master getName]), which this check does not classify"
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts "slvt: $cells standard cells counted, $skipped tap and fill cells and $macros macros left out"
if {$cells == 0} {
  error "check_slvt: [$block getName] has no standard cells"
}

# Compare with the limit
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "slvt: %s %s %d of %d cells are SLVT, %.2f%% against at most %.1f%%" \
  $verdict [$block getName] $slvt $cells $share $limit_pct]
if {$verdict ne "PASS"} {
  error "check_slvt: SLVT share of [$block getName] is over its limit"
}
