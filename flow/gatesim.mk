# GATE-LEVEL SIMULATION
# The top's netlist is written from its final database. Pass GATESIM_TOP_NETLIST or
# GATESIM_TOP_ODB for another.

FLOW_HOME            ?= /opt/orfs/flow
GATESIM_DIR          ?= build/gatesim
GATESIM_TOP_ODB      ?= build/setebos_lpm/results/asap7/setebos_lpm/eco/6_final.odb
GATESIM_TOP_NETLIST  ?= $(GATESIM_DIR)/setebos_lpm.v
GATESIM_PIPE_NETLIST ?= build/lpm_pipe/results/asap7/lpm_pipe/eco/6_final.v
GATESIM_TOP_MAP      ?= build/setebos_lpm/setebos_lpm_scan_chains.map
GATESIM_PIPE_MAP     ?= build/lpm_pipe/lpm_pipe_scan_chains.map
GATESIM_SRAM_MODELS  ?= $(wildcard tb/models/fakeram*.sv)
GATESIM_TIMEOUT      ?= 5400

gatesim_cells  = $(foreach vt,R L SL,$(GATESIM_DIR)/cells/asap7_$(vt).v)
gatesim_design = $(GATESIM_TOP_NETLIST) $(GATESIM_PIPE_NETLIST) $(gatesim_cells) $(GATESIM_SRAM_MODELS)
gatesim_flags  = -g2012 -Wno-timescale

.PHONY: chain-map scan-shift reset-x cell-check gatesim-cases gatesim-case-length gatesim-case-link \
        gatesim-case-reset

# CELL MODELS
# The kit has RVT models only. The LVT and SLVT copies are the same models under their own
# names. Every flop and latch output gets 10 ps, because the clock tree is zero-delay and
# a flop on a deeper leaf would otherwise take its neighbour's new value in the same edge.
$(GATESIM_DIR)/cells/asap7_%.v: $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
	mkdir -p $(@D)
	for file in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v \
	            $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v; do \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	      -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.01 (\2, int_fwire_\3);/' $$file; \
	done > $@.tmp
	test $$(grep -c 'buf #0.01' $@.tmp) -eq 23
	mv $@.tmp $@

cell-check: $(gatesim_cells) tb/scan/cell_check_tb.sv
	iverilog $(gatesim_flags) -o $(GATESIM_DIR)/cell_check.vvp -s cell_check_tb tb/scan/cell_check_tb.sv \
	  $(gatesim_cells) 2> $(GATESIM_DIR)/cell_check.build.log || { cat $(GATESIM_DIR)/cell_check.build.log; exit 1; }
	vvp -n $(GATESIM_DIR)/cell_check.vvp | tee $(GATESIM_DIR)/cell_check.log
	grep -q '^CELL CHECK PASS' $(GATESIM_DIR)/cell_check.log

# TOP NETLIST
$(GATESIM_DIR)/setebos_lpm.v: $(GATESIM_TOP_ODB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(GATESIM_TOP_ODB) $@.tmp > $(GATESIM_DIR)/write_netlist.tcl
	openroad -no_init -no_splash -threads 1 -exit $(GATESIM_DIR)/write_netlist.tcl > $(GATESIM_DIR)/write_netlist.log 2>&1
	mv $@.tmp $@

# CHAIN MAP
$(GATESIM_DIR)/chip_chains.txt: $(GATESIM_TOP_NETLIST) $(GATESIM_PIPE_NETLIST) scripts/chain_map.py
	mkdir -p $(@D)
	python3 scripts/chain_map.py --top $(GATESIM_TOP_NETLIST) --pipe $(GATESIM_PIPE_NETLIST) \
	  $(if $(wildcard $(GATESIM_TOP_MAP)),--top-map $(GATESIM_TOP_MAP)) \
	  $(if $(wildcard $(GATESIM_PIPE_MAP)),--pipe-map $(GATESIM_PIPE_MAP)) \
	  --lengths $@.tmp --chains $(GATESIM_DIR)/chip_chains.map --document $(GATESIM_DIR)/chip_chains.rst
	mv $@.tmp $@

chain-map: $(GATESIM_DIR)/chip_chains.txt

# SCAN SHIFT
# test_mode and scan_enable high, one 100 MHz clock on clk_core and clk_fabric, the core and
# fabric resets released and the TAP held in reset
$(GATESIM_DIR)/scan_shift.vvp: tb/scan/scan_shift_tb.sv $(gatesim_design)
	iverilog $(gatesim_flags) -o $@ -s scan_shift_tb tb/scan/scan_shift_tb.sv $(gatesim_design) \
	  2> $(GATESIM_DIR)/scan_shift.build.log || { grep -v 'sorry: ifnone' $(GATESIM_DIR)/scan_shift.build.log; exit 1; }

scan-shift: cell-check $(GATESIM_DIR)/scan_shift.vvp $(GATESIM_DIR)/chip_chains.txt
	/usr/bin/time -f 'scan shift: %e s' timeout $(GATESIM_TIMEOUT) \
	  vvp -n $(GATESIM_DIR)/scan_shift.vvp +chains=$(GATESIM_DIR)/chip_chains.txt > $(GATESIM_DIR)/scan_shift.log 2>&1; \
	  status=$$?; grep -v '^shift ' $(GATESIM_DIR)/scan_shift.log; test $$status -eq 0
	grep -q '^SCAN SHIFT PASS' $(GATESIM_DIR)/scan_shift.log

# RESET
# All three resets low for the specification's minimum of 10 ns with every clock running,
# then 3,000 idle core cycles, which covers the top's 2,048-cycle clear.
$(GATESIM_DIR)/reset_x.vvp: tb/scan/reset_x_tb.sv $(gatesim_design)
	iverilog $(gatesim_flags) -o $@ -s reset_x_tb tb/scan/reset_x_tb.sv $(gatesim_design) \
	  2> $(GATESIM_DIR)/reset_x.build.log || { grep -v 'sorry: ifnone' $(GATESIM_DIR)/reset_x.build.log; exit 1; }

reset-x: cell-check $(GATESIM_DIR)/reset_x.vvp
	/usr/bin/time -f 'reset: %e s' timeout $(GATESIM_TIMEOUT) \
	  vvp -n $(GATESIM_DIR)/reset_x.vvp > $(GATESIM_DIR)/reset_x.log 2>&1; \
	  status=$$?; cat $(GATESIM_DIR)/reset_x.log; test $$status -eq 0
	grep -q '^RESET X PASS' $(GATESIM_DIR)/reset_x.log

# FAILING CASES
# Each case must fail its check in the expected way.
$(GATESIM_DIR)/broken/lpm_pipe.v: $(GATESIM_PIPE_NETLIST) tests/cases/scan_shift_broken_link.sed
	mkdir -p $(@D)
	sed -f tests/cases/scan_shift_broken_link.sed $(GATESIM_PIPE_NETLIST) > $@
	! cmp -s $(GATESIM_PIPE_NETLIST) $@

$(GATESIM_DIR)/broken/scan_shift.vvp: tb/scan/scan_shift_tb.sv $(GATESIM_DIR)/broken/lpm_pipe.v $(GATESIM_TOP_NETLIST) $(gatesim_cells) $(GATESIM_SRAM_MODELS)
	iverilog $(gatesim_flags) -o $@ -s scan_shift_tb tb/scan/scan_shift_tb.sv $(GATESIM_TOP_NETLIST) \
	  $(GATESIM_DIR)/broken/lpm_pipe.v $(gatesim_cells) $(GATESIM_SRAM_MODELS) 2> $(GATESIM_DIR)/broken/build.log \
	  || { grep -v 'sorry: ifnone' $(GATESIM_DIR)/broken/build.log; exit 1; }

gatesim-cases: gatesim-case-length gatesim-case-link gatesim-case-reset

gatesim-case-length: $(GATESIM_DIR)/scan_shift.vvp $(GATESIM_DIR)/chip_chains.txt
	timeout $(GATESIM_TIMEOUT) vvp -n $(GATESIM_DIR)/scan_shift.vvp +chains=$(GATESIM_DIR)/chip_chains.txt \
	  $$(cat tests/cases/scan_shift_length_off_by_one.args) > $(GATESIM_DIR)/case_length.log 2>&1; \
	  test $$? -eq 1 && grep -q '^SCAN SHIFT FAIL: 1 of 8 chains' $(GATESIM_DIR)/case_length.log \
	  || { echo "tests/cases/scan_shift_length_off_by_one.args did not fail the scan shift check"; exit 1; }
	grep '^chain 3:' $(GATESIM_DIR)/case_length.log
	echo "tests/cases/scan_shift_length_off_by_one.args fails the scan shift check as it should"

gatesim-case-link: $(GATESIM_DIR)/broken/scan_shift.vvp $(GATESIM_DIR)/chip_chains.txt
	timeout $(GATESIM_TIMEOUT) vvp -n $(GATESIM_DIR)/broken/scan_shift.vvp +chains=$(GATESIM_DIR)/chip_chains.txt \
	  > $(GATESIM_DIR)/case_link.log 2>&1; \
	  test $$? -eq 1 && grep -q '^SCAN SHIFT FAIL: 1 of 8 chains' $(GATESIM_DIR)/case_link.log \
	  || { echo "tests/cases/scan_shift_broken_link.sed did not fail the scan shift check"; exit 1; }
	grep '^chain 5:' $(GATESIM_DIR)/case_link.log
	echo "tests/cases/scan_shift_broken_link.sed fails the scan shift check as it should"

# Without a reset the top's own outputs must be seen unknown, not only the partitions'.
gatesim-case-reset: $(GATESIM_DIR)/reset_x.vvp
	timeout $(GATESIM_TIMEOUT) vvp -n $(GATESIM_DIR)/reset_x.vvp $$(cat tests/cases/reset_x_never_asserted.args) \
	  > $(GATESIM_DIR)/case_reset.log 2>&1; \
	  test $$? -eq 1 && grep -Eq '^(ahb|nh|tdo|scan)[a-z0-9_]* +unknown' $(GATESIM_DIR)/case_reset.log \
	  || { echo "tests/cases/reset_x_never_asserted.args did not fail the reset check"; exit 1; }
	grep 'unknown in' $(GATESIM_DIR)/case_reset.log
	echo "tests/cases/reset_x_never_asserted.args fails the reset check as it should"
