# PROJECT CHECKS
# `make ci` is the test command that CI runs. It needs the signoff command and
# the installed tools, and starts from an empty build folder.

SIGNOFF   ?= signoff
SIGNOFF_J ?= 8
pipe_base = build/lpm_pipe/results/asap7/lpm_pipe/base
top_base  = build/setebos_lpm/results/asap7/setebos_lpm/base

.PHONY: ci model bench-signoff pipe-signoff-early top-signoff-early bench

ci: model bench-signoff ci-flow pipe-signoff-early top-signoff-early

# Reference model self-test and the quick fill check
model:
	python3 model/lpm_model.py --selftest
	python3 model/fill.py --quick

# Lock, design description, bench and mutants at the top; the partition is
# tested where it stands by the top's bench.
bench-signoff:
	$(SIGNOFF) run signoff/setebos_lpm.toml -j $(SIGNOFF_J) --only lock,design,bench,mutants --out build/signoff/ci_setebos_lpm
	$(SIGNOFF) run signoff/lpm_pipe.toml -j $(SIGNOFF_J) --only lock,design --out build/signoff/ci_lpm_pipe

# Constraints and taps before routing, on the placed partition and on the
# top's synthesised netlist.
pipe-signoff-early: check-lpm_pipe
	$(SIGNOFF) run signoff/lpm_pipe.toml -j $(SIGNOFF_J) --early $(pipe_base)/3_place.odb

top-signoff-early: $(top_base)/1_2_yosys.v
	$(SIGNOFF) run signoff/setebos_lpm.toml -j $(SIGNOFF_J) --early $(top_base)/1_2_yosys.v

# Local bench runs, as signoff builds them
bench:
	sh tb/run.sh

# Rebuild engine's unit bench at two, four and eight seed lanes (not in CI:
# three builds take about five minutes)
.PHONY: engine-unit
engine-unit:
	sh tb/unit/run_engine.sh
