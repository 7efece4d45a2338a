UNIT_WORK = build/units
UNIT_MISSES = tests/unit/misses.txt
UNIT_BENCHES = $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))
UNIT_VERDICTS = $(foreach bench,$(UNIT_BENCHES),$(UNIT_WORK)/$(bench)/verdict)
UNIT_BUILD_TIMEOUT ?= 600
UNIT_RUN_TIMEOUT ?= 120
UNIT_BUILD_JOBS ?= 1

UNIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# Icarus cannot read the phase estimator or the benches' unpacked structs, so every bench runs on Verilator.
# The cell models and several benches carry lint warnings, hence -Wno-fatal.
UNIT_VERILATOR = verilator --binary -j $(UNIT_BUILD_JOBS) -Wno-fatal

# benches sized by LANES run at the design's size
UNIT_SIZED = pair_band_tb pair_band_model_tb tap_scheduler_tb
$(foreach bench,$(UNIT_SIZED),$(UNIT_WORK)/$(bench)/sim): UNIT_PARAMETERS = -GLANES=$(LANES)
$(UNIT_WORK)/pair_band_model_tb/verdict: UNIT_PLUSARGS = +vectors=vectors.txt
$(UNIT_WORK)/pair_band_model_tb/verdict: $(UNIT_WORK)/pair_band_model_tb/vectors.txt

.PHONY: test-units
.PRECIOUS: $(UNIT_WORK)/%/sim $(UNIT_WORK)/%/vectors.txt

# rewritten only when LANES or the Verilator options change, so that such a change rebuilds every bench
$(UNIT_WORK)/settings: unit-always
	@mkdir -p $(@D)
	@echo "LANES=$(LANES) $(UNIT_VERILATOR)" | cmp -s - $@ || echo "LANES=$(LANES) $(UNIT_VERILATOR)" > $@

unit-always:

$(UNIT_WORK)/%/sim: tests/unit/%.sv $(RTL_FILES) $(UNIT_MODELS) $(UNIT_WORK)/settings
	@mkdir -p $(@D)
	@rm -f $@
	@echo "build $*"
	@timeout $(UNIT_BUILD_TIMEOUT) $(UNIT_VERILATOR) --top-module $* $(UNIT_PARAMETERS) -Mdir $(@D) -o sim \
		$< $(RTL_FILES) $(UNIT_MODELS) > $(@D)/build.log 2>&1 || \
		{ status=$$?; echo "build of $* ended with status $$status" >> $(@D)/build.log; exit 1; }

$(UNIT_WORK)/pair_band_model_tb/vectors.txt: tests/unit/pair_band_vectors.py model/pcp_model.py $(UNIT_WORK)/settings
	@mkdir -p $(@D)
	$(PYTHON) $< $(LANES) 1 $@

# A bench on the list of misses must fail, and every ERROR line that it prints must match one of its patterns, each
# pattern at least once. Any other bench must pass. A time-out, a crash or a log without a verdict fails either way.
$(UNIT_WORK)/%/verdict: $(UNIT_WORK)/%/sim $(UNIT_MISSES)
	@echo "run $*"
	@cd $(@D) && { timeout $(UNIT_RUN_TIMEOUT) ./sim $(UNIT_PLUSARGS) > run.log 2>&1; echo $$? > status; }
	@status=$$(cat $(@D)/status); \
	passes=$$(grep -cE '^(BENCH )?PASS( |$$)' $(@D)/run.log); \
	fails=$$(grep -cE '^(BENCH )?FAIL( |$$)' $(@D)/run.log); \
	if [ "$$status" = 124 ]; then outcome="timed out after $(UNIT_RUN_TIMEOUT) s"; \
	elif [ "$$status" != 0 ]; then outcome="ended with status $$status"; \
	elif [ "$$fails" != 0 ]; then outcome=FAIL; \
	elif [ "$$passes" = 1 ]; then outcome=PASS; \
	else outcome="printed no verdict"; fi; \
	awk -F ' [|] ' -v bench=$* '$$1 == bench {print $$2}' $(UNIT_MISSES) > $(@D)/listed; \
	grep '^ERROR' $(@D)/run.log > $(@D)/errors; \
	if [ ! -s $(@D)/listed ]; then \
		if [ "$$outcome" = PASS ]; then verdict="PASS $*"; \
		elif [ "$$outcome" = FAIL ]; then verdict="FAIL $*: $$(head -1 $(@D)/errors) ($$(wc -l < $(@D)/errors) errors)"; \
		else verdict="FAIL $*: $$outcome"; fi; \
	elif [ "$$outcome" = PASS ]; then \
		verdict="FAIL $*: passes, but $(UNIT_MISSES) lists it as a miss"; \
	elif [ "$$outcome" != FAIL ]; then \
		verdict="FAIL $*: $$outcome"; \
	else \
		unlisted=$$(grep -vEf $(@D)/listed $(@D)/errors | head -1); \
		unseen=$$(while read -r pattern; do grep -qE -- "$$pattern" $(@D)/errors || echo "$$pattern"; done \
			< $(@D)/listed | head -1); \
		if [ -n "$$unlisted" ]; then verdict="FAIL $*: unlisted error: $$unlisted"; \
		elif [ -n "$$unseen" ]; then verdict="FAIL $*: listed miss not seen: $$unseen"; \
		else verdict="MISS $*: $$(wc -l < $(@D)/errors) errors, all listed"; fi; \
	fi; \
	echo "$$verdict" > $@; \
	case "$$verdict" in FAIL*) echo "$$verdict"; exit 1;; esac

# every bench runs even when one fails; the summary decides
test-units:
	@mkdir -p $(UNIT_WORK)
	@rm -f $(UNIT_VERDICTS) $(UNIT_WORK)/summary.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k $(UNIT_VERDICTS); \
	for bench in $(UNIT_BENCHES); do \
		if [ -f $(UNIT_WORK)/$$bench/verdict ]; then cat $(UNIT_WORK)/$$bench/verdict; \
		elif [ -f $(UNIT_WORK)/$$bench/sim ]; then echo "FAIL $$bench: not run"; \
		elif [ -f $(UNIT_WORK)/$$bench/build.log ]; then \
			echo "FAIL $$bench: does not compile ($$(tail -1 $(UNIT_WORK)/$$bench/build.log))"; \
		else echo "FAIL $$bench: not built, see the make output above"; fi; \
	done > $(UNIT_WORK)/summary.txt; \
	awk -F ' [|] ' '/^[^#]/ && (NF != 3 || $$3 == "") {print "FAIL $(UNIT_MISSES) line " NR ": not bench | pattern | reason"}' \
		$(UNIT_MISSES) >> $(UNIT_WORK)/summary.txt; \
	for bench in $$(awk -F ' [|] ' '/^[^#]/ {print $$1}' $(UNIT_MISSES) | sort -u); do \
		[ -f tests/unit/$$bench.sv ] || echo "FAIL $(UNIT_MISSES): no bench $$bench" >> $(UNIT_WORK)/summary.txt; \
	done; \
	echo "test-units: $$(grep -c '^PASS' $(UNIT_WORK)/summary.txt) pass, $$(grep -c '^MISS' $(UNIT_WORK)/summary.txt) listed misses, $$(grep -c '^FAIL' $(UNIT_WORK)/summary.txt) failed, $$(($$(date +%s) - start)) s" \
		>> $(UNIT_WORK)/summary.txt; \
	cat $(UNIT_WORK)/summary.txt; \
	! grep -q '^FAIL' $(UNIT_WORK)/summary.txt
