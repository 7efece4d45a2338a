signoff-7: a clean make signoff of b2646c1
==========================================

One ``make signoff NUM_CORES=8`` ran in a clean clone of 389a798 with an empty build folder and an empty HOME. During synthesis the clone was fast-forwarded to b2646c1, which changes only signoff/pending (the electrical row is dropped) and the record of signoff-6. No flow stage reads either file, and the sign-off command read the pending list at its end, so the run is that of b2646c1. It carries the ECO lookup fix of 389a798 (eco-1d in :doc:`eco-1`) on the design of signoff-6. The run took 2 h 49 min: synthesis to the routed and filled database 62 min (detailed route 48), ECO 43 min in two rounds, ECO GDS 11 min, the sign-off command 50 min (DRC 49.5 min, LVS 23.6 min), with the project's scripts beside it.

The routed database before the ECO is bit for bit the one of signoff-6 (md5 e511497f of lanes4/6_final.odb in both), since no stage before the ECO changed. The ECO's first round upsized six drivers from the extraction: the reference SRAM's three BIST address drivers (place13247, place13248 and place13250, buf_2 to buf_8), the two a21oi_1 drivers of line buffer 1's address, and the tap address register u_core.u_taps.tap_line_addr[4] (sdfrbpq_1 to sdfrbpq_2, 1.10 times its limit). It then placed 277 hold cells at their loads and rerouted 364 nets. The second round found one register over its limit by the first round's extraction, added 21 hold cells and rerouted 34 nets.

Verdict: ``SIGNOFF OPEN lomond_pcp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record``.

The one open item is ``routing:top_layer``, the tool row of signoff/pending: the 49 signal ports are counted at their TopMetal2 bond pads. scripts/signoff/top_layer.py found 0 signal shapes above Metal5 on the final database.

============================ ================================== ==================================================
Check                        signoff-6 (d15d71c)                signoff-7 (b2646c1)
============================ ================================== ==================================================
verdict                      FAIL, 23 passed                    OPEN, 28 passed, routing (tool row) only
setup, slow, func and mbist  +0.167 ns                          +0.186 ns
hold, worst corner           +0.094 ns at fast                  +0.094 ns at fast (shift +0.098 ns)
clock-pin slew, typical      met                                met, worst 85.6 ps
port skew, every mode        met                                met, adc_clk 0.404 ns against 0.6 at slow
slew, slow / typical         5 / 1 pins                         0 / 0
capacitance, every corner    met                                met
crossings                    1 missing entry                    1,317 pass
ir, VDD and VSS              could not run                      0.669% and 0.412% at 72.60 mW
drc, lvs, antenna            pass                               pass (no marker, 26 of 26, 0 nets)
power_ratios half/full       0.590                              0.590 (31.70 of 53.70 mW)
============================ ================================== ==================================================

Other figures of the sign-off command: 46,224 synthesized cells and 46,173 logic cells, 59,836 placed cells at 58.4% of the core, 3,629 mm of wire with none on Metal1 or the top metals, 76.80 mW over the full-load B gate (standard cells 53.11 mW, SRAMs 19.47 mW, pads 4.22 mW), bench pair 21,802 core cycles, MBIST 234 us, coverage 98.7% of lines and 96.9% of branches, mutants 86.7% and 80%. The DRC deck left 809 markers uncounted inside black boxes, where a bond pad meets its I/O cell, as in every earlier run. Eight mutants survived in the mutants check, as in signoff-6; its score passes, and the bench gained runs for them after this run (see the README).

The project's scripts all pass: clock_gates 97.7%, sram_idle, reset_x, power_ratios (idle/full 0.058, half/full 0.590; clock 41.8% of full-load standard-cell power), scan_shift (ten chains exact), port_skew (0.383 ns against 0.4), top_layer (0 signal shapes above Metal5) and mbist_gate (00010080 with the injected fault). runs/signoff.csv, the IR maps in doc/images and the final picture come from this run.

Before the ECO the routed database reads -0.279 ns of setup (TNS -1.19 ns, 8 endpoints) with the sign-off extraction at the slow corner, read after the run on the ECO's own parasitics. The two causes are the main flow's own buffering, not the logic:

::

    u_core.u_seq.pair_shift[3]/Q   sg13g2_sdfrbpq_1      0.084 pF  0.537 ns slew
    hold19089/X                    sg13g2_dlygate4sd3_1  0.379 pF  2.384 ns slew  2.444 ns delay
    place14810/X                   sg13g2_buf_4          0.667 pF  1.057 ns slew
    ...
    u_core.u_band_1.round_value[13]/D                                             -0.279 ns slack

    u_core.u_stream.lb_rd_req[1]/Q sg13g2_sdfrbpq_1      0.261 pF  1.643 ns slew
    _147299_/Y                     sg13g2_inv_1          0.240 pF  1.505 ns slew  2.047 ns delay
    place12672/X                   sg13g2_buf_1          0.289 pF  1.819 ns slew
    ...
    u_core.u_stream.fetch_n[7]/D                                                  -0.208 ns slack

The first is a hold cell of the flow's repair (one of 2,115) that stands at the driver of the SHIFT setting and drives the whole net towards every band, the pattern that the ECO mends by placing its own hold cells at their loads. The second is a stream-engine register and its inverter sized by the repair's estimate of wires that run to the line buffers. Placing the flow's hold cells at their loads and sizing drivers from an extraction of the routed database, as the ECO does, are the next steps towards a routed database at zero or better before the ECO. Neither has been tried in the flow.
