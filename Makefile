# Brooklime-VFE build

TOP := vfe
LANES ?= 2
RTL := $(sort $(wildcard rtl/*.v))
SIM_MODELS := $(sort $(wildcard tb/models/*.v))

# Slow corner views, cells of each flavor and then the SRAMs
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAMS := fakeram7_256x34 fakeram_256x128 fakeram7_256x32
SLOW_LIBS := $(foreach vt,LVT SLVT RVT, \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach sram,$(SRAMS),$(KIT_LIB)/$(sram).lib)

.DEFAULT_GOAL := synth
.PHONY: synth lint bench equiv clean FORCE

# Rewrite a stamp only when the hash of its inputs or settings changes, so that file dates never redo a stage
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include scripts/setup_correlation.mk
-include scripts/power_table.mk

FORCE:

# Synthesis
SYNTH_DIR := build/synth
SYNTH_SDC := constraints/vfe_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/vfe_synth.v

$(SYNTH_DIR)/synth.stamp: $(RTL) constraints/vfe_common.sdc $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call content_stamp,LANES=$(LANES) $(SLOW_LIBS) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	$(synth_recipe)

synth: $(SYNTH_NETLIST)

# Equivalence of a netlist with the RTL, the synthesized one unless NETLIST names another
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := build/equiv

equiv: $(SYNTH_NETLIST) $(NETLIST)
	$(equiv_recipe)

# Lint
lint:
	verilator --lint-only -GLANES=$(LANES) --top-module $(TOP) $(RTL) $(SIM_MODELS)

# Testbench runs
bench:
	bash tb/run_bench.sh

# Build outputs, the layout's and sign-off's included
clean::
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(FLOW_DIR) build/signoff

# Unit testbenches
UNITS := point_in quant_lane hash_insert valid_bits sort_segment acc_file written_flags sector_ctrl encoder bb_port cfg cfg_bound status \
  reset_sweep

unit:
	@for unit in $(UNITS); do echo "Unit $$unit"; bash tb/unit/run_$$unit.sh || exit 1; done

# Sign-off checks on the sources and on the placed design
SIGNOFF_CONFIG := signoff/vfe.toml

function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

early: $(FLOW_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -D layout=$(FLOW_LAYOUT_DIR) --early $(FLOW_PLACED_DEF) --out build/signoff/early

# Gate on the flow's final figures: slack, router DRC, unrouted nets, placement and supplies
FLOW_SUMMARY := $(FLOW_DIR)/reports/summary.txt

$(FLOW_SUMMARY): $(FLOW_FINAL_DB) $(FLOW_FINAL_SPEF) scripts/flow_summary.tcl
	@rm -f $@.new
	@for scene in "func slow" "func fast" "shift slow" "shift fast"; do set -- $$scene; \
	  echo "Summary of $$1 at the $$2 corner"; \
	  SUMMARY_MODE=$$1 SUMMARY_CORNER=$$2 SUMMARY_OUT=$@.new SUMMARY_DB=$(FLOW_FINAL_DB) SUMMARY_SPEF=$(FLOW_FINAL_SPEF) \
	    $(PNR) -exit -no_splash -threads $(FLOW_THREADS) scripts/flow_summary.tcl \
	    > $(FLOW_DIR)/logs/summary_$$1_$$2.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/summary_$$1_$$2.log; exit 1; }; \
	done
	@grep -E "^router_violations " $(FLOW_DIR)/reports/eco.txt >> $@.new
	@mv $@.new $@

check-flow: $(FLOW_SUMMARY)
	python3 scripts/check_flow.py --summary $(FLOW_SUMMARY) --pending signoff/pending

check-flow-selftest:
	python3 scripts/check_flow.py --self-test

# Continuous integration
# Run sign-off's function checks on four cores beside the layout flow, which
# takes eight, so that CI stays near half an hour.
CI_LAYOUT := synth flow-final flow-gds check-floorplan check-floorplan-selftest early check-flow check-flow-selftest \
  equiv-final scan-shift scan-shift-selftest reset-x reset-x-selftest

ci: lint unit
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory function-checks > build/signoff/function-checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$checks; function=$$?; \
	echo "Function checks (sign-off's lock, design, bench, coverage and mutants)"; \
	cat build/signoff/function-checks.log; \
	echo "ci: layout and own checks exit $$layout, function checks exit $$function"; \
	test $$layout -eq 0 && test $$function -eq 0

ci-layout: $(CI_LAYOUT)

# Whole sign-off from the sources: the layout to the GDS, the project's own checks and the hand-off views with their
# checks, then every check of the sign-off command (RECORD=1 records the run, RELEASE=1 adds the release bars)
SIGNOFF_JOBS ?= 4

signoff: flow-gds
	@status=0; for check in check-floorplan check-flow flow-reports equiv-final scan-shift reset-x check-views check-views-selftest; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(FLOW_LAYOUT_DIR) -j $(SIGNOFF_JOBS) --out build/signoff/vfe \
	  $(if $(RECORD),--record) $(if $(RELEASE),--release) || status=1; \
	exit $$status

# Tool and check times of a sign-off run, for its record
SIGNOFF_RUN ?= build/signoff/vfe

signoff-times:
	python3 scripts/signoff_times.py $(SIGNOFF_RUN)

# DRC windows that several draws judged together, from their sign-off output folders (each FOLDER or LABEL=FOLDER),
# added to the committed list of windows judged before (DRC_KNOWN), and written to DRC_LIST where it is set; the
# windows not judged are counted over the SRAMs' footprints in the final DEF
DRC_RUNS ?= build/signoff/vfe
DRC_KNOWN ?= runs/drc_windows.csv

drc-windows:
	$(PYTHON) scripts/drc_windows.py $(if $(DRC_KNOWN),--known $(DRC_KNOWN)) $(if $(DRC_LIST),--list $(DRC_LIST)) \
	  --def $(FLOW_FINAL_DEF) $(foreach sram,$(SRAMS),--lef $(KIT_DIR)/lef/$(sram).lef) $(DRC_RUNS)

# Equivalence of the last netlist of the flow with the RTL
equiv-final: $(FLOW_FINAL_NETLIST)
	$(MAKE) equiv NETLIST=$(FLOW_FINAL_NETLIST)

.PHONY: unit function-checks early ci ci-layout signoff check-flow check-flow-selftest equiv-final drc-windows signoff-times

# Scan shift through every chain of the routed netlist
SCAN_DIR := build/scan
SCAN_CHAINS := $(FLOW_DIR)/reports/scan_chains.txt

scan-shift: $(FLOW_FINAL_NETLIST)
	bash scripts/scan_shift.sh $(FLOW_FINAL_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)

# Bypass one register of chain 7, so the shift check must fail
scan-shift-selftest: $(FLOW_FINAL_NETLIST)
	@mkdir -p $(SCAN_DIR)/selftest
	python3 scripts/scan_cut.py $(FLOW_FINAL_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/selftest/cut.v --chain 7 --position 1000
	@if bash scripts/scan_shift.sh $(SCAN_DIR)/selftest/cut.v $(SCAN_CHAINS) $(SCAN_DIR)/selftest; then \
	  echo "scan-shift-selftest: FAIL (the bypassed chain passed)"; exit 1; \
	else \
	  echo "scan-shift-selftest: PASS (the bypassed chain was caught)"; \
	fi

# Four-state reset simulation of the RTL and the synthesized netlist
RESET_X_DIR := build/reset_x

reset-x: $(SYNTH_NETLIST)
	SIM_RUN="$(FOUR_STATE_SIM)" bash scripts/reset_x.sh rtl rtl $(RESET_X_DIR)/rtl
	SIM_RUN="$(FOUR_STATE_SIM)" bash scripts/reset_x.sh netlist $(SYNTH_NETLIST) $(RESET_X_DIR)/netlist

# Remove the reset term of one clock gate, so the reset check must fail
reset-x-selftest:
	bash scripts/reset_x_patch.sh $(RESET_X_DIR)/selftest/rtl
	@if SIM_RUN="$(FOUR_STATE_SIM)" bash scripts/reset_x.sh rtl $(RESET_X_DIR)/selftest/rtl $(RESET_X_DIR)/selftest; then \
	  echo "reset-x-selftest: FAIL (the patched RTL passed)"; exit 1; \
	else \
	  echo "reset-x-selftest: PASS (the patched RTL was caught)"; \
	fi

.PHONY: scan-shift scan-shift-selftest reset-x reset-x-selftest
