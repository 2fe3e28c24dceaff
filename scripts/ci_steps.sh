#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_steps.sh  Continuous integration steps with a closing count
# ---------------------------------------------------------------------------
set -u

passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

# step NAME COMMAND...: run one step, keep its log, count the verdict
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

for target in "$@"; do
    step "$target" make --no-print-directory "$target"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
