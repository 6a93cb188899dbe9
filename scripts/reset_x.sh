#!/usr/bin/env bash
set -uo pipefail

IVERILOG=${IVERILOG:-iverilog}
VVP=${VVP:-vvp}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

fail() {
  echo "FAIL reset_x: $*"
  exit 1
}

[[ $# -ge 1 ]] || fail "usage: reset_x.sh LEVEL [RTL_FILE...]"
level=$1
shift
out=${RESET_X_OUT:-build/checks/reset_x/$level}
mkdir -p "$out" || fail "cannot make $out"

# SOURCES
# The level's own file list, unless files are given. The clock gate wrapper
# instantiates the kit's ICG cell, so the kit's sequential models come too.
case $level in
  idg_top) design=design.json bench=reset_x_top_tb ;;
  idg_tile) design=designs/idg_tile.json bench=reset_x_tile_tb ;;
  *) fail "no bench for $level" ;;
esac
if [[ $# -gt 0 ]]; then
  rtl=("$@")
else
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "cannot read the file list of $design"
fi
[[ ${#rtl[@]} -gt 0 ]] || fail "no RTL files for $level"
models=("$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
if [[ $level == idg_top ]]; then
  models+=(scripts/reset_x_fakeram_256x128.sv tb/fakeram7_64x256.sv)
fi
for file in "${rtl[@]}" "${models[@]}"; do
  [[ -f $file ]] || fail "no file $file"
done

# SIMULATION
# Icarus cannot model the ifnone edge paths of some kit cells, which only
# carry zero delays, so those lines are dropped from the log shown.
"$IVERILOG" -g2012 -s "$bench" -o "$out/sim.vvp" tb/reset_x_tb.sv "${rtl[@]}" "${models[@]}" \
  > "$out/compile.log" 2>&1
compiled=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | head -n 20
[[ $compiled -eq 0 ]] || fail "$level does not compile, see $out/compile.log"

"$VVP" -n "$out/sim.vvp" > "$out/sim.log" 2>&1
grep -E '^(PASS|FAIL|idg_|reset_x:)' "$out/sim.log"
grep -E '^(ERROR|FATAL)' "$out/sim.log" | head -n 10
if grep -qE '^reset_x: [0-9]+ passed, 0 failed$' "$out/sim.log" && ! grep -qE '^(FAIL|ERROR|FATAL)' "$out/sim.log"; then
  echo "reset_x: PASS $level"
  exit 0
fi
echo "reset_x: FAIL $level, see $out/sim.log"
exit 1
