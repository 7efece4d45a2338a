Lomond-PCP design review
========================

This table records the faults found by working concrete cases through the plan of Lomond-PCP: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each fault is given with its failing case and severity, and each is either fixed in the plan or answered with the reason for leaving it. The last column names the bench run, script or flow run that shows the fix. The bench runs and the placement runs named here have been run and pass. The sign-off checks named here were last run whole in signoff-1, the sign-off of a clean build of ead4425 to GDS. The crossings check passes with the synchronizer of R6 listed (1,317 crossings). The electrical check holds the listed output pad pins of R11 to their tables' range, and its remaining misses lie on core nets. The converter ports of R12 meet setup and hold at both corners in the port-skew script (worst setup 1.084 ns and hold 0.138 ns at the slow corner, 2.288 ns and 0.589 ns at the fast), and the capture flops' clock spread passes it (0.372 ns against 0.4 ns). Global routing of the column floor of R10 had no overflow on route-2 and in signoff-1 (``Total 3362886 500264 14.88% 0 / 0 / 0`` after the clock tree). Setup and hold as a whole do not pass yet (runs/signoff-1.rst).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A fire in the phase-estimate window was accepted without an overtaking test, and at the shortest gate delay its A writes passed the stream's reads from sample 181 on. A second fire in a pre-roll became code B with no line A. A code B fire dropped inside an A gate left every later pair with swapped codes, because the code advanced only on accepted fires.
     - high
     - The code follows the count of every fire strobe since reset or CMD.RESTART, as the pulser counts. A code A strobe is accepted only in IDLE and a code B strobe only in WAIT_B. While a frame streams, which it does from the end of the phase estimate on, a strobe is accepted only if the new gate's first write comes at least 13.5 us after the stream's first word. A pair with a dropped strobe yields no frame, and FIRE_DROPS and PAIR_DROPS count the events.
     - early_fires: fires in a pre-roll, in a gate, in the phase estimate, early and late in a stream, and a dropped B, checking every frame, the codes of the following pairs and both counters
   * - R2
     - The pair budget left out the gate delay. B fire to last word is the gate delay plus about 178 us, at least 189 us, not 178 us.
     - medium
     - pair_cycles is given at the shortest gate delay (21,913 cycles at the interface's bounds, about 21,788 expected), and the longest gate delay is derived from the firing interval (R15).
     - FIGURE pair_cycles of full_load against 23,000 cycles, long_gate
   * - R3
     - Two converter FIFOs with separate pointer synchronizers could deliver converter 0's frame a cycle before converter 1's, so pairs 2 and 3 would write their history a cycle late against the shared tap broadcast.
     - medium
     - One FIFO carries the 96-bit frame of both converters with its mark.
     - drift, which compares every word of a pair's frame with the model while adc_clk drifts by 0.15% against core_clk; a one-cycle skew between pairs would change the compressed samples. The bench may not reach inside the design, so the same-cycle history write is not asserted directly
   * - R4
     - A ring reset by holding ring_din high did not reach the rest of the chain. Part 0 entered reset after N ones and its ring_dout fell to its reset value, so parts 1 to 7 never saw N ones. A data word of all ones could also reset a part in mid-frame.
     - medium
     - The ring reset takes 128 ring_clk cycles of ones, more than the 33 of any legal frame. The forwarding register lies outside the ring reset and keeps forwarding, so the host holds ring_din high for 128 + P cycles in a chain of P parts.
     - ring: ring_dout follows a held-high ring_din, the port resets after 128 cycles, and a write of 0xFFFFFFFF causes no reset
   * - R5
     - The reason given for refusing LANES = 5 to 7 was wrong. The work per decimated sample is 32 cycles for every LANES value. The real limit is one history word, two elements, per cycle.
     - low
     - The specification (section Size) gives that reason. The RTL accepts 4 and 8 and stops elaboration on any other value.
     - synth-1 run, and the bench passing at LANES = 4 and 8
   * - R6
     - The capture unit's root gate enable crossed from core_clk to adc_clk without a synchronizer. Its change at any phase of adc_clk inside the gate's latch window could clip a converter clock edge at every fire, and the crossings check fails it.
     - medium
     - capture_req crosses as a level through a sync_2ff beside the gate, and a hold of 32 adc_clk cycles after each strobe keeps the gate open for the marked frame. The 40 to 60 ns of the synchronizer are counted in the pre-roll.
     - sign-off crossings check with the synchronizer listed, drift
   * - R7
     - fire held high through the release of a core reset looked like a rising edge two cycles later and started a firing. A bounce 5 us after a fire became code B.
     - medium
     - fire is armed only after six low samples following reset. A strobe needs six high samples, so pulses under 100 ns are ignored and pulses of 130 ns or longer are taken, whatever the fire path's delay of up to 10 ns, and the input re-arms after six low samples. A code B strobe in A_RUN is dropped and counted.
     - resets with fire held high across each release, early_fires
   * - R8
     - LANES = 5 to 7 lie inside the accepted range of 4 to 8, and a tap-major schedule could fit them in 32 cycles.
     - medium
     - No change. The specification accepts sizes from 4 to 8 but does not ask for every value. The size rule chooses between 4 and 8, and a second schedule would add control logic and test cost for a size that the rule does not pick.
     - synth-1 run: 46,422 and 53,656 logic cells
   * - R9
     - A 20-bit complex product overflows at full scale. (-32768 - 32768j)(-8 - 8j) has an imaginary part of 524,288, one past the 20-bit range.
     - medium
     - Products are 21 bits and accumulators 26 bits.
     - the model's unit test test_full_scale_product_does_not_wrap for the full-scale product itself; the bench's overflow run, with the largest case that converter data can reach (decimated samples of -16,372 + 16,372j against all -8 - 8j taps, accumulator 8,382,464), since the demodulator keeps the magnitude of a decimated sample under about 46,320 and the 21-bit product is not reachable from the ports
   * - R10
     - Two 784 um strips side by side per band with three routing channels took 120 + 784.48 + 60 + 784.48 = 1,749 um of a 1,780 um core, leaving 31 um for the east channel and every halo. Vertical routes existed only in the channels, and the north edge was lined with strips.
     - high
     - One column of stacked strips, the history SRAM below in MX and the line buffer above in R0 with a 189 um street between, with open floor west and east and the north signal pads over the west floor.
     - place-2 run: 52.9% utilization, global route with no overflow (13.2% usage); scripts/check_floorplan.py on macro positions, orientations, pin sides and pad order
   * - R11
     - A 5 pF load on every output exceeds the output pad's declared capacitance. sg13g2_IOPadOut16mA declares 2.10 pF at the slow corner (the 30 mA pad 2.63 pF), so all 16 outputs fail the capacitance check.
     - high
     - The board load stays 5 pF, inside the pad's timing tables (1 to 15 pF), and each output pad's pad pin is listed in the sign-off configuration as a macro pin held to its tables' range, with that reason. Its transition at 5 pF (2.08 ns at the slow corner) exceeds the library default of 1.2 ns that applies to the pad pin, and the same listing covers it.
     - sign-off electrical and timing checks on the output pads at every corner
   * - R12
     - The converter hold budget ignored the input pad's slow falling arc. Against the rising data arc it leaves about 0.4 ns of tree latency for a falling-edge flop at the slow corner, where the plan allowed 1.13 ns.
     - medium
     - The budget is given per arc and corner (specification, section Converter capture). A falling-edge scan flop holding a rising bit allows 0.50 ns of tree at the slow corner and 0.73 ns at the fast corner, and every data bit gets a delay sized from the built adc_clk tree.
     - sign-off setup and hold on adc_data and adc_frame at the slow and fast corners, port-skew script on the capture flops
   * - R13
     - The instance estimate was low. A 16 x 4 complex lane with accumulators, rounding and registers is 1,500 to 1,750 instances, so eight lanes take 12,000 to 14,000, not 8,000, and LANES = 8 comes to about 37,000.
     - medium
     - Rounding is shared per pair band, SRAM input hold cells are counted, the estimate is 37,600 at LANES = 8, and LANES is set at the first synthesis to whichever of 4 and 8 comes nearest 32,000. The model and the testbench work at both.
     - synth-1 run

Interface cases
---------------

A second set of cases was worked through the frame marking, the gate timing, the combined sample, the resets and the reference store. The fixes are part of the Lomond-PCP interface.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R14
     - The A and B lines of a pair could start on different converter frames, so their sidelobes would not cancel. The decimator counts and the NCO phase were not cleared at a fire, stale frames could wait in the FIFO, and a fire that crossed to the core and back landed on a frame that depended on the clock phase.
     - high
     - fire is synchronized and filtered in the free-running adc_clk domain and marks one converter frame by a fixed rule (the first frame launched on or after S10). The mark travels through the FIFO with its frame. On it older frames are discarded and the NCO phase and the decimators are cleared.
     - full_load, drift and early_fires, each comparing every frame exactly with the model
   * - R15
     - At the longest gate delay of the first plan (118 us) with fires every 200 us, every code A fire after the first pair was dropped. The B gate ended 199.92 us after its fire, which left 9 core cycles for the filter latency and the phase estimate before the next A fire.
     - high
     - The longest gate delay is 356 decimated samples (113.92 us), derived from the firing interval with the last line write within 1.0 us of the last gate frame, and it keeps 2.15 us for fire jitter (specification, section Longest gate delay). A larger value is stored as 356.
     - long_gate, consecutive pairs at 5 kHz at GATE_DELAY = 356, every pair yielding a frame, and ring, a write of 357 reading back 356
   * - R16
     - The combined sample (A + rotated B) / 2 could exceed 16 bits and wrap, inverting a strong echo. A = 32767 + 0j and B = 32767 - 32767j with a rotation of +45 degrees give an I of 39,553.
     - medium
     - The rotation and the sum keep full width, and I and Q are each saturated to 16 bits.
     - overflow, the model's unit test test_combine_saturates_not_wraps
   * - R17
     - Resetting the capture unit or the core alone left the FIFO's Gray pointers inconsistent. A 3-bit pointer jumping from 5 to 0 changes three Gray bits at once, and the other side could read a valid-looking frame with shifted samples.
     - high
     - CTRL.CORE_RST and CTRL.CAP_RST both clear both sides of the FIFO together, and both last at least 1 us, far longer than either synchronizer. A pair in progress is abandoned and counted in PAIR_DROPS by either reset. No fire is taken during either reset.
     - resets
   * - R18
     - A coefficient load through the ring collided with the filter's tap reads of the single-port reference SRAM.
     - medium
     - A COEF_DATA access waits for a cycle without a tap read, at most 33 core cycles, a read is acknowledged only with its data, and a write completes within 1 us of its frame. The filter never sees a wrong tap and no access is lost.
     - drift: reads of the running reference in the A gate, and a load and readback of reference 7 in the B gate, with the frame exact
   * - R19
     - The plan's scan chains of about 600 flops cannot hold the design: synthesis gives 8,340 core_clk flops, and the ten scan ports allow eight core_clk chains, so each needs at least 1,043.
     - low
     - The core_clk chains are balanced and limited to 1,100 flops. Shift time grows from about 30 us to 55 us per pattern at 20 MHz, which the test program can afford. More chains would need more scan ports than the inherited pinout gives.
     - scan_chains.rpt of the flow (1,042 and 1,043 flops), scripts/signoff/scan_shift.py on the routed database, scripts/check_floorplan.py

Local clock gates in the estimator and the stream engine
--------------------------------------------------------

The half-aperture power ratio read 0.626 against 0.60 (runs/power-1.rst), and part of the excess was the comb clock, whose root gate clocked 411 flip-flops directly through the whole B gate. The change puts the estimator's CORDIC and result registers, its four sum registers with their carries, and the stream engine's registers behind three local gates (runs/power-2.rst). The change was reviewed from the requirements and the change alone. Each case below was worked cycle by cycle and then run in a side-by-side simulation of the old and the new modules on the same random stimulus, comparing every output and every moved register each cycle, with scan_en raised on random cycles. The comparison was seen to fail when the carry term, the P_NORM term, est_start or frame_done was left out of an enable.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R20
     - A stream_start while a stream runs, with line reads granted and rotations in the multiplier. The restart clears the counters, the old stream's late returns count into the new one, its values_left reaches zero with its own reads outstanding, and the gate closed with fetching high. rot_out_valid then arrived with the gate shut, and sum_valid stayed high where the ungated design cleared it.
     - low
     - The stream gate's enable covers every write condition rather than legal sequences only: it is also open while fetching, fetch_rest, a read request, a return, odd_hold, odd_wait, rot_valid, rot_out_valid or sum_valid is high. Each of these is low between streams, so the saving is unchanged. The side-by-side simulation with 14 to 18 restarts in 2,000,000 cycles showed no difference.
     - the side-by-side simulation (not committed); bench and mutants of power-2
   * - R21
     - The CORDIC enable read state[2], which holds only while P_PRE to P_FLIP are encoded 4 to 7.
     - low
     - The enable is written as state at or above P_NORM.
     - bench of power-2
   * - R22
     - A carry set by the last cross product. The state stays in P_DRAIN for the next cycle, in which carry_i opens the gate and the carry reaches the high half, and P_NORM follows with no carry left.
     - none
     - No change. The bench has no estimate whose last cross product carries out of bit 21, so a mutant that drops the carry term could survive.
     - side-by-side simulation, 7,700 to 19,800 cycles with a carry pending and no cross product
   * - R23
     - The reset term in the enables. rst_dp_n is released synchronously on core_clk, so the path to the gate enable is an ordinary timed path. An assertion at a rising edge can give one short pulse, while every flop behind the gate is being cleared. In test_mode rst_dp_n is held high and the term is constant.
     - none
     - No change. The term matters at power-up only, since the sequencer closes the comb root during a datapath reset.
     - sign-off timing of the rebuilt database (recovery and setup at the gate enables)
   * - R24
     - Scan shift of the moved flops, and est_abort or est_start arriving in each state.
     - none
     - scan_en reaches SCE of each new gate, and the comb root is open in shift mode. The CORDIC and result registers are written only under the same est_abort and est_start guard as before.
     - scan_shift.py on the rebuilt database; side-by-side simulation with 3,100 to 7,800 starts and 190 to 520 aborts

Balanced core_clk tree
----------------------

The stock tree builds each gated branch on its own, so core_clk's latency spread 1.92 to 4.29 ns in signoff-7, and hold took 2,115 delay cells in the flow and 298 in the ECO. The change pads every early branch of core_clk at its root with a chain of delay cells, below the gate where the branch is gated, keeps the output bus registers and the out_clk divider on their short branch, and aims the SRAM clock pins 0.90 ns (slow) and 0.40 ns (fast) ahead of the registers (flow/clock_balance.tcl, the Clock tree section of the specification). The clock wire of the estimate is 0.7 ohm per um, and hold is repaired once after the tree, without margin, and then by the ECO. The change was reviewed from the requirements, the plan and the change alone, on the clock-tree and global-routing databases of a development build with the first version of the change (chains in front of gates, the signal wire for clocks, a hold margin of 0.03 ns). The fixes below were made before the release run, and release-1.2 covers each row.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R25
     - out_data[8] against out_clk at its pin. The output registers and the divider stay on their own branch and leave on one core edge, but that branch now stands about 1.8 ns ahead of the core mean, where the offset entry's reason says about 1.2 ns. Before the ECO the pin hold read -1.139 ns slow and -0.795 ns fast.
     - low
     - No change to the tree. The ECO sizes the output delay cells on the routed database at the fast corner with a 0.25 ns target. The offset is reported against its stated figure by clock_latency.py.
     - sign-off setup and output hold against out_clk at its pin in func and mbist; the Output lines of the ECO log; the offset table of clock_latency.py
   * - R26
     - Hold from the short branch into the padded ones: u_core.u_out.out_clk to u_core.u_stream.started launches at 1.49 ns and captures at 2.58 ns at the fast corner, and scan paths from out_data[k] enter SCD pins in u_stream and u_phase.
     - low
     - No change. These are ordinary hold repairs, and the stream path keeps 3.86 ns of setup at the slow corner.
     - sign-off hold in func, mbist and shift at both corners
   * - R27
     - The converter capture. The walk starts at core_clk's port, so no chain carries adc_clk, and the capture delays are sized after the balance. port_skew.py on the clock-tree estimate read 0.426 ns against 0.4, where signoff-7 read 0.383 ns on its extraction.
     - low
     - No change. The estimate is not the extraction, and the capture window is judged on the final database.
     - port_skew.py; sign-off setup, hold and port skew on adc_data and adc_frame at both corners
   * - R28
     - Scan shift. adc_data[5] to u_core.u_band_0.u_ddc.u_comb_i.state[3]/SCD in shift read -2.08 ns of hold at the slow corner, since the chain heads are clocked about 2 ns later than before. eco_scan.tcl was written for misses of about 1.4 ns.
     - low
     - No change. eco_scan.tcl sizes each scan input at the slow corner with up to 12 cells.
     - sign-off hold in shift at both corners; the Scan lines of the ECO log; scan_shift.py
   * - R29
     - March C- through A_BIST_CLK. The first version moved only the pin that it padded, so a chain at an SRAM's A_CLK would have left A_BIST_CLK on the old net.
     - low
     - Fixed: a chain at a macro moves every input pin of that instance on the net, so A_CLK and A_BIST_CLK stay together.
     - sign-off setup and hold in mbist; mbist_gate.py (zero delay)
   * - R30
     - The SRAM read path and input setup with the SRAM clock ahead. Input setup kept at least 3.70 ns and the read path at least 1.67 ns (1.31 ns planned without skew), and 20 hold cells remained on SRAM inputs.
     - none
     - No change. The specification's SRAM paragraph now says that the clock advance takes the place of a hold cell on each input.
     - sign-off setup and hold in func and mbist at both corners; delay_cells.py
   * - R31
     - The root gate enables. Each en_q register beside a root gate is padded with the other registers and is now clocked 1.0 to 2.8 ns after its gate's clock pin. GATE setup kept 4.21 to 6.26 ns at the slow corner.
     - low
     - No change. The specification (Accumulator and root gates) states the skew and the slack that is left.
     - the enable table of clock_latency.py; sign-off setup and gating checks in func
   * - R32
     - Clock-pin slew at the end of a chain. Each chain ends in a buf_4, and chain ends read at most 60 ps at the slow corner.
     - none
     - No change.
     - sign-off clock-pin slew at the typical corner
   * - R33
     - OCV on the added clock path. The chains add up to 1.1 ns (fast) and 2.4 ns (slow) of non-common path, which costs up to 0.06 ns and 0.12 ns of hold between a padded and an unpadded branch under the 5% derates.
     - low
     - No change. The flow and the sign-off apply the same derates, and the skew removed is far larger.
     - sign-off hold at both corners
   * - R34
     - Power. The 558 chain cells of the first version drew about 2.0 mW at the typical corner, and 182 of them stood in front of a clock gate and ran while it was shut. The requirements hold half aperture to 60% of full load.
     - medium
     - Fixed: a gated branch is padded below its gate, so its chain stops with the gate. The power ratios and the full-load figure are measured on the release database.
     - power_ratios.py
   * - R35
     - The ECO's later edits. eco_clocks.tcl splits only clkbuf drivers, and a chain's last cell has one load, so no chain is split. The ECO repairs hold at three corners, SCD pins included.
     - low
     - No change.
     - clock_latency.py and delay_cells.py on the final database; sign-off hold at every corner
   * - R36
     - The estimate against the routed wires. With the signal wire for clocks, a tree balanced to 0.45 ns on the placement estimate spread 0.88 ns on its global routes, and 94 endpoints missed hold there.
     - medium
     - Fixed: the estimate takes a clock wire of 0.7 ohm per um, which put each branch within about 0.2 ns of its global route, and the spread on the global routes fell to 0.57 ns. Hold is repaired once after the balance without margin, and the ECO repairs the rest on the sign-off extraction.
     - clock_latency.py on the final database with the sign-off extraction; delay_cells.py; sign-off hold at every corner
   * - R37
     - The plan's spread. The architecture plans the spread over register and SRAM clock pins within 0.5 ns, while the change puts the SRAM pins 0.9 ns ahead on purpose, and the out_clk divider is kept early but is not an offset register.
     - medium
     - clock_latency.py judges the registers against 0.5 ns, with the offset registers, the divider and the SRAM pins apart, and prints the spread over every pin beside it. The specification gives the aim as two figures.
     - clock_latency.py in make signoff
   * - R38
     - Flow checks. The balance printed its spread but never failed.
     - low
     - Fixed: the clock-tree stage stops when the registers spread more than 0.8 ns at the slow corner after the balance. The unused root-buffer trial is not part of the change.
     - the Clock balance lines of the clock-tree log

ECO load limits and the balanced adc_clk tree
---------------------------------------------

Release 1.2 failed electrical on one ECO hold cell (hold20004 drove 311.2 fF against 300 fF on a net into two bands). The change splits every new ECO hold cell by street and band, splits or buffers each delay cell over its limit less CAP_MARGIN, stops the ECO by name when one is still over, checks the result on a sign-off extraction (flow/eco_check.tcl) and raises the ECO's hold margin to 0.15 ns. On the tree it balances adc_clk as well as core_clk, shrinks the leaf buffers, gives the trunk nets a wide rule routed on Metal4 and Metal5, and refits the clock wire. The change was reviewed from the change and its development figures alone, and no flow was run for the review. The ECO part was run once by hand on release 1.2's routed database with a hold margin of 0.10 ns and without the clock layer range. The tree part was run to global routing on a development build (the variant named final). Neither the ECO on the new tree, nor the 0.15 ns margin, nor a build with CLOCK_BALANCE at 0 has been run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R39
     - The ECO's hold margin. The 0.15 ns comes from one run at 0.10 ns on release 1.2's tree, and its worst endpoint (u_core.u_capture.first_even[12]) sits on the adc_clk half-word branch that this change now pads. The margin and the clock layer range reach the release run untried. eco_hold_margin.py prints the optimism but never compares it with the margin, so a larger optimism passes the stage unnoticed.
     - medium
     - Partly fixed. eco_hold_margin.py now takes the margin and prints whether each corner's worst optimism lies within it, and the release run's 6_eco_margin.log is read in its record. The figure stays as measured on release 1.2's tree.
     - 6_eco_margin.log of the release run judged against the margin; sign-off hold at every corner
   * - R40
     - A split that leaves the largest group over the limit. relieve_delay_cells keeps the largest group on the original cell and buffers only when no split was made, so a cell whose own group is over stays over, and the stop after the repair ends the ECO late in the round. Neither round of the development run split or buffered a cell by the extraction or by the estimate, so this path and buffer_delay_cell have never run.
     - medium
     - Fixed by the order of passes. A cell still over its limit after a split is single-group at the next pass, so the pass on the estimate after the repair buffers it, and only then does the stop apply. split_delay_cell and buffer_delay_cell were run on release 1.2's routed database with its extraction: hold20004 split (32.7 and 4.1 fF) and hold20003 buffered (74.0 fF).
     - eco_loads.tcl on release 1.2's routed database with its extraction, where hold20004 must come out split or buffered and under 240 fF
   * - R41
     - Delay cells outside the hold repair. delay_cells_over takes every sg13g2_dlygate cell, so the clock tree's clkdelay cells, the capture_delay chains and the held scan and output delay cells can be split or buffered. odb edits pass over dont_touch. A clock delay cell would get a sg13g2_buf_2 or a copy on a new net of signal type, without the trunk rule or the clock layers, and an output delay cell would get a buffer after eco_outputs.tcl has settled the pins.
     - medium
     - Fixed in part. A new net takes the signal type and non-default rule of the net that it splits, so a clock delay cell stays on a clock net with its rule. Other delay cells stay in scope, since the limit holds for every delay cell, and none was over the reduced limit in eco-2.
     - clock_latency.py and delay_cells.py on the ECO database
   * - R42
     - Chains that end on a delay cell. A chain that feeds one or two clock cells no longer ends in a buf_4, so R32's premise is gone. The last delay cell drives a trunk net with twice the width to the next buffers, and nothing reports its slew or load, while the chain's cell delays assume a sharp input.
     - medium
     - Closed by release 1.4's run: clock-pin slew 85.6 ps at sign-off, and the electrical check's only misses lie on one signal net (runs/release-1.4).
     - worst slew and load at the clkdelay outputs in the clock-tree log; sign-off clock-pin slew
   * - R43
     - The offset entry's reason. clock_latency.py reads the intended offset from "about N ns ahead of", which the new reason no longer contains, so the offset table now prints "not stated" and R25's cover is lost without a failure. The 1.55 ns is release 1.2's figure. On the final development build the output branch averaged 2.467 ns on the global routes at the slow corner, against core_clk registers at 4.000 to 4.565 ns.
     - low
     - Fixed. The reason reads "about 1.55 ns ahead of" again, so clock_latency.py reads the intended offset; the release record gives the new tree's figure.
     - the offset table of clock_latency.py showing an intended figure
   * - R44
     - Changes after the last repair. The last call of place_hold_cells follows the final setup and hold repair, and relieve_delay_cells by the estimate follows that. A copy at its loads sees a shorter wire and less delay than the cell that the repair sized, and a buffer adds delay, with no repair after either. The comment says that setup is repaired last.
     - low
     - Fixed. When the pass on the estimate splits or buffers a cell, setup and hold are repaired once more and the hold cells placed again before the final check.
     - worst slack lines of 6_eco.log and 6_eco2.log after the last split; sign-off setup and hold
   * - R45
     - eco_check.tcl can pass on missing parasitics. A delay cell's net that the SPEF does not annotate reads pin capacitance only and passes the limit. The check has not been seen to fail on a bad input.
     - low
     - Fixed. eco_check.tcl stops on a routed delay-cell net without extracted wire. The check was seen to stop on release 1.2's final database and extraction (hold20004, 311.2 fF).
     - eco_check.tcl on release 1.2's routed database and extraction, which must stop on hold20004
   * - R46
     - CLOCK_BALANCE outside make. route_layers.tcl and cts_repair.tcl read the variable unguarded, so a run of either outside make stops with a Tcl error, as a hand run of the ECO recipe would (the development ECO run sets no such variable). config.mk gives the 0.08 ns margin only for the value 0, while Tcl also takes "false" or "no" as off, which leaves the stock tree with no hold margin.
     - low
     - Fixed. Tcl and make now both take only the value 1 as on. An unset variable still stops the stage, which is wanted outside make.
     - a clock-tree stage with CLOCK_BALANCE at 0
   * - R47
     - Comments of eco_loads.tcl. load_groups keeps units apart only for loads with hierarchical names, and the netlist's gates are flat (_135046_), so gates in two bands are parted by distance alone. delay_cell_loads leaves antenna diodes on the old net, while the gates that they guard move to the new one.
     - low
     - Fixed in the comments of flow/eco_loads.tcl. The diodes stay on the old net, and the ECO's antenna repair after routing checks both nets.
     - antenna check of the ECO route; delay_cells.py
   * - R48
     - Leaf buffers checked at the driver. The buf_8 leaves are kept when the slew at their own output is under 0.15 ns, not at the far register clock pins, and all 1,139 were kept small on the development build.
     - low
     - Closed by release 1.4's run: all 1,326 leaf buffers were set to buf_8 (4_1_cts.log), and sign-off read a clock-pin slew of 85.6 ps.
     - sign-off clock-pin slew at the slow corner
   * - R49
     - The spread stop runs on the placement estimate. The final development build read 0.467 ns there and 0.565 ns on the global routes, and two trial variants read 0.46 and 0.49 ns against 0.74 ns. balance_check_spread and balance_report also end in a Tcl error, not FLW 712, when a clock has no register left to judge.
     - low
     - Closed by release 1.4's run: the balance's estimate read 0.435 ns and the sign-off extraction of the final database 0.642 ns, so the stop's estimate was 0.21 ns optimistic there, and clock_latency.py fails on it (runs/release-1.4).
     - clock_latency.py on the routed database; test_clock_scripts.py

Release 1.4: the balanced tree through the ECO
----------------------------------------------

The balanced tree's whole run of release 1.3 (rel13) stopped after the ECO's first round, whose reroute left 250 clock nets with a wire that no longer reached all their pins. The change adds a check of its own for such nets (flow/open_nets.tcl) and routes the open nets again after the ECO's detailed route. It repairs hold after the tree and after global route with margins measured against rel13's extraction, so that the hold cells are placed and routed with the rest, and leaves the endpoints that the extraction measured at 0.02 ns or more out of the ECO's hold repair. The change was read before the release run, from the change itself, rel13's databases and small experiments. The reroute loop, the hold exclusion and the repair after global route had not been run when it was read.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R50
     - A wire that touches none of its pins passed the open-net check. With every pin untouched, the only group was the empty one and no pin was reported apart. A pin with no shapes was never judged.
     - high
     - Fixed. A pin that no wire shape touches, or that has no shape, is apart.
     - detached.def in make check-clock-scripts, which must fail and name n1
   * - R51
     - Nets that the reroute loop strips and the router does not restore pass. The check for nets without a wire and the antenna repair ran only before the loop.
     - high
     - Fixed. Every routing pass, the first and each one after it, runs the antenna repair and the check for nets without a wire.
     - 6_eco.log and 6_eco2.log of the release run
   * - R52
     - The hold exclusion stayed in force for the rest of the round, so later repairs could move a measured endpoint below zero unseen, and eco_hold_margin.py only prints a loss past the guard.
     - high
     - Fixed in part. The exclusion is removed and taken again before every hold repair, and an endpoint whose slack has moved by more than 1 ps since the round's start is repaired with the margin. The script still prints rather than fails, since sign-off judges hold at every corner.
     - the measured-endpoint lines of 6_eco_margin.log; sign-off hold at every corner
   * - R53
     - The check found 251 open nets on rel13's first round, where the release 1.3 record read 609 partly annotated trunk nets.
     - high
     - Settled. The width-aware check finds 250 nets, the number that sign-off's parasitics check printed for that database. The 609 of the release 1.3 record was a count of trunk nets made another way, which was not repeated, and the release 1.4 record says so.
     - open_nets_check.tcl on rel13's lanes4_eco1 database (250) and on its routed database before the ECO (0)
   * - R54
     - Wire width was ignored, so a via beside a segment's centre line or two crossing segments read as open, and each false open would send a net to a reroute.
     - medium
     - Fixed. Segments and vias are rectangles as wide as the layer's wire or the rule's, and touching shapes join.
     - cross.def and offset.def in make check-clock-scripts, which must pass
   * - R55
     - The reroute loop reruns the router's search and repair, which can cut other nets as the first pass cut the trunks.
     - medium
     - Answered. Each pass is followed by the check of every net, not only the rerouted ones, and by the antenna and unrouted checks, and a net still open after two passes stops the ECO by name. DRC is judged by sign-off.
     - 6_eco.log of the release run
   * - R56
     - The guard of 0.02 ns for measured endpoints is not measured.
     - medium
     - Open. eco_hold_margin.py now prints the loss of the measured endpoints from each round's start to the extraction of its result, and the release record gives it.
     - 6_eco_margin.log of the release run
   * - R57
     - The margins could be taken from a biased sample, since endpoints missing from the estimate dump were dropped.
     - medium
     - Checked. The estimate dumps run to 1.0 ns and held every endpoint that the extraction put under 0.3 ns, so none was dropped. hold_classes.py now counts a missing endpoint at the estimate's bound and prints how many there were.
     - hold_classes.py on rel13's dumps (0 at the bound)
   * - R58
     - Hold repair after global route is untried on the balanced tree, which becomes the default, and the same repair once congested the stock tree's route.
     - medium
     - Answered by the development build dev14 at global route: 1,279 hold cells in the flow against rel13's 68, no overflow and no GRT-0116. GRT_HOLD_MARGIN can now be set on make's command line.
     - 5_1_grt.log of the release run
   * - R59
     - Virtual wires and shorts were joined like metal, and a via with no point before it was joined to every other such via.
     - low
     - Fixed. Virtual wires and shorts join nothing, and a via with no point joins nothing.
     - open_nets_check.tcl on rel13's databases
   * - R60
     - The test had two cases, and comments named a make target that does not exist.
     - low
     - Fixed. Five cases run in make check-clock-scripts, which the comments now name.
     - make check-clock-scripts
   * - R61
     - The trunk is routed again after the last timing repair. The repair saw the clock through the extraction read at the round's start, and the second round routes the trunk once more with nothing repairing after it, so every register's latency moves unmeasured by the ECO, and the 0.02 ns guard assumes untouched endpoints.
     - high
     - Open. In release 1.4's run the measured endpoints lost up to 0.038 ns against the 0.02 ns guard, with no hold miss (sign-off hold +0.034 ns), but the core_clk spread read 0.642 ns after the ECO, and one signal net took a long route in the second round (electrical fails), so the reroute needs a check of spread and slew after it.
     - 6_eco_margin.log and sign-off hold of the release run
   * - R62
     - Antenna repair can end with violations and no error. Each round routes the trunk from nothing again, so diodes placed for one route stand on another, and the loop stops after five rounds whatever the check says.
     - medium
     - Answered by release 1.4's run: two antenna repair rounds in the first ECO round and one in the second, with no violation left, and sign-off's antenna check passed.
     - "antenna repair rounds" in 6_eco.log and 6_eco2.log; sign-off antenna
   * - R63
     - Router violations are not read. Each detailed route writes 6_eco_drc.rpt and nothing checks it.
     - medium
     - Open. In release 1.4's run every ECO route ended with 0 router violations, and sign-off's DRC found one Metal2 spacing marker between signal nets (runs/release-1.4).
     - "Number of violations" in the ECO logs; sign-off drc
   * - R64
     - A rule net on a port would escape both checks, since the unrouted check skips nets with a port and the open-net check skips nets without a wire.
     - low
     - Answered. No rule net has a port on this floorplan (1,530 nets on rel13, none with a port pin), since the trunk starts behind the clock pads.
     - clock_balance.tcl's trunk count in 4_1_cts.log
   * - R65
     - The second open-net pass repeats the first with the same seed on nearly the same database, where 34 of 250 came back open the same way.
     - low
     - Answered. The pass costs a route and stops with an error if it fails, so nothing passes silently. The experiment with the rule nets cleared left no open net, so the passes are not expected to run.
     - "nets whose wire leaves a pin apart" in the ECO logs
   * - R66
     - The comments lag the code: the experiment with the rules taken off still left 14 clock nets open, and the loop no longer says why a second pass could help.
     - low
     - Fixed in flow/eco.tcl's comments, after the release commit (comments only).
     - reading flow/eco.tcl
