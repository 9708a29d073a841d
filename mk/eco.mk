ECO_LEVEL ?= trk_part
ECO_START ?= $(BUILD)/$(ECO_LEVEL)/final.odb
ECO_LIST ?=
ECO_DIR ?= $(BUILD)/$(ECO_LEVEL)/metal_eco

# metal-only eco on a released routed database
# the database it starts from is never rebuilt here, so the kit copy is its one prerequisite
.PHONY: metal-eco
metal-eco: $(KIT_DIR)/padding.tcl
	@test -n "$(filter $(ECO_LEVEL),trk_part trk_top)" || { echo 'ECO_LEVEL must be trk_part or trk_top'; false; }
	@test -f "$(ECO_START)" || { echo 'no database $(ECO_START)'; false; }
	@test -f "$(ECO_LIST)" || { echo 'no eco list $(ECO_LIST)'; false; }
	@mkdir -p $(ECO_DIR)
	@echo '$(PNR) $(ECO_DIR)/eco.odb'
	@$(if $(filter trk_top,$(ECO_LEVEL)),$(TOP_ENV),$(PART_ENV)) LEVEL_DIR=$(ECO_DIR) \
	  ECO_START=$(ECO_START) ECO_LIST=$(ECO_LIST) ECO_DIR=$(ECO_DIR) \
	  $(call run_pnr,flow/metal_eco.tcl,$(ECO_DIR)/metal_eco.log)
	@cat $(ECO_DIR)/eco.rpt

# rehearsal of a metal-only fix on the partition, outside any release: the changed RTL of
# tests/eco/rehearsal.patch in a copy of release 1.2's tree, synthesized for the equivalence
# check, the list tests/eco/trk_part.eco applied to release 1.2's routed partition, and sign-off
# of the result against it. release 1.2.1 took the same fix into the product.
REHEARSAL := $(BUILD)/eco_rehearsal
REHEARSAL_TREE := $(REHEARSAL)/tree
REHEARSAL_CHECKS := frozen,equiv,rtl,routing,drc,lvs,slack,bench

.PHONY: eco-rehearsal
eco-rehearsal: $(BASE)/base.key $(KIT_DIR)/padding.tcl
	rm -rf $(REHEARSAL) && mkdir -p $(REHEARSAL_TREE)/build/start
	git archive $(BASE_COMMIT) | tar -x -C $(REHEARSAL_TREE)
	cd $(REHEARSAL_TREE) && git apply $(abspath tests/eco/rehearsal.patch)
	$(MAKE) --no-print-directory -C $(REHEARSAL_TREE) part-synth THREADS=$(THREADS)
	cp $(BASE_PART)/final.def $(REHEARSAL_TREE)/build/start/final.def
	$(MAKE) --no-print-directory metal-eco ECO_LEVEL=trk_part ECO_START=$(BASE_PART)/final.odb \
	  ECO_LIST=tests/eco/trk_part.eco ECO_DIR=$(REHEARSAL_TREE)/build/eco
	FLOW_LEVEL=trk_part GDS_DEF=$(REHEARSAL_TREE)/build/eco/eco.def GDS_OUT=$(REHEARSAL_TREE)/build/eco/eco.gds \
	  GDS_TECH=$(KIT_LAYERS) TECH_LEF=$(KIT_DIR)/$(notdir $(KIT_TECH_LEF)) \
	  CELL_LEFS="$(addprefix $(KIT_DIR)/,$(notdir $(KIT_CELL_LEFS)))" \
	  MACRO_LEFS="$(addprefix $(KIT_DIR)/,$(notdir $(call sram_lefs,$(SRAMS_PART))))" \
	  CELL_GDS="$(KIT_CELL_GDS)" GDS_NO_LAYOUT='fakeram.*' \
	  $(PYTHON_EXE) flow/gds.py > $(REHEARSAL)/gds.log 2>&1 || (tail -5 $(REHEARSAL)/gds.log; false)
	sed -e 's|^def = .*|def = "build/eco/eco.def"|' -e 's|^gds = .*|gds = "build/eco/eco.gds"|' \
	  $(REHEARSAL_TREE)/signoff/trk_part.toml > $(REHEARSAL_TREE)/signoff/trk_part.eco.toml
	cat tests/eco/frozen.toml >> $(REHEARSAL_TREE)/signoff/trk_part.eco.toml
	cd $(REHEARSAL_TREE) && $(SIGNOFF) run signoff/trk_part.eco.toml --only $(REHEARSAL_CHECKS) \
	  --out build/signoff -j $(ROUTE_THREADS)
