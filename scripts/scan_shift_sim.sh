#!/usr/bin/env bash
# usage: scripts/scan_shift_sim.sh [database.odb] [--bad]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

results=build/flow/results/ihp-sg13g2/sense/base
database=""
bad=0
for argument in "$@"; do
  case $argument in
    --bad) bad=1 ;;
    *) database=$argument ;;
  esac
done
if [ -z "$database" ]; then
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f $results/$stage.odb ]; then database=$results/$stage.odb; break; fi
  done
fi
[ -n "$database" ] || fail "no placed database under $results"
[ -f "$database" ] || fail "$database does not exist"
case $database in *.odb) ;; *) fail "$database is not a database (scan chains exist only after stitching)" ;; esac

work=${SENSE_OWN:-build/own}/scan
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
echo "database $database"

# netlist and chain lengths
SENSE_ODB=$database SENSE_NETLIST=$work/sense.v SENSE_CHAINS=$work/chains.txt \
  timeout 300 openroad -no_splash -threads 4 -exit scripts/scan_shift_sim.tcl > $work/trace.log 2>&1
status=$?
grep "^chain" $work/trace.log
[ $status -eq 0 ] || fail "chain trace stopped with status $status (see $work/trace.log)"
[ "$(wc -l < $work/chains.txt)" -eq 8 ] || fail "found $(wc -l < $work/chains.txt) of 8 chains"

# The bad input swaps D and SCD of the 400th register of chain 3 in a copy of the netlist,
# which breaks that chain during shift.
if [ $bad -eq 1 ]; then
  victim=$(awk '$1 == 3 { print $4 }' $work/chains.txt)
  [ -n "$victim" ] || fail "chain 3 has no 400th register to corrupt"
  victim=${victim//\\/}
  echo "bad input: D and SCD of $victim swapped"
  cp $work/sense.v $work/sense.good.v
  VICTIM=$victim perl -0pi -e 's/(sg13g2_sdfrbpq_\d+ \\?\Q$ENV{VICTIM}\E\s+\(.*?\);)/my $cell = $1; $cell =~ s{\.D\(}{.SWAP(}; $cell =~ s{\.SCD\(}{.D(}; $cell =~ s{\.SWAP\(}{.SCD(}; $cell/se' $work/sense.v
  cmp -s $work/sense.v $work/sense.good.v && fail "the bad input left the netlist unchanged"
fi

plusargs=()
while read -r chain length inverted middle; do
  plusargs+=("+length$chain=$length" "+inverted$chain=$inverted")
done < $work/chains.txt

# The C++ is built without optimization, which takes its build from about 200 s to 50 s and
# costs the short run under 10 s.
timeout 1200 verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -DFUNCTIONAL --top-module scan_shift_tb -Mdir $work/obj \
  tests/scan/scan_shift_tb.sv $work/sense.v $work/sg13g2_stdcell.v $cells/sg13g2_udp.v \
  $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v > $work/build.log 2>&1
status=$?
[ $status -eq 0 ] || { grep -m 10 "%Error" $work/build.log; fail "verilator stopped with status $status (see $work/build.log)"; }

# shift
timeout 600 $work/obj/Vscan_shift_tb "${plusargs[@]}" +seed=7 > $work/sim.log 2>&1
status=$?
grep -E "^chain|^SCAN SHIFT" $work/sim.log
[ $status -eq 0 ] || fail "simulation stopped with status $status (see $work/sim.log)"
[ "$(tail -n 20 $work/sim.log | grep -c '^SCAN SHIFT PASS')" -eq 1 ] || fail "the bench did not pass (see $work/sim.log)"
