# One spare flip-flop is dropped from the spare list, so it stays in the layout as a scan flip-flop that
# is on no chain and not listed.
dict unset spares spare_core_001_flop
