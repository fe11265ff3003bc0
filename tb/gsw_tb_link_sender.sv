// Upstream neighbour of one tile input. It sends packets under credit counters kept
// the way the tile's allocator keeps them, and plays directed items with framing
// faults. A second process models the tile's input stage from the pins alone: which
// flits are accepted, what each stored packet holds and which credits are owed.
module gsw_tb_link_sender #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         rx_valid,
  output logic [1:0]   rx_vc,
  output logic         rx_head,
  output logic         rx_tail,
  output logic [127:0] rx_data,
  input  logic         rx_credit,
  input  logic [1:0]   rx_credit_vc,
  input  logic         rx_ready,
  input  logic         tx_ready
);

  import gsw_tb_pkg::*;

  typedef struct packed {
    logic         valid;
    logic         head;
    logic         tail;
    logic [1:0]   vc;
    logic [127:0] data;
    logic         eager;
  } script_flit_t;

  script_flit_t script [$];
  bit holding_head = 1'b0;
  int credits [REGIONS] = '{0, 0, 0};
  bit ready_seen = 1'b0;
  int eager_region = 0;

  initial begin
    rx_valid = 1'b0;
    rx_vc = '0;
    rx_head = 1'b0;
    rx_tail = 1'b0;
    rx_data = '0;
  end

  function automatic void build_packet(send_item item);
    script_flit_t flit;
    item.sent_cycle = cycle;
    item.serial = next_serial;
    next_serial++;
    for (int position = 0; position < item.flits; position++) begin
      if (position == item.gap_before) begin
        for (int gap = 0; gap < item.gap_cycles; gap++) begin
          script.push_back('0);
        end
      end
      flit = '0;
      flit.valid = 1'b1;
      flit.head = (position == 0);
      flit.tail = (item.tail_at >= 0) ? (position == item.tail_at) : (position == FLITS - 1);
      if (item.drop_tail && position == item.flits - 1) begin
        flit.tail = 1'b0;
      end
      flit.vc = 2'(item.vc);
      if (position == item.wrong_vc_at) begin
        flit.vc = 2'(item.vc ^ 2);
      end
      flit.data = flit_data(item.serial, PORT, item.vc, position, item.destination);
      flit.eager = item.eager && position == 0;
      script.push_back(flit);
    end
  endfunction

  function automatic void build_stray(send_item item);
    script_flit_t flit;
    item.serial = next_serial;
    next_serial++;
    for (int position = 1; position <= item.count; position++) begin
      flit = '0;
      flit.valid = 1'b1;
      flit.tail = (position == item.count);
      flit.vc = 2'(item.vc);
      flit.data = flit_data(item.serial, PORT, item.vc, position, item.destination);
      script.push_back(flit);
    end
  endfunction

  function automatic send_item random_packet(bit ready_now);
    send_item item;
    int choices [$];
    if (!ready_now) begin
      return null;
    end
    for (int vc = 0; vc < VCS; vc++) begin
      if (traffic_vcs[PORT][vc] && credits[region_of(vc)] >= FLITS) begin
        choices.push_back(vc);
      end
    end
    if (choices.size() == 0) begin
      return null;
    end
    item = new();
    item.vc = choices[random_below(choices.size())];
    if (traffic[PORT] == TRAFFIC_FIXED) begin
      item.destination = fixed_destination[PORT];
    end else begin
      item.destination = destination_first[PORT] + random_below(destination_count[PORT]);
    end
    return item;
  endfunction

  // Flit source and credit counters
  always @(posedge clk) begin
    bit ready_now;
    int region;
    int waiting;
    send_item item;
    send_item head_item;
    script_flit_t flit;

    ready_now = armed && rst_n === 1'b1 && rx_ready === 1'b1;

    // Counters reload when ready rises, like the tile's own allocator
    if (ready_now && !ready_seen) begin
      credits[0] = SHARED_ROOM;
      credits[1] = ESCAPE_ROOM;
      credits[2] = ESCAPE_ROOM;
    end else if (ready_seen && rx_credit === 1'b1) begin
      region = region_of(int'(rx_credit_vc));
      credits[region] += 1;
      if (credits[region] > region_size(region)) begin
        fail($sformatf("port %0d: credit beyond the size of region %0d", PORT, region));
        credits[region] = region_size(region);
      end
    end
    ready_seen = ready_now;

    // An eager head is presented until the tile takes it
    if (holding_head && ready_now) begin
      holding_head = 1'b0;
      credits[eager_region] -= FLITS;
    end

    if (!holding_head) begin
      if (script.size() == 0 && armed) begin
        item = null;
        waiting = next_item(PORT);
        if (waiting >= 0) begin
          head_item = send_queue[waiting];
          if (cycle >= head_item.start_cycle) begin
            case (head_item.kind)
              ITEM_IDLE: begin
                item = head_item;
                send_queue.delete(waiting);
                for (int gap = 0; gap < item.count; gap++) begin
                  script.push_back('0);
                end
                item.sent = 1'b1;
              end
              ITEM_STRAY: begin
                item = head_item;
                send_queue.delete(waiting);
                build_stray(item);
                item.sent = 1'b1;
              end
              default: begin
                if (head_item.forced || head_item.eager ||
                    (ready_now && credits[region_of(head_item.vc)] >= FLITS)) begin
                  item = head_item;
                  send_queue.delete(waiting);
                  build_packet(item);
                  item.sent = 1'b1;
                  if (item.eager) begin
                    eager_region = region_of(item.vc);
                  end else if (!item.forced) begin
                    region = region_of(item.vc);
                    credits[region] -= FLITS;
                  end
                end
              end
            endcase
          end
        end else if (traffic[PORT] != TRAFFIC_OFF) begin
          item = random_packet(ready_now && (send_percent[PORT] >= 100 || random_below(100) < send_percent[PORT]));
          if (item != null) begin
            build_packet(item);
            region = region_of(item.vc);
            credits[region] -= FLITS;
          end
        end
      end

      if (script.size() > 0) begin
        flit = script.pop_front();
        holding_head = flit.eager;
      end else begin
        flit = '0;
      end
      rx_valid <= flit.valid;
      if (flit.valid) begin
        rx_vc <= flit.vc;
        rx_head <= flit.head;
        rx_tail <= flit.tail;
        rx_data <= flit.data;
      end else begin
        // Idle lines carry noise, which the tile must ignore
        rx_vc <= 2'(random32());
        rx_head <= random32() % 2 == 0;
        rx_tail <= random32() % 2 == 0;
        rx_data <= random128();
      end
    end

    for (int region = 0; region < REGIONS; region++) begin
      sender_credits[PORT][region] = credits[region];
    end
    sender_busy[PORT] = holding_head || script.size() > 0 || next_item(PORT) >= 0;
  end

  // Input stage model
  bit open = 1'b0;
  bit filling = 1'b0;
  bit dropping = 1'b0;
  bit flagged = 1'b0;
  int position = 0;
  int open_vc = 0;
  packet_record record = null;
  int occupancy [REGIONS] = '{0, 0, 0};
  int low_edges = 0;
  int ready_low_cycles = 0;
  bit ready_before = 1'b0;
  bit tx_ready_before = 1'b0;
  longint tx_fall_check_from = 0;
  longint tx_fall_check_until = 0;

  // A malformed packet counts once, at its first fault, and every stray flit once
  function automatic void framing_event();
    framing_count[PORT]++;
    framing_error[PORT] = 1'b1;
    framing_event_cycle[PORT] = cycle;
  endfunction

  function automatic void packet_fault();
    if (!flagged) begin
      framing_event();
    end
    flagged = 1'b1;
  endfunction

  function automatic void write_position(logic [127:0] data);
    if (record != null) begin
      record.data[position] = data;
    end
    position++;
    if (position == FLITS) begin
      open = 1'b0;
      filling = 1'b0;
      record = null;
    end
  endfunction

  function automatic void accept_head(logic [1:0] vc, logic [127:0] data);
    int region;
    logic [63:0] entry;
    region = region_of(int'(vc));
    if (occupancy[region] + FLITS > region_size(region)) begin
      if (!overflow_allowed[PORT]) begin
        fail($sformatf("port %0d: the bench sent a head beyond the tile's room", PORT));
      end
      overflow_error[PORT] = 1'b1;
      dropping = 1'b1;
      return;
    end
    occupancy[region] += FLITS;
    credits_expected[PORT][vc] += FLITS;
    record = new();
    record.serial = serial_of(data);
    record.in_port = PORT;
    record.in_vc = int'(vc);
    record.destination = int'(data[7:0]);
    record.accept_cycle = cycle;
    accepted_at[record.serial] = cycle;
    entry = route_shadow[table_of(PORT)][data[7:0]];
    record.drained = !entry[63];
    record.allowed = allowed_outputs(entry, int'(vc));
    record.exact = exact_choice[PORT] && vc[0] == 1'b0;
    record.candidates = vc[1] ? entry[23:16] : entry[7:0];
    if (route_pending_valid[table_of(PORT)][data[7:0]]) begin
      record.allowed |= allowed_outputs(route_pending[table_of(PORT)][data[7:0]], int'(vc));
    end
    record.data[0] = data;
    if (packets.exists(record.serial)) begin
      fail($sformatf("port %0d: packet serial %0d accepted twice", PORT, record.serial));
    end
    packets[record.serial] = record;
    stream_push(PORT * VCS + int'(vc), record.serial);
    if (record.drained) begin
      invalid_count[PORT]++;
      invalid_error[PORT] = 1'b1;
    end
    open = 1'b1;
    filling = 1'b0;
    dropping = 1'b0;
    flagged = 1'b0;
    open_vc = int'(vc);
    position = 1;
  endfunction

  always @(posedge clk) begin
    bit accepted;
    int vc;
    int region;

    if (rst_n !== 1'b1) begin
      low_edges++;
      if (low_edges == 1) begin
        reset_rx_position[PORT] = rx_valid !== 1'b1 ? -1 : (open && rx_head !== 1'b1) ? position : 0;
      end
      open = 1'b0;
      filling = 1'b0;
      dropping = 1'b0;
      record = null;
      occupancy = '{0, 0, 0};
      ready_low_cycles = 0;
      ready_before = 1'b0;
      tx_fall_check_until = 0;
      if (armed && low_edges >= 4) begin
        if (rx_ready !== 1'b0) begin
          fail($sformatf("port %0d: rx_ready not low in reset", PORT));
        end
        if (rx_credit !== 1'b0) begin
          fail($sformatf("port %0d: rx_credit in reset", PORT));
        end
      end
    end else if (armed) begin
      low_edges = 0;
      accepted = rx_valid === 1'b1 && rx_ready === 1'b1;

      // Credits
      if (rx_credit === 1'b1) begin
        vc = int'(rx_credit_vc);
        if (credits_returned[PORT][vc] >= credits_expected[PORT][vc]) begin
          fail($sformatf("port %0d: credit on VC%0d with none owed", PORT, vc));
        end else begin
          credits_returned[PORT][vc]++;
          region = region_of(vc);
          occupancy[region] -= 1;
        end
      end

      // Ready rules
      if (rx_ready === 1'b1 && !ready_before) begin
        if (ready_low_cycles < QUIET_CYCLES) begin
          fail($sformatf("port %0d: rx_ready rose after only %0d cycles low", PORT, ready_low_cycles));
        end
        if (outstanding_credits(PORT) != 0) begin
          fail($sformatf("port %0d: rx_ready rose with %0d credits still owed", PORT, outstanding_credits(PORT)));
        end
        if (open) begin
          fail($sformatf("port %0d: rx_ready rose inside an open packet", PORT));
        end
        if (cycle < release_cycle + CLEAR_CYCLES) begin
          fail($sformatf("port %0d: rx_ready rose during the table clear", PORT));
        end
        if (!ctrl_shadow[PORT] && cycle > ctrl_written_cycle + 1) begin
          fail($sformatf("port %0d: rx_ready rose with the port disabled", PORT));
        end
      end
      if (rx_ready === 1'b1 && !ctrl_shadow[PORT] && cycle > ctrl_written_cycle + 4) begin
        fail($sformatf("port %0d: rx_ready high with the port disabled", PORT));
      end
      if (tx_ready_before && tx_ready !== 1'b1 && rx_ready === 1'b1) begin
        tx_fall_check_from = cycle + 3;
        tx_fall_check_until = cycle + QUIET_CYCLES;
      end
      if (rx_ready === 1'b1 && cycle >= tx_fall_check_from && cycle <= tx_fall_check_until) begin
        fail($sformatf("port %0d: rx_ready stayed high after tx_ready fell", PORT));
      end
      ready_low_cycles = (rx_ready === 1'b1) ? 0 : ready_low_cycles + 1;
      ready_before = rx_ready === 1'b1;

      // Framing
      if (open) begin
        if (accepted && rx_head) begin
          // Early head: the open packet is completed with filler and the new one dropped whole
          packet_fault();
          vc = int'(rx_vc);
          region = region_of(vc);
          credits_expected[PORT][vc] += FLITS;
          occupancy[region] += FLITS;
          filling = 1'b1;
          dropping = 1'b1;
          write_position('0);
        end else if (filling) begin
          write_position('0);
        end else if (accepted) begin
          if (int'(rx_vc) != open_vc || rx_tail != (position == FLITS - 1)) begin
            packet_fault();
          end
          write_position(rx_data);
        end else begin
          packet_fault();
          write_position('0);
        end
      end else if (accepted && rx_head) begin
        accept_head(rx_vc, rx_data);
      end else if (accepted && !dropping) begin
        framing_event();
      end
    end
    tx_ready_before = tx_ready === 1'b1;
    input_open[PORT] = open;
  end

endmodule
