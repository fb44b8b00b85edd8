source $::env(SENSE_FLOW)/set_rc.tcl
set block [ord::get_db_block]
set core_clock [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]

# The SRAMs come off the tree here and get their own taps on the register tree in post_cts.tcl,
# so that they are clocked ahead of the registers around them.
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne $core_clock} { utl::error FLW 960 "[$inst getName] is not clocked by [$core_clock getName]" }
  $pin disconnect
  incr srams
}

# Each spare flop stands in as a sink of the core tree while it is built, and goes back to its
# tie in post_cts.tcl, so that the leaf nearest each cluster keeps a free slot for the respin flop.
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  set tie [$pin getNet]
  $tie setDoNotTouch 0
  $pin disconnect
  $pin connect $core_clock
  $tie setDoNotTouch 1
  incr spares
}
utl::info FLW 961 "$srams SRAM clock pins set aside, $spares spare flops on [$core_clock getName] for the tree build"
