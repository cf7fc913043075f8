setebos_lpm_RTL = $(addprefix rtl/, lpm_pkg.sv lpm_hash.sv lpm_sync.sv lpm_reset_sync.sv lpm_reset_ctrl.sv \
  lpm_clock_gate.sv lpm_sram.sv lpm_march.sv lpm_ahb_slave.sv lpm_cmd_fifo.sv lpm_core_link.sv \
  lpm_seed_lane.sv lpm_engine_gather.sv lpm_engine_ranges.sv lpm_engine.sv lpm_store.sv \
  lpm_broadcast.sv lpm_bist_ctrl.sv lpm_tap.sv setebos_lpm.sv)
