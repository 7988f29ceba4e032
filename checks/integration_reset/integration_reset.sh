#!/usr/bin/env bash
# Usage: integration_reset.sh WORK_DIR BENCH RTL_FILE...
# Builds the INTEGRATION bench with Verilator on the given RTL, the kit's SRAM models and a model of the clock
# gate from the cells' Liberty, and runs it once.
set -u

work=$1
bench=$2
shift 2
rtl=("$@")
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL integration_reset: $*"
  exit 1
}

[ ${#rtl[@]} -gt 0 ] || fail "no RTL files"
[ -f "$bench" ] || fail "no bench '$bench'"

# BUILD
python3 "$here/../idle_power/liberty_models.py" "$cell_lib" "$work/cells.v" "${rtl[@]}" > "$work/cells.log" 2>&1 \
  || fail "no cell models, see $work/cells.log"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
srams+=" $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -j 2 \
  --Mdir "$work/obj" --top-module xeng_integration_tb -o bench "${rtl[@]}" $srams "$work/cells.v" "$bench" \
  > "$work/build.log" 2>&1
[ -x "$work/obj/bench" ] || { grep -m 5 '%Error' "$work/build.log"; fail "Verilator build failed, see $work/build.log"; }
built=$((SECONDS - start))

# RUN
start=$SECONDS
timeout 300 "$work/obj/bench" +seed=1 +period_ns=8.51 > "$work/run.log" 2>&1
status=$?
grep -E '^ERROR' "$work/run.log" | head -n 12
if [ $status -eq 124 ]; then
  fail "time-out after 300 s"
elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "PASS integration_reset: $(grep -m 1 ' trials, ' "$work/run.log") (built in $built s, ran in $((SECONDS - start)) s)"
elif grep -q '^BENCH FAIL' "$work/run.log"; then
  fail "$(grep -c '^ERROR' "$work/run.log") errors, first: $(grep -m 1 '^ERROR' "$work/run.log" | cut -d' ' -f4-)"
else
  fail "no verdict, see $work/run.log"
fi
