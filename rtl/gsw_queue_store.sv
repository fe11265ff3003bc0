// Input queue store: two 128x64 register files side by side as one 128x128
module gsw_queue_store (
  input  logic                       clk,
  input  logic                       write_enable,
  input  logic [gsw_pkg::SLOT_W-1:0] write_slot,
  input  logic [gsw_pkg::DATA_W-1:0] write_data,
  input  logic                       read_enable,
  input  logic [gsw_pkg::SLOT_W-1:0] read_slot,
  output logic [gsw_pkg::DATA_W-1:0] read_data
);

  localparam int HALF = gsw_pkg::DATA_W / 2;

  fakeregfile_128x64 u_sram_lo (
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_slot),
    .wdata_in (write_data[HALF-1:0]),
    .wmask_in ({HALF{1'b1}}),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_slot),
    .rdata_out(read_data[HALF-1:0])
  );

  fakeregfile_128x64 u_sram_hi (
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_slot),
    .wdata_in (write_data[gsw_pkg::DATA_W-1:HALF]),
    .wmask_in ({HALF{1'b1}}),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_slot),
    .rdata_out(read_data[gsw_pkg::DATA_W-1:HALF])
  );

endmodule
