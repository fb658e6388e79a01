# ECO: the register pins whose next state a patch changes, by rounds of eqcheck in the real folder $(1)
# between the patched netlist $(3) and the start netlist $(2) with the new cones of the pins found so
# far. A file of its own, so that the release's stages, which read tools/tools.mk, stay as they are
eco_registers = python3 tools/eco_registers.py $(1) --start $(2) --patched $(3) --lef $(ECO_LEF) \
  --liberty $(EQUIV_LIBERTY) --prefix $(4) --output $(5) --threads $(EQUIV_THREADS) \
  --budget-wall-s $(EQUIV_BUDGET_S) > $(6) 2>&1 ; status=$$? ; cat $(6) ; exit $$status
