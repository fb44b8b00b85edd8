# Register clock arrivals on one database at the slow corner, func mode, propagated clocks.
# An analysis of the flow's databases, not a check: it prints least, mean and most arrival
# and the spread for each clock, SRAMs left out, and writes each register's arrival.
#   SENSE_ODB     database
#   SENSE_SDC     constraints written with it (results/N_*.sdc)
#   SENSE_RC      placement | global_routing | a SPEF file of the slow corner
#   SENSE_OUT     file for "register arrival x y" lines
#   SENSE_TREE    optional: file for "net pin driver arrival slew" lines, every pin on a clock net
# openroad -exit scripts/clock_spread.tcl, from the repository's root
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(SENSE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SENSE_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set ::sense_rc_one_corner 1
source flow/set_rc.tcl
switch -- $::env(SENSE_RC) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { read_spef $::env(SENSE_RC) }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set out [open $::env(SENSE_OUT) w]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.4f %.1f %.1f" [get_name $clock] [get_full_name $pin] $arrival \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {![llength $arrivals]} continue
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "spread %s %s %d registers least %.3f mean %.3f most %.3f spread %.3f ns" \
    [get_name $clock] $::env(SENSE_RC) [llength $arrivals] [lindex $arrivals 0] $mean \
    [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
close $out

if {[info exists ::env(SENSE_TREE)]} {
  set out [open $::env(SENSE_TREE) w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
      puts $out [format "%s %s %d %.4f %.4f" [$net getName] [$iterm getName] [$iterm isOutputSignal] \
        $arrival [get_property $pin slew_max_rise]]
    }
  }
  close $out
}
