// Tile buffer macro with its bank engine port and BIST port
module sram_256x128 (
  input  logic         clk,
  input  logic         own_ce,
  input  logic         own_we,
  input  logic [7:0]   own_addr,
  input  logic [127:0] own_wdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] rdata
);

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;

  assign ce = bist_sel ? bist_ce : own_ce;
  assign we = bist_sel ? bist_we : own_we;
  assign addr = bist_sel ? bist_addr : own_addr;
  assign wdata = bist_sel ? bist_wdata : own_wdata;

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
