route-3: where the setup between placement and sign-off goes, and repair on the global routes
===========================================================================================

This record holds the trials on the routed database of signoff-1 and signoff-2 (route-2's stages, before any ECO) and the two global-route runs of the working build that decided the flow of 34b553d. Every figure is at the slow corner in mode func unless another is named.

The gap
-------

The same database read +0.167 ns of setup after the tree and its repair (placement estimate, propagated clocks), -0.436 ns in the flow's report after routing and -1.251 ns with the sign-off command's extraction. An estimate from global routes of the tree's database (4_cts.odb, the fitted wire model of flow/set_rc.tcl) read -1.194 ns, TNS -45.4 ns, and 264 slew and capacitance pins, within 0.06 ns of sign-off. The extraction is therefore not the cause. The routes are.

The worst path runs from ``u_core.u_phase.pick[7]`` to ``u_core.u_phase.u_mul.b_first[8]``. Its cell ``_139095_`` (sg13g2_o21ai_1) drives 0.240 pF with 3.57 ns of slew and 2.85 ns of delay, on a two-pin net whose pins lie 448 um apart and whose route is 1,056 um long. Of the 158 data nets on the 200 worst failing paths, 19 are routed over 400 um and 8 over twice their half-perimeter, for example ``_062561_`` (396 to 1,321 um) and ``_059968_`` (434 to 1,406 um). Each joins phase-estimator cells in two streets of the SRAM column (y near 1,040 um and near 1,450 um), so that its route runs round the column's end. The placer and the repair after the tree see only the half-perimeter, so they left weak gates on those nets.

The clock adds to it. Register clock latency in core_clk spreads from 1.9 ns (the ungated registers) to 5.2 ns (the estimator's band registers, behind three gates). The comb clock's root gate ``u_core.u_cg_comb`` (sg13g2_slgcp_1) drives 0.218 pF and takes 1.13 ns, so a path from the comb clock into the sequencer, such as ``u_core.u_stream.streaming`` to ``u_core.u_seq.tap_line_we`` (-0.693 ns), is launched 2.9 ns after its capture clock. ``clock_tree_synthesis -balance_levels`` gave the same spread (0.95 to 5.36 ns at placement) and was not adopted. Balancing the gated branches is not done.

Leaf buffers
------------

The leaf buffers of the worst clock pins stood 400 to 700 um from their four registers, in another street: the tree's branch points fell on SRAMs and the legalizer put the buffers in the nearest free row. ``clkbuf_5_1__f_u_core.u_phase.g_band[1].band_clk`` stood at (1891, 1414) with its registers at (1570, 1050). flow/clock_leaves.tcl moves each leaf buffer that stands more than the cluster diameter (60 um) from the median of its sinks to that median before legalization. On the tree alone (placement estimate) the clock pins over 150 ps at the slow corner fell from 53 to 27 (the capture flops behind the converter clock's inverter apart). In the flow 313 buffers moved, and the tree stage read +0.194 ns of setup and +0.076 ns of hold (+0.167 and +0.076 before).

Repair on the global routes
---------------------------

============================================ ========== ========== ======== ====================================
Global route of the tree's database          Setup (ns) Hold (ns)  TNS (ns) Result
============================================ ========== ========== ======== ====================================
before repair (route-2's 4_cts.odb)           -1.194     -0.653     -45.4    264 slew and capacitance pins
stock repair (SKIP_INCREMENTAL_REPAIR = 0)    +0.231     -0.412     0        stage failed, GRT-0116 after hold
flow/grt_repair.tcl (34b553d)                 +0.186     -0.731     0        passed, no overflow, 6.7 min
============================================ ========== ========== ======== ====================================

The stock repair fixed setup with 42 buffers and 41 larger cells, then tried hold on 1,079 endpoints, stopped short of its margin where each fix broke setup, and the incremental route after it ended congested; the stage failed after 13.3 min. flow/grt_repair.tcl repairs slew and capacitance (319 buffers, 74 cells resized) and setup (42 buffers, 41 upsized) on the global routes, routes the changed nets again after each step, and leaves hold to the ECO, which repairs it from the sign-off extraction. Antenna repair then took 200 nets to 0. Hold at the fast corner reads -0.731 ns at global route, against -0.653 before repair; its cause is the clock spread above.

Not done: balancing the gated branches, a region that keeps the estimator's logic in one street, and a register stage where the selected words leave their street. The result of this flow after detailed routing, the ECO and sign-off is signoff-3.
