// Master route store with the route and link macros behind their wrappers.
module lpm_store (
  input  logic        clk,
  input  logic        rst_n,

  // ENGINE
  input  logic        route_ce,
  input  logic        route_we,
  input  logic [10:0] route_addr,
  input  logic [38:0] route_wdata,
  output logic [38:0] route_rdata,
  input  logic        link_ce,
  input  logic        link_we,
  input  logic [10:0] link_addr,
  input  logic [38:0] link_wdata,
  output logic [38:0] link_rdata,

  // BIST
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic        bist_wbit
);

  // ROUTE MACRO
  lpm_sram #(.DEPTH(2048), .WIDTH(39)) u_route (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (route_ce),
    .we         (route_we),
    .addr       (route_addr),
    .wdata      (route_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({39{bist_wbit}}),
    .rdata      (route_rdata)
  );

  // LINK MACRO
  lpm_sram #(.DEPTH(2048), .WIDTH(39)) u_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (link_ce),
    .we         (link_we),
    .addr       (link_addr),
    .wdata      (link_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({39{bist_wbit}}),
    .rdata      (link_rdata)
  );

endmodule
