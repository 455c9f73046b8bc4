#!/bin/sh
# Runs Poppy's simulator on the arguments given. SIM_CACHE names a folder for the
# compiled model and SIM_THREADS the threads that it may take; both may be left unset.
set -eu
exec poppy sim ${SIM_CACHE:+--cache "$SIM_CACHE"} ${SIM_THREADS:+--threads "$SIM_THREADS"} "$@"
