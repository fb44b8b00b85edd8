source $::env(SENSE_FLOW)/set_rc.tcl

# only the cells that bank_registers.tcl held, the scan-out buffers stay FIRM
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set mark [odb::dbBoolProperty_find $inst pin_edge]
  if {$mark eq "NULL"} continue
  odb::dbProperty_destroy $mark
  $inst setPlacementStatus PLACED
  incr released
}
if {$released == 0} { utl::error FLW 957 "no pin-edge cells found to release" }
utl::info FLW 956 "$released pin-edge cells released to the resizer and detailed placement"
