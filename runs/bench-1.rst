bench-1: bench runs for the surviving mutants
=============================================

The mutants check of signoff-6 and signoff-7 passed its bars (86.7% of all mutants and 80% of control mutants) with eight survivors. The draw follows the RTL, which is unchanged since power-2, so both runs drew the same mutants. Each survivor was applied by hand to a copy of the RTL in the build folder and run on the bench, and a run or a check was added where a difference can reach the pins. 847ba19 holds the changes.

===== ========================================================================= ==========================================
No.   Mutant                                                                    Outcome
===== ========================================================================= ==========================================
2     mbist_engine.sv:61, march_done at element 4 instead of 5                  caught by mbist: DONE before 25,600 cycles
7     shift_saturate.sv:13, a wrong limit constant in band 2's Q scaler         caught by clip
104   sequencer.sv:399, dec_arm stuck at 1 in sample_pend                       caught by restart
106   stream_engine.sv:361, sum_valid stuck at 1 in slot 3's write-done         caught by clip
1     cic_integrator.sv:11, one integrator's other half never reset             not observable, see below
3     stream_engine.sv:315, sum_i never reset                                   not observable, see below
94    reset_sync.sv:14, the FIFO read side's reset synchronizer held released   not observable, see below
111   mbist_collar.sv:77, the reference collar's check_1 never reset            not observable, see below
===== ========================================================================= ==========================================

The new runs and checks:

- ``clip`` fires two full-scale pairs whose line A sits on opposite corners of the compressed sample's limits in every band (+I and -Q with seven elements, -I and +Q with eight), while line B and the combined samples stay inside them, so that a wrong limit value reaches the frame. The seven-element stream ends on slot 3, and the next stream then starts there. tests/gen_cases.py asserts both conditions when it writes the cases (pair_clip_7, pair_clip_8).
- ``restart`` writes RESTART while an A firing's first decimated sample is still in the pipeline, with a code A strobe right behind it, and checks the pair that follows. The ring write's latency is not known to the bench, so the run moves RESTART earlier in 50 ns steps until the second strobe is taken. The pair (pair_weak) has one element and a cross product under 2^24 whose last term carries out of the estimator's low 22 bits, the case of design review R22. With the carry term removed from the sum enable by hand, the run fails (506 of 683 words differ). The run also writes RESTART in a B gate, which no run did before, and checks that PHASE is unchanged.
- ``mbist`` fails if DONE rises within the 25,600 cycles that March C- needs (Lomond-PCP specification, section Test).
- ``resets`` fires at the earliest frame after each rst_n of its sweep and checks that the strobe is taken, and aims a CAP_RST at the end of a phase estimate. It lands in the CORDIC steps, which reaches the estimator's abort guard in P_NORM to P_FLIP (power-2 left it unreached).

tests/gen_cases.py --check, which make test-model now runs, compares the committed cases with what the generator would write. It failed before on the top-layer check's own folder of cases and now skips subfolders. It was seen to fail on an edited case file (``stale: tests/cases/pair_weak.cfg``) and on a stray file (``not generated: tests/cases/stray.hex``). The generator's own assertions were each seen to fail once on a case that broke them.

Why the other four cannot be seen at the pins:

- 1: the integrator is clocked only by slot_valid, whose first pulse after a reset comes from frame 0 of an accepted firing. On that frame clear is high for both element cycles, so the sum is loaded and other is never read. Every pair already relies on this, since the B firing must drop the A firing's integrator state.
- 3: sum_i is read only when sum_valid is 1. sum_valid is reset, and it is set only at an edge where rot_out_valid is 1, which also clocks sum_i through the sum gate, so a stale sum_i is never written to a slot.
- 94: the read pointer and its synchronizer survive a reset while the write side and the entries are cleared. Every reset leaves the sequencer idle with the capture clock gated, and the reader pops the cleared entries (mark bit 0) until the pointers meet, within 183 ns. The earliest write needs six low and six high fire samples first, so the FIFO is empty again before it (447,085 ns release, last stale pop 447,190 ns, first write 447,445 ns after rst_n in the resets run).
- 111: check_1 feeds only check_2 and the collar's clock enable. The engine reads the collar's flag only at the end of that SRAM's own test, which begins by clearing the flag, and check_2 reloads before the first BIST read.

``signoff run --only lock,design,bench,coverage,mutants`` on b2646c1 with these bench changes (the content of 847ba19 apart from the case generator's own check) read ``SIGNOFF PARTIAL`` with all five checks passing:

================ ========================== ==========================
Figure           signoff-7 (b2646c1)        bench-1
================ ========================== ==========================
bench runs       10, all pass               12, all pass
lines            98.7%                      98.8% (1,579 of 1,598)
branches         96.9%                      98.2% (544 of 554)
mutants, all     86.7% (26 of 30)           93.3% (28 of 30)
mutants, control 80% (16 of 20)             90% (18 of 20)
simulated time   about 7.6 ms               about 9.7 ms
================ ========================== ==========================

The test step of .ci/run on a clean clone of 847ba19 (``signoff run --only lock,design,bench,coverage,mutants``) read the same figures, with the same four survivors.

Left open: the P_FLIP part of the abort guard is one cycle wide and no run lands in it. The restart and CAP_RST aims rest on latencies that the bench measures, so a change in them would cost those runs their reach, not make them fail. The MBIST bound is a lower bound with about 0.8 us of margin. The combined sample's negative and Q saturation (stream_engine.sv:341, 346 and 348), a zero cross product (phase_estimator.sv:364 and 423), a P_DRAIN that waits and the drop counters' saturation are not reached by any run. A pending MBIST start that lapses when MBIST_EN is cleared is not reached by the top-level bench, and since dd1a517 the unit bench tests/unit/mbist_engine_tb.sv reaches it and checks what the interface now states (BUSY falls, DONE stays 0, no SRAM is touched). A stream start in the last emit cycle of a frame, which drops that frame's done pulse inside the stream engine, is reached only by tests/unit/stream_engine_tb.sv, where it fails as a listed miss (tests/unit/misses.txt): the frame leaves whole but is counted once for two. The sequencer starts two streams at least 21,417 cycles apart (sequencer_tb measured 21,969) and a frame lasts 10,945 cycles, so the chip does not reach that case from its pins.
