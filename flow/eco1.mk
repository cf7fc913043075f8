# ECO 1
# The sources of release 1.1 are a fresh copy of rtl/, tb/ and model/ with the RTL, model and
# bench patches of eco/eco1/ applied in that order. The copy is made again only when a
# checksum of its inputs changes, since a fresh checkout gives every file a new date.
eco1_dir     = build/setebos_lpm_eco1
eco1_src     = $(eco1_dir)/src
eco1_patches = $(wildcard $(addprefix eco/eco1/,rtl.patch model.patch tb.patch))
eco1_cases   = tests/cases/occupancy_churn.svh

.PHONY: eco1-source eco1-signoff eco1-inputs-force

eco1-source: $(eco1_dir)/src.done

# The checksum file gets a new date only when its content changes.
$(eco1_dir)/inputs.sha256: eco1-inputs-force
	mkdir -p $(@D)
	sum=$$(find rtl tb model $(eco1_patches) $(wildcard $(eco1_cases)) -type f -not -path '*/__pycache__/*' \
	  | LC_ALL=C sort | xargs sha256sum | sha256sum); \
	  test "$$sum" = "$$(cat $@ 2>/dev/null)" || echo "$$sum" > $@

# Every hunk must apply without fuzz, and no backup or reject file is written. When the model
# patch brings the churn case generator, its output must equal the committed case file.
$(eco1_dir)/src.done: $(eco1_dir)/inputs.sha256
	rm -rf $(eco1_src) $@
	mkdir -p $(eco1_src)
	cp -R rtl tb model $(eco1_src)/
	for part in rtl model tb; do \
	  if test -f eco/eco1/$$part.patch; then \
	    echo "applying eco/eco1/$$part.patch"; \
	    patch -p1 -d $(eco1_src) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	      < eco/eco1/$$part.patch || exit 1; \
	  fi; \
	done
	test -z "$$(find $(eco1_src) -name '*.orig' -o -name '*.rej')"
	rm -f $(eco1_dir)/occupancy_churn.svh.new
	if test -f $(eco1_src)/model/occupancy_cases.py; then \
	  (cd $(eco1_src) && python3 model/occupancy_cases.py --out $(CURDIR)/$(eco1_dir)/occupancy_churn.svh.new) || exit 1; \
	  diff -u $(eco1_cases) $(eco1_dir)/occupancy_churn.svh.new || \
	    { echo "$(eco1_cases) is not what model/occupancy_cases.py writes"; exit 1; }; \
	  rm -f $(eco1_dir)/occupancy_churn.svh.new; \
	fi
	cp $< $@

# Design description and bench of the patched copy, as CI runs them
eco1-signoff: eco1-source
	$(SIGNOFF) run signoff/setebos_lpm_eco1.toml -j $(SIGNOFF_J) --only design,bench --out build/ci/eco1

# SYNTHESIS OF THE PATCHED COPY
# The top's own settings on the patched RTL, in a work folder of its own. Its netlist is the
# ECO's reference: the stage below copies from it what the base database lacks.
eco1_work    = $(CURDIR)/$(eco1_dir)
eco1_results = $(eco1_dir)/results/asap7/setebos_lpm/eco1
eco1_orfs    = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/setebos_lpm/config.mk \
               WORK_HOME=$(eco1_work) FLOW_VARIANT=eco1 NUM_CORES=$(setebos_lpm_CORES) DONT_USE_CELLS='$(DONT_USE)' \
               VERILOG_FILES='$(addprefix $(eco1_work)/src/,$(setebos_lpm_RTL))' PIPE_VIEWS=$(PIPE_VIEWS)

.PHONY: eco1-synth
eco1-synth: $(eco1_results)/1_2_yosys.v

$(eco1_results)/1_2_yosys.v: $(eco1_dir)/src.done flow/setebos_lpm/config.mk flow/setebos_lpm/rtl.mk $(top_views)
	$(eco1_orfs) do-yosys-canonicalize do-yosys

# ECO STAGE
# On the release's final routed top: the start's netlist, the functional patch against the
# patched synthesis, the edit and its routing, hold on the new paths in the functional and
# shift modes, then the final report, the GDS and the views as for the release.
eco1_start    = $(top_eco)/6_final.odb
eco1_start_map = build/setebos_lpm/setebos_lpm_scan_chains.map
eco1_reports  = $(eco1_dir)/reports/asap7/setebos_lpm/eco1
eco1_modes    = func shift
eco1_liberty  = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib $(PIPE_VIEWS)/lpm_pipe_SS.lib

.PHONY: eco1-patch eco1-edit eco1-final eco1-gds
eco1-patch: $(eco1_results)/7_eco1_patch.json
eco1-edit: $(eco1_results)/7_eco1_routed.odb
eco1-final: $(eco1_results)/6_final.odb
eco1-gds: $(eco1_results)/6_final.gds

$(eco1_results)/7_eco1_start.v: $(eco1_start) flow/setebos_lpm/eco1_netlist.tcl
	mkdir -p $(@D)
	$(eco1_orfs) run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/eco1_netlist.tcl RUN_LOG_NAME_STEM=7_eco1_start \
	  ECO_ODB=$(CURDIR)/$< ECO1_NETLIST=$(CURDIR)/$@.tmp
	mv $@.tmp $@

$(eco1_results)/7_eco1_patch.json: $(eco1_results)/7_eco1_start.v $(eco1_results)/1_2_yosys.v scripts/eco_patch.py
	mkdir -p $(eco1_reports)
	$(PYTHON_EXE) scripts/eco_patch.py --old $(eco1_results)/7_eco1_start.v --new $(eco1_results)/1_2_yosys.v \
	  --liberty $(eco1_liberty) --out $@.tmp --report $(eco1_reports)/7_eco1_patch.rpt
	mv $@.tmp $@

$(eco1_results)/7_eco1_routed.odb: $(eco1_results)/7_eco1_patch.json $(eco1_start) $(eco1_start_map) \
    flow/setebos_lpm/eco1.tcl flow/setebos_lpm/eco1_route.tcl flow/setebos_lpm/eco1_route_pins.txt \
    flow/setebos_lpm/clock_trace.tcl flow/lib/scan.tcl
	rm -f $@
	$(eco1_orfs) run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/eco1.tcl RUN_LOG_NAME_STEM=7_eco1 \
	  ECO_ODB=$(CURDIR)/$(eco1_start) ECO1_PATCH=$(CURDIR)/$< ECO1_CHAIN_MAP_IN=$(CURDIR)/$(eco1_start_map) \
	  ECO1_CHAIN_MAP_OUT=$(eco1_work)/setebos_lpm_scan_chains.map
	test -f $@

# Clock arrivals of the start's registers, against which the edit's are judged
$(eco1_results)/7_eco1_start_arrivals.txt: $(eco1_start) flow/setebos_lpm/eco1_hold.tcl flow/lib/clock_report.tcl
	mkdir -p $(@D)
	rm -f $@
	$(eco1_orfs) run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/eco1_hold.tcl RUN_LOG_NAME_STEM=7_eco1_start_arrivals \
	  ECO_ODB=$(CURDIR)/$< ECO1_HOLD_STEP=arrivals ECO1_MODE=func
	test -f $@

# A mode with no picks leaves an empty list; with none in any mode the routed edit is the result.
$(eco1_results)/6_1_fill.odb: $(eco1_results)/7_eco1_routed.odb $(eco1_results)/7_eco1_start_arrivals.txt \
    flow/setebos_lpm/eco1_hold.tcl flow/setebos_lpm/eco1_route.tcl flow/setebos_lpm/eco1_repair.tcl
	rm -f $@ $(foreach kind,picks swaps,$(addprefix $(eco1_results)/7_eco1_$(kind)_,$(addsuffix .txt,$(eco1_modes))))
	for mode in $(eco1_modes); do \
	  $(eco1_orfs) run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/eco1_hold.tcl RUN_LOG_NAME_STEM=7_eco1_hold_$$mode \
	    ECO_ODB=$(CURDIR)/$< ECO1_HOLD_STEP=pick ECO1_MODE=$$mode || exit 1; \
	  test -f $(eco1_results)/7_eco1_picks_$$mode.txt || exit 1; \
	done
	if test -n "$$(cat $(foreach kind,picks swaps,$(addprefix $(eco1_results)/7_eco1_$(kind)_,$(addsuffix .txt,$(eco1_modes)))))"; then \
	  $(eco1_orfs) run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/eco1_hold.tcl RUN_LOG_NAME_STEM=7_eco1_hold_insert \
	    ECO_ODB=$(CURDIR)/$< ECO1_HOLD_STEP=insert ECO1_MODES='$(eco1_modes)'; \
	  report=$(eco1_reports)/7_eco1_hold_route_drc.rpt; \
	else cp $< $@; report=$(eco1_reports)/7_eco1_route_drc.rpt; fi; \
	  test -f $@ && $(call eco1_repair,$$report) || { rm -f $@; exit 1; }
	test -f $@
	cp $(top_eco)/6_final.sdc $(eco1_results)/6_1_fill.sdc

# Route repair in place, on the markers of the given route report (flow/setebos_lpm/eco1_repair.tcl)
eco1_repair = $(eco1_orfs) run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/eco1_repair.tcl RUN_LOG_NAME_STEM=7_eco1_repair \
  ECO_ODB=$(CURDIR)/$(eco1_results)/6_1_fill.odb ECO_OUT=$(CURDIR)/$(eco1_results)/6_1_fill.odb ECO1_DRC_REPORT=$(CURDIR)/$(1)

# The repair alone, on the present 6_1_fill.odb and the hold stage's route report
.PHONY: eco1-repair
eco1-repair:
	$(call eco1_repair,$(eco1_reports)/7_eco1_hold_route_drc.rpt) || { rm -f $(eco1_results)/6_1_fill.odb; exit 1; }

$(eco1_results)/6_final.odb: $(eco1_results)/6_1_fill.odb
	cp $(eco1_results)/6_1_fill.sdc $(eco1_results)/6_final.sdc
	$(eco1_orfs) do-6_report

$(eco1_results)/6_final.gds: $(eco1_results)/6_final.odb $(top_pipe_gds)
	$(eco1_orfs) do-gds

# VIEWS OF THE ECO
# As the release's, one corner a session, from the ECO's final database.
eco1_view_dir = $(eco1_dir)/views
.PHONY: eco1-views
eco1-views: $(eco1_results)/6_final.gds \
  $(addprefix $(eco1_view_dir)/setebos_lpm,.lef _SS.lib _FF.lib .v .spef $(addprefix _,$(addsuffix .sdc,$(top_modes))))

$(eco1_view_dir)/setebos_lpm_SS.lib: $(eco1_results)/6_final.odb constraints/setebos_lpm_func.sdc \
    flow/setebos_lpm/view.sdc flow/lib/write_views.tcl
	mkdir -p $(eco1_view_dir)
	$(eco1_orfs) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=views_slow \
	  VIEW_CORNER=SS VIEW_EXTRACT=1 VIEW_ODB=$(CURDIR)/$< VIEW_SDC=$(CURDIR)/flow/setebos_lpm/view.sdc \
	  VIEW_DIR=$(CURDIR)/$(eco1_view_dir) VIEW_OBS_LAYERS='M1 M2 M3 M4 M5 M6 M7' VIEW_SUPPLY_LAYERS='M8 M9'
	test -f $@

$(addprefix $(eco1_view_dir)/setebos_lpm,.lef .v .spef): $(eco1_view_dir)/setebos_lpm_SS.lib

$(eco1_view_dir)/setebos_lpm_FF.lib: $(eco1_view_dir)/setebos_lpm_SS.lib
	$(eco1_orfs) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=views_fast \
	  VIEW_CORNER=FF VIEW_EXTRACT=0 VIEW_ODB=$(CURDIR)/$(eco1_results)/6_final.odb \
	  VIEW_SDC=$(CURDIR)/flow/setebos_lpm/view.sdc VIEW_DIR=$(CURDIR)/$(eco1_view_dir)
	test -f $@

$(eco1_view_dir)/setebos_lpm_%.sdc: constraints/setebos_lpm_%.sdc
	mkdir -p $(eco1_view_dir)
	cp $< $@

# SIGN-OFF AND OWN CHECKS OF THE ECO
# The ECO's sign-off reads the patched copy's RTL and bench, its final database and GDS. The own
# checks are the release's, on the ECO's database, netlists, chain map and sign-off parasitics,
# each in folders of their own.
eco1_signoff_dir = build/signoff/setebos_lpm-eco1
ECO1_OWN_CHECKS ?= eco1-clock-check check-final-setebos_lpm flat-timing macro-lead port-clock exception-proofs chain-map \
                   scan-shift reset-x
eco1_own = FINAL_TOP_ODB=$(eco1_results)/6_final.odb final_work=build/final_checks_eco1 \
  GATESIM_DIR=build/gatesim_eco1 GATESIM_TOP_ODB=$(eco1_results)/6_final.odb \
  GATESIM_TOP_MAP=$(eco1_dir)/setebos_lpm_scan_chains.map \
  FLAT_DIR=$(RELEASE_DIR)/flat_eco1 FLAT_JOBS=3 \
  FLAT_TOP_NETLIST=$(eco1_signoff_dir)/layout/final.v \
  FLAT_TOP_SPEF_SS=$(eco1_signoff_dir)/parasitics/SS.spef FLAT_TOP_SPEF_FF=$(eco1_signoff_dir)/parasitics/FF.spef \
  FLAT_PIPE_NETLIST=build/signoff/lpm_pipe/layout/final.v \
  FLAT_PIPE_SPEF_SS=build/signoff/lpm_pipe/parasitics/SS.spef FLAT_PIPE_SPEF_FF=build/signoff/lpm_pipe/parasitics/FF.spef \
  PROOF_TOP_NETLIST=$(eco1_view_dir)/setebos_lpm.v proof_work=build/exceptions_eco1

.PHONY: signoff-setebos_lpm_eco1 eco1-own-checks
signoff-setebos_lpm_eco1: $(RELEASE_DIR)/signoff_setebos_lpm_eco1.log
$(RELEASE_DIR)/signoff_setebos_lpm_eco1.log: $(eco1_dir)/src.done $(eco1_results)/6_final.gds \
  $(addprefix $(eco1_view_dir)/setebos_lpm,.lef _SS.lib _FF.lib .v) | eco1-frozen-list

eco1-own-checks:
	$(MAKE) --no-print-directory -k $(ECO1_OWN_CHECKS) $(eco1_own)

# The [frozen] table's except list must name exactly the cells that the stage removed. The case
# drops one name from a copy of the configuration and must fail.
ECO1_TOML ?= signoff/setebos_lpm_eco1.toml
eco1_frozen_check = $(PYTHON_EXE) -c 'import sys, tomllib; \
  listed = set(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["except"]); \
  removed = set(open(sys.argv[2]).read().split()); extra = sorted(listed ^ removed); \
  print("frozen except list: %d cells, the stage removed %d" % (len(listed), len(removed))); \
  sys.exit("frozen except list and removed cells differ: " + " ".join(extra[:20]) if extra else 0)' \
  $(1) $(eco1_results)/7_eco1_removed.txt

.PHONY: eco1-frozen-list eco1-frozen-list-cases
eco1-frozen-list: $(eco1_results)/7_eco1_routed.odb
	$(call eco1_frozen_check,$(ECO1_TOML))

eco1-frozen-list-cases: $(eco1_results)/7_eco1_routed.odb
	mkdir -p $(eco1_dir)/cases
	sed -f tests/cases/eco1_frozen_name_dropped.sed $(ECO1_TOML) > $(eco1_dir)/cases/frozen_name_dropped.toml
	! cmp -s $(ECO1_TOML) $(eco1_dir)/cases/frozen_name_dropped.toml
	if $(call eco1_frozen_check,$(eco1_dir)/cases/frozen_name_dropped.toml); then \
	  echo "tests/cases/eco1_frozen_name_dropped.sed passed the list check"; exit 1; fi
	echo "tests/cases/eco1_frozen_name_dropped.sed fails the list check as it should"

# The patch script on small cases: the pair gives a patch that passes its check, a corrupted
# patch and one with a removed cell that still has loads fail it, and a decode change that
# random simulation misses is found by the proof.
eco_patch_cases = tests/cases/eco_patch
eco_patch_lib   = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
                  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib)
eco_patch       = $(PYTHON_EXE) scripts/eco_patch.py --liberty $(eco_patch_lib)

.PHONY: eco1-patch-cases
eco1-patch-cases:
	mkdir -p build/eco_patch_cases
	$(eco_patch) --old $(eco_patch_cases)/old.v --new $(eco_patch_cases)/new.v --out build/eco_patch_cases/pair.json \
	  | grep '^ECO PATCH CHECK PASS'
	$(eco_patch) --old $(eco_patch_cases)/decode_old.v --new $(eco_patch_cases)/decode_new.v \
	  --out build/eco_patch_cases/decode.json | grep '^ECO PATCH CHECK PASS'
	for case in corrupted_master corrupted_remove; do \
	  if $(eco_patch) --old $(eco_patch_cases)/old.v --new $(eco_patch_cases)/new.v \
	      --verify-only $(eco_patch_cases)/$$case.json > build/eco_patch_cases/$$case.log 2>&1; then \
	    echo "$$case.json passed the patch check"; exit 1; fi; \
	  grep -q '^ECO PATCH CHECK FAIL' build/eco_patch_cases/$$case.log || { cat build/eco_patch_cases/$$case.log; exit 1; }; \
	  echo "$$case.json fails the patch check as it should: $$(grep '^ECO PATCH CHECK FAIL' build/eco_patch_cases/$$case.log)"; \
	done
	if $(eco_patch) --old $(eco_patch_cases)/decode_old.v --new $(eco_patch_cases)/decode_new.v \
	    --verify-only $(eco_patch_cases)/decode_missed.json > build/eco_patch_cases/decode_missed.log 2>&1; then \
	  echo "decode_missed.json passed the patch check"; exit 1; fi
	echo "decode_missed.json fails the patch check as it should"

# The clock checks of the functional pick (design review, E1)
.PHONY: eco1-clock-check
eco1-clock-check:
	cat $(eco1_reports)/7_eco1_clock.rpt
	test -f $(eco1_results)/7_eco1_clock.ok
