// Receiver ready of one input.
// Ready drops when the port is disabled or the link partner's ready falls, and it
// rises again only after a quiet time, with the port enabled and the input empty:
// no queued flit, no open packet, no owed credit and no credit in the output
// register. The quiet time outlasts a packet granted upstream just before the
// upstream saw ready fall, so that packet arrives while ready is low and is ignored.
module gsw_rx_ready (
  input  logic clk,
  input  logic rst_n,

  input  logic port_enable,
  input  logic downstream_ready,
  input  logic queue_empty,
  input  logic packet_open,
  input  logic owed_valid,
  input  logic credit_pending,

  output logic rx_ready
);

  import gsw_pkg::*;

  localparam int QUIET_W = $clog2(READY_QUIET_CYCLES);
  // The count reaches this value in the last of the quiet cycles
  localparam logic [QUIET_W-1:0] QUIET_DONE = QUIET_W'(READY_QUIET_CYCLES - 1);

  logic               partner_ready_q;
  logic [QUIET_W-1:0] quiet_q;
  logic               fall;
  logic               rise;

  always_ff @(posedge clk) begin
    partner_ready_q <= downstream_ready;
  end

  assign fall = rx_ready & (!port_enable | (partner_ready_q & !downstream_ready));
  assign rise = !rx_ready & port_enable & (quiet_q == QUIET_DONE) & queue_empty & !packet_open &
                !owed_valid & !credit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
      quiet_q <= '0;
    end else begin
      if (fall) begin
        rx_ready <= 1'b0;
      end else if (rise) begin
        rx_ready <= 1'b1;
      end

      if (fall) begin
        quiet_q <= '0;
      end else if (!rx_ready & (quiet_q != QUIET_DONE)) begin
        quiet_q <= quiet_q + QUIET_W'(1);
      end
    end
  end

endmodule
