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
