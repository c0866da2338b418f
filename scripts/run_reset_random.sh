#!/usr/bin/env bash
# Random-start runs of the bench: run_reset_random.sh BENCH WORK_DIR EDGES "SEEDS" TEST...
set -uo pipefail

bench=${1:?usage: run_reset_random.sh BENCH WORK_DIR EDGES "SEEDS" TEST...}
work=${2:?usage: run_reset_random.sh BENCH WORK_DIR EDGES "SEEDS" TEST...}
edges=${3:?usage: run_reset_random.sh BENCH WORK_DIR EDGES "SEEDS" TEST...}
read -r -a seeds <<< "${4:-}"
shift 4 || true
tests=("$@")
limit=${RESET_RANDOM_TIMEOUT:-30}
minimum_seeds=8

fail() {
  echo "RESET RANDOM FAIL: $1"
  exit 1
}

[ -x "$bench" ] || fail "bench $bench not found"
[ "${#tests[@]}" -gt 0 ] || fail "no test given"
[ "${#seeds[@]}" -ge "$minimum_seeds" ] || fail "${#seeds[@]} seeds given, at least $minimum_seeds needed"
for test in "${tests[@]}"; do
  [ -f "tests/cases/$test.txt" ] || fail "case file tests/cases/$test.txt not found"
done
for seed in "${seeds[@]}"; do
  [[ "$seed" =~ ^[1-9][0-9]*$ ]] || fail "seed '$seed' is not a positive integer"
done
mkdir -p "$work"

planned=$(( ${#tests[@]} * ${#seeds[@]} ))
results="$work/results.txt"
printf '%-12s %6s %-9s %s\n' test seed result detail > "$results"

# Result of one run
# A run counts as a pass only with its last bench line BENCH PASS, the initial reset of the
# planned length, the assertions switched on, no error line and a clean exit.
judge() {
  local log=$1 status=$2 last
  last=$(grep -v '^- \|^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "TIMEOUT after $limit s"
  elif grep -q 'BENCH FAIL\|^ERROR\|%Error' "$log"; then
    echo "FAIL $(grep -m 1 '^ERROR\|%Error' "$log")"
  elif [ "$last" != "BENCH PASS" ]; then
    echo "UNPARSED last line '${last:0:60}'"
  elif [ "$status" -ne 0 ]; then
    echo "FAIL exit status $status"
  elif ! grep -q "^initial reset: both resets low for $edges clk edges$" "$log"; then
    echo "UNPARSED no initial reset of $edges clk edges"
  elif ! grep -q '^cycle [0-9]*: assertions on$' "$log"; then
    echo "UNPARSED assertions never switched on"
  else
    echo "PASS $(grep -m 1 'assertions on' "$log")"
  fi
}

for test in "${tests[@]}"; do
  for seed in "${seeds[@]}"; do
    log="$work/${test}_seed$seed.log"
    echo "$bench +test=$test +initial_reset=$edges +period_ns=1.0 +verilator+seed+$seed +verilator+rand+reset+2" > "$log.cmd"
    timeout "$limit" "$bench" "+test=$test" "+initial_reset=$edges" +period_ns=1.0 \
      "+verilator+seed+$seed" +verilator+rand+reset+2 > "$log" 2>&1
    verdict=$(judge "$log" $?)
    printf '%-12s %6s %-9s %s\n' "$test" "$seed" "${verdict%% *}" "${verdict#* }" >> "$results"
  done
done

cat "$results"
runs=$(( $(wc -l < "$results") - 1 ))
passed=$(awk 'NR > 1 && $3 == "PASS"' "$results" | wc -l)
[ "$runs" -eq "$planned" ] || fail "$runs runs of $planned planned"
[ "$passed" -eq "$planned" ] || fail "$(( planned - passed )) of $planned runs did not pass, see $results"
echo "RESET RANDOM PASS: $passed of $planned runs, initial reset $edges clk edges"
