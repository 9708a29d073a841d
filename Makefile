SHELL := /bin/bash
.DEFAULT_GOAL := part-place
.DELETE_ON_ERROR:

BUILD := build
# placement and repair results follow the thread count, so a stage runs at a fixed one
THREADS ?= 8
ROUTE_THREADS ?= 8
# --release for the release bars (nothing may be open)
SIGNOFF_FLAGS ?=
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3

empty :=
space := $(empty) $(empty)
comma := ,

include mk/kit.mk
include tools/tools.mk
include mk/checks.mk
include mk/formal.mk
include mk/targets.mk
include mk/handoff.mk
include mk/eco.mk

PART := $(BUILD)/trk_part
TOP := $(BUILD)/trk_top

RTL_COMMON := rtl/trk_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_PART := $(RTL_COMMON) $(sort $(wildcard rtl/part/*.sv))
RTL_TOP := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))

PART_SDC := constraints/trk_part.func.sdc
PART_FLOW_SDC := constraints/trk_part.flow.sdc
TOP_SDC := constraints/trk_top.func.sdc
TOP_FLOW_SDC := constraints/trk_top.flow.sdc

FLOW_COMMON := flow/common.tcl flow/rules.tcl
FLOW_PART := $(FLOW_COMMON) $(wildcard flow/trk_part/*.tcl)
FLOW_TOP := $(FLOW_COMMON) $(wildcard flow/trk_top/*.tcl)

LIBS_SS := $(call kit_libs,SS,$(VT_TAGS))
LIBS_FF := $(call kit_libs,FF,$(VT_TAGS))
LIBS_TT := $(call kit_libs,TT,$(VT_TAGS))

# a stage reruns when the sums of its inputs change, not their dates: its key is rewritten
# only then, and the stage's product depends on the key
# $(1) key file, $(2) input files, $(3) settings that count
define update_key
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# environment of a layout stage
# $(1) level, $(2) netlist, $(3) constraints, $(4) macro LEFs, $(5) macro liberty
layout_env = FLOW_DIR=flow FLOW_LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) KIT_DIR=$(KIT_DIR) \
  TECH_LEF=$(KIT_TECH_LEF) CELL_LEFS="$(KIT_CELL_LEFS)" MACRO_LEFS="$(4)" \
  LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_TT="$(LIBS_TT)" MACRO_LIBS="$(5)" \
  NETLIST=$(2) SDC=$(3) CTS_HOOK=$(CTS_HOOK) ROUTE_HOOK=$(ROUTE_HOOK)

PART_ENV = $(call layout_env,trk_part,$(PART)/synth.v,$(PART_SDC),$(call sram_lefs,$(SRAMS_PART)),$(call sram_libs,$(SRAMS_PART))) \
  FLOW_SDC=$(PART_FLOW_SDC)
# the partition whose views the top reads: the one built here, or a released one for an eco
BLOCK_DIR = $(PART)
TOP_ENV = $(call layout_env,trk_top,$(TOP)/synth.v,$(TOP_SDC),$(call sram_lefs,$(SRAMS_TOP)),$(call sram_libs,$(SRAMS_TOP))) \
  BLOCK_LEFS=$(BLOCK_DIR)/abstract/trk_part.lef \
  BLOCK_LIBS_SS=$(BLOCK_DIR)/abstract/trk_part_ss.lib BLOCK_LIBS_FF=$(BLOCK_DIR)/abstract/trk_part_ff.lib \
  BLOCK_LIBS_TT=$(BLOCK_DIR)/abstract/trk_part_tt.lib \
  BLOCK_SCAN_CHAINS="trk_part $(BLOCK_DIR)/reports/scan_chains.rpt" \
  FLOW_SDC=$(TOP_FLOW_SDC) LEVEL_DIR=$(TOP)

# recipes that the release folders share with the build here

# $(1) partition folder
define part_gds
	@echo 'klayout $(1)/final.gds'
	@FLOW_LEVEL=trk_part GDS_DEF=$(1)/final.def GDS_OUT=$(1)/final.gds GDS_TECH=$(KIT_LAYERS) \
	  TECH_LEF=$(KIT_DIR)/$(notdir $(KIT_TECH_LEF)) CELL_LEFS="$(addprefix $(KIT_DIR)/,$(notdir $(KIT_CELL_LEFS)))" \
	  MACRO_LEFS="$(addprefix $(KIT_DIR)/,$(notdir $(call sram_lefs,$(SRAMS_PART))))" \
	  CELL_GDS="$(KIT_CELL_GDS)" GDS_NO_LAYOUT='fakeram.*' \
	  $(PYTHON_EXE) flow/gds.py > $(1)/gds.log 2>&1 || (tail -5 $(1)/gds.log; false)
endef

# $(1) partition folder
define part_abstract
	@mkdir -p $(1)/abstract
	@grep -v '^ *set_driving_cell' $(PART_SDC) > $(1)/abstract/trk_part.sdc
	@echo '$(PNR) $@'
	@$(PART_ENV) LEVEL_DIR=$(1) $(call run_pnr,flow/abstract.tcl,$(1)/abstract.log)
	@for corner in ss tt ff; do \
	  $(PART_ENV) LEVEL_DIR=$(1) VIEW_CORNER=$$corner SDC=$(1)/abstract/trk_part.sdc \
	    $(call run_pnr,flow/timing_model.tcl,$(1)/abstract_$$corner.log) || exit 1; \
	done
	@# the shift mode's view, whose scan pins have arcs, for the top's shift-mode view alone: the
	@# functional view holds scan_in at 0, and the top's layout and sign-off read that one
	@grep -v '^ *set_driving_cell' constraints/trk_part.shift.sdc > $(1)/abstract/trk_part.shift_model.sdc
	@for corner in ss tt ff; do \
	  $(PART_ENV) LEVEL_DIR=$(1) VIEW_MODE=shift VIEW_CORNER=$$corner SDC=$(1)/abstract/trk_part.shift_model.sdc \
	    $(call run_pnr,flow/timing_model.tcl,$(1)/abstract_shift_model_$$corner.log) || exit 1; \
	done
endef

# $(1) top folder, $(2) partition folder
define top_gds
	@echo 'klayout $(1)/final.gds'
	@FLOW_LEVEL=trk_top GDS_DEF=$(1)/final.def GDS_OUT=$(1)/final.gds GDS_TECH=$(KIT_LAYERS) \
	  TECH_LEF=$(KIT_DIR)/$(notdir $(KIT_TECH_LEF)) CELL_LEFS="$(addprefix $(KIT_DIR)/,$(notdir $(KIT_CELL_LEFS)))" \
	  MACRO_LEFS="$(addprefix $(KIT_DIR)/,$(notdir $(call sram_lefs,$(SRAMS_PART) $(SRAMS_TOP)))) $(2)/abstract/trk_part.lef" \
	  CELL_GDS="$(KIT_CELL_GDS)" BLOCK_GDS=$(2)/final.gds GDS_NO_LAYOUT='fakeram.*' \
	  $(PYTHON_EXE) flow/gds.py > $(1)/gds.log 2>&1 || (tail -5 $(1)/gds.log; false)
endef

# $(1) top folder, $(2) partition folder, whose views BLOCK_DIR must name as well
define top_abstract
	@mkdir -p $(1)/abstract
	@grep -v '^ *set_driving_cell' $(TOP_SDC) > $(1)/abstract/trk_top.sdc
	@echo '$(PNR) $@'
	@$(TOP_ENV) LEVEL_DIR=$(1) $(call run_pnr,flow/abstract.tcl,$(1)/abstract.log)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(TOP_ENV) LEVEL_DIR=$(1) VIEW_CORNER=$$corner SDC=$(1)/abstract/trk_top.sdc \
	    $(call run_pnr,flow/timing_model.tcl,$(1)/abstract_$$corner.log) || exit 1; \
	done
	@grep -v '^ *set_driving_cell' constraints/trk_top.shift.sdc > $(1)/abstract/trk_top.shift_model.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  $(TOP_ENV) LEVEL_DIR=$(1) BLOCK_LIBS_SS=$(2)/abstract/trk_part_shift_ss.lib BLOCK_LIBS_TT=$(2)/abstract/trk_part_shift_tt.lib \
	    BLOCK_LIBS_FF=$(2)/abstract/trk_part_shift_ff.lib \
	    VIEW_MODE=shift VIEW_CORNER=$$corner SDC=$(1)/abstract/trk_top.shift_model.sdc \
	    $(call run_pnr,flow/timing_model.tcl,$(1)/abstract_shift_model_$$corner.log) || exit 1; \
	done
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(TOP_ENV) LEVEL_DIR=$(1) VIEW_MODE=$$mode VIEW_CORNER=$$corner SDC=constraints/trk_top.$$mode.sdc \
	    $(call run_pnr,flow/handoff_sdc.tcl,$(1)/abstract_$${mode}_$$corner.log) || exit 1; \
	done; done
endef

# kit copy with the block's rules

$(KIT_DIR)/kit.key: FORCE
	$(call update_key,$@,$(KIT_SOURCES) $(KIT_MACRO_LIBS) flow/kit.tcl flow/rules.tcl)

$(KIT_DIR)/padding.tcl: $(KIT_DIR)/kit.key
	@echo '$(PNR) $@'
	@KIT_DIR=$(KIT_DIR) FLOW_DIR=flow KIT_SOURCES="$(KIT_SOURCES)" KIT_TECH_LEF=$(KIT_TECH_LEF) \
	  KIT_CELL_LEFS="$(KIT_CELL_LEFS)" KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)" \
	  $(call run_pnr,flow/kit.tcl,$(KIT_DIR)/kit.log)

.PHONY: kit
kit: $(KIT_DIR)/padding.tcl

# partition

$(PART)/synth.key: FORCE
	$(call update_key,$@,$(RTL_PART) $(PART_SDC) $(SYNTH_SCRIPT) tools/tools.mk mk/kit.mk,$(SYNTH_VT) $(SYNTH_EFFORT))

$(PART)/synth.v: $(PART)/synth.key
	@echo '$(SYNTH) $@'
	@$(call run_synth,trk_part,$@,$(PART)/stages,$(call sram_libs,$(SRAMS_PART)),$(RTL_PART),$(PART_SDC),$(PART)/synth.log)
	@grep -E '^(cells|registers|area)' $(PART)/reports/synth_results.rpt

$(PART)/floorplan.key: $(PART)/synth.v $(KIT_DIR)/padding.tcl FORCE
	$(call update_key,$@,$(PART)/synth.v $(PART_SDC) $(KIT_DIR)/kit.key flow/floorplan.tcl $(FLOW_PART))

$(PART)/floorplan.odb: $(PART)/floorplan.key
	@echo '$(PNR) $@'
	@$(PART_ENV) $(call run_pnr,flow/floorplan.tcl,$(PART)/floorplan.log)
	@cat $(PART)/reports/floorplan_outline.rpt

$(PART)/global_place.key: $(PART)/floorplan.odb FORCE
	$(call update_key,$@,$(PART)/floorplan.odb flow/global_place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_PART))

$(PART)/global_place.odb: $(PART)/global_place.key
	@echo '$(PNR) $@'
	@$(PART_ENV) $(call run_pnr,flow/global_place.tcl,$(PART)/global_place.log)

$(PART)/place.key: $(PART)/global_place.odb FORCE
	$(call update_key,$@,$(PART)/global_place.odb flow/place.tcl $(FLOW_PART))

$(PART)/place.odb: $(PART)/place.key
	@echo '$(PNR) $@'
	@$(PART_ENV) $(call run_pnr,flow/place.tcl,$(PART)/place.log)
	@cat $(PART)/reports/place_summary.rpt

$(PART)/cts.key: $(PART)/place.odb FORCE
	$(call update_key,$@,$(PART)/place.odb flow/cts.tcl $(CTS_HOOK) $(PART_FLOW_SDC) $(FLOW_PART))

$(PART)/cts.odb: $(PART)/cts.key
	@echo '$(PNR) $@'
	@$(PART_ENV) $(call run_pnr,flow/cts.tcl,$(PART)/cts.log)
	@cat $(PART)/reports/cts_summary.rpt $(PART)/reports/cts_clock_tree.rpt

$(PART)/route.key: $(PART)/cts.odb FORCE
	$(call update_key,$@,$(PART)/cts.odb flow/route.tcl flow/routed_rules.tcl $(ROUTE_HOOK) $(PART_FLOW_SDC) $(FLOW_PART))

$(PART)/routed.odb: THREADS = $(ROUTE_THREADS)
$(PART)/routed.odb: $(PART)/route.key
	@echo '$(PNR) $@'
	@$(PART_ENV) $(call run_pnr,flow/route.tcl,$(PART)/route.log)
	@cat $(PART)/reports/route_summary.rpt $(PART)/reports/route_rules.rpt $(PART)/reports/route_clock_tree.rpt

# repair of slew and capacitance misses on the extracted wires, and the final database
$(PART)/eco.key: $(PART)/routed.odb FORCE
	$(call update_key,$@,$(PART)/routed.odb flow/eco.tcl flow/routed_rules.tcl $(ROUTE_HOOK) $(PART_FLOW_SDC) $(FLOW_PART))

$(PART)/final.odb: THREADS = $(ROUTE_THREADS)
$(PART)/final.odb: $(PART)/eco.key
	@echo '$(PNR) $@'
	@$(PART_ENV) $(call run_pnr,flow/eco.tcl,$(PART)/eco.log)
	@cat $(PART)/reports/eco.rpt $(PART)/reports/eco_summary.rpt $(PART)/reports/eco_rules.rpt $(PART)/reports/eco_clock_tree.rpt

# the SRAMs have no layout in the kit, so they stay empty cells of their names, which sign-off
# takes as black boxes drawn by their LEF pins
$(PART)/final.gds: $(PART)/final.odb flow/gds.py
	$(call part_gds,$(PART))

# views for the level above: abstract, netlist, and the timing view and parasitics of each
# corner, each written in a session of its own from constraints without a driving cell

$(PART)/abstract.key: $(PART)/final.odb FORCE
	$(call update_key,$@,$(PART)/final.odb flow/abstract.tcl flow/timing_model.tcl $(PART_SDC) \
	  constraints/trk_part.shift.sdc $(FLOW_PART))

$(PART)/abstract/trk_part.lef: $(PART)/abstract.key
	$(call part_abstract,$(PART))

.PHONY: part-synth part-floorplan part-global-place part-place part-cts part-route part-gds part-abstract
part-synth: $(PART)/synth.v
part-floorplan: $(PART)/floorplan.odb
part-global-place: $(PART)/global_place.odb
part-place: $(PART)/place.odb
part-cts: $(PART)/cts.odb
part-route: $(PART)/final.odb
part-gds: $(PART)/final.gds
part-abstract: $(PART)/abstract/trk_part.lef

# whole sign-off of the released partition
.PHONY: part-signoff
part-signoff: release-part
	$(SIGNOFF) run signoff/trk_part.toml --out $(BUILD)/signoff_part_full -j $(ROUTE_THREADS)

# top level, with the routed partition's views

$(TOP)/synth.key: $(PART)/abstract/trk_part.lef FORCE
	$(call update_key,$@,$(RTL_TOP) $(TOP_SDC) $(PART)/abstract/trk_part_ss.lib $(SYNTH_SCRIPT) tools/tools.mk mk/kit.mk,$(SYNTH_VT) $(SYNTH_EFFORT))

$(TOP)/synth.v: $(TOP)/synth.key
	@echo '$(SYNTH) $@'
	@$(call run_synth,trk_top,$@,$(TOP)/stages,$(call sram_libs,$(SRAMS_TOP)) $(PART)/abstract/trk_part_ss.lib,$(RTL_TOP),$(TOP_SDC),$(TOP)/synth.log)
	@grep -E '^(cells|registers|area)' $(TOP)/reports/synth_results.rpt

$(TOP)/floorplan.key: $(TOP)/synth.v $(KIT_DIR)/padding.tcl FORCE
	$(call update_key,$@,$(TOP)/synth.v $(TOP_SDC) $(KIT_DIR)/kit.key $(PART)/abstract/trk_part.lef flow/floorplan.tcl $(FLOW_TOP))

$(TOP)/floorplan.odb: $(TOP)/floorplan.key
	@echo '$(PNR) $@'
	@$(TOP_ENV) $(call run_pnr,flow/floorplan.tcl,$(TOP)/floorplan.log)
	@cat $(TOP)/reports/floorplan_outline.rpt

$(TOP)/global_place.key: $(TOP)/floorplan.odb FORCE
	$(call update_key,$@,$(TOP)/floorplan.odb $(PART)/reports/scan_chains.rpt flow/global_place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_TOP))

$(TOP)/global_place.odb: $(TOP)/global_place.key
	@echo '$(PNR) $@'
	@$(TOP_ENV) $(call run_pnr,flow/global_place.tcl,$(TOP)/global_place.log)

$(TOP)/place.key: $(TOP)/global_place.odb FORCE
	$(call update_key,$@,$(TOP)/global_place.odb $(PART)/abstract/trk_part_ss.lib flow/place.tcl $(FLOW_TOP))

$(TOP)/place.odb: $(TOP)/place.key
	@echo '$(PNR) $@'
	@$(TOP_ENV) $(call run_pnr,flow/place.tcl,$(TOP)/place.log)
	@cat $(TOP)/reports/place_summary.rpt

# the tree takes the partition clock pins' insertion from the partition's timing views
$(TOP)/cts.key: $(TOP)/place.odb FORCE
	$(call update_key,$@,$(TOP)/place.odb $(PART)/abstract/trk_part_ss.lib $(PART)/abstract/trk_part_ff.lib \
	  flow/cts.tcl $(CTS_HOOK) $(TOP_FLOW_SDC) $(FLOW_TOP))

$(TOP)/cts.odb: $(TOP)/cts.key
	@echo '$(PNR) $@'
	@$(TOP_ENV) $(call run_pnr,flow/cts.tcl,$(TOP)/cts.log)
	@cat $(TOP)/reports/cts_summary.rpt $(TOP)/reports/cts_clock_levels.rpt

$(TOP)/route.key: $(TOP)/cts.odb FORCE
	$(call update_key,$@,$(TOP)/cts.odb flow/route.tcl flow/routed_rules.tcl $(ROUTE_HOOK) $(TOP_FLOW_SDC) $(FLOW_TOP))

$(TOP)/routed.odb: THREADS = $(ROUTE_THREADS)
$(TOP)/routed.odb: $(TOP)/route.key
	@echo '$(PNR) $@'
	@$(TOP_ENV) $(call run_pnr,flow/route.tcl,$(TOP)/route.log)
	@cat $(TOP)/reports/route_summary.rpt $(TOP)/reports/route_rules.rpt $(TOP)/reports/route_clock_levels.rpt

# repair of slew and capacitance misses on the extracted wires, and the final database
$(TOP)/eco.key: $(TOP)/routed.odb FORCE
	$(call update_key,$@,$(TOP)/routed.odb flow/eco.tcl flow/routed_rules.tcl $(ROUTE_HOOK) $(TOP_FLOW_SDC) $(FLOW_TOP))

$(TOP)/final.odb: THREADS = $(ROUTE_THREADS)
$(TOP)/final.odb: $(TOP)/eco.key
	@echo '$(PNR) $@'
	@$(TOP_ENV) $(call run_pnr,flow/eco.tcl,$(TOP)/eco.log)
	@cat $(TOP)/reports/eco.rpt $(TOP)/reports/eco_summary.rpt $(TOP)/reports/eco_rules.rpt $(TOP)/reports/eco_clock_levels.rpt

# the partitions' layout comes from their own GDS, and the SRAMs stay empty cells of their names
$(TOP)/final.gds: $(TOP)/final.odb $(PART)/final.gds flow/gds.py
	$(call top_gds,$(TOP),$(PART))

.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-route top-gds
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

# whole sign-off of the released top, after the partition's
.PHONY: top-signoff
top-signoff: release-top
	$(SIGNOFF) run signoff/trk_top.toml --out $(BUILD)/signoff_top_full -j $(ROUTE_THREADS)

# the block's views for chip integration, written as the partition's are, and its constraints
# of each mode and corner with the clock arrivals of the routed layout as numbers

$(TOP)/abstract.key: $(TOP)/final.odb FORCE
	$(call update_key,$@,$(TOP)/final.odb flow/abstract.tcl flow/timing_model.tcl flow/handoff_sdc.tcl \
	  $(TOP_SDC) constraints/trk_top.shift.sdc $(foreach corner,ss tt ff,$(PART)/abstract/trk_part_shift_$(corner).lib) \
	  $(FLOW_TOP))

$(TOP)/abstract/trk_top.lef: $(TOP)/abstract.key
	$(call top_abstract,$(TOP),$(PART))

.PHONY: top-abstract handoff
top-abstract: $(TOP)/abstract/trk_top.lef

# gds and lef of both levels, their netlists and the parasitics of each corner, the top's liberty
# and constraints of each mode and corner, the scan chains and the rule reports of both levels
handoff: release-views
	@mkdir -p $(HANDOFF)
	cp $(REL_TOP)/final.gds $(HANDOFF)/trk_top.gds
	cp $(REL_PART)/final.gds $(HANDOFF)/trk_part.gds
	cp $(REL_TOP)/abstract/trk_top.lef $(REL_TOP)/abstract/trk_top.v $(REL_PART)/abstract/trk_part.lef \
	  $(REL_PART)/abstract/trk_part.v $(HANDOFF)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(REL_TOP)/abstract/trk_top_$(corner).lib \
	  $(REL_TOP)/abstract/trk_top_shift_$(corner).lib $(REL_TOP)/abstract/trk_top_$(corner).spef \
	  $(REL_PART)/abstract/trk_part_$(corner).spef) $(HANDOFF)/
	cp $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(REL_TOP)/abstract/trk_top.$(mode).$(corner).sdc)) $(HANDOFF)/
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/scan_chains.py --level trk_part --netlist $(HANDOFF)/trk_part.v \
	  --lef $(TARGETS_LEFS) --clocks $(CLOCK_PORTS_trk_part) --spares $(SPARE_PREFIX) \
	  --order $(HANDOFF)/trk_part.scan.csv --report $(HANDOFF)/trk_part.scan.txt
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/scan_chains.py --level trk_top --netlist $(HANDOFF)/trk_top.v \
	  --block trk_part $(HANDOFF)/trk_part.v --lef $(TARGETS_LEFS) --clocks $(CLOCK_PORTS_trk_top) --spares $(SPARE_PREFIX) \
	  --order $(HANDOFF)/trk_top.scan.csv --report $(HANDOFF)/trk_top.scan.txt
	$(MAKE) --no-print-directory targets-part-rules targets-top-rules
	cp $(TARGETS_DIR)/trk_part_rules.txt $(TARGETS_DIR)/trk_top_rules.txt $(HANDOFF)/

# every level from a clean checkout to gds, its whole sign-off and the project's own target scripts
.PHONY: signoff
signoff: release-part release-top
	status=0; \
	$(SIGNOFF) run signoff/trk_part.toml --out $(BUILD)/signoff_part_final -j $(ROUTE_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/trk_top.toml --out $(BUILD)/signoff_top_full -j $(ROUTE_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(if $(TOP_UNCHANGED),$(MAKE) --no-print-directory frozen-top || status=1;) \
	$(MAKE) --no-print-directory targets || status=1; \
	exit $$status

# release: every level signed off with the release bars, then the hand-off views and their read-back.
# both steps run, so that a sign-off item left open by a tool row does not hide the hand-off.
.PHONY: release
release:
	status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff handoff-check || status=1; \
	exit $$status

# pictures, drawn by OpenROAD from the DEF

picture = QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(1) STAGE=$(2) KIT_DIR=$(KIT_DIR) TECH_LEF=$(KIT_TECH_LEF) \
  CELL_LEFS="$(KIT_CELL_LEFS)" MACRO_LEFS="$(call sram_lefs,$(SRAMS_PART) $(SRAMS_TOP))" \
  BLOCK_LEFS="$(if $(findstring trk_top,$(1)),$(dir $(1))trk_part/abstract/trk_part.lef)" \
  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(1)/picture_$(2).log 2>&1

%/place.png: %/place.odb flow/picture.tcl
	$(call picture,$*,place)

%/final.png: %/final.odb flow/picture.tcl
	$(call picture,$*,final)

# small copies for runs/, drawn from the databases of the runs they illustrate
.PHONY: runs-pictures
runs-pictures: release-part release-top
	PICTURE_RESOLUTION=0.15 PICTURE_FILE=runs/trk_part_place.png $(call picture,$(REL_PART),place)
	PICTURE_RESOLUTION=0.35 PICTURE_FILE=runs/trk_top_place.png $(call picture,$(REL_TOP),place)
	PICTURE_RESOLUTION=0.14 PICTURE_FILE=runs/trk_part_final.png $(call picture,$(REL_PART),final)
	PICTURE_RESOLUTION=0.35 PICTURE_FILE=runs/trk_top_final.png $(call picture,$(REL_TOP),final)

.PHONY: part-picture part-final-picture top-picture top-final-picture
part-picture: $(PART)/place.png
part-final-picture: $(PART)/final.png
top-picture: $(TOP)/place.png
top-final-picture: $(TOP)/final.png

# equivalence of the last netlist of the CI flow with the RTL

EQ_DIR = $(realpath $(BUILD))/trk_part/eq
EQ_LIBS := $(call kit_libs,SS,$(VT_TAGS)) $(call sram_libs,$(SRAMS_PART))

.PHONY: part-eq
part-eq: $(PART)/global_place.odb
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo '$(SYNTH) ref, $(EQUIV) $(EQ_DIR)'
	@$(call run_eq_ref,trk_part,$(EQ_DIR)/in/ref.v,$(EQ_LIBS),$(RTL_PART)) > $(EQ_DIR)/ref.log 2>&1
	@tclsh tools/eq_netlist.tcl $(PART)/global_place.v $(EQ_DIR)/in/net.v scan_out
	@cp -r $(PART)/stages $(EQ_DIR)/in/stages
	$(file > $(PART)/eq_job.yaml,$(call eq_job,trk_part,$(EQ_LIBS),clk))
	@cp $(PART)/eq_job.yaml $(EQ_DIR)/job.yaml
	@$(call run_eq,$(EQ_DIR),eq.log)

# four-state reset check of the RTL

.PHONY: xcheck
xcheck:
	sh tools/sim/xcheck.sh

# register bridge under core resets, RTL only

.PHONY: bridge-reset
bridge-reset:
	sh tools/sim/bridge.sh

include mk/release.mk
include mk/eco_top_rehearsal.mk

# continuous integration: the partition through global placement and its checks

.PHONY: ci-flow
ci-flow: $(PART)/global_place.odb
	@echo '$(PNR) $@'
	@$(PART_ENV) $(call run_pnr,flow/checks.tcl,$(PART)/checks.log)
	@cat $(PART)/reports/checks.rpt
	@! grep -Ev ' 0$$' $(PART)/reports/checks.rpt | grep -q .
	@! grep -E $(PNR_LOG_FAILURES) $(PART)/floorplan.log $(PART)/global_place.log $(PART)/checks.log

.PHONY: equiv
equiv: part-eq

.PHONY: clean
clean:
	rm -rf $(PART) $(TOP) $(KIT_DIR) $(REL) $(BASE)
