// Upstream neighbour of one tile input. It sends packets under credit counters kept
// by the link rules for a neighbour, and plays directed items with framing faults. A
// second process models the tile's input stage from the pins alone: which flits are
// accepted, what each stored packet holds, which credits are owed, and in which cycles
// rx_ready must rise, fall or send a notice.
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
  int eager_region = 0;

  // Counters load on two cycles of rx_ready high after a low one since our own reset,
  // so that a notice never loads them
  bit loaded = 1'b0;
  bit ready_last = 1'b0;
  bit low_since_reset = 1'b0;
  bit in_own_reset = 1'b0;

  // Our view of rx_ready can be up to LAG_LIMIT cycles late, as through link stages or a
  // serializer, so that packets started before we saw a fall reach the tile in its window
  localparam int LAG_LIMIT = 16;
  bit rx_history [LAG_LIMIT];

  // Flits of an eager head taken before the counters loaded
  int eager_debt [REGIONS] = '{0, 0, 0};

  initial begin
    rx_valid = 1'b0;
    rx_vc = '0;
    rx_head = 1'b0;
    rx_tail = 1'b0;
    rx_data = '0;
    notice_due_at[PORT] = -1;
    last_notice[PORT] = -1;
    last_rise[PORT] = -1;
    notices_seen[PORT] = 0;
    sender_loaded[PORT] = 1'b0;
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
    bit rx_high;
    bit rx_view;
    bit ready_now;
    bit taken;
    int region;
    int waiting;
    send_item item;
    send_item head_item;
    script_flit_t flit;

    rx_high = armed && rst_n === 1'b1 && rx_ready === 1'b1;
    if (ready_lag[PORT] < 0 || ready_lag[PORT] > LAG_LIMIT) begin
      fail($sformatf("port %0d: ready lag %0d outside 0 to %0d", PORT, ready_lag[PORT], LAG_LIMIT));
    end
    rx_view = ready_lag[PORT] == 0 ? rx_high : rx_history[ready_lag[PORT] - 1];
    for (int index = LAG_LIMIT - 1; index > 0; index--) begin
      rx_history[index] = rx_history[index - 1];
    end
    rx_history[0] = rx_high;

    // Our own reset: counters at 0, the open packet cut, and a fresh start for the load rule
    if (neighbour_reset[PORT]) begin
      if (!in_own_reset) begin
        low_since_reset = 1'b0;
      end
      in_own_reset = 1'b1;
      loaded = 1'b0;
      credits = '{0, 0, 0};
      eager_debt = '{0, 0, 0};
      script.delete();
      holding_head = 1'b0;
    end else begin
      in_own_reset = 1'b0;

      // Credits count only while the counters are loaded
      if (loaded && rx_credit === 1'b1 && rst_n === 1'b1) begin
        region = region_of(int'(rx_credit_vc));
        credits[region] += 1;
        if (credits[region] > region_size(region)) begin
          fail($sformatf("port %0d: credit beyond the size of region %0d", PORT, region));
          credits[region] = region_size(region);
        end
      end
      if (!loaded && rx_view && ready_last && low_since_reset) begin
        for (int index = 0; index < REGIONS; index++) begin
          credits[index] = region_size(index) - eager_debt[index];
          eager_debt[index] = 0;
        end
        loaded = 1'b1;
      end
    end
    if (!rx_view) begin
      loaded = 1'b0;
      low_since_reset = 1'b1;
    end
    ready_last = rx_view;
    ready_now = loaded && !in_own_reset;

    // An eager head is presented until the tile takes it, which a notice never does
    taken = rx_high && notice_due_at[PORT] != cycle;
    if (holding_head && taken) begin
      holding_head = 1'b0;
      if (loaded) begin
        credits[eager_region] -= FLITS;
      end else begin
        eager_debt[eager_region] += FLITS;
      end
    end

    if (in_own_reset) begin
      rx_valid <= 1'b0;
    end else if (!holding_head) begin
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
    sender_loaded[PORT] = loaded;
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

  // Ready model. The tile is judged from its first reset on. Edge R is the first edge that
  // samples rst_n high. tx_ready reaches the ready logic through one register, so a pin
  // fall in cycle m is a fall of the registered ready at the edge ending m + 1, where
  // rx_ready falls, and the quiet time counts from that edge.
  bit judged = 1'b0;
  bit in_reset = 1'b0;
  longint released = 0;
  longint quiet_allowed = 0;
  longint quiet_due = 0;
  bit ready_before = 1'b0;
  bit notice_before = 1'b0;
  bit window_open = 1'b0;
  bit tx_history [3] = '{1'b0, 1'b0, 1'b0};
  bit tx_low_seen = 1'b0;
  int expected_ready = 2;
  string expected_reason = "";
  longint report_after = 0;
  bit notice_missed = 1'b0;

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

  // The table clear ends at edge R + 256 and reaches the ready logic like a CTRL write, so
  // an enabled port may rise from the cycle after that edge and must by three cycles later.
  localparam int CLEAR_EARLIEST = CLEAR_CYCLES - 1;
  localparam int CLEAR_LATEST = CLEAR_CYCLES + 2;

  function automatic int enable_state(longint at);
    if (!ctrl_bit_at(PORT, at) || at < released + CLEAR_EARLIEST) begin
      return 0;
    end
    return at >= released + CLEAR_LATEST ? 1 : 2;
  endfunction

  // rx_ready in the next cycle: 0, 1, or 2 where the specification leaves the cycle open
  function automatic void predict_ready(bit ready_now, bit notice_now, bit partner_fall, bit packet_open, int owed);
    int enabled;
    bit quiet_possible;
    bit quiet_definite;
    enabled = enable_state(cycle);
    quiet_possible = cycle + 1 >= quiet_allowed;
    quiet_definite = cycle + 1 >= quiet_due;
    expected_reason = "";
    if (ready_now) begin
      if (notice_now) begin
        expected_ready = 0;
        expected_reason = "a notice lasted more than one cycle";
      end else if (partner_fall) begin
        expected_ready = 0;
        expected_reason = "rx_ready stayed high after tx_ready fell";
      end else if (enabled == 0) begin
        expected_ready = 0;
        expected_reason = "rx_ready stayed high with the port disabled";
      end else begin
        expected_ready = enabled == 1 ? 1 : 2;
        expected_reason = "rx_ready fell with the port enabled and tx_ready steady";
      end
    end else if (!tx_low_seen) begin
      // A notice, which neither the enable nor the queue holds back
      expected_ready = quiet_definite ? 1 : quiet_possible ? 2 : 0;
      if (expected_ready != 0) begin
        notice_due_at[PORT] = cycle + 1;
        expected_reason = "no notice although tx_ready has been high since reset";
      end else begin
        expected_reason = $sformatf("rx_ready rose after only %0d cycles of quiet time", cycle + 16 - quiet_allowed);
      end
    end else if (!quiet_possible) begin
      expected_ready = 0;
      expected_reason = $sformatf("rx_ready rose after only %0d cycles of quiet time", cycle + 16 - quiet_allowed);
    end else if (partner_fall) begin
      expected_ready = 0;
      expected_reason = "rx_ready rose in the cycle in which a tx_ready fall was seen";
    end else if (owed != 0) begin
      expected_ready = 0;
      expected_reason = $sformatf("rx_ready rose with %0d credits still owed", owed);
    end else if (packet_open) begin
      expected_ready = 0;
      expected_reason = "rx_ready rose inside an open packet";
    end else if (enabled == 0) begin
      expected_ready = 0;
      expected_reason = cycle < released + CLEAR_EARLIEST ? "rx_ready rose during the table clear" :
                                                             "rx_ready rose with the port disabled";
    end else begin
      expected_ready = (enabled == 1 && quiet_definite) ? 1 : 2;
      expected_reason = "rx_ready did not rise with every condition met";
    end
  endfunction

  always @(posedge clk) begin
    bit accepted;
    bit ready_now;
    bit notice_now;
    bit partner_fall;
    int owed;
    bit was_open;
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
      ready_before = 1'b0;
      notice_before = 1'b0;
      window_open = 1'b0;
      tx_low_seen = 1'b0;
      notice_missed = 1'b0;
      in_reset = 1'b1;
      judged = judged || armed;
      expected_ready = 2;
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
      if (in_reset) begin
        // The input stage leaves reset one edge after the top, and its quiet counter starts there
        released = cycle;
        quiet_allowed = cycle + QUIET_CYCLES;
        quiet_due = cycle + QUIET_CYCLES + 2;
        in_reset = 1'b0;
      end
      ready_now = rx_ready === 1'b1;
      owed = outstanding_credits(PORT);
      was_open = open;

      // Ready against the model
      notice_now = ready_now && !ready_before && notice_due_at[PORT] == cycle;
      if (judged) begin
        if (ready_now && expected_ready == 0) begin
          fail($sformatf("port %0d: %s", PORT, expected_reason));
        end else if (!ready_now && expected_ready == 1 && notice_due_at[PORT] == cycle) begin
          // A missing notice is reported once until the next reset
          if (!notice_missed) begin
            fail($sformatf("port %0d: %s", PORT, expected_reason));
          end
          notice_missed = 1'b1;
        end else if (!ready_now && expected_ready == 1 && cycle >= report_after) begin
          // A missing rise is reported once a notice period
          fail($sformatf("port %0d: %s", PORT, expected_reason));
          report_after = cycle + QUIET_CYCLES + 1;
        end
        if (notice_now) begin
          notices_seen[PORT]++;
          last_notice[PORT] = cycle;
        end else if (ready_now && !ready_before) begin
          last_rise[PORT] = cycle;
        end
      end

      // Quiet time restarts at a fall of rx_ready and at the edge after a fall of the registered
      // tx_ready. A fall other than the end of a notice opens a window in which flits are still
      // taken until the quiet time has passed, so a fall of the registered tx_ready during the
      // quiet time also moves the window's end.
      if (ready_before && !ready_now) begin
        quiet_allowed = quiet_allowed > cycle + QUIET_CYCLES ? quiet_allowed : cycle + QUIET_CYCLES;
        quiet_due = quiet_due > cycle + QUIET_CYCLES ? quiet_due : cycle + QUIET_CYCLES;
        window_open = !notice_before;
      end
      partner_fall = cycle >= released + 2 && tx_history[1] && !tx_history[0];
      if (partner_fall) begin
        quiet_allowed = quiet_allowed > cycle + QUIET_CYCLES + 1 ? quiet_allowed : cycle + QUIET_CYCLES + 1;
        quiet_due = quiet_due > cycle + QUIET_CYCLES + 1 ? quiet_due : cycle + QUIET_CYCLES + 1;
      end
      if (cycle >= released + 2 && !tx_history[0]) begin
        tx_low_seen = 1'b1;
      end
      window_open = window_open && cycle < quiet_due;
      accepted = rx_valid === 1'b1 && ((ready_now && !notice_now) || window_open);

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

      predict_ready(ready_now, notice_now, partner_fall, was_open, owed);
      ready_before = ready_now;
      notice_before = notice_now;
    end
    tx_history[2] = tx_history[1];
    tx_history[1] = tx_history[0];
    tx_history[0] = tx_ready === 1'b1;
    input_open[PORT] = open;
  end

endmodule
