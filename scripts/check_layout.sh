#!/bin/bash
# Layout checks in OpenROAD sessions

name=$1
folder=${name#check-}
build=${CHECK_BUILD:-build/layout}/${folder//-/_}
threads=${CHECK_THREADS:-3}
placed=${CHECK_PLACED:-build/flow/3_place.odb}
routed=${CHECK_ROUTED:-build/flow/6_final.odb}
parasitics=${CHECK_PARASITICS:-build/flow/6_final.spef}
session_limit=${CHECK_SESSION_LIMIT:-1200}
failed=""

fail() {
  echo "$name: $1"
  echo "$name: FAIL"
  exit 1
}

# Run one session, show its figures, and judge it by its exit code and last line
session() {
  local label=$1 script=$2
  shift 2
  local log=$build/$label.log
  local start=$(date +%s)
  echo "$name: session $label started, log $log"
  env "$@" CHECK_SESSION=$label timeout $session_limit openroad -exit -no_init -threads $threads $script 2>&1 \
    | tee $log | grep --line-buffered -E "^($name:|  )"
  local status=${PIPESTATUS[0]}
  local last=$(tail -1 $log)
  [ $status -eq 124 ] && echo "$name: session $label timed out after $session_limit s"
  if [ $status -ne 0 ] || [ "$last" != "$name: $label PASS" ]; then
    failed="$failed $label"
  fi
  echo "$name: session $label done in $(( $(date +%s) - start )) s, exit $status"
}

# Find the tool and the inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v openroad > /dev/null || fail "openroad not found"
mkdir -p $build
case $name in
  check-clock-tree)
    inputs="$placed $routed" ;;
  check-sram-hold)
    inputs="$routed" ;;
  *)
    fail "unknown layout check" ;;
esac
case $parasitics in
  global|placement) ;;
  *) inputs="$inputs $parasitics" ;;
esac
for file in $inputs; do
  [ -f $file ] || fail "missing $file"
done
echo "$name: placed $placed, routed $routed, parasitics $parasitics"

# Run the sessions
case $name in
  check-clock-tree)
    session placed scripts/check_clock_tree.tcl CHECK_STAGE=placed CHECK_DATABASE=$placed
    for corner in ss ff; do
      session $corner scripts/check_clock_tree.tcl CHECK_STAGE=routed CHECK_CORNER=$corner \
        CHECK_DATABASE=$routed CHECK_PARASITICS=$parasitics
    done ;;
  check-sram-hold)
    for mode in func shift; do
      session $mode scripts/check_sram_hold.tcl CHECK_MODE=$mode CHECK_DATABASE=$routed CHECK_PARASITICS=$parasitics
    done ;;
esac

[ -z "$failed" ] || fail "failed sessions:$failed"
echo "$name: PASS"
