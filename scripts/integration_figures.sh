#!/usr/bin/env bash
# ============================================================================
# integration_figures.sh
# Integration figures of a routed database
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Several corners in one session mix the generated clock's latencies, so
# every corner has a session of its own.
flow=${1:-build/flow}
stage=${STAGE:-eco_clock}
work=${WORK:-build/integration}
threads=${THREADS:-1}
mkdir -p "$work"

fail() {
  echo "INTEGRATION_FIGURES FAIL: $1"
  exit 1
}

odb=$flow/$stage.odb
[ -f "$odb" ] || fail "no database at $odb"

for corner in layout slow typ fast; do
  spef=$flow/${stage}_after_$corner.spef
  if [ "$corner" != layout ] && [ ! -f "$spef" ]; then
    fail "no extraction at $spef"
  fi
  ODB=$odb SPEF=$spef CORNER=$corner SDC=flow/bdet.sdc \
    timeout 3600 openroad -no_init -no_splash -threads "$threads" -exit scripts/integration_figures.tcl \
    > "$work/$corner.log" 2>&1 \
    || fail "the $corner session failed, see $work/$corner.log"
done

grep -h -E "^(DIE|CORE|MACRO|EDGE|BUS|PIN|SUPPLY|GRID_SHAPES|PORT_CELL|TIE|INSERTION|PORT_SKEW|CROSSING) " \
  "$work"/layout.log "$work"/slow.log "$work"/typ.log "$work"/fast.log > "$work/figures.txt"
echo "INTEGRATION_FIGURES done: $work/figures.txt from $odb"
