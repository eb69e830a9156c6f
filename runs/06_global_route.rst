Global route: first pass
========================

The RTL of 22:00 (LANES = 4) was taken through the clock tree to global routing to try the later stages.
After the tree, the repair in POST_CTS_TCL ended at::

    final |      23 |     542 |       95 |      0 |    29 |    +0.2% |   -1.674 |     -113.1 |    -1157.2 |   1035 | u_afe_bridge.u_tx_fifo.words\[7\]\[11\]$_DF
    [INFO RSZ-0032] Inserted 1283 hold buffers.

The worst endpoints were scan enables of the AFE FIFO: the flow's reading of the SDC timed scan_en
against core_clk, so the bound between core_clk and afe_clk (8.333 ns) applied to its tree. The flow now
bounds scan_en itself, four core periods into every domain, with no hold check; sign-off still holds it
constant.

Global routing had no overflow on Metal2 to Metal5::

    Metal2          237827        129363           54.39%             0 /  0 /  0
    Metal3          417733        232605           55.68%             0 /  0 /  0
    Metal4          587306         99360           16.92%             0 /  0 /  0
    Metal5          709404        145843           20.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5802271 um

The repair after global routing was still at -0.817 ns after 2,570 moves when the run was stopped to
rerun placement with the settings of run 07. Detailed routing, extraction and the final stage were not run.
