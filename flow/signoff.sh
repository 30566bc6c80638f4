#!/bin/bash
# Sign-off of every level

set -u -o pipefail
: "${MAKE:?}" "${SIGNOFF:?}" "${THREADS:?}"
# Sign-off jobs
# The layouts repeat only at their own thread count, while the sign-off runs may take more jobs.
jobs=${SIGNOFF_JOBS:-$THREADS}
flags=${SIGNOFF_FLAGS:-}
log_dir=build/signoff_logs
mkdir -p "$log_dir"
passed=0
failed=0

# Count and print a step's result
report() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
    fi
}

# Run a make target as a step
run_make() {
    local name=$1
    shift
    local log=$log_dir/$name.log
    echo "step $name: make $*"
    $MAKE --no-print-directory "$@" > "$log" 2>&1
    local status=$?
    [ $status -ne 0 ] && tail -n 5 "$log" | sed 's/^/    /'
    report "$name" $status
}

# Run a level's whole sign-off
# Only SIGNOFF PASS passes. The verdict line is printed either way.
run_signoff() {
    local level=$1
    local log=$log_dir/signoff_$level.log
    echo "step signoff_$level: signoff run signoff/$level.toml $flags"
    $SIGNOFF run "signoff/$level.toml" -j "$jobs" $flags > "$log" 2>&1
    local verdict
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
    echo "    ${verdict:-no verdict line}"
    case "$verdict" in
        "SIGNOFF PASS "*) report "signoff_$level" 0 ;;
        *) report "signoff_$level" 1 ;;
    esac
}

# Rebuild both levels from clean to GDS
# The final DEFs must have the sums of release 1.5's build, from which a later change starts.
$MAKE --no-print-directory clean-tile clean-top clean-eco > /dev/null
run_make tile tile-final tile-views
run_make top top-final
run_make start eco-start-check eco-start-fault
run_make views views check-views check-views-lef-sum-fault

# Sign off the tile, then the top, which needs the tile's run
# The own checks that read no sign-off run go beside the top's run, and their results are
# printed once it ends.
run_signoff blend_tile
run_signoff sajama_fsc > "$log_dir/top.out" 2>&1 &
top_job=$!
run_make routed check-routed
run_make equivalence equiv
run_make scan_and_reset sim-checks
run_make spares check-spares check-spares-fault check-spares-spread-fault
wait $top_job
cat "$log_dir/top.out"
if grep -q '^PASS signoff_sajama_fsc$' "$log_dir/top.out"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

# Run the checks that read both sign-off runs
run_make physical -k check-phys

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
