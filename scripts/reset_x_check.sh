#!/usr/bin/env bash
# Four-state reset simulation of wcu in Icarus
# Usage: scripts/reset_x_check.sh [--bad CASEFILE]   (build folder $BUILD_DIR, else build/reset_x)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "reset_x_check: $*" >&2
  exit 1
}

case_file=""
while [ $# -gt 0 ]; do
  case $1 in
    --bad)
      [ $# -ge 2 ] || fail "--bad needs a case file"
      case_file=$2
      shift 2
      ;;
    *)
      fail "unknown argument $1"
      ;;
  esac
done

for tool in iverilog vvp jq timeout sed; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

build=${BUILD_DIR:-build/reset_x}
mkdir -p "$build"
build=$(cd "$build" && pwd)
limit_seconds=120

# Sources in the order of design.json
mapfile -t sources < <(jq -r '.files[]' design.json)
[ ${#sources[@]} -gt 0 ] || fail "no RTL files in design.json"
for name in "${sources[@]}"; do
  [ -f "$name" ] || fail "$name not found"
done

# Deliberate bug applied to a copy of rtl/
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "$case_file not found"
  rm -rf "$build/rtl"
  cp -r rtl "$build/rtl"
  changed=0
  for name in "${sources[@]}"; do
    copy=$build/$name
    sed -i -f "$case_file" "$copy"
    if ! cmp -s "$name" "$copy"; then
      echo "reset_x_check: $case_file changes $name"
      changed=1
    fi
  done
  [ $changed -eq 1 ] || fail "$case_file changes no RTL file"
  sources=("${sources[@]/#/$build/}")
fi

models=(tb/sim_models/fakeram_256x128.v tb/sim_models/fakeram7_2048x39.v tb/sim_models/ICGx1_ASAP7_75t_L.v)
for name in "${models[@]}" tb/wcu_reset_x_tb.sv; do
  [ -f "$name" ] || fail "$name not found"
done

# Compile
# Icarus 12 and 13 report the constant selects of wcu_bank, which only widen
# the sensitivity list. Any other message fails the check.
status=0
iverilog -g2012 -s wcu_reset_x_tb -o "$build/wcu_reset_x.vvp" \
  "${models[@]}" "${sources[@]}" tb/wcu_reset_x_tb.sv > "$build/compile.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -n 30 "$build/compile.log" >&2
  fail "iverilog exited with $status"
fi
known='sorry: constant selects in always_\* processes are not (fully|currently) supported'
if grep -Ev "$known" "$build/compile.log" | grep -q .; then
  grep -Ev "$known" "$build/compile.log" | head -n 20 >&2
  fail "unexpected iverilog messages, see $build/compile.log"
fi

# Resets low from time zero, and asserted after one to three cycles of X
# state, which covers both phases of clk_reg
result=0
for pre_cycles in 0 1 2 3; do
  log=$build/sim_pre$pre_cycles.log
  status=0
  timeout "$limit_seconds" vvp -n "$build/wcu_reset_x.vvp" +pre_cycles=$pre_cycles > "$log" 2>&1 || status=$?
  cat "$log"
  if [ $status -eq 124 ]; then
    echo "reset_x_check: vvp timed out after $limit_seconds s (pre_cycles $pre_cycles)" >&2
    result=1
  elif [ $status -ne 0 ]; then
    echo "reset_x_check: vvp exited with $status (pre_cycles $pre_cycles)" >&2
    result=1
  elif ! grep -q '^RESET_X PASS' "$log"; then
    echo "reset_x_check: no PASS line (pre_cycles $pre_cycles)" >&2
    result=1
  elif grep -Ev '^RESET_X (PASS|core ready)|\$finish called at' "$log" | grep -q .; then
    echo "reset_x_check: unexpected simulator output (pre_cycles $pre_cycles)" >&2
    result=1
  fi
done

if [ $result -ne 0 ]; then
  echo "reset_x_check: FAIL"
  exit 1
fi
echo "reset_x_check: PASS"
