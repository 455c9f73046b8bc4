#!/bin/sh
# Runs a command once one of SLOTS slots is free, so that make can run flows and checks
# side by side while no more than SLOTS sign-off runs share the machine's cores and memory.
#
# A command that a signal ends (exit status above 128, such as 137 when the kernel stops
# it for lack of memory, as it did in runs 20 and 21) leaves no verdict. It is run again
# once, holding every slot, so that no other sign-off run shares the machine with it. Any
# other exit status is the command's own and is returned as it is.
set -u

: "${SLOT_DIR:?signoff_slot: set SLOT_DIR to a folder for the slot locks}"
slots=${SLOTS:-2}
busy=200
mkdir -p "$SLOT_DIR"

run_in_a_slot() {
  while :; do
    slot=0
    while [ "$slot" -lt "$slots" ]; do
      flock -n -E "$busy" "$SLOT_DIR/slot$slot" "$@"
      status=$?
      [ "$status" -ne "$busy" ] && return "$status"
      slot=$((slot + 1))
    done
    sleep 10
  done
}

run_in_a_slot "$@"
status=$?
[ "$status" -le 128 ] && exit "$status"

echo "signoff_slot: the run ended on signal $((status - 128)) without a verdict; it runs again alone, once"
slot=0
while [ "$slot" -lt "$slots" ]; do
  set -- flock "$SLOT_DIR/slot$slot" "$@"
  slot=$((slot + 1))
done
"$@"
exit $?
