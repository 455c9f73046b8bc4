#!/bin/sh
# Runs a command once one of SLOTS slots is free, so that make can run flows and checks
# side by side while no more than SLOTS sign-off runs share the machine's cores and memory.
set -u

: "${SLOT_DIR:?signoff_slot: set SLOT_DIR to a folder for the slot locks}"
slots=${SLOTS:-2}
busy=200
mkdir -p "$SLOT_DIR"

while :; do
  slot=0
  while [ "$slot" -lt "$slots" ]; do
    flock -n -E "$busy" "$SLOT_DIR/slot$slot" "$@"
    status=$?
    [ "$status" -ne "$busy" ] && exit "$status"
    slot=$((slot + 1))
  done
  sleep 10
done
