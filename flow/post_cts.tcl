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
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise]
  if {![dict exists $times clk slow]} { return "" }
  return [expr {[dict get $times clk slow] * 1e9}]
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

# setup reads about 0.6 ns worse at global route, where no repair runs, so margin is kept
repair_timing_helper -setup_margin 0.3
detailed_placement
check_placement -verbose

set cells 0
foreach inst [$block getInsts] { if {![[$inst getMaster] isBlock]} { incr cells } }
utl::info FLW 973 "$cells standard cells after the tree and its repair"
