Lomond-PCP interface
====================

Lomond-PCP takes eight 12-bit converter channels on a double-data-rate bus, compresses each against a 32-tap reference, combines the A and B firings of a Golay pair, and sends one frame per pair on a 12-bit output bus. The host configures it over a daisy-chained serial ring. This document gives everything that can be seen at the ports and registers. It is the reference for the testbench and the reference model.

Notation
--------

``x >>> n`` is an arithmetic right shift (floor division by 2\ :sup:`n`). ``sat16(v)`` limits v to -32768 to 32767. Element e (0 to 7) is converter channel e. Element pair k (0 to 3) holds elements 2k and 2k+1. All sample values are two's complement. LANES is the number of MAC lanes (4 or 8) and T = 4 x LANES is the number of taps per element. The ID register gives LANES.

Ports
-----

=============== ===== ========================================================================
Port            Dir   Function
=============== ===== ========================================================================
adc_clk         in    converter clock, 50 MHz, data on both edges
adc_frame       in    high in the bit time that carries channels 0 and 4
adc_data[11:0]  in    converter 0: channels 0, 1, 2, 3 in successive bit times
adc_data[23:12] in    converter 1: channels 4, 5, 6, 7 in successive bit times
core_clk        in    core clock, 115 MHz
rst_n           in    asynchronous reset, active low
fire            in    asynchronous fire strobe
ring_clk        in    configuration ring clock, 20 MHz
ring_din        in    configuration ring input
ring_dout       out   configuration ring output
out_clk         out   core_clk / 2, 57.5 MHz
out_data[11:0]  out   frame words
out_frame       out   high with the first word of a frame
out_valid       out   high with every word of a frame
test_mode       in    0 in function and MBIST, 1 for scan
scan_en         in    scan shift enable, 0 in function and MBIST
=============== ===== ========================================================================

In scan (test_mode = 1), adc_data[9:0] carry scan_in[9:0] and out_data[9:0] carry scan_out[9:0]. The rest of this document assumes test_mode = 0 and scan_en = 0.

Converter bus
-------------

A converter frame is four bit times of 10 ns, two adc_clk periods. The first bit time of a frame is launched on a rising edge of adc_clk and carries channel 0 on adc_data[11:0] and channel 4 on adc_data[23:12], with adc_frame high. The next three bit times, launched on the following falling, rising and falling edges, carry channels 1 and 5, 2 and 6, 3 and 7, with adc_frame low. Each bit time is valid from 6.5 ns after its launching edge to 1.0 ns after the next edge, and is sampled on that next edge. Frames follow each other without gaps, one every 40 ns.

Frames are numbered from the marked frame of an accepted fire (frame 0). x\ :sub:`e`\ [k] is the sample of element e in frame k.

Fire
----

fire is sampled on every rising edge of adc_clk. Let S\ :sub:`1` be the first rising edge of adc_clk at which fire is sampled high, and S\ :sub:`2`, S\ :sub:`3`, ... the edges after it. A fire strobe is taken when fire is high at six consecutive samples, so a pulse shorter than 100 ns is ignored and one of 130 ns or longer is taken. After a strobe, the input re-arms once fire has been low at six consecutive samples. After the capture unit leaves reset, fire is armed only after it has been low at six consecutive samples, so a fire held high across the end of a reset is not a strobe.

Each strobe marks one converter frame: the first frame whose first bit time is launched on or after edge S\ :sub:`10`. For a strobe taken at S\ :sub:`6`, the marked frame therefore starts on S\ :sub:`10` or S\ :sub:`11`. A strobe whose marked frame has not reached the core when CTRL.CORE_RST or CTRL.CAP_RST is set is lost with the FIFO and is not counted. A fire transition up to 10 ns before an adc_clk rising edge, or on it, may be seen at that edge or one edge later, since the path from the fire pin to its first sampling flip-flop is bounded at 10 ns. That path delays both transitions of a pulse alike.

Every strobe taken counts toward the firing code, whether the firing is accepted or not. Strobes are not taken while the capture unit is in reset (rst_n, CTRL.CORE_RST or CTRL.CAP_RST). The six low samples that arm fire after a reset are counted from the third rising edge of adc_clk after the reset ends at the latest.

A strobe is judged against the sequencer state, the registers and the commands when its marked frame reaches the core, between the end of the marked frame and 300 ns after it. A register write or command that completes inside that window may or may not apply to the strobe.

Firing sequence
---------------

Codes
~~~~~

The code of a strobe follows the count of strobes since rst_n, since CTRL.CORE_RST was last set, or since the host last wrote CMD.RESTART. The first strobe after any of these is code A, the next code B, and so on alternately. A dropped strobe still advances the count, so the pulser, which counts the same way, and the part never swap codes.

States
~~~~~~

The sequencer is in one of the states below, readable in STATUS. Streaming a frame runs alongside these states.

========= ===================================================================================
State     Meaning
========= ===================================================================================
IDLE      no firing in progress
A_RUN     an accepted code A firing, from its acceptance to its last line write
WAIT_B    line A complete, waiting for the code B strobe
B_RUN     an accepted code B firing, from its acceptance to its last line write
ESTIMATE  phase estimate after the B gate, under 1 us
========= ===================================================================================

Acceptance
~~~~~~~~~~

A strobe is accepted only when all of the following hold. Otherwise it is dropped.

- For code A the state is IDLE. For code B the state is WAIT_B.
- CTRL.MBIST_EN is 0, MBIST is not running, and CTRL.ELEM_EN is not zero (for code A).
- If a frame is streaming, the new gate's first line write comes at least 13.5 us after the stream's first word. The gate's first write is taken to come GATE_DELAY x 320 ns after the marked frame. A strobe whose margin is 13.6 us or more is accepted, one whose margin is under 13.4 us is dropped, and in between either may happen.

While a frame streams from sample n, the gate writes sample n every 320 ns and the stream reads one every 371 ns (eight elements), so a gate that starts 13.5 us after the stream can never overtake it.

Dropped strobes and lost pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair whose A or B strobe is dropped yields no frame. FIRE_DROPS counts every dropped strobe. PAIR_DROPS counts every pair that yields no frame, once, at the moment it is lost:

=============================================== =========================== ============ ============
Event                                           Next state                  FIRE_DROPS   PAIR_DROPS
=============================================== =========================== ============ ============
code A strobe dropped                           unchanged                   +1           +1
code B strobe during A_RUN                      IDLE (A firing abandoned)   +1           +1
code B strobe dropped in WAIT_B                 IDLE                        +1           +1
code B strobe in IDLE                           IDLE                        +1           0
code B strobe in B_RUN or ESTIMATE              unchanged                   +1           0
CMD.RESTART in A_RUN, WAIT_B or B_RUN           IDLE                        0            +1
CMD.RESTART in ESTIMATE                         unchanged                   0            0
CTRL.CAP_RST set in A_RUN or WAIT_B             IDLE                        0            +1
CTRL.CAP_RST set in B_RUN or ESTIMATE           IDLE                        0            +1
CTRL.CORE_RST set in A_RUN to ESTIMATE          IDLE                        0            +1
CTRL.CORE_RST set in IDLE while a frame streams IDLE                        0            0
=============================================== =========================== ============ ============

CORE_RST and CAP_RST set in the same write count the pair once. A code B strobe in IDLE, B_RUN or ESTIMATE belongs to a pair that was already counted when its code A strobe was dropped. A strobe during B_RUN or ESTIMATE is dropped, and the pair in progress still yields its frame. CMD.RESTART in ESTIMATE restarts only the code count, and the pair yields its frame.

A firing
~~~~~~~~

On an accepted strobe the part samples ELEM_EN, GATE_DELAY, NCO_FREQ, REF_A, REF_B and SHIFT for the pair when the strobe is code A, and uses those values for the A firing, the B firing and the frame. Register writes during a pair therefore take effect from the next accepted code A strobe. For the marked frame of each accepted strobe, the NCO phase and the decimators are cleared, so frame 0 of both firings of a pair is processed from the same state.

The converter clock is counted from the marked frame. Decimated sample j covers frames 8j to 8j+7. Compressed sample j is formed from decimated samples j-T+1 to j. The gate holds compressed samples j = GATE_DELAY to GATE_DELAY+255 as line samples n = 0 to 255. GATE_DELAY is at least 35, so every gate sample comes from settled decimators and a full history, and at most 356 (113.92 us), so that pairs fired every 200 us all yield frames. The last line write of a firing comes within 1.0 us after frame 8 x (GATE_DELAY + 255) + 7 arrives.

After the last B line write, the phase estimate takes under 1 us, and then the frame streams. A frame counts as streaming, for the acceptance rule, from the end of ESTIMATE, and its first word leaves within 0.2 us after that.

Datapath
--------

Every number below is exact. The reference model follows it bit for bit.

Demodulator
~~~~~~~~~~~

The NCO phase of frame k is phi[k] = (k x NCO_FREQ) mod 2\ :sup:`32`. With p = phi[k] >> 22 (10 bits),

- c[k] = floor(2047 cos(2 pi p / 1024) + 0.5)
- s[k] = floor(2047 sin(2 pi p / 1024) + 0.5)

and each element's baseband sample is

- mI[k] = (x[k] x c[k]) >>> 7
- mQ[k] = (x[k] x (-s[k])) >>> 7

Decimator
~~~~~~~~~

Each element has a third-order CIC decimator by 8 on I and on Q, computed modulo 2\ :sup:`25` and cleared at frame 0:

- i1[k] = i1[k-1] + m[k], i2[k] = i2[k-1] + i1[k], i3[k] = i3[k-1] + i2[k], with i1[-1] = i2[-1] = i3[-1] = 0
- d[j] = i3[8j+7]
- c1[j] = d[j] - d[j-1], c2[j] = c1[j] - c1[j-1], c3[j] = c2[j] - c2[j-1], with d[-1] = c1[-1] = c2[-1] = 0
- y[j] = sat16((c3[j] + 256) >>> 9), taking c3[j] as a signed 25-bit value

Matched filter
~~~~~~~~~~~~~~

Reference r (0 to 7) occupies reference store words 32r to 32r+31. Word 32r+t holds tap t: bits 3:0 are hI[t] and bits 7:4 are hQ[t], both signed 4-bit. With the decimated samples yI, yQ of an element and the reference sel (REF_A for code A, REF_B for code B):

- accI[j] = sum over t = 0 to T-1 of ( yI[j-T+1+t] hI[t] - yQ[j-T+1+t] hQ[t] )
- accQ[j] = sum over t = 0 to T-1 of ( yI[j-T+1+t] hQ[t] + yQ[j-T+1+t] hI[t] )
- compressed sample: sat16((acc + round) >>> SHIFT) for I and Q, where round is 2\ :sup:`SHIFT-1` for SHIFT > 0 and 0 for SHIFT = 0

With LANES = 4, T = 16 and only taps 0 to 15 of each reference are used. No intermediate result wraps: products fit 21 bits and sums 26 bits.

Phase estimate
~~~~~~~~~~~~~~

A\ :sub:`e`\ [n] and B\ :sub:`e`\ [n] are the line samples of element e. Over the enabled elements and n = 0 to 255, with all sums exact:

- CI = sum of ( AI BI + AQ BQ )
- CQ = sum of ( AQ BI - AI BQ )

so that C = sum of A x conj(B). The CORDIC below turns C into a phase and a rotation (rc, rs) of gain 16384. ATAN[i] = floor(atan(2\ :sup:`-i`) x 65536 / (2 pi) + 0.5) for i = 0 to 13. All assignments in one step use the old values.

1. If CI = CQ = 0: rc = 16384, rs = 0, phase = 0, and stop.
2. Normalize: find the integer s, which may be negative, for which CI >>> s and CQ >>> s both lie in -2\ :sup:`22` to 2\ :sup:`22`-1 and at least one of them lies outside -2\ :sup:`21` to 2\ :sup:`21`-1. For s < 0, v >>> s means v x 2\ :sup:`-s`. Let x = CI >>> s, y = CQ >>> s. Normalizing upward keeps the phase exact to a few units for a weak cross product.
3. If x < 0: x = -x, y = -y, z = 32768, flip = 1. Otherwise z = 0, flip = 0.
4. For i = 0 to 13: if y >= 0, d[i] = +1 and (x, y, z) = (x + (y >>> i), y - (x >>> i), z + ATAN[i]); otherwise d[i] = -1 and (x, y, z) = (x - (y >>> i), y + (x >>> i), z - ATAN[i]).
5. phase = z mod 65536.
6. u = 9949, v = 0. For i = 0 to 13: if d[i] = +1, (u, v) = (u - (v >>> i), v + (u >>> i)); otherwise (u, v) = (u + (v >>> i), v - (u >>> i)).
7. If flip = 1: u = -u, v = -v. rc = u, rs = v.

Combined sample
~~~~~~~~~~~~~~~

For each enabled element e and sample n, B is rotated onto A and the two are averaged at full width, then limited:

- BrI = (BI rc - BQ rs) >>> 14
- BrQ = (BI rs + BQ rc) >>> 14
- OI = sat16((AI + BrI) >>> 1)
- OQ = sat16((AQ + BrQ) >>> 1)

The 32-bit value of the sample is OQ in bits 31:16 and OI in bits 15:0. Note that a strong echo whose A and rotated B both exceed full scale is limited, not wrapped.

Output
------

Frame format
~~~~~~~~~~~~

A frame carries, for n = 0 to 255 and for each enabled element in ascending order, the 32-bit value of sample n of that element. The values form one bit stream, each value least significant bit first. Word w carries stream bits 12w to 12w+11, with bit 12w on out_data[0]. The last word is padded with zeros. A frame of E enabled elements has ceil(256 x E x 32 / 12) words: 5,462 for eight elements and 2,731 for four.

Timing
~~~~~~

out_clk is core_clk divided by 2. It runs from the end of rst_n and is low during rst_n. out_data, out_frame and out_valid change only on the core_clk edge that raises out_clk, and the receiver samples them on the next rising edge of out_clk. The words of a frame leave on consecutive out_clk periods with out_valid high, and out_frame is high with the first word only. Between frames out_valid and out_frame are low and out_data is zero. A frame lasts 95.0 us for eight elements. CTRL.CORE_RST stops a frame at the next rising edge of out_clk: out_valid falls there and the rest of the frame is not sent.

Two frames are always at least 91 us apart. A frame streams after both firings of its own pair, each of 8 x (GATE_DELAY + 256) converter frames (93.1 us at GATE_DELAY = 35), and the next pair's code A strobe is accepted only once the estimate has ended, so two frames start at least 186.2 us apart. A frame ends within 95.2 us after its estimate. FRAMES rises by one within four core cycles after the last word of a frame leaves, so it has counted every frame sent completely before the next frame starts, and the host can read it anywhere in the gap.

The figure pair_cycles is the number of core_clk cycles from the rising edge of a code B fire to the last word of its frame. With eight elements and GATE_DELAY = 35 it is about 21,800, within the 23,000 cycles of a 5 kHz firing interval.

Configuration ring
------------------

Chain
~~~~~

Parts are chained ring_dout to ring_din, up to eight parts, with the host driving the first ring_din and reading the last ring_dout. All parts share ring_clk. ring_din is sampled and ring_dout launched on the rising edge of ring_clk. Each part passes every bit to ring_dout one ring_clk cycle later, changing only the fields named below. The ring is idle at 0.

Frame
~~~~~

A ring frame is 62 bits, first bit first:

=========== ====== ========================================================================================
Field       Bits   Content
=========== ====== ========================================================================================
START       1      1
POS         3      position of the addressed part, least significant bit first; each part decrements it by one, modulo 8, as it passes, and the part that receives 0 is addressed
WR          1      1 for a write, 0 for a read
ADDR        8      register address, least significant bit first
GAP         16     0 from the host; the addressed part performs a read here
DATA        32     write data from the host, or 0 for a read; for a read the addressed part replaces it with the register value, least significant bit first
ACK         1      0 from the host; the addressed part sets it to 1 if it took the frame and, for a read, the data are valid
=========== ====== ========================================================================================

The part at position P in the chain (the first is 0) is addressed by POS = P. A frame returns to the host after the last part with its POS decremented once per part. The host leaves at least 16 zeros between frames. A write frame is taken at its last DATA bit, unless a run of more than 33 ones has ended it by then. A write takes effect within 1 us after its last DATA bit. A read that cannot complete within the GAP, which only happens when the reference store is busy for longer, returns DATA = 0 and ACK = 0, and the host repeats it.

Ring reset
~~~~~~~~~~

Holding ring_din high for 128 ring_clk cycles resets a part's ring port. No legal frame has more than 33 ones in a row, and a run of more than 33 ones ends any frame in progress without an acknowledge. The part keeps forwarding ring_din to ring_dout throughout, so in a chain of P parts the host holds ring_din high for 128 + P cycles to reset every port. A held-high line looks like a START with POS = 7, so each part rewrites the three POS bits of the run as it passes them on, and the next part's ones counter counts those three bits as ones. A START fewer than 16 zeros after a frame may or may not be taken, so a run begun then may pass with its POS bits unchanged. The ring reset works either way. The ring reset clears only the ring port, not the registers, and it ends when ring_din falls.

Synchronization
~~~~~~~~~~~~~~~

After rst_n or a ring reset ends, a part takes a START bit only after it has received 64 consecutive zeros while out of reset. A frame that begins earlier is forwarded unchanged (including its POS) and is not acknowledged. The host sends at least 64 + P zeros after rst_n, and at least 67 zeros after a ring reset, before the first frame.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. A clamp applies to the field alone, so a write of 0xFFFFFE64 to GATE_DELAY stores 100. Addresses not listed read 0, ignore writes and are acknowledged.

======= =========== ====== =======================================================================================
Address Name        Access Fields
======= =========== ====== =======================================================================================
0x00    ID          R      [31:16] 0x4C50, [15:8] 0x01 (version), [7:0] LANES
0x01    CTRL        RW     [7:0] ELEM_EN, [8] CORE_RST, [9] CAP_RST, [10] MBIST_EN; reset 0x000000FF
0x02    CMD         W      [0] RESTART, [1] CLEAR_COUNTS, [2] MBIST_START; reads 0
0x03    GATE_DELAY  RW     [8:0] gate delay in decimated samples of 320 ns; a write below 35 stores 35 and one above 356 stores 356; reset 35
0x04    NCO_FREQ    RW     [31:0] phase step per converter frame; reset 0
0x05    FILTER      RW     [2:0] REF_A, [6:4] REF_B, [11:8] SHIFT; a SHIFT above 10 stores 10; reset 0x00000010
0x06    COEF_ADDR   RW     [7:0] reference store address; reset 0
0x07    COEF_DATA   RW     [15:0] reference store word at COEF_ADDR; each read or write then increments COEF_ADDR, 255 wrapping to 0
0x08    STATUS      R      [2:0] state (0 IDLE, 1 A_RUN, 2 WAIT_B, 3 B_RUN, 4 ESTIMATE), [3] STREAMING, [4] next code (0 A, 1 B)
0x09    MBIST       R      [8:0] fail flag per SRAM, [16] DONE, [17] BUSY
0x0A    FIRE_DROPS  R      [15:0] dropped strobes, saturating
0x0B    PAIR_DROPS  R      [15:0] pairs that yielded no frame, saturating
0x0C    FRAMES      R      [15:0] frames sent completely, wrapping
0x0D    PHASE       R      [15:0] phase of the last estimate that completed, 65536 for a full turn
0x0E    SCRATCH     RW     [31:0] no function; reset 0
======= =========== ====== =======================================================================================

The MBIST fail flags are in SRAM order: bits 0 to 3 the history stores of pairs 0 to 3, bit 4 the reference store, bits 5 to 8 the line buffers of pairs 0 to 3.

STATUS.STREAMING rises within two core cycles after ESTIMATE ends and falls within four after the last word of the frame leaves.

CMD.RESTART makes the next strobe code A and ends a pair in progress as the table above says. CMD.CLEAR_COUNTS clears FIRE_DROPS, PAIR_DROPS and FRAMES. An event counted in the same core cycle as the clear is lost. In one CMD write CLEAR_COUNTS acts first, so a pair that RESTART ends is counted after the clear. Counters and registers are cleared by rst_n only.

Reference store access
~~~~~~~~~~~~~~~~~~~~~~

The reference store has one port, which the matched filter reads in 32 of every 36.8 core cycles during a firing. A COEF_DATA access waits for the first cycle in which the filter does not read, at most 33 core cycles. A read frame is acknowledged only when the data are read. A write frame is acknowledged when it is taken (see Frame), and the write completes within 1 us after it. The filter therefore never sees a lost or wrong tap, and no access is lost. A write to a reference that the running pair uses changes its taps from some compressed sample on, so the host loads only references that REF_A and REF_B of the running pair do not select. While MBIST runs, COEF_DATA accesses are refused: a read returns 0 with ACK = 0, a write is not performed, and COEF_ADDR does not advance. While CTRL.CORE_RST is 1, COEF_DATA accesses are refused as during MBIST. A write that arrives within 200 ns after MBIST_START may be acknowledged, and is then overwritten by the test. A read that misses the GAP still advances COEF_ADDR once it completes, so the host sets COEF_ADDR again before it repeats the read.

MBIST
~~~~~

With CTRL.MBIST_EN = 1, fires are dropped. CMD.MBIST_START with MBIST_EN = 1 starts a March C- test of all nine SRAMs once the sequencer is IDLE and no frame streams. The SRAMs are tested one at a time at the core clock rate. MBIST.BUSY is 1 from MBIST_START, including the wait for IDLE, while it runs, and DONE rises with the fail flags valid when it ends, within 300 us. MBIST overwrites every SRAM, so the references must be loaded again afterwards. A new MBIST_START clears DONE and the flags. MBIST_START with MBIST_EN = 0, or while BUSY is 1, is ignored.

======================================== ===== ===== ========================================
Moment                                   BUSY  DONE  Fail flags
======================================== ===== ===== ========================================
after rst_n                              0     0     0
from MBIST_START to the end of the test  1     0     cleared, not yet valid
test ended                               0     1     valid
start lapsed or test cut by CORE_RST     0     0     0
======================================== ===== ===== ========================================

The host keeps MBIST_EN at 1 until DONE rises. When the sequencer is IDLE and no frame streams, the test begins within a few core cycles after MBIST_START. A start that still waits for a pair or a stream lapses when MBIST_EN is cleared. BUSY then falls as the write takes effect, DONE stays 0, the flags stay cleared, and no SRAM is touched, so the references are kept. Setting MBIST_EN again does not bring the start back. A read of BUSY = 0 with DONE = 0 after MBIST_START therefore means that the test did not complete, and the host sets MBIST_EN and writes MBIST_START again. Once the test has begun, clearing MBIST_EN does not stop it, and BUSY stays 1 until DONE rises unless CORE_RST ends the test. Fires are dropped and COEF_DATA accesses are refused as long as BUSY is 1, whatever MBIST_EN holds.

Setting CTRL.CORE_RST ends a test that waits or runs: BUSY falls, DONE stays 0 and the flags stay cleared. MBIST_START while CORE_RST is 1 is ignored. A test ended this way may have overwritten the references.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 25 48 15

   * - Reset
     - Asserted by
     - Clears
     - Minimum length
   * - chip
     - rst_n low
     - everything, except SRAM contents
     - 200 ns
   * - core datapath
     - CTRL.CORE_RST = 1
     - sequencer, code count, NCO, decimators, filter, line-buffer and reference ports, stream, converter capture, fire detection, and the converter FIFO on both sides; a pair in progress is abandoned and counted, and a memory test that waits or runs is ended
     - 1 us
   * - capture
     - CTRL.CAP_RST = 1
     - converter capture, fire detection and the converter FIFO on both sides; a pair in progress is abandoned and counted
     - 1 us
   * - ring port
     - ring_din high for 128 ring_clk cycles
     - the ring port of this part
     - 128 ring_clk cycles

Each reset takes effect at once. The soft resets are held while their bit is 1, and the host clears the bit with a later write, so any two ring writes meet the minimum length. CORE_RST and CAP_RST clear both sides of the converter FIFO together, so no stale or partial frame survives either. Registers, counters and the ring port keep working during CORE_RST and CAP_RST, and the registers keep their values. From 20 ns after rst_n falls until it rises, ring_dout is 1, out_clk, out_data, out_frame and out_valid are 0, and no frame is taken. After rst_n rises, ring_dout stays 1 for two or three ring_clk edges.

When a reset ends, the logic behind each port accepts its first transfer as follows: the ring port once the host has sent 64 + P zeros after rst_n or 67 zeros after a ring reset (see Synchronization), fire after it has been low for six samples, and the converter bus with the first frame that a strobe marks. A frame in progress on the output is cut by CORE_RST and rst_n only.

Requests on one resource
------------------------

==================================================== =========================================================================================================
Case                                                 Outcome
==================================================== =========================================================================================================
register write during a pair                         takes effect at the next accepted code A strobe; the running pair is unaffected
COEF_DATA access during a gate                       waits for a free reference store cycle (at most 33 core cycles); taps and access both intact
fire during A_RUN (code B)                           dropped; the A firing is abandoned
fire during B_RUN or ESTIMATE                        dropped; the running pair yields its frame
fire during a stream                                 accepted or dropped by the 13.5 us rule
fire during MBIST or with MBIST_EN = 1               dropped
MBIST_START during a pair or stream                  MBIST waits until the sequencer is IDLE and the stream has ended
COEF_DATA access during MBIST                        refused (ACK = 0)
COEF_DATA access during CORE_RST                     refused (ACK = 0)
MBIST_EN cleared while MBIST_START waits             the start lapses: BUSY falls, DONE stays 0 and no SRAM is touched
MBIST_EN cleared while MBIST runs                    no effect, the test runs until DONE rises
CTRL.CORE_RST set while MBIST waits or runs          the test ends: BUSY falls, DONE stays 0, the flags stay cleared, and the references may be overwritten
MBIST_START while CTRL.CORE_RST is 1                 ignored
CMD.RESTART inside a strobe's judging window         the strobe takes its code from the count before or after RESTART
two ring frames                                      served in ring order; a part serves one at a time
CAP_RST during a stream                              the stream continues; only the firing in progress is abandoned
==================================================== =========================================================================================================
