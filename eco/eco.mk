# B0 timing ECO on the routed A0 layout

B0_BUILD     ?= build/b0
B0_EXTRACT   := $(B0_BUILD)/a0_extract
B0_SDC       := constraints/$(DESIGN)_b0_flow.sdc
B0_SDC_FILES := $(B0_SDC) constraints/$(DESIGN)_b0_func.sdc constraints/$(DESIGN)_b0_shift.sdc
B0_INPUTS    := $(FINISH_COMMON) eco/config.tcl eco/b0_eco.tcl $(B0_SDC_FILES) $(SDC_FILES) \
                $(FLOW_BUILD)/9_final.odb $(FLOW_BUILD)/8_route.hold_cells \
                $(B0_EXTRACT)/parasitics/SS.spef $(B0_EXTRACT)/parasitics/FF.spef

.PHONY: b0 b0-final b0-clock-report b0-own-checks check-macros check-macros-bad signoff-input-bad

b0-final: $(B0_BUILD)/final.def
b0: $(B0_BUILD)/final.gds
b0-clock-report: $(B0_BUILD)/clock_report.txt

# Extract the routed A0 layout as sign-off does, for the ECO to start from
$(B0_BUILD)/extract.hash: FORCE $(FLOW_BUILD)/final.def
	@mkdir -p $(@D)
	@sha256sum signoff/$(DESIGN).toml $(FLOW_BUILD)/final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "b0: A0 layout changed"; fi

# The A0 sign-off of the same checkout extracts the same layout: its
# parasitics serve where its report names the present final.def
A0_SIGNOFF_OUT ?= build/signoff/$(DESIGN)

$(B0_EXTRACT)/parasitics/SS.spef: $(B0_BUILD)/extract.hash
	@rm -rf $(B0_EXTRACT)
	@mkdir -p $(B0_BUILD)
	@if [ "$(FLOW_BUILD)" = build/flow ] && [ -s $(A0_SIGNOFF_OUT)/parasitics/SS.spef ] && [ -s $(A0_SIGNOFF_OUT)/parasitics/FF.spef ] \
	    && python3 scripts/signoff_input.py --report $(A0_SIGNOFF_OUT)/report.json --file $(FLOW_BUILD)/final.def; then \
	   echo "b0: taking the A0 sign-off's extraction of the same layout"; \
	   mkdir -p $(B0_EXTRACT)/parasitics; \
	   cp $(A0_SIGNOFF_OUT)/parasitics/SS.spef $(A0_SIGNOFF_OUT)/parasitics/FF.spef $(B0_EXTRACT)/parasitics/; \
	 else \
	   echo "b0: extracting the A0 layout"; \
	   start=$$(date +%s); \
	   $(SIGNOFF) run signoff/$(DESIGN).toml --only parasitics --out $(B0_EXTRACT) -j 4 > $(B0_BUILD)/extract.log 2>&1; \
	   status=$$?; echo "b0: extraction took $$(( $$(date +%s) - start )) s, exit $$status"; \
	   if [ $$status -ne 0 ] || [ ! -s $@ ] || [ ! -s $(B0_EXTRACT)/parasitics/FF.spef ]; then \
	     tail -20 $(B0_BUILD)/extract.log; rm -f $@; exit 1; fi; \
	 fi
$(B0_EXTRACT)/parasitics/FF.spef: $(B0_EXTRACT)/parasitics/SS.spef
	@test -s $@

# Run the ECO when one of its inputs changes in content
$(B0_BUILD)/eco.hash: FORCE $(FLOW_BUILD)/9_final.odb $(FLOW_BUILD)/8_route.hold_cells $(B0_EXTRACT)/parasitics/FF.spef
	@mkdir -p $(@D)
	@sha256sum $(B0_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "b0: inputs of the ECO changed"; fi

.SECONDARY: $(B0_BUILD)/eco.hash $(B0_BUILD)/extract.hash

$(B0_BUILD)/9_final.odb: $(B0_BUILD)/eco.hash
	@echo "b0: ECO"
	@rm -f $@
	@start=$$(date +%s); \
	 ECO_FROM=$(FLOW_BUILD) ECO_PARASITICS=$(B0_EXTRACT)/parasitics FLOW_BUILD=$(B0_BUILD) FLOW_SDC=$(B0_SDC) \
	   $(PNR) -exit -threads $(LAYOUT_THREADS) eco/b0_eco.tcl > $(B0_BUILD)/eco.log 2>&1; status=$$?; \
	 echo "b0: ECO took $$(( $$(date +%s) - start )) s, exit $$status"; \
	 if [ $$status -ne 0 ] || [ ! -f $@ ]; then tail -20 $(B0_BUILD)/eco.log; rm -f $@; exit 1; fi
	@cat $(B0_BUILD)/eco.summary

$(B0_BUILD)/final.def $(B0_BUILD)/final.v $(B0_BUILD)/final.spef $(B0_BUILD)/8_route.hold_cells: $(B0_BUILD)/9_final.odb
	@test -f $@

$(B0_BUILD)/final.gds: scripts/gds_merge.py $(B0_BUILD)/final.def
	$(merge_gds)

# Clock latencies, skew and slew of the B0 layout
$(B0_BUILD)/clock_report.txt: scripts/clock_report.tcl $(FINISH_COMMON) $(SDC_FILES) $(B0_BUILD)/final.def $(B0_BUILD)/final.spef \
    $(if $(CLOCK_PARASITICS),$(CLOCK_PARASITICS)/SS.spef $(CLOCK_PARASITICS)/FF.spef)
	@rm -f $@
	@$(if $(CLOCK_PARASITICS),CLOCK_REPORT_PARASITICS=$(CLOCK_PARASITICS)) FLOW_BUILD=$(B0_BUILD) $(PNR) -exit -threads $(LAYOUT_THREADS) scripts/clock_report.tcl > $(B0_BUILD)/clock_report.log 2>&1 \
	  || { tail -20 $(B0_BUILD)/clock_report.log; rm -f $@; exit 1; }
	@test -s $@

# Hold B0's macros to A0's places, and B0's cells to the own targets
check-macros: $(B0_BUILD)/final.def $(FLOW_BUILD)/final.def
	python3 scripts/check_floorplan.py --def $(B0_BUILD)/final.def --reference $(FLOW_BUILD)/final.def

b0-own-checks: check-macros $(B0_BUILD)/final.def $(B0_BUILD)/8_route.hold_cells $(B0_BUILD)/clock_report.txt
	python3 scripts/check_targets.py --def $(B0_BUILD)/final.def --config flow/config_finish.tcl \
	  --hold-cells $(B0_BUILD)/8_route.hold_cells --clock-report $(B0_BUILD)/clock_report.txt

# Show that the macro comparison fails on a macro moved by one step of the
# macro grid; any layout with the macros placed serves as the reference
MACRO_REFERENCE ?= $(FLOW_BUILD)/final.def
check-macros-bad: $(MACRO_REFERENCE)
	@mkdir -p $(B0_BUILD)
	@awk '!done && / fakeram7_64x256 \+ FIXED \( / { $$7 = $$7 + 432; done = 1 } { print }' $(MACRO_REFERENCE) \
	  > $(B0_BUILD)/moved_macro.def
	@if python3 scripts/check_floorplan.py --def $(B0_BUILD)/moved_macro.def --reference $(MACRO_REFERENCE) \
	    > $(B0_BUILD)/check_macros_bad.log 2>&1; then \
	  cat $(B0_BUILD)/check_macros_bad.log; echo "check-macros-bad: the check passed a moved macro"; exit 1; fi
	@grep "FAIL macro places" $(B0_BUILD)/check_macros_bad.log
	@echo "check-macros-bad: the moved macro was rejected"

# Show that a sign-off report of another content is not taken for the A0
# layout's extraction
signoff-input-bad:
	@mkdir -p $(B0_BUILD)
	@printf 'routed layout\n' > $(B0_BUILD)/input_probe.txt
	@python3 -c 'import hashlib, json, sys; json.dump({"inputs": {sys.argv[1]: hashlib.sha256(b"another layout\n").hexdigest()}}, open(sys.argv[2], "w"))' \
	  $(B0_BUILD)/input_probe.txt $(B0_BUILD)/input_probe_report.json
	@if python3 scripts/signoff_input.py --report $(B0_BUILD)/input_probe_report.json --file $(B0_BUILD)/input_probe.txt; then \
	   echo "signoff-input-bad: a report of another content was taken"; exit 1; fi
	@echo "signoff-input-bad: the report of another content was refused"
