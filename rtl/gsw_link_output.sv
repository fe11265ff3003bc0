// Link output register and the registers on the returning credit and ready pins
module gsw_link_output (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [gsw_pkg::FLIT_W-1:0] xbar_out,

  output logic                       tx_valid,
  output logic [gsw_pkg::VC_W-1:0]   tx_vc,
  output logic                       tx_head,
  output logic                       tx_tail,
  output logic [gsw_pkg::DATA_W-1:0] tx_data,
  input  logic                       tx_credit,
  input  logic [gsw_pkg::VC_W-1:0]   tx_credit_vc,
  input  logic                       tx_ready,

  output logic                       credit_valid,
  output logic [gsw_pkg::VC_W-1:0]   credit_vc,
  output logic                       downstream_ready
);

  import gsw_pkg::*;

  logic              flit_valid;
  logic              flit_head;
  logic              flit_tail;
  logic [VC_W-1:0]   flit_vc;
  logic [DATA_W-1:0] flit_data;
  logic              data_clk;

  assign {flit_valid, flit_head, flit_tail, flit_vc, flit_data} = xbar_out;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    tx_head <= flit_head;
    tx_tail <= flit_tail;
    tx_vc <= flit_vc;
  end

  gsw_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (flit_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tx_data <= flit_data;
  end

  // Credit and ready from the link partner
  // Only the port buffer sits between the pins and these flops.
  always_ff @(posedge clk) begin
    credit_valid <= tx_credit;
    credit_vc <= tx_credit_vc;
    downstream_ready <= tx_ready;
  end

endmodule
