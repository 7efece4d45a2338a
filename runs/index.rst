Runs
====

One row per flow run that decided something. Slack is at the slow corner (1.08 V, 125 C) in mode func, with 5% OCV and the specification's uncertainty, and with ideal clocks until the clock tree is built. Area is the standard-cell and macro area that the placer reports.

============ ======== ====== ============= ======== ======== ====== ========== ===== ============= ==============================
Run          Commit   LANES  Stage reached WNS (ns) TNS (ns) Hold   Overflow   DRC   Area (um2)    Record
============ ======== ====== ============= ======== ======== ====== ========== ===== ============= ==============================
synth-1      c6e8e3b  8, 4   synthesis     n/a      n/a      n/a    n/a        n/a   n/a           :doc:`synth-1`
place-1      c6e8e3b  8      placement     -6.876   n/a      not    0          n/a   n/a           :doc:`place-1`
place-2      506cd63  4      placement     +0.555   0        not    0          n/a   1,800,393     :doc:`place-2`
route-1      e427129  4      GDS           -1.442   -16.116  -0.912 0          0     1,970,203     :doc:`route-1`
route-2      c582bd7  4      routed        -0.436   -1.096   -0.845 0          0     1,973,001     :doc:`route-2`
route-2 ECO  2b64cf4  4      ECO, GDS      -6.176   -125.3   -1.827 n/a        n/a   n/a           :doc:`route-2`
signoff-1    ead4425  4      sign-off      -0.118   -0.913   -1.130 0          0     1,980,090     :doc:`signoff-1`
signoff-2    41dff93  4      sign-off      -2.035   -20.16   -1.061 0          0     1,986,482     :doc:`signoff-2`
route-3      34b553d  4      global route  +0.186   0        -0.731 0          n/a   n/a           :doc:`route-3`
signoff-3    34b553d  4      sign-off      -1.692   -12.06   -0.051 0          0     1,169,573     :doc:`signoff-3`
signoff-4    7079a2e  4      sign-off      +0.025   0        -0.051 0          0     1,169,573     :doc:`signoff-4`
signoff-5    d3d120d  4      sign-off      +0.025   0        -0.051 0          0     1,169,573     :doc:`signoff-5`
signoff-6    d15d71c  4      sign-off      +0.167   0        +0.094 0          0     1,164,642     :doc:`signoff-6`
signoff-7    b2646c1  4      sign-off      +0.186   0        +0.094 0          0     1,164,714     :doc:`signoff-7`
release-1.1  f236162  4      sign-off      +0.186   0        +0.094 0          0     1,164,714     :doc:`release-1.1`
release-1.2  a75b007  4      sign-off      +0.245   0        +0.088 0          0     1,149,315     :doc:`release-1.2`
eco-2        40568cb  4      ECO           +0.180   0        +0.096 n/a        0     1,150,400     :doc:`eco-2`
tree-1       e2ca909  4      global route  +0.187   0        -0.217 0          n/a   n/a           :doc:`tree-1`
rel13        285de32  4      routed, ECO   +0.577   0        -0.291 0          0     n/a           :doc:`release-1.3`
release-1.3  285de32  4      sign-off      +0.207   0        +0.107 0          0     1,178,300     :doc:`release-1.3`
eco-3        6ae79a3  4      ECO round 1   +0.577   0        -0.291 n/a        0     n/a           :doc:`release-1.4`
release-1.4  9a7ae14  4      sign-off      +0.162   0        +0.034 0          0     1,123,580     :doc:`release-1.4`
bal15        d605dca  4      global route  +0.172   0        +0.060 0          n/a   n/a           :doc:`route-4`
rel15        0a13a1e  4      sign-off      +0.382   0        +0.018 0          0     1,167,520     :doc:`release-1.5`
release-1.5  2664e98  4      sign-off      +0.382   0        +0.018 0          0     1,167,520     :doc:`release-1.5`
release-1.6  4e7fbe0  4      sign-off      +0.382   0        +0.018 0          0     1,167,520     :doc:`release-1.6`
============ ======== ====== ============= ======== ======== ====== ========== ===== ============= ==============================

"not" means that hold was not repaired or judged at that stage. The rows "route-2 ECO", "signoff-1" and "signoff-2" give the sign-off command's reading (slow corner, hold included), since the ECO stage has no report of its own after routing; the hold of signoff-1 and signoff-2 is the shift-mode scan-input hold at the slow corner, and their area is the sign-off command's cell and macro area; signoff-3 gives its shift-mode hold at the slow corner and the sign-off command's cell area. signoff-1 was built from a clean checkout and judged by one whole sign-off run; signoff-2 is the ECO of 41dff93 on the same routed database, judged by one whole sign-off run started by hand. DRC is the detailed router's count of violations; the kit's DRC deck on route-1 found only fill density markers, listed in its record.

route-3 gives the estimate from global routes after flow/grt_repair.tcl, with hold at the fast corner before the ECO.

Records that are not flow runs: :doc:`views-1` (hand-off views and their read-back), :doc:`power-1` (full-load power and IR window, IR map, power ratios by block and clock subtree), :doc:`power-2` (local clock gates in the estimator and the stream engine, the one RTL change after freeze), :doc:`eco-1` (ECO trials on signoff-4's and signoff-6's databases), :doc:`mbist-1` (MBIST on the final netlist with an injected fault) and :doc:`bench-1` (bench runs for the surviving mutants). :doc:`release-1.0` to :doc:`release-1.6` record the release runs of 1.0 to 1.6. eco-2 gives the sign-off command's partial reading of the ECO alone on release 1.2's routed database; tree-1 the flow's global-route log of the balanced tree's development build; rel13 the sign-off extraction of the balanced tree's routed database before the ECO stage stopped; release-1.3 is the stock-tree run stock13, with CLOCK_BALANCE=0 on make's command line, which ac3e358 makes the default. eco-3 is the first ECO round alone, by hand at 6ae79a3, on rel13's routed database (its slack is that database's before the ECO), whose result passed sign-off's parasitics check; :doc:`release-1.4` records the run rel14. bal15 gives the clock tree's estimate before the balanced tree's run stopped at global route (:doc:`route-4`); rel15 is the first run of release 1.5's RTL, started at 2ce1ca6 and moved to 0a13a1e during its ECO, whose ir check stopped at two stale supply points; release-1.5 is the release run rel16, one make at 2664e98; release-1.6 is the release run rel17, one make at 4e7fbe0, whose core ring keeps the kit's TM2.bR.
