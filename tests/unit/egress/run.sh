#!/bin/sh
# ============================================================================
# run.sh  Build and run the egress unit benches
# ============================================================================
set -e
cd "$(dirname "$0")/../../.."
out=build/egress/unit
mkdir -p $out

rtl="rtl/fab_pkg.sv rtl/clock_gate.sv rtl/ram_2p_64x64.sv rtl/macros/fakeregfile_64x64.sv
     rtl/tile_receiver.sv rtl/tile_reassembler.sv rtl/spine_count_fifo.sv rtl/spine_crossbar.sv"
flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4"

build() {
  verilator $flags --Mdir $out/$1 -o $1 --top-module $1 $rtl tests/unit/egress/$1.sv > $out/$1.build.log 2>&1
}

run() {
  bench=$1
  shift
  name="$bench $*"
  if timeout 120 $out/$bench/$bench "$@" > $out/last.log 2>&1 && tail -n 20 $out/last.log | grep -q "BENCH PASS" \
     && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" $out/last.log; then
    echo "PASS  $name"
  else
    echo "FAIL  $name"
    grep -E "ERROR|BENCH FAIL|%Error|Assertion" $out/last.log | head -5
    status=1
  fi
}

status=0
for bench in egress_path_tb count_fifo_tb crossbar_tb; do
  build $bench
done

for test in basic r5 stall random ready; do
  for seed in 1 2 3; do
    run egress_path_tb +test=$test +seed=$seed
  done
done
for test in paced random; do
  for seed in 1 2 3; do
    run count_fifo_tb +test=$test +seed=$seed
  done
done
for seed in 1 2; do
  run crossbar_tb +seed=$seed
done
exit $status
