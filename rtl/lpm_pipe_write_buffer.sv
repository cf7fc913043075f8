// Two-entry table write buffer of the lookup partition.
module lpm_pipe_write_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         accept,        // the pipe is open after this edge

  input  logic         wr_valid,
  input  logic [1:0]   wr_table,
  input  logic [9:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         pop,
  output logic         pending,
  output logic [1:0]   head_table,
  output logic [9:0]   head_addr,
  output logic [127:0] head_data
);

  logic [1:0]   count;
  logic         write_pointer;
  logic         read_pointer;
  logic         push;

  logic [1:0]   slot_table [2];
  logic [9:0]   slot_addr  [2];
  logic [127:0] slot_data  [2];

  // A write that arrives while both slots are full has no credit and is dropped.
  assign push    = wr_valid && accept && (count != 2'd2);
  assign pending = count != 2'd0;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || !accept) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      if (push && !pop)
        count <= count + 2'd1;
      else if (pop && !push)
        count <= count - 2'd1;
    end
  end

  // SLOTS
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic         slot_clock;
    logic [1:0]   table_q;
    logic [9:0]   addr_q;
    logic [127:0] data_q;

    lpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 1'(k))),
      .test_enable (scan_enable),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      table_q <= wr_table;
      addr_q  <= wr_addr;
      data_q  <= wr_data;
    end

    assign slot_table[k] = table_q;
    assign slot_addr[k]  = addr_q;
    assign slot_data[k]  = data_q;
  end

  // HEAD
  assign head_table = slot_table[read_pointer];
  assign head_addr  = slot_addr[read_pointer];
  assign head_data  = slot_data[read_pointer];

endmodule
