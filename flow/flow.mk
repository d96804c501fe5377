# Layout stages

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/vfe_synth.v
FLOW_SDC ?= constraints/vfe_func.sdc
FLOW_SHIFT_SDC ?= constraints/vfe_shift.sdc
FLOW_THREADS ?= 8
OPENROAD ?= openroad

export FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_SHIFT_SDC OPENROAD

FLOW_COMMON := flow/settings.tcl flow/load.tcl
FLOW_SDC_SOURCES := $(FLOW_SDC) $(wildcard constraints/vfe_common.sdc)
FLOW_PLACED_DEF := $(FLOW_DIR)/placed.def
FLOW_PICTURE := runs/layout_placed.png

.PHONY: flow-floorplan flow-place flow-picture flow-walls check-floorplan check-floorplan-selftest FORCE
.PHONY: flow-cts flow-route flow-eco flow-final flow-gds flow-reports flow-picture-routed

# Rewrite a stamp only when the content of its inputs, the router's version or the extractor's has changed
define flow_stamp
@mkdir -p $(@D)/logs
@{ sha256sum $(filter-out FORCE,$^); $(PNR) -version; $(OPENROAD) -version; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(@F)) changed"; fi
endef

# Run one stage script in the router
define flow_run
@echo "Running stage $(1)"
$(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl
endef

# Floorplan, from the synthesized netlist
$(FLOW_DIR)/1_floorplan.stamp: $(FLOW_COMMON) flow/1_floorplan.tcl flow/pin_places.tcl $(FLOW_NETLIST) $(FLOW_SDC_SOURCES) FORCE
	$(flow_stamp)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.stamp
	$(call flow_run,1_floorplan)

# Later stages, each from the one before, those from the clock tree on in both modes
define flow_stage
$(FLOW_DIR)/$(1).stamp: $(FLOW_COMMON) flow/$(1).tcl $(FLOW_SDC_SOURCES) $(3) $(FLOW_DIR)/$(2).odb FORCE
	$$(flow_stamp)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$$(call flow_run,$(1))
endef

$(eval $(call flow_stage,2_power_grid,1_floorplan))
$(eval $(call flow_stage,3_scan_swap,2_power_grid))
$(eval $(call flow_stage,4_global_place,3_scan_swap))
$(eval $(call flow_stage,5_scan_stitch,4_global_place))
$(eval $(call flow_stage,6_detail_place,5_scan_stitch))
$(eval $(call flow_stage,7_clock_tree,6_detail_place,$(FLOW_SHIFT_SDC)))
$(eval $(call flow_stage,8_global_route,7_clock_tree,$(FLOW_SHIFT_SDC)))
$(eval $(call flow_stage,9_detail_route,8_global_route,$(FLOW_SHIFT_SDC)))
# The post-route stages time the layout on OpenROAD's extraction
FLOW_EXTRACTION := flow/parasitics.tcl flow/extract.tcl $(PNR_TIMING_HOOK)

$(eval $(call flow_stage,10_eco,9_detail_route,$(FLOW_SHIFT_SDC) $(FLOW_EXTRACTION)))
$(eval $(call flow_stage,11_finish,10_eco,$(FLOW_SHIFT_SDC) $(FLOW_EXTRACTION)))

$(FLOW_PLACED_DEF): $(FLOW_DIR)/6_detail_place.odb ;

flow-floorplan: $(FLOW_DIR)/2_power_grid.odb

flow-place: $(FLOW_PLACED_DEF)

flow-cts: $(FLOW_DIR)/7_clock_tree.odb

flow-route: $(FLOW_DIR)/9_detail_route.odb

flow-eco: $(FLOW_DIR)/10_eco.odb

# Final layout, its netlist and its extraction
FLOW_FINAL_DB := $(FLOW_DIR)/11_finish.odb
FLOW_LAYOUT_DIR := $(FLOW_DIR)
FLOW_FINAL_DEF := $(FLOW_DIR)/final.def
FLOW_FINAL_NETLIST := $(FLOW_DIR)/final.v
FLOW_FINAL_SPEF := $(FLOW_DIR)/final.spef
FLOW_GDS := $(FLOW_DIR)/final.gds

$(FLOW_FINAL_DEF) $(FLOW_FINAL_NETLIST) $(FLOW_FINAL_SPEF): $(FLOW_FINAL_DB) ;

flow-final: $(FLOW_FINAL_DEF) $(FLOW_FINAL_NETLIST) $(FLOW_FINAL_SPEF)

# GDS: the routed DEF with the kit's cell layouts, the SRAMs as black boxes
KIT_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(SRAMS),$(KIT_DIR)/lef/$(sram).lef)
GDS_CELLS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define gds_merge
$(1)/gds.stamp: $(1)/final.def scripts/merge_gds.py FORCE
	$$(call content_stamp,$$(GDS_LEFS) $$(GDS_CELLS))

$(1)/final.gds: $(1)/gds.stamp
	@echo "Merging the GDS in $(1)"
	$$(PYTHON) scripts/merge_gds.py --def $(1)/final.def --top $$(TOP) --tech $$(KIT_DIR)/KLayout/asap7.lyt \
	  $$(foreach lef,$$(GDS_LEFS),--lef $$(lef)) $$(foreach gds,$$(GDS_CELLS),--gds $$(gds)) \
	  --black-box 'fakeram.*' --out $$@ > $(1)/merge_gds.log 2>&1 || { tail -20 $(1)/merge_gds.log; exit 1; }
	@tail -1 $(1)/merge_gds.log
endef
$(eval $(call gds_merge,$(FLOW_DIR)))

flow-gds: $(FLOW_GDS)

# Clock trees at each corner, cell mix and utilization, all on the extracted final layout
flow-reports: $(FLOW_FINAL_DB) $(FLOW_FINAL_SPEF)
	@status=0; for corner in slow fast typical; do \
	  echo "Clock report at the $$corner corner"; \
	  REPORT_DB=$(FLOW_FINAL_DB) REPORT_CORNER=$$corner REPORT_PARASITICS=$(FLOW_FINAL_SPEF) \
	    REPORT_OUT=$(FLOW_DIR)/reports/clock_$$corner.txt \
	    $(PNR) -exit -no_splash -threads $(FLOW_THREADS) scripts/clock_report.tcl \
	    > $(FLOW_DIR)/logs/clock_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|Error)" $(FLOW_DIR)/logs/clock_$$corner.log; \
	done; \
	echo "Design report"; \
	REPORT_DB=$(FLOW_FINAL_DB) REPORT_OUT=$(FLOW_DIR)/reports/design.txt \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) scripts/design_report.tcl > $(FLOW_DIR)/logs/design_report.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|Error|utilization)" $(FLOW_DIR)/logs/design_report.log; \
	exit $$status

# Routed layout picture: macros, unit regions and pins over the signal wires, drawn by KLayout from the final DEF
FLOW_ROUTED_PICTURE := runs/layout_routed.png
FLOW_FLOORPLAN_REPORT := $(FLOW_DIR)/reports/floorplan.txt

$(FLOW_FLOORPLAN_REPORT): $(FLOW_DIR)/1_floorplan.odb ;

flow-picture-routed: $(FLOW_FINAL_DEF) $(FLOW_FLOORPLAN_REPORT) scripts/routed_picture.py flow/settings.tcl
	@mkdir -p $(FLOW_DIR)/logs
	$(PYTHON) scripts/routed_picture.py --def $(FLOW_FINAL_DEF) $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  --settings flow/settings.tcl --floorplan $(FLOW_FLOORPLAN_REPORT) --width 1600 \
	  --out $(FLOW_DIR)/routed_full.png > $(FLOW_DIR)/logs/routed_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/routed_picture.log; exit 1; }
	@grep -v "^Warning" $(FLOW_DIR)/logs/routed_picture.log
	convert $(FLOW_DIR)/routed_full.png -colors 64 $(FLOW_ROUTED_PICTURE)
	@echo "Wrote $(FLOW_ROUTED_PICTURE)"

# Clock tree picture: the trunk, the taps, the clock gates and the branches below them, from the clock tree stage
CLOCK_PICTURE := runs/clock_tree.png
CLOCK_PICTURE_WIDTH := 2400

.PHONY: flow-picture-clock
flow-picture-clock: $(FLOW_DIR)/7_clock_tree.odb scripts/clock_picture.tcl flow/settings.tcl
	@mkdir -p $(FLOW_DIR)/logs
	PICTURE_DB=$< PICTURE_DRAW=$(FLOW_DIR)/clock_tree.mvg PICTURE_WIDTH=$(CLOCK_PICTURE_WIDTH) \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) scripts/clock_picture.tcl > $(FLOW_DIR)/logs/clock_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/clock_picture.log; exit 1; }
	@grep -E "taps|Wrote" $(FLOW_DIR)/logs/clock_picture.log
	convert mvg:$(FLOW_DIR)/clock_tree.mvg -resize 1600x -colors 64 -set comment "Drawn by make flow-picture-clock" $(CLOCK_PICTURE)
	@echo "Wrote $(CLOCK_PICTURE)"

# Clock network power at the clock tree stage, under the workload's activity from sign-off's power check
CLOCK_ACTIVITY ?= build/signoff/$(TOP)/activity/activity.tcl

.PHONY: flow-clock-power
flow-clock-power: $(FLOW_DIR)/7_clock_tree.odb
	@test -s $(CLOCK_ACTIVITY) || { echo "FAIL: no activity in $(CLOCK_ACTIVITY)"; exit 1; }
	@mkdir -p $(FLOW_DIR)/logs
	REPORT_DB=$< REPORT_CORNER=typical REPORT_PARASITICS=estimate REPORT_ACTIVITY=$(CLOCK_ACTIVITY) \
	  REPORT_OUT=$(FLOW_DIR)/reports/clock_power.txt \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_power.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/clock_power.log; exit 1; }
	@grep -E "^(PASS|FAIL|Applied)|clock network power" $(FLOW_DIR)/logs/clock_power.log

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
	  $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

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
	    $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl > $(FLOW_DIR)/selftest/$$spoil.log 2>&1; then \
	    echo "FAIL: the check passed the design with a $$spoil"; exit 1; \
	  fi; \
	  grep "^FAIL $$rule:" $(FLOW_DIR)/selftest/$$spoil.log \
	    || { echo "FAIL: the check missed the $$spoil (no $$rule failure)"; exit 1; }; \
	done
	@echo "PASS: the check fails each spoiled design for the rule it breaks"

clean::
	rm -rf $(FLOW_DIR)
