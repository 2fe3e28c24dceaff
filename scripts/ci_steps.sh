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

# Targets joined by '+' run side by side, and each is counted on its own.
for group in "$@"; do
    IFS=+ read -r -a targets <<< "$group"
    if [ "${#targets[@]}" -eq 1 ]; then
        step "$group" make --no-print-directory "$group"
        continue
    fi
    for target in "${targets[@]}"; do
        ( start=$SECONDS
          make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1
          echo "$? $((SECONDS - start))" > "$log_dir/$target.status" ) &
    done
    wait
    for target in "${targets[@]}"; do
        read -r status seconds < "$log_dir/$target.status"
        if [ "$status" -eq 0 ]; then
            passed=$((passed + 1))
            echo "PASS $target ($seconds s)"
        else
            failed=$((failed + 1))
            echo "FAIL $target ($seconds s), last lines of $log_dir/$target.log:"
            tail -n 15 "$log_dir/$target.log" | sed 's/^/    /'
        fi
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
