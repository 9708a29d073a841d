# rehearsal of a metal-only fix on the top, outside any release: the changed RTL of
# tests/eco/top_rehearsal.patch in a copy of the committed tree, synthesized against the released
# partition's views for the equivalence check, the list tests/eco/trk_top.eco applied to release
# 1.2's routed top, and sign-off of the result against it with the released partition
TOP_REHEARSAL := $(BUILD)/eco_rehearsal_top
TOP_REHEARSAL_TREE := $(TOP_REHEARSAL)/tree
TOP_REHEARSAL_PART = $(REL_PART)
TOP_REHEARSAL_TOP = $(BASE_TOP)
# the sign-off of the partition whose views the top reads here
TOP_REHEARSAL_PART_REPORT ?= $(BUILD)/signoff_part_final/report.json

# the copy's synthesis runs with -o on the partition's abstract, so that make there takes the
# copied views as they are and does not lay out the partition again. the release's own [frozen]
# table holds the top's netlist and every layer, so it gives way to the rehearsal's.
.PHONY: eco-rehearsal-top
eco-rehearsal-top: $(BASE)/base.key release-part $(KIT_DIR)/padding.tcl
	rm -rf $(TOP_REHEARSAL) && mkdir -p $(TOP_REHEARSAL_TREE)
	git archive HEAD | tar -x -C $(TOP_REHEARSAL_TREE)
	cd $(TOP_REHEARSAL_TREE) && git apply $(abspath tests/eco/top_rehearsal.patch)
	mkdir -p $(TOP_REHEARSAL_TREE)/build/trk_part/reports $(TOP_REHEARSAL_TREE)/build/start \
	  $(TOP_REHEARSAL_TREE)/build/signoff_part_final
	test -f $(TOP_REHEARSAL_PART_REPORT) || { echo 'no partition sign-off $(TOP_REHEARSAL_PART_REPORT)'; false; }
	cp -r $(TOP_REHEARSAL_PART)/abstract $(TOP_REHEARSAL_PART)/final.gds $(TOP_REHEARSAL_TREE)/build/trk_part/
	cp $(TOP_REHEARSAL_PART)/reports/scan_chains.rpt $(TOP_REHEARSAL_TREE)/build/trk_part/reports/
	cp $(TOP_REHEARSAL_PART_REPORT) $(TOP_REHEARSAL_TREE)/build/signoff_part_final/report.json
	$(MAKE) --no-print-directory -C $(TOP_REHEARSAL_TREE) -o build/trk_part/abstract/trk_part.lef top-synth \
	  BUILD=build THREADS=$(THREADS)
	cp $(TOP_REHEARSAL_TOP)/final.def $(TOP_REHEARSAL_TREE)/build/start/trk_top.def
	$(MAKE) --no-print-directory metal-eco ECO_LEVEL=trk_top ECO_START=$(TOP_REHEARSAL_TOP)/final.odb \
	  ECO_LIST=tests/eco/trk_top.eco ECO_DIR=$(TOP_REHEARSAL_TREE)/build/eco BLOCK_DIR=$(TOP_REHEARSAL_PART)
	FLOW_LEVEL=trk_top GDS_DEF=$(TOP_REHEARSAL_TREE)/build/eco/eco.def GDS_OUT=$(TOP_REHEARSAL_TREE)/build/eco/eco.gds \
	  GDS_TECH=$(KIT_LAYERS) TECH_LEF=$(KIT_DIR)/$(notdir $(KIT_TECH_LEF)) \
	  CELL_LEFS="$(addprefix $(KIT_DIR)/,$(notdir $(KIT_CELL_LEFS)))" \
	  MACRO_LEFS="$(addprefix $(KIT_DIR)/,$(notdir $(call sram_lefs,$(SRAMS_PART) $(SRAMS_TOP)))) \
	  $(TOP_REHEARSAL_PART)/abstract/trk_part.lef" \
	  CELL_GDS="$(KIT_CELL_GDS)" BLOCK_GDS=$(TOP_REHEARSAL_PART)/final.gds GDS_NO_LAYOUT='fakeram.*' \
	  $(PYTHON_EXE) flow/gds.py > $(TOP_REHEARSAL)/gds.log 2>&1 || (tail -5 $(TOP_REHEARSAL)/gds.log; false)
	awk 'BEGIN { RS = ""; ORS = "\n\n" } !/(^|\n)\[frozen\]/' $(TOP_REHEARSAL_TREE)/signoff/trk_top.toml | \
	  sed -e '/^\[files\]/,/^$$/s|^synth = .*|synth = "build/trk_top/synth.v"|' \
	  -e '/^\[files\]/,/^$$/s|^def = .*|def = "build/eco/eco.def"|' \
	  -e '/^\[files\]/,/^$$/s|^gds = .*|gds = "build/eco/eco.gds"|' \
	  -e '/^name = "trk_part"/,/^$$/s|^lef = .*|lef = "build/trk_part/abstract/trk_part.lef"|' \
	  -e '/^name = "trk_part"/,/^$$/s|^gds = .*|gds = "build/trk_part/final.gds"|' \
	  -e '/^name = "trk_part"/,/^$$/s|^lib = .*|lib = { slow = "build/trk_part/abstract/trk_part_ss.lib", typical = "build/trk_part/abstract/trk_part_tt.lib", fast = "build/trk_part/abstract/trk_part_ff.lib" }|' \
	  -e '/^name = "trk_part"/,/^$$/s|^report = .*|report = "build/signoff_part_final/report.json"|' \
	  > $(TOP_REHEARSAL_TREE)/signoff/trk_top.eco.toml
	cat tests/eco/top_frozen.toml >> $(TOP_REHEARSAL_TREE)/signoff/trk_top.eco.toml
	cd $(TOP_REHEARSAL_TREE) && $(SIGNOFF) run signoff/trk_top.eco.toml --only $(REHEARSAL_CHECKS) \
	  --out build/signoff -j $(ROUTE_THREADS)
