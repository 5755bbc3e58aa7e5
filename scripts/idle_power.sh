#!/usr/bin/env bash
# ============================================================================
# idle_power.sh
# Idle standard-cell power against the workload's, at most 15%
# ============================================================================

set -u
cd "$(dirname "$0")/.."

odb=${1:-build/flow/eco_clock.odb}
if [ -z "${1:-}" ] && [ ! -f "$odb" ]; then
  odb=build/flow/3_place.odb
fi
limit=15
work=${WORK:-build/own/idle_power}
mkdir -p "$work" build/own/cells

# Activity windows in ns. Each covers about one slot time, the idle run's
# while samples stream in and the workload's once tests run back to back.
idle_window=${IDLE_WINDOW:-1300000 2600000}
workload_window=${WORKLOAD_WINDOW:-2600000 3900000}

fail() {
  echo "IDLE_POWER FAIL: $1"
  exit 1
}

[ -f "$odb" ] || fail "no database at $odb"

# ============================================================================
# Netlist and cell models
# ============================================================================

# The database is copied, so that a flow run can't change it between the
# netlist and the power sessions. The copy and its netlist are kept while
# the database is unchanged.
if ! cmp -s "$odb" "$work/design.odb"; then
  cp "$odb" "$work/design.odb"
  echo "read_db $work/design.odb; write_verilog $work/netlist.v" > "$work/netlist.tcl"
  timeout 1200 openroad -no_init -no_splash -threads 2 -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
    || fail "could not write the netlist of $odb, see $work/netlist.log"
fi

cells=build/own/cells/ihp_cells.v
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if [ ! "$cells" -nt "$liberty" ]; then
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells" \
    > "$work/cells.log" 2>&1 || fail "Yosys could not read the IHP Liberty"
fi
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ============================================================================
# Activity of both runs
# ============================================================================

# The cells' inside is not traced, since every pin on a net toggles with the
# net and the cell scopes would make the build many times larger. The bench
# stays traced, because tracing is switched off for every scope below an
# instance made in a file under tracing_off. Nets whose names start with an underscore are traced only on
# request, and most nets of a synthesized netlist are named so.
cat > "$work/trace.vlt" <<'CONTROL'
`verilator_config
tracing_off -file "*/ihp_cells.v"
tracing_off -file "*/scan_shift_cells.v"
tracing_off -file "*/RM_IHPSG13_*"
CONTROL

sources=(scripts/idle_power_tb.sv tb/bdet_tb.sv "$work/netlist.v" "$cells" scripts/scan_shift_cells.v
         "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
stale=0
for source in "${sources[@]}"; do
  [ "$work/obj/Vidle_power_tb" -nt "$source" ] || stale=1
done
if [ $stale -eq 1 ]; then
  timeout 3600 verilator --binary --timing -j "${JOBS:-2}" --top-module idle_power_tb --timescale 1ns/1ps \
    --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --Mdir "$work/obj" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" "$work/trace.vlt" "${sources[@]}" \
    > "$work/build.log" 2>&1 || fail "Verilator could not build the netlist bench, see $work/build.log"
fi

simulate() {
  local run=$1
  local from=$2
  local to=$3
  timeout 7200 "$work/obj/Vidle_power_tb" +test=$run +saif="$work/$run.saif" +from_ns=$from +to_ns=$to \
    > "$work/$run.log" 2>&1
}

read -r idle_from idle_to <<< "$idle_window"
read -r workload_from workload_to <<< "$workload_window"
simulate idle $idle_from $idle_to &
simulate workload $workload_from $workload_to &
wait

scope=idle_power_tb/bench/dut
for run in idle workload; do
  if [ $run = idle ]; then
    from=$idle_from
    to=$idle_to
  else
    from=$workload_from
    to=$workload_to
  fi
  grep -q "^IDLE_POWER window closes" "$work/$run.log" || fail "the $run run ended before its window closed, see $work/$run.log"
  if grep -q "BENCH FAIL\|^ERROR" "$work/$run.log"; then
    fail "the bench reported an error in the $run run, see $work/$run.log"
  fi
  # Each net of the netlist's module becomes one line: name, transitions a
  # second and share of time high. The window's length is taken from the
  # plusargs, because the SAIF writer counts DURATION from time zero.
  awk -v seconds="$(( to - from ))e-9" -v scope="$scope" '
    {
      opened = gsub(/\(/, "(")
      closed = gsub(/\)/, ")")
    }
    /^ *\(INSTANCE / {
      depth++
      path[depth] = $2
      level[depth] = nesting
    }
    /^ *\([^ ]+ \(T0 [0-9]+\) \(T1 [0-9]+\)/ {
      here = path[1]
      for (k = 2; k <= depth; k++) here = here "/" path[k]
      if (here == scope) {
        name = substr($1, 2)
        match($0, /\(T1 [0-9]+\)/)
        high = substr($0, RSTART + 4, RLENGTH - 5) * 1e-12
        match($0, /\(TC [0-9]+\)/)
        toggles = substr($0, RSTART + 4, RLENGTH - 5)
        printf "{%s} %.6g %.6g\n", name, toggles / seconds, high / seconds
      }
    }
    {
      nesting += opened - closed
      while (depth > 0 && nesting <= level[depth]) depth--
    }' "$work/$run.saif" > "$work/$run.activity" || fail "could not read the $run activity"
  [ -s "$work/$run.activity" ] || fail "the $run activity holds no net of $scope"
done

# ============================================================================
# Power of each window
# ============================================================================

# Sign-off's typical extraction is used when it is newer than the database.
spef=""
for candidate in build/signoff/bdet/parasitics/*typ*.spef; do
  if [ -f "$candidate" ] && [ "$candidate" -nt "$odb" ]; then
    spef=$candidate
  fi
done

for run in idle workload; do
  RUN=$run ODB=$work/design.odb SPEF=$spef SDC=flow/bdet.sdc ACTIVITY="$work/$run.activity" \
    timeout 3600 openroad -no_init -no_splash -threads 1 -exit scripts/idle_power.tcl > "$work/$run.power.log" 2>&1 &
done
wait

for run in idle workload; do
  grep -q "^POWER $run " "$work/$run.power.log" || fail "no power figure for $run, see $work/$run.power.log"
  grep "^ACTIVITY" "$work/$run.power.log" | sed "s/^/IDLE_POWER $run /"
done

# ============================================================================
# Ratio and unit shares
# ============================================================================

source=$(sed -n 's/^PARASITICS //p' "$work/workload.power.log")
case $source in
  *placement*) stage=placement ;;
  *) stage=routing ;;
esac
awk -v limit=$limit -v stage="$stage" -v odb="$odb" -v source="$source" '
  $1 == "POWER" { cells[$2] = $10 }
  $1 == "UNIT"  { share[$2, $3] = $4; units[$3] = 1 }
  END {
    if (!("idle" in cells) || !("workload" in cells) || cells["workload"] <= 0) {
      print "IDLE_POWER FAIL: a power figure is missing"
      exit 1
    }
    printf "%-16s %12s %8s %12s %8s\n", "unit", "idle (mW)", "share", "workload (mW)", "share"
    for (unit in units) {
      printf "%-16s %12.3f %7.1f%% %12.3f %7.1f%%\n", unit,
        share["idle", unit] * 1e3, 100 * share["idle", unit] / cells["idle"],
        share["workload", unit] * 1e3, 100 * share["workload", unit] / cells["workload"]
    }
    ratio = 100 * cells["idle"] / cells["workload"]
    verdict = ratio <= limit ? "PASS" : "FAIL"
    tree = share["workload", "clock_tree"] > 0 ? "clock tree included" : "no clock tree yet"
    printf "IDLE_POWER %s: idle %.3f mW over workload %.3f mW is %.1f%% (limit %d%%), standard cells, %s, from %s (%s), %s\n",
      verdict, cells["idle"] * 1e3, cells["workload"] * 1e3, ratio, limit, tree, stage, odb, source
    exit verdict == "PASS" ? 0 : 1
  }' "$work/idle.power.log" "$work/workload.power.log"
