Floorplan: power grid channels
==============================

The first floorplan of the full RTL at LANES = 6 stopped in the power grid step::

    [WARNING PDN-0178] Remaining channel (1002.2400, 634.8200) - (3996.9600, 650.3800) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The standard-cell grid then had Metal5 straps along the strip as well as the TopMetal1 straps across it.
Metal1 rails and Metal5 straps run in the same direction, so they never meet, and every via stack from a
rail to TopMetal1 that passed under a Metal5 strap of the other net was blocked. The rails under each
Metal5 strap were left without a connection.

The Metal5 straps were taken out of the standard-cell grid. Metal5 now carries supply only in the SRAM
grid, where it crosses the macros' Metal4 pins and joins TopMetal1, and stays free for signals in the
logic band. The next floorplan built its grid without a channel warning.

=====================  ==========  =========
Figure                 Before      After
=====================  ==========  =========
Unrepaired channels    15          0
Floorplan stage        failed      passed
=====================  ==========  =========
