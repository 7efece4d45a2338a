synth-1: first synthesis and the choice of LANES
================================================

The whole RTL was synthesized with Yosys (read_slang, ABC with the area script, as set in flow/config.mk) at LANES = 8 and at LANES = 4. Counts are from scripts/cell_count.py on the Yosys statistics, without the buffers that ABC inserts, the 67 pads and the 9 SRAMs.

======= ============ ============ ========== ===========
LANES   Instances    ABC buffers  Logic      Flip-flops
======= ============ ============ ========== ===========
8       105,471      51,739       53,656     9,237
4       90,854       44,368       46,422     8,961
======= ============ ============ ========== ===========

The plan sets LANES to whichever of 4 and 8 comes nearest 32,000 instances, so LANES is 4 (commit 506cd63). Both counts are above the plan's estimate of 37,600 at LANES = 8 and under the specification's ceiling of 64,000. The largest departures from the estimate, from per-unit synthesis of the units alone, are the phase estimator with its complex multiplier (7,698 cells against 5,000 planned for the whole sequencer, CORDIC and output) and the four demodulator and decimator pairs (3,544 cells each). The estimate is not yet met and stays open in the README.
