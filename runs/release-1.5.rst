release-1.5: six faults at the pins mended, in a new layout on the stock tree
============================================================================

Release 1.5 mends six faults at the pins that a self-checking simulation of release 1.4's RTL (2c4d931) found on legal input, and builds the chip again from the mended RTL. The constraints, the bench's cases, the sign-off margins and the limits are unchanged. The flow differs from release 1.3's in the ECO, which now routes the nets on a non-default rule from nothing before each detailed route, checks every routed net for an open wire, and runs a third round where the second's extraction shows a slew or capacitance pin over its limit. The stock clock tree is the default again (route-4).

The faults and their mends
--------------------------

=================================================== ============================================================ ==================================================
Fault                                               Cause                                                        Mend
=================================================== ============================================================ ==================================================
write frame ended by a run of ones still performed  the overrun counted only the ones before the current bit,   the overrun counts the current bit, and the write
                                                    and the write at the last DATA bit was not gated by it       is gated by it (ring_port)
MBIST started between ESTIMATE and the stream       stream_start and streaming are a cycle apart, and the        the engine waits on streaming or stream_start
                                                    engine waited on streaming alone                             (pcp_core, mbist_engine)
COEF_DATA under CORE_RST hung the register file     the reference store's handshake is in the datapath reset,    COEF_DATA is refused and locked at the ring port
                                                    so coef_ack never came                                       under CORE_RST (reg_file)
stray decimated samples ended a gate 13.5 us early  dec_valid of a band outside the pair stays high when its     only the pair's own bands are read (sequencer)
                                                    clock stops in a cycle in which it is high
FRAMES missed a frame that CORE_RST followed        frame_done was on the datapath reset, one emit after the     the output port counts the frame once its last
                                                    last word                                                    word is in its registers (word_last, frame_sent)
MBIST DONE with no SRAM tested under CORE_RST       the engine is on rst_ctrl_n and the collars on rst_dp_n      CORE_RST ends a waiting or running test, and a
                                                                                                                 start under it is ignored (mbist_engine)
=================================================== ============================================================ ==================================================

Every handshake from logic on rst_ctrl_n into logic on rst_dp_n was read for the same wait: the coefficient access and the memory test are the only two, and the other signals from the datapath to the register file are status levels and pulses. The other pulse registers on a gated clock that logic on another clock reads (xp_valid, lb_rd_valid, est_done, coef_ack) are either masked by the reader with the pair's bands or cleared while their clock still runs.

Each fault has a test that fails on 2c4d931's RTL and passes on the mended RTL (a94f6fa), in the top-level bench or in the unit bench of its block. The top-level bench's twelve runs are unchanged in number; the new scenarios sit inside the ring, mbist, early_fires and resets runs:

=========================== ============================================================== ================================================================
Fault                       Test                                                           Fails on 2c4d931 with
=========================== ============================================================== ================================================================
ring ones                   ring run and ring_port_tb: ones from bits 25 to 28 of a write  SCRATCH after a write frame with ones from bit 26: register 0e
                            to SCRATCH, and CTRL of a chain's second part                  reads ffffffff, expected 0badf00d
MBIST in a B gate           mbist run: CTRL = 0x4FF and CMD = 0x4 in pair_full's B gate    854 of 5462 words differ from the model: word 2602 is 40b,
                                                                                           expected a0b
COEF_DATA under CORE_RST    ring run: write and read refused, COEF_ADDR kept, later        COEF_DATA write during CORE_RST acknowledged
                            accesses served
stray decimated samples     early_fires run: a four-element pair fired during an           frame pair_half started 185.2 us after the one before
                            eight-element frame, a band 2 or 3 sample aimed at the
                            stream's last band-clock cycle
FRAMES after CORE_RST       resets run: CORE_RST in the core cycle after the last word     FRAMES after CORE_RST in the cycle after the last word: register
                                                                                           0c reads 00000001, expected 00000002
MBIST under CORE_RST        mbist run and mbist_engine_tb: a start under CORE_RST, and     MBIST_START with CORE_RST set: register 09 reads 00020000,
                            CORE_RST 40 us into a test                                     expected 00000000
=========================== ============================================================== ================================================================

The stream engine's unit bench counts the output port's frame_sent now, and its listed miss (a stream start in the emit that ends a frame) passes, so it left tests/unit/misses.txt. Two of the tests aim at a single core cycle with constants measured on the RTL (168.5 ns for the stray sample, 30.4 ns for the CORE_RST write), so a later change of those latencies can make them pass without reaching their corner. The mutant draw on the mended RTL caught 29 of 30 mutants over all modules and 17 of 20 in control logic. The four survivors (an integrator register never reset, the flags cleared at a start, the FIFO's core-side reset, bist_clear after CORE_RST) change nothing at the pins, and each has a unit check that fails on it: ddc_pair_tb, mbist_engine_tb and the new reset_control_tb.

The balanced tree
-----------------

The first run of the mended RTL, bal15, used the balanced tree, then the default, and stopped in the hold repair after global route with GRT-0183 (runs/route-4.rst). The estimator's band 1 registers lie on both sides of band 1's line buffer, and their clock branch crosses it. 2ce1ca6 makes the stock tree the default, as release 1.3 did, and release 1.5 is built with it.

The release run
---------------

Release 1.5 is commit 2664e98. Its run, rel16, was one ``make signoff NUM_CORES=8`` in a fresh clone of 2664e98 with an empty build folder and an empty HOME, on 27 December 2026 from 07:14 to 13:19 UTC, with no change to the tree while it ran but the files that the target itself writes (runs/signoff.csv, which came out unchanged, and doc/images/ir_vdd.png and ir_vss.png). ``signoff run signoff/lomond_pcp.toml --release`` ran on the same database with its own --out, beside the make target's own sign-off run, from 11:24 to 12:05 UTC. From 07:26 to 08:23 UTC the machine also ran the release bars on rel15's final database (below); nothing else ran beside rel16 but its own release bars.

======================== =============
Stage                    Time
======================== =============
synthesis                1.3 min
floorplan                0.4 min
global placement         4.2 min
placement                2.5 min
clock tree               1.7 min
global route             9.1 min
detailed route           64.1 min
final                    3.4 min
ECO, three rounds        132.8 min
eco-fix                  12.3 min
ECO's GDS                14.6 min
sign-off command         75 min
project's scripts        116 min
======================== =============

Every database up to the ECO's third round is bit for bit that of rel15, the first run of the mended RTL: 5_route.odb and the routed and filled lanes4/6_final.odb (md5 d77e4214), and the results of the three rounds (lanes4_eco3/6_final.odb, md5 bc4c1cff), since no file that those stages read changed between the two runs. The eco-fix stage's result differs from rel15's as a file (md5 6762d5d1 against 8c7c1ba6), while its log apart from times and memory, its netlist (6_final.v) and every figure of the sign-off command but the run time of the RTL simulation are the same. The stages' times differ with the load of the machine.

The ECO's first round read +0.233 ns of setup and -0.647 ns of hold on the sign-off extraction of the routed database (its estimate after the repair read +0.218 ns), inserted 496 and 84 hold buffers, 7 and 6 copies for other streets and bands and 13 repair buffers, upsized 2 drivers, took the wires of 598 nets and routed the 406 nets on a non-default rule from nothing. It needed three antenna repair rounds, and flow/open_nets.tcl found no open net after it. Its extraction read +0.374 ns of setup and -0.014 ns of hold.

The second round, from the first's extraction, added 46 and 13 hold cells and 7 repair buffers, upsized 2 read-data registers of band 1's line buffer, took the wires of 78 nets and needed one antenna repair round. Its extraction read +0.382 ns of setup and +0.004 ns of hold, and eco_check.tcl listed two pins over their slew limit, the reference SRAM's A_BIST_ADDR[0] and A_BIST_ADDR[7] at 0.76 and 0.73 ns against 0.60. Each is driven by a hold cell of the first round (hold20841, hold20837, sg13g2_dlygate4sd3_1) that the legalizer had put at x = 927.4 um, on the west side of the SRAM, which stands rotated with its pins facing east at x = 1,055.4 um. The third round, which the list started, found no larger size for a delay cell, added 6 hold cells and 1 buffer, took the wires of 8 nets and left the same two pins (hold +0.018 ns).

scripts/eco_hold_margin.py on the three rounds: the first round's estimate was optimistic by up to 0.223 ns at the fast corner (99th percentile 0.046 ns), over the 0.15 ns margin, and five endpoints read a hold miss on its extraction, which the second round repaired. Measured endpoints lost up to 0.060 ns in the first round and 0.049 ns in the second, over the 0.02 ns guard; no endpoint read a hold miss on the third round's extraction at any corner.

The eco-fix stage read the third round's list (flow/eco_fixes.txt holds the one line ``electrical``). It moved each of the two hold cells back to the collar register that drives it and put an sg13g2_buf_4 beside it on the net to the SRAM pin. Its route ended with 0 violations and no antenna repair. flow/eco_fix.tcl's other two repairs, ``upsize`` and ``reroute``, are not used by this layout; they stay in the tree for a later list and run at 2664e98 only when flow/eco_fixes.txt names them.

The first run, rel15
--------------------

rel15 was one ``make signoff NUM_CORES=8`` in a fresh clone at 2ce1ca6 with an empty build folder and an empty HOME. While its ECO's third round ran, the clone was moved to 0a13a1e, which gave the eco-fix stage the electrical repair before that stage started. Its verdict was ``SIGNOFF FAIL lomond_pcp (not signed off): 27 passed; failed: ir; open: routing``, since ir stopped before its analysis (``error drop/VDD: power.sources: ['TopMetal2', 345.44, 788.5] lies on no wire of VDD``). The west and east VDD points of signoff/lomond_pcp.toml lie on TopMetal2 stripes of the core grid, which follow the core's origin. The mended RTL's synthesis gave a core of 1,844.64 um against 1,848.48 um in releases 1.1 to 1.4, so those stripes moved up by 3.78 um, and the points fell off them. 1f56d68 moves the points onto the stripes (345.44, 792.28 and 2,217.76, 1,623.88 um). rel16 is the whole run with the corrected points. At 2664e98, ``signoff run --release`` with its own --out on rel15's final database read ``SIGNOFF FAIL lomond_pcp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults``, the verdict that rel16's release bars repeat.

Verdicts
--------

The make target's run::

    SIGNOFF OPEN lomond_pcp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      5 of 6 items passed, 985 s
            fail top_layer: 49 nets above Metal5: adc_clk on TopMetal2 at 105.000 1206.000 um, adc_data[0] on
            TopMetal2 at 840.000 105.000 um, ... and 44 more [open: tool: ...]
    PASS  electrical   28 of 28 items passed, 362 s
    PASS  slack        57 of 57 items passed, 392 s
    PASS  ir           2 of 2 items passed, 1340 s
    PASS  lvs          26 of 26 items passed, 2516 s
    PASS  drc          3 of 3 items passed, 4464 s

The release bars::

    SIGNOFF FAIL lomond_pcp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
    FAIL  routing      5 of 6 items passed, 944 s
            fail top_layer: 49 nets above Metal5: adc_clk on TopMetal2 at 105.000 1206.000 um, adc_data[0] on
            TopMetal2 at 840.000 105.000 um, ... and 44 more [open: tool: ...]
    PASS  ir           2 of 2 items passed, 1298 s
    PASS  drc          3 of 3 items passed, 2130 s
    PASS  record       23 of 23 items passed, 0 s

In both runs the one item that does not pass is ``lomond_pcp:routing:top_layer``, the tool row of signoff/pending: the 49 flagged nets are the 49 signal ports, each flagged only at its bond pad on TopMetal2, and scripts/signoff/top_layer.py, run by make signoff beside the command, found 0 signal shapes above Metal5. The make target's run reports that item as open; the release bars allow nothing open and report it as failed. ir passed in both with the corrected points: drop/VDD 0.70325% (8.44 mV at clkbuf_1_1__f_u_core.ref_clk, 925.68, 1,280.91 um) and drop/VSS 0.45042% (5.41 mV at clkbuf_leaf_1_u_core.u_band_0.band_clk, 1,455.6, 906.81 um), against 1.6%. record compared the release bars' figures with runs/signoff.csv as committed at 2664e98 (rel15's) and passed on all 23. The make target's run wrote runs/signoff.csv anew with ``--record``, and its 21 figures came out the same as rel15's, so the committed file is unchanged. The release bars ran the kit's DRC deck without its extra rules ("this is a release of over 10,000 cells"); the make target's run ran them. Both read the SRAMs, pads and fillers as black boxes, and the 809 markers inside them where a bond pad meets its I/O cell were not counted.

The sign-off command ran from 11:23 to 12:38 UTC, and the release bars beside it from 11:24 to 12:05. The project's scripts ran beside the command from 11:23 to 13:19, mostly in the builds of the gate-level models; clock_gates (97.7%), sram_idle, reset_x, power_ratios (idle/full 0.057, half/full 0.591), scan_shift, port_skew (0.365 ns), top_layer (0 signal shapes above Metal5) and mbist_gate (00010000 fault-free, and 00010080 with a stuck cell in line buffer 2's SRAM, on the final netlist at zero delay) passed. clock_latency (3.564 ns against 0.5) and delay_cells (2,853 against 600) failed, so the target ended with ``make: *** [Makefile:232: signoff] Error 1`` after scripts/ir_map.py had drawn the maps below.

Targets
-------

================================== ================ ====================== ================================ ==========
Target                             Limit            release 1.3 (stock13)  release 1.5 (rel16)              Status
================================== ================ ====================== ================================ ==========
make signoff verdict               OPEN, tool row   OPEN, 28 passed        OPEN, 28 passed (tool row)       met     
release bars                       nothing open     FAIL: routing, record  FAIL: routing (the tool row)     open
project scripts                    all pass         delay_cells, clock     delay_cells, clock_latency fail  missed
setup before the ECO, func         at least 0       -0.279 ns              +0.233 ns                        met
setup after the ECO                at least 0       +0.207 ns              +0.382 ns                        met
hold, every corner and mode        at least 0       +0.107 ns              +0.018 ns                        met
static IR drop at full load        1.6%             0.669%, 0.412%         0.703%, 0.450%                   met
full-load standard-cell power      at most 51.0 mW  53.84 mW               52.96 mW                         missed
idle / full, half / full           0.15, 0.60       0.057, 0.591           0.057, 0.591                     met
core_clk register spread, func     at most 0.5 ns   2.532 ns               3.564 ns                         missed
port_skew.py capture window        at most 0.4 ns   0.384 ns               0.365 ns                         met
hold cells, flow and ECO           at most 600      3,234                  2,853 (2,195 + 593 + 65)         missed
ECO cells beyond scan and output   a few dozen      1,116 and 2 relieved   658 hold cells, 23 buffers       missed
================================== ================ ====================== ================================ ==========

Setup before the ECO is the ECO's own reading of the routed database on the sign-off extraction at the slow corner. Power is power_ratios.py's at the typical corner (full load 52.964, half aperture 31.313, idle 3.022 mW); the sign-off command's total, with the SRAMs and pads, is 76.15 mW. The spread is clock_latency.py's on the sign-off extraction of the final database: the ungated registers and the register file's gates arrive at 1.83 to 2.34 ns, the datapath branches up to 5.40 ns. The ECO's 23 buffers are its repair buffers (13, 7 and 1 in its three rounds) and the eco-fix stage's 2; it also upsized 4 drivers. runs/signoff.csv holds this run's figures, written by ``signoff run --record``: cell area 1,167,520 um2, 46,163 synthesized cells and 2,570 excepted endpoints.

IR maps
-------

scripts/ir_map.py drew the full-load maps from the make target's ir folder, with the worst pin ringed and the drop at 1.25 times full load derived by scaling the solver's per-pin drops:

::

    VDD: worst 8.439 mV (0.703% of 1.2 V) at x 925.7 y 1280.9 um on Metal1 (clkbuf_1_1__f_u_core.ref_clk), 1.25x: 10.549 mV (0.879%), 181473 pins, 71.90 mW in the solver
    VSS: worst 5.405 mV (0.450% of 1.2 V) at x 1459.2 y 907.2 um on Metal1 (FILLER_144_2280), 1.25x: 6.756 mV (0.563%), 181464 pins, 71.90 mW in the solver

At 1.25 times full load both rails keep more than half of the specification's 2% in hand. The worst VDD pin, a clock buffer of the reference SRAM's branch, lies at the west edge of that SRAM. The worst VSS pin lies in the middle of the SRAM column at y = 907 um, where the solver names band 0's clock buffer clkbuf_leaf_1_u_core.u_band_0.band_clk and the map a filler cell 3.6 um from it at the same drop.

.. image:: ../doc/images/ir_vdd.png
   :width: 45%

.. image:: ../doc/images/ir_vss.png
   :width: 45%

Not run or not checked
----------------------

- The hold classes of this run (scripts/hold_classes.py) were not counted.
- The hand-off views (``make views``) were not written from rel16's database.
- The balanced tree on the mended RTL beyond global route, and a placement that keeps the estimator's band registers to one side of their line buffer, were not tried.
- The ECO's hold cell placement can put a delay cell across an SRAM from its load; in this run that is the cause of the third round and of the eco-fix stage's two buffers.
- Measured endpoints lost up to 0.060 ns in the ECO's first round and 0.049 ns in its second, over the 0.02 ns guard, with no hold miss at sign-off.
- flow/eco_fix.tcl's ``upsize`` and ``reroute`` repairs were not run on this layout, whose list does not name them.
- The kit's recommended rules were not run, as the sign-off command leaves them out. This release's core ring breaks one of them, TM2.bR, in two places on TopMetal2, which release 1.6 mends (runs/release-1.6.rst).
