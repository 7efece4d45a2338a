route-1: first pass to GDS and the first whole sign-off
=======================================================

The placed design was taken through scan stitching, clock trees, global and detailed routing, fill, seal ring and GDS, and the whole sign-off command was started on it. Scan stitching (flow/scan_chains.tcl) built ten chains by location: eight core_clk chains of 1,042 and 1,043 flops, one adc_clk chain of 544 with its falling-edge flops first, and one ring_clk chain of 77. The capture path got matched delays sized from the built adc_clk tree (64 delay cells): the rising-edge capture flops are clocked 1.907 to 1.935 ns after adc_clk and the falling-edge ones 2.602 to 2.638 ns after it at the slow corner. After the tree, with both corners loaded, the flow reported ``worst slack max 0.298`` and ``worst slack min 0.043``.

Global route had no overflow (``Total 3362886 500947 14.90% 0 / 0 / 0``), antenna repair found ``0 net violations``, and detailed routing ended with ``Number of violations = 0.`` at ``Design area 1970203 um^2 58% utilization.`` The growth from 53% is the clock tree (2,746 buffers), 7,997 repair buffers and 1,322 hold buffers.

Timing with extracted parasitics, one corner a session (flow/report_route.tcl):

======================= ========== ==========================================================
Check                   Worst (ns) Where
======================= ========== ==========================================================
func setup, slow        -1.442     u_core.u_phase.u_mul.b_first[10], the half-rate multiplier
func hold, fast         -0.912     out_data[10] against out_clk at its pin
func hold, fast, core   -0.152     u_core.u_phase.g_band[0].held_b[6]
shift setup, slow       +3.293     converter bus at 20 MHz
======================= ========== ==========================================================

The sign-off run on this database passed lock, design, bench, coverage (98.7% of lines, 97.3% of branches), mutants (86.7% and 75%), gatesim, equiv, rtl, structure, size, placement, macros, grid, antenna, power, parasitics, corners, sdc, constrained, exceptions and lvs. It failed crossings (no [[crossing]] entries yet), electrical, slack, clocks, ir (the power sources were given off the supply wires) and routing's top-layer item, which flags the ports at their bond pads. Its figures for slack, as the command read them, are in signoff/pending. DRC broke only fill density rules: AFil.g and GFil.g, because the kit's Activ and poly fill was left out (filler.py with no_activ), and M2Fil.h, M3Fil.h and M4Fil.h in 9, 4 and 1 windows of 800 um around the SRAM column. The standard-cell power on the full_load window was 34.1 mW.

Diagnosis of the main misses, for the next pass:

- Setup: the estimator's multiplier inputs are driven from the cross-product buffer through a select of eight words; after routing that path is 2.3 ns long at the sign-off's reading. A register stage after the select, or the ECO's resizing, is the fix.
- Output hold: out_data and out_clk are launched by the same core_clk edge through matching paths to matching pads, so hold at the pins is near zero before wire differences. Delay on the data outputs, by ECO, is the fix; the output port registers are also clocked 1.2 ns early against the mean, which the port-skew item reports.
- IR: the power sources must be placed on the core ring's TopMetal2 wires at the core pads.

A first ECO stage on this database (flow/eco_outputs.tcl, flow/eco.tcl) put 66 delay cells before the output pads, sized at the fast corner, and ran repair with the extracted parasitics, then routed the changed nets again. By the flow's own report setup moved from -1.442 to -1.273 ns (30 endpoints) and fast-corner hold from -0.912 to +0.023 ns. A second round stopped with ``RSZ-0074`` and produced nothing. The sign-off command has not yet judged the ECO database.
