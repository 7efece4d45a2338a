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

Second reading of route-1
-------------------------

The sign-off reports of route-1 were read again path by path. Every failing setup path, most of the slew and capacitance misses and the worst clock-pin slews share one cause: nets that leave one street between SRAMs for another. Metal1 to Metal4 are blocked over the SRAMs, so such a net runs out of its street to the column's end, along the floor and back. The placer sees only the straight distance. Net ``_060414_`` on the estimator's path has 360 um between its pins and 1,385 um of routed wire (Metal3 527 um, Metal5 493 um, Metal4 241 um, Metal2 121 um), and a single ``sg13g2_o21ai_1`` drove it with a 4.6 ns transition.

The flow repaired those nets as if they were a third as heavy. Its wire model was the platform's, which puts Metal5 at 0.086 fF/um and each cut at 2 ohm. A fit of the sign-off extraction of route-1 (slow corner, 27,425 nets over 20 um, per-layer routed lengths from the DEF) gives:

========= ============== ================= ============
Layer     Platform fF/um Extracted fF/um   Extracted ohm/um
========= ============== ================= ============
Metal2    0.169          0.157             0.44
Metal3    0.183          0.208             0.44
Metal4    0.166          0.187             0.44
Metal5    0.086          0.224             0.44
cut       2 ohm          20 ohm            n/a
========= ============== ================= ============

The fitted values now stand in flow/set_rc.tcl, which the flow reads in place of the platform's file (LAYER_PARASITICS_FILE), as do the ECO and the placement report. At global route of route-1, net ``_060414_`` read 161 fF with the platform's values, against 310 fF in the sign-off extraction. Repair also runs with 20% slew and capacitance margins and a 0.25 ns setup margin.

The clock-pin slew of 313 ps at the typical corner has the same cause. The leaf buffer of ``u_core.u_phase.g_band[0].band_clk`` was legalized at y = 994 um in the street of band 1, while its sinks stood at y = 1,372 to 1,433 um in the street of band 2, and its net was routed 1,420 um long. The estimator had been spread over all four streets and the east floor (flops counted on place-2: 562 on the east floor, 492 in the streets). Keeping the estimator, the stream engine and the output port out of the streets, by a region on the east floor, is the structural fix. Their cells were found by name for the registers and by fanout cone for the logic (11,894 cells, 0.195 mm2 before repair, on a floor of 0.558 mm2). Two trials of global placement on the floorplan of this run did not give a placement: with the region inclusive, the region's own placement diverged (``GPL-0305``), and with it exclusive after an initial placement only, the legalizer stopped (``DPL-0017 cannot place instance``). The fence is therefore not in the flow.

The estimator's select now starts from a register: the lowest pending element is held one hot (``pick``), computed a cycle ahead from the next pending set, so that the priority search no longer lies in front of the select across the four bands. The cycle behaviour is unchanged (bench_pair_cycles stays 21,802).

On the ECO database, with the [[crossing]] entries and the power sources on the core ring, the crossings check passed and the IR check passed. Routing's top-layer item still flags the 49 signal ports at their bond pads on TopMetal2.
