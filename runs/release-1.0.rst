release-1.0: the release run of 7079a2e
=======================================

Release 1.0 is commit 7079a2e. Its release run is signoff-4: one ``make signoff NUM_CORES=8`` in a clean clone of the project with an empty build folder and an empty HOME (runs/signoff-4.rst). Its figures are the ones that the README's targets table gives, and they were compared with it line by line after the run.

``signoff run signoff/lomond_pcp.toml --release`` then ran on the same database, with its own output folder, beside signoff-4's own sign-off run. Its verdict as it stands:

``SIGNOFF FAIL lomond_pcp (not signed off): 24 passed; failed: routing, slack, clocks, electrical, constrained, record; not applicable: frozen, rebuilt, levels, faults``

The release bars allow nothing open, so the four pending items (routing, slack, clocks, electrical) fail there. ``constrained`` failed on the false path that 142b88c put on the scan inputs in function, which the crossing check does not accept as a bound; 3e8214d bounds those paths by one converter period instead, and a partial run of ``constrained``, ``crossings``, ``sdc``, ``exceptions`` and ``slack`` on this database with that constraint passed the first four (slack stays open on hold alone). ``record`` compared the run with runs/signoff.csv as committed before it, which held signoff-2's figures: setup +0.025 ns against -2.035, hold -0.053 ns against -1.061, power 81.03 mW over the B gate against 34.14 over the whole run, 46,081 synthesized cells without ABC's buffers against 89,954, and one more exception (19) with 2,570 excepted endpoints. signoff-4's own run wrote runs/signoff.csv anew.

The chip is not signed off. What stays open is listed in the README and in signoff/pending.
