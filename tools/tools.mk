# Tool commands, synthesis and equivalence

# Tools
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck
SIGNOFF ?= signoff

DESIGN      ?= thrymr_mxd
ORDER_DEPTH ?= 16
RTL_FILES   := $(sort $(wildcard rtl/*.sv))
SDC_FILES   := $(wildcard constraints/*.sdc)

# Layout estimate hook, read by the stages on global routes
export FLOW_ESTIMATE_HOOK := tools/pnr_estimates.tcl

# Layout tool options, read by every layout stage
export FLOW_OPTIONS_HOOK := tools/pnr_options.tcl

# Slow-corner Liberty, as synthesis reads it
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA,\
               $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

# Synthesis
SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	@rm -f $(SYNTH_NETLIST)
	@{ $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(ORDER_DEPTH) 2>&1; echo $$? > $(SYNTH_DIR)/synth.rc; } \
	  | tee $(SYNTH_DIR)/synth.log
	@exit $$(cat $(SYNTH_DIR)/synth.rc)

# Equivalence of the RTL with a netlist, in the real folder because eqcheck
# refuses a path through the build link
EQ_DIR       ?= $(shell readlink -f build)/eq
EQ_WALL      ?= 3600
EQ_THREADS   ?= 4
FLOW_BUILD   ?= build/flow
FLOW_NETLIST ?= $(FLOW_BUILD)/5_2_scan.v

# equiv_run NAME NETLIST
define equiv_run
	@rm -rf $(EQ_DIR)/$(1)
	@mkdir -p $(EQ_DIR)/$(1)/in
	@echo "equiv: reference of the RTL at ORDER_DEPTH=$(ORDER_DEPTH)"
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  -G ORDER_DEPTH=$(ORDER_DEPTH) -o $(EQ_DIR)/$(1)/in/ref.v --findings $(EQ_DIR)/$(1)/in/ref.findings $(RTL_FILES)
	python3 tools/equiv_job.py --work $(EQ_DIR)/$(1) --netlist $(2) --reference $(EQ_DIR)/$(1)/in/ref.v \
	  --findings $(EQ_DIR)/$(1)/in/ref.findings $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	  --clock clk --clock hclk --remove-port scan_out --constant scan_en=0 \
	  --hints $(SYNTH_DIR)/stages --wall $(EQ_WALL) --threads $(EQ_THREADS)
	@echo "equiv: $(2) against the RTL"
	cd $(EQ_DIR)/$(1) && $(EQUIV) --config job.yaml
endef

.PHONY: equiv equiv-synth
equiv-synth: $(SYNTH_NETLIST)
	$(call equiv_run,synth,$(SYNTH_NETLIST))

equiv: $(FLOW_NETLIST)
	$(call equiv_run,flow,$(FLOW_NETLIST))

# Fail early when a tool is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(SIGNOFF); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is missing"; exit 1; }; \
	done
	@echo "tools: all found"

# Equivalence of the B0 layout's netlist with the unchanged RTL. B0_BUILD is
# set here too, because the prerequisite is expanded before eco/eco.mk is read.
B0_BUILD ?= build/b0
.PHONY: equiv-b0
equiv-b0: $(B0_BUILD)/final.v
	$(call equiv_run,b0,$(B0_BUILD)/final.v)
