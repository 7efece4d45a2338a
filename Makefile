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
FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(ADDITIONAL_FAST_LIBS)
TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(ADDITIONAL_TYP_LIBS)
LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	$(ADDITIONAL_LEFS)
STAGE = $(PYTHON) scripts/stage.py --dir $(WORK)/stages/$(VARIANT)
export TMPDIR = /tmp

SDC = constraints/lomond_pcp.sdc constraints/flow.sdc constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc
SYNTH_SETTINGS = LANES=$(LANES) SDC_FILE=$(SDC_FILE) VERILOG_TOP_PARAMS=$(VERILOG_TOP_PARAMS) DONT_USE_CELLS=$(DONT_USE_CELLS) \
	ABC_AREA=$(ABC_AREA) ABC_CLOCK_PERIOD_IN_PS=$(ABC_CLOCK_PERIOD_IN_PS) SYNTH_INSBUF=$(SYNTH_INSBUF) SRAMS=$(SRAMS)
FLOORPLAN_FILES = flow/floorplan.tcl flow/pads.tcl flow/tracks.tcl flow/fastroute.tcl flow/macros.tcl flow/pdn.tcl
FLOORPLAN_SETTINGS = UTILIZATION=$(UTILIZATION) PLACEMENT_GROWTH=$(PLACEMENT_GROWTH) \
	MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
PLACE_SETTINGS = PLACE_DENSITY=$(PLACE_DENSITY) GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) \
	GPL_ROUTABILITY_DRIVEN=$(GPL_ROUTABILITY_DRIVEN) NUM_CORES=$(NUM_CORES) SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN) POST_GLOBAL_PLACE_TCL=$(POST_GLOBAL_PLACE_TCL) \
	POST_RESIZE_TCL=$(POST_RESIZE_TCL) POST_DETAIL_PLACE_TCL=$(POST_DETAIL_PLACE_TCL)

CTS_SETTINGS = CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) CTS_BUF_DISTANCE=$(CTS_BUF_DISTANCE) \
	SKIP_CTS_REPAIR_TIMING=$(SKIP_CTS_REPAIR_TIMING) SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) \
	CLOCK_BALANCE=$(CLOCK_BALANCE) CORNERS="$(CORNERS)"
GRT_SETTINGS = SKIP_ANTENNA_REPAIR=$(SKIP_ANTENNA_REPAIR) SKIP_INCREMENTAL_REPAIR=$(SKIP_INCREMENTAL_REPAIR) SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN) \
	HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	CLOCK_BALANCE=$(CLOCK_BALANCE) GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN)
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
CHIP_GDS = $(RESULTS)/6_chip.gds
ECO_VARIANT = $(VARIANT)_eco
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/lomond_pcp/$(ECO_VARIANT)
DIE_SIZE = $(shell awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(RESULTS)/6_final.def 2>/dev/null)

.PHONY: synth floorplan gpl place check-gpl check-floorplan early cts grt route final timing gds eco eco-fix eco-gds signoff clean-flow

synth:
	$(STAGE) synth --output $(RESULTS)/1_synth.odb --files $(RTL_FILES) $(SDC) \
		--settings $(SYNTH_SETTINGS) -- \
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/cell_count.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt

floorplan: synth
	$(STAGE) floorplan --after synth --output $(RESULTS)/2_floorplan.odb --files $(FLOORPLAN_FILES) $(SDC) \
		--settings $(FLOORPLAN_SETTINGS) -- \
		$(ORFS) do-floorplan

gpl: floorplan
	$(STAGE) gpl --after floorplan --output $(RESULTS)/3_3_place_gp.odb --files flow/scan_chains.tcl flow/supplies.tcl flow/set_rc.tcl --settings $(PLACE_SETTINGS) -- \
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

cts: place
	$(STAGE) cts --after place --output $(RESULTS)/4_cts.odb --files flow/cts_repair.tcl flow/clock_leaves.tcl flow/clock_balance.tcl --settings $(CTS_SETTINGS) -- \
		$(ORFS) do-4_1_cts do-4_cts
	grep -h "^Capture\|^worst slack\|^tns" $(LOGS)/4_1_cts.log

grt: cts
	$(STAGE) grt --after cts --output $(RESULTS)/5_1_grt.odb --files flow/route_layers.tcl flow/grt_repair.tcl flow/antennas.tcl \
		--settings $(GRT_SETTINGS) -- \
		$(ORFS) do-5_1_grt

route: grt
	$(STAGE) route --after grt --output $(RESULTS)/5_route.odb --settings FILL_CELLS="$(FILL_CELLS)" -- \
		$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: route
	$(STAGE) final --after route --output $(RESULTS)/6_final.odb --output $(RESULTS)/6_final.def -- \
		$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	klayout -zz -r scripts/layout_image.py -rd def=$(RESULTS)/6_final.def -rd image=$(REPORTS)/6_final.png -rd size=800 \
		-rd lefs="$(LEFS)"

timing: eco-gds
	for mode in func mbist shift; do \
		DATABASE=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef MODE=$$mode CORNER=slow LIBS="$(SLOW_LIBS)" \
			$(OPENROAD) flow/report_route.tcl > $(LOGS)/6_timing_$${mode}_slow.log 2>&1 || exit 1; \
		DATABASE=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef MODE=$$mode CORNER=fast LIBS="$(FAST_LIBS)" \
			$(OPENROAD) flow/report_route.tcl > $(LOGS)/6_timing_$${mode}_fast.log 2>&1 || exit 1; \
	done
	grep -h "^ROUTE" $(LOGS)/6_timing_*.log

# The seal ring and the kit's metal fill go into the top cell of the streamed layout. The kit's Activ and poly fill does
# not finish on a die of this size, so flow/fill.py adds that fill in tiles, and metal fill where windows stay sparse.
gds: final
	$(STAGE) gds --after final --output $(CHIP_GDS) --files flow/fill.py -- sh -c '$(ORFS) do-gds && \
		$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(RESULTS)/6_final.gds -rd output=$(RESULTS)/6_seal.gds \
			-rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) && \
		$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(RESULTS)/6_kitfill.gds -rd no_activ $(RESULTS)/6_seal.gds && \
		$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(RESULTS)/6_kitfill.gds -rd output=$(CHIP_GDS)'

# ECO on the routed database: the sign-off command's extraction of it at each corner, delay cells on the output bus
# (fast corner) and on the scan inputs (slow corner, shift mode), then setup and hold repair at the three corners.
# A second round repairs the first's routed database from its own extraction, and a third runs only where the second's
# extraction shows a slew or capacitance pin over its limit.
ECO_PARASITICS = $(WORK)/eco_parasitics/$(VARIANT)
ECO_FIRST = $(WORK)/results/ihp-sg13g2/lomond_pcp/$(VARIANT)_eco1
ECO_CHECK = $(WORK)/results/ihp-sg13g2/lomond_pcp/$(VARIANT)_eco2
ECO_THIRD = $(WORK)/results/ihp-sg13g2/lomond_pcp/$(VARIANT)_eco3
ECO_SETTINGS = SLOW_LIBS="$(SLOW_LIBS)" TYP_LIBS="$(TYP_LIBS)" FAST_LIBS="$(FAST_LIBS)" CAP_MARGIN=$(CAP_MARGIN) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
eco: final
	mkdir -p $(ECO_RESULTS) $(ECO_FIRST) $(ECO_CHECK) $(ECO_THIRD)
	$(STAGE) eco --after final --output $(ECO_RESULTS)/6_1_fill.odb \
		--files flow/eco_outputs.tcl flow/eco_scan.tcl flow/eco.tcl flow/eco_clocks.tcl flow/eco_loads.tcl flow/eco_check.tcl \
		flow/route_layers.tcl flow/set_rc.tcl flow/open_nets.tcl scripts/eco_hold_margin.py --settings CAP_MARGIN=$(CAP_MARGIN) CLOCK_BALANCE=$(CLOCK_BALANCE) -- \
		sh -c 'rm -f $(ECO_RESULTS)/6_1_eco.odb && \
		signoff run signoff/lomond_pcp.toml --only parasitics -D eco=$(VARIANT) --out $(ECO_PARASITICS) \
			> $(LOGS)/6_eco_parasitics.log 2>&1 && \
		DATABASE=$(RESULTS)/6_final.odb SPEF=$(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef FAST_LIBS="$(FAST_LIBS)" \
			OUTPUT=$(ECO_RESULTS)/6_0_outputs.odb $(OPENROAD) flow/eco_outputs.tcl > $(LOGS)/6_eco_outputs.log 2>&1 && \
		DATABASE=$(ECO_RESULTS)/6_0_outputs.odb SPEF=$(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef SLOW_LIBS="$(SLOW_LIBS)" \
			OUTPUT=$(ECO_RESULTS)/6_0_scan_plan.txt $(OPENROAD) flow/eco_scan.tcl > $(LOGS)/6_eco_scan.log 2>&1 && \
		ECO_ROUND=1 DATABASE=$(ECO_RESULTS)/6_0_outputs.odb SCAN_PLAN=$(ECO_RESULTS)/6_0_scan_plan.txt \
			SLOW_SPEF=$(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef TYP_SPEF=$(ECO_PARASITICS)/parasitics/typ_1p20V_25C.spef \
			FAST_SPEF=$(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef $(ECO_SETTINGS) HOLD_SLACKS=$(ECO_FIRST)/6_hold_estimate.txt \
			HOLD_START=$(ECO_FIRST)/6_hold_start.txt HOLD_MEASURED=$(ECO_FIRST)/6_hold_measured.txt \
			OUTPUT=$(ECO_FIRST)/6_final.odb $(OPENROAD) flow/eco.tcl > $(LOGS)/6_eco.log 2>&1 && \
		signoff run signoff/lomond_pcp.toml --only parasitics -D eco=$(VARIANT)_eco1 --out $(ECO_PARASITICS)_eco1 \
			> $(LOGS)/6_eco2_parasitics.log 2>&1 && \
		: > $(ECO_FIRST)/no_scan_plan.txt && \
		ECO_ROUND=2 DATABASE=$(ECO_FIRST)/6_final.odb SCAN_PLAN=$(ECO_FIRST)/no_scan_plan.txt \
			SLOW_SPEF=$(ECO_PARASITICS)_eco1/parasitics/slow_1p08V_125C.spef \
			TYP_SPEF=$(ECO_PARASITICS)_eco1/parasitics/typ_1p20V_25C.spef \
			FAST_SPEF=$(ECO_PARASITICS)_eco1/parasitics/fast_1p32V_m40C.spef $(ECO_SETTINGS) HOLD_SLACKS=$(ECO_RESULTS)/6_hold_estimate.txt \
			HOLD_START=$(ECO_RESULTS)/6_hold_start.txt HOLD_MEASURED=$(ECO_RESULTS)/6_hold_measured.txt \
			OUTPUT=$(ECO_RESULTS)/6_1_fill.odb $(OPENROAD) flow/eco.tcl > $(LOGS)/6_eco2.log 2>&1 && \
		cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_CHECK)/6_final.odb && \
		signoff run signoff/lomond_pcp.toml --only parasitics -D eco=$(VARIANT)_eco2 --out $(ECO_PARASITICS)_eco2 \
			> $(LOGS)/6_eco_check_parasitics.log 2>&1 && \
		DATABASE=$(ECO_CHECK)/6_final.odb SLOW_SPEF=$(ECO_PARASITICS)_eco2/parasitics/slow_1p08V_125C.spef \
			TYP_SPEF=$(ECO_PARASITICS)_eco2/parasitics/typ_1p20V_25C.spef \
			FAST_SPEF=$(ECO_PARASITICS)_eco2/parasitics/fast_1p32V_m40C.spef $(ECO_SETTINGS) ELECTRICAL=$(ECO_CHECK)/6_electrical.txt \
			HOLD_SLACKS=$(ECO_CHECK)/6_hold_extracted.txt $(OPENROAD) flow/eco_check.tcl > $(LOGS)/6_eco_check.log 2>&1 && \
		rm -f $(ECO_THIRD)/6_final.odb $(LOGS)/6_eco3*.log && \
		if [ -s $(ECO_CHECK)/6_electrical.txt ]; then \
			ECO_ROUND=3 DATABASE=$(ECO_CHECK)/6_final.odb SCAN_PLAN=$(ECO_FIRST)/no_scan_plan.txt \
				SLOW_SPEF=$(ECO_PARASITICS)_eco2/parasitics/slow_1p08V_125C.spef \
				TYP_SPEF=$(ECO_PARASITICS)_eco2/parasitics/typ_1p20V_25C.spef \
				FAST_SPEF=$(ECO_PARASITICS)_eco2/parasitics/fast_1p32V_m40C.spef $(ECO_SETTINGS) HOLD_SLACKS=$(ECO_THIRD)/6_hold_estimate.txt \
				HOLD_START=$(ECO_THIRD)/6_hold_start.txt HOLD_MEASURED=$(ECO_THIRD)/6_hold_measured.txt \
				OUTPUT=$(ECO_RESULTS)/6_1_fill.odb $(OPENROAD) flow/eco.tcl > $(LOGS)/6_eco3.log 2>&1 && \
			cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_THIRD)/6_final.odb && \
			signoff run signoff/lomond_pcp.toml --only parasitics -D eco=$(VARIANT)_eco3 --out $(ECO_PARASITICS)_eco3 \
				> $(LOGS)/6_eco3_parasitics.log 2>&1 && \
			DATABASE=$(ECO_THIRD)/6_final.odb SLOW_SPEF=$(ECO_PARASITICS)_eco3/parasitics/slow_1p08V_125C.spef \
				TYP_SPEF=$(ECO_PARASITICS)_eco3/parasitics/typ_1p20V_25C.spef \
				FAST_SPEF=$(ECO_PARASITICS)_eco3/parasitics/fast_1p32V_m40C.spef $(ECO_SETTINGS) ELECTRICAL=$(ECO_THIRD)/6_electrical.txt \
				HOLD_SLACKS=$(ECO_THIRD)/6_hold_extracted.txt $(OPENROAD) flow/eco_check.tcl > $(LOGS)/6_eco3_check.log 2>&1; \
		fi && \
		$(PYTHON) scripts/eco_hold_margin.py --estimate $(ECO_FIRST)/6_hold_estimate.txt \
			--extracted $(ECO_RESULTS)/6_hold_start.txt --label "round 1" --estimate $(ECO_RESULTS)/6_hold_estimate.txt \
			--extracted $(ECO_CHECK)/6_hold_extracted.txt --label "round 2" --margin 0.15 \
			--measured $(ECO_FIRST)/6_hold_measured.txt --start $(ECO_FIRST)/6_hold_start.txt \
			--measured $(ECO_RESULTS)/6_hold_measured.txt --start $(ECO_RESULTS)/6_hold_start.txt --guard 0.02 > $(LOGS)/6_eco_margin.log 2>&1 && \
		if [ -f $(ECO_THIRD)/6_final.odb ]; then \
			$(PYTHON) scripts/eco_hold_margin.py --estimate $(ECO_THIRD)/6_hold_estimate.txt \
				--extracted $(ECO_THIRD)/6_hold_extracted.txt --label "round 3" --margin 0.15 \
				--measured $(ECO_THIRD)/6_hold_measured.txt --start $(ECO_THIRD)/6_hold_start.txt --guard 0.02 \
				>> $(LOGS)/6_eco_margin.log 2>&1; \
		fi && \
		cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc' || { tail -n 20 $(LOGS)/6_eco*.log; exit 1; }
	grep -hs "^Output\|^Scan\|^ECO\|^Clocks\|^worst" $(LOGS)/6_eco_outputs.log $(LOGS)/6_eco_scan.log $(LOGS)/6_eco.log \
		$(LOGS)/6_eco2.log $(LOGS)/6_eco_check.log $(LOGS)/6_eco3.log $(LOGS)/6_eco3_check.log || true
	cat $(LOGS)/6_eco_margin.log

# Repairs of the ECO's routed database from the sign-off command's findings on it, listed in flow/eco_fixes.txt for
# the database that this commit's flow builds at its thread count. The ECO's own result is kept as 6_1_eco.odb, so
# that a changed list starts from it again.
ECO_FIXES = flow/eco_fixes.txt
eco-fix: eco
	$(STAGE) eco-fix --after eco --output $(ECO_RESULTS)/6_1_fill.odb --files flow/eco_fix.tcl flow/open_nets.tcl \
		flow/route_layers.tcl $(ECO_FIXES) -- sh -c '{ [ -f $(ECO_RESULTS)/6_1_eco.odb ] || \
			cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_eco.odb; } && \
		if grep -qv "^[[:space:]]*\(#.*\)\?$$" $(ECO_FIXES); then \
			DATABASE=$(ECO_RESULTS)/6_1_eco.odb FIXES=$(ECO_FIXES) OUTPUT=$(ECO_RESULTS)/6_1_fill.odb $(ECO_SETTINGS) \
				$(OPENROAD) flow/eco_fix.tcl > $(LOGS)/6_eco_fix.log 2>&1 || { tail -n 20 $(LOGS)/6_eco_fix.log; exit 1; }; \
		else \
			cp $(ECO_RESULTS)/6_1_eco.odb $(ECO_RESULTS)/6_1_fill.odb; \
		fi'

eco-gds: eco-fix
	$(STAGE) eco-gds --after eco-fix --output $(ECO_RESULTS)/6_chip.gds --files flow/fill.py -- sh -c '$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds && \
		$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO_RESULTS)/6_seal.gds \
			-rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) && \
		$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(ECO_RESULTS)/6_kitfill.gds -rd no_activ $(ECO_RESULTS)/6_seal.gds && \
		$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(ECO_RESULTS)/6_kitfill.gds -rd output=$(ECO_RESULTS)/6_chip.gds'

# Every check runs, and the target fails at the end if any of them failed. The project's scripts run beside the
# sign-off command, which takes about an hour.
signoff: eco-gds timing check-floorplan synth-netlist
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/lomond_pcp.toml --record > build/signoff/run.log 2>&1 & run=$$!; \
	$(PYTHON) scripts/signoff/clock_gates.py $(ECO_RESULTS)/6_final.odb || status=1; \
	$(PYTHON) scripts/signoff/sram_idle.py --netlist $(ECO_RESULTS)/6_final.odb || status=1; \
	$(PYTHON) scripts/signoff/reset_x.py --netlist $(ECO_RESULTS)/6_final.odb || status=1; \
	$(PYTHON) scripts/signoff/power_ratios.py $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef || status=1; \
	$(PYTHON) scripts/signoff/scan_shift.py $(ECO_RESULTS)/6_final.odb || status=1; \
	$(PYTHON) scripts/signoff/port_skew.py $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef || status=1; \
	$(PYTHON) scripts/signoff/top_layer.py $(ECO_RESULTS)/6_final.odb || status=1; \
	$(PYTHON) tests/gate_mbist/mbist_gate.py $(ECO_RESULTS)/6_final.odb --work build/mbist_gate/$(ECO_VARIANT) \
		--fault $(MBIST_FAULT) --address $(MBIST_FAULT_ADDRESS) --bit $(MBIST_FAULT_BIT) --value $(MBIST_FAULT_VALUE) \
		--expect $(MBIST_EXPECT) --threads $(MBIST_THREADS) || status=1; \
	wait $$run || status=1; \
	$(MAKE) --no-print-directory clock-latency || status=1; \
	$(MAKE) --no-print-directory delay-cells || status=1; \
	cat build/signoff/run.log; \
	$(PYTHON) scripts/ir_map.py --run build/signoff/lomond_pcp --config signoff/lomond_pcp.toml --images doc/images \
		--label "$$(git rev-parse --short HEAD)" || status=1; \
	exit $$status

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
	$(PYTHON) tests/gen_cases.py --check

test-signoff:
	signoff run signoff/lomond_pcp.toml --only lock,design,bench,coverage,mutants

# hand-off, power and check targets, one file each
include $(wildcard make/*.mk)
