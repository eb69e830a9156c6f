Release 1.2 reference layout
============================

The reference is release 1.2's first layout with no power change: release 1.1's RTL with GAP_CAUSE merged into the sources, the 1,368 spare cells of ``flow/spares.tsv``, and the feed at the chip's TopMetal2 crossings, on release 1.1's floorplan and flow settings. It was built by ``make eco`` at 2257dcd in an empty build folder (13:15 to 16:24 UTC on 27 December, the flow at 8 threads and the ECO rounds at 14, side by side with attempt 1's run). Every power figure of release 1.2 is judged against it (runs/26_power_attempt_1.rst).

Its sign-off run was ``signoff run signoff/shiso_ec.toml --only power,ir,slack,clocks,electrical --out build/signoff/reference``, from d808e65, whose flow inputs are those of 2257dcd. The breakdown is ``make power-breakdown`` on that run (``27_reference_breakdown_table.rst``, generated).

Runs
----

Two earlier starts were stopped and one attempt run failed (runs.csv):

- a24d2d5 was stopped in the tree stage once the spare list had been written again. In attempt 1's first run, whose SRAM wrapper change moved tail_coef 1.44 um west (its place follows the lanes' synthesized area), ``spare_core_078_buf`` stuck out of its row beside the halo (DPL-0033). The spare groups now keep 30 um clear of every halo (08e64f7).
- 08e64f7 was stopped after placement. Scan chain 15 ended on the ``apb_prdata[13]`` register, whose Q also drives the port, so ``scan_out[15]`` would have shared the port's net and the floorplan check failed. A chain that would end on a port register now swaps it with the nearest earlier register that drives no port (ed6c567).

Power
-----

==========================  ================  ================
Figure                      Release 1.1       Reference (1.2)
==========================  ================  ================
power_mw                    48.760            51.041
clock network mW            27.098            28.918
sequential mW               17.723            18.190
combinational mW            2.417             2.412
macro mW                    1.522             1.521
internal / switching mW     36.751 / 11.989   38.665 / 12.355
leakage mW                  0.021             0.021
workload_energy_nj          291,296           304,923
==========================  ================  ================

The reference spends 2.28 mW more than release 1.1's ECO layout. The 114 spare flip-flops hang on the trees (0.2 mW of register power at the median rate), and the tree was built again for a new placement with 3,069 buffers and muxes against 2,962. This is within the 46.7 to 48.4 mW spread that release 1.0's closing runs gave with no logic change, plus the spares, and it is why a change is judged against this run.

By kind of cell (the breakdown's table):

=====================  ======  ==========  ========  =======
kind                   cells   area um2    total mW  share %
=====================  ======  ==========  ========  =======
clock tree               3069      130020    27.830     54.5
register                10797      685700    18.190     35.6
datapath                60120      542858     2.326      4.6
SRAM                        7      335929     1.521      3.0
clock gate                578       17828     1.136      2.2
hold delay cells         1565       25556     0.037      0.1
=====================  ======  ==========  ========  =======

Every one of the 2,807 tree buffers is a ``sg13g2_buf_16``: 1,022 trunk buffers below the root gate take 13.35 mW and 1,619 leaves 12.18 mW. Core registers with no gate below the root take 11.93 mW. The largest ungated groups are the synthesizer's queue (329 bits, 1.17 mW) and the lanes' multiply-accumulate registers (about 3.9 mW over the four lanes).

Hold delay cells
~~~~~~~~~~~~~~~~

The 1,565 hold delay cells (``sg13g2_dlygate4sd3_1``, 25,556 um2) take 0.037 mW, 0.1% of the block. 1,314 of them sit behind registers, most on scan paths, since the flow repairs shift hold with scan_en free. 206 sit behind input ports. Every port's minimum delay outside the block is 0 ns (doc/integration.rst, port budgets), so an input may change at the mean clock arrival of the registers that capture it, and the registers of the later part of the tree then need delay on the input's path. On the AFE ports the budget counts from the afe_clk pin, while the AFE tree adds its own insertion at the registers. Removing these cells would save nothing that shows in the total, and changing the port budgets is not allowed, so they stay.

Supply and IR
~~~~~~~~~~~~~

Fed at the 351 VDD and 410 VSS crossings of the committed feed (offset 0), the drop is 0.1306% (1.567 mV), against the block's share of 0.2%.

Timing and clocks
-----------------

========================  ==========================  =======================================================================
Check                     Reference                   Worst
========================  ==========================  =======================================================================
func setup                +0.0248 slow, +1.884 typ,   ``g_lane[1].coef_pick[0]`` to ``g_lane[0].u_swap_gate_21`` GATE (slow)
                          +2.646 fast
func hold                 +0.124 slow, +0.079 typ,
                          +0.041 fast
shift setup / hold        +12.222 slow / +0.051 fast
recovery / removal        +1.847 (func slow) /
                          +0.251 (func fast)
sign-off's clocks         15 of 16                    shift port skew at the slow corner 1.2232 ns (limit 1.2), 4 of 4,996 port registers
sign-off's electrical     fanout missed               eight core tree buffers (``clkbuf_3_*_0_core_gclock_regs``) with 16 loads (limit 8)
========================  ==========================  =======================================================================

The reference is the baseline for power only, and it was not closed: its tree builder left the same eight buffers over the fanout limit as attempt 1's, and the AFE side's shift arrival came 1.22 ns before the scan_clk mean at four registers. The ECO round that splits those buffers (``mend``, flow/eco.tcl) came after this run.
