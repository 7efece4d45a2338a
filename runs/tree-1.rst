tree-1: development builds of the third clock tree, to global route
====================================================================

Release 1.2's balanced tree missed its spread, hold-cell and power targets. Its single fitted clock wire (0.7 ohm/um) put bands 0 and 1 about 0.5 ns ahead of the rest at sign-off, and its 469 balance cells added about 0.9 mW of clock power. These builds tried the tree's third attempt from release 1.2's placed database (3_place.odb of a75b007), each through the clock tree and global routing at 4 threads in its own folder. Latencies come from scripts/signoff/clock_latency.py in func mode, on the balance's own estimate (estimate_parasitics -placement at the tree's clock wire) and on the global routes (-global_routing). Power comes from scripts/signoff/power_ratios.py on each global-routed database with its global-route parasitics, with activity from release 1.2's gate-level bench. These are estimates, and no build reached detailed routing, the ECO or a sign-off extraction.

The balanced tree (final, CLOCK_BALANCE = 1) differs from release 1.2's in four ways:

- Trunk nets, which drive only clock cells, get a rule of twice the width and spacing on Metal2 to Metal5 (create_ndr clock_trunk) and are routed on Metal4 and Metal5 (set_routing_layers -clock). The balance estimates them with a wire of 0.45 ohm/um and 0.22 fF/um.
- Leaf buffers are set from buf_16 to buf_8, and go back to buf_16 where the slow-corner slew would pass 0.15 ns (1,326 of 2,682 changed).
- adc_clk is balanced as core_clk is, with the pad capture flops and the stage after them left alone, so that the converter FIFO entries are clocked with the half-word registers that write them.
- A balance chain that feeds one or two clock cells ends on its last delay cell without a buf_4 driver.

================================ ========================= =========================
At global route                  stock (CLOCK_BALANCE = 0)  final
================================ ========================= =========================
balance cells / points           0                         469 / 413
flow hold cells                  2,115                     68
core_clk spread, slow / fast     2.600 / 1.390 ns          0.565 / 0.335 ns
adc_clk spread, slow             1.401 ns                  0.487 ns
setup WNS, flow log              +0.019 ns                 +0.187 ns
fast hold, endpoints under 0     62                        348
full-load standard-cell power    55.36 mW                  52.60 mW
tree buffers / balance cells     22.60 / 0 mW              19.27 / 1.10 mW
================================ ========================= =========================

The power is lower because of the leaf buffers (about -3.3 mW) and the fewer hold cells (-0.5 mW), against +1.1 mW for the balance cells and about +0.2 mW for the wide trunk. The leaf sizing does not depend on the balance, and a stock tree with the same leaves was not built.

With the wide trunk on the upper layers the estimate ran 0.05 to 0.22 ns late against the global routes on every branch, where the stock tree's signal wire was 0.36 to 0.67 ns late and release 1.2's fitted wire left band 1 0.12 ns early and the estimator 0.03 ns late (the latter's 0.5 ns band offset appeared only at sign-off).

::

    slow  branch             est mean  grt mean  err mean  err max
    slow  band 0              4.447     4.396    -0.05     +0.10
    slow  band 1              4.432     4.215    -0.22     -0.29
    slow  band 2              4.430     4.280    -0.15     -0.18
    slow  band 3              4.398     4.229    -0.17     -0.21
    slow  estimator           4.418     4.283    -0.14     -0.20
    slow  register file       4.313     4.132    -0.18     -0.21
    slow  sequencer           4.330     4.143    -0.19     -0.20
    slow  output              2.655     2.467    -0.19     -0.25
    slow  SRAM pins           3.490     3.326    -0.16     -0.26

Other variants, at global route: the wide trunk with release 1.2's balance and buf_16 leaves (spread 0.477 ns, 56.18 mW), chains without a driver at 0.35 ohm/um (0.640 ns, 55.97 mW), buf_4 leaves (0.743 ns, 52.12 mW, port skew 0.590 ns) and buf_8 leaves kept at buf_16 where they span over 120 um (0.773 ns, 53.13 mW). Release 1.2's own build read 0.655 ns and 55.83 mW the same way. The stock tree at CLOCK_BALANCE = 0 rebuilt release 1.1's clock-tree database bit for bit (md5 a52add7f of 4_cts.odb).

Left as they were: the estimator's late branch behind u_cg_comb was not brought in, and a balance on the routed database was not built, although band 1's error stays over 0.2 ns. The port_skew.py reading of about 0.40 ns on the global-route parasitics is the same in both trees (release 1.1 read 0.383 ns on the sign-off extraction).
