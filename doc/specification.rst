Lomond-PCP specification
========================

Lomond-PCP is an eight-element pulse-compression processor for coded-excitation phased-array flaw detectors. It is sold to makers of instruments that inspect thick, attenuating composite parts, where Golay pairs and chirps win back the signal-to-noise ratio that the material absorbs. A 64-element instrument carries eight of them, and the pinout is inherited from the part that Lomond-PCP replaces.

Two external quad converters deliver eight 12-bit channels at 25 MSPS on a double-data-rate bus with a forwarded clock. Each channel is demodulated to baseband, decimated by 8 and correlated against a 32-tap reference. The compressed A and B lines of a Golay pair are phase-aligned and averaged so that their sidelobes cancel, and the result leaves on a 12-bit output bus, one frame per pair. The host configures the part over a daisy-chained serial ring. What is seen at the ports and registers is specified in the Lomond-PCP interface, and the units and the signals between them in the Lomond-PCP microarchitecture.

The chip is built on IHP SG13G2 as one flat sign-off level, ``lomond_pcp``, holding the pad ring, the core logic and nine SRAMs.

Targets
-------

====================== ===================================================================================
Item                   Target
====================== ===================================================================================
Timing                 setup and hold at the slow corner (1.08 V, 125 C), hold also at the fast corner (1.32 V, -40 C), 5% OCV early and late
Core clock             115 MHz (8.695 ns) from a pad, setup uncertainty 0.26 ns
Converter clock        50 MHz, forwarded with the data, setup uncertainty 0.4 ns
Ring clock             20 MHz, setup uncertainty 1.5 ns
Hold uncertainty       0.05 ns on every clock
Size                   about 46,400 logic cells at LANES = 4 (ceiling 64,000), nine SRAMs, 67 pads (49 signal, 18 supply)
Core                   square, 53% utilization
Layers                 signals on Metal1 to Metal5, power grid on Metal5, TopMetal1 and TopMetal2
Static IR drop         at most 2% per core rail at 1.25 times full-load power
Power                  idle standard-cell power at most 15% of full load, half aperture at most 60%
Clock gating           at least 90% of flops behind clock gates, no SRAM enable asserted in the idle run
Throughput             code B fire to the last word of its frame within 23,000 core cycles (the 5 kHz firing interval) at the shortest gate delay
====================== ===================================================================================

Rates
-----

============================================== ==========================================================
Quantity                                       Value
============================================== ==========================================================
core clock                                     115 MHz, 8.695 ns
converter frame (one sample of all channels)   four bit times of 10 ns, 40 ns, 4.6 core cycles
decimated sample of one element                320 ns (3.125 MSPS), 36.8 core cycles
matched filter work per decimated sample       32 core cycles, all lanes in lockstep
gate                                           256 decimated samples, 81.92 us
frame of eight elements                        65,536 bits in 5,462 words at 57.5 MHz, 94.99 us
stream                                         one sample of eight elements every 371 ns
firing interval                                200 us (5 kHz), fires alternating between codes A and B
============================================== ==========================================================

Data path
---------

The capture unit samples every converter pad on both edges of adc_clk with a rising-edge and a falling-edge flop placed beside the pad. Four bit times, aligned by adc_frame, form one 96-bit frame of all eight channels. The frame and a mark bit enter one four-entry FIFO with Gray pointers, so that all eight channels of a frame reach the core in the same cycle. Fire detection runs on the free-running adc_clk and marks one converter frame for each fire strobe by the rule in the Lomond-PCP interface (section Fire). The mark travels with its frame through the FIFO, so both firings of a pair start from the same frame position whatever the phase between adc_clk and core_clk.

In the core, one NCO serves all elements, since every channel is sampled at the same instant. Each element pair has one pair of 12 x 12 multipliers, shared by its two elements in alternate cycles, and each element has a third-order CIC decimator by 8 on I and on Q. The arithmetic of the demodulator, decimator, filter, phase estimate and combined sample is fixed bit for bit in the Lomond-PCP interface (section Datapath). On the marked frame of every accepted fire the NCO phase and the decimators are cleared.

Each element pair writes its two decimated samples as one word into its history SRAM. The MAC lanes then run 32 tap cycles in lockstep. One tap address register drives the reference SRAM and all four history SRAMs, and the reference tap is broadcast to every lane. With LANES = 8 lane l serves element l. With LANES = 4 each lane serves both elements of its pair, 16 taps each. Tap address to accumulator takes five cycles, edges 0 to 5 of the filter pipeline in the Lomond-PCP microarchitecture, against a limit of six. The spare cycle allows a second broadcast register if placement needs it. After the last tap each band rounds its accumulators by the configured shift and writes the compressed pair into its line buffer.

The sequencer alternates codes A and B, times the gate and decides which fires are accepted. During the B gate each B word written is paired with the A word of the same offset, and one complex 16 x 16 multiplier accumulates the zero-lag cross product over all enabled elements. When the B gate closes a CORDIC gives the phase and rotation, and the stream engine reads both lines, rotates B onto A, averages, packs the samples into 12-bit words and hands them to the output registers. The same multiplier serves the cross product and the rotation, since the acceptance rules keep a B gate from starting before the previous stream has ended.

The configuration ring runs on its own clock and reaches the registers through a four-phase handshake. The MBIST engine tests the nine SRAMs through their BIST ports, one at a time.

Memories
--------

Every SRAM is a single-port IHP macro behind a wrapper with its MBIST collar. Sizes are the macros' LEF sizes. Word formats and access counts per decimated period (36.8 core cycles) are:

=============================== ================================ ================ ====================================== ==================================================
Instance                        Macro                            Size (um)        Word                                   Accesses per decimated period
=============================== ================================ ================ ====================================== ==================================================
u_band_k/u_hist (k = 0 to 3)    RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36   four 16-bit fields, see below          1 write and 32 reads during a firing
u_ref/u_mem                     RM_IHPSG13_1P_256x16_c2_bm_bist  236.8 x 118.78   hI in bits 3:0, hQ in bits 7:4         32 reads during a firing, a ring access in a free cycle
u_band_k/u_line (k = 0 to 3)    RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34  as the history word                    1 write in a gate, 1 more read in a B gate, 1.7 reads while streaming
=============================== ================================ ================ ====================================== ==================================================

A history or line-buffer word of pair k holds I of element 2k in bits 15:0, Q of element 2k in bits 31:16, I of element 2k+1 in bits 47:32 and Q of element 2k+1 in bits 63:48. The history SRAM is a circular buffer of 64 decimated samples. The reference SRAM holds eight references of 32 taps, reference r at words 32r to 32r+31. Its bits 15:8 are stored and read back over the ring but not used by the filter. The line buffer holds line A at addresses 0 to 255 and line B at 256 to 511. While a frame streams, each enabled pair reads an A and a B word for every stream sample of 371 ns (42.7 core cycles), which is 1.7 reads per decimated period. Within a firing the history SRAM is therefore busy in 33 of 36.8 cycles, the reference SRAM in 32, and a line buffer in at most 4.

No SRAM is enabled in a cycle in which it is not accessed. A_MEN is driven from a register that is set only for a cycle with an access, A_MEN and A_BIST_MEN are forced low in test_mode, and every SRAM clock comes through its element pair's root gate or the reference store's. The idle run checks that no SRAM enable is asserted.

Clocks, modes and resets
------------------------

============ =============================================== ================ ============= ===================
SDC clock    Source                                          Function (ns)    Shift (ns)    Setup uncertainty
============ =============================================== ================ ============= ===================
core_clk     port core_clk                                   8.695            50            0.26 ns
out_clk      generated at port out_clk, core_clk / 2         17.39            100           0.26 ns
adc_clk      port adc_clk, both edges used                   20               50            0.4 ns
ring_clk     port ring_clk                                   50               50            1.5 ns
============ =============================================== ================ ============= ===================

The three source clocks are mutually asynchronous. out_clk is generated by a register toggled by core_clk and driven to its pad, and it is defined on the port, so the output bus is timed against out_clk at the pin. The root gates derive the gated core clocks listed in the Lomond-PCP microarchitecture (section Clocks and resets). Hold uncertainty is 0.05 ns on every clock.

Crossings use two-flop synchronizers (sync_2ff), the Gray-pointer frame FIFO from adc_clk to core_clk, and the four-phase handshake between ring_clk and core_clk. The capture gate's enable crosses from the sequencer as a level through a sync_2ff beside the gate. Each crossing is bounded by set_max_delay to the faster period of its two clocks, without a hold check, so a pointer or request settles within one cycle of either side. fire and rst_n are asynchronous and bounded in the same way, fire to 10 ns and rst_n to one core period.

===== ========= ======= ============== ============================================
Mode  test_mode scan_en CTRL.MBIST_EN  Clocks
===== ========= ======= ============== ============================================
func  0         0       0              as above
mbist 0         0       1              as above, MBIST at the core clock rate
shift 1         1       don't care     core_clk, adc_clk and ring_clk at 20 MHz
===== ========= ======= ============== ============================================

Each mode's constraints set test_mode and scan_en by case analysis at their ports. CTRL.MBIST_EN is a register, not a pin, so mbist is timed with the function constraints and the BIST ports of the SRAMs are timed in both modes. In shift, the converter and output bus budgets are replaced by the scan_in and scan_out budgets at adc_data[9:0] and out_data[9:0].

The resets, what each clears and its minimum length are given in the Lomond-PCP interface (section Resets). rst_n is asserted asynchronously and released through a reset synchronizer in each domain. CTRL.CORE_RST and CTRL.CAP_RST both clear both sides of the frame FIFO together, so that neither Gray pointer survives alone. Both soft resets last at least 1 us, far longer than the two-flop synchronizers that they must clear in either domain. In test_mode every reset synchronizer output is held released.

Timing budgets
--------------

The figures in this section were read from the kit's Liberty tables with linear interpolation at the stated input edge and load, and the delays are derated by 5% (late 1.05, early 0.95). They are estimates until the placed design is timed with extracted parasitics.

Converter capture
~~~~~~~~~~~~~~~~~

A bit time is 10 ns. At the pins it is valid from 6.5 ns after its launching edge to 1.0 ns after the next edge, on which it is sampled, so setup leaves 3.5 ns for the data pad, the adc_clk pad and tree, and the flop. Both data and clock pass an sg13g2_IOPadIn, whose falling arc is several times slower than its rising arc. The arcs below were read from the I/O library at the slow corner (1.08 V core, 3.0 V I/O, 125 C) and the fast corner (1.32 V, 3.6 V, -40 C). The input edge is that of an sg13g2_buf_4 (the board driver in the constraints) into the pad's 0.221 pF, and the load is 0.01 pF for a data pad (two flops beside it) and 0.024 pF for the clock pad.

======= ============================ ============ ============ ============= =============
Corner  Input edge rise / fall (ns)  Data rise    Data fall    Clock rise    Clock fall
======= ============================ ============ ============ ============= =============
slow    0.36 / 0.29                  0.11 ns      0.70 ns      0.13 ns       0.73 ns
fast    0.15 / 0.12                  0.05 ns      0.29 ns      0.05 ns       0.30 ns
======= ============================ ============ ============ ============= =============

At the table's first point (0.12 ns edge, 0.024 pF) the arcs are 0.128 and 0.678 ns at the slow corner and 0.052 and 0.300 ns at the fast corner. After scan insertion the capture flops are sg13g2_sdfrbpq_1, whose setup and hold on D were read from the standard-cell library: setup 0.31 ns (rising D) and 0.35 ns (falling D), hold -0.24 and -0.25 ns at the slow corner, and setup 0.12 ns and hold -0.09 ns at the fast corner. The library has no falling-edge flop, so a falling-edge flop is a rising-edge flop behind an inverter, and the inverter counts as part of its tree.

With D\ :sub:`d` the data pad delay, D\ :sub:`c` the clock pad delay, T the adc_clk tree latency and M a delay added to the data bit, a bit closes when

- hold: 1.0 + 0.95 (D\ :sub:`d` + M) >= 1.05 (D\ :sub:`c` + T) + hold + 0.05
- setup: 6.5 + 1.05 (D\ :sub:`d` + M) + setup + 0.4 <= 10 + 0.95 (D\ :sub:`c` + T)

A rising-edge flop sees the clock through the pad's rising arc, a falling-edge flop through its falling arc. With M = 0 the largest tree latency that meets hold is:

=================== =========== ============ ============
Flop edge           Data edge   Slow         Fast
=================== =========== ============ ============
rising              rising      1.10 ns      0.98 ns
rising              falling     1.65 ns      1.20 ns
falling             rising      0.50 ns      0.73 ns
falling             falling     1.05 ns      0.95 ns
=================== =========== ============ ============

The binding case is a falling-edge flop holding a rising data bit at the slow corner, where the clock comes through the slow falling arc and the new data through the fast rising arc. The bare table figures give 1.0 + 0.128 - 0.678 - 0.05 = 0.40 ns of tree. With derates the non-scan sg13g2_dfrbpq_1 (hold -0.10 ns) allows 0.37 ns and the scan flop 0.50 ns. The fast corner allows more here, because the falling arc shrinks more than the rising one. Setup sets no lower limit with M = 0. Its tightest case, a falling bit into a rising-edge flop at the slow corner, keeps 2.13 ns of slack with no tree at all.

An adc_clk tree that reaches 26 pads along about 2.2 mm of pad ring will be longer than 0.5 ns, so every data bit gets a delay M, placed before its two flops and sized from the built tree. At the slow corner the falling-edge flop needs T <= 0.50 + 0.905 M for hold and 1.105 M <= T + 2.84 for setup, and the rising-edge flop T <= 1.10 + 0.905 M and 1.105 M <= T + 2.25. For a tree of 1.0 ns, M from 0.55 to 2.94 ns serves both flops of a bit. The delays are checked at both corners by sign-off timing, and the capture flops must lie within the sign-off limit for registers on port paths (2% of the period or 300 ps) of their mean clock arrival, which the port-skew script also measures.

The converter pads are placed in channel and bit order along the south-west corner with adc_clk among them (see Pad plan), so that the tree is short in both directions.

SRAM read paths
~~~~~~~~~~~~~~~

Read data are registered beside each SRAM's pins. The path from A_CLK through the access to the output register has 8.695 - 0.26 = 8.435 ns, with the access derated by 5%. The access (A_CLK to A_DOUT) was read from each macro's slow Liberty view (1.08 V, 125 C) at a clock edge of 0.2 ns and a load of 0.01 pF, and the register's setup is that of sg13g2_sdfrbpq_1 at the slow corner.

================================ ============== ============== =============== ==========
Macro                            Access         Table span     Register setup  Margin
================================ ============== ============== =============== ==========
RM_IHPSG13_1P_64x64_c2_bm_bist   5.24 ns        5.07 to 5.29   0.30 ns         2.62 ns
RM_IHPSG13_1P_512x64_c2_bm_bist  6.50 ns        6.33 to 6.53   0.30 ns         1.31 ns
RM_IHPSG13_1P_256x16_c2_bm_bist  5.09 ns        4.91 to 5.13   0.30 ns         2.79 ns
================================ ============== ============== =============== ==========

The table span covers clock edges from 0.008 to 0.35 ns. The margin is left for the wire and for skew between A_CLK and the register clock, and the 1.31 ns of the line buffer is why its register must sit within about 100 um of the pins. On the input side the slow view gives setups of 0.45 ns on A_MEN, 0.43 ns on A_WEN and -0.59 ns on A_ADDR, which registered inputs meet easily. Hold on the inputs is large, up to 1.02 ns on A_DIN and 0.94 ns on A_ADDR at the slow corner and 0.42 ns at the fast corner. The first plan gave every SRAM input a hold delay cell (sg13g2_dlygate4sd3_1 gives about 0.61 ns at the slow corner), and these were counted in the size estimate. The balanced tree aims each SRAM clock pin ahead of the registers instead (Clock tree), so that only the few inputs left short get a cell, and the read data gain the same time. The stock tree, which the flow builds by default, leaves those inputs to the hold repair. The kit's fast SRAM views are characterized at 1.32 V and -55 C, and they are used at the fast corner.

Accumulator and root gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 26-bit accumulate is a one-cycle loop with 8.695 - 0.26 = 8.435 ns. With the scan flop at the slow corner (clock to Q 0.41 ns, setup 0.35 ns) and the 5% late derate, the adder and its load multiplexer have (8.435 - 0.35) / 1.05 - 0.41 = 7.29 ns. A trial synthesis of the accumulate alone (yosys and abc against the slow library, timed in OpenSTA without wires and with non-scan flops) reached the flop at 5.16 ns with 3.05 ns of slack, so the loop keeps well over 2 ns for wires and scan.

Each core_clk root gate (sg13g2_slgcp_1, GATE setup 0.17 to 0.20 ns at the slow corner) takes its enable from a register placed beside it and loaded one cycle early by the sequencer. The enable path is one flop and a short wire, whatever the distance from the sequencer. With the tree balanced (Clock tree), the enable register is clocked with the other registers, up to about 2.8 ns after its gate's clock pin, so the enable path keeps one cycle less that skew, more than 4 ns at the slow corner.

Output bus
~~~~~~~~~~

out_data, out_frame and out_valid leave their registers on the core edge that raises out_clk, and out_clk leaves its divider register on the same edge through an identical pad. The receiver samples on the next rising edge of out_clk, so a word has 17.39 ns, less 7.8 ns of output delay against out_clk at its pin and 0.26 ns of uncertainty, which leaves 9.33 ns. Every output drives 5 pF. The sg13g2_IOPadOut16mA delays at 5 pF, read from the I/O library with the output register's edge at its input, are:

======= =========== =========== ================= =================
Corner  Rise        Fall        Rise transition   Fall transition
======= =========== =========== ================= =================
slow    3.47 ns     3.26 ns     2.08 ns           2.02 ns
fast    1.45 ns     1.13 ns     0.98 ns           0.94 ns
======= =========== =========== ================= =================

Because data and clock pass matching paths, only the spread of the derates and of the pad's two arcs counts. With 0.5 ns of tree after the common point, setup keeps about 8.9 ns at the slow corner. Hold at the pins is nominally zero, since data and out_clk change together, and the 5% spread on about 4.5 ns of path, with a falling data bit against the rising clock arc, gives -0.70 ns at the slow corner and -0.55 ns at the fast corner before repair. Hold repair therefore adds about 0.75 ns of delay to each data output, which the setup slack absorbs.

The 5 pF load exceeds the pad pin's declared max_capacitance at the slow corner (2.10 pF, against 6.50 pF at the fast corner). The pad pin declares no max_transition, so the library's default of 1.2 ns applies, and 2.08 ns exceeds it. The 2.5 ns max_transition in that library belongs to the c2p input. The load is inside the pad's timing tables (1 to 15 pF), so each output pad's pad pin is listed in the sign-off configuration as a macro pin held to its tables' range, with that reason.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring has 50 ns, less 22 ns outside and 1.5 ns of uncertainty, which leaves 26.5 ns on each side. ring_din needs about 1 ns for its pad and flop. Its minimum input delay is zero, and its pad's rising arc (0.11 ns) is no slower than ring_clk's (0.13 ns), so hold repair adds roughly the ring tree latency to ring_din. ring_dout needs the clock pad, the tree, a flop (0.52 ns into the pad) and the output pad at 5 pF (3.47 ns), about 5 ns at the slow corner with a 1 ns tree.

Firing schedule
---------------

Pair budget
~~~~~~~~~~~

The figure pair_cycles counts core cycles from a code B fire to the last word of its frame. At the shortest gate delay, GATE_DELAY = 35, the steps are:

==================================================================== ================ ==================
Step                                                                 Bound            Expected
==================================================================== ================ ==================
fire edge to the start of the marked frame (S10 or S11)              0.23 us          0.2 us
marked frame to the end of frame 8 x (35 + 255) + 7 = 2,327          93.12 us         93.12 us
to the last line write (filter latency)                              1.0 us           0.6 us
phase estimate                                                       1.0 us           0.45 us
end of the estimate to the first word                                0.2 us           0.1 us
frame of 5,462 words                                                 94.99 us         94.99 us
total                                                                190.54 us        189.46 us
in core cycles                                                       21,913           21,788
==================================================================== ================ ==================

The bound column uses the limits of the Lomond-PCP interface. The fire path may delay the fire edge by up to 10 ns, so the first sample that sees it high comes less than 30 ns after the edge at the pin, and the marked frame, which starts on the ninth or tenth edge after that sample, less than 230 ns after it. The expected column is an estimate from the pipeline lengths of the microarchitecture, and the full_load run measures the figure. The bound leaves 1,087 cycles (9.5 us) to the limit of 23,000. Whatever the gate delay, the sustained work of a pair (gate, estimate and stream) is about 178 us of the 200 us interval.

Longest gate delay
~~~~~~~~~~~~~~~~~~

At 5 kHz an A fire comes 200 us after each B fire. It is accepted only if the B firing has left B_RUN and ESTIMATE when the A strobe is judged. A strobe is judged from the end of its marked frame on, and the marked frame starts 180 ns after the fire edge at the earliest, so the A strobe is judged no sooner than 0.18 + 0.04 = 0.22 us after its fire edge. At the interface's bounds the B firing ends its estimate within 0.23 + 0.32 (GATE_DELAY + 256) + 1.0 + 1.0 us of its fire, which is 198.07 us at GATE_DELAY = 356. Against the 200.22 us of the next A strobe this leaves 2.15 us for the jitter of the fire interval, or about 3.1 us with the expected latencies. The margin falls by 0.32 us per sample and reaches zero between 362 and 363. The longest gate delay is 356 decimated samples (113.92 us), the largest value that keeps at least 2 us for fire jitter at the bounds (357 keeps 1.83 us). A write of GATE_DELAY above 356 stores 356.

On the A side the A firing leaves A_RUN within 0.23 + 0.32 (356 + 256) + 1.0 = 197.07 us of its fire, and the B strobe 200 us later is judged no sooner than 200.22 us, so a B fire always finds WAIT_B, with 3.15 us to spare, and never lands in an open A gate. A gate delay of 118 us (368.75 samples) would end the B gate 199.92 us after its fire, before the filter latency and the estimate, so every later A fire would arrive in B_RUN or ESTIMATE and be dropped.

Consecutive pairs at 5 kHz yield a frame each, at every gate delay from 35 to 356. The first word of a pair's frame leaves at most 0.23 + 81.92 + 0.32 GATE_DELAY + 2.2 us after its B fire, and the next A gate's first write is taken to come 200 + 0.18 + 0.32 GATE_DELAY us after it, so the stream rule below sees a margin of 115.8 us against the 13.5 us it needs. Up to GATE_DELAY = 64 the stream has ended before the next A fire.

Fires during a stream
~~~~~~~~~~~~~~~~~~~~~

A new gate rewrites the line buffers from sample 0 while the previous frame may still be streaming. With eight elements the stream reads a sample every 8 x 32 / 12 words of 17.39 ns, which is 371 ns, and a gate writes one every 320 ns. A gate whose first write comes D after the stream's first read writes sample n at D + 320 n and the stream reads it at 371 n, so no sample is overwritten before it is read when D > 51 x 255 ns = 13.01 us. The acceptance rule takes D >= 13.5 us, with the gate's first write estimated as GATE_DELAY x 320 ns after the marked frame. This leaves 0.49 us, and at least 0.39 us within the rule's tolerance (13.4 to 13.6 us), for the stream's read pipeline. A frame counts as streaming from the end of the estimate, up to 0.2 us before its first word, because a strobe judged in that gap would otherwise be accepted without the test. With seven elements the stream reads every 325 ns and 1.2 us would do, and with six or fewer it outruns the gate. The rule is the same for every aperture.

Power
-----

Clock gating is hierarchical. The root gates are one per element pair (u_cg_band_0 to u_cg_band_3, covering its demodulators, decimators, lanes, history and line-buffer ports and both SRAM clocks), one for the reference store (u_cg_ref), one for the NCO and tap scheduler (u_cg_front), one for the phase estimator, stream and output data (u_cg_comb), one for MBIST (u_cg_mbist), and the capture gate in the adc_clk domain. Below the root gates, register groups that share an enable get their own gates. Every gate is an sg13g2_slgcp_1 behind the clock_gate wrapper, with scan_en on SCE. At least 90% of the flops sit behind a gate. The sequencer, the register file, the FIFO read side, the out_clk divider, the root gate enable registers, the ring port and fire detection run on ungated clocks, so their register groups are gated wherever they share an enable.

Clock tree
~~~~~~~~~~

The tree of each gated branch is built on its own, so a branch behind two gates ends later than an ungated one: the first trees spread core_clk's latency from 1.9 to 5.2 ns, and hold needed about 2,400 delay cells. After the tree is built, the latency of every core_clk register and SRAM clock pin is estimated at the slow and fast corners, and every branch that ends early gets a chain of delay cells at its own root, as high in the tree as its sinks allow. A branch behind a clock gate is padded below the gate, so that the chain stops with the gate. The chain of each branch is sized for the fast corner, where hold binds, and never past the slow corner's target. The branches then end within a planned 0.5 ns of each other at the slow corner.

Two groups are aimed apart on purpose. The SRAM clock pins are aimed 0.90 ns ahead of the registers at the slow corner and 0.40 ns at the fast corner, which covers most of their input hold without cells and gives the read path the same time. The output bus registers and the out_clk register stay on the short branch of the tree, because out_clk is forwarded with the data and both are timed at the pins ([[timing.offset]] in the sign-off configuration).

The balance is switched by CLOCK_BALANCE in the flow's settings. With it set, the trunk nets, which drive only clock cells, get twice the width and spacing and are routed on Metal4 and Metal5, the estimate uses a clock wire of 0.45 ohm and 0.22 fF per um, leaf buffers are buf_8 where the slew allows, and adc_clk's converter FIFO branches are balanced with the half-word registers that write them. With the mean signal wire the long branches read 0.5 to 0.9 ns slower than their global routes, and with the wide trunk 0.05 to 0.22 ns. The flow builds the balanced tree by default (CLOCK_BALANCE = 1). Hold is then repaired after the tree with a margin of 0.06 ns and after global route with 0.11 ns, the 95th and 99th percentiles of each stage's optimism against the sign-off extraction of the routed database, so that the ECO adds a few dozen hold cells (runs/release-1.4). The ECO routes every net on a non-default rule again from nothing, since the detailed router cuts wide-rule wires that it reads back from a routed database. With CLOCK_BALANCE = 0 the flow builds the stock tree of release 1.3, with a hold margin of 0.08 ns after the tree and none after global route.

Activity for power comes from three bench runs:

============== ===========================================================================
Run            Activity
============== ===========================================================================
full_load      all eight elements in a B gate, the workload of the part
half_aperture  elements 0 to 3 enabled, so pairs 2 and 3 stay gated
idle           no fire, converter clock running
============== ===========================================================================

Idle standard-cell power must be at most 15% of full load and half aperture at most 60%. With S the power of the shared logic and P that of one pair band, the half-aperture ratio is (S + 2P) / (S + 4P), which is at most 0.6 when S <= P. The shared logic (capture and FIFO, NCO, tap scheduler, reference port, sequencer, phase estimator, stream and the clock trunk) must therefore draw no more than one pair band. In idle only the ungated flops, fire detection and the clock trunk up to the root gates switch.

MBIST runs one SRAM at a time, so that its power stays below full load.

Test
----

Scan chains are inserted in the flow and kept within one clock domain and edge:

============ ============= ====================================== ============== ===============
Chains       Clock         Order                                  scan_in        scan_out
============ ============= ====================================== ============== ===============
k = 0 to 7   core_clk      any                                    adc_data[k]    out_data[k]
8            adc_clk       falling-edge flops first               adc_data[8]    out_data[8]
9            ring_clk      any                                    adc_data[9]    out_data[9]
============ ============= ====================================== ============== ===============

The eight core_clk chains are balanced and hold at most 1,100 flops each, which is 55 us of shift at 20 MHz. The first plan allowed about 600, but the design has 8,340 core_clk flops and only ten scan ports, so eight chains cannot be shorter than 1,043. The pad multiplexers at the top select scan_out onto out_data[9:0] in test_mode. In test_mode every reset synchronizer output is held released, every clock gate passes the clock while scan_en is high, and every SRAM enable is forced low. No chain ends on the first stage of a synchronizer. A scan shift simulation runs through every chain.

MBIST runs March C- (10 operations per word) through each SRAM's BIST port at 115 MHz. The nine SRAMs take 4 x 640 + 4 x 5,120 + 2,560 = 25,600 cycles, 222.6 us, within the 300 us that the interface allows. A collar beside each SRAM registers the BIST bus and compares the read data, so only a fail bit returns to the engine. A_BIST_CLK is the same gated clock as A_CLK, because the Liberty times A_DOUT from A_CLK alone, and A_DLY is tied to 1.

Size
----

The sizing parameter is LANES, the number of MAC lanes, with T = 4 x LANES taps per element. The RTL accepts 4 and 8. With 5 to 7 lanes a lane would need elements of two different history words in one cycle, since each history SRAM gives one word of two elements per cycle. The estimate at LANES = 8 is:

======================================================================= ====================
Unit                                                                    Instances
======================================================================= ====================
capture and frame FIFO                                                  2,000
NCO                                                                     1,000
demodulators and decimators, four pairs                                 13,000
history and line-buffer ports with SRAM input hold cells, four pairs    2,600
MAC lanes, eight, with rounding shared per pair                         11,000
sequencer, phase estimator, stream and output                           5,000
ring, registers, MBIST and collars                                      3,000
total                                                                   37,600
======================================================================= ====================

At LANES = 4 the lanes take about half, so the first estimate of the total was about 32,000. The first synthesis counted both (run synth-1), and LANES is set to 4, the count nearer that estimate. The model and the testbench work at both.

The planned size is the count of that synthesis at LANES = 4: 46,422 logic cells, 8,961 of them flip-flops, without the buffers that ABC inserts, the 67 pads and the nine SRAMs. The ceiling stays at 64,000. The estimate was low mainly in two units. The phase estimator with its complex multiplier alone took 7,698 cells, against 5,000 planned for the whole sequencer, estimator, stream and output, and each demodulator and decimator pair took 3,544 cells. The design was neither padded nor cut to meet either figure.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The SRAMs cover 4 x 50,489 + 4 x 150,102 + 28,127 um\ :sup:`2` = 0.830 mm\ :sup:`2`, from their LEF sizes. Standard cells after scan, clock tree and repair are estimated at 0.84 mm\ :sup:`2` until the first synthesis and placement replace that figure. At 53% utilization the core is (0.84 + 0.83) / 0.53 = 3.15 mm\ :sup:`2`, 1,775 um square, which is rounded to 1,780 um (52.7%). The core keeps 53% whatever the cell area turns out to be.

============================================== =============
Ring, from the core outward                    Width
============================================== =============
core power ring                                40 um
pad cell (sg13g2_IOPadIn and others)           180 um
bond pad (bondpad_70x70)                       70 um
seal ring offset                               70 um
============================================== =============

The die is 1,780 + 2 x 360 = 2,500 um square. Between the 180 um corner cells (sg13g2_Corner) each edge has 2,500 - 2 x 140 - 2 x 180 = 1,860 um, which is 23 pad slots of 80 um and 20 um of filler.

Column and bands
~~~~~~~~~~~~~~~~

Both long SRAMs are 784.48 um wide, their obstructions cover Metal1 to Metal4, and their pins lie along one long edge on Metal2. The eight long SRAMs therefore form a single column of strips, about 800 um wide with halos, from x = 700 um to 1,500 um in the core. The core is cut into four horizontal pair bands of 445 um, band k holding element pair k, with bands 0 and 1 (converter 0) in the south. In band k the history SRAM sits at the bottom in MX with its pins facing north, and the line buffer at the top in R0 with its pins facing south. Between them runs a street of 445 - 64.36 - 191.34 = 189.3 um that holds lanes 2k and 2k+1, the history port and the line-buffer port with their output registers. The back of line buffer k meets the back of history SRAM k+1, so no pin edge faces a wall.

West of the column lies 700 um of open floor. It holds the capture flops along the converter pads, the frame FIFO at the south-west, the NCO, each pair's demodulators and decimators at the west end of its street, the reference SRAM at mid-height between bands 1 and 2, and the ring port, registers and MBIST engine under the north pads. East of the column 280 um hold the sequencer datapath, the stream engine and the output registers along the output pads. The reference broadcast runs up and down the west floor and into each street with the same register stages to every band, the line-buffer reads travel east along the streets, and no vertical route crosses a strip. The clock tree's root is placed at the centre of the logic and fed from core_clk at the north.

Pad plan
~~~~~~~~

================ ================ ===================== ==================== ==============
Edge             Signal pads      Core supply pairs     I/O supply pairs     Slots used
================ ================ ===================== ==================== ==============
west             19               1                     1                    23 of 23
south            7                1                     1                    11 of 23
east             15               1                     2                    21 of 23
north            8                2                     0                    12 of 23
total            49               5                     4                    67 of 92
================ ================ ===================== ==================== ==============

The converter bus runs in channel and bit order from adc_data[0] on the south edge, toward the south-west corner and up the west edge to adc_data[23], with adc_frame and adc_clk between adc_data[11] and adc_data[12]. adc_clk then lies 1.22 mm along the pad ring from adc_data[0] and 0.96 mm from adc_data[23]. The south converter pads and their I/O pair end 720 um east of the corner cell, west of the SRAM column. The output bus runs south to north on the east edge with out_clk in its middle, between two I/O pairs. The north signal pads sit at the west end of the north edge, over the west floor, with core_clk the westmost. The slot of every pad is listed in the Lomond-PCP integration notes (section Pad order). The pad plan is derived again from the die of the first placement, keeping these sides and this order. On the die of RTL freeze (2,570 um square) the west and east pads are spread evenly along their edges.

Power grid
~~~~~~~~~~

The core ring is on TopMetal1 and TopMetal2 and is fed from the five core pad pairs. Straps run on TopMetal1 and TopMetal2 over the whole core, and on Metal5 across every SRAM, where they cross the macros' Metal4 supply pins (VDD!, VDDARRAY! and VSS!). Standard cells get Metal1 rails. The static drop may be at most 2% per rail at 1.25 times full-load power. Static drop scales with current, so the sign-off limit is 1.6% at full-load power. The level is flat, so the whole limit belongs to it.
