POWER_RUN ?= build/power/so1
IR_LABEL ?=

.PHONY: power-ir ir-map power-ratios

# the sign-off command's power and IR checks alone, over the full-load window of signoff/lomond_pcp.toml
power-ir:
	signoff run signoff/lomond_pcp.toml --only power,ir --out $(POWER_RUN)

ir-map:
	$(PYTHON) scripts/ir_map.py --run $(POWER_RUN) --config signoff/lomond_pcp.toml --images doc/images \
		--label "$(IR_LABEL)"

power-ratios:
	$(PYTHON) scripts/signoff/power_ratios.py $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef
