# Layout stages through placement

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/vfe_synth.v
FLOW_SDC ?= constraints/vfe_func.sdc
FLOW_THREADS ?= 8
OPENROAD ?= openroad

export FLOW_DIR FLOW_NETLIST FLOW_SDC

FLOW_COMMON := flow/settings.tcl flow/load.tcl
FLOW_SDC_SOURCES := $(FLOW_SDC) $(wildcard constraints/vfe_common.sdc)
FLOW_PLACED_DEF := $(FLOW_DIR)/placed.def
FLOW_PICTURE := runs/layout_placed.png

.PHONY: flow-floorplan flow-place flow-picture flow-walls check-floorplan check-floorplan-selftest FORCE

# Rewrite a stamp only when the content of its inputs or the router's version has changed
define flow_stamp
@mkdir -p $(@D)/logs
@{ sha256sum $(filter-out FORCE,$^); $(PNR) -version; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(@F)) changed"; fi
endef

# Run one stage script in the router
define flow_run
@echo "Running stage $(1)"
$(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl
endef

# Floorplan, from the synthesized netlist
$(FLOW_DIR)/1_floorplan.stamp: $(FLOW_COMMON) flow/1_floorplan.tcl $(FLOW_NETLIST) $(FLOW_SDC_SOURCES) FORCE
	$(flow_stamp)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.stamp
	$(call flow_run,1_floorplan)

# Later stages, each from the one before
define flow_stage
$(FLOW_DIR)/$(1).stamp: $(FLOW_COMMON) flow/$(1).tcl $(FLOW_SDC_SOURCES) $(FLOW_DIR)/$(2).odb FORCE
	$$(flow_stamp)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$$(call flow_run,$(1))
endef

$(eval $(call flow_stage,2_power_grid,1_floorplan))
$(eval $(call flow_stage,3_scan_swap,2_power_grid))
$(eval $(call flow_stage,4_global_place,3_scan_swap))
$(eval $(call flow_stage,5_scan_stitch,4_global_place))
$(eval $(call flow_stage,6_detail_place,5_scan_stitch))

$(FLOW_PLACED_DEF): $(FLOW_DIR)/6_detail_place.odb ;

flow-floorplan: $(FLOW_DIR)/2_power_grid.odb

flow-place: $(FLOW_PLACED_DEF)

# M6 use over the macro walls, from a trial global route of the placed design
flow-walls: $(FLOW_DIR)/6_detail_place.odb
	$(call flow_run,wall_usage)

# Layout picture, drawn by OpenROAD from the placed DEF and shrunk for the repository
flow-picture: $(FLOW_PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_FULL=$(FLOW_DIR)/placed_full.png \
	  $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/picture.tcl
	convert $(FLOW_DIR)/placed_full.png -resize 1200x -colors 16 $(FLOW_PICTURE)
	@echo "Wrote $(FLOW_PICTURE)"

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_PLACED_DEF)
	CHECK_NETLIST=$(FLOW_NETLIST) CHECK_DEF=$(FLOW_PLACED_DEF) \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# The check must fail on a spoiled copy of the placed design, for the rule that was broken
FLOW_SPOILED := rotated_macro:orientation east_pin:pin_side
check-floorplan-selftest: $(FLOW_PLACED_DEF)
	@mkdir -p $(FLOW_DIR)/selftest
	@for case in $(FLOW_SPOILED); do \
	  spoil=$${case%%:*}; rule=$${case##*:}; \
	  echo "Spoiling the placed design: $$spoil"; \
	  SPOIL=$$spoil SPOIL_DEF=$(FLOW_DIR)/selftest/$$spoil.def CHECK_DEF=$(FLOW_PLACED_DEF) \
	    $(OPENROAD) -exit -no_splash scripts/spoil_floorplan.tcl > $(FLOW_DIR)/selftest/$$spoil.spoil.log 2>&1 \
	    || { echo "FAIL: could not spoil the design ($$spoil)"; exit 1; }; \
	  if CHECK_NETLIST=$(FLOW_NETLIST) CHECK_DEF=$(FLOW_DIR)/selftest/$$spoil.def \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(FLOW_DIR)/selftest/$$spoil.log 2>&1; then \
	    echo "FAIL: the check passed the design with a $$spoil"; exit 1; \
	  fi; \
	  grep "^FAIL $$rule:" $(FLOW_DIR)/selftest/$$spoil.log \
	    || { echo "FAIL: the check missed the $$spoil (no $$rule failure)"; exit 1; }; \
	done
	@echo "PASS: the check fails each spoiled design for the rule it breaks"

clean::
	rm -rf $(FLOW_DIR)
