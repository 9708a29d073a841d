FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
PART_PLACED_DEF ?= build/trk_part/place.def
PART_LEF ?= build/trk_part/abstract/trk_part.lef
TOP_PLACED_DEF ?= build/trk_top/place.def
TOP_SYNTH_NETLIST ?= build/trk_top/synth.v
TOP_FLOORPLAN_DEF ?= build/trk_top/floorplan.def

CHECK_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(CHECK_LEF_DIR)/fakeram7_256x32.lef $(CHECK_LEF_DIR)/fakeram7_64x256.lef $(CHECK_LEF_DIR)/fakeram_256x128.lef
OPENROAD_CHECK = openroad -no_init -no_splash -exit -threads $(SIGNOFF_CORES)

CI_STEPS = signoff-fb signoff-mutants sums-unit bridge-reset ci-flow equiv signoff-early check-floorplan check-outline-top formal

.PHONY: check-floorplan check-floorplan-top check-outline-top signoff-early signoff-fb signoff-mutants sums-unit ci

# floorplan and scan targets
check-floorplan: part-place
	CHECK_LEVEL=trk_part CHECK_DEF=$(PART_PLACED_DEF) CHECK_LEFS="$(CHECK_LEFS)" \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl

check-floorplan-top: top-place
	CHECK_LEVEL=trk_top CHECK_DEF=$(TOP_PLACED_DEF) CHECK_LEFS="$(CHECK_LEFS) $(PART_LEF)" \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl

# the top's outline, partition channels and pin edges at its floorplan
check-outline-top: top-floorplan
	CHECK_LEVEL=trk_top CHECK_STAGE=floorplan CHECK_DEF=$(TOP_FLOORPLAN_DEF) CHECK_LEFS="$(CHECK_LEFS) $(PART_LEF)" \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl

# constraints and taps before routing, on the placed partition and the synthesized top of the
# flow's own build
# both levels run, and the target fails if either does
signoff-early: part-place top-synth
	status=0; \
	$(SIGNOFF) run signoff/trk_part.toml -D release=build --early $(PART_PLACED_DEF) --out build/signoff/trk_part.early -j $(SIGNOFF_CORES) || status=1; \
	$(SIGNOFF) run signoff/trk_top.toml -D release=build --early $(TOP_SYNTH_NETLIST) --out build/signoff/trk_top.early -j $(SIGNOFF_CORES) || status=1; \
	exit $$status

# design and bench at both levels
signoff-fb:
	status=0; \
	$(SIGNOFF) run signoff/trk_part.toml --only lock,design,bench --out build/signoff_part_fb -j $(SIGNOFF_CORES) || status=1; \
	$(SIGNOFF) run signoff/trk_top.toml --only lock,design,bench --out build/signoff_top_fb -j $(SIGNOFF_CORES) || status=1; \
	exit $$status

# coverage and mutants at both levels, side by side, from the RTL freeze on
signoff-mutants:
	status=0; \
	$(SIGNOFF) run signoff/trk_part.toml --only coverage,mutants --out build/signoff_part_mutants -j $(SIGNOFF_CORES) > build/signoff_part_mutants.log 2>&1 & part=$$!; \
	$(SIGNOFF) run signoff/trk_top.toml --only coverage,mutants --out build/signoff_top_mutants -j $(SIGNOFF_CORES) > build/signoff_top_mutants.log 2>&1 & top=$$!; \
	wait $$part || status=1; \
	wait $$top || status=1; \
	tail -n 4 build/signoff_part_mutants.log build/signoff_top_mutants.log; \
	exit $$status

# block floating point of the measurement unit, on the RTL and on a copy with the rounding bit inverted
sums-unit:
	sh tb/meas_run.sh

# every step runs, so that one failure does not hide the next
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then \
	    passed=$$((passed + 1)); echo "== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
