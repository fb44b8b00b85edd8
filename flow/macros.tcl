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

# west island, one column: bank 0 (MX) back to back over bank 2 (R0), a channel, then bank 1 (MX)
# back to back over bank 3 (R0). Side by side the two pairs made a wall 1574 um wide across the
# middle band, which no signal can cross north to south below Metal5 (east-west only): global
# route then took nets and the clock's balancing buffers round it (0.26 pF for a 0.07 pF estimate).
# One column leaves 784 um. The channel holds the capture registers of banks 2 and 1, whose pin
# edges face each other across it, and every signal of those two banks leaves it on Metal3 and
# Metal5 at its ends: at 100 um its mouths overflowed global route by 6.
# the loader band west of it is sized for the loader and the aliased capture registers
set loader_band 240.0
set island_channel 140.0
set island_middle [expr {($core_bottom + $core_top) / 2}]
set x [expr {$core_left + $loader_band}]
set h [macro_height [lindex $alias_banks 0]]
set y [expr {$island_middle + $island_channel / 2 + $h}]
foreach {top_inst bottom_inst} [list [lindex $alias_banks 0] [lindex $alias_banks 2] [lindex $alias_banks 1] [lindex $alias_banks 3]] {
  place_on_grid $top_inst $x $y MX
  place_on_grid $bottom_inst $x [expr {$y - $h}] R0
  set y [expr {$y - 2 * $h - $island_channel}]
}

foreach inst [concat $sens_banks $alias_banks $whiten $reorder] { $inst setPlacementStatus FIRM }
