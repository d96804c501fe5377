# Hand-off views

FLOW_FINAL_GDS ?= $(FLOW_GDS)
VIEWS_DIR := $(FLOW_DIR)/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := ss ff tt
VIEWS_SHIFT_CORNERS := ss ff

VIEWS_LIBERTY := $(foreach tag,$(VIEWS_CORNERS),$(VIEWS_DIR)/vfe_$(tag).lib) \
  $(foreach tag,$(VIEWS_SHIFT_CORNERS),$(VIEWS_DIR)/vfe_shift_$(tag).lib)
VIEWS_SPEF := $(foreach tag,$(VIEWS_CORNERS),$(VIEWS_DIR)/vfe_$(tag).spef)
VIEWS_SDC := $(VIEWS_DIR)/vfe_func.sdc $(VIEWS_DIR)/vfe_shift.sdc
VIEWS_ALL := $(VIEWS_DIR)/vfe.gds $(VIEWS_DIR)/vfe.lef $(VIEWS_DIR)/vfe.v $(VIEWS_SDC) $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_DIR)/vfe_scan_chains.txt

corner_of = $(patsubst ss,slow,$(patsubst ff,fast,$(patsubst tt,typical,$(1))))
modes_at = $(strip func $(if $(filter $(1),$(VIEWS_SHIFT_CORNERS)),shift))

.PHONY: views check-views check-views-selftest

views: $(VIEWS_ALL)
	@echo "Views of $(FLOW_FINAL_DB) in $(VIEWS_DIR)"
	@ls -l $(VIEWS_ALL)

# Run one view script in the router
define views_run
@mkdir -p $(VIEWS_DIR)/logs
@echo "Running $(1)$(if $(2), at the $(2) corner)$(if $(3), for $(3))"
@VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(FLOW_FINAL_DB) VIEWS_SPEF=$(FLOW_FINAL_SPEF) VIEWS_CORNER=$(2) VIEWS_MODES="$(3)" VIEWS_MODEL_DIR=$(VIEWS_DIR)/model \
  $(PNR) -exit -no_splash -threads $(VIEWS_THREADS) -log $(VIEWS_DIR)/logs/$(1)$(if $(2),_$(2)).log flow/$(1).tcl \
  > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1)$(if $(2),_$(2)).log; exit 1; }
endef

# GDS with fill, as the flow streamed it
$(VIEWS_DIR)/vfe.gds: $(FLOW_FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Scan chains in shift order, as the flow stitched them and the scan shift simulation reads them
$(VIEWS_DIR)/vfe_scan_chains.txt: $(FLOW_FINAL_DB)
	@mkdir -p $(@D)
	@grep -q '^chain 15 clock ring_clk' $(FLOW_DIR)/reports/scan_chains.txt || { echo "FAIL: no chain report of 16 chains"; exit 1; }
	cp $(FLOW_DIR)/reports/scan_chains.txt $@

$(VIEWS_DIR)/vfe.lef: $(FLOW_FINAL_DB) flow/views_lef.tcl flow/settings.tcl
	$(call views_run,views_lef)

# Netlist and the constraints of both modes, written together
$(VIEWS_DIR)/vfe.v $(VIEWS_SDC) &: $(FLOW_FINAL_DB) $(FLOW_FINAL_SPEF) flow/views_netlist.tcl flow/settings.tcl $(FLOW_SDC_SOURCES) $(FLOW_SHIFT_SDC)
	$(call views_run,views_netlist)

# Model constraints: the closed constraints of each mode without a driving cell on the clock ports
$(VIEWS_DIR)/model/vfe_func.sdc $(VIEWS_DIR)/model/vfe_shift.sdc: $(VIEWS_DIR)/model/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	grep -v -E '^set_driving_cell .*\[get_ports \{(clk|ring_clk)\}\]$$' $< > $@
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 2 || { echo "FAIL: expected one driving cell line on each clock port"; rm -f $@; exit 1; }

# Liberty and SPEF, one session a corner, with the shift model at SS and FF
define views_corner
$(VIEWS_DIR)/vfe_$(1).lib $(VIEWS_DIR)/vfe_$(1).spef $(if $(filter $(1),$(VIEWS_SHIFT_CORNERS)),$(VIEWS_DIR)/vfe_shift_$(1).lib) &: \
  $(FLOW_FINAL_DB) $(FLOW_FINAL_SPEF) $(foreach mode,$(call modes_at,$(1)),$(VIEWS_DIR)/model/vfe_$(mode).sdc) flow/views_timing.tcl flow/settings.tcl
	$$(call views_run,views_timing,$(call corner_of,$(1)),$(call modes_at,$(1)))
endef
$(foreach tag,$(VIEWS_CORNERS),$(eval $(call views_corner,$(tag))))

# Checks of the views: the LEF against the database, then each Liberty model against flat timing of the
# netlist and parasitics in its mode at the slow and the fast corner
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
VIEWS_TOLERANCE_PS ?= 5
STA ?= sta

define check_lef
CHECK_DB=$(FLOW_FINAL_DB) CHECK_LEF=$(1) CHECK_TOP=$(TOP) \
  $(PNR) -exit -no_splash -threads 2 scripts/check_views_lef.tcl > $(2) 2>&1
endef

define check_flat
CHECK_CORNER=$(2) CHECK_OUT=$(VIEWS_CHECK_DIR)/flat_$(1)_$(3).txt CHECK_NETLIST=$(VIEWS_DIR)/vfe.v CHECK_TOP=$(TOP) \
  CHECK_SPEF=$(VIEWS_DIR)/vfe_$(3).spef CHECK_SDC=$(VIEWS_DIR)/vfe_$(1).sdc \
  $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/check_views_flat.tcl > $(VIEWS_CHECK_DIR)/flat_$(1)_$(3).log 2>&1
endef

define check_liberty
CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBERTY=$(3) CHECK_TOP=$(TOP) CHECK_WORK=$(VIEWS_CHECK_DIR) CHECK_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
  CHECK_FLAT=$(4) CHECK_SDC=$(VIEWS_DIR)/vfe_$(1).sdc $(STA) -no_init -no_splash -exit scripts/check_views_liberty.tcl > $(5) 2>&1
endef

check-views: $(VIEWS_ALL)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	echo "Checking the LEF"; \
	$(call check_lef,$(VIEWS_DIR)/vfe.lef,$(VIEWS_CHECK_DIR)/lef.log) || status=1; \
	grep -E "^(PASS|FAIL|Error)" $(VIEWS_CHECK_DIR)/lef.log; \
	for run in func:ss func:ff shift:ss shift:ff; do \
	  mode=$${run%:*}; tag=$${run#*:}; \
	  corner=$$(case $$tag in ss) echo slow;; ff) echo fast;; esac); \
	  model=vfe_$$tag.lib; [ $$mode = func ] || model=vfe_$${mode}_$$tag.lib; \
	  echo "Flat timing of $$mode at the $$corner corner"; \
	  $(call check_flat,$${mode},$${corner},$${tag}) || { status=1; tail -5 $(VIEWS_CHECK_DIR)/flat_$${mode}_$$tag.log; }; \
	  echo "Liberty model $$model"; \
	  $(call check_liberty,$${mode},$${corner},$(VIEWS_DIR)/$${model},$(VIEWS_CHECK_DIR)/flat_$${mode}_$$tag.txt,$(VIEWS_CHECK_DIR)/liberty_$${mode}_$$tag.log) \
	    || status=1; \
	  grep -E "^(PASS|FAIL|Error)" $(VIEWS_CHECK_DIR)/liberty_$${mode}_$$tag.log; \
	done; \
	exit $$status

# Delay the clock-to-output arcs of the ports named by the pattern $(1) by twice the tolerance, from model $(2) to $(3)
define delay_arcs
perl -pe '$$in = ($$1 =~ /^$(1)$$/) if /^\s*pin\("([^"]+)"\)/; $$delay = 1 if $$in && /^\s*cell_(rise|fall)\(/; \
  s/(-?\d+(?:\.\d+)?)/$$1 + 2 * $(VIEWS_TOLERANCE_PS)/ge if $$delay && /^\s*(values\(|")/; $$delay = 0 if /^\s*\}/' $(2) > $(3)
@if cmp -s $(2) $(3); then echo "check-views-selftest: FAIL (no arc was delayed in $(notdir $(3)))"; exit 1; fi
endef

# Check the spoiled model $(3) of mode $(1) at SS, which must fail on the port group $(2) alone
define expect_group_failure
@if $(call check_liberty,$(1),slow,$(3),$(VIEWS_CHECK_DIR)/flat_$(1)_ss.txt,$(basename $(3)).log); then \
  echo "check-views-selftest: FAIL (the delayed arcs in $(notdir $(3)) passed)"; exit 1; \
fi
@grep "^FAIL" $(basename $(3)).log
@test $$(grep -c "^FAIL [a-z]" $(basename $(3)).log) -eq 1 && grep -q "^FAIL $(2) " $(basename $(3)).log \
  || { echo "check-views-selftest: FAIL (expected $(2) alone to fail in $(1))"; exit 1; }
@echo "check-views-selftest: the delayed arcs of $(2) in $(1) were caught"
endef

# Move one backbone pin by one track along the south edge, so the LEF check must fail, and delay one output in
# the func SS model and the scan outputs in the shift SS model, so each Liberty check must fail on that group alone
check-views-selftest: $(VIEWS_DIR)/vfe.lef $(VIEWS_DIR)/vfe_ss.lib $(VIEWS_DIR)/vfe_shift_ss.lib
	@mkdir -p $(VIEWS_CHECK_DIR)
	perl -0pe 's/(PIN bb_rsp_valid\n(?:.*\n){4}\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)/$$1 . sprintf("%.3f %s %.3f %s", $$2 + 0.048, $$3, $$4 + 0.048, $$5)/e' \
	  $(VIEWS_DIR)/vfe.lef > $(VIEWS_CHECK_DIR)/moved_pin.lef
	@if cmp -s $(VIEWS_DIR)/vfe.lef $(VIEWS_CHECK_DIR)/moved_pin.lef; then echo "FAIL: the pin was not moved"; exit 1; fi
	@if $(call check_lef,$(VIEWS_CHECK_DIR)/moved_pin.lef,$(VIEWS_CHECK_DIR)/moved_pin.log); then \
	  echo "check-views-selftest: FAIL (the moved pin passed)"; exit 1; \
	fi
	@grep "^FAIL pin shapes" $(VIEWS_CHECK_DIR)/moved_pin.log
	@echo "check-views-selftest: the moved pin was caught"
	@for mode in func shift; do \
	  test -s $(VIEWS_CHECK_DIR)/flat_$${mode}_ss.txt \
	    || { echo "check-views-selftest: FAIL (no flat timing of $$mode at SS, run make check-views first)"; exit 1; }; \
	done
	@echo "Delaying the clock-to-output arcs of s_axis_tready in the func SS model"
	$(call delay_arcs,s_axis_tready,$(VIEWS_DIR)/vfe_ss.lib,$(VIEWS_CHECK_DIR)/shifted_arc.lib)
	$(call expect_group_failure,func,stream_out,$(VIEWS_CHECK_DIR)/shifted_arc.lib)
	@echo "Delaying the clock-to-output arcs of scan_out in the shift SS model"
	$(call delay_arcs,scan_out\[\d+\],$(VIEWS_DIR)/vfe_shift_ss.lib,$(VIEWS_CHECK_DIR)/shifted_scan_out.lib)
	$(call expect_group_failure,shift,scan_out,$(VIEWS_CHECK_DIR)/shifted_scan_out.lib)
	@echo "check-views-selftest: PASS (the moved pin and the delayed arcs in both modes were caught)"

# Port budget table of the integration guide: the slack of each port group in flat timing of the views
# under the closed func constraints, at the slow and the fast corner
.PHONY: port-budgets
port-budgets: $(VIEWS_DIR)/vfe.v $(VIEWS_DIR)/vfe_func.sdc $(VIEWS_DIR)/vfe_ss.spef $(VIEWS_DIR)/vfe_ff.spef
	@mkdir -p $(VIEWS_CHECK_DIR)
	@for tag in ss ff; do \
	  corner=$$(case $$tag in ss) echo slow;; ff) echo fast;; esac); \
	  CHECK_CORNER=$$corner CHECK_OUT=$(VIEWS_CHECK_DIR)/port_budgets_$$tag.txt CHECK_NETLIST=$(VIEWS_DIR)/vfe.v CHECK_TOP=$(TOP) \
	    CHECK_SPEF=$(VIEWS_DIR)/vfe_$$tag.spef CHECK_SDC=$(VIEWS_DIR)/vfe_func.sdc \
	    $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/port_budgets.tcl > $(VIEWS_CHECK_DIR)/port_budgets_$$tag.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK_DIR)/port_budgets_$$tag.log; exit 1; }; \
	  cat $(VIEWS_CHECK_DIR)/port_budgets_$$tag.txt; \
	done
