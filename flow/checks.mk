# PROJECT CHECKS
# `make ci` is the test command that CI runs. It needs the signoff command and
# the installed tools, and starts from an empty build folder.

SIGNOFF   ?= signoff
SIGNOFF_J ?= 8
pipe_base = build/lpm_pipe/results/asap7/lpm_pipe/base
top_base  = build/setebos_lpm/results/asap7/setebos_lpm/base

.PHONY: ci model bench-signoff pipe-signoff-early top-signoff-early bench

# The bench runs beside the flow; the flow's
# stages stay in order, since they call the flow scripts' own make targets one after another.
ci:
	mkdir -p build; \
	$(MAKE) --no-print-directory bench-signoff > build/ci_bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory model ci-flow pipe-signoff-early top-signoff-early; flow=$$?; \
	wait $$bench; status=$$?; cat build/ci_bench.log; \
	test $$flow -eq 0 && test $$status -eq 0

# Reference model self-test, the quick fill check, and the occupancy cases, which must be
# what their generator writes
model:
	python3 model/lpm_model.py --selftest
	python3 model/fill.py --quick
	mkdir -p build/model
	python3 model/occupancy_cases.py --out build/model/occupancy_churn.svh
	diff -u tests/cases/occupancy_churn.svh build/model/occupancy_churn.svh

# Lock, design description, bench, mutants and coverage at the top; the partition is
# tested where it stands by the top's bench.
bench-signoff:
	$(SIGNOFF) run signoff/setebos_lpm.toml -j $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out build/signoff/ci_setebos_lpm
	$(SIGNOFF) run signoff/lpm_pipe.toml -j $(SIGNOFF_J) --only lock,design --out build/signoff/ci_lpm_pipe

# Constraints and taps before routing, on the placed partition and on the
# top's synthesised netlist.
pipe-signoff-early: check-lpm_pipe
	$(SIGNOFF) run signoff/lpm_pipe.toml -j $(SIGNOFF_J) --early $(pipe_base)/3_place.odb

# The top is synthesized in a folder of its own against a view of the placed
# partition, since CI does not route the partition.
early_views = build/lpm_pipe/views_placed
early_base  = build/setebos_lpm_early/results/asap7/setebos_lpm/base

$(early_views)/lpm_pipe_SS.lib: $(pipe_base)/3_place.odb constraints/lpm_pipe_func.sdc flow/lpm_pipe/flow.sdc flow/lib/write_placed_views.tcl
	$(call orfs,lpm_pipe) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/lib/write_placed_views.tcl RUN_LOG_NAME_STEM=views_placed \
	  VIEW_ODB=$(CURDIR)/$(pipe_base)/3_place.odb VIEW_SDC=$(CURDIR)/flow/lpm_pipe/flow.sdc \
	  VIEW_DIR=$(CURDIR)/$(early_views)
	test -f $(early_views)/lpm_pipe.lef

$(early_base)/1_2_yosys.v: $(early_views)/lpm_pipe_SS.lib $(setebos_lpm_RTL) flow/setebos_lpm/config.mk
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/setebos_lpm/config.mk \
	  WORK_HOME=$(CURDIR)/build/setebos_lpm_early NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	  PIPE_VIEWS=$(CURDIR)/$(early_views) do-yosys-canonicalize do-yosys

top-signoff-early: $(early_base)/1_2_yosys.v
	$(SIGNOFF) run signoff/setebos_lpm.toml -j $(SIGNOFF_J) --early $(early_base)/1_2_yosys.v

# Local bench runs, as signoff builds them
bench:
	sh tb/run.sh

# Rebuild engine's unit bench at two, four and eight seed lanes (not in CI:
# three builds take about five minutes)
.PHONY: engine-unit
engine-unit:
	sh tb/unit/run_engine.sh
