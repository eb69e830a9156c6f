#!/bin/bash
# Extracts ODB into STEM.typ.spef, STEM.slow.spef and STEM.fast.spef.
set -euo pipefail
odb=$1
stem=$2
EXTRACT_ODB=$odb EXTRACT_SPEF=$stem openroad -no_init -threads 4 -exit "$(dirname "$0")/extract.tcl" > "$stem.extract.log" 2>&1 \
  || { tail -5 "$stem.extract.log"; echo "extract: openroad failed on $odb"; exit 1; }
grep -q '^\*C_UNIT 1 PF$' "$stem.typ.spef" || { echo "extract: $stem.typ.spef has no unit capacitance line"; exit 1; }
sed 's/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/' "$stem.typ.spef" > "$stem.slow.spef"
sed 's/^\*C_UNIT 1 PF$/*C_UNIT 0.88 PF/' "$stem.typ.spef" > "$stem.fast.spef"
echo "extract: $stem.{typ,slow,fast}.spef from $odb"
