#!/bin/bash
# Reruns the flush-handshake reset probe of runs/22_release_1_0.rst (not part of the bench or of CI).
# It needs the SRAM models that sign-off's bench build writes: run 'make bench' first.
# Output in build/probes/flush_sweep; the last lines say whether the run passed and which handshake
# states the resets met. With FLUSH_SWEEP_LOG set, it only judges that log (its fault cases: a log
# without the resets in one state, and a failed run).
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/probes/flush_sweep
log=${FLUSH_SWEEP_LOG:-$out/run.log}
if [ -z "${FLUSH_SWEEP_LOG:-}" ]; then
models=build/signoff/bench/bench/models.sv
[ -s "$models" ] || { echo "flush_sweep: no $models; run 'make bench' first"; exit 1; }
rm -rf "$out"
mkdir -p "$out/tb"
cp tb/*.sv "$out/tb/"
patch -s -d "$out" -p1 < runs/probes/flush_sweep.patch
cp "$models" "$out/models.sv"
files=$(python3 -c "import json;d=json.load(open('design.json'));print(' '.join(d['files']+d['bench']['files']))" | sed "s# tb/# $out/tb/#g")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module shiso_ec_tb \
  -o bench --x-initial unique --x-assign unique --output-split 5000 --output-split-cfuncs 500 \
  -Imodel -I"$out/tb" -Irtl -I. "$out/models.sv" $files > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= >> "$out/build.log" 2>&1
"$out/obj/bench" +verilator+seed+1 +test=flush_sweep +period_ns=8.333 > "$out/run.log" 2>&1 || true
fi
[ -s "$log" ] || { echo "flush_sweep: no log at $log"; exit 1; }
for sweep in afe-after-core core-after-afe core-after-core; do
  echo "flush_sweep: $sweep, resets by core/AFE state:" \
    $(grep "^PROBE $sweep " "$log" | awk '{print $6 "/" $8}' | sort | uniq -c | awk '{print $2 " x" $1}')
done
grep -v '^PROBE\|^- ' "$log" | tail -n 4
seen=$(grep '^PROBE ' "$log" | awk '{print $6}' | sort -u | tr -d '\n')
[ "$seen" = "01234" ] || { echo "flush_sweep: the resets met core states $seen, not all five"; exit 1; }
grep -q '^BENCH PASS$' "$log" || { echo "flush_sweep: no BENCH PASS line"; exit 1; }
