source $::env(SENSE_FLOW)/fastroute.tcl
source $::env(SENSE_FLOW)/set_rc.tcl

# The stage's own repair stopped in its incremental reroute with DRT-9419, raised by the detailed
# router's incremental pin access on a cell that repair had resized. That bookkeeping exists only
# once pin_access has run, so the repair runs here, ahead of it, and the stage then routes the
# repaired design from scratch.
proc grt_summary {label} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { incr cells }
  }
  utl::info FLW 990 [format "%s: setup %.3f ns (TNS %.2f ns), hold %.3f ns, %d slew, %d capacitance misses, %d cells" \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] $cells]
}

# each reroute first gives the diodes of flow/diodes.tcl to the pins that the last repair moved
# or made
proc grt_reroute {report} {
  sense_antenna_diodes
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

set start [clock seconds]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Antenna diodes beside the SRAMs' pins go in before the first route and the repairs, so that the
# repairs count them: timing counts a diode as a load, and a fanout tree into byte-mask pins had
# 16 loads once they had their diodes.
source $::env(SENSE_FLOW)/diodes.tcl
sense_antenna_diodes
detailed_placement
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_repair.rpt
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -global_routing
grt_summary "global route before repair"

# design rules
# Case analysis holds scan_en and test_mode constant, and repair_design skips constant nets, so
# their fanout trees from the tree stage went unrepaired into routing (a sg13g2_buf_1 on 2.4 mm
# of scan_en gave the worst slew of the closing run). The analysis is lifted for this repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
grt_reroute congestion_post_repair_design.rpt
grt_summary "after repair_design"

# setup, then hold
# The stage's second route, on the detailed router's access points, cost 60 ps of setup in a
# trial, and the extracted routes of the first full pass read 0.9 ns worse than global route,
# so setup is repaired to a margin.
repair_timing_helper -setup -setup_margin 0.3
grt_reroute congestion_post_repair_setup.rpt
grt_summary "after setup repair"

repair_timing_helper -hold
grt_reroute congestion_post_repair_hold.rpt
grt_summary "after hold repair"

check_placement -verbose
utl::info FLW 991 "repair at global route took [expr {([clock seconds] - $start) / 60.0}] minutes"
