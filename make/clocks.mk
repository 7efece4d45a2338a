# clock latency by branch and the delay cells of the final database
SIGNOFF_PARASITICS = build/signoff/lomond_pcp/parasitics

.PHONY: clock-latency delay-cells check-clock-scripts

# The sign-off run extracts the final database at each corner. Where that extraction is missing or older than the
# database, the flow's own single-corner SPEF of the database stands in at all three corners.
clock-latency:
	fresh=1; \
	for spef in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
		[ $(SIGNOFF_PARASITICS)/$$spef.spef -nt $(ECO_RESULTS)/6_final.odb ] || fresh=0; \
	done; \
	if [ $$fresh -eq 1 ]; then \
		echo "clock-latency: parasitics from the sign-off extraction of the final database in $(SIGNOFF_PARASITICS)"; \
		parasitics="--spef-dir $(SIGNOFF_PARASITICS)"; \
	else \
		echo "clock-latency: no sign-off extraction of the final database, so the single-corner" \
			"$(ECO_RESULTS)/6_final.spef stands in at every corner"; \
		parasitics=""; \
		for corner in slow typ fast; do \
			parasitics="$$parasitics --spef $$corner=$(ECO_RESULTS)/6_final.spef"; \
		done; \
	fi; \
	$(PYTHON) scripts/signoff/clock_latency.py $(ECO_RESULTS)/6_final.odb $$parasitics --label $(ECO_VARIANT)

# the flow's hold cells and each ECO round's are told apart by the databases before the ECO and after its first round
delay-cells:
	$(PYTHON) scripts/signoff/delay_cells.py $(ECO_RESULTS)/6_final.odb --before $(RESULTS)/6_final.odb \
		--first-round $(ECO_FIRST)/6_final.odb --label $(ECO_VARIANT)

check-clock-scripts:
	$(PYTHON) tests/scripts/test_clock_scripts.py
