#!/bin/sh
# Judges the log of an Icarus bench: tests/judge_run_log.sh LOG NAME.
#
# The bench prints "NAME: resets released" once it has released every reset. Before that line the
# synthesizer's assertions and unique cases see pipeline registers that have no reset and are still
# unknown in four-state simulation, so Icarus reports them at the first gated edge; they are counted
# and shown, not judged. From that line on, any ERROR or WARNING that Icarus prints (a failed
# assertion, an unhandled unique or priority case) fails the run. The run passes only with the
# release line, a "NAME PASS" line, no "NAME FAIL" line and no such report after the release.
set -eu

log=$1
name=$2
bench=$(echo "$name" | tr '[:upper:]' '[:lower:]')

[ -s "$log" ] || { echo "$bench: no log at $log"; exit 1; }

awk -v marker="$bench: resets released" -v bench="$bench" '
  $0 == marker { released++; next }
  /^(ERROR|WARNING):/ {
    if (released) { after++; if (after <= 5) print bench ": after the release: " $0 }
    else before++
  }
  END {
    if (released != 1) { print bench ": the log has " released + 0 " release lines, not one"; exit 1 }
    printf "%s: %d assertion or case reports before the resets were released (unknown pipeline state, not judged), %d after\n", bench, before, after
    exit (after > 0)
  }' "$log"

grep -q "^$name PASS\$" "$log" || { echo "$bench: no '$name PASS' line"; exit 1; }
! grep -q "$name FAIL" "$log" || { echo "$bench: the log has a '$name FAIL' line"; exit 1; }
