#!/usr/bin/env bash
# ============================================================================
# clock_gates.sh
# Clock gates shut in idle, open in test mode
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# RTL_ROOT names another tree with the same file list, such as a copy of the
# RTL with one change, and gives its build a folder of its own.
rtl_root=${RTL_ROOT:-.}
work=${WORK:-build/own/clock_gates}
mkdir -p "$work"

fail() {
  echo "CLOCK_GATES FAIL: $1"
  exit 1
}

# Gates of the units that work only on claims, which must give no edge in
# the idle run (samples streaming, no candidate).
still_in_idle='\.u_(lane_array|demod|erasure_dec|claim_queue|pkt_out)\.'

# ============================================================================
# Build
# ============================================================================

make -f tb/bench.mk build/bench/sg13g2_slgcp_1.v > "$work/cell.log" 2>&1 \
  || fail "could not write the clock-gate cell model, see $work/cell.log"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl[@]} -gt 0 ] || fail "design.json lists no RTL"
rtl=("${rtl[@]/#/$rtl_root/}")
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(scripts/clock_gates_tb.sv tb/bdet_tb.sv "${rtl[@]}" build/bench/sg13g2_slgcp_1.v
         "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v")
for source in "${sources[@]}"; do
  [ -s "$source" ] || fail "no file $source"
done

program=$work/obj/Vclock_gates_tb
stale=0
for source in "${sources[@]}" scripts/clock_gates.sh; do
  [ "$program" -nt "$source" ] || stale=1
done
if [ $stale -eq 1 ]; then
  rm -f "$program"
  timeout 1800 verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module clock_gates_tb --Mdir "$work/obj" -j 2 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${sources[@]}" > "$work/build.log" 2>&1
  [ $? -eq 0 ] && [ -x "$program" ] || fail "Verilator could not build the bench, see $work/build.log"
fi

# ============================================================================
# Runs
# ============================================================================

# idle gives the still gates, and axi_order the test-mode window.
for test in idle axi_order; do
  timeout 1800 "$program" +verilator+seed+1 +test=$test > "$work/$test.log" 2>&1 &
done
wait

for test in idle axi_order; do
  log=$work/$test.log
  [ "$(grep -c '^BENCH PASS$' "$log")" -eq 1 ] && ! grep -q 'BENCH FAIL' "$log" \
    || fail "the bench did not pass the $test run, see $log"
  [ "$(grep -c '^CLOCK_GATE ' "$log")" -gt 0 ] || fail "no gate counts in $log"
done

# ============================================================================
# Gate counts
# ============================================================================

# CLOCK_GATE <path> idle <edges> test_mode <gated edges> of <clock edges>
problems=()
gates=0
while read -r _ path _ idle _ _ _; do
  gates=$((gates + 1))
  if ! [[ $idle =~ ^[0-9]+$ ]]; then
    problems+=("unread count line for $path")
  elif [[ $path =~ $still_in_idle ]] && [ "$idle" -ne 0 ]; then
    problems+=("${path%.probe} gave $idle edges in idle")
  fi
done < <(grep '^CLOCK_GATE ' "$work/idle.log")

while read -r _ path _ _ _ gated _ clocked; do
  if ! [[ $gated =~ ^[0-9]+$ && $clocked =~ ^[0-9]+$ ]]; then
    problems+=("unread count line for $path")
  elif [ "$clocked" -eq 0 ]; then
    problems+=("${path%.probe} saw no clock edge in test mode")
  elif [ "$gated" -ne "$clocked" ]; then
    problems+=("${path%.probe} passed $gated of $clocked edges in test mode")
  fi
done < <(grep '^CLOCK_GATE ' "$work/axi_order.log")

still=$(grep '^CLOCK_GATE ' "$work/idle.log" | awk '{ print $2 }' | grep -cE "$still_in_idle")
[ "$still" -gt 0 ] || problems+=("no gate of a claim unit found")

if [ ${#problems[@]} -eq 0 ]; then
  echo "CLOCK_GATES PASS: $still of $gates gates gave no edge in idle, every gate passed every edge in test mode"
else
  printf 'CLOCK_GATES %s\n' "${problems[@]}" | head -20
  echo "CLOCK_GATES FAIL: ${#problems[@]} problems over $gates gates"
  exit 1
fi
