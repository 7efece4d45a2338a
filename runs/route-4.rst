route-4: the balanced tree stops at global route on the mended RTL
===================================================================

bal15 was one ``make signoff NUM_CORES=8`` in a fresh clone at d605dca, the commit that mends six faults at the pins, with CLOCK_BALANCE = 1, then the default, an empty build folder and an empty HOME. Synthesis, floorplan, placement and the clock tree passed (the tree's repair ended at +0.172 ns setup and +0.060 ns hold on the placement estimate). The global-route stage stopped in flow/grt_repair.tcl during its hold repair:

::

    [INFO RSZ-0046] Found 1183 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.648 | -32.668 | u_core.u_phase.g_band[1].held_a[50]$_DFF_PN0_/SCD
           90 |       0 |      84 |            0 |    +0.1% |  -0.194 | -12.100 | u_core.u_phase.g_band[1].held_a[13]$_DFF_PN0_/SCD
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_1_0_u_core.u_phase.g_band\[1\].band_clk
    [ERROR GRT-0183] Net net16178: heap underflow during 3D maze routing.

The repair routes its changes incrementally as it goes, and the router's maze stage found no path for net16178. That net runs from a repair buffer, wire16179 (sg13g2_buf_4 at x = 1,639.2, y = 1,073.5 um), to the read-data register u_core.u_band_1.u_line.rdata[39] (y = 1,379.7 um), straight across band 1's line buffer (y = 1,088.6 to 1,280.0 um). The worst hold endpoints are the estimator's band 1 registers. Their 128 held_a and held_b flops lie between y = 1,005 and 1,459 um, on both sides of that SRAM, and their clock net clknet_3_1_0 joins a buffer at y = 1,039.5 um to leaf buffers at 1,047.1 and 1,394.8 to 1,421.3 um. The router had already dropped that net's non-default rule once in the main global route (GRT-0273). On the placement estimate the same endpoints met hold with 0.060 ns to spare, so the 0.7 ns lost at global route is the detour of that branch round the SRAM. The same branch gave release 1.4's late u_cg_comb branch (3.888 to 4.380 ns).

The stage was run again with the repair outside the incremental route, as the setup repair before it runs. It stopped at the same net with the same message after 8.5 minutes, since the repair routes its own changes either way. That change was not kept.

Release 1.4's run of the same flow on the RTL before the mend passed this stage. The estimator's band registers were not fenced to one side of the SRAM, and the router's failure was not looked into further. 2ce1ca6 makes the stock tree (CLOCK_BALANCE = 0) the default again, as in release 1.3, and release 1.5 is built with it.

======================== ======================================
Stage                    bal15 (d605dca, CLOCK_BALANCE = 1)
======================== ======================================
synthesis to clock tree  9.9 min, passed
clock tree               setup +0.172 ns, hold +0.060 ns (estimate)
global route             0 overflow before the repair
hold repair at 0.11 ns   1,183 endpoints, worst -0.648 ns
result                   GRT-0183 after 84 buffers, stage failed
======================== ======================================
