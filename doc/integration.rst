Lomond-PCP integration notes
============================

Lomond-PCP sits between two quad converters and the instrument's acquisition logic. It takes the converters' 24-bit double-data-rate bus with its forwarded clock, receives fire strobes from the pulser, and sends one frame per Golay pair on a 12-bit bus with a forwarded clock. The host reaches every part of an instrument through one daisy-chained configuration ring. The ports, registers, frame formats and reset behaviour are specified in the Lomond-PCP interface, and these notes give what the board and the host software must add to it.

Supplies
--------

============ ========================================= ======= =====================================
Net          Pads                                      Pairs   Voltage
============ ========================================= ======= =====================================
VDD, VSS     sg13g2_IOPadVdd, sg13g2_IOPadVss          5       1.2 V core, timed at 1.08 to 1.32 V
IOVDD, IOVSS sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss      4       3.3 V I/O, timed at 3.0 to 3.6 V
============ ========================================= ======= =====================================

Every supply pad must be connected. The five core pairs feed the core ring, and the static drop inside the chip is held to 2% of VDD at 1.25 times full-load power with all five connected. Two of the I/O pairs flank the output bus on the east edge.

Pad order
---------

Slots are 80 um apart and are counted along each edge from its west or south end, slot 0 starting 320 um from the die's corner. The die is 2,500 um square, and the order below holds whatever the final die size turns out to be.

======= ========= ==========================================
Edge    Slots     Pads
======= ========= ==========================================
south   0 to 6    adc_data[6] down to adc_data[0]
south   7, 8      IOVDD, IOVSS
south   15, 16    VDD, VSS
west    0 to 4    adc_data[7] to adc_data[11]
west    5         adc_frame
west    6         adc_clk
west    7 to 18   adc_data[12] to adc_data[23]
west    19, 20    IOVDD, IOVSS
west    21, 22    VDD, VSS
east    1, 2      VDD, VSS
east    3, 4      IOVDD, IOVSS
east    5, 6      out_valid, out_frame
east    7 to 11   out_data[0] to out_data[4]
east    12        out_clk
east    13 to 19  out_data[5] to out_data[11]
east    20, 21    IOVSS, IOVDD
north   0         fire
north   1         rst_n
north   2, 3      test_mode, scan_en
north   4 to 6    ring_clk, ring_din, ring_dout
north   7         core_clk
north   11, 12    VDD, VSS
north   17, 18    VDD, VSS
======= ========= ==========================================

The converter bus therefore runs in channel and bit order from the south edge around the south-west corner and up the west edge. test_mode and scan_en are tied low on an instrument board. In scan test, adc_data[9:0] carry scan_in[9:0] and out_data[9:0] carry scan_out[9:0].

Board loads
-----------

Every output (out_clk, out_data, out_frame, out_valid and ring_dout) is an sg13g2_IOPadOut16mA and is timed with a load of 5 pF, trace and receiver together. The board must keep each output at or below 5 pF. That load lies inside the pad's timing tables (1 to 15 pF) but above the capacitance that the pad declares at the slow corner (2.10 pF), so it is the largest load the part is signed off with. At 5 pF an output edge takes about 2.1 ns at the slow corner and 1.0 ns at the fast corner.

Every input is an sg13g2_IOPadIn with 0.22 pF at its pad. Timing is closed with input edges like those of an sg13g2_buf_4 driving the pad, about 0.3 ns at the slow corner. The pad's falling delay grows with a slower edge (0.73 ns at the closure edge, 0.81 ns at 0.5 ns and 1.07 ns at 1 ns, slow corner), and on adc_clk that comes out of the hold margin of the falling-edge capture flops. adc_clk and the converter data should therefore reach the pads with edges of 0.5 ns or faster.

Converter bus
-------------

The converters launch a bit time on every edge of adc_clk, rising and falling, and the part samples each bit time on the next edge. The first bit time of a frame, which carries channels 0 and 4, is launched on a rising edge with adc_frame high. Frames follow each other without gaps. Measured at the part's pins, every bit time must be valid from 6.5 ns after its launching edge until 1.0 ns after the next edge. The converters' own output timing and the skew between the adc_clk trace and each data trace together must stay inside that window.

adc_clk must run whenever the part is out of reset, including between firings and between scans, because fire detection runs on it. The part is timed with adc_clk at 50 MHz.

Output bus
----------

out_clk is core_clk divided by 2 (57.5 MHz). It is low during rst_n and runs from the end of rst_n. out_data, out_frame and out_valid change with the rising edge of out_clk at the pins, never before it, and are valid at least 7.8 ns before the next rising edge of out_clk. The receiver samples them on that next rising edge. Its setup time and the board skew together must fit in 7.8 ns, and because the data may change as early as the clock edge, the board must bring out_clk to the receiver no later than the data, earlier by at least the receiver's hold time.

A frame is one run of consecutive words with out_valid high, with out_frame high on the first word only. Between frames out_valid and out_frame are low and out_data is zero. A frame of eight elements has 5,462 words and lasts 94.99 us. The frame format is given in the Lomond-PCP interface (section Output).

Configuration ring
------------------

Up to eight parts are chained ring_dout to ring_din, with the host driving the first ring_din and reading the last ring_dout. All parts share ring_clk at 20 MHz. ring_din is sampled and ring_dout is launched on the rising edge of ring_clk, and each part passes every bit on one cycle later. The host addresses the part at position P of the chain (the first is 0) with POS = P. The frame is given in the Lomond-PCP interface (section Configuration ring).

A part accepts ring_din up to 22 ns after ring_clk at its pin and drives ring_dout within 28 ns of it, so the two budgets alone do not close a chain of parts. The part's clock to ring_dout is estimated at about 5 ns at the slow corner and no less than about 1.9 ns at the fast corner, and sign-off timing replaces these estimates. A chain therefore closes when ring_clk reaches neighbouring parts within about 1 ns of each other and the ring_dout traces are short.

A register access takes one frame of 62 bits and at least 16 idle zeros, 3.9 us at 20 MHz, plus one cycle for every part in the chain. Loading a whole reference store takes one COEF_ADDR write and 256 COEF_DATA writes, about 1 ms, since COEF_ADDR increments after each access. A read that returns ACK = 0 is repeated.

Reset and start-up
------------------

1. Apply VDD and IOVDD, start core_clk, adc_clk and ring_clk, hold fire low and hold rst_n low for at least 200 ns.
2. Release rst_n. out_clk starts, and out_data, out_frame and out_valid stay low until the first frame.
3. Send at least 64 + P zeros on ring_din, where P is the number of parts in the chain.
4. Read ID from every part to check the chain and each part's LANES.
5. Load the references through COEF_ADDR and COEF_DATA, then write FILTER, NCO_FREQ, GATE_DELAY and CTRL.ELEM_EN.
6. Start the pulser with code A. The first strobe after rst_n is code A.

A fire strobe must be high for at least 130 ns, and fire must be low for at least 140 ns before the next strobe. These widths allow for the path from the fire pin to its first sampling flip-flop, which may delay fire by up to 10 ns. The path delays both edges of one pulse alike, but the fall of one pulse and the rise of the next may be delayed differently, so the low time needs 10 ns more. The ring ports alone are reset by holding ring_din high for 128 + P ring_clk cycles, followed by 64 + P zeros. The ring reset leaves the registers as they are.

Realigning the codes
--------------------

The part and the pulser both count fire strobes to alternate codes A and B, and a dropped strobe advances both counts. The two counts can differ after CTRL.CORE_RST, which restarts the part's count, after a pulser restart, and after CTRL.CAP_RST while the pulser fires, because no strobe is taken while the capture unit is in reset. In each case the host realigns them:

1. Stop the pulser.
2. If CORE_RST or CAP_RST is set, clear it with a later write.
3. Write CMD.RESTART, which makes the next strobe code A. STATUS bit 4 then reads 0.
4. Start the pulser with code A.

CMD.RESTART in A_RUN, WAIT_B or B_RUN abandons the pair and counts it in PAIR_DROPS. In ESTIMATE it restarts only the count, and the pair still yields its frame. CTRL.CORE_RST and CTRL.CAP_RST abandon a pair in progress and count it in PAIR_DROPS. The pulser is stopped first because a strobe judged while CMD.RESTART completes may take its code from the count before or after it.

Memory test
-----------

1. Write CTRL.MBIST_EN = 1. From then on every fire strobe is dropped, and it still counts toward the code.
2. Write CMD.MBIST_START. The test starts when the sequencer is idle and no frame streams.
3. Read MBIST until DONE is 1. BUSY is 1 while the test runs, which takes about 223 us and at most 300 us.
4. Read the fail flags in MBIST bits 8:0, one per SRAM in the order given in the Lomond-PCP interface (section MBIST).
5. Write CTRL.MBIST_EN = 0 and load the references again, since the test overwrites every SRAM.

core_clk must run at 115 MHz during the test. COEF_DATA accesses are refused while the test runs.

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
sending a frame sooner than 64 + P zeros after a reset      forwarded unchanged and not acknowledged
holding ring_din high for 128 cycles                        resets the ring port of every part
firing while CTRL.MBIST_EN is 1 or the sequencer is busy    dropped and counted, as the Lomond-PCP interface (section Firing sequence) lists
=========================================================== ===========================================================================
