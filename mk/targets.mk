TARGETS_DIR ?= build/targets
TARGETS_PYTHON ?= python3 -B
TARGETS_STA ?= sta
TARGETS_VERILATOR ?= verilator
TARGETS_JOBS ?= 4

# the specification's targets
TARGET_INSERTION_PS := 590
TARGET_SKEW_PS := 100
TARGET_SLVT_PCT := 35
TARGET_HOLD_AREA_PCT := 10
TARGET_PART_UTILIZATION_PCT := 52
# the chains of one clock hold the same number of flops within this share of their mean
TARGET_SCAN_BALANCE_PCT := 5
TARGET_IR_PCT := 3
TARGET_IR_TOP_PCT := 2
TARGET_IR_PART_PCT := 1
RESERVED_TRACKS_trk_part := M6 5
RESERVED_TRACKS_trk_top := M7 4
TRUNK_LAYERS_trk_part := M5 M6
TRUNK_LAYERS_trk_top := M6 M7
CLOCK_PORTS_trk_part := clk
CLOCK_PORTS_trk_top := clk clk_adc clk_reg

# a wire off the trunk layers within this reach (um) of a pin of its net is the pin's access
TRUNK_STUB_REACH_UM := 1.0

# the routed levels and the sign-off runs whose parasitics and IR figures they take
TARGETS_PART_DIR ?= build/release/trk_part
TARGETS_TOP_DIR ?= build/release/trk_top
TARGETS_PART_RUN ?= build/signoff_part_final
TARGETS_TOP_RUN ?= build/signoff_top_full
TARGETS_PART_DEF ?= $(TARGETS_PART_DIR)/final.def
TARGETS_PART_NETLIST ?= $(TARGETS_PART_DIR)/final.v
TARGETS_TOP_DEF ?= $(TARGETS_TOP_DIR)/final.def
TARGETS_TOP_NETLIST ?= $(TARGETS_TOP_DIR)/final.v

TARGETS_SCRIPTS := scripts/targets
TARGETS_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(call sram_lefs,$(SRAMS_PART) $(SRAMS_TOP))
TARGETS_TOP_LEFS = $(TARGETS_LEFS) $(TARGETS_PART_DIR)/abstract/trk_part.lef
TARGETS_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
TARGETS_CELL_MODELS = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v $(TARGETS_SCRIPTS)/scan_cells.v
target_libs = $(call kit_libs,$(1),$(VT_TAGS)) $(call sram_libs,$(SRAMS_PART) $(SRAMS_TOP))

.PHONY: targets targets-part targets-top

# every script of a level runs, so that one miss does not hide the next
# $(1) level tag, $(2) its checks
define run_targets
	@mkdir -p $(TARGETS_DIR)
	@failed=0; \
	for check in $(2); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets-$(1)-$$check || failed=$$((failed + 1)); \
	done; \
	echo "targets of $(1): $$failed of $(words $(2)) checks failed"; \
	test $$failed -eq 0
endef

TARGETS_PART_CHECKS := timing slvt hold utilization ir rules scan spares
TARGETS_TOP_CHECKS := timing slvt hold ir rules scan spares

targets-part:
	$(call run_targets,part,$(TARGETS_PART_CHECKS))

targets-top:
	$(call run_targets,top,$(TARGETS_TOP_CHECKS))

targets:
	@failed=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets-part || failed=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets-top || failed=1; \
	test $$failed -eq 0

# flat timing, one session for each mode and corner
# $(1) level, $(2) mode, $(3) corner, $(4) netlists, $(5) level run, $(6) level def, $(7) partition module
flat_timing = TIMING_REPORT=$(TARGETS_DIR)/$(1)_timing_$(2)_$(3).txt TIMING_LEVEL=$(1) TIMING_MODE=$(2) \
  TIMING_CORNER=$(3) TIMING_LIBS="$(call target_libs,$(shell echo $(3) | tr a-z A-Z))" TIMING_NETLISTS="$(4)" \
  TIMING_SDC=constraints/$(1).$(2).sdc TIMING_RUN=$(5) TIMING_DEF=$(6) TIMING_BLOCK_MODULE=$(7) \
  TIMING_BLOCK_RUN=$(TARGETS_PART_RUN) TIMING_BLOCK_DEF=$(TARGETS_PART_DEF) \
  TIMING_INSERTION_PS=$(TARGET_INSERTION_PS) TIMING_SKEW_PS=$(TARGET_SKEW_PS) \
  TIMING_THROUGH="$(ECO_NETS_$(1))" TIMING_BLOCK_THROUGH="$(if $(7),$(ECO_NETS_trk_part))" \
  $(TARGETS_STA) -no_init -exit $(TARGETS_SCRIPTS)/flat_timing.tcl > $(TARGETS_DIR)/$(1)_timing_$(2)_$(3).log 2>&1

TIMING_SESSIONS := func_ss func_ff shift_ss shift_ff

# nets that the eco lists of the released layouts connect, whose paths each session reports
eco_nets = $(if $(filter eco,$(RELEASE_FROM)),$(if $(1),$(shell awk '$$1 == "connect" {print $$4}' $(1) | sort -u)))
ECO_NETS_trk_part = $(call eco_nets,$(ECO_LIST_trk_part))
ECO_NETS_trk_top = $(call eco_nets,$(ECO_LIST_trk_top))

# a session that stops early leaves fewer verdicts than the four of each session and the two
# of insertion and skew, and fails the level
define timing_summary
	@cd $(TARGETS_DIR) && for session in $(TIMING_SESSIONS); do \
	  grep -h '^error' $(1)_timing_$$session.txt 2>/dev/null; \
	  cat $(1)_timing_$$session.txt 2>/dev/null | grep -E ': (pass|FAIL)$$'; \
	done > $(1)_timing.txt; \
	cat $(1)_timing.txt; \
	test $$(grep -cE ': (pass|FAIL)$$' $(1)_timing.txt) -eq 18 && ! grep -qE '(FAIL|^error.*)$$' $(1)_timing.txt
endef

.PHONY: targets-part-timing targets-top-timing
targets-part-timing: $(addprefix targets-part-timing-,$(TIMING_SESSIONS))
	$(call timing_summary,trk_part)

targets-part-timing-%:
	@mkdir -p $(TARGETS_DIR) && rm -f $(TARGETS_DIR)/trk_part_timing_$*.txt
	@$(call flat_timing,trk_part,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(TARGETS_PART_NETLIST),$(TARGETS_PART_RUN),$(TARGETS_PART_DEF),) || true

targets-top-timing: $(addprefix targets-top-timing-,$(TIMING_SESSIONS))
	$(call timing_summary,trk_top)

targets-top-timing-%:
	@mkdir -p $(TARGETS_DIR) && rm -f $(TARGETS_DIR)/trk_top_timing_$*.txt
	@$(call flat_timing,trk_top,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(TARGETS_PART_NETLIST) $(TARGETS_TOP_NETLIST),$(TARGETS_TOP_RUN),$(TARGETS_TOP_DEF),trk_part) || true

# cell mix, hold buffers and utilization from the routed layout

.PHONY: targets-part-slvt targets-top-slvt targets-part-hold targets-top-hold targets-part-utilization
targets-part-slvt:
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/slvt_share.py --level trk_part --def $(TARGETS_PART_DEF) \
	  --lef $(TARGETS_LEFS) --limit $(TARGET_SLVT_PCT) --report $(TARGETS_DIR)/trk_part_slvt.txt

targets-top-slvt:
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/slvt_share.py --level trk_top --def $(TARGETS_TOP_DEF) \
	  --block trk_part $(TARGETS_PART_DEF) --lef $(TARGETS_TOP_LEFS) --limit $(TARGET_SLVT_PCT) \
	  --report $(TARGETS_DIR)/trk_top_slvt.txt

targets-part-hold:
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/hold_buffers.py --level trk_part --def $(TARGETS_PART_DEF) \
	  --lef $(TARGETS_LEFS) --limit $(TARGET_HOLD_AREA_PCT) --report $(TARGETS_DIR)/trk_part_hold.txt

targets-top-hold:
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/hold_buffers.py --level trk_top --def $(TARGETS_TOP_DEF) \
	  --block trk_part $(TARGETS_PART_DEF) --lef $(TARGETS_TOP_LEFS) --limit $(TARGET_HOLD_AREA_PCT) \
	  --report $(TARGETS_DIR)/trk_top_hold.txt

targets-part-utilization:
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/utilization.py --level trk_part \
	  --floorplan $(TARGETS_PART_DIR)/floorplan.def --placed $(TARGETS_PART_DIR)/place.def \
	  --routed $(TARGETS_PART_DEF) --settings flow/trk_part/settings.tcl --lef $(TARGETS_LEFS) \
	  --target $(TARGET_PART_UTILIZATION_PCT) --report $(TARGETS_DIR)/trk_part_utilization.txt

# static IR drop of each level's sign-off run, and their sum

.PHONY: targets-part-ir targets-top-ir
targets-part-ir:
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/ir_sum.py \
	  --level trk_part $(TARGETS_PART_RUN) $(TARGETS_PART_DEF) $(TARGET_IR_PART_PCT) \
	  --report $(TARGETS_DIR)/trk_part_ir.txt

targets-top-ir:
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/ir_sum.py \
	  --level trk_top $(TARGETS_TOP_RUN) $(TARGETS_TOP_DEF) $(TARGET_IR_TOP_PCT) \
	  --level trk_part $(TARGETS_PART_RUN) $(TARGETS_PART_DEF) $(TARGET_IR_PART_PCT) \
	  --total $(TARGET_IR_PCT) --report $(TARGETS_DIR)/trk_top_ir.txt

# reserved tracks, padding and clock trunk layers of each routed level

.PHONY: targets-part-rules targets-top-rules
targets-part-rules:
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/routed_rules.py --level trk_part --def $(TARGETS_PART_DEF) \
	  --lef $(TARGETS_LEFS) --tracks $(TARGETS_TRACKS) --reserved $(RESERVED_TRACKS_trk_part) \
	  --trunk-layers $(TRUNK_LAYERS_trk_part) --clocks $(CLOCK_PORTS_trk_part) --reach $(TRUNK_STUB_REACH_UM) \
	  --report $(TARGETS_DIR)/trk_part_rules.txt

targets-top-rules:
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/routed_rules.py --level trk_top --def $(TARGETS_TOP_DEF) \
	  --lef $(TARGETS_TOP_LEFS) --tracks $(TARGETS_TRACKS) --reserved $(RESERVED_TRACKS_trk_top) \
	  --trunk-layers $(TRUNK_LAYERS_trk_top) --clocks $(CLOCK_PORTS_trk_top) --blocks trk_part \
	  --reach $(TRUNK_STUB_REACH_UM) --report $(TARGETS_DIR)/trk_top_rules.txt

# scan shift through every chain of the routed netlist; spare flops stand off the chains
SPARE_PREFIX := spare_

# $(1) level, $(2) chain options, $(3) sram models
define scan_shift
	@rm -rf $(TARGETS_DIR)/$(1)_scan && mkdir -p $(TARGETS_DIR)/$(1)_scan
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/scan_chains.py --level $(1) $(2) --lef $(TARGETS_LEFS) \
	  --clocks $(CLOCK_PORTS_$(1)) --spares $(SPARE_PREFIX) --balance $(TARGET_SCAN_BALANCE_PCT) --out $(TARGETS_DIR)/$(1)_scan \
	  --report $(TARGETS_DIR)/$(1)_chains.txt
	@$(TARGETS_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --x-initial unique --x-assign unique --build-jobs $(TARGETS_JOBS) --top-module scan_shift \
	  -I$(TARGETS_DIR)/$(1)_scan -Mdir $(TARGETS_DIR)/$(1)_scan/obj -o scan_shift \
	  $(TARGETS_CELL_MODELS) $(3) $(wildcard $(TARGETS_DIR)/$(1)_scan/*.v) $(TARGETS_SCRIPTS)/scan_shift.sv \
	  > $(TARGETS_DIR)/$(1)_scan/build.log 2>&1 || (grep '%Error' $(TARGETS_DIR)/$(1)_scan/build.log | head -5; false)
	@$(TARGETS_DIR)/$(1)_scan/obj/scan_shift +verilator+rand+reset+2 > $(TARGETS_DIR)/$(1)_scan/run.log 2>&1; \
	  status=$$?; grep '^scan shift' $(TARGETS_DIR)/$(1)_scan/run.log | sed 's/^scan shift/scan shift $(1)/' \
	  | tee $(TARGETS_DIR)/$(1)_scan.txt; \
	  grep -q ': pass$$' $(TARGETS_DIR)/$(1)_scan.txt && test $$status -eq 0
endef

.PHONY: targets-part-scan targets-top-scan
targets-part-scan:
	$(call scan_shift,trk_part,--netlist $(TARGETS_PART_NETLIST) \
	  --flow-report trk_part $(TARGETS_PART_DIR)/reports/scan_chains.rpt,$(wildcard rtl/models/fakeram7_*.sv))

targets-top-scan:
	$(call scan_shift,trk_top,--netlist $(TARGETS_TOP_NETLIST) --block trk_part $(TARGETS_PART_NETLIST) \
	  --flow-report trk_part $(TARGETS_PART_DIR)/reports/scan_chains.rpt \
	  --flow-report trk_top $(TARGETS_TOP_DIR)/reports/scan_chains.rpt,$(wildcard rtl/models/fake*.sv))

# spare groups of each routed level: the mix, their ties, fixed places and reach from every
# logic cell. 30 um of wire there and back costs about 70 ps at the slow corner behind an x1
# gate, which a control path with a tenth of the period to spare can take.
SPARE_GROUPS_trk_part := $(shell awk '$$1 == "set" && $$2 == "spare_groups" {print $$3}' flow/trk_part/settings.tcl)
SPARE_GROUPS_trk_top := $(shell awk '$$1 == "set" && $$2 == "spare_groups" {print $$3}' flow/trk_top/settings.tcl)
SPARE_MIX := tielo_0=TIELOx1 flop_0=SDFHx1 inv_0=INVx1 nand2_0=NAND2x1 nor2_0=NOR2x1 \
  tielo_1=TIELOx1 flop_1=SDFHx1 inv_1=INVx1 nand2_1=NAND2x1 nor2_1=NOR2x1 \
  tielo_2=TIELOx1 aoi22=AOI22x1 oai22=OAI22x1 and2=AND2x2 or2=OR2x2 buf_0=BUFx2 \
  tielo_3=TIELOx1 ao22=AO22x1 xor2=XOR2x2 ao21=AO21x1 inv2=INVx2 buf_1=BUFx2 tiehi=TIEHIx1
SPARE_REACH_UM := 30
# spares that the released layouts use, by their eco lists
SPARES_USED_trk_part = $(if $(filter eco,$(RELEASE_FROM)),$(ECO_LIST_trk_part))
SPARES_USED_trk_top = $(if $(filter eco,$(RELEASE_FROM)),$(ECO_LIST_trk_top))

.PHONY: targets-part-spares targets-top-spares
targets-part-spares:
	@mkdir -p $(TARGETS_DIR)
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/spares.py --level trk_part --def $(TARGETS_PART_DEF) \
	  --lef $(TARGETS_LEFS) --groups $(SPARE_GROUPS_trk_part) --mix $(SPARE_MIX) --prefix $(SPARE_PREFIX) \
	  --reach $(SPARE_REACH_UM) --used $(SPARES_USED_trk_part) --report $(TARGETS_DIR)/trk_part_spares.txt

targets-top-spares:
	@mkdir -p $(TARGETS_DIR)
	@$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/spares.py --level trk_top --def $(TARGETS_TOP_DEF) \
	  --lef $(TARGETS_TOP_LEFS) --groups $(SPARE_GROUPS_trk_top) --mix $(SPARE_MIX) --prefix $(SPARE_PREFIX) \
	  --reach $(SPARE_REACH_UM) --used $(SPARES_USED_trk_top) --report $(TARGETS_DIR)/trk_top_spares.txt
