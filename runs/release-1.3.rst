release-1.3: the ECO with delay cells held to their loads, and the clock tree's third attempt
=============================================================================================

Release 1.3 carries two changes on release 1.2. The ECO holds every delay cell to its Liberty limit less CAP_MARGIN, gives each street or band of a hold cell's loads its own copy, checks its routed result on a sign-off extraction, and repairs hold with a margin of 0.15 ns measured on release 1.2's database (runs/eco-2). The clock tree's third attempt routes its trunk nets on a wide rule on Metal4 and Metal5, shrinks the leaf buffers and balances adc_clk as well (runs/tree-1), behind the setting CLOCK_BALANCE. The RTL, the constraints, the margins of the sign-off and the limits are unchanged. Both changes were read by one reviewer before the runs (design review R39 to R49).

Two whole runs were made from commit 285de32, each one ``make signoff`` in a fresh clone with an empty build folder and an empty HOME, started together on the machine: rel13 with the balanced tree (NUM_CORES=8 and CLOCK_BALANCE = 1, the commit's default) and stock13 with the stock tree (NUM_CORES=6, CLOCK_BALANCE=0 on make's command line). The balanced tree's run stopped in the ECO, so release 1.3 is the stock tree's run, and commit ac3e358 makes CLOCK_BALANCE = 0 the default (Decision, below).

The balanced tree's run
-----------------------

rel13 stopped in the ECO stage 2 h after its start (synthesis to the routed and filled database 82 min, of which detailed route 60). Its clock-tree database was bit for bit that of tree-1's final build (md5 94ad7a1d of 4_cts.odb). The tree met its spread. On the sign-off extraction of the routed database before the ECO, clock_latency.py read the core_clk registers at 3.752 to 4.199 ns at the slow corner in func, a spread of 0.447 ns against the planned 0.5 ns (0.375 ns typical, 0.312 ns fast), with the SRAM pins 1.08 to 1.29 ns ahead of the latest register (aimed 0.90 ns) and the output registers 1.63 ns ahead of the mean:

::

    core_clk    8332   3.752   3.924   4.199   0.447  8332 rise, 24 offset registers apart
    adc_clk      544   1.868   2.263   2.619   0.751  519 rise+25 fall
    u_core.u_cg_band_0     u_core.u_band_0.u_ddc.g_stage_gate[3].u_cg_stage   100   3.752   3.758   3.773   0.021
    u_core.u_cg_band_1     u_core.u_band_1.u_ddc.u_cg_comb                    400   3.805   3.817   3.831   0.026
    ungated                -                                                  149   3.776   3.827   4.126   0.350
    u_core.u_cg_comb       u_core.u_phase.g_band[3].u_cg_band                 128   3.984   4.092   4.125   0.141
    u_core.u_cg_band_2     u_core.u_band_2.u_hist.u_cg_rdata                   64   4.006   4.149   4.199   0.193
    -                      u_core.u_capture.u_cap_gate > u_core.u_fifo.g_entry[1].u_entry_gate    97   2.288   2.300   2.318   0.030

The extraction put the registers about 0.45 ns earlier than the balance's estimate at the slow corner (mean 3.924 against 4.377 ns), evenly enough that the spread held. adc_clk's converter FIFO entries now stand within 0.04 ns of the half-word registers that write them. Full-load standard-cell power on the same extraction (power_ratios.py, typical corner) was 49.78 mW, against 53.48 mW for the stock tree's routed database read the same way: tree buffers 17.59 against 21.68 mW, balance cells 0.92 mW, flow hold cells 0.02 against 0.53 mW. Setup before the ECO read +0.577 ns, against +0.338 ns in release 1.2. Hold read -0.291 ns at the fast corner, and 2,825 endpoints lay under the ECO's 0.15 ns margin, so the first round added 2,338 hold cells and 156 copies for other streets and bands, and took the wires of 2,265 nets.

The sign-off command's extraction of the first round's result then failed, and the stage stopped:

::

    FAIL  parasitics   0 of 3 items passed, 68 s
            fail slow_1p08V_125C: 250 of 60411 loaded nets have no or partial parasitics (unrouted or open?): core_clk_core_regs, clknet_3_3_0_u_core.mbist_clk, ...
    eco: failed after 37.6 min

Read with that extraction, 609 of the 1,530 trunk nets on the clock_trunk rule are partly annotated, against none on the routed database before the ECO (where only the 16 pad nets without a wire are unannotated). The ECO's detailed route reroutes the neighbours of the changed nets, clock trunks among them, and the wide-rule nets came back open. The ECO's own check after routing looks only for nets with no wire at all, so it let them through. The cause inside the router was not found and no fix was tried. The stage needs the trunk nets held out of the reroute, or an open-net check of its own, before the balanced tree can be carried.

The stock tree's run
--------------------

stock13 took 3 h 18 min: synthesis to the routed and filled database 61 min (detailed route 44), ECO 62 min, ECO GDS 11 min, the sign-off command 58 min (DRC 53 min) with the project's scripts beside it. Its routed database before the ECO is bit for bit that of release 1.1 (md5 e511497f), so the ECO alone differs.

The first round found two flow hold cells over the reduced limit on the extraction, hold19089 (378.7 fF, the SHIFT setting's net to every band) and hold18653 (244.6 fF), and split or buffered both. It then repaired 1,340 endpoints under the 0.15 ns margin with 1,047 hold cells and 22 copies, and rerouted 1,185 nets. The second round added 47 hold cells and rerouted 73 nets. eco_check.tcl found no delay cell over its limit less 20% on the sign-off extraction of the result, and the second round's worst optimism was 0.122 ns at the fast corner, within the margin (the first round's, 0.210 ns fast and 0.245 ns typical, is repaired by the second).

::

    SIGNOFF OPEN lomond_pcp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL lomond_pcp (not signed off): 28 passed; failed: routing, record; not applicable: frozen, rebuilt, levels, faults

The first line is the make target's verdict, the second that of ``signoff run --release`` with its own --out on the same database, started by hand when make's sign-off run began. The routing item is the tool row of signoff/pending (the 49 signal ports at their TopMetal2 bond pads), tried again here with the same 49 nets, and scripts/signoff/top_layer.py found no signal shape above Metal5. The record item failed on two figures against runs/signoff.csv, which held release 1.2's: cell area 1,178,300 against 1,149,300 um2 and excepted endpoints 2,594 against 2,570. runs/signoff.csv now holds this run's figures. Every project script passed except clock_latency.py and delay_cells.py, whose bars the stock tree misses (clock_latency.py read a register spread of 2.532 ns against 0.5, and delay_cells.py 3,234 hold cells against 600, so the make target exits non-zero on them).

Targets
-------

Slow corner unless named. Release 1.1 and stock13 share the routed database before the ECO.

================================== ================ ====================== ====================== ======================== ==========
Target                             Limit            release 1.1 (f236162)  release 1.2 (a75b007)  release 1.3 (stock13)    Status
================================== ================ ====================== ====================== ======================== ==========
make signoff verdict               OPEN, tool row   OPEN, 28 passed        FAIL, electrical       OPEN, 28 passed          met
project scripts                    all pass         all pass               delay_cells, clock     delay_cells, clock fail  missed
full-load standard-cell power      at most 53.70 mW 53.70 mW               54.31 mW               53.84 mW                 missed
idle / full                        at most 0.058    0.058                  0.063                  0.057                    met
half aperture / full               at most 0.590    0.590                  0.593                  0.591                    missed
core_clk register spread, func     at most 0.5 ns   2.558 ns               0.966 ns               2.532 ns                 missed
hold cells, flow and ECO           at most 600      2,413                  1,119                  3,234 (2,115 + 1,119)    missed
ECO cells beyond scan and output   a few dozen      298                    1,025                  1,116 and 2 relieved     missed
setup before the ECO, func, mbist  at least 0       -0.279 ns              +0.338 ns              -0.279 ns                missed
setup after the ECO                at least 0       +0.186 ns              +0.245 ns              +0.207 ns                met
hold, every corner                 at least 0       +0.094 ns              +0.088 ns              +0.107 ns                met
port_skew.py capture window        at most 0.4 ns   0.383 ns               0.386 ns               0.384 ns                 met
================================== ================ ====================== ====================== ======================== ==========

The balanced tree of rel13 met the spread (0.447 ns), setup before the ECO (+0.577 ns) and, before the ECO, the power (49.78 mW on its extraction), but reached no verdict. The stock tree's misses are those of release 1.1, with power and the half-aperture ratio now just over their bars because the 0.15 ns hold margin added about 800 more ECO hold cells than release 1.1's 0.10 ns (0.74 mW of hold cells at full load, against 0.58 mW).

Clock power by origin at full load, from power_ratios.py's instance tables (mW):

================================ ================= =================== ================= ===============
Origin                           release 1.1 final release 1.2 final   stock13 final     rel13 before ECO
================================ ================= =================== ================= ===============
tree buffers                     21.79             21.66               21.79             17.59
clock gates                      0.56              0.49                0.56              0.48
balance cells                    0                 1.10                0                 0.92
flow and ECO hold cells          0.58              0.26                0.74              0.02
registers (whole flops)          20.28             20.33               20.26             20.36
================================ ================= =================== ================= ===============

Register power is that of whole flops, since the report does not part a flop's clock pin from its data. SRAM clock pins are inside the macros' 19.34 mW and are left out of every standard-cell figure.

Decision
--------

The balanced tree did not reach a verdict, so the tree that meets it is the stock one, and commit ac3e358 sets CLOCK_BALANCE to 0 by default. The flow at ac3e358 with its defaults is the flow of stock13, whose command-line setting it makes the default, and nothing else that ac3e358 changes is read by a stage. No run was made at ac3e358 itself, and stock13 ran at 6 threads against the 8 of earlier releases. The tree's targets stay missed after this third attempt: the balanced tree meets spread and power but needs an ECO that keeps its trunk nets routed, and the stock tree carries release 1.1's spread and hold cells.

Not run or not checked: the balanced tree's ECO to its end, its sign-off and its power after the ECO; a balance on the routed database (band 1 read 0.22 ns off its estimate at global route in tree-1); the estimator's late branch behind u_cg_comb, which was not brought in; a stock tree with buf_8 leaves.
