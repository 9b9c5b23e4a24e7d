#!/bin/bash
# Scan shift simulation

name=check-scan-shift
build=${CHECK_BUILD:-build/checks/scan_shift}
chains_report=${CHECK_CHAINS:-build/flow/reports/scan_chains.rpt}
netlist=${CHECK_NETLIST:-}
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "$name: $1"
  echo "$name: FAIL"
  exit 1
}

# Find the tools
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in tests/checks/scan_shift_tb.sv sim/fakeram_256x128.v $chains_report; do
  [ -f $file ] || fail "missing $file"
done
mkdir -p $build

# Take the placed netlist, or write it from the placed database
if [ -z "$netlist" ]; then
  if [ -f build/flow/3_place.v ]; then
    netlist=build/flow/3_place.v
  else
    [ -f build/flow/3_place.odb ] || fail "neither build/flow/3_place.v nor build/flow/3_place.odb exists"
    command -v openroad > /dev/null || fail "openroad not found"
    netlist=$build/3_place.v
    echo "read_db build/flow/3_place.odb" > $build/write_netlist.tcl
    echo "write_verilog $netlist" >> $build/write_netlist.tcl
    timeout 600 openroad -exit -no_init -threads 4 $build/write_netlist.tcl > $build/write_netlist.log 2>&1 \
      || { tail -20 $build/write_netlist.log; fail "openroad could not write the netlist"; }
    echo "scan_shift: wrote $netlist from build/flow/3_place.odb"
  fi
fi
[ -f $netlist ] || fail "missing netlist $netlist"
echo "scan_shift: netlist $netlist, chains from $chains_report"

# Read the chain lengths, and stop on any line that is not a chain
lengths=()
pattern='^chain +([0-9]+) +length +([0-9]+) '
while read -r line; do
  [ -z "$line" ] && continue
  if [[ $line =~ $pattern ]]; then
    chain=${BASH_REMATCH[1]}
    [ -z "${lengths[$chain]:-}" ] || fail "chain $chain is listed twice in $chains_report"
    lengths[$chain]=${BASH_REMATCH[2]}
  else
    fail "cannot read this line of $chains_report: $line"
  fi
done < $chains_report
plusargs=""
total=0
for chain in $(seq 0 15); do
  [ -n "${lengths[$chain]:-}" ] || fail "chain $chain is missing from $chains_report"
  plusargs="$plusargs +length$chain=${lengths[$chain]}"
  total=$((total + lengths[chain]))
done
[ ${#lengths[@]} -eq 16 ] || fail "$chains_report lists ${#lengths[@]} chains instead of 16"

# Every flop must be a scan flop on a chain
scan_flops=$(grep -c -E '^\s*SDF[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\s' $netlist)
plain_flops=$(grep -c -E '^\s*DFF[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\s' $netlist)
echo "scan_shift: $scan_flops scan flops and $plain_flops other flops in the netlist, $total on the chains"
[ $scan_flops -gt 0 ] || fail "no scan flop found in $netlist"
[ $plain_flops -eq 0 ] || fail "$plain_flops flops without scan"
[ $scan_flops -eq $total ] || fail "the chains hold $total flops, the netlist $scan_flops"

# Cell models for every Vt: the kit ships RVT only, so rename its modules for LVT and SLVT
mkdir -p $build/models
models=""
for file in $cell_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -f $file ] || fail "missing $file"
  models="$models $file"
  for vt in L SL; do
    copy=$build/models/$(basename $file .v)_$vt.v
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $file > $copy
    models="$models $copy"
  done
done

# Give the physical-only cells an empty module
: > $build/models/physical.v
for master in $(grep -o -E '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*\s' $netlist | sort -u); do
  echo "module $master; endmodule" >> $build/models/physical.v
done

# Compile with the project's SRAM model
iverilog -g2012 -o $build/scan_shift.vvp -s scan_shift_tb tests/checks/scan_shift_tb.sv $netlist \
  sim/fakeram_256x128.v $models $build/models/physical.v > $build/compile.log 2>&1
status=$?
[ $status -eq 0 ] || { head -30 $build/compile.log; fail "iverilog stopped with exit code $status"; }
known='sorry: ifnone with an edge-sensitive path'
other=$(grep -v -E "$known" $build/compile.log)
if [ -n "$other" ]; then
  echo "$other" | head -20
  fail "unexpected compiler messages, see $build/compile.log"
fi
echo "scan_shift: compiled, $(grep -c -E "$known" $build/compile.log) notes on the kit's specify paths"

# Shift and compare, judged by the bench's last line
vvp -n $build/scan_shift.vvp $plusargs 2>&1 | tee $build/shift.log
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "vvp stopped with exit code $status"
[ "$(tail -1 $build/shift.log)" = "scan_shift: PASS" ] || fail "see $build/shift.log"
echo "$name: PASS"
