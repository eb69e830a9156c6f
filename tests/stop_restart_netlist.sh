#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
netlist=${1:?usage: tests/stop_restart_netlist.sh NETLIST [FAULT_MODULE]}
fault=${2:-}
out=build/stop_restart_netlist/${fault:-final}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
root_gate='\u_run_control.u_root_gate.u_cell'
core_mux='\u_run_control.u_core_mux.u_cell'

rm -rf "$out"
mkdir -p "$out"
[ -s "$netlist" ] || { echo "stop_restart_netlist: no netlist at $netlist"; exit 1; }

# PROBE NETS
# Net on one pin of one instance
pin_net() {
    INSTANCE=$1 PIN=$2 awk '
        BEGIN { instance = ENVIRON["INSTANCE"]; pin = ENVIRON["PIN"] }
        index($0, " " instance " ") { inside = 1; found++ }
        inside { text = text $0 }
        inside && /\);/ { inside = 0 }
        END {
            if (found != 1) { exit 1 }
            start = index(text, "." pin "(")
            if (start == 0) { exit 1 }
            rest = substr(text, start + length(pin) + 2)
            net = substr(rest, 1, index(rest, ")") - 1)
            sub(/^ +/, "", net)
            sub(/ +$/, "", net)
            if (net == "") { exit 1 }
            print net
        }' "$netlist"
}

gated_net=$(pin_net "$root_gate" GCLK) || { echo "stop_restart_netlist: no single $root_gate with GCLK"; exit 1; }
core_net=$(pin_net "$core_mux" X) || { echo "stop_restart_netlist: no single $core_mux with X"; exit 1; }
printf 'assign gated_probe = dut.%s ;\nassign core_probe = dut.%s ;\n' "$gated_net" "$core_net" \
    > "$out/stop_restart_netlist_probes.svh"
echo "stop_restart_netlist: gated clock $gated_net, core clock $core_net"

# CELL MODELS
# Flop and latch outputs get 0.1 ns so that a zero-delay clock tree cannot race a flop's new Q
# into the next flop on the same edge. The kit's models carry only zero specify delays.
sed -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/buf (Q_N, int_fwire_IQN);/buf #(0.1) (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"
delayed=$(grep -c 'buf #(0.1) (Q, int_fwire_IQ);' "$out/sg13g2_stdcell_delayed.v" || true)
[ "$delayed" -gt 0 ] || { echo "stop_restart_netlist: no flop output found in the cell models"; exit 1; }

# NETLIST COPY
if [ -n "$fault" ]; then
    grep -q "^module $fault " "tests/$fault.v" || { echo "stop_restart_netlist: no module $fault"; exit 1; }
    sed "s/^\( *\)sg13g2_slgcp_1 \\\\u_run_control\\.u_root_gate\\.u_cell /\1$fault \\\\u_run_control.u_root_gate.u_cell /" \
        "$netlist" > "$out/netlist.v"
    grep -q "^ *$fault " "$out/netlist.v" || { echo "stop_restart_netlist: root gate not replaced"; exit 1; }
    fault_model="tests/$fault.v"
else
    cp "$netlist" "$out/netlist.v"
    fault_model=
fi

# COMPILE AND RUN
iverilog -g2012 -DFUNCTIONAL -DNETLIST_PROBES -DGATED_CLOCK=gated_probe -I "$out" \
    -s stop_restart_tb -o "$out/stop_restart.vvp" \
    tests/stop_restart_tb.sv "$out/netlist.v" $fault_model \
    "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$out/sg13g2_stdcell_delayed.v" "$cells"/sg13g2_udp.v \
    > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

start=$(date +%s)
status=0
timeout "${STOP_RESTART_SECONDS:-900}" vvp -n "$out/stop_restart.vvp" > "$out/run.log" 2>&1 || status=$?
echo "stop_restart_netlist: vvp exit $status after $(( $(date +%s) - start )) s"
grep -v "^VCD" "$out/run.log" | tail -n 20
[ "$status" -eq 0 ] && tests/judge_run_log.sh "$out/run.log" STOP_RESTART
