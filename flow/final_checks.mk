# FINAL-LAYOUT CHECKS
# The targets that signoff does not measure, on each level's routed database:
# hold buffers, SLVT share, utilization or channels, and the scan chains. The
# databases are named by variable only, so these targets never start a flow
# stage. A missing database or a script that stops leaves no .ok file, which
# fails the target.
FINAL_PIPE_ODB ?= build/lpm_pipe/results/asap7/lpm_pipe/eco/6_final.odb
FINAL_TOP_ODB  ?= build/setebos_lpm/results/asap7/setebos_lpm/eco/6_final.odb
final_work      = build/final_checks

# $(1) level, $(2) log stem, $(3) database as an absolute path, $(4) edit sourced before the checks
final_check = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(final_work)/$(1) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/check_final.tcl \
  RUN_LOG_NAME_STEM=$(2) FINAL_ODB=$(3) FINAL_RESULT=$(CURDIR)/$(final_work)/$(1)/$(2).ok \
  FINAL_EDIT=$(4)
final_log = $(final_work)/$(1)/logs/asap7/$(1)/base/$(2).log

.PHONY: check-final-lpm_pipe check-final-setebos_lpm check-final-cases

check-final-lpm_pipe:
	rm -f $(final_work)/lpm_pipe/final_check.ok
	test -f $(FINAL_PIPE_ODB) || { echo "no database $(FINAL_PIPE_ODB)"; exit 1; }
	$(call final_check,lpm_pipe,final_check,$(abspath $(FINAL_PIPE_ODB)),)
	test -f $(final_work)/lpm_pipe/final_check.ok

check-final-setebos_lpm:
	rm -f $(final_work)/setebos_lpm/final_check.ok
	test -f $(FINAL_TOP_ODB) || { echo "no database $(FINAL_TOP_ODB)"; exit 1; }
	$(call final_check,setebos_lpm,final_check,$(abspath $(FINAL_TOP_ODB)),)
	test -f $(final_work)/setebos_lpm/final_check.ok

# Every edit in tests/cases/final_LEVEL_TARGET_*.tcl must make its own target
# fail, and the check as a whole.
check-final-cases:
	for edit in tests/cases/final_*.tcl; do \
	  stem=$$(basename $$edit .tcl); \
	  case $$stem in \
	    final_lpm_pipe_*) level=lpm_pipe; odb=$(abspath $(FINAL_PIPE_ODB)) ;; \
	    final_setebos_lpm_*) level=setebos_lpm; odb=$(abspath $(FINAL_TOP_ODB)) ;; \
	    *) echo "$$edit names no level"; exit 1 ;; \
	  esac; \
	  target=$${stem#final_$${level}_}; target=$${target%%_*}; \
	  test -f $$odb || { echo "no database $$odb"; exit 1; }; \
	  rm -f $(final_work)/$$level/case_$$stem.ok; \
	  $(call final_check,$$level,case_$$stem,$$odb,$(CURDIR)/$$edit) > /dev/null; \
	  log=$(call final_log,$$level,case_$$stem); \
	  grep -q "^final check: [0-9]* failures" $$log || { echo "$$edit: the check did not finish"; exit 1; }; \
	  grep -q "^FAIL $$target: " $$log || { echo "$$edit did not fail the $$target target"; exit 1; }; \
	  if test -f $(final_work)/$$level/case_$$stem.ok; then echo "$$edit passed the check"; exit 1; fi; \
	  echo "$$edit fails the $$target target as it should: $$(grep "^FAIL $$target: " $$log | cut -c1-160)"; \
	done
