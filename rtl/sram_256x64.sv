// Edge queue macro with its queue port and BIST port
module sram_256x64 (
  input  logic         clk,
  input  logic         own_ce,
  input  logic         own_we,
  input  logic [7:0]   own_addr,
  input  logic [63:0]  own_wdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  output logic [63:0]  rdata
);

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [63:0]  wdata;

  assign ce = bist_sel ? bist_ce : own_ce;
  assign we = bist_sel ? bist_we : own_we;
  assign addr = bist_sel ? bist_addr : own_addr;
  assign wdata = bist_sel ? bist_wdata : own_wdata;

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
