route-2: fitted wire model and registered band select
=====================================================

This pass starts from the RTL of af60376, whose phase estimator holds its lowest pending element one hot in a register, and runs the flow with the wire model fitted to route-1's sign-off extraction (flow/set_rc.tcl), slew and capacitance margins of 20% and a setup margin of 0.25 ns. The diagnosis that led to both is in :doc:`route-1`.

Placement met setup with the fitted model: ``PLACE setup WNS 0.025 ns, TNS 0.000 ns at the slow corner``, with the core_clk class at +0.296 ns (``u_core.u_seq.tap_xprod``), and global routing of the placed design had no overflow (``Total 3011591 445473 14.79% 0 / 0 / 0``). After the clock tree and its repair at both corners the flow reported ``worst slack max 0.167`` and ``worst slack min 0.076``. The capture path took 66 delay cells, with the rising-edge flops clocked 2.001 to 2.018 ns after adc_clk at the slow corner.

Global routing of the tree had no overflow either (``Total 3362886 500264 14.88% 0 / 0 / 0``). Timing read from the global routes was far worse than at the tree: ``Found 115 endpoints with setup violations`` and a worst slack of -1.073 ns, which shows that the fitted model now sees the long nets round the SRAM column. The stock repair at that stage brought setup to +0.246 ns, with 293 buffers from repair_design and 39 from repair_timing, but could not repair hold on the estimator's band registers (-0.464 ns at ``u_core.u_phase.g_band[1].held_a[7]``, ``RSZ-0064``), and the incremental route after it ended with ``GRT-0116 Global routing finished with congestion``.

The flow now skips the repair after global routing (SKIP_INCREMENTAL_REPAIR = 1) and leaves setup, slew and capacitance to the ECO stage, which repairs from the extracted parasitics of the routed design.

The flow then went on without that repair. Global routing had no overflow, and detailed routing ended with ``Number of violations = 0`` after the antenna rounds, at ``Design area 1973001 um^2 58% utilization``. Timing with the flow's extracted parasitics, one corner a session (flow/report_route.tcl):

======================= ================= ================= ======================================================
Check                   route-1 (ns)      route-2 (ns)      Worst endpoint on route-2
======================= ================= ================= ======================================================
func setup, slow        -1.442            -0.436            u_core.u_phase.u_mul.b_first[8], 10 endpoints, TNS -1.096
func hold, fast         -0.912            -0.845            out_data[10] against out_clk at its pin
func hold, fast, core   -0.152            -0.261            u_core.u_stream.stream_first_word
======================= ================= ================= ======================================================

The fitted model and the registered select took a ns off the worst setup path. What is left is again the estimator's multiplier operands, whose select still reads words held in all four streets. Output hold is closed by the ECO's delay cells, as on route-1. Sign-off on route-2
-------------------

The sign-off command's slack, clocks and electrical checks were run on route-2 before its ECO (``-D eco=lanes4``) and, with routing too, on its ECO database (the configuration's files). Both are partial runs, and no whole run was made. DRC on the filled GDS (flow/fill.py after the kit's filler) gave 0 markers in the density table, against 16 on route-1, and none in the front, wells and five of the six extra tables. The back table holds the kit's recommended pad exit-length markers (Pad.fR_M2 to Pad.fR_TM2, 809), as it did on route-1, where the check still judged only the density rules as failed. The sixth extra table was clean as well, and the drc check passed (``3 of 4 items passed``, the fourth being the pending row that it made obsolete).

================================= ===================== ===================== =====================
Sign-off reading, slow corner     route-1               route-2, before ECO   route-2, after ECO
================================= ===================== ===================== =====================
func setup                        -2.27 ns, 65 endpts   -1.251 ns, 50 endpts  -6.176 ns, 141 endpts
func hold (core)                  -0.14 ns (fast)       -0.536 ns             -1.827 ns
output hold                       -1.51 ns              -1.473 ns             closed by delay cells
slew over the limit               239 pins              169 pins              551 pins (10.06 ns)
capacitance over the limit        122 pins              95 pins               192 pins (872 fF)
fanout over 8                     1 pin                 3 pins                0
clock-pin slew, typical           314 ps, 98 pins       372 ps, 73 pins       1,255 ps, 25 pins
================================= ===================== ===================== =====================

Before its ECO, route-2 is better than route-1 on every item but hold, which the flow no longer repairs after global routing. The worst setup path is still ``u_core.u_phase.pick[7]`` to ``u_core.u_phase.u_mul.b_first[8]``. The ECO made route-2 worse, although its own estimate after repair read +0.117 ns setup and +0.050 ns hold: it split the three clock buffers over the fanout limit (that item now passes), moved 50 leaf buffers next to their sinks, inserted 360 hold buffers and 32 repair buffers, and routed 2,414 nets again. The worst capacitance after it is a line-buffer read register (``u_core.u_band_1.u_line.rdata[30]``, 872 fF against 489 fF on route-1), and the worst clock-pin slew lies on ``u_core.u_band_1.lb_rd_valid``. Which of these edits caused the loss was not found. The flow's extraction (6_final.spef, used by the ECO) and the sign-off extraction were not compared on these nets.


The ECO's loss
--------------

The ECO's log shows the cause. Its detailed_placement legalized every cell (``total displacement 11920.5 u``, ``max displacement 136.6 u``), and every net of a cell that moved lost its wires: ``ECO: wires of 2414 nets removed``. The global router then planned those nets after all the others, in what capacity was left round the column's ends, and the detailed router followed its guides. ``report_wire_length -detailed_route`` on the databases before and after the ECO:

=============================================== ============= ============= ==============================================
Net                                             Before (um)   After (um)    Worst pin at sign-off after the ECO
=============================================== ============= ============= ==============================================
u_core.lb_rd_data[94] (line-buffer read data)   977.10        4,913.93      capacitance 872 fF at its register
_063342_                                        1,747.76      4,868.14      capacitance 812 fF at _142821_/Y
_059755_                                        1,055.90      3,394.70      slew 10.06 ns at _139097_/C1
=============================================== ============= ============= ==============================================

The ECO was run again on route-2's database in three trials (diagnostic runs, with their own output folders):

- Unmoved cells locked around detailed_placement, leaf-buffer moves kept: 58,957 cells locked and 487 nets routed again, but the inputs of the moved leaf buffers became long clock wires (``clknet_4_11_0_u_core.u_phase.g_band[0].band_clk``, 28 um before, 2,231 um after), and check_placement failed on 62 cells off the site grid: the output delay cells of the step before had been locked before they were ever legalized. The lock now leaves out every cell with an unrouted net, and the leaf moves were taken out of flow/eco_clocks.tcl.
- Lock, no leaf moves: 58,399 cells locked, 533 nets routed again. The sign-off command (slack, clocks and electrical only) then read setup -1.262 ns (48 endpoints, ``u_core.u_stream.lb_rd_req[0]`` to a line-buffer SRAM's A_MEN), func hold -0.038 ns at slow and -0.019 ns at fast (one and two endpoints), shift-mode hold -1.396 ns at slow (nine endpoints, each chain's scan input to its first flop), 186 slew pins (worst a line-buffer SRAM's A_ADDR[5], 2.885 ns against 0.595), 108 capacitance pins (506 fF on a hold buffer) and clock-pin slew 370 ps on 80 pins. Against the ECO of 2b64cf4 this is 4.9 ns of setup and 1.8 ns of hold better.
- The same with a global-route adjustment of 0.1 in the ECO in place of 0.3: the rerouted nets came to 131,576 um against 134,160 um, and 26 nets against 31 still grew by more than 300 um. It was not adopted. Those nets are the repaired street-crossing nets themselves (``net13484``, 1,701 um before, 2,842 um after), whose new buffers stand in another street than their loads.

The ECO's own estimate had read +0.117 ns of setup because it read the flow's extraction, which puts the worst setup of the unrepaired database at -0.436 ns where the sign-off extraction puts it at -1.251 ns: the sign-off command sets the cuts to 20 ohm and scales each corner, the flow keeps the technology LEF's cut resistance. From ead4425 the ECO stage runs the sign-off command's parasitics check on the routed database and repairs against its slow and fast SPEF, one per corner; it then started from -1.373 ns of setup and -0.536 ns of hold and estimated +0.033 ns and +0.050 ns after repair. The scan inputs' shift-mode hold, which the flow's constraints do not see (they time the converter bus against adc_clk), gets three delay cells on each core_clk chain in flow/eco_scan.tcl, counted at the slow corner with the shift constraints (+0.216 to +0.301 ns after).

A fourth trial aimed at the clock-pin slew (370 ps at typical on 80 pins, every one on a leaf net whose buffer stands 250 to 1,219 um from its registers, measured with the sign-off extraction in a session of its own): every group of registers more than 200 um from its leaf driver was given a sg13g2_buf_8 of its own at the group's middle (119 groups), ahead of the ECO's repair, on the ECO of ead4425. Sign-off (slack, clocks, electrical) read it worse on every count: clock-pin slew 941.6 ps (11 pins), setup -2.283 ns (105 endpoints), hold -0.456 ns at slow and -0.397 ns at fast (162 endpoints), 231 slew and 119 capacitance pins. The long wire now ran into each new buffer's input over the column's end, and the ECO's reroute detoured it. It was not adopted; the clock-pin slew is left to a change in the tree's construction (leaf buffers kept in the street of their registers), which has not been made.
