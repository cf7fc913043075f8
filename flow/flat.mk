# FLAT TIMING
# Until the top is routed, its netlist is written from the global-route database and its wires
# are estimated from the global routes. The final run names the top's signed-off files in
# FLAT_TOP_NETLIST, FLAT_TOP_SPEF_SS and FLAT_TOP_SPEF_FF.

FLOW_HOME ?= /opt/orfs/flow
STA       ?= sta
OPENROAD  ?= openroad

FLAT_DIR          ?= build/flat
FLAT_TOP_ODB      ?= build/setebos_lpm/results/asap7/setebos_lpm/base/5_1_grt.odb
FLAT_TOP_NETLIST  ?= $(FLAT_DIR)/top/setebos_lpm.v
FLAT_TOP_SPEF_SS  ?= $(FLAT_DIR)/top/setebos_lpm.spef
FLAT_TOP_SPEF_FF  ?= $(FLAT_DIR)/top/setebos_lpm.spef
FLAT_PIPE_NETLIST ?= build/signoff/lpm_pipe/layout/final.v
FLAT_PIPE_SPEF_SS ?= build/signoff/lpm_pipe/parasitics/SS.spef
FLAT_PIPE_SPEF_FF ?= build/signoff/lpm_pipe/parasitics/FF.spef
FLAT_MODES        ?= func shift capture bist
FLAT_CORNERS      ?= SS FF
FLAT_JOBS         ?= 4
FLAT_VT           ?= RVT LVT SLVT
FLAT_CASE_MODE    ?= func
FLAT_CASE_CORNER  ?= FF

flat_platform = $(FLOW_HOME)/platforms/asap7
flat_lib_dir  = $(flat_platform)/lib/NLDM
flat_macros   = $(addprefix $(flat_lib_dir)/,fakeram_256x64.lib fakeram7_256x34.lib fakeram_256x128.lib fakeram7_2048x39.lib)
flat_runs     = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)/flat.ok))

# One session a mode and corner, each with its own SDC
define flat_session
FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_OUT=$(CURDIR)/$(3) FLAT_LIB_DIR=$(flat_lib_dir) \
FLAT_VT='$(FLAT_VT)' FLAT_MACRO_LIBS='$(flat_macros)' FLAT_SDC=$(CURDIR)/constraints/setebos_lpm_$(1).sdc \
FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF_$(2))) \
FLAT_PIPE_NETLIST=$(abspath $(FLAT_PIPE_NETLIST)) FLAT_PIPE_SPEF=$(abspath $(FLAT_PIPE_SPEF_$(2))) \
FLAT_CASE=$(4) $(STA) -no_init -no_splash -exit $(CURDIR)/scripts/flat_timing.tcl
endef

.PHONY: flat-timing flat-timing-runs flat-timing-cases

# Every run goes to its end, so that one summary shows every mode and corner.
flat-timing:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(FLAT_JOBS) flat-timing-runs; status=$$?; \
	for run in $(flat_runs); do \
	  summary=$$(dirname $$run)/summary.txt; \
	  if test -f $$summary; then grep -E "^(mode|setup|hold|skew register|FAIL)" $$summary; \
	  else echo "$$(dirname $$run): no summary"; fi; \
	done; \
	test $$status -eq 0 && test -z "$$(for run in $(flat_runs); do test -f $$run || echo $$run; done)"

flat-timing-runs: $(flat_runs)

define flat_run
$(FLAT_DIR)/$(1)_$(2)/flat.ok: scripts/flat_timing.tcl constraints/setebos_lpm_$(1).sdc $(FLAT_TOP_NETLIST) \
    $(FLAT_PIPE_NETLIST) $(FLAT_TOP_SPEF_$(2)) $(FLAT_PIPE_SPEF_$(2))
	mkdir -p $(FLAT_DIR)/$(1)_$(2)
	rm -f $$@
	start=$$$$(date +%s); \
	$(call flat_session,$(1),$(2),$(FLAT_DIR)/$(1)_$(2),) > $(FLAT_DIR)/$(1)_$(2)/sta.log 2>&1; \
	status=$$$$?; echo "$(1) $(2): $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; exit $$$$status
	test -f $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

# TOP BEFORE ROUTING
# The database is compared by hand, not named as a prerequisite, because the top's own rules
# would otherwise run its flow stages again from here.
flat_top_changed = $(shell test $(FLAT_TOP_ODB) -nt $(FLAT_DIR)/top/setebos_lpm.v && echo flat-top-changed)

.PHONY: flat-top-changed
$(FLAT_DIR)/top/setebos_lpm.v: scripts/flat_top_netlist.tcl $(flat_top_changed)
	test -f $(FLAT_TOP_ODB)
	mkdir -p $(FLAT_DIR)/top
	FLAT_ODB=$(abspath $(FLAT_TOP_ODB)) FLAT_NETLIST=$(CURDIR)/$(FLAT_DIR)/top/setebos_lpm.v \
	FLAT_SPEF=$(CURDIR)/$(FLAT_DIR)/top/setebos_lpm.spef FLAT_PLATFORM_DIR=$(flat_platform) \
	FLAT_LIBS='$(wildcard $(flat_lib_dir)/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*) $(flat_lib_dir)/fakeram7_2048x39.lib' \
	  $(OPENROAD) -no_init -no_splash -exit $(CURDIR)/scripts/flat_top_netlist.tcl > $(FLAT_DIR)/top/openroad.log 2>&1
	test -f $(FLAT_DIR)/top/setebos_lpm.spef

$(FLAT_DIR)/top/setebos_lpm.spef: $(FLAT_DIR)/top/setebos_lpm.v

# BAD INPUT
# Each case must make the check fail with a hold miss and clock skew over the limit.
flat-timing-cases: $(FLAT_TOP_NETLIST) $(FLAT_PIPE_NETLIST) $(FLAT_TOP_SPEF_$(FLAT_CASE_CORNER)) $(FLAT_PIPE_SPEF_$(FLAT_CASE_CORNER))
	for case in tests/cases/flat_*.tcl; do \
	  out=$(FLAT_DIR)/cases/$$(basename $$case .tcl); \
	  rm -rf $$out; mkdir -p $$out; \
	  if $(call flat_session,$(FLAT_CASE_MODE),$(FLAT_CASE_CORNER),$$out,$(CURDIR)/$$case) > $$out/sta.log 2>&1; then \
	    echo "$$case passed the flat timing check"; exit 1; fi; \
	  if test -f $$out/flat.ok; then echo "$$case left flat.ok"; exit 1; fi; \
	  grep -q "^FAIL: hold slack" $$out/summary.txt || { echo "$$case: no hold failure reported"; exit 1; }; \
	  grep -q "^FAIL: clk_core skew" $$out/summary.txt || { echo "$$case: no skew failure reported"; exit 1; }; \
	  grep -E "^(hold|skew register clk_core|FAIL)" $$out/summary.txt; \
	  echo "$$case fails the flat timing check as it should"; \
	done

# MACRO CLOCK LEAD
# Each macro clock pin against its own level's register mean, from the functional runs' clock
# arrivals at both corners.
MACRO_LEAD_CORNERS = $(foreach corner,$(FLAT_CORNERS),$(corner)=$(FLAT_DIR)/func_$(corner)/clock_arrivals.txt)

.PHONY: macro-lead macro-lead-cases
# It reads the runs as they stand, and fails where one is missing.
macro-lead:
	$(PYTHON_EXE) scripts/macro_lead.py $(MACRO_LEAD_CORNERS) > $(FLAT_DIR)/macro_lead.txt; status=$$?; \
	grep -E "^(FAIL|PASSED|FAILED)" $(FLAT_DIR)/macro_lead.txt; exit $$status

# BAD INPUT
# Each case edits the arrivals of both corners and must make the check fail at the pin that its
# "# expect:" line names.
macro-lead-cases:
	for case in tests/cases/macro_lead_*.sed; do \
	  out=$(FLAT_DIR)/cases/$$(basename $$case .sed); \
	  rm -rf $$out; mkdir -p $$out; \
	  for corner in $(FLAT_CORNERS); do \
	    sed -f $$case $(FLAT_DIR)/func_$$corner/clock_arrivals.txt > $$out/$$corner.txt; \
	  done; \
	  if $(PYTHON_EXE) scripts/macro_lead.py $(foreach corner,$(FLAT_CORNERS),$(corner)=$$out/$(corner).txt) > $$out/macro_lead.txt; then \
	    echo "$$case passed the macro lead check"; exit 1; fi; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$case names no expected failure"; exit 1; }; \
	  grep -q "^FAIL: .*$$expect" $$out/macro_lead.txt || { echo "$$case: no failure at $$expect"; exit 1; }; \
	  grep "^FAIL" $$out/macro_lead.txt; \
	  echo "$$case fails the macro lead check as it should"; \
	done

# PARTITION PORT REGISTERS
# Each partition's lookup port registers against the top's register mean, from the same
# functional runs on the final extracted design.
.PHONY: port-clock port-clock-cases
port-clock:
	$(PYTHON_EXE) scripts/port_clock.py $(MACRO_LEAD_CORNERS) > $(FLAT_DIR)/port_clock.txt; status=$$?; \
	grep -E "^(ports|FAIL|PASSED|FAILED)" $(FLAT_DIR)/port_clock.txt; exit $$status

# Each case edits the arrivals of both corners and must make the check fail at the register
# that its "# expect:" line names.
port-clock-cases:
	for case in tests/cases/port_clock_*.sed; do \
	  out=$(FLAT_DIR)/cases/$$(basename $$case .sed); \
	  rm -rf $$out; mkdir -p $$out; \
	  for corner in $(FLAT_CORNERS); do \
	    sed -f $$case $(FLAT_DIR)/func_$$corner/clock_arrivals.txt > $$out/$$corner.txt; \
	  done; \
	  if $(PYTHON_EXE) scripts/port_clock.py $(foreach corner,$(FLAT_CORNERS),$(corner)=$$out/$(corner).txt) > $$out/port_clock.txt; then \
	    echo "$$case passed the port clock check"; exit 1; fi; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$case names no expected failure"; exit 1; }; \
	  grep -qF "$$expect" $$out/port_clock.txt || { echo "$$case: no failure at $$expect"; exit 1; }; \
	  grep "^FAIL" $$out/port_clock.txt; \
	  echo "$$case fails the port clock check as it should"; \
	done
