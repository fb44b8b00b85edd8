set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set results $root/build/flow/results/ihp-sg13g2/sense/base
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set modes {func {clk ring_clk} shift {scan_clk}}

# clock arrivals at one corner and mode, in a session of their own
if {[info exists ::env(SENSE_CLOCK_CORNER)]} {
  set corner $::env(SENSE_CLOCK_CORNER)
  set mode $::env(SENSE_CLOCK_MODE)
  read_db $::env(SENSE_ODB)
  lassign [dict get $corners $corner] cell_lib sram_suffix
  read_liberty $kit_lib/$cell_lib.lib
  foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_$sram_suffix.lib
  }
  read_sdc $root/constraints/sense_$mode.sdc
  set_propagated_clock [all_clocks]
  set spef [file rootname $::env(SENSE_ODB)].spef
  if {[file exists $spef]} {
    read_spef $spef
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics estimated
  }
  foreach clock [dict get $modes $mode] {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "arrivals %s %s %d %.3f %.3f %s" $clock $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $parasitics]
  }
  exit 0
}

# The bad input removes the spare clusters within 250 um of the core centre and draws one
# signal wire on TopMetal2, in a copy of the database.
if {[info exists ::env(SENSE_CORRUPT)]} {
  read_db $::env(SENSE_ODB)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set reach [expr {250.0 * [$block getDbUnitsPerMicron]}]
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
    lassign [$inst getLocation] x y
    if {hypot($x - $centre_x, $y - $centre_y) < $reach} { dict set clusters $cluster 1 }
  }
  if {[dict size $clusters] == 0} {
    puts "no spare cluster to remove"
    exit 1
  }
  set removed 0
  foreach net [$block getNets] {
    if {[regexp {^(spare_\d+)_} [$net getName] -> cluster] && [dict exists $clusters $cluster]} { $net setDoNotTouch 0 }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster] && [dict exists $clusters $cluster]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  set net [[$block findBTerm s_axis_tvalid] getNet]
  # on a routed database the net's own wire gives way to the bad one
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[[ord::get_db] getTech] findLayer TopMetal2] ROUTED
  $encoder addPoint [expr {int($centre_x)}] [expr {int($centre_y)}]
  $encoder addPoint [expr {int($centre_x) + 20000}] [expr {int($centre_y)}]
  $encoder end
  write_db $::env(SENSE_CORRUPT)
  puts "bad input: [dict size $clusters] spare clusters within 250 um of the core centre removed ($removed cells), a TopMetal2 wire added to [$net getName]"
  exit 0
}

set failures 0
set unjudged {}
proc result {item verdict text} {
  puts [format "  %-22s %-11s %s" $item $verdict $text]
  if {$verdict eq "fail"} { incr ::failures }
  if {$verdict ni {pass fail}} { lappend ::unjudged $item }
}

if {[info exists ::env(SENSE_ODB)] && $::env(SENSE_ODB) ne ""} {
  set database $::env(SENSE_ODB)
} else {
  set database ""
  foreach stage {6_final 5_route 4_cts 3_place} {
    if {[file exists $results/$stage.odb]} { set database $results/$stage.odb; break }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "MEASURE LAYOUT FAIL: no database ($database)"
  exit 1
}
set final [expr {[info exists ::env(SENSE_FINAL)] && [string is true -strict $::env(SENSE_FINAL)]}]
puts "database $database"

# the floorplan of the build that the measured database comes from
set floorplan [file join [file dirname $database] 2_floorplan.odb]
if {[info exists ::env(SENSE_FLOORPLAN_ODB)]} { set floorplan $::env(SENSE_FLOORPLAN_ODB) }

if {[info exists ::env(SENSE_BAD)] && $::env(SENSE_BAD) ne ""} {
  set command [list env SENSE_ODB=$database SENSE_CORRUPT=$::env(SENSE_BAD) timeout 600 openroad -no_splash -exit $script]
  if {[catch {exec {*}$command 2>@1} output]} {
    puts $output
    puts "MEASURE LAYOUT FAIL: the bad input could not be written"
    exit 1
  }
  puts [lindex [regexp -all -inline -line {^bad input.*$} $output] 0]
  set database $::env(SENSE_BAD)
}

# utilization, aspect and pin edges as the floorplan check measures them
set report ""
if {![file exists $floorplan]} {
  result utilization fail "floorplan database $floorplan is missing"
  result aspect fail "floorplan database $floorplan is missing"
  result "pin edges" fail "floorplan database $floorplan is missing"
} else {
  set command [list env SENSE_CONFIG=$root/flow/config.mk SENSE_FLOORPLAN_ODB=$floorplan SENSE_PLACED_ODB=$database \
    timeout 600 openroad -no_splash -threads 4 -exit $root/scripts/check_floorplan.tcl]
  catch {exec {*}$command 2>@1} report

  if {[regexp {starting utilization ([\d.]+) %} $report -> utilization]} {
    result utilization [expr {abs($utilization - 52.0) <= 1.0 ? "pass" : "fail"}] "$utilization % (52 % wanted, 51 to 53 taken)"
  } else {
    result utilization fail "not found in the floorplan check's output"
  }

  if {[regexp {core ([\d.]+) x ([\d.]+) um, aspect ([\d.]+)} $report -> width height aspect]} {
    result aspect [expr {$aspect >= 1.9 && $aspect <= 2.2 ? "pass" : "fail"}] "$aspect ($width x $height um core, 1.9 to 2.2)"
  } else {
    result aspect fail "not found in the floorplan check's output"
  }

  set wrong [regexp -all -line {fail: port .*} $report]
  if {[regexp {ports by edge: ([^\n]*)} $report -> edges]} {
    result "pin edges" [expr {$wrong == 0 ? "pass" : "fail"}] "$wrong misplaced, by edge: $edges"
    foreach line [regexp -all -inline -line {fail: port .*} $report] { puts "    $line" }
  } else {
    result "pin edges" fail "not found in the floorplan check's output"
  }
}

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# spare share of the standard-cell area, physical-only cells left out
set spares {}
set others {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spares $centre
  } else {
    lappend others [list [$inst getName] {*}$centre]
  }
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
result "spare share" [expr {$share >= 2.0 && $share <= 4.0 ? "pass" : "fail"}] \
  [format "%.2f %% (%.0f of %.0f um2, 2 to 4 %% taken for about 3 %%)" $share $spare_area $cell_area]

# distance from each cell centre to the nearest spare cell, searched in 50 um bins
set bin 50.0
set grid {}
foreach centre $spares {
  lassign $centre x y
  dict lappend grid [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]] $centre
}
set farthest 0.0
set farthest_cell ""
set beyond 0
foreach entry [expr {[llength $spares] ? $others : {}}] {
  lassign $entry name x y
  set column [expr {int(floor($x / $bin))}]
  set line [expr {int(floor($y / $bin))}]
  set nearest 1e9
  for {set ring 0} {$ring <= 60} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$line - $ring}]} {$j <= $line + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $line)) != $ring || ![dict exists $grid [list $i $j]]} continue
        foreach spare [dict get $grid [list $i $j]] {
          set distance [expr {hypot([lindex $spare 0] - $x, [lindex $spare 1] - $y)}]
          if {$distance < $nearest} { set nearest $distance }
        }
      }
    }
    # a spare found within this ring can only be beaten by one in the next
    if {$nearest <= $ring * $bin} break
  }
  if {$nearest > 100.0} { incr beyond }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell $name
  }
}
if {[llength $spares] == 0} {
  result "spare reach" fail "no spare cells"
} else {
  result "spare reach" [expr {$beyond == 0 ? "pass" : "fail"}] \
    [format "farthest %.1f um (%s), %d cells over 100 um" $farthest $farthest_cell $beyond]
}

# routing layers; the floorplan check has already looked at the straps and the pins
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
set routed 0
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  set layers {}
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $metal5} { dict set layers [$layer getName] 1 }
  }
  foreach layer [dict keys $layers] {
    if {[dict size $high] == 0} { puts "    [$net getName] has a wire on $layer" }
    dict incr high $layer
  }
}
set straps [regexp -all -inline -line {fail: .*TopMetal2.*} $report]
foreach line $straps { puts "    $line" }
if {$routed == 0} {
  result "routing layers" [expr {[llength $straps] ? "fail" : "not routed"}] "no signal wires yet, [llength $straps] TopMetal2 faults in the grid"
} else {
  set above {}
  dict for {layer count} $high { lappend above "$count nets on $layer" }
  result "routing layers" [expr {[dict size $high] == 0 && [llength $straps] == 0 ? "pass" : "fail"}] \
    [format "%d routed nets, signal wires above Metal5: %s, %d TopMetal2 faults in the grid" \
    $routed [expr {[llength $above] ? [join $above {, }] : "none"}] [llength $straps]]
}

# antenna diodes at the SRAMs' pins (flow/diodes.tcl): a measure, the verdict on antennas is the
# GDS check's (scripts/antenna_gds.sh)
source $root/flow/diodes.tcl
set dbu [$block getDbUnitsPerMicron]
set with 0
set without {}
set farthest 0.0
set farthest_pin ""
foreach target [sense_diode_targets $block] {
  set iterm [lindex $target 0]
  set diode [$block findInst [sense_diode_name $iterm]]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$diode eq "NULL" || [[$diode findITerm A] getNet] ne [$iterm getNet]} {
    lappend without $pin_name
    continue
  }
  incr with
  set pin [$iterm getBBox]
  set box [$diode getBBox]
  set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
  set distance [expr {($dx + $dy) / double($dbu)}]
  if {$distance > $farthest} { set farthest $distance; set farthest_pin $pin_name }
}
puts [format "  %-22s %-11s %d pins with their own diode, %d without%s; farthest diode %.1f um from its pin (%s)" \
  "SRAM pin diodes" measured $with [llength $without] \
  [expr {[llength $without] ? " ([join [lrange $without 0 4] {, }])" : ""}] $farthest $farthest_pin]

# clock tree figures, one session for each corner and mode
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr tree }
}
if {$tree == 0} {
  result "clock tree" "no tree yet" "no clock buffers in the database"
} else {
  foreach corner [dict keys $corners] {
    foreach mode [dict keys $modes] {
      set command [list env SENSE_ODB=$database SENSE_CLOCK_CORNER=$corner SENSE_CLOCK_MODE=$mode \
        timeout 900 openroad -no_splash -threads 4 -exit $script]
      set status [catch {exec {*}$command 2>@1} output]
      set lines [regexp -all -inline -line {^arrivals .*$} $output]
      if {$status || [llength $lines] != [llength [dict get $modes $mode]]} {
        result "clock $mode $corner" fail "the timing session failed: [lindex [split $output \n] end]"
        continue
      }
      foreach line $lines {
        lassign $line - clock - sinks earliest latest parasitics
        puts [format "  %-22s %-11s %d sinks, insertion %.3f to %.3f ns, skew %.3f ns (%s parasitics)" \
          "clock $clock $corner" measured $sinks $earliest $latest [expr {$latest - $earliest}] $parasitics]
      }
    }
  }
  puts "  ($tree tree buffers, no limit is set for skew or insertion delay)"
}

if {$final && [llength $unjudged]} {
  puts "MEASURE LAYOUT FAIL: the final database leaves [join $unjudged {, }] unjudged"
  exit 1
}
if {$failures} {
  puts "MEASURE LAYOUT FAIL: $failures items fail"
  exit 1
}
if {[llength $unjudged]} {
  puts "MEASURE LAYOUT PASS: every judged item, with [join $unjudged { and }] still to come"
} else {
  puts "MEASURE LAYOUT PASS: every item"
}
exit 0
