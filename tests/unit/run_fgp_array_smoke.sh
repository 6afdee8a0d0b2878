#!/bin/sh
# Runs the top-level smoke bench with Icarus, with one stuck bit for the MBIST run.
# RESETS=1 adds a reset of each domain alone with traffic after each, about a minute more.
set -e
cd "$(dirname "$0")/../.."
out=build/top/unit
stdcells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $out
iverilog -g2012 -o $out/fgp_array_smoke.vvp -s fgp_array_smoke_tb \
  tests/unit/fgp_array_smoke_tb.v rtl/top/*.v rtl/lane/*.v rtl/common/*.v tb/models/fakeram7_256x32.v \
  -l $stdcells/asap7sc7p5t_SEQ_RVT_TT_220101.v -l $stdcells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
extra=
if [ -n "$RESETS" ]; then
  extra=+resets
fi
vvp -n $out/fgp_array_smoke.vvp +case=${CASE:-tests/cases/short} +mbist +fault $extra > $out/smoke.log
grep -E "ERROR|FIGURE|PASS|FAIL" $out/smoke.log
# A failed assertion of the RTL (Icarus prints ERROR: and goes on) fails the run.
! grep -q "^ERROR: \|^FATAL: " $out/smoke.log
grep -q "SMOKE PASS" $out/smoke.log
