module counter_sram (
  input  logic clk,
  input  logic bist_select,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] write_data,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [63:0] bist_write_data,
  output logic [63:0] read_data
);

  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [63:0] ram_write_data;

  assign ram_ce = bist_select ? bist_ce : ce;
  assign ram_we = bist_select ? bist_we : we;
  assign ram_addr = bist_select ? bist_addr : addr;
  assign ram_write_data = bist_select ? bist_write_data : write_data;

  fakeram_256x64 u_ram (
    .rd_out (read_data),
    .addr_in(ram_addr),
    .we_in  (ram_we),
    .wd_in  (ram_write_data),
    .clk    (clk),
    .ce_in  (ram_ce)
  );

endmodule
