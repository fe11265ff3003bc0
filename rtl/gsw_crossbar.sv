// Crossbar: one registered 8:1 flit multiplexer per output
module gsw_crossbar
  import gsw_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [NUM_PORTS*FLIT_W-1:0]   flit_in,
  input  logic [NUM_PORTS-1:0]          select_valid,
  input  logic [NUM_PORTS*NUM_PORTS-1:0] select_onehot,
  output logic [NUM_PORTS*FLIT_W-1:0]   flit_out
);

  localparam int VALID_BIT = FLIT_W - 1;
  localparam int CONTROL_W = 2 + VC_W;

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    logic [FLIT_W-1:0]    chosen;
    logic                 valid_q;
    logic [CONTROL_W-1:0] control_q;
    logic [DATA_W-1:0]    data_q;
    logic                 gated_clk;

    // The select is all zero between packets, so the valid bit clears by itself
    always_comb begin
      chosen = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        chosen = chosen | (flit_in[FLIT_W*i +: FLIT_W] & {FLIT_W{select_onehot[NUM_PORTS*o+i]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= chosen[VALID_BIT];
      end
    end

    // Head, tail, VC and data load only while a packet passes
    gsw_clock_gate u_gate (
      .clk        (clk),
      .enable     (select_valid[o] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        control_q <= '0;
      end else begin
        control_q <= chosen[DATA_W +: CONTROL_W];
      end
      data_q <= chosen[DATA_W-1:0];
    end

    assign flit_out[FLIT_W*o +: FLIT_W] = {valid_q, control_q, data_q};
  end

endmodule
