read_db $::env(SENSE_ODB)
set block [ord::get_db_block]

# fill, decap and tap cells have no signal pin and no model worth simulating
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} { lappend physical [$master getName] }
}

# Verilator refuses a net that shares its name with an instance (the spare ties), so such
# nets are renamed in this session only.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} { $net rename "${name}_net" }
}

write_verilog -remove_cells $physical $::env(SENSE_NETLIST)
if {![info exists ::env(SENSE_CHAINS)]} { exit 0 }

# the stages a net feeds, through buffers, inverters and lockup latches
proc pass_through {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]} { return [list [$inst findITerm X] 0] }
  if {[regexp {^sg13g2_inv_\d+$} $master]} { return [list [$inst findITerm Y] 1] }
  if {[regexp {^sg13g2_dll\w*$} $master]} { return [list [$inst findITerm Q] 0] }
  # each scan output leaves through an AND with test_mode, which passes it in shift
  if {[string match scan_out_gate_* [$inst getName]]} { return [list [$inst findITerm X] 0] }
  return {}
}

proc follow {net inverted} {
  set found {}
  set ports {}
  set pending [list [list $net $inverted]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] { lappend ports [list [$bterm getName] $inverted] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list $inst $inverted]
        continue
      }
      set through [pass_through $inst]
      if {[llength $through] && $pin in {A D}} {
        lassign $through output flip
        if {[$output getNet] ne "NULL"} { lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]] }
      }
    }
  }
  return [list $found $ports]
}

# chains from scan_in to scan_out, SCD to Q
set fid [open $::env(SENSE_CHAINS) w]
set errors 0
for {set k 0} {$k < 8} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "chain $k: scan_in\[$k\] is missing or unconnected"
    incr errors
    continue
  }
  set net [$port getNet]
  set inverted 0
  set length 0
  set seen {}
  set middle ""
  set end ""
  while 1 {
    lassign [follow $net $inverted] found ports
    set end ""
    foreach entry $ports {
      if {[lindex $entry 0] eq "scan_out\[$k\]"} { set end $entry }
    }
    if {[llength $found] == 0} break
    if {[llength $found] > 1} {
      puts "chain $k: forks after $length registers"
      incr errors
      break
    }
    lassign [lindex $found 0] inst inverted
    if {[dict exists $seen $inst]} {
      puts "chain $k: loops at [$inst getName]"
      incr errors
      break
    }
    dict set seen $inst 1
    incr length
    if {$length == 400} { set middle [$inst getName] }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {$end eq ""} {
    puts "chain $k: does not reach scan_out\[$k\] after $length registers"
    incr errors
    continue
  }
  puts $fid "$k $length [lindex $end 1] $middle"
}
close $fid
if {$errors} { exit 1 }
