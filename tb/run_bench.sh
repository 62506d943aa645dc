#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Runs every testbench entry and judges its log
# ============================================================================

# Usage: run_bench.sh LOG_DIR COMMAND [ARGUMENT...]
# Entries come from BENCH_ENTRIES when it is set, else from design.json's
# bench.plusargs, else from BENCH_RUNS (entries separated by ';').
# +period_ns is added last, as sign-off does.

set -u
log_dir=$1
shift
mkdir -p "$log_dir"

period=${BENCH_PERIOD_NS:-1.176}
limit=${BENCH_TIMEOUT_S:-120}

if [ -n "${BENCH_ENTRIES:-}" ]; then
    entries=$(printf '%s' "$BENCH_ENTRIES" | tr ';' '\n')
elif [ -f design.json ] && python3 -c 'import json, sys; sys.exit(0 if (json.load(open("design.json")).get("bench") or {}).get("plusargs") else 1)' 2>/dev/null; then
    entries=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
    entries=$(printf '%s' "${BENCH_RUNS:-}" | tr ';' '\n')
fi
if [ -z "$entries" ]; then
    echo "no bench entries"
    exit 1
fi

passed=0
failed=0
total_start=$(date +%s%N)

while IFS= read -r entry; do
    [ -z "$entry" ] && continue
    name=$(printf '%s' "$entry" | sed 's/^ *+//; s/  *+/,/g')
    log="$log_dir/$name.log"
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    timeout "$limit" "$@" $entry +period_ns=$period > "$log" 2>&1
    status=$?
    elapsed=$(( ($(date +%s%N) - start) / 10000000 ))

    # Lines that start with "- " are the simulator's own closing report.
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
        verdict="FAIL (time-out after $limit s)"
    elif grep -q '^BENCH FAIL' "$log"; then
        verdict="FAIL ($(grep -m 1 '^BENCH FAIL' "$log" | cut -c 12-))"
    elif [ $status -ne 0 ]; then
        verdict="FAIL (exit status $status)"
    elif [ "$last" != "BENCH PASS" ]; then
        verdict="FAIL (last line: $last)"
    else
        verdict="PASS"
    fi

    printf '%-50s %4d.%02d s  %s\n' "$name" $((elapsed / 100)) $((elapsed % 100)) "$verdict"
    grep '^FIGURE' "$log" | sed 's/^/    /'
    if [ "$verdict" = "PASS" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done <<< "$entries"

elapsed=$(( ($(date +%s%N) - total_start) / 10000000 ))
printf 'total %d.%02d s\n' $((elapsed / 100)) $((elapsed % 100))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
