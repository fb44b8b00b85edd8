# Antenna diodes at the SRAMs' edges
#
# check_antennas sees neither an SRAM's own wires nor its gates, so a net into an SRAM can break
# the antenna rule in the GDS while it passes: the SRAM's own wire on an input takes up to 41% of
# the limit, and a driver or diode protects only the metal that joins it below the layer being
# etched. Every signal input of an SRAM, and every standard-cell input that an SRAM output
# drives, therefore gets an sg13g2_antennanp of its own beside it, on its net, before the net is
# routed. A later stage that moves such a pin onto another net (a buffer from a repair) calls
# sense_antenna_diodes again: a diode follows its pin to the new net, and a new pin gets a new
# diode. Diodes are named after their pin, so each call finds the ones already made.
#
# sense_antenna_diodes returns the number of diodes made or moved; the caller legalizes them
# (detailed_placement) before the nets are routed.

proc sense_diode_name {iterm} {
  set name "antenna_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

# the pins that need a diode, as {iterm side}, side being where the diode goes: the edge of the
# SRAM that holds the pin (bottom, top, left, right), or "cell" beside a standard cell
proc sense_diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set gaps [list \
          bottom [expr {[$pin yMin] - [$box yMin]}] top [expr {[$box yMax] - [$pin yMax]}] \
          left [expr {[$pin xMin] - [$box xMin]}] right [expr {[$box xMax] - [$pin xMax]}]]
        set side bottom
        set gap [dict get $gaps bottom]
        dict for {edge value} $gaps {
          if {$value < $gap} { set side $edge; set gap $value }
        }
        lappend targets [list $iterm $side]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
          lappend targets [list $load cell]
        }
      }
    }
  }
  return $targets
}

# a spot beside the pin, which detailed placement then makes legal
proc sense_diode_spot {iterm side width height} {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [[$iterm getInst] getBBox]
  switch $side {
    bottom { return [list [expr {$x - $width / 2}] [expr {[$box yMin] - $height}]] }
    top { return [list [expr {$x - $width / 2}] [$box yMax]] }
    left { return [list [expr {[$box xMin] - $width}] [expr {$y - $height / 2}]] }
    right { return [list [$box xMax] [expr {$y - $height / 2}]] }
    default { return [list [$box xMax] [$box yMin]] }
  }
}

# a pin buffer's net can be dont_touch, which holds for connections too: it is lifted for the
# diode's connection only
proc sense_diode_connect {pin net} {
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  $pin connect $net
  if {$held} { $net setDoNotTouch 1 }
}

proc sense_antenna_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { utl::error FLW 1060 "no sg13g2_antennanp in the libraries" }
  set width [$master getWidth]
  set height [$master getHeight]
  set core [$block getCoreArea]
  set made 0
  set moved 0
  set kept 0
  foreach target [sense_diode_targets $block] {
    lassign $target iterm side
    set net [$iterm getNet]
    set name [sense_diode_name $iterm]
    set diode [$block findInst $name]
    if {$diode ne "NULL"} {
      set pin [$diode findITerm A]
      if {[$pin getNet] eq $net} { incr kept; continue }
      set old [$pin getNet]
      if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        if {$held} { $old setDoNotTouch 0 }
        $pin disconnect
        if {$held} { $old setDoNotTouch 1 }
      }
      sense_diode_connect $pin $net
      incr moved
      continue
    }
    set diode [odb::dbInst_create $block $master $name]
    if {$diode eq "NULL"} { utl::error FLW 1061 "diode $name could not be made" }
    lassign [sense_diode_spot $iterm $side $width $height] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    sense_diode_connect [$diode findITerm A] $net
    incr made
  }
  global_connect
  utl::info FLW 1062 "antenna diodes at the SRAMs: $made made, $moved moved to their pin's new net, $kept kept"
  return [expr {$made + $moved}]
}
