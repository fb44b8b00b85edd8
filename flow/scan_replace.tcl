# every flop becomes a scan flop here, because scan_replace fails on this kit once the power grid exists
set block [ord::get_db_block]

# The kept registers are past eliminate_dead_logic now, the only step that would remove them.
# They are released so that scan_replace can swap them and repair can buffer their nets.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} { $inst setDoNotTouch 0 }
}

# The flow's tie repair ran while they were dont_touch, so one tie-high cell still drove the resets
# of all 17 of them, over the kit's fanout limit of 8. Each load gets its own tie again.
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $lib/$cell/$port
}

scan_replace

set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} { incr scan } elseif {[string match sg13g2_df* $master]} { incr plain }
}
utl::info FLW 920 "$scan scan flops, $plain plain flops"
if {$plain > 0} { utl::error FLW 921 "$plain flops were not replaced by scan flops" }
