set mode $::env(SENSE_MODE)
set reports $::env(SENSE_REPORTS)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $reports
set failures {}

# slow corner only
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(SENSE_ODB)

# an SDC object query that matches nothing stops the read
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {[llength $found] == 0} { error "COMMAND $args matches nothing" }
    return $found
  }]
}
if {[catch {read_sdc $::env(SENSE_ROOT)/constraints/sense_$mode.sdc} message]} {
  lappend failures "sdc: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename ::unchecked_$command $command
}

source $kit/setRC.tcl
set ::sense_rc_one_corner 1
source $::env(SENSE_ROOT)/flow/set_rc.tcl
estimate_parasitics -placement

# constraints
check_setup -verbose > $reports/3_check_setup_$mode.rpt
# Spare flops have their clock tied off and count as unclocked, and an input that the mode's
# case analysis cuts off (scan_clk in func) needs no delay. Anything else fails.
set fid [open $reports/3_check_setup_$mode.rpt]
set warning ""
set items 0
foreach line [concat [split [read $fid] "\n"] Warning] {
  set item [string trim $line]
  if {[string match Warning* $line] || [string match Error* $line]} {
    if {$warning ne "" && $items > 0} { lappend failures "check_setup: $warning ($items counted)" }
    set warning $line
    set items 0
  } elseif {$item ne "" && ![string match spare_* $item]} {
    set cut_off [expr {[string match "*missing set_input_delay*" $warning] && [llength [find_timing_paths -from [get_ports $item]]] == 0}]
    if {!$cut_off} { incr items }
  }
}
close $fid

# timing
set rpt $reports/3_timing_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format end > $rpt
report_checks -path_delay max -fields {slew cap input fanout} -digits 3 >> $rpt
report_checks -path_delay min -group_path_count 5 -format end >> $rpt
report_wns -digits 3 >> $rpt
report_tns -digits 3 >> $rpt
report_worst_slack -min -digits 3 >> $rpt
puts [format "placed %s slow: WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

if {$mode eq "func"} {
  # supplies
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
  }

  # macros and rows
  if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }

  # congestion from a global route
  source $::env(SENSE_ROOT)/flow/fastroute.tcl
  file delete -force $reports/3_congestion.rpt
  global_route -allow_congestion -congestion_report_file $reports/3_congestion.rpt -verbose
  if {[info commands gui::enabled] ne "" && [gui::enabled]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    gui::fit
    save_image -area $area -width 2400 $reports/3_place.png
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area $area -width 2400 $reports/3_congestion.png
  }
}

foreach failure $failures { puts "PLACE CHECK FAIL $failure" }
if {[llength $failures] == 0} { puts "PLACE CHECK PASS $mode" }
