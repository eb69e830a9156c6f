Detailed route and final stage: first complete pass
=====================================================

The RTL of about 22:48 (LANES = 4) was taken through every stage up to detailed routing and fill, with
timing-driven placement and with the repair after global routing skipped (SKIP_INCREMENTAL_REPAIR = 1) to
try the stages quickly. After the clock tree the repair in POST_CTS_TCL ended at::

    final |       0 |      28 |        4 |      0 |     6 |    +0.0% |   -0.074 |      -31.3 |       -0.1 |      2 | u_update_engi
    final |       0 |    1330 |            0 |    +1.3% |   0.080 |   0.000 | u_tail_fir.g_lane[0].u_lane.active[341]$_DFF_PN0_/SC

Global routing had no overflow (Metal5 at 19.5%), and detailed routing converged with no violation and no
antenna violation in 25 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER TopMetal1 = 0 um.
    Total wire length on LAYER TopMetal2 = 0 um.

=====================  =========
Figure                 Value
=====================  =========
WNS after tree (ns)    -0.074
TNS after tree (ns)    -31.3
Hold after tree (ns)   0.000 with 0.08 margin, 1,330 hold buffers
GRT overflow           0
DRT violations         0
=====================  =========

The final stage then wrote 6_final.odb and its SPEF. Timed from that SPEF at the slow corner alone, with
the SDC as sign-off reads it (scan_en held at 0), the routed block read::

    wns max -0.34
    tns max -3.38
    worst slack min -0.26
    core mean 3.316656795986096

The hold miss at the slow corner and the mean core_clk arrival of 3.3 ns (against 2.7) belong to the
clock tree, which is still the stock one.

Not run: the GDS, the fast corner after routing, and sign-off's own extraction and checks.
The tree is still the stock one, so the insertion delay and skew targets are not judged here.
