# RELEASE
# From an empty build folder: the partition to GDS and views, then the partition's sign-off
# beside the top's flow, the top's sign-off, and every own check on the final databases.
# Each level's flow runs at its pinned thread count. The partition's views are made first
# and alone, because the top's rules find them by name once they exist. Every part runs to
# its end; the target fails if any sign-off verdict is not SIGNOFF PASS or any own check
# fails. Each level's verdict and figures go to build/release/ and runs/signoff.csv.
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?= --record
RELEASE_DIR   ?= build/release
OWN_CHECKS    ?= check-final-lpm_pipe check-final-setebos_lpm flat-timing macro-lead port-clock \
                 exception-proofs chain-map scan-shift reset-x lane-lockstep
# Flat timing reads the netlists and parasitics that sign-off extracted at both levels.
release_flat   = FLAT_DIR=$(RELEASE_DIR)/flat FLAT_JOBS=3 \
  FLAT_TOP_NETLIST=build/signoff/setebos_lpm/layout/final.v \
  FLAT_TOP_SPEF_SS=build/signoff/setebos_lpm/parasitics/SS.spef \
  FLAT_TOP_SPEF_FF=build/signoff/setebos_lpm/parasitics/FF.spef \
  FLAT_PIPE_NETLIST=build/signoff/lpm_pipe/layout/final.v \
  FLAT_PIPE_SPEF_SS=build/signoff/lpm_pipe/parasitics/SS.spef \
  FLAT_PIPE_SPEF_FF=build/signoff/lpm_pipe/parasitics/FF.spef

.PHONY: signoff own-checks signoff-lpm_pipe signoff-setebos_lpm release release-lpm_pipe release-setebos_lpm

signoff:
	mkdir -p $(RELEASE_DIR)
	date -u '+start %F %T UTC' >> $(RELEASE_DIR)/times.txt
	signoff --version >> $(RELEASE_DIR)/times.txt
	git rev-parse HEAD >> $(RELEASE_DIR)/times.txt
	$(MAKE) --no-print-directory views-lpm_pipe
	date -u '+partition views %F %T UTC' >> $(RELEASE_DIR)/times.txt
	$(MAKE) --no-print-directory -k -j2 signoff-lpm_pipe signoff-setebos_lpm; \
	  date -u '+sign-off %F %T UTC' >> $(RELEASE_DIR)/times.txt; \
	  $(MAKE) --no-print-directory -k own-checks $(release_flat) > $(RELEASE_DIR)/own_checks.log 2>&1; own=$$?; \
	  date -u '+own checks %F %T UTC' >> $(RELEASE_DIR)/times.txt; \
	  grep -E '^(mode|setup|hold|skew|FAIL|PASSED|FAILED|PASS|CELL CHECK|SCAN SHIFT|RESET X|LANE LOCKSTEP|final check|exception proofs|make.*Error)' \
	    $(RELEASE_DIR)/own_checks.log; \
	  for level in lpm_pipe setebos_lpm; do \
	    verdict=$$(tail -n 1 $(RELEASE_DIR)/signoff_$$level.out 2>/dev/null); \
	    echo "$$level: $${verdict:-no verdict}"; \
	  done; \
	  echo "own checks: exit $$own"; \
	  test -f $(RELEASE_DIR)/signoff_lpm_pipe.log && test -f $(RELEASE_DIR)/signoff_setebos_lpm.log && test $$own -eq 0

own-checks: $(OWN_CHECKS)

# SIGN-OFF
# signoff_LEVEL.out holds a level's whole output, whatever its verdict, and signoff_LEVEL.log
# stands only for a SIGNOFF PASS. The top's run starts only once the partition's has ended,
# since the top counts each partition with the power of the partition's own run and its
# levels check reads that run's verdict. Remove a level's .out to run it again on the same
# build.
signoff-lpm_pipe: $(RELEASE_DIR)/signoff_lpm_pipe.log
signoff-setebos_lpm: $(RELEASE_DIR)/signoff_setebos_lpm.log

$(RELEASE_DIR)/signoff_lpm_pipe.out: $(call eco,lpm_pipe)/6_final.gds $(addprefix build/lpm_pipe/views/lpm_pipe,.lef _SS.lib _FF.lib _TT.lib .v)
$(RELEASE_DIR)/signoff_setebos_lpm.out: $(top_eco)/6_final.gds $(addprefix $(top_view_dir)/setebos_lpm,.lef _SS.lib _FF.lib .v) \
    $(RELEASE_DIR)/signoff_lpm_pipe.out

SIGNOFF_CORES_lpm_pipe    ?= $(SIGNOFF_CORES)
SIGNOFF_CORES_setebos_lpm ?= 10

$(RELEASE_DIR)/signoff_%.out:
	mkdir -p $(RELEASE_DIR)
	rm -f $@ $(RELEASE_DIR)/signoff_$*.log
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES_$*) $(SIGNOFF_FLAGS) > $@.tmp 2>&1; \
	  tail -n 1 $@.tmp
	mv $@.tmp $@

$(RELEASE_DIR)/signoff_%.log: $(RELEASE_DIR)/signoff_%.out
	grep -q '^SIGNOFF PASS' $<
	cp $< $@

# The release bars on what the sign-off target built, each level in a folder of its own
release: release-lpm_pipe release-setebos_lpm

release-lpm_pipe release-setebos_lpm: release-%:
	mkdir -p $(RELEASE_DIR)
	signoff run signoff/$*.toml --release -j $(SIGNOFF_CORES) --out $(RELEASE_DIR)/$* \
	  > $(RELEASE_DIR)/release_$*.log 2>&1; tail -n 1 $(RELEASE_DIR)/release_$*.log
	grep -q '^SIGNOFF PASS' $(RELEASE_DIR)/release_$*.log
