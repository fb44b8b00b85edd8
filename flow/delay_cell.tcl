# A delay cell in front of one input pin, at its instance, for hold: the tree stage
# (flow/post_cts.tcl) and the ECO (flow/eco.tcl) use it.
proc add_delay_cell {iterm name} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
  set out [odb::dbNet_create $block net_$name]
  set net [$iterm getNet]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $iterm connect $out
  lassign [[$iterm getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
