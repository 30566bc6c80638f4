#!/bin/bash
# Continuous integration steps

set -u -o pipefail
: "${MAKE:?}" "${PNR:?}" "${SIGNOFF:?}" "${THREADS:?}"
log_dir=build/ci
mkdir -p "$log_dir"
results=$log_dir/results
: > "$results"

# Share the cores
# The sign-off runs go beside the layout and take the cores that it leaves of 15. Every other
# step runs at THREADS or fewer.
cores=15
signoff_jobs=$((cores - THREADS))
if [ "$signoff_jobs" -lt 1 ]; then
    echo "THREADS=$THREADS leaves no core of $cores for the sign-off runs"
    exit 1
fi
echo "layout at $THREADS threads, sign-off runs at -j $signoff_jobs beside it"

# Print a step's result and keep it for the count
# Steps in the background write to the same file, so that the count takes them in.
report() {
    local name=$1 status=$2 line
    if [ "$status" -eq 0 ]; then
        line="PASS $name"
    else
        line="FAIL $name"
    fi
    echo "$line"
    echo "$line" >> "$results"
}

# Show the end of a failed step's log
show_tail() {
    [ -f "$1" ] && tail -n 5 "$1" | sed 's/^/    /'
}

# Judge a sign-off run by its verdict line
# PARTIAL is the best that a run with --only or --early gives. OPEN counts only while
# signoff/pending lists the open rows.
judge_verdict() {
    local verdict
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$1" | tail -n 1)
    echo "    ${verdict:-no verdict line}"
    case "$verdict" in
        "SIGNOFF PARTIAL "*) return 0 ;;
        "SIGNOFF OPEN "*) [ -f signoff/pending ] && grep -Eq '^[[:space:]]*[^#[:space:]]' signoff/pending ;;
        *) return 1 ;;
    esac
}

# Run a sign-off step
run_signoff() {
    local name=$1
    shift
    local log=$log_dir/$name.log
    echo "step $name: signoff run $*"
    $SIGNOFF run "$@" -j "$signoff_jobs" > "$log" 2>&1
    judge_verdict "$log"
    report "$name" $?
}

# Run a make target as a step
run_make() {
    local name=$1 target=$2
    local log=$log_dir/$name.log
    echo "step $name: make $target"
    $MAKE --no-print-directory "$target" > "$log" 2>&1
    local status=$?
    [ $status -ne 0 ] && show_tail "$log"
    report "$name" $status
}

# Run the floorplan rule check on a database
# It passes on exit 0 and fails on exit 1 with at least one FAIL line; anything else is a crash.
floorplan_check() {
    local database=$1 rules=$2 log=$3
    if [ ! -f "$rules" ]; then
        echo "no rule file $rules" > "$log"
        return 2
    fi
    if [ ! -s "$database" ]; then
        echo "no database $database" > "$log"
        return 2
    fi
    CHECK_DATABASE=$database CHECK_RULES=$rules $PNR checks/floorplan.tcl > "$log" 2>&1
    local status=$?
    echo "    $(grep -c '^PASS ' "$log") rules passed, $(grep -c '^FAIL ' "$log") failed"
    if [ $status -eq 1 ] && ! grep -q '^FAIL ' "$log"; then
        status=2
    fi
    return $status
}

# Bench, coverage and mutants, then the early checks
# The sign-off runs go one at a time in the background while the layout runs. The early checks
# wait until both levels are placed.
placed_mark=$log_dir/placed
rm -f "$placed_mark"

signoff_steps="bench_blend_tile bench_sajama_fsc early_blend_tile early_sajama_fsc"
signoff_lane() {
    run_signoff bench_blend_tile signoff/blend_tile.toml --only lock,design,bench,coverage,mutants \
        --out "$log_dir/bench_blend_tile"
    run_signoff bench_sajama_fsc signoff/sajama_fsc.toml --only lock,design,bench,coverage,mutants \
        --out "$log_dir/bench_sajama_fsc"
    while [ ! -e "$placed_mark" ]; do
        sleep 10
    done
    for level in blend_tile sajama_fsc; do
        run_signoff "early_$level" "signoff/$level.toml" --early "build/flow/$level/3_place.def" \
            --out "$log_dir/early_$level"
    done
}
signoff_lane &
signoff_pid=$!

# Build both levels from clean through detailed routing
# The top is built on the routed tile's views and takes in its GDS. The early checks may start
# once both levels are placed, whether or not placement passed.
$MAKE --no-print-directory clean-tile clean-top > /dev/null
run_make tile_place tile-place
run_make tile_final tile-final
run_make tile_views tile-views
run_make top_place top-place
touch "$placed_mark"
run_make top_final top-final

# Check the start of a later change
# The final DEFs must be release 1.5's, byte for byte.
run_make eco_start eco-start-check
run_make eco_start_fault eco-start-fault

# Check the spares' reach on both routed levels, and that a missing cluster fails it
run_make spares check-spares
run_make spares_fault check-spares-fault
run_make spares_spread_fault check-spares-spread-fault

# Check the floorplan rules
for level in blend_tile sajama_fsc; do
    echo "step floorplan_$level"
    floorplan_check "build/flow/$level/3_place.odb" "checks/floorplan_$level.tcl" "$log_dir/floorplan_$level.log"
    status=$?
    [ $status -ne 0 ] && show_tail "$log_dir/floorplan_$level.log"
    report "floorplan_$level" $status
done

# Check that a damaged tile fails the rules
echo "step floorplan_fault"
fault_database=$log_dir/floorplan_fault.odb
rm -f "$fault_database"
CHECK_DATABASE=build/flow/blend_tile/3_place.odb FAULT_DATABASE=$fault_database \
    $PNR tests/cases/floorplan_fault.tcl > "$log_dir/floorplan_fault_write.log" 2>&1
if [ -s "$fault_database" ]; then
    floorplan_check "$fault_database" checks/floorplan_blend_tile.tcl "$log_dir/floorplan_fault.log"
    status=$?
    echo "    check exit $status on the damaged tile (1 expected)"
    [ $status -eq 1 ]
    report floorplan_fault $?
else
    echo "    no damaged tile written"
    show_tail "$log_dir/floorplan_fault_write.log"
    report floorplan_fault 1
fi

# Hold the routed levels to their constraints, supplies, wiring, DRC and slack
run_make routed_blend_tile check-routed-tile
run_make routed_sajama_fsc check-routed-top

# Prove the last netlists equal to the RTL
run_make equivalence equiv

# Shift through every scan chain and check the outputs after reset
run_make scan_shift sim-scan
run_make four_state sim-four-state

# Run the ring node's packets and resets, and its fault case
run_make ring_node sim-ring-node
run_make ring_node_fault sim-ring-node-fault

# Read the stages' hold files, and stop on a damaged one
run_make hold_margins_fault hold-margins-fault

# Wait for the sign-off runs
# A step of theirs that printed no result failed.
wait "$signoff_pid"
for name in $signoff_steps; do
    if ! grep -Eq "^(PASS|FAIL) $name\$" "$results"; then
        echo "    no result from $name"
        report "$name" 1
    fi
done

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
