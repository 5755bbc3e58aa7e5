#!/usr/bin/env bash
# ============================================================================
# ref_compare.sh
# IHP and sky130 netlists against each other on the workload
# ============================================================================

set -u
cd "$(dirname "$0")/.."

ihp_netlist=${1:-build/flow/1_synth.v}
sky130_netlist=${2:-build/own/sky130/bdet_sky130.v}
test=${TEST:-workload}
work=${WORK:-build/own/ref_compare}

fail() {
  echo "REF_COMPARE FAIL: $1"
  exit 1
}

[ -s "$ihp_netlist" ] || fail "no IHP netlist at $ihp_netlist"
[ -s "$sky130_netlist" ] || fail "no sky130 netlist at $sky130_netlist"

source scripts/ref_compare_build.sh

verilate ihp "$ihp_netlist" "${ihp_models[@]}"
verilate sky130 "$sky130_netlist" "${sky130_models[@]}"

# ============================================================================
# Runs
# ============================================================================

# Both netlists run at the IHP clock periods, the bench's default. The sky130
# netlist runs twice, with every unknown read as zero and then as one.
run() {
  local name=$1
  local build=$2
  shift 2
  timeout 3600 "$work/$build/Vref_compare_tb" +test="$test" +packets="$work/$name.packets" "$@" \
    > "$work/$name.log" 2>&1
}

rm -f "$work"/ihp.packets "$work"/sky130_*.packets "$work"/ihp.log "$work"/sky130_*.log
run ihp ihp &
run sky130_zeros sky130 +verilator+rand+reset+0 &
run sky130_ones sky130 +verilator+rand+reset+1 +x_ones &
wait

problems=()
for name in ihp sky130_zeros sky130_ones; do
  if [ "$(grep -c "^BENCH PASS" "$work/$name.log")" -ne 1 ] || grep -q "BENCH FAIL" "$work/$name.log"; then
    grep "BENCH FAIL\|^ERROR" "$work/$name.log" | head -3 | sed "s/^/REF_COMPARE $name: /"
    problems+=("bench failed on $name")
  fi
done

# ============================================================================
# Packet words
# ============================================================================

words=$(cat "$work/ihp.packets" 2>/dev/null | wc -l)
[ "$words" -gt 0 ] || problems+=("no packet word from the IHP netlist")

for name in sky130_zeros sky130_ones; do
  if ! cmp -s "$work/ihp.packets" "$work/$name.packets"; then
    diff "$work/ihp.packets" "$work/$name.packets" | head -4 | sed "s/^/REF_COMPARE $name: /"
    problems+=("$name packet words differ")
  fi
done

if [ ${#problems[@]} -eq 0 ]; then
  echo "REF_COMPARE PASS: $words packet words equal cycle for cycle on +test=$test, bench passed on both netlists, SRAM unknowns read as 0 and as 1 give the same words"
else
  summary=$(printf "%s, " "${problems[@]}")
  echo "REF_COMPARE FAIL: ${summary%, } ($words IHP packet words on +test=$test)"
  exit 1
fi
