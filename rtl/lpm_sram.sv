// SRAM wrapper with BIST mux, pin-side input register and output register.
module lpm_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,

  input  logic                     bist_sel,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [$clog2(DEPTH)-1:0] bist_addr,
  input  logic [WIDTH-1:0]         bist_wdata,

  output logic [WIDTH-1:0]         rdata
);

  localparam int AW = $clog2(DEPTH);

  logic             ce_q;
  logic             we_q;
  logic [AW-1:0]    addr_q;
  logic [WIDTH-1:0] wdata_q;
  logic             read_q;
  logic [WIDTH-1:0] macro_rdata;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= bist_sel ? bist_ce : ce;
      we_q <= bist_sel ? bist_we : we;
    end
  end

  // Address and data are only looked at by the macro when ce_q is high.
  always_ff @(posedge clk) begin
    addr_q  <= bist_sel ? bist_addr : addr;
    wdata_q <= bist_sel ? bist_wdata : wdata;
  end

  // MACRO
  generate
    if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (addr_q),
        .we_in   (we_q),
        .wd_in   (wdata_q),
        .clk     (clk),
        .ce_in   (ce_q)
      );
    end else if (DEPTH == 256 && WIDTH == 34) begin : g_256x34
      fakeram7_256x34 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (addr_q),
        .we_in   (we_q),
        .wd_in   (wdata_q),
        .clk     (clk),
        .ce_in   (ce_q)
      );
    end else if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (addr_q),
        .we_in   (we_q),
        .wd_in   (wdata_q),
        .clk     (clk),
        .ce_in   (ce_q)
      );
    end else if (DEPTH == 2048 && WIDTH == 39) begin : g_2048x39
      fakeram7_2048x39 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (addr_q),
        .we_in   (we_q),
        .wd_in   (wdata_q),
        .clk     (clk),
        .ce_in   (ce_q)
      );
    end
  endgenerate

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= ce_q && !we_q;
  end

  // Load only after a read, because the macro's output is undefined in any other cycle.
  always_ff @(posedge clk) begin
    if (read_q)
      rdata <= macro_rdata;
  end

endmodule
