#!/bin/sh
# run.sh BENCH [plusargs...]   BENCH is tile_ingress_tb, tile_egress_slot_tb or tile_egress_reset_tb
set -e
cd "$(dirname "$0")/../../.."
bench=$1
shift
out=build/tile/unit/$bench
mkdir -p $out

files="rtl/fab_pkg.sv rtl/clock_gate.sv rtl/ram_2p_128x64.sv rtl/ram_2p_64x64.sv"
files="$files rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_64x64.sv"
for unit in tile_ingress tile_striper tile_voq tile_sender tile_receiver tile_reassembler bargello_tile; do
  if [ -f rtl/$unit.sv ]; then
    files="$files rtl/$unit.sv"
  else
    files="$files build/tile/stubs/$unit.sv"
  fi
done
files="$files tests/unit/tile/$bench.sv"

stale=$(find $files -newer $out/V$bench 2>/dev/null | head -1)
if [ ! -x $out/V$bench ] || [ -n "$stale" ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
    --top-module $bench -Mdir $out $files > $out/build.log 2>&1 \
    || { tail -30 $out/build.log; exit 1; }
fi
$out/V$bench "$@"
