set block [ord::get_db_block]
set core_clock [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]

proc is_tree_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

# buffers of the ungated tree below a net, as {inst net} pairs
proc tree_buffers {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_tree_buffer $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [list $inst [$out getNet]]
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# spare flops back to their ties
set clusters {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  regexp {^(spare_\d+)_} [$inst getName] -> prefix
  set tie [$block findNet ${prefix}_tielo_0]
  set pin [$inst findITerm CLK]
  dict set clusters $prefix 1
  $pin disconnect
  $tie setDoNotTouch 0
  $pin connect $tie
  $tie setDoNotTouch 1
}

# leaves of the ungated core tree
set leaves {}
foreach entry [tree_buffers $core_clock] {
  lassign $entry inst net
  set drives_buffer 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_tree_buffer [$iterm getInst]]} { set drives_buffer 1; break }
  }
  if {!$drives_buffer} { lappend leaves $entry }
}

proc nearest_leaf {inst leaves} {
  lassign [$inst getLocation] x y
  set best {}
  foreach entry $leaves {
    lassign [[lindex $entry 0] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$entry] }
  }
  return [lrange $best 1 2]
}

# The leaf nearest a cluster is not always the one that its spare flops held. Where that leaf
# is full, its register nearest the closest leaf with two free slots moves over to that leaf.
set moved 0
foreach prefix [dict keys $clusters] {
  lassign [nearest_leaf [$block findInst ${prefix}_flop_0] $leaves] leaf net
  if {[load_count $net] < 8} continue
  lassign [$leaf getLocation] lx ly
  set target {}
  foreach entry $leaves {
    lassign $entry other other_net
    if {$other_net eq $net || [load_count $other_net] > 6} continue
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$target eq "" || $distance < [lindex $target 0]} { set target [list $distance $other $other_net] }
  }
  lassign $target distance other other_net
  lassign [$other getLocation] sx sy
  set best {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_tree_buffer [$iterm getInst]]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $iterm] }
  }
  set sink [lindex $best 1]
  $sink disconnect
  $sink connect $other_net
  incr moved
}

set full 0
set most 0
foreach prefix [dict keys $clusters] {
  lassign [nearest_leaf [$block findInst ${prefix}_flop_0] $leaves] leaf net
  set loads [load_count $net]
  set most [expr {max($most, $loads)}]
  if {$loads >= 8} {
    incr full
    utl::warn FLW 971 "$prefix: nearest leaf [$leaf getName] has $loads loads"
  }
}
utl::info FLW 970 "[llength $leaves] core clock leaves, [dict size $clusters] spare clusters, $moved registers moved to a nearby leaf, at most $most loads on the nearest leaf, $full full"

# Case analysis holds scan_en and test_mode constant, and repair_design leaves such nets alone,
# so scan_en reached 6,573 pins. With the case analysis lifted both get fanout trees within the
# kit's limit of 8; the SDC read below sets it again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper

# port budgets count from the mean clock arrival, which exists only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SENSE_SDC)
estimate_parasitics -placement

# The SRAMs are hung on tree nodes whose arrival comes 0.3 to 0.5 ns ahead of the registers' mean
# at the slow corner. The macro read takes about 6.5 ns of the period, and the early clock also
# covers part of its 0.85 to 0.92 ns input hold, which hold repair makes up with delay cells.
proc slow_arrival {pin {clock clk}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise]
  if {![dict exists $times $clock slow]} { return "" }
  return [expr {[dict get $times $clock slow] * 1e9}]
}
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - 0.4}]
set nodes {}
foreach entry [tree_buffers $core_clock] {
  lassign $entry inst net
  set arrival [slow_arrival [output_pin $inst]]
  if {$arrival ne ""} { lappend nodes [list $inst $net $arrival] }
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set dbu [$block getDbUnitsPerMicron]
set aim {}
foreach sram $srams { dict set aim [$sram getName] $target }
for {set pass 0} {$pass < 4} {incr pass} {
  set misses 0
  foreach sram $srams {
    set pin [$sram findITerm A_CLK]
    set name [$sram getName]
    if {$pass > 0} {
      set arrival [slow_arrival $name/A_CLK]
      if {$arrival eq ""} { utl::error FLW 974 "$name/A_CLK has no clk arrival at the slow corner" }
      set error [expr {$arrival - $target}]
      if {abs($error) <= 0.08} continue
      incr misses
      dict set aim $name [expr {[dict get $aim $name] - $error}]
      $pin disconnect
    }
    lassign [pin_xy $pin] px py
    set best {}
    foreach node $nodes {
      lassign $node inst net arrival
      if {[load_count $net] >= 8} continue
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      # 100 um of wire weighs as much as 0.1 ns off the aim
      set cost [expr {$distance / 100.0 + abs($arrival + 0.0004 * $distance - [dict get $aim $name]) / 0.1}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
    }
    $pin connect [lindex $best 1]
  }
  estimate_parasitics -placement
  if {$pass > 0 && $misses == 0} break
}
foreach sram $srams {
  set name [$sram getName]
  utl::info FLW 972 [format "%s clock %.3f ns, %.3f ns ahead of the register mean %.3f ns, on %s" $name \
    [slow_arrival $name/A_CLK] [expr {$mean - [slow_arrival $name/A_CLK]}] $mean [[[$sram findITerm A_CLK] getNet] getName]]
}

# every net of a tree, through its buffers and clock gates
proc clock_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} continue
      if {![is_tree_buffer $inst] && [$inst findITerm GCLK] eq "NULL"} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $found
}

proc add_clock_buffer {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block clknet_$name]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}

proc shift_mean {root} {
  set sum 0.0
  set count 0
  foreach net [clock_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm GCLK] ne "NULL"} continue
      set arrival [slow_arrival [$inst getName]/CLK scan_clk]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Shift mode is timed in this session by switching both muxes and clocking scan_clk as
# constraints/sense_shift.sdc does. Both are undone before the func repair below.
proc shift_means {core ring} {
  detailed_placement
  estimate_parasitics -placement
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  set means [list [shift_mean $core] [shift_mean $ring]]
  delete_clock [get_clocks scan_clk]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  return $means
}

# ring delay for scan shift
# In shift both muxes pass scan_clk, and the core tree, deepened by the delay buffers that balance its gated
# subtrees, reaches its registers about 1.6 ns after the ring tree does. Sign-off holds every port register
# within 1.2 ns of their mean, so tree buffers are chained after the ring mux until the ring registers' mean
# is within half a stage of the core registers' mean. In func mode the ring has its own clock and port
# budgets, so the later ring tree costs nothing there.
set ring_mux [$block findInst u_ring_clock_mux.u_cell]
lassign [$ring_mux getLocation] mx my
lassign [shift_means $core_clock [[$ring_mux findITerm X] getNet]] core_mean ring_mean
set ring_before $ring_mean
set gap [expr {$core_mean - $ring_mean}]
set step 0.0
set stages 0
# the first stage relieves the mux of the root buffers and gains little, so the step is read from the second
while {$gap > 0 && $stages < 40} {
  if {$stages >= 2 && $gap < $step / 2} break
  set count [expr {$stages >= 2 ? max(1, round($gap / $step)) : 1}]
  for {set k 0} {$k < $count} {incr k} {
    set net [[$ring_mux findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
    add_clock_buffer $net $loads sg13g2_buf_16 delaybuf_ring_$stages $mx $my
    incr stages
  }
  lassign [shift_means $core_clock [[$ring_mux findITerm X] getNet]] core_mean ring_mean
  set last $gap
  set gap [expr {$core_mean - $ring_mean}]
  set step [expr {($last - $gap) / $count}]
  if {$stages >= 2 && $step <= 0} { utl::error FLW 977 "the ring delay chain gains nothing at $stages buffers" }
}

# far clock sinks
# A leaf of a gated subtree can serve a register over 1 mm away, whose clock pin then sees up to
# 0.36 ns of slew at the typical corner. Each register or clock gate beyond 150 um gets a buffer
# beside it, shared with at most 6 more far sinks of the same net within 40 um, so that the buffer
# keeps a free slot for a respin flop. This runs after the ring chain, whose legalization moves
# cells near the ring mux. The SRAMs stay where the loop above hung them.
set reach [expr {150 * $dbu}]
set spread [expr {40 * $dbu}]
set far_sinks 0
set far_buffers 0
foreach net [concat [clock_nets $core_clock] [clock_nets [[$ring_mux findITerm X] getNet]]] {
  lassign [pin_xy [$net getFirstOutput]] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [is_tree_buffer $inst] || [[$inst getMaster] isBlock]} continue
    lassign [pin_xy $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} { lappend far [list $iterm $x $y] }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] -> sx sy
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {[llength $group] < 7 && abs($x - $sx) + abs($y - $sy) <= $spread} { lappend group $entry } else { lappend rest $entry }
    }
    set far $rest
    set loads {}
    set cx 0
    set cy 0
    foreach entry $group {
      lassign $entry iterm x y
      lappend loads $iterm
      set cx [expr {$cx + $x / double([llength $group])}]
      set cy [expr {$cy + $y / double([llength $group])}]
    }
    add_clock_buffer $net $loads sg13g2_buf_4 clkbuf_far_$far_buffers $cx $cy
    incr far_sinks [llength $loads]
    incr far_buffers
  }
}
utl::info FLW 975 "$far_sinks clock sinks over 150 um from their driver moved onto $far_buffers buffers beside them"

global_connect
lassign [shift_means $core_clock [[$ring_mux findITerm X] getNet]] core_mean ring_mean
estimate_parasitics -placement
utl::info FLW 976 [format "%d buffers after the ring mux move the ring registers from %.3f ns to %.3f ns in shift at the slow corner, core registers %.3f ns" \
  $stages $ring_before $ring_mean $core_mean]

# setup reads about 0.6 ns worse at global route, where no repair runs, so margin is kept
repair_timing_helper -setup_margin 0.3
detailed_placement
check_placement -verbose

set cells 0
foreach inst [$block getInsts] { if {![[$inst getMaster] isBlock]} { incr cells } }
utl::info FLW 973 "$cells standard cells after the tree and its repair"
