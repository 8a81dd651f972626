#!/usr/bin/env bash
# Runs one step of a project check and adds its output to build/checks/NAME.txt
set -uo pipefail

name=$1
shift
log=${CHECKS_DIR:-build/checks}/$name.txt
limit=${CHECK_TIME_LIMIT:-10h}
mkdir -p "$(dirname "$log")"

echo "\$ $*" | tee -a "$log"
timeout --kill-after=60 "$limit" "$@" 2>&1 | tee -a "$log"
status=${PIPESTATUS[0]}

# The verdict of the whole check looks for this line
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  echo "check step failed: ran past $limit" | tee -a "$log"
elif [ "$status" -ne 0 ]; then
  echo "check step failed: exit $status" | tee -a "$log"
fi
exit "$status"
