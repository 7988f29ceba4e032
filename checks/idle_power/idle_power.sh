#!/usr/bin/env bash
# Usage: idle_power.sh WORK_DIR [LOAD_SAIF IDLE_SAIF]
# With two activity files only the power analysis and the verdict run, on those files. Inputs come from the
# environment: IDLE_POWER_TOP_NETLIST, IDLE_POWER_PART_NETLIST, IDLE_POWER_TOP_SPEF, IDLE_POWER_PART_SPEF
# (either may be empty), IDLE_POWER_LIMIT and IDLE_POWER_LEAST_ANNOTATED (fractions), and IDLE_POWER_CELL_LIB,
# the cells' typical Liberty, which is the platform's unless given.
set -u

work=$1
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=${IDLE_POWER_CELL_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
scope=idle_power_tb/bench/dut
limit=${IDLE_POWER_LIMIT:-0.15}
least_annotated=${IDLE_POWER_LEAST_ANNOTATED:-0.99}
top_netlist=${IDLE_POWER_TOP_NETLIST:-}
part_netlist=${IDLE_POWER_PART_NETLIST:-}
mkdir -p "$work"

fail() {
  echo "FAIL idle_power: $*"
  exit 1
}

figure() {
  sed -n "s/^FIGURE $1 //p" "$2" | head -n 1
}

[ -f "$top_netlist" ] || fail "no top netlist '$top_netlist'"
[ -f "$part_netlist" ] || fail "no partition netlist '$part_netlist'"
[ -f "$cell_lib" ] || fail "no cell Liberty '$cell_lib'"
for spef in "${IDLE_POWER_TOP_SPEF:-}" "${IDLE_POWER_PART_SPEF:-}"; do
  [ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF '$spef'"
done

if [ $# -ge 3 ]; then
  load_saif=$2
  idle_saif=$3
  for saif in "$load_saif" "$idle_saif"; do
    [ -f "$saif" ] || fail "no activity file '$saif'"
  done
  windows=$work/windows.txt
  [ -f "$windows" ] || fail "no window times from a gate-level run in $work"
  read -r load_start load_end idle_start idle_end < "$windows"
else
  # GATE-LEVEL BENCH
  # The build is kept while the netlists, the bench and the models are unchanged, since it takes minutes.
  gate=$work/gate
  mkdir -p "$gate"
  python3 "$here/../reset_x/sim_netlist.py" "$top_netlist" "$gate/xeng_top.v" || fail "cannot copy the top netlist"
  python3 "$here/../reset_x/sim_netlist.py" "$part_netlist" "$gate/xeng_part.v" || fail "cannot copy the partition netlist"
  python3 "$here/liberty_models.py" "$cell_lib" "$gate/cells.v" "$gate/xeng_top.v" "$gate/xeng_part.v" \
    || fail "no cell models"
  srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  srams+=" $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  sources="$gate/xeng_top.v $gate/xeng_part.v tb/xeng_tb.sv $here/idle_power_tb.sv $srams $gate/cells.v"
  hash=$({ verilator --version; cat $sources; } | sha256sum | cut -d' ' -f1)
  if [ ! -x "$gate/obj/idle_power_tb" ] || [ "$(cat "$gate/build.hash" 2>/dev/null)" != "$hash" ]; then
    rm -rf "$gate/obj" "$gate/build.hash"
    start=$SECONDS
    verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps -DFUNCTIONAL -j 3 --Mdir "$gate/obj" --top-module idle_power_tb -o idle_power_tb \
      $sources > "$gate/build.log" 2>&1
    [ -x "$gate/obj/idle_power_tb" ] || { grep -m 5 '%Error' "$gate/build.log"; fail "Verilator build failed, see $gate/build.log"; }
    echo "$hash" > "$gate/build.hash"
    echo "idle_power: gate-level bench built in $((SECONDS - start)) s"
  fi

  # The untraced run checks the netlist against the bench and gives the windows that the bench marks.
  start=$SECONDS
  timeout 900 "$gate/obj/idle_power_tb" +test=workload +period_ns=8.51 > "$gate/workload.log" 2>&1
  grep -q '^BENCH PASS' "$gate/workload.log" || { tail -n 5 "$gate/workload.log"; fail "the workload run fails on the netlist"; }
  load_start=$(figure load_start_ns "$gate/workload.log")
  load_end=$(figure load_end_ns "$gate/workload.log")
  idle_start=$(figure idle_start_ns "$gate/workload.log")
  idle_end=$(figure idle_end_ns "$gate/workload.log")
  [ -n "$load_start" ] && [ -n "$load_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
    || fail "the workload run printed no load or idle window"
  echo "$load_start $load_end $idle_start $idle_end" > "$work/windows.txt"
  echo "idle_power: workload passes on the netlist in $((SECONDS - start)) s, full load $load_start to $load_end ns," \
    "idle $idle_start to $idle_end ns, $(figure vector_cycles "$gate/workload.log") cycles a vector"

  # ACTIVITY
  start=$SECONDS
  rm -f "$gate/load.saif" "$gate/idle.saif"
  timeout 900 "$gate/obj/idle_power_tb" +test=workload +window_start_ns=$load_start +window_end_ns=$load_end \
    +activity="$gate/load.saif" +period_ns=8.51 > "$gate/load.log" 2>&1 &
  load_pid=$!
  timeout 900 "$gate/obj/idle_power_tb" +test=workload +window_start_ns=$idle_start \
    +activity="$gate/idle.saif" +period_ns=8.51 > "$gate/idle.log" 2>&1
  wait $load_pid
  grep -q '^BENCH PASS' "$gate/idle.log" || fail "the traced idle run did not pass, see $gate/idle.log"
  [ -s "$gate/load.saif" ] && [ -s "$gate/idle.saif" ] || fail "no activity written, see $gate/load.log"
  echo "idle_power: activity of both windows written in $((SECONDS - start)) s"
  load_saif=$gate/load.saif
  idle_saif=$gate/idle.saif
fi

# WINDOWS
# The idle window must hold no transfer at either port and the full-load window must hold both.
nets="sample_valid dump_valid"
python3 "$here/saif_window.py" "$load_saif" "$work/load.saif" "$work/load.pins" "$load_start" $scope $nets \
  > "$work/load.window" || fail "cannot read $load_saif"
python3 "$here/saif_window.py" "$idle_saif" "$work/idle.saif" "$work/idle.pins" "$idle_start" $scope $nets \
  > "$work/idle.window" || fail "cannot read $idle_saif"
load_window=$(sed -n 's/^WINDOW \([0-9.]*\) ns/\1/p' "$work/load.window")
idle_window=$(sed -n 's/^WINDOW \([0-9.]*\) ns/\1/p' "$work/idle.window")
idle_traffic=$(awk '$1 == "NET" && ($3 > 0 || $4 > 1) {print $2}' "$work/idle.window" | xargs)
load_traffic=$(awk '$1 == "NET" && $3 > 0 {count++} END {print count + 0}' "$work/load.window")
problems=""
[ -z "$idle_traffic" ] || problems+="; the idle window is not idle ($idle_traffic active)"
[ "$load_traffic" -eq 2 ] || problems+="; the full-load window lacks sample or dump traffic"

# POWER
# Both windows are analysed at once, each in its own session.
start=$SECONDS
for window in load idle; do
  IDLE_POWER_PART_NETLIST=$part_netlist IDLE_POWER_TOP_NETLIST=$top_netlist IDLE_POWER_CELL_LIB=$cell_lib \
    IDLE_POWER_TOP_SPEF=${IDLE_POWER_TOP_SPEF:-} IDLE_POWER_PART_SPEF=${IDLE_POWER_PART_SPEF:-} \
    IDLE_POWER_SCOPE=$scope IDLE_POWER_ACTIVITY=$work/$window.saif IDLE_POWER_PIN_ACTIVITY=$work/$window.pins \
    IDLE_POWER_REPORTS=$work/$window \
    timeout 900 sta -no_splash -exit "$here/idle_power.tcl" > "$work/$window.log" 2>&1 &
done
wait
for window in load idle; do
  grep -q '^STANDARD_CELL_UW' "$work/$window.log" || { grep -m 3 -E '^Error|ERROR' "$work/$window.log"; fail "power analysis of the $window window failed, see $work/$window.log"; }
done

# ANNOTATION
for window in load idle; do
  grep -q '^COVERAGE top ' "$work/$window.log" || fail "no annotation count for the $window window"
  short=$(awk -v least="$least_annotated" '$1 == "COVERAGE" && $3 < least * $4 {
    printf "%s%s %d of %d", separator, $2, $3, $4; separator = ", "}' "$work/$window.log")
  [ -z "$short" ] || problems+="; $window activity reaches too few cell outputs ($short, at least $(awk -v least="$least_annotated" 'BEGIN {printf "%g%%", 100 * least}') needed, see $work/$window.unannotated.rpt)"
done
annotated=$(awk '$1 == "COVERAGE" {covered += $3; outputs += $4}
  END {if (outputs > 0) printf "%.2f%% of %d cell outputs annotated", 100 * covered / outputs, outputs}' "$work/idle.log")
top_annotated=$(awk '$1 == "COVERAGE" && $2 == "top" {if ($4 > 0) printf "top %.2f%%", 100 * $3 / $4}' "$work/idle.log")
echo "idle_power: power of both windows in $((SECONDS - start)) s"

load_uw=$(sed -n 's/^STANDARD_CELL_UW //p' "$work/load.log")
idle_uw=$(sed -n 's/^STANDARD_CELL_UW //p' "$work/idle.log")
for window in load idle; do
  echo "$window: $(awk '/^(LEVEL|GROUP)/ {printf "%s%s %.0f uW", separator, $2, $3; separator = ", "}' "$work/$window.log")"
  read -r pins_set pins_missing < <(sed -n 's/^PIN_ACTIVITY //p' "$work/$window.log")
  echo "$window: SAIF names with the divider $(sed -n 's/^DIVERTED //p' "$work/$window.window"), $pins_set pins" \
    "set one by one, $pins_missing not in the netlist"
  echo "$window: annotated cell outputs $(awk '$1 == "COVERAGE" {printf "%s%s %d of %d", separator, $2, $3, $4
    separator = ", "}' "$work/$window.log")"
done
echo "idle: largest instances (see $work/idle.instances.rpt)"
head -n 8 "$work/idle.instances.rpt"

parasitics="partition $(sed -n 's/^PARASITICS partition //p' "$work/idle.log" | xargs basename 2>/dev/null)"
if [ -z "${IDLE_POWER_PART_SPEF:-}" ]; then parasitics="partition without parasitics (no SPEF yet)"; fi
if [ -n "${IDLE_POWER_TOP_SPEF:-}" ]; then
  parasitics+=", top $(basename "$IDLE_POWER_TOP_SPEF")"
else
  parasitics+=", top without parasitics (no SPEF yet)"
fi
idle_clock=$(sed -n 's/^GROUP Clock //p' "$work/idle.log")
idle_sequential=$(sed -n 's/^GROUP Sequential //p' "$work/idle.log")
awk -v idle="$idle_uw" -v load="$load_uw" -v limit="$limit" -v clock="$idle_clock" -v seq="$idle_sequential" \
    -v inputs="typical corner, $(basename "$top_netlist") with $(basename "$part_netlist"), $parasitics" \
    -v windows="idle ${idle_window} ns, full load ${load_window} ns, $annotated, $top_annotated" \
    -v problems="$problems" 'BEGIN {
  if (load <= 0) { print "FAIL idle_power: no full-load power" problems; exit 1 }
  ratio = idle / load
  figures = sprintf("idle %.0f uW, full load %.0f uW, ratio %.1f%% against %.0f%% (%s; %s)",
                    idle, load, 100 * ratio, 100 * limit, windows, inputs)
  if (ratio > limit) {
    problems = sprintf("; over by %.1f points, idle clock network %.0f uW and flip-flops %.0f uW%s",
                       100 * (ratio - limit), clock, seq, problems)
  }
  if (problems == "") { print "PASS idle_power: " figures; exit 0 }
  print "FAIL idle_power: " figures problems
  exit 1
}'
