#!/bin/bash
# Hand-off views read back in OpenROAD sessions

name=check-views
build=${CHECK_BUILD:-build/views_check}
views=${CHECK_VIEWS:-build/flow/views}
threads=${CHECK_THREADS:-4}
tolerance=${CHECK_TOLERANCE_PS:-1.0}
pessimism=${CHECK_PESSIMISM_PS:-15.0}
clock_slew=${CHECK_CLOCK_SLEW_PS:-20}
data_slew=${CHECK_DATA_SLEW_PS:-25}
session_limit=${CHECK_SESSION_LIMIT:-1200}
failed=""

fail() {
  echo "$name: $1"
  echo "$name: FAIL"
  exit 1
}

# Run one session, show its figures, and judge it by its exit code and last line
session() {
  local label=$1
  shift
  local log=$build/$label.log
  local start=$(date +%s)
  echo "$name: session $label started, log $log"
  env "$@" CHECK_SESSION=$label CHECK_BUILD=$build CHECK_VIEWS=$views CHECK_TOLERANCE_PS=$tolerance \
    CHECK_PESSIMISM_PS=$pessimism CHECK_CLOCK_SLEW_PS=$clock_slew CHECK_DATA_SLEW_PS=$data_slew \
    timeout $session_limit openroad -exit -no_init -threads $threads scripts/check_views.tcl 2>&1 \
    | tee $log | grep --line-buffered -E "^($name:|  )"
  local status=${PIPESTATUS[0]}
  local last=$(tail -1 $log)
  [ $status -eq 124 ] && echo "$name: session $label timed out after $session_limit s"
  if [ $status -ne 0 ] || [ "$last" != "$name: $label PASS" ]; then
    failed="$failed $label"
  fi
  echo "$name: session $label done in $(( $(date +%s) - start )) s, exit $status"
}

# Find the tool and the views
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v openroad > /dev/null || fail "openroad not found"
for view in homer_acq.v homer_acq.lef homer_acq_func.sdc homer_acq_shift.sdc homer_acq_ss.spef homer_acq_ff.spef \
  homer_acq_ss.lib homer_acq_ss_early.lib homer_acq_ff.lib homer_acq_ff_early.lib; do
  [ -f $views/$view ] || fail "missing $views/$view"
done
mkdir -p $build
find $build -mindepth 1 -maxdepth 1 ! -name check.log -exec rm -rf {} +
echo "$name: views in $views, optimism within $tolerance ps, pessimism within $pessimism ps"

# Read the constraints of both modes as they stand
session budget_func_ss CHECK_KIND=budget CHECK_MODE=func CHECK_CORNER=ss
session budget_func_ff CHECK_KIND=budget CHECK_MODE=func CHECK_CORNER=ff
session budget_shift_ff CHECK_KIND=budget CHECK_MODE=shift CHECK_CORNER=ff

# Time the models in a top, then the flat block in the same conditions
for corner in ss ff; do
  session top_$corner CHECK_KIND=top CHECK_CORNER=$corner
  session flat_$corner CHECK_KIND=flat CHECK_CORNER=$corner
done

[ -z "$failed" ] || fail "failed sessions:$failed"
echo "$name: PASS"
