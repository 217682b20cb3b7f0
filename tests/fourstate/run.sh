#!/bin/bash
# Four-state simulation of the RTL with Icarus; exits non-zero unless every output is known.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${FOURSTATE_RTL:-$root/rtl}
out=${FOURSTATE_OUT:-$root/build/fourstate}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

# The kit's cell models draw "sorry" notes for their specify blocks, which carry no function.
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s mlsd_fourstate_tb \
    "$rtl/mlsd_pkg.sv" "$rtl/mlsd.sv" $(ls "$rtl"/mlsd_*.sv | grep -v '/mlsd_pkg.sv$') \
    "$root/tb/fakeregfile_64x64.sv" "$cells" "$root/tests/fourstate/mlsd_fourstate_tb.sv" \
    > "$out/build.log" 2>&1; then
  grep -m 10 "error:" "$out/build.log"
  echo "FOURSTATE FAIL: the RTL does not build in Icarus (see $out/build.log)"
  exit 1
fi

timeout 600 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
code=$?
grep -m 12 "FOURSTATE" "$out/run.log"
if [ $code -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$out/run.log" || grep -q "FOURSTATE FAIL" "$out/run.log"; then
  echo "FOURSTATE FAIL: see $out/run.log"
  exit 1
fi
exit 0
