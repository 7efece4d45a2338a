release-1.6: the core ring's TopMetal2 sides 5.0 um apart
==========================================================

Release 1.6 is release 1.5 with one change to the layout: the core ring's two lines on TopMetal2, its north and south sides, are 5.0 um apart instead of 4.0 um, as the kit's recommended rule TM2.bR asks. The RTL, the constraints, the bench's cases, the sign-off margins, the limits and every stage of the flow but the power grid are release 1.5's.

The rule and the change
-----------------------

TM2.bR (SG13G2 layout rules, TopMetal2) sets the space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, at 5.0 um. The core ring (flow/pdn.tcl) has a VDD and a VSS line 12 um wide on each side of the core, on TopMetal2 in the north and south and on TopMetal1 in the east and west, and until release 1.5 the two were 4.0 um apart on both layers. On TopMetal2 that broke TM2.bR along the whole length of the inner line, 1,876.64 um: ``lomond_pcp:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1285.20, 344.88) in lomond_pcp, (1285.20, 2225.52) in lomond_pcp``, between y = 342.88 and 346.88 um in the south and 2,223.52 and 2,227.52 um in the north. The sign-off command runs the kit's deck without its recommended rules, so it did not show the two markers.

4e7fbe0 sets the ring's spacings to 4.0 um on TopMetal1 and 5.0 um on TopMetal2. The inner lines keep their place, 4.0 um from the core; the outer VDD line in the south and north moves out by 1.0 um (y = 329.88 to 341.88 um and 2,228.52 to 2,240.52 um), and the supply pads' TopMetal2 connections to it end 1.0 um further out. TopMetal1 has no rule of this kind in the kit's deck, and its 4.0 um space is over TM1.b (1.64 um), so the east and west sides are unchanged. The ring still fits the 40 um that the specification's floorplan gives it (4 + 12 + 5 + 12 = 33 um on the north and south sides). The supply points of the IR check (signoff/lomond_pcp.toml) lie on the pads' connections and on the core's TopMetal2 stripes, none of which moved; each lies on a wire of its net in the new floorplan.

signoff/rules/topmetal2_wide.drc is the project's own KLayout deck for TM2.bR, which the sign-off configuration now runs as ``decks.own``, so that the sign-off command's drc check reports the rule as ``lomond_pcp:drc:own/topmetal2_wide/TM2.bR``. It reads TopMetal2 drawing (134/0) as the kit's rule does, and checks the space between any TopMetal2 shape and the parts wider than 5.0 um with projection metrics, over runs of more than 50.0 um. The check is transparent: without that, a line's own edge, which lies on its wide part's edge, can shield its neighbour, and on a stream of the floorplan written from DEF this deck without it, like the kit's rule, did not mark the ring. Each pair found from both sides is merged into one marker.

The deck was seen to fail on a bad input, and to pass on the good one:

- On a stream of 8110259's floorplan (written from its DEF, the ring 4.0 um apart), it marked 2 places, at (1,285.20, 344.88) and (1,285.20, 2,225.52) um, the two places quoted above; on 4e7fbe0's floorplan it marked none. The kit's TopMetal2 table with its recommended rules (run_drc.py --table=topmetal2) marked neither stream, and neither did this deck without ``transparent``; why the kit's rule marks the ring on the final GDS of 8110259's flow and not on this stream was not looked into.
- tests/scripts/topmetal2_wide_test.py (``make check-topmetal2-wide-test``, a CI step) draws seven cases and expects a marker on each of the three that break the rule (two wide lines 4.0 um apart over 200 um, a wide and a narrow line 4.0 um apart over 200 um, two upright wide lines 2.0 um apart over 100 um) and none on the four that keep it (5.0 um apart, a run of 40 um, two 4 um lines 3.0 um apart, two 5.0 um lines 3.0 um apart). With the deck's space set to 4.0 um it failed on 2 of the 7 cases, and with a misspelt report statement it failed because the deck exited 1.
- .ci/run passed 10 of 10 steps on a clean clone of 4e7fbe0 with an empty HOME.

The release run
---------------

Release 1.6 is commit 4e7fbe0. Its run, rel17, was one ``make signoff NUM_CORES=8`` in a fresh clone of 4e7fbe0 with an empty build folder and an empty HOME, on 27 and 28 December 2026 from 23:17 to 04:07 UTC, with no change to the tree while it ran but the files that the target itself writes (runs/signoff.csv, which came out unchanged, and doc/images/ir_vdd.png and ir_vss.png). ``signoff run signoff/lomond_pcp.toml --release`` ran on the same database with its own --out, beside the make target's own sign-off run, from 02:29 to 03:06 UTC, and so did the kit's TopMetal2, pad and MIM tables (below) from 02:29 to 02:39. .ci/run on a clean clone of 4e7fbe0 ran from 23:18 to 23:42, at a lower priority.

======================== =============
Stage                    Time
======================== =============
synthesis                1.3 min
floorplan                0.5 min
global placement         4.6 min
placement                2.5 min
clock tree               1.4 min
global route             5.6 min
detailed route           50.6 min
final                    2.8 min
ECO, three rounds        94.9 min
eco-fix                  9.5 min
ECO's GDS                12.2 min
sign-off command         64 min
project's scripts        101 min
======================== =============

The ring lies outside the core and on the two top metals, which no signal uses, so no stage inside the core saw a change: the placement, the tree, the routes and the ECO gave release 1.5's figures. The ECO's first round read +0.233 ns of setup and -0.647 ns of hold on the sign-off extraction of the routed database and inserted 496 and 84 hold buffers, the second round's extraction read +0.382 ns and +0.004 ns, the third round left the same two pins of the reference SRAM over their slew limit (A_BIST_ADDR[0] at 0.76 ns and A_BIST_ADDR[7] at 0.73 ns against 0.60), and the eco-fix stage buffered both, as in rel16 (runs/release-1.5.rst). scripts/eco_hold_margin.py read the same optimism (0.223 ns at the fast corner in round 1, over the 0.15 ns margin) and the same losses of measured endpoints (up to 0.060 ns in round 1 and 0.049 ns in round 2, over the 0.02 ns guard). The databases of rel16 were not at hand to compare as files. Stage times differ from rel16's with the load of the machine.

Verdicts
--------

The make target's run::

    SIGNOFF OPEN lomond_pcp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      5 of 6 items passed, 979 s
            fail top_layer: 49 nets above Metal5: adc_clk on TopMetal2 at 105.000 1206.000 um, adc_data[0] on
            TopMetal2 at 840.000 105.000 um, ... and 44 more [open: tool: ...]
    PASS  electrical   28 of 28 items passed, 236 s
    PASS  slack        57 of 57 items passed, 270 s
    PASS  ir           2 of 2 items passed, 1235 s
    PASS  lvs          26 of 26 items passed, 2205 s
    PASS  drc          4 of 4 items passed, 3808 s

The release bars::

    SIGNOFF FAIL lomond_pcp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
    FAIL  routing      5 of 6 items passed, 942 s
            fail top_layer: 49 nets above Metal5: ... [open: tool: ...]
    PASS  ir           2 of 2 items passed, 1174 s
    PASS  drc          4 of 4 items passed, 1874 s
    PASS  record       23 of 23 items passed, 0 s

In both runs the one item that does not pass is ``lomond_pcp:routing:top_layer``, the tool row of signoff/pending, with the same 49 ports at their bond pads as in every release; scripts/signoff/top_layer.py, run by make signoff beside the command, found 0 signal shapes above Metal5. drc has one item more than in release 1.5, ``own/topmetal2_wide`` ("1 rules ran"), and no ``own/topmetal2_wide/TM2.bR`` item, so the own deck found no marker on the final GDS; the make target's run ran the kit's deck with its extra rules (863 rules), the release bars without them (591 rules, "this is a release of over 10,000 cells"), and both noted the 809 markers where a bond pad meets its I/O cell, not counted. ir passed at 0.70342% on VDD (8.44 mV at clkbuf_1_1__f_u_core.ref_clk) and 0.4505% on VSS (5.41 mV at clkbuf_leaf_1_u_core.u_band_0.band_clk), against 0.70325% and 0.45042% in rel16: the wider ring changes the drop in the fourth figure. record passed 23 of 23 against runs/signoff.csv as committed, and the make target's ``--record`` left the file unchanged.

The sign-off command ran from 02:26 to 03:30 UTC. The project's scripts ran beside it from 02:26 to 04:07, mostly in the build of the gate-level model (1,534 s); clock_gates (97.7%), sram_idle, reset_x, power_ratios (idle/full 0.057, half/full 0.591), scan_shift, port_skew (0.365 ns), top_layer (0 signal shapes above Metal5) and mbist_gate (00010000 fault-free, and 00010080 with a stuck cell in line buffer 2's SRAM, on the final netlist at zero delay) passed. clock_latency (3.564 ns against 0.5) and delay_cells (2,853 against 600) failed, as in rel16, so the target ended with ``make: *** [Makefile:232: signoff] Error 1`` after scripts/ir_map.py had drawn the maps of VDD (worst 8.441 mV, 0.703%; 0.879% at 1.25 times full load) and VSS (5.406 mV, 0.451%; 0.563%), which doc/images/ir_vdd.png and ir_vss.png now hold.

The kit's recommended rules
---------------------------

The kit's deck was run by hand on rel17's final GDS (lanes4_eco/6_chip.gds) with its recommended rules, which is run_drc.py's default, for the three tables that hold recommended rules of the back end: ``run_drc.py --table=topmetal2 --table=pad --table=mim --no_density --topcell=lomond_pcp`` (614 s). It gave 809 markers, all of the pad table's exit-length rules where a bond pad meets its I/O cell (Pad.fR_M2 447, Pad.fR_M3 67, Pad.fR_M4 67, Pad.fR_M5 67, Pad.fR_TM1 67, Pad.fR_TM2 94), the markers that the sign-off command notes for the kit's bond pad and does not count. The tables' other recommended rules, TM2.bR and MIM.gR, gave none. The kit's npn tables, which hold its remaining recommended rules (npn13G2.bR, npn13G2L.cR, npn13G2V.cR), were not run.

Targets
-------

================================== ================ ================================ ================================ ==========
Target                             Limit            release 1.5 (rel16)              release 1.6 (rel17)              Status
================================== ================ ================================ ================================ ==========
kit's recommended rule TM2.bR      no marker        2 markers (core ring)            none (own deck, kit's table)     met
make signoff verdict               OPEN, tool row   OPEN, 28 passed (tool row)       OPEN, 28 passed (tool row)       met
release bars                       nothing open     FAIL: routing (the tool row)     FAIL: routing (the tool row)     open
project scripts                    all pass         delay_cells, clock_latency fail  delay_cells, clock_latency fail  missed
setup before the ECO, func         at least 0       +0.233 ns                        +0.233 ns                        met
setup after the ECO                at least 0       +0.382 ns                        +0.382 ns                        met
hold, every corner and mode        at least 0       +0.018 ns                        +0.018 ns                        met
static IR drop at full load        1.6%             0.703%, 0.450%                   0.703%, 0.451%                   met
full-load standard-cell power      at most 51.0 mW  52.96 mW                         52.96 mW                         missed
idle / full, half / full           0.15, 0.60       0.057, 0.591                     0.057, 0.591                     met
core_clk register spread, func     at most 0.5 ns   3.564 ns                         3.564 ns                         missed
port_skew.py capture window        at most 0.4 ns   0.365 ns                         0.365 ns                         met
hold cells, flow and ECO           at most 600      2,853 (2,195 + 593 + 65)         2,853 (2,195 + 593 + 65)         missed
ECO cells beyond scan and output   a few dozen      658 hold cells, 23 buffers       658 hold cells, 23 buffers       missed
================================== ================ ================================ ================================ ==========

The markers of release 1.5 are the two quoted under "The rule and the change"; rel16's GDS was not at hand, so the own deck was seen to mark them on a stream of 8110259's floorplan, whose ring is release 1.5's. Setup before the ECO is the ECO's own reading of the routed database on the sign-off extraction at the slow corner. Power is power_ratios.py's at the typical corner; the sign-off command's total, with the SRAMs and pads, is 76.15 mW in both runs. runs/signoff.csv keeps rel16's figures, which rel17's ``--record`` wrote again unchanged: cell area 1,167,520 um2, 46,163 synthesized cells and 2,570 excepted endpoints.

Not run or not checked
----------------------

- rel16's databases and GDS were gone from the machine, so rel17's were not compared with them as files; the comparison is of the figures in the logs and in the sign-off command's report.
- The kit's npn tables were not run with their recommended rules, and the kit's whole deck was not run by hand with them on rel17's GDS: only its TopMetal2, pad and MIM tables.
- The hold classes of this run (scripts/hold_classes.py) were not counted.
- The hand-off views (``make views``) were not written from rel17's database.
- The balanced tree on the mended RTL beyond global route was not tried again.
- The ECO's hold cell placement can put a delay cell across an SRAM from its load; in this run, as in rel16, that is the cause of the third round and of the eco-fix stage's two buffers.
- Measured endpoints lost up to 0.060 ns in the ECO's first round and 0.049 ns in its second, over the 0.02 ns guard, with no hold miss at sign-off.
