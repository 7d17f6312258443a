#!/usr/bin/env bash
# The testbench's allowance run at several lane FIFO depths and stall patterns, one line each.
# usage: scripts/allowance_sweep.sh OUT JOBS "DEPTH BASE PER_ROW STALL_AT [FIRST_AT [SEED]]" ...
#   STALL_AT: the beat of each spectrum at which stall cycles are taken, -1 for any beat (the
#             first beat that the greedy pattern meets), -2 for one random beat in each spectrum
#   FIRST_AT: the beat at which the first long stall starts (default: as STALL_AT)
#   SEED:     the bench's random seed (default 1)
set -u
out=$1
jobs=$2
shift 2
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

one() {
  read -r depth base per_row stall_at first_at seed <<<"$1"
  first_at=${first_at:--3}
  seed=${seed:-1}
  log=$out/run_${depth}_${base}_${per_row}_${stall_at}_${first_at}_${seed}.log
  "$out/depth$depth/obj/Vlfsu_tb" +test=allowance +stall_base=$base +stall_per_row=$per_row +stall_at=$stall_at \
    +stall_first_at=$first_at +seed=$seed +period_ns=8.5 >"$log" 2>&1
  verdict=$(grep -v '^- ' "$log" | tail -1)
  case $verdict in
    "BENCH PASS"|"BENCH FAIL") ;;
    *) verdict="NO VERDICT" ;;
  esac
  printf "depth %2d  %d + %dN  first stall at beat %4s, later at %4s  seed %3s  %s  %s\n" "$depth" "$base" \
    "$per_row" "$first_at" "$stall_at" "$seed" "$verdict" "$(grep -m1 '^frames' "$log")"
}
export -f one
export out

status=0
for depth in $(for point in "$@"; do echo "$point" | awk '{print $1}'; done | sort -un); do
  build "$depth" || { echo "depth $depth: build failed"; status=1; }
done
printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'one "$@"' _ {} >"$out/lines.txt"
sort -k2,2n -k3,3n "$out/lines.txt"
grep -q "NO VERDICT" "$out/lines.txt" && status=1
exit $status
