#!/usr/bin/env bash
# Model-check the ordering protocol and the bank pipeline with rumur
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${BUILD_DIR:-build/model}
limit_seconds=300

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "run_models: $tool not found" >&2
        exit 1
    fi
done

mkdir -p "$build_dir"
cd "$build_dir"

failed=0

check() {
    local name=$1
    local source=$root/model/murphi/$name.m
    local status=0

    rumur --threads 2 --deadlock-detection stuck --pack-state off \
        --colour off --output "$name.c" "$source"
    cc -std=c11 -O2 -mcx16 -o "$name" "$name.c" -lpthread

    # The verifier exits non-zero on a failed property, a deadlock or a cover
    # that was never reached, and timeout gives 124 when the limit is hit.
    timeout "$limit_seconds" "./$name" > "$name.log" 2>&1 || status=$?

    if [ "$status" -eq 124 ]; then
        echo "$name: FAIL, still running after $limit_seconds s"
        failed=1
    elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$name.log"; then
        echo "$name: FAIL, see $PWD/$name.log"
        grep -E "Assertion failed|\" failed|violated|deadlock|not hit|error\(s\)|undefined|overflow" "$name.log" | head -5
        failed=1
    else
        echo "$name: PASS, $(grep -E "states, .* rules fired" "$name.log" | sed 's/^[[:space:]]*//')"
    fi
}

check wcu_messages
check wcu_pipeline

exit "$failed"
