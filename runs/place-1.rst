place-1: first placement, rounding path from the sequencer
==========================================================

The first placement of the integrated RTL at LANES = 8 (1,893.6 um core, 53% utilization) reached global route with no overflow (13.6% usage), but setup failed by 6.9 ns on one class of path. The report (3_place_timing.rpt, group core_clk) gave::

    Startpoint: u_core.u_seq.pair_shift[0]$_DFF_PN0_
    Endpoint: u_core.u_band_2.sum_i[25]$_DFF_PN0_
         3    0.240    1.511    1.315    1.315 ^ u_core.u_seq.pair_shift[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    ...
                                        14.821   data arrival time
                                        -6.876   slack (VIOLATED)

Diagnosis: the pair's rounding shift is held in the sequencer, on the east floor, and fans out to the rounding constant, the 27-bit rounding add and the shift-and-saturate units of all four bands across the macro column. The first 9 ns of the path are buffering and wire; the add itself takes about 4 ns.

Fix: each band loads the shift and its rounding constant into local registers at the start of every tap run (commit 48b4df8). The shift is constant through a pair, so the local copy is always current when the rounding runs 37 cycles later. The band bench against the reference model passed at both LANES values after the change.

========================= =================== ====================================
Run                       core_clk WNS (ns)   Worst core_clk endpoint
========================= =================== ====================================
place-1, LANES = 8        -6.876              u_core.u_band_2.sum_i[25]
place-2, LANES = 4        +0.555              u_core.u_phase.phase[11]
========================= =================== ====================================

The second run also changed LANES, so the table shows the class gone, not the fix alone.
