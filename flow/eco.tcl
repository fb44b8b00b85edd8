source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set round $::env(SENSE_ECO_ROUND)
set folder $::env(SENSE_PARASITICS)
set before $folder/round_[expr {$round - 1}]
if {![file isdirectory $before]} {
  utl::info FLW 993 "ECO round $round: the last round left nothing to repair"
  exit
}
log_cmd read_db $::env(RESULTS_DIR)/[expr {$round == 1 ? "5_4_route_pre_eco" : "5_route"}].odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SENSE_FLOW)/set_rc.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set hold_margin 0.03

# sign-off corners by flow corner
set spef_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

# The routed database is extracted by sign-off itself, in a session of its own, so the ECO
# times the same parasitics that sign-off judges. The Makefile extracts the pre-ECO database
# into round_0, and each later round writes its database and extracts it again.
proc read_parasitics {folder} {
  dict for {corner name} $::spef_corners {
    set spef $folder/parasitics/$name.spef
    if {![file exists $spef]} { utl::error FLW 988 "sign-off wrote no $spef" }
    log_cmd read_spef -corner $corner $spef
  }
}

proc extract {stage folder} {
  utl::info FLW 989 "sign-off extraction of $stage.odb into $folder"
  if {[catch {exec sh -c "cd $::env(SENSE_ROOT) && $::env(SENSE_EXTRACT) -D stage=$stage --out $folder" >@ stdout 2>@ stderr}]} {
    utl::error FLW 990 "sign-off extraction of $stage.odb failed"
  }
}

# endpoints of the written database under the margin in shift, from a session of its own
proc shift_hold_misses {odb folder margin} {
  set list $folder/shift_hold.txt
  file delete $list
  if {[catch {exec env SENSE_ODB=$odb SENSE_SHIFT_SDC=$::env(SENSE_ROOT)/constraints/sense_shift.sdc \
      SENSE_PARASITICS_DIR=$folder/parasitics SENSE_SHIFT_OUT=$list SENSE_SHIFT_MARGIN=$margin \
      openroad -no_splash -threads $::env(NUM_CORES) -exit $::env(SENSE_FLOW)/shift_hold.tcl \
      > $folder/shift_hold.log 2>@1}] || ![file exists $list]} {
    utl::error FLW 992 "shift hold timing of $odb failed ($folder/shift_hold.log)"
  }
  set found {}
  set fid [open $list]
  foreach line [split [read $fid] "\n"] {
    if {[llength $line] == 2} { lappend found $line }
  }
  close $fid
  return $found
}

source $::env(SENSE_FLOW)/delay_cell.tcl

# Output ports short of shift hold get a delay cell after their driver. A port buffer that is
# dont_touch (scan_out) keeps its pins, so the cell goes after the driver of its input instead.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc port_driver {bterm} {
  set driver [net_driver [$bterm getNet]]
  while {$driver ne "" && [[$driver getInst] isDoNotTouch]} {
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
    set driver [net_driver [$input getNet]]
  }
  return $driver
}

# the driver moves to a new net that feeds the cell, and the cell drives the old net
proc add_driver_delay_cell {driver name} {
  set block [ord::get_db_block]
  set net [$driver getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
  set in [odb::dbNet_create $block net_$name]
  $driver disconnect
  $driver connect $in
  [$cell findITerm A] connect $in
  [$cell findITerm X] connect $net
  lassign [[$driver getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

proc misses {shift} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  # sta::max_fanout_violation_count stopped this session with a segmentation fault after
  # read_spef, so the loads are counted in the database against the SDC's limit of 8; antenna
  # diodes are left out, as sign-off leaves them out of fanout
  set fanout 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
    }
    if {$loads > 8} { incr fanout }
  }
  set far [llength [far_clock_nets]]
  set antenna [check_antennas]
  set figures {}
  foreach corner {slow fast} {
    lappend figures [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  utl::info FLW 980 [format "setup %.3f ns slow, %.3f ns fast; hold %.3f ns slow, %.3f ns fast; %d slew, %d capacitance, %d fanout misses; %d shift hold misses; %d clock nets with a register over %.3f ns; %d antenna nets" \
    {*}[lindex $figures 0] [lindex $figures 2] [lindex $figures 1] [lindex $figures 3] $slew $cap $fanout $shift $far $::clock_sink_slew $antenna]
  set setup [expr {min([lindex $figures 0], [lindex $figures 2])}]
  set hold [expr {min([lindex $figures 1], [lindex $figures 3])}]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0 || $fanout > 0 || $shift > 0 || $far > 0 || $antenna > 0}]
}

# Register clock pins over this slew at slow stand far from their leaf buffer. The tree stage
# legalized some leaf buffers of the loader's gated trees on the far side of an aliased bank, and
# their routed leaf nets (about 0.2 pF) gave 165 ps at typ against sign-off's 150 ps.
set clock_sink_slew 0.130

proc far_clock_nets {} {
  set nets {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $::clock_sink_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] 1
  }
  return [dict keys $nets]
}

# Each such net gets a buffer of its driver's size at the centre of its registers, which takes them
# over, so the long wire drives one buffer input.
proc buffer_far_sinks {} {
  set count 0
  foreach name [far_clock_nets] {
    set net [$::block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 1043 "$name is over the clock slew target and has no tree buffer as its driver"
      continue
    }
    set sinks {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
      lappend sinks $iterm
    }
    set master [[$driver getInst] getMaster]
    set buffer [odb::dbInst_create $::block $master clkbuf_eco_leaf_${::round}_$count]
    set leaf [odb::dbNet_create $::block clknet_eco_leaf_${::round}_$count]
    $leaf setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 1044 "ECO round $::round: $count clock nets with a register over $::clock_sink_slew ns at slow buffered at their registers"
  return $count
}

# pins of every signal net, and the master and place of every instance
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc inst_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc snapshot {} {
  set nets {}
  set insts {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
  }
  foreach inst [[ord::get_db_block] getInsts] { dict set insts [$inst getName] [inst_place $inst] }
  return [list $nets $insts]
}

proc destroy_wire {net} {
  if {[$net getWire] eq "NULL"} { return 0 }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# The router can stop with DRT-1231 (a pin without access point) on a net that the ECO did not
# touch. That net's wire is taken out as well and the route runs again.
proc route {args} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {DRT-1231\][^\n]*} $log]
    if {![llength $pins] || $attempt > 3} { error $message }
    set taken 0
    foreach line $pins {
      foreach word [regexp -all -inline {\S+/\S+} $line] {
        set name [string trimright $word .,]
        set inst [$::block findInst [file dirname $name]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [file tail $name]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { incr taken [destroy_wire [$iterm getNet]] }
      }
    }
    if {!$taken} { error $message }
    utl::warn FLW 991 "detailed route stopped with DRT-1231, $taken more wires taken out, attempt [expr {$attempt + 1}]"
  }
}

read_parasitics $before
set ::clock_tree_built 1
log_cmd read_sdc $::env(SENSE_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }

# Drivers over a capacitance or slew limit on sign-off's own parasitics go up a size first:
# repair_design below judges every net on placement estimates, which left a sg13g2_buf_1 at
# 310 fF of routed wire (limit 300) through two rounds of the second closing run.
proc larger_master {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} { return "" }
  foreach next {2 4 8 16} {
    if {$next <= $size} continue
    set bigger [[ord::get_db] findMaster $stem$next]
    if {$bigger eq "NULL"} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $stem$next]} { set barred 1 } }
    if {!$barred} { return $bigger }
  }
  return ""
}

proc upsize_violators {} {
  utl::teeStringBegin
  report_check_types -max_capacitance -max_slew -violators
  set text [utl::teeStringEnd]
  set drivers {}
  foreach {- pin} [regexp -all -line -inline {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $text] {
    if {[catch {sta::sta_to_db_pin [sta::get_port_pin_error pin $pin]} iterm]} continue
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set drivers [[$driver getInst] getName] 1
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    set inst [$::block findInst $name]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      utl::warn FLW 994 "$name drives a net over its limit and cannot be resized"
      continue
    }
    set bigger [larger_master [$inst getMaster]]
    if {$bigger eq ""} {
      utl::warn FLW 994 "$name ([[$inst getMaster] getName]) drives a net over its limit and has no larger size"
      continue
    }
    utl::info FLW 995 "$name: [[$inst getMaster] getName] to [$bigger getName], over a limit on sign-off's parasitics"
    $inst swapMaster $bigger
    incr swapped
  }
  return $swapped
}
utl::info FLW 981 "ECO round $round, before:"
set start_odb $::env(RESULTS_DIR)/[expr {$round == 1 ? "5_4_route_pre_eco" : "5_route"}].odb
set shift_short [shift_hold_misses $start_odb $before $hold_margin]
set shift_misses 0
foreach entry $shift_short { if {[lindex $entry 1] < 0} { incr shift_misses } }
if {![misses $shift_misses]} {
  if {$round == 1} { file copy -force $::env(RESULTS_DIR)/5_4_route_pre_eco.odb $::env(RESULTS_DIR)/5_route.odb }
  utl::info FLW 993 "ECO round $round: nothing to repair"
  exit
}
set start [clock seconds]
remove_fillers
lassign [snapshot] old_nets old_insts
upsize_violators

# The resizer estimates the nets that it changes from placement. Global-route trees on a routed
# database miss pins (from the guides, and after a fresh global route at the cells that an
# earlier round moved), and stop the resizer with RSZ-0074.
# Sign-off's parasitics then replace the estimates of every net that is left as it was, and are
# read again after the estimate because the resizer stops on parasitics read before it (EST-0104).
# The clock-net buffers come first, with the incremental global route running, so that their new
# nets get guides and their estimates come with the rest.
global_route -start_incremental
buffer_far_sinks
estimate_parasitics -placement
read_parasitics $before

# repair_timing switches to global-route trees on a routed design, so it is shown an unrouted one
rename design_is_routed routed_design
proc design_is_routed {args} { return 0 }
# scan_en and test_mode are constant under case analysis, which repair_design skips
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
rename design_is_routed {}
rename routed_design design_is_routed

# Shift-mode hold
# The repairs above see func mode only. In shift both trees run from scan_clk, and the second
# closing run routed 16 ring endpoints at slow short of hold there (worst -0.226 ns, from
# u_regs.fetch_request into the ring's fetch synchronizer) that the tree stage's delay cells had
# left at 0.15 ns on placement estimates. flow/shift_hold.tcl times the round's start database
# in shift, with the committed SDC and sign-off's parasitics at all three corners, and each
# endpoint under the margin gets a delay cell in front of its pin where its func setup slack is
# over 1.5 ns (the delay of the cell at slow with room to spare). An output port gets the cell
# after its driver, because a port name resolves to no pin.
set shift_cells 0
set shift_kept 0
utl::info FLW 997 "ECO round $round: [llength $shift_short] shift endpoints under $hold_margin ns hold slack"
foreach entry $shift_short {
  lassign $entry name slack
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL" && $bterm ne ""} {
    if {[$bterm getIoType] ne "OUTPUT"} {
      utl::warn FLW 1050 [format "input port %s keeps %.3f ns shift hold slack" $name $slack]
      incr shift_kept
      continue
    }
    set driver [port_driver $bterm]
    if {$driver eq ""} { utl::error FLW 1051 "output port $name has no driver" }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set setup [get_property [sta::get_port_pin_error pin $driver_name] slack_max]
    if {$setup ne "" && $setup < 1.5} {
      utl::warn FLW 998 [format "%s keeps %.3f ns shift hold slack, func setup slack %.3f ns at %s" $name $slack $setup $driver_name]
      incr shift_kept
      continue
    }
    add_driver_delay_cell $driver eco_shift_${round}_$shift_cells
    incr shift_cells
    continue
  }
  if {[catch {sta::get_port_pin_error pin $name} pin]} {
    utl::error FLW 1052 "shift hold endpoint $name is neither a port nor a pin"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    utl::error FLW 1053 "shift hold endpoint $name has no pin in the database"
  }
  set setup [get_property $pin slack_max]
  if {$setup ne "" && $setup < 1.5} {
    utl::warn FLW 998 [format "%s keeps %.3f ns shift hold slack, func setup slack %.3f ns" $name $slack $setup]
    incr shift_kept
    continue
  }
  add_delay_cell $iterm eco_shift_${round}_$shift_cells
  incr shift_cells
}
utl::info FLW 999 "ECO round $round: $shift_cells delay cells for shift hold, $shift_kept endpoints kept for func setup"

# Only new and resized cells move (locking the resized ones as well left 12 overlaps); wires
# come out on nets whose pins changed or moved, and those nets are routed again.
proc reroute_changes {old_nets old_insts label} {
  set block $::block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_insts $name]} continue
    if {[lindex [dict get $old_insts $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set inst [$iterm getInst]
      set changed [expr {![dict exists $old_insts [$inst getName]] || [dict get $old_insts [$inst getName]] ne [inst_place $inst]}]
    }
    if {$changed} { incr taken [destroy_wire $net] }
  }
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
  }
  utl::info FLW 983 "ECO round $::round, $label: $open nets to reroute ($taken of them had kept their wires through the repair)"
  global_route -end_incremental

  set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$::round.rpt -verbose 1]
  route {*}$drt_args
  # diodes with a margin, since each reroute can move the wire that made the fault: in the closing
  # run of 38c92ed three passes without a margin left a Metal3 fault at ratio 286 on a net into
  # an SRAM, which the round's figures did not count
  for {set pass 0} {$pass < 5 && [check_antennas]} {incr pass} {
    repair_antennas -ratio_margin 20
    route {*}$drt_args
  }
}

# a pin at an SRAM's edge that a repair moved onto a new net takes its diode along, and a new
# load of an SRAM output gets one (flow/diodes.tcl)
source $::env(SENSE_FLOW)/diodes.tcl
sense_antenna_diodes
reroute_changes $old_nets $old_insts "repair"

utl::info FLW 986 "ECO round $round: [drt::detailed_route_num_drvs] router violations after detailed route"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} { utl::error FLW 985 "the ECO left unrouted nets" }

# extraction drops the router's patches, so the database is written before sign-off reads it
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract 5_route $folder/round_$round
read_parasitics $folder/round_$round
utl::info FLW 984 [format "ECO round %d took %.1f min, after:" $round [expr {([clock seconds] - $start) / 60.0}]]
misses [llength [shift_hold_misses $::env(RESULTS_DIR)/5_route.odb $folder/round_$round 0.0]]
