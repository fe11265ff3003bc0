// Receiver ready of one input.
// Ready drops when the port is disabled or the link partner's ready falls, and it
// rises again only after a quiet time, with the port enabled and the input empty:
// no queued flit, no open packet, no owed credit and no credit in the output
// register. The quiet time outlasts a packet granted upstream just before the
// upstream saw ready fall, so that packet arrives while ready is low and is ignored.
// Flits are still taken during the quiet time after a fall, so that a packet the
// upstream granted before it saw the fall is stored whole rather than cut.
// After our own reset the partner's ready must be seen low before our output may
// load its counters. If the partner's ready stays high instead, we send a notice,
// ready high for exactly one cycle, whose fall makes the partner drop its ready
// and raise it again once it holds none of our flits.
module gsw_rx_ready (
  input  logic clk,
  input  logic rst_n,

  input  logic port_enable,
  input  logic downstream_ready,
  input  logic queue_empty,
  input  logic packet_open,
  input  logic owed_valid,
  input  logic credit_pending,

  output logic rx_ready,
  output logic accept_ready
);

  import gsw_pkg::*;

  localparam int QUIET_W = $clog2(READY_QUIET_CYCLES);
  // The count reaches this value in the last of the quiet cycles
  localparam logic [QUIET_W-1:0] QUIET_DONE = QUIET_W'(READY_QUIET_CYCLES - 1);

  logic               partner_ready_q;
  logic               partner_low_seen_q;
  logic               notice_q;
  logic               window_q;
  logic [QUIET_W-1:0] quiet_q;
  logic               quiet_done;
  logic               partner_fall;
  logic               fall;
  logic               rise;
  logic               notice;

  always_ff @(posedge clk) begin
    partner_ready_q <= downstream_ready;
  end

  assign quiet_done = quiet_q == QUIET_DONE;
  assign partner_fall = partner_ready_q & !downstream_ready;

  // A partner's fall wins over a rise in the same cycle
  assign fall = !port_enable | partner_fall;
  assign rise = !rx_ready & !fall & quiet_done & partner_low_seen_q & queue_empty & !packet_open &
                !owed_valid & !credit_pending;
  assign notice = !rx_ready & quiet_done & !partner_low_seen_q & downstream_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
      notice_q <= 1'b0;
      window_q <= 1'b0;
      partner_low_seen_q <= 1'b0;
      quiet_q <= '0;
    end else begin
      notice_q <= !notice_q & notice;

      if (rx_ready & !notice_q & fall) begin
        window_q <= 1'b1;
      end else if (quiet_done) begin
        window_q <= 1'b0;
      end

      if (notice_q | (rx_ready & fall)) begin
        rx_ready <= 1'b0;
      end else if (rise | notice) begin
        rx_ready <= 1'b1;
      end

      if (!downstream_ready) begin
        partner_low_seen_q <= 1'b1;
      end

      if (notice_q | partner_fall | (rx_ready & fall)) begin
        quiet_q <= '0;
      end else if (!rx_ready & !quiet_done) begin
        quiet_q <= quiet_q + QUIET_W'(1);
      end
    end
  end

  // The notice cycle accepts no flit
  assign accept_ready = (rx_ready & !notice_q) | window_q;

endmodule
