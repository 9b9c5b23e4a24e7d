#!/bin/bash
# Reset through closed clock gates

name=check-reset-gates
build=${CHECK_BUILD:-build/checks/reset_gates}
rtl_dir=${CHECK_RTL_DIR:-rtl}
netlist=${CHECK_NETLIST:-build/flow/1_synth.v}
seeds=${CHECK_SEEDS:-1 2 3 4}
threads=${CHECK_THREADS:-4}
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
lib_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM

fail() {
  echo "$name: $1"
  echo "$name: FAIL"
  exit 1
}

# Find the tools and sources
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
sources=$(ls $rtl_dir/*.sv 2> /dev/null)
[ -n "$sources" ] || fail "no RTL in $rtl_dir"
models="sim/fakeram_256x128.v $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for file in tests/checks/reset_gates_tb.sv $models $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
            $lib_dir/fakeram_256x128.lib; do
  [ -f $file ] || fail "missing $file"
done
mkdir -p $build

# Find the reset value of every flop by tying the registered reset of one domain to 0
# and keeping the flops whose data input becomes constant
for domain in core axi; do
  cat > $build/$domain.ys <<EOF
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/fakeram_256x128.lib
read_slang -D SYNTHESIS --ignore-assertions --top homer_acq $(echo $sources)
hierarchy -top homer_acq
proc
opt_clean
setattr -set keep 1 t:\$dff
select -assert-count 1 c:\$driver\$${domain}_rst_q t:\$dff %i
connect -port \$driver\$${domain}_rst_q D 1'0
opt_dff c:\$driver\$${domain}_rst_q
select -assert-count 0 c:\$driver\$${domain}_rst_q
opt_expr -full
opt_clean
opt_expr -full
opt_clean
opt_expr -full
opt_clean
write_json $build/$domain.json
EOF
  yosys -q -l $build/$domain.log -s $build/$domain.ys > /dev/null 2>&1 \
    || { tail -20 $build/$domain.log; fail "yosys failed on the $domain domain, see $build/$domain.log"; }
done
python3 scripts/reset_flops.py $build/core.json $build/axi.json $build/reset_flops.svh \
  || fail "no reset value list"

# Build the two-state bench with random power-up values
echo "reset_gates: building with $(verilator --version)"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module reset_gates_tb -j $threads \
  --Mdir $build/obj -I$build tests/checks/reset_gates_tb.sv $sources $models > $build/build.log 2>&1 \
  || { tail -30 $build/build.log; fail "verilator failed, see $build/build.log"; }

# Run each seed and judge it by its last line
failed=0
for seed in $seeds; do
  log=$build/seed_$seed.log
  timeout 600 $build/obj/Vreset_gates_tb +verilator+seed+$seed +verilator+rand+reset+2 > $log 2>&1
  status=$?
  last=$(grep -v '^- ' $log | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "reset_gates: PASS" ] && ! grep -q -e '%Error' -e 'Assertion failed' $log; then
    echo "reset_gates: seed $seed passed: $(grep 'reset checks,' $log | sed 's/^reset_gates: //')"
  else
    echo "reset_gates: seed $seed failed with exit code $status, see $log"
    grep -v -e 'reset done' -e 'result matches' $log | head -12
    failed=$((failed + 1))
  fi
done

# On the netlist, tie each registered reset in turn and propagate constants. A flop whose
# input becomes constant has a reset, and every clock gate above it must then be enabled.
[ -f $netlist ] || fail "missing netlist $netlist"
echo "reset_gates: netlist $netlist"
cp $netlist $build/netlist_base.v
for domain in core axi; do
  python3 scripts/reset_gates_netlist.py tie $netlist ${domain}_rst_q_reg $build/netlist_$domain.v \
    || fail "cannot tie the $domain reset in $netlist"
done
for version in base core axi; do
  {
    for vt in LVT SLVT RVT; do
      echo "read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
      for group in SIMPLE AO OA; do
        echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz"
      done
      echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    done
    echo "read_liberty -lib $lib_dir/fakeram_256x128.lib"
    echo "read_verilog $build/netlist_$version.v"
    echo "hierarchy -check -top homer_acq"
    echo "setattr -set keep 1 t:DFF* t:SDF* t:ICG*"
    echo "flatten"
    for pass in 1 2 3; do
      echo "opt_expr -full"
      echo "opt_clean"
    done
    echo "write_json $build/netlist_$version.json"
  } > $build/netlist_$version.ys
  yosys -q -l $build/netlist_$version.log -s $build/netlist_$version.ys > /dev/null 2>&1 &
done
for version in base core axi; do
  wait -n || fail "yosys failed on the netlist, see $build/netlist_*.log"
done
python3 scripts/reset_gates_netlist.py judge $build/netlist_base.json $build/netlist_core.json \
  $build/netlist_axi.json || failed=$((failed + 1))

[ $failed -eq 0 ] || fail "$failed of $(echo $seeds | wc -w) seeds or the netlist failed"
echo "$name: PASS"
