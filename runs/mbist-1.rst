mbist-1: MBIST on the final netlist, with and without a stuck SRAM cell
======================================================================

The MBIST engine was run on the routed netlist after the ECO, the database that signoff-2 judged (ECO of 41dff93, ``build/flow/results/ihp-sg13g2/lomond_pcp/lanes4_eco/6_final.odb``, SHA-256 ``25d74b09d3fd3a668d67dab8d34072ea76a56f726a95febef9b81cd58ed32691``). The netlist was written from that database with the physical-only cells removed (scripts/signoff/common.py), and the run was started with ``make mbist-gate`` from a working tree at 4f708bc that held tests/gate_mbist and make/mbist_gate.mk.

Method
------

The testbench's own mbist run (tb/lomond_pcp_tb.sv, unchanged) is the host. A wrapper (tests/gate_mbist/mbist_gate_tb.sv) instantiates it and decodes every ring frame that the host receives on ring_dout, so each MBIST register word is taken from the ring and not from inside the part. The SRAM models are a copy of the kit's single-port behavioural model that tests/gate_mbist/fault_model.py writes under build/mbist_gate/. Its copy can hold one stuck-at cell in the instance that the plusarg ``+sram_fault`` names, with the address, bit and value given by three more plusargs. One build therefore runs both cases, and the fault-free run uses the same engine, bench and models as the faulty one. The stuck bit is applied on every read of the faulty word, and the model counts the reads in which it hid the stored value.

The fault is a stuck-at-1 cell at word 309, data bit 37, of line buffer 2 (``u_core.u_band_2.u_line.u_sram``, a 512x64 macro, MBIST flag bit 7). March C- reads every word five times, three times expecting 0, so the cell is seen three times. Both runs start once with every flip-flop and SRAM word at zero and once from a random state (Verilator seed 1).

``make mbist-gate`` fails unless the fault-free run ends with BENCH PASS and the host reads MBIST = 0x00010000 at DONE, and the faulty run arms the fault in that instance alone, flips at least one read, the host reads exactly the injected SRAM's flag with DONE and ACK set, and the bench stops on that same word.

Simulator and mode
------------------

Verilator 5.046 with zero delay: the kit's functional cell, pad and SRAM models (FUNCTIONAL), and the flip-flop models of scripts/signoff/common.py. No SDF was annotated. Verilator reads no SDF, and Icarus, which does, took about 190 s for the 5.2 us of the reset_x run on this database with register delays alone. At that rate the 377 us of the mbist run would take about four hours, which did not fit the time given to this run.

Results
-------

================= ====== ============= ======================= =========================== ========= ========
Run               Start  Bench         MBIST at DONE (ring)    Flags                       Simulated Wall
================= ====== ============= ======================= =========================== ========= ========
fault-free        zeros  BENCH PASS    0x00010000, ACK 1       none                        377 us    1.7 s
faulty            zeros  BENCH FAIL    0x00010080, ACK 1       bit 7, line buffer 2        350 us    2.1 s
fault-free        random BENCH PASS    0x00010000, ACK 1       none                        377 us    2.0 s
faulty            random BENCH FAIL    0x00010080, ACK 1       bit 7, line buffer 2        350 us    2.2 s
================= ====== ============= ======================= =========================== ========= ========

The build of the netlist bench took 740 s on 3 threads and is kept while its command and sources are unchanged. In the faulty runs the host read BUSY alone (0x00020000) until the engine finished line buffer 2, then 0x00020080 from 307.6 us, and 0x00010080 at DONE at 349.3 us. The bench then stopped as it must on a flagged part::

    350091.0 ns: MBIST reads 00010080 at the end
    BENCH FAIL
    SRAM_FAULT result mbist_gate_tb.bench.dut.u_core.u_band_2.u_line.u_sram.i_SRAM_1P_behavioral_bm_bist reads 5 flipped 3
    CHECK mbist_gate PASS 00010080 ==00010080

The engine took 234 us from the dropped B fire to DONE (``FIGURE mbist_us 234``), as on the RTL.

Random start
------------

The first build failed both runs from the random start, 25 ns into the chip reset, before any MBIST access::

    25.2 ns: during rst_n: ring_dout 0 out_clk 0 out_valid 0 out_frame 0 out_data 000

Verilator raises no edge at time zero, so a flip-flop whose asynchronous reset input already starts low is not reset until its clock runs. ring_dout is the inverse of the ring port's ``forward_n``, whose reset comes from ``u_core.u_resets.u_sync_fwd.stage2``. When that flop starts at 0, rst_n falling makes no edge at ``forward_n``, which keeps its random value until ring_clk starts at 41 ns. In silicon the reset is a level, so this is an artefact of the simulator and not a fault of the design. The same failure appeared with the RTL built in the same way, and a small case of that reset path (the two pads, reset_sync and one flip-flop) failed for two of six seeds and passed for all six with the option below. The bench is now built with ``--x-initial-edge``, which turns the start state into edges.

============================== ============================== ==============================
Start                          without --x-initial-edge       with --x-initial-edge
============================== ============================== ==============================
zeros, fault-free              BENCH PASS                     BENCH PASS
random, fault-free             BENCH FAIL at 25.2 ns          BENCH PASS
random, faulty                 BENCH FAIL at 25.2 ns          MBIST 0x00010080
============================== ============================== ==============================

Check seen to fail
------------------

With the expected SRAM set to line buffer 1 (``make mbist-gate MBIST_EXPECT=u_core.u_band_1.u_line.u_sram``) the check failed::

    faulty.zeros: the host read MBIST 00010080 (ack 1) at DONE, expected 00010040 (u_core.u_band_1.u_line.u_sram alone)
    CHECK mbist_gate FAIL 00010080 ==00010040

With a fault address outside the array (``MBIST_FAULT_ADDRESS=512``) the model refused to arm, the faulty run passed, and the check failed on both counts (``the fault was armed in no model``, ``CHECK mbist_gate FAIL 00010000 ==00010080``). A missing database or an instance that is not one of the nine also fails (``cannot run``).

Not done
--------

- No timed run. Zero delay cannot show the setup misses that signoff-2 reports in mbist mode at the slow corner on line buffer 1's read path: -2.035 ns from ``u_core.u_band_1.u_line.u_sram/A_DOUT[40]`` to ``u_core.u_band_1.u_line.rdata[40]``, and -1.144 ns from ``rdata[19]`` to ``u_core.u_band_1.u_line.u_collar.mbist_fail``. On a slow part at 115 MHz these paths could make MBIST flag a good line buffer 1.
- One fault site (a stuck-at cell in one line buffer) and one random seed. Coupling, address-decoder and transition faults, and faults in the other eight SRAMs, were not injected.
- The fault acts on the model's read data, with the stored word unchanged. That is the same as a stuck cell for a march test, but not for a read-modify-write with a partial bit mask, which MBIST does not use.
