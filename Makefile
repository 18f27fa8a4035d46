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

.PHONY: synth floorplan place cts route eco final pictures check-floorplan clean FORCE
.DELETE_ON_ERROR:

# Stamp the inputs of a stage
# The stamp holds the sums of its inputs' content and is rewritten only when
# they change, so a checkout laid anew with new dates redoes nothing. The
# level is left out, because the layout stamps lie in each level's own folder
# and synthesis serves both levels. Each shell writes its own temporary file,
# since both levels stamp synthesis at once.
define stamp
	@mkdir -p $(@D); new=$@.$$$$.new; \
	{ echo "$(TOOL_VERSIONS)"; md5sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $(@D) has new inputs"; fi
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
	$(call stamp,flow/place.tcl flow/scan_stitch.tcl flow/gate_copies.tcl flow/spares.tcl flow/clock_zones.tcl $(SETTINGS) $(wildcard constraints/*.sdc) $(BUILD)/pdn/inputs.md5)

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.md5 | $(BUILD)/pdn/pdn.odb
	$(call layout_stage,$(PNR_PLACE_THREADS),flow/place.tcl,$(BUILD)/pdn/pdn.odb)

# Clock tree
cts: $(BUILD)/cts/cts.odb

$(BUILD)/cts/inputs.md5: $(BUILD)/place/inputs.md5 FORCE
	$(call stamp,flow/cts.tcl flow/bands.tcl flow/clock_zones.tcl $(SETTINGS) $(BUILD)/place/inputs.md5)

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.md5 | $(BUILD)/place/place.odb
	$(call layout_stage,$(PNR_PLACE_THREADS),flow/cts.tcl,$(BUILD)/place/place.odb)

# Routing
route: $(BUILD)/route/route.odb

$(BUILD)/route/inputs.md5: $(BUILD)/cts/inputs.md5 FORCE
	$(call stamp,flow/route.tcl flow/clock_slews.tcl flow/bands.tcl $(SETTINGS) $(BUILD)/cts/inputs.md5)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.md5 | $(BUILD)/cts/cts.odb
	$(call layout_stage,$(PNR_PLACE_THREADS),flow/route.tcl,$(BUILD)/cts/cts.odb)

# ECO on the routed database
eco: $(BUILD)/eco/eco.odb

$(BUILD)/eco/inputs.md5: $(BUILD)/route/inputs.md5 FORCE
	$(call stamp,flow/eco.tcl flow/clock_slews.tcl flow/hold_trim.tcl flow/bands.tcl flow/extract.tcl flow/corner_timing.tcl flow/endpoint_slacks.tcl $(SETTINGS) $(wildcard constraints/*.sdc) $(BUILD)/route/inputs.md5)

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.md5 | $(BUILD)/route/route.odb
	$(call layout_stage,$(PNR_PLACE_THREADS),flow/eco.tcl,$(BUILD)/route/route.odb)

# Final database

$(BUILD)/final/inputs.md5: $(BUILD)/eco/inputs.md5 FORCE
	$(call stamp,flow/finish.tcl flow/gds.py $(SETTINGS) $(BUILD)/eco/inputs.md5)

$(BUILD)/final/$(LEVEL).odb: $(BUILD)/final/inputs.md5 | $(BUILD)/eco/eco.odb
	$(call layout_stage,$(PNR_THREADS),flow/finish.tcl,$(BUILD)/eco/eco.odb)

ROUTED := $(BUILD)/eco
CHAINS := $(BUILD)/place/scan_chains.txt
PICTURES := $(BUILD)/floorplan.png $(BUILD)/picture.png $(BUILD)/trunk.png
PICTURE_MARK := --mark '^spare_'
SPARES := $(BUILD)/place/spares.tsv
HOLD_STAGES := --stage place=$(BUILD)/place/place.def --stage tree=$(BUILD)/cts/cts.def \
  --stage route=$(BUILD)/route/route.def --stage eco=$(BUILD)/eco/eco.def

# GDS of the final database
final: $(BUILD)/final/$(LEVEL).gds

$(BUILD)/final/$(LEVEL).gds: $(BUILD)/final/$(LEVEL).odb
	$(call merge_gds,$(BUILD)/final/$(LEVEL).def,$@)

# Pictures of the floorplan and the final layout
pictures: $(PICTURES)

$(BUILD)/floorplan.png: $(BUILD)/floorplan/floorplan.odb flow/picture.py
	$(call draw,$(BUILD)/floorplan/floorplan.def,$@)

$(BUILD)/picture.png: $(BUILD)/final/$(LEVEL).odb flow/picture.py
	$(call draw,$(BUILD)/final/$(LEVEL).def,$@ $(PICTURE_MARK))

$(BUILD)/trunk.png: $(BUILD)/final/$(LEVEL).odb flow/picture.py
	$(call draw,$(BUILD)/final/$(LEVEL).def,$@ --trunk)

# Floorplan and scan targets
check-floorplan: $(BUILD)/place/place.odb
	LEVEL=$(LEVEL) IN_DB=$< $(call place_and_route,$(PNR_THREADS),flow/check_floorplan.tcl,$(BUILD)/check_floorplan.log)

# Reference model and generated cases
.PHONY: model bench function bridge checks-faults early spares-placed spares-final mask-paths route-result equivalence own-checks signoff-level correlation clock-reports signoff ci handoff

model:
	python3 model/make_cases.py --check
	python3 model/test_model.py

# Testbench, coverage and mutants on the RTL
bench:
	signoff run signoff/merbabu_tf.toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/merbabu_tf.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Bridge reset sweep and the own checks' bad inputs
bridge:
	tests/bridge/run

checks-faults:
	checks/run_faults

# Constraints and taps of the placed level
early: $(BUILD)/place/place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place/place.def --out build/signoff/$(LEVEL).early

# Spare groups of the placed and the final layout
spares-placed: $(BUILD)/place/place.odb
	checks/spares $(BUILD)/place/place.def $(SPARES) $(CHAINS) --out build/checks/$(LEVEL)/spares_placed

spares-final: $(BUILD)/final/$(LEVEL).odb
	checks/spares $(BUILD)/final/$(LEVEL).def $(SPARES) $(CHAINS) --out build/checks/$(LEVEL)/spares

# Router violations and slack after the ECO against the open items
route-result: $(BUILD)/final/$(LEVEL).odb
	checks/route_result $(LEVEL) $(ROUTED)

# Final netlist against the RTL
equivalence: $(BUILD)/final/$(LEVEL).gds
	$(call prove_equal,$(BUILD)/final/$(LEVEL).v,$(SYNTH_DIR)/stages,build/equivalence/$(LEVEL))

# The project's own checks on a finished level
# Utilization must lie within one point of its target. The outline is sized
# in whole rows from the measured cell area, and a row moves either level by
# about 0.4 points, so one point is two rows either way. A wider tolerance
# would pass an outline that no longer follows from the measured area.
UTILIZATION_merbabu_tf := 60
UTILIZATION_merbabu_tf_strip := 66
UTILIZATION_TOLERANCE := 1

own-checks: $(BUILD)/final/$(LEVEL).gds
	checks/utilization $(BUILD)/final/$(LEVEL).def $(UTILIZATION_$(LEVEL)) $(UTILIZATION_TOLERANCE)
	checks/spares $(BUILD)/final/$(LEVEL).def $(SPARES) $(CHAINS) --out build/checks/$(LEVEL)/spares
	checks/accumulate_path $(BUILD)/final/$(LEVEL).v
	checks/dly_ties $(BUILD)/final/$(LEVEL).v
	checks/topmetal2 $(BUILD)/final/$(LEVEL).gds
	checks/scan_shift $(BUILD)/final/$(LEVEL).v $(CHAINS) --out build/checks/$(LEVEL)/scan
	checks/reset_sim --netlist $(BUILD)/final/$(LEVEL).v --out build/checks/$(LEVEL)/reset

# Sign-off of one level, in full, with its figures recorded
signoff-level: $(BUILD)/final/$(LEVEL).gds $(BUILD)/picture.png
	signoff run signoff/$(LEVEL).toml --record --out build/signoff/$(LEVEL)

# The ECO's last endpoint slacks against sign-off's
correlation:
	checks/timing_correlation $(ROUTED)/endpoint_slacks.tsv build/signoff/$(LEVEL)

# Clock arrivals, hold buffers, read paths and clock-network slews of a signed-off level
# The slew check comes last, so that the reports are written when it fails.
CLOCK_CHECKS := build/checks/$(LEVEL)
CLOCK_SESSIONS := 2

clock-reports:
	checks/clock_report $(BUILD)/final/$(LEVEL).def build/signoff/$(LEVEL)/parasitics --out $(CLOCK_CHECKS)/clock
	checks/hold_buffers $(BUILD)/final/$(LEVEL).def build/signoff/$(LEVEL)/parasitics/fast_1p32V_m40C.spef \
	  $(HOLD_STAGES) --out $(CLOCK_CHECKS)/hold
	checks/read_paths $(BUILD)/final/$(LEVEL).def build/signoff/$(LEVEL)/parasitics --out $(CLOCK_CHECKS)/read_paths
	mkdir -p $(CLOCK_CHECKS); checks/power_groups build/signoff/$(LEVEL)/power/instances.tsv > $(CLOCK_CHECKS)/power_groups.txt; \
	  status=$$?; cat $(CLOCK_CHECKS)/power_groups.txt; exit $$status
	checks/clock_slew $(BUILD)/final/$(LEVEL).def build/signoff/$(LEVEL)/parasitics --jobs $(CLOCK_SESSIONS) --out $(CLOCK_CHECKS)/clock_slew

# Slack of the lane mask's paths at the slow and the fast corner, on sign-off's extraction
mask-paths:
	@for corner in slow fast; do \
	  spef=$$(ls build/signoff/$(LEVEL)/parasitics/$${corner}_*.spef); \
	  MASK_LAYOUT=$(BUILD)/final/$(LEVEL).def MASK_CORNER=$$corner MASK_SDC=constraints/func.sdc MASK_SPEF=$$spef \
	    openroad -no_splash -exit -threads 2 flow/mask_paths.tcl | grep '^mask_paths:' || exit 1; \
	done

# Both levels from a clean checkout to GDS, with sign-off and the own checks
# Both levels are judged even when the first fails, and the target then fails.
signoff:
	$(MAKE) model bridge checks-faults
	checks/reset_sim --out build/checks/rtl/reset
	$(MAKE) synth
	$(MAKE) -j 2 $(addprefix build-,$(LEVELS))
	checks/pin_compare build/merbabu_tf/final/merbabu_tf.def build/merbabu_tf_strip/final/merbabu_tf_strip.def
	status=0; \
	$(MAKE) -j 2 -k $(addprefix judge-,$(LEVELS)) || status=1; \
	exit $$status

# Build and judge the levels side by side
# Each level's layout runs on its own threads, and a failing level leaves
# the other's verdict standing, so the target fails after both are judged.
# Within a level the steps run in turn, since the reports read sign-off's
# folder and no prerequisite says so.
.PHONY: $(addprefix build-,$(LEVELS)) $(addprefix judge-,$(LEVELS))
$(addprefix build-,$(LEVELS)): build-%:
	$(MAKE) -j 1 final pictures own-checks equivalence LEVEL=$*

$(addprefix judge-,$(LEVELS)): judge-%:
	$(MAKE) -j 1 signoff-level correlation clock-reports LEVEL=$*

# Hand-off views of a signed-off level
# FINAL and SIGNED name the final database and the sign-off folder that
# judged it, CHAINS the scan chain table and HANDOFF the folder of the
# views, which is emptied first. Each mode of VIEW_MODES gets Liberty views
# from constraints/MODE.sdc.
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FINAL := $(BUILD)/final
SIGNED := build/signoff/$(LEVEL)
HANDOFF := $(BUILD)/handoff
VIEW_MODES := func shift

handoff:
	@test -n "$(HANDOFF)" || { echo "handoff: HANDOFF names no folder"; exit 1; }
	@for file in $(FINAL)/$(LEVEL).odb $(FINAL)/$(LEVEL).def $(SIGNED)/report.json $(CHAINS) $(SPARES); do \
	  test -f $$file || { echo "handoff: missing $$file; run make final and make signoff-level LEVEL=$(LEVEL) first"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/reports
	@for mode in $(VIEW_MODES); do \
	  for corner in $(CORNERS); do \
	    echo "handoff: writing the $$mode views of $$corner"; \
	    log=$(HANDOFF)/handoff_$${mode}_$$corner.log; \
	    LEVEL=$(LEVEL) MODE=$$mode CORNER=$$corner SDC=constraints/$$mode.sdc SPEF=$(SIGNED)/parasitics/$$corner.spef \
	      IN_DB=$(FINAL)/$(LEVEL).odb OUT_DIR=$(HANDOFF) \
	      $(call place_and_route,$(PNR_THREADS),flow/handoff.tcl,$$log) > /dev/null || { tail -n 20 $$log; exit 1; }; \
	    grep '^handoff:' $$log; \
	  done; \
	done
	@echo "handoff: writing the abstract and the pin table"
	@log=$(HANDOFF)/abstract.log; LEVEL=$(LEVEL) IN_DB=$(FINAL)/$(LEVEL).odb OUT_DIR=$(HANDOFF) \
	  $(call place_and_route,$(PNR_THREADS),flow/abstract.tcl,$$log) > /dev/null || { tail -n 20 $$log; exit 1; }; \
	  grep '^handoff:' $$log
	@echo "handoff: writing the spare-cell list"
	checks/spares $(FINAL)/$(LEVEL).def $(SPARES) $(CHAINS) --out $(HANDOFF)/reports/spares
	cp $(HANDOFF)/reports/spares/spares.tsv $(HANDOFF)/$(LEVEL)_spares.tsv
	python3 flow/handoff_files.py --level $(LEVEL) --final $(FINAL) --signed $(SIGNED) --chains $(CHAINS) \
	  --out $(HANDOFF) --corners $(CORNERS) --view-modes $(VIEW_MODES) --command "make handoff $(MAKEOVERRIDES)"
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  report=$(HANDOFF)/reports/liberty_vs_flat_$$mode.txt; \
	  test $$mode != func || report=$(HANDOFF)/reports/liberty_vs_flat.txt; \
	  checks/liberty_vs_flat $(LEVEL) $(HANDOFF) $(FINAL)/$(LEVEL).def --mode $$mode --sdc constraints/$$mode.sdc \
	    --corners $(CORNERS) --out $$report || status=1; \
	done; \
	exit $$status
	@echo "handoff: views in $(HANDOFF)"

# Continuous integration
# The levels are built side by side, and the ECO takes at most three rounds,
# which keeps CI within about half an hour. The release build takes eight.
CI_ECO_ROUNDS := 3

ci:
	$(MAKE) model function bridge checks-faults
	$(MAKE) -j 2 $(addprefix ci-,$(LEVELS))
	checks/pin_compare build/merbabu_tf/final/merbabu_tf.def build/merbabu_tf_strip/final/merbabu_tf_strip.def

.PHONY: $(addprefix ci-,$(LEVELS))
$(addprefix ci-,$(LEVELS)): ci-%:
	ECO_ROUNDS=$(CI_ECO_ROUNDS) $(MAKE) -j 1 final early check-floorplan spares-placed spares-final route-result equivalence LEVEL=$*

clean:
	rm -rf $(BUILD)

FORCE:
