Lomond-PCP microarchitecture
============================

This document fixes the units of the RTL, their hierarchy and the signals and timing between them. The external behaviour is in the interface document, which wins where the two disagree.

Hierarchy
---------

The design is one flat sign-off level. Instance names below are used by the floorplan scripts, so they are fixed.

=================================== ====================== ===================================================================================
Instance                            Module                 Function
=================================== ====================== ===================================================================================
(top)                               lomond_pcp             pads, scan multiplexers at the pads, u_core
u_pad_<port>, u_pad_<port>_<bit>    pad_input              sg13g2_IOPadIn
u_pad_<port>, u_pad_<port>_<bit>    pad_output             sg13g2_IOPadOut16mA
u_pad_vdd_0..4, u_pad_vss_0..4      pad_vdd, pad_vss       core supply pads
u_pad_iovdd_0..3, u_pad_iovss_0..3  pad_iovdd, pad_iovss   I/O supply pads
u_scan_mux_0..9                     scan_mux               sg13g2_mux2_1 selecting scan_out onto out_data[9:0] when test_mode is 1
u_core                              pcp_core               all logic
u_core/u_resets                     reset_control          reset synchronizers of every domain
u_core/u_capture                    capture                converter capture, fire detection and frame marking (adc_clk)
u_core/u_fifo                       frame_fifo             four frames of 97 bits, Gray pointers, adc_clk to core_clk
u_core/u_ring                       ring_port              configuration ring (ring_clk)
u_core/u_regs                       reg_file               registers, counters, ring handshake core side
u_core/u_seq                        sequencer              firing state machine, frame intake, gate timing, root gate enables
u_core/u_nco                        nco                    phase accumulator and quarter-wave table
u_core/u_taps                       tap_scheduler          tap addresses for the reference store and every band
u_core/u_ref                        ref_store              reference SRAM, its output register, ring access
u_core/u_band_0..3                  pair_band              DDC pair, history SRAM, lanes, rounding, line buffer port
u_core/u_band_k/u_ddc               ddc_pair               demodulators and CIC decimators of two elements
u_core/u_band_k/u_hist              sram_64x64             history SRAM wrapper with its MBIST collar
u_core/u_band_k/u_lane_0, u_lane_1  mac_lane               complex MAC lanes (u_lane_1 only at LANES = 8)
u_core/u_band_k/u_line              sram_512x64            line buffer wrapper with its MBIST collar
u_core/u_phase                      phase_estimator        cross product and CORDIC
u_core/u_stream                     stream_engine          line reads, rotation, sum, packing into words
u_core/u_out                        output_port            out_clk divider and output registers
u_core/u_mbist                      mbist_engine           March C- over the nine SRAMs
u_core/u_cg_<name>                  root_gate              root clock gates: band_0..3, ref, front, comb, mbist
=================================== ====================== ===================================================================================

Inside the SRAM wrappers the macro instance is u_sram, and the ref_store wrapper instance is u_ref/u_mem (sram_256x16). Wrappers: clock_gate (sg13g2_slgcp_1), root_gate (enable register and clock_gate), sync_2ff, reset_sync, the pad wrappers, scan_mux and sram_64x64, sram_512x64, sram_256x16, each with an mbist_collar.

The parameter LANES (4 or 8) is set on lomond_pcp and passed down. Any other value stops elaboration.

Clocks and resets
-----------------

=================== ========== ==========================================================================================
Clock               Domain     Used by
=================== ========== ==========================================================================================
core_clk            core       u_regs, u_seq, u_out (divider), root gate enable registers, u_fifo read side
band_clk[k]         core       u_band_k, including both SRAM clocks (A_CLK and A_BIST_CLK)
ref_clk             core       u_ref and its SRAM
front_clk           core       u_nco, u_taps
comb_clk            core       u_phase, u_stream, u_out data registers
mbist_clk           core       u_mbist
adc_clk             converter  fire detection (free running) in u_capture
cap_clk             converter  capture flops, frame assembly and u_fifo write side, behind the capture gate in u_capture
ring_clk            ring       u_ring
=================== ========== ==========================================================================================

Below the root gates, register groups with a common enable get their own clock_gate. Every clock_gate has SCE tied to scan_en.

=============== ========== ================================================================================
Reset           Domain     Asserted by (released synchronously in its domain)
=============== ========== ================================================================================
rst_ctrl_n      core       rst_n
rst_dp_n        core       rst_n or CTRL.CORE_RST
rst_fifo_n      core       rst_n, CTRL.CORE_RST or CTRL.CAP_RST (u_fifo read side)
rst_cap_n       converter  rst_n, CTRL.CORE_RST or CTRL.CAP_RST (u_capture and u_fifo write side)
rst_ring_n      ring       rst_n or the ring reset detector
rst_fwd_n       ring       rst_n (ring forwarding register and ones counter)
=============== ========== ================================================================================

u_regs, u_out's divider, u_mbist and the root gate enable registers use rst_ctrl_n. All other core logic uses rst_dp_n. In test_mode every reset_sync output is held released. Every root gate, and every gate whose enable logic is in reset, passes the clock during reset, so that a reset held from power-up reaches the gated flip-flops in simulation as well. All flip-flops with a reset use an asynchronous active-low reset.

Unit interfaces
---------------

Signals are named from the driving unit. "Pulse" means high for one core_clk cycle. Every output below is driven from a register unless it is marked combinational.

Capture and FIFO
~~~~~~~~~~~~~~~~

u_capture samples each data bit on both edges (a falling-edge and a rising-edge flip-flop beside each pad), assembles frames aligned by adc_frame, and writes one 97-bit word per frame (cap_word, with cap_we, on the gated capture clock cap_clk) into u_fifo: bit 96 is the mark, and channel e occupies bits 12e+11 to 12e. It detects fire as the interface says, and marks the frame that the S10 rule selects. The capture gate's enable is capture_req from u_seq, synchronized by a sync_2ff beside the gate, or a hold of 32 adc_clk cycles after each strobe, so that the marked frame is written whether or not a firing runs. u_fifo presents the oldest word combinationally (fifo_word) with fifo_empty, and u_seq pops it with fifo_pop.

Sequencer
~~~~~~~~~

u_seq pops frames. Outside a firing it discards every frame without a mark. A frame with a mark is a strobe: u_seq decides its code and acceptance by the interface rules and, for an accepted strobe, passes it on as frame 0. During a firing it passes every frame on, at most one every three cycles:

- frm_valid (pulse), frm_first (with frame 0), frm_data[95:0] to u_nco.

It counts decimated samples j from the dec_valid of the pair's own bands. A band outside the pair can keep dec_valid high after its clock stops, so its dec_valid is ignored. For each j it issues, when u_taps is idle, hist_we (pulse) with hist_waddr = j mod 64 to every band, and in the next cycle tap_start (pulse) with tap_newest = j mod 64, tap_ref = REF_A or REF_B, tap_line_we (j is in the gate), tap_line_addr[8:0] (0 to 255 for code A, 256 to 511 for code B) and tap_xprod (code B gate) to u_taps. A decimated sample is counted only once frame 7 of the firing has been passed on, so a sample left from an abandoned firing is ignored. It also drives capture_req, the root gate enables (band_clk_en[3:0], ref_clk_en, front_clk_en, comb_clk_en, one cycle before the clock is needed), the pair configuration it sampled at acceptance (pair_elem_en[7:0], pair_shift[3:0], pair_nco_freq[31:0]), est_start (pulse at B acceptance), est_finish (pulse 32 cycles after tap_last of the last B sample), est_abort (an estimate abandoned by CAP_RST or RESTART), stream_start (pulse that starts u_stream once est_done has come without an abort), and to u_regs: seq_state[2:0], next_code, fire_drop (pulse), pair_drop (pulse).

NCO
~~~

u_nco takes frm_* and pair_nco_freq and delivers mix_valid, mix_first, mix_data[95:0], mix_cos[11:0] and mix_sin[11:0] (the interface's c[k] and s[k]) together, a fixed number of cycles later, to every band.

Taps
~~~~

u_taps takes tap_start with the sequencer's tap_line_we, tap_line_addr and tap_xprod on its start_line_we, start_line_addr and start_xprod inputs, and turns it into 32 consecutive cycles of the tap bus, registered (this is edge 0 of the filter pipeline): tap_valid, tap_first, tap_last, tap_hist_addr[5:0], tap_ref_addr[7:0], tap_elem (LANES = 4: 0 for the even element's 16 taps, then 1 for the odd one's), and, held from tap_first to tap_last, tap_line_we, tap_line_addr[8:0] and tap_xprod. tap_busy is the registered tap_valid, so it rises the cycle after tap_start, and the sequencer covers that cycle itself. At LANES = 8 cycle t reads history address (newest - 31 + t) mod 64 and reference address 32 x ref + t. At LANES = 4 cycle t reads (newest - 15 + (t mod 16)) mod 64 and 32 x ref + (t mod 16).

Filter pipeline
~~~~~~~~~~~~~~~

======= ==============================================================================================
Edge    Stage
======= ==============================================================================================
0       tap bus registered in u_taps
1       history and reference SRAMs clock in the address
2       output registers inside the SRAM wrappers, beside the pins
3       broadcast registers in each band (reference tap, history word, controls)
4       21-bit complex products
5       26-bit accumulate
======= ==============================================================================================

u_ref drives ref_tap[7:0] from its wrapper's output register, and every band registers it at edge 3. After tap_last, each band rounds its accumulators with pair_shift and, if tap_line_we was set, writes the word to its line buffer at tap_line_addr. With tap_xprod, the band then reads address tap_line_addr - 256 and raises xp_valid (pulse) with xp_a[63:0] (the A word read) and xp_b[63:0] (the B word written). With tap_last in cycle L, the final accumulators are in L+5, the line write in L+8, the cross-product read in L+9 and xp_valid in L+11, so every write and xp_valid of a decimated sample falls within 16 cycles of tap_last.

Word format
~~~~~~~~~~~

History and line-buffer words of pair k are {Q of element 2k+1, I of element 2k+1, Q of element 2k, I of element 2k}, 16 bits each, I of element 2k in bits 15:0.

Band
~~~~

Inputs: band_clk, rst_dp_n, mix_valid, mix_first, mix_cos, mix_sin and the pair's 24-bit slice of mix_data, hist_we, hist_waddr, the tap bus, ref_tap, pair_shift, lb_rd_req, lb_rd_addr[8:0], the MBIST bus. Outputs: dec_valid (pulse when a decimated sample is held, all bands in the same cycle), xp_valid, xp_a, xp_b, lb_rd_gnt (the request was taken this cycle, combinational), lb_rd_valid (pulse two cycles after the grant), lb_rd_data[63:0], and bist_sel[1:0] and mbist_fail[1:0] for {line buffer, history}. dec_valid comes 13 cycles after mix_valid of frame 8j+7, and the decimated word is held until two cycles before the next dec_valid, so hist_we must come in that window. The stream's read address lb_rd_addr is shared by the four bands. Line buffer port priority: rounding write, then the cross-product read, then the stream read.

Reference store
~~~~~~~~~~~~~~~

Inputs: ref_clk, tap_valid, tap_ref_addr, coef_req (level), coef_we, coef_addr[7:0], coef_wdata[15:0], the MBIST bus. Outputs: ref_tap[7:0], coef_ack (pulse when the access is done), coef_rdata[15:0], mbist_fail. A ring access uses the first cycle c in which tap_valid is low, and coef_ack pulses in c+3 with coef_rdata held from then. A new access starts only after coef_req has been low for a cycle.

Phase estimate and stream
~~~~~~~~~~~~~~~~~~~~~~~~~

u_phase accumulates xp_* of the enabled elements from est_start, and after est_finish runs the CORDIC and raises est_done (pulse) with rc[15:0], rs[15:0] and phase[15:0]. u_stream then reads A and B of every enabled element through the bands' lb_rd_* ports, forms the combined samples, packs them into 12-bit words and hands them to u_out, which registers out_data, out_frame and out_valid on the core edge that raises out_clk. u_stream drives streaming (level) and stream_first_word (pulse, for the acceptance rule), and marks the last word of a frame with word_last. One complex 16 x 16 multiplier inside u_phase is shared by the cross product and the rotation (rot_valid, rot_bi, rot_bq to it, rot_out_valid, rot_bri, rot_brq back to u_stream). It is half-rate, with two real multipliers giving one complex product every two cycles, against one needed every 4.6 cycles for the cross product and every 5.3 cycles for the stream. Captured cross-product words wait in one buffer per band, and the lowest pending element is held one hot in a register, computed a cycle ahead, so that the select across the four bands starts from a flop. u_stream hands one word per out_clk period to u_out (word_valid, word_first, word_last, word_data) on u_out's out_phase, reports the bands it reads (stream_bands) for the band clock enables, and sends the first word 18 to 21 cycles after stream_start. u_out's output registers are reset by rst_ctrl_n only and loaded on core_clk through a local gate, so CORE_RST ends a frame at the next rising edge of out_clk. u_out raises frame_sent (pulse) to u_regs in the cycle after it loads the last word, and FRAMES counts it, so a frame that has left whole is counted even when CORE_RST follows at once.

Registers and ring
~~~~~~~~~~~~~~~~~~

u_ring and u_regs use a four-phase handshake. u_ring raises ring_req with ring_we, ring_addr[7:0] and ring_wdata[31:0] held stable. u_regs synchronizes ring_req, performs the access, holds reg_rdata[31:0] and reg_ok, and raises reg_ack. u_ring synchronizes reg_ack, takes the data, and drops ring_req, after which u_regs drops reg_ack. u_ring begins a new access only when the synchronized reg_ack is low. reg_ok is 0 for a refused access. u_regs also drives coef_lock, registered from mbist_busy or ctrl_core_rst, which u_ring synchronizes, so that a COEF_DATA write during MBIST or CORE_RST gets ACK = 0 at the end of its frame. u_ref's handshake is in the datapath reset, so u_regs refuses COEF_DATA reads under CORE_RST too, and never waits for a coef_ack that cannot come. u_ring drives ring_rst_req from its ones counter to u_resets. u_regs drives the configuration (ctrl_elem_en, ctrl_core_rst, ctrl_cap_rst, ctrl_mbist_en, gate_delay, nco_freq, ref_a, ref_b, shift), the command pulses (cmd_restart, cmd_clear, cmd_mbist_start) and the coefficient access to u_ref.

MBIST
~~~~~

u_mbist drives one bus to the nine collars: bist_sel[8:0] (one-hot SRAM), bist_men, bist_wen, bist_ren, bist_addr[8:0], bist_wbg (write background: every data bit equal to it), bist_ebg (expected background) and bist_clear. The root gate of u_mbist is enabled by CTRL.MBIST_EN or mbist_busy. Each collar registers the bus beside its SRAM, drives the A_BIST_* pins and A_BIST_EN, compares the read data with the expected background at the right cycle, and holds a sticky mbist_fail. For a read on the bus in cycle c, the collar registers it at the end of c, the SRAM reads at the end of c+1, the wrapper captures the word at the end of c+2, the collar compares it at the end of c+3, and mbist_fail is high from c+4. u_mbist samples the flags at c+7. u_mbist holds A_BIST_EN steady with no access for two cycles before and after it changes, requests the clocks of the SRAM under test (mbist_clk_req[8:0], ORed into the band and reference root gate enables), and reports mbist_busy, mbist_done and the fail flags to u_regs. u_mbist starts once seq_state is IDLE and neither streaming nor stream_start is high, since streaming rises a cycle after stream_start. It is on rst_ctrl_n and the collars on rst_dp_n, so it ends a waiting or running test when ctrl_core_rst rises and ignores MBIST_START while it is high.

SRAM wrappers
~~~~~~~~~~~~~

Ports: clk, test_mode, ce, we, addr, wdata, rdata, and the MBIST bus. ce, we, addr and wdata come from registers. The SRAM takes them at the next edge, and rdata holds the data read from the following edge on (read latency two counted from the address register). A_MEN and A_BIST_MEN are forced low in test_mode, A_BM and A_BIST_BM are all ones, A_DLY is tied to 1 and A_BIST_CLK is the same clock as A_CLK. ce is high only in a cycle with an access.

RTL freeze
----------

The RTL was frozen at commit af60376. From the freeze on, an RTL change needs a reason taken from a report (the flow's, the sign-off command's or the project's own scripts), a design review finding or a failing test, and its commit message names that reason. At the freeze the sign-off command's bench, coverage and mutant checks of af60376 passed: every bench run passes, coverage is 98.7% of lines and 97.2% of branches, and 86.7% and 75% of mutants are killed. The timing misses that the RTL's structure leaves (the phase estimator's select reads words held in all four streets of the SRAM column) stand in the sign-off pending list; they are not yet a reason for an RTL change, since the layout has not been exhausted. One change has been made since the freeze, for the half-aperture power ratio of 0.626 against 0.60 (runs/power-1.rst): the phase estimator's CORDIC and result registers, its sum registers and the stream engine's registers sit behind three local gates below u_cg_comb (runs/power-2.rst, design review R20 to R24). With it every bench run passes, coverage is 98.7% of lines and 96.9% of branches, and 86.7% and 80% of mutants are killed.
