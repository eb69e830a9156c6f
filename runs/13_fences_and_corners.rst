Fixed outline, APB fence and corner parasitics
==============================================

The outline and every pin were frozen at the release layout's positions, and the flow was changed so that each repair step sees what sign-off measures. The flow then ran from synthesis to global route twice (``build/flow_try`` and ``build/flow_try2``, eight threads, the working tree's RTL with the lanes' arrays packed).

Changes ahead of the first try:

- ``DIE_AREA`` and ``CORE_AREA`` are set to the release layout's 3,837.24 x 786.24 um die and 3,814.1 x 763.6 um core, and ``flow/place_pins.tcl`` puts each of the 333 pins back at its handed-over layer, centre and size (``flow/pin_positions.tcl``, written by ``scripts/pin_positions.tcl`` from the release layout). The I/O placer no longer runs.
- ``flow/set_rc.tcl`` replaces the platform's single set of wire parasitics. Each corner now carries sign-off's scaling of the extraction (capacitance x1.12 at the slow corner, x0.88 at the fast) and sign-off's 20 ohm cut resistance for Via1 to Via4, against the platform's 2 ohm.
- An exclusive fence holds the APB bank's own registers, and every cell that feeds only them, at the west end under the APB pins (``flow/fences.tcl``). The core side of its crossings (``u_core_port``) stays free.
- With every pin fixed, the flow skips its placement without pins, so ``flow/scan.tcl`` runs that placement itself before it stitches the chains by location.

First try
---------

A second fence for the run controller at the middle of the south edge stopped the placement's timing-driven buffering::

    [CRITICAL RSZ-2008] buffering pin _168303_/Y: wire step options empty

The pin drives ``core_reset_n`` (4,213 loads), and the first placement had left its inverter inside that fence without being a member. The run controller's fence was dropped. Its core mux and root gate are instead put beside the core_clk pin after detailed placement (``flow/post_place.tcl``), and the AFE mux beside the afe_clk pin.

With that change the placement, tree and global route completed. Global route had no overflow (35.9% of the resources used), setup was repaired to +0.05 ns and hold to within the flow's 0.08 ns margin at 6 endpoints. The APB fence held 1,282 cells at 58% of its 67.2 x 624.8 um.

Two findings from reading the result:

- The core_clk mean at the tree stage read 3.714 ns at the slow corner, 1 ns over the 2.7 ns target. The clock path of a lane register showed the cause. The tree builder had moved the root gate 390 um north into the strip and the free-running mux 1.4 mm west, so the core_clk pin net got two levels of buffers to reach both muxes and the mux drove 390 um of wire (0.43 ns for the mux, 0.48 ns for the root gate against 0.21 and 0.44 ns in the release layout). Both muxes and the root gate are now set FIRM beside the pin ahead of the tree (``flow/clone_gates.tcl``).
- The floorplan check missed ``tail_coef centre from lane middle`` by 499.5 um. The lanes' sample registers lay at mean x of 3,688 (lane 0), 2,953 (lane 1), 2,310 (lane 2) and 3,121 um (lane 3), so the lanes sat in the east half and not on the whole band from grad_snap to tx_ring that the macro script took as the lane row. The script now sizes the lane row from the lanes' cell area (530,000 um2 with the logic that feeds only them) at a density of 0.6 over the band under the north row, west of the AFE bridge, and centres tail_coef on it. Lane 3 also lay east of lanes 1 and 2, out of the shift register's order.

Second try
----------

With the roots held beside the pin and tail_coef placed on the lanes' own row (2,810 to 3,227 um), the floorplan check passed, tail_coef's centre 164.8 um from the lanes' middle. The core_clk mean at the tree stage read 3.500 ns. The lane register's clock path now showed the core_clk pin net still buffered twice to reach the two muxes beside it (0.21 ns), and the root gate, a ``sg13g2_slgcp_1``, driving the trunk's first buffer 370 um away with a 0.70 ns slew (0.66 ns in the gate, 0.38 ns in the buffer). Taking the two pin buffers out and putting a ``sg13g2_buf_16`` beside the root gate read 2.847 ns on the same database (2.500 to 3.069 ns), so both went into ``flow/post_cts.tcl``.

Global route again had no overflow (36.2%). The flow's setup repair took 208 endpoints from -0.159 ns to +0.001 ns and hold repair reached its 0.08 ns margin. The tail_coef SRAM's input slews read at most 0.43 ns at the slow corner (limit 0.595) on the placement estimate.

The lanes still lay out of order along the shift register: lane 0 at 3,703 um, lane 3 at 3,319, lane 2 at 2,487 and lane 1 at 2,294.

Third try: lane fences
----------------------

To put the lanes in order, each lane was given an exclusive fence across the band, lane 0 at the east beside the AFE bridge, each as wide as its cells need at a density of 0.6 under the north row, with 20 um channels between them (``build/flow_try3``). The four fences took 6,000 cells each and lay from 3,352 to 3,703 um (lane 0) down to 2,241 to 2,591 um (lane 3). Global placement ended with each lane group still at an overflow of 0.52 to 0.60, and detailed placement failed::

    [WARNING DPL-0008] Region placement check failed (304).
    [ERROR DPL-0033] detailed placement checks failed.

The 304 cells outside their regions were lane 3's sample and sum registers. The global placer does not spread a group of this size inside its fence, and the legalizer cannot carry cells the distance that is left. The lane fences were taken out again. Lane order stays open, reported by ``make check-floorplan`` and not held.

+--------------------------+------------+------------+--------------+
| Figure                   | First try  | Second try | Release run  |
+==========================+============+============+==============+
| core_clk mean, tree      | 3.714 ns   | 3.500 ns   | not recorded |
+--------------------------+------------+------------+--------------+
| tail_coef from lanes     | -499.5 um  | +164.8 um  | met          |
+--------------------------+------------+------------+--------------+
| GRT overflow             | 0          | 0          | 0            |
+--------------------------+------------+------------+--------------+
| GRT setup after repair   | +0.05 ns   | +0.001 ns  |              |
+--------------------------+------------+------------+--------------+
| APB fence                | 1,282 cells at 58% of 67.2 x 624.8 um  |
+--------------------------+----------------------------------------+
