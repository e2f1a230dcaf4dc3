#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?output directory}
out=$(mkdir -p "$out" && cd "$out" && pwd) || { echo "HANDOFF TEST FAIL: cannot create $1"; exit 1; }
cd "$root" || exit 1
cases=tests/cases/handoff

for tool in openroad python3 timeout; do
  command -v "$tool" > /dev/null || { echo "HANDOFF TEST FAIL: $tool not found"; exit 1; }
done

source tests/expect.sh

# A database of the small L from its DEF.
database() {
  local def=$1 odb=$2
  printf 'source flow/lib/platform.tcl\nread_lef $platform_tech_lef\nread_def %s\nwrite_db %s\n' "$def" "$odb" \
    > "$out/database.tcl"
  openroad -no_init -no_splash -exit "$out/database.tcl" > "$out/database.log" 2>&1 \
    || { echo "HANDOFF TEST FAIL: $def does not read"; tail -n 3 "$out/database.log"; exit 1; }
}

# UNIT
rm -rf "$out/unit" "$out/build"
mkdir -p "$out/unit"
database $cases/l_unit.def "$out/unit/bishamon.odb"
session=(env BUILD="$out/build" LEVEL=bishamon THREADS=1)
expect_success abstract_written "${session[@]}" DATABASE="$out/unit/bishamon.odb" ABSTRACT_LEF="$out/unit/bishamon.lef" \
  openroad -no_init -no_splash -exit flow/bishamon/abstract.tcl
expect_success facts_written "${session[@]}" DATABASE="$out/unit/bishamon.odb" FACTS_DIR="$out/unit/facts" \
  openroad -no_init -no_splash -exit scripts/handoff_facts.tcl
facts=$out/unit/facts
lef=$out/unit/bishamon.lef

# DATABASES THAT THE WRITERS REFUSE
sed 's/PLACED ( 0 20000 ) N/PLACED ( 5000 20000 ) N/' $cases/l_unit.def > "$out/unit/off_edge.def"
database "$out/unit/off_edge.def" "$out/unit/off_edge.odb"
expect_failure facts_pin_off_edge "pin scan_in[0] at" \
  "${session[@]}" DATABASE="$out/unit/off_edge.odb" FACTS_DIR="$out/unit/off_edge" openroad -no_init -no_splash -exit scripts/handoff_facts.tcl
grep -v 'RECT M9 ( 109000 1000 )' $cases/l_unit.def > "$out/unit/no_strap.def"
database "$out/unit/no_strap.def" "$out/unit/no_strap.odb"
expect_failure abstract_bump_without_strap "the VDD bump at 110.0 12.5 um has no M9 strap of its net under it" \
  "${session[@]}" DATABASE="$out/unit/no_strap.odb" ABSTRACT_LEF="$out/unit/no_strap.lef" openroad -no_init -no_splash -exit flow/bishamon/abstract.tcl

# ABSTRACT CHECK
check=(env FACTS_DIR="$facts" CHECK_DIR="$out/check" openroad -no_init -no_splash -exit scripts/check_abstract.tcl)
expect_success abstract_check_good env ABSTRACT_LEF="$lef" "${check[@]}"
bad=$out/bad
mkdir -p "$bad"
python3 - "$lef" "$bad" <<'EOF'
import re
import sys
from pathlib import Path
text = Path(sys.argv[1]).read_text()
bad = Path(sys.argv[2])
overlap = re.search(r"    LAYER OVERLAP ;\n        POLYGON [^\n]*\n", text).group(0)
(bad / "no_overlap.lef").write_text(text.replace(overlap, ""))
(bad / "box_overlap.lef").write_text(text.replace(overlap, "    LAYER OVERLAP ;\n        RECT 0 0 120 110 ;\n"))
pin = re.search(r"  PIN in_data\[1\]\n.*?  END in_data\[1\]\n", text, re.DOTALL).group(0)
(bad / "missing_pin.lef").write_text(text.replace(pin, ""))
(bad / "moved_pin.lef").write_text(re.sub(r"(PIN clk\n(?:.*\n){4}\s+RECT )\S+ (\S+)", r"\g<1>60.500 \2", text))
port = re.search(r"(  PIN VDD\n(?:[^\n]*\n){2})(    PORT\n.*?    END\n)", text, re.DOTALL)
(bad / "missing_bump.lef").write_text(text.replace(port.group(2), "", 1))
(bad / "unknown_layer.lef").write_text(text.replace("    LAYER M7 ;\n        POLYGON", "    LAYER M77 ;\n        POLYGON"))
EOF
expect_failure abstract_no_overlap "OVERLAP obstructions cover 0 um2" \
  env ABSTRACT_LEF="$bad/no_overlap.lef" "${check[@]}"
expect_failure abstract_notch_claimed "the partitioner in the notch overlaps the unit's OVERLAP shape" \
  env ABSTRACT_LEF="$bad/box_overlap.lef" "${check[@]}"
expect_failure abstract_missing_pin "pin in_data[1] of the database is missing" \
  env ABSTRACT_LEF="$bad/missing_pin.lef" "${check[@]}"
expect_failure abstract_moved_pin "in the abstract, {INPUT M4 {60.000 51.988 60.192 52.012}} in the database" \
  env ABSTRACT_LEF="$bad/moved_pin.lef" "${check[@]}"
expect_failure abstract_missing_bump "VDD has 3 ports for 4 bumps" \
  env ABSTRACT_LEF="$bad/missing_bump.lef" "${check[@]}"
expect_failure abstract_unknown_layer "undefined layer (M77)" \
  env ABSTRACT_LEF="$bad/unknown_layer.lef" "${check[@]}"
expect_failure abstract_no_file "no $bad/none.lef" \
  env ABSTRACT_LEF="$bad/none.lef" "${check[@]}"

# INTEGRATION NOTES
notes=(python3 scripts/integration_notes.py --lef "$lef" --sdc $cases/l_unit.func.sdc --run test)
cp $cases/notes.rst "$out/notes.rst"
expect_success notes_written "${notes[@]}" --facts "$facts" --liberty $cases/liberty --document "$out/notes.rst"
expect_success notes_agree \
  "${notes[@]}" --facts "$facts" --liberty $cases/liberty --document "$out/notes.rst" --check
sed 's/^in_data\[0\]    notch north  4.500 /in_data[0]    notch north  4.600 /' "$out/notes.rst" > "$out/edited.rst"
expect_failure notes_edited "INTEGRATION NOTES FAIL: $out/edited.rst differs from the database" \
  "${notes[@]}" --facts "$facts" --liberty $cases/liberty --document "$out/edited.rst" --check
grep -v '^\.\. END port-timing' "$out/notes.rst" > "$out/unmarked.rst"
expect_failure notes_unmarked "the document has 0 sections marked port-timing, not one" \
  "${notes[@]}" --facts "$facts" --liberty $cases/liberty --document "$out/unmarked.rst" --check
cp -r "$facts" "$out/stray"
printf 'debug_out\tOUTPUT\tSIGNAL\tM4\twest\t30.000\t0.024\t0.000\t29.988\t0.192\t30.012\n' >> "$out/stray/pins.tsv"
expect_failure notes_stray_pin "pins for neither neighbour: debug_out" \
  "${notes[@]}" --facts "$out/stray" --liberty $cases/liberty --document "$out/notes.rst" --check
mkdir -p "$out/liberty"
cp $cases/liberty/*.lib "$out/liberty/"
sed -i 's/pin("clk")/pin("clock")/' "$out/liberty/bishamon_FF.lib"
expect_failure notes_no_clock "bishamon_FF.lib has no clk pin" \
  "${notes[@]}" --facts "$facts" --liberty "$out/liberty" --document "$out/notes.rst" --check

# PORT BUDGETS
own=$out/own
flat=$out/flat
mkdir -p "$own" "$flat/flat_SS" "$flat/flat_FF"
for corner in SS FF; do
  for level in bishamon_bank bishamon_frontend; do
    printf 'port\tdirection\tbits\tbudget_max_ps\tbudget_min_ps\tsetup_ps\thold_ps\nrst_n\tinput\t1\t300.0\t0.0\t361.3\t87.6\n' \
      > "$own/${level}_$corner.tsv"
  done
  {
    printf 'instance\tport\tdirection\tsetup_ps\thold_ps\n'
    for instance in u_frontend u_bank0 u_bank1 u_bank2 u_bank3; do
      printf '%s\trst_n\tinput\t120.5\t12.0\n' $instance
    done
  } > "$flat/flat_$corner/ports.tsv"
done
printf 'Budgets\n=======\n\n.. BEGIN port-slack: x. Do not edit by hand.\n\n.. END port-slack\n' > "$out/budgets.rst"
budgets=(python3 scripts/budgets.py --run test --document "$out/budgets.rst" "$own")
expect_success budgets_good "${budgets[@]}" "$flat"
cp -r "$flat" "$out/flat_short"
sed -i '/^u_bank2/d' "$out/flat_short/flat_FF/ports.tsv"
sed -i '/^u_frontend/d' "$out/flat_short/flat_FF/ports.tsv"
expect_failure budgets_port_not_flat "no flat slack for bishamon_frontend port rst_n at FF" \
  "${budgets[@]}" "$out/flat_short"
cp -r "$flat" "$out/flat_unparsed"
printf 'u_bank0\trst_n\tinput\n' >> "$out/flat_unparsed/flat_SS/ports.tsv"
expect_failure budgets_unparsed "flat_SS/ports.tsv:7: unparsed line" "${budgets[@]}" "$out/flat_unparsed"
expect_failure budgets_no_flat_run "no $out/none/flat_SS/ports.tsv" "${budgets[@]}" "$out/none"

# BUS PLAN AT BOTH CORNERS
# A station-to-station segment that misses hold at SS fails the plan as one
# that misses setup there would.
plan=$out/plan
mkdir -p "$plan/flat_SS" "$plan/flat_FF"
printf '%s\n' "bus	channel	segment	from	to	stations	bits	length_max_um	length_mean_um	wires	layers	repeaters	repeaters_per_bit	logic_cells	start_pins	end_pins	end_kind" > "$plan/segments.tsv"
for bus in request return output; do
  printf '%s\t%s\t1\tstation 0\tstation 1\t2\t115\t40.0\t30.0\trouted\tM6,M7\t114\t1\t1\ta/QN\tb/D\tto\n' \
    $bus "$([ $bus = output ] && echo 'lane 0' || echo 'bank 0')" >> "$plan/segments.tsv"
done
for corner in SS FF; do
  printf 'source\tflow\nclocks\tpropagated\nbus_segments\t3\n' > "$plan/flat_$corner/summary.tsv"
  printf 'bus\tchannel\tsegment\tsetup_ps\thold_ps\n' > "$plan/flat_$corner/segments.tsv"
  for bus in request return output; do
    printf '%s\t%s\t1\t20.0\t%s\n' $bus "$([ $bus = output ] && echo 'lane 0' || echo 'bank 0')" \
      "$([ $corner = SS ] && [ $bus = output ] && echo -2.0 || echo 6.0)" >> "$plan/flat_$corner/segments.tsv"
  done
done
expect_failure bus_plan_hold_ss "BUS PLAN FAIL: output lane 0 station 0 to station 1" \
  python3 scripts/bus_plan.py "$plan/segments.tsv" "$plan" "$plan/bus_plan.rpt"

if [ $failed -ne 0 ]; then
  echo "HANDOFF TEST FAIL"
  exit 1
fi
echo "HANDOFF TEST PASS: $count cases"
