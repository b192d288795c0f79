#!/bin/sh
# Usage: run_logged.sh LOG COMMAND...
log=$1
shift
mkdir -p "$(dirname "$log")"
start=$(date +%s)
if "$@" > "$log" 2>&1; then
    status=0
else
    status=$?
fi

# OpenROAD can report an error and still exit 0 from some commands
if [ $status -eq 0 ] && grep -q '^\[ERROR' "$log"; then
    status=1
fi
tail -n 25 "$log"
echo "$(basename "$log"): exit $status after $(( $(date +%s) - start )) s"
exit $status
