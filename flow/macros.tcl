set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros in index order, by master and instance name
proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![string match $master_pattern [$master getName]]} continue
    if {![regexp $name_pattern [$inst getName] -> index]} continue
    lappend found [list $index $inst]
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] { lappend ordered [lindex $entry 1] }
  return $ordered
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# macro edges on whole sites, so that the rows beside them stay on the site grid
proc place_on_grid {inst x y orientation} {
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {floor($y / 0.01 + 1e-6) * 0.01}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set sens_banks [find_macros RM_IHPSG13_1P_512x32_* {^u_sens_bank_(\d+)[./]u_macro$}]
set alias_banks [find_macros RM_IHPSG13_1P_256x64_* {^u_alias_bank_(\d+)[./]u_macro$}]
set whiten [find_macros RM_IHPSG13_1P_256x64_* {^u_whiten_mem()[./]u_macro$}]
set reorder [find_macros RM_IHPSG13_1P_512x32_* {^u_reorder_mem()[./]u_macro$}]
if {[llength $sens_banks] != 8 || [llength $alias_banks] != 4 || [llength $whiten] != 1 || [llength $reorder] != 1} {
  utl::error FLW 910 "expected 8 sensitivity banks, 4 aliased banks, a whitening and a reorder macro"
}

# spacing between macros in a row, enough for the kit's rules and the strap vias
set row_spacing 4.8

# north row, pins facing south: banks 0 to 3 from the west, whitening macro at the east end
set x $core_left
foreach inst [lrange $sens_banks 0 3] {
  place_on_grid $inst $x [expr {$core_top - [macro_height $inst]}] R0
  set x [expr {$x + [macro_width $inst] + $row_spacing}]
}
set inst [lindex $whiten 0]
place_on_grid $inst [expr {$core_right - [macro_width $inst]}] [expr {$core_top - [macro_height $inst]}] R0

# south row, pins facing north: banks 4 to 7 from the west, reorder macro at the east end
set x $core_left
foreach inst [lrange $sens_banks 4 7] {
  place_on_grid $inst $x $core_bottom MX
  set x [expr {$x + [macro_width $inst] + $row_spacing}]
}
set inst [lindex $reorder 0]
place_on_grid $inst [expr {$core_right - [macro_width $inst]}] $core_bottom MX

# west island, one column, every pin edge facing a channel: bank 0 (R0, pins south), channel A,
# bank 2 (MX, pins north) back to back over bank 1 (R0, pins south), channel B, bank 3 (MX, pins
# north). Both channels open west onto the loader band and east onto the gather.
# Side by side, the pairs made a wall 1574 um wide across the middle band, which no signal can
# cross north to south below Metal5 (east-west only): global route took nets and the clock's
# balancing buffers round it (0.26 pF for a 0.07 pF estimate). With banks 0 and 3 facing the
# bands outside the island, the placer still put their drivers and capture registers in the one
# channel, and the routed nets went round the macros: 220 of 242 slew and capacitance misses
# after extraction were on those banks' pins. Each channel serves two banks; at 100 um the
# mouths of such a channel overflowed global route by 6, at 140 um nothing overflowed.
# the loader band west of it is sized for the loader and the aliased capture registers
set loader_band 240.0
set island_channel 140.0
set island_middle [expr {($core_bottom + $core_top) / 2}]
set x [expr {$core_left + $loader_band}]
set h [macro_height [lindex $alias_banks 0]]
set y [expr {$island_middle + $h + $island_channel}]
place_on_grid [lindex $alias_banks 0] $x $y R0
place_on_grid [lindex $alias_banks 2] $x [expr {$island_middle}] MX
place_on_grid [lindex $alias_banks 1] $x [expr {$island_middle - $h}] R0
place_on_grid [lindex $alias_banks 3] $x [expr {$island_middle - 2 * $h - $island_channel}] MX

foreach inst [concat $sens_banks $alias_banks $whiten $reorder] { $inst setPlacementStatus FIRM }
