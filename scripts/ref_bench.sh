#!/usr/bin/env bash
# ============================================================================
# ref_bench.sh
# Every bench run on the sky130 reference netlist
# ============================================================================

set -u
cd "$(dirname "$0")/.."

sky130_netlist=${1:-build/own/sky130/bdet_sky130.v}
work=${WORK:-build/own/ref_compare}
jobs=${JOBS:-3}
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

fail() {
  echo "REF_BENCH FAIL: $1"
  exit 1
}

[ -s "$sky130_netlist" ] || fail "no sky130 netlist at $sky130_netlist"
source scripts/ref_compare_build.sh

verilate sky130 "$sky130_netlist" "${sky130_models[@]}"

# ============================================================================
# Runs
# ============================================================================

# The runs are those of the bench's sign-off entry, with the first clock's
# period, each from two starts: every unknown read as zero, and every unknown
# read as one.
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no bench run"

mkdir -p "$work/bench"
rm -f "$work"/bench/*.log "$work"/bench/*.packets "$work"/bench/*.seconds

# +test=workload from all ones is test-workload_ones
run_name() {
  echo "$(echo "${1#+}" | sed 's/ +/,/g; s/=/-/g')_$2"
}

run() {
  local plusargs=$1
  local fill=$2
  local name
  name=$(run_name "$plusargs" "$fill")
  local extra=(+verilator+rand+reset+0)
  [ "$fill" = ones ] && extra=(+verilator+rand+reset+1 +x_ones)
  local begin=$SECONDS
  # shellcheck disable=SC2086
  timeout 3600 "$work/sky130/Vref_compare_tb" $plusargs +period_ns="$period_ns" \
    +packets="$work/bench/$name.packets" "${extra[@]}" > "$work/bench/$name.log" 2>&1
  echo "$? $((SECONDS - begin))" > "$work/bench/$name.seconds"
}

start=$SECONDS
for plusargs in "${runs[@]}"; do
  for fill in zeros ones; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run "$plusargs" $fill &
  done
done
wait
elapsed=$((SECONDS - start))

# ============================================================================
# Verdicts
# ============================================================================

# A run passes when its bench prints BENCH PASS once and as its last word,
# never BENCH FAIL or an error, and the program ends by itself.
passed=0
failed=()
for plusargs in "${runs[@]}"; do
  for fill in zeros ones; do
    name=$(run_name "$plusargs" "$fill")
    log=$work/bench/$name.log
    read -r status seconds < "$work/bench/$name.seconds"
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$(grep -c '^BENCH PASS$' "$log")" -eq 1 ] \
       && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|\$error' "$log"; then
      passed=$((passed + 1))
      printf "REF_BENCH %-28s PASS %5s s\n" "$name" "$seconds"
    else
      failed+=("$name")
      printf "REF_BENCH %-28s FAIL %5s s (exit %s)\n" "$name" "$seconds" "$status"
      grep -m3 'BENCH FAIL\|^ERROR\|%Error\|Assertion failed' "$log" | sed "s/^/REF_BENCH $name: /"
    fi
  done
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "REF_BENCH PASS: $passed runs of the bench passed on $sky130_netlist in $elapsed s ($jobs at a time)"
else
  echo "REF_BENCH FAIL: ${#failed[@]} of $((passed + ${#failed[@]})) runs failed on $sky130_netlist: ${failed[*]}"
  exit 1
fi
