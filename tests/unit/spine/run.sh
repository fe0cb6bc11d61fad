#!/bin/sh
# Builds and runs the spine unit benches with Verilator.
set -e
cd "$(dirname "$0")/../../.."
out=build/spine/unit
mkdir -p $out

rtl="rtl/fab_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/ram_2p_64x64.sv rtl/macros/fakeregfile_64x64.sv
     rtl/spine_matcher.sv rtl/spine_regs.sv rtl/spine_crossbar.sv rtl/spine_count_fifo.sv rtl/fab_spine.sv"
flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2"

build() {
  verilator $flags --Mdir $out/$1 -o $1 --top-module $1 $rtl tests/unit/spine/$1.sv > $out/$1.build.log 2>&1
}

run() {
  bench=$1
  shift
  name="$bench $*"
  if timeout 120 $out/$bench/$bench "$@" > $out/last.log 2>&1 && tail -n 20 $out/last.log | grep -q "BENCH PASS" \
     && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" $out/last.log; then
    echo "PASS  $name  $(grep -E '^(slots|grants)' $out/last.log | head -1)"
  else
    echo "FAIL  $name"
    grep -E "ERROR|BENCH FAIL|%Error|Assertion" $out/last.log | head -5
    status=1
  fi
}

status=0
for bench in matcher_tb spine_tb; do
  build $bench
done

# the matcher's slot records are also replayed through the reference model's match
g++ -O2 -std=c++17 -Imodel/refmodel -o $out/match_compare tests/unit/spine/match_compare.cpp model/refmodel/fabric_model.cpp
iterations=$(for name in ITER_AGED ITER_FULL ITER_PARTIAL; do
  sed -n "s/.*localparam int $name *= *\([0-9]*\);.*/\1/p" rtl/fab_pkg.sv
done)

for seed in 1 2 3 4 5; do
  run matcher_tb +seed=$seed +dump=$out/slots_$seed.txt
  if $out/match_compare $iterations < $out/slots_$seed.txt > $out/compare.log; then
    echo "PASS  match_compare seed $seed  $(tail -n 1 $out/compare.log)"
  else
    echo "FAIL  match_compare seed $seed"
    head -n 5 $out/compare.log
    status=1
  fi
done
for seed in 1 2 3; do
  run spine_tb +seed=$seed
done
exit $status
