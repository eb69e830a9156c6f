Sign-off of main's RTL: layout run 32
=====================================

Run 32 is the layout of 3f2598c's RTL, the RTL of main since that commit, built for ``make signoff`` from an empty build folder, because this machine had none of the earlier runs' build folders. Its flow inputs are run 31's (runs/31_band_stall.rst), and it runs at the same thread count, so its stages should repeat run 31's.

Run
---

``make signoff FLOW_THREADS=12`` started at 06:25 UTC on 31 December in a clean clone of f10e841 whose build folder was empty. It builds the flow to GDS, the ECO rounds, and then sign-off's recording run with the own checks beside it and the current-density check after it.
