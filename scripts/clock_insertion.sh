#!/usr/bin/env bash
# ============================================================================
# clock_insertion.sh
# Clock insertion delay of the routed database against 2.7 ns
# ============================================================================

set -u
cd "$(dirname "$0")/.."

odb=${1:-build/flow/eco_clock.odb}
sdc=${SDC:-flow/bdet.sdc}
limit=2.7
work=build/own/clock_insertion
mkdir -p "$work"

fail() {
  echo "CLOCK_INSERTION FAIL: $1"
  exit 1
}

[ -f "$odb" ] || fail "no database at $odb"

# Sign-off's slow-corner extraction is used when it is newer than the database.
spef=""
for candidate in build/signoff/bdet/parasitics/*slow*.spef; do
  if [ -f "$candidate" ] && [ "$candidate" -nt "$odb" ]; then
    spef=$candidate
  fi
done

ODB=$odb SPEF=$spef SDC=$sdc \
  timeout 1800 openroad -no_init -no_splash -threads 2 -exit scripts/clock_insertion.tcl > "$work/run.log" 2>&1 \
  || fail "the timing session failed, see $work/run.log"

grep -q "^PARASITICS" "$work/run.log" || fail "no parasitics were loaded, see $work/run.log"
source=$(sed -n 's/^PARASITICS //p' "$work/run.log")

clocks=$(grep -c "^INSERTION " "$work/run.log")
[ "$clocks" -gt 0 ] || fail "no clock was reported, see $work/run.log"

status=0
figures=""
while read -r _ clock latest sinks pin; do
  if [ "$latest" = "none" ]; then
    echo "CLOCK_INSERTION $clock reaches no register"
    status=1
    figures="$figures $clock none,"
    continue
  fi
  echo "CLOCK_INSERTION $clock $latest ns at $sinks sinks, latest at $pin"
  figures="$figures $clock $latest ns,"
  if awk -v t="$latest" -v l="$limit" 'BEGIN { exit !(t > l) }'; then
    status=1
  fi
done < <(grep "^INSERTION " "$work/run.log")

if [ $status -eq 0 ]; then
  echo "CLOCK_INSERTION PASS:${figures%,} (limit $limit ns, slow corner, $source, $odb)"
else
  echo "CLOCK_INSERTION FAIL:${figures%,} (limit $limit ns, slow corner, $source, $odb)"
fi
exit $status
