# Wire parasitics for the flow's estimates, per corner, fitted to sign-off's own extraction.
#
# The kit's setRC.tcl gives Metal5 0.0857 fF/um. A least-squares fit of sign-off's extracted
# net capacitance (typical corner, before its corner scaling) against each net's routed length
# per layer, over the 7,253 signal nets longer than 100 um of the closing run's routed database
# (0bc108a, eco_parasitics/round_0), gave fF/um:
#   Metal2 0.1356   Metal3 0.1633   Metal4 0.1583   Metal5 0.1843   (median error 11%)
# Metal5 carries 35% of the routed length and every long detour over the SRAMs, so global route
# read those nets at half their extracted load: the worst setup path at slow had a sg13g2_buf_1
# driving 1,269 um (283 fF extracted) and read +0.136 ns at global route, -2.151 ns routed.
# Sign-off scales capacitance by 1.12 at slow and 0.88 at fast (its SPEF C_UNIT), and gives each
# via cut the technology LEF's resistance (20 ohm Via1 to Via4, 4 TopVia1, 2.2 TopVia2); the
# kit's file gives 2, 0.4 and 0.22. Layer resistances stay the kit's.
# Units are the Liberty's: kohm and pF per um.
set ::sense_rc_fit {Metal2 1.356e-4 Metal3 1.633e-4 Metal4 1.583e-4 Metal5 1.843e-4}
set ::sense_rc_res {Metal1 8.54576E-03 Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
# routed length share per layer in the same database, for the placement estimate
set ::sense_rc_share {Metal2 0.127 Metal3 0.318 Metal4 0.204 Metal5 0.351}

# A session with the slow corner alone (flow/report_place.tcl) sets ::sense_rc_one_corner and
# gets the slow values without a corner name.
set ::sense_rc_corners [expr {[info exists ::sense_rc_one_corner] ? {{} 1.12} : {slow 1.12 fast 0.88}}]
foreach {name scale} $::sense_rc_corners {
  set corner [expr {$name eq "" ? {} : [list -corner $name]}]
  set_layer_rc {*}$corner -layer Metal1 -resistance [dict get $::sense_rc_res Metal1] -capacitance 1e-10
  set signal 0.0
  dict for {layer cap} $::sense_rc_fit {
    set_layer_rc {*}$corner -layer $layer -resistance [dict get $::sense_rc_res $layer] \
      -capacitance [expr {$cap * $scale}]
    set signal [expr {$signal + $cap * $scale * [dict get $::sense_rc_share $layer]}]
  }
  # the clock wires keep the kit's estimate, to which the trees and their balance were built
  set_wire_rc {*}$corner -signal -resistance 2.07259E-03 -capacitance $signal
  set_wire_rc {*}$corner -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
  foreach {via ohms} {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3} {
    set_layer_rc {*}$corner -via $via -resistance $ohms
  }
}
