release-1.4: the balanced clock tree through the ECO
====================================================

Release 1.4 carries the balanced clock tree of release 1.3's third attempt (CLOCK_BALANCE = 1, now the default) through the ECO to a verdict. The tree itself is unchanged. The work is in the ECO, which no longer leaves clock nets open, and in the hold repair, which now happens in the flow after the tree and after global route, so that the ECO adds a few dozen cells. The RTL, the constraints, the bench and its cases, the sign-off margins and the limits are unchanged.

The release run, rel14, was started as one ``make signoff NUM_CORES=8`` in a fresh clone at 6ae79a3 with an empty build folder and an empty HOME. Its ECO stage finished both rounds (61 min) and then stopped in its report script, scripts/eco_hold_margin.py, which treated a measured endpoint missing from a round's start dump at one corner as an error (u_core.u_band_2.u_hist.u_collar.sram_addr[0] SCD at the typical corner, whose start slack lay above the dump's 0.3 ns bound). Commit 9a7ae14 counts such an endpoint at the bound and changes nothing else that a stage reads. The clone was moved to 9a7ae14 and ``make signoff NUM_CORES=8`` was run again in the same build folder with an empty HOME. It kept every stage up to the routed database (their inputs were unchanged, as the stage digests showed) and ran the ECO and everything after it again. ``signoff run --release`` ran with its own --out on the same database. The run is therefore the flow of 9a7ae14, but not one uninterrupted make from an empty folder. Commits after 9a7ae14 change comments of flow/eco.tcl, records, documents and scripts that no stage reads.

Open trunk nets: cause and fix
------------------------------

rel13's ECO left 250 clock nets with a wire that no longer reached all their pins, the number that sign-off's parasitics check printed for that database. Release 1.3's record gave 609 partly annotated trunk nets, a count made another way that was not repeated. One of the 250 is core_clk_core_regs, the trunk net from clkbuf_regs_0_core_clk to the next buffer. Before the ECO its Metal5 run reached the driver's via stack at x = 1305.1 um. After the ECO, its wire still held its rule (clock_trunk on Metal4 and Metal5) and the via stack, but the Metal5 run ended at x = 1228.1 um, so the extraction's network for the net fell into two parts:

::

    *D_NET *2473 0.0675931          (core_clk_core_regs, slow corner, after rel13's first ECO round)
    *RES
    1 *172262:X *2473:7 40          driver, ends at node 11
    2 *2473:7 *2473:11 40
    3 *164728:A *2473:20 40         load, runs on to node 58
    ...
    13 *2473:63 *2473:72 48.5624    a third part, nodes 63 to 80

The rule and the wires survive the database's write and read, and the guides of the cut nets were whole and alike before and after. The router itself writes such wires. On rel13's routed database, with no ECO at all, the wires of 2,179 signal nets were removed and the design routed again. The router rewrote 1,547 of the 3,309 clock nets and left 261 of them open, core_clk_core_regs among them. With every rule taken off first, 14 were left open. With the wires of the 1,530 nets on a non-default rule removed first, so that the router met no wide wire that it had to read back, none was left open and 5 of the other 1,779 clock nets were rewritten. The flow's own route, which starts from no wires, leaves none. Rerouting the 250 cut nets alone left 34 open, and the same with another router seed left 179. The cause inside the router was not found further.

The fix is in flow/eco.tcl. Before each of its detailed routes the ECO removes the wires of every net on a non-default rule and routes them from nothing on their rule, as the flow does. After routing it checks every net with flow/open_nets.tcl, which joins a wire's segments, vias and the pins' shapes and reports a pin that is left apart. Open nets are routed again, twice at most, and one still open stops the ECO by name. The check reads 0 on rel13's routed database before its ECO and 250 after it, and make check-clock-scripts runs it on five crafted cases: a cut and a detached net fail, and a joined, a crossing and an offset one pass.

The ECO alone at 6ae79a3 on rel13's routed database (eco-3, first round by hand, 6 threads, 47 min) removed the wires of 1,526 rule nets, found 0 open nets after routing, and sign-off's parasitics check passed on its result (``PASS parasitics 3 of 3 items passed``).

Hold before detailed route
--------------------------

Endpoints under the ECO's 0.15 ns margin at the fast corner on the sign-off extraction of the routed database before the ECO, by class (scripts/hold_classes.py):

======================== ============= ============ ============= ============
Class                    rel13 count   rel13 worst  rel14 count   rel14 worst
======================== ============= ============ ============= ============
scan-shift hop           1,787         -0.069 ns    1,019         -0.010 ns
SRAM pin                 228           -0.006 ns    136           +0.042 ns
converter FIFO           226           +0.002 ns    50            +0.083 ns
band to estimator        152           -0.103 ns    55            +0.063 ns
converter capture        47            +0.015 ns    1             +0.107 ns
reset                    4             +0.077 ns    0
other                    369           -0.188 ns    147           +0.068 ns
all                      2,813         -0.188 ns    1,408         -0.010 ns
======================== ============= ============ ============= ============

No SRAM read-data register's D pin was under the margin in either run. The classes were repaired by the flow's hold repair, not each at a cause of its own. The SRAM pins are clocked 1.08 to 1.29 ns ahead of the latest register against a planned 0.90 ns, but an earlier SRAM clock gives its input pins more hold slack, not less, so moving the aim would not help them. The scan chains' order and the estimator's branch were not changed.

The flow's estimates were set against the same extraction of rel13 (flow/hold_estimate.tcl on the clock-tree and global-route databases, scripts/hold_classes.py). The optimism of an estimate is its hold slack less the extraction's, over the 14,300 endpoints that the extraction put under 0.3 ns at the fast corner, none of them missing from the estimate's dump:

===================== ======= ======= ======= ========== ================
Estimate              median  95th    99th    worst      margin chosen
===================== ======= ======= ======= ========== ================
after the tree        0.006   0.056   0.137   0.628 ns   0.06 ns (95th)
after global route    0.010   0.054   0.111   0.294 ns   0.11 ns (99th)
===================== ======= ======= ======= ========== ================

The typical and slow corners read 0.119 and 0.167 ns at the 99th percentile after global route, over 5,382 and 918 endpoints. The tree's repair takes its 95th percentile so that global route, which repairs again on a better estimate, takes the rest, and its incremental route stays small. The same figures on rel14's own databases were 0.042 and 0.107 ns (95th and 99th after the tree) and 0.055 and 0.104 ns after global route, over 13,346 endpoints.

The ECO keeps its 0.15 ns margin for the endpoints that it changes. An endpoint that the extraction measured at 0.02 ns or more, and whose slack no repair of the round has moved by more than 1 ps, is left out of its hold repair, since its slack is the extraction's and not an estimate. The set is taken again before every hold repair. The guard of 0.02 ns is not a measured figure; scripts/eco_hold_margin.py prints the measured endpoints' loss after every ECO (below).

Hold cells in rel14: 434 after the tree and 845 after global route, against 68 in rel13's flow. In the first attempt's ECO, the first round added 50 and 3 hold cells and took the wires of 148 nets (rel13's first round: 2,338 hold cells, 156 copies and 2,265 nets), and the second round, whose extraction read a worst hold slack of +0.034 ns, added none. The first round's extraction left 1,364 measured endpoints out of its repair. Their loss from the round's start to the next extraction was at most 0.038 ns at the fast corner (99th percentile 0.013 ns), and 0.023 ns in the second round, over the guard, but no endpoint read a hold miss on the second round's extraction at any corner (scripts/eco_hold_margin.py on the first attempt's dumps).

The run
-------

rel14's first attempt took 2 h 8 min to the end of its ECO stage: synthesis to the routed and filled database 67 min (global route 11.5, detailed route 46), the ECO 61 min. The resumed make kept those stages and took 68 min for the ECO, 8 min for its GDS and about an hour for the sign-off command with the project's scripts beside it. Both ECO runs gave the same figures. Before the ECO, the routed database read +0.134 ns of setup at the slow corner in func and in mbist on the sign-off extraction (flow/setup_before_eco.tcl), and -0.010 ns of hold at the fast corner. Every detailed route of the ECO ended with 0 router violations, the first round needed two antenna repair rounds and the second one, and after each round flow/open_nets.tcl found 0 open nets. The second round's extraction read +0.034 ns of hold, so it added no hold cell. eco_check.tcl found no delay cell over its limit less 20%.

Verdicts
--------

::

    SIGNOFF FAIL lomond_pcp (not signed off): 23 passed; failed: gatesim, size, equiv, routing, drc, electrical, record; not applicable: frozen, rebuilt, levels, faults

This is the line of ``signoff run --release`` with its own --out on the same database. A script started it as soon as the ECO's GDS stage ended, before the make target had written the synthesis netlist without buffers (synth-netlist), so gatesim, size and equiv could not run (``error run: files.synth: there is no file .../1_synth_unbuffered.v``). They are not design failures, but the release bars were not read whole. The make target's own sign-off run, which started after that netlist, reads:

::

    SIGNOFF FAIL lomond_pcp (not signed off): 26 passed; failed: drc, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The design fails two checks besides the tool row:

::

    FAIL  electrical   25 of 28 items passed, 138 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _141044_/C1 2.857 ns (at most 2.507), _141042_/Y 2.854 ns (at most 2.507)
    FAIL  drc          3 of 4 items passed, 1258 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1774.08, 1404.36) in lomond_pcp

The slew pins are both ends of one net, _061364_, from an o21ai_1 at (1897.0, 1069.7) um to an a221oi_1 at (1870.6, 1447.7) um, whose wire is 1,209.6 um long: it runs round the SRAM column's end, three times the distance between its pins. The ECO upsizes such a driver from the extraction at the start of each round, and found none at the start of the second round, so the net took its long route in the second round's detailed route, which routes the trunk again and rips up its neighbours, with no check of slew after it. eco_check.tcl checks only the delay cells' load. The Metal2 spacing marker lies between the signal nets net19012, _064616_ and net14489, which the router reported clean. Neither was repaired: the release run ended too late in this round of work for an ECO on its database and a second sign-off.

The routing item is the tool row of signoff/pending, unchanged (49 signal ports at their TopMetal2 bond pads). The record item compares this run with release 1.3's runs/signoff.csv, whose figures it was meant to beat: power 73.34 against 76.94 mW, cell area 1,123,580 against 1,178,300 um2, and 2,570 excepted endpoints against 2,594. runs/signoff.csv keeps release 1.3's figures, since release 1.3 stays the chip.

Targets
-------

Slow corner unless named. Release 1.3's figures are those of stock13, its stock-tree run.

================================== ================ ====================== ============================== ==========
Target                             Limit            release 1.3 (stock13)  release 1.4 (rel14)            Status
================================== ================ ====================== ============================== ==========
make signoff verdict               OPEN, tool row   OPEN, 28 passed        FAIL: drc, electrical          missed
project scripts                    all pass         delay_cells, clock     delay_cells, clock fail        missed
full-load standard-cell power      at most 51.0 mW  53.84 mW               50.21 mW                       met
half aperture / full               at most 0.590    0.591                  0.589                          met
idle / full                        at most 0.058    0.057                  0.060                          missed
core_clk register spread, func     at most 0.5 ns   2.532 ns               0.642 ns                       missed
converter FIFO with its writers    same branch      no                     within 0.04 ns                 met
port_skew.py capture window        at most 0.4 ns   0.384 ns               0.383 ns                       met
setup before the ECO, func, mbist  at least 0       -0.279 ns              +0.134 ns, +0.134 ns           met
setup after the ECO                at least +0.2 ns +0.207 ns              +0.162 ns                      missed
hold, every corner and mode        at least 0       +0.107 ns              +0.034 ns                      met
hold cells, flow and ECO           under 3,234      3,234                  1,332 (1,279 + 53)             met
hold cells, delay_cells.py bar     at most 600      3,234                  1,332                          missed
ECO cells beyond scan and output   a few dozen      1,116 and 2 relieved   53 hold cells, 6 upsized       met
================================== ================ ====================== ============================== ==========

Power is power_ratios.py's at the typical corner (full load 50.211, half aperture 29.585 and idle 3.006 mW). The idle ratio rose because full-load power fell by 3.6 mW and idle power by only 0.09 mW. Full-load clock power by origin (scripts/clock_power.py on power_ratios.py's instance tables, mW):

================================ ================= =================
Origin                           stock13 final     rel14 final
================================ ================= =================
tree buffers                     21.86             17.72
clock gates                      0.56              0.48
balance cells                    0                 0.92
flow and ECO hold cells          0.77              0.31
registers (whole flops)          20.26             20.30
================================ ================= =================

The spread on the sign-off extraction of the final database is 0.642 ns (clock_latency.py), against 0.435 ns on the balance's own estimate after the tree and 0.447 ns on rel13's routed database before its ECO. The widest branches are the estimator's behind u_cg_comb. The spread of rel14's own routed database before the ECO was not measured, so how much of the growth came from the ECO's routes of the trunk from nothing is not known:

::

    core_clk    8332   3.738   3.942   4.380   0.642  8332 rise, 24 offset registers apart
    u_core.u_cg_band_3     u_core.u_band_3.u_ddc.u_cg_capture                  55   3.738   3.751   3.773   0.035
    u_core.u_cg_comb       u_core.u_phase.g_band[1].u_cg_band                 128   3.888   3.999   4.380   0.492
    u_core.u_cg_comb       u_core.u_phase.g_band[3].u_cg_band                 128   4.052   4.093   4.222   0.171
    -                      u_core.u_capture.u_cap_gate > u_core.u_fifo.g_entry[2].u_entry_gate    97   2.272   2.287   2.302   0.030
    -                      u_core.u_capture.u_cap_gate > u_core.u_capture.u_half_gate             49   2.247   2.264   2.293   0.046

The SRAM clock pins stand 1.243 to 1.438 ns ahead of the latest register (aimed 0.90). Clock-pin slew read 85.6 ps and the sign-off port-register skew 0.370 ns. Hold cells by origin (delay_cells.py): converter capture chains 65, scan inputs 24, output bus 58, flow hold repair 1,279, ECO round 1 53, round 2 none; the balance's clock branch delays, 469, are counted apart.

Decision
--------

The balanced tree reached a verdict and met the power it was carried for, but the verdict is FAIL on two checks that release 1.3 passes, so release 1.3 stays the chip and runs/signoff.csv keeps its figures. The stock tree with the balanced tree's leaf sizing was not built, since the balanced tree did reach a verdict under 51.0 mW, and no time was left for another whole run. The next steps are an ECO on rel14's routed database for the one long net and the Metal2 marker, a slew check after the ECO's last route, a spread check after it, and a run of the trunk routes that keeps them from lengthening.

Not run or not checked: a whole run from an empty folder at 9a7ae14 itself; the release bars with gatesim, size and equiv (the make target's run passed all three); a stock tree with buf_8 leaves; a balance on the routed database; the estimator's late branch; a chain order for the scan-shift hops. The guard of 0.02 ns for measured endpoints was exceeded (0.038 ns) without a hold miss, and the round-2 estimate's worst optimism, 0.170 ns at the fast corner, exceeded the 0.15 ns margin without a miss.
