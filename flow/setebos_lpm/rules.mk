$(eval $(call block_flow,setebos_lpm))

# Cell counts by unit after synthesis and after placement
.PHONY: cells-setebos_lpm
cells-setebos_lpm: $(call results,setebos_lpm)/1_synth.odb
	for stage in 1_synth 3_place; do \
	  if test -f $(call results,setebos_lpm)/$$stage.odb; then \
	    $(call orfs,setebos_lpm) run RUN_SCRIPT=$(CURDIR)/flow/setebos_lpm/cells.tcl RUN_LOG_NAME_STEM=cells_$$stage \
	      CELLS_ODB=$(CURDIR)/$(call results,setebos_lpm)/$$stage.odb || exit 1; \
	  fi; \
	done
