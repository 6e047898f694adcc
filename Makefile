# Thrymr-MXD build

include tools/tools.mk
include tools/sim.mk

FLOW_BUILD     ?= build/flow
NETLIST        ?= $(SYNTH_NETLIST)
FLOW_SDC       ?= constraints/$(DESIGN)_flow.sdc
LAYOUT_THREADS ?= 8
PICTURE_DIR    ?= runs

export FLOW_BUILD NETLIST FLOW_SDC

FLOW_COMMON := flow/config.tcl flow/setup.tcl $(FLOW_OPTIONS_HOOK)

# Stage inputs; a stage reruns when the content of one of them changes
INPUTS_1_floorplan       := $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl $(NETLIST)
INPUTS_2_macros          := $(FLOW_COMMON) flow/macros.tcl $(FLOW_BUILD)/1_floorplan.odb
INPUTS_3_pdn             := $(FLOW_COMMON) flow/pdn.tcl $(FLOW_BUILD)/2_macros.odb
INPUTS_4_pins            := $(FLOW_COMMON) flow/pins.tcl $(FLOW_BUILD)/3_pdn.odb
INPUTS_5_1_global_place  := $(FLOW_COMMON) flow/global_place.tcl $(SDC_FILES) $(FLOW_BUILD)/4_pins.odb
INPUTS_5_2_scan          := $(FLOW_COMMON) flow/scan_stitch.tcl $(FLOW_BUILD)/5_1_global_place.odb
INPUTS_5_3_rows          := $(FLOW_COMMON) flow/rows.tcl $(SDC_FILES) $(FLOW_BUILD)/5_2_scan.odb
INPUTS_5_3_place         := $(FLOW_COMMON) flow/place.tcl $(SDC_FILES) $(FLOW_BUILD)/5_3_rows.odb
INPUTS_6_groute          := $(FLOW_COMMON) flow/groute.tcl $(SDC_FILES) $(FLOW_BUILD)/5_3_place.odb

SCRIPT_1_floorplan      := flow/floorplan.tcl
SCRIPT_2_macros         := flow/macros.tcl
SCRIPT_3_pdn            := flow/pdn.tcl
SCRIPT_4_pins           := flow/pins.tcl
SCRIPT_5_1_global_place := flow/global_place.tcl
SCRIPT_5_2_scan         := flow/scan_stitch.tcl
SCRIPT_5_3_rows         := flow/rows.tcl
SCRIPT_5_3_place        := flow/place.tcl
SCRIPT_6_groute         := flow/groute.tcl

STAGES := 1_floorplan 2_macros 3_pdn 4_pins 5_1_global_place 5_2_scan 5_3_rows 5_3_place 6_groute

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
$(FLOW_BUILD)/5_3_rows.hash: $(FLOW_BUILD)/5_2_scan.odb
$(FLOW_BUILD)/5_3_place.hash: $(FLOW_BUILD)/5_3_rows.odb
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
$(FLOW_BUILD)/5_2_scan.chains: $(FLOW_BUILD)/5_2_scan.odb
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

# Show that the check rejects a macro in the wrong orientation, a die off the
# frozen outline and a utilization over the ceiling
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad_orientation.def \
	    > $(FLOW_BUILD)/check_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a mirrored C1 macro"; exit 1; fi
	@grep "FAIL macro orientation" $(FLOW_BUILD)/check_bad.log
	@grep "FAIL outline" $(FLOW_BUILD)/check_bad.log
	@echo "check-floorplan-bad: the mirrored C1 macro and the 194.67 um die were rejected"
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad_orientation.def \
	    --config tests/cases/floorplan_low_ceiling.tcl > $(FLOW_BUILD)/check_bad_ceiling.log 2>&1; \
	  then echo "check-floorplan-bad: the check passed a utilization over its ceiling"; exit 1; fi
	@grep "FAIL utilization" $(FLOW_BUILD)/check_bad_ceiling.log
	@echo "check-floorplan-bad: the utilization over a 30% ceiling was rejected"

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

# Clock tree, routing and the final layout
FINISH_COMMON  := $(FLOW_COMMON) flow/config_finish.tcl flow/corners.tcl $(FLOW_ESTIMATE_HOOK)
FINISH_STAGES  := 7_cts 8_route 9_final
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE     ?= python3
GDS_ALLOW_EMPTY ?= fakeram.*|fakeregfile.*

INPUTS_7_cts   := $(FINISH_COMMON) flow/cts.tcl flow/scan_order.tcl $(SDC_FILES) $(FLOW_BUILD)/5_3_place.odb $(FLOW_BUILD)/5_2_scan.chains
INPUTS_8_route := $(FINISH_COMMON) flow/route.tcl flow/clock_repeaters.tcl $(SDC_FILES) $(FLOW_BUILD)/7_cts.odb
INPUTS_8_extract := flow/config.tcl flow/config_finish.tcl $(FLOW_OPTIONS_HOOK) flow/extract.tcl $(FLOW_BUILD)/8_route.def
INPUTS_9_final := $(FINISH_COMMON) flow/finish.tcl flow/hold_eco.tcl $(SDC_FILES) \
                  $(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/8_route.spef

SCRIPT_7_cts   := flow/cts.tcl
SCRIPT_8_route := flow/route.tcl
SCRIPT_9_final := flow/finish.tcl

.PHONY: cts route final gds views clock-report clock-levels own-checks own-checks-bad signoff

cts: $(FLOW_BUILD)/7_cts.odb
route: $(FLOW_BUILD)/8_route.odb
final: $(FLOW_BUILD)/final.def
gds: $(FLOW_BUILD)/final.gds
views: $(FLOW_BUILD)/views/$(DESIGN)_slow.lib $(FLOW_BUILD)/views/$(DESIGN)_fast.lib
clock-report: $(FLOW_BUILD)/clock_report.txt
clock-levels: $(FLOW_BUILD)/clock_levels.txt

$(FLOW_BUILD)/7_cts.hash: $(FLOW_BUILD)/5_3_place.odb
$(FLOW_BUILD)/8_route.hash: $(FLOW_BUILD)/7_cts.odb
$(FLOW_BUILD)/8_extract.hash: $(FLOW_BUILD)/8_route.def
$(FLOW_BUILD)/9_final.hash: $(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/8_route.spef

$(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,$(FINISH_STAGES))): $(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.hash
	@echo "flow: stage $*"
	@rm -f $@
	@start=$$(date +%s); \
	 $(PNR) -exit -threads $(LAYOUT_THREADS) $(SCRIPT_$*) > $(FLOW_BUILD)/$*.log 2>&1; status=$$?; \
	 echo "flow: stage $* took $$(( $$(date +%s) - start )) s, exit $$status"; \
	 if [ $$status -ne 0 ] || [ ! -f $@ ]; then tail -20 $(FLOW_BUILD)/$*.log; rm -f $@; exit 1; fi

.SECONDARY: $(addprefix $(FLOW_BUILD)/,$(addsuffix .hash,$(FINISH_STAGES) 8_extract))

# Extract the routed layout with OpenROAD for the final stage's hold repair.
# The layout tool's own extraction reads some clock branches faster than
# sign-off's, which OpenROAD's matches (runs/hold_final.rst).
$(FLOW_BUILD)/8_route.spef: $(FLOW_BUILD)/8_extract.hash
	@echo "flow: extraction of 8_route"
	@rm -f $@
	@start=$$(date +%s); \
	 openroad -no_splash -exit -threads $(LAYOUT_THREADS) flow/extract.tcl > $(FLOW_BUILD)/8_extract.log 2>&1; status=$$?; \
	 echo "flow: extraction of 8_route took $$(( $$(date +%s) - start )) s, exit $$status"; \
	 if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(FLOW_BUILD)/8_extract.log; rm -f $@; exit 1; fi

# Files written with the final stage
$(FLOW_BUILD)/8_route.def $(FLOW_BUILD)/8_route.hold_cells: $(FLOW_BUILD)/8_route.odb
	@test -f $@
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/9_final.odb
	@test -f $@

# Stream the final layout with the cells' layouts; the SRAM views have none
define merge_gds
	@rm -f $@
	@start=$$(date +%s); \
	 $(PYTHON_EXE) scripts/gds_merge.py --def $(@D)/final.def --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	   --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	   $(foreach vt,L R SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	   --lef $(ASAP7_DIR)/lef/fakeram7_64x256.lef --lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef \
	   $(foreach vt,L R SL,--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	   --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@ > $(@D)/gds.log 2>&1; status=$$?; \
	 echo "flow: gds of $(@D) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	 if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(@D)/gds.log; rm -f $@; exit 1; fi
endef

$(FLOW_BUILD)/final.gds: scripts/gds_merge.py $(FLOW_BUILD)/final.def
	$(merge_gds)

# Timing views, one session a corner, and the abstract
$(FLOW_BUILD)/views/$(DESIGN)_%.lib: flow/views.tcl flow/config_finish.tcl $(SDC_FILES) $(FLOW_BUILD)/final.spef
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$(date +%s); \
	 VIEW_CORNER=$* $(PNR) -exit -threads $(LAYOUT_THREADS) flow/views.tcl > $(FLOW_BUILD)/views_$*.log 2>&1; status=$$?; \
	 echo "flow: $* views took $$(( $$(date +%s) - start )) s, exit $$status"; \
	 if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(FLOW_BUILD)/views_$*.log; rm -f $@; exit 1; fi

# Clock latencies, skew and slew at both corners on the extracted layout.
# CLOCK_PARASITICS names a folder of sign-off's SS.spef and FF.spef to time
# on in place of the flow's own extraction.
CLOCK_PARASITICS ?=
$(FLOW_BUILD)/clock_report.txt: scripts/clock_report.tcl $(FINISH_COMMON) $(SDC_FILES) $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef \
    $(if $(CLOCK_PARASITICS),$(CLOCK_PARASITICS)/SS.spef $(CLOCK_PARASITICS)/FF.spef)
	@rm -f $@
	@$(if $(CLOCK_PARASITICS),CLOCK_REPORT_PARASITICS=$(CLOCK_PARASITICS)) \
	  $(PNR) -exit -threads $(LAYOUT_THREADS) scripts/clock_report.tcl > $(FLOW_BUILD)/clock_report.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/clock_report.log; rm -f $@; exit 1; }
	@test -s $@

# Buffers, clock gates and clock pins at each level of the clk tree, and
# the mean clock arrival of the row registers at both corners
$(FLOW_BUILD)/clock_levels.txt: scripts/clock_levels.tcl $(FINISH_COMMON) $(SDC_FILES) $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef
	@rm -f $@
	@$(PNR) -exit -threads $(LAYOUT_THREADS) scripts/clock_levels.tcl > $(FLOW_BUILD)/clock_levels.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/clock_levels.log; rm -f $@; exit 1; }
	@test -s $@
	@cat $@

# Repeater cell and pitch of the planned row and select trees, from the
# slow-corner Liberty and the platform's layer resistance and capacitance
# Signal wire values weighted by the routed length on each layer
WIRE_RC_DEF ?= $(FLOW_BUILD)/final.def
.PHONY: wire-rc
wire-rc:
	@python3 scripts/wire_rc.py --def $(WIRE_RC_DEF) --set-rc $(ASAP7_DIR)/setRC.tcl

.PHONY: repeater-pitch
repeater-pitch:
	@python3 scripts/repeater_pitch.py \
	  --liberty $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz --set-rc $(ASAP7_DIR)/setRC.tcl \
	  --cells BUFx2_ASAP7_75t_R,BUFx3_ASAP7_75t_R,BUFx4_ASAP7_75t_R,BUFx4f_ASAP7_75t_R,BUFx5_ASAP7_75t_R,BUFx6f_ASAP7_75t_R,BUFx8_ASAP7_75t_R

# Slack into and out of each SRAM beside its clock offset, for the offset bound
.PHONY: sram-paths
sram-paths: $(FLOW_BUILD)/sram_paths.txt
$(FLOW_BUILD)/sram_paths.txt: scripts/sram_paths.tcl $(FINISH_COMMON) $(SDC_FILES) $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef \
    $(if $(CLOCK_PARASITICS),$(CLOCK_PARASITICS)/SS.spef $(CLOCK_PARASITICS)/FF.spef)
	@rm -f $@
	@$(if $(CLOCK_PARASITICS),SRAM_PATHS_PARASITICS=$(CLOCK_PARASITICS)) \
	  $(PNR) -exit -threads $(LAYOUT_THREADS) scripts/sram_paths.tcl > $(FLOW_BUILD)/sram_paths.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/sram_paths.log; rm -f $@; exit 1; }
	@cat $@

# Worst port hold with the budgets' reference register chosen before and after
# the parasitics are read, on the flow's or on sign-off's extraction
.PHONY: hold-reference
hold-reference: $(FLOW_BUILD)/hold_reference.txt
$(FLOW_BUILD)/hold_reference.txt: scripts/hold_reference.tcl $(FINISH_COMMON) $(SDC_FILES) $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef \
    $(if $(CLOCK_PARASITICS),$(CLOCK_PARASITICS)/SS.spef $(CLOCK_PARASITICS)/FF.spef)
	@rm -f $@
	@$(if $(CLOCK_PARASITICS),HOLD_REFERENCE_PARASITICS=$(CLOCK_PARASITICS)) FLOW_SDC=constraints/$(DESIGN)_func.sdc \
	  $(PNR) -exit -threads $(LAYOUT_THREADS) scripts/hold_reference.tcl > $(FLOW_BUILD)/hold_reference.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/hold_reference.log; rm -f $@; exit 1; }
	@cat $@

# Threshold-voltage, hold-buffer and clock targets on the final layout.
# Utilization is the specification's on the placed design, which
# check-floorplan holds; the routed figure is printed for the record.
own-checks: $(FLOW_BUILD)/8_route.def $(FLOW_BUILD)/8_route.hold_cells $(FLOW_BUILD)/final.def $(FLOW_BUILD)/clock_report.txt
	@python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/8_route.def --config flow/config.tcl | grep "utilization" \
	  | sed 's/^[A-Z]* utilization/routed utilization (not judged)/'
	python3 scripts/check_targets.py --def $(FLOW_BUILD)/final.def --config flow/config_finish.tcl \
	  --hold-cells $(FLOW_BUILD)/8_route.hold_cells --clock-report $(FLOW_BUILD)/clock_report.txt

# Show that the target check rejects too much SLVT, too many hold buffers, listed
# or not, and a wide clock
own-checks-bad:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/check_targets.py --def tests/cases/targets_bad.def --config flow/config_finish.tcl \
	    --hold-cells tests/cases/targets_bad.hold_cells --clock-report tests/cases/clock_report_bad.txt \
	    > $(FLOW_BUILD)/targets_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/targets_bad.log; echo "own-checks-bad: the check passed a bad layout"; exit 1; fi
	@for item in "slvt share" "hold buffers" "clk slow skew" "clk fast slew" "hclk fast" "clock nets fast slew"; do \
	  grep "^FAIL $$item" $(FLOW_BUILD)/targets_bad.log || { \
	    cat $(FLOW_BUILD)/targets_bad.log; echo "own-checks-bad: no failure on $$item"; exit 1; }; \
	done
	@if python3 scripts/check_targets.py --def tests/cases/targets_bad.def --config flow/config_finish.tcl \
	    --hold-cells tests/cases/targets_bad_unlisted.hold_cells --clock-report tests/cases/clock_report_bad.txt \
	    > $(FLOW_BUILD)/targets_bad_unlisted.log 2>&1; then \
	  cat $(FLOW_BUILD)/targets_bad_unlisted.log; echo "own-checks-bad: the check passed a bad layout"; exit 1; fi
	@grep "^FAIL hold buffers: 0 of 1 listed remain and 1 unlisted" $(FLOW_BUILD)/targets_bad_unlisted.log || { \
	  cat $(FLOW_BUILD)/targets_bad_unlisted.log; echo "own-checks-bad: an unlisted hold buffer was not counted"; exit 1; }
	@echo "own-checks-bad: each planted miss was rejected"

include eco/eco.mk

# Rebuild A0 to GDS, run its sign-off and own checks, then the same for the
# B0 ECO on A0's routed layout, each step timed. A step after a failed
# layout of its level is not run and counts as failed.
SIGNOFF_STEPS   := layout sign-off xcheck scan-shift check-floorplan own-checks \
                   b0-layout b0-sign-off b0-equiv b0-scan-shift b0-own-checks
SIGNOFF_SUMMARY := $(FLOW_BUILD)/signoff_summary.txt

# Sign-off needs about 36 GB at four jobs on a block of this size.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_JOBS    ?= 4
SIGNOFF_FLAGS   ?=

signoff:
	@mkdir -p $(FLOW_BUILD)
	@: > $(SIGNOFF_SUMMARY); status=0; layout=PASS; b0_layout=PASS; \
	 for step in $(SIGNOFF_STEPS); do \
	   case $$step in \
	     layout) command="$(MAKE) gds views" ;; \
	     sign-off) command="$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	     xcheck) command="$(MAKE) xcheck" ;; \
	     scan-shift) command="$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_BUILD)/final.v SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt" ;; \
	     check-floorplan) command="$(MAKE) check-floorplan" ;; \
	     own-checks) command="$(MAKE) own-checks CLOCK_PARASITICS=build/signoff/$(DESIGN)/parasitics" ;; \
	     b0-layout) command="$(MAKE) b0" ;; \
	     b0-sign-off) command="$(SIGNOFF) run signoff/$(DESIGN)_b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	     b0-equiv) command="$(MAKE) equiv-b0" ;; \
	     b0-scan-shift) command="$(MAKE) scan-shift SCAN_DIR=build/scan_b0 SCAN_NETLIST=$(B0_BUILD)/final.v SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt" ;; \
	     b0-own-checks) command="$(MAKE) b0-own-checks CLOCK_PARASITICS=build/signoff/$(DESIGN)_b0/parasitics" ;; \
	   esac; \
	   if [ $$layout = FAIL ] || { [ $$b0_layout = FAIL ] && [ $${step#b0-} != $$step ]; }; then \
	     echo "signoff: $$step NOT RUN, the layout failed" | tee -a $(SIGNOFF_SUMMARY); status=1; continue; fi; \
	   echo "signoff: $$step: $$command"; \
	   start=$$(date +%s); \
	   if $$command > $(FLOW_BUILD)/signoff_$$step.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	   [ $$step = layout ] && layout=$$result; \
	   [ $$step = b0-layout ] && b0_layout=$$result; \
	   echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s, log $(FLOW_BUILD)/signoff_$$step.log" \
	     | tee -a $(SIGNOFF_SUMMARY); \
	 done; \
	 exit $$status

# Run the protocol model checks, outside CI
.PHONY: model
model:
	bash model/run_models.sh

# Count what the B0 limits would call for on the routed A0 layout
.PHONY: b0-margins
b0-margins: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef
	@$(PNR) -exit -threads $(LAYOUT_THREADS) scripts/b0_margins.tcl > $(FLOW_BUILD)/b0_margins.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/b0_margins.log; exit 1; }
	@grep "^b0:" $(FLOW_BUILD)/b0_margins.log

# Draw the routed layout
.PHONY: picture-routed
picture-routed: $(PICTURE_DIR)/layout_routed.png

$(PICTURE_DIR)/layout_routed.png: flow/picture_routed.tcl flow/config.tcl $(FLOW_BUILD)/8_route.odb
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(PICTURE_DIR) timeout 600 openroad -no_splash -exit flow/picture_routed.tcl \
	  > $(FLOW_BUILD)/picture_routed.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture_routed.log; exit 1; }
	@test -s $@

# Cell growth and hand-off views, from finished layouts only
.PHONY: cell-growth power-by-cause handoff

# Standard-cell power of a signed-off layout by cause, from sign-off's
# per-instance power report of that layout
POWER_REPORT ?= build/signoff/$(DESIGN)/power/instances.tsv
power-by-cause:
	@for file in $(FLOW_BUILD)/final.def $(FLOW_BUILD)/8_route.hold_cells $(NETLIST) $(POWER_REPORT); do \
	  test -s $$file || { echo "power-by-cause: $$file is missing"; exit 1; }; done
	@python3 scripts/power_by_cause.py --def $(FLOW_BUILD)/final.def --netlist $(NETLIST) \
	  --hold-cells $(FLOW_BUILD)/8_route.hold_cells --power $(POWER_REPORT)

# Account for the cells that layout added to the synthesized netlist
CELL_GROWTH_DIR ?= build/cell_growth

cell-growth:
	@for file in $(FLOW_BUILD)/final.def $(FLOW_BUILD)/7_cts.hold_cells $(FLOW_BUILD)/8_route.hold_cells $(NETLIST); do \
	  test -s $$file || { echo "cell-growth: $$file is missing; build the layout first"; exit 1; }; done
	@mkdir -p $(CELL_GROWTH_DIR)
	@python3 scripts/cell_growth.py --def $(FLOW_BUILD)/final.def --netlist $(NETLIST) \
	  --hold-cells $(FLOW_BUILD)/8_route.hold_cells --tree-hold-cells $(FLOW_BUILD)/7_cts.hold_cells \
	  --hold-ends 8 --row-buses 12 --repeater-pitch 50 --repeater-pitch 100 \
	  --csv $(CELL_GROWTH_DIR)/cell_growth.csv > $(CELL_GROWTH_DIR)/cell_growth.txt 2>&1; status=$$?; \
	 cat $(CELL_GROWTH_DIR)/cell_growth.txt; exit $$status

# Hand-off set of one stepping: GDS, abstract, timing models at SS, TT and FF,
# netlist, parasitics, the modes' constraints and a manifest. It reads the
# final files of the stepping's layout and never builds them, so that a
# changed layout script cannot start a layout run from here.
HANDOFF_LEVEL   ?= a0
HANDOFF_SOURCE  ?= $(if $(filter b0,$(HANDOFF_LEVEL)),$(or $(B0_BUILD),build/b0),$(FLOW_BUILD))
HANDOFF_DIR     ?= build/handoff/$(HANDOFF_LEVEL)
HANDOFF_MODES   ?= $(if $(filter b0,$(HANDOFF_LEVEL)),$(DESIGN)_b0_func $(DESIGN)_b0_shift,$(DESIGN)_func $(DESIGN)_shift)
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_FINAL   := final.def final.gds final.v final.spef 9_final.odb
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_STAMP   := $(HANDOFF_WORK)/final_files.txt
HANDOFF_MODEL   := $(HANDOFF_DIR)/$(firstword $(HANDOFF_MODES))_model.sdc
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(firstword $(subst :, ,$(corner))).lib)
HANDOFF_FILES   := $(addprefix $(HANDOFF_DIR)/$(DESIGN).,gds v spef lef) $(HANDOFF_LIBS) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc) $(HANDOFF_MODEL)

handoff: $(HANDOFF_FILES)
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --level $(HANDOFF_LEVEL) --source $(HANDOFF_SOURCE) \
	  $(addprefix --mode ,$(HANDOFF_MODES)) $(addprefix --corner ,$(HANDOFF_CORNERS))

# Note the final files' sizes and dates, and rewrite the note only when they change
$(HANDOFF_STAMP): FORCE
	@case "$(HANDOFF_LEVEL)" in a0|b0) ;; *) echo "handoff: HANDOFF_LEVEL is a0 or b0, not $(HANDOFF_LEVEL)"; exit 1 ;; esac
	@for file in $(addprefix $(HANDOFF_SOURCE)/,$(HANDOFF_FINAL)); do \
	  test -s $$file || { echo "handoff: $$file is missing; build the $(HANDOFF_LEVEL) layout first"; exit 1; }; done
	@mkdir -p $(@D)
	@stat -L -c '%n %s %Y' $(addprefix $(HANDOFF_SOURCE)/,$(HANDOFF_FINAL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: final files of $(HANDOFF_SOURCE) changed"; fi

# Copy the layout, netlist and parasitics
$(addprefix $(HANDOFF_DIR)/$(DESIGN).,gds v spef): $(HANDOFF_DIR)/$(DESIGN).%: $(HANDOFF_STAMP)
	@cp $(HANDOFF_SOURCE)/final.$* $@.part && mv $@.part $@
	@echo "handoff: $@ from $(HANDOFF_SOURCE)/final.$*"

# Write each mode flat on the final layout; the first mode also gives the models' constraints
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc): $(HANDOFF_DIR)/%.sdc: constraints/%.sdc \
    flow/handoff_sdc.tcl $(FINISH_COMMON) $(SDC_FILES) $(HANDOFF_STAMP)
	@rm -f $@ $(if $(filter $*,$(firstword $(HANDOFF_MODES))),$(HANDOFF_MODEL))
	@FLOW_BUILD=$(HANDOFF_SOURCE) HANDOFF_SDC=constraints/$*.sdc HANDOFF_OUT=$@ \
	 $(if $(filter $*,$(firstword $(HANDOFF_MODES))),HANDOFF_MODEL_OUT=$(HANDOFF_MODEL)) \
	 $(PNR) -exit -threads $(HANDOFF_THREADS) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$*_sdc.log; rm -f $@; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/$*_sdc.log
$(HANDOFF_MODEL): $(HANDOFF_DIR)/$(firstword $(HANDOFF_MODES)).sdc
	@test -s $@

# Timing models, one session a corner, and the abstract with the first
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(DESIGN)_%.lib: flow/views.tcl $(FINISH_COMMON) $(HANDOFF_MODEL) $(HANDOFF_STAMP)
	@rm -f $@
	@start=$$(date +%s); \
	 VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_DIR) VIEW_SDC=$(HANDOFF_MODEL) FLOW_BUILD=$(HANDOFF_SOURCE) \
	   $(PNR) -exit -threads $(HANDOFF_THREADS) flow/views.tcl > $(HANDOFF_WORK)/views_$*.log 2>&1; status=$$?; \
	 echo "handoff: $* view took $$(( $$(date +%s) - start )) s, exit $$status"; \
	 if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(HANDOFF_WORK)/views_$*.log; rm -f $@; exit 1; fi
$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DIR)/$(DESIGN)_$(firstword $(subst :, ,$(firstword $(HANDOFF_CORNERS)))).lib
	@test -s $@

# Show that bench checks fail on bad inputs, and rerun the surviving mutants
BENCH_BAD_DIR ?= build/bench_bad

.PHONY: bench-bad bench-survivors bench-misses
bench-bad:
	python3 scripts/bench_bad.py --simulator "$(BENCH_SIM)" $(addprefix --model ,$(BENCH_SIM_MODELS)) \
	  --cases tests/cases/bench_bad.json --work $(BENCH_BAD_DIR)

bench-survivors:
	python3 scripts/bench_bad.py --survivors --simulator "$(BENCH_SIM)" $(addprefix --model ,$(BENCH_SIM_MODELS)) \
	  --cases tests/cases/bench_bad.json --work $(BENCH_BAD_DIR)

# Show that each listed miss, a bench section kept out of the bench, still fails
bench-misses:
	python3 scripts/bench_bad.py --misses --simulator "$(BENCH_SIM)" $(addprefix --model ,$(BENCH_SIM_MODELS)) \
	  --cases tests/cases/bench_bad.json --work $(BENCH_BAD_DIR)
