# Setup correlation of the flow's final timing with sign-off's, at SS in the functional mode

CORRELATION_DIR ?= $(FLOW_DIR)/correlation
CORRELATION_SIGNOFF ?= build/signoff/vfe
CORRELATION_THREADS ?= 2
CORRELATION_SCRIPT := scripts/setup_correlation.tcl
CORRELATION_LAYOUT_DB := $(FLOW_DIR)/11_finish.odb
CORRELATION_LAYOUT_DEF := $(FLOW_DIR)/final.def
CORRELATION_SIGNOFF_SPEF := $(CORRELATION_SIGNOFF)/parasitics/SS.spef
CORRELATION_SIGNOFF_LIBERTY := $(CORRELATION_SIGNOFF)/liberty
CORRELATION_FLOW_SPEF := $(FLOW_DIR)/final.spef

# Run one timing session: label, timer, loading order (flow or signoff), layout, parasitics, library copies
# (or none), pairs (or none) and, for an extraction, where its SPEF goes
define correlation_session
@mkdir -p $(CORRELATION_DIR)
@echo "Timing session $(1)"
@CORRELATION_LABEL=$(1) CORRELATION_ORDER=$(3) CORRELATION_LAYOUT=$(4) CORRELATION_PARASITICS=$(5) \
  CORRELATION_LIBERTY=$(6) CORRELATION_PAIRS=$(7) CORRELATION_SPEF_OUT=$(8) CORRELATION_OUT=$@ \
  CORRELATION_HOOK=$(if $(filter $(PNR),$(2)),$(FLOW_TIMING_HOOK),none) \
  $(2) -exit -no_splash -threads $(CORRELATION_THREADS) $(CORRELATION_SCRIPT) > $@.log 2>&1 \
  || { tail -20 $@.log; exit 1; }
@grep -E "^(Taking|Tracing|Wrote)" $@.log
endef

# The worst endpoints of both sides, from the finish stage's extraction and from sign-off's parasitics and libraries
# The sessions read the final layout and sign-off's output as they stand and never rebuild them, so that a
# stamp of the flow cannot start the layout again. A missing file stops the session.
$(CORRELATION_DIR)/flow_worst.tsv: $(CORRELATION_SCRIPT)
	$(call correlation_session,flow,$(PNR),flow,$(CORRELATION_LAYOUT_DB),$(CORRELATION_FLOW_SPEF),none,none)

$(CORRELATION_DIR)/signoff_worst.tsv: $(CORRELATION_SCRIPT)
	$(call correlation_session,signoff,$(OPENROAD),signoff,$(CORRELATION_LAYOUT_DEF),$(CORRELATION_SIGNOFF_SPEF),$(CORRELATION_SIGNOFF_LIBERTY),none)

$(CORRELATION_DIR)/pairs.txt: $(CORRELATION_DIR)/flow_worst.tsv $(CORRELATION_DIR)/signoff_worst.tsv scripts/setup_correlation.py
	$(PYTHON) scripts/setup_correlation.py pairs --flow $(CORRELATION_DIR)/flow_worst.tsv \
	  --signoff $(CORRELATION_DIR)/signoff_worst.tsv --flow-report $(FLOW_DIR)/reports/final_paths.txt \
	  --signoff-report $(CORRELATION_SIGNOFF)/timing/func/SS/setup.rpt --out $@

# Each endpoint in seven sessions, one input swapped at a time between neighbours of the chain
CORRELATION_PAIRS := $(CORRELATION_DIR)/pairs.txt

$(CORRELATION_DIR)/flow.tsv: $(CORRELATION_PAIRS)
	$(call correlation_session,flow,$(PNR),flow,$(CORRELATION_LAYOUT_DB),$(CORRELATION_FLOW_SPEF),none,$(CORRELATION_PAIRS))

$(CORRELATION_DIR)/router_flow_rc.tsv: $(CORRELATION_PAIRS)
	$(call correlation_session,router_flow_rc,$(PNR),signoff,$(CORRELATION_LAYOUT_DB),$(CORRELATION_FLOW_SPEF),none,$(CORRELATION_PAIRS))

$(CORRELATION_DIR)/router_signoff_rc.tsv: $(CORRELATION_PAIRS)
	$(call correlation_session,router_signoff_rc,$(PNR),signoff,$(CORRELATION_LAYOUT_DB),$(CORRELATION_SIGNOFF_SPEF),none,$(CORRELATION_PAIRS))

$(CORRELATION_DIR)/opensta_flow_rc.tsv: $(CORRELATION_PAIRS)
	$(call correlation_session,opensta_flow_rc,$(OPENROAD),signoff,$(CORRELATION_LAYOUT_DEF),$(CORRELATION_FLOW_SPEF),none,$(CORRELATION_PAIRS))

$(CORRELATION_DIR)/opensta_signoff_rc.tsv: $(CORRELATION_PAIRS)
	$(call correlation_session,opensta_signoff_rc,$(OPENROAD),signoff,$(CORRELATION_LAYOUT_DEF),$(CORRELATION_SIGNOFF_SPEF),none,$(CORRELATION_PAIRS))

$(CORRELATION_DIR)/signoff.tsv: $(CORRELATION_PAIRS)
	$(call correlation_session,signoff,$(OPENROAD),signoff,$(CORRELATION_LAYOUT_DEF),$(CORRELATION_SIGNOFF_SPEF),$(CORRELATION_SIGNOFF_LIBERTY),$(CORRELATION_PAIRS))

# The flow's extraction commands run again in OpenROAD
$(CORRELATION_DIR)/opensta_extraction.tsv: $(CORRELATION_PAIRS)
	$(call correlation_session,opensta_extraction,$(OPENROAD),signoff,$(CORRELATION_LAYOUT_DEF),extraction,none,$(CORRELATION_PAIRS),$@.spef)

CORRELATION_SESSIONS := flow router_flow_rc opensta_flow_rc opensta_signoff_rc signoff router_signoff_rc opensta_extraction

setup-correlation: $(foreach label,$(CORRELATION_SESSIONS),$(CORRELATION_DIR)/$(label).tsv)
	$(PYTHON) scripts/setup_correlation.py table \
	  $(foreach label,$(CORRELATION_SESSIONS),--session $(label)=$(CORRELATION_DIR)/$(label).tsv) \
	  --out $(CORRELATION_DIR)/table.txt
	$(PYTHON) scripts/setup_correlation.py spef --flow $(CORRELATION_FLOW_SPEF) --signoff $(CORRELATION_SIGNOFF_SPEF) \
	  --out $(CORRELATION_DIR)/spef.txt

.PHONY: setup-correlation
