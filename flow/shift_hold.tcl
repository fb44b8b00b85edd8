# Shift-mode hold of a routed database, for the ECO (flow/eco.tcl): the committed shift SDC,
# sign-off's own parasitics of each corner, and every endpoint under the margin written out.
# The ECO's own session holds the func constraints, which cannot be unloaded, so shift is timed
# here in a session of its own.
set kit $::env(PLATFORM_DIR)/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {
  slow slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   sg13g2_stdcell_typ_1p20V_25C  typ_1p20V_25C
  fast fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
}
define_corners slow typ fast
foreach {corner spef cells macros} $corners {
  read_liberty -corner $corner $kit/$cells.lib
  foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $sram/${macro}_$macros.lib
  }
}
read_db $::env(SENSE_ODB)
foreach {corner spef cells macros} $corners {
  read_spef -corner $corner $::env(SENSE_PARASITICS_DIR)/$spef.spef
}

# The SDC's reference pin is the register nearest the mean clock arrival, so it is read after the
# parasitics, as sign-off reads it. Read before them, the pin is chosen on timing without wires:
# on the base of ae0dfe4 this count ended at 0 while sign-off found 10 ring_out_data endpoints
# short of hold from ring_in_data in shift (worst -0.082 ns at slow).
set ::clock_tree_built 1
read_sdc $::env(SENSE_SHIFT_SDC)
set_propagated_clock [all_clocks]
set out [open $::env(SENSE_SHIFT_OUT).new w]
set count 0
set worst ""
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(SENSE_SHIFT_MARGIN)] {
  puts $out [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
close $out
file rename -force $::env(SENSE_SHIFT_OUT).new $::env(SENSE_SHIFT_OUT)
puts "SHIFT HOLD: $count endpoints under $::env(SENSE_SHIFT_MARGIN) ns[expr {$count ? [format ", worst %.4f ns" $worst] : ""}]"
