// Reset synchronizers for the core and fabric domains and the pipes' reset copies.
module lpm_reset_ctrl (
  input  logic       clk_core,
  input  logic       clk_fabric,
  input  logic       rst_core_n,
  input  logic       rst_fabric_n,
  input  logic       test_mode,

  output logic       core_rst_n,             // core reset in the core domain
  output logic       core_crossing_rst_n,    // either reset, core end of the crossings
  output logic       fabric_rst_n,           // fabric reset in the fabric domain
  output logic       fabric_crossing_rst_n,  // either reset, fabric end of the crossings
  output logic [3:0] pipe_rst_n
);

  logic core_fabric_rst_n;
  logic fabric_core_rst_n;

  // SYNCHRONIZERS
  lpm_reset_sync u_core_core (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .test_mode (test_mode),
    .sync_n    (core_rst_n)
  );

  lpm_reset_sync u_core_fabric (
    .clk       (clk_core),
    .reset_n   (rst_fabric_n),
    .test_mode (test_mode),
    .sync_n    (core_fabric_rst_n)
  );

  lpm_reset_sync u_fabric_fabric (
    .clk       (clk_fabric),
    .reset_n   (rst_fabric_n),
    .test_mode (test_mode),
    .sync_n    (fabric_rst_n)
  );

  lpm_reset_sync u_fabric_core (
    .clk       (clk_fabric),
    .reset_n   (rst_core_n),
    .test_mode (test_mode),
    .sync_n    (fabric_core_rst_n)
  );

  // CROSSING RESETS
  assign core_crossing_rst_n   = core_rst_n && core_fabric_rst_n;
  assign fabric_crossing_rst_n = fabric_rst_n && fabric_core_rst_n;

  // PIPE RESET COPIES
  // One register per pipe, placed at its partition on the north strip, kept apart in synthesis.
  for (genvar pipe = 0; pipe < 4; pipe++) begin : g_pipe
    logic tap_rst_n;

    (* keep *) always_ff @(posedge clk_core) begin
      tap_rst_n <= core_rst_n;
    end

    assign pipe_rst_n[pipe] = tap_rst_n;
  end

endmodule
