#!/usr/bin/env bash
# ============================================================================
# buffer.sh
# Fanout-buffered sky130 reference netlist
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

synthesized=${1:-build/own/sky130/results/sky130hd/bdet_sky130/base/1_2_yosys.v}
netlist=build/own/sky130/bdet_sky130.v
sdc=${SDC:-flow/sky130/bdet.sdc}
work=build/own/sky130/timing
mkdir -p "$work"

if [ ! -s "$synthesized" ]; then
  echo "SKY130 FAIL: no synthesized netlist at $synthesized"
  exit 1
fi

# The buffered netlist is kept while it is newer than its inputs.
stale=0
for source in "$synthesized" "$sdc" flow/sky130/buffer.tcl; do
  [ "$netlist" -nt "$source" ] || stale=1
done
[ $stale -eq 1 ] || exit 0

rm -f "$netlist"
NETLIST=$synthesized BUFFERED=$netlist SDC=$sdc \
  timeout 1800 openroad -no_init -no_splash -threads 2 -exit flow/sky130/buffer.tcl > "$work/buffer.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$netlist" ]; then
  rm -f "$netlist"
  echo "SKY130 FAIL: fanout buffering failed, see $work/buffer.log"
  exit 1
fi
