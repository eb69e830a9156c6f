#!/bin/sh
set -u

cd "$(dirname "$0")/../.."
odb=${SCAN_ODB:-build/flow/results/ihp-sg13g2/shiso_ec/base/3_place.odb}
out=${SCAN_OUT:-build/scan_shift/pass}
fault=${1:-}
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
started=$(date +%s)

fail() {
    echo "scan-shift: $1"
    echo "SCAN_SHIFT FAIL"
    exit 1
}

[ -f "$odb" ] || fail "no database $odb"
if [ -n "$fault" ]; then
    [ -f "$fault" ] || fail "no fault script $fault"
fi
rm -rf "$out"
mkdir -p "$out"

# NETLIST AND CHAINS
SCAN_ODB=$odb SCAN_FAULT=$fault SCAN_CHAINS=$out/chains.svh SCAN_NETLIST=$out/shiso_ec.v \
    timeout 600 openroad -no_init -no_splash -threads 4 -exit tests/scan_shift/netlist.tcl > "$out/netlist.log" 2>&1 \
    || { tail -n 20 "$out/netlist.log"; fail "netlist could not be written"; }
grep -E "^scan (chain|flip-flops)" "$out/netlist.log"
[ -f "$out/chains.svh" ] && [ -f "$out/shiso_ec.v" ] || fail "netlist or chain table missing"

# CELL MODELS
# The clock gate's liberty entry has no function, so read_liberty leaves it out and a model of its own
# is compiled instead. The SRAMs are disabled in shift and stay empty.
cells=$libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$cells" ] || fail "no library $cells"
srams=""
for size in 256x16 256x32 512x32 64x64; do
    lib=$libs/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
    [ -f "$lib" ] || fail "no library $lib"
    srams="$srams read_liberty -lib $lib;"
done
timeout 300 yosys -q -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; fail "cell models could not be made"; }
timeout 300 yosys -q -p "$srams write_verilog -noattr -blackboxes $out/srams.v" \
    >> "$out/cells.log" 2>&1 || { cat "$out/cells.log"; fail "SRAM models could not be made"; }

# SIMULATION
timeout 900 verilator --binary --timing -j 8 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique -CFLAGS -O1 -I"$out" --Mdir "$out/obj" -o scan_shift \
    tests/scan_shift/scan_shift_tb.sv tests/scan_shift/sg13g2_slgcp_1.v "$out/cells.v" "$out/srams.v" "$out/shiso_ec.v" \
    > "$out/compile.log" 2>&1 || { tail -n 30 "$out/compile.log"; fail "simulation could not be built"; }
timeout 600 "$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 > "$out/run.log" 2>&1
status=$?
grep -E "^chain|^chains|^SCAN_SHIFT" "$out/run.log"
echo "scan-shift: $(( $(date +%s) - started )) s"
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^SCAN_SHIFT PASS$" "$out/run.log" && exit 0
grep -q "^SCAN_SHIFT FAIL$" "$out/run.log" && exit 1
fail "no verdict in $out/run.log"
