#!/usr/bin/env bash
# Result table of make signoff: the signoff run's verdict and each project check.
# Usage: scripts/signoff_summary.sh LOG_DIR CHECK...
# Exits 0 only for SIGNOFF PASS with exit status 0 and every check PASS.
set -uo pipefail

log_dir=$1
shift
status=0

# Signoff run
run_status=$(cat "$log_dir/signoff_run.status" 2>/dev/null || echo none)
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b' "$log_dir/signoff_run.log" 2>/dev/null | tail -n 1)
word=$(echo "$verdict" | awk '{print $2}')
if [ "$run_status" = 0 ] && [ "$word" = PASS ]; then
  result=PASS
else
  result=${word:-FAIL}
  status=1
fi
echo
printf '%-28s %s\n' check result
printf '%-28s %s\n' "signoff run" "$result (exit $run_status)"

# Project checks
for check in "$@"; do
  result=$(awk -v check="$check" '$1 == check {print $2}' "$log_dir/results.txt" 2>/dev/null)
  [ "$result" = PASS ] || status=1
  printf '%-28s %s\n' "$check" "${result:-FAIL (not run)}"
done

echo "${verdict:-signoff run gave no verdict}"
exit $status
