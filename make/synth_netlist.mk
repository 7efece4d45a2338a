# sign-off's synthesized netlist
# The buffers of ABC's area script are removed with the floorplan stage's own command, so that the size and
# equivalence checks read the logic that is placed. Scan replacement and tie repair stay in the floorplan stage.
SYNTH_NETLIST = $(RESULTS)/1_synth_unbuffered.v

.PHONY: synth-netlist check-top-layer check-top-layer-test

synth-netlist: synth
	$(STAGE) synth-netlist --after synth --output $(SYNTH_NETLIST) --files flow/synth_netlist.tcl -- \
		sh -c 'SLOW_LIBS="$(SLOW_LIBS)" LEFS="$(LEFS)" NETLIST=$(RESULTS)/1_2_yosys.v OUTPUT=$(SYNTH_NETLIST) \
			$(OPENROAD) flow/synth_netlist.tcl > $(LOGS)/1_synth_unbuffered.log 2>&1' || \
		{ tail -20 $(LOGS)/1_synth_unbuffered.log; exit 1; }
	grep -h "RSZ-0026" $(LOGS)/1_synth_unbuffered.log

# signal wiring above Metal5 on the final database
check-top-layer: eco
	$(PYTHON) scripts/signoff/top_layer.py $(ECO_RESULTS)/6_final.odb

# Each case must give its verdict and figure: the clean DEF passes, a signal wire or via above Metal5 fails, and a
# design without signal nets cannot be judged.
TOP_LAYER_CASES = clean:PASS:0 signal_top_metal1:FAIL:2 special_top_metal2:FAIL:1 supply_only:FAIL:none
TOP_LAYER_TEST = build/scripts/top_layer/test

check-top-layer-test:
	mkdir -p $(TOP_LAYER_TEST)
	status=0; \
	for entry in $(TOP_LAYER_CASES); do \
		name=$${entry%%:*}; expected="CHECK top_layer $$(echo $$entry | cut -d: -f2) $${entry##*:} "; \
		$(PYTHON) scripts/signoff/top_layer.py tests/cases/top_layer/$$name.def --work $(TOP_LAYER_TEST)/$$name \
			> $(TOP_LAYER_TEST)/$$name.out 2>&1; \
		code=$$?; \
		case $$expected in *PASS*) right=$$((code == 0));; *) right=$$((code != 0));; esac; \
		if [ $$right -eq 1 ] && grep -q "^$$expected" $(TOP_LAYER_TEST)/$$name.out; then \
			echo "$$name: $$(grep '^CHECK' $(TOP_LAYER_TEST)/$$name.out), exit $$code, as expected"; \
		else \
			echo "$$name: expected '$$expected', got exit $$code"; tail -20 $(TOP_LAYER_TEST)/$$name.out; status=1; \
		fi; \
	done; \
	exit $$status
