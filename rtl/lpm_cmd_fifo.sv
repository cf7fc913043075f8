// Update queue from the fabric domain to the core domain, 16 commands deep.
module lpm_cmd_fifo (
  // FABRIC SIDE
  input  logic        clk_fabric,
  input  logic        fabric_crossing_rst_n,
  input  logic        scan_enable,
  input  logic        push,
  input  logic [51:0] push_data,
  output logic [4:0]  count,          // commands held, as the write side sees them

  // CORE SIDE
  input  logic        clk_core,
  input  logic        core_crossing_rst_n,
  input  logic        discard,        // pop every entry while BIST runs
  output logic        cmd_valid,
  output logic [51:0] cmd_data,
  input  logic        cmd_pop
);

  logic [4:0]  write_bin;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_fabric;
  logic [4:0]  read_bin_fabric;
  logic [15:0] row_clk;
  logic [15:0][51:0] rows;

  logic [4:0]  read_bin;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_core;
  logic        pop;

  // WRITE POINTER
  always_ff @(posedge clk_fabric) begin
    if (!fabric_crossing_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin  <= write_bin + 5'd1;
      write_gray <= (write_bin + 5'd1) ^ ((write_bin + 5'd1) >> 1);
    end
  end

  lpm_sync #(.WIDTH(5)) u_read_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_crossing_rst_n),
    .d     (read_gray),
    .q     (read_gray_fabric)
  );

  always_comb begin
    for (int i = 0; i < 5; i++)
      read_bin_fabric[i] = ^(read_gray_fabric >> i);
  end

  assign count = write_bin - read_bin_fabric;

  // STORAGE ROWS
  // Rows need no reset because a row is read only after its pointer has crossed.
  for (genvar row = 0; row < 16; row++) begin : g_row
    lpm_clock_gate u_gate (
      .clk         (clk_fabric),
      .enable      (push && write_bin[3:0] == 4'(row)),
      .test_enable (scan_enable),
      .gated_clk   (row_clk[row])
    );

    logic [51:0] entry;

    always_ff @(posedge row_clk[row]) begin
      entry <= push_data;
    end

    assign rows[row] = entry;
  end

  // READ POINTER
  lpm_sync #(.WIDTH(5)) u_write_sync (
    .clk   (clk_core),
    .rst_n (core_crossing_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign cmd_valid = (read_gray != write_gray_core) && !discard;
  assign cmd_data  = rows[read_bin[3:0]];
  assign pop       = (read_gray != write_gray_core) && (discard || cmd_pop);

  always_ff @(posedge clk_core) begin
    if (!core_crossing_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin  <= read_bin + 5'd1;
      read_gray <= (read_bin + 5'd1) ^ ((read_bin + 5'd1) >> 1);
    end
  end

endmodule
