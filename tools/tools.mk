SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: the script reads its inputs from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_VT ?= R L
SYNTH_ENV = THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_TOP=$(1) SYNTH_NETLIST=$(2) SYNTH_STAGES=$(3) SYNTH_REPORTS=$(dir $(2))reports \
  SYNTH_LIBS="$(call kit_libs,SS,$(SYNTH_VT))" SYNTH_MACRO_LIBS="$(4)" \
  SYNTH_SOURCES="$(5)" SYNTH_SDC=$(6) SYNTH_SDC_DIR=/opt/signoff
run_synth = $(SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT) > $(7) 2>&1 || (tail -20 $(7); false)

# place and route: one flow script a call, log beside the stage
run_pnr = $(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1 \
  || (grep -E '^(\[ERROR|Error)' $(2) | tail -5; false)

# options of the tree builder and the router that OpenROAD's commands lack
CTS_HOOK := tools/cts_hook.tcl
ROUTE_HOOK := tools/route_hook.tcl

# simulation in four states: $(1) file list, $(2) top, $(3) seed, $(4) log
run_sim = $(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# reference for the equivalence check, without the scan outputs that stitching drives
# $(1) top, $(2) output, $(3) liberty files, $(4) sources
run_eq_ref = $(SYNTH) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) -o $(2) \
  --findings $(2).findings --remove-port scan_out $(4)

# equivalence job: $(1) top, $(2) liberty files, $(3) clocks
define eq_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(2),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(subst $(space),$(comma) ,$(foreach clock,$(3),'$(clock)'))]
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_*']
hints: ['in/stages']
budget_wall_s: 1800
threads: $(THREADS)
endef

# the checker refuses links and inputs in its working folder, so it runs in the real folder
# with its inputs one level below. where the reference holds x (a read past the end of a
# vector), the netlist may take any value, so the job lets such an x be anything.
# $(1) folder, $(2) log
run_eq = cd $(1) && if grep -q '^x ' in/ref.v.findings; then sed -i 's/^golden_x: free/golden_x: dont_care/' job.yaml; fi \
  && $(EQUIV) --config job.yaml > $(2) 2>&1; status=$$?; tail -1 $(2) | cut -c 30-; exit $$status

# log lines that fail the flow check
PNR_LOG_FAILURES := '\[ERROR|unconstrained endpoints|not found\.|does nothing'
