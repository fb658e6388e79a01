# ECO: the register pins whose next state a patch changes, by rounds of eqcheck in the real folder $(1)
# between the patched netlist $(3) and the start netlist $(2) with the new cones of the pins found so
# far. A file of its own, so that the release's stages, which read tools/tools.mk, stay as they are
eco_registers = python3 tools/eco_registers.py $(1) --start $(2) --patched $(3) --lef $(ECO_LEF) \
  --liberty $(EQUIV_LIBERTY) --prefix $(4) --output $(5) --threads $(EQUIV_THREADS) \
  --budget-wall-s $(EQUIV_BUDGET_S) > $(6) 2>&1 ; status=$$? ; cat $(6) ; exit $$status
# metal-only ECO: gatesyn maps the cone's assignments $(2) onto the spare kinds of the grade's settings
eco_spare_map = $(SYNTH_TOOL) tools/eco_spare_map.tcl $(1) $(2) > $(3) 2>&1 ; status=$$? ; \
  grep -A40 '^=== eco_cone' $(3) | grep 'cells\|_ASAP7' ; exit $$status
# metal-only ECO: laypnr's own edit session routes the touched nets, through the procs of tools/eco_hooks.tcl,
# which the stage's targets give layout and pinned_layout as their LAYOUT_HOOKS
ECO_LAYOUT_HOOKS = tools/eco_hooks.tcl
