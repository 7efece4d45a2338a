power-1: full-load power window, IR map and the half-aperture ratio
===================================================================

This record reads signoff-2's final database (the ECO of 41dff93, ``build/flow/results/ihp-sg13g2/lomond_pcp/lanes4_eco/6_final.odb``, sha256 25d74b09, with the flow's 6_final.spef) for power and static IR drop. Nothing in the RTL or the flow was changed. Three things were run on it:

- ``signoff run signoff/lomond_pcp.toml --only power,ir --out build/power/so1`` (``make power-ir``), with the full-load window set in the configuration's [power] table;
- ``make ir-map IR_LABEL="database of 41dff93"``, which draws doc/images/ir_vdd.png and ir_vss.png from that run's ir folder;
- ``scripts/signoff/power_ratios.py`` on the same database and SPEF (the command of ``make power-ratios``, with ``--work build/power/ratios``), whose report now also gives the clock's share, the window of each run and a split of the power by block and by clock subtree.

Full-load window
----------------

The configuration set no window before, so the power and IR checks averaged the whole full_load run (509,507 ns with bring-up, the A firing and the waits between). The B gate, in which all eight elements are busy, is what the specification calls full load. The bench prints the gate's ends as ``FIGURE b_gate_start_ns 311201`` and ``FIGURE b_gate_end_ns 393121``, and the sign-off command takes the name of such a figure for ``from_ns`` and ``to_ns``, so the configuration names them and needs no numbers. The command confirmed the window (``note: activity is counted from 311201 to 393121 ns of the run's 509507``).

================================ ========================== ==========================
Figure (sign-off, typical)       signoff-2, whole run       so1, B gate (81,920 ns)
================================ ========================== ==========================
power_mw                         34.14                      80.72
standard cells                   23.88                      57.01
clock group                      11.21                      24.50
sequential, combinational        8.95, 3.72                 22.16, 10.35
macros, pads                     3.71, 6.55                 19.48, 4.22
VDD drop                         3.79 mV, 0.32%             8.36 mV, 0.70%
VSS drop                         2.42 mV, 0.20%             5.30 mV, 0.44%
================================ ========================== ==========================

Both checks pass: ``PASS  power  5 of 5 items passed, 282 s`` and ``PASS  ir  2 of 2 items passed, 482 s``. The standard-cell power of the window (57.01 mW) agrees with power_ratios.py's full load (57.60 mW) within 1%, the two differing in how the activity is gathered.

Static IR drop
--------------

The solver carried 76.50 mW on each rail (the core without the pads' own current). The sign-off command has no load factor in its [power] table, so the drop at 1.25 times full load is derived. The static solve is linear in the cell currents, so every node's drop scales with the load, and scripts/ir_map.py multiplies the solver's per-pin drops (ir/VDD.voltage.csv and ir/VSS.voltage.csv of so1) by 1.25.

====== ================= ====================== ===================================== ==================
Rail   Full load         1.25 times full load   Worst pin (x, y in um, layer)         Limit
====== ================= ====================== ===================================== ==================
VDD    8.36 mV, 0.696%   10.45 mV, 0.871%       925.7, 1342.4, Metal1                 1.6% and 2%
VSS    5.30 mV, 0.441%   6.62 mV, 0.552%        1410.2, 907.2, Metal1                 1.6% and 2%
====== ================= ====================== ===================================== ==================

The worst VDD pin lies at the west edge of the reference SRAM (a clock buffer's pin), the point of the core's west half farthest from core pads 1 and 4. The worst VSS pin lies in the street between band 1's history SRAM and its line buffer, in the middle of the SRAM column. Both rails keep more than half of the limit in hand at 1.25 times full load.

The maps that ir_map.py drew from so1 were committed as doc/images/ir_vdd.png and ir_vss.png until release 1.5. The maps there now are release 1.6's, drawn by the same script from its release run rel17 (runs/release-1.6.rst).

ir_map.py fails, and draws nothing, when a file is missing or a line cannot be read, and when the worst pin of the file differs by more than 1% from the solver's own ``Worstcase IR drop`` line. Each was seen on a copy of so1's folder: ``ir_map: cannot draw: missing build/power/bad/ir/VDD.voltage.csv``, ``ir_map: cannot draw: build/power/bad/ir/VDD.voltage.csv line 5000: FILLER_17_586,VDD,Metal1,646.0800,427.1400,1.19x`` and ``ir_map: cannot draw: VSS: the worst pin drop 0.005296 V differs from the solver's 9.990e-03 V``, each ending make with ``Error 1``.

Power ratios
------------

==================== ========================= =============== ============= ======== ============
Run                  Window (ns)               Standard cells  Clock group   Clock    Ratio
==================== ========================= =============== ============= ======== ============
full load            311,201 to 393,121        57.60 mW        24.96 mW      43.3%
half aperture        311,206 to 393,126        36.00 mW        16.69 mW      46.3%    0.625 (0.60)
idle                 23,294 to 105,214         3.34 mW         2.28 mW       68.2%    0.058 (0.15)
==================== ========================= =============== ============= ======== ============

The figures equal signoff-2's, and the check still fails on half aperture::

    half_aperture: window 311206 to 393126 ns (81920 ns), standard cells 36.000 mW (sequential 13.384, combinational 5.931, clock 16.685 = 46.3% of the standard cells; left out: macros 10.426, pads 4.225), 100.0% of pins annotated
    idle/full 0.058 (5.8% against 15%), half/full 0.625 (62.5% against 60%), typ corner, parasitics from build/flow/results/ihp-sg13g2/lomond_pcp/lanes4_eco/6_final.spef
    CHECK power_ratios FAIL idle/full=0.058,half/full=0.625 idle/full<=0.15,half/full<=0.60

The new parts of the report read each instance's power from the same OpenSTA session and walk the clock trees from the three clock pads, so that every buffer and gate is counted under the gate nearest its pad. Synthesis left most combinational cells without a hierarchical name, and these are counted with the block that most of their loads belong to. The block sums must agree with report_power within 0.5%, or the script cannot run (seen with a total of 3.5 mW given for idle against the tables' 3.338 mW). Reading the tables was seen to fail on a work folder where the instance table could not be written (``Error: power.tcl, 19 couldn't open ... full_load.instances.tsv``, then ``CHECK power_ratios FAIL none``) and on a clock-tree table with an unknown kind of row.

Where the half-aperture power goes
----------------------------------

Standard-cell power by block, in mW (clock-tree buffers apart, clock gates with their block):

===================== ========== ============= =======
Block                 Full load  Half aperture Idle
===================== ========== ============= =======
clock-tree buffers    24.37      16.29         2.23
u_band_0 to u_band_3  24.81      12.68         0.03
u_phase               3.98       2.68          0.00
u_seq                 0.93       0.92          0.58
u_stream              0.78       0.75          0.02
u_nco                 0.66       0.65          0.00
u_fifo                0.58       0.58          0.06
u_capture             0.56       0.56          0.20
u_ref, u_taps         0.33       0.33          0.00
the rest              0.61       0.55          0.23
===================== ========== ============= =======

Clock-tree buffers and gates by the gate nearest the clock pad, in mW:

=================================== ========== ============= ======= ===================
Subtree                             Full load  Half aperture Idle    Flops and SRAMs
=================================== ========== ============= ======= ===================
u_cg_band_0 to u_cg_band_3          16.53      8.71          0.01    4 x (1,471 + 2)
u_cg_comb (u_phase, u_stream)       4.34       3.89          0.00    1,577
core_clk trunk                      2.10       2.10          2.10    150
u_cg_front (u_nco, u_taps)          0.72       0.72          0.00    223
u_cap_gate (capture, FIFO writes)   0.63       0.63          0.00    525
u_cg_ref                            0.31       0.31          0.00    57 + 1
u_seq.u_cg_frame                    0.18       0.18          0.00    96
adc_clk and ring_clk trunks         0.12       0.12          0.12    55
=================================== ========== ============= ======= ===================

A pair band, with its subtree, draws P = 10.33 mW on average at full load, and bands 2 and 3 draw 0.25 mW when gated (their inputs still toggle). The rest is the shared logic, with S = 16.26 mW at full load and 14.61 mW at half aperture. The specification's power section asks for S no larger than P, which is the 0.60 of (S + 2P) / (S + 4P). Against the bands' difference (F - H = 21.6 mW, so P = 10.8 mW and S = 14.4 mW in that model), savings s that apply at both loads give (36.0 - s) / (57.6 - s), which needs s = 3.6 mW for 0.60 and 7.4 mW for 0.57. A saving at half aperture alone needs 1.44 mW for 0.60, so it counts 2.5 times as much. Savings inside the bands raise the ratio.

What runs whatever the aperture:

- The trunk above the root gates is short. The eight root gates hang on leaf nets of the core_clk tree (``u_core.u_cg_band_0.u_gate.u_cell`` on ``clknet_leaf_4_core_clk_core``), but only 10 of the trunk's 84 buffers (0.44 mW) lead to them. The other 74 (1.67 mW) clock 150 ungated flops (114 of them in the sequencer, the rest in the FIFO's read side, the register file, the reset synchronizers and the root gates' enable registers) and 16 local gates of u_regs, u_seq and u_out. The trunk switches in every run and is 63% of idle power.
- The comb clock runs through the whole B gate, because the sequencer asks for it in B_RUN. Its root gate drives 156 sg13g2_buf_16 (3.36 mW) to 411 ungated flops. Of these, the CORDIC and result registers of u_phase (x, y, z, turn, step, rc, rs and phase, 143 flops, 0.72 mW) and 136 registers of u_stream (0.69 mW) have nothing to do in the gate, and the four 22-bit sum registers with their carries (90 flops, 0.39 mW at half aperture) load every cycle although a cross product arrives at most every other cycle.
- The capture of disabled channels. The capture registers, the four FIFO entries, the sequencer's frm_data and the NCO's mix_data carry all eight channels (704 flops, 1.20 mW at both loads), with their share of the cap_clk and front_clk subtrees.
- The SRAM clock pins are outside the standard-cell ratio (macros 19.34 mW at full load, 10.43 at half aperture). The eight band SRAMs stop with their bands, and only the reference SRAM's branch (0.31 mW) runs at both loads.
- 2,694 of the tree's 3,183 buffers and inverters are sg13g2_buf_16 (most of the others are the single inverters that CTS adds as dummy loads), and the Clock group is 43% of standard-cell power at full load. Smaller clock buffers would save power in every tree, but since most of it lies in the bands, the ratio would rise (40% less tree power gives 29.5 / 47.9 = 0.616).

Three fixes are proposed. Their savings are estimated from this run's per-instance figures at the typical corner, and none has been built.

A. Local clock gates in u_phase and u_stream (RTL). The CORDIC and result registers open in P_NORM to P_FLIP and at est_start, the stream engine's registers while streaming and at stream_start, and the sum registers with a cross product in flight, at est_start, in P_NORM or with a carry held. The comb root domain then keeps about 20 flops and 27 gates, which CTS serves with about 18 buffers instead of 156.
B. A placement region for the 150 ungated core_clk flops and the 16 local gates (flow), so that CTS builds their branch from about 30 buffers instead of 74. Raising the root gates to the top of their own trees saves at most the 0.44 mW of the shared trunk buffers.
C. Per-pair enables on the eight-channel data registers (RTL): the capture registers, the FIFO entries, frm_data and mix_data, gated by pair_elem_en, which is synchronized into the converter domain for the capture side.

==== ====== =========== ============== ===========
Fix  Kind   Full load   Half aperture  Ratio after
==== ====== =========== ============== ===========
A    RTL    -4.4 mW     -4.4 mW        0.594
B    flow   -1.0 mW     -1.0 mW        0.586
C    RTL    0           -0.8 mW        0.571
==== ====== =========== ============== ===========

The ratios after are cumulative (A, then A and B, then all three): full load 52.2 mW, half aperture 29.8 mW, idle about 2.3 mW. A alone passes with little margin. A with C gives 0.579 without a flow change. Each RTL fix is a change to frozen RTL and goes through the design review and the ECO rules before it is built, and each estimate needs a new clock tree and power run to confirm it.

Not run or not checked
----------------------

No whole sign-off run was made, only the power and IR checks. The fixes were neither made nor built, so their savings are estimates. The IR map shows cell pins only, since the solver's per-pin files hold no SRAM pin, and the solver's own worst drop was checked to lie at a cell pin. The 1.25 times figures are scaled from the full-load solve and were not solved on their own.
