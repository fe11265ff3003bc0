// Output choice and allocator request of one adaptive VC.
// Every cycle the head packet's minimal candidates are filtered by the broadcast
// ready and room levels, and the first eligible port at or after a rotating pointer
// is requested. With no eligible candidate the packet falls back to the escape VC of
// its phase. The request register holds the choice made in the previous cycle.
module gsw_route_select #(
  parameter logic PHASE = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [gsw_pkg::PORT_W-1:0]    in_port,

  input  logic                          route_valid,
  input  logic                          route_ok,
  input  logic [gsw_pkg::NUM_PORTS-1:0] route_mask,
  input  logic [gsw_pkg::PORT_W-1:0]    route_escape,

  input  logic [gsw_pkg::NUM_PORTS-1:0] room_one,
  input  logic [gsw_pkg::NUM_PORTS-1:0] room_two,
  input  logic [gsw_pkg::NUM_PORTS-1:0] output_ready,
  input  logic                          grant,
  input  logic                          pop,

  output logic                          request_valid,
  output logic                          request_drop,
  output logic [gsw_pkg::PORT_W-1:0]    request_port,
  output logic [gsw_pkg::VC_W-1:0]      request_vc,
  output logic [gsw_pkg::VC_W-1:0]      granted_vc
);

  import gsw_pkg::*;

  localparam logic [VC_W-1:0] IN_VC = {PHASE, 1'b0};

  logic [PORT_W-1:0]    pointer_q;
  logic [NUM_PORTS-1:0] base_ok;
  logic [NUM_PORTS-1:0] eligible;
  logic [NUM_PORTS-1:0] pick;
  logic [NUM_PORTS-1:0] global_ports;

  // Eligibility before the route entry
  // Only this part depends on the room levels. The route entry may arrive late in
  // the cycle, straight from the route table, so it only meets the last gates below.
  for (genvar c = 0; c < NUM_PORTS; c++) begin : g_candidate
    localparam logic [PORT_W-1:0] PORT = PORT_W'(c);
    localparam logic [VC_W-1:0] OUT_VC = {PHASE | is_global_port(PORT), 1'b0};

    logic need_two;
    logic [NUM_PORTS-1:0] ahead;

    assign need_two = needs_two_packets(in_port, IN_VC, PORT, OUT_VC);
    assign base_ok[c] = output_ready[c] & (need_two ? room_two[c] : room_one[c]);
    assign global_ports[c] = is_global_port(PORT);

    // Ports that come before this one in the order starting at the pointer
    for (genvar d = 0; d < NUM_PORTS; d++) begin : g_ahead
      assign ahead[d] = (PORT_W'(d) - pointer_q) < (PORT - pointer_q);
    end

    assign pick[c] = eligible[c] & !(|(eligible & ahead));
  end

  assign eligible = route_mask & base_ok;

  // Choice
  logic              found;
  logic [PORT_W-1:0] pick_port;
  logic [PORT_W-1:0] port;
  logic              out_global;
  logic              load;

  always_comb begin
    pick_port = '0;
    for (int c = 0; c < NUM_PORTS; c++) begin
      if (pick[c]) begin
        pick_port = pick_port | PORT_W'(c);
      end
    end
  end

  assign found = |eligible;
  assign port = found ? pick_port : route_escape;
  assign out_global = found ? |(pick & global_ports) : is_global_port(route_escape);

  // Request register
  // The granted packet leaves the FIFO head one cycle after the grant, so its
  // request is held off for those two cycles.
  assign load = route_valid & !grant & !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_drop <= 1'b0;
      request_port <= '0;
      request_vc <= '0;
    end else begin
      request_valid <= load;
      request_drop <= load & !route_ok;
      request_port <= load ? port : '0;
      request_vc <= load ? {PHASE | out_global, !found} : '0;
    end
  end

  // Granted request
  // A grant answers the request of the cycle before, and the register may have
  // chosen again since, so the previous request is kept for the flit VC.
  logic [PORT_W-1:0] previous_port_q;

  always_ff @(posedge clk) begin
    previous_port_q <= request_port;
    granted_vc <= request_vc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if (grant & !request_drop) begin
      pointer_q <= previous_port_q + PORT_W'(1);
    end
  end

endmodule
