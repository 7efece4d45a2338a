PROJECT := $(CURDIR)
LANES ?= 4
NUM_CORES ?= 8
PYTHON ?= python3

include flow/config.mk

RTL_FILES ?= $(shell $(PYTHON) scripts/rtl_files.py)
VARIANT = lanes$(LANES)
WORK = build/flow
RESULTS = $(WORK)/results/ihp-sg13g2/lomond_pcp/$(VARIANT)
REPORTS = $(WORK)/reports/ihp-sg13g2/lomond_pcp/$(VARIANT)
LOGS = $(WORK)/logs/ihp-sg13g2/lomond_pcp/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	WORK_HOME=$(PROJECT)/$(WORK) PROJECT=$(PROJECT) LANES=$(LANES) NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)"
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(ADDITIONAL_SLOW_LIBS)
LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	$(ADDITIONAL_LEFS)
STAGE = $(PYTHON) scripts/stage.py --dir $(WORK)/stages/$(VARIANT)
export TMPDIR = /tmp

SDC = constraints/lomond_pcp.sdc constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc
SYNTH_SETTINGS = LANES=$(LANES) VERILOG_TOP_PARAMS=$(VERILOG_TOP_PARAMS) DONT_USE_CELLS=$(DONT_USE_CELLS) \
	ABC_AREA=$(ABC_AREA) ABC_CLOCK_PERIOD_IN_PS=$(ABC_CLOCK_PERIOD_IN_PS) SYNTH_INSBUF=$(SYNTH_INSBUF) SRAMS=$(SRAMS)
FLOORPLAN_FILES = flow/floorplan.tcl flow/pads.tcl flow/tracks.tcl flow/fastroute.tcl flow/macros.tcl flow/pdn.tcl
FLOORPLAN_SETTINGS = UTILIZATION=$(UTILIZATION) PLACEMENT_GROWTH=$(PLACEMENT_GROWTH) \
	MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
PLACE_SETTINGS = PLACE_DENSITY=$(PLACE_DENSITY) GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) \
	GPL_ROUTABILITY_DRIVEN=$(GPL_ROUTABILITY_DRIVEN) NUM_CORES=$(NUM_CORES) POST_GLOBAL_PLACE_TCL=$(POST_GLOBAL_PLACE_TCL) \
	POST_RESIZE_TCL=$(POST_RESIZE_TCL) POST_DETAIL_PLACE_TCL=$(POST_DETAIL_PLACE_TCL)

.PHONY: synth floorplan gpl place check-gpl check-floorplan early clean-flow

synth:
	$(STAGE) synth --output $(RESULTS)/1_synth.odb --files $(RTL_FILES) \
		--settings $(SYNTH_SETTINGS) -- \
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/cell_count.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt

floorplan: synth
	$(STAGE) floorplan --after synth --output $(RESULTS)/2_floorplan.odb --files $(FLOORPLAN_FILES) $(SDC) \
		--settings $(FLOORPLAN_SETTINGS) -- \
		$(ORFS) do-floorplan

gpl: floorplan
	$(STAGE) gpl --after floorplan --output $(RESULTS)/3_3_place_gp.odb --files flow/supplies.tcl --settings $(PLACE_SETTINGS) -- \
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: gpl
	$(STAGE) place --after gpl --output $(RESULTS)/3_place.odb --files flow/repair_place.tcl flow/report_place.tcl \
		--settings ENABLE_DPO=$(ENABLE_DPO) -- \
		sh -c '$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc && \
		$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/repair_place.tcl RUN_LOG_NAME_STEM=3_6_place_repair && \
		RESULTS=$(RESULTS) REPORTS=$(REPORTS) SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		$(OPENROAD) flow/report_place.tcl > $(LOGS)/3_6_report.log 2>&1' || { tail -20 $(LOGS)/3_6_report.log; exit 1; }
	grep -h "^PLACE\|^Total " $(LOGS)/3_6_report.log
	klayout -zz -r scripts/layout_image.py -rd def=$(RESULTS)/3_place.def -rd image=$(REPORTS)/3_place.png \
		-rd lefs="$(LEFS)"

check-gpl: gpl
	for mode in func mbist shift; do \
		DATABASE=$(RESULTS)/3_3_place_gp.odb MODE=$$mode SLOW_LIBS="$(SLOW_LIBS)" \
		$(OPENROAD) flow/check_gpl.tcl > $(LOGS)/3_3_check_$$mode.log 2>&1 || { tail -20 $(LOGS)/3_3_check_$$mode.log; exit 1; }; \
		tail -1 $(LOGS)/3_3_check_$$mode.log; \
	done

check-floorplan: place
	$(OPENROAD) -python scripts/check_floorplan.py $(RESULTS)/3_place.odb flow/config.mk

early: place
	signoff run signoff/lomond_pcp.toml --early $(RESULTS)/3_place.odb

clean-flow:
	rm -rf $(WORK)/results/ihp-sg13g2/lomond_pcp/$(VARIANT) $(WORK)/logs/ihp-sg13g2/lomond_pcp/$(VARIANT) \
		$(WORK)/reports/ihp-sg13g2/lomond_pcp/$(VARIANT) $(WORK)/objects/ihp-sg13g2/lomond_pcp/$(VARIANT) \
		$(WORK)/stages/$(VARIANT)

# the test that CI runs: model, lock, design, bench and mutants, and the flow
# through placement with its checks and the early sign-off
.PHONY: test test-model test-signoff
test:
	.ci/run

test-model:
	$(PYTHON) tests/model/harness.py

test-signoff:
	signoff run signoff/lomond_pcp.toml --only lock,design,bench,mutants
