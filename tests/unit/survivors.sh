#!/bin/bash
# Sign-off survivors against the unit benches

build=${SURVIVOR_BUILD:-build/unit_survivors}
failed=0

# Copy the RTL and replace one line, after checking that it still reads as expected
mutate() {
  local name=$1 file=$2 line=$3 old=$4 new=$5
  local dir=$build/$name/rtl
  rm -rf $build/$name
  mkdir -p $dir
  cp rtl/*.sv $dir/
  if [ "$(sed -n "${line}p" rtl/$file)" != "$old" ]; then
    echo "survivors: mutant $name: line $line of rtl/$file no longer reads '$old'"
    return 1
  fi
  awk -v number=$line -v text="$new" 'NR == number { $0 = text } { print }' rtl/$file > $dir/$file
}

# Run a unit bench on the mutated copy. It must fail with the given message, not on a build error.
expect_kill() {
  local name=$1 target=$2 message=$3
  local log=$build/$name.log
  echo "survivors: mutant $name, running make $target"
  if make --no-print-directory $target UNIT_RTL_DIR=$build/$name/rtl UNIT_DP_BUILD=$build/$name \
       UNIT_CTL_DIR=$build/$name UNIT_DP_LANES=2 UNIT_CTL_LANES=2 > $log 2>&1; then
    echo "survivors: mutant $name passed $target, see $log"
    return 1
  fi
  local seen
  seen=$(grep -m 1 -F "$message" $log)
  if [ -z "$seen" ]; then
    echo "survivors: mutant $name failed $target without '$message', see $log"
    return 1
  fi
  echo "survivors: mutant $name killed by $target, which reported '$seen'"
}

mkdir -p $build

# Correlator flag of the last pass stuck at 1
mutate 16 acq_correlator.sv 150 "    issue.last = last;" "    issue.last = 1'b1;" \
  && expect_kill 16 unit-datapath-lanes "ERROR final" || failed=$((failed + 1))

# Sequencer starts a pass while the previous one is still running
mutate 94 acq_sequencer.sv 91 "    pass_free = ~pass_busy | pass_done;" "    pass_free = 1'b1 | pass_done;" \
  && expect_kill 94 unit-control-sequencer "pass started while busy" || failed=$((failed + 1))

# Peak reduction without its reset
mutate 105 acq_peak.sv 308 "    if (!rst_n) begin" "    if (1'b0) begin" \
  && expect_kill 105 unit-control-peak "after a reset in the reduction" || failed=$((failed + 1))

if [ $failed -ne 0 ]; then
  echo "survivors: $failed of 3 mutants not killed"
  echo "survivors: FAIL"
  exit 1
fi
echo "survivors: 3 of 3 mutants killed"
echo "survivors: PASS"
