#!/usr/bin/env bash
# The testbench's allowance run at several lane FIFO depths and allowances, one line each.
# usage: scripts/allowance_sweep.sh OUT "DEPTH BASE PER_ROW STALL_AT" ..., STALL_AT -1 for any beat
set -u
out=$1
shift
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

build() {
  local dir=$out/depth$1
  test -x "$dir/obj/Vlfsu_tb" && return 0
  mkdir -p "$dir/rtl"
  sed "s/parameter LANE_FIFO_DEPTH = 24/parameter LANE_FIFO_DEPTH = $1/" rtl/lfsu_top.v >"$dir/rtl/lfsu_top.v"
  grep -q "parameter LANE_FIFO_DEPTH = $1\$" "$dir/rtl/lfsu_top.v" || return 1
  verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -DFUNCTIONAL --top-module lfsu_tb -Mdir "$dir/obj" -o Vlfsu_tb \
    "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_*_core_behavioral_bm_bist*.v "$cells"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v \
    "$dir/rtl/lfsu_top.v" $(ls rtl/*.v | grep -v '^rtl/lfsu_top.v$') model/lfsu_model_pkg.sv tb/lfsu_tb.sv \
    >"$out/build_$1.log" 2>&1
}

status=0
for point in "$@"; do
  read -r depth base per_row stall_at <<<"$point"
  build "$depth" || { echo "depth $depth: build failed"; status=1; continue; }
  log=$out/run_${depth}_${base}_${per_row}_${stall_at}.log
  "$out/depth$depth/obj/Vlfsu_tb" +test=allowance +stall_base=$base +stall_per_row=$per_row +stall_at=$stall_at \
    +period_ns=8.5 >"$log" 2>&1
  verdict=$(grep -v '^- ' "$log" | tail -1)
  case $verdict in
    "BENCH PASS"|"BENCH FAIL") ;;
    *) verdict="NO VERDICT"; status=1 ;;
  esac
  printf "depth %2d  %d + %dN  stall at beat %4s  %s  %s\n" "$depth" "$base" "$per_row" "$stall_at" "$verdict" \
    "$(grep -m1 '^frames' "$log")"
done
exit $status
