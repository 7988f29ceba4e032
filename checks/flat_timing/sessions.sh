#!/bin/bash
# Usage: sessions.sh NAME SCRIPT VERDICT [VERDICT ARGUMENTS]
# FLAT_* variables from checks/flat_timing.mk name the design, its files and the sessions.
set -u
name=$1
script=$2
verdict=$3

# INPUTS
# The SPEF that a corner reads: the nominal one, or with FLAT_CORNER_SPEF=yes its copy for the slow or fast corner.
corner_spef() {
  if [ -n "$1" ] && [ "${FLAT_CORNER_SPEF:-no}" = yes ] && [ "$2" != typ ]; then
    echo "${1%.spef}_$2.spef"
  else
    echo "$1"
  fi
}
spefs=""
for corner in $FLAT_CORNERS; do
  spefs+=" $(corner_spef "$FLAT_SPEF" "$corner") $(corner_spef "$FLAT_BLOCK_SPEF" "$corner")"
done
spefs=$(printf '%s\n' $spefs | awk '!seen[$0]++' | xargs)
for file in $FLAT_NETLISTS $spefs $FLAT_SDC; do
  if [ ! -s "$file" ]; then
    echo "FAIL $name: $file is missing or empty"
    exit 1
  fi
done
if [ -n "$FLAT_BLOCK" ] && [ -n "$FLAT_SPEF" ] && [ -z "$FLAT_BLOCK_SPEF" ]; then
  echo "FAIL $name: no SPEF given for the $FLAT_BLOCK instances"
  exit 1
fi
for file in $FLAT_NETLISTS $spefs; do
  echo "$name: $(date -r "$file" '+%F %T') $file"
done
echo "$name: $FLAT_SDC, modes $FLAT_MODES, corners $FLAT_CORNERS"

# SESSIONS
# One OpenSTA session for each mode and corner, single-threaded, at most FLAT_JOBS at once.
run_session() {
  local dir=$FLAT_DIR/$1/$2
  rm -rf "$dir"
  mkdir -p "$dir"
  local start=$SECONDS
  FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_REPORT_DIR=$dir \
    FLAT_SPEF=$(corner_spef "$FLAT_SPEF" "$2") FLAT_BLOCK_SPEF=$(corner_spef "$FLAT_BLOCK_SPEF" "$2") \
    timeout "$FLAT_TIMEOUT" sta -no_init -no_splash -threads 1 -exit "$script" > "$dir/session.log" 2>&1
  echo $? > "$dir/status"
  echo "$name: $1 $2 session ended with status $(cat "$dir/status") after $((SECONDS - start)) s, log $dir/session.log"
}

rm -f "$FLAT_DIR/verdict.txt"
for mode in $FLAT_MODES; do
  for corner in $FLAT_CORNERS; do
    while [ "$(jobs -rp | wc -l)" -ge "$FLAT_JOBS" ]; do
      wait -n
    done
    run_session "$mode" "$corner" &
  done
done
wait

# VERDICT
tclsh "$verdict" "$name" "$FLAT_DIR" "$FLAT_MODES" "$FLAT_CORNERS" "${@:4}" | tee "$FLAT_DIR/verdict.txt"
exit "${PIPESTATUS[0]}"
