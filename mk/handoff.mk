HANDOFF ?= $(BUILD)/handoff
HANDOFF_CHECK ?= $(BUILD)/handoff_check
HANDOFF_STA ?= sta
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := scripts/handoff

# cells that each layout places, by the design's SRAM counts
HANDOFF_CELLS_trk_part := fakeram7_256x32=6 fakeram7_64x256=2
HANDOFF_CELLS_trk_top := trk_part=4 fakeram7_256x32=24 fakeram7_64x256=8 fakeram_256x128=4

# layers that each abstract obstructs, the reserved layer only off its reserved tracks
HANDOFF_LAYERS_trk_part := M1 M2 M3 M4 M5 M6
HANDOFF_LAYERS_trk_top := M1 M2 M3 M4 M5 M6 M7

# ports of each interface whose timing in the Liberty model is held against flat timing, and how
# far the model's slack may stray from flat timing (ps). the model may be pessimistic where it
# merges arcs, but barely optimistic, since the chip closes its timing on it.
HANDOFF_PORTS_func := adc_l1_i[0] adc_l5_q[1] reg_req reg_wdata[7] reg_ack reg_rdata[5] obs_ready obs_valid \
  obs_data[0] obs_data[127] epoch_strobe
# shift mode adds a scan chain of each clock: 0 through a partition and a top segment, 18 on
# clk_adc, 19 on clk_reg
HANDOFF_PORTS_shift := $(HANDOFF_PORTS_func) scan_in[0] scan_out[0] scan_in[18] scan_out[18] scan_in[19] scan_out[19]
HANDOFF_OPTIMISM_PS := 2
HANDOFF_PESSIMISM_PS := 10

.PHONY: handoff-check handoff-check-gds handoff-check-lef handoff-check-timing

# every view is read back by the tool that uses it, and one failure does not hide the next
handoff-check:
	@failed=0; \
	for check in gds lef timing; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "hand-off read-back: $$failed of 3 checks failed"; \
	test $$failed -eq 0

# layout viewer: top cell, cells, outline against the routed die, and the SRAMs by name
handoff_gds = $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py --gds $(HANDOFF)/$(1).gds --top $(1) --def $(2) \
  --no-layout 'fakeram.*' --expect $(HANDOFF_CELLS_$(1)) --report $(HANDOFF_CHECK)/$(1)_gds.txt

handoff-check-gds:
	@mkdir -p $(HANDOFF_CHECK)
	@failed=0; \
	$(call handoff_gds,trk_part,$(TARGETS_PART_DEF)) || failed=1; \
	$(call handoff_gds,trk_top,$(TARGETS_TOP_DEF)) || failed=1; \
	test $$failed -eq 0

# router: pins of the netlist's ports on the outline, obstructions, and the reserved tracks
handoff_lef = LEF_MACRO=$(1) LEF_FILE=$(HANDOFF)/$(1).lef LEF_NETLIST=$(HANDOFF)/$(1).v LEF_TECH=$(KIT_TECH_LEF) \
  LEF_LAYERS="$(HANDOFF_LAYERS_$(1))" LEF_RESERVED="$(RESERVED_TRACKS_$(1))" LEF_TRACKS=$(TARGETS_TRACKS) \
  LEF_REPORT=$(HANDOFF_CHECK)/$(1)_lef.txt \
  $(OPENROAD) -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/check_lef.tcl > $(HANDOFF_CHECK)/$(1)_lef.log 2>&1; \
  status=$$?; grep -Ev '^\[INFO' $(HANDOFF_CHECK)/$(1)_lef.log | grep -E ': (pass|FAIL)$$|^(abstract|size|Error|\[ERROR)'; \
  test $$status -eq 0

handoff-check-lef:
	@mkdir -p $(HANDOFF_CHECK)
	@failed=0; \
	$(call handoff_lef,trk_part) || failed=1; \
	$(call handoff_lef,trk_top) || failed=1; \
	test $$failed -eq 0

# static timing: the Liberty model of each mode with its constraints at each corner, and the
# netlists with the parasitics of both levels in the same modes and corners, one session each
# $(1) model or flat, $(2) mode, $(3) corner
handoff_timing = HANDOFF_VIEW=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DIR=$(HANDOFF) \
  HANDOFF_LEVEL=trk_top HANDOFF_BLOCKS=trk_part HANDOFF_LIBS="$(call target_libs,$(shell echo $(3) | tr a-z A-Z))" \
  HANDOFF_PORTS="$(HANDOFF_PORTS_$(2))" HANDOFF_WORK=$(HANDOFF_CHECK) \
  HANDOFF_REPORT=$(HANDOFF_CHECK)/trk_top_$(1)_$(2)_$(3).txt HANDOFF_TABLE=$(HANDOFF_CHECK)/trk_top_$(1)_$(2)_$(3).tsv \
  $(HANDOFF_STA) -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/port_timing.tcl \
  > $(HANDOFF_CHECK)/trk_top_$(1)_$(2)_$(3).log 2>&1 || { failed=$$((failed + 1)); \
  grep -hE '^Error' $(HANDOFF_CHECK)/trk_top_$(1)_$(2)_$(3).log | head -3 | sed 's/^/$(1) $(2) $(3): /'; }; \
  grep -hsE ': (pass|FAIL)$$|^error' $(HANDOFF_CHECK)/trk_top_$(1)_$(2)_$(3).txt | sed 's/^/$(1) $(2) $(3): /';

handoff-check-timing:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/trk_top_model_* $(HANDOFF_CHECK)/trk_top_flat_* $(HANDOFF_CHECK)/trk_top_ports.txt
	@failed=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,model,$(mode),$(corner)))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,flat,$(mode),$(corner)))) \
	$(TARGETS_PYTHON) $(HANDOFF_SCRIPTS)/compare_ports.py \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--corner $(mode)/$(corner) \
	    $(HANDOFF_CHECK)/trk_top_model_$(mode)_$(corner).tsv $(HANDOFF_CHECK)/trk_top_flat_$(mode)_$(corner).tsv \
	    $(HANDOFF)/trk_top_$(if $(filter shift,$(mode)),shift_)$(corner).lib)) \
	  --optimism $(HANDOFF_OPTIMISM_PS) --pessimism $(HANDOFF_PESSIMISM_PS) \
	  --report $(HANDOFF_CHECK)/trk_top_ports.txt || failed=$$((failed + 1)); \
	test $$failed -eq 0
