// One link port of the partition: input side, queue, route choice, reads and output.
// Heads look up their route once on arrival, and the entry waits in the VC's route
// FIFO until the packet reaches the head of its VC. Each VC then requests its own
// output, and a grant reads the packet out of the queue towards the crossbar.
module gsw_port_slice (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [gsw_pkg::PORT_W-1:0]    in_port,
  input  logic                          scan_en,

  input  logic                          rx_valid,
  input  logic [gsw_pkg::VC_W-1:0]      rx_vc,
  input  logic                          rx_head,
  input  logic                          rx_tail,
  input  logic [gsw_pkg::DATA_W-1:0]    rx_data,
  output logic                          rx_credit,
  output logic [gsw_pkg::VC_W-1:0]      rx_credit_vc,
  output logic                          rx_ready,

  output logic                          tx_valid,
  output logic [gsw_pkg::VC_W-1:0]      tx_vc,
  output logic                          tx_head,
  output logic                          tx_tail,
  output logic [gsw_pkg::DATA_W-1:0]    tx_data,
  input  logic                          tx_credit,
  input  logic [gsw_pkg::VC_W-1:0]      tx_credit_vc,
  input  logic                          tx_ready,

  output logic                          lookup_valid,
  output logic [gsw_pkg::RT_INDEX_W-1:0] lookup_dest,
  input  logic                          lookup_ack,
  // Reserved bits of the route entry are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [gsw_pkg::ROUTE_W-1:0]   lookup_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [gsw_pkg::NUM_VCS-1:0]   request_valid,
  output logic [gsw_pkg::NUM_VCS-1:0]   request_drop,
  output logic [gsw_pkg::NUM_VCS*gsw_pkg::PORT_W-1:0] request_port,
  output logic [gsw_pkg::NUM_VCS*gsw_pkg::VC_W-1:0]   request_vc,
  input  logic                          grant_valid,
  input  logic [gsw_pkg::VC_W-1:0]      grant_vc,
  input  logic [gsw_pkg::NUM_PORTS-1:0] room_one,
  input  logic [gsw_pkg::NUM_PORTS-1:0] room_two,
  input  logic [gsw_pkg::NUM_PORTS-1:0] output_ready,

  output logic                          credit_valid,
  output logic [gsw_pkg::VC_W-1:0]      credit_vc,
  output logic                          downstream_ready,
  output logic [gsw_pkg::FLIT_W-1:0]    xbar_in,
  input  logic [gsw_pkg::FLIT_W-1:0]    xbar_out,
  input  logic                          port_enable,

  output logic                          event_framing,
  output logic                          event_invalid,
  output logic                          event_overflow
);

  import gsw_pkg::*;

  logic                  accept_ready;
  logic                  write_enable;
  logic [VC_W-1:0]       write_vc;
  logic [DATA_W-1:0]     write_data;
  logic                  packet_open;
  logic                  entry_valid;
  logic [VC_W-1:0]       entry_vc;
  logic                  owed_valid;
  logic [VC_W-1:0]       owed_vc;
  logic                  owed_take;
  logic [NUM_VCS-1:0]    room;
  logic                  queue_empty;
  logic                  read_enable;
  logic                  read_first;
  logic [VC_W-1:0]       read_vc;
  logic                  read_store;
  logic                  last_read;
  logic                  last_tail;
  logic [VC_W-1:0]       last_vc;
  logic [DATA_W-1:0]     read_data;
  logic [NUM_VCS-1:0][VC_W-1:0] granted_vc;

  // Input side
  gsw_input_stage u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .rx_vc         (rx_vc),
    .rx_head       (rx_head),
    .rx_tail       (rx_tail),
    .rx_data       (rx_data),
    .rx_ready      (accept_ready),
    .room          (room),
    .write_enable  (write_enable),
    .write_vc      (write_vc),
    .write_data    (write_data),
    .packet_open   (packet_open),
    .lookup_valid  (lookup_valid),
    .lookup_dest   (lookup_dest),
    .lookup_ack    (lookup_ack),
    .entry_valid   (entry_valid),
    .entry_vc      (entry_vc),
    .owed_valid    (owed_valid),
    .owed_vc       (owed_vc),
    .owed_take     (owed_take),
    .event_framing (event_framing),
    .event_overflow(event_overflow)
  );

  // Queue
  gsw_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_enable(write_enable),
    .write_vc    (write_vc),
    .write_data  (write_data),
    .read_enable (read_enable),
    .read_first  (read_first),
    .read_vc     (read_vc),
    .read_store  (read_store),
    .last_read   (last_read),
    .last_tail   (last_tail),
    .last_vc     (last_vc),
    .read_data   (read_data),
    .room        (room),
    .empty       (queue_empty)
  );

  // Route entries and requests
  // Each FIFO keeps only its own phase's fields, so the route entry needs no
  // multiplexing on its way in.
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    localparam logic PHASE = (v / 2) == 1;
    localparam int MIN_LSB = PHASE ? RT_MIN1_LSB : RT_MIN0_LSB;
    localparam int ESC_LSB = PHASE ? RT_ESC1_LSB : RT_ESC0_LSB;

    logic                 push;
    logic                 grant;
    logic                 route_valid;
    logic                 route_ok;
    logic [PORT_W-1:0]    route_escape;

    logic                 pop;

    assign push = entry_valid & (entry_vc == VC_W'(v));
    assign grant = grant_valid & (grant_vc == VC_W'(v));

    // The FIFO pops from a flop because the shift enables fan out to every entry.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pop <= 1'b0;
      end else begin
        pop <= grant;
      end
    end

    if (v % 2 == 0) begin : g_adaptive
      localparam int ENTRY_W = 1 + NUM_PORTS + PORT_W;

      logic [ENTRY_W-1:0]   head_entry;
      logic [NUM_PORTS-1:0] route_mask;

      gsw_route_fifo #(
        .DEPTH(ADAPTIVE_PACKETS),
        .WIDTH(ENTRY_W)
      ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (push),
        .push_entry({lookup_entry[RT_VALID],
                     lookup_entry[MIN_LSB +: NUM_PORTS],
                     lookup_entry[ESC_LSB +: PORT_W]}),
        .pop       (pop),
        .head_valid(route_valid),
        .head_entry(head_entry)
      );

      assign {route_ok, route_mask, route_escape} = head_entry;

      gsw_route_select #(
        .PHASE(PHASE)
      ) u_select (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_port      (in_port),
        .route_valid  (route_valid),
        .route_ok     (route_ok),
        .route_mask   (route_mask),
        .route_escape (route_escape),
        .room_one     (room_one),
        .room_two     (room_two),
        .output_ready (output_ready),
        .grant        (grant),
        .pop          (pop),
        .request_valid(request_valid[v]),
        .request_drop (request_drop[v]),
        .request_port (request_port[v*PORT_W +: PORT_W]),
        .request_vc   (request_vc[v*VC_W +: VC_W]),
        .granted_vc   (granted_vc[v])
      );
    end else begin : g_escape
      localparam int ENTRY_W = 1 + PORT_W;

      logic [ENTRY_W-1:0] head_entry;

      gsw_route_fifo #(
        .DEPTH(ESCAPE_PACKETS),
        .WIDTH(ENTRY_W)
      ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (push),
        .push_entry({lookup_entry[RT_VALID], lookup_entry[ESC_LSB +: PORT_W]}),
        .pop       (pop),
        .head_valid(route_valid),
        .head_entry(head_entry)
      );

      assign {route_ok, route_escape} = head_entry;

      gsw_escape_request #(
        .PHASE(PHASE)
      ) u_request (
        .clk          (clk),
        .rst_n        (rst_n),
        .route_valid  (route_valid),
        .route_ok     (route_ok),
        .route_escape (route_escape),
        .grant        (grant),
        .pop          (pop),
        .request_valid(request_valid[v]),
        .request_drop (request_drop[v]),
        .request_port (request_port[v*PORT_W +: PORT_W]),
        .request_vc   (request_vc[v*VC_W +: VC_W])
      );

      // An escape request cannot change while its packet is at the FIFO head.
      assign granted_vc[v] = request_vc[v*VC_W +: VC_W];
    end
  end

  // Reads, crossbar register and credits
  gsw_read_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant_valid  (grant_valid),
    .grant_vc     (grant_vc),
    .request_drop (request_drop),
    .granted_vc   (granted_vc),
    .read_enable  (read_enable),
    .read_first   (read_first),
    .read_vc      (read_vc),
    .read_store   (read_store),
    .last_read    (last_read),
    .last_tail    (last_tail),
    .last_vc      (last_vc),
    .read_data    (read_data),
    .owed_valid   (owed_valid),
    .owed_vc      (owed_vc),
    .owed_take    (owed_take),
    .xbar_in      (xbar_in),
    .rx_credit    (rx_credit),
    .rx_credit_vc (rx_credit_vc),
    .event_invalid(event_invalid)
  );

  // Receiver ready
  gsw_rx_ready u_ready (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_enable     (port_enable),
    .downstream_ready(downstream_ready),
    .queue_empty     (queue_empty),
    .packet_open     (packet_open),
    .owed_valid      (owed_valid),
    .credit_pending  (rx_credit),
    .rx_ready        (rx_ready),
    .accept_ready    (accept_ready)
  );

  // Link output
  gsw_link_output u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .xbar_out        (xbar_out),
    .tx_valid        (tx_valid),
    .tx_vc           (tx_vc),
    .tx_head         (tx_head),
    .tx_tail         (tx_tail),
    .tx_data         (tx_data),
    .tx_credit       (tx_credit),
    .tx_credit_vc    (tx_credit_vc),
    .tx_ready        (tx_ready),
    .credit_valid    (credit_valid),
    .credit_vc       (credit_vc),
    .downstream_ready(downstream_ready)
  );

endmodule
