set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clock [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]
set ring_mux [$block findInst u_ring_clock_mux.u_cell]

proc is_tree_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc is_register {inst} {
  return [expr {![is_tree_buffer $inst] && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]}]
}

proc output_net {inst} {
  set out [$inst getFirstOutput]
  if {$out eq "NULL"} { return "NULL" }
  return [$out getNet]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

proc output_pin {inst} {
  return "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets of a tree as {net branch leaf} triples. The branch is the clock gate above the net, or
# "free" on the ungated part; a leaf drives registers and no buffer. Dummy loads have no output
# net and count as neither.
proc tree_nets {root} {
  set found {}
  set pending [list [list $root free]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net branch
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set out [output_net $inst]
      if {[is_register $inst]} {
        incr registers
      } elseif {[is_clock_gate $inst] && $out ne "NULL"} {
        lappend pending [list $out [$inst getName]]
      } elseif {[is_tree_buffer $inst] && $out ne "NULL"} {
        incr buffers
        lappend pending [list $out $branch]
      }
    }
    lappend found [list $net $branch [expr {$registers > 0 && $buffers == 0}]]
  }
  return $found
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

# clock buffers over the fanout limit
# With CTS_BUF_DISTANCE at 200 um the tree builder leaves out the H-tree levels whose wires are
# shorter than that, so that the ring tree's root drove its 32 level-5 buffers and two gated
# subtrees' first buffers 16 each (fanout misses in the closing run, against the kit's 8). Each
# such buffer gets clones of itself beside it on the same input net, each clone taking a group of
# up to 8 loads by location, so that no stage is added to the tree.
proc split_groups {iterms} {
  if {[llength $iterms] <= 8} { return [list $iterms] }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys { lappend keyed [list [expr {$wide ? $x : $y}] $iterm] }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

set split_drivers 0
set split_clones 0
for {set pass 0} {$pass < 4} {incr pass} {
  set over {}
  foreach root [list $core_clock [[$ring_mux findITerm X] getNet]] {
    foreach entry [tree_nets $root] {
      set net [lindex $entry 0]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]] || [load_count $net] <= 8} continue
      lappend over $net
    }
  }
  if {![llength $over]} break
  foreach net $over {
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
    set groups [split_groups $loads]
    utl::info FLW 966 "[$driver getName] drives [llength $loads] clock loads, split into [llength $groups] groups"
    lassign [$driver getLocation] x y
    foreach group [lrange $groups 1 end] {
      set name [$driver getName]_split_$split_clones
      set clone [odb::dbInst_create $block [$driver getMaster] $name]
      set out [odb::dbNet_create $block clknet_$name]
      $out setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $out
      }
      [$clone findITerm A] connect [[$driver findITerm A] getNet]
      [$clone findITerm X] connect $out
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr split_clones
    }
    incr split_drivers
  }
}
utl::info FLW 967 "$split_clones clock buffer clones for $split_drivers buffers over the fanout limit of 8"

# leaves of the ungated register tree, the only ones with the registers' arrival
set leaves {}
foreach entry [tree_nets $core_clock] {
  lassign $entry net branch leaf
  if {$leaf && $branch eq "free"} { lappend leaves [list [[$net getFirstOutput] getInst] $net] }
}

proc nearest_leaf {xy leaves {skip ""} {most 1000000}} {
  set best {}
  foreach entry $leaves {
    lassign $entry inst net
    if {$net eq $skip || [load_count $net] >= $most} continue
    set gap [distance $xy [$inst getLocation]]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap {*}$entry] }
  }
  return [lrange $best 1 2]
}

# The leaf nearest a cluster is not always the one that its spare flops held. Where that leaf
# is full, its register nearest the closest leaf with two free slots moves over to that leaf.
set moved 0
foreach prefix [dict keys $clusters] {
  lassign [nearest_leaf [[$block findInst ${prefix}_flop_0] getLocation] $leaves] leaf net
  if {[load_count $net] < 8} continue
  lassign [nearest_leaf [$leaf getLocation] $leaves $net 7] other other_net
  set best {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_register [$iterm getInst]]} continue
    set gap [distance [$other getLocation] [[$iterm getInst] getLocation]]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $iterm] }
  }
  set sink [lindex $best 1]
  $sink disconnect
  $sink connect $other_net
  incr moved
}

# stray registers
# The tree builder hangs a register that it left out of every cluster straight on a branch
# net, a stage or more ahead of the leaves and up to 400 um from the branch buffer, where it
# sees twice the slew of its neighbours. Each such register, and each register over 150 um
# from its leaf buffer, moves to the nearest leaf of its own branch (free or behind the same
# clock gate) that keeps a slot free. A far register behind a gate with no nearer leaf stays,
# because a buffer of its own would clock it late.
set reach [expr {150 * $dbu}]
set branch_leaves {}
set branch_nets {}
foreach root [list $core_clock [[$ring_mux findITerm X] getNet]] {
  foreach entry [tree_nets $root] {
    lassign $entry net branch leaf
    set key "[$root getName]/$branch"
    dict lappend branch_nets $key $net
    if {$leaf} { dict lappend branch_leaves $key [list [[$net getFirstOutput] getInst] $net] }
  }
}
set far_moved 0
set far_left {}
dict for {key nets} $branch_nets {
  set candidates [expr {[dict exists $branch_leaves $key] ? [dict get $branch_leaves $key] : {}}]
  foreach net $nets {
    set driver [pin_xy [$net getFirstOutput]]
    set branch_net [expr {[lsearch -index 1 $candidates $net] < 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_register [$iterm getInst]]} continue
      set xy [pin_xy $iterm]
      if {!$branch_net && [distance $xy $driver] <= $reach} continue
      lassign [nearest_leaf $xy $candidates $net 7] leaf leaf_net
      if {$leaf eq "" || (!$branch_net && [distance $xy [$leaf getLocation]] >= [distance $xy $driver])} {
        lappend far_left [[$iterm getInst] getName]
        continue
      }
      $iterm disconnect
      $iterm connect $leaf_net
      incr far_moved
    }
  }
}
utl::info FLW 975 "$far_moved registers moved from branch nets or far drivers to a leaf, [llength $far_left] left in place"

set full 0
set most 0
foreach prefix [dict keys $clusters] {
  lassign [nearest_leaf [[$block findInst ${prefix}_flop_0] getLocation] $leaves] leaf net
  set loads [load_count $net]
  set most [expr {max($most, $loads)}]
  if {$loads >= 8} {
    incr full
    utl::warn FLW 971 "$prefix: nearest leaf [$leaf getName] has $loads loads"
  }
}
utl::info FLW 970 "[llength $leaves] register leaves, [dict size $clusters] spare clusters, $moved registers moved to a nearby leaf, at most $most loads on the nearest leaf, $full full"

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

proc slow_arrival {pin {clock clk}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise]
  if {![dict exists $times $clock slow]} { return "" }
  return [expr {[dict get $times $clock slow] * 1e9}]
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
  return $buffer
}

# leaf balance
# The tree builder balances each clock gate's subtree against the ungated tree only on average,
# and leaves its leaves up to 0.4 ns apart at the slow corner. Each leaf whose registers' mean
# lies more than half a stage before the target, 0.25 ns ahead of the latest leaf, gets buffers
# in front of its driver. A late leaf cannot be made earlier, so only early ones move.
proc leaf_means {root} {
  set means {}
  foreach entry [tree_nets $root] {
    lassign $entry net branch leaf
    if {!$leaf} continue
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_register [$iterm getInst]]} continue
      set arrival [slow_arrival [$iterm getName]]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count} { lappend means [list $net [expr {$sum / $count}]] }
  }
  return $means
}

proc clock_input {inst} {
  if {[is_clock_gate $inst]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

set step 0.12
set trimmed 0
set trim_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
  set means [leaf_means $core_clock]
  set latest [tcl::mathfunc::max {*}[lmap entry $means {lindex $entry 1}]]
  if {$pass == 0} { set goal [expr {$latest - 0.25}] }
  set added 0
  foreach entry $means {
    lassign $entry net arrival
    set count [expr {int(floor(($goal - $arrival) / $step + 0.5))}]
    if {$count <= 0} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      set pin [clock_input $driver]
      add_clock_buffer [$pin getNet] [list $pin] sg13g2_buf_2 clkbuf_trim_$trim_buffers $x $y
      incr trim_buffers
      incr added
    }
    if {$pass == 0} { incr trimmed }
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 978 [format "pass %d: latest leaf %.3f ns, %d delay buffers added" $pass $latest $added]
  if {$added == 0} break
  # a buffer gains less than the first estimate, so the later passes count the rest in smaller steps
  set step 0.09
}
utl::info FLW 979 "$trim_buffers delay buffers in front of $trimmed early leaves"

# SRAM clocks
# The macro read takes about 6.5 ns of the period, so each SRAM is clocked 0.3 to 0.5 ns ahead
# of the registers' mean at the slow corner. Each gets a buffer of its own beside a branch
# buffer of the ungated register tree, so that the wire to the macro loads only that buffer
# and the registers below the branch keep their arrival. Leaves are left to the registers.
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - 0.4}]
set nodes {}
foreach entry [tree_nets $core_clock] {
  lassign $entry net branch leaf
  if {$leaf || $branch ne "free" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {![is_tree_buffer $driver]} continue
  set arrival [slow_arrival [output_pin $driver]]
  if {$arrival ne ""} { lappend nodes [list $driver $net $arrival] }
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
# A tap is a chain of buffers from the branch buffer to the macro, one for every 400 um.
proc remove_tap {insts} {
  foreach inst $insts {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

proc build_tap {name node pin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  lassign [$node getLocation] sx sy
  lassign [pin_xy $pin] px py
  set stages [expr {max(1, int(ceil([distance [list $sx $sy] [list $px $py]] / (400.0 * [$block getDbUnitsPerMicron]))))}]
  set insts {}
  set net [output_net $node]
  for {set k 0} {$k < $stages} {incr k} {
    set buffer [odb::dbInst_create $block $master ${name}_$k]
    set out [odb::dbNet_create $block clknet_${name}_$k]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    set fraction [expr {double($k) / $stages}]
    $buffer setLocation [expr {int($sx + ($px - $sx) * $fraction)}] [expr {int($sy + ($py - $sy) * $fraction)}]
    $buffer setPlacementStatus PLACED
    lappend insts $buffer
    set net $out
  }
  $pin connect $net
  return $insts
}

set aim {}
set taps {}
foreach sram $srams {
  dict set aim [$sram getName] $target
  dict set taps [$sram getName] {}
}
for {set pass 0} {$pass < 5} {incr pass} {
  set misses 0
  foreach sram $srams {
    set name [$sram getName]
    set pin [$sram findITerm A_CLK]
    if {$pass > 0} {
      set arrival [slow_arrival $name/A_CLK]
      if {$arrival eq ""} { utl::error FLW 974 "$name/A_CLK has no clk arrival at the slow corner" }
      set error [expr {$arrival - $target}]
      if {abs($error) <= 0.05} continue
      incr misses
      dict set aim $name [expr {[dict get $aim $name] - $error}]
      $pin disconnect
      remove_tap [dict get $taps $name]
    }
    lassign [pin_xy $pin] px py
    set best {}
    foreach node $nodes {
      lassign $node inst net arrival
      if {[load_count $net] >= 8} continue
      set length [expr {[distance [list $px $py] [$inst getLocation]] / double($dbu)}]
      # each tap buffer takes about 0.1 ns, and the wire 0.3 ns a millimetre
      set delay [expr {0.1 * max(1, ceil($length / 400.0)) + 0.0003 * $length}]
      set off [expr {abs($arrival + $delay - [dict get $aim $name])}]
      set cost [expr {$length / 1000.0 + $off / 0.05}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst] }
    }
    dict set taps $name [build_tap clkbuf_sram_${pass}_[lsearch $srams $sram] [lindex $best 1] $pin]
  }
  estimate_parasitics -placement
  if {$pass > 0 && $misses == 0} break
}
foreach sram $srams {
  set name [$sram getName]
  set tap [dict get $taps $name]
  utl::info FLW 972 [format "%s clock %.3f ns, %.3f ns ahead of the register mean %.3f ns, %d tap buffers from %s" $name \
    [slow_arrival $name/A_CLK] [expr {$mean - [slow_arrival $name/A_CLK]}] $mean [llength $tap] [[[[lindex $tap 0] findITerm A] getNet] getName]]
}

proc shift_mean {root} {
  set sum 0.0
  set count 0
  foreach entry [tree_nets $root] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isOutputSignal] || ![is_register [$iterm getInst]]} continue
      set arrival [slow_arrival [$iterm getName] scan_clk]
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
# In shift both muxes pass scan_clk, and the ring tree, 300 registers against over 6,000, reaches
# its registers well before the core tree does. Sign-off holds every port register within 1.2 ns
# of their mean, and ring-to-core paths need the ring no earlier than the core, so a buffer chain
# on the ring mux's scan_clk input delays the ring tree until the two means agree. On that input
# the chain costs ring_clk nothing in func mode.
set test_pin [$ring_mux findITerm A1]
set ring_net [[$ring_mux findITerm X] getNet]
lassign [$ring_mux getLocation] mx my
lassign [shift_means $core_clock $ring_net] core_mean ring_mean
set ring_before $ring_mean
set gap [expr {$core_mean - $ring_mean}]
set stages 0
set count 1
while {$gap > 0 && $stages < 60} {
  for {set k 0} {$k < $count} {incr k} {
    add_clock_buffer [$test_pin getNet] [list $test_pin] sg13g2_buf_4 delaybuf_ring_$stages $mx $my
    incr stages
  }
  lassign [shift_means $core_clock $ring_net] core_mean ring_mean
  set last $gap
  set gap [expr {$core_mean - $ring_mean}]
  set step [expr {($last - $gap) / $count}]
  if {$step <= 0} { utl::error FLW 977 "the ring delay chain gains nothing at $stages buffers" }
  if {$gap < $step / 2} break
  set count [expr {max(1, round($gap / $step))}]
}
utl::info FLW 976 [format "%d buffers on the ring mux's scan_clk input move the ring registers from %.3f ns to %.3f ns in shift at the slow corner, core registers %.3f ns" \
  $stages $ring_before $ring_mean $core_mean]

# ring and core crossings and input ports in shift
# The buffer chain tracks the core tree at the slow corner only and runs ahead of it at the fast
# corner, which leaves ring-to-core paths short of hold in shift. Func mode times these crossings
# against a max delay with no hold check, and the flow's hold repair sees func mode only, so each
# crossing endpoint short of the margin in shift gets delay cells in front of its pin, as does
# each endpoint of a path from an input port, through logic too (ring_rst_n reaches ring reset
# pins through the test-mode reset mux, which the port walks below do not pass).
proc tree_registers {root} {
  set names {}
  foreach entry [tree_nets $root] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} { dict set names [[$iterm getInst] getName] 1 }
    }
  }
  return $names
}

proc path_inst {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} { return "" }
  return [[$iterm getInst] getName]
}

source $::env(SENSE_FLOW)/delay_cell.tcl

proc shift_crossings {ring_registers margin} {
  detailed_placement
  estimate_parasitics -placement
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set end [get_property $path endpoint]
    set from [path_inst [get_property $path startpoint]]
    set to [path_inst $end]
    if {$to eq ""} continue
    # a path from an input port (no start instance) counts with the crossings: the ports launch
    # at the mean register arrival, ahead of the late ring registers
    if {$from ne "" && [dict exists $ring_registers $from] == [dict exists $ring_registers $to]} continue
    lappend found [list $end [get_property $path slack]]
  }
  set worst [expr {[sta::worst_slack_cmd min] * 1e9}]
  delete_clock [get_clocks scan_clk]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  return [list $found $worst]
}

set ring_registers [tree_registers $ring_net]
# The margin covers what routing adds: at 0.05 ns at placement the closing run routed to
# -0.072 ns at slow (core to ring) and -0.048 ns at fast (ring input port through logic).
set crossing_margin 0.15
set delay_cells 0
set delayed {}
set kept {}
for {set pass 0} {$pass < 4} {incr pass} {
  lassign [shift_crossings $ring_registers $crossing_margin] short worst
  utl::info FLW 962 [format "shift pass %d: %d ring-core crossings under %.3f ns hold slack, worst hold %.3f ns" \
    $pass [llength $short] $crossing_margin $worst]
  if {![llength $short]} break
  foreach entry $short {
    lassign $entry pin slack
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $kept [$iterm getName]]} continue
    # the crossings carry a held bus, so a func setup slack under the slow delay of a cell means another path shares the pin
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 1.5} {
      utl::warn FLW 963 [format "%s keeps %.3f ns shift hold slack, func setup slack %.3f ns" [$iterm getName] $slack $setup]
      dict set kept [$iterm getName] 1
      continue
    }
    add_delay_cell $iterm delay_shift_$delay_cells
    dict set delayed [$iterm getName] 1
    incr delay_cells
  }
}
utl::info FLW 964 "$delay_cells delay cells on [dict size $delayed] ring-core crossing endpoints for shift hold"

# ports in shift
# Shift constraints launch the inputs and capture the outputs at the mean register arrival, and
# the ring registers run ahead of that mean at the fast corner, as does the rst_n path into the
# core reset synchronizer. Each ring output and each synchronizer pin that a reset port reaches
# gets a delay cell.
set port_cells 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set source [[$net getFirstOutput] getInst]
  while {[is_tree_buffer $source]} {
    set input [[[$source findITerm A] getNet] getFirstOutput]
    if {$input eq "NULL"} break
    set source [$input getInst]
  }
  if {![dict exists $ring_registers [$source getName]]} continue
  # the port keeps its own net, so the register and any other loads move to a new one
  set driver [[$net getFirstOutput] getInst]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] delay_port_$port_cells]
  set inner [odb::dbNet_create $block net_delay_port_$port_cells]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$cell findITerm A] connect $inner
  [$cell findITerm X] connect $net
  lassign [$driver getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr port_cells
}
# Ring inputs meet the same early launch against ring registers clocked late in their gated
# subtrees, so each ring register data pin that an input port reaches gets a delay cell too.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk ring_clk scan_clk rst_n ring_rst_n test_mode scan_en}} continue
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend pending [output_net $inst]
      } elseif {[dict exists $ring_registers [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
        add_delay_cell $iterm delay_port_$port_cells
        incr port_cells
      }
    }
  }
}

# The reset pins of the synchronizers take the same cell, because in shift the ring tree is
# delayed up to the core mean and ring_rst_n then missed removal at its first stage.
set pending [list [[$block findBTerm rst_n] getNet] [[$block findBTerm ring_rst_n] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_tree_buffer [$iterm getInst]]} {
      lappend pending [output_net [$iterm getInst]]
    } elseif {[[$iterm getMTerm] getName] in {D RESET_B}} {
      add_delay_cell $iterm delay_port_$port_cells
      incr port_cells
    }
  }
}
detailed_placement
utl::info FLW 965 "$port_cells delay cells on ring ports and reset synchronizer pins for shift hold"

global_connect
estimate_parasitics -placement

# setup reads about 0.5 ns worse at global route, so margin keeps the repair there small
repair_timing_helper -setup_margin 0.3
detailed_placement
check_placement -verbose

set cells 0
foreach inst [$block getInsts] { if {![[$inst getMaster] isBlock]} { incr cells } }
utl::info FLW 973 "$cells standard cells after the tree and its repair"
