# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps where the top has cells
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_strap_offset

# M8 pairs from the south edge to the north edge
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_strap_offset \
  -spacing $m8_pair_spacing -extend_to_boundary

# Add a strap of each rail in the gap on either side of the middle pair, so
# that both rails have a second stack near the banks' middle row, and in the
# gap below those. In top-18 that gap, y 55 to 72 um, held the warp table's
# clock gates in the hub's west column, and VSS rose 9 mV between its straps
# there to 2.31%. Each strap keeps 2.5 um from the pair beside it, because
# pdngen dropped a lone strap 1.5 um from its neighbour.
set extra_gap 2.5
set pair_height [expr {2 * $m8_strap_width + $m8_pair_spacing}]
set first_bottom [expr {$m8_strap_offset - $m8_strap_width / 2}]
set middle_pair [expr {round(($die_height / 2 - $first_bottom - $pair_height / 2) / $m8_strap_pitch)}]
foreach pair [list [expr {$middle_pair - 2}] [expr {$middle_pair - 1}] $middle_pair] {
  set pair_bottom [expr {$first_bottom + $pair * $m8_strap_pitch}]
  set vdd_y [expr {$pair_bottom + $pair_height + $extra_gap + $m8_strap_width / 2}]
  set vss_y [expr {$pair_bottom + $m8_strap_pitch - $extra_gap - $m8_strap_width / 2}]
  add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -nets VDD -pitch $die_height -number_of_straps 1 \
    -offset $vdd_y -extend_to_boundary
  add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -nets VSS -pitch $die_height -number_of_straps 1 \
    -offset $vss_y -extend_to_boundary
}

# M9 straps of alternate rails
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_strap_offset \
  -spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}] -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts of stacks above M6 as the deck wants
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows $m8_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: their M5 straps are their supply pins, reached by stacks from M8
define_pdn_grid -name bank -macro -cells asu_bank -voltage_domains CORE
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.114 -max_rows $m8_stack_rows

# Warp table SRAMs: their M4 pins reach the M5 straps over them
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
if {$sram_grid eq "local"} {
  # Straps of their own, which take the place of the core's within the halo.
  # They and their stacks use the core's widths and cut pitch, so that they
  # bring no via or landing that the core grid does not already have.
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.48 -pitch 1.2 -offset 0.3
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114 -max_rows $m8_stack_rows
} elseif {$sram_grid eq "ring"} {
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  error "pdn: sram_grid must be ring or local, not '$sram_grid'"
}
