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
  set_wire_rc {*}$corner -signal -resistance 2.07259E-03 -capacitance $signal
  # Clock wires: the kit's estimate by default, to which the signed-off trees were built.
  # Two trials (runs/closure.rst, Clock-wire figures tried) set SENSE_CLOCK_RC:
  #   routed     the layer mix that the router gave the clock nets of the second closing run
  #              (Metal2 23.5%, Metal3 50.0%, Metal4 13.2%, Metal5 13.3% of their length) with
  #              the layer figures above: 1.54 ohm and 0.159 fF per um before the corner's scaling
  #   extracted  0.85 ohm per um, what sign-off's extraction gave the long nets of the tree in
  #              the release run (0.66 to 1.01 ohm per um, vias included; the technology LEF has
  #              0.103 ohm per square on Metal2 to Metal5), with the same capacitance
  set clock_rc [expr {[info exists ::env(SENSE_CLOCK_RC)] ? $::env(SENSE_CLOCK_RC) : "kit"}]
  if {$clock_rc in {routed extracted}} {
    set res 0.0
    set cap 0.0
    foreach {layer share} {Metal2 0.235 Metal3 0.500 Metal4 0.132 Metal5 0.133} {
      set res [expr {$res + $share * [dict get $::sense_rc_res $layer]}]
      set cap [expr {$cap + $share * [dict get $::sense_rc_fit $layer] * $scale}]
    }
    if {$clock_rc eq "extracted"} { set res 0.85e-3 }
    set_wire_rc {*}$corner -clock -resistance $res -capacitance $cap
  } elseif {$clock_rc eq "kit"} {
    set_wire_rc {*}$corner -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
  } else {
    error "SENSE_CLOCK_RC=$clock_rc: kit, routed or extracted"
  }
  foreach {via ohms} {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3} {
    set_layer_rc {*}$corner -via $via -resistance $ohms
  }
}
