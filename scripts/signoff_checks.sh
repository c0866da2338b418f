#!/usr/bin/env bash
# The project's own checks after the sign-off run: signoff_checks.sh NAME=TARGET ...
# Each NAME=TARGET runs 'make TARGET'. A failing check passes the run only when
# signoff/pending lists NAME as the first word of a row; the run fails on any other
# failure, and on a pending row whose check passed, so that the list stays true.
set -uo pipefail

pending=${PENDING_FILE:-signoff/pending}
[ -f "$pending" ] || { echo "OWN CHECKS FAIL: $pending not found"; exit 1; }
log_dir=${CHECK_LOG_DIR:?CHECK_LOG_DIR is not set}
mkdir -p "$log_dir"

listed() {
  awk -v name="$1" '$1 == name { found = 1 } END { exit !found }' "$pending"
}

status=0
for entry in "$@"; do
  name=${entry%%=*}
  target=${entry#*=}
  [ -n "$name" ] && [ -n "$target" ] && [ "$name" != "$entry" ] || { echo "OWN CHECKS FAIL: bad entry '$entry'"; exit 1; }
  if make --no-print-directory "$target" > "$log_dir/$name.log" 2>&1; then
    if listed "$name"; then
      echo "$name: PASS, but $pending lists it: remove the row"
      status=1
    else
      echo "$name: PASS"
    fi
  else
    tail -n 15 "$log_dir/$name.log"
    if listed "$name"; then
      echo "$name: FAIL, listed in $pending"
    else
      echo "$name: FAIL, not listed in $pending (see $log_dir/$name.log)"
      status=1
    fi
  fi
done
[ $status -eq 0 ] && echo "OWN CHECKS: no unlisted failure" || echo "OWN CHECKS FAIL"
exit $status
