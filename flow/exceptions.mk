# TIMING EXCEPTION PROOFS
# The scan_out false path, the shift-mode hold cuts between clk_core and
# clk_fabric, and the removal cut into the reset synchronizers, checked on the
# final netlists. The netlists are named by variable only, so these targets
# never start a flow stage. A missing netlist, a check that does not finish or
# any failure leaves no .ok file, which fails the target.
FLOW_HOME         ?= /opt/orfs/flow
PROOF_PIPE_NETLIST ?= build/lpm_pipe/views/lpm_pipe.v
PROOF_TOP_NETLIST  ?= build/setebos_lpm/views/setebos_lpm.v
proof_work          = build/exceptions
proof_platform_lib  = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(1) level, $(2) run name, $(3) netlist
prove = PROOF_LEVEL=$(1) PROOF_NETLIST=$(abspath $(3)) PROOF_PIPE_NETLIST=$(abspath $(PROOF_PIPE_NETLIST)) \
  PROOF_WORK=$(CURDIR)/$(proof_work)/$(2) PROOF_RESULT=$(CURDIR)/$(proof_work)/$(2).ok \
  PROOF_PLATFORM_LIB=$(proof_platform_lib) PROOF_LIBS=$(CURDIR)/$(proof_work)/lib \
  yosys -q -c scripts/prove_exceptions.tcl > $(proof_work)/$(2).log 2>&1

.PHONY: exception-proofs exception-proofs-cases

# Yosys reads the combinational cells' functions from the slow corner's
# Liberty files, unpacked once.
$(proof_work)/lib/cells.ok:
	mkdir -p $(@D)
	for group in AO OA INVBUF SIMPLE; do \
	  for vt in RVT LVT SLVT; do \
	    for file in $(proof_platform_lib)/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib.gz; do \
	      zcat $$file > $(@D)/$$(basename $$file .gz) || exit 1; \
	    done; \
	  done; \
	done
	touch $@

exception-proofs: $(proof_work)/lib/cells.ok
	rm -f $(proof_work)/lpm_pipe.ok $(proof_work)/setebos_lpm.ok
	test -f $(PROOF_PIPE_NETLIST) || { echo "no netlist $(PROOF_PIPE_NETLIST)"; exit 1; }
	test -f $(PROOF_TOP_NETLIST) || { echo "no netlist $(PROOF_TOP_NETLIST)"; exit 1; }
	$(call prove,lpm_pipe,lpm_pipe,$(PROOF_PIPE_NETLIST)); \
	  grep -E '^(PASS|FAIL|exception proofs)' $(proof_work)/lpm_pipe.log
	$(call prove,setebos_lpm,setebos_lpm,$(PROOF_TOP_NETLIST)); \
	  grep -E '^(PASS|FAIL|exception proofs)' $(proof_work)/setebos_lpm.log
	test -f $(proof_work)/lpm_pipe.ok
	test -f $(proof_work)/setebos_lpm.ok

# Every edit in tests/cases/exceptions_LEVEL_*.sed must fail the check and at
# the place named on its "# expect: CHECK PLACE" line, and the run as a whole.
exception-proofs-cases: $(proof_work)/lib/cells.ok
	mkdir -p $(proof_work)/cases
	for edit in tests/cases/exceptions_*.sed; do \
	  stem=$$(basename $$edit .sed); \
	  case $$stem in \
	    exceptions_lpm_pipe_*) level=lpm_pipe; netlist=$(PROOF_PIPE_NETLIST) ;; \
	    exceptions_setebos_lpm_*) level=setebos_lpm; netlist=$(PROOF_TOP_NETLIST) ;; \
	    *) echo "$$edit names no level"; exit 1 ;; \
	  esac; \
	  test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; \
	  check=$$(sed -n 's/^# expect: \([^ ]*\) .*/\1/p' $$edit); \
	  place=$$(sed -n 's/^# expect: [^ ]* //p' $$edit); \
	  test -n "$$check" && test -n "$$place" || { echo "$$edit has no expect line"; exit 1; }; \
	  sed -f $$edit $$netlist > $(proof_work)/cases/$$stem.v; \
	  if cmp -s $$netlist $(proof_work)/cases/$$stem.v; then echo "$$edit changed nothing"; exit 1; fi; \
	  rm -f $(proof_work)/cases/$$stem.ok; \
	  $(call prove,$$level,cases/$$stem,$(proof_work)/cases/$$stem.v); \
	  log=$(proof_work)/cases/$$stem.log; \
	  grep -q '^exception proofs: .* failures' $$log || { echo "$$edit: the proof did not finish"; exit 1; }; \
	  grep "^FAIL $$check: " $$log | grep -qF -- "$$place" || { echo "$$edit did not fail $$check at $$place"; exit 1; }; \
	  if test -f $(proof_work)/cases/$$stem.ok; then echo "$$edit passed the proof"; exit 1; fi; \
	  echo "$$edit fails $$check as it should: $$(grep "^FAIL $$check: " $$log | cut -c1-200)"; \
	done
