# Timing ECO on the routed database, the stage between routing and the final report.
# It extracts the routed wires, and where setup, hold, slew, capacitance or fanout miss it repairs
# them in place: fill out, repair on the extracted parasitics, legalize the new and resized cells
# only, reroute the nets that changed, fill again. Without a miss the database passes unchanged.
# Input 5_4_route_pre_eco.odb (the routed and filled database), output 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set rounds [expr {[info exists ::env(SENSE_ECO_ROUNDS)] ? $::env(SENSE_ECO_ROUNDS) : 2}]
set hold_margin 0.03

define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  utl::info FLW 980 [format "setup %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout misses" \
    [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slew $cap $fanout]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0 || $fanout > 0}]
}

# nets whose pins moved or changed, found by comparing each net's pin list and positions
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

extract $spef
utl::info FLW 981 "routed database before the ECO:"
set round 0
while {[misses] && $round < $rounds} {
  incr round
  utl::info FLW 982 "ECO round $round"
  remove_fillers
  set before [net_signatures $block]
  set old_insts {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend old_insts [$inst getName] }
  }
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
  # only new and resized cells move in legalization
  set locked {}
  foreach name $old_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set after [net_signatures $block]
  set changed 0
  foreach name [dict keys $after] {
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
  utl::info FLW 983 "$changed nets changed in round $round"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract $spef
}
if {$round > 0} { utl::info FLW 984 "after $round ECO rounds:" }
set left [misses]
check_placement -verbose
if {![design_is_routed]} { utl::error FLW 985 "the ECO left unrouted nets" }
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
if {$left} { utl::warn FLW 986 "misses remain after the ECO; sign-off lists them" }
