FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# Thread count of each level's flow. Placement and routing repeat exactly only
# at a fixed count, so each level keeps the one its signed-off runs used.
lpm_pipe_CORES    ?= 4
setebos_lpm_CORES ?= 8

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless
# it comes from make's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

include $(wildcard flow/*/rtl.mk)

# The flow's own make takes its goals one at a time: they are not ordered by prerequisites,
# and under make -j a later stage starts before the one it reads has written its database.
orfs    = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
          WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$($(1)_CORES) DONT_USE_CELLS='$(DONT_USE)'
results = build/$(1)/results/asap7/$(1)/base
eco     = build/$(1)/results/asap7/$(1)/eco
# Partition ECO: hold-buffer recovery after the threshold swaps (see the ECO rule)
PIPE_HOLD_RECOVERY ?= 1
reports = build/$(1)/reports

.PHONY: all ci-flow check-cases clean-flow views
all: place-lpm_pipe

# Hand-off views of both levels: GDS, LEF abstract, Liberty at SS and FF, final
# netlist, SPEF and the SDC of each mode
views: views-lpm_pipe views-setebos_lpm

# BLOCK FLOW
# Each stage keeps its database, and a stage runs again only when its own
# scripts or an earlier database changed.
define block_flow
.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-$(1) figure-$(1)

synth-$(1): $(call results,$(1))/1_synth.odb
floorplan-$(1): $(call results,$(1))/2_floorplan.odb
place-$(1): $(call reports,$(1))/place_timing.ok
check-$(1): $(call reports,$(1))/place_timing.ok $(call reports,$(1))/floorplan_check.ok

$(call results,$(1))/1_2_yosys.v: $$($(1)_RTL) flow/$(1)/rtl.mk flow/$(1)/config.mk
	$(call orfs,$(1)) do-yosys-canonicalize do-yosys

$(call results,$(1))/1_synth.odb: $(call results,$(1))/1_2_yosys.v constraints/$(1)_func.sdc flow/$(1)/flow.sdc
	cp flow/$(1)/flow.sdc $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth
	$(call orfs,$(1)) do-synth-report

$(call results,$(1))/2_1_floorplan.odb: $(call results,$(1))/1_synth.odb flow/$(1)/scan_replace.tcl flow/lib/scan.tcl
	$(call orfs,$(1)) do-2_1_floorplan

$(call results,$(1))/2_2_floorplan_macro.odb: $(call results,$(1))/2_1_floorplan.odb flow/$(1)/macro_place.tcl flow/lib/floorplan.tcl
	$(call orfs,$(1)) do-2_2_floorplan_macro

$(call results,$(1))/2_floorplan.odb: $(call results,$(1))/2_2_floorplan_macro.odb flow/$(1)/pdn.tcl
	$(call orfs,$(1)) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(call results,$(1))/3_2_place_iop.odb: $(call results,$(1))/2_floorplan.odb flow/$(1)/pins.tcl
	$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop

$(call results,$(1))/3_3_place_gp.odb: $(call results,$(1))/3_2_place_iop.odb flow/$(1)/scan_stitch.tcl flow/lib/scan.tcl
	$(call orfs,$(1)) do-3_3_place_gp

$(call results,$(1))/3_place.odb: $(call results,$(1))/3_3_place_gp.odb flow/lib/connect_supplies.tcl flow/$(1)/backend.mk
	$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Timing at placement in every mode. The script leaves its .ok file only when
# no endpoint is unconstrained and every SDC name matched an object.
$(call reports,$(1))/place_timing.ok: $(call results,$(1))/3_place.odb $(wildcard constraints/$(1)_*.sdc) flow/lib/report_timing.tcl
	rm -f $$@
	for mode in $(patsubst constraints/$(1)_%.sdc,%,$(wildcard constraints/$(1)_*.sdc)); do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_timing.tcl RUN_LOG_NAME_STEM=place_timing_$$$$mode \
	    TIMING_ODB=$(CURDIR)/$(call results,$(1))/3_place.odb TIMING_MODE=$$$$mode \
	    TIMING_SDC=$(CURDIR)/constraints/$(1)_$$$$mode.sdc TIMING_REPORTS=$(CURDIR)/$(call reports,$(1)) || exit 1; \
	  test -f $(call reports,$(1))/place_timing_$$$$mode.ok || exit 1; \
	done
	touch $$@

$(call reports,$(1))/floorplan_check.ok: $(call results,$(1))/3_place.odb scripts/check_floorplan.tcl flow/$(1)/config.mk
	rm -f $$@
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_check \
	  CHECK_ODB=$(CURDIR)/$(call results,$(1))/3_place.odb CHECK_RESULT=$(CURDIR)/$$@
	test -f $$@

# Picture of the placed partition for the documents
figure-$(1): $(call results,$(1))/3_place.odb flow/lib/save_image.tcl flow/lib/save_image.py
	mkdir -p doc/figures
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/save_image.tcl RUN_LOG_NAME_STEM=figure \
	  IMAGE_ODB=$(CURDIR)/$(call results,$(1))/3_place.odb IMAGE_FILE=$(CURDIR)/doc/figures/$(1)_placed.png \
	  IMAGE_WORK=$(CURDIR)/build/$(1)
	test -f doc/figures/$(1)_placed.png
endef

$(eval $(call block_flow,lpm_pipe))

# BACKEND
# Clock tree, routing, GDS and the views that the top reads. Stage settings
# live in flow/NAME/backend.mk, so that a change there reruns only the later
# stages.
define block_backend
.PHONY: cts-$(1) route-$(1) final-$(1) gds-$(1) eco-$(1) views-$(1) figure-routed-$(1)

cts-$(1): $(call results,$(1))/4_cts.odb
route-$(1): $(call results,$(1))/5_route.odb
final-$(1): $(call results,$(1))/6_final.odb
gds-$(1): $(call results,$(1))/6_final.gds
eco-$(1): $(call eco,$(1))/6_final.gds
views-$(1): $(call eco,$(1))/6_final.gds $(addprefix build/$(1)/views/$(1),.lef _SS.lib _FF.lib _TT.lib .v .spef $(addprefix _,$(patsubst constraints/$(1)_%,%,$(wildcard constraints/$(1)_*.sdc))))

$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb flow/$(1)/backend.mk flow/$(1)/cts_gates.tcl \
    flow/$(1)/cts_repair.tcl flow/lib/clock_report.tcl flow/lib/wire_rc.tcl constraints/$(1)_func.sdc flow/$(1)/flow.sdc
	$(call orfs,$(1)) do-4_1_cts do-4_cts

$(call results,$(1))/5_1_grt.odb: $(call results,$(1))/4_cts.odb flow/$(1)/grt_margins.tcl
	$(call orfs,$(1)) do-5_1_grt

$(call results,$(1))/5_route.odb: $(call results,$(1))/5_1_grt.odb
	$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(call results,$(1))/6_final.odb: $(call results,$(1))/5_route.odb
	$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(call results,$(1))/6_final.gds: $(call results,$(1))/6_final.odb
	$(call orfs,$(1)) do-gds

# ECO
# Delay cells go into the routed database in a flow variant of its own, so
# that the routed database stays as it is and the stage can run again from it.
# The final report and the GDS then run on the variant as on the routed one.
# The threshold swaps come first, with the sizes and flavours of the fakerams' clock chains
# (flow/lib/macro_clock.tcl). With PIPE_HOLD_RECOVERY=1 (the default), hold
# buffers with time to spare on register-to-register paths then come out
# (flow/$(1)/eco_hold.tcl): one session picks them in the functional mode, one
# for each test mode keeps those that still pass there, and one routes. Buffers
# on port paths stay, so that the views' port timing stays as it was. The
# routing session also routes the resized clock cells' nets, and the last one
# trims the clock chains' flavours on the routed result.
$(call eco,$(1))/6_1_fill.odb: $(call results,$(1))/6_final.odb flow/$(1)/eco.tcl flow/$(1)/eco_hold.tcl \
    flow/lib/macro_clock.tcl flow/$(1)/eco_macro_clock.tcl flow/lib/clock_report.tcl $(wildcard constraints/$(1)_*.sdc)
	rm -f $$@ $(call eco,$(1))/7_swap.odb $(call eco,$(1))/7_hold_removed.txt $(call eco,$(1))/7_macro_resized.txt \
	  $(call eco,$(1))/7_routed.odb
	$(call orfs,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_ODB=$(CURDIR)/$$<
	mv $$@ $(call eco,$(1))/7_swap.odb
	if [ "$(PIPE_HOLD_RECOVERY)" = 1 ]; then \
	  for mode in func capture bist shift; do \
	    $(call orfs,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco_hold.tcl \
	      RUN_LOG_NAME_STEM=7_eco_hold_pick_$$$$mode ECO_ODB=$(CURDIR)/$(call eco,$(1))/7_swap.odb \
	      ECO_HOLD_STEP=pick ECO_HOLD_MODE=$$$$mode || exit 1; \
	  done; \
	else \
	  : > $(call eco,$(1))/7_hold_removed.txt; \
	fi
	test -f $(call eco,$(1))/7_hold_removed.txt
	$(call orfs,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco_hold.tcl RUN_LOG_NAME_STEM=7_eco_hold_route \
	  ECO_ODB=$(CURDIR)/$(call eco,$(1))/7_swap.odb ECO_HOLD_STEP=remove
	mv $$@ $(call eco,$(1))/7_routed.odb
	$(call orfs,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco_macro_clock.tcl \
	  RUN_LOG_NAME_STEM=7_eco_macro_clock ECO_ODB=$(CURDIR)/$(call eco,$(1))/7_routed.odb
	test -f $$@
	cp $(call results,$(1))/6_final.sdc $(call eco,$(1))/6_1_fill.sdc

$(call eco,$(1))/6_final.odb: $(call eco,$(1))/6_1_fill.odb
	cp $(call eco,$(1))/6_1_fill.sdc $(call eco,$(1))/6_final.sdc
	$(call orfs,$(1)) FLOW_VARIANT=eco do-6_report

$(call eco,$(1))/6_final.gds: $(call eco,$(1))/6_final.odb
	$(call orfs,$(1)) FLOW_VARIANT=eco do-gds

# Each Liberty view is written in a session with only its own corner loaded.
# The views take the functional constraints with the test pins free, so that
# they keep the scan arcs that the top times in shift and capture.
# The slow session also extracts and writes the SPEF, LEF and netlist.
build/$(1)/views/$(1)_SS.lib: $(call eco,$(1))/6_final.odb constraints/$(1)_func.sdc flow/$(1)/flow.sdc flow/lib/write_views.tcl
	mkdir -p build/$(1)/views
	$(call orfs,$(1)) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=views_slow \
	  VIEW_CORNER=SS VIEW_EXTRACT=1 VIEW_ODB=$(CURDIR)/$$< VIEW_SDC=$(CURDIR)/flow/$(1)/flow.sdc \
	  VIEW_DIR=$(CURDIR)/build/$(1)/views VIEW_OBS_LAYERS='M1 M2 M3 M4 M5 M6' VIEW_SUPPLY_LAYERS=M6
	test -f $$@

build/$(1)/views/$(1).lef build/$(1)/views/$(1).v build/$(1)/views/$(1).spef: build/$(1)/views/$(1)_SS.lib

build/$(1)/views/$(1)_FF.lib: build/$(1)/views/$(1)_SS.lib
	$(call orfs,$(1)) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=views_fast \
	  VIEW_CORNER=FF VIEW_EXTRACT=0 VIEW_ODB=$(CURDIR)/$(call eco,$(1))/6_final.odb \
	  VIEW_SDC=$(CURDIR)/flow/$(1)/flow.sdc VIEW_DIR=$(CURDIR)/build/$(1)/views
	test -f $$@

# The typical view is for the top's power run; the platform's typical cell
# libraries are named on the command line, so the block's own corners stay.
build/$(1)/views/$(1)_TT.lib: build/$(1)/views/$(1)_SS.lib
	$(call orfs,$(1)) run CORNERS=typical TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=views_typical \
	  VIEW_CORNER=TT VIEW_EXTRACT=0 VIEW_ODB=$(CURDIR)/$(call eco,$(1))/6_final.odb \
	  VIEW_SDC=$(CURDIR)/flow/$(1)/flow.sdc VIEW_DIR=$(CURDIR)/build/$(1)/views
	test -f $$@

build/$(1)/views/$(1)_%.sdc: constraints/$(1)_%.sdc
	mkdir -p build/$(1)/views
	cp $$< $$@

# Picture of the routed partition for the documents
figure-routed-$(1): $(call eco,$(1))/6_final.gds flow/lib/routed_image.py
	mkdir -p doc/figures
	$(PYTHON_EXE) flow/lib/routed_image.py $$< doc/figures/$(1)_routed.png 400 590
	test -f doc/figures/$(1)_routed.png
endef

$(eval $(call block_backend,lpm_pipe))

# CI
# The partition through global placement, with its constraint, macro, supply
# and floorplan checks.
ci-flow: check-lpm_pipe

# The floorplan and constraint checks must fail on each bad input in tests/cases.
check-cases: $(call results,lpm_pipe)/3_place.odb
	for edit in tests/cases/lpm_pipe_*.tcl; do \
	  rm -f build/lpm_pipe/reports/case.ok; \
	  $(call orfs,lpm_pipe) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=case_$$(basename $$edit .tcl) \
	    CHECK_ODB=$(CURDIR)/$(call results,lpm_pipe)/3_place.odb CHECK_RESULT=$(CURDIR)/build/lpm_pipe/reports/case.ok \
	    CHECK_EDIT=$(CURDIR)/$$edit > /dev/null; \
	  grep -q "^floorplan check: [0-9]* failures" build/lpm_pipe/logs/asap7/lpm_pipe/base/case_$$(basename $$edit .tcl).log || exit 1; \
	  if test -f build/lpm_pipe/reports/case.ok; then echo "$$edit passed the check"; exit 1; fi; \
	  echo "$$edit fails the floorplan check as it should"; \
	done
	for sdc in tests/cases/lpm_pipe_*.sdc; do \
	  mode=case_$$(basename $$sdc .sdc); \
	  $(call orfs,lpm_pipe) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_timing.tcl RUN_LOG_NAME_STEM=$$mode \
	    TIMING_ODB=$(CURDIR)/$(call results,lpm_pipe)/3_place.odb TIMING_MODE=$$mode \
	    TIMING_SDC=$(CURDIR)/$$sdc TIMING_REPORTS=$(CURDIR)/build/lpm_pipe/reports/cases > /dev/null; \
	  grep -q "^FAIL: " build/lpm_pipe/logs/asap7/lpm_pipe/base/$$mode.log || exit 1; \
	  if test -f build/lpm_pipe/reports/cases/place_timing_$$mode.ok; then echo "$$sdc passed the check"; exit 1; fi; \
	  echo "$$sdc fails the constraint check as it should"; \
	done

clean-flow:
	rm -rf build/lpm_pipe

include flow/setebos_lpm/rules.mk
include flow/checks.mk
include flow/final_checks.mk
include flow/flat.mk
include flow/gatesim.mk
include flow/exceptions.mk
include flow/release.mk
include flow/lockstep.mk
