eco-2: the ECO with delay cells held to their loads, on release 1.2's routed database
=====================================================================================

Release 1.2 failed the electrical check on one ECO hold cell. hold20004 (sg13g2_dlygate4sd3_1), placed by the first round, fed a register of band 0 and another delay cell 460 um away, so its net read 274.6 fF on the first round's extraction and 311.2 fF against a 300 fF limit at sign-off. The ECO's repair sizes drivers by its own wire estimate, which it found under the limit, and a delay cell has no larger size.

The ECO now holds every delay cell to its Liberty limit less CAP_MARGIN (20%, so 240 fF) and gives each group of loads its own hold cell (flow/eco_loads.tcl). Loads further apart than 150 um, or in two units of the core (each band is one), form separate groups, and each group after the largest gets a copy of the hold cell at its loads (hold_split_R_N). A delay cell over the reduced limit on the extraction read at the start of a round, or on the estimate after the repair, is split by groups or gets a buf_2 beside it that takes the wire (delay_buffer_R_N). One that is still over after that stops the round by name. After the second round the sign-off command extracts the result, and flow/eco_check.tcl stops the stage on any delay cell over its limit and lists those over the reduced one. The check was seen to fail on release 1.2's final database (``delay cells over their capacitance limit: hold20004``). The output-cell pattern now matches the out_frame and out_valid delay cells as well (74 cells held from the repair, against 72).

The changed ECO ran as the ECO stage alone on release 1.2's routed database (md5 9bb0d7a4 of lanes4/6_final.odb) in its own build folder at 6 threads, with the hold margin still at 0.10 ns. It took 63 min. A partial sign-off run with its own --out then read its result.

::

    ECO: 0 delay cells split or buffered by the extraction
    [INFO RSZ-0032] Inserted 954 hold buffers.
    ECO: 69 hold cells added for loads in another street or band
    ...
    ECO check: 0 delay cells over their limit less 20%, 0 over the limit
    PASS  electrical   28 of 28 items passed, 76 s
    PASS  slack        57 of 57 items passed, 77 s
    PASS  clocks       27 of 27 items passed, 144 s
    figures: ... setup_slack_ns=0.17959 hold_slack_ns=0.09564

================================ ============================= =============================
Figure                           release 1.2                   eco-2
================================ ============================= =============================
electrical                       FAIL, hold20004 311.2 fF      pass, 28 of 28
largest delay-cell load          311.2 fF                      under 240 fF
setup, slow                      +0.245 ns                     +0.180 ns
hold                             +0.088 ns                     +0.096 ns
ECO hold cells, round 1 / 2      963 / 62                      1,035 (72 of them copies) / 57
hold cells, flow and ECO         1,119                         1,186
nets rerouted, round 1 / 2       1,000 / 90                    945 / 78
================================ ============================= =============================

Hold margin
-----------

Each round writes the hold slack of every endpoint under 0.3 ns at its last estimate, before detailed routing, and the extraction of its routed result gives the same list (scripts/eco_hold_margin.py compares them after every ECO). Optimism is the estimate less the extraction.

::

    round 1 fast: 13582 endpoints under 0.3 ns extracted, optimism worst 0.198 ns, 99th percentile 0.034 ns, over 0.02 ns 338, hold misses extracted 1
    round 1 typ: 4503 endpoints under 0.3 ns extracted, optimism worst 0.164 ns, 99th percentile 0.035 ns, over 0.02 ns 105, hold misses extracted 0
    round 1 slow: 74 endpoints under 0.3 ns extracted, optimism worst 0.077 ns, 99th percentile 0.077 ns, over 0.02 ns 12, hold misses extracted 0
    round 2 fast: 13516 endpoints under 0.3 ns extracted, optimism worst 0.127 ns, 99th percentile 0.003 ns, over 0.02 ns 18, hold misses extracted 0
    round 2 typ: 4444 endpoints under 0.3 ns extracted, optimism worst 0.077 ns, 99th percentile 0.003 ns, over 0.02 ns 4, hold misses extracted 0
    round 2 slow: 63 endpoints under 0.3 ns extracted, optimism worst 0.006 ns, 99th percentile 0.006 ns, over 0.02 ns 0, hold misses extracted 0

The first round's worst, u_core.u_phase.g_band[0].held_b[8] (+0.115 ns estimated, -0.083 ns extracted), is a band word register's net into the estimator whose pins the round changed. Its long wire was estimated slower than it routed, and the second round repaired it from its own extraction. The last round's estimate is the one that reaches sign-off. Its worst is u_core.u_capture.first_even[12]/SCD, +0.245 ns estimated and +0.119 ns extracted. The second round's worst, 0.127 ns, with a guard of 0.023 ns, sets the ECO's hold margin at 0.15 ns from release 1.3 on. No run at 0.15 ns was made before the release run.

Not run: the full sign-off command on this result (DRC, LVS, antenna, power and the rest), and the project's scripts other than delay_cells.py, which read 1,186 hold cells against 600 (a miss that the tree, not the ECO, decides).
