# synthesis: gatesyn runs tools/synth.tcl with the result folder, LANES and the RTL files
SYNTH_TOOL = gatesyn
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(RTL_FILES) > $(1)/1_synth.log 2>&1

# layout stages: laypnr runs the OpenROAD scripts in flow/
LAYOUT_TOOL = laypnr
layout = RESULTS_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1

# pictures and the checks that read a DEF: OpenROAD, since laypnr draws nothing
PICTURE_TOOL = openroad
picture = RESULTS_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER $(PICTURE_TOOL) -no_splash -exit $(2) > $(3) 2>&1

# simulation: poppy runs the testbench on the RTL, one plusarg set a run
SIM_TOOL = poppy
simulate = $(SIM_TOOL) sim $(1) --top $(2) --threads 8 $(3) > $(4) 2>&1
