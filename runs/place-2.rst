place-2: placement at LANES = 4 with scan flops
===============================================

The RTL of commit 506cd63 at LANES = 4 was placed with scan flops in place (scan_replace before the power grid), 5% OCV and the specification's uncertainty, ideal clocks. The core is 1,844.64 um square (die 2,570 um), sized from the synthesized area to 53%. The placer reported ``Design area 1800393 um^2 53% utilization.`` Setup was met in every path group:

============== ========= ============================================================
Group          WNS (ns)  Worst endpoint
============== ========= ============================================================
core_clk       +0.55     u_core.u_phase.phase[11] (CORDIC step)
sram_read      +1.27     u_core.u_band_0.u_line.rdata[57] (512x64 access, 6.5 ns)
input          +1.22     u_core.u_capture.rise_data[1] (converter bus)
clock_gate     +2.54     u_core.u_seq.u_cg_frame gate enable
crossing       +3.17     FIFO word into u_core.u_seq
output         +3.69     out_data[0] against out_clk at its pin
sram_write     +4.67     history SRAM A_MEN
asynchronous   +3.59     reset recovery in u_band_2
adc_clk        +8.57     u_core.u_capture.mark_pending
ring_clk       +44.61    u_core.u_ring.ring_wdata[2]
============== ========= ============================================================

Global route at placement::

    Metal2          675454        129927           19.24%             0 /  0 /  0
    Metal3          831314        164102           19.74%             0 /  0 /  0
    Metal4          681061         45395            6.67%             0 /  0 /  0
    Metal5          823762         57805            7.02%             0 /  0 /  0
    Total          3011591        397229           13.19%             0 /  0 /  0

Decisions taken on the way, each after a failed or poor run of the flow:

- Yosys put buffers between the output ports and their pads. SYNTH_INSBUF = 0 removed them.
- The stock post-legalization optimizer left cells inside SRAM outlines. ENABLE_DPO = 0.
- Rows beside the SRAMs began off the site grid. The SRAMs' east edges are snapped to it.
- The resizer added cells without supply connections, which the gpl check caught. A global_connect hook follows each resizing step.
- Hold repair before the clock tree added delay chains that cost 2.4 ns of setup. Repair after placement is setup only, and hold is repaired after the tree.

Not checked at this stage: hold (about 740 violations at the SRAM data inputs before repair, in an earlier run), IR drop, and the scan chain lengths, which cannot meet the plan's 600 flops per chain with 8,340 core_clk flops on eight chains.
