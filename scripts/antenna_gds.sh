#!/usr/bin/env bash
# usage: scripts/antenna_gds.sh [layout.gds | database.odb] [--top CELL] [--bad]
# The antenna rules on the GDS, with the metal and gates inside the SRAMs, which check_antennas
# does not see. The kit's deck counts a net as protected at every layer once any diffusion joins
# it at some layer; this check runs a copy of it, made at run time, in which a diode or driver
# protects only the metal that joins it up to the layer being etched. Every rule of the deck
# holds or the check fails; each gate over a limit is listed with its ratio (build/own/antenna).
# A database names the GDS beside it. --bad runs the check on a generated gate with 100 um2 of
# Metal1 and no diode (tests/cases/antenna/make_cases.py), where it must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "ANTENNA GDS FAIL: $*"
  exit 1
}

results=build/flow/results/ihp-sg13g2/sense/base
design=""
top=sense
bad=0
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=1 ;;
    --top) top=$2; shift ;;
    *) design=$1 ;;
  esac
  shift
done
work=$(mkdir -p ${SENSE_OWN:-build/own} && cd ${SENSE_OWN:-build/own} && pwd)/antenna
rm -rf $work
mkdir -p $work
if [ $bad = 1 ]; then
  klayout -b -r tests/cases/antenna/make_cases.py -rd out=$work/cases > $work/cases.log 2>&1 \
    || fail "the test layouts could not be written ($work/cases.log)"
  design=$work/cases/unprotected.gds
  top=antenna_case
fi
[ -n "$design" ] || design=$results/6_final.gds
case $design in *.odb) design=${design%.odb}.gds ;; esac
[ -f "$design" ] || fail "$design does not exist"
design=$(cd "$(dirname "$design")" && pwd)/$(basename "$design")

decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f $decks/antenna.drc ] || fail "the kit's antenna deck $decks/antenna.drc is missing"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" $decks/antenna.drc > $work/strict.drc
# each of the three edits must have taken, or the copy is the kit's deck
grep -q "put('has_diode', 0)" $work/strict.drc || fail "the diode flag of the kit's deck was not found"
grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' $work/strict.drc || fail "the layer ratio of the kit's deck was not found"
grep -q "^script_dir = '$decks'" $work/strict.drc || fail "the script folder of the kit's deck was not found"

echo "layout $design, top cell $top"
start=$(date +%s)
timeout ${SENSE_ANTENNA_TIMEOUT:-5400} klayout -b -r $work/strict.drc -rd input=$design -rd topcell=$top \
  -rd report=$work/antenna.lyrdb -rd threads=${NUM_CORES:-4} > $work/klayout.log 2>&1
status=$?
echo "deck ran in $(( $(date +%s) - start )) s"
[ $status = 0 ] || fail "klayout stopped with status $status ($work/klayout.log)"
grep -q "^ERROR" $work/klayout.log && fail "klayout reported an error ($work/klayout.log)"
[ -f $work/antenna.lyrdb ] || fail "the deck wrote no report ($work/klayout.log)"
klayout -b -r scripts/antenna_gds.py -rd lyrdb=$work/antenna.lyrdb -rd gds=$design -rd top=$top \
  -rd out=$work/faults.txt > $work/report.log 2>&1
cat $work/report.log
[ -f $work/faults.txt.verdict ] || fail "the report could not be read ($work/report.log)"
faults=$(awk '$1 == "faults" {print $2}' $work/faults.txt.verdict)
[ -n "$faults" ] || fail "the report's verdict could not be read"
[ "$faults" = 0 ] || fail "$faults gates over a limit ($work/faults.txt)"
echo "ANTENNA GDS PASS: no gate over a limit"
