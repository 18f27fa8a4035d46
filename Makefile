# Merbabu-TF build

LEVEL ?= merbabu_tf
LEVELS := merbabu_tf merbabu_tf_strip
# Release 1.5's levels: the edge-column veto as a metal-only ECO on each level above
ECO_LEVELS := $(addsuffix _eco2,$(LEVELS))
ifeq ($(filter $(LEVEL),$(LEVELS) $(ECO_LEVELS)),)
$(error LEVEL must be one of $(LEVELS) $(ECO_LEVELS))
endif
ECO_LEVEL := $(filter $(LEVEL),$(ECO_LEVELS))
START := $(patsubst %_eco2,%,$(LEVEL))

include tools/tools.mk

SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/merbabu_tf.v

# Release 1.5's patched copy of the sources and its synthesis
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests constraints tools checks design.json
ECO_SYNTH_DIR := build/eco/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/merbabu_tf.v
BUILD := build/$(LEVEL)
SDC := constraints/merbabu_tf.sdc
SETTINGS := flow/settings.tcl
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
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

ifeq ($(ECO_LEVEL),)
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
USED_SPARES :=
HOLD_STAGES := --stage place=$(BUILD)/place/place.def --stage tree=$(BUILD)/cts/cts.def \
  --stage route=$(BUILD)/route/route.def --stage eco=$(BUILD)/eco/eco.def

else
# Edge-column veto as a metal-only ECO on the start level's final database
# The start level must be built first (make final LEVEL=$(START)). The
# script rewires spare cells, routes only the changed nets and writes the
# level's final database, so it is one stage.
START_BUILD := build/$(START)
ECO_DIR := $(BUILD)/veto_eco

$(ECO_DIR)/inputs.md5: FORCE
	@test -f $(START_BUILD)/final/inputs.md5 || { echo "eco: build $(START) first (make final LEVEL=$(START))"; exit 1; }
	$(call stamp,flow/veto_eco.tcl flow/veto_eco_map.py flow/veto_eco_route.py flow/veto_eco_route.tcl flow/veto_eco_arrivals.tcl flow/veto_eco_avoid.tsv \
	  flow/veto_eco_timing.tcl flow/veto_eco_report.py checks/netlist.py flow/extract.tcl $(SETTINGS) $(wildcard constraints/*.sdc) tools/tools.mk \
	  $(START_BUILD)/final/inputs.md5 $(START_BUILD)/place/spares.tsv $(START_BUILD)/place/scan_chains.txt $(ECO_SRC)/inputs.md5)

# One session of the router's tool with the ECO's folder: threads, script, log name
eco_session = $(call place_and_route,$(1),$(2),$(ECO_DIR)/$(3).log) > /dev/null || { tail -n 20 $(ECO_DIR)/$(3).log; exit 1; }

# Extraction and timing in OpenROAD, as the routed stage's ECO does, so that
# the ECO's slacks read as sign-off's: threads, script, log name
eco_timing_session = openroad -exit -no_splash -threads $(1) $(2) > $(ECO_DIR)/$(3).log 2>&1 || { tail -n 20 $(ECO_DIR)/$(3).log; exit 1; }

# Extract a layout and time the touched endpoints at both corners: DEF, name
define eco_timing
	EXTRACT_DEF=$(1) EXTRACT_SPEF=$(ECO_DIR)/$(2).spef $(call eco_timing_session,4,flow/extract.tcl,$(2)_extract)
	for corner in slow fast; do \
	  scale=$$(sed -n 's/^set corner_cap_scale {.*'$$corner' \([0-9.]*\).*/\1/p' $(SETTINGS)); \
	  sed "1,20s/^\*C_UNIT 1 PF/*C_UNIT $$scale PF/" $(ECO_DIR)/$(2).spef > $(ECO_DIR)/$(2).$$corner.spef; \
	  TIMING_CORNER=$$corner TIMING_DEF=$(1) TIMING_SPEF=$(ECO_DIR)/$(2).$$corner.spef SDC=constraints/func.sdc \
	    TIMING_TABLE=$(ECO_DIR)/$(2).$$corner.tsv TIMING_ENDPOINTS="$$(cat $(ECO_DIR)/endpoints.txt)" TIMING_WORST=$(ECO_DIR)/$(2).$$corner.worst.tsv \
	    $(call eco_timing_session,2,flow/veto_eco_timing.tcl,$(2)_$$corner); \
	done
endef

# The ECO: map the change onto spares, rewire, route the changed nets alone
# A used spare whose pins the router cannot reach past the fixed wires is
# left out of the next attempt's mapping.
$(ECO_DIR)/$(LEVEL).odb: $(ECO_DIR)/inputs.md5 $(ECO_NETLIST)
	@echo "$(ECO_DIR): arrivals of the start level"
	awk -F'\t' '$$1 == "$(LEVEL)" { print $$2 }' flow/veto_eco_avoid.tsv > $(ECO_DIR)/avoid.txt
	EXTRACT_DEF=$(START_BUILD)/final/$(START).def EXTRACT_SPEF=$(ECO_DIR)/start.spef $(call eco_timing_session,4,flow/extract.tcl,start_extract)
	for corner in slow fast; do \
	  scale=$$(sed -n 's/^set corner_cap_scale {.*'$$corner' \([0-9.]*\).*/\1/p' $(SETTINGS)); \
	  sed "1,20s/^\*C_UNIT 1 PF/*C_UNIT $$scale PF/" $(ECO_DIR)/start.spef > $(ECO_DIR)/start.$$corner.spef; \
	  ARRIVAL_CORNER=$$corner ARRIVAL_DEF=$(START_BUILD)/final/$(START).def ARRIVAL_SPEF=$(ECO_DIR)/start.$$corner.spef SDC=constraints/func.sdc \
	    ARRIVAL_TABLE=$(ECO_DIR)/arrivals.$$corner.tsv $(call eco_timing_session,2,flow/veto_eco_arrivals.tcl,arrivals_$$corner); \
	done
	@for attempt in 1 2 3 4 5; do \
	  echo "$(ECO_DIR): mapping and routing, attempt $$attempt"; \
	  python3 flow/veto_eco_map.py --level $(LEVEL) --start $(START_BUILD)/final/$(START).v --def $(START_BUILD)/final/$(START).def \
	    --spares $(START_BUILD)/place/spares.tsv --chains $(START_BUILD)/place/scan_chains.txt --patched $(ECO_NETLIST) \
	    --arrivals-slow $(ECO_DIR)/arrivals.slow.tsv --arrivals-fast $(ECO_DIR)/arrivals.fast.tsv --avoid $(ECO_DIR)/avoid.txt \
	    --out $(ECO_DIR) > $(ECO_DIR)/map.log || { cat $(ECO_DIR)/map.log; exit 1; }; \
	  tail -n 5 $(ECO_DIR)/map.log; \
	  python3 flow/veto_eco_route.py patch $(START_BUILD)/final/$(START).def $(ECO_DIR)/plan.tsv $(ECO_DIR)/nets_changed.tsv $(ECO_DIR)/patched.def || exit 1; \
	  python3 flow/veto_eco_route.py scratch $(ECO_DIR)/patched.def $(ECO_DIR)/nets_changed.tsv $(TECH_LEF) $(ECO_DIR)/scratch.def || exit 1; \
	  rm -f $(ECO_DIR)/drc.rpt; \
	  if SCRATCH_DEF=$(ECO_DIR)/scratch.def OUT_DIR=$(ECO_DIR) $(call place_and_route,$(PNR_PLACE_THREADS),flow/veto_eco_route.tcl,$(ECO_DIR)/route.log) > /dev/null; then \
	    break; fi; \
	  test -s $(ECO_DIR)/drc.rpt || { tail -n 20 $(ECO_DIR)/route.log; exit 1; }; \
	  test $$attempt -lt 5 || { echo "$(ECO_DIR): the router left violations after $$attempt attempts"; cat $(ECO_DIR)/drc.rpt; exit 1; }; \
	  python3 flow/veto_eco_route.py avoid $(ECO_DIR)/drc.rpt $(ECO_DIR)/spares_used.tsv $(ECO_DIR)/avoid.txt || exit 1; \
	done
	grep '^veto_eco:' $(ECO_DIR)/route.log
	python3 flow/veto_eco_route.py splice $(ECO_DIR)/patched.def $(ECO_DIR)/routed_scratch.def $(ECO_DIR)/nets_changed.tsv $(ECO_DIR)/spliced.def
	FINAL_DEF=$(ECO_DIR)/spliced.def OUT_DIR=$(ECO_DIR) $(call eco_session,$(PNR_THREADS),flow/veto_eco.tcl,finish)
	$(call eco_timing,$(START_BUILD)/final/$(START).def,before)
	$(call eco_timing,$(ECO_DIR)/$(LEVEL).def,after)
	{ cat $(ECO_DIR)/route.log; grep '^worst slack max' $(ECO_DIR)/after_slow.log; grep '^worst slack min' $(ECO_DIR)/after_fast.log; } > $(ECO_DIR)/veto_eco.log
	{ head -n 1 $(ECO_DIR)/after.slow.worst.tsv; awk -F'\t' '$$2 == "setup"' $(ECO_DIR)/after.slow.worst.tsv; \
	  awk -F'\t' '$$2 == "hold"' $(ECO_DIR)/after.fast.worst.tsv; } > $(ECO_DIR)/endpoint_slacks.tsv
	python3 flow/veto_eco_report.py --before $(ECO_DIR)/before.slow.tsv $(ECO_DIR)/before.fast.tsv \
	  --after $(ECO_DIR)/after.slow.tsv $(ECO_DIR)/after.fast.tsv \
	  --logs $(ECO_DIR)/before_slow.log $(ECO_DIR)/before_fast.log $(ECO_DIR)/after_slow.log $(ECO_DIR)/after_fast.log --out $(ECO_DIR)/endpoints.tsv

$(BUILD)/final/$(LEVEL).odb: $(ECO_DIR)/$(LEVEL).odb
	mkdir -p $(@D)
	cp $(ECO_DIR)/$(LEVEL).odb $(ECO_DIR)/$(LEVEL).def $(ECO_DIR)/$(LEVEL).v $(@D)/
	cp $(ECO_DIR)/spares_used.tsv $(@D)/$(LEVEL)_spares_used.tsv

ROUTED := $(ECO_DIR)
CHAINS := $(ECO_DIR)/scan_chains.txt
SPARES := $(START_BUILD)/place/spares.tsv
USED_SPARES := --used $(BUILD)/final/$(LEVEL)_spares_used.tsv
PICTURES := $(BUILD)/picture.png $(BUILD)/trunk.png
PICTURE_MARK := --mark-list $(ECO_DIR)/spares_used.tsv --mark-nets $(ECO_DIR)/nets_changed.tsv
# The start level's hold buffers count by the stage of the start that added them
HOLD_STAGES := --stage place=$(START_BUILD)/place/place.def --stage tree=$(START_BUILD)/cts/cts.def \
  --stage route=$(START_BUILD)/route/route.def --stage eco=$(START_BUILD)/eco/eco.def \
  --stage start=$(START_BUILD)/final/$(START).def
endif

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
	checks/spares $(BUILD)/final/$(LEVEL).def $(SPARES) $(CHAINS) $(USED_SPARES) --out build/checks/$(LEVEL)/spares

# Router violations and slack after the ECO against the open items
route-result: $(BUILD)/final/$(LEVEL).odb
	checks/route_result $(LEVEL) $(ROUTED)

# Final netlist against the RTL
ifeq ($(ECO_LEVEL),)
equivalence: $(BUILD)/final/$(LEVEL).gds
	$(call prove_equal,$(BUILD)/final/$(LEVEL).v,$(SYNTH_DIR)/stages,build/equivalence/$(LEVEL))
else
# An ECO level is proved against the patched RTL, from the patched copy
equivalence: $(BUILD)/final/$(LEVEL).gds $(ECO_NETLIST)
	cd $(ECO_SRC) && $(call prove_equal,$(CURDIR)/$(BUILD)/final/$(LEVEL).v,$(CURDIR)/$(ECO_SYNTH_DIR)/stages,$(CURDIR)/build/equivalence/$(LEVEL))
endif

# The project's own checks on a finished level
# Utilization must lie within one point of its target. The outline is sized
# in whole rows from the measured cell area, and a row moves either level by
# about 0.4 points, so one point is two rows either way. A wider tolerance
# would pass an outline that no longer follows from the measured area.
UTILIZATION_merbabu_tf := 60
UTILIZATION_merbabu_tf_strip := 66
UTILIZATION_merbabu_tf_eco2 := 60
UTILIZATION_merbabu_tf_strip_eco2 := 66
UTILIZATION_TOLERANCE := 1

own-checks: $(BUILD)/final/$(LEVEL).gds
	checks/utilization $(BUILD)/final/$(LEVEL).def $(UTILIZATION_$(LEVEL)) $(UTILIZATION_TOLERANCE) $(USED_SPARES)
	checks/spares $(BUILD)/final/$(LEVEL).def $(SPARES) $(CHAINS) $(USED_SPARES) --out build/checks/$(LEVEL)/spares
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
	$(MAKE) eco-model eco-synth
	checks/reset_sim --rtl build/eco/src/rtl --out build/checks/eco_rtl/reset
	$(MAKE) -j 2 $(addprefix build-,$(ECO_LEVELS))
	checks/pin_compare build/merbabu_tf_eco2/final/merbabu_tf_eco2.def build/merbabu_tf_strip_eco2/final/merbabu_tf_strip_eco2.def
	checks/pin_compare build/merbabu_tf/final/merbabu_tf.def build/merbabu_tf_eco2/final/merbabu_tf_eco2.def --same
	checks/pin_compare build/merbabu_tf_strip/final/merbabu_tf_strip.def build/merbabu_tf_strip_eco2/final/merbabu_tf_strip_eco2.def --same
	status=0; \
	$(MAKE) -j 2 -k $(addprefix judge-,$(LEVELS)) || status=1; \
	$(MAKE) -j 2 -k $(addprefix judge-,$(ECO_LEVELS)) || status=1; \
	exit $$status

# Build and judge the levels side by side
# Each level's layout runs on its own threads, and a failing level leaves
# the other's verdict standing, so the target fails after both are judged.
# Within a level the steps run in turn, since the reports read sign-off's
# folder and no prerequisite says so.
.PHONY: $(addprefix build-,$(LEVELS) $(ECO_LEVELS)) $(addprefix judge-,$(LEVELS) $(ECO_LEVELS))
$(addprefix build-,$(LEVELS) $(ECO_LEVELS)): build-%:
	$(MAKE) -j 1 final pictures own-checks equivalence LEVEL=$*

$(addprefix judge-,$(LEVELS)): judge-%:
	$(MAKE) -j 1 signoff-level correlation clock-reports LEVEL=$*

# An ECO level is judged after its start, against which it is held
$(addprefix judge-,$(ECO_LEVELS)): judge-%:
	$(MAKE) -j 1 signoff-level correlation clock-reports masks frozen-except eco-delta LEVEL=$*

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
	checks/spares $(FINAL)/$(LEVEL).def $(SPARES) $(CHAINS) $(USED_SPARES) --out $(HANDOFF)/reports/spares
	cp $(HANDOFF)/reports/spares/spares.tsv $(HANDOFF)/$(LEVEL)_spares.tsv
ifneq ($(ECO_LEVEL),)
	@echo "handoff: comparing the masks with $(START)'s"
	checks/mask_compare build/$(START)/final/$(START).gds $(FINAL)/$(LEVEL).gds --out $(HANDOFF)/reports/masks
	cp $(HANDOFF)/reports/masks/masks.txt $(HANDOFF)/$(LEVEL)_masks.txt
	cp $(FINAL)/$(LEVEL)_spares_used.tsv $(HANDOFF)/$(LEVEL)_spares_used.tsv
endif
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
	$(MAKE) -j 2 model function bridge checks-faults eco-model eco-function
	$(MAKE) eco-synth
	$(MAKE) -j 2 $(addprefix ci-,$(LEVELS))
	checks/pin_compare build/merbabu_tf/final/merbabu_tf.def build/merbabu_tf_strip/final/merbabu_tf_strip.def
	checks/pin_compare build/merbabu_tf_eco2/final/merbabu_tf_eco2.def build/merbabu_tf_strip_eco2/final/merbabu_tf_strip_eco2.def

# Each start level is built first; then its checks and its ECO level run side by side
.PHONY: $(addprefix ci-,$(LEVELS)) $(addprefix ci-start-,$(LEVELS)) $(addprefix ci-eco-,$(LEVELS))
$(addprefix ci-,$(LEVELS)): ci-%:
	ECO_ROUNDS=$(CI_ECO_ROUNDS) $(MAKE) -j 1 final LEVEL=$*
	$(MAKE) -j 2 ci-start-$* ci-eco-$*

$(addprefix ci-start-,$(LEVELS)): ci-start-%:
	ECO_ROUNDS=$(CI_ECO_ROUNDS) $(MAKE) -j 1 early check-floorplan spares-placed spares-final route-result equivalence LEVEL=$*

# The ECO levels go through their routes, the spare check and equivalence on CI's start levels
$(addprefix ci-eco-,$(LEVELS)): ci-eco-%:
	$(MAKE) -j 1 final spares-final route-result equivalence LEVEL=$*_eco2

# Release 1.5: the edge-column veto as a metal-only ECO on release 1.4's routed levels
# The patches in eco/ apply to a copy of the sources under build/eco/src, so
# rtl/, model/ and tb/ keep release 1.4 and make still rebuilds its levels.
.PHONY: eco-source eco-synth eco-model eco-function eco-delta frozen-except masks

eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.md5: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.md5
	rm -rf $(ECO_SRC)/copy; mkdir -p $(ECO_SRC)/copy
	cp -r $(ECO_COPIED) $(ECO_SRC)/copy/
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC)/copy < $$patch || exit 1; done
	cd $(ECO_SRC)/copy && python3 model/make_cases.py
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	mv $(ECO_SRC)/copy/* $(ECO_SRC)/; rmdir $(ECO_SRC)/copy
	touch $@

# Synthesis of the patched copy with the unchanged script
# The folder is emptied first, because equivalence holds the stages' date
# against the patched copy's.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/applied
	rm -rf $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && $(call synthesize,../synth)

eco-model: $(ECO_SRC)/applied
	cd $(ECO_SRC) && python3 model/make_cases.py --check && python3 model/test_model.py

# Testbench, coverage and mutants on the patched copy
eco-function: $(ECO_SRC)/applied
	signoff run signoff/merbabu_tf_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

eco-bench: $(ECO_SRC)/applied
	signoff run signoff/merbabu_tf_eco2.toml --only lock,design,bench --out build/signoff/eco_bench

# The frozen exceptions of an ECO level against the ECO's list of used spares
frozen-except:
	python3 flow/frozen_except.py $(ROUTED)/spares_used.tsv $(ROUTED)/clock_arrivals.tsv signoff/$(LEVEL).toml --plan $(ROUTED)/plan.tsv

# Layer-by-layer comparison of an ECO level's GDS with its start's
masks:
	checks/mask_compare build/$(START)/final/$(START).gds $(BUILD)/final/$(LEVEL).gds --out build/checks/$(LEVEL)/masks

# An ECO level's clock, power and routes against its start level's
eco-delta:
	checks/eco_delta --start-def build/$(START)/final/$(START).def --eco-def $(BUILD)/final/$(LEVEL).def \
	  --start-signoff build/signoff/$(START) --eco-signoff build/signoff/$(LEVEL) \
	  --start-clock build/checks/$(START)/clock/clock_report.tsv --eco-clock build/checks/$(LEVEL)/clock/clock_report.tsv \
	  --out build/checks/$(LEVEL)/eco_delta

clean:
	rm -rf $(BUILD)

FORCE:
