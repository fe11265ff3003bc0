// Shared state of the group switch testbench: scoreboard, shadows and controls
package gsw_tb_pkg;

  localparam int PORTS = 8;
  localparam int VCS = 4;
  localparam int FLITS = 5;
  localparam int REGIONS = 3;
  localparam int DEPTH = gsw_pkg::QUEUE_DEPTH;
  localparam int ESCAPE_ROOM = 10;
  localparam int SHARED_ROOM = DEPTH - 2 * ESCAPE_ROOM;
  localparam int QUIET_CYCLES = gsw_pkg::READY_QUIET_CYCLES;
  localparam int CLEAR_CYCLES = 256;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_ERR = 16'h000C;
  localparam logic [15:0] ADDR_STAGE_LO = 16'h0010;
  localparam logic [15:0] ADDR_STAGE_HI = 16'h0014;
  localparam logic [15:0] ADDR_TABLE_CMD = 16'h0018;
  localparam logic [15:0] ADDR_COUNT = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h4753_0100;

  // Route tables
  localparam int TABLE_WEST = 0;
  localparam int TABLE_EAST = 1;

  // Receiver ready behaviour
  localparam int READY_FOLLOW = 0;
  localparam int READY_LOW = 1;
  localparam int READY_HIGH = 2;

  // Sender traffic
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_FIXED = 2;

  // Directed items
  localparam int ITEM_PACKET = 0;
  localparam int ITEM_IDLE = 1;
  localparam int ITEM_STRAY = 2;

  // Time and failures
  longint cycle = 0;
  bit armed = 1'b0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Random numbers
  // Our own generator, so that the draw does not depend on the simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % limit);
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Ports and rules
  function automatic bit is_ring(int port);
    return port >= 2 && port <= 5;
  endfunction

  function automatic bit is_global(int port);
    return port >= 6;
  endfunction

  function automatic int table_of(int port);
    return is_ring(port) ? TABLE_EAST : TABLE_WEST;
  endfunction

  function automatic bit is_continuing(int in_port, int in_vc, int out_port, int out_vc);
    return is_ring(in_port) && is_ring(out_port) && (in_port / 2 == out_port / 2) &&
           (in_port != out_port) && (in_vc == out_vc);
  endfunction

  function automatic int room_needed(int in_port, int in_vc, int out_port, int out_vc);
    return (is_ring(out_port) && !is_continuing(in_port, in_vc, out_port, out_vc)) ? 2 * FLITS : FLITS;
  endfunction

  function automatic int region_of(int vc);
    return (vc == 1) ? 1 : (vc == 3) ? 2 : 0;
  endfunction

  function automatic int region_size(int region);
    return (region == 0) ? SHARED_ROOM : ESCAPE_ROOM;
  endfunction

  // Route entries and the shadow of both tables
  logic [63:0] route_shadow [2][256];

  function automatic logic [63:0] route_entry(bit valid, logic [7:0] minimal0, int escape0,
                                              logic [7:0] minimal1, int escape1);
    logic [63:0] entry;
    entry = '0;
    entry[7:0] = minimal0;
    entry[10:8] = 3'(escape0);
    entry[23:16] = minimal1;
    entry[26:24] = 3'(escape1);
    entry[63] = valid;
    return entry;
  endfunction

  // Output port and VC pairs that a packet may leave on, bit 4 * port + vc
  function automatic logic [31:0] allowed_outputs(logic [63:0] entry, int in_vc);
    logic [31:0] allowed;
    int phase;
    int out_phase;
    logic [7:0] minimal;
    int escape;
    phase = in_vc / 2;
    minimal = phase ? entry[23:16] : entry[7:0];
    escape = phase ? int'(entry[26:24]) : int'(entry[10:8]);
    allowed = '0;
    if (in_vc % 2 == 0) begin
      for (int port = 0; port < PORTS; port++) begin
        if (minimal[port]) begin
          out_phase = (phase != 0 || is_global(port)) ? 1 : 0;
          allowed[4 * port + 2 * out_phase] = 1'b1;
        end
      end
    end
    out_phase = (phase != 0 || is_global(escape)) ? 1 : 0;
    allowed[4 * escape + 2 * out_phase + 1] = 1'b1;
    return allowed;
  endfunction

  // Flit contents: destination, position, VC, port and packet serial, then payload
  int next_serial = 1;

  function automatic logic [127:0] flit_data(int serial, int port, int vc, int position, int destination);
    logic [127:0] data;
    data = random128();
    data[7:0] = 8'(destination);
    data[10:8] = 3'(position);
    data[12:11] = 2'(vc);
    data[15:13] = 3'(port);
    data[47:16] = 32'(serial);
    return data;
  endfunction

  function automatic int serial_of(logic [127:0] data);
    return int'(data[47:16]);
  endfunction

  // Scoreboard
  class packet_record;
    int serial;
    int in_port;
    int in_vc;
    int destination;
    longint accept_cycle;
    bit drained;
    bit exact;
    logic [7:0] candidates;
    logic [31:0] allowed;
    logic [127:0] data [FLITS];
  endclass

  packet_record packets [int];

  // Route choice: the rotating pointer of every adaptive VC, and where the rule is checked
  int choice_pointer [PORTS][2];
  bit exact_choice [PORTS];

  // A table write in flight: a head may read either entry
  logic [63:0] route_pending [2][256];
  bit route_pending_valid [2][256];
  longint accepted_at [int];

  // Arrival order of each input VC
  // An array of queues indexed by a variable loses updates in Verilator 5.046,
  // so the streams are kept in one keyed array with first and next positions.
  int stream_entry [longint];
  int stream_first [PORTS * VCS];
  int stream_next [PORTS * VCS];

  function automatic longint stream_key(int stream, int position);
    return longint'(stream) * 64'h1_0000_0000 + longint'(position);
  endfunction

  function automatic void stream_push(int stream, int serial);
    stream_entry[stream_key(stream, stream_next[stream])] = serial;
    stream_next[stream] = stream_next[stream] + 1;
  endfunction

  function automatic int stream_size(int stream);
    return stream_next[stream] - stream_first[stream];
  endfunction

  function automatic int stream_front(int stream);
    return stream_entry[stream_key(stream, stream_first[stream])];
  endfunction

  function automatic void stream_pop(int stream);
    stream_entry.delete(stream_key(stream, stream_first[stream]));
    stream_first[stream] = stream_first[stream] + 1;
  endfunction
  int credits_expected [PORTS][VCS];
  int credits_returned [PORTS][VCS];
  int delivered_port [int];
  int delivered_vc [int];
  int delivered_from [int];
  longint delivered_cycle [int];
  int head_latency [int];
  longint tx_flits [PORTS];
  longint packets_delivered = 0;

  // Expected error and count registers, from the input stage model
  int framing_count [PORTS];
  bit framing_error [PORTS];
  longint framing_event_cycle [PORTS];
  int invalid_count [PORTS];
  bit invalid_error [PORTS];
  bit overflow_error [PORTS];
  bit credit_error [PORTS];
  bit overflow_allowed [PORTS];

  // Register shadows kept by the AHB-Lite master
  logic [7:0] ctrl_shadow = '0;
  longint ctrl_written_cycle = 0;
  longint release_cycle = 0;

  // CTRL writes since reset, newest first, with the cycle of each data phase
  localparam int CTRL_HISTORY = 8;
  logic [7:0] ctrl_values [CTRL_HISTORY];
  longint ctrl_cycles [CTRL_HISTORY];
  int ctrl_writes = 0;

  function automatic void record_ctrl(logic [7:0] value, longint at);
    for (int index = CTRL_HISTORY - 1; index > 0; index--) begin
      ctrl_values[index] = ctrl_values[index - 1];
      ctrl_cycles[index] = ctrl_cycles[index - 1];
    end
    ctrl_values[0] = value;
    ctrl_cycles[0] = at;
    if (ctrl_writes < CTRL_HISTORY) begin
      ctrl_writes++;
    end
  endfunction

  // The enable bit that the ready logic uses in cycle `at`. A write takes effect at the
  // second edge after its data phase.
  function automatic bit ctrl_bit_at(int port, longint at);
    for (int index = 0; index < ctrl_writes; index++) begin
      if (at >= ctrl_cycles[index] + 2) begin
        return ctrl_values[index][port];
      end
    end
    return 1'b0;
  endfunction

  // AHB-Lite transfers
  class ahb_request;
    bit write = 1'b0;
    logic [15:0] address = '0;
    logic [31:0] data = '0;
    logic [2:0] size = 3'd2;
    bit deselect = 1'b0;
    longint not_before = 0;
    logic [31:0] read_data = '0;
    bit error = 1'b0;
    bit done = 1'b0;
    bit in_reset = 1'b0;
    bit address_in_reset = 1'b0;
    longint done_cycle = 0;
    longint address_cycle = 0;
    int wait_cycles = 0;
  endclass

  ahb_request ahb_requests [$];

  // Sender controls and state
  class send_item;
    int kind = ITEM_PACKET;
    int vc = 0;
    int destination = 0;
    int flits = FLITS;
    int gap_before = -1;
    int gap_cycles = 0;
    bit drop_tail = 1'b0;
    int tail_at = -1;
    int wrong_vc_at = -1;
    bit forced = 1'b0;
    bit eager = 1'b0;
    longint start_cycle = 0;
    int count = 0;
    int port = 0;
    int serial = 0;
    bit sent = 1'b0;
    longint sent_cycle = 0;
  endclass

  // Directed items of every port wait in one queue, for the same reason as the streams
  send_item send_queue [$];

  function automatic void queue_item(int port, send_item item);
    item.port = port;
    send_queue.push_back(item);
  endfunction

  function automatic int next_item(int port);
    foreach (send_queue[index]) begin
      if (send_queue[index].port == port) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void drop_items(int port);
    for (int index = send_queue.size() - 1; index >= 0; index--) begin
      if (send_queue[index].port == port) begin
        send_queue.delete(index);
      end
    end
  endfunction
  int traffic [PORTS];
  int traffic_vcs [PORTS];
  int destination_first [PORTS];
  int destination_count [PORTS];
  int fixed_destination [PORTS];
  int send_percent [PORTS];
  int ready_lag [PORTS];
  int sender_credits [PORTS][REGIONS];
  bit sender_busy [PORTS];
  bit input_open [PORTS];

  // Receiver controls and state
  int ready_mode [PORTS];
  longint ready_low_from [PORTS];
  longint ready_low_until [PORTS];
  int hold_flits [PORTS][REGIONS];
  int linger_cycles [PORTS];
  int credit_delay_min [PORTS];
  int credit_delay_max [PORTS];
  int extra_credits [PORTS];
  int extra_credit_vc [PORTS];
  longint extra_credit_at [PORTS];
  int stored_flits [PORTS][REGIONS];

  // A neighbour held in its own reset, sender and receiver together
  bit neighbour_reset [PORTS];

  // The tile's counters for each output as the receiver models them, and the cycle of their last load
  bit tile_loaded [PORTS];
  int tile_count [PORTS][REGIONS];
  int tile_count_low [PORTS][REGIONS];
  longint tile_load_cycle [PORTS];

  // Notices and rises of rx_ready as the input stage model classifies them
  longint notice_due_at [PORTS];
  int notices_seen [PORTS];
  longint last_notice [PORTS];
  longint last_rise [PORTS];
  bit sender_loaded [PORTS];

  // Position of the flit on each link at the first edge of a reset, -1 for none
  int reset_rx_position [PORTS];
  int reset_tx_position [PORTS];
  int pending_credits [PORTS];

  // Credits sent by the receivers, keyed by cycle, port and region
  bit credit_sent_at [longint];

  function automatic longint credit_key(longint at, int port, int region);
    return at * 64 + longint'(port * REGIONS + region);
  endfunction

  function automatic void clear_scoreboard();
    packets.delete();
    accepted_at.delete();
    stream_entry.delete();
    for (int stream = 0; stream < PORTS * VCS; stream++) begin
      stream_first[stream] = 0;
      stream_next[stream] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        credits_expected[port][vc] = 0;
        credits_returned[port][vc] = 0;
      end
      framing_count[port] = 0;
      framing_error[port] = 1'b0;
      choice_pointer[port][0] = 0;
      choice_pointer[port][1] = 0;
      invalid_count[port] = 0;
      invalid_error[port] = 1'b0;
      overflow_error[port] = 1'b0;
      credit_error[port] = 1'b0;
      overflow_allowed[port] = 1'b0;
    end
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int index = 0; index < 256; index++) begin
        route_shadow[table_index][index] = '0;
        route_pending_valid[table_index][index] = 1'b0;
      end
    end
    ctrl_shadow = '0;
    ctrl_writes = 0;
  endfunction

  function automatic void clear_controls();
    for (int port = 0; port < PORTS; port++) begin
      drop_items(port);
      traffic[port] = TRAFFIC_OFF;
      traffic_vcs[port] = 4'hF;
      destination_first[port] = 0;
      destination_count[port] = 32;
      fixed_destination[port] = port;
      send_percent[port] = 100;
      ready_lag[port] = 0;
      ready_mode[port] = READY_FOLLOW;
      ready_low_from[port] = -1;
      ready_low_until[port] = -1;
      for (int region = 0; region < REGIONS; region++) begin
        hold_flits[port][region] = 0;
      end
      credit_delay_min[port] = 0;
      credit_delay_max[port] = 2;
      linger_cycles[port] = 0;
      extra_credits[port] = 0;
      extra_credit_vc[port] = 0;
      extra_credit_at[port] = -1;
      neighbour_reset[port] = 1'b0;
      exact_choice[port] = 1'b0;
      tx_flits[port] = 0;
    end
  endfunction

  function automatic bit port_busy(int port);
    return sender_busy[port] || next_item(port) >= 0;
  endfunction

  function automatic int outstanding_credits(int port);
    int total;
    total = 0;
    for (int vc = 0; vc < VCS; vc++) begin
      total += credits_expected[port][vc] - credits_returned[port][vc];
    end
    return total;
  endfunction

endpackage
