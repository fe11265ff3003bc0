// VC and switch allocator with the output credit counters.
// Each cycle every input picks, round robin, one VC whose request can go now (the output is free
// and ready and its counter for the out VC holds the room the bubble rule asks), and every output
// then picks, round robin, one of the inputs that chose it. Grant, counter decrement and the new
// room flags are all registered at the same edge, so the next cycle's compare sees the new count.
// On a ring output, an entering request that has waited too long pauses the continuing requests
// into its region, through the registered room flag for one packet, until an entering packet is
// granted there. The next pause then waits for a continuing packet to be granted into the region.
module gsw_allocator
  import gsw_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_PORTS*NUM_VCS-1:0]        request_valid,
  input  logic [NUM_PORTS*NUM_VCS-1:0]        request_drop,
  input  logic [NUM_PORTS*NUM_VCS*PORT_W-1:0] request_port,
  input  logic [NUM_PORTS*NUM_VCS*VC_W-1:0]   request_vc,
  input  logic [NUM_PORTS-1:0]                credit_valid,
  input  logic [NUM_PORTS*VC_W-1:0]           credit_vc,
  input  logic [NUM_PORTS-1:0]                downstream_ready,
  output logic [NUM_PORTS-1:0]                grant_valid,
  output logic [NUM_PORTS*VC_W-1:0]           grant_vc,
  output logic [NUM_PORTS-1:0]                select_valid,
  output logic [NUM_PORTS*NUM_PORTS-1:0]      select_onehot,
  output logic [NUM_PORTS-1:0]                room_one,
  output logic [NUM_PORTS-1:0]                room_two,
  output logic [NUM_PORTS-1:0]                output_ready,
  output logic [NUM_PORTS-1:0]                credit_overflow
);

  localparam int REQUESTS = NUM_PORTS * NUM_VCS;
  localparam logic [2:0] HOLD_CYCLES = 3'(PACKET_FLITS - 1);
  localparam int ENTRY_WAIT_LIMIT = 32;
  localparam int ENTRY_WAIT_RESTART = 24;
  localparam int ENTRY_IDLE_LIMIT = 8;
  localparam int ENTRY_PAUSE_LIMIT = 64;

  function automatic logic [PORT_W-1:0] port_index(input logic [NUM_PORTS-1:0] one_hot);
    port_index = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      port_index = port_index | (one_hot[k] ? PORT_W'(k) : '0);
    end
  endfunction

  function automatic logic [VC_W-1:0] vc_index(input logic [NUM_VCS-1:0] one_hot);
    vc_index = '0;
    for (int k = 0; k < NUM_VCS; k++) begin
      vc_index = vc_index | (one_hot[k] ? VC_W'(k) : '0);
    end
  endfunction

  // Output state
  logic [NUM_PORTS-1:0] ready_q;
  logic [NUM_PORTS-1:0] armed_q;
  logic [NUM_PORTS-1:0] loaded_q;
  logic [NUM_PORTS-1:0] reload;
  logic [NUM_PORTS-1:0] output_granted;
  logic [NUM_PORTS-1:0] output_open;
  logic [NUM_PORTS-1:0] fit_one_q [3];
  logic [NUM_PORTS-1:0] fit_two_q [3];
  logic [NUM_PORTS-1:0] output_request [NUM_PORTS];
  logic [NUM_PORTS-1:0] winner [NUM_PORTS];
  logic [2:0]           output_hold_q [NUM_PORTS];

  // Input state
  logic [NUM_PORTS-1:0] input_free_q;
  logic [NUM_PORTS-1:0] input_granted;
  logic [NUM_PORTS-1:0] pick_drop;
  logic [NUM_PORTS-1:0] pick_entering;
  logic [NUM_PORTS-1:0] pick_class [3];
  logic [NUM_VCS-1:0]   pick [NUM_PORTS];
  logic [NUM_PORTS-1:0] won_by_input [NUM_PORTS];

  // Request qualification
  logic [REQUESTS-1:0]  eligible;
  logic [REQUESTS-1:0]  entering;
  logic [REQUESTS-1:0]  escape_one_vc;
  logic [REQUESTS-1:0]  escape_three_vc;
  logic [NUM_PORTS-1:0] port_hit [REQUESTS];
  logic [2:0]           region_hit [REQUESTS];

  // Registered grants, which also move the round-robin pointers
  logic [NUM_PORTS-1:0] granted_1_q;
  logic [PORT_W-1:0]    input_1_q [NUM_PORTS];

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input
    for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
      localparam int R = NUM_VCS * i + v;

      logic [PORT_W-1:0] port;
      logic [VC_W-1:0]   out_vc;
      logic              two;
      logic              room;

      assign port = request_port[PORT_W*R +: PORT_W];
      assign out_vc = request_vc[VC_W*R +: VC_W];
      assign two = needs_two_packets(PORT_W'(i), VC_W'(v), port, out_vc);

      // Out VC 1 and 3 have private regions, 0 and 2 share one
      always_comb begin
        if (!out_vc[0]) begin
          room = two ? fit_two_q[0][port] : fit_one_q[0][port];
        end else if (!out_vc[1]) begin
          room = two ? fit_two_q[1][port] : fit_one_q[1][port];
        end else begin
          room = two ? fit_two_q[2][port] : fit_one_q[2][port];
        end
      end

      assign eligible[R] = request_valid[R] & input_free_q[i] & (request_drop[R] | room);
      assign entering[R] = request_valid[R] & two;
      assign escape_one_vc[R] = out_vc == 2'd1;
      assign escape_three_vc[R] = out_vc == 2'd3;
      assign region_hit[R] = {escape_three_vc[R], escape_one_vc[R], !out_vc[0]};

      for (genvar o = 0; o < NUM_PORTS; o++) begin : g_hit
        assign port_hit[R][o] = !request_drop[R] && (port == PORT_W'(o));
      end
    end

    // Stage 1: one VC per input
    // A granted input is not free in the next cycle, so its pointer can
    // move then, from the registered grant.
    gsw_round_robin_late #(
      .N(NUM_VCS)
    ) u_vc_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .request    (eligible[NUM_VCS*i +: NUM_VCS]),
      .advance    (grant_valid[i]),
      .last_winner(grant_vc[VC_W*i +: VC_W]),
      .grant      (pick[i])
    );

    assign pick_drop[i] = |(pick[i] & request_drop[NUM_VCS*i +: NUM_VCS]);
    assign pick_entering[i] = |(pick[i] & entering[NUM_VCS*i +: NUM_VCS]);
    assign pick_class[1][i] = |(pick[i] & escape_one_vc[NUM_VCS*i +: NUM_VCS]);
    assign pick_class[2][i] = |(pick[i] & escape_three_vc[NUM_VCS*i +: NUM_VCS]);
    assign pick_class[0][i] = !pick_class[1][i] && !pick_class[2][i];

    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_route
      logic [NUM_VCS-1:0] to_output;

      for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc_hit
        assign to_output[v] = port_hit[NUM_VCS*i+v][o];
      end

      assign output_request[o][i] = |(pick[i] & to_output);
      assign won_by_input[i][o] = winner[o][i];
    end

    // A drop is granted without an output
    assign input_granted[i] = pick_drop[i] | (|won_by_input[i]);
  end

  // Stage 2: one input per output
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    logic [VC_W-1:0] returned_vc;
    logic            counted;
    logic [2:0]      overflow;

    // A granted output is closed in the next cycle, so its pointer can
    // move then, from the registered grant.
    gsw_round_robin_late #(
      .N(NUM_PORTS)
    ) u_input_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .request    (output_request[o]),
      .advance    (granted_1_q[o]),
      .last_winner(input_1_q[o]),
      .grant      (winner[o])
    );

    assign output_granted[o] = |output_request[o];

    // Next cycle's room flags carry the busy window and the loaded counters, so
    // that the requests see one registered bit per output, region and need. A
    // grant always closes the output, which keeps the decrement off that path.
    assign output_open[o] = !output_granted[o] && (output_hold_q[o] <= 3'd1) && downstream_ready[o] &&
                            (loaded_q[o] || reload[o]);

    // Credits only count while the counters are loaded
    assign returned_vc = credit_vc[VC_W*o +: VC_W];
    assign counted = credit_valid[o] && loaded_q[o];

    // Region counters: shared pool, VC1, VC3
    for (genvar c = 0; c < 3; c++) begin : g_region
      localparam int FULL = (c == 0) ? SHARED_SLOTS : ESCAPE_SLOTS;
      localparam int WIDTH = $clog2(FULL + 1);
      localparam logic [WIDTH-1:0] FULL_COUNT = WIDTH'(FULL);
      localparam logic [WIDTH-1:0] PACKET = WIDTH'(PACKET_FLITS);
      localparam logic [WIDTH-1:0] TWO_PACKETS = WIDTH'(2 * PACKET_FLITS);

      logic             credit;
      logic             take;
      logic             entry_take;
      logic             at_full;
      logic             pause_next;
      logic             room_two_q;
      logic [WIDTH-1:0] count_q;
      logic [WIDTH-1:0] after_take;
      logic [WIDTH-1:0] after_credit;
      logic [WIDTH-1:0] kept;

      if (c == 0) begin : g_shared_credit
        assign credit = counted && !returned_vc[0];
      end else begin : g_escape_credit
        assign credit = counted && returned_vc[0] && (returned_vc[1] == (c == 2));
      end

      // A credit at a full counter is dropped and flagged, even in a grant cycle
      assign take = |(winner[o] & pick_class[c]);
      assign entry_take = |(winner[o] & pick_class[c] & pick_entering);
      assign at_full = count_q == FULL_COUNT;
      assign after_take = count_q - PACKET + WIDTH'(credit && !at_full);
      assign after_credit = (credit && !at_full) ? count_q + 1'b1 : count_q;
      assign kept = reload[o] ? FULL_COUNT : after_credit;
      assign overflow[c] = credit && at_full;

      // The count alone, for the entry wait
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          room_two_q <= 1'b0;
        end else begin
          room_two_q <= take ? (after_take >= TWO_PACKETS) : (kept >= TWO_PACKETS);
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count_q <= '0;
          fit_one_q[c][o] <= 1'b0;
          fit_two_q[c][o] <= 1'b0;
        end else begin
          count_q <= take ? after_take : kept;
          fit_one_q[c][o] <= output_open[o] && (kept >= PACKET) && !pause_next;
          fit_two_q[c][o] <= output_open[o] && (kept >= TWO_PACKETS);
        end
      end

      // Entry pause
      // The wait and the pause come from registers and the registered
      // requests, credits and grants alone, so the pause reaches the
      // continuing requests through fit_one_q and adds nothing to the grant loop.
      if (is_ring_port(PORT_W'(o))) begin : g_entry
        logic       present;
        logic       waiting;
        logic       idle_done;
        logic       timed_out;
        logic       pause_q;
        logic       entry_taken_q;
        logic       continuing_taken_q;
        logic       continuing_owed_q;
        logic [5:0] wait_count_q;
        logic [2:0] idle_count_q;
        logic [5:0] pause_timer_q;

        // Busy inputs count as well, since an input that keeps sending on
        // its other VCs would otherwise clear the wait at each grant.
        // An entering request with room that only lost arbitration keeps the
        // pause alive without counting as waiting.
        always_comb begin
          present = 1'b0;
          for (int r = 0; r < REQUESTS; r++) begin
            present = present | (entering[r] && port_hit[r][o] && region_hit[r][c]);
          end
        end

        assign waiting = present && !room_two_q;
        assign idle_done = !present && (idle_count_q == 3'(ENTRY_IDLE_LIMIT - 1));
        assign timed_out = !credit && (pause_timer_q == 6'(ENTRY_PAUSE_LIMIT - 1));

        always_comb begin
          if (!loaded_q[o] || idle_done || entry_taken_q) begin
            pause_next = 1'b0;
          end else if (pause_q) begin
            pause_next = !timed_out;
          end else begin
            pause_next = waiting && !continuing_owed_q && (wait_count_q >= 6'(ENTRY_WAIT_LIMIT - 1));
          end
        end

        always_ff @(posedge clk) begin
          if (!rst_n || !loaded_q[o]) begin
            pause_q <= 1'b0;
            entry_taken_q <= 1'b0;
            continuing_taken_q <= 1'b0;
            continuing_owed_q <= 1'b0;
            wait_count_q <= '0;
            idle_count_q <= '0;
            pause_timer_q <= '0;
          end else begin
            pause_q <= pause_next;
            entry_taken_q <= entry_take;
            continuing_taken_q <= take && !entry_take;

            // After a pause, continuing traffic gets one packet in first
            if (pause_q && !pause_next) begin
              continuing_owed_q <= 1'b1;
            end else if (continuing_taken_q) begin
              continuing_owed_q <= 1'b0;
            end

            if (present) begin
              idle_count_q <= '0;
            end else if (!idle_done) begin
              idle_count_q <= idle_count_q + 3'd1;
            end

            // A pause that times out leaves the wait close to its limit
            if (idle_done || entry_taken_q) begin
              wait_count_q <= '0;
            end else if (pause_q && !pause_next) begin
              wait_count_q <= 6'(ENTRY_WAIT_RESTART);
            end else if (waiting && (wait_count_q != 6'(ENTRY_WAIT_LIMIT))) begin
              wait_count_q <= wait_count_q + 6'd1;
            end

            // Pause timer: cycles since the pause began or the last credit
            if (!pause_q || credit) begin
              pause_timer_q <= '0;
            end else begin
              pause_timer_q <= pause_timer_q + 6'd1;
            end
          end
        end
      end else begin : g_no_entry
        assign pause_next = 1'b0;
      end

      // Only the shared pool is broadcast to route selection
      if (c == 0) begin : g_broadcast
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            room_one[o] <= 1'b0;
            room_two[o] <= 1'b0;
          end else begin
            room_one[o] <= take ? (after_take >= PACKET) : (kept >= PACKET);
            room_two[o] <= take ? (after_take >= TWO_PACKETS) : (kept >= TWO_PACKETS);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_overflow[o] <= 1'b0;
      end else begin
        credit_overflow[o] <= |overflow;
      end
    end
  end

  assign output_ready = ready_q;

  // Busy windows: the next grant of an input or output comes five edges later
  logic [2:0] input_hold_q [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_hold
    // Counters load when ready has been high for two samples after a low one
    // since reset. A one-cycle notice never loads them, and neither does a
    // ready that stayed high through our reset, since the downstream may still
    // hold flits that we sent before it.
    assign reload[p] = downstream_ready[p] && ready_q[p] && armed_q[p] && !loaded_q[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        output_hold_q[p] <= '0;
        input_hold_q[p] <= '0;
        input_free_q[p] <= 1'b1;
        ready_q[p] <= 1'b0;
        armed_q[p] <= 1'b0;
        loaded_q[p] <= 1'b0;
      end else begin
        ready_q[p] <= downstream_ready[p];
        armed_q[p] <= armed_q[p] || !downstream_ready[p];
        loaded_q[p] <= downstream_ready[p] && (loaded_q[p] || reload[p]);

        if (output_granted[p]) begin
          output_hold_q[p] <= HOLD_CYCLES;
        end else if (output_hold_q[p] != 3'd0) begin
          output_hold_q[p] <= output_hold_q[p] - 3'd1;
        end

        if (input_granted[p]) begin
          input_hold_q[p] <= HOLD_CYCLES;
        end else if (input_hold_q[p] != 3'd0) begin
          input_hold_q[p] <= input_hold_q[p] - 3'd1;
        end
        input_free_q[p] <= !input_granted[p] && (input_hold_q[p] <= 3'd1);
      end
    end
  end

  // Grants to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= input_granted;
    end
  end

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_grant_vc
    always_ff @(posedge clk) begin
      grant_vc[VC_W*i +: VC_W] <= vc_index(pick[i]);
    end
  end

  // Crossbar select: the grant delayed two edges, then held for the packet.
  // The select leaves one-hot, so the crossbar is a plain AND-OR per bit.
  logic [NUM_PORTS-1:0] granted_2_q;
  logic [PORT_W-1:0]    input_2_q [NUM_PORTS];
  logic [2:0]           select_hold_q [NUM_PORTS];

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_select
    always_ff @(posedge clk) begin
      input_1_q[o] <= port_index(winner[o]);
      input_2_q[o] <= input_1_q[o];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granted_1_q[o] <= 1'b0;
        granted_2_q[o] <= 1'b0;
        select_valid[o] <= 1'b0;
        select_onehot[NUM_PORTS*o +: NUM_PORTS] <= '0;
        select_hold_q[o] <= '0;
      end else begin
        granted_1_q[o] <= output_granted[o];
        granted_2_q[o] <= granted_1_q[o];

        if (granted_2_q[o]) begin
          select_valid[o] <= 1'b1;
          select_onehot[NUM_PORTS*o +: NUM_PORTS] <= NUM_PORTS'(1) << input_2_q[o];
          select_hold_q[o] <= HOLD_CYCLES;
        end else if (select_hold_q[o] != 3'd0) begin
          select_hold_q[o] <= select_hold_q[o] - 3'd1;
        end else begin
          select_valid[o] <= 1'b0;
          select_onehot[NUM_PORTS*o +: NUM_PORTS] <= '0;
        end
      end
    end
  end

endmodule
