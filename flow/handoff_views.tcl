read_db $::env(SENSE_ODB)
foreach lib $::env(SENSE_LIBS) { read_liberty $lib }
set block [ord::get_db_block]
set top [$block getName]
set out $::env(SENSE_OUT)

# abstract
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_pg.v

# The kit's extraction rules are nominal only, so the slow and fast corners take 1.12 and 0.88
# times the nominal capacitance, as sign-off does. Each adjust_rc scales the extracted values,
# not the last adjusted ones.
# Each via cut takes the technology LEF's resistance, as in sign-off's extraction.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SENSE_RCX_RULES)
write_spef $out/${top}_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/${top}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/${top}_fast.spef

# write_spef without extraction data only reports it
foreach corner {typ slow fast} {
  if {![file exists $out/${top}_$corner.spef]} { utl::error FLW 990 "no parasitics written for $corner" }
}
