Release 1.0.1: sign-off's time-outs for the kit's extra DRC decks
=================================================================

``make signoff`` of release 1.0 (b364a82, layout and sources of 72055da) ran once on another machine of the same kind from a clean checkout with an empty build folder. The flow rebuilt release 1.0's layout exactly, and the recording run wrote a ``runs/signoff.csv`` equal to the committed one, but the verdict was::

   SIGNOFF FAIL shiso_ec (not signed off): 27 passed; failed: drc
   error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

Two of the six parts of the kit's extra DRC deck, each run flat on one thread, had no report after sign-off's time-out of 180 minutes for a large layout. DRC took 11,632 s there. In release 1.0's own run (runs/22_release_1_0.rst) the same DRC took 10,479 s, 97% of that time-out, so the verdict depended on the host's speed.

Fix
---

2567c7d sets ``patience = 2`` in ``signoff/shiso_ec.toml``, which doubles every time-out of sign-off, so each DRC deck of a large layout may take 360 minutes, about twice the longest time measured. The extra decks stay in ``make signoff``. No design file, constraint or flow script changed, so the layout is release 1.0's. The same commit takes the build machine's scratch folders out of the run records.

Release 1.0.1 is 2567c7d.

``make signoff`` of 2567c7d
---------------------------

The build folder started empty. ``make eco`` (synthesis to the routed GDS and the ECO rounds) ran from 23:59 to 02:28 UTC in a clean clone of b364a82, on eight threads for the flow and fourteen for the ECO rounds. While it ran, the clone was moved on to 2567c7d, which changes only ``signoff/shiso_ec.toml`` and documents, none of them an input of the flow. ``make signoff`` then ran in that clone of 2567c7d. It found every flow stage and ECO round up to date by its content stamps, and ran sign-off's recording run and the own checks side by side from 02:28 UTC. Other runs (release 1.1's ECO layouts and sign-off runs, and CI) shared the machine during it.

It ended at 05:12 UTC::

   PASS  drc          3 of 3 items passed, 9832 s
   SIGNOFF PASS shiso_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks: 22 passed, 0 failed

DRC ran all 862 rules of the kit's decks with no marker. The time of each deck, from its log's start and its report's end:

==============  ==============  ==========
Deck            Started (UTC)   Time
==============  ==============  ==========
extra0          02:36:43        9,321 s
extra4          02:36:43        8,280 s
extra2          02:36:43        1,232 s
extra1          02:36:43        1,148 s
extra3          02:55:52          918 s
extra5          02:57:16          509 s
front           03:11:11          422 s
back            03:11:11          388 s
wells           03:05:46          323 s
==============  ==============  ==========

The longest part, extra0, took 155 minutes, under the 360 minutes that ``patience = 2`` allows, though the machine ran other work beside it. Every other check passed with release 1.0's figures, and the recording run wrote a ``runs/signoff.csv`` equal to the committed one (no line changed). The own checks gave release 1.0's figures too: core_clk 2.497 to 2.907 ns, mean 2.681 ns, skew 0.411 ns slow and 0.181 ns fast; gated phase worst 4.068 ns slow.

Release run
-----------

``signoff run signoff/shiso_ec.toml --release`` ran in a second clean clone of 2567c7d, whose build folder was a copy of the first clone's ``build/flow`` with its content stamps (``make eco`` found every stage up to date), from 04:10 to 04:37 UTC::

   PASS  drc          3 of 3 items passed, 1596 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS shiso_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record compared was the committed ``runs/signoff.csv`` of release 1.0, which the recording run above reproduces (setup slack +0.1486 ns, hold slack +0.034691 ns, 48.437 mW, 118,040 synthesized cells). A release of over 10,000 cells leaves the extra decks out, so DRC ran the kit's main rules only.
