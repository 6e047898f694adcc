# Simulator checks: reset X check and scan shift

SIM_RUN ?= tools/poppy_sim.sh

# Reset X check on the RTL and the synthesized netlist
XCHECK_DIR     ?= build/xcheck
XCHECK_NETLIST ?= build/synth/thrymr_mxd.v

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-bad
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	python3 scripts/xcheck.py --simulator $(SIM_RUN) --work $(XCHECK_DIR)/rtl

xcheck-netlist: $(XCHECK_NETLIST)
	python3 scripts/xcheck.py --simulator $(SIM_RUN) --work $(XCHECK_DIR)/netlist --netlist $(XCHECK_NETLIST)

# Show that an output left unreset in a copy of the RTL is caught
xcheck-bad:
	@mkdir -p $(XCHECK_DIR)
	@if python3 scripts/xcheck.py --simulator $(SIM_RUN) --work $(XCHECK_DIR)/bad --plant-fault \
	    > $(XCHECK_DIR)/bad.log 2>&1; then \
	  cat $(XCHECK_DIR)/bad.log; echo "xcheck-bad: the check passed an unreset arr_cmd_valid"; exit 1; fi
	@grep -m 3 "arr_cmd_valid is x" $(XCHECK_DIR)/bad.log
	@echo "xcheck-bad: the unreset arr_cmd_valid was caught"

# Scan shift through every chain of a layout netlist. The placed netlist
# carries the stitch's order; the clock-tree stage orders the chains again,
# and scan_chains.txt gives that order for the final netlist.
SCAN_DIR     ?= build/scan
SCAN_NETLIST ?= build/flow/5_3_place.v
SCAN_CHAINS  ?= build/flow/5_2_scan.chains
SCAN_BAD_CHAIN ?= 5

.PHONY: scan-shift scan-shift-bad
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift.py --simulator $(SIM_RUN) --work $(SCAN_DIR)/run \
	  --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# Show that an open SI and a bypassed flop are each caught
scan-shift-bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)
	@for fault in cut skip; do \
	  if python3 scripts/scan_shift.py --simulator $(SIM_RUN) --work $(SCAN_DIR)/$$fault \
	      --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --$$fault-chain $(SCAN_BAD_CHAIN) \
	      > $(SCAN_DIR)/$$fault.log 2>&1; then \
	    cat $(SCAN_DIR)/$$fault.log; echo "scan-shift-bad: the check passed chain $(SCAN_BAD_CHAIN) with a $$fault"; exit 1; fi; \
	  grep -q "FAIL chains $(SCAN_BAD_CHAIN) (" $(SCAN_DIR)/$$fault.log || { \
	    cat $(SCAN_DIR)/$$fault.log; echo "scan-shift-bad: the $$fault was not reported on chain $(SCAN_BAD_CHAIN) alone"; exit 1; }; \
	  grep -E "^ +$(SCAN_BAD_CHAIN) " $(SCAN_DIR)/$$fault.log; \
	  echo "scan-shift-bad: the $$fault on chain $(SCAN_BAD_CHAIN) was caught"; \
	done

# Bench runs on patched copies
BENCH_SIM         ?= $(SIM_RUN)
BENCH_SIM_MODELS  ?= tests/models/icg_model.v $(sort $(wildcard macros/*.v))
BENCH_SIM_THREADS ?= 4

bench-bad bench-survivors bench-misses: export SIM_THREADS = $(BENCH_SIM_THREADS)
