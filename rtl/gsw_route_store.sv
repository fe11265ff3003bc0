// Route table store: one 256x64 single-port RAM
module gsw_route_store (
  input  logic                           clk,
  input  logic                           enable,
  input  logic                           write_enable,
  input  logic [gsw_pkg::RT_INDEX_W-1:0] index,
  input  logic [gsw_pkg::ROUTE_W-1:0]    write_data,
  output logic [gsw_pkg::ROUTE_W-1:0]    read_data
);

  fakeram_256x64 u_sram (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(index),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
