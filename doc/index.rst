Lomond-PCP documents
====================

Lomond-PCP is an eight-element coded-excitation pulse-compression processor on IHP SG13G2. Its documents are:

=============================== ================================================================================
Document                        Contents
=============================== ================================================================================
Lomond-PCP specification        the design, its rates, memories, clocks, power, test, size, floorplan and budgets
Lomond-PCP interface            ports, converter bus, fire rules, datapath arithmetic, output frame, ring, registers and resets
Lomond-PCP microarchitecture    RTL units, their hierarchy, clocks, resets and the signals between them
Lomond-PCP design review        faults found in the plan, with their fixes and covering tests
Lomond-PCP integration notes    board loads, pad order, bus timing, ring chaining and host procedures
=============================== ================================================================================

Where two documents disagree, the interface wins for anything seen at the ports and registers, and the microarchitecture for the contracts between units.
