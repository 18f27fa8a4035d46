# Merbabu-TF build

LEVEL ?= merbabu_tf
LEVELS := merbabu_tf merbabu_tf_strip
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

include tools/tools.mk

SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/merbabu_tf.v
BUILD := build/$(LEVEL)
SDC := constraints/merbabu_tf.sdc
SETTINGS := flow/settings.tcl
RTL := $(shell sed -n 's/^ *"\(rtl\/[^"]*\)".*/\1/p' design.json)

.PHONY: synth floorplan place cts route final pictures check-floorplan clean FORCE
.DELETE_ON_ERROR:

# Stamp the inputs of a stage
# The stamp holds the sums of its inputs' content and is rewritten only when
# they change, so a checkout laid anew with new dates redoes nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(LEVEL)"; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) has new inputs"; fi
endef

# Run a stage of the layout: threads, script, input checkpoint
define layout_stage
	@echo "$(@D): running $(2)"
	@log=$(@D)/$(notdir $(basename $(2))).log; start=$$(date +%s); \
	if ! LEVEL=$(LEVEL) NETLIST=$(NETLIST) SDC=$(SDC) IN_DB=$(3) OUT_DIR=$(@D) \
	    $(call place_and_route,$(1),$(2),$$log) > /dev/null; then \
	    tail -n 20 $$log; echo "$(@D): failed, see $$log"; exit 1; fi; \
	echo "$(@D): done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.md5: FORCE
	$(call stamp,design.json $(RTL) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc))

$(NETLIST): $(SYNTH_DIR)/inputs.md5
	$(call synthesize,$(SYNTH_DIR))

# Floorplan
floorplan: $(BUILD)/floorplan/floorplan.odb

$(BUILD)/floorplan/inputs.md5: $(NETLIST) FORCE
	$(call stamp,flow/floorplan.tcl $(SETTINGS) $(NETLIST) tools/tools.mk)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.md5
	$(call layout_stage,$(PNR_THREADS),flow/floorplan.tcl,)

# Scan flip-flops
$(BUILD)/scan/inputs.md5: $(BUILD)/floorplan/inputs.md5 FORCE
	$(call stamp,flow/scan.tcl flow/scan_swap.tcl $(BUILD)/floorplan/inputs.md5)

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.md5 | $(BUILD)/floorplan/floorplan.odb
	$(call layout_stage,$(PNR_THREADS),flow/scan.tcl,$(BUILD)/floorplan/floorplan.odb)

# Power grid
$(BUILD)/pdn/inputs.md5: $(BUILD)/scan/inputs.md5 FORCE
	$(call stamp,flow/pdn.tcl $(SETTINGS) $(BUILD)/scan/inputs.md5)

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.md5 | $(BUILD)/scan/scan.odb
	$(call layout_stage,$(PNR_THREADS),flow/pdn.tcl,$(BUILD)/scan/scan.odb)

# Placement
place: $(BUILD)/place/place.odb

$(BUILD)/place/inputs.md5: $(BUILD)/pdn/inputs.md5 FORCE
	$(call stamp,flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(wildcard constraints/*.sdc) $(BUILD)/pdn/inputs.md5)

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.md5 | $(BUILD)/pdn/pdn.odb
	$(call layout_stage,$(PNR_PLACE_THREADS),flow/place.tcl,$(BUILD)/pdn/pdn.odb)

# Clock tree
cts: $(BUILD)/cts/cts.odb

$(BUILD)/cts/inputs.md5: $(BUILD)/place/inputs.md5 FORCE
	$(call stamp,flow/cts.tcl $(SETTINGS) $(BUILD)/place/inputs.md5)

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.md5 | $(BUILD)/place/place.odb
	$(call layout_stage,$(PNR_PLACE_THREADS),flow/cts.tcl,$(BUILD)/place/place.odb)

# Routing
route: $(BUILD)/route/route.odb

$(BUILD)/route/inputs.md5: $(BUILD)/cts/inputs.md5 FORCE
	$(call stamp,flow/route.tcl $(SETTINGS) $(BUILD)/cts/inputs.md5)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.md5 | $(BUILD)/cts/cts.odb
	$(call layout_stage,$(PNR_PLACE_THREADS),flow/route.tcl,$(BUILD)/cts/cts.odb)

# Final database and GDS
final: $(BUILD)/final/$(LEVEL).gds

$(BUILD)/final/inputs.md5: $(BUILD)/route/inputs.md5 FORCE
	$(call stamp,flow/finish.tcl flow/gds.py $(SETTINGS) $(BUILD)/route/inputs.md5)

$(BUILD)/final/$(LEVEL).odb: $(BUILD)/final/inputs.md5 | $(BUILD)/route/route.odb
	$(call layout_stage,$(PNR_THREADS),flow/finish.tcl,$(BUILD)/route/route.odb)

$(BUILD)/final/$(LEVEL).gds: $(BUILD)/final/$(LEVEL).odb
	$(call merge_gds,$(BUILD)/final/$(LEVEL).def,$@)

# Pictures of the floorplan and the final layout
pictures: $(BUILD)/floorplan.png $(BUILD)/picture.png

$(BUILD)/floorplan.png: $(BUILD)/floorplan/floorplan.odb flow/picture.py
	$(call draw,$(BUILD)/floorplan/floorplan.def,$@)

$(BUILD)/picture.png: $(BUILD)/final/$(LEVEL).odb flow/picture.py
	$(call draw,$(BUILD)/final/$(LEVEL).def,$@)

# Floorplan and scan targets
check-floorplan: $(BUILD)/place/place.odb
	LEVEL=$(LEVEL) IN_DB=$< $(call place_and_route,$(PNR_THREADS),flow/check_floorplan.tcl,$(BUILD)/check_floorplan.log)

clean:
	rm -rf $(BUILD)

FORCE:
