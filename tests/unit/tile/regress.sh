#!/bin/sh
# Tile unit runs; the overrun run must stop on the stripe-slot check.
cd "$(dirname "$0")"
status=0

run() {
  expect=$1
  shift
  result=$(./run.sh "$@" 2>&1 | grep -E "BENCH PASS|BENCH FAIL|Assertion failed" | head -1)
  case "$expect:$result" in
    pass:*"BENCH PASS"*)       echo "ok      $*" ;;
    assert:*"Assertion failed"*) echo "ok      $*  (check fired)" ;;
    *)                         echo "FAILED  $*  $result"; status=1 ;;
  esac
}

run pass   tile_ingress_tb +test=random +seed=1
run pass   tile_ingress_tb +test=random +seed=2 +grant=30 +gap=0 +dests=2
run pass   tile_ingress_tb +test=random +seed=3 +grant=90 +gap=8 +dests=8
run pass   tile_ingress_tb +test=random +seed=4 +grant=15 +gap=1 +dests=1 +timeout=1
run pass   tile_ingress_tb +test=random +seed=5 +grant=50 +gap=2 +dests=4 +timeout=20
run pass   tile_ingress_tb +test=random +seed=6 +grant=100 +gap=0 +dests=8 +timeout=255
run pass   tile_ingress_tb +test=sweep
run pass   tile_ingress_tb +test=stale
run pass   tile_ingress_tb +test=stale +stall=3 +seed=7
run pass   tile_ingress_tb +test=relink
run pass   tile_ingress_tb +test=expire
run pass   tile_egress_reset_tb +seed=1
run pass   tile_egress_reset_tb +seed=2 +first=1 +last=31 +lengths=2 +between=1
run pass   tile_egress_slot_tb +stripes=4
run pass   tile_egress_slot_tb +stripes=8 +credit_gap=2
run assert tile_egress_slot_tb +stripes=5
exit $status
