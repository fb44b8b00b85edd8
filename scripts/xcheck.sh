#!/usr/bin/env bash
# usage: scripts/xcheck.sh [database.odb | netlist.v] [--bad]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

results=build/flow/results/ihp-sg13g2/sense/base
design=""
bad=0
for argument in "$@"; do
  case $argument in
    --bad) bad=1 ;;
    *) design=$argument ;;
  esac
done
if [ -z "$design" ]; then
  for file in $results/6_final.odb $results/5_route.odb $results/4_cts.odb $results/3_place.odb build/flow/synth/sense.v; do
    if [ -f $file ]; then design=$file; break; fi
  done
fi
[ -n "$design" ] || fail "no database or netlist found"
[ -f "$design" ] || fail "$design does not exist"

work=${SENSE_OWN:-build/own}/xcheck
rm -rf $work
mkdir -p $work
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$pdk/sg13g2_stdcell/verilog
srams=$pdk/sg13g2_sram/verilog
for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v; do
  [ -f "$file" ] || fail "kit model $file is missing"
done
awk -f scripts/sim_cells.awk $cells/sg13g2_stdcell.v > $work/sg13g2_stdcell.v || fail "cell models could not be prepared"
echo "design $design"

case $design in
  *.odb)
    SENSE_ODB=$design SENSE_NETLIST=$work/sense.v \
      timeout 300 openroad -no_splash -threads 4 -exit scripts/scan_shift_sim.tcl > $work/netlist.log 2>&1 \
      || fail "netlist could not be written (see $work/netlist.log)"
    ;;
  *.v) cp "$design" $work/sense.v ;;
  *) fail "$design is neither a database nor a netlist" ;;
esac

# The bad input takes the reset off the s_axis_tready register in a copy of the netlist and
# feeds its Q back to D, so that it keeps its unknown start value.
if [ $bad -eq 1 ]; then
  cp $work/sense.v $work/sense.good.v
  perl -0pi -e 's/(\\u_loader\.s_axis_tready\$\S*\s+\(.*?\);)/my $cell = $1; my ($q) = $cell =~ m{\.Q\(([^()]*)\)}; $cell =~ s{\.D\([^()]*\)}{.D($q)}; $cell =~ s{\.RESET_B\([^()]*\)}{.RESET_B(1\x27b1)}; $cell/se' $work/sense.v
  cmp -s $work/sense.v $work/sense.good.v && fail "the bad input found no s_axis_tready register"
  echo "bad input: s_axis_tready register without reset, holding its start value"
fi

# build
timeout 600 iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $work/xcheck.vvp \
  tests/xcheck/xcheck_tb.sv $work/sense.v $work/sg13g2_stdcell.v $cells/sg13g2_udp.v \
  $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v > $work/build.log 2>&1
status=$?
[ $status -eq 0 ] || { grep -m 10 -i "error" $work/build.log; fail "iverilog stopped with status $status (see $work/build.log)"; }

# reset and watch
timeout 900 vvp -n $work/xcheck.vvp > $work/sim.log 2>&1
status=$?
grep -v -E "^VCD|finish called" $work/sim.log | tail -n 12
[ $status -eq 0 ] || fail "simulation stopped with status $status (see $work/sim.log)"
[ "$(tail -n 20 $work/sim.log | grep -c '^XCHECK PASS')" -eq 1 ] || fail "the bench did not pass (see $work/sim.log)"
