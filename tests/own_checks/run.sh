#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?output directory}
out=$(mkdir -p "$out" && cd "$out" && pwd) || { echo "OWN CHECKS TEST FAIL: cannot create $1"; exit 1; }
cd "$root" || exit 1

for tool in sta openroad python3 timeout; do
  command -v "$tool" > /dev/null || { echo "OWN CHECKS TEST FAIL: $tool not found"; exit 1; }
done
layout_python=${PYTHON_EXE:-python3}
"$layout_python" -c "import klayout.db, numpy" 2> /dev/null \
  || { echo "OWN CHECKS TEST FAIL: $layout_python has no klayout or numpy module"; exit 1; }

source tests/expect.sh

# FLAT TIMING SESSIONS
placed=$out/placed
rm -rf "$placed"
mkdir -p "$placed"
for level in bishamon bishamon_bank bishamon_frontend; do
  : > "$placed/$level.v"
done
: > "$placed/bishamon.spef"
: > "$placed/bishamon_frontend.spef"
expect_failure flat_missing_spef "no input file at $placed/bishamon_bank.spef" \
  env FLAT_SOURCE=placed FLAT_PLACED_DIR="$placed" FLAT_CORNER=SS FLAT_OUT="$out/flat" \
  sta -no_splash -no_init -threads 1 -exit scripts/flat_timing.tcl
expect_failure flat_no_signoff_run "no input file at $out/none/bishamon/layout/final.v" \
  env FLAT_SOURCE=signoff FLAT_SIGNOFF_DIR="$out/none" FLAT_CORNER=FF FLAT_OUT="$out/flat" \
  sta -no_splash -no_init -threads 1 -exit scripts/flat_timing.tcl
expect_failure flat_wrong_corner "FLAT_CORNER is WC" \
  env FLAT_SOURCE=placed FLAT_PLACED_DIR="$placed" FLAT_CORNER=WC FLAT_OUT="$out/flat" \
  sta -no_splash -no_init -threads 1 -exit scripts/flat_timing.tcl

# FLAT TIMING SUMMARY
# summary FOLDER VIEW CORNER SETUP PARTIAL [HOLD] [MODE] writes one session's
# folder as scripts/flat_timing.tcl does.
summary() {
  local folder=$1 view=$2 corner=$3 setup=$4 partial=$5 hold=${6:-5.0} mode=${7:-func}
  local name=${view}_$([ "$mode" = func ] || echo "${mode}_")$corner
  mkdir -p "$folder/$name"
  printf '%s\t%s\n' source placed view "$view" corner "$corner" clocks ideal cells 1000 \
    ram_derates "$([ "$view" = flat ] && echo 8 || echo 0)" mean_arrival_ps 0.0 unannotated_drivers 3 \
    partially_unannotated_drivers "$partial" missing_parasitics 0 setup_wns_ps "$setup" setup_tns_ps 0.0 \
    setup_violations 0 hold_wns_ps "$hold" hold_tns_ps 0.0 hold_violations 0 top_setup_ps 20.0 top_hold_ps 5.0 \
    bus_segments 1 mode "$mode" clock_pins 0 clock_slew_max_ps 0.0 > "$folder/$name/summary.tsv"
  printf 'setup\t%s\ta/QN\tb/D\nhold\t%s\tc/QN\td/D\n' "$setup" "$hold" > "$folder/$name/worst.tsv"
  printf 'bus\tchannel\tsegment\tsetup_ps\thold_ps\nrequest\tbank 0\t1\t%s\t%s\n' "$setup" "$hold" \
    > "$folder/$name/segments.tsv"
}
# Every case holds the six sessions that the check reads; one figure of the
# flat design is made negative in each failing case.
timing=$out/timing
rm -rf "$timing"
for corner in SS FF; do
  for view in flat block; do
    summary "$timing/good" $view $corner 12.0 0
    summary "$timing/late" $view $corner "$([ $view$corner = flatSS ] && echo -3.5 || echo 12.0)" 0
    summary "$timing/hold_ss" $view $corner 12.0 0 "$([ $view$corner = flatSS ] && echo -2.2 || echo 5.0)"
    summary "$timing/setup_ff" $view $corner "$([ $view$corner = flatFF ] && echo -1.5 || echo 12.0)" 0
    summary "$timing/shift_hold" $view $corner 12.0 0
    summary "$timing/shift_setup" $view $corner 12.0 0
    summary "$timing/no_shift" $view $corner 12.0 0
    summary "$timing/partial" $view $corner 12.0 "$([ $view = flat ] && echo 17 || echo 0)"
    summary "$timing/unparsed" $view $corner 12.0 0
  done
  for case in good late hold_ss setup_ff partial unparsed; do
    summary "$timing/$case" flat $corner 12.0 0 5.0 shift
  done
  summary "$timing/shift_hold" flat $corner 12.0 0 "$([ $corner = FF ] && echo -10.8 || echo 5.0)" shift
  summary "$timing/shift_setup" flat $corner "$([ $corner = SS ] && echo -0.4 || echo 12.0)" 0 5.0 shift
done
echo "setup_wns_ps -" >> "$timing/unparsed/flat_FF/summary.tsv"
sed -i '/^hold_wns_ps/d' "$timing/unparsed/block_SS/summary.tsv"
expect_success flat_summary_good python3 scripts/flat_timing.py "$timing/good"
expect_failure flat_summary_setup "FLAT TIMING FAIL: setup at SS -3.5 ps" python3 scripts/flat_timing.py "$timing/late"
expect_failure flat_summary_hold_ss "FLAT TIMING FAIL: hold at SS -2.2 ps" python3 scripts/flat_timing.py "$timing/hold_ss"
expect_failure flat_summary_setup_ff "FLAT TIMING FAIL: setup at FF -1.5 ps" python3 scripts/flat_timing.py "$timing/setup_ff"
expect_failure flat_summary_shift_hold "FLAT TIMING FAIL: shift hold at FF -10.8 ps" \
  python3 scripts/flat_timing.py "$timing/shift_hold"
expect_failure flat_summary_shift_setup "FLAT TIMING FAIL: shift setup at SS -0.4 ps" \
  python3 scripts/flat_timing.py "$timing/shift_setup"
expect_failure flat_summary_no_shift "no $timing/no_shift/flat_shift_SS/summary.tsv" \
  python3 scripts/flat_timing.py "$timing/no_shift"
expect_failure flat_summary_partial "17 partly annotated" python3 scripts/flat_timing.py "$timing/partial"
expect_failure flat_summary_unparsed "unparsed line 'setup_wns_ps -'" python3 scripts/flat_timing.py "$timing/unparsed"
sed -i '$d' "$timing/unparsed/flat_FF/summary.tsv"
expect_failure flat_summary_missing_key "block_SS/summary.tsv lacks hold_wns_ps" \
  python3 scripts/flat_timing.py "$timing/unparsed"
sed -i 's/^mode\tshift$/mode\tfunc/' "$timing/good/flat_shift_FF/summary.tsv"
expect_failure flat_summary_wrong_mode "flat_shift_FF holds the flat session in func at FF" \
  python3 scripts/flat_timing.py "$timing/good"

# BUS PLAN
segments() {
  local file=$1 stations=$2
  printf '%s\n' "bus	channel	segment	from	to	stations	bits	length_max_um	length_mean_um	wires	layers	repeaters	repeaters_per_bit	logic_cells	start_pins	end_pins	end_kind" > "$file"
  for bus in request return output; do
    printf '%s\t%s\t1\tstation 0\tstation 1\t%s\t115\t40.0\t30.0\trouted\tM6,M7\t114\t1\t1\ta/QN\tb/D\tto\n' \
      "$bus" "$([ $bus = output ] && echo 'lane 0' || echo 'bank 0')" "$stations" >> "$file"
  done
}
plan=$out/plan
mkdir -p "$plan"
for corner in SS FF; do
  mkdir -p "$plan/flat_$corner"
  cp "$timing/good/flat_$corner/summary.tsv" "$plan/flat_$corner/"
  printf 'bus\tchannel\tsegment\tsetup_ps\thold_ps\n' > "$plan/flat_$corner/segments.tsv"
  for bus in request return output; do
    printf '%s\t%s\t1\t%s\t%s\n' "$bus" "$([ $bus = output ] && echo 'lane 0' || echo 'bank 0')" \
      "$([ $corner = SS ] && [ $bus = return ] && echo -8.0 || echo 20.0)" 6.0 >> "$plan/flat_$corner/segments.tsv"
  done
done
segments "$plan/good.tsv" 2
segments "$plan/no_station.tsv" 0
expect_failure bus_plan_negative "BUS PLAN FAIL: return bank 0 station 0 to station 1" \
  python3 scripts/bus_plan.py "$plan/good.tsv" "$plan" "$plan/bus_plan.rpt"
expect_failure bus_plan_no_station "request bank 0 has no station" \
  python3 scripts/bus_plan.py "$plan/no_station.tsv" "$plan" "$plan/bus_plan.rpt"
sed -i 's/^return\tbank 0\t1\t-8.0/return\tbank 0\t1\tuntimed/' "$plan/flat_SS/segments.tsv"
expect_failure bus_plan_untimed "return bank 0 segment 1 at SS: no slack (untimed)" \
  python3 scripts/bus_plan.py "$plan/good.tsv" "$plan" "$plan/bus_plan.rpt"
sed -i 's/untimed/20.0/' "$plan/flat_SS/segments.tsv"
expect_success bus_plan_good python3 scripts/bus_plan.py "$plan/good.tsv" "$plan" "$plan/bus_plan.rpt"
{ head -n 1 "$plan/good.tsv"; sed -n 2p "$plan/good.tsv" | cut -f 1-16; } > "$plan/short.tsv"
expect_failure bus_plan_unparsed "short.tsv:2: unparsed line" \
  python3 scripts/bus_plan.py "$plan/short.tsv" "$plan" "$plan/bus_plan.rpt"
expect_failure bus_plan_no_database "no top-level database $out/none.odb" \
  env DATABASE="$out/none.odb" BUS_SEGMENTS="$plan/out.tsv" openroad -no_init -no_splash -exit scripts/bus_plan.tcl

# LEVEL TARGETS
levels=$out/levels
rm -rf "$levels"
mkdir -p "$levels"
figures() {
  local level=$1 cells=$2 slvt=$3 channels=$4 long_leg=${5-542.970,149.040}
  {
    printf '%s\t%s\n' level "$level" stage 6_final utilization_pct 50.0 cells "$cells" slvt_cells "$slvt" \
      std_area_um2 1000.0 slvt_area_um2 100.0 channels "$channels"
    if [ "$level" = bishamon ]; then
      printf '%s\t%s\n' long_leg_um "$long_leg" partition_u_frontend 0.864,12.960,105.408,138.240 \
        partition_u_bank0 117.072,12.960,250.938,138.240 partition_u_bank1 262.656,12.960,396.522,138.240 \
        partition_u_bank2 408.240,12.960,542.106,138.240 partition_u_bank3 408.240,149.040,542.106,274.320
    fi
  } > "$levels/figures_$level.tsv"
}
good_channels="u_bank0|u_bank1 11.664 u_bank1|u_bank2 11.664 u_bank2|u_bank3 10.800 u_frontend|u_bank0 11.664"
figures bishamon 10000 100 "$good_channels"
figures bishamon_bank 25000 500 ""
figures bishamon_frontend 30000 600 ""
for level in bishamon_bank bishamon_frontend; do
  printf 'PASS utilization: starting utilization 52.0%%, target 52%% +- 2\nNOTE utilization of this database 55.0%%\n' \
    > "$levels/check_targets_$level.log"
done
mkdir -p "$levels/constraints" "$levels/limited" "$levels/unparsed"
cp constraints/*.sdc "$levels/constraints/"
cp constraints/*.sdc "$levels/limited/"
cp constraints/*.sdc "$levels/unparsed/"
echo 'set_max_transition 60 -clock_path [all_clocks]' >> "$levels/limited/bishamon.func.sdc"
echo 'set_max_transition -clock_path $clock_slew [all_clocks]' >> "$levels/unparsed/bishamon_bank.func.sdc"
expect_success own_checks_good python3 scripts/own_checks.py "$levels" --constraints "$levels/constraints"
expect_failure own_checks_slew_placed "the SDC limits clock slew, which is measured on the final layout only" \
  python3 scripts/own_checks.py "$levels" --constraints "$levels/limited"
expect_failure own_checks_slew_unparsed "unparsed limit 'set_max_transition -clock_path \$clock_slew [all_clocks]'" \
  python3 scripts/own_checks.py "$levels" --constraints "$levels/unparsed"
expect_failure own_checks_slew_unmeasured "ERROR clock_slew_func_SS: the timing session failed" \
  env FLAT_SIGNOFF_DIR="$out/none" python3 scripts/own_checks.py "$levels" --only clock_slew \
  --constraints "$levels/limited" --source signoff
grep -v '^``u_bank2``' doc/floorplan.rst > "$levels/floorplan.rst"
expect_failure own_checks_floorplan_differs "the floorplan note [" \
  python3 scripts/own_checks.py "$levels" --constraints "$levels/constraints" --floorplan "$levels/floorplan.rst"
grep -v '^``u_' doc/floorplan.rst > "$levels/no_table.rst"
expect_failure own_checks_floorplan_unparsed "no partition sizes or origins table" \
  python3 scripts/own_checks.py "$levels" --constraints "$levels/constraints" --floorplan "$levels/no_table.rst"
figures bishamon 10000 100 "u_bank0|u_bank1 12.150 u_bank1|u_bank2 11.664 u_bank2|u_bank3 10.800 u_frontend|u_bank0 11.664"
expect_failure own_checks_wide_channel "12.150 um, limit 12.0 um, over the 12.0 um limit" \
  python3 scripts/own_checks.py "$levels" --constraints "$levels/constraints"
figures bishamon 10000 100 "$good_channels" 397.386,149.040
expect_failure own_checks_long_leg "FAIL long_leg_aspect: long leg 397.386 x 149.040 um is 2.67:1" \
  python3 scripts/own_checks.py "$levels" --constraints "$levels/constraints"
figures bishamon 10000 100 "$good_channels" ""
expect_failure own_checks_no_long_leg "ERROR long_leg_aspect: unparsed long leg ''" \
  python3 scripts/own_checks.py "$levels" --constraints "$levels/constraints"
figures bishamon 10000 100 "$good_channels"
figures bishamon_bank 25000 9000 ""
expect_failure own_checks_slvt "FAIL slvt: 36700 of 140000 cells" \
  python3 scripts/own_checks.py "$levels" --constraints "$levels/constraints"
figures bishamon_bank 25000 500 ""
echo 'utilization could not be read' > "$levels/check_targets_bishamon_frontend.log"
expect_failure own_checks_no_utilization "check_targets_bishamon_frontend.log has no utilization result" \
  python3 scripts/own_checks.py "$levels" --constraints "$levels/constraints"
expect_failure own_checks_no_database "no database $out/none.odb" \
  env LEVEL=bishamon DATABASE="$out/none.odb" OWN_FIGURES="$levels/figures.tsv" \
  openroad -no_init -no_splash -exit scripts/own_checks.tcl
expect_failure estimate_no_database "no database $out/none.odb" \
  env LEVEL=bishamon DATABASE="$out/none.odb" OUT_DIR="$out/estimate" \
  openroad -no_init -no_splash -exit scripts/own_checks_estimate.tcl

# DRC WINDOWS
# A 20 x 30 um die in 2 x 3 windows, with one register file whose pins stand
# in the east column.
windows=$out/windows
rm -rf "$windows"
mkdir -p "$windows/empty"
printf '%s\n' 'DESIGN drc_windows_case ;' 'UNITS DISTANCE MICRONS 1000 ;' 'DIEAREA ( 0 0 ) ( 20000 30000 ) ;' \
  'ROW ROW_0 asap7sc7p5t 1000 1000 N DO 150 BY 1 STEP 54 0 ;' 'ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 150 BY 1 STEP 54 0 ;' \
  'COMPONENTS 1 ;' '    - u_ram fakeregfile_64x64 + FIXED ( 10500 1000 ) N ;' 'END COMPONENTS' 'END DESIGN' \
  > "$windows/6_final.def"
echo layout > "$windows/6_final.gds"
digest=$(sha256sum "$windows/6_final.gds" | cut -d ' ' -f 1)
run_folder() {
  local name=$1 count=$2
  shift 2
  mkdir -p "$windows/$name/drc"
  printf '{"checks": {"drc": {"status": "pass", "figures": {"drc_violations": {"value": 0}}, "notes": ["the deck ran on %s of the die'"'"'s 6 windows"]}},
 "inputs": {"build/case/6_final.gds": "%s"}}\n' "$count" "$digest" > "$windows/$name/report.json"
  "$layout_python" - "$windows/$name/drc" "$@" <<'PYTHON'
import sys
import klayout.db as db
for number, boxes in enumerate(sys.argv[2:]):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drc_windows_case")
    layer = layout.layer(40, 0)
    for box in boxes.split(";"):
        top.shapes(layer).insert(db.DBox(*map(float, box.split(","))))
    layout.write(f"{sys.argv[1]}/window{number}.gds")
PYTHON
}
run_folder seed1 2 "11,1,12,2;15,5,16,6" "11,11,12,12;17,18,18,19"
run_folder seed2 2 "11,21,12,22;16,28,17,29" "1,1,2,2;9.5,5,10.5,6"
run_folder spread 1 "1,1,2,2;12,12,13,13;5,25,6,26"
expect_failure drc_windows_empty "no $windows/empty/report.json" \
  "$layout_python" scripts/drc_windows.py "$windows/6_final.def" "$windows/empty"
expect_failure drc_windows_unplaced "window0.gds cannot be placed on the die's 2 x 3 windows" \
  "$layout_python" scripts/drc_windows.py "$windows/6_final.def" "$windows/spread"
expect_failure drc_windows_open "DRC WINDOWS OPEN: 1 of 3 required windows not checked" \
  "$layout_python" scripts/drc_windows.py "$windows/6_final.def" "$windows/seed1"
expect_success drc_windows_covered "$layout_python" scripts/drc_windows.py "$windows/6_final.def" "$windows/seed1" "$windows/seed2"

if [ $failed -ne 0 ]; then
  echo "OWN CHECKS TEST FAIL"
  exit 1
fi
echo "OWN CHECKS TEST PASS: $count cases"
