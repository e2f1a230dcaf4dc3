failed=0
count=0

# A case passes when the command fails and says why.
expect_failure() {
  local name=$1 message=$2
  shift 2
  count=$((count + 1))
  local log=$out/$name.log
  if timeout 120 "$@" > "$log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input"
    failed=1
  elif ! grep -qF -- "$message" "$log"; then
    echo "FAIL $name: the check failed without saying '$message'"
    tail -n 3 "$log" | sed 's/^/  /'
    failed=1
  else
    echo "PASS $name: $(grep -m1 -F -- "$message" "$log")"
  fi
}

expect_success() {
  local name=$1
  shift
  count=$((count + 1))
  if timeout 120 "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name: the check failed on a good input"
    tail -n 3 "$out/$name.log" | sed 's/^/  /'
    failed=1
  fi
}
