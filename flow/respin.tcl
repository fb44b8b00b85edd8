source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(SENSE_BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SENSE_FLOW)/set_rc.tcl
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
log_cmd read_sdc $::env(SENSE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

# registers by their RTL names, as synthesis wrote them ("u_output.round_guard[0]$_DFF_P_"), with
# packed arrays and structs flattened (round_kept[i][0] is round_kept[16 i], status_data.status[1]
# is status_data[3])
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> rtl_name]} { dict set registers $rtl_name $inst }
}

proc register {name} {
  if {![dict exists $::registers $name]} { utl::error FLW 1001 "register $name is not in the database" }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 1002 "[$inst getName]/$pin is not connected" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location $inst] ix iy
    set x [expr {$x + $ix / double([llength $insts])}]
    set y [expr {$y + $iy / double([llength $insts])}]
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Every edit goes through these two, so the nets whose pins change are known for rerouting.
# A spare cell and its tie net are dont_touch, which holds for the connection edits too.
set touched {}
proc disconnect {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  dict set ::touched [$net getName] $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $inst_held
  $net setDoNotTouch $held
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  disconnect $iterm
  dict set ::touched [$net getName] $net
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $inst_held
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name $net
  return $net
}

# Functional loads of a net, so that the chains stay as stitched. A scan input is no functional
# load, and neither is a buffer that hold repair put on the way to one.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The gate behind a register's data pin, through the buffers and delay cells that hold repair and the
# ECO's shift hold cells put in front of it (on the base of 8310858, eco_shift_1_28 stood between the
# clear bit's AND and u_ring.clear_pivot_fault).
proc logic_driver {net} {
  set inst [driver $net]
  while {$inst ne "NULL" && [is_buffer $inst]} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set inst [driver [$input getNet]]
  }
  return $inst
}

proc scan_only {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    if {![is_buffer [$iterm getInst]] || ![scan_only [$iterm getInst]]} { return 0 }
  }
  return 1
}

proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [scan_only $inst]} continue
    lappend loads $iterm
  }
  return $loads
}

proc move_loads {loads net} {
  foreach iterm $loads { connect [$iterm getInst] [[$iterm getMTerm] getName] $net }
}

# spare clusters and their cells that are still tied off
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_(flop_\d|nand|nor|inverter|mux|buffer)$} [$inst getName] -> prefix role]} {
    dict set spares $prefix $role $inst
  }
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tielo_* [$net getName]])} { return 0 }
  }
  return 1
}

proc nearest_cluster {point roles} {
  set best {}
  dict for {prefix cells} $::spares {
    set ready 1
    foreach role $roles {
      if {![dict exists $cells $role] || ![is_free [dict get $cells $role]]} { set ready 0 }
    }
    if {!$ready} continue
    set d [distance $point [location [dict get $cells [lindex $roles 0]]]]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $prefix] }
  }
  if {$best eq ""} { utl::error FLW 1003 "no spare cluster has a free $roles" }
  return [lindex $best 1]
}

proc spare {prefix role} {
  set inst [dict get $::spares $prefix $role]
  lappend ::used $inst
  return $inst
}

set used {}
set gates {}

# the incremental global route follows every edit from here on
global_route -start_incremental

# round half to even
# Each part's round-up decision moves from the guard register to guard AND (LSB OR sticky), made
# by a spare NOR of LSB and sticky that selects the tied-low input of a spare mux over the guard.
for {set part 0} {$part < 8} {incr part} {
  set guard [register "u_output.round_guard\[$part\]"]
  set lsb [register "u_output.round_kept\[[expr {16 * $part}]\]"]
  set sticky [register "u_output.round_sticky\[$part\]"]
  set guard_net [pin_net $guard Q]
  set loads [functional_loads $guard_net]
  if {![llength $loads]} { utl::error FLW 1004 "[$guard getName] drives no logic" }
  set sinks {}
  foreach iterm $loads { lappend sinks [$iterm getInst] }
  set prefix [nearest_cluster [centre [concat $guard $lsb $sticky $sinks]] {mux nor}]
  set nor [spare $prefix nor]
  set mux [spare $prefix mux]

  set below [new_net respin_round_below_$part]
  connect $nor A [pin_net $lsb Q]
  connect $nor B [pin_net $sticky Q]
  connect $nor Y $below
  set up [new_net respin_round_up_$part]
  move_loads $loads $up
  connect $mux A0 $guard_net
  connect $mux S $below
  connect $mux X $up
  dict set gates round_$part [list [$nor getName] [$mux getName]]
}

# sticky pivot fault, core side
# A spare scan flop holds the bit. It and the kept hold register both take the pulse OR the held bit
# AND NOT the clear, so the hold register becomes a copy of it, and the spare drives the status word.
set hold [register "u_regs.pivot_fault_hold"]
set pulse [register "u_solver.pivot_fault_q"]
set status [register "u_regs.status_data\[3\]"]
set hold_net [pin_net $hold Q]
set kept_net [pin_net $hold D]
set pulse_net [pin_net $pulse Q]
set hold_loads [functional_loads $hold_net]
set sinks {}
foreach iterm $hold_loads { lappend sinks [$iterm getInst] }
set prefix [nearest_cluster [centre [concat $hold $pulse $status $sinks]] {flop_0 mux}]
set flop [spare $prefix flop_0]
set set_mux [spare $prefix mux]
set flop_point [location $flop]

set next_state [new_net respin_pivot_fault_next]
connect $set_mux A0 $kept_net
connect $set_mux A1 $pulse_net
connect $set_mux S $pulse_net
connect $set_mux X $next_state
connect $hold D $next_state
connect $flop D $next_state
set sticky_net [new_net respin_pivot_fault]
connect $flop Q $sticky_net
move_loads $hold_loads $sticky_net
# A hold buffer that drives a functional load and a scan input together moves with the
# functional load, so its scan inputs go back to the kept register and the chains stay as
# stitched (on the base of e8008c1, hold32705 fed both pins of u_regs.status_data[3], and the
# move took that chain's link to the new flop: the scan trace forked there).
set relinked 0
foreach iterm $hold_loads {
  set inst [$iterm getInst]
  if {![is_buffer $inst]} continue
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SCD"} {
      connect [$load getInst] SCD $hold_net
      incr relinked
    }
  }
}
utl::info FLW 1019 "$relinked scan inputs kept on [$hold_net getName] after its functional loads moved"

# Clock, reset and scan enable come from the nearest leaf of each tree that has a free slot, found by
# walking the tree's buffers down from the root of the net that the hold register uses.
proc is_tree_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc tree_root {net} {
  while {1} {
    set inst [driver $net]
    if {$inst eq "NULL" || ![is_tree_buffer $inst]} { return $net }
    set net [pin_net $inst A]
  }
}

proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return $found
}

proc drives_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} { return 1 }
  }
  return 0
}

# A clock leaf must already clock a register of the design: a leaf of spare flops alone would join
# the frozen clock tree with the respin (clkbuf_leaf_254_core_clk_regs on the base of 7efb561).
proc clocks_design {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}

proc free_slot {root point {clock 0}} {
  set best {}
  foreach net [tree_nets $root] {
    if {[load_count $net] >= $::max_fanout || [drives_buffer $net]} continue
    if {$clock && ![clocks_design $net]} continue
    set source [driver $net]
    if {$source eq "NULL"} continue
    set d [distance $point [location $source]]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
  }
  if {$best eq ""} { utl::error FLW 1005 "no net under [$root getName] has a free slot" }
  return [lindex $best 1]
}

# the leaves of the ungated core tree; post_cts.tcl leaves a free slot on the one nearest each cluster
set core_clock [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]
if {[tree_root [pin_net $hold CLK]] ne $core_clock} { utl::error FLW 1006 "[$hold getName] is not on the ungated core tree" }
set leaf [free_slot $core_clock $flop_point 1]
connect $flop CLK $leaf
connect $flop RESET_B [free_slot [tree_root [pin_net $hold RESET_B]] $flop_point]
connect $flop SCE [free_slot [tree_root [pin_net $hold SCE]] $flop_point]

# scan
# The flop joins the chain link between two core registers nearest to it, where one register's
# output feeds the next one's scan input directly, so that chain gets one flop longer. Both ends
# count, because a link that merely passes the flop can still span hundreds of microns, and the
# flop's output net then broke the antenna rule at the far scan input.
proc on_core_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {$net eq $::core_clock} { return 1 }
    set source [driver $net]
    if {$source eq "NULL"} { return 0 }
    set input [$source findITerm A]
    if {$input eq "NULL"} { set input [$source findITerm CLK] }
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

set best {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || $inst eq $flop || [string match spare_* [$inst getName]]} continue
  set net [$scan_in getNet]
  if {$net eq "NULL"} continue
  set previous [driver $net]
  if {$previous eq "NULL" || [$previous findITerm SCD] eq "NULL"} continue
  set reach [expr {[distance [location $previous] $flop_point] + [distance $flop_point [location $inst]]}]
  if {$best ne "" && $reach >= [lindex $best 0]} continue
  if {![on_core_tree $previous] || ![on_core_tree $inst]} continue
  set best [list $reach $previous $inst]
}
if {$best eq ""} { utl::error FLW 1007 "no chain link between core registers found" }
lassign $best reach previous next
connect $flop SCD [pin_net $previous Q]
connect $next SCD $sticky_net
utl::info FLW 1010 [format "%s joins the chain between %s and %s, %.1f um from the one to the other through it, clock leaf %s" \
  [$flop getName] [$previous getName] [$next getName] [expr {$reach / double($dbu)}] [$leaf getName]]
dict set gates pivot_core [list [$flop getName] [$set_mux getName]]

# sticky pivot fault, ring side
# The clear bit loses its gating by the mirror bit, whose input on the AND moves to another input of
# that AND. Bit 1 of the read data takes the mirror bit in a STATUS read through a spare mux in
# front of that bit's register, selected by the read acceptance AND the STATUS decode.
set mirror [register "u_ring.mirror_pivot_fault"]
set clear [register "u_ring.clear_pivot_fault"]
set length_mirror [register "u_ring.mirror_length_error"]
set read_flop [register "u_ring.ring_out_data\[1\]"]
set mirror_net [pin_net $mirror Q]

# hold and shift delay cells can stand between the mirror and the AND
set gate [logic_driver [pin_net $clear D]]
if {![regexp {^sg13g2_and\d_} [[$gate getMaster] getName]]} { utl::error FLW 1008 "[$gate getName] is no AND" }
set gate_inputs {}
set mirror_pin ""
foreach iterm [$gate getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[logic_driver [$iterm getNet]] eq $mirror} { set mirror_pin [[$iterm getMTerm] getName] } else { lappend gate_inputs [$iterm getNet] }
}
if {$mirror_pin eq ""} { utl::error FLW 1008 "[$gate getName] does not read [$mirror getName]" }
connect $gate $mirror_pin [lindex $gate_inputs 0]

# The STATUS decode is the partner of the length error bit in its AND-OR or NAND read gate. On the
# base of 374ec16 the read acceptance was the partner of that gate's output in the gate that chooses
# between read data and the forwarded slot for bit 0. On the base with the transfer tags the read
# terms of bit 0 meet in an OR first, and bit 0's register takes a21oi(NOT slot data, forward,
# NOR(read data, forward)), so the select found there is the forward select, the acceptance
# inverted.
proc is_and_or {inst} {
  return [regexp {^sg13g2_(a21oi|a21o|a221oi|a22oi|a22o|a2111oi)_} [[$inst getMaster] getName]]
}

proc partner {inst pin} {
  set pairs {A1 A2 A2 A1 B1 B2 B2 B1}
  if {[regexp {^sg13g2_n?and2_} [[$inst getMaster] getName]]} { set pairs {A B B A} }
  if {!([is_and_or $inst] || [regexp {^sg13g2_n?and2_} [[$inst getMaster] getName]]) || ![dict exists $pairs $pin]} {
    utl::error FLW 1009 "[$inst getName] ([[$inst getMaster] getName]) has no AND partner for $pin"
  }
  return [[$inst findITerm [dict get $pairs $pin]] getNet]
}
set read_gate ""
foreach iterm [functional_loads [pin_net $length_mirror Q]] {
  if {![is_buffer [$iterm getInst]]} { set read_gate $iterm }
}
if {$read_gate eq ""} { utl::error FLW 1009 "the read gate of [$length_mirror getName] was not found" }
set status_decode [partner [$read_gate getInst] [[$read_gate getMTerm] getName]]
set read_out [[[$read_gate getInst] findITerm Y] getNet]
set loads [functional_loads $read_out]
if {[llength $loads] != 1} { utl::error FLW 1009 "[$read_out getName] has [llength $loads] loads, one wanted" }
set read_value_gate [[lindex $loads 0] getInst]
if {[is_and_or $read_value_gate]} {
  set read_accept [partner $read_value_gate [[[lindex $loads 0] getMTerm] getName]]
  set read_forward ""
} else {
  set read_accept ""
  set select_gate [logic_driver [pin_net [register "u_ring.ring_out_data\[0\]"] D]]
  if {![regexp {^sg13g2_a21oi_} [[$select_gate getMaster] getName]]} {
    utl::error FLW 1009 "[$select_gate getName] in front of bit 0 of the read data is no a21oi"
  }
  set nor [driver [pin_net $select_gate B1]]
  if {![regexp {^sg13g2_nor2_} [[$nor getMaster] getName]]} {
    utl::error FLW 1009 "[$nor getName] on B1 of [$select_gate getName] is no nor2"
  }
  set value_out [[$read_value_gate findITerm Y] getNet]
  set read_forward ""
  foreach pin {A B} {
    set net [pin_net $nor $pin]
    if {$net ne $value_out && ($net eq [pin_net $select_gate A1] || $net eq [pin_net $select_gate A2])} {
      set read_forward $net
    }
  }
  if {$read_forward eq "" || ([pin_net $nor A] ne $value_out && [pin_net $nor B] ne $value_out)} {
    utl::error FLW 1009 "[$nor getName] does not take bit 0's read data and a select shared with [$select_gate getName]"
  }
  # the select's buffer had all 8 loads on the base of ae0dfe4, so a full net is tapped ahead of it
  while {[load_count $read_forward] >= $max_fanout && [is_buffer [driver $read_forward]]} {
    set read_forward [pin_net [driver $read_forward] A]
  }
}

# the mux goes in at the output of the logic behind bit 1, ahead of its delay cells
set path [[$read_flop findITerm D] getNet]
set entry [$read_flop findITerm D]
while {[is_buffer [driver $path]]} {
  set entry [[driver $path] findITerm A]
  set path [$entry getNet]
}
set status_read [new_net respin_status_read]
if {$read_accept ne ""} {
  set prefix [nearest_cluster [centre [list [driver $path] $mirror [driver $status_decode] [driver $read_accept]]] {mux nand inverter}]
  set read_mux [spare $prefix mux]
  set status_gate [spare $prefix nand]
  set status_inverter [spare $prefix inverter]
  set status_read_n [new_net respin_status_read_n]
  connect $status_gate A $read_accept
  connect $status_gate B $status_decode
  connect $status_gate Y $status_read_n
  connect $status_inverter A $status_read_n
  connect $status_inverter Y $status_read
  set select_name [$read_accept getName]
} else {
  # read acceptance AND decode, as NOR(forward, NOT decode)
  set prefix [nearest_cluster [centre [list [driver $path] $mirror [driver $status_decode] [driver $read_forward]]] {mux nor inverter}]
  set read_mux [spare $prefix mux]
  set status_gate [spare $prefix nor]
  set status_inverter [spare $prefix inverter]
  set status_decode_n [new_net respin_status_decode_n]
  connect $status_inverter A $status_decode
  connect $status_inverter Y $status_decode_n
  connect $status_gate A $read_forward
  connect $status_gate B $status_decode_n
  connect $status_gate Y $status_read
  set select_name "NOT [$read_forward getName]"
}
set status_value [new_net respin_read_status_1]
connect $read_mux A0 $path
connect $read_mux A1 $mirror_net
connect $read_mux S $status_read
connect $read_mux X $status_value
connect [$entry getInst] [[$entry getMTerm] getName] $status_value
utl::info FLW 1020 "STATUS read of bit 1: decode [$status_decode getName], acceptance $select_name, in front of [[$entry getInst] getName]"
dict lappend gates pivot_ring [$read_mux getName] [$status_gate getName] [$status_inverter getName]

foreach inst $used { $inst setDoNotTouch 1 }
dict for {change cells} $gates { utl::info FLW 1011 "$change: [llength $cells] spare cells, $cells" }
utl::info FLW 1012 "[llength $used] spare cells used, [dict size $touched] nets touched"

# fanout of every net that the respin touched
foreach {name net} $touched {
  if {[load_count $net] > $max_fanout} { utl::error FLW 1013 "$name has [load_count $net] loads" }
}

# reroute
# No cell is added, moved or removed, so the fillers stay, and the kit's metal fill is not used
# (USE_FILL), so there is no fill to redo after routing.
set taken 0
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
global_route -end_incremental
utl::info FLW 1014 "$taken wires taken out, [dict size $touched] nets to route"
# The router can stop with DRT-1231 (a pin without access point) on a net that the respin did not
# touch. That net's wire is taken out as well and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_respin_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\][^\n]*} $log]
  if {![llength $pins] || $attempt > 3} { error $message }
  foreach line $pins {
    foreach word [regexp -all -inline {\S+/\S+} $line] {
      set inst [$block findInst [file dirname [string trimright $word .,]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [file tail [string trimright $word .,]]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getWire] ne "NULL"} { odb::dbWire_destroy [[$iterm getNet] getWire] }
    }
  }
  utl::warn FLW 1017 "detailed route stopped with DRT-1231, attempt [expr {$attempt + 1}]"
}
set violations [drt::detailed_route_num_drvs]
utl::info FLW 1015 "$violations router violations after detailed route"
if {$violations > 0} { utl::warn FLW 1018 "the router left $violations violations, listed in 6_0_respin_drc.rpt" }
# A rerouted net can break an antenna rule, and a metal-only change can add no diode. A net with a
# fault gives the spare loads that the respin put on it to a spare buffer beside its driver, so
# the long wire hangs on the buffer's output: on the base of 9d30338 the wire from
# u_output.round_sticky[5] to its spare nor broke the rule at the SCD pin of
# u_output.m_axis_tuser, and layer jumpers (repair_antennas -jumper_only) found no room.
set split {}
set faulty {}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_respin_antennas_routed.log]} {
  set fid [open $::env(REPORTS_DIR)/6_0_respin_antennas_routed.log]
  foreach line [split [read $fid] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} { lappend faulty $name }
  }
  close $fid
}
foreach name $faulty {
  if {![dict exists $touched $name]} { utl::warn FLW 1024 "$name breaks an antenna rule and was not touched by the respin" }
}
foreach {name net} $touched {
  if {[lsearch -exact $faulty $name] < 0} continue
  set driver ""
  set spare_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[$iterm isInputSignal] && [lsearch -exact $used [$iterm getInst]] >= 0} { lappend spare_loads $iterm }
  }
  if {$driver eq "" || ![llength $spare_loads]} {
    utl::warn FLW 1021 "$name breaks an antenna rule and has no spare load to move"
    continue
  }
  lappend split $name $net $driver $spare_loads
}
if {[llength $split]} {
  global_route -start_incremental
  foreach {name net driver spare_loads} $split {
    set prefix [nearest_cluster [location $driver] {buffer}]
    set buffer [spare $prefix buffer]
    set far [new_net respin_antenna_[llength $used]]
    connect $buffer A $net
    connect $buffer X $far
    foreach iterm $spare_loads { connect [$iterm getInst] [[$iterm getMTerm] getName] $far }
    $buffer setDoNotTouch 1
    foreach wired [list $net $far] {
      if {[$wired getWire] ne "NULL"} { odb::dbWire_destroy [$wired getWire] }
    }
    utl::info FLW 1022 "[$buffer getName] drives the spare loads of $name, [expr {[distance [location $driver] [location $buffer]] / double($dbu)}] um from its driver"
    dict lappend gates antenna [$buffer getName]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_respin_drc.rpt -verbose 1
  utl::info FLW 1023 "[drt::detailed_route_num_drvs] router violations after the antenna split"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_respin_antennas.log
global_connect
check_placement -verbose
if {![design_is_routed]} { utl::error FLW 1016 "the respin left unrouted nets" }
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
