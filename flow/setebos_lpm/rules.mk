# TOP FLOW
# The stages follow the partition's, with the top's own timing check and back end. A new
# partition abstract reruns everything from synthesis.
PIPE_VIEWS ?= $(CURDIR)/build/lpm_pipe/views
PYTHON_EXE ?= python3
top_results = $(call results,setebos_lpm)
top_reports = $(call reports,setebos_lpm)
top_orfs    = $(call orfs,setebos_lpm)
top_views   = $(wildcard $(addprefix $(PIPE_VIEWS)/lpm_pipe,.lef _SS.lib _FF.lib))
top_modes   = $(patsubst constraints/setebos_lpm_%.sdc,%,$(wildcard constraints/setebos_lpm_*.sdc))
# The partitions' layout is merged into the top's GDS, so a new partition GDS streams the top again.
top_pipe_gds = $(wildcard build/lpm_pipe/results/asap7/lpm_pipe/eco/6_final.gds)

.PHONY: synth-setebos_lpm floorplan-setebos_lpm place-setebos_lpm cts-setebos_lpm route-setebos_lpm \
  final-setebos_lpm gds-setebos_lpm figure-setebos_lpm check-cases-setebos_lpm cells-setebos_lpm

synth-setebos_lpm: $(top_results)/1_synth.odb
floorplan-setebos_lpm: $(top_results)/2_floorplan.odb
place-setebos_lpm: $(top_reports)/place_timing.ok
cts-setebos_lpm: $(top_reports)/cts_timing.ok
route-setebos_lpm: $(top_results)/5_route.odb
final-setebos_lpm: $(top_results)/6_final.odb
gds-setebos_lpm: $(top_results)/6_final.gds

$(top_results)/1_2_yosys.v: $(setebos_lpm_RTL) flow/setebos_lpm/rtl.mk flow/setebos_lpm/config.mk $(top_views)
	$(top_orfs) do-yosys-canonicalize do-yosys

$(top_results)/1_synth.odb: $(top_results)/1_2_yosys.v constraints/setebos_lpm_func.sdc flow/setebos_lpm/flow.sdc
	cp flow/setebos_lpm/flow.sdc $(top_results)/1_2_yosys.sdc
	$(top_orfs) do-1_synth
	$(top_orfs) do-synth-report

$(top_results)/2_1_floorplan.odb: $(top_results)/1_synth.odb flow/setebos_lpm/scan_replace.tcl \
    flow/setebos_lpm/clock_trace.tcl flow/lib/scan.tcl
	$(top_orfs) do-2_1_floorplan

$(top_results)/2_2_floorplan_macro.odb: $(top_results)/2_1_floorplan.odb flow/setebos_lpm/macro_place.tcl flow/lib/floorplan.tcl
	$(top_orfs) do-2_2_floorplan_macro

$(top_results)/2_floorplan.odb: $(top_results)/2_2_floorplan_macro.odb flow/setebos_lpm/pdn.tcl flow/setebos_lpm/bumps.tcl
	$(top_orfs) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(top_results)/3_2_place_iop.odb: $(top_results)/2_floorplan.odb flow/setebos_lpm/pins.tcl
	$(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop

$(top_results)/3_3_place_gp.odb: $(top_results)/3_2_place_iop.odb flow/setebos_lpm/scan_stitch.tcl flow/lib/scan.tcl
	$(top_orfs) do-3_3_place_gp

$(top_results)/3_place.odb: $(top_results)/3_3_place_gp.odb flow/lib/connect_supplies.tcl flow/setebos_lpm/backend.mk
	$(top_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# TIMING CHECKS
# Every mode at placement with ideal clocks, and again on the built tree. The script leaves
# its .ok file only when every SDC name matched and no endpoint is unconstrained other than
# those behind a clock gate held open.
define top_timing
$(top_reports)/$(1)_timing.ok: $(top_results)/$(2).odb $(wildcard constraints/setebos_lpm_*.sdc) flow/setebos_lpm/timing_check.tcl
	rm -f $$@
	for mode in $(top_modes); do \
	  $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/timing_check.tcl RUN_LOG_NAME_STEM=$(1)_timing_$$$$mode \
	    TIMING_ODB=$(CURDIR)/$(top_results)/$(2).odb TIMING_MODE=$$$$mode TIMING_TREE=$(3) TIMING_STEM=$(1)_timing \
	    TIMING_SDC=$(CURDIR)/constraints/setebos_lpm_$$$$mode.sdc TIMING_REPORTS=$(CURDIR)/$(top_reports) || exit 1; \
	  test -f $(top_reports)/$(1)_timing_$$$$mode.ok || exit 1; \
	done
	touch $$@
endef
$(eval $(call top_timing,place,3_place,0))
$(eval $(call top_timing,cts,4_cts,1))

# The timing check must fail on each bad constraint in tests/cases.
check-cases-setebos_lpm: $(top_results)/3_place.odb
	for sdc in tests/cases/setebos_lpm_*.sdc; do \
	  stem=case_$$(basename $$sdc .sdc); \
	  $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/timing_check.tcl RUN_LOG_NAME_STEM=$$stem \
	    TIMING_ODB=$(CURDIR)/$(top_results)/3_place.odb TIMING_MODE=case TIMING_TREE=0 TIMING_STEM=$$stem \
	    TIMING_SDC=$(CURDIR)/$$sdc TIMING_REPORTS=$(CURDIR)/$(top_reports)/cases > /dev/null; \
	  grep -q "^FAIL: " build/setebos_lpm/logs/asap7/setebos_lpm/base/$$stem.log || exit 1; \
	  if test -f $(top_reports)/cases/$${stem}_case.ok; then echo "$$sdc passed the check"; exit 1; fi; \
	  echo "$$sdc fails the timing check as it should"; \
	done

# BACK END
# Clock tree with timing repair in the post-tree hook, then routing on M2 to M7.
$(top_results)/4_cts.odb: $(top_reports)/place_timing.ok flow/setebos_lpm/backend.mk flow/setebos_lpm/cts_prepare.tcl \
    flow/setebos_lpm/cts_repair.tcl flow/setebos_lpm/gate_enables.tcl flow/setebos_lpm/clock_build.tcl flow/lib/clock_report.tcl flow/lib/wire_rc.tcl \
    constraints/setebos_lpm_func.sdc flow/setebos_lpm/flow.sdc
	$(top_orfs) do-4_1_cts do-4_cts

$(top_results)/5_1_grt.odb: $(top_reports)/cts_timing.ok flow/setebos_lpm/grt_margins.tcl flow/setebos_lpm/grt_gates.tcl \
    flow/setebos_lpm/gate_enables.tcl
	$(top_orfs) do-5_1_grt

$(top_results)/5_route.odb: $(top_results)/5_1_grt.odb
	$(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(top_results)/6_final.odb: $(top_results)/5_route.odb flow/setebos_lpm/final_report.tcl
	$(top_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(top_results)/6_final.gds: $(top_results)/6_final.odb $(top_pipe_gds)
	$(top_orfs) do-gds

# ECO
# Cells on paths under their margin in sign-off's functional mode change threshold flavour in
# a flow variant of its own, so that the routed database stays as it is. The final report, the
# GDS and the views then come from the variant.
top_eco = build/setebos_lpm/results/asap7/setebos_lpm/eco
.PHONY: eco-setebos_lpm
eco-setebos_lpm: $(top_eco)/6_final.gds

# Buffers then go in front of partition input pins that top registers reach with too little
# hold for flat timing, and in front of logic that an input port meets without a buffer
# (flow/setebos_lpm/eco_hold.tcl): one session picks them, one routes. The
# swap stage also sizes the store macros' clock chains (flow/lib/macro_clock.tcl), whose resized
# cells' nets the routing session routes too, and the last session trims the chains' flavours on
# the routed result.
$(top_eco)/6_1_fill.odb: $(top_results)/6_final.odb flow/setebos_lpm/eco.tcl flow/setebos_lpm/eco_hold.tcl \
    flow/setebos_lpm/eco_macro_clock.tcl flow/setebos_lpm/eco_route_nets.txt flow/lib/macro_clock.tcl flow/lib/clock_report.tcl \
    constraints/setebos_lpm_func.sdc
	rm -f $@ $(top_eco)/7_swap.odb $(top_eco)/7_hold_inserted.txt $(top_eco)/7_macro_resized.txt $(top_eco)/7_routed.odb \
	  $(top_eco)/7_repeaters.txt $(top_eco)/7_port_buffers.txt
	$(top_orfs) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_ODB=$(CURDIR)/$<
	mv $@ $(top_eco)/7_swap.odb
	$(top_orfs) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/eco_hold.tcl RUN_LOG_NAME_STEM=7_eco_hold_pick \
	  ECO_ODB=$(CURDIR)/$(top_eco)/7_swap.odb ECO_HOLD_STEP=pick
	test -f $(top_eco)/7_hold_inserted.txt
	test -f $(top_eco)/7_macro_resized.txt
	test -f $(top_eco)/7_repeaters.txt
	test -f $(top_eco)/7_port_buffers.txt
	if test -s $(top_eco)/7_hold_inserted.txt || test -s $(top_eco)/7_macro_resized.txt \
	    || test -s $(top_eco)/7_repeaters.txt || test -s $(top_eco)/7_port_buffers.txt; then \
	  $(top_orfs) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/eco_hold.tcl RUN_LOG_NAME_STEM=7_eco_hold_route \
	    ECO_ODB=$(CURDIR)/$(top_eco)/7_swap.odb ECO_HOLD_STEP=insert; \
	else cp $(top_eco)/7_swap.odb $@; fi
	test -f $@
	mv $@ $(top_eco)/7_routed.odb
	$(top_orfs) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/eco_macro_clock.tcl \
	  RUN_LOG_NAME_STEM=7_eco_macro_clock ECO_ODB=$(CURDIR)/$(top_eco)/7_routed.odb
	test -f $@
	cp $(top_results)/6_final.sdc $(top_eco)/6_1_fill.sdc

$(top_eco)/6_final.odb: $(top_eco)/6_1_fill.odb
	cp $(top_eco)/6_1_fill.sdc $(top_eco)/6_final.sdc
	$(top_orfs) FLOW_VARIANT=eco do-6_report

$(top_eco)/6_final.gds: $(top_eco)/6_final.odb $(top_pipe_gds)
	$(top_orfs) FLOW_VARIANT=eco do-gds

# Picture of the routed top for the documents, from its GDS
figure-setebos_lpm: $(top_eco)/6_final.gds flow/setebos_lpm/routed_image.py
	mkdir -p doc/figures
	$(PYTHON_EXE) flow/setebos_lpm/routed_image.py $< doc/figures/setebos_lpm_routed.png
	test -f doc/figures/setebos_lpm_routed.png

# Cell counts by unit after synthesis and after placement
cells-setebos_lpm: $(top_results)/1_synth.odb
	for stage in 1_synth 3_place; do \
	  if test -f $(top_results)/$$stage.odb; then \
	    $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/cells.tcl RUN_LOG_NAME_STEM=cells_$$stage \
	      CELLS_ODB=$(CURDIR)/$(top_results)/$$stage.odb || exit 1; \
	  fi; \
	done

# HAND-OFF VIEWS
# As for the partition: one corner a session, the slow one extracting and writing the SPEF,
# LEF and netlist. TOP_FINAL names the database they come from, so that an ECO variant can
# take the routed one's place.
TOP_FINAL ?= $(top_eco)/6_final.odb
top_view_dir = build/setebos_lpm/views
.PHONY: views-setebos_lpm
views-setebos_lpm: $(top_eco)/6_final.gds $(addprefix $(top_view_dir)/setebos_lpm,.lef _SS.lib _FF.lib .v .spef $(addprefix _,$(addsuffix .sdc,$(top_modes))))

$(top_view_dir)/setebos_lpm_SS.lib: $(TOP_FINAL) constraints/setebos_lpm_func.sdc flow/setebos_lpm/view.sdc flow/lib/write_views.tcl
	mkdir -p $(top_view_dir)
	$(top_orfs) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=views_slow \
	  VIEW_CORNER=SS VIEW_EXTRACT=1 VIEW_ODB=$(CURDIR)/$< VIEW_SDC=$(CURDIR)/flow/setebos_lpm/view.sdc \
	  VIEW_DIR=$(CURDIR)/$(top_view_dir) VIEW_OBS_LAYERS='M1 M2 M3 M4 M5 M6 M7' VIEW_SUPPLY_LAYERS='M8 M9'
	test -f $@

$(addprefix $(top_view_dir)/setebos_lpm,.lef .v .spef): $(top_view_dir)/setebos_lpm_SS.lib

$(top_view_dir)/setebos_lpm_FF.lib: $(top_view_dir)/setebos_lpm_SS.lib
	$(top_orfs) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=views_fast \
	  VIEW_CORNER=FF VIEW_EXTRACT=0 VIEW_ODB=$(CURDIR)/$(TOP_FINAL) \
	  VIEW_SDC=$(CURDIR)/flow/setebos_lpm/view.sdc VIEW_DIR=$(CURDIR)/$(top_view_dir)
	test -f $@

$(top_view_dir)/setebos_lpm_%.sdc: constraints/setebos_lpm_%.sdc
	mkdir -p $(top_view_dir)
	cp $< $@
