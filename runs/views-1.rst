views-1: hand-off views of signoff-2's database
===============================================

The views were built with ``make views-build`` and read back with ``make views-check`` from the final database of signoff-2, the ECO of 41dff93 (build/flow/results/ihp-sg13g2/lomond_pcp/lanes4_eco, whose 6_final.odb, 6_final.def and 6_chip.gds have the MD5 prefixes a8367f892670, bb750f98116a and 7b8ad2d28e61). The view scripts are those of make/views.mk, flow/views/ and scripts/views/ as committed with this record. ``make views`` itself, which first brings ``eco-gds`` up to date, was not run, because a rebuild from the global route stage was in progress in the same build folder. Building took 2.8 minutes and the read-backs 5.9 minutes, on at most two threads apart from the sign-off command's extraction.

Views
-----

Every view is written to build/views/ and none is committed.

============================== ============================================ ==================================================
View                           Written by                                   Read back by
============================== ============================================ ==================================================
lomond_pcp.gds                 copy of 6_chip.gds (seal ring and fill)      magic, cells against the DEF
lomond_pcp.lef                 OpenROAD write_abstract_lef                  a fresh OpenROAD database, against the DEF
lomond_pcp_CORNER.lib          OpenROAD write_timing_model, one a session   OpenSTA, against flat timing with the SPEF
lomond_pcp.v, lomond_pcp.pg.v  OpenROAD write_verilog                       Icarus simulation, and Yosys for the supply twin
lomond_pcp_CORNER.spef         the sign-off command's extraction            OpenSTA on the netlist view
lomond_pcp_MODE.sdc            OpenROAD write_sdc after read_sdc            OpenROAD read_sdc on the final database
============================== ============================================ ==================================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the modes func, shift and mbist. The written constraints add ``set_propagated_clock`` to the project's own, since the tree is built. Fill and physical-only cells (14 masters) are left out of both netlists.

The timing models are written from the func constraints with two changes. The board's ``set_driving_cell`` is not applied, because the model would count the clock ports' driver into every arc. The generated clock out_clk is deleted before writing: it is defined on its own output port, and with it in place the model related the port's arcs to out_clk itself (``related_pin : "out_clk"``, a cell_fall of -1.86 ns at the slow corner). Without it the port has a rising_edge arc from core_clk, and a user of the model creates out_clk at the model's pin as the func constraints do.

Read-backs
----------

================ ====== ===============================================================================================
Check            Result Figures
================ ====== ===============================================================================================
views_lef        PASS   2570 x 2570 um as the DEF's die; 53 pins of the DEF's 53, with the same 385 shapes, directions and uses; one obstruction on each of Metal1 to TopMetal2, every layer that the DEF routes on, covering the core rows (362.88 to 2207.52 um)
views_liberty    PASS   236 port checks a corner, largest difference 0.1 ps against flat timing (input setup and hold to adc_clk and ring_clk, late clock to output of out_clk, out_data, out_frame, out_valid and ring_dout); bar 5 ps
views_netlist    PASS   reset released at 205 ns; SCRATCH written and read back (a5c31e69, ACK 1), ID read as 4c500104; out_clk rose 880 times in 1,760 core_clk cycles; no output unknown after reset; 59,965 cells in both netlists, signal pins on the same nets, supply pins on VDD (59,974), VSS (59,965), IOVDD and IOVSS (67 each)
views_spef       PASS   59,692 nets at each corner, no warning; 535 drivers without parasitics, all accepted (33 input ports and 16 output pad pins, joined by the bond pads' abutment, and 486 clock-tree dummy loads that drive nothing); none partly annotated
views_sdc        PASS   func 262, shift 180, mbist 262 lines; 4 clocks each; 0 unmatched objects and no warning; each written back unchanged
views_gds        PASS   top cell lomond_pcp with 118 cells under it, among them every one of the DEF's 70 masters (181,479 components), the seal ring and the metal fill
================ ====== ===============================================================================================

The Liberty comparison times the model alone in OpenSTA, through a wrapper generated from its pins, and the netlist view with the same corner's SPEF, both under the same constraints: the three source clocks at their ports, propagated, test_mode and scan_en held at 0, 5 pF on each output, input delays of zero against each edge in turn and output delays of zero. Slack and arrival are compared port by port, by launch and capture edge. Values at the slow corner, flat:

=============================== ============================
Port                            Slow corner
=============================== ============================
out_data, clock to output       9.104 to 9.639 ns (late)
out_frame, out_valid            9.599, 9.642 ns
out_clk                         6.551 ns
ring_dout                       5.494 ns
converter bus, worst hold slack -0.428 ns at zero input delay
=============================== ============================

Three limits of the models stand as found, and are not judged by the check. The early clock-to-output delay is not in the model, since a Liberty arc holds one delay per transition and the writer takes the late one: the model's outputs change 25.2 to 62.8 ps later than flat at the slow corner, 18.6 to 40.1 ps at typical and 15.3 to 26.4 ps at fast, which is optimistic for hold at a receiver. The models carry no derating: write_timing_model ignored the func constraints' 5% OCV (the model's late clock-to-output of out_data[0] was 9.104 ns against 9.559 ns flat with derating, exactly a factor of 1.05), so a user applies OCV to the model, where it reaches the delay arcs but not the setup and hold arcs. The abstract's TopMetal2 obstruction covers the bond pads that carry the pins, so a router cannot reach them there; the core supply pins are the grid's straps, as the DEF gives them, and not the supply pads.

Seen to fail
------------

Each check was run once on a spoiled copy in build/views/bad (or bad_liberty), with the result below.

============== ======================================================================== =====================================================================================================
Check          Input                                                                    Result
============== ======================================================================== =====================================================================================================
views_lef      SIZE set to 2560 BY 2570, the TopMetal1 obstruction removed              FAIL, 2 problems: ``abstract size (2560.0, 2570.0) is not the die``, ``no obstruction on TopMetal1 covers the core rows``
views_liberty  the slow model copied under the fast corner's name                       FAIL: operating point 1.08 V and 125 C; 204 comparisons off, up to 5,521 ps; 0 of 16 arcs faster than slow
views_netlist  ring_dout's pad input tied to 0 in lomond_pcp.v                          FAIL, 2 problems: every frame came back all zero (6 errors, ``SCRATCH reads 00000000 (ACK 0)``), and 1 signal pin on another net than in the supply twin
views_spef     the first net's section removed from the slow SPEF                       FAIL, 3 problems: ``1 drivers of kind other without parasitics, first _121093_/Y``, and two warnings from the spoiled netlist beside it
views_sdc      one ``get_ports {adc_data[0]}`` in the func view changed to adc_data[24] FAIL through ``make views-check-sdc VIEWS=build/views/bad`` (exit 2): ``[WARNING STA-0366] port 'adc_data[24]' not found.``, written back with changes
views_gds      6_final.gds, before seal ring and fill                                   FAIL, 3 problems: no sealring, no Met1_M_FILL_CELL, no TM2_FILL_CELL
============== ======================================================================== =====================================================================================================

Not done
--------

``make views`` was not run through its eco-gds prerequisite (above). The layout's outline was not compared with the die, because magic's box of the top cell read 5 5 2545 2560 in units that were not resolved, so views_gds compares cells only. The netlist with supply pins was not simulated, since the kit's cell models have no supply pins; it is compared with the plain netlist in Yosys instead. A top-level use of the timing models with out_clk created at the model's pin was not tried. No view was checked in another tool's own integration flow.

Release database
----------------

``make views`` ran whole in the clean clone of signoff-4 (7079a2e), with ``eco-gds`` kept by its digest, and built and read back every view of the release database: views_lef, views_liberty (largest difference 0.1 ps against flat timing), views_netlist, views_spef, views_sdc (0 unmatched objects in func, shift and mbist, each written back unchanged) and views_gds all passed.
