set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "  fail: $message"
}
proc note {message} { puts "  $message" }

# flow settings
set settings {}
set fid [open $::env(SENSE_CONFIG)]
foreach line [split [read $fid] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $fid
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} { fail "setting $name is missing"; return {} }
  return [dict get $settings $name]
}

puts "settings"
lassign [setting CORE_AREA] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_width / $core_height}]
note [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
if {$aspect < 1.9 || $aspect > 2.2} { fail [format "aspect %.3f is outside 1.9 to 2.2" $aspect] }
if {[setting MIN_ROUTING_LAYER] ne "Metal2" || [setting MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "signal layers are [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not Metal2 to Metal5"
}
foreach layer [concat [setting IO_PLACER_H] [setting IO_PLACER_V]] {
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "pins may be placed on $layer" }
}

# floorplan database, for the starting utilization
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(SENSE_FLOORPLAN_ODB)
set start_area 0.0
set macro_area 0.0
set dbu [[$floorplan getTech] getDbUnitsPerMicron]
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set start_area [expr {$start_area + $area}] }
}

# placed database
read_db $::env(SENSE_PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
if {abs([um [$core xMin]] - $core_x0) > 0.01 || abs([um [$core yMax]] - $core_y1) > 0.01} {
  fail "the database core differs from CORE_AREA"
}

set macros {}
set cells {}
set spare_area 0.0
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst; continue }
  lappend cells $inst
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    dict lappend spares $cluster $inst
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($start_area + $spare_area + $macro_area) / $core_area}]
note [format "starting utilization %.1f %% (cells %.0f, spares %.0f, macros %.0f um2)" $utilization $start_area $spare_area $macro_area]
if {$utilization < 51.0 || $utilization > 53.0} { fail [format "starting utilization %.1f %% is not 52 %%" $utilization] }

# macros
proc box {object} {
  set shape [$object getBBox]
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
}

puts "macros"
if {[llength $macros] != 14} { fail "[llength $macros] macros, not 14" }
set clear [expr {40 * $dbu}]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst $macros {
  set name [$inst getName]
  lassign [box $inst] x0 y0 x1 y1
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} { fail "$name is $orient" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
  if {[overlap [box $inst] $core_box] < double($x1 - $x0) * ($y1 - $y0)} { fail "$name leaves the core" }

  # the signal pins lie on the master's bottom edge, so MX turns them north
  set pins_north [expr {$orient eq "MX"}]
  set front [expr {$pins_north ? [list $x0 $y1 $x1 [expr {$y1 + $clear}]] : [list $x0 [expr {$y0 - $clear}] $x1 $y0]}]
  if {[lindex $front 1] < [$core yMin] || [lindex $front 3] > [$core yMax]} { fail "$name has its pins less than 40 um from the core edge" }
  foreach other $macros {
    if {$other eq $inst} continue
    if {[overlap [box $other] [box $inst]] > 0} { fail "$name overlaps [$other getName]" }
    if {[overlap [box $other] $front] > 0} { fail "$name has [$other getName] within 40 um of its pins" }
  }
  note "$name $orient at [format {%.2f %.2f} [um $x] [um $y]], pins [expr {$pins_north ? {north} : {south}}]"
}

# keep-outs: no cell on a macro or within its halo
puts "keep-outs"
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {int(round($halo_x * $dbu)) - 1}]
set halo_y [expr {int(round($halo_y * $dbu)) - 1}]
set intruders 0
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  foreach cell $cells {
    if {[overlap [box $cell] $keep_out] > 0} {
      incr intruders
      if {$intruders <= 5} { fail "[$cell getName] lies in the keep-out of [$inst getName]" }
    }
  }
}
if {$intruders > 5} { fail "$intruders cells lie in macro keep-outs" }
note "halo [um $halo_x] x [um $halo_y] um, $intruders cells inside"

# pins on their edges
puts "pins"
set edges {
  north {clk rst_n ring_clk ring_rst_n scan_clk ring_in_* ring_out_*}
  south {test_mode scan_en scan_in* scan_out*}
  west {s_axis_*}
  east {m_axis_*}
}
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} { fail "supply pin $name is on [[$shape getTechLayer] getName]" }
      }
    }
    continue
  }
  set wanted ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $edge } }
  }
  if {$wanted eq ""} { fail "port $name has no edge"; continue }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { fail "port $name is not placed"; continue }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "port $name is on $layer" }
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$edge ne $wanted} { fail "port $name is on the $edge edge, not $wanted" }
  dict incr counts $edge
}
note "ports by edge: $counts"

# signal layers
puts "layers"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] eq "TopMetal2"} { fail "[$net getName] has a strap on TopMetal2"; break }
      }
    }
  }
}
set pdn_file [setting PDN_TCL]
regsub {\$\(SENSE_FLOW\)} $pdn_file flow pdn_file
if {[file exists $pdn_file]} {
  set fid [open $pdn_file]
  set text [read $fid]
  close $fid
  if {[regexp -line {^[^#]*TopMetal2} $text]} { fail "the grid script draws on TopMetal2" }
} else {
  fail "grid script $pdn_file is missing"
}

# scan chains from scan_in to scan_out
puts "scan"
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdf* $master]} { incr scan_flops } elseif {[string match sg13g2_df* $master]} { incr plain_flops }
}
if {$plain_flops} { fail "$plain_flops flops are not scan flops" }
# the next register of a chain on a net, through any buffers that repair put there
proc next_stage {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} { return $inst }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm X] getNet] }
    }
  }
  return NULL
}
proc reaches_port {net name} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $name} { return 1 } }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}
set lengths {}
set stitched 0
for {set k 0} {$k < 8} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$k\] is missing"; continue }
  set net [$port getNet]
  set length 0
  set last NULL
  set seen {}
  while {[set inst [next_stage $net]] ne "NULL"} {
    if {[dict exists $seen $inst]} { fail "chain $k loops"; break }
    dict set seen $inst 1
    if {![string match scan_lockup_* [$inst getName]]} {
      incr length
      set last $inst
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$k\]"]} { fail "chain $k does not reach scan_out\[$k\]" }
  # a reset synchronizer's first stage takes a constant or the reset port
  if {$last ne "NULL"} {
    set d_net [[$last findITerm D] getNet]
    set source ""
    if {$d_net ne "NULL"} {
      foreach bterm [$d_net getBTerms] { set source [$bterm getName] }
      foreach iterm [$d_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { set source $master }
        if {[string match sg13g2_buf_* $master]} {
          foreach bterm [[[$driver findITerm A] getNet] getBTerms] { set source [$bterm getName] }
        }
      }
    }
    if {$source ne ""} { fail "chain $k ends on the synchronizer stage [$last getName], fed by $source" }
  }
  lappend lengths $length
  incr stitched $length
}
note "chains of $lengths registers, $stitched of $scan_flops scan flops"
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { fail "chains are not balanced" }
if {$stitched != $scan_flops} { fail "[expr {$scan_flops - $stitched}] scan flops are on no chain" }

# spare clusters within 100 um of every cell
puts "spares"
set centres {}
dict for {cluster members} $spares {
  set x 0.0
  set y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $members]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $members]}]
  }
  lappend centres [list $x $y]
}
set farthest 0.0
set farthest_cell {}
foreach cell $cells {
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e30
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$distance < $nearest} { set nearest $distance; if {$nearest < 50 * $dbu} break }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$cell getName]
  }
}
note [format "%d clusters, %.1f %% of the cell area, farthest cell %.1f um from a cluster" \
  [dict size $spares] [expr {100.0 * $spare_area / $start_area}] [um $farthest]]
if {[dict size $spares] == 0} { fail "no spare clusters" }
if {[um $farthest] > 100.0} { fail [format "%s lies %.1f um from the nearest spare cluster" $farthest_cell [um $farthest]] }

# respin registers, which drive nothing in the base and must survive to the layout
puts "respin registers"
set respin {
  u_output.round_guard 8
  u_output.round_sticky 8
  u_solver.pivot_fault_q 1
  u_regs.pivot_fault_hold 1
  u_ring.mirror_pivot_fault 1
  u_ring.clear_pivot_fault 1
}
set found {}
foreach inst [[ord::get_db_block] getInsts] {
  # each tie cell of a register's reset carries that register's name
  if {![[$inst getMaster] isSequential]} continue
  regsub {(\\?\[[0-9]+\\?\])?\$_.*$} [$inst getName] {} base
  if {[dict exists $respin $base]} { dict incr found $base }
}
dict for {base count} $respin {
  set present [expr {[dict exists $found $base] ? [dict get $found $base] : 0}]
  note "$base: $present of $count"
  if {$present != $count} { fail "$base has $present registers in the placed design, $count expected" }
}

if {[llength $failures]} {
  puts "CHECK FLOORPLAN FAIL ([llength $failures] failures)"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
exit 0
