// Link input register, packet framing and route lookup request of one input.
// A head that finds room in its region opens a packet, and the next four cycles
// write positions 1 to 4 whatever arrives, with zero filler in place of a missing
// or foreign flit, so the queue only ever holds whole packets. A head without room
// is dropped with the rest of its packet and returns no credit. A head that arrives
// inside an open packet is dropped the same way, but its five credits are owed.
module gsw_input_stage (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        rx_valid,
  input  logic [gsw_pkg::VC_W-1:0]    rx_vc,
  input  logic                        rx_head,
  input  logic                        rx_tail,
  input  logic [gsw_pkg::DATA_W-1:0]  rx_data,
  input  logic                        rx_ready,

  input  logic [gsw_pkg::NUM_VCS-1:0] room,
  output logic                        write_enable,
  output logic [gsw_pkg::VC_W-1:0]    write_vc,
  output logic [gsw_pkg::DATA_W-1:0]  write_data,
  output logic                        packet_open,

  output logic                        lookup_valid,
  output logic [gsw_pkg::RT_INDEX_W-1:0] lookup_dest,
  input  logic                        lookup_ack,
  output logic                        entry_valid,
  output logic [gsw_pkg::VC_W-1:0]    entry_vc,

  output logic                        owed_valid,
  output logic [gsw_pkg::VC_W-1:0]    owed_vc,
  input  logic                        owed_take,

  output logic                        event_framing,
  output logic                        event_overflow
);

  import gsw_pkg::*;

  localparam int POSITION_W = 3;
  localparam logic [POSITION_W-1:0] LAST_POSITION = POSITION_W'(PACKET_FLITS - 1);
  // An upstream that keeps to its credits owes us at most one region
  localparam int OWED_W = $clog2(SHARED_SLOTS + 1);

  // Link input register
  // Only the port buffer sits between the pins and these flops.
  logic                  rx_valid_q;
  logic [VC_W-1:0]       rx_vc_q;
  logic                  rx_head_q;
  logic                  rx_tail_q;
  logic [DATA_W-1:0]     rx_data_q;
  logic                  data_clk;

  always_ff @(posedge clk) begin
    rx_valid_q <= rx_valid;
    rx_vc_q <= rx_vc;
    rx_head_q <= rx_head;
    rx_tail_q <= rx_tail;
  end

  gsw_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (rx_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rx_data_q <= rx_data;
  end

  // Ready as the sender saw it
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= rx_ready;
    end
  end

  // Framing decode
  logic                  open_q;
  logic [POSITION_W-1:0] position_q;
  logic [VC_W-1:0]       open_vc_q;
  logic                  dropping_q;
  logic                  flagged_q;
  logic                  accepted;
  logic                  head_in;
  logic                  body_in;
  logic                  start;
  logic                  overflow;
  logic                  stray;
  logic                  early_head;
  logic                  real_body;
  logic                  bad_body;
  logic                  fault;

  assign accepted = rx_valid_q & ready_q;
  assign head_in = accepted & rx_head_q;
  assign body_in = accepted & !rx_head_q;

  assign start = !open_q & head_in & room[rx_vc_q];
  assign overflow = !open_q & head_in & !room[rx_vc_q];
  assign stray = !open_q & body_in & !dropping_q;

  assign early_head = open_q & head_in;
  assign real_body = open_q & body_in & !dropping_q;
  assign bad_body = (rx_vc_q != open_vc_q) | (rx_tail_q != (position_q == LAST_POSITION));
  assign fault = open_q & (!real_body | bad_body);

  // Queue write
  assign write_enable = start | open_q;
  assign write_vc = open_q ? open_vc_q : rx_vc_q;
  assign write_data = (start | real_body) ? rx_data_q : '0;
  assign packet_open = open_q;

  // Framing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      dropping_q <= 1'b0;
    end else begin
      if (start) begin
        open_q <= 1'b1;
      end else if (open_q & (position_q == LAST_POSITION)) begin
        open_q <= 1'b0;
      end

      if (start) begin
        dropping_q <= 1'b0;
      end else if (overflow | early_head) begin
        dropping_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position_q <= POSITION_W'(1);
      open_vc_q <= rx_vc_q;
      flagged_q <= 1'b0;
    end else if (open_q) begin
      position_q <= position_q + POSITION_W'(1);
      flagged_q <= flagged_q | fault;
    end
  end

  // Events
  // A malformed packet counts once, at its first fault.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_framing <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      event_framing <= stray | (fault & !flagged_q);
      event_overflow <= overflow;
    end
  end

  // Lookup request
  // The head's lookup is held from the queue write until the top acknowledges it.
  logic                  pending_valid_q;
  logic [RT_INDEX_W-1:0] pending_dest_q;
  logic [VC_W-1:0]       pending_vc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
    end else if (start) begin
      pending_valid_q <= 1'b1;
    end else if (lookup_ack) begin
      pending_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_dest_q <= rx_data_q[RT_INDEX_W-1:0];
      pending_vc_q <= rx_vc_q;
    end
  end

  assign lookup_valid = start | pending_valid_q;
  assign lookup_dest = pending_valid_q ? pending_dest_q : rx_data_q[RT_INDEX_W-1:0];
  assign entry_valid = lookup_ack & pending_valid_q;
  assign entry_vc = pending_vc_q;

  // Owed credits
  logic [OWED_W-1:0]  owed_q [NUM_VCS];
  logic [NUM_VCS-1:0] owed_nonzero;

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_owed
    logic add;
    logic take;

    assign owed_nonzero[v] = owed_q[v] != '0;
    assign add = early_head & (rx_vc_q == VC_W'(v));
    assign take = owed_take & (owed_vc == VC_W'(v));

    logic [OWED_W-1:0] raised;
    logic [OWED_W-1:0] lowered;

    // The take comes from the grant, late in the cycle, so it only picks between
    // ready sums.
    assign raised = owed_q[v] + OWED_W'(PACKET_FLITS);
    assign lowered = add ? owed_q[v] + OWED_W'(PACKET_FLITS - 1) : owed_q[v] - OWED_W'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_q[v] <= '0;
      end else if (take) begin
        owed_q[v] <= lowered;
      end else if (add) begin
        owed_q[v] <= raised;
      end
    end
  end

  always_comb begin
    owed_vc = '0;
    for (int v = NUM_VCS - 1; v >= 0; v--) begin
      if (owed_nonzero[v]) begin
        owed_vc = VC_W'(v);
      end
    end
  end

  assign owed_valid = |owed_nonzero;

endmodule
