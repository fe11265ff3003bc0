// Downstream neighbour of one tile output. Each packet is checked against the
// scoreboard for its route, VC, order and data, and its grant against a model of the
// tile's counters for this output. Credits go back one a cycle, late or held back as a
// run asks, and tx_ready follows the link rules for a neighbour.
module gsw_tb_link_receiver #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_valid,
  input  logic [1:0]   tx_vc,
  input  logic         tx_head,
  input  logic         tx_tail,
  input  logic [127:0] tx_data,
  output logic         tx_credit,
  output logic [1:0]   tx_credit_vc,
  output logic         tx_ready,
  input  logic         rx_ready
);

  import gsw_tb_pkg::*;

  // Credits in the last cycles, to bound the tile's counter from above
  localparam int HISTORY = 5;

  // A head this long after our ready fell was granted after the tile saw it low
  localparam int GRANT_STOP_CYCLES = 10;

  // A grant registered at edge g puts the head on the pins in cycle g + 5
  localparam int GRANT_TO_PINS = 5;
  localparam int PIN_HISTORY = 8;

  bit open = 1'b0;
  int position = 0;
  int out_vc = 0;
  packet_record record = null;
  int stored [REGIONS] = '{0, 0, 0};
  typedef struct {
    int region;
    int vc;
    longint due;
  } pending_credit_t;

  // One queue for all regions, because an array of queues loses updates in Verilator
  pending_credit_t credit_queue [$];
  longint last_due [REGIONS] = '{0, 0, 0};
  int credit_history [HISTORY] = '{-1, -1, -1, -1, -1};
  int next_region = 0;
  int low_edges = 0;
  bit tile_ready_before = 1'b0;
  bit fall_seen = 1'b0;
  longint low_since = 0;
  longint last_head = -1000;

  // Our own reset, and the notice we owe the tile when its ready stayed high through it
  bit in_own_reset = 1'b0;
  bit tile_high_since_reset = 1'b0;
  bit notice_on = 1'b0;
  int high_edges = 0;
  int tile_low_edges = 0;

  // Model of the tile's counters for this output. Edge e sees tx_ready of cycles e - 1 and
  // e - 2 and the credit of cycle e - 1, and the model runs GRANT_TO_PINS cycles behind the
  // pins, so that the grant of each edge is known.
  bit pin_ready [PIN_HISTORY];
  bit pin_credit [PIN_HISTORY];
  int pin_credit_region [PIN_HISTORY];
  bit pin_reset [PIN_HISTORY];
  bit model_armed = 1'b0;
  bit model_loaded = 1'b0;
  int model_count [REGIONS] = '{0, 0, 0};
  longint judged_from = -1;
  bit head_now = 1'b0;
  int head_need = 0;
  int head_region = 0;
  int head_serial = 0;

  initial begin
    tx_credit = 1'b0;
    tx_credit_vc = '0;
    tx_ready = 1'b1;
    tile_loaded[PORT] = 1'b0;
    tile_load_cycle[PORT] = -1;
    for (int region = 0; region < REGIONS; region++) begin
      tile_count[PORT][region] = 0;
      tile_count_low[PORT][region] = 1000;
    end
  end

  // Flits of the packet being received
  int packet_flits = 0;
  int packet_region = 0;
  int packet_vc = 0;

  function automatic void store_flit(int region, int vc);
    int delay;
    longint due;
    pending_credit_t pending;
    stored[region]++;
    if (stored[region] > region_size(region)) begin
      fail($sformatf("port %0d: region %0d overrun, %0d flits held", PORT, region, stored[region]));
    end
    delay = credit_delay_min[PORT] + random_below(credit_delay_max[PORT] - credit_delay_min[PORT] + 1);
    due = cycle + delay;
    if (last_due[region] > due) begin
      due = last_due[region];
    end
    last_due[region] = due;
    pending.region = region;
    pending.vc = vc;
    pending.due = due;
    credit_queue.push_back(pending);
  endfunction

  function automatic int slot(longint at);
    return int'(at % PIN_HISTORY);
  endfunction

  // One edge of the tile's counters: reset, grant check, load, credit and decrement
  function automatic void model_edge(longint edge_cycle, bit granted);
    bit ready_1;
    bit ready_2;
    bit load;
    bit credit;
    int region;
    if (pin_reset[slot(edge_cycle - 1)]) begin
      model_armed = 1'b0;
      model_loaded = 1'b0;
      model_count = '{0, 0, 0};
      return;
    end
    ready_1 = pin_ready[slot(edge_cycle - 1)];
    ready_2 = pin_ready[slot(edge_cycle - 2)];
    if (granted && judged_from >= 0 && edge_cycle > judged_from) begin
      if (!model_loaded) begin
        fail($sformatf("port %0d: packet %0d granted at the edge ending cycle %0d while the counters were not loaded",
                       PORT, head_serial, edge_cycle));
      end else if (model_count[head_region] < head_need) begin
        fail($sformatf("port %0d: packet %0d granted at the edge ending cycle %0d with %0d in the region %0d counter, needs %0d",
                       PORT, head_serial, edge_cycle, model_count[head_region], head_region, head_need));
      end
      if (model_count[head_region] < tile_count_low[PORT][head_region]) begin
        tile_count_low[PORT][head_region] = model_count[head_region];
      end
    end
    load = !model_loaded && ready_1 && ready_2 && model_armed;
    credit = pin_credit[slot(edge_cycle - 1)] && model_loaded;
    if (load) begin
      for (region = 0; region < REGIONS; region++) begin
        model_count[region] = region_size(region);
      end
      tile_load_cycle[PORT] = edge_cycle;
    end else if (credit) begin
      region = pin_credit_region[slot(edge_cycle - 1)];
      if (model_count[region] < region_size(region)) begin
        model_count[region]++;
      end
    end
    if (granted) begin
      model_count[head_region] -= FLITS;
    end
    model_armed = model_armed || !ready_1;
    model_loaded = ready_1 && (model_loaded || load);
  endfunction

  function automatic int recent_credits(int region);
    int total;
    total = 0;
    for (int slot = 0; slot < HISTORY; slot++) begin
      if (credit_history[slot] == region) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic void start_packet();
    int serial;
    int stream;
    int region;
    int bound;
    int phase;
    int expected;
    int candidate;
    serial = serial_of(tx_data);
    open = 1'b1;
    position = 1;
    out_vc = int'(tx_vc);
    record = null;
    head_now = 1'b1;
    head_region = region_of(out_vc);
    head_need = 0;
    head_serial = serial;
    if (!packets.exists(serial)) begin
      fail($sformatf("port %0d: packet %0d leaves but was never accepted, or leaves twice", PORT, serial));
      return;
    end
    record = packets[serial];
    if (!tx_ready && cycle >= low_since + GRANT_STOP_CYCLES) begin
      fail($sformatf("port %0d: packet %0d granted %0d cycles after tx_ready fell", PORT, serial, cycle - low_since));
    end
    if (record.drained) begin
      fail($sformatf("port %0d: packet %0d with an invalid route entry was sent", PORT, serial));
    end
    if (!record.allowed[4 * PORT + out_vc]) begin
      fail($sformatf("port %0d: packet %0d from port %0d VC%0d left on VC%0d, not allowed by its entry %h",
                     PORT, serial, record.in_port, record.in_vc, out_vc,
                     route_shadow[table_of(record.in_port)][record.destination]));
    end

    // Adaptive VCs take the first eligible candidate at or after their pointer
    if (record.in_vc % 2 == 0) begin
      phase = record.in_vc / 2;
      if (record.exact) begin
        expected = -1;
        for (int offset = 0; offset < PORTS; offset++) begin
          candidate = (choice_pointer[record.in_port][phase] + offset) % PORTS;
          if (expected < 0 && record.candidates[candidate]) begin
            expected = candidate;
          end
        end
        if (expected >= 0 && (expected != PORT || out_vc % 2 != 0)) begin
          fail($sformatf("port %0d: packet %0d from port %0d VC%0d left on VC%0d, expected port %0d (pointer %0d, candidates %b)",
                         PORT, serial, record.in_port, record.in_vc, out_vc, expected,
                         choice_pointer[record.in_port][phase], record.candidates));
        end
      end
      choice_pointer[record.in_port][phase] = (PORT + 1) % PORTS;
    end

    if (tx_data !== record.data[0]) begin
      fail($sformatf("port %0d: head of packet %0d corrupted", PORT, serial));
    end

    // Packets of one input VC leave in the order they arrived
    stream = record.in_port * VCS + record.in_vc;
    while (stream_size(stream) > 0 && stream_front(stream) != serial &&
           packets.exists(stream_front(stream)) && packets[stream_front(stream)].drained) begin
      stream_pop(stream);
    end
    if (stream_size(stream) == 0 || stream_front(stream) != serial) begin
      fail($sformatf("port %0d: packet %0d from port %0d VC%0d overtook packet %0d", PORT, serial,
                     record.in_port, record.in_vc, stream_size(stream) > 0 ? stream_front(stream) : -1));
      while (stream_size(stream) > 0 && stream_front(stream) != serial) begin
        stream_pop(stream);
      end
    end
    if (stream_size(stream) > 0) begin
      stream_pop(stream);
    end

    // The tile's counter at the grant can not have exceeded what we have freed
    region = region_of(out_vc);
    head_need = room_needed(record.in_port, record.in_vc, PORT, out_vc);
    head_serial = serial;
    if (tx_ready) begin
      bound = region_size(region) - stored[region] - recent_credits(region);
      if (bound < head_need) begin
        fail($sformatf("port %0d: packet %0d from port %0d VC%0d granted onto VC%0d with at most %0d free",
                       PORT, serial, record.in_port, record.in_vc, out_vc, bound));
      end
    end

    head_latency[serial] = int'(cycle - record.accept_cycle);
    delivered_port[serial] = PORT;
    delivered_vc[serial] = out_vc;
    delivered_from[serial] = record.in_port;
    delivered_cycle[serial] = cycle;
  endfunction

  always @(posedge clk) begin
    int region;
    bit credit_sent;
    int returned_vc;
    int found;
    int keep;
    bit tile_ready;

    // Pins of this cycle for the counter model
    pin_ready[slot(cycle)] = tx_ready === 1'b1;
    pin_credit[slot(cycle)] = tx_credit === 1'b1;
    pin_credit_region[slot(cycle)] = region_of(int'(tx_credit_vc));
    pin_reset[slot(cycle)] = rst_n !== 1'b1;
    head_now = 1'b0;

    if (!armed) begin
      tx_credit <= 1'b0;
      tx_ready <= 1'b1;
    end else begin

      // Packet checks
      if (rst_n !== 1'b1) begin
        low_edges++;
        if (judged_from < 0) begin
          judged_from = cycle;
        end
        if (low_edges == 1) begin
          reset_tx_position[PORT] = tx_valid !== 1'b1 ? -1 : open ? position : 0;
        end
        open = 1'b0;
        record = null;
        if (low_edges >= 4 && tx_valid !== 1'b0) begin
          fail($sformatf("port %0d: tx_valid in reset", PORT));
        end
      end else begin
        low_edges = 0;
        if (tx_valid === 1'b1) begin
          tx_flits[PORT]++;
          if (!open) begin
            last_head = cycle;
            if (tx_head !== 1'b1) begin
              fail($sformatf("port %0d: flit outside a packet", PORT));
            end else begin
              start_packet();
            end
          end else begin
            if (tx_head !== 1'b0) begin
              fail($sformatf("port %0d: head inside a packet", PORT));
            end
            if (tx_tail !== (position == FLITS - 1)) begin
              fail($sformatf("port %0d: tail bit wrong at flit %0d", PORT, position));
            end
            if (int'(tx_vc) != out_vc) begin
              fail($sformatf("port %0d: VC changed inside a packet", PORT));
            end
            if (record != null && tx_data !== record.data[position]) begin
              fail($sformatf("port %0d: packet %0d flit %0d is %h, expected %h", PORT, record.serial,
                             position, tx_data, record.data[position]));
            end
            position++;
            if (position == FLITS) begin
              open = 1'b0;
              if (record != null) begin
                packets.delete(record.serial);
                packets_delivered++;
              end
              record = null;
            end
          end
        end else if (open) begin
          fail($sformatf("port %0d: gap inside an outgoing packet", PORT));
          open = 1'b0;
          record = null;
        end
      end

      // The tile's counters at the edge whose grant is now on the pins
      if (cycle >= PIN_HISTORY) begin
        model_edge(cycle - GRANT_TO_PINS, head_now);
        tile_loaded[PORT] = model_loaded;
        for (int index = 0; index < REGIONS; index++) begin
          tile_count[PORT][index] = model_count[index];
        end
      end

      // Our own reset loses what we hold and the credits for it
      if (neighbour_reset[PORT]) begin
        stored = '{0, 0, 0};
        credit_queue.delete();
        last_due = '{0, 0, 0};
      end

      // Store every flit that arrives and queue its credit. A packet cut by the tile's reset is
      // completed with filler, as our input stage would, and takes its five slots.
      if (tx_valid === 1'b1 && !neighbour_reset[PORT]) begin
        packet_flits = tx_head === 1'b1 ? 1 : packet_flits + 1;
        packet_region = region_of(int'(tx_vc));
        packet_vc = int'(tx_vc);
        store_flit(packet_region, packet_vc);
        if (packet_flits >= FLITS) begin
          packet_flits = 0;
        end
      end else if (rst_n !== 1'b1 && packet_flits > 0 && !neighbour_reset[PORT]) begin
        for (int filler = packet_flits; filler < FLITS; filler++) begin
          store_flit(packet_region, packet_vc);
        end
        packet_flits = 0;
      end else if (neighbour_reset[PORT]) begin
        packet_flits = 0;
      end

      // Return one credit a cycle
      credit_sent = 1'b0;
      for (int slot = HISTORY - 1; slot > 0; slot--) begin
        credit_history[slot] = credit_history[slot - 1];
      end
      credit_history[0] = -1;
      if (neighbour_reset[PORT]) begin
        credit_sent = 1'b0;
      end else if (extra_credit_at[PORT] == cycle + 1) begin
        tx_credit <= 1'b1;
        tx_credit_vc <= 2'(extra_credit_vc[PORT]);
        credit_sent = 1'b1;
      end else if (extra_credits[PORT] > 0) begin
        extra_credits[PORT]--;
        tx_credit <= 1'b1;
        tx_credit_vc <= 2'(extra_credit_vc[PORT]);
        credit_sent = 1'b1;
      end else begin
        for (int step = 0; step < REGIONS; step++) begin
          region = (next_region + step) % REGIONS;

          // A lingering downstream keeps one flit of each region while packets keep coming
          keep = hold_flits[PORT][region];
          if (linger_cycles[PORT] > 0 && cycle - last_head < linger_cycles[PORT] && keep < 1) begin
            keep = 1;
          end
          if (!credit_sent && stored[region] > keep) begin
            found = -1;
            foreach (credit_queue[index]) begin
              if (found < 0 && credit_queue[index].region == region) begin
                found = index;
              end
            end
            if (found >= 0 && credit_queue[found].due <= cycle) begin
              returned_vc = credit_queue[found].vc;
              credit_queue.delete(found);
              tx_credit <= 1'b1;
              tx_credit_vc <= 2'(returned_vc);
              stored[region] = stored[region] - 1;
              credit_history[0] = region;
              credit_sent_at[credit_key(cycle, PORT, region)] = 1'b1;
              next_region = (region + 1) % REGIONS;
              credit_sent = 1'b1;
            end
          end
        end
      end
      if (!credit_sent) begin
        tx_credit <= 1'b0;
        tx_credit_vc <= 2'(random32());
      end

      // Ready. We drop it when the tile's ready falls, the end of a notice included, and raise
      // it after the quiet time once empty. A rise is kept out of the end of the tile's reset
      // and the two edges after it, where the tile takes its first samples of our ready. A
      // reset lasts at least 8 cycles, so a rise in its first four edges is well clear of that.
      tile_ready = rx_ready === 1'b1;
      if (tile_ready_before && !tile_ready) begin
        fall_seen = 1'b1;
      end
      tile_ready_before = tile_ready;
      high_edges = rst_n === 1'b1 ? high_edges + 1 : 0;
      tile_low_edges = rst_n === 1'b1 ? 0 : tile_low_edges + 1;
      if (neighbour_reset[PORT] && !in_own_reset) begin
        tile_high_since_reset = 1'b1;
      end
      in_own_reset = neighbour_reset[PORT];
      tile_high_since_reset = tile_high_since_reset && tile_ready;
      if (ready_mode[PORT] == READY_HIGH) begin
        // A neighbour that ignores the tile's ready, so that its notices repeat
        tx_ready <= 1'b1;
        fall_seen = 1'b0;
      end else if (notice_on) begin
        // Our notice is high for exactly one cycle
        tx_ready <= 1'b0;
        low_since = cycle;
        notice_on = 1'b0;
        fall_seen = 1'b0;
      end else if (in_own_reset || ready_mode[PORT] == READY_LOW || fall_seen ||
                   (cycle + 1 >= ready_low_from[PORT] && cycle + 1 <= ready_low_until[PORT])) begin
        if (tx_ready) begin
          low_since = cycle;
        end
        tx_ready <= 1'b0;
        fall_seen = 1'b0;
      end else if (!tx_ready && cycle - low_since >= QUIET_CYCLES && stored[0] + stored[1] + stored[2] == 0 &&
                   (high_edges >= 3 || (tile_low_edges > 0 && tile_low_edges <= 4))) begin
        // After our own reset with the tile's ready high throughout, a notice instead of a rise
        tx_ready <= 1'b1;
        notice_on = tile_high_since_reset;
      end
    end

    for (int index = 0; index < REGIONS; index++) begin
      stored_flits[PORT][index] = stored[index];
    end
    pending_credits[PORT] = stored[0] + stored[1] + stored[2];
  end

endmodule
