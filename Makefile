DESIGN = akagi_zrc
LANES ?= 16
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

BUILD = build/$(DESIGN)
ifneq ($(LANES),16)
BUILD = build/$(DESIGN)_lanes$(LANES)
endif
STAMPS = $(BUILD)/stamps
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

.PHONY: all synth floorplan place cts route final pictures check-floorplan check-floorplan-bad model sim signoff signoff-early clean FORCE
all: place

# each stage reruns only when the content of its inputs changes; a stamp holds their hashes
# and is rewritten only when they differ
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(LANES)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(STAMPS)/synth.sha: tools/synth.tcl tools/tools.mk constraints/func.sdc design.json $(RTL_FILES) FORCE
	$(content_stamp)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(call synthesize,$(BUILD),$(LANES))

synth: $(BUILD)/1_synth.v

# floorplan: outline, macros, reserved tracks, taps, power grid, pins, scan flip-flops
FLOORPLAN_INPUTS = flow/settings.tcl flow/libraries.tcl flow/floorplan.tcl flow/taps.tcl flow/power.tcl \
  flow/pins.tcl flow/scan_swap.tcl constraints/func.sdc tools/tools.mk $(BUILD)/1_synth.v

$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout,$(BUILD),flow/floorplan.tcl,$(BUILD)/2_floorplan.log)

floorplan: $(BUILD)/2_floorplan.odb

# placement: first placement, scan stitching, timing-driven placement, repair, legalisation
PLACE_INPUTS = flow/settings.tcl flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl \
  constraints/func.sdc tools/tools.mk $(BUILD)/2_floorplan.odb

$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	$(call layout,$(BUILD),flow/place.tcl,$(BUILD)/3_place.log)

# global route figures and timing of the placed design
$(STAMPS)/place_reports.sha: flow/settings.tcl flow/libraries.tcl flow/place_reports.tcl constraints/func.sdc tools/tools.mk $(BUILD)/3_place.odb FORCE
	$(content_stamp)

$(BUILD)/3_place_reports.txt: $(STAMPS)/place_reports.sha
	$(call layout,$(BUILD),flow/place_reports.tcl,$(BUILD)/3_place_reports.log)

place: $(BUILD)/3_place.odb $(BUILD)/3_place_reports.txt

# later stages
cts route final:
	@echo "$@: the stage is not written yet" >&2
	@exit 1

# pictures of the floorplan and the placement
pictures: $(BUILD)/3_place.odb $(BUILD)/3_place_reports.txt
	$(call picture,$(BUILD),flow/pictures.tcl,$(BUILD)/pictures.log)

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/3_place.odb
	$(call layout,$(BUILD),scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log) ; status=$$? ; cat $(BUILD)/check_floorplan.log ; exit $$status

# the same check on a broken copy of the placed design must fail
check-floorplan-bad: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/bad
	GOOD_DIR=$(BUILD) $(call layout,$(BUILD)/bad,scripts/check_floorplan_bad.tcl,$(BUILD)/bad/make_bad.log)
	@if $(call layout,$(BUILD)/bad,scripts/check_floorplan.tcl,$(BUILD)/bad/check_floorplan.log); then \
	  cat $(BUILD)/bad/check_floorplan.log; echo "check-floorplan-bad: the check passed a broken layout" >&2; exit 1; \
	elif grep -q '^check_floorplan: [0-9]* items missed' $(BUILD)/bad/check_floorplan.log; then \
	  grep '^MISS\|^check_floorplan' $(BUILD)/bad/check_floorplan.log; echo "check-floorplan-bad: the check failed on the broken layout, as it must"; \
	else \
	  tail -5 $(BUILD)/bad/check_floorplan.log; echo "check-floorplan-bad: the check stopped before judging the broken layout" >&2; exit 1; \
	fi

# reference model self-check
model:
	python3 model/check_model.py

# testbench on the RTL, the workload run
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
sim:
	@mkdir -p build/sim
	$(call simulate,$(wildcard tb/models/*.v) $(RTL_FILES) $(BENCH_FILES),$(BENCH_TOP),+test=workload,build/sim/workload.log) ; status=$$? ; tail -5 build/sim/workload.log ; exit $$status

# sign-off; the early run needs only the placed design
signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.def

signoff:
	@echo "signoff: the flow stops at placement, so there is no routed database to sign off yet" >&2
	@exit 1

clean:
	rm -rf $(BUILD)
