#!/usr/bin/env bash
set -u

# Paths are taken from the project's root.
cd "$(dirname "$0")/../.." || exit 1
usage="run.sh OUT LEVEL DESIGN [PARTITION DESIGN]..."
out=${1:?$usage}
level=${2:?$usage}
design=${3:?$usage}
shift 3
threads=${THREADS:-4}
limit=${SCAN_SHIFT_TIMEOUT:-900}

fail() {
  echo "SCAN_SHIFT FAIL $level: $*"
  exit 1
}

# Runs one step under the time limit and keeps its log.
step() {
  local name=$1
  shift
  local start=$SECONDS
  timeout "$limit" "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    fail "$name timed out after $limit s, see $out/$name.log"
  fi
  if [ $status -ne 0 ]; then
    tail -n 20 "$out/$name.log"
    fail "$name exited with $status, see $out/$name.log"
  fi
  grep -h "^netlist: " "$out/$name.log"
  echo "scan_shift: $name took $((SECONDS - start)) s"
}

for tool in openroad yosys verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ $(($# % 2)) -eq 0 ] || fail "partitions come as PARTITION DESIGN"

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.log "$out"/*.v "$out"/*.chains.txt "$out"/trace.txt "$out"/plan.json

# NETLISTS AND CHAIN REPORTS
# A database gives both in one session. A netlist is taken as it is, with the
# chain report that lies beside it.
prepare() {
  local name=$1 file=$2
  case "$file" in
    *.odb)
      [ -f "$file" ] || fail "no $file"
      step netlist_$name env SCAN_DB="$file" SCAN_NETLIST="$out/$name.v" SCAN_REPORT="$out/$name.chains.txt" \
        openroad -no_init -no_splash -threads "$threads" -exit tests/scan_shift/netlist.tcl
      ;;
    *.v)
      for input in "$file" "${file%.v}.chains.txt"; do
        [ -f "$input" ] || fail "no $input"
      done
      cp "$file" "$out/$name.v" && cp "${file%.v}.chains.txt" "$out/$name.chains.txt" || fail "cannot copy $file"
      ;;
    *)
      fail "$file is neither a database (.odb) nor a netlist (.v)"
      ;;
  esac
}

prepare "$level" "$design"
netlists=("$out/$level.v")
partitions=()
while [ $# -gt 0 ]; do
  prepare "$1" "$2"
  netlists+=("$out/$1.v")
  partitions+=(--partition "$1" "$out/$1.chains.txt" "$out/$1.v")
  shift 2
done

# CELLS
step cells env SCAN_CELLS="$out/cells.v" yosys -q -c tests/scan_shift/cells.tcl

# TESTBENCH
step generate python3 tests/scan_shift/scan_shift.py generate --level "$level" \
  --netlist "$out/$level.v" --report "$out/$level.chains.txt" "${partitions[@]}" --out "$out"
cat "$out/generate.log"

# The shift itself takes seconds, so the build is what counts. The DFG optimizer
# grows faster than the netlist (90 s of 240 at the top) and the C++ optimizer
# doubles the compile, so both are off.
step build verilator --binary --timing -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module scan_shift_tb --threads 1 -j "$threads" --build-jobs "$threads" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir "$out/obj" -o Vscan_shift_tb -I"$out" \
  "$out/cells.v" rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_64x64.sv \
  "${netlists[@]}" tests/scan_shift/scan_shift_tb.sv

# SHIFT
step simulate "$out/obj/Vscan_shift_tb" +stimulus="$out/stimulus.mem" +trace="$out/trace.txt"
grep -q 'SCAN_SHIFT FAIL' "$out/simulate.log" && fail "$(grep -m1 'SCAN_SHIFT FAIL' "$out/simulate.log")"

python3 tests/scan_shift/scan_shift.py check --out "$out" --trace "$out/trace.txt" | tee "$out/check.log"
status=${PIPESTATUS[0]}
grep -q '^SCAN_SHIFT PASS' "$out/check.log" || status=1
exit $status
