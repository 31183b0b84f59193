#!/bin/bash
# ----------------------------------------------------------------------------
# run_race.sh    Bridge reset-race runs over synchronizer stage counts
# ----------------------------------------------------------------------------
# usage: run_race.sh [-s SCENARIOS] [-k MAX_SKEW] [-j JOBS] BRIDGE_RTL WORK_DIR
# Exit 0 if every run is clean, 1 if a run counts a race, 2 if a build fails
# or a run prints no valid summary line.

set -u
scenarios="0 1 2"
max_skew=1
jobs=2
while getopts "s:k:j:" option; do
    case $option in
        s) scenarios=$OPTARG ;;
        k) max_skew=$OPTARG ;;
        j) jobs=$OPTARG ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))
if [ $# -ne 2 ]; then
    echo "usage: run_race.sh [-s SCENARIOS] [-k MAX_SKEW] [-j JOBS] BRIDGE_RTL WORK_DIR" >&2
    exit 2
fi
bridge=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
stage_counts="1 2 3"

if [ ! -f "$bridge" ]; then
    echo "run_race.sh: no bridge RTL at $bridge" >&2
    exit 2
fi
mkdir -p "$work"
rm -rf "$work/runs" "$work"/scenario_* "$work/runs.txt" "$work/clean.txt" "$work/raced.txt"
mkdir -p "$work/runs"

# ---- Builds -----------------------------------------------------------------

for scenario in $scenarios; do
    echo "build scenario $scenario"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
            --top-module bridge_race_tb -GSCENARIO="$scenario" --Mdir "$work/scenario_$scenario" -o sim \
            "$here/bridge_race_tb.sv" "$here/sync_2ff.sv" "$bridge" > "$work/scenario_$scenario.build.log" 2>&1; then
        tail -n 20 "$work/scenario_$scenario.build.log"
        echo "BRIDGE RACE FAIL: scenario $scenario did not build ($work/scenario_$scenario.build.log)"
        exit 2
    fi
done

# ---- Runs -------------------------------------------------------------------

# Stage counts in the order level to hclk, acknowledge to hclk, level to clk,
# request to clk. Each count runs from one short to one long of nominal.
# A core reset clears the level at once and the acknowledge can still flip
# one clk period later, and a host reset clears the level and the request
# together, so one of a pair can resolve at most one edge ahead of the other. Pairs whose counts differ by more than
# MAX_SKEW are left out.
for scenario in $scenarios; do
    for level_h in $stage_counts; do
        for acknowledge_h in $stage_counts; do
            for level_c in $stage_counts; do
                for request_c in $stage_counts; do
                    skew_h=$((level_h > acknowledge_h ? level_h - acknowledge_h : acknowledge_h - level_h))
                    skew_c=$((level_c > request_c ? level_c - request_c : request_c - level_c))
                    if [ $skew_h -le "$max_skew" ] && [ $skew_c -le "$max_skew" ]; then
                        echo "$scenario $level_h $acknowledge_h $level_c $request_c"
                    fi
                done
            done
        done
    done
done > "$work/runs.txt"

run_one() {
    local log=$WORK/runs/s$1_$2$3$4$5.log
    timeout 60 "$WORK/scenario_$1/sim" +seed=1 +stages_u_core_active_sync=$2 +stages_u_acknowledge_sync=$3 \
        +stages_u_host_active_sync=$4 +stages_u_request_sync=$5 > "$log" 2>&1
    echo "exit $?" >> "$log"
}
export -f run_one
export WORK=$work
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one < "$work/runs.txt"

# ---- Summary lines ----------------------------------------------------------

missing=0
raced=0
while read -r scenario level_h acknowledge_h level_c request_c; do
    log=$work/runs/s${scenario}_$level_h$acknowledge_h$level_c$request_c.log
    expected="BRIDGE_RACE scenario $scenario stages $level_h $acknowledge_h $level_c $request_c"
    summary=$(grep '^BRIDGE_RACE ' "$log")
    if [ "$(tail -n 1 "$log")" != "exit 0" ]; then
        summary=""
    fi
    verdict=$(echo "$summary" | awk -v expected="$expected" '
        NR == 1 && NF == 24 && index($0, expected " ") == 1 &&
        $9 == "fake" && $11 == "invented" && $13 == "replay" && $15 == "desync" && $17 == "bad" &&
        $19 == "served" && $21 == "errors" && $23 == "lost" {
            print ($10 + $12 + $14 + $16 + $18 == 0) ? "clean" : "raced"
            next
        }
        { print "invalid" }')
    case "$verdict" in
        clean)
            echo "$summary" >> "$work/clean.txt"
            ;;
        raced)
            echo "$summary" >> "$work/raced.txt"
            raced=$((raced + 1))
            ;;
        *)
            echo "no valid summary line: $expected ($log)"
            tail -n 5 "$log"
            missing=$((missing + 1))
            ;;
    esac
done < "$work/runs.txt"

# ---- Report -----------------------------------------------------------------

total=$(wc -l < "$work/runs.txt")
cat "$work/clean.txt" "$work/raced.txt" 2> /dev/null | awk '
    { runs[$3]++; fake[$3] += $10; invented[$3] += $12; replay[$3] += $14; desync[$3] += $16; bad[$3] += $18
      served[$3] += $20; errors[$3] += $22; lost[$3] += $24
      if ($10 + $12 + $14 + $16 + $18 > 0) raced[$3]++ }
    END {
      printf "%-9s %5s %6s %6s %9s %7s %7s %5s %7s %7s %6s\n", "scenario", "runs", "raced",
             "fake", "invented", "replay", "desync", "bad", "served", "errors", "lost"
      for (s = 0; s <= 9; s++)
        if (s in runs)
          printf "%-9d %5d %6d %6d %9d %7d %7d %5d %7d %7d %6d\n", s, runs[s], raced[s],
                 fake[s], invented[s], replay[s], desync[s], bad[s], served[s], errors[s], lost[s]
    }'

if [ -s "$work/raced.txt" ]; then
    echo "runs with a race (first 10 of $raced):"
    head -n 10 "$work/raced.txt"
fi

if [ "$missing" -gt 0 ]; then
    echo "BRIDGE RACE FAIL: $missing of $total runs gave no valid summary line"
    exit 2
fi
if [ "$raced" -gt 0 ]; then
    echo "BRIDGE RACE FAIL: $raced of $total runs count a race"
    exit 1
fi
echo "BRIDGE RACE PASS: $total of $total runs clean"
