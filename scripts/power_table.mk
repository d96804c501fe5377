# Workload power by class and unit

POWER_RUN ?= build/signoff/vfe
POWER_DIR ?= build/power
POWER_LABEL ?= $(POWER_RUN)
POWER_LIMITS := signoff/vfe.limits.toml
POWER_CLOCKS := clk ring_clk
POWER_FANOUT_LIMIT := $(shell sed -n 's/^set unit_fanout_limit \([0-9]*\)$$/\1/p' flow/settings.tcl)
POWER_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz) \
  $(foreach sram,$(SRAMS),$(KIT_LIB)/$(sram).lib)

# Group one power table: instance rows, netlist, activity, label, output path and, for a sign-off run, its report
define power_table_run
$(PYTHON) scripts/power_table.py table --instances $(1) --netlist $(2) --activity $(3) --label "$(4)" --out $(5) \
  $(if $(6),--report $(6)) --limits $(POWER_LIMITS) --top $(TOP) --fanout-limit $(POWER_FANOUT_LIMIT) \
  $(foreach lib,$(POWER_LIBS),--lib $(lib)) $(foreach sram,$(SRAMS),--sram $(sram)) \
  $(foreach clock,$(POWER_CLOCKS),--clock $(clock))
endef

POWER_INSTANCES = $(POWER_RUN)/power/instances.tsv
POWER_NETLIST = $(POWER_RUN)/layout/final.v
POWER_ACTIVITY = $(POWER_RUN)/activity/activity.tcl
POWER_REPORT = $(POWER_RUN)/report.json

# Table of a sign-off run's power check, totalled to its power figure
# POWER_CSV, where set, takes a copy of the table's CSV.
power-table:
	@mkdir -p $(POWER_DIR)
	$(call power_table_run,$(POWER_INSTANCES),$(POWER_NETLIST),$(POWER_ACTIVITY),$(POWER_LABEL),$(POWER_DIR)/table,$(POWER_REPORT))
	$(if $(POWER_CSV),cp $(POWER_DIR)/table.csv $(POWER_CSV))

# Spoil one input at a time, so the table must fail for the reason given
POWER_SPOILED := total:totals_disagree missing_row:has_no_power_row duty:no_enable_duty
POWER_SELFTEST_DIR := $(POWER_DIR)/selftest

power-table-selftest:
	@mkdir -p $(POWER_SELFTEST_DIR)
	@echo "Spoiling the total of one register"
	@awk -F'\t' -v OFS='\t' 'NR > 1 && !done && $$2 ~ /^SDFH/ { $$6 += 2e-5; done = 1 } { print }' \
	  $(POWER_INSTANCES) > $(POWER_SELFTEST_DIR)/total.tsv
	@echo "Dropping the row of one register"
	@awk -F'\t' 'NR > 1 && !done && $$2 ~ /^SDFH/ { done = 1; next } { print }' \
	  $(POWER_INSTANCES) > $(POWER_SELFTEST_DIR)/missing_row.tsv
	@echo "Dropping the enable activity of one clock gate"
	@awk '!done && /gate_cell\.ENA\)"/ { done = 1; next } { print }' $(POWER_ACTIVITY) > $(POWER_SELFTEST_DIR)/duty.tcl
	@for case in $(POWER_SPOILED); do \
	  spoil=$${case%%:*}; reason=$$(echo $${case##*:} | tr _ ' '); \
	  instances=$(POWER_INSTANCES); activity=$(POWER_ACTIVITY); \
	  test -f $(POWER_SELFTEST_DIR)/$$spoil.tsv && instances=$(POWER_SELFTEST_DIR)/$$spoil.tsv; \
	  test -f $(POWER_SELFTEST_DIR)/$$spoil.tcl && activity=$(POWER_SELFTEST_DIR)/$$spoil.tcl; \
	  echo "Table with the spoiled input: $$spoil"; \
	  if $(call power_table_run,$$instances,$(POWER_NETLIST),$$activity,$$spoil,$(POWER_SELFTEST_DIR)/$$spoil,$(POWER_REPORT)) \
	    > $(POWER_SELFTEST_DIR)/$$spoil.log 2>&1; then \
	    echo "power-table-selftest: FAIL (the $$spoil input passed)"; exit 1; \
	  fi; \
	  grep "^FAIL .*$$reason" $(POWER_SELFTEST_DIR)/$$spoil.log \
	    || { echo "power-table-selftest: FAIL (the $$spoil input did not fail for $$reason)"; exit 1; }; \
	done
	@echo "power-table-selftest: PASS (each spoiled input was caught)"

# Quick power of a flow database under a sign-off run's activity, with the flow's extraction or placement wires
POWER_FLOW_DB ?= $(FLOW_FINAL_DB)
POWER_FLOW_PARASITICS ?= extraction
POWER_FLOW_DIR ?= $(POWER_DIR)/flow
POWER_FLOW_LABEL ?= $(POWER_FLOW_DB) with $(POWER_FLOW_PARASITICS)
POWER_THREADS ?= 2

power-flow:
	@test -f $(POWER_FLOW_DB) || { echo "FAIL no flow database $(POWER_FLOW_DB) (make flow-eco builds it)"; exit 1; }
	@test -f $(POWER_ACTIVITY) || { echo "FAIL no activity $(POWER_ACTIVITY) (POWER_RUN names a sign-off run)"; exit 1; }
	@mkdir -p $(POWER_FLOW_DIR)
	@echo "Power session on $(POWER_FLOW_DB) with $(POWER_FLOW_PARASITICS) wires"
	@POWER_LAYOUT=$(POWER_FLOW_DB) POWER_PARASITICS=$(POWER_FLOW_PARASITICS) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_OUT=$(POWER_FLOW_DIR) $(PNR) -exit -no_splash -threads $(POWER_THREADS) scripts/power_flow.tcl \
	  > $(POWER_FLOW_DIR)/session.log 2>&1 || { tail -20 $(POWER_FLOW_DIR)/session.log; exit 1; }
	@grep -E "^(Read|Annotated|Used|Wrote)" $(POWER_FLOW_DIR)/session.log
	$(call power_table_run,$(POWER_FLOW_DIR)/instances.tsv,$(POWER_FLOW_DIR)/netlist.v,$(POWER_ACTIVITY),$(POWER_FLOW_LABEL),$(POWER_FLOW_DIR)/table)

# The flow's table against the sign-off run's, class by class
power-flow-compare:
	$(PYTHON) scripts/power_table.py compare --reference $(POWER_DIR)/table.csv --reference-label sign-off \
	  --other $(POWER_FLOW_DIR)/table.csv --other-label flow --out $(POWER_FLOW_DIR)/compare.txt

.PHONY: power-table power-table-selftest power-flow power-flow-compare

clean::
	rm -rf $(POWER_DIR)
