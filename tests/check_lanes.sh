#!/usr/bin/env bash
# Elaborates xeng_part with each LANES value: 6 and 8 must elaborate, 7 must stop with the parameter error.
set -u
cd "$(dirname "$0")/.."
work=build/check_lanes
rm -rf "$work"
mkdir -p "$work"
status=0
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

for lanes in 6 7 8; do
  sed -E "s/(localparam int LANES = )[0-9]+;/\1${lanes};/" rtl/xeng_pkg.sv > "$work/xeng_pkg_$lanes.sv"
  if ! grep -q "LANES = ${lanes};" "$work/xeng_pkg_$lanes.sv"; then
    echo "check_lanes: could not set LANES to $lanes in a copy of rtl/xeng_pkg.sv"
    exit 1
  fi
  files=$(python3 -c 'import json,sys; d=json.load(open("designs/xeng_part.json")); print(" ".join(f for f in d["files"] if not f.endswith("xeng_pkg.sv")))')
  yosys -q -l "$work/lanes_$lanes.log" -p "read_liberty -lib $cells; read_liberty -lib $macro; read_slang --top xeng_part $work/xeng_pkg_$lanes.sv $files; hierarchy -top xeng_part" >/dev/null 2>&1
  result=$?
  if [ "$lanes" = 7 ]; then
    if [ $result -eq 0 ]; then
      echo "FAIL LANES=7 elaborated"
      status=1
    elif grep -q "LANES must be 6 or 8" "$work/lanes_$lanes.log"; then
      echo "PASS LANES=7 refused: $(grep -m1 "LANES must be 6 or 8" "$work/lanes_$lanes.log")"
    else
      echo "FAIL LANES=7 failed for another reason; see $work/lanes_$lanes.log"
      status=1
    fi
  else
    if [ $result -eq 0 ]; then
      echo "PASS LANES=$lanes elaborated"
    else
      echo "FAIL LANES=$lanes did not elaborate; see $work/lanes_$lanes.log"
      status=1
    fi
  fi
done
exit $status
