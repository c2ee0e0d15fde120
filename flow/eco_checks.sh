#!/bin/sh
# Timing checks of the extracted ECO, every mode at every corner
# The sessions run side by side, one thread each. ECO_GATE=1 makes any
# negative slack or unlisted electrical violation fail the script.
set -u

build=${FLOW_BUILD:-build/flow}
logs=$build/logs
mkdir -p "$logs"

# Start one session for each mode and corner
pids=""
for mode in func shift capture; do
  for corner in slow typical fast; do
    ECO_CHECK_MODE=$mode ECO_CHECK_CORNER=$corner \
      openroad -no_init -threads 1 -exit flow/eco_check.tcl > "$logs/eco_check_${mode}_$corner.log" 2>&1 &
    pids="$pids $!:${mode}_$corner"
  done
done

# Wait for each and print its result lines
failed=""
for entry in $pids; do
  pid=${entry%%:*}
  name=${entry#*:}
  if ! wait "$pid"; then
    failed="$failed $name"
  fi
  if ! grep -E "^(func|shift|capture) |^ECO gate|^Error" "$logs/eco_check_$name.log"; then
    echo "$name: no result in $logs/eco_check_$name.log"
    failed="$failed $name"
  fi
done
if [ -n "$failed" ]; then
  echo "ECO checks failed:$failed"
  exit 1
fi
if [ "${ECO_GATE:-0}" = 1 ]; then
  echo "ECO gate: every mode passes at every corner"
else
  echo "ECO checks: every mode and corner read"
fi
