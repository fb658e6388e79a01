# synthesis: gatesyn runs tools/synth.tcl with the result folder, LANES and the RTL files
SYNTH_TOOL = gatesyn
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(RTL_FILES) > $(1)/1_synth.log 2>&1

# layout stages: laypnr runs the OpenROAD scripts in flow/
LAYOUT_TOOL = laypnr
LAYOUT_HOOKS = tools/layout_hooks.tcl
layout = RESULTS_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1

# routing stages run on a fixed set of cores, so that run times compare between runs; a caller such as
# CI that has other cores gives them in LAYOUT_CPUS
LAYOUT_CPUS ?= 0-7
pinned_layout = RESULTS_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1

# GDS merge: KLayout streams the routed DEF with the layer map of the .lyt and the cells' layouts
GDS_TOOL = klayout
stream_gds = $(GDS_TOOL) -zz -r flow/stream_gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd lyt_file=$(3) \
  -rd "lef_files=$(4)" -rd "cell_gds=$(5)" -rd 'allow_empty=$(6)' > $(7) 2>&1

# pictures: OpenROAD, since laypnr draws nothing
PICTURE_TOOL = openroad
picture = RESULTS_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER $(PICTURE_TOOL) -no_splash -exit $(2) > $(3) 2>&1

# simulation: poppy runs the testbench on the RTL, one plusarg set a run
SIM_TOOL = poppy
SIM_THREADS ?= 8
simulate = $(SIM_TOOL) sim $(1) --top $(2) --threads $(SIM_THREADS) $(addprefix -D,$(RTL_DEFINES)) $(3) > $(4) 2>&1
# the same with the top's LANES parameter set to $(5)
simulate_lanes = $(SIM_TOOL) sim $(1) --top $(2) --threads $(SIM_THREADS) -G LANES=$(5) $(addprefix -D,$(RTL_DEFINES)) $(3) > $(4) 2>&1

# gate-level and four-state runs of the verification scripts, which fill in the file list, top and log;
# the netlist runs from X on the kit's cell models without timing
VERIFY_SIM_THREADS = 2
verify_simulator = $(SIM_TOOL) sim -nospecify --threads $(VERIFY_SIM_THREADS) $(addprefix -D,$(RTL_DEFINES)) -f {files} --top {top} > {log} 2>&1

# equivalence: gatesyn writes the RTL as a reference without scan_out, and eqcheck proves a netlist
# against it in the real folder $(1), which holds its inputs one folder below; every target passes
# the same settings to tools/eqcheck_job.py
REF_TOOL = gatesyn
EQUIV_TOOL = eqcheck
EQUIV_THREADS = 4
EQUIV_BUDGET_S = 900
EQUIV_LIBERTY = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
equivalence_reference = $(REF_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) -G LANES=$(2) $(addprefix -D,$(RTL_DEFINES)) \
  --remove-port scan_out --findings $(1)/ref_findings.txt -o $(1)/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
equivalence_job = python3 tools/eqcheck_job.py $(1) --reference $(2) --netlist $(3) --stages $(4) --top $(DESIGN) \
  --clock clk --reset rst_n=0 --reset-cycles 3 --hold scan_en=0 --remove-output scan_out \
  --liberty $(EQUIV_LIBERTY) --threads $(EQUIV_THREADS) --budget-wall-s $(EQUIV_BUDGET_S) $(5)
equivalence = cd $(1) && { /usr/bin/time -f '%e s wall, %M kB' -o time.txt $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 ; \
  echo $$? > exit.txt ; grep -h 'Verdict' run.log | tail -1 ; echo "$(notdir $(1)): exit $$(cat exit.txt), $$(tail -1 time.txt)" ; }

# the design tools that the flow and the checks call
DESIGN_TOOLS = $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

# equivalence from reset of the frozen RTL and the staging gate's mutant without its reset term, in the
# real folder $(1), on cores of its own unless the caller gives others
STAGING_EQUIVALENCE_CPUS ?= 11-14
staging_equivalence = PROOF_THREADS=4 PROOF_BUDGET_S=1200 taskset -c $(STAGING_EQUIVALENCE_CPUS) sh tools/staging_proof.sh $(1)
