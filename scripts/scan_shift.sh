#!/usr/bin/env bash
set -uo pipefail

OPENROAD=${OPENROAD:-openroad}
IVERILOG=${IVERILOG:-iverilog}
VVP=${VVP:-vvp}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
CELL_MODELS=$PLATFORM_DIR/verilog/stdcell

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

tile_db=""
while getopts "t:" option; do
  case $option in
    t) tile_db=$OPTARG ;;
    *) fail "unknown option" ;;
  esac
done
shift $((OPTIND - 1))
[[ $# -eq 3 ]] || fail "usage: scan_shift.sh [-t TILE_DB] LEVEL DB CHAINS"
level=$1
db=$2
chains=$3
out=${SCAN_SHIFT_OUT:-build/checks/scan_shift/$level}
mkdir -p "$out" || fail "cannot make $out"
status=0

# CHAIN TRACE
# The tile comes first, because a top chain through a tile takes the tile's
# length. Each trace also writes the level's netlist.
trace() {
  local trace_level=$1 trace_db=$2 trace_out=$3
  shift 3
  [[ -f $trace_db ]] || fail "no database $trace_db"
  rm -rf "$trace_out"
  env LEVEL="$trace_level" SCAN_DB="$trace_db" SCAN_OUT="$trace_out" "$@" \
    "$OPENROAD" -exit -no_init -threads 1 scripts/scan_shift_chains.tcl > "$trace_out.log" 2>&1
  local result=$?
  grep -E '^(PASS|FAIL|#|[0-9])' "$trace_out.log"
  [[ -s $trace_out/chains.hex ]] || { tail -n 20 "$trace_out.log"; fail "no chain table from $trace_db"; }
  return $result
}

simulated=()
if [[ -n $tile_db ]]; then
  trace idg_tile "$tile_db" "$out/idg_tile" || status=1
  simulated+=("$out/idg_tile/idg_tile.v")
  trace "$level" "$db" "$out/$level" SCAN_CHAINS="$chains" SCAN_TILE_TABLE="$out/idg_tile/chains.txt" \
    SCAN_NETLIST_MACROS=idg_tile || status=1
else
  trace "$level" "$db" "$out/$level" SCAN_CHAINS="$chains" || status=1
fi
simulated+=("$out/$level/$level.v")
[[ $(grep -c . "$out/$level/chains.hex") -eq $chains ]] || fail "the chain table has no entry for every chain"

# CELL AND MACRO MODELS
# The kit models only the regular Vt flavour. The low and super-low Vt cells
# have the same function, so the simulated copy of the netlist names the
# regular cell instead. Macros take the empty modules that the trace wrote.
sources=()
for file in "${simulated[@]}"; do
  [[ -f $file ]] || fail "no netlist $file"
  copy=$out/sim_$(basename "$file")
  sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$file" > "$copy" || fail "cannot copy $file"
  sources+=("$copy")
done

for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  sources+=("$CELL_MODELS/asap7sc7p5t_$library.v")
done
sources+=("$CELL_MODELS/empty.v" "$out/$level/macros.v")

# SIMULATION
# Icarus reports that it cannot model the ifnone edge paths of some kit
# cells. They only carry zero delays, so those lines are dropped.
"$IVERILOG" -g2012 -DSCAN_TOP="$level" -DSCAN_CHAINS="$chains" -s scan_shift_tb -o "$out/sim.vvp" \
  scripts/scan_shift_tb.sv "${sources[@]}" > "$out/compile.log" 2>&1
compiled=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | head -n 20
[[ $compiled -eq 0 ]] || fail "$level does not compile, see $out/compile.log"

"$VVP" -n "$out/sim.vvp" +chains="$out/$level/chains.hex" > "$out/sim.log" 2>&1
grep -E '^(PASS|FAIL|scan_shift:)' "$out/sim.log"
grep -qE '^scan_shift: [0-9]+ passed, 0 failed$' "$out/sim.log" || status=1
grep -q '^FAIL' "$out/sim.log" && status=1

if [[ $status -eq 0 ]]; then
  echo "scan_shift: PASS $level ($db)"
else
  echo "scan_shift: FAIL $level ($db), see $out"
fi
exit $status
