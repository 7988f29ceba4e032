#!/usr/bin/env bash
# Usage: antenna.sh NAME DECK GDS TOP_CELL WORK_DIR
set -uo pipefail
name=$1
deck=$2
gds=$3
top=$4
work=$5
check_dir=$(cd "$(dirname "$0")" && pwd)
threads=${ANTENNA_THREADS:-1}
timeout_seconds=${ANTENNA_TIMEOUT:-7200}
limit=${ANTENNA_LIMIT:-200}

mkdir -p "$work"
rm -f "$work/antenna.lyrdb" "$work/klayout.log" "$work/antenna.rpt"
for file in "$deck" "$gds"; do
  if [ ! -s "$file" ]; then
    echo "FAIL $name: $file is missing" | tee "$work/antenna.rpt"
    exit 1
  fi
done
command -v klayout > /dev/null || { echo "FAIL $name: klayout not found" | tee "$work/antenna.rpt"; exit 1; }

# KLAYOUT RUN
start=$(date +%s)
timeout "$timeout_seconds" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
  -rd report="$work/antenna.lyrdb" -rd threads="$threads" -rd run_mode=deep > "$work/klayout.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  tail -n 20 "$work/klayout.log"
  reason="KLayout stopped with status $status after $seconds s"
  [ $status -eq 124 ] && reason="KLayout timed out after $seconds s"
  echo "FAIL $name: $reason" | tee "$work/antenna.rpt"
  exit 1
fi

# The deck reports before its last rules have run, so the log must show that they did.
if ! grep -q "Executing rule Ant.i" "$work/klayout.log" || grep -qiE "^ERROR|error:" "$work/klayout.log"; then
  tail -n 20 "$work/klayout.log"
  echo "FAIL $name: the KLayout log does not show a complete run" | tee "$work/antenna.rpt"
  exit 1
fi
for layer in gatpoly_drw metal1_drw; do
  if ! grep -qE "$layer has [1-9][0-9]* polygons" "$work/klayout.log"; then
    echo "FAIL $name: KLayout read no $layer shapes from $gds" | tee "$work/antenna.rpt"
    exit 1
  fi
done
if [ ! -s "$work/antenna.lyrdb" ]; then
  echo "FAIL $name: KLayout wrote no report" | tee "$work/antenna.rpt"
  exit 1
fi

# VERDICT
python3 "$check_dir/report.py" --name "$name" --report "$work/antenna.lyrdb" --top "$top" --gds "$gds" \
  --limit "$limit" --seconds "$seconds" --out "$work/antenna.rpt" > "$work/verdict.log" 2>&1
status=$?
cat "$work/verdict.log"
if [ $status -ne 0 ] && ! tail -n 1 "$work/verdict.log" | grep -q "^FAIL $name:"; then
  echo "FAIL $name: the report could not be read" | tee -a "$work/antenna.rpt"
fi
exit $status
