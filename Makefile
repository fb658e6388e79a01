DESIGN = akagi_zrc
LANES ?= 16

# the speed grade in MHz: 1000 by default, or 1200; or wide, the 1,000 MHz grade with its depth store in two
# 256x256 macros. Each has its own design file, sign-off configuration, flow settings (flow/settings.tcl,
# with flow/settings_GRADE.tcl over it) and build folder; all take the same RTL, the same constraints and
# the same outline and pins
GRADE ?= 1000
export GRADE
ifeq ($(GRADE),1000)
CONFIG = $(DESIGN)
GRADE_SETTINGS = flow/settings.tcl
SPARE_SITES = flow/spare_sites.txt
DESIGN_FILE = design.json
else
CONFIG = $(DESIGN)_$(GRADE)
GRADE_SETTINGS = flow/settings.tcl flow/settings_$(GRADE).tcl
SPARE_SITES = flow/spare_sites.txt $(wildcard flow/spare_sites_$(GRADE).txt)
DESIGN_FILE = design_$(GRADE).json
endif
DEPTH_MACRO_COUNT = $(if $(filter wide,$(GRADE)),2,4)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# a base-layer ECO on a grade's released layout (ECO=NAME): the patches of eco/NAME go onto a copy of the
# sources under the ECO's build folder, whose netlist the ECO stage brings into the grade's routed database,
# and signoff/CONFIG_NAME.toml signs it off. The sources and the stages up to detailed routing stay those
# of the release
ECO ?=
# ECOs made in metal alone, on the spare cells, with the release's base layers and fill kept (none open)
METAL_ECOS =
ifneq ($(ECO),)
BASE_BUILD := build/$(CONFIG)
CONFIG := $(CONFIG)_$(ECO)
endif

BUILD = build/$(CONFIG)
ifneq ($(LANES),16)
BUILD = build/$(CONFIG)_lanes$(LANES)
endif
STAMPS = $(BUILD)/stamps
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
# the defines that choose the build's RTL, and its SRAM macros
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"{name}={value}" for name, value in \
  (json.load(open("$(DESIGN_FILE)")).get("defines") or {}).items()))')
MACRO_MASTERS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["macros"]))')

ifneq ($(ECO),)
ECO_SOURCE = $(BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED = rtl tb model tests/cases doc design.json design_1200.json
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
endif

include tools/tools.mk
include tools/eco.mk

.PHONY: all synth floorplan place cts route eco final views pictures pictures-final clock-tree-bad check-floorplan check-floorplan-routed check-floorplan-bad model sim signoff signoff-early clean FORCE
all: final views $(if $(ECO),,handoff)

# a stage that fails leaves no output behind for the next make to take as fresh
.DELETE_ON_ERROR:

# each stage reruns only when the content of its inputs changes; a stamp holds their hashes
# and is rewritten only when they differ
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(LANES)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the ECO's patched copy of the sources
ifneq ($(ECO),)
.PHONY: eco-source
$(STAMPS)/eco_source.sha: scripts/eco_source.py $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f) FORCE
	$(content_stamp)

$(STAMPS)/eco_source.done: $(STAMPS)/eco_source.sha
	python3 scripts/eco_source.py $(ECO_SOURCE) --copy $(ECO_COPIED) --patches $(ECO_PATCHES) --design design.json design_1200.json
	@touch $@

$(RTL_FILES): $(STAMPS)/eco_source.done
	@test -f $@

eco-source: $(STAMPS)/eco_source.done
endif

# synthesis
$(STAMPS)/synth.sha: tools/synth.tcl $(GRADE_SETTINGS) tools/tools.mk constraints/func.sdc $(DESIGN_FILE) $(RTL_FILES) FORCE
	$(content_stamp)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(call synthesize,$(BUILD),$(LANES))

synth: $(BUILD)/1_synth.v

ifeq ($(ECO),)
# floorplan: outline, macros, reserved tracks, taps, power grid, pins, scan flip-flops
FLOORPLAN_INPUTS = $(GRADE_SETTINGS) flow/libraries.tcl flow/floorplan.tcl flow/taps.tcl flow/power.tcl \
  flow/pins.tcl flow/pin_table.txt flow/scan_swap.tcl constraints/func.sdc tools/tools.mk $(BUILD)/1_synth.v

$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout,$(BUILD),flow/floorplan.tcl,$(BUILD)/2_floorplan.log)

floorplan: $(BUILD)/2_floorplan.odb

# placement: first placement, scan stitching, timing-driven placement, repair, legalisation
PLACE_INPUTS = $(GRADE_SETTINGS) flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(SPARE_SITES) \
  constraints/func.sdc tools/tools.mk $(BUILD)/2_floorplan.odb

$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	$(call layout,$(BUILD),flow/place.tcl,$(BUILD)/3_place.log)

# global route figures and timing of the placed design
$(STAMPS)/place_reports.sha: $(GRADE_SETTINGS) flow/libraries.tcl flow/place_reports.tcl constraints/func.sdc tools/tools.mk $(BUILD)/3_place.odb FORCE
	$(content_stamp)

$(BUILD)/3_place_reports.txt: $(STAMPS)/place_reports.sha
	$(call layout,$(BUILD),flow/place_reports.tcl,$(BUILD)/3_place_reports.log)

place: $(BUILD)/3_place.odb $(BUILD)/3_place_reports.txt

# clock tree: one tree from clk, the macros hung on it, setup and hold repair at both corners
CTS_INPUTS = $(GRADE_SETTINGS) tools/layout_hooks.tcl flow/corners.tcl flow/broadcast_loads.tcl flow/cts.tcl flow/reports.tcl constraints/func.sdc \
  tools/tools.mk $(BUILD)/3_place.odb

$(STAMPS)/cts.sha: $(CTS_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha
	$(call layout,$(BUILD),flow/cts.tcl,$(BUILD)/4_cts.log)

cts: $(BUILD)/4_cts.odb $(BUILD)/4_cts_clock_tree.txt

# the same report on the placed design, which has no tree, must fail
clock-tree-bad: $(BUILD)/3_place.odb
	@if STAGE=3_place $(call layout,$(BUILD),scripts/report_clock_tree.tcl,$(BUILD)/3_place_clock_tree.log); then \
	  echo "clock-tree-bad: the report read a tree in the placed design" >&2; exit 1; \
	elif grep -q 'no tree to read' $(BUILD)/3_place_clock_tree.log; then \
	  grep 'report_clock_tree:' $(BUILD)/3_place_clock_tree.log; echo "clock-tree-bad: the report failed on the placed design, as it must"; \
	else \
	  tail -5 $(BUILD)/3_place_clock_tree.log; echo "clock-tree-bad: the report stopped before looking for the tree" >&2; exit 1; \
	fi

# global route with setup repair; it stops before detailed routing on overflow or timing far off
GLOBAL_ROUTE_INPUTS = $(GRADE_SETTINGS) tools/layout_hooks.tcl flow/corners.tcl flow/global_route.tcl flow/reports.tcl \
  constraints/func.sdc tools/tools.mk $(BUILD)/4_cts.odb

$(STAMPS)/global_route.sha: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route.sha
	$(call pinned_layout,$(BUILD),flow/global_route.tcl,$(BUILD)/5_1_grt.log)

# detailed route on M2 to M7, then setup and hold repair on extracted wires
DETAIL_ROUTE_INPUTS = $(GRADE_SETTINGS) tools/layout_hooks.tcl flow/corners.tcl flow/detail_route.tcl flow/reports.tcl \
  constraints/func.sdc tools/tools.mk $(BUILD)/5_1_grt.odb

$(STAMPS)/detail_route.sha: $(DETAIL_ROUTE_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/5_2_route.odb: $(STAMPS)/detail_route.sha
	$(call pinned_layout,$(BUILD),flow/detail_route.tcl,$(BUILD)/5_2_route.log)

# power recovery on the routed wires: higher thresholds, smaller cells and fewer hold buffers where the
# routed margins allow with the top's M7 wires beside the block's, the changed nets routed again, and
# repair of what falls short. The coupling check may miss here; the stage reads the parasitics it writes
POWER_COUPLING = $(BUILD)/5_2_coupling
POWER_RECOVERY_INPUTS = $(GRADE_SETTINGS) tools/layout_hooks.tcl flow/corners.tcl flow/power_recovery.tcl flow/thresholds.tcl flow/reports.tcl \
  scripts/m7_coupling.tcl scripts/ground_couplings.py constraints/func.sdc tools/tools.mk $(BUILD)/5_2_route.odb

$(STAMPS)/power_recovery.sha: $(POWER_RECOVERY_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/5_2_power.odb: $(STAMPS)/power_recovery.sha
	@mkdir -p $(POWER_COUPLING)
	@rm -f $(POWER_COUPLING)/*.spef
	-CHECK_DB=$(BUILD)/5_2_route.odb M7_COUPLING_DIR=$(POWER_COUPLING) \
	  $(call pinned_layout,$(BUILD),scripts/m7_coupling.tcl,$(POWER_COUPLING)/m7_coupling.log)
	$(call pinned_layout,$(BUILD),flow/power_recovery.tcl,$(BUILD)/5_2_power.log)

# split ECO: the clock tree split check on the routed database, whose bounds may fail here, then
# uncertainty at the capture pins of the endpoints short of the targets, repair and routing of the
# changes. The fill of the final stage makes no difference to the extraction of the check
ROUTE_SPLIT = $(BUILD)/5_3_split
$(STAMPS)/route_split.sha: $(GRADE_SETTINGS) tools/layout_hooks.tcl flow/corners.tcl scripts/m7_coupling.tcl \
  scripts/ground_couplings.py scripts/m7_clock_split.tcl scripts/m7_clock_split.py constraints/func.sdc tools/tools.mk \
  $(BUILD)/5_2_power.odb FORCE
	$(content_stamp)

$(ROUTE_SPLIT)/m7_clock_split.txt: $(STAMPS)/route_split.sha
	@mkdir -p $(ROUTE_SPLIT)/coupling
	@rm -f $(ROUTE_SPLIT)/coupling/*.spef $@
	-CHECK_DB=$(BUILD)/5_2_power.odb M7_COUPLING_DIR=$(ROUTE_SPLIT)/coupling \
	  $(call pinned_layout,$(BUILD),scripts/m7_coupling.tcl,$(ROUTE_SPLIT)/coupling/m7_coupling.log)
	-CHECK_DB=$(BUILD)/5_2_power.odb M7_COUPLING_DIR=$(ROUTE_SPLIT)/coupling M7_SPLIT_DIR=$(ROUTE_SPLIT) \
	  $(call pinned_layout,$(BUILD),scripts/m7_clock_split.tcl,$(ROUTE_SPLIT)/m7_clock_split.log)
	@grep '^MET\|^MISS' $(ROUTE_SPLIT)/m7_clock_split.log
	@test -s $@ && grep -q '^hold ' $@ && grep -q '^setup ' $@ || { tail -5 $(ROUTE_SPLIT)/m7_clock_split.log; echo "split eco: no bounds written" >&2; exit 1; }

SPLIT_ECO_INPUTS = $(GRADE_SETTINGS) tools/layout_hooks.tcl flow/corners.tcl flow/split_eco.tcl flow/thresholds.tcl flow/reports.tcl \
  constraints/func.sdc tools/tools.mk $(BUILD)/5_2_power.odb $(ROUTE_SPLIT)/m7_clock_split.txt

$(STAMPS)/split_eco.sha: $(SPLIT_ECO_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/5_route.odb: $(STAMPS)/split_eco.sha
	$(call pinned_layout,$(BUILD),flow/split_eco.tcl,$(BUILD)/5_route.log)

route: $(BUILD)/5_route.odb $(BUILD)/5_route_clock_tree.txt

else
# the ECO stage, in place of the stages above: the release's routed database of this grade takes the
# patched netlist's cones of the register pins whose next state changes
ECO_PREFIX = $(ECO)_
ECO_LEF = $(filter-out $(firstword $(KIT_LEF)),$(KIT_LEF))

# the release's database, brought up to date by its own build
.PHONY: eco-start
eco-start:
	$(MAKE) --no-print-directory ECO= final

$(BASE_BUILD)/1_synth.v $(BASE_BUILD)/3_place.def $(BASE_BUILD)/6_final.odb $(BASE_BUILD)/6_final.v: eco-start
	@test -f $@

# the register pins whose next state the patch changes: the start netlist with the patched netlist's
# cones of the pins found so far is proved against the patched netlist, until the two are equal
$(STAMPS)/eco_registers.sha: tools/eco_registers.py scripts/eco_cone.py tools/tools.mk tools/eco.mk $(BASE_BUILD)/1_synth.v \
  $(BUILD)/1_synth.v FORCE
	$(content_stamp)

$(BUILD)/eco_registers.txt: $(STAMPS)/eco_registers.sha
	$(call eco_registers,$(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eco_registers,$(BASE_BUILD)/1_synth.v,$(BUILD)/1_synth.v,$(ECO_PREFIX),$@,$(BUILD)/eco_registers.log)

# the edits: the new cones, their sources in the routed netlist, and the register pins they feed
$(STAMPS)/eco_edits.sha: scripts/eco_cone.py $(BUILD)/eco_registers.txt $(BUILD)/1_synth.v $(BASE_BUILD)/6_final.v FORCE
	$(content_stamp)

$(BUILD)/eco_edits.txt: $(STAMPS)/eco_edits.sha
	python3 scripts/eco_cone.py edits --patched $(BUILD)/1_synth.v --routed $(BASE_BUILD)/6_final.v \
	  --changed $(BUILD)/eco_registers.txt --lef $(ECO_LEF) --prefix $(ECO_PREFIX) --output $@ > $(BUILD)/eco_edits.log
	@cat $(BUILD)/eco_edits.log

ifneq ($(filter $(ECO),$(METAL_ECOS)),)
# a metal-only ECO: the cone of step 4 less what the routed netlist already computes, in the spare kinds,
# on free spares by query, and the touched nets routed on their own with every other wire held
METAL_LIBERTY = '$(PLATFORM_DIR)/lib/NLDM/*_SS_nldm_2*.lib*'
eco_metal_cone = python3 scripts/eco_metal_cone.py $(1) --lef $(ECO_LEF) --prefix $(ECO_PREFIX) $(2)

# every register of the patched netlist must stand in the routed netlist, since spares hold none
$(STAMPS)/eco_metal_registers.sha: scripts/eco_metal_cone.py scripts/eco_cone.py $(BUILD)/1_synth.v $(BASE_BUILD)/6_final.v FORCE
	$(content_stamp)

$(BUILD)/eco_metal_registers.log: $(STAMPS)/eco_metal_registers.sha
	@$(call eco_metal_cone,registers,--patched $(BUILD)/1_synth.v --routed $(BASE_BUILD)/6_final.v) > $@.new ; \
	  status=$$? ; cat $@.new ; test $$status = 0 && mv $@.new $@

$(BUILD)/eco_registers.txt: $(BUILD)/eco_metal_registers.log

# the cone's cells whose function no net of the routed netlist has, as a module of assignments
$(STAMPS)/eco_metal_cone.sha: scripts/eco_metal_cone.py scripts/eco_cone.py $(BUILD)/eco_edits.txt $(BASE_BUILD)/6_final.v \
  $(BASE_BUILD)/6_final.def FORCE
	$(content_stamp)

$(BUILD)/eco_cone.sv: $(STAMPS)/eco_metal_cone.sha
	@$(call eco_metal_cone,reduce,--edits $(BUILD)/eco_edits.txt --routed $(BASE_BUILD)/6_final.v \
	  --def $(BASE_BUILD)/6_final.def --liberty $(METAL_LIBERTY) --output $@ --table $(BUILD)/eco_cone_nets.txt) \
	  > $(BUILD)/eco_cone.log ; status=$$? ; cat $(BUILD)/eco_cone.log ; test $$status = 0

# the same cells in the spare kinds, by synthesis, and as edits for the layout
$(STAMPS)/eco_spare_map.sha: tools/eco_spare_map.tcl tools/eco.mk $(GRADE_SETTINGS) flow/settings_eco.tcl $(BUILD)/eco_cone.sv FORCE
	$(content_stamp)

$(BUILD)/eco_mapped.v: $(STAMPS)/eco_spare_map.sha
	$(call eco_spare_map,$@,$(BUILD)/eco_cone.sv,$(BUILD)/eco_mapped.log)

$(BUILD)/eco_metal_edits.txt: $(BUILD)/eco_mapped.v scripts/eco_metal_cone.py
	@$(call eco_metal_cone,table,--mapped $(BUILD)/eco_mapped.v --table $(BUILD)/eco_cone_nets.txt \
	  --settings $(GRADE_SETTINGS) flow/settings_eco.tcl --output $@) > $(BUILD)/eco_metal_edits.log ; \
	  status=$$? ; cat $(BUILD)/eco_metal_edits.log ; test $$status = 0

# the edits on the release's final database: spares taken, register pins moved, and the touched nets
# routed again by the router's own edit session, which writes the final layout with no new fill
ECO_METAL_INPUTS = $(GRADE_SETTINGS) flow/settings_eco.tcl flow/corners.tcl flow/eco_metal.tcl flow/eco_timing.tcl flow/reports.tcl \
  tools/layout_hooks.tcl tools/eco_hooks.tcl constraints/func.sdc tools/tools.mk tools/eco.mk $(BUILD)/eco_metal_edits.txt \
  $(BASE_BUILD)/6_final.odb

$(STAMPS)/eco_metal.sha: $(ECO_METAL_INPUTS) FORCE
	$(content_stamp)

# the stage and its bad input read the hooks of the edit session
$(BUILD)/6_final.def eco-metal-kind-bad: LAYOUT_HOOKS = $(ECO_LAYOUT_HOOKS)

$(BUILD)/6_final.def: $(STAMPS)/eco_metal.sha
	ECO_START_DB=$(BASE_BUILD)/6_final.odb ECO_METAL_EDITS=$(BUILD)/eco_metal_edits.txt \
	  $(call pinned_layout,$(BUILD),flow/eco_metal.tcl,$(BUILD)/5_route.log)

$(BUILD)/5_route.odb $(BUILD)/6_final.odb $(BUILD)/6_final.v: $(BUILD)/6_final.def
	@test -f $@

eco: $(BUILD)/5_route.odb
route: $(BUILD)/5_route.odb $(BUILD)/5_route_clock_tree.txt

# the routed layout with every spare highlighted and the ECO's used spares in a colour of their own
.PHONY: eco-pictures
eco-pictures: $(BUILD)/6_final.def
	$(call picture,$(BUILD),flow/eco_spare_pictures.tcl,$(BUILD)/eco_pictures.log)
	@test -s $(BUILD)/6_final_eco_spares.png

# the register check on a copy of the patched netlist in which a changed register has a new name must stop
# on that register, and the edit stage on a cone of eight copies of the edits' cells must stop on a kind
# that the clusters within reach lack
METAL_BAD = $(BUILD)/bad_metal
.PHONY: eco-metal-register-bad eco-metal-kind-bad
eco-metal-register-bad: $(BUILD)/1_synth.v $(BASE_BUILD)/6_final.v
	@mkdir -p $(METAL_BAD)
	sed 's/u_pack\.meta_data\[21\]\$$_DFF_P_/u_pack.meta_off$$_DFF_P_/' $(BUILD)/1_synth.v > $(METAL_BAD)/1_synth_register.v
	@if $(call eco_metal_cone,registers,--patched $(METAL_BAD)/1_synth_register.v --routed $(BASE_BUILD)/6_final.v) \
	  > $(METAL_BAD)/registers.log 2>&1; then \
	  cat $(METAL_BAD)/registers.log; echo "eco-metal-register-bad: a new register passed" >&2; exit 1; \
	elif grep -q '^FAIL eco_metal_cone: the change needs 1 registers .* first u_pack.meta_off' $(METAL_BAD)/registers.log; then \
	  cat $(METAL_BAD)/registers.log; echo "eco-metal-register-bad: the check stopped on the new register, as it must"; \
	else \
	  cat $(METAL_BAD)/registers.log; echo "eco-metal-register-bad: the check stopped before judging the registers" >&2; exit 1; \
	fi

eco-metal-kind-bad: $(BUILD)/eco_metal_edits.txt $(BASE_BUILD)/6_final.odb
	@mkdir -p $(METAL_BAD)
	python3 -c 'import re, sys; cells = [line for line in open(sys.argv[1]) if line.startswith("cell ")]; \
	  print("".join(re.sub(r"\b(" + sys.argv[2] + r"\w*)", r"\1_copy%d" % copy, line) for copy in range(8) for line in cells), end="")' \
	  $(BUILD)/eco_metal_edits.txt $(ECO_PREFIX) > $(METAL_BAD)/edits_eight.txt
	@if ECO_START_DB=$(BASE_BUILD)/6_final.odb ECO_METAL_EDITS=$(METAL_BAD)/edits_eight.txt \
	  $(call layout,$(METAL_BAD),flow/eco_metal.tcl,$(METAL_BAD)/eco_metal.log); then \
	  grep '^eco metal' $(METAL_BAD)/eco_metal.log | tail -3; echo "eco-metal-kind-bad: eight copies of the cone passed" >&2; exit 1; \
	elif grep -q 'eco metal: no free .* within .* um of .*: the cone needs [0-9]*, the layout has [0-9]* free' $(METAL_BAD)/eco_metal.log; then \
	  grep 'eco metal: no free' $(METAL_BAD)/eco_metal.log; echo "eco-metal-kind-bad: the stage stopped on a kind short within reach, as it must"; \
	else \
	  tail -5 $(METAL_BAD)/eco_metal.log; echo "eco-metal-kind-bad: the stage stopped before judging the spares" >&2; exit 1; \
	fi

else
# the edits on the routed and filled database: fill out, new cells in, dead cells out, new cells placed
# with every start cell locked, and the changed nets routed globally
ECO_INPUTS = $(GRADE_SETTINGS) flow/settings_eco.tcl tools/layout_hooks.tcl flow/corners.tcl flow/eco.tcl constraints/func.sdc tools/tools.mk \
  $(BUILD)/eco_edits.txt $(BASE_BUILD)/6_final.odb

$(STAMPS)/eco.sha: $(ECO_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/7_5_repaired.odb: $(STAMPS)/eco.sha
	ECO_START_DB=$(BASE_BUILD)/6_final.odb ECO_EDITS=$(BUILD)/eco_edits.txt ECO_PREFIX=$(ECO_PREFIX) \
	  $(call pinned_layout,$(BUILD),flow/eco.tcl,$(BUILD)/7_eco.log)

# detailed route of the changed nets
ECO_ROUTE_INPUTS = $(GRADE_SETTINGS) flow/settings_eco.tcl tools/layout_hooks.tcl flow/corners.tcl flow/eco_route.tcl flow/eco_timing.tcl flow/reports.tcl \
  constraints/func.sdc tools/tools.mk $(BUILD)/7_5_repaired.odb

$(STAMPS)/eco_route.sha: $(ECO_ROUTE_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/5_route.odb: $(STAMPS)/eco_route.sha
	ECO_PREFIX=$(ECO_PREFIX) $(call pinned_layout,$(BUILD),flow/eco_route.tcl,$(BUILD)/5_route.log)

eco: $(BUILD)/5_route.odb
route: $(BUILD)/5_route.odb $(BUILD)/5_route_clock_tree.txt

# the [frozen] table of the ECO's sign-off configuration: the cells that the ECO removed, read from the
# layouts and held to the stage's log; check-eco-frozen holds the committed table to this layout
.PHONY: eco-frozen check-eco-frozen check-eco-frozen-bad
ECO_FROZEN = signoff/$(CONFIG)_frozen.toml
eco_frozen = python3 scripts/eco_frozen.py $(BASE_BUILD)/6_final.def $(BUILD)/6_final.def $(BUILD)/7_eco.log $(1)

eco-frozen: $(BUILD)/6_final.def
	$(call eco_frozen,$(ECO_FROZEN))

check-eco-frozen: $(BUILD)/6_final.def
	$(call eco_frozen,$(ECO_FROZEN) --check)

# a picture of the routed layout with the cells that the ECO added highlighted
.PHONY: eco-pictures
eco-pictures: $(BUILD)/6_final.def
	$(call eco_frozen,$(BUILD)/eco_frozen_table.toml --added $(BUILD)/eco_cells.txt)
	$(call picture,$(BUILD),flow/eco_pictures.tcl,$(BUILD)/eco_pictures.log)

# the same check on a copy of the table without its first removed cell must fail
check-eco-frozen-bad: $(BUILD)/6_final.def
	@mkdir -p $(BUILD)/bad
	@awk '/^  "/ && !dropped {dropped = 1; next} {print}' $(ECO_FROZEN) > $(BUILD)/bad/frozen_one_short.toml
	@if $(call eco_frozen,$(BUILD)/bad/frozen_one_short.toml --check) > $(BUILD)/bad/eco_frozen.log 2>&1; then \
	  cat $(BUILD)/bad/eco_frozen.log; echo "check-eco-frozen-bad: a table without a removed cell passed" >&2; exit 1; \
	elif grep -q '^MISS eco_frozen: 1 removed cells not listed, 0 listed' $(BUILD)/bad/eco_frozen.log; then \
	  cat $(BUILD)/bad/eco_frozen.log; echo "check-eco-frozen-bad: the check failed on the short table, as it must"; \
	else \
	  cat $(BUILD)/bad/eco_frozen.log; echo "check-eco-frozen-bad: the check stopped before judging the table" >&2; exit 1; \
	fi

endif
endif

# skew and insertion delay over every register and macro clock pin, at each corner
CLOCK_REPORT_INPUTS = $(GRADE_SETTINGS) tools/layout_hooks.tcl flow/corners.tcl scripts/report_clock_tree.tcl constraints/func.sdc tools/tools.mk

$(STAMPS)/%_clock_tree.sha: $(CLOCK_REPORT_INPUTS) $(BUILD)/%.odb FORCE
	$(content_stamp)

$(BUILD)/%_clock_tree.txt: $(STAMPS)/%_clock_tree.sha
	STAGE=$* $(call layout,$(BUILD),scripts/report_clock_tree.tcl,$(BUILD)/$*_clock_tree.log)

# the stamps of pattern rules stay, or make takes them for intermediate files and reruns the report
.PRECIOUS: $(STAMPS)/%_clock_tree.sha

# fill, supplies, the routed DEF for sign-off, the database and the netlist; a metal-only ECO writes
# them from its own last stage
ifeq ($(filter $(ECO),$(METAL_ECOS)),)
FINAL_INPUTS = $(GRADE_SETTINGS) tools/layout_hooks.tcl flow/corners.tcl flow/final.tcl tools/tools.mk $(BUILD)/5_route.odb

$(STAMPS)/final.sha: $(FINAL_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/6_final.def: $(STAMPS)/final.sha
	$(call pinned_layout,$(BUILD),flow/final.tcl,$(BUILD)/6_final.log)
endif

# the merged GDS, streamed from the DEF with the kit's cell layouts; the SRAM macros ship no layout
# and stay empty cells, which sign-off takes as black boxes
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_INPUTS = flow/stream_gds.py tools/tools.mk $(BUILD)/6_final.def

$(STAMPS)/gds.sha: $(GDS_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/6_final.gds: $(STAMPS)/gds.sha
	$(call stream_gds,$(BUILD)/6_final.def,$@,$(PLATFORM_DIR)/KLayout/asap7.lyt,$(KIT_LEF),$(KIT_GDS),fakeram.*,$(BUILD)/6_final_gds.log)

final: $(BUILD)/6_final.def $(BUILD)/6_final.gds

# hand-off views: abstract, netlist, parasitics and the constraints of both modes, then a timing model
# of each corner, one corner a session
VIEWS = $(BUILD)/views
VIEW_CORNERS = SS TT FF

$(STAMPS)/abstract.sha: $(GRADE_SETTINGS) tools/layout_hooks.tcl flow/abstract.tcl constraints/func.sdc constraints/shift.sdc \
  tools/tools.mk $(BUILD)/6_final.def FORCE
	$(content_stamp)

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/abstract.sha
	@mkdir -p $(@D)
	$(call layout,$(BUILD),flow/abstract.tcl,$(VIEWS)/abstract.log)

# the slow view takes the parasitics with the top's M7 wires switching against the block's, the fast
# view those with them switching along, and the typical view the empty tracks (flow/timing_model.tcl
# extracts when VIEW_SPEF is empty)
VIEW_SPEF_SS = $(M7_COUPLING)/late_clock2.spef
VIEW_SPEF_TT =
VIEW_SPEF_FF = $(M7_COUPLING)/early_clock0.spef

.SECONDEXPANSION:
$(STAMPS)/timing_model_%.sha: $(GRADE_SETTINGS) tools/layout_hooks.tcl flow/timing_model.tcl flow/view_corner.tcl constraints/func.sdc \
  tools/tools.mk $(BUILD)/6_final.def $$(VIEW_SPEF_$$*) FORCE
	$(content_stamp)

.PRECIOUS: $(STAMPS)/timing_model_%.sha

$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/timing_model_%.sha
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_SPEF=$(VIEW_SPEF_$*) $(call layout,$(BUILD),flow/timing_model.tcl,$(VIEWS)/timing_model_$*.log)

views: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

# hand-off views against the routed design: each timing view against flat timing at its own corner and
# parasitics, and the abstract against the routed layout
.PHONY: check-view-timing check-view-timing-bad check-abstract check-abstract-bad
VIEW_CHECKS = $(VIEWS)/checks

# the view's own reduction of the command decode paths gave differences up to 0.95 ps, and table
# interpolation at the outputs' load up to 0.45 ps; a 20 ps fault stands well clear
VIEW_TOLERANCE_PS = 2.0
VIEW_TIMING_LINES = '^view\|^delay arcs\|^not compared\|^arcs whose\|^ports with\|^  \|^least period\|^worst\|^FIGURE\|^MISS\|^PASS\|^FAIL'

$(VIEW_CHECKS)/flat_timing_%.txt: $(VIEWS)/$(DESIGN)_%.lib scripts/flat_port_timing.tcl FORCE
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_SPEF=$(VIEW_SPEF_$*) FLAT_TIMING_FILE=$@ \
	  $(call layout,$(BUILD),scripts/flat_port_timing.tcl,$(VIEW_CHECKS)/flat_timing_$*.log)

check-view-timing: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/flat_timing_$(corner).txt)
	@status=0 ; for corner in $(VIEW_CORNERS); do \
	  python3 scripts/check_view_timing.py $(VIEWS)/$(DESIGN)_$$corner.lib $(VIEW_CHECKS)/flat_timing_$$corner.txt \
	    --tolerance $(VIEW_TOLERANCE_PS) > $(VIEW_CHECKS)/check_view_timing_$$corner.log 2>&1 || status=1 ; \
	  grep $(VIEW_TIMING_LINES) $(VIEW_CHECKS)/check_view_timing_$$corner.log ; \
	done ; test $$status = 0

# the fast view against slow flat timing (a view of the wrong corner, as several corners loaded give), and the
# slow view with one hold table 20 ps late must both fail
check-view-timing-bad: $(VIEW_CHECKS)/flat_timing_SS.txt $(VIEWS)/$(DESIGN)_FF.lib
	@mkdir -p $(VIEW_CHECKS)/bad
	python3 scripts/check_view_timing_bad.py $(VIEWS)/$(DESIGN)_SS.lib $(VIEW_CHECKS)/bad/$(DESIGN)_SS_offset.lib \
	  --pin meta_ready --timing-type hold_rising --table fall_constraint --offset 20
	@for case in "$(VIEWS)/$(DESIGN)_FF.lib|^FAIL .*faults against flat timing at SS" \
	  "$(VIEW_CHECKS)/bad/$(DESIGN)_SS_offset.lib|^MISS port meta_ready differs by "; do \
	  view=$${case%%|*} ; pattern=$${case#*|} ; log=$(VIEW_CHECKS)/bad/$$(basename $$view .lib).log ; \
	  if python3 scripts/check_view_timing.py $$view $(VIEW_CHECKS)/flat_timing_SS.txt --tolerance $(VIEW_TOLERANCE_PS) > $$log 2>&1; then \
	    grep '^worst\|^PASS' $$log; echo "check-view-timing-bad: $$view passed against slow timing" >&2; exit 1; \
	  elif grep -q "$$pattern" $$log; then \
	    grep '^worst' $$log; grep "$$pattern" $$log | head -3; echo "check-view-timing-bad: the check failed on $$view, as it must"; \
	  else \
	    tail -5 $$log; echo "check-view-timing-bad: the check stopped before judging $$view" >&2; exit 1; \
	  fi; \
	done

ABSTRACT_LINES = '^abstract\|^size\|^pins\|^reserved\|^shapes'
check_abstract = python3 scripts/check_abstract.py $(1) $(BUILD)/6_final.def --tech-lef $(firstword $(KIT_LEF)) \
  --settings flow/settings.tcl > $(2) 2>&1

check-abstract: $(VIEWS)/$(DESIGN).lef $(BUILD)/6_final.def
	@mkdir -p $(VIEW_CHECKS)
	@$(call check_abstract,$(VIEWS)/$(DESIGN).lef,$(VIEW_CHECKS)/check_abstract.log) ; status=$$? ; \
	  grep $(ABSTRACT_LINES) $(VIEW_CHECKS)/check_abstract.log ; grep '^MISS' $(VIEW_CHECKS)/check_abstract.log | head -20 ; \
	  grep '^PASS\|^FAIL' $(VIEW_CHECKS)/check_abstract.log ; test $$status = 0

# the abstract with one pin moved along its edge, and with an obstruction on a reserved track, must fail
check-abstract-bad: $(VIEWS)/$(DESIGN).lef $(BUILD)/6_final.def
	@mkdir -p $(VIEW_CHECKS)/bad
	python3 scripts/check_abstract_bad.py $(VIEWS)/$(DESIGN).lef $(BUILD)/6_final.def --settings flow/settings.tcl \
	  --pin cmd_valid --shift 0.192 --moved-pin $(VIEW_CHECKS)/bad/moved_pin.lef --closed-track $(VIEW_CHECKS)/bad/closed_track.lef
	@for case in "moved_pin|^MISS pin cmd_valid shapes differ" "closed_track|^MISS reserved track .* closed: .* of any width"; do \
	  name=$${case%%|*} ; pattern=$${case#*|} ; log=$(VIEW_CHECKS)/bad/$$name.log ; \
	  if $(call check_abstract,$(VIEW_CHECKS)/bad/$$name.lef,$$log); then \
	    grep $(ABSTRACT_LINES) $$log; echo "check-abstract-bad: the check passed $$name" >&2; exit 1; \
	  elif grep -q "$$pattern" $$log; then \
	    grep "$$pattern" $$log; echo "check-abstract-bad: the check failed on $$name, as it must"; \
	  else \
	    tail -5 $$log; echo "check-abstract-bad: the check stopped before judging $$name" >&2; exit 1; \
	  fi; \
	done

# the abstract of this grade against the 1,000 MHz grade's: the same size and pins, so that a top takes
# either without moving a wire. An ECO's abstract is held to its own grade's abstract of the release.
# The reference abstract is brought up to date first, once for both targets
.PHONY: abstract reference-abstract check-abstract-grades check-abstract-grades-bad
abstract: $(VIEWS)/$(DESIGN).lef
ifeq ($(ECO),)
REFERENCE_BUILD = GRADE=1000 LANES=16
REFERENCE_LEF = build/$(DESIGN)/views/$(DESIGN).lef
else
REFERENCE_BUILD = ECO= LANES=16
REFERENCE_LEF = $(BASE_BUILD)/views/$(DESIGN).lef
endif
ABSTRACT_GRADES_LINES = '^abstracts\|^size\|^pins\|^MISS\|^PASS\|^FAIL'

reference-abstract:
	$(MAKE) --no-print-directory $(REFERENCE_BUILD) abstract

check-abstract-grades: $(VIEWS)/$(DESIGN).lef reference-abstract
	@mkdir -p $(VIEW_CHECKS)
	@python3 scripts/compare_abstracts.py $(REFERENCE_LEF) $(VIEWS)/$(DESIGN).lef > $(VIEW_CHECKS)/compare_abstracts.log 2>&1 ; \
	  status=$$? ; grep $(ABSTRACT_GRADES_LINES) $(VIEW_CHECKS)/compare_abstracts.log ; test $$status = 0

# the same comparison with this grade's pin cmd_valid moved along its edge (the abstract check's bad input)
# must fail on that pin alone
check-abstract-grades-bad: check-abstract-bad reference-abstract
	@log=$(VIEW_CHECKS)/bad/compare_abstracts.log ; \
	if python3 scripts/compare_abstracts.py $(REFERENCE_LEF) $(VIEW_CHECKS)/bad/moved_pin.lef > $$log 2>&1; then \
	  grep $(ABSTRACT_GRADES_LINES) $$log; echo "check-abstract-grades-bad: a moved pin passed" >&2; exit 1; \
	elif grep -q '^MISS pin cmd_valid differs' $$log && grep -q '^FAIL compare_abstracts: 1 differences' $$log; then \
	  grep '^MISS\|^FAIL' $$log; echo "check-abstract-grades-bad: the comparison failed on the moved pin, as it must"; \
	else \
	  tail -5 $$log; echo "check-abstract-grades-bad: the comparison stopped before judging the pins" >&2; exit 1; \
	fi

# pictures of the floorplan and the placement
pictures: $(BUILD)/3_place.odb $(BUILD)/3_place_reports.txt
	$(call picture,$(BUILD),flow/pictures.tcl,$(BUILD)/pictures.log)

# pictures of the routed design: a small one for the README and a large one
pictures-final: $(BUILD)/6_final.def
	$(call picture,$(BUILD),flow/final_pictures.tcl,$(BUILD)/final_pictures.log)

# the routed layout with the spare cells highlighted
.PHONY: pictures-spares
pictures-spares: $(BUILD)/6_final.def
	PICTURE_STAGE=6_final $(call picture,$(BUILD),flow/spare_pictures.tcl,$(BUILD)/spare_pictures.log)

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/3_place.odb
	$(call layout,$(BUILD),scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log) ; status=$$? ; cat $(BUILD)/check_floorplan.log ; exit $$status

# the same check on the routed design, whose M7 wires and vias must also keep off the top's tracks
check-floorplan-routed: $(BUILD)/6_final.def
	CHECK_DEF=$(BUILD)/6_final.def $(call layout,$(BUILD),scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_routed.log) ; \
	  status=$$? ; cat $(BUILD)/check_floorplan_routed.log ; exit $$status

# the same check on a broken copy of the placed design must fail; an ECO, which has no placement stage
# of its own, breaks a copy of its routed layout instead
ifeq ($(ECO),)
FLOORPLAN_BAD_START = $(BUILD)/3_place.def
else
FLOORPLAN_BAD_START = $(BUILD)/6_final.def
endif

check-floorplan-bad: $(FLOORPLAN_BAD_START) $(BUILD)/scan_chains.txt
	@mkdir -p $(BUILD)/bad
	GOOD_DIR=$(BUILD) GOOD_DEF=$(FLOORPLAN_BAD_START) $(call layout,$(BUILD)/bad,scripts/check_floorplan_bad.tcl,$(BUILD)/bad/make_bad.log)
	@if $(call layout,$(BUILD)/bad,scripts/check_floorplan.tcl,$(BUILD)/bad/check_floorplan.log); then \
	  cat $(BUILD)/bad/check_floorplan.log; echo "check-floorplan-bad: the check passed a broken layout" >&2; exit 1; \
	elif grep -q '^check_floorplan: [0-9]* items missed' $(BUILD)/bad/check_floorplan.log; then \
	  grep '^MISS\|^check_floorplan' $(BUILD)/bad/check_floorplan.log; echo "check-floorplan-bad: the check failed on the broken layout, as it must"; \
	else \
	  tail -5 $(BUILD)/bad/check_floorplan.log; echo "check-floorplan-bad: the check stopped before judging the broken layout" >&2; exit 1; \
	fi

# the 1,200 MHz grade's design file is design.json with the grade's period and settings, and the wide
# derivative's is design.json with its define, wrapper, macro and settings; scripts/grade_design.py makes
# both (make design-grades), and CI holds them to it
GRADE_DESIGN = python3 scripts/grade_design.py design.json design_1200.json --period-ns 0.833 --settings flow/settings_1200.tcl
WIDE_DESIGN = python3 scripts/grade_design.py design.json design_wide.json --settings flow/settings_wide.tcl \
  --define ZRC_WIDE_DEPTH_STORE=1 --add-file rtl/zrc_sram_256x64.sv:rtl/zrc_sram_256x256.sv --macro fakeram7_256x256
.PHONY: design-grades check-design-grades check-design-grades-bad
design-grades:
	$(GRADE_DESIGN)
	$(WIDE_DESIGN)

check-design-grades:
	$(GRADE_DESIGN) --check
	$(WIDE_DESIGN) --check

# the same check on a copy of design.json without its last RTL file must fail
check-design-grades-bad:
	@mkdir -p build/design_grades_bad
	python3 -c 'import json, sys; design = json.load(open("design.json")); design["files"].pop(); \
	  open(sys.argv[1], "w").write(json.dumps(design, indent=2) + "\n")' build/design_grades_bad/design.json
	@if python3 scripts/grade_design.py build/design_grades_bad/design.json design_1200.json --period-ns 0.833 \
	  --settings flow/settings_1200.tcl --check > build/design_grades_bad/check.log 2>&1; then \
	  cat build/design_grades_bad/check.log; echo "check-design-grades-bad: a design file without an RTL file passed" >&2; exit 1; \
	elif grep -q '^FAIL grade_design: design_1200.json differs' build/design_grades_bad/check.log; then \
	  grep '^MISS\|^FAIL' build/design_grades_bad/check.log; echo "check-design-grades-bad: the check failed on the short file list, as it must"; \
	else \
	  cat build/design_grades_bad/check.log; echo "check-design-grades-bad: the check stopped before judging" >&2; exit 1; \
	fi

# spare cells against the plan in the settings: kinds and count, placement clear of the macros, every input
# on its own cluster's tie, no output loaded, and a cluster near every register of the control units. The
# routed layout must also keep every spare of the placed one where it stood
.PHONY: check-spares check-spares-placed check-spares-bad
TT_LIBS = --lib '$(PLATFORM_DIR)/lib/NLDM/*_TT_nldm_*.lib.gz'
check_spares = python3 scripts/check_spares.py $(1) --lef $(KIT_LEF) --settings $(GRADE_SETTINGS) $(TT_LIBS) > $(2) 2>&1

SPARES_BAD = $(BUILD)/bad_spares

check-spares-placed: $(BUILD)/3_place.def
	@$(call check_spares,$(BUILD)/3_place.def,$(BUILD)/check_spares_placed.log) ; \
	  status=$$? ; cat $(BUILD)/check_spares_placed.log ; test $$status = 0

ifeq ($(ECO),)
check-spares: $(BUILD)/6_final.def $(BUILD)/3_place.def
	@$(call check_spares,$(BUILD)/6_final.def --reference $(BUILD)/3_place.def,$(BUILD)/check_spares.log) ; \
	  status=$$? ; cat $(BUILD)/check_spares.log ; test $$status = 0

# the same check on copies of the placed layout, one without cluster c05 and one with an input of its
# NAND2 off the tie, must fail
check-spares-bad: $(BUILD)/3_place.def
	@mkdir -p $(SPARES_BAD)
	python3 scripts/check_spares_bad.py $(BUILD)/3_place.def --cluster spare_c05 --removed-cluster $(SPARES_BAD)/cluster_removed.def \
	  --open-pin spare_c05_g08_nand2x1 B --open-input $(SPARES_BAD)/input_open.def
	@for case in "cluster_removed|^MISS clusters: [0-9]* in the layout, [0-9]* planned" \
	  "input_open|^MISS tied: spare_c05_g08_nand2x1 input B is open"; do \
	  name=$${case%%|*} ; pattern=$${case#*|} ; log=$(SPARES_BAD)/$$name.log ; \
	  if $(call check_spares,$(SPARES_BAD)/$$name.def,$$log); then \
	    grep '^clusters\|^tied\|^PASS' $$log; echo "check-spares-bad: the check passed $$name" >&2; exit 1; \
	  elif grep -q "$$pattern" $$log; then \
	    grep '^MISS\|^FAIL' $$log; echo "check-spares-bad: the check failed on $$name, as it must"; \
	  else \
	    tail -5 $$log; echo "check-spares-bad: the check stopped before judging $$name" >&2; exit 1; \
	  fi; \
	done
else
# a metal-only ECO's routed layout against the release's placed layout of its grade: every spare where
# placement put it, each used spare with the net that it now drives, every free spare still tied and
# unloaded, and the free spares of each cluster
check-spares: $(BUILD)/6_final.def $(BASE_BUILD)/3_place.def
	@$(call check_spares,$(BUILD)/6_final.def --reference $(BASE_BUILD)/3_place.def --eco,$(BUILD)/check_spares.log) ; \
	  status=$$? ; cat $(BUILD)/check_spares.log ; test $$status = 0

# the same check on copies of the routed layout, one with its first used spare moved by a site and one with
# an input of its first free spare off the tie, must fail. The ECO's spares are known only from its layout,
# so the copies' writer names the MISS line that each copy must give
check-spares-bad: $(BUILD)/6_final.def $(BASE_BUILD)/3_place.def
	@mkdir -p $(SPARES_BAD)
	python3 scripts/check_spares_bad.py $(BUILD)/6_final.def --moved-used $(SPARES_BAD)/used_moved.def \
	  --open-unused $(SPARES_BAD)/unused_open.def --misses $(SPARES_BAD)/misses.txt
	@for name in used_moved unused_open; do \
	  log=$(SPARES_BAD)/$$name.log ; pattern=$$(sed -n "s/^$$name //p" $(SPARES_BAD)/misses.txt) ; \
	  test -n "$$pattern" || { echo "check-spares-bad: no MISS line named for $$name" >&2; exit 1; } ; \
	  if $(call check_spares,$(SPARES_BAD)/$$name.def --reference $(BASE_BUILD)/3_place.def --eco,$$log); then \
	    grep '^used\|^tied\|^reference\|^PASS' $$log; echo "check-spares-bad: the check passed $$name" >&2; exit 1; \
	  elif grep -qF "$$pattern" $$log; then \
	    grep '^MISS\|^FAIL' $$log; echo "check-spares-bad: the check failed on $$name, as it must"; \
	  else \
	    tail -5 $$log; echo "check-spares-bad: the check stopped before judging $$name" >&2; exit 1; \
	  fi; \
	done
endif

# reference model self-check
model:
	python3 model/check_model.py

# testbench on the RTL, the workload run
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
sim:
	@mkdir -p build/sim
	$(call simulate,$(wildcard tb/models/*.v) $(RTL_FILES) $(BENCH_FILES),$(BENCH_TOP),+test=workload,build/sim/workload.log) ; status=$$? ; tail -5 build/sim/workload.log ; exit $$status

# the bench runs that sign-off's twelve leave out (the plan, section Verification), at the period of
# each grade. The simulator exits 0 on BENCH FAIL, so a run passes only when its last line is BENCH PASS,
# and only when the simulator exits 0, which it does not after a failed assertion
BENCH_EXTRA_RUNS = test=config,seed=10 test=one_depth,seed=13
BENCH_PERIODS := $(shell python3 -c 'import json; print(" ".join(str(json.load(open(name))["clocks"][0]["period_ns"]) \
  for name in ("design.json", "design_1200.json")))')
bench_passed = [ $(2) = 0 ] && [ "$$(tail -1 $(1))" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL\|^ERROR' $(1)
.PHONY: bench-extra bench-extra-bad
bench-extra:
	@mkdir -p build/sim
	@status=0 ; for run in $(BENCH_EXTRA_RUNS); do for period in $(BENCH_PERIODS); do \
	  log=build/sim/$$run,period_ns=$$period.log ; \
	  $(call simulate,$(wildcard tb/models/*.v) $(RTL_FILES) $(BENCH_FILES),$(BENCH_TOP),+$$(echo $$run | sed 's/,/ +/g') +period_ns=$$period,$$log) ; \
	  result=$$? ; \
	  if $(call bench_passed,$$log,$$result); then \
	    echo "PASS $$run,period_ns=$$period" ; \
	  else \
	    tail -5 $$log ; echo "FAIL $$run,period_ns=$$period (exit $$result), see $$log" ; status=1 ; \
	  fi ; \
	done ; done ; test $$status = 0

# the same verdict on a run whose last line is BENCH PASS while an RTL assertion failed: the copy whose
# first read does not wait for its plane, on the bench without the evaluation checks
BENCH_EXTRA_BAD = build/sim/bench_extra_bad
bench-extra-bad:
	@mkdir -p build/sim
	@$(call rtl_copy,$(BENCH_EXTRA_BAD),eval_first_no_wait) || { echo "bench-extra-bad: the patch does not apply" >&2; exit 1; }
	@log=$(BENCH_EXTRA_BAD).log ; \
	$(call simulate,$(wildcard tb/models/*.v) $(addprefix $(BENCH_EXTRA_BAD)/,$(RTL_FILES)) $(filter-out $(EVAL_CHECKS_FILE),$(BENCH_FILES)),$(BENCH_TOP),+test=random +seed=2,$$log) ; \
	result=$$? ; grep -m 1 '^ERROR' $$log ; tail -1 $$log ; \
	if [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	  echo "bench-extra-bad: the bench itself failed the copy, so the verdict on the exit status is not tested" >&2; exit 1; \
	elif $(call bench_passed,$$log,$$result); then \
	  echo "bench-extra-bad: the verdict passed a run with a failed assertion (exit $$result)" >&2; exit 1; \
	else \
	  echo "bench-extra-bad: the verdict failed the run with a failed assertion (exit $$result), as it must"; \
	fi

# the evaluation checks (tb/eval_checks.sv) bound into the design for each of the bench's runs in
# design.json. Sign-off's bench takes no file that reaches inside the design, so they run here
BENCH_PLUSARGS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
EVAL_CHECKS = build/eval_checks
.PHONY: eval-checks
eval-checks:
	@mkdir -p $(EVAL_CHECKS)
	@status=0 ; for run in $(BENCH_PLUSARGS); do \
	  log=$(EVAL_CHECKS)/$$(echo $$run | tr -d '+' | sed 's|/|_|g').log ; \
	  $(call simulate,$(wildcard tb/models/*.v) $(RTL_FILES) $(BENCH_WITH_CHECKS),$(BENCH_TOP),$$(echo $$run | sed 's/,/ /g'),$$log) ; \
	  result=$$? ; \
	  if $(call bench_passed,$$log,$$result) && ! grep -q '^FATAL' $$log; then \
	    echo "PASS $$(echo $$run | tr -d +)" ; \
	  else \
	    tail -5 $$log ; echo "FAIL $$(echo $$run | tr -d +) (exit $$result), see $$log" ; status=1 ; \
	  fi ; \
	done ; test $$status = 0

# the evaluation checks on RTL copies with one fault each (a first read that does not wait for its plane,
# staging a cycle late, each product gate always open, and the depth macros, the coefficients and the
# candidate macro each working for a read whose result is not used), where every run must stop with the
# checks' own message
EVAL_CHECKS_BAD = build/eval_checks_bad
EVAL_CHECKS_CASES = eval_first_no_wait eval_staging_late eval_entry_gate_open eval_hold_gate_open eval_depth_skip_off \
  eval_coefficient_hold_off eval_packer_skip_off
EVAL_CHECKS_RUN = +test=random +seed=2
EVAL_CHECKS_FILE = tb/eval_checks.sv
BENCH_WITH_CHECKS = $(filter-out $(EVAL_CHECKS_FILE),$(BENCH_FILES)) $(EVAL_CHECKS_FILE)
rtl_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/ && patch -s -p1 -d $(1) < tests/cases/$(2).patch
.PHONY: eval-checks-bad
eval-checks-bad:
	@mkdir -p $(EVAL_CHECKS_BAD)
	@status=0 ; for case in $(EVAL_CHECKS_CASES); do \
	  copy=$(EVAL_CHECKS_BAD)/$$case ; log=$$copy.log ; \
	  $(call rtl_copy,$$copy,$$case) || { echo "eval-checks-bad: $$case does not apply" >&2; status=1; continue; } ; \
	  $(call simulate,$(wildcard tb/models/*.v) $(addprefix $$copy/,$(RTL_FILES)) $(BENCH_WITH_CHECKS),$(BENCH_TOP),$(EVAL_CHECKS_RUN),$$log) ; \
	  result=$$? ; \
	  if [ $$result != 0 ] && grep -q 'eval checks:' $$log; then \
	    grep -m 1 'eval checks:' $$log; echo "eval-checks-bad: the checks stopped $$case, as they must" ; \
	  else \
	    tail -5 $$log; echo "eval-checks-bad: the checks passed $$case (exit $$result)" >&2; status=1 ; \
	  fi ; \
	done ; test $$status = 0

# first reads held behind a plane read made late at candidate 15 or at a tile end, which the bench runs
# never reach: a directed testbench over a sweep of the second tile's read delay, with the evaluation
# checks bound, at 16 and 8 lanes. It checks every mask write against the plane written for it and fails
# when either wait is not reached. Its bad input is the copy whose first read waits only for its own plane
# read, which the checks must stop and, without them, the mask check must fail
EVAL_FIRST_READ = build/eval_first_read
EVAL_FIRST_READ_TB = tb/akagi_zrc_tb_pkg.sv tb/eval_first_read_tb.sv
EVAL_FIRST_READ_LANES = 16 8
.PHONY: eval-first-read-sim eval-first-read-sim-bad
eval-first-read-sim:
	@mkdir -p $(EVAL_FIRST_READ)
	@status=0 ; for lanes in $(EVAL_FIRST_READ_LANES); do \
	  log=$(EVAL_FIRST_READ)/lanes$$lanes.log ; \
	  $(call simulate_lanes,$(wildcard tb/models/*.v) $(RTL_FILES) $(EVAL_CHECKS_FILE) $(EVAL_FIRST_READ_TB),eval_first_read_tb,,$$log,$$lanes) ; \
	  result=$$? ; grep '^lanes\|^first read' $$log ; \
	  if [ $$result = 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL\|^ERROR\|^FATAL' $$log; then \
	    echo "PASS eval_first_read_tb at $$lanes lanes" ; \
	  else \
	    tail -5 $$log ; echo "FAIL eval_first_read_tb at $$lanes lanes (exit $$result), see $$log" ; status=1 ; \
	  fi ; \
	done ; test $$status = 0

eval-first-read-sim-bad:
	@mkdir -p $(EVAL_FIRST_READ)
	@copy=$(EVAL_FIRST_READ)/eval_first_own_plane ; \
	$(call rtl_copy,$$copy,eval_first_own_plane) || { echo "eval-first-read-sim-bad: the patch does not apply" >&2; exit 1; } ; \
	status=0 ; for lanes in $(EVAL_FIRST_READ_LANES); do \
	  log=$$copy.lanes$$lanes.log ; \
	  $(call simulate_lanes,$(wildcard tb/models/*.v) $(addprefix $$copy/,$(RTL_FILES)) $(EVAL_CHECKS_FILE) $(EVAL_FIRST_READ_TB),eval_first_read_tb,,$$log,$$lanes) ; \
	  result=$$? ; \
	  if [ $$result != 0 ] && grep -q 'eval checks:' $$log; then \
	    grep -m 1 'eval checks:' $$log; echo "eval-first-read-sim-bad: the checks stopped the copy at $$lanes lanes, as they must" ; \
	  else \
	    tail -5 $$log; echo "eval-first-read-sim-bad: the checks passed the copy at $$lanes lanes (exit $$result)" >&2; status=1 ; \
	  fi ; \
	  log=$$copy.lanes$$lanes.unchecked.log ; \
	  $(call simulate_lanes,$(wildcard tb/models/*.v) $(addprefix $$copy/,$(RTL_FILES)) $(EVAL_FIRST_READ_TB),eval_first_read_tb,,$$log,$$lanes) ; \
	  if [ "$$(tail -1 $$log)" = "BENCH FAIL" ] && grep -q 'mask of candidate' $$log; then \
	    grep -m 1 'mask of candidate' $$log; echo "eval-first-read-sim-bad: the mask check failed the copy at $$lanes lanes, as it must" ; \
	  else \
	    tail -5 $$log; echo "eval-first-read-sim-bad: the mask check did not fail the copy at $$lanes lanes" >&2; status=1 ; \
	  fi ; \
	done ; test $$status = 0

# the design's assertions in mode shift after traffic, on the build's RTL (GRADE=wide for the derivative's)
RTL_SHIFT = build/rtl_shift/$(CONFIG)
RTL_SHIFT_TB = tb/akagi_zrc_tb_pkg.sv tb/rtl_shift_tb.sv
RTL_SHIFT_RUNS = quiet toggle
rtl_shift_passed = [ $(2) = 0 ] && [ "$$(tail -1 $(1))" = "SHIFT PASS" ]
.PHONY: rtl-shift-sim rtl-shift-sim-bad
rtl-shift-sim:
	@mkdir -p $(RTL_SHIFT)
	@status=0 ; for run in $(RTL_SHIFT_RUNS); do \
	  log=$(RTL_SHIFT)/$$run.log ; \
	  $(call simulate,$(wildcard tb/models/*.v) $(RTL_FILES) $(RTL_SHIFT_TB),rtl_shift_tb,+shift=$$run,$$log) ; \
	  result=$$? ; grep '^traffic\|^shift' $$log ; \
	  if $(call rtl_shift_passed,$$log,$$result); then \
	    echo "PASS rtl_shift_tb $$run on $(CONFIG)" ; \
	  else \
	    grep -m 3 -A 1 '^ERROR' $$log ; \
	    echo "FAIL rtl_shift_tb $$run on $(CONFIG) (exit $$result, last line $$(tail -1 $$log)), see $$log" ; status=1 ; \
	  fi ; \
	done ; test $$status = 0

# the copy whose broadcast assertion stays on in shift must fail on it
rtl-shift-sim-bad:
	@mkdir -p $(RTL_SHIFT)
	@copy=$(RTL_SHIFT)/shift_assertion_enabled ; log=$$copy.log ; \
	$(call rtl_copy,$$copy,shift_assertion_enabled) || { echo "rtl-shift-sim-bad: the patch does not apply" >&2; exit 1; } ; \
	line=$$(awk '/rst_n && !coefficient_load \|=>/ {print NR - 1; exit}' $$copy/rtl/zrc_bcast.sv) ; \
	$(call simulate,$(wildcard tb/models/*.v) $(addprefix $$copy/,$(RTL_FILES)) $(RTL_SHIFT_TB),rtl_shift_tb,+shift=quiet,$$log) ; \
	result=$$? ; grep '^traffic\|^shift' $$log ; \
	if $(call rtl_shift_passed,$$log,$$result); then \
	  echo "rtl-shift-sim-bad: the copy passed (exit $$result)" >&2; exit 1; \
	elif [ -n "$$line" ] && grep -q "rtl/zrc_bcast.sv:$$line:" $$log; then \
	  grep -m 1 -A 1 "rtl/zrc_bcast.sv:$$line:" $$log ; \
	  echo "rtl-shift-sim-bad: the broadcast's first assertion failed the copy in shift (exit $$result), as it must"; \
	else \
	  tail -5 $$log; echo "rtl-shift-sim-bad: the copy failed, but not on the broadcast's first assertion (exit $$result)" >&2; exit 1; \
	fi

# sign-off; the early run needs only the placed design
signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/3_place.def

# the whole sign-off on the routed design at the release bars, then the project's own checks (CHECKS,
# below); a failure of either fails the target. The sign-off stands on a line of its own, since make -n
# runs every line that calls make
SIGNOFF_FLAGS = --release
signoff: $(BUILD)/1_synth.v $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/5_route_clock_tree.txt views
	@rm -f $(BUILD)/signoff_failed
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff_failed
	$(if $(strip $(CHECKS)),$(MAKE) --no-print-directory -k $(CHECKS) VERIFY_NETLIST=$(BUILD)/6_final.v || touch $(BUILD)/signoff_failed)
	$(if $(ECO),,$(foreach eco,$(RELEASE_ECOS),$(MAKE) --no-print-directory ECO=$(eco) signoff || touch $(BUILD)/signoff_failed ;))
	@test ! -f $(BUILD)/signoff_failed

# the ECOs of the release, applied in this order over the release's layout of each grade; the hand-off
# views come from the last one's database, or from the release's own with none
RELEASE_ECOS =
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory $(if $(RELEASE_ECOS),ECO=$(lastword $(RELEASE_ECOS))) final views

clean:
	rm -rf $(BUILD)

# verification of the last netlist of the flow: the placed one now; the routed one later takes
# VERIFY_NETLIST and VERIFY_CHAINS, with the same scripts
VERIFY = $(BUILD)/verif
ifneq ($(ECO),)
VERIFY_NETLIST ?= $(BUILD)/6_final.v
endif
VERIFY_NETLIST ?= $(BUILD)/3_place.v
VERIFY_CHAINS ?= $(BUILD)/scan_chains.txt
PROJECT_MODELS := $(wildcard tb/models/*.v)

.PHONY: scan-sim scan-sim-bad reset-x-sim reset-x-sim-bad equivalence equivalence-synth equivalence-bad

# the placed netlist and the chain list are written with the placed database
ifeq ($(ECO),)
$(BUILD)/3_place.v $(BUILD)/3_place.def $(BUILD)/scan_chains.txt: $(BUILD)/3_place.odb
	@test -f $@
endif

# cell models in every threshold flavour, with the project's clock gate and memory models
$(VERIFY)/models/models.f: scripts/gate_models.py $(PROJECT_MODELS)
	python3 scripts/gate_models.py $(VERIFY)/models --project-models $(PROJECT_MODELS)

# scan shift through every chain at 100 MHz
scan-sim: $(VERIFY)/models/models.f $(VERIFY_NETLIST) $(VERIFY_CHAINS)
	python3 scripts/scan_shift.py $(VERIFY_NETLIST) $(VERIFY_CHAINS) $(VERIFY)/scan \
	  --models $(VERIFY)/models/models.f --simulator '$(verify_simulator)'

# the same simulation of a copy with chain 5 broken must fail on that chain alone
scan-sim-bad: $(VERIFY)/models/models.f $(VERIFY_NETLIST) $(VERIFY_CHAINS)
	@if python3 scripts/scan_shift.py $(VERIFY_NETLIST) $(VERIFY_CHAINS) $(VERIFY)/scan_bad --break-chain 5 \
	  --models $(VERIFY)/models/models.f --simulator '$(verify_simulator)' > $(VERIFY)/scan_bad.log 2>&1; then \
	  cat $(VERIFY)/scan_bad.log; echo "scan-sim-bad: the simulation passed a broken chain" >&2; exit 1; \
	elif grep -q '^scan chain 5: FAIL' $(VERIFY)/scan_bad.log && grep -q '^scan shift: 15 passed, 1 failed$$' $(VERIFY)/scan_bad.log; then \
	  grep 'broken\|FAIL\|wiring\|^scan shift' $(VERIFY)/scan_bad.log; echo "scan-sim-bad: the simulation failed on the broken chain, as it must"; \
	else \
	  tail -20 $(VERIFY)/scan_bad.log; echo "scan-sim-bad: the simulation did not judge the broken chain as expected" >&2; exit 1; \
	fi

# four-state reset from X: no control output unknown after reset, and a command taken at once
reset-x-sim: $(VERIFY)/models/models.f $(VERIFY_NETLIST) $(RTL_FILES)
	python3 scripts/reset_x.py rtl $(VERIFY)/reset_x/rtl --design-file $(DESIGN_FILE) \
	  --models $(VERIFY)/models/project_models.f --simulator '$(verify_simulator)'
	python3 scripts/reset_x.py $(VERIFY_NETLIST) $(VERIFY)/reset_x/netlist \
	  --models $(VERIFY)/models/models.f --simulator '$(verify_simulator)'

# the same simulation of a netlist copy in which cmd_ready's register has no reset must fail
reset-x-sim-bad: $(VERIFY)/models/models.f $(VERIFY_NETLIST)
	@if python3 scripts/reset_x.py $(VERIFY_NETLIST) $(VERIFY)/reset_x/bad --cut-reset 'u_cmd.cmd_ready$$' \
	  --models $(VERIFY)/models/models.f --simulator '$(verify_simulator)' > $(VERIFY)/reset_x_bad.log 2>&1; then \
	  cat $(VERIFY)/reset_x_bad.log; echo "reset-x-sim-bad: the simulation passed a register without reset" >&2; exit 1; \
	elif grep -q '^reset x: FAIL$$' $(VERIFY)/reset_x_bad.log && grep -q 'cmd_ready is unknown' $(VERIFY)/reset_x_bad.log; then \
	  cat $(VERIFY)/reset_x_bad.log; echo "reset-x-sim-bad: the simulation failed on the register without reset, as it must"; \
	else \
	  tail -20 $(VERIFY)/reset_x_bad.log; echo "reset-x-sim-bad: the simulation did not judge the broken netlist as expected" >&2; exit 1; \
	fi

# equivalence of a netlist and the RTL, run in the real build folder since the checker refuses
# symbolic links; only exit 0 passes
EQUIV_DIR = $(shell mkdir -p $(VERIFY) && cd $(VERIFY) && pwd -P)/equivalence
define prove_equal
	@rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/reference
	$(call equivalence_reference,$(EQUIV_DIR)/$(1)/reference,$(LANES))
	$(call equivalence_job,$(EQUIV_DIR)/$(1),$(EQUIV_DIR)/$(1)/reference/ref.v,$(2),$(BUILD)/1_synth_stages,$(3))
	@$(call equivalence,$(EQUIV_DIR)/$(1))
endef

equivalence: $(BUILD)/3_place.v $(BUILD)/1_synth.v
	$(call prove_equal,place,$(BUILD)/3_place.v)
	@test "$$(cat $(EQUIV_DIR)/place/exit.txt)" = 0

equivalence-synth: $(BUILD)/1_synth.v
	$(call prove_equal,synth,$(BUILD)/1_synth.v)
	@test "$$(cat $(EQUIV_DIR)/synth/exit.txt)" = 0

# a copy of the placed netlist with two address outputs exchanged must be found unequal (exit 1)
equivalence-bad: $(BUILD)/3_place.v $(BUILD)/1_synth.v
	$(call prove_equal,place_bad,$(BUILD)/3_place.v,--exchange-outputs 'axi_araddr[10]' 'axi_araddr[11]')
	@if test "$$(cat $(EQUIV_DIR)/place_bad/exit.txt)" = 1; then \
	  echo "equivalence-bad: the broken netlist was found unequal, as it must"; \
	else \
	  echo "equivalence-bad: exit $$(cat $(EQUIV_DIR)/place_bad/exit.txt) on the broken netlist, where 1 (not equivalent) was due" >&2; exit 1; \
	fi

# placed design held to the CI bars: constraints that match, no unconstrained endpoint in either mode,
# legal macros, no floating supply pin
.PHONY: place-checks place-checks-bad check-latency check-latency-bad check-slvt check-slvt-bad \
  check-fanout check-fanout-bad check-lane-stages check-lane-stages-bad checks checks-bad ci tools-present check-scan-enable check-scan-enable-bad
place-checks: $(BUILD)/3_place.odb
	CHECK_SDC=constraints/func.sdc $(call layout,$(BUILD),flow/place_checks.tcl,$(BUILD)/place_checks_func.log) ; \
	  status=$$? ; grep '^PASS\|^MISS\|^place_checks' $(BUILD)/place_checks_func.log ; test $$status = 0
	CHECK_SDC=constraints/shift.sdc $(call layout,$(BUILD),flow/place_checks.tcl,$(BUILD)/place_checks_shift.log) ; \
	  status=$$? ; grep '^PASS\|^MISS\|^place_checks' $(BUILD)/place_checks_shift.log ; test $$status = 0

# constraints that name missing objects and leave endpoints open must fail the same check
place-checks-bad: $(BUILD)/3_place.odb
	@if CHECK_SDC=tests/cases/unmatched_constraints.sdc $(call layout,$(BUILD),flow/place_checks.tcl,$(BUILD)/place_checks_bad.log); then \
	  echo "place-checks-bad: the check passed unmatched constraints" >&2; exit 1; \
	elif grep -q 'not found' $(BUILD)/place_checks_bad.log && grep -q 'unconstrained endpoints' $(BUILD)/place_checks_bad.log; then \
	  grep '^MISS' $(BUILD)/place_checks_bad.log | head -5; echo "place-checks-bad: the check failed on the bad constraints, as it must"; \
	else \
	  tail -5 $(BUILD)/place_checks_bad.log; echo "place-checks-bad: the check stopped before judging" >&2; exit 1; \
	fi

# targets of the specification that sign-off does not measure
SS_LIBS = --lib '$(PLATFORM_DIR)/lib/NLDM/*_RVT_SS*' --lib '$(PLATFORM_DIR)/lib/NLDM/*_LVT_SS*' \
  --lib '$(PLATFORM_DIR)/lib/NLDM/*_SLVT_SS*' $(foreach macro,$(MACRO_MASTERS),--lib $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
CHECK_NETLIST ?= $(BUILD)/6_final.v
CHECK_DEF ?= $(BUILD)/6_final.def
CHECK_DB ?= $(BUILD)/6_final.odb
CHECK_SPEF ?= build/signoff/$(CONFIG)/parasitics/SS.spef

check-latency:
	python3 scripts/check_eval_latency.py $(CHECK_NETLIST) $(SS_LIBS) --source-count $(DEPTH_MACRO_COUNT)

# a pipeline of thirteen cycles, and one in which a single macro's data takes a register more, must fail
check-latency-bad:
	@for netlist in tests/cases/latency_13_stages.v tests/cases/latency_one_lane_long.v; do \
	  if python3 scripts/check_eval_latency.py $$netlist $(SS_LIBS) --source-count 4 > build/check_latency_bad.log 2>&1; then \
	    cat build/check_latency_bad.log; echo "check-latency-bad: $$netlist passed" >&2; exit 1; \
	  elif grep -q '^FAIL evaluation latency 13 cycles' build/check_latency_bad.log; then \
	    grep '^register\|^FAIL' build/check_latency_bad.log; echo "check-latency-bad: the check failed on $$netlist, as it must"; \
	  else \
	    cat build/check_latency_bad.log; echo "check-latency-bad: the check stopped before judging $$netlist" >&2; exit 1; \
	  fi; \
	done

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_DEF)

check-slvt-bad:
	@mkdir -p $(BUILD)/checks_bad
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_DEF) > $(BUILD)/checks_bad/all_slvt.def
	@if python3 scripts/check_slvt.py $(BUILD)/checks_bad/all_slvt.def; then \
	  echo "check-slvt-bad: a design of SLVT cells passed" >&2; exit 1; \
	else echo "check-slvt-bad: the check failed on SLVT cells alone, as it must"; fi

check-fanout:
	CHECK_DB=$(CHECK_DB) $(call layout,$(BUILD),scripts/check_broadcast_fanout.tcl,$(BUILD)/check_fanout.log) ; \
	  status=$$? ; grep 'most loads\|^FIGURE\|^PASS\|^FAIL' $(BUILD)/check_fanout.log ; test $$status = 0

# the parasitics come from the last sign-off run, so they must be newer than the database they describe
check-lane-stages:
	@test $(CHECK_SPEF) -nt $(CHECK_DB) || { echo "check-lane-stages: $(CHECK_SPEF) is missing or older than $(CHECK_DB)" >&2; exit 1; }
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) $(call layout,$(BUILD),scripts/check_lane_stages.tcl,$(BUILD)/check_lane_stages.log) ; \
	  status=$$? ; grep '^stage\|^parasitics\|^FIGURE\|^PASS\|^FAIL' $(BUILD)/check_lane_stages.log ; test $$status = 0

# the routed design timed with the top's wires on its reserved M7 tracks: setup at SS with their
# coupling doubled on late data paths, hold at FF with it taken away on early ones, and the clock tree
# at one factor on both sides, 0 and then 2 (M7_SETUP_FACTOR and M7_HOLD_FACTOR from the environment
# override the data factors 2 and 0)
.PHONY: m7-coupling m7-coupling-bad
M7_COUPLING = $(BUILD)/m7_coupling
M7_COUPLING_LINES = '^m7_coupling\|^ground_couplings\|^worst\|^  \|^MET\|^MISS\|^FIGURE\|^PASS\|^FAIL'

m7-coupling: $(BUILD)/6_final.def
	@mkdir -p $(M7_COUPLING)
	CHECK_DB=$(CHECK_DB) M7_COUPLING_DIR=$(M7_COUPLING) \
	  $(call pinned_layout,$(BUILD),scripts/m7_coupling.tcl,$(M7_COUPLING)/m7_coupling.log) ; \
	  status=$$? ; grep $(M7_COUPLING_LINES) $(M7_COUPLING)/m7_coupling.log ; test $$status = 0

# the check leaves the parasitics with the top's wires behind, which the timing views take; a check that
# misses still writes them, and the views are then built for the record
M7_COUPLING_SPEFS = $(foreach factor,0 2,$(M7_COUPLING)/late_clock$(factor).spef $(M7_COUPLING)/early_clock$(factor).spef)
$(M7_COUPLING_SPEFS) &: $(BUILD)/6_final.def
	-$(MAKE) --no-print-directory m7-coupling
	@for spef in $(M7_COUPLING_SPEFS); do test -s $$spef || exit 1; done

# the same check with the coupling counted ten times on late data paths must fail setup
m7-coupling-bad: $(BUILD)/6_final.def
	@mkdir -p $(M7_COUPLING)/bad
	@if CHECK_DB=$(CHECK_DB) M7_COUPLING_DIR=$(M7_COUPLING)/bad M7_SETUP_FACTOR=10 \
	  $(call pinned_layout,$(BUILD),scripts/m7_coupling.tcl,$(M7_COUPLING)/bad/m7_coupling.log); then \
	  grep $(M7_COUPLING_LINES) $(M7_COUPLING)/bad/m7_coupling.log; \
	  echo "m7-coupling-bad: the check passed a setup factor of 10" >&2; exit 1; \
	elif grep -q '^MISS setup' $(M7_COUPLING)/bad/m7_coupling.log && grep -q '^FAIL' $(M7_COUPLING)/bad/m7_coupling.log; then \
	  grep '^MISS\|^MET\|^FIGURE\|^FAIL' $(M7_COUPLING)/bad/m7_coupling.log; \
	  echo "m7-coupling-bad: the check failed setup at a factor of 10, as it must"; \
	else \
	  tail -5 $(M7_COUPLING)/bad/m7_coupling.log; echo "m7-coupling-bad: the check stopped before judging setup" >&2; exit 1; \
	fi

# scan_en from its pin to every scan and test enable, timed in mode shift with scan_en free
check-scan-enable:
	CHECK_DB=$(CHECK_DB) $(call layout,$(BUILD),scripts/check_scan_enable.tcl,$(BUILD)/check_scan_enable.log) ; \
	  status=$$? ; grep '^scan_en\|^FIGURE\|^PASS\|^FAIL' $(BUILD)/check_scan_enable.log ; test $$status = 0

# the same check with the shift clock at the functional period must fail
check-scan-enable-bad:
	@if CHECK_DB=$(CHECK_DB) CHECK_EXTRA_SDC=tests/cases/shift_at_1ghz.sdc \
	  $(call layout,$(BUILD),scripts/check_scan_enable.tcl,$(BUILD)/check_scan_enable_bad.log); then \
	  grep '^scan_en\|^PASS' $(BUILD)/check_scan_enable_bad.log; echo "check-scan-enable-bad: a 1 ns shift clock passed" >&2; exit 1; \
	elif grep -q '^FAIL scan_en misses' $(BUILD)/check_scan_enable_bad.log; then \
	  grep '^scan_en setup\|^FAIL' $(BUILD)/check_scan_enable_bad.log; echo "check-scan-enable-bad: the check failed at 1 ns, as it must"; \
	else \
	  tail -5 $(BUILD)/check_scan_enable_bad.log; echo "check-scan-enable-bad: the check stopped before judging" >&2; exit 1; \
	fi

# the same check on a copy in which three slope_x clones are merged must fail
check-fanout-bad: $(BUILD)/6_final.def
	@mkdir -p $(BUILD)/bad_fanout
	GOOD_DB=$(BUILD)/6_final.odb $(call layout,$(BUILD)/bad_fanout,scripts/check_broadcast_fanout_bad.tcl,$(BUILD)/bad_fanout/make_bad.log)
	@if CHECK_DB=$(BUILD)/bad_fanout/6_final.odb CHECK_REPORT=$(BUILD)/bad_fanout/check_broadcast_fanout.txt \
	  $(call layout,$(BUILD)/bad_fanout,scripts/check_broadcast_fanout.tcl,$(BUILD)/bad_fanout/check_fanout.log); then \
	  grep '^PASS' $(BUILD)/bad_fanout/check_fanout.log; echo "check-fanout-bad: merged clones passed" >&2; exit 1; \
	elif grep -q '^FAIL .* broadcast registers drive more than' $(BUILD)/bad_fanout/check_fanout.log; then \
	  grep 'moved' $(BUILD)/bad_fanout/make_bad.log; grep '^FAIL' $(BUILD)/bad_fanout/check_fanout.log; \
	  echo "check-fanout-bad: the check failed on the merged clones, as it must"; \
	else \
	  tail -5 $(BUILD)/bad_fanout/check_fanout.log; echo "check-fanout-bad: the check stopped before judging the loads" >&2; exit 1; \
	fi

# the same check with the cells ahead of the r6 registers 60% slower must fail on the spread
check-lane-stages-bad:
	@if CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_EXTRA_SDC=tests/cases/lane_stage_r6_slow.sdc \
	  $(call layout,$(BUILD),scripts/check_lane_stages.tcl,$(BUILD)/check_lane_stages_bad.log); then \
	  grep '^stage\|^PASS' $(BUILD)/check_lane_stages_bad.log; echo "check-lane-stages-bad: a slow r6 stage passed" >&2; exit 1; \
	elif grep -q '^FAIL lane stages spread' $(BUILD)/check_lane_stages_bad.log; then \
	  grep '^stage r6\|^FAIL' $(BUILD)/check_lane_stages_bad.log; echo "check-lane-stages-bad: the check failed on the slow r6 stage, as it must"; \
	else \
	  tail -5 $(BUILD)/check_lane_stages_bad.log; echo "check-lane-stages-bad: the check stopped before judging the spread" >&2; exit 1; \
	fi

# the same parasitics with the clock tree split: its common part, launch branch and capture branch each
# at clock factor 0 or 2, bounded on every setup and hold endpoint from the two timings of m7-coupling
.PHONY: m7-clock-split m7-clock-split-bad
M7_CLOCK_SPLIT = $(BUILD)/m7_clock_split
M7_CLOCK_SPLIT_LINES = '^m7_clock_split\|^MET\|^MISS\|^FIGURE\|^PASS\|^FAIL'

m7-clock-split: $(M7_COUPLING_SPEFS)
	@mkdir -p $(M7_CLOCK_SPLIT)
	CHECK_DB=$(CHECK_DB) M7_COUPLING_DIR=$(M7_COUPLING) M7_SPLIT_DIR=$(M7_CLOCK_SPLIT) \
	  $(call pinned_layout,$(BUILD),scripts/m7_clock_split.tcl,$(M7_CLOCK_SPLIT)/m7_clock_split.log) ; \
	  status=$$? ; grep $(M7_CLOCK_SPLIT_LINES) $(M7_CLOCK_SPLIT)/m7_clock_split.log ; test $$status = 0

# the same check on parasitics with the data couplings counted ten times on late paths must miss setup;
# the coupling check makes them in a folder of this check's own and fails on them itself
M7_CLOCK_SPLIT_BAD = $(M7_CLOCK_SPLIT)/bad
m7-clock-split-bad: $(BUILD)/6_final.def
	@mkdir -p $(M7_CLOCK_SPLIT_BAD)/coupling
	@rm -f $(M7_CLOCK_SPLIT_BAD)/coupling/*.spef $(M7_CLOCK_SPLIT_BAD)/m7_clock_split.txt
	-CHECK_DB=$(CHECK_DB) M7_COUPLING_DIR=$(M7_CLOCK_SPLIT_BAD)/coupling M7_SETUP_FACTOR=10 \
	  $(call pinned_layout,$(BUILD),scripts/m7_coupling.tcl,$(M7_CLOCK_SPLIT_BAD)/coupling/m7_coupling.log)
	@if CHECK_DB=$(CHECK_DB) M7_COUPLING_DIR=$(M7_CLOCK_SPLIT_BAD)/coupling M7_SPLIT_DIR=$(M7_CLOCK_SPLIT_BAD) \
	  $(call pinned_layout,$(BUILD),scripts/m7_clock_split.tcl,$(M7_CLOCK_SPLIT_BAD)/m7_clock_split.log); then \
	  grep $(M7_CLOCK_SPLIT_LINES) $(M7_CLOCK_SPLIT_BAD)/m7_clock_split.log; \
	  echo "m7-clock-split-bad: the check passed a setup factor of 10" >&2; exit 1; \
	elif grep -q '^MISS setup' $(M7_CLOCK_SPLIT_BAD)/m7_clock_split.log && \
	  grep -q '^FAIL bound with the clock tree split: setup -' $(M7_CLOCK_SPLIT_BAD)/m7_clock_split.log && \
	  ! grep -q '^FAIL m7_clock_split:' $(M7_CLOCK_SPLIT_BAD)/m7_clock_split.log; then \
	  grep '^m7_clock_split: worst\|^MISS\|^MET\|^FIGURE\|^FAIL' $(M7_CLOCK_SPLIT_BAD)/m7_clock_split.log; \
	  echo "m7-clock-split-bad: the check failed setup at a factor of 10, as it must"; \
	else \
	  tail -5 $(M7_CLOCK_SPLIT_BAD)/m7_clock_split.log; echo "m7-clock-split-bad: the check stopped before judging setup" >&2; exit 1; \
	fi

# a grade other than the reference also compares its abstract with the 1,000 MHz grade's; set before
# the rules below, whose prerequisites make expands as it reads them
ifneq ($(GRADE),1000)
GRADE_CHECKS = check-abstract-grades
GRADE_CHECKS_BAD = check-abstract-grades-bad
endif

checks: check-floorplan check-floorplan-routed check-spares check-latency check-slvt check-fanout check-lane-stages m7-coupling \
  m7-clock-split check-scan-enable scan-sim reset-x-sim check-view-timing check-abstract staging-proof survivor-proofs \
  macro-drop $(GRADE_CHECKS)

# each check of the routed design on its bad input, which must fail
checks-bad: check-floorplan-bad check-spares-bad check-latency-bad check-slvt-bad check-fanout-bad check-lane-stages-bad m7-coupling-bad \
  m7-clock-split-bad scan-sim-bad reset-x-sim-bad clock-tree-bad check-scan-enable-bad check-view-timing-bad check-abstract-bad \
  staging-proof-bad survivor-proofs-bad macro-drop-bad $(GRADE_CHECKS_BAD)
CHECKS = checks checks-bad

# the static drop at each SRAM macro, from the node voltages of sign-off's IR analysis, which the sign-off run
# before the checks leaves; a copy of the VDD voltages without the macros' nodes must fail
MACRO_DROP_IR = build/signoff/$(CONFIG)/ir
.PHONY: macro-drop macro-drop-bad
macro-drop:
	python3 scripts/macro_drop.py $(MACRO_DROP_IR) --def $(BUILD)/6_final.def

macro-drop-bad:
	@mkdir -p $(BUILD)/macro_drop_bad
	@cp $(MACRO_DROP_IR)/VSS.voltage.csv $(BUILD)/macro_drop_bad/
	@grep -v 'u_macro' $(MACRO_DROP_IR)/VDD.voltage.csv > $(BUILD)/macro_drop_bad/VDD.voltage.csv
	@if python3 scripts/macro_drop.py $(BUILD)/macro_drop_bad --def $(BUILD)/6_final.def > $(BUILD)/macro_drop_bad/check.log 2>&1; then \
	  cat $(BUILD)/macro_drop_bad/check.log; echo "macro-drop-bad: voltages without the macros' nodes passed" >&2; exit 1; \
	elif grep -q '^FAIL macro_drop: .* has no node on VDD' $(BUILD)/macro_drop_bad/check.log; then \
	  grep '^FAIL' $(BUILD)/macro_drop_bad/check.log; echo "macro-drop-bad: the report failed on voltages without the macros' nodes, as it must"; \
	else \
	  cat $(BUILD)/macro_drop_bad/check.log; echo "macro-drop-bad: the report stopped before reading the macros' nodes" >&2; exit 1; \
	fi

# an ECO's checks: those of the routed layout, its abstract against the release's of its grade, and its
# [frozen] table; the placed design's checks and the staging proof belong to the release, whose placement
# and RTL of the staging gate the ECO keeps
ifneq ($(ECO),)
# a base-layer ECO's [frozen] table is generated and held to its layout; a metal-only ECO's stops on a
# cone that needs a register or more spares than lie within reach
ifeq ($(filter $(ECO),$(METAL_ECOS)),)
ECO_OWN_CHECKS = check-eco-frozen
ECO_OWN_CHECKS_BAD = check-eco-frozen-bad
else
ECO_OWN_CHECKS_BAD = eco-metal-register-bad eco-metal-kind-bad
endif
.PHONY: eco-checks eco-checks-bad
eco-checks: check-floorplan-routed check-spares check-latency check-slvt check-fanout check-lane-stages m7-coupling m7-clock-split \
  check-scan-enable scan-sim reset-x-sim check-view-timing check-abstract check-abstract-grades $(ECO_OWN_CHECKS)

eco-checks-bad: check-floorplan-bad check-spares-bad check-latency-bad check-slvt-bad check-fanout-bad check-lane-stages-bad \
  m7-coupling-bad m7-clock-split-bad scan-sim-bad reset-x-sim-bad check-scan-enable-bad check-view-timing-bad \
  check-abstract-bad check-abstract-grades-bad $(ECO_OWN_CHECKS_BAD)
CHECKS = eco-checks eco-checks-bad

# no flip-flop is added, so the chains are the release's
$(BUILD)/scan_chains.txt: $(BASE_BUILD)/6_final.odb
	cp $(BASE_BUILD)/scan_chains.txt $@

check-floorplan-routed: $(BUILD)/scan_chains.txt
endif

# the staging gate's reset term, which sign-off's mutant check leaves as a survivor: a proof by induction
# that the frozen RTL and the mutant agree at the ports and the macro pins from any common start state,
# and the same proof on a mutant that must fail with a counterexample
STAGING_PROOF = $(BUILD)/staging_proof
.PHONY: staging-proof staging-proof-bad staging-equivalence
staging-proof:
	@mkdir -p $(STAGING_PROOF)
	python3 scripts/staging_proof.py tests/cases/staging_reset_term.patch $(STAGING_PROOF)/reset_term

staging-proof-bad:
	@mkdir -p $(STAGING_PROOF)
	@python3 scripts/staging_proof.py tests/cases/staging_gate_and.patch $(STAGING_PROOF)/gate_and \
	  > $(STAGING_PROOF)/gate_and.log 2>&1 ; status=$$? ; \
	grep '^staging proof\|failed assertion' $(STAGING_PROOF)/gate_and.log ; \
	if [ $$status = 1 ] && grep -q '^staging proof: FAIL' $(STAGING_PROOF)/gate_and.log; then \
	  echo "staging-proof-bad: the proof failed with a counterexample on the AND gate enable, as it must"; \
	else \
	  echo "staging-proof-bad: the proof did not fail with a counterexample (exit $$status)" >&2; exit 1; \
	fi

# the same question put to the equivalence tool from reset, which ended undecided twice: a listed miss,
# kept out of the sign-off target
staging-equivalence:
	@mkdir -p $(BUILD)
	$(call staging_equivalence,$(shell cd $(BUILD) && pwd -P)/staging_equivalence)

# the three survivors of sign-off's mutant check that release 1.6 brought, each proved in the same way
# on its mutant (tests/cases/survivor_NAME.patch) with invariants of its own, the outputs compared from
# the first reset on: the hold product registers loading on every cycle, bit 2 of lane 3's hold product
# inverted (with every valid plane staged assumed to have bits 3:0 of its offset and slopes at zero, as
# the proof asserts of every plane written), and slope_x copy 0's reset term inverted
SURVIVOR_PROOF = $(BUILD)/survivor_proof
SURVIVORS = hold_load product_bit copy_reset
SURVIVOR_ARGS_hold_load = --invariants tests/proof/hold_load_invariants.svh \
  --root '=g_lane\[[0-9]+\]\.u_lane\.g_product\.g_multiply\.r4_product' \
  --root-name "the hold product registers' fan-out" --title "hold product proof"
SURVIVOR_ARGS_product_bit = --probes tests/proof/product_bit_probes.txt --invariants tests/proof/product_bit_invariants.svh \
  --root 'g_lane[3].u_lane.g_product.product' --root-name "lane 3's product's fan-out" --title "product bit proof"
SURVIVOR_ARGS_copy_reset = --invariants tests/proof/copy_reset_invariants.svh --root 'u_bcast.g_copy[0].bc_sx_copy' \
  --root-name "slope_x copy 0's fan-out" --title "copy reset proof"
survivor_proof = python3 scripts/staging_proof.py tests/cases/survivor_$(1).patch $(SURVIVOR_PROOF)/$(1) --gated \
  $(SURVIVOR_ARGS_$(2))
.PHONY: survivor-proofs survivor-proofs-bad
survivor-proofs: $(addprefix survivor-proof-,$(SURVIVORS))
survivor-proofs-bad: $(addprefix survivor-proof-bad-,$(SURVIVORS))

survivor-proof-%:
	@mkdir -p $(SURVIVOR_PROOF)
	$(call survivor_proof,$*,$*)

# each bad input (tests/cases/survivor_NAME_bad.patch) must fail the testbench on a patched copy of the
# RTL, which shows that it changes an output, and the proof must end without a pass, as FAIL or UNKNOWN
survivor-proof-bad-%:
	@mkdir -p $(SURVIVOR_PROOF)
	@copy=$(SURVIVOR_PROOF)/$*_bad_rtl ; log=$(SURVIVOR_PROOF)/$*_bad_bench.log ; \
	$(call rtl_copy,$$copy,survivor_$*_bad) || { echo "survivor-proof-bad-$*: the patch does not apply" >&2; exit 1; } ; \
	$(call simulate,$(wildcard tb/models/*.v) $(addprefix $$copy/,$(RTL_FILES)) $(BENCH_FILES),$(BENCH_TOP),+test=random +seed=2,$$log) ; \
	grep -m 1 '^ERROR cycle' $$log ; \
	if [ "$$(tail -1 $$log)" != "BENCH FAIL" ]; then \
	  tail -3 $$log ; echo "survivor-proof-bad-$*: the testbench did not fail the bad input" >&2; exit 1; \
	fi
	@$(call survivor_proof,$*_bad,$*) > $(SURVIVOR_PROOF)/$*_bad.log 2>&1 ; status=$$? ; \
	grep ' proof: \|failed assertion\|Assert failed' $(SURVIVOR_PROOF)/$*_bad.log ; \
	if [ $$status = 1 ] && grep -q ' proof: \(FAIL\|UNKNOWN\) after' $(SURVIVOR_PROOF)/$*_bad.log; then \
	  echo "survivor-proof-bad-$*: the testbench failed the bad input and the proof did not pass it, as they must"; \
	else \
	  echo "survivor-proof-bad-$*: the proof did not end in FAIL or UNKNOWN on the bad input (exit $$status)" >&2; exit 1; \
	fi

# every tool that the flow, the checks and the sign-off call must be installed
OPEN_TOOLS = signoff verilator yosys yosys-abc sby yices-smt2 klayout openroad python3 patch
tools-present:
	@missing=0 ; for tool in $(DESIGN_TOOLS) $(OPEN_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "tools-present: $$tool is not installed" >&2; missing=1; } ; \
	done ; test $$missing = 0

# where the power and area of a routed layout go, for the layout and sign-off folders given (the grade's own
# by default): register clock pins from a second power run with every register's data and output held still,
# macro accesses and lane input toggles from the workload run with probes, and the tables from the layout
.PHONY: power-probes power-breakdown power-breakdown-bad
BREAKDOWN_BUILD ?= $(BUILD)
BREAKDOWN_SIGNOFF ?= build/signoff/$(CONFIG)
BREAKDOWN_LIMITS = signoff/$(if $(filter 1000,$(GRADE)),$(DESIGN),$(DESIGN)_$(GRADE)).limits.toml
BREAKDOWN_DESIGN = $(if $(filter 1000,$(GRADE)),design.json,design_$(GRADE).json)
BREAKDOWN_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(BREAKDOWN_DESIGN)"))["clocks"][0]["period_ns"])')
BREAKDOWN = $(BUILD)/power_breakdown
breakdown_tables = python3 scripts/power_breakdown.py tables --build $(BREAKDOWN_BUILD) --signoff $(1) --limits $(BREAKDOWN_LIMITS) \
  --lef $(filter-out $(firstword $(KIT_LEF)),$(KIT_LEF)) --registers $(BREAKDOWN)/registers --probes $(BREAKDOWN)/probes.log \
  --grade-mhz $(GRADE) --output $(2)

$(BREAKDOWN)/probes.log: $(PROJECT_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/power_probe.sv
	@mkdir -p $(@D)
	$(call simulate,$(PROJECT_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/power_probe.sv,$(BENCH_TOP),+test=workload \
	  +period_ns=$(BREAKDOWN_PERIOD_NS),$@) ; status=$$? ; grep '^BENCH\|^FIGURE cycles ' $@ ; exit $$status

power-probes: $(BREAKDOWN)/probes.log

power-breakdown: $(BREAKDOWN)/probes.log
	python3 scripts/power_breakdown.py activity $(BREAKDOWN_SIGNOFF)/activity/activity.tcl --output $(BREAKDOWN)/activity.txt
	POWER_DB=$(BREAKDOWN_BUILD)/6_final.odb POWER_SPEF=$(BREAKDOWN_SIGNOFF)/parasitics/TT.spef \
	  POWER_ACTIVITY=$(BREAKDOWN)/activity.txt POWER_OUTPUT=$(BREAKDOWN)/registers \
	  $(call pinned_layout,$(BREAKDOWN),scripts/power_clock_pins.tcl,$(BREAKDOWN)/power_clock_pins.log) ; \
	  status=$$? ; grep '^power_clock_pins\|^FAIL' $(BREAKDOWN)/power_clock_pins.log ; test $$status = 0
	$(call breakdown_tables,$(BREAKDOWN_SIGNOFF),$(BREAKDOWN)/breakdown.rst)

# the same tables from a copy of sign-off's folder whose power table has a line cut short must fail on that line
BREAKDOWN_BAD = $(BREAKDOWN)/bad_signoff
power-breakdown-bad:
	@rm -rf $(BREAKDOWN_BAD) && mkdir -p $(BREAKDOWN_BAD)/power $(BREAKDOWN_BAD)/activity
	ln -s $(abspath $(BREAKDOWN_SIGNOFF))/report.json $(BREAKDOWN_BAD)/report.json
	ln -s $(abspath $(BREAKDOWN_SIGNOFF))/activity/activity.tcl $(BREAKDOWN_BAD)/activity/activity.tcl
	awk -F'\t' 'NR == 1000 {print $$1 "\t" $$2; next} {print}' $(BREAKDOWN_SIGNOFF)/power/instances.tsv > $(BREAKDOWN_BAD)/power/instances.tsv
	@if $(call breakdown_tables,$(BREAKDOWN_BAD),$(BREAKDOWN_BAD)/breakdown.rst) > $(BREAKDOWN_BAD)/breakdown.log 2>&1; then \
	  cat $(BREAKDOWN_BAD)/breakdown.log; echo "power-breakdown-bad: a power table with a short line passed" >&2; exit 1; \
	elif grep -q '^FAIL power_breakdown: .*instances.tsv line 1000 unparsed' $(BREAKDOWN_BAD)/breakdown.log; then \
	  cat $(BREAKDOWN_BAD)/breakdown.log; echo "power-breakdown-bad: the generator stopped on the short line, as it must"; \
	else \
	  cat $(BREAKDOWN_BAD)/breakdown.log; echo "power-breakdown-bad: the generator stopped before reading the power table" >&2; exit 1; \
	fi

# continuous integration: function and mutants on the RTL, the flow through placement with its bars,
# equivalence of the placed netlist, the early sign-off, and the checks of the placed design
CI_SIGNOFF = build/ci_signoff/$(CONFIG)
signoff-ci:
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,mutants,coverage --out $(CI_SIGNOFF)

signoff-early-ci: $(BUILD)/3_place.def
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/3_place.def

check-latency-placed: $(BUILD)/3_place.v
	$(MAKE) --no-print-directory check-latency CHECK_NETLIST=$(BUILD)/3_place.v

check-slvt-placed: $(BUILD)/3_place.def
	$(MAKE) --no-print-directory check-slvt CHECK_DEF=$(BUILD)/3_place.def

check-slvt-placed-bad: $(BUILD)/3_place.def
	$(MAKE) --no-print-directory check-slvt-bad CHECK_DEF=$(BUILD)/3_place.def

# the 1,200 MHz grade in continuous integration: the lock, the design and the bench at its period, then its
# flow through placement with the same bars and its spare cells, equivalence of its placed netlist with the RTL
# and its bad input, the early sign-off and the SLVT share
CI_GRADE_STEPS = signoff-ci-grade place place-checks check-floorplan check-spares-placed equivalence equivalence-bad \
  signoff-early-ci check-slvt-placed
.PHONY: ci-grade-1200 signoff-ci-grade
ci-grade-1200:
	$(MAKE) --no-print-directory GRADE=1200 $(CI_GRADE_STEPS)

# one step of that grade, as a step of continuous integration with a log of its own
grade-1200-%:
	$(MAKE) --no-print-directory GRADE=1200 $*

# the wide-memory derivative in continuous integration with the same steps
.PHONY: ci-grade-wide
ci-grade-wide:
	$(MAKE) --no-print-directory GRADE=wide $(CI_GRADE_STEPS)

grade-wide-%:
	$(MAKE) --no-print-directory GRADE=wide $*

signoff-ci-grade:
	signoff run signoff/$(CONFIG).toml --only lock,design,bench --out $(CI_SIGNOFF)

# an ECO's sign-off reads the patched copy
ifneq ($(ECO),)
signoff-ci signoff-ci-grade: $(STAMPS)/eco_source.done
endif

# continuous integration in lanes that run side by side, each a list of steps in order, so that the three
# builds' flows, the sign-off of the RTL and the two staging proofs overlap; steps in different lanes share
# no build product
CI_FUNCTION = model check-design-grades check-design-grades-bad signoff-ci bench-extra bench-extra-bad eval-checks eval-checks-bad \
  eval-first-read-sim eval-first-read-sim-bad rtl-shift-sim rtl-shift-sim-bad grade-wide-rtl-shift-sim grade-wide-rtl-shift-sim-bad
CI_FLOW = place place-checks place-checks-bad check-floorplan check-spares-placed check-spares-bad check-floorplan-bad \
  clock-tree-bad equivalence equivalence-bad signoff-early-ci scan-sim scan-sim-bad reset-x-sim reset-x-sim-bad \
  check-latency-placed check-latency-bad check-slvt-placed check-slvt-placed-bad
CI_LANES = "$(CI_FLOW)" "$(addprefix grade-1200-,$(CI_GRADE_STEPS))" "$(addprefix grade-wide-,$(CI_GRADE_STEPS))" \
  "$(CI_FUNCTION)" staging-proof staging-proof-bad

ci:
	scripts/run_steps.sh $(CI_LANES)
