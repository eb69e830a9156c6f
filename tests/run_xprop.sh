#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
out=build/xprop
rtl_dir=${RTL_DIR:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

rm -rf "$out"
mkdir -p "$out/rtl"
cp "$rtl_dir"/*.sv "$out/rtl/"
if [ $# -gt 0 ]; then
    patch -d "$out" -p1 < "$1"
fi

iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xprop_tb -o "$out/xprop.vvp" \
    tests/xprop_tb.sv "$out"/rtl/*.sv \
    "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$cells"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v \
    > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

timeout 600 vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1 || true
grep -v "^VCD" "$out/run.log" | tail -n 20
tests/judge_run_log.sh "$out/run.log" XPROP
