#!/bin/bash
set -uo pipefail

# INPUTS
# Each can be overridden from the environment. A SPEF given as "none" times
# the wires as lumped pin loads, which serves only before routing.
build=${BUILD:-build}
tile_netlist=${FLAT_TILE_NETLIST:-$build/idg_tile/6_final.v}
tile_spef=${FLAT_TILE_SPEF:-$build/idg_tile/6_final.spef}
top_netlist=${FLAT_TOP_NETLIST:-$build/idg_top/6_final.v}
top_spef=${FLAT_TOP_SPEF:-$build/idg_top/6_final.spef}
tiles=${FLAT_TILES:-u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-ss ff}
out=${FLAT_DIR:-$build/flat}
threads=${THREADS:-2}

mkdir -p "$out"
rm -f "$out/summary.txt"

# PARASITICS
# OpenSTA keeps one parasitic network for each net that crosses a tile pin,
# so the tile SPEF read with -path and the top SPEF would each replace the
# other's half. The tile SPEF is joined into the top one instead.
if [[ $tile_spef == none && $top_spef == none ]]; then
  spef=none
elif [[ $tile_spef == none || $top_spef == none ]]; then
  echo "FAIL flat: give both SPEF files or neither"
  exit 1
else
  spef=$out/idg_top_flat.spef
  rm -f "$spef"
  start=$SECONDS
  if ! tclsh scripts/flat_timing_spef.tcl "$spef" "$top_spef" "$tile_spef" $tiles > "$out/spef.log" 2>&1; then
    tail -n 3 "$out/spef.log"
    echo "FAIL flat: the tile and top SPEF could not be joined"
    exit 1
  fi
  echo "joined SPEF in $((SECONDS - start)) s: $(tail -n 1 "$out/spef.log")"
fi

# RUNS
# One session for each mode and corner, because with several corners loaded
# the generated clock's latency mixes them.
timer=()
if [[ -x /usr/bin/time ]]; then
  timer=(/usr/bin/time -f "%e %M")
fi

# A figure of a run's summary, or "-" where the run stopped before it.
figure() {
  awk -v key="$2" '$1 == key { value = $2 } END { print (value == "" ? "-" : value) }' "$1" 2>/dev/null || echo -
}

failed=0
runs=0
rows=()
for mode in $modes; do
  for corner in $corners; do
    run=${mode}_$corner
    runs=$((runs + 1))
    rm -rf "${out:?}/$run" "$out/hops_$run.txt"
    mkdir -p "$out/$run"
    echo "[flat] $mode $corner"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SPEF=$spef FLAT_TILES=$tiles \
    FLAT_TILE_NETLIST=$tile_netlist FLAT_TOP_NETLIST=$top_netlist FLAT_REPORTS=$out/$run FLAT_HOPS=$out/hops_$run.txt \
      "${timer[@]}" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
      > "$out/$run.log" 2> "$out/$run.stderr"
    status=$?
    grep -E '^(PASS|FAIL|NOTE) ' "$out/$run.log"

    summary=$out/$run/summary.txt
    verdict=$(awk '$1 == "verdict" { print $2 }' "$summary" 2>/dev/null)
    if [[ $status -ne 0 || $verdict != PASS ]]; then
      failed=$((failed + 1))
      result=FAIL
      if [[ -z $verdict ]]; then
        tail -n 5 "$out/$run.stderr"
        echo "FAIL flat $mode $corner: no summary from the session (exit $status)"
      elif [[ $verdict == PASS ]]; then
        echo "FAIL flat $mode $corner: the session ended with exit $status"
      fi
    else
      result=PASS
    fi

    row="$mode $corner"
    for key in setup_wns setup_tns hold_wns hold_tns skew $(printf 'insertion_%s ' $tiles); do
      row+=" $(figure "$summary" ${key}_ps)"
    done
    usage="- -"
    if [[ ${#timer[@]} -gt 0 ]]; then
      usage=$(tail -n 1 "$out/$run.stderr" | awk 'NF == 2 { printf "%d %.1f", $1, $2 / 1048576 }')
      [[ -n $usage ]] || usage="- -"
    fi
    hops=""
    for class in feeder fwd_row fwd_uturn ret_row ret_uturn exit bus; do
      hops+=" $(figure "$summary" hop_hold_${class}_ps)"
    done
    hops+=" $(figure "$summary" tile_skew_max_ps)"
    rows+=("$row $usage $result$hops")
  done
done

# SUMMARY
# Times in ps. Insertion is per tile instance, run time in s, peak memory in GiB.
# The last columns give the worst hold slack of each class of chain hop (the
# feeder into the first tile, row and U-turn hops of each chain, the last
# tile into the return bus and the bus stages) and the largest clock skew
# from a launch tile to its capture tile.
{
  header="mode corner setup_wns setup_tns hold_wns hold_tns skew"
  for tile in $tiles; do
    header+=" ins_${tile#u_}"
  done
  echo "$header time_s mem_gib result hold_feed hold_fwd hold_fturn hold_ret hold_rturn hold_exit hold_bus tile_skew"
  printf '%s\n' "${rows[@]}"
} | awk '{ printf "%-6s %-6s", $1, $2; for (i = 3; i <= NF; i++) printf " %10s", $i; print "" }' > "$out/summary.txt"
if [[ $spef == none ]]; then
  echo "Timed without parasitics." >> "$out/summary.txt"
fi
cat "$out/summary.txt"

if [[ $failed -gt 0 ]]; then
  echo "FAIL flat: $failed of $runs runs failed, see $out"
  exit 1
fi
echo "PASS flat: $runs runs"
