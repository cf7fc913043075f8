# LANE LOCKSTEP
# The top bench drives the RTL top and the top's netlist in one simulation, and the RTL
# answers it. Both take the partitions' RTL. Pass LOCKSTEP_NETLIST for another netlist.
LOCKSTEP_DIR     ?= build/lockstep
LOCKSTEP_NETLIST ?= build/setebos_lpm/views/setebos_lpm.v
LOCKSTEP_RUNS    ?= workload updates capacity resets tap_ahb bist seed_cases groups shared join join_abort \
                    march_faults
LOCKSTEP_CASE_RUN ?= updates
LOCKSTEP_JOBS    ?= 4
LOCKSTEP_TIMEOUT ?= 3600
lockstep_case     = tests/cases/lockstep_offset_hash_swapped.sed
lockstep_cell_case = tests/cases/lockstep_scan_mux_swapped.sed

lockstep_kit      = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
lockstep_cells    = $(foreach vt,R L SL,$(LOCKSTEP_DIR)/cells/asap7_$(vt).v)
lockstep_sources  = rtl/lpm_pkg.sv $(filter-out rtl/lpm_pkg.sv rtl/setebos_lpm.sv,$(wildcard rtl/*.sv)) \
  $(LOCKSTEP_DIR)/setebos_lpm_rtl.sv $(GATESIM_SRAM_MODELS) $(lockstep_cells)
lockstep_bench   = tb/lockstep/setebos_lpm_lockstep.sv tb/setebos_lpm_tb.sv

.PHONY: lane-lockstep lane-lockstep-cases lockstep-netlist-force

# CELL MODELS
# The kit's combinational models, with sequential cells of our own. Verilator runs the kit's
# table primitives several hundred times slower, and they update at once, so a flop behind
# a clock buffer would take its neighbour's new value. Ours update as RTL does, and are
# checked against the kit's in Icarus, where the tables run as written.
$(LOCKSTEP_DIR)/cells/asap7_%.v: tb/lockstep/asap7_seq_cells.v $(LOCKSTEP_DIR)/cells/seq_cells_check.ok
	mkdir -p $(@D)
	for file in $(lockstep_kit)/asap7sc7p5t_AO_*.v $(lockstep_kit)/asap7sc7p5t_OA_*.v \
	            $(lockstep_kit)/asap7sc7p5t_INVBUF_*.v $(lockstep_kit)/asap7sc7p5t_SIMPLE_*.v \
	            $(lockstep_kit)/empty.v tb/lockstep/asap7_seq_cells.v; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file || exit 1; \
	done > $@.tmp
	mv $@.tmp $@

# $(1) models, $(2) log stem
lockstep_cell_check = sed 's/_ASAP7_75t_R\b/_ASAP7_75t_R_model/g' $(1) > $(LOCKSTEP_DIR)/cells/$(2)_model.v && \
  iverilog -g2012 -Wno-timescale -o $(LOCKSTEP_DIR)/cells/$(2).vvp -s seq_cells_check_tb \
    tb/lockstep/seq_cells_check_tb.sv $(LOCKSTEP_DIR)/cells/$(2)_model.v $(lockstep_kit)/asap7sc7p5t_SEQ_*.v \
    2> $(LOCKSTEP_DIR)/cells/$(2).build.log && \
  vvp -n $(LOCKSTEP_DIR)/cells/$(2).vvp > $(LOCKSTEP_DIR)/cells/$(2).log 2>&1

$(LOCKSTEP_DIR)/cells/seq_cells_check.ok: tb/lockstep/asap7_seq_cells.v tb/lockstep/seq_cells_check_tb.sv
	mkdir -p $(@D)
	rm -f $@
	$(call lockstep_cell_check,tb/lockstep/asap7_seq_cells.v,seq_cells_check); \
	  status=$$?; grep -E '^SEQ CELLS (PASS|FAIL)' $(LOCKSTEP_DIR)/cells/seq_cells_check.log; test $$status -eq 0
	grep -q '^SEQ CELLS PASS' $(LOCKSTEP_DIR)/cells/seq_cells_check.log
	touch $@

# COPIES WITH THEIR OWN NAMES
$(LOCKSTEP_DIR)/setebos_lpm_rtl.sv: rtl/setebos_lpm.sv
	mkdir -p $(@D)
	sed 's/^module setebos_lpm\b/module setebos_lpm_rtl/' $< > $@.tmp
	test $$(grep -c '^module setebos_lpm_rtl\b' $@.tmp) -eq 1
	mv $@.tmp $@

# The copy is written on every call and replaced only when it differs, so another
# LOCKSTEP_NETLIST is never hidden by an older copy's time stamp.
$(LOCKSTEP_DIR)/netlist/setebos_lpm_gate.v: lockstep-netlist-force
	mkdir -p $(@D)
	test -f $(LOCKSTEP_NETLIST) || { echo "no netlist $(LOCKSTEP_NETLIST)"; exit 1; }
	sed 's/^module setebos_lpm\b/module setebos_lpm_gate/' $(LOCKSTEP_NETLIST) > $@.tmp
	test $$(grep -c '^module setebos_lpm_gate\b' $@.tmp) -eq 1
	test $$(grep -c '^module ' $@.tmp) -eq 1
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

$(LOCKSTEP_DIR)/case/setebos_lpm_gate.v: $(LOCKSTEP_DIR)/netlist/setebos_lpm_gate.v $(lockstep_case)
	mkdir -p $(@D)
	sed -f $(lockstep_case) $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 1 || { echo "$(lockstep_case) does not change one line"; exit 1; }
	mv $@.tmp $@

# BUILD
.PRECIOUS: $(LOCKSTEP_DIR)/%/offset_probes.svh

$(LOCKSTEP_DIR)/%/offset_probes.svh: $(LOCKSTEP_DIR)/%/setebos_lpm_gate.v tb/lockstep/offset_probes.py
	python3 tb/lockstep/offset_probes.py $< $@ > /dev/null

$(LOCKSTEP_DIR)/%/obj/lockstep: $(LOCKSTEP_DIR)/%/setebos_lpm_gate.v $(LOCKSTEP_DIR)/%/offset_probes.svh \
                                $(lockstep_sources) $(lockstep_bench) $(wildcard tb/*.svh)
	rm -rf $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique --x-assign unique -Itb -Itests/cases -I$(LOCKSTEP_DIR)/$* \
	  --top-module setebos_lpm_tb --Mdir $(@D) -o lockstep -j 4 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
	  $(lockstep_sources) $(LOCKSTEP_DIR)/$*/setebos_lpm_gate.v $(lockstep_bench) \
	  > $(LOCKSTEP_DIR)/$*/build.log 2>&1 || { grep -m5 '%Error' $(LOCKSTEP_DIR)/$*/build.log; exit 1; }

# RUNS
lane-lockstep: $(LOCKSTEP_DIR)/netlist/obj/lockstep
	python3 tb/lockstep/run_lockstep.py --bench $< --out $(LOCKSTEP_DIR)/netlist --jobs $(LOCKSTEP_JOBS) \
	  --timeout $(LOCKSTEP_TIMEOUT) $(LOCKSTEP_RUNS) > $(LOCKSTEP_DIR)/netlist/lane_lockstep.txt; \
	  status=$$?; cat $(LOCKSTEP_DIR)/netlist/lane_lockstep.txt; test $$status -eq 0

# FAILING CASES
# A scan flop model that takes SI in place of D must fail the cell check, and the netlist
# with one gate swapped in the hash behind lane 1's offset[0] must fail at that bit.
lane-lockstep-cases: $(LOCKSTEP_DIR)/case/obj/lockstep
	sed -f $(lockstep_cell_case) tb/lockstep/asap7_seq_cells.v > $(LOCKSTEP_DIR)/cells/case_models.v
	! cmp -s tb/lockstep/asap7_seq_cells.v $(LOCKSTEP_DIR)/cells/case_models.v
	$(call lockstep_cell_check,$(LOCKSTEP_DIR)/cells/case_models.v,case_cells); \
	  test $$? -ne 0 && grep -q '^SEQ CELLS FAIL' $(LOCKSTEP_DIR)/cells/case_cells.log \
	  || { echo "$(lockstep_cell_case) did not fail the cell check"; exit 1; }
	grep -m3 'kit . model' $(LOCKSTEP_DIR)/cells/case_cells.log
	echo "$(lockstep_cell_case) fails the cell check as it should"
	python3 tb/lockstep/run_lockstep.py --bench $< --out $(LOCKSTEP_DIR)/case --jobs 1 \
	  --timeout $(LOCKSTEP_TIMEOUT) $(LOCKSTEP_CASE_RUN) > $(LOCKSTEP_DIR)/case/lane_lockstep.txt; \
	  test $$? -eq 1 && grep -q '^LOCKSTEP FAIL: u_engine.g_lane\[1\].u_lane.offset\[0\] ' $(LOCKSTEP_DIR)/case/run.$(LOCKSTEP_CASE_RUN).log \
	  || { cat $(LOCKSTEP_DIR)/case/lane_lockstep.txt; echo "$(lockstep_case) did not fail the lane lockstep check"; exit 1; }
	grep '^LOCKSTEP FAIL' $(LOCKSTEP_DIR)/case/run.$(LOCKSTEP_CASE_RUN).log
	echo "$(lockstep_case) fails the lane lockstep check as it should"
