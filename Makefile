# Thrymr-MXD build

include tools/tools.mk
include tools/sim.mk

FLOW_BUILD     ?= build/flow
NETLIST        ?= $(SYNTH_NETLIST)
FLOW_SDC       ?= constraints/$(DESIGN)_flow.sdc
LAYOUT_THREADS ?= 8
PICTURE_DIR    ?= runs

export FLOW_BUILD NETLIST FLOW_SDC

FLOW_COMMON := flow/config.tcl flow/setup.tcl

# Stage inputs; a stage reruns when the content of one of them changes
INPUTS_1_floorplan       := $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl $(NETLIST)
INPUTS_2_macros          := $(FLOW_COMMON) flow/macros.tcl $(FLOW_BUILD)/1_floorplan.odb
INPUTS_3_pdn             := $(FLOW_COMMON) flow/pdn.tcl $(FLOW_BUILD)/2_macros.odb
INPUTS_4_pins            := $(FLOW_COMMON) flow/pins.tcl $(FLOW_BUILD)/3_pdn.odb
INPUTS_5_1_global_place  := $(FLOW_COMMON) flow/global_place.tcl $(SDC_FILES) $(FLOW_BUILD)/4_pins.odb
INPUTS_5_2_scan          := $(FLOW_COMMON) flow/scan_stitch.tcl $(FLOW_BUILD)/5_1_global_place.odb
INPUTS_5_3_place         := $(FLOW_COMMON) flow/place.tcl $(SDC_FILES) $(FLOW_BUILD)/5_2_scan.odb
INPUTS_6_groute          := $(FLOW_COMMON) flow/groute.tcl $(SDC_FILES) $(FLOW_BUILD)/5_3_place.odb

SCRIPT_1_floorplan      := flow/floorplan.tcl
SCRIPT_2_macros         := flow/macros.tcl
SCRIPT_3_pdn            := flow/pdn.tcl
SCRIPT_4_pins           := flow/pins.tcl
SCRIPT_5_1_global_place := flow/global_place.tcl
SCRIPT_5_2_scan         := flow/scan_stitch.tcl
SCRIPT_5_3_place        := flow/place.tcl
SCRIPT_6_groute         := flow/groute.tcl

STAGES := 1_floorplan 2_macros 3_pdn 4_pins 5_1_global_place 5_2_scan 5_3_place 6_groute

.PHONY: floorplan place groute pictures check-floorplan check-floorplan-bad clean FORCE

floorplan: $(FLOW_BUILD)/4_pins.odb
place: $(FLOW_BUILD)/5_3_place.odb
groute: $(FLOW_BUILD)/6_groute.odb
pictures: $(PICTURE_DIR)/layout_placed.png

# Rewrite a stage's input hash only when it differs, so that its date moves with content alone
$(FLOW_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

$(FLOW_BUILD)/1_floorplan.hash: $(NETLIST)
$(FLOW_BUILD)/2_macros.hash: $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/3_pdn.hash: $(FLOW_BUILD)/2_macros.odb
$(FLOW_BUILD)/4_pins.hash: $(FLOW_BUILD)/3_pdn.odb
$(FLOW_BUILD)/5_1_global_place.hash: $(FLOW_BUILD)/4_pins.odb
$(FLOW_BUILD)/5_2_scan.hash: $(FLOW_BUILD)/5_1_global_place.odb
$(FLOW_BUILD)/5_3_place.hash: $(FLOW_BUILD)/5_2_scan.odb
$(FLOW_BUILD)/6_groute.hash: $(FLOW_BUILD)/5_3_place.odb

# Run a stage and keep its log; a failed stage leaves no database behind
$(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,$(STAGES))): $(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.hash
	@echo "flow: stage $*"
	@rm -f $@
	@start=$$(date +%s); \
	 $(PNR) -exit -threads $(LAYOUT_THREADS) $(SCRIPT_$*) > $(FLOW_BUILD)/$*.log 2>&1; status=$$?; \
	 echo "flow: stage $* took $$(( $$(date +%s) - start )) s, exit $$status"; \
	 if [ $$status -ne 0 ] || [ ! -f $@ ]; then tail -20 $(FLOW_BUILD)/$*.log; rm -f $@; exit 1; fi

# Netlists for equivalence, written with their stages
$(FLOW_BUILD)/5_2_scan.v: $(FLOW_BUILD)/5_2_scan.odb
	@test -f $@
$(FLOW_BUILD)/5_3_place.v: $(FLOW_BUILD)/5_3_place.odb
	@test -f $@

.SECONDARY: $(addprefix $(FLOW_BUILD)/,$(addsuffix .hash,$(STAGES)))

# Draw the placed layout and the global-route congestion
$(PICTURE_DIR)/layout_placed.png: flow/picture.tcl flow/config.tcl $(FLOW_BUILD)/5_3_place.odb $(FLOW_BUILD)/6_groute.odb
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(PICTURE_DIR) timeout 600 openroad -no_splash -exit flow/picture.tcl \
	  > $(FLOW_BUILD)/pictures.log 2>&1 || { tail -20 $(FLOW_BUILD)/pictures.log; exit 1; }
	@test -s $(PICTURE_DIR)/layout_placed.png && test -s $(PICTURE_DIR)/layout_congestion.png
	@echo "flow: pictures in $(PICTURE_DIR)"

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/5_3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/5_3_place.def --config flow/config.tcl

# Show that the check rejects a macro in the wrong orientation
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad_orientation.def \
	    > $(FLOW_BUILD)/check_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a mirrored C1 macro"; exit 1; fi
	@grep "FAIL macro orientation" $(FLOW_BUILD)/check_bad.log
	@echo "check-floorplan-bad: the mirrored C1 macro was rejected"

clean:
	rm -rf $(FLOW_BUILD)

# Check the placed design's constraints, macros and supplies
check-placed: $(FLOW_BUILD)/5_3_place.odb
	$(PNR) -exit -threads $(LAYOUT_THREADS) flow/check_placed.tcl > $(FLOW_BUILD)/check_placed.log 2>&1 \
	  || { grep "check:" $(FLOW_BUILD)/check_placed.log; exit 1; }
	@grep "check:" $(FLOW_BUILD)/check_placed.log

# Show that the check rejects a design with an unclocked domain
check-placed-bad: $(FLOW_BUILD)/5_3_place.odb
	@if FLOW_SDC=tests/cases/flow_sdc_without_hclk.sdc $(PNR) -exit -threads $(LAYOUT_THREADS) \
	    flow/check_placed.tcl > $(FLOW_BUILD)/check_placed_bad.log 2>&1; then \
	  echo "check-placed-bad: the check passed a design with hclk unclocked"; exit 1; fi
	@grep "FAIL unconstrained" $(FLOW_BUILD)/check_placed_bad.log
	@echo "check-placed-bad: the unclocked domain was rejected"
