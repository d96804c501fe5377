# Team tools and their command lines

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Versions, folded into the stage stamps
TOOL_VERSIONS = $(shell $(SYNTH) --version; $(EQUIV) --version)

# Router settings for timing a routed layout, sourced by the post-route stages, reports and views
PNR_TIMING_HOOK := tools/pnr_timing.tcl
export FLOW_TIMING_HOOK := $(PNR_TIMING_HOOK)

# Synthesis
SYNTH_SCRIPT ?= tools/synth.tcl

# The script reads its settings from the environment, and the log keeps its notes on cells and slack.
define synth_recipe
@echo "Synthesizing $(TOP) with LANES=$(LANES)"
@SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) LANES=$(LANES) SYNTH_SDC=$(SYNTH_SDC) \
  SYNTH_RTL="$(RTL)" SYNTH_LIBS="$(SLOW_LIBS)" \
  $(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
@grep -E "^(Warning|Note: \[FLOW-04)" $(SYNTH_DIR)/synth.log || true
@cat $(SYNTH_DIR)/report.txt
endef

# Equivalence of a netlist with the RTL
# The checker refuses links and inputs in its working folder, so it runs in the real folder with its inputs in in/.
# The reference and a copy of the netlist both lose scan_out, which the RTL ties low until the chains are stitched.
EQUIV_BUDGET_S ?= 3600

define equiv_recipe
@echo "Checking $(NETLIST) against the RTL"
@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
@echo "Writing the reference"
@$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out --threads 4 \
  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
@perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?)\s*,\s*scan_out\b/$$1/; s/\boutput\s+(\[\d+:0\]\s*)scan_out\s*;/wire $$1scan_out;/' \
  $(NETLIST) > $(EQUIV_DIR)/in/netlist.v
@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
@sed -e 's|@TOP@|$(TOP)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|g' \
  -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,]|]|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
@echo "Running the check, at most $(EQUIV_BUDGET_S) s"
@cd -P $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; \
  status=$$?; grep -E "Verdict" run.log | sed 's/.*Verdict/Verdict/'; \
  if [ $$status -eq 0 ]; then echo "PASS: $(NETLIST) equals the RTL"; else echo "FAIL: the check ended with $$status"; exit 1; fi
endef

# Four-state simulation, for the reset check
FOUR_STATE_SIM ?= $(SIM) sim
