# Timing ECO on the routed database, the stage between routing and the final report.
# It extracts the routed wires, and where setup, hold, slew, capacitance or fanout miss it repairs
# them in place: fill out, repair on the extracted parasitics, legalize the new and resized cells
# only, reroute the nets that changed, fill again. Without a miss the database passes unchanged.
# Input 5_4_route_pre_eco.odb (the routed and filled database), output 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco
set rounds [expr {[info exists ::env(SENSE_ECO_ROUNDS)] ? $::env(SENSE_ECO_ROUNDS) : 2}]
set hold_margin 0.03

define_process_corner -ext_model_index 0 X
# The kit's extraction rules are nominal only. Sign-off takes the slow corner's capacitance
# 1.12 times and the fast corner's 0.88 times the nominal, and so does the ECO.
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef.slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $spef.fast.spef
  read_spef -corner slow $spef.slow.spef
  read_spef -corner fast $spef.fast.spef
}

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  # sta::max_fanout_violation_count stopped this session with a segmentation fault after
  # read_spef, so the loads are counted in the database against the SDC's limit of 8
  set fanout 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads > 8} { incr fanout }
  }
  utl::info FLW 980 [format "setup %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout misses" \
    [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slew $cap $fanout]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0 || $fanout > 0}]
}

extract $spef
utl::info FLW 981 "routed database before the ECO:"
set round 0
while {[misses] && $round < $rounds} {
  incr round
  utl::info FLW 982 "ECO round $round"
  remove_fillers
  set old_insts {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set old_insts [$inst getName] [[$inst getMaster] getName] }
  }
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
  # only new and resized cells move in legalization (locking the resized ones as well left 12
  # overlaps in a trial run)
  set locked {}
  dict for {name master} $old_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_route -end_incremental
  # The router cannot read back some of its own wires at macro and port pins (DRT-1010,
  # non-orthogonal wire), so every signal wire goes and the design is routed again on the
  # updated global route.
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  utl::info FLW 983 "$wires signal wires taken out for the reroute"
  set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$drt_args
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$drt_args
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} { utl::error FLW 985 "the ECO left unrouted nets" }

  # Extraction drops the router's patches (15,588 Metal2 minimum-area misses in sign-off when the
  # database was written after it), so each round is written first.
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  extract $spef
}
if {$round == 0} {
  file copy -force $::env(RESULTS_DIR)/5_4_route_pre_eco.odb $::env(RESULTS_DIR)/5_route.odb
} else {
  utl::info FLW 984 "after $round ECO rounds:"
}
if {[misses]} { utl::warn FLW 986 "misses remain after the ECO; sign-off lists them" }
