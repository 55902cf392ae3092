#!/usr/bin/env bash
# Workload run of the testbench at BANKS = 4, which the sign-off bench cannot select.
# Usage: scripts/bench_banks4.sh [build folder]   (default $BUILD_DIR, else build/bench4)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${1:-${BUILD_DIR:-build/bench4}}
mkdir -p "$build/rtl"
build=$(cd "$build" && pwd)
minimum=1.5

# Top level with the bank count changed
sed -E 's/^([[:space:]]*parameter[[:space:]]+int[[:space:]]+BANKS[[:space:]]*=[[:space:]]*)8\b/\14/' rtl/wcu.sv > "$build/rtl/wcu.sv"
if ! grep -Eq 'parameter[[:space:]]+int[[:space:]]+BANKS[[:space:]]*=[[:space:]]*4\b' "$build/rtl/wcu.sv"; then
  echo "bench_banks4: could not set BANKS = 4 in rtl/wcu.sv" >&2
  exit 1
fi

# Sources in the order of design.json, with the copy in place of rtl/wcu.sv
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
')
files=()
for name in "${sources[@]}"; do
  if [ "$name" = rtl/wcu.sv ]; then
    files+=("$build/rtl/wcu.sv")
  else
    files+=("$name")
  fi
done

verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module wcu_tb -GBANKS=4 -Mdir "$build/obj" \
  tb/sim_models/fakeram_256x128.v tb/sim_models/fakeram7_2048x39.v tb/sim_models/ICGx1_ASAP7_75t_L.v \
  "${files[@]}" > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log" >&2
  exit 1
}

"$build/obj/Vwcu_tb" +test=workload +period_ns=1.25 | tee "$build/workload.log"

if ! grep -q '^BENCH PASS$' "$build/workload.log" || grep -q 'BENCH FAIL' "$build/workload.log"; then
  echo "bench_banks4: workload run failed" >&2
  exit 1
fi
figure=$(awk '$1 == "FIGURE" && $2 == "bank_requests_per_cycle" { print $3 }' "$build/workload.log")
if [ -z "$figure" ]; then
  echo "bench_banks4: no bank_requests_per_cycle figure" >&2
  exit 1
fi
if awk -v value="$figure" -v limit="$minimum" 'BEGIN { exit !(value >= limit) }'; then
  echo "bench_banks4: $figure bank requests per cycle at 4 banks (at least $minimum), pass"
else
  echo "bench_banks4: $figure bank requests per cycle at 4 banks, below $minimum" >&2
  exit 1
fi
