Lomond-PCP integration notes
============================

Lomond-PCP sits between two quad converters and the instrument's acquisition logic. It takes the converters' 24-bit double-data-rate bus with its forwarded clock, receives fire strobes from the pulser, and sends one frame per Golay pair on a 12-bit bus with a forwarded clock. The host reaches every part of an instrument through one daisy-chained configuration ring. The ports, registers, frame formats and reset behaviour are specified in the Lomond-PCP interface, and these notes give what the board, the host software and the test floor must add to it.

The part is built with LANES = 4, so its ID register reads 0x4C500104 and each reference uses 16 taps. Figures from layout and timing come from the run signoff-2, the ECO database of commit 41dff93 judged by one whole sign-off run, unless another run is named. The part is not signed off, and the section Known limits lists what is still open.

Pad order
---------

The die is 2,570 um square, seal ring included. It carries 67 pads: 49 signal pads and 18 supply pads. Each pad cell is 80 um wide and 180 um deep, and its 70 um bond pad on TopMetal2 lies outside it on the same axis, centred 105 um from the die edge. The table gives each bond pad's centre from the die's south-west corner, read from the final database of signoff-2. Order counts along each side from its west end (south and north sides) or from its south end (west and east sides).

====== ===== ============== =============== ====== =========================================
Side   Order Pad            Bond pad (um)   Dir    Function
====== ===== ============== =============== ====== =========================================
south  1     adc_data[6]    360, 105        in     converter 0 bit 6, scan_in[6]
south  2     adc_data[5]    440, 105        in     converter 0 bit 5, scan_in[5]
south  3     adc_data[4]    520, 105        in     converter 0 bit 4, scan_in[4]
south  4     adc_data[3]    600, 105        in     converter 0 bit 3, scan_in[3]
south  5     adc_data[2]    680, 105        in     converter 0 bit 2, scan_in[2]
south  6     adc_data[1]    760, 105        in     converter 0 bit 1, scan_in[1]
south  7     adc_data[0]    840, 105        in     converter 0 bit 0, scan_in[0]
south  8     IOVDD          922, 105        supply I/O supply (u_pad_iovdd_1)
south  9     IOVSS          1004, 105       ground I/O ground (u_pad_iovss_1)
south  10    VDD            1727, 105       supply core supply (u_pad_vdd_1)
south  11    VSS            1809, 105       ground core ground (u_pad_vss_1)
west   1     adc_data[7]    105, 360        in     converter 0 bit 7, scan_in[7]
west   2     adc_data[8]    105, 443        in     converter 0 bit 8, scan_in[8]
west   3     adc_data[9]    105, 527        in     converter 0 bit 9, scan_in[9]
west   4     adc_data[10]   105, 610        in     converter 0 bit 10
west   5     adc_data[11]   105, 694        in     converter 0 bit 11
west   6     VDD            105, 780        supply core supply (u_pad_vdd_0)
west   7     VSS            105, 865        ground core ground (u_pad_vss_0)
west   8     IOVDD          105, 951        supply I/O supply (u_pad_iovdd_0)
west   9     IOVSS          105, 1037       ground I/O ground (u_pad_iovss_0)
west   10    adc_frame      105, 1122       in     converter frame marker
west   11    adc_clk        105, 1206       in     converter clock, 50 MHz
west   12    adc_data[12]   105, 1290       in     converter 1 bit 0
west   13    adc_data[13]   105, 1373       in     converter 1 bit 1
west   14    adc_data[14]   105, 1457       in     converter 1 bit 2
west   15    adc_data[15]   105, 1540       in     converter 1 bit 3
west   16    adc_data[16]   105, 1624       in     converter 1 bit 4
west   17    adc_data[17]   105, 1708       in     converter 1 bit 5
west   18    adc_data[18]   105, 1791       in     converter 1 bit 6
west   19    adc_data[19]   105, 1875       in     converter 1 bit 7
west   20    adc_data[20]   105, 1959       in     converter 1 bit 8
west   21    adc_data[21]   105, 2042       in     converter 1 bit 9
west   22    adc_data[22]   105, 2126       in     converter 1 bit 10
west   23    adc_data[23]   105, 2210       in     converter 1 bit 11
north  1     core_clk       360, 2465       in     core clock, 115 MHz
north  2     rst_n          440, 2465       in     reset, active low
north  3     fire           520, 2465       in     fire strobe
north  4     ring_clk       600, 2465       in     ring clock, 20 MHz
north  5     ring_din       680, 2465       in     ring data in
north  6     ring_dout      760, 2465       out    ring data out
north  7     test_mode      840, 2465       in     scan test select, tied low in use
north  8     scan_en        920, 2465       in     scan shift enable, tied low in use
north  9     VDD            1341, 2465      supply core supply (u_pad_vdd_3)
north  10    VSS            1423, 2465      ground core ground (u_pad_vss_3)
north  11    VDD            1920, 2465      supply core supply (u_pad_vdd_4)
north  12    VSS            2002, 2465      ground core ground (u_pad_vss_4)
east   1     out_data[0]    2465, 360       out    frame word bit 0, scan_out[0]
east   2     out_data[1]    2465, 451       out    frame word bit 1, scan_out[1]
east   3     out_data[2]    2465, 543       out    frame word bit 2, scan_out[2]
east   4     out_data[3]    2465, 634       out    frame word bit 3, scan_out[3]
east   5     IOVDD          2465, 728       supply I/O supply (u_pad_iovdd_2)
east   6     IOVSS          2465, 822       ground I/O ground (u_pad_iovss_2)
east   7     out_data[4]    2465, 915       out    frame word bit 4, scan_out[4]
east   8     out_data[5]    2465, 1007      out    frame word bit 5, scan_out[5]
east   9     out_data[6]    2465, 1098      out    frame word bit 6, scan_out[6]
east   10    out_clk        2465, 1190      out    output clock, core_clk / 2
east   11    out_data[7]    2465, 1282      out    frame word bit 7, scan_out[7]
east   12    out_data[8]    2465, 1373      out    frame word bit 8, scan_out[8]
east   13    out_data[9]    2465, 1465      out    frame word bit 9, scan_out[9]
east   14    VDD            2465, 1558      supply core supply (u_pad_vdd_2)
east   15    VSS            2465, 1652      ground core ground (u_pad_vss_2)
east   16    out_data[10]   2465, 1746      out    frame word bit 10
east   17    out_data[11]   2465, 1837      out    frame word bit 11
east   18    IOVDD          2465, 1931      supply I/O supply (u_pad_iovdd_3)
east   19    IOVSS          2465, 2024      ground I/O ground (u_pad_iovss_3)
east   20    out_frame      2465, 2118      out    first word of a frame
east   21    out_valid      2465, 2210      out    word valid
====== ===== ============== =============== ====== =========================================

The converter bus runs in bit order from adc_data[0] on the south side west to the south-west corner and up the west side to adc_data[23], with adc_frame and adc_clk between the two converters. The output bus runs south to north on the east side with out_clk in its middle. Clock, reset, fire, ring and test pins sit at the west end of the north side. Pads on the west and east sides are spread evenly along the side. On the south and north sides the signal pads are packed at 80 um from the west corner, and the core pairs stand further east.

Supplies and power
------------------

========== ==================== ======= =========== ================================
Net        Pad cell             Pads    Nominal     Timed at (slow, typical, fast)
========== ==================== ======= =========== ================================
VDD        sg13g2_IOPadVdd      5       1.2 V       1.08 V, 1.20 V, 1.32 V
VSS        sg13g2_IOPadVss      5       0 V
IOVDD      sg13g2_IOPadIOVdd    4       3.3 V       3.0 V, 3.3 V, 3.6 V
IOVSS      sg13g2_IOPadIOVss    4       0 V
========== ==================== ======= =========== ================================

The slow, typical and fast corners are at 125 C, 25 C and -40 C. Every supply pad must be bonded. The five core pairs (west, south, east and two on the north) feed the core ring on TopMetal1 and TopMetal2, and the four I/O pairs (west, south, and on the east one south and one north of out_clk) feed the pad ring. All signal pads swing between IOVSS and IOVDD.

With the five core pairs as ideal sources, signoff-2 reads a static drop of 0.32% on VDD (3.79 mV) and 0.20% on VSS at full-load power. The limit is 1.6% at full load, which is 2% at 1.25 times full load. The pads' own current is left out of that analysis, and IOVDD and IOVSS are not analysed.

The power below was computed on the final netlist of signoff-2 with the flow's extraction, at the typical corner, from the activity of three testbench runs (scripts/signoff/power_ratios.py). It rests on the kit's Liberty models of the SRAMs and pads, leaves out glitch power, and is an estimate. Each window is the 81.9 us B gate of its run, or as long a stretch of the idle run.

================================= ============== ========= ======== ========
Run                               Standard cells SRAMs     Pads     Total
================================= ============== ========= ======== ========
full_load (eight elements)        57.60 mW       19.34 mW  4.22 mW  81.17 mW
half_aperture (four elements)     36.00 mW       10.43 mW  4.23 mW  50.65 mW
idle (converter clock running)    3.34 mW        0.00 mW   4.23 mW  7.56 mW
================================= ============== ========= ======== ========

The core logic and SRAMs therefore draw about 64 mA from VDD in a B gate at the typical corner. Averaged over the whole full_load run, the sign-off command reads 34.14 mW in signoff-2. Most of the pad power is out_clk, which charges its 5 pF load at 57.5 MHz whether or not a frame streams. Supply current at the slow and fast corners and during MBIST is not measured.

Board loads and drive
---------------------

Every output (out_clk, out_data, out_frame, out_valid and ring_dout) is an sg13g2_IOPadOut16mA and is timed with a load of 5 pF, trace and receiver together. The board must keep each output at or below 5 pF. That load lies inside the pad's timing tables (1 to 15 pF) but above the capacitance that the pad declares at the slow corner (2.10 pF), so it is the largest load the part is timed with. At 5 pF an output edge takes about 2.1 ns at the slow corner and 1.0 ns at the fast corner. out_clk and the bus pins should see similar loads, since the output bus is timed against out_clk at its pin and a lighter load on either shifts it against the other.

Every input is an sg13g2_IOPadIn with 0.22 pF at its pad and no pull resistor. Timing is closed with input edges like those of an sg13g2_buf_4 driving the pad, about 0.3 ns at the slow corner. The pad's falling delay grows with a slower edge (0.73 ns at the closure edge, 0.81 ns at 0.5 ns and 1.07 ns at 1 ns, slow corner), and on adc_clk that comes out of the hold margin of the falling-edge capture flops. adc_clk and the converter data should therefore reach the pads with edges of 0.5 ns or faster. test_mode and scan_en must be tied low on an instrument board, never left open.

Clocks
------

========= =============== ========================== ========== ================= ===================
Clock     Pin             Function                   Shift      Source            Setup uncertainty
========= =============== ========================== ========== ================= ===================
core_clk  core_clk (in)   115 MHz (8.695 ns)         20 MHz     board oscillator  0.26 ns
adc_clk   adc_clk (in)    50 MHz (20 ns), both edges 20 MHz     converters        0.4 ns
ring_clk  ring_clk (in)   20 MHz (50 ns)             20 MHz     host              1.5 ns
out_clk   out_clk (out)   57.5 MHz, core_clk / 2     10 MHz     the part          0.26 ns
========= =============== ========================== ========== ================= ===================

core_clk, adc_clk and ring_clk are mutually asynchronous. No frequency or phase relation between them is needed, and every transfer between them passes a synchronizer, the Gray-pointer frame FIFO or the ring handshake. out_clk is made by a register toggled by core_clk and leaves through an output pad, so it is synchronous to core_clk with a fixed delay. Hold uncertainty is 0.05 ns on every clock.

The setup uncertainty is all that covers the jitter of each clock at its pin, so the cycle-to-cycle jitter of each source must stay within it. The constraints take a 50% duty cycle on every clock. adc_clk launches a bit time on each edge, so any duty-cycle error of adc_clk shortens every second bit time and must fit inside the converter bus window below. The part is timed only at the frequencies in the table. A slower core_clk lengthens the pair, which takes 21,802 core cycles from a code B fire to the last word of its frame (189.6 us at 115 MHz, full_load testbench run of signoff-2) against the 200 us firing interval. Other frequencies are not verified.

adc_clk must run whenever the part is out of reset, including between firings and between scans, because fire detection runs on it. core_clk and ring_clk must run as well, since the registers and the ring sit on them.

Converter bus
-------------

The converters launch a bit time on every edge of adc_clk, rising and falling, and the part samples each bit time on the next edge. The first bit time of a frame, which carries channels 0 and 4, is launched on a rising edge with adc_frame high. Frames follow each other without gaps. Measured at the part's pins, every bit time must be valid from 6.5 ns after its launching edge until 1.0 ns after the next edge. The converters' own output timing, the duty cycle of adc_clk and the skew between the adc_clk trace and each data trace must together stay inside that window.

In signoff-2 the capture flops keep the following margins beyond that window, and the capture flops' clock arrivals lie within 0.372 ns of their mean (scripts/signoff/port_skew.py, limit 0.4 ns):

======= ============== ==============
Corner  Setup margin   Hold margin
======= ============== ==============
slow    1.106 ns       0.202 ns
typical 1.884 ns       0.456 ns
fast    2.314 ns       0.624 ns
======= ============== ==============

Output bus
----------

out_data, out_frame and out_valid change after each rising edge of out_clk at the pins, and the receiver samples them on the next rising edge of out_clk. The constraints require them to be valid 7.8 ns before that next edge and never to change before the edge that launches them. A frame of eight elements has 5,462 words and lasts 94.99 us. The frame format is given in the Lomond-PCP interface (section Output).

The window below was derived from the output setup and hold slacks of signoff-2 at 5 pF, over all 14 bus pins, with the constraints' uncertainty and 5% on-chip variation. Times are counted from the rising edge of out_clk at its pin.

======= =============================== ================================ ==========================================
Corner  Old word held until at least    New word settled by at most      New word valid before the next edge
======= =============================== ================================ ==========================================
slow    1.64 ns                         3.90 ns                          13.49 ns
typical 0.84 ns                         2.45 ns                          14.94 ns
fast    0.48 ns                         1.68 ns                          15.71 ns
======= =============================== ================================ ==========================================

The receiver's setup time and the board skew between the out_clk trace and the data traces must fit in 13.49 ns, and its hold time plus any delay of the out_clk trace beyond the data traces must fit in 0.48 ns. Routing out_clk no longer than the shortest data trace leaves the whole 0.48 ns to the receiver's hold time.

out_clk is low while rst_n is low and runs from the end of rst_n. Between frames out_valid and out_frame are low and out_data is zero.

Configuration ring
------------------

Up to eight parts are chained ring_dout to ring_din, with the host driving the first ring_din and reading the last ring_dout. All parts share ring_clk at 20 MHz. ring_din is sampled and ring_dout is launched on the rising edge of ring_clk, and each part passes every bit on one cycle later. The host addresses the part at position P of the chain (the first is 0) with POS = P. The frame is given in the Lomond-PCP interface (section Configuration ring).

A part accepts ring_din from 0 ns to 22 ns after ring_clk at its pin, and drives ring_dout as below (signoff-2, 5 pF, times from the rising edge of ring_clk at the part's pin).

======= ====================================== ======================================
Corner  ring_dout held until at least          ring_dout settled by at most
======= ====================================== ======================================
slow    5.22 ns                                6.09 ns
typical 3.00 ns                                3.71 ns
fast    1.95 ns                                2.53 ns
======= ====================================== ======================================

Inside a chain, ring_dout drives one input pad and a trace, well under 5 pF. The pad's fast-corner table puts its edge about 0.3 ns earlier at 1 pF, the table's lowest load, so ring_dout may change about 1.6 ns after ring_clk at the fast corner. A chain therefore closes when ring_clk reaches each part no more than 1.5 ns later than the part before it in the chain. It may reach it up to about 15 ns earlier, since setup has 22 ns against the 6.09 ns above. A ring_clk distributed from one driver with matched traces, or routed from the last part back toward the first, meets this. The host drives the first ring_din 0 to 22 ns after ring_clk at the first part's pin. It reads the last ring_dout, which is valid from 6.09 ns after ring_clk at the last part's pin until about 1.6 ns after the next edge, so the host's own setup and hold and the trace delays must fit in that window.

A register access takes one frame of 62 bits and at least 16 idle zeros, plus one cycle for every part in the chain, which is 86 cycles (4.3 us) in a chain of eight. Loading a whole reference store takes one COEF_ADDR write and 256 COEF_DATA writes, about 1.1 ms per part in a chain of eight, since COEF_ADDR increments after each access. With LANES = 4 only words 32r to 32r+15 of reference r are used, so 16 writes per reference suffice. A read that returns ACK = 0 is repeated.

Reset and start-up
------------------

1. Apply VDD and IOVDD, tie test_mode and scan_en low, start core_clk, adc_clk and ring_clk, hold fire low and hold rst_n low for at least 200 ns after the supplies are within their ranges and the clocks run.
2. Release rst_n. out_clk starts, and out_data, out_frame and out_valid stay low until the first frame.
3. Send at least 64 + P zeros on ring_din, where P is the number of parts in the chain.
4. Read ID from every part to check the chain and each part's LANES.
5. Load the references through COEF_ADDR and COEF_DATA, then write FILTER, NCO_FREQ, GATE_DELAY and CTRL.ELEM_EN.
6. Start the pulser with code A. The first strobe after rst_n is code A.

rst_n is asserted asynchronously and released through a synchronizer in each clock domain, so each clock must run while rst_n rises. Its delay from the pin is bounded to one core period, so that every domain enters reset in the same cycle. With test_mode high the reset synchronizers are held released and rst_n resets nothing, which is one more reason to tie test_mode low. The SRAM contents are random after power-up and survive rst_n. The order in which VDD and IOVDD come up has not been analysed.

The ring ports alone are reset by holding ring_din high for 128 + P ring_clk cycles, followed by at least 67 zeros. The ring reset leaves the registers as they are. CTRL.CORE_RST and CTRL.CAP_RST reset the core datapath and the capture unit alone, as the Lomond-PCP interface (section Resets) gives.

Firing and codes
----------------

The pulser fires code A and code B alternately, one fire strobe per firing, and the part pairs them. The first strobe after rst_n, CTRL.CORE_RST or CMD.RESTART is code A. Both the pulser and the part count every strobe, including those that the part drops, so a dropped strobe never swaps the codes. A pair one of whose strobes is dropped yields no frame and is counted in PAIR_DROPS.

A fire strobe is a rising edge on fire. fire must be high for at least 130 ns, and low for at least 140 ns before the next strobe. These widths allow for the path from the fire pin to its first sampling flip-flop, which may delay fire by up to 10 ns. The path delays both edges of one pulse alike, but the fall of one pulse and the rise of the next may be delayed differently, so the low time needs 10 ns more. fire is sampled on the rising edges of adc_clk, and the firing's time zero is the marked converter frame, which starts 0.18 to 0.23 us after the fire edge. An asynchronous strobe moves time zero against the pulse by up to one converter frame (40 ns) from firing to firing. A pulser that times fire from adc_clk at a fixed phase of the converter frame, and not within 10 ns before a rising edge of adc_clk, gives every firing the same delay.

The part is specified at a firing interval of 200 us (5 kHz), at which every pair yields a frame at every GATE_DELAY from 35 to 356. At GATE_DELAY = 356 this leaves 2.15 us for jitter of the firing interval, and more at shorter gate delays. For other intervals the bounds of the Lomond-PCP interface give these rules, with G the value of GATE_DELAY:

- A code B strobe must come at least 1.01 + 0.32 (G + 256) us after its code A strobe.
- The next code A strobe must come at least 2.01 + 0.32 (G + 256) us after the code B strobe.
- While the previous frame streams, the new code A gate's first write must come at least 13.5 us after the stream's first word (Lomond-PCP interface, section Acceptance).
- No strobe is taken while CTRL.MBIST_EN is 1.

FILTER selects the reference for each code (REF_A and REF_B). A reference holds T = 16 taps of 4-bit I and Q at the decimated rate (320 ns per tap), and tap 0 multiplies the oldest sample of the window. A reference is therefore the complex conjugate of its code's expected baseband echo, in time order and scaled to the range -8 to 7, and an echo that starts at decimated sample n peaks at compressed sample n + 15. The two references must form a complementary pair for the range sidelobes to cancel in the sum, which the part does not check. NCO_FREQ is the carrier frequency times 2\ :sup:`32` / 25 MHz. SHIFT must be large enough that strong echoes do not saturate the 16-bit compressed samples.

Realigning the codes
--------------------

The part's strobe count and the pulser's can differ after CTRL.CORE_RST, which restarts the part's count, after a pulser restart, and after CTRL.CAP_RST while the pulser fires, because no strobe is taken while the capture unit is in reset. In each case the host realigns them:

1. Stop the pulser.
2. If CORE_RST or CAP_RST is set, clear it with a later write.
3. Write CMD.RESTART, which makes the next strobe code A. STATUS bit 4 then reads 0.
4. Start the pulser with code A.

CMD.RESTART in A_RUN, WAIT_B or B_RUN abandons the pair and counts it in PAIR_DROPS. In ESTIMATE it restarts only the count, and the pair still yields its frame. CTRL.CORE_RST and CTRL.CAP_RST abandon a pair in progress and count it in PAIR_DROPS. The pulser is stopped first because a strobe judged while CMD.RESTART completes may take its code from the count before or after it.

Host rules
----------

=========================================================== ===========================================================================
Host action                                                 Outcome
=========================================================== ===========================================================================
loading a reference that the running pair uses              its taps change from some compressed sample on, so the host must not do it
writing GATE_DELAY below 35 or above 356                    35 or 356 is stored, so the register must be read back
writing SHIFT above 10                                      10 is stored
writing configuration during a pair                         takes effect at the next accepted code A strobe, not at once
accessing COEF_DATA during MBIST                            refused with ACK = 0
sending a frame sooner than 64 + P zeros after rst_n        forwarded unchanged and not acknowledged
sending a frame sooner than 67 zeros after a ring reset     forwarded unchanged and not acknowledged
holding ring_din high for 128 cycles                        resets the ring port of every part
firing while CTRL.MBIST_EN is 1 or the sequencer is busy    dropped and counted, as the Lomond-PCP interface (section Firing sequence) lists
=========================================================== ===========================================================================

Memory test
-----------

The memory test (MBIST) runs March C- over the nine SRAMs, one at a time, at the core clock rate. The host runs it over the ring:

1. Stop the pulser, since every strobe is dropped while the test is enabled.
2. Write CTRL.MBIST_EN = 1. From then on every fire strobe is dropped, and it still counts toward the code.
3. Write CMD.RESTART, which ends a pair still waiting for its code B strobe.
4. Write CMD.MBIST_START. The test starts when the sequencer is idle and no frame streams.
5. Read MBIST until DONE is 1. BUSY is 1 from MBIST_START until the test ends.
6. Read the fail flags in MBIST bits 8:0, one per SRAM in the order of the Lomond-PCP interface (section Registers).
7. Write CTRL.MBIST_EN = 0 and load the references again, since the test overwrites every SRAM.
8. Realign the codes as in Realigning the codes, which ends by starting the pulser with code A.

The test takes 25,600 core cycles, 222.6 us at 115 MHz, within the 300 us that the interface allows. In the mbist testbench run of signoff-2 the host read DONE 234 us after the test could start. That run polls MBIST every 10 us, each read taking a ring frame, so 234 us is an upper bound that includes the polling. The same run passed on the final netlist in the sign-off command's gate-level simulation of signoff-2. core_clk must run at 115 MHz during the test, and COEF_DATA accesses are refused while it runs. Each part of a chain runs its own test, so the host can start all eight and poll them in turn. The supply current during the test is not measured.

====== ================================ ================================
Bit    SRAM                             Macro
====== ================================ ================================
0 to 3 u_core.u_band_k.u_hist.u_sram    RM_IHPSG13_1P_64x64_c2_bm_bist
4      u_core.u_ref.u_mem.u_sram        RM_IHPSG13_1P_256x16_c2_bm_bist
5 to 8 u_core.u_band_k.u_line.u_sram    RM_IHPSG13_1P_512x64_c2_bm_bist
====== ================================ ================================

Here k is the element pair, bit 0 and bit 5 belonging to pair 0. Note that signoff-2 misses setup at the slow corner on the fail flags of the line buffers of pairs 0 and 1 and on a read register of the line buffer of pair 1 (see Known limits), so a fail in bit 5 or 6 read at low supply and high temperature is not conclusive.

Scan test
---------

Every flip-flop of the part is a scan flop on one of ten chains, each within one clock domain and edge. The chains enter on adc_data[9:0] and leave on out_data[9:0] through multiplexers at the output pads, which test_mode switches. The lengths below were counted in the final database of signoff-2 by following each chain from its input pad to its output multiplexer. They add up to 8,968 flops, which is every scan flop of the database.

======= ===================================== ======== ============= ==============
Chain   Clock                                 Flops    scan_in       scan_out
======= ===================================== ======== ============= ==============
0       core_clk, rising                      1,043    adc_data[0]   out_data[0]
1       core_clk, rising                      1,043    adc_data[1]   out_data[1]
2       core_clk, rising                      1,044    adc_data[2]   out_data[2]
3       core_clk, rising                      1,043    adc_data[3]   out_data[3]
4       core_clk, rising                      1,043    adc_data[4]   out_data[4]
5       core_clk, rising                      1,044    adc_data[5]   out_data[5]
6       core_clk, rising                      1,043    adc_data[6]   out_data[6]
7       core_clk, rising                      1,044    adc_data[7]   out_data[7]
8       adc_clk, falling flops then rising    544      adc_data[8]   out_data[8]
9       ring_clk, rising                      77       adc_data[9]   out_data[9]
======= ===================================== ======== ============= ==============

For shift, test_mode and scan_en are high and core_clk, adc_clk and ring_clk all run at 20 MHz, each chain on its own clock. One load of the longest chain takes 1,044 shift cycles, 52.2 us. In test_mode every reset synchronizer output is held released, every clock gate passes the clock while scan_en is high, and every SRAM enable is forced low, so the SRAMs are not tested by scan. The scan_shift script shifted a random pattern through all ten chains of the final netlist of signoff-2 and read each one back exactly.

The shift constraints let each scan input change from 2 ns to 20 ns after the rising edge of its chain's clock at the pins, and require each scan output to be valid 20 ns before the next rising edge. In signoff-2 the scan outputs change no earlier than 3.42 ns (fast corner) and settle no later than 13.95 ns (slow corner) after the rising edge of their chain's clock. The scan inputs miss hold by 1.061 ns at the slow corner (see Known limits), so a scan input must not change until 3.07 ns after the rising edge. A tester that changes the scan inputs 10 ns after the rising edge of the shift clock and strobes the scan outputs 40 ns after it meets both. Chain 8 takes its first bit on a falling edge of adc_clk, 25 ns after the rising edge, with 3.47 ns of setup at the slow corner in that timing.

test_mode and scan_en are constants in every timed mode, so the delay of their fanout trees is not timed, and the tester changes them only with the clocks stopped. Capture with test_mode high and scan_en low is not a timed mode, and no test patterns or fault coverage come with the part.

Known limits
------------

The release run of 1.0, signoff-4 (7079a2e, one make signoff from a clean checkout), reads SIGNOFF FAIL: 24 checks pass, among them DRC, LVS, IR drop, antennas, crossings, equivalence, gate-level simulation, power and the testbench; constrained failed on the scan inputs' false path in function, which 3e8214d replaces by a bound (a partial run on the same database passes it); routing, slack, clocks and electrical are open. Figures elsewhere in these notes come from signoff-2 where they name it; setup, hold, slew and power below are signoff-4's. Every open item is listed here with its figure, and the first five stand in the sign-off pending list (signoff/pending).

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Item
     - Figure (run)
     - Effect on integration
   * - Hold, every mode
     - -0.053 ns at the fast corner from u_core.u_band_0.word_even[10] to A_DIN[10] of the line buffer of pair 0, and -0.051 ns at the slow corner on two phase-estimator registers, also in shift mode (signoff-4). Setup is met in every mode and corner, worst +0.025 ns
     - one line-buffer write bit of pair 0 and two estimator bits are not assured
   * - Slew and capacitance
     - 74 pins over the slew limit and 32 over the capacitance limit at the slow corner (worst 3.766 ns and 571.3 fF, mostly on the ECO's hold buffers), and the reference SRAM's A_ADDR[4] at 0.997 ns against 0.476 ns at typical (signoff-4)
     - timing on these nets rests on Liberty tables used beyond their range
   * - Clock-pin slew and port skew
     - 203.3 ps at the typical corner on 5 of 8,968 clock pins against 150 ps; in shift mode the port register u_core.u_regs.phase_value[10] is clocked 1.570 ns from the mean against 1.5 ns (signoff-4)
     - none at the pins in function
   * - Signal layers (tool row)
     - the routing check flags the 49 signal ports on TopMetal2 at their bond pads; no signal wire lies above Metal5 (scripts/signoff/top_layer.py, signoff-4)
     - none, the flag lies on the bond-pad stack
   * - Half-aperture power
     - 0.626 of full load against 0.60 (standard cells 57.92, 36.24 and 3.35 mW at full load, half aperture and idle, signoff-4). Idle passes at 0.058. The shared logic's clock runs whatever the aperture (runs/power-1.rst)
     - half-aperture power is about 4% above the target
   * - Instance count
     - 46,030 logic cells at LANES = 4 against the plan's estimate of about 32,000, mostly in the phase estimator and the demodulators
     - none at the pins

These limits are those of release 1.0. The later run signoff-7 (b2646c1, runs/signoff-7.rst), with the estimator's and stream engine's local clock gates and a two-round ECO, meets setup, hold, slew, capacitance, clock-pin slew and port skew in every mode and at every corner, and half-aperture power at 0.590 of full load. Its one open item is the sign-off command's count of the signal ports at their TopMetal2 bond pads, which the README lists as a tool row.

Every release also misses two limits of the slow I/O library on its 16 outputs (out_clk, out_data, out_frame, out_valid and ring_dout), which the sign-off configuration excuses by holding each output pad's pad pin to the range of its timing tables (1 to 15 pF). The 5 pF board load is 2.4 times the pin's max_capacitance of 2.10 pF, and the edge at 5 pF, 2.08 ns, is 1.7 times the library's default_max_transition of 1.2 ns, which applies because the pin declares no max_transition. At the typical corner the pin declares 4.21 pF and the edge takes 1.37 ns, so both limits are missed there too, and the fast corner (6.50 pF, 0.98 ns) meets both. Output timing at 5 pF is therefore read from the pad's own tables, inside their range, but beyond the limits that the library sets for the pin. No stronger output pad exists, since sg13g2_IOPadOut30mA declares 2.63 pF.

The following were not checked, or were checked only in part:

- Capture in test_mode is not timed, and no test patterns or fault coverage exist.
- The static drop leaves out the pads' current, and IOVDD and IOVSS are not analysed.
- DRC and LVS treat the SRAMs, pad cells and bond pads as black boxes. The 809 markers of the kit's recommended pad exit-length rules (Pad.fR_M2 to Pad.fR_TM2), which lie where each bond pad meets its pad cell, are noted but not counted.
- The sign-off command runs the kit's DRC deck without its recommended rules. The project's own deck adds TM2.bR (TopMetal2 space beside a line wider than 5.0 um, over a run of more than 50.0 um), which the core ring meets on its north and south sides; the other recommended rules (the pad exit length Pad.fR, MIM.gR and the npn rules) are not part of the sign-off. The kit's TopMetal2, pad and MIM tables were run by hand, with their recommended rules, on release 1.6's GDS alone, and its npn tables not at all (runs/release-1.6.rst).
- The antenna check cannot judge the inputs of sg13g2_IOPadOut16mA and the bond pads, for want of gate areas in their LEF.
- Power is computed at the typical corner only, without glitch power, on the kit's SRAM and pad models, so every power figure here is an estimate.
- The scan chains hold 1,043 to 1,044 flops against the 600 of the first plan, because eight core_clk chains on ten scan ports cannot be shorter. The specification now allows 1,100.
- Supply sequencing, ESD, package parasitics and board-level signal integrity are not analysed.
