VIEWS = build/views
VIEWS_LOGS = $(VIEWS)/logs
VIEWS_CHECKS = $(VIEWS)/checks
VIEWS_DATABASE = $(ECO_RESULTS)/6_final.odb
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

VIEWS_TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(ADDITIONAL_TYP_LIBS)
VIEWS_CORNER_NAMES = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_LIBERTY = --liberty slow "$(SLOW_LIBS)" --liberty typ "$(VIEWS_TYP_LIBS)" --liberty fast "$(FAST_LIBS)"
VIEWS_LEFS = $(filter-out %/sg13g2_tech.lef,$(LEFS))
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

VIEW_FILES = $(VIEWS)/lomond_pcp.gds $(VIEWS)/lomond_pcp.lef $(VIEWS)/lomond_pcp.v $(VIEWS)/lomond_pcp.pg.v \
	$(foreach corner,$(VIEWS_CORNER_NAMES),$(VIEWS)/lomond_pcp_$(corner).lib $(VIEWS)/lomond_pcp_$(corner).spef) \
	$(foreach mode,func shift mbist,$(VIEWS)/lomond_pcp_$(mode).sdc)

.PHONY: views views-build views-check views-check-lef views-check-liberty views-check-netlist views-check-spef \
	views-check-sdc views-check-gds clean-views

# every read-back runs, and the target fails at the end if any of them failed
views: eco-gds
	$(MAKE) --no-print-directory views-check

views-build: $(VIEW_FILES)

views-check: $(VIEW_FILES)
	status=0; \
	for check in lef liberty netlist spef sdc gds; do \
		$(MAKE) --no-print-directory views-check-$$check || status=1; \
	done; \
	exit $$status

# layout
$(VIEWS)/lomond_pcp.gds: $(ECO_RESULTS)/6_chip.gds
	mkdir -p $(VIEWS)
	cp $< $@

# abstract and netlists
$(VIEWS)/lomond_pcp.lef $(VIEWS)/lomond_pcp.v $(VIEWS)/lomond_pcp.pg.v &: $(VIEWS_DATABASE) flow/views/abstract.tcl
	mkdir -p $(VIEWS_LOGS)
	DATABASE=$(VIEWS_DATABASE) OUTPUT=$(VIEWS) $(VIEWS_OPENROAD) flow/views/abstract.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/abstract.log; exit 1; }
	grep -q "^VIEWS done" $(VIEWS_LOGS)/abstract.log

# the sign-off command's own extraction of the final database, one SPEF per corner. its output folder is emptied
# on every run, so the views are copies
$(foreach corner,$(VIEWS_CORNER_NAMES),$(VIEWS)/lomond_pcp_$(corner).spef) &: $(VIEWS_DATABASE)
	mkdir -p $(VIEWS_LOGS)
	signoff run signoff/lomond_pcp.toml --only parasitics -D eco=$(ECO_VARIANT) --out $(VIEWS)/extraction \
		> $(VIEWS_LOGS)/extraction.log 2>&1 || { tail -20 $(VIEWS_LOGS)/extraction.log; exit 1; }
	for corner in $(VIEWS_CORNER_NAMES); do \
		cp $(VIEWS)/extraction/parasitics/$$corner.spef $(VIEWS)/lomond_pcp_$$corner.spef || exit 1; \
	done

# timing models, one corner a session
$(VIEWS)/lomond_pcp_slow_1p08V_125C.lib: VIEW_LIBS = $(SLOW_LIBS)
$(VIEWS)/lomond_pcp_typ_1p20V_25C.lib: VIEW_LIBS = $(VIEWS_TYP_LIBS)
$(VIEWS)/lomond_pcp_fast_1p32V_m40C.lib: VIEW_LIBS = $(FAST_LIBS)
$(VIEWS)/lomond_pcp_%.lib: $(VIEWS)/lomond_pcp_%.spef $(VIEWS_DATABASE) flow/views/timing_model.tcl constraints/func.sdc \
		constraints/lomond_pcp.sdc
	mkdir -p $(VIEWS_LOGS)
	LIBS="$(VIEW_LIBS)" DATABASE=$(VIEWS_DATABASE) SPEF=$< CORNER=$* OUTPUT=$@ \
		$(VIEWS_OPENROAD) flow/views/timing_model.tcl > $(VIEWS_LOGS)/timing_model_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/timing_model_$*.log; exit 1; }
	grep -q "^VIEWS done" $(VIEWS_LOGS)/timing_model_$*.log

# constraints of each mode, as the tool writes them back for the final database
$(VIEWS)/lomond_pcp_%.sdc: constraints/%.sdc constraints/lomond_pcp.sdc $(VIEWS_DATABASE) flow/views/constraints.tcl
	mkdir -p $(VIEWS_LOGS)
	LIBS="$(SLOW_LIBS)" DATABASE=$(VIEWS_DATABASE) MODE=$* OUTPUT=$@ \
		$(VIEWS_OPENROAD) flow/views/constraints.tcl > $(VIEWS_LOGS)/constraints_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/constraints_$*.log; exit 1; }
	grep -q "^VIEWS done" $(VIEWS_LOGS)/constraints_$*.log

# read-backs
views-check-lef: $(VIEWS)/lomond_pcp.lef
	mkdir -p $(VIEWS_CHECKS)
	openroad -python -no_splash -exit scripts/views/check_lef.py $(VIEWS)/lomond_pcp.lef $(ECO_RESULTS)/6_final.def \
		$(TECH_LEF) $(VIEWS_LEFS) > $(VIEWS_CHECKS)/lef.log 2>&1; status=$$?; \
		grep -v "^\[INFO\|^\[WARNING ORD-0039\]" $(VIEWS_CHECKS)/lef.log; exit $$status

views-check-liberty: $(foreach corner,$(VIEWS_CORNER_NAMES),$(VIEWS)/lomond_pcp_$(corner).lib $(VIEWS)/lomond_pcp_$(corner).spef) \
		$(VIEWS)/lomond_pcp.v
	$(PYTHON) scripts/views/check_liberty.py $(VIEWS) $(VIEWS_LIBERTY) --work $(VIEWS_CHECKS)/liberty

views-check-spef: $(foreach corner,$(VIEWS_CORNER_NAMES),$(VIEWS)/lomond_pcp_$(corner).spef) $(VIEWS)/lomond_pcp.v
	$(PYTHON) scripts/views/check_spef.py $(VIEWS) $(VIEWS_LIBERTY) --work $(VIEWS_CHECKS)/spef

views-check-netlist: $(VIEWS)/lomond_pcp.v $(VIEWS)/lomond_pcp.pg.v
	$(PYTHON) scripts/views/check_netlist.py $(VIEWS) --work $(VIEWS_CHECKS)/netlist

views-check-sdc: $(foreach mode,func shift mbist,$(VIEWS)/lomond_pcp_$(mode).sdc)
	$(PYTHON) scripts/views/check_sdc.py $(VIEWS) $(VIEWS_DATABASE) --liberty "$(SLOW_LIBS)" --work $(VIEWS_CHECKS)/sdc

views-check-gds: $(VIEWS)/lomond_pcp.gds
	$(PYTHON) scripts/views/check_gds.py $(VIEWS)/lomond_pcp.gds $(ECO_RESULTS)/6_final.def --work $(VIEWS_CHECKS)/gds

clean-views:
	rm -rf $(VIEWS)
