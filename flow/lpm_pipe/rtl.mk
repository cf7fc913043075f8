lpm_pipe_RTL = $(addprefix rtl/, lpm_pkg.sv lpm_hash.sv lpm_clock_gate.sv lpm_sram.sv \
  lpm_march.sv lpm_pipe_write_buffer.sv lpm_pipe.sv)
