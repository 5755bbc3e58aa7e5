#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan chain flush on the placed or routed netlist
# ============================================================================

set -u
cd "$(dirname "$0")/.."

odb=${1:-build/flow/3_place.odb}
if [ -z "${1:-}" ] && [ -f build/flow/eco_clock.odb ]; then
  odb=build/flow/eco_clock.odb
fi
work=build/own/scan_shift
mkdir -p "$work"

fail() {
  echo "SCAN_SHIFT FAIL: $1"
  exit 1
}

[ -f "$odb" ] || fail "no database at $odb"

# ============================================================================
# Netlist and chain trace
# ============================================================================

ODB=$odb NETLIST=$work/netlist.v CHAINS=$work/chains.txt \
  timeout 1200 openroad -no_init -no_splash -threads 2 -exit scripts/scan_shift.tcl > "$work/trace.log" 2>&1
trace_status=$?
grep "^CHAIN" "$work/trace.log"
[ $trace_status -eq 0 ] || fail "chain trace failed on $odb, see $work/trace.log"
[ "$(wc -l < "$work/chains.txt")" -eq 8 ] || fail "trace found $(wc -l < "$work/chains.txt") of 8 chains"

# ============================================================================
# Cell models
# ============================================================================

cells=build/own/cells/ihp_cells.v
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p build/own/cells
if [ ! "$cells" -nt "$liberty" ]; then
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells" \
    > "$work/cells.log" 2>&1 || fail "Yosys could not read the IHP Liberty"
fi

srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ============================================================================
# Shift simulation
# ============================================================================

# The run is short, so the C++ is compiled without optimization.
timeout 3600 verilator --binary --timing -j 2 --top-module scan_shift_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --Mdir "$work/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  scripts/scan_shift_tb.sv "$work/netlist.v" "$cells" scripts/scan_shift_cells.v \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/build.log" 2>&1 || fail "Verilator could not build the shift bench, see $work/build.log"

lengths=()
while read -r chain length inverting; do
  lengths+=("+length$chain=$length" "+invert$chain=$inverting")
done < "$work/chains.txt"

timeout 1800 "$work/obj/Vscan_shift_tb" "${lengths[@]}" > "$work/shift.log" 2>&1
grep "^SCAN_SHIFT" "$work/shift.log" | grep -v "PASS\|FAIL"
result=$(grep "^SCAN_SHIFT \(PASS\|FAIL\)" "$work/shift.log")
[ -n "$result" ] || fail "the shift run ended without a verdict, see $work/shift.log"
echo "$result (from $odb)"
[[ $result == "SCAN_SHIFT PASS"* ]]
