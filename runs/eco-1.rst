eco-1: ECO trials on signoff-4's routed database
================================================

After signoff-4 the remaining timing and electrical misses were all the ECO's own. Before the ECO, the routed database had 4 slew and capacitance misses off the pads with the sign-off extraction; after it, 74 slew and 32 capacitance pins at the slow corner. The repair puts each hold cell halfway between a driver and its loads. On a net between two streets that is the far side of an SRAM strip, so the weak delay cell (sg13g2_dlygate4sd3_1) drove the wire round the column's end: hold20917 stood at (1596, 1005) um between a driver at y = 604 and its register at y = 1406, and its 2,580 um route, 1,906 um of it on Metal5, loaded it with 571 fF. The repair estimates such a net as a straight Steiner tree and cannot see the detour. The same estimate hid three hold misses (+0.100 ns in the ECO, -0.053 ns at sign-off).

The trials below ran flow/eco.tcl on signoff-4's inputs (its routed database with the output delay cells, its scan plan and its extraction) at 4 threads, and were judged by ``signoff run --only parasitics,slack,electrical,clocks`` on the result.

eco-1a moved every new hold cell to its loads after the repair and repaired hold again. The moves did not reach the repair at first, since a move made in the database is not re-estimated; est::estimate_parasitic_net on the moved cells' nets and sta::delays_invalid mend that. The trial also put a buffer in front of every clock pin over 150 ps at the slow corner, clock gates included. It showed that the relocation works for slew and capacitance, but setup broke (-3.26 ns) where a weak driver took the long wire back after the last setup repair, and the buffers in front of u_core.u_cg_mbist and u_core.u_phase.g_band[0].u_cg_band delayed whole subtrees and broke hold (-0.175 ns, 138 endpoints) and removal (7 endpoints).

eco-1b repaired setup after the moves, buffered register clock pins only, and ran a second round on the first round's routed database with its own extraction. The first round read -0.498 ns of setup and -0.099 ns of hold at its own extraction, against an estimate of +0.195 and +0.100 ns; the second round repaired 144 nets from there.

================================ ======================= ======================= =======================
Sign-off reading (func)          signoff-4               eco-1a                  eco-1b
================================ ======================= ======================= =======================
setup, slow                      +0.025 ns               -3.257 ns, 2 endpoints  met
hold, worst of three corners     -0.053 ns, 3 endpoints  -0.175 ns, 138          met
removal, fast                    met                     -0.074 ns, 7            met
slew, slow                       74 pins                 15 pins                 9 pins
capacitance, slow                32 pins                 14 pins                 0
slew, typical                    2 pins                  5 pins                  1 pin (A_ADDR[4])
clock-pin slew, typical          203.3 ps, 5 pins        172.1 ps, 1 pin         189.0 ps, 1 pin
================================ ======================= ======================= =======================

Two misses were left in eco-1b. u_core.u_ref.u_mem.u_sram/A_ADDR[4] read 1.724 ns at the slow corner, driven by a buf_1: the step that upsizes drivers from the extraction ran after the slew repair, which had already resized the driver by its estimate and hidden the miss, so it found nothing in either round (d15d71c runs it first). u_core.u_stream.stream_bands[3] read 189 ps at the typical corner, since it hangs on a net of the tree's upper level beside three leaf buffers and the trial looked at leaf nets only (1adaeb2 looks at every driver; on eco-1b's first round it then buffers stream_bands[3]). The shift-mode port skew of u_core.u_regs.phase_value[10] is a scan-stitching matter, mended in the flow by 35f9100, and was not part of these trials.

eco-1c ran the ECO of d15d71c with the long-wire buffers of the slew repair held to buf_2 and larger, on signoff-6's inputs (its routed database, scan plan and extraction) at 8 threads, and was judged the same way. Setup (+0.169 ns), hold (+0.094 ns at fast), clocks and capacitance stay met, and the slew misses fall from 5 to 3 pins at the slow corner (worst u_core.u_ref.u_mem.u_sram/A_BIST_ADDR[0] 0.803 ns against 0.595, driven by the buf_2 wire21092 whose wire reaches the pin round the SRAM's north side; then A_ADDR[1] of line buffer 1 at 0.646 ns) and stay at 1 at typical (0.491 ns against 0.476). The change is in flow/eco.tcl after signoff-6 and has had no whole run. A driver strong enough for such a wire would need the extraction of the round that placed it, so a third round, or an upsizing pass on the second round's own extraction, is the next step.

eco-1d ran the ECO of 389a798 on signoff-6's inputs at 4 threads, judged the same way. The reading of eco-1c was wrong about the cause: the upsizing step looked each reported pin up with every bracket of its name escaped, which finds a bracketed flat instance name but not a macro's bus port, so each SRAM pin in the report was skipped without a word, in eco-1b and signoff-6 as well. 389a798 escapes only the instance part of the name and stops the ECO on a pin that it cannot find. The first round then upsized the reference SRAM's three BIST address drivers (place13247, place13248 and place13250, from buf_2 to buf_8, at 1.65 to 1.87 times the limit) and the two a21oi_1 drivers of line buffer 1's address (to a21oi_2), and the second round found only one register over its limit by the first round's extraction.

================================ ======================= =======================
Sign-off reading                 eco-1c                  eco-1d
================================ ======================= =======================
setup, slow                      +0.169 ns               +0.186 ns
hold, worst of three corners     +0.094 ns               +0.094 ns
slew, slow                       3 pins (0.803 ns)       0
slew, typical                    1 pin (0.491 ns)        0
capacitance, every corner        0                       0
clock-pin slew, typical          met                     met (85.6 ps worst)
port skew, every mode            met                     met (adc_clk 0.404 ns against 0.6 at slow)
================================ ======================= =======================

``signoff run --only parasitics,slack,electrical,clocks`` read ``SIGNOFF PARTIAL`` with all four checks passing (electrical 28 of 28 items, slack 57 of 57, clocks 27 of 27).
