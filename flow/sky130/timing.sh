#!/usr/bin/env bash
# ============================================================================
# timing.sh
# sky130 reference timing at the slow, typical and fast corners
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

netlist=${1:-build/own/sky130/bdet_sky130.v}
sdc=${SDC:-flow/sky130/bdet.sdc}
period=$(awk '$1 == "set" && $2 == "core_period" { print $3 }' "$sdc")
work=build/own/sky130/timing
report=$work/timing.rpt
mkdir -p "$work"

if [ ! -s "$netlist" ]; then
  echo "SKY130 FAIL: no buffered netlist at $netlist"
  exit 1
fi

cells=$(grep -c "^ *sky130_fd_sc_hd__" "$netlist")

# ============================================================================
# One STA session per corner
# ============================================================================

{
  echo "bdet sky130 reference timing at $period ns, from $netlist ($cells cells)"
  echo "Every figure is an estimate: the SRAM has a typical view only, and"
  echo "the netlist is timed without wires. Setup is judged at every corner."
  echo "Hold is listed only, because it is repaired after the clock tree,"
  echo "which the reference never gets."
  echo
  printf "%-14s %16s %16s %16s %16s\n" corner "setup WNS (ns)" "setup TNS (ns)" "hold WNS (ns)" "hold TNS (ns)"
} > "$report"

status=0
worst=""
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  log=$work/$corner.log
  CORNER=$corner NETLIST=$netlist SDC=$sdc \
    timeout 3600 sta -no_init -no_splash -exit flow/sky130/timing.tcl > "$log" 2>&1
  line=$(grep "^SLACK $corner " "$log")
  if [ -z "$line" ] || grep -q "^Error" "$log"; then
    echo "SKY130 FAIL: no slack figures at $corner, see $log"
    exit 1
  fi
  read -r _ _ setup_wns setup_tns hold_wns hold_tns <<< "$line"
  printf "%-14s %16s %16s %16s %16s   (estimate)\n" "$corner" "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" >> "$report"
  worst="$worst $corner $setup_wns ns,"
  if awk -v s="$setup_wns" 'BEGIN { exit !(s < 0) }'; then
    status=1
  fi
done

cat "$report"
if [ $status -eq 0 ]; then
  echo "SKY130 PASS (estimate): $period ns met at every corner, setup WNS${worst%,}"
else
  echo "SKY130 FAIL (estimate): $period ns missed, setup WNS${worst%,}"
fi
exit $status
