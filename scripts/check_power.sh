#!/bin/bash
# Idle and full-load power

name=check-power
build=${POWER_BUILD:-build/power}
netlist=${POWER_NETLIST:-build/flow/6_final.v}
database=${POWER_ODB:-build/flow/6_final.odb}
parasitics=${POWER_SPEF:-build/flow/6_final.spef}
threads=${POWER_THREADS:-3}
ratio_limit=${POWER_RATIO_MAX_PERCENT:-15}
min_annotated=${POWER_MIN_ANNOTATED_PERCENT:-90}
period_ns=0.889
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "$name: $1"
  echo "$name: FAIL"
  exit 1
}

# Find the tools and inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in verilator openroad awk md5sum timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
models=""
for group in SIMPLE AO OA INVBUF; do
  models="$models $cell_dir/asap7sc7p5t_${group}_RVT_TT_201020.v"
done
models="$models $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/empty.v sim/fakeram_256x128.v"
sources="tb/homer_acq_tb.sv tests/checks/power_window.sv"
for file in $sources $models scripts/power.tcl flow/setup.tcl constraints/func.sdc $netlist $database; do
  [ -f $file ] || fail "missing $file"
done
if [ "$parasitics" != global ] && [ "$parasitics" != placement ]; then
  [ -f $parasitics ] || fail "missing $parasitics"
fi
mkdir -p $build/sim
echo "power: netlist $netlist, database $database, parasitics $parasitics"

# Map every cell to the kit's RVT model, since the kit has models for RVT alone and the
# logic of a cell is the same at every Vt. The netlist keeps its net and instance names.
sim_netlist=$build/sim/netlist.v
sed -E 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' $netlist > $sim_netlist
left=$(grep -c -E '^\s*[A-Za-z0-9]+_ASAP7_75t_(L|SL)\s' $sim_netlist)
[ $left -eq 0 ] || fail "$left cells of $netlist were not mapped to RVT models"
cells=$(grep -c -E '^\s*([A-Za-z0-9]+_ASAP7_75t_R|fakeram_256x128)\s' $sim_netlist)
physical=$(grep -c -E '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_R\s' $sim_netlist)
netlist_cells=$((cells - physical))
[ $netlist_cells -gt 0 ] || fail "no cells found in $netlist"
echo "power: $netlist_cells cells in the netlist"

# Trace the netlist with the pins of its cells, which read_vcd annotates, but not the SRAM models
cat > $build/sim/trace.vlt << EOF
\`verilator_config
tracing_off -scope "*"
tracing_on -scope "homer_acq_tb.dut"
tracing_off -file "*/fakeram_256x128.v"
EOF

# Build the bench on the netlist, unless nothing changed since the last build
binary=$build/sim/obj/Vhomer_acq_tb
stamp=$build/sim/inputs.md5
md5sum $sim_netlist $sources $models $build/sim/trace.vlt > $stamp.new
if [ -x $binary ] && cmp -s $stamp $stamp.new; then
  echo "power: bench binary is up to date"
else
  rm -f $stamp
  echo "power: building the bench on the netlist with Verilator"
  start=$(date +%s)
  library_options=""
  for file in $models; do
    library_options="$library_options -v $file"
  done
  timeout 3600 verilator --binary --timing --assert --timescale 1ns/1ps --trace-vcd --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -j $threads --Mdir $build/sim/obj --prefix Vhomer_acq_tb \
    $build/sim/trace.vlt $sources $sim_netlist $library_options > $build/sim/build.log 2>&1
  status=$?
  [ $status -eq 0 ] || { tail -30 $build/sim/build.log; fail "Verilator stopped with exit code $status"; }
  [ -x $binary ] || fail "Verilator wrote no $binary"
  mv $stamp.new $stamp
  echo "power: built in $(( $(date +%s) - start )) s"
fi

# Run the workload once without a trace, judged as the bench judges every run
log=$build/sim/workload.log
echo "power: running +test=workload on the netlist"
start=$(date +%s)
timeout 1800 $binary +test=workload +period_ns=$period_ns > $log 2>&1
status=$?
[ $status -ne 124 ] || fail "the workload run timed out"
last=$(grep -v '^- ' $log | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $log; then
  grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $log
  fail "the workload run on the netlist did not pass (exit $status, last line '$last'), see $log"
fi
echo "power: workload passed on the netlist in $(( $(date +%s) - start )) s"

# Read the windows
declare -A figure
for key in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
  lines=$(grep -c -E "^FIGURE $key " $log)
  [ $lines -eq 1 ] || fail "expected one line FIGURE $key in $log, found $lines"
  value=$(grep -E "^FIGURE $key " $log | awk '{print $3}')
  [[ $value =~ ^[0-9]+$ ]] && [ $(grep -E "^FIGURE $key " $log | awk '{print NF}') -eq 3 ] \
    || fail "cannot read the line FIGURE $key in $log"
  figure[$key]=$value
done
echo "power: load window ${figure[load_start_ns]} to ${figure[load_end_ns]} ns," \
  "idle window ${figure[idle_start_ns]} to ${figure[idle_end_ns]} ns"
[ ${figure[load_end_ns]} -gt ${figure[load_start_ns]} ] || fail "the load window is empty"
[ ${figure[idle_end_ns]} -gt ${figure[idle_start_ns]} ] || fail "the idle window is empty"
[ ${figure[idle_start_ns]} -ge ${figure[load_end_ns]} ] || fail "the idle window starts inside the load window"

# Trace both windows at once, each in its own run that stops at the end of its window
echo "power: tracing both windows"
start=$(date +%s)
declare -A pid
for window in load idle; do
  rm -f $build/$window.vcd
  timeout 1800 $binary +test=workload +period_ns=$period_ns +power_trace=$build/$window.vcd \
    +power_start_ns=${figure[${window}_start_ns]} +power_end_ns=${figure[${window}_end_ns]} \
    > $build/sim/$window.log 2>&1 &
  pid[$window]=$!
done
for window in load idle; do
  wait ${pid[$window]}
  status=$?
  [ $status -ne 124 ] || fail "the $window trace run timed out"
  [ $status -eq 0 ] || fail "the $window trace run stopped with exit code $status, see $build/sim/$window.log"
done
for window in load idle; do
  log=$build/sim/$window.log
  vcd=$build/$window.vcd
  if grep -q -e 'BENCH FAIL' -e 'BENCH PASS' -e '%Error' -e 'Assertion failed' -e 'power_window: FAIL' $log; then
    fail "the $window trace run did not reach the end of its window cleanly, see $log"
  fi
  grep -q '^power_window: stopped at' $log || fail "the $window trace run did not stop at the end of its window"
  [ -s $vcd ] || fail "$vcd is missing or empty"
  grep -q '^\$enddefinitions' $vcd || fail "$vcd has no header"
  first=$(grep -m 1 '^#' $vcd | tr -d '#')
  final=$(tail -1 $vcd | tr -d '#')
  [[ $first =~ ^[0-9]+$ ]] && [[ $final =~ ^[0-9]+$ ]] || fail "cannot read the times of $vcd"
  span_ns=$(( (final - first) / 1000 ))
  expected_ns=$(( figure[${window}_end_ns] - figure[${window}_start_ns] ))
  [ $span_ns -eq $expected_ns ] || fail "$vcd spans $span_ns ns instead of $expected_ns ns"
  clock_code=$(awk '$1 == "$scope" && $3 == "dut" { inside = 1 }
    inside && $1 == "$var" && $5 == "core_clk" { print $4; exit }' $vcd)
  [ -n "$clock_code" ] || fail "$vcd has no core_clk in homer_acq_tb.dut"
  clock_changes=$(grep -c -x -F -e "0$clock_code" -e "1$clock_code" $vcd)
  expected_changes=$(awk -v span=$span_ns -v period=$period_ns 'BEGIN { printf "%d", 2 * span / period }')
  [ $((clock_changes - expected_changes)) -le 2 ] && [ $((expected_changes - clock_changes)) -le 2 ] \
    || fail "core_clk changes $clock_changes times in $vcd instead of about $expected_changes"
  echo "power: $vcd, $(du -m $vcd | cut -f1) MB over $span_ns ns, $clock_changes core_clk edges"
done
echo "power: traced in $(( $(date +%s) - start )) s"

# Compute the power of both windows at the TT corner, each in its own session
echo "power: reading the activity into OpenROAD at TT"
start=$(date +%s)
for window in load idle; do
  env POWER_WINDOW=$window POWER_VCD=$build/$window.vcd POWER_ODB=$database POWER_SPEF=$parasitics \
    POWER_NETLIST_CELLS=$netlist_cells POWER_MIN_ANNOTATED_PERCENT=$min_annotated \
    POWER_REPORT=$build/power_$window.rpt \
    timeout 1800 openroad -no_init -no_splash -threads 1 -exit scripts/power.tcl > $build/power_$window.log 2>&1 &
  pid[$window]=$!
done
declare -A cells_mw
for window in load idle; do
  wait ${pid[$window]}
  status=$?
  log=$build/power_$window.log
  grep '^power: ' $log
  [ $status -ne 124 ] || fail "OpenROAD timed out on the $window window"
  [ $status -eq 0 ] || { tail -5 $log; fail "OpenROAD stopped with exit code $status on the $window window, see $log"; }
  lines=$(grep -c "^power_result $window " $log)
  [ $lines -eq 1 ] || fail "OpenROAD gave no result for the $window window, see $log"
  result=$(grep "^power_result $window " $log)
  [[ $result =~ ^power_result\ $window\ ([0-9.]+)\ ([0-9.]+)\ ([0-9.]+)$ ]] || fail "cannot read '$result'"
  cells_mw[$window]=${BASH_REMATCH[1]}
done
echo "power: power in $(( $(date +%s) - start )) s"

# Judge the ratio of idle to full load
ratio=$(awk -v idle=${cells_mw[idle]} -v load=${cells_mw[load]} 'BEGIN { printf "%.2f", 100 * idle / load }')
echo "power: standard cells at full load ${cells_mw[load]} mW, at idle ${cells_mw[idle]} mW, ratio $ratio% (limit $ratio_limit%)"
if awk -v ratio=$ratio -v limit=$ratio_limit 'BEGIN { exit !(ratio <= limit) }'; then
  echo "$name: PASS"
else
  fail "idle power is above $ratio_limit% of full load"
fi
