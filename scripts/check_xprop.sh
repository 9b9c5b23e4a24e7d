#!/bin/bash
# Four-state reset check

name=check-xprop
build=${CHECK_BUILD:-build/checks/xprop}
rtl_dir=${CHECK_RTL_DIR:-rtl}
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "$name: $1"
  echo "$name: FAIL"
  exit 1
}

# Find the tools and sources
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
sources=$(ls $rtl_dir/*.sv 2> /dev/null)
[ -n "$sources" ] || fail "no RTL in $rtl_dir"
models="sim/fakeram_256x128.v $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for file in tests/checks/xprop_tb.sv $models; do
  [ -f $file ] || fail "missing $file"
done
mkdir -p $build
echo "xprop: $(iverilog -V 2>&1 | head -1)"
echo "xprop: RTL from $rtl_dir"

# Compile the design with the kit's clock gate
iverilog -g2012 -o $build/xprop.vvp -s xprop_tb tests/checks/xprop_tb.sv $sources $models > $build/compile.log 2>&1
status=$?
[ $status -eq 0 ] || { cat $build/compile.log; fail "iverilog stopped with exit code $status"; }

# Accept only the known Icarus notes on the sensitivity of always_comb and on the kit's
# specify paths, which a zero-delay run ignores anyway
known='sorry: (constant selects in always_\* processes|ifnone with an edge-sensitive path)'
other=$(grep -v -E "$known" $build/compile.log)
if [ -n "$other" ]; then
  echo "$other" | head -20
  fail "unexpected compiler messages, see $build/compile.log"
fi
echo "xprop: compiled, $(grep -c -E "$known" $build/compile.log) known Icarus limitation notes"

# Run the bench, which prints the verdict as its last line
vvp -n $build/xprop.vvp
status=$?
[ $status -eq 0 ] || fail "vvp stopped with exit code $status"
