# mbist on the final netlist, clean and with one stuck-at cell in line buffer 2
MBIST_DATABASE ?= $(ECO_RESULTS)/6_final.odb
MBIST_FAULT ?= u_core.u_band_2.u_line.u_sram
MBIST_FAULT_ADDRESS ?= 309
MBIST_FAULT_BIT ?= 37
MBIST_FAULT_VALUE ?= 1
MBIST_EXPECT ?= $(MBIST_FAULT)
MBIST_THREADS ?= 3

.PHONY: mbist-gate
mbist-gate:
	$(PYTHON) tests/gate_mbist/mbist_gate.py $(MBIST_DATABASE) --work build/mbist_gate/$(ECO_VARIANT) \
		--fault $(MBIST_FAULT) --address $(MBIST_FAULT_ADDRESS) --bit $(MBIST_FAULT_BIT) --value $(MBIST_FAULT_VALUE) \
		--expect $(MBIST_EXPECT) --threads $(MBIST_THREADS)
