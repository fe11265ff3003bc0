// Self-checking testbench of the group switch tile. The bench plays the eight link
// neighbours and the AHB-Lite master, and the +test plusarg picks one run. Each run
// loads the route tables, offers its traffic and checks every packet, credit, ready
// change and register against the bench's own model of the specification.
module group_switch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gsw_tb_pkg::*;

  localparam longint WATCHDOG_CYCLES = 20000;
  localparam int NOMINAL_LATENCY = 8;
  localparam int WORST_LATENCY = 11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 1.0;
  string test_name = "workload";
  int unsigned seed = 1;

  // Link lines by port number
  logic         rx_valid [PORTS];
  logic [1:0]   rx_vc [PORTS];
  logic         rx_head [PORTS];
  logic         rx_tail [PORTS];
  logic [127:0] rx_data [PORTS];
  logic         rx_credit [PORTS];
  logic [1:0]   rx_credit_vc [PORTS];
  logic         rx_ready [PORTS];
  logic         tx_valid [PORTS];
  logic [1:0]   tx_vc [PORTS];
  logic         tx_head [PORTS];
  logic         tx_tail [PORTS];
  logic [127:0] tx_data [PORTS];
  logic         tx_credit [PORTS];
  logic [1:0]   tx_credit_vc [PORTS];
  logic         tx_ready [PORTS];

  // AHB-Lite
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  group_switch dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .term0_rx_valid        (rx_valid[0]),
    .term0_rx_vc           (rx_vc[0]),
    .term0_rx_head         (rx_head[0]),
    .term0_rx_tail         (rx_tail[0]),
    .term0_rx_data         (rx_data[0]),
    .term0_rx_credit       (rx_credit[0]),
    .term0_rx_credit_vc    (rx_credit_vc[0]),
    .term0_rx_ready        (rx_ready[0]),
    .term0_tx_valid        (tx_valid[0]),
    .term0_tx_vc           (tx_vc[0]),
    .term0_tx_head         (tx_head[0]),
    .term0_tx_tail         (tx_tail[0]),
    .term0_tx_data         (tx_data[0]),
    .term0_tx_credit       (tx_credit[0]),
    .term0_tx_credit_vc    (tx_credit_vc[0]),
    .term0_tx_ready        (tx_ready[0]),
    .term1_rx_valid        (rx_valid[1]),
    .term1_rx_vc           (rx_vc[1]),
    .term1_rx_head         (rx_head[1]),
    .term1_rx_tail         (rx_tail[1]),
    .term1_rx_data         (rx_data[1]),
    .term1_rx_credit       (rx_credit[1]),
    .term1_rx_credit_vc    (rx_credit_vc[1]),
    .term1_rx_ready        (rx_ready[1]),
    .term1_tx_valid        (tx_valid[1]),
    .term1_tx_vc           (tx_vc[1]),
    .term1_tx_head         (tx_head[1]),
    .term1_tx_tail         (tx_tail[1]),
    .term1_tx_data         (tx_data[1]),
    .term1_tx_credit       (tx_credit[1]),
    .term1_tx_credit_vc    (tx_credit_vc[1]),
    .term1_tx_ready        (tx_ready[1]),
    .local_a0_rx_valid     (rx_valid[2]),
    .local_a0_rx_vc        (rx_vc[2]),
    .local_a0_rx_head      (rx_head[2]),
    .local_a0_rx_tail      (rx_tail[2]),
    .local_a0_rx_data      (rx_data[2]),
    .local_a0_rx_credit    (rx_credit[2]),
    .local_a0_rx_credit_vc (rx_credit_vc[2]),
    .local_a0_rx_ready     (rx_ready[2]),
    .local_a0_tx_valid     (tx_valid[2]),
    .local_a0_tx_vc        (tx_vc[2]),
    .local_a0_tx_head      (tx_head[2]),
    .local_a0_tx_tail      (tx_tail[2]),
    .local_a0_tx_data      (tx_data[2]),
    .local_a0_tx_credit    (tx_credit[2]),
    .local_a0_tx_credit_vc (tx_credit_vc[2]),
    .local_a0_tx_ready     (tx_ready[2]),
    .local_a1_rx_valid     (rx_valid[3]),
    .local_a1_rx_vc        (rx_vc[3]),
    .local_a1_rx_head      (rx_head[3]),
    .local_a1_rx_tail      (rx_tail[3]),
    .local_a1_rx_data      (rx_data[3]),
    .local_a1_rx_credit    (rx_credit[3]),
    .local_a1_rx_credit_vc (rx_credit_vc[3]),
    .local_a1_rx_ready     (rx_ready[3]),
    .local_a1_tx_valid     (tx_valid[3]),
    .local_a1_tx_vc        (tx_vc[3]),
    .local_a1_tx_head      (tx_head[3]),
    .local_a1_tx_tail      (tx_tail[3]),
    .local_a1_tx_data      (tx_data[3]),
    .local_a1_tx_credit    (tx_credit[3]),
    .local_a1_tx_credit_vc (tx_credit_vc[3]),
    .local_a1_tx_ready     (tx_ready[3]),
    .local_b0_rx_valid     (rx_valid[4]),
    .local_b0_rx_vc        (rx_vc[4]),
    .local_b0_rx_head      (rx_head[4]),
    .local_b0_rx_tail      (rx_tail[4]),
    .local_b0_rx_data      (rx_data[4]),
    .local_b0_rx_credit    (rx_credit[4]),
    .local_b0_rx_credit_vc (rx_credit_vc[4]),
    .local_b0_rx_ready     (rx_ready[4]),
    .local_b0_tx_valid     (tx_valid[4]),
    .local_b0_tx_vc        (tx_vc[4]),
    .local_b0_tx_head      (tx_head[4]),
    .local_b0_tx_tail      (tx_tail[4]),
    .local_b0_tx_data      (tx_data[4]),
    .local_b0_tx_credit    (tx_credit[4]),
    .local_b0_tx_credit_vc (tx_credit_vc[4]),
    .local_b0_tx_ready     (tx_ready[4]),
    .local_b1_rx_valid     (rx_valid[5]),
    .local_b1_rx_vc        (rx_vc[5]),
    .local_b1_rx_head      (rx_head[5]),
    .local_b1_rx_tail      (rx_tail[5]),
    .local_b1_rx_data      (rx_data[5]),
    .local_b1_rx_credit    (rx_credit[5]),
    .local_b1_rx_credit_vc (rx_credit_vc[5]),
    .local_b1_rx_ready     (rx_ready[5]),
    .local_b1_tx_valid     (tx_valid[5]),
    .local_b1_tx_vc        (tx_vc[5]),
    .local_b1_tx_head      (tx_head[5]),
    .local_b1_tx_tail      (tx_tail[5]),
    .local_b1_tx_data      (tx_data[5]),
    .local_b1_tx_credit    (tx_credit[5]),
    .local_b1_tx_credit_vc (tx_credit_vc[5]),
    .local_b1_tx_ready     (tx_ready[5]),
    .global0_rx_valid      (rx_valid[6]),
    .global0_rx_vc         (rx_vc[6]),
    .global0_rx_head       (rx_head[6]),
    .global0_rx_tail       (rx_tail[6]),
    .global0_rx_data       (rx_data[6]),
    .global0_rx_credit     (rx_credit[6]),
    .global0_rx_credit_vc  (rx_credit_vc[6]),
    .global0_rx_ready      (rx_ready[6]),
    .global0_tx_valid      (tx_valid[6]),
    .global0_tx_vc         (tx_vc[6]),
    .global0_tx_head       (tx_head[6]),
    .global0_tx_tail       (tx_tail[6]),
    .global0_tx_data       (tx_data[6]),
    .global0_tx_credit     (tx_credit[6]),
    .global0_tx_credit_vc  (tx_credit_vc[6]),
    .global0_tx_ready      (tx_ready[6]),
    .global1_rx_valid      (rx_valid[7]),
    .global1_rx_vc         (rx_vc[7]),
    .global1_rx_head       (rx_head[7]),
    .global1_rx_tail       (rx_tail[7]),
    .global1_rx_data       (rx_data[7]),
    .global1_rx_credit     (rx_credit[7]),
    .global1_rx_credit_vc  (rx_credit_vc[7]),
    .global1_rx_ready      (rx_ready[7]),
    .global1_tx_valid      (tx_valid[7]),
    .global1_tx_vc         (tx_vc[7]),
    .global1_tx_head       (tx_head[7]),
    .global1_tx_tail       (tx_tail[7]),
    .global1_tx_data       (tx_data[7]),
    .global1_tx_credit     (tx_credit[7]),
    .global1_tx_credit_vc  (tx_credit_vc[7]),
    .global1_tx_ready      (tx_ready[7]),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hburst            (ahb_hburst),
    .ahb_hprot             (ahb_hprot),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp)
  );

  // Neighbours
  for (genvar port = 0; port < PORTS; port++) begin : gen_link
    gsw_tb_link_sender #(
      .PORT(port)
    ) u_sender (
      .clk         (clk),
      .rst_n       (rst_n),
      .rx_valid    (rx_valid[port]),
      .rx_vc       (rx_vc[port]),
      .rx_head     (rx_head[port]),
      .rx_tail     (rx_tail[port]),
      .rx_data     (rx_data[port]),
      .rx_credit   (rx_credit[port]),
      .rx_credit_vc(rx_credit_vc[port]),
      .rx_ready    (rx_ready[port]),
      .tx_ready    (tx_ready[port])
    );

    gsw_tb_link_receiver #(
      .PORT(port)
    ) u_receiver (
      .clk         (clk),
      .rst_n       (rst_n),
      .tx_valid    (tx_valid[port]),
      .tx_vc       (tx_vc[port]),
      .tx_head     (tx_head[port]),
      .tx_tail     (tx_tail[port]),
      .tx_data     (tx_data[port]),
      .tx_credit   (tx_credit[port]),
      .tx_credit_vc(tx_credit_vc[port]),
      .tx_ready    (tx_ready[port]),
      .rx_ready    (rx_ready[port])
    );
  end

  // Single slave, so the bus ready is the tile's own
  assign ahb_hready = ahb_hreadyout;

  gsw_tb_ahb_master u_ahb (
    .clk          (clk),
    .rst_n        (rst_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp)
  );

  // Clock, cycle count and watchdog
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_run();
    end
    if (failures > 30) begin
      finish_run();
    end
  end

  // Reset tracking: a tile reset loses every packet inside it
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      clear_scoreboard();
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      release_cycle = cycle;
      reset_seen = 1'b0;
    end
  end

  // Small steps
  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_tile(int cycles);
    rst_n <= 1'b0;
    step(cycles);
    rst_n <= 1'b1;
  endtask

  // AHB-Lite transfers
  ahb_request last_posted = null;

  function automatic ahb_request ahb_post(bit write, logic [15:0] address, logic [31:0] data,
                                          logic [2:0] size = 3'd2, bit deselect = 1'b0,
                                          longint not_before = 0);
    ahb_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    request.deselect = deselect;
    request.not_before = not_before;
    ahb_requests.push_back(request);
    last_posted = request;
    return request;
  endfunction

  task automatic ahb_wait(ahb_request request, int limit = 3000);
    int waited;
    waited = 0;
    while (!request.done && waited < limit) begin
      step(1);
      waited++;
    end
    if (!request.done) begin
      fail($sformatf("AHB: transfer to %h did not complete", request.address));
    end
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    ahb_request request;
    request = ahb_post(1'b1, address, data);
    ahb_wait(request);
    if (request.error) begin
      fail($sformatf("AHB: write to %h got an error response", address));
    end
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
    ahb_request request;
    request = ahb_post(1'b0, address, '0);
    ahb_wait(request);
    if (request.error) begin
      fail($sformatf("AHB: read of %h got an error response", address));
    end
    data = request.read_data;
  endtask

  task automatic expect_done(ahb_request request, logic [31:0] expected, logic [31:0] mask, string what);
    ahb_wait(request);
    if (request.error) begin
      fail($sformatf("%s: error response", what));
    end else if (!request.write && (request.read_data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h, expected %h under mask %h", what, request.read_data, expected, mask));
    end
  endtask

  task automatic expect_error(ahb_request request, string what);
    ahb_wait(request);
    if (!request.error) begin
      fail($sformatf("%s: no error response", what));
    end
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    expect_done(ahb_post(1'b0, address, '0), expected, mask, what);
  endtask

  // Route tables
  function automatic logic [31:0] table_command(bit write, int table_index, int index);
    logic [31:0] command;
    command = '0;
    command[7:0] = 8'(index);
    command[8] = 1'(table_index);
    command[9] = write;
    return command;
  endfunction

  function automatic void post_entry(int table_index, int index, logic [63:0] entry);
    void'(ahb_post(1'b1, ADDR_STAGE_LO, entry[31:0]));
    void'(ahb_post(1'b1, ADDR_STAGE_HI, entry[63:32]));
    void'(ahb_post(1'b1, ADDR_TABLE_CMD, table_command(1'b1, table_index, index)));
    route_shadow[table_index][index] = entry;
  endfunction

  function automatic void post_both(int index, logic [63:0] entry);
    void'(ahb_post(1'b1, ADDR_STAGE_LO, entry[31:0]));
    void'(ahb_post(1'b1, ADDR_STAGE_HI, entry[63:32]));
    void'(ahb_post(1'b1, ADDR_TABLE_CMD, table_command(1'b1, TABLE_WEST, index)));
    void'(ahb_post(1'b1, ADDR_TABLE_CMD, table_command(1'b1, TABLE_EAST, index)));
    route_shadow[TABLE_WEST][index] = entry;
    route_shadow[TABLE_EAST][index] = entry;
  endfunction

  // Destination d leaves on port d % 8 in both phases
  function automatic void post_uniform_routes();
    logic [7:0] port_bit;
    for (int destination = 0; destination < 32; destination++) begin
      port_bit = 8'(1 << (destination % 8));
      post_both(destination, route_entry(1'b1, port_bit, destination % 8, port_bit, destination % 8));
    end
  endfunction

  // Entry base + p for each ring port p, with p as its escape output and, if asked, as its
  // only minimal candidate
  task automatic post_ring_entries(int base, bit minimal);
    logic [7:0] port_bit;
    for (int port = 2; port <= 5; port++) begin
      port_bit = minimal ? 8'(1 << port) : 8'h00;
      post_both(base + port, route_entry(1'b1, port_bit, port, port_bit, port));
    end
    wait_posted();
  endtask

  task automatic read_entry(int table_index, int index, output logic [63:0] entry);
    ahb_request command;
    ahb_request low;
    ahb_request high;
    command = ahb_post(1'b1, ADDR_TABLE_CMD, table_command(1'b0, table_index, index));
    low = ahb_post(1'b0, ADDR_STAGE_LO, '0);
    high = ahb_post(1'b0, ADDR_STAGE_HI, '0);
    ahb_wait(high);
    if (command.error || low.error || high.error) begin
      fail($sformatf("AHB: error response reading entry %0d of table %0d", index, table_index));
    end
    entry = {high.read_data, low.read_data};
  endtask

  task automatic wait_posted();
    if (last_posted != null) begin
      ahb_wait(last_posted);
    end
  endtask

  // Ports
  function automatic bit all_ready(logic [7:0] ports);
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port] && rx_ready[port] !== 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_ready(logic [7:0] ports, int limit);
    int waited;
    waited = 0;
    while (!all_ready(ports) && waited < limit) begin
      step(1);
      waited++;
    end
    if (!all_ready(ports)) begin
      fail($sformatf("rx_ready did not rise on ports %b", ports));
    end
  endtask

  task automatic enable_ports(logic [7:0] ports);
    ahb_write(ADDR_CTRL, {24'h0, ports});
    wait_ready(ports, 600);
  endtask

  task automatic bring_up(bit load_routes = 1'b1, logic [7:0] ports = 8'hFF);
    reset_tile(8);
    if (load_routes) begin
      post_uniform_routes();
    end
    if (ports != 0) begin
      enable_ports(ports);
    end
  endtask

  // Packets
  function automatic send_item send_packet(int port, int vc, int destination, longint start_cycle = 0);
    send_item item;
    item = new();
    item.vc = vc;
    item.destination = destination;
    item.start_cycle = start_cycle;
    queue_item(port, item);
    return item;
  endfunction

  function automatic bit delivered(send_item item);
    return item.sent && delivered_port.exists(item.serial) && !packets.exists(item.serial);
  endfunction

  task automatic wait_delivered(send_item item, int limit, string what);
    int waited;
    waited = 0;
    while (!delivered(item) && waited < limit) begin
      step(1);
      waited++;
    end
    if (!delivered(item)) begin
      fail($sformatf("%s: packet not delivered within %0d cycles", what, limit));
    end
  endtask

  task automatic expect_held(send_item item, int cycles, string what);
    step(cycles);
    if (item.sent && delivered_port.exists(item.serial)) begin
      fail($sformatf("%s: packet was granted", what));
    end
  endtask

  task automatic wait_stored(int port, int region, int flits, int limit);
    int waited;
    waited = 0;
    while (stored_flits[port][region] != flits && waited < limit) begin
      step(1);
      waited++;
    end
    if (stored_flits[port][region] != flits) begin
      fail($sformatf("port %0d holds %0d flits in region %0d, expected %0d", port,
                     stored_flits[port][region], region, flits));
    end
  endtask

  function automatic void set_traffic(int mode, logic [7:0] ports, int vcs = 4'hF);
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        traffic[port] = mode;
        traffic_vcs[port] = vcs;
      end
    end
  endfunction

  function automatic void set_credit_delay(int port, int shortest, int longest);
    credit_delay_min[port] = shortest;
    credit_delay_max[port] = longest;
  endfunction

  // The neighbour holds its ready low for `cycles` cycles from cycle `from`, or not at all with 0
  function automatic void drop_partner_ready(int port, longint from, int cycles);
    ready_low_from[port] = cycles > 0 ? from : -1;
    ready_low_until[port] = cycles > 0 ? from + cycles - 1 : -1;
  endfunction

  function automatic longint flits_out();
    longint total;
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      total += tx_flits[port];
    end
    return total;
  endfunction

  task automatic measure_throughput(int warm_cycles, int window_cycles, output real throughput);
    longint first;
    step(warm_cycles);
    first = flits_out();
    step(window_cycles);
    throughput = real'(flits_out() - first) / real'(PORTS * window_cycles);
  endtask

  // Draining
  function automatic bit quiet();
    for (int port = 0; port < PORTS; port++) begin
      if (port_busy(port) || input_open[port] || pending_credits[port] != 0 || outstanding_credits(port) != 0) begin
        return 1'b0;
      end
    end
    foreach (packets[serial]) begin
      if (!packets[serial].drained) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(int limit = 3000);
    int waited;
    set_traffic(TRAFFIC_OFF, 8'hFF);
    waited = 0;
    while (!quiet() && waited < limit) begin
      step(1);
      waited++;
    end
    if (!quiet()) begin
      fail("traffic did not drain");
      for (int port = 0; port < PORTS; port++) begin
        $display("  port %0d: sender busy %0d, input open %0d, receiver holds %0d, credits owed %0d",
                 port, port_busy(port), input_open[port], pending_credits[port], outstanding_credits(port));
      end
    end
    step(10);
  endtask

  // Registers against the model
  function automatic logic [31:0] expected_errors();
    logic [31:0] expected;
    expected = '0;
    for (int port = 0; port < PORTS; port++) begin
      expected[port] = framing_error[port];
      expected[8 + port] = invalid_error[port];
      expected[16 + port] = overflow_error[port];
      expected[24 + port] = credit_error[port];
    end
    return expected;
  endfunction

  task automatic check_error_register();
    logic [31:0] value;
    ahb_read(ADDR_ERR, value);
    if (value !== expected_errors()) begin
      fail($sformatf("ERR reads %h, expected %h", value, expected_errors()));
    end
  endtask

  task automatic clear_error_register(logic [31:0] bits);
    ahb_write(ADDR_ERR, bits);
    for (int port = 0; port < PORTS; port++) begin
      if (bits[port]) begin
        framing_error[port] = 1'b0;
      end
      if (bits[8 + port]) begin
        invalid_error[port] = 1'b0;
      end
      if (bits[16 + port]) begin
        overflow_error[port] = 1'b0;
      end
      if (bits[24 + port]) begin
        credit_error[port] = 1'b0;
      end
    end
  endtask

  task automatic check_counts();
    logic [31:0] value;
    for (int port = 0; port < PORTS; port++) begin
      ahb_read(ADDR_COUNT + 16'(4 * port), value);
      if (int'(value[15:0]) != invalid_count[port]) begin
        fail($sformatf("COUNT[%0d] invalid field %0d, expected %0d", port, value[15:0], invalid_count[port]));
      end
      if (int'(value[31:16]) != framing_count[port]) begin
        fail($sformatf("COUNT[%0d] framing field %0d, expected %0d", port, value[31:16], framing_count[port]));
      end
    end
  endtask

  task automatic clear_count(int port);
    ahb_write(ADDR_COUNT + 16'(4 * port), random32());
    invalid_count[port] = 0;
    framing_count[port] = 0;
  endtask

  task automatic check_status(bit clear_busy);
    logic [31:0] expected;
    expected = '0;
    expected[0] = clear_busy;
    for (int port = 0; port < PORTS; port++) begin
      expected[8 + port] = rx_ready[port];
      expected[16 + port] = tx_ready[port];
    end
    expect_register(ADDR_STATUS, expected, '1, "STATUS");
  endtask

  task automatic final_checks();
    int left;
    left = 0;
    foreach (packets[serial]) begin
      if (!packets[serial].drained) begin
        left++;
        if (left <= 5) begin
          fail($sformatf("packet %0d from port %0d VC%0d to %0d never left", serial, packets[serial].in_port,
                         packets[serial].in_vc, packets[serial].destination));
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        if (credits_returned[port][vc] != credits_expected[port][vc]) begin
          fail($sformatf("port %0d VC%0d returned %0d credits for %0d flits", port, vc,
                         credits_returned[port][vc], credits_expected[port][vc]));
        end
      end
      if (sender_loaded[port] && (sender_credits[port][0] != SHARED_ROOM ||
          sender_credits[port][1] != ESCAPE_ROOM || sender_credits[port][2] != ESCAPE_ROOM)) begin
        fail($sformatf("port %0d: upstream counters at %0d, %0d, %0d after draining", port,
                       sender_credits[port][0], sender_credits[port][1], sender_credits[port][2]));
      end
    end
    check_error_register();
    check_counts();
  endtask

  // Uniform random traffic at full load on all four VCs
  task automatic test_workload();
    real throughput;
    bring_up();
    for (int port = 0; port < PORTS; port++) begin
      credit_delay_max[port] = 3;
    end
    set_traffic(TRAFFIC_RANDOM, 8'hFF);
    measure_throughput(400, 2000, throughput);
    $display("FIGURE uniform_throughput %0.4f", throughput);
    drain();
    final_checks();
  endtask

  // Permutation traffic, then heads that meet on one route table
  task automatic test_permutation();
    real throughput;
    int worst;
    int alone;
    int port;
    int latency;
    longint start;
    send_item item;
    send_item aligned [4];
    int west_ports [4] = '{0, 1, 6, 7};
    int east_ports [4] = '{2, 3, 4, 5};

    bring_up();
    for (int index = 0; index < PORTS; index++) begin
      fixed_destination[index] = (index + 3) % PORTS;
      credit_delay_max[index] = 1;
    end
    set_traffic(TRAFFIC_FIXED, 8'hFF, 4'h5);
    measure_throughput(300, 1000, throughput);
    $display("FIGURE permutation_throughput %0.4f", throughput);
    drain();

    item = send_packet(0, 0, 5);
    wait_delivered(item, 100, "lone head");
    alone = head_latency[item.serial];
    $display("head latency without contention: %0d cycles", alone);
    if (alone > NOMINAL_LATENCY) begin
      fail($sformatf("lone head took %0d cycles pin to pin", alone));
    end

    worst = 0;
    for (int round = 0; round < 4; round++) begin
      start = cycle + 4;
      for (int index = 0; index < 4; index++) begin
        port = (round % 2 == 0) ? west_ports[index] : east_ports[index];
        aligned[index] = send_packet(port, 2 * (round / 2), (port + 3 + 2 * (round / 2)) % PORTS, start);
      end
      for (int index = 0; index < 4; index++) begin
        wait_delivered(aligned[index], 100, "aligned head");
        if (aligned[index].sent_cycle != aligned[0].sent_cycle) begin
          fail("aligned heads did not start in one cycle");
        end
        latency = head_latency[aligned[index].serial];
        worst = latency > worst ? latency : worst;
        if (latency > WORST_LATENCY) begin
          fail($sformatf("head from port %0d took %0d cycles with four heads on its table",
                         round % 2 == 0 ? west_ports[index] : east_ports[index], latency));
        end
      end
      step(20);
    end
    $display("FIGURE head_latency_cycles %0d", worst);
    drain();
    final_checks();
  endtask

  // Reset for exactly the minimum length in mid-traffic, then restart
  task automatic reset_in_traffic();
    ahb_request reads [2];
    ahb_request lost_write;
    ahb_request ignored_reads [2];
    ahb_request first_write;
    ahb_request command;
    send_item eager [PORTS];
    send_item early;
    logic [31:0] pattern;
    logic [63:0] entry;
    logic [63:0] readback;
    longint released;

    for (int index = 0; index < 2; index++) begin
      reads[index] = ahb_post(1'b0, ADDR_ID, '0);
    end
    step(random_below(3));
    rst_n <= 1'b0;
    set_traffic(TRAFFIC_OFF, 8'hFF);
    step(4);

    // Inside reset: a write that must be lost, a full packet and a head held until ready
    lost_write = ahb_post(1'b1, ADDR_STAGE_HI, 32'hDEAD_BEEF);
    ignored_reads[0] = ahb_post(1'b0, ADDR_ID, '0);
    ignored_reads[1] = ahb_post(1'b0, 16'h0040, '0);
    for (int port = 0; port < PORTS; port++) begin
      drop_items(port);
      early = send_packet(port, random_below(VCS), random_below(32));
      early.forced = 1'b1;
      eager[port] = send_packet(port, random_below(VCS), random_below(32));
      eager[port].eager = 1'b1;
    end
    step(4);
    rst_n <= 1'b1;
    released = cycle + 1;

    for (int index = 0; index < 2; index++) begin
      ahb_wait(reads[index]);
      if (!reads[index].in_reset && reads[index].read_data !== ID_VALUE) begin
        fail("ID read before the reset returned a wrong value");
      end
    end
    if (!lost_write.done || !lost_write.in_reset) begin
      fail("the write meant to fall inside reset did not");
    end
    for (int index = 0; index < 2; index++) begin
      ahb_wait(ignored_reads[index]);
      if (!ignored_reads[index].address_in_reset) begin
        fail("a read meant to fall inside reset did not");
      end else if (ignored_reads[index].error || ignored_reads[index].read_data !== '0) begin
        fail($sformatf("read of %h inside reset answered with data %h or an error", ignored_reads[index].address,
                       ignored_reads[index].read_data));
      end
    end

    // First accepted cycle after release
    pattern = random32();
    first_write = ahb_post(1'b1, ADDR_STAGE_LO, pattern, 3'd2, 1'b0, released);
    expect_register(ADDR_STAGE_LO, pattern, '1, "STAGE_LO written in the first cycle after reset");
    expect_register(ADDR_STAGE_HI, '0, '1, "STAGE_HI after a write inside reset");
    if (first_write.in_reset || first_write.done_cycle > released + 2) begin
      fail("first write after reset was not in the first accepted cycle");
    end
    expect_register(ADDR_CTRL, '0, 32'hFF, "CTRL after reset");
    expect_register(ADDR_ERR, '0, '1, "ERR after reset");
    expect_register(ADDR_COUNT + 16'(4 * random_below(PORTS)), '0, '1, "COUNT after reset");
    expect_register(ADDR_STATUS, 32'h1, 32'hFF01, "STATUS during the clear");

    // A table command during the clear waits for it and is kept
    entry = route_entry(1'b1, 8'h30, 5, 8'h30, 4);
    post_entry(TABLE_EAST, 255, entry);
    command = last_posted;
    post_uniform_routes();
    ahb_wait(command);
    if (command.done_cycle < released + CLEAR_CYCLES - 6) begin
      fail($sformatf("TABLE_CMD finished %0d cycles after reset, inside the clear", command.done_cycle - released));
    end
    enable_ports(8'hFF);
    for (int port = 0; port < PORTS; port++) begin
      wait_delivered(eager[port], 200, "head presented in the first ready cycle");
    end
    read_entry(TABLE_EAST, 255, readback);
    if (readback !== entry) begin
      fail($sformatf("entry written during the clear reads %h, expected %h", readback, entry));
    end
  endtask

  task automatic test_reset();
    bring_up();
    for (int round = 0; round < 2; round++) begin
      set_traffic(TRAFFIC_RANDOM, 8'hFF);
      step(100 + random_below(300));
      reset_in_traffic();
    end
    set_traffic(TRAFFIC_RANDOM, 8'hFF);
    step(200);
    drain();
    final_checks();
  endtask

  // A first reset of the minimum length from a random start. The run is made with
  // +verilator+rand+reset+2, so every register and both SRAM models start random, and the
  // tile runs unreset and unjudged until the reset.
  task automatic test_reset_start();
    logic [63:0] entry;
    longint released;

    reset_tile(8);
    released = cycle + 1;
    void'(ahb_post(1'b1, ADDR_CTRL, 32'hFF, 3'd2, 1'b0, released));
    expect_register(ADDR_STAGE_LO, '0, '1, "STAGE_LO after reset");
    expect_register(ADDR_STAGE_HI, '0, '1, "STAGE_HI after reset");
    expect_register(ADDR_ERR, '0, '1, "ERR after reset");
    for (int port = 0; port < PORTS; port++) begin
      expect_register(ADDR_COUNT + 16'(4 * port), '0, '1, "COUNT after reset");
    end
    expect_register(ADDR_STATUS, 32'h1, 32'hFF01, "STATUS during the clear");

    // Every entry of both tables reads 0 after the clear
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int index = 0; index < 256; index++) begin
        read_entry(table_index, index, entry);
        if (entry !== '0) begin
          fail($sformatf("entry %0d of table %0d reads %h after the clear", index, table_index, entry));
        end
      end
    end
    expect_register(ADDR_CTRL, 32'hFF, '1, "CTRL written in the first cycle after reset");

    // Normal operation, with some destinations left invalid
    post_uniform_routes();
    wait_posted();
    wait_ready(8'hFF, 100);
    for (int port = 0; port < PORTS; port += 2) begin
      destination_count[port] = 40;
    end
    set_traffic(TRAFFIC_RANDOM, 8'hFF);
    step(400);
    drain();
    final_checks();
  endtask

  // A reset of the minimum length whose first edge meets flit `position` of a packet on every
  // input and on two outputs. A head is taken ACCEPT_LEAD edges after its start cycle, as the
  // bench counts them, and reaches its output NOMINAL_LATENCY edges later.
  localparam int ACCEPT_LEAD = 2;

  task automatic reset_at_flit(int position);
    int west_ports [4] = '{0, 1, 6, 7};
    int east_ports [4] = '{2, 3, 4, 5};
    int out_ports [2];
    send_item outbound [2];
    send_item eager [PORTS];
    ahb_request lost_write;
    ahb_request first_write;
    logic [31:0] pattern;
    longint reset_edge;
    longint released;
    int in_port;

    drain();
    reset_edge = cycle + 40;
    for (int index = 0; index < 2; index++) begin
      in_port = index == 0 ? west_ports[position % 4] : east_ports[position % 4];
      out_ports[index] = (in_port + 3) % PORTS;
      outbound[index] = send_packet(in_port, random_below(VCS), out_ports[index] + 8 * random_below(4),
                                    reset_edge - NOMINAL_LATENCY - position - ACCEPT_LEAD);
    end
    for (int port = 0; port < PORTS; port++) begin
      void'(send_packet(port, random_below(VCS), random_below(32), reset_edge - position - ACCEPT_LEAD));
    end

    // rst_n is first sampled low at the edge that takes flit `position`
    while (cycle < reset_edge - 1) begin
      step(1);
    end
    rst_n <= 1'b0;
    step(4);
    lost_write = ahb_post(1'b1, ADDR_STAGE_LO, random32());
    for (int port = 0; port < PORTS; port++) begin
      drop_items(port);
      eager[port] = send_packet(port, random_below(VCS), random_below(32));
      eager[port].eager = 1'b1;
    end
    step(4);
    rst_n <= 1'b1;
    released = cycle + 1;

    for (int port = 0; port < PORTS; port++) begin
      if (reset_rx_position[port] != position) begin
        fail($sformatf("reset met flit %0d on input %0d, planned %0d", reset_rx_position[port], port, position));
      end
    end
    for (int index = 0; index < 2; index++) begin
      if (reset_tx_position[out_ports[index]] != position) begin
        fail($sformatf("reset met flit %0d on output %0d, planned %0d", reset_tx_position[out_ports[index]],
                       out_ports[index], position));
      end
    end

    // First accepted cycle after release, on the bus and on every link
    pattern = random32();
    first_write = ahb_post(1'b1, ADDR_STAGE_HI, pattern, 3'd2, 1'b0, released);
    expect_register(ADDR_STAGE_HI, pattern, '1, "STAGE_HI written in the first cycle after reset");
    expect_register(ADDR_STAGE_LO, '0, '1, "STAGE_LO after a write inside reset");
    if (!lost_write.in_reset || first_write.in_reset || first_write.done_cycle > released + 2) begin
      fail("bus transfers not placed inside reset and in the first cycle after it");
    end
    post_uniform_routes();
    enable_ports(8'hFF);
    for (int port = 0; port < PORTS; port++) begin
      wait_delivered(eager[port], 200, $sformatf("head presented from reset on, flit %0d round", position));
    end
    set_traffic(TRAFFIC_RANDOM, 8'hFF);
    step(60);
  endtask

  task automatic test_reset_flit();
    bring_up();
    for (int position = 0; position < FLITS; position++) begin
      reset_at_flit(position);
    end
    drain();
    final_checks();
  endtask

  // Configuration port
  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    logic [63:0] entries [8];
    int slots [8];
    logic [63:0] entry;
    logic [63:0] readback;
    ahb_request request;
    ahb_request command;
    ahb_request commands [8];
    longint released;
    int waited;
    int worst_wait;

    // Clear time after reset
    reset_tile(8);
    released = cycle + 1;
    check_status(1'b1);
    expect_register(ADDR_ID, ID_VALUE, '1, "ID");
    value = 32'h1;
    while (value[0] && cycle < released + 400) begin
      ahb_read(ADDR_STATUS, value);
    end
    if (cycle < released + CLEAR_CYCLES - 6 || cycle > released + CLEAR_CYCLES + 40) begin
      fail($sformatf("table clear took %0d cycles", cycle - released));
    end

    // Commands issued during the clear wait for it
    reset_tile(8);
    released = cycle + 1;
    entries[0] = route_entry(1'b1, 8'h0C, 2, 8'h30, 5);
    entries[1] = route_entry(1'b1, 8'h81, 7, 8'h42, 1);
    post_entry(TABLE_WEST, 0, entries[0]);
    command = last_posted;
    post_entry(TABLE_EAST, 255, entries[1]);
    ahb_wait(last_posted);
    if (command.done_cycle < released + CLEAR_CYCLES - 6) begin
      fail($sformatf("TABLE_CMD finished %0d cycles after reset, inside the clear", command.done_cycle - released));
    end
    read_entry(TABLE_WEST, 0, readback);
    if (readback !== entries[0]) begin
      fail($sformatf("west entry 0 reads %h, expected %h", readback, entries[0]));
    end
    read_entry(TABLE_EAST, 255, readback);
    if (readback !== entries[1]) begin
      fail($sformatf("east entry 255 reads %h, expected %h", readback, entries[1]));
    end
    check_status(1'b0);

    // Staging register, also read in the cycle after a write
    first = random32();
    second = random32();
    ahb_write(ADDR_STAGE_LO, first);
    ahb_write(ADDR_STAGE_HI, second);
    expect_register(ADDR_STAGE_LO, first, '1, "STAGE_LO");
    expect_register(ADDR_STAGE_HI, second, '1, "STAGE_HI");
    first = random32();
    void'(ahb_post(1'b1, ADDR_STAGE_LO, first));
    expect_register(ADDR_STAGE_LO, first, '1, "STAGE_LO read behind its write");

    // Table write and read back, with exactly three wait states on a free table
    for (int index = 0; index < 8; index++) begin
      slots[index] = 128 + 15 * index + random_below(15);
      entries[index] = route_entry(random32() % 2 == 0, 8'(random32()), random_below(8), 8'(random32()), random_below(8));
      post_entry(index % 2, slots[index], entries[index]);
      commands[index] = last_posted;
    end
    for (int index = 0; index < 8; index++) begin
      ahb_wait(commands[index]);
      if (commands[index].wait_cycles != 3 || commands[index].done_cycle != commands[index].address_cycle + 4) begin
        fail($sformatf("TABLE_CMD write on a free table took %0d wait states", commands[index].wait_cycles));
      end
    end
    for (int index = 0; index < 8; index++) begin
      read_entry(index % 2, slots[index], readback);
      if (readback !== entries[index]) begin
        fail($sformatf("entry %0d of table %0d reads %h, expected %h", slots[index], index % 2, readback, entries[index]));
      end
    end
    command = ahb_post(1'b1, ADDR_TABLE_CMD, table_command(1'b0, TABLE_EAST, slots[1]));
    expect_register(ADDR_STAGE_LO, entries[1][31:0], '1, "STAGE_LO behind a TABLE_CMD read");
    if (command.wait_cycles != 3 || command.done_cycle != command.address_cycle + 4) begin
      fail($sformatf("TABLE_CMD read on a free table took %0d wait states", command.wait_cycles));
    end
    read_entry(TABLE_WEST, 100, readback);
    if (readback !== '0) begin
      fail($sformatf("cleared west entry 100 reads %h", readback));
    end
    read_entry(TABLE_EAST, 100, readback);
    if (readback !== '0) begin
      fail($sformatf("cleared east entry 100 reads %h", readback));
    end

    // Plain registers
    ahb_write(ADDR_CTRL, 32'hFFFF_FFA5);
    expect_register(ADDR_CTRL, 32'hA5, '1, "CTRL with unlisted bits written");
    ahb_write(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0, '1, "CTRL");
    expect_register(ADDR_TABLE_CMD, '0, '1, "TABLE_CMD");

    // Writes to read-only registers are ignored with OKAY
    ahb_write(ADDR_ID, ~ID_VALUE);
    expect_register(ADDR_ID, ID_VALUE, '1, "ID after a write");
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_status(1'b0);
    expect_register(ADDR_CTRL, 32'h0, '1, "CTRL after a STATUS write");
    expect_register(ADDR_ERR, '0, '1, "ERR");
    for (int port = 0; port < PORTS; port++) begin
      expect_register(ADDR_COUNT + 16'(4 * port), '0, '1, "COUNT");
    end

    // Error responses leave every register as it was
    first = random32();
    ahb_write(ADDR_STAGE_LO, first);
    expect_error(ahb_post(1'b1, ADDR_CTRL, 32'hFF, 3'd0), "byte write");
    expect_error(ahb_post(1'b1, ADDR_CTRL, 32'hFF, 3'd1), "halfword write");
    expect_error(ahb_post(1'b1, ADDR_STAGE_LO, ~first, 3'd3), "doubleword write");
    expect_error(ahb_post(1'b0, ADDR_ID, '0, 3'd0), "byte read");
    expect_error(ahb_post(1'b0, 16'h001C, '0), "read of 0x01C");
    expect_error(ahb_post(1'b0, 16'h0040, '0), "read of 0x040");
    expect_error(ahb_post(1'b0, 16'h0100, '0), "read of 0x100");
    expect_error(ahb_post(1'b0, 16'h8004, '0), "read of 0x8004");
    expect_error(ahb_post(1'b1, 16'h001C, 32'hFFFF_FFFF), "write to 0x01C");
    expect_error(ahb_post(1'b1, 16'h0006, 32'hFF), "misaligned write");
    void'(ahb_post(1'b1, ADDR_CTRL, 32'hFF, 3'd2, 1'b1));
    void'(ahb_post(1'b0, 16'h0024, '0, 3'd1));
    expect_register(ADDR_ID, ID_VALUE, '1, "ID read behind an error");
    expect_register(ADDR_CTRL, '0, 32'hFF, "CTRL after refused writes");
    expect_register(ADDR_STAGE_LO, first, '1, "STAGE_LO after a refused write");

    // Table commands while the lookups keep the tables busy
    post_uniform_routes();
    enable_ports(8'hFF);
    set_traffic(TRAFFIC_RANDOM, 8'hFF);
    step(100);
    worst_wait = 0;
    for (int index = 0; index < 12; index++) begin
      entry = route_entry(random32() % 2 == 0, 8'(random32()), random_below(8), 8'(random32()), random_below(8));
      post_entry(index % 2, 200 + index, entry);
      command = last_posted;
      read_entry(index % 2, 200 + index, readback);
      if (readback !== entry) begin
        fail($sformatf("entry %0d written under traffic reads %h, expected %h", 200 + index, readback, entry));
      end
      worst_wait = command.wait_cycles > worst_wait ? command.wait_cycles : worst_wait;
      read_entry(index % 2, index, readback);
      if (readback !== route_shadow[index % 2][index]) begin
        fail($sformatf("entry %0d in use reads %h", index, readback));
      end
    end
    $display("worst TABLE_CMD wait under traffic: %0d cycles", worst_wait);
    if (worst_wait > 20) begin
      fail($sformatf("TABLE_CMD waited %0d cycles for a free table cycle", worst_wait));
    end
    check_status(1'b0);
    drain();
    final_checks();
  endtask

  // Room for one or two packets at a ring output
  task automatic test_bubble();
    send_item first;
    send_item second;
    send_item third;
    send_item fill [SHARED_ROOM / FLITS];

    bring_up();
    post_both(64, route_entry(1'b1, 8'h04, 2, 8'h04, 2));
    post_both(65, route_entry(1'b1, 8'h00, 2, 8'h00, 2));
    post_both(66, route_entry(1'b1, 8'h10, 4, 8'h10, 4));
    wait_posted();

    // Entering on VC1 needs ten free escape slots
    hold_flits[2][1] = 1;
    first = send_packet(0, 1, 64);
    wait_delivered(first, 60, "entering VC1 packet into an empty region");
    wait_stored(2, 1, 1, 40);
    step(10);
    second = send_packet(0, 1, 64);
    expect_held(second, 40, "entering VC1 packet with 9 free escape slots");
    hold_flits[2][1] = 0;
    wait_delivered(second, 40, "entering VC1 packet with 10 free escape slots");
    wait_stored(2, 1, 0, 40);

    // A VC0 packet that falls back to VC1 on its own ring is entering
    hold_flits[2][1] = 1;
    first = send_packet(0, 1, 64);
    wait_delivered(first, 60, "entering VC1 packet");
    wait_stored(2, 1, 1, 40);
    step(10);
    second = send_packet(3, 0, 65);
    expect_held(second, 40, "VC0 to VC1 on one ring with 9 free escape slots");
    hold_flits[2][1] = 0;
    wait_delivered(second, 40, "VC0 to VC1 on one ring with 10 free escape slots");
    if (delivered_vc[second.serial] != 1) begin
      fail("fallback packet did not leave on VC1");
    end
    wait_stored(2, 1, 0, 40);

    // A continuing VC1 packet needs five
    hold_flits[2][1] = ESCAPE_ROOM;
    first = send_packet(0, 1, 64);
    wait_delivered(first, 60, "entering VC1 packet");
    second = send_packet(3, 1, 64);
    wait_delivered(second, 40, "continuing VC1 packet with 5 free escape slots");
    hold_flits[2][1] = 6;
    wait_stored(2, 1, 6, 40);
    step(10);
    third = send_packet(3, 1, 64);
    expect_held(third, 40, "continuing VC1 packet with 4 free escape slots");
    hold_flits[2][1] = 5;
    wait_delivered(third, 40, "continuing VC1 packet with 5 free escape slots");
    hold_flits[2][1] = 0;
    wait_stored(2, 1, 0, 40);

    // Shared pool: an adaptive packet entering the ring needs ten, a continuing one five
    hold_flits[2][0] = SHARED_ROOM - 9;
    for (int index = 0; index < (SHARED_ROOM - FLITS) / FLITS; index++) begin
      fill[index] = send_packet(0, 0, 64);
    end
    for (int index = 0; index < (SHARED_ROOM - FLITS) / FLITS; index++) begin
      wait_delivered(fill[index], 200, "shared pool fill");
      if (delivered_vc[fill[index].serial] != 0) begin
        fail("adaptive packet fell back to escape with room in the shared pool");
      end
    end
    wait_stored(2, 0, SHARED_ROOM - 9, 40);
    step(10);
    first = send_packet(0, 0, 64);
    wait_delivered(first, 60, "entering VC0 packet with 9 free shared slots");
    if (delivered_vc[first.serial] != 1) begin
      fail("entering VC0 packet with 9 free shared slots did not fall back to VC1");
    end
    second = send_packet(3, 0, 64);
    wait_delivered(second, 60, "continuing VC0 packet with 9 free shared slots");
    if (delivered_vc[second.serial] != 0) begin
      fail("continuing VC0 packet with 9 free shared slots left the adaptive VC");
    end
    wait_stored(2, 0, SHARED_ROOM - 9, 40);
    hold_flits[2][0] = SHARED_ROOM - 10;
    wait_stored(2, 0, SHARED_ROOM - 10, 40);
    step(10);
    third = send_packet(0, 0, 64);
    wait_delivered(third, 60, "entering VC0 packet with 10 free shared slots");
    if (delivered_vc[third.serial] != 0) begin
      fail("entering VC0 packet with 10 free shared slots left the adaptive VC");
    end
    hold_flits[2][0] = 0;
    wait_stored(2, 0, 0, 200);

    // Phase one on ring B: VC3 entering from a global port, VC3 continuing
    hold_flits[4][2] = 1;
    first = send_packet(6, 3, 66);
    wait_delivered(first, 60, "entering VC3 packet");
    wait_stored(4, 2, 1, 40);
    step(10);
    second = send_packet(6, 3, 66);
    third = send_packet(5, 3, 66);
    wait_delivered(third, 60, "continuing VC3 packet with 9 free escape slots");
    if (delivered(second)) begin
      fail("entering VC3 packet granted with 9 free escape slots");
    end
    wait_stored(4, 2, 1, 40);
    step(10);
    if (delivered(second)) begin
      fail("entering VC3 packet granted with 9 free escape slots");
    end
    hold_flits[4][2] = 0;
    wait_delivered(second, 40, "entering VC3 packet with 10 free escape slots");
    wait_stored(4, 2, 0, 40);

    bubble_sweep();
    drain();
    final_checks();
  endtask

  // Every input and VC entering a ring's escape region, and every continuing escape VC
  task automatic bubble_sweep();
    int output_port;
    int region;
    send_item first;
    send_item second;
    send_item third;
    send_item probe;
    bit continuing;

    post_ring_entries(72, 1'b0);

    // Entering needs ten free slots, from an escape VC or as an adaptive fallback
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        output_port = is_ring(port) ? (port < 4 ? 4 + (port + vc) % 2 : 2 + (port + vc) % 2) : 2 + (port + vc) % 4;
        region = vc < 2 ? 1 : 2;
        hold_flits[output_port][region] = 1;
        first = send_packet(port, vc, 72 + output_port);
        wait_delivered(first, 60, $sformatf("port %0d VC%0d entering an empty escape region", port, vc));
        wait_stored(output_port, region, 1, 40);
        step(8);
        second = send_packet(port, vc, 72 + output_port);
        expect_held(second, 30, $sformatf("port %0d VC%0d entering port %0d with 9 free escape slots",
                                          port, vc, output_port));
        hold_flits[output_port][region] = 0;
        wait_delivered(second, 40, $sformatf("port %0d VC%0d entering port %0d with 10 free escape slots",
                                             port, vc, output_port));
        if (delivered_vc[second.serial] != 2 * region - 1) begin
          fail($sformatf("port %0d VC%0d left on VC%0d, not on its escape VC", port, vc, delivered_vc[second.serial]));
        end
        wait_stored(output_port, region, 0, 40);
      end
    end

    // Continuing needs five
    for (int port = 2; port <= 5; port++) begin
      for (int vc = 1; vc < VCS; vc += 2) begin
        output_port = port ^ 1;
        region = vc == 1 ? 1 : 2;
        hold_flits[output_port][region] = ESCAPE_ROOM;
        first = send_packet(port, vc, 72 + output_port);
        second = send_packet(port, vc, 72 + output_port);
        wait_delivered(second, 60, $sformatf("port %0d VC%0d continuing with 5 free escape slots", port, vc));
        hold_flits[output_port][region] = 6;
        wait_stored(output_port, region, 6, 40);
        step(8);
        third = send_packet(port, vc, 72 + output_port);
        expect_held(third, 30, $sformatf("port %0d VC%0d continuing with 4 free escape slots", port, vc));
        hold_flits[output_port][region] = 5;
        wait_delivered(third, 40, $sformatf("port %0d VC%0d continuing with 5 free escape slots", port, vc));
        hold_flits[output_port][region] = 0;
        wait_stored(output_port, region, 0, 40);
      end
    end

    // Shared pool at 9 free: only a continuing adaptive packet keeps its VC
    hold_flits[2][0] = SHARED_ROOM - 9;
    for (int index = 0; index < (SHARED_ROOM - FLITS) / FLITS; index++) begin
      void'(send_packet(7, 2 * (index % 2), 64));
    end
    wait_stored(2, 0, SHARED_ROOM - 9, 400);
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < VCS; vc += 2) begin
        step(8);
        probe = send_packet(port, vc, 64);
        wait_delivered(probe, 60, $sformatf("port %0d VC%0d with 9 free shared slots", port, vc));
        continuing = is_continuing(port, vc, 2, vc);
        if (delivered_vc[probe.serial] != (continuing ? vc : vc + 1)) begin
          fail($sformatf("port %0d VC%0d with 9 free shared slots at port 2 left on VC%0d", port, vc,
                         delivered_vc[probe.serial]));
        end
        wait_stored(2, 0, SHARED_ROOM - 9, 40);
        wait_stored(2, 1 + vc / 2, 0, 40);
      end
    end
    hold_flits[2][0] = 0;
    wait_stored(2, 0, 0, 200);
  endtask

  // Half of the inputs fill their queues towards the other half, whose outputs are not ready.
  // The sinks' own inputs lose rx_ready with their outputs, so they stay idle. Packets pick
  // one of three or four entries at random, so that an entry that moves to the wrong place in
  // a route FIFO mostly sends its packet astray. In a fallback round every candidate is the
  // first sink, which stays not ready until the queues have drained through their escapes.
  task automatic fill_half(int sources [4], int sinks [4], int shared_vc, bit fallback, bit probe);
    int port;
    int candidate;
    int escape;
    int waited;
    int variants;
    logic [7:0] sink_ports;

    variants = fallback ? 3 : 4;
    sink_ports = '0;
    for (int index = 0; index < 4; index++) begin
      sink_ports[sinks[index]] = 1'b1;
      port = sources[index];
      for (int variant = 0; variant < variants; variant++) begin
        candidate = fallback ? sinks[0] : sinks[(index + 1 + variant) % 4];
        escape = fallback ? sinks[1 + (index + variant) % 3] : sinks[(index + variant) % 4];
        post_both(192 + 8 * variant + port, route_entry(1'b1, 8'(1 << candidate), escape, 8'(1 << candidate), escape));
      end
    end
    wait_posted();
    for (int index = 0; index < 4; index++) begin
      ready_mode[sinks[index]] = READY_LOW;
    end
    step(10);

    for (int index = 0; index < 4; index++) begin
      port = sources[index];
      for (int packet = 0; packet < DEPTH / FLITS; packet++) begin
        void'(send_packet(port, packet < 2 ? 1 : packet < 4 ? 3 : shared_vc, 192 + 8 * random_below(variants) + port));
      end
    end
    waited = 0;
    while ((port_busy(sources[0]) || port_busy(sources[1]) || port_busy(sources[2]) || port_busy(sources[3])) &&
           waited < 400) begin
      step(1);
      waited++;
    end
    step(30);
    for (int index = 0; index < 4; index++) begin
      port = sources[index];
      if (outstanding_credits(port) != DEPTH || sender_credits[port][0] != 0 || sender_credits[port][1] != 0 ||
          sender_credits[port][2] != 0) begin
        fail($sformatf("queue of port %0d holds %0d flits, expected %0d", port, outstanding_credits(port), DEPTH));
      end
      if (rx_ready[port] !== 1'b1) begin
        fail($sformatf("rx_ready of the full queue of port %0d fell", port));
      end
    end

    // One more head on every VC is dropped without a credit
    if (probe) begin
      for (int index = 0; index < 4; index++) begin
        port = sources[index];
        overflow_allowed[port] = 1'b1;
        for (int vc = 0; vc < VCS; vc++) begin
          send_item item;
          item = send_packet(port, vc, 192 + port);
          item.forced = 1'b1;
        end
      end
      step(40);
      check_error_register();
      clear_error_register(32'(sink_ports ^ 8'hFF) << 16);
      check_error_register();
      for (int index = 0; index < 4; index++) begin
        overflow_allowed[sources[index]] = 1'b0;
      end
    end

    // Release, with a second queue of packets behind, so that route FIFOs push while they pop
    for (int index = 0; index < 4; index++) begin
      port = sources[index];
      for (int packet = 0; packet < DEPTH / FLITS; packet++) begin
        send_item gap;
        gap = new();
        gap.kind = ITEM_IDLE;
        gap.count = random_below(5);
        queue_item(port, gap);
        void'(send_packet(port, shared_vc, 192 + 8 * random_below(variants) + port));
      end
    end
    for (int index = fallback ? 1 : 0; index < 4; index++) begin
      ready_mode[sinks[index]] = READY_FOLLOW;
    end
    drain(4000);
    ready_mode[sinks[0]] = READY_FOLLOW;
    wait_ready(8'hFF, 200);
  endtask

  task automatic fill_all(bit probe, bit with_fallback);
    int first_half [4] = '{0, 2, 5, 7};
    int second_half [4] = '{1, 3, 4, 6};
    // Sink order puts escape output 4 behind port 5, so an escape port with bit 1 clear is used
    int first_sinks [4] = '{6, 3, 1, 4};
    int second_sinks [4] = '{0, 2, 5, 7};
    fill_half(first_half, first_sinks, 0, 1'b0, probe);
    fill_half(second_half, second_sinks, 0, 1'b0, probe);
    if (with_fallback) begin
      fill_half(first_half, first_sinks, 2, 1'b1, probe);
      fill_half(second_half, second_sinks, 2, 1'b1, probe);
    end
  endtask

  // A route FIFO that pushes while it pops with 16 or more packets queued. The entries have no
  // minimal candidate, so the packets leave on the escape VC, and two slow outputs that each
  // take one escape packet at a time keep the input's shared region nearly full. The upstream
  // sends at random moments after its credits return, so that pushes fall on every cycle of
  // the pops. Neighbouring packets pick either output at random.
  task automatic deep_route_fifo(int port, int vc);
    int sinks [2];
    int found;
    int waited;

    found = 0;
    for (int offset = 1; offset < PORTS; offset++) begin
      if (found < 2 && !is_ring((port + offset) % PORTS)) begin
        sinks[found] = (port + offset) % PORTS;
        found++;
      end
    end
    for (int index = 0; index < 2; index++) begin
      post_both(240 + index, route_entry(1'b1, 8'h00, sinks[index], 8'h00, sinks[index]));
      ready_mode[sinks[index]] = READY_LOW;
    end
    wait_posted();
    step(10);

    // Fill the shared region, then let the outputs take one packet at a time
    destination_first[port] = 240;
    destination_count[port] = 2;
    set_traffic(TRAFFIC_RANDOM, 8'(1 << port), 1 << vc);
    waited = 0;
    while (sender_credits[port][0] >= FLITS && waited < 200) begin
      step(1);
      waited++;
    end
    send_percent[port] = 30;
    for (int index = 0; index < 2; index++) begin
      hold_flits[sinks[index]][1] = FLITS;
      hold_flits[sinks[index]][2] = FLITS;
      credit_delay_max[sinks[index]] = 6;
      ready_mode[sinks[index]] = READY_FOLLOW;
    end
    step(400);

    set_traffic(TRAFFIC_OFF, 8'(1 << port));
    send_percent[port] = 100;
    destination_first[port] = 0;
    destination_count[port] = 32;
    for (int index = 0; index < 2; index++) begin
      for (int region = 0; region < REGIONS; region++) begin
        hold_flits[sinks[index]][region] = 0;
      end
      credit_delay_max[sinks[index]] = 2;
    end
    drain();
    wait_ready(8'hFF, 200);
  endtask

  // Every input queue filled to its last slot
  task automatic test_fill();
    int quiet_cycles;
    int waited;

    bring_up();
    fill_all(1'b1, 1'b1);
    expect_register(ADDR_ERR, '0, '1, "ERR after clearing the overflow bits");

    // Credits withheld: the output fills to the bubble limits, then the input
    for (int region = 0; region < REGIONS; region++) begin
      hold_flits[5][region] = 1000;
    end
    fixed_destination[0] = 5;
    set_traffic(TRAFFIC_FIXED, 8'h01);
    quiet_cycles = 0;
    waited = 0;
    while (quiet_cycles < 40 && waited < 1500) begin
      step(1);
      waited++;
      quiet_cycles = (sender_credits[0][0] < FLITS && sender_credits[0][1] < FLITS &&
                      sender_credits[0][2] < FLITS) ? quiet_cycles + 1 : 0;
    end
    set_traffic(TRAFFIC_OFF, 8'h01);
    step(20);
    if (stored_flits[5][0] != SHARED_ROOM - FLITS || stored_flits[5][1] != FLITS || stored_flits[5][2] != FLITS) begin
      fail($sformatf("output 5 holds %0d, %0d, %0d flits, expected %0d, %0d, %0d", stored_flits[5][0],
                     stored_flits[5][1], stored_flits[5][2], SHARED_ROOM - FLITS, FLITS, FLITS));
    end
    if (outstanding_credits(0) != DEPTH) begin
      fail($sformatf("queue of port 0 holds %0d flits, expected %0d", outstanding_credits(0), DEPTH));
    end
    for (int region = 0; region < REGIONS; region++) begin
      hold_flits[5][region] = 0;
    end
    drain();

    for (int port = 0; port < PORTS; port++) begin
      deep_route_fifo(port, 0);
      deep_route_fifo(port, 2);
    end
    final_checks();
  endtask

  // Malformed packets among normal traffic
  function automatic void queue_framing_cases(int port);
    send_item item;
    int order [9];
    for (int index = 0; index < 9; index++) begin
      order[index] = index;
    end
    for (int index = 8; index > 0; index--) begin
      int other;
      int swap;
      other = random_below(index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < 9; index++) begin
      item = send_packet(port, random_below(VCS), random_below(32));
      case (order[index])
        0: begin
          item.gap_before = 1 + random_below(3);
          item.gap_cycles = 1 + random_below(3);
        end
        1: begin
          item.gap_before = 4;
          item.gap_cycles = 1;
        end
        2: item.flits = 2 + random_below(3);
        3: item.flits = 1;
        4: item.drop_tail = 1'b1;
        5: begin
          item.flits = 4;
          item = new();
          item.kind = ITEM_IDLE;
          item.count = 3;
          queue_item(port, item);
        end
        6: begin
          item.kind = ITEM_STRAY;
          item.count = 1 + random_below(3);
        end
        7: item.wrong_vc_at = 1 + random_below(4);
        default: item.tail_at = 1 + random_below(3);
      endcase
      void'(send_packet(port, random_below(VCS), random_below(32)));
      if (random_below(2) == 0) begin
        item = new();
        item.kind = ITEM_IDLE;
        item.count = 1 + random_below(6);
        queue_item(port, item);
      end
    end

    // An early head on every VC, so that each VC is owed credits
    for (int vc = 0; vc < VCS; vc++) begin
      item = send_packet(port, random_below(VCS), random_below(32));
      item.flits = 1 + random_below(4);
      void'(send_packet(port, vc, random_below(32)));
      void'(send_packet(port, random_below(VCS), random_below(32)));
    end
  endfunction

  // The field of ERR or COUNT that a framing event of the port changes
  function automatic int event_field(logic [15:0] address, int port, logic [31:0] data);
    return address == ADDR_ERR ? int'(data[port]) : int'(data[31:16]);
  endfunction

  function automatic void queue_stray(int port, int flits, longint start_cycle);
    send_item stray;
    stray = new();
    stray.kind = ITEM_STRAY;
    stray.count = flits;
    stray.start_cycle = start_cycle;
    queue_item(port, stray);
  endfunction

  // Reads in consecutive cycles: index of the first one whose field differs from the first read
  function automatic int first_change(ahb_request polls [16], logic [15:0] address, int port);
    int changed;
    changed = -1;
    for (int index = 1; index < 16; index++) begin
      if (polls[index].address_cycle != polls[0].address_cycle + index) begin
        fail($sformatf("polling reads of %h not in consecutive cycles", address));
      end
      if (changed < 0 && event_field(address, port, polls[index].read_data) !=
                         event_field(address, port, polls[0].read_data)) begin
        changed = index;
      end else if (changed >= 0 && event_field(address, port, polls[index].read_data) !=
                                   event_field(address, port, polls[changed].read_data)) begin
        fail($sformatf("field of %h for port %0d changed twice after one event", address, port));
      end
    end
    return changed;
  endfunction

  // An ERR or COUNT write that meets a framing event of its port. The delays from the stray
  // flit and from the write to the register are first measured with reads in every cycle, and
  // the write is then placed from 2 cycles before to 2 cycles after the event.
  task automatic write_meets_event(int port, logic [15:0] address);
    ahb_request polls [16];
    ahb_request write;
    logic [31:0] clear_data;
    longint start;
    longint flit_start;
    longint write_start;
    int changed;
    int event_delay;
    int write_delay;
    int flit_delay;
    int bus_delay;
    logic [31:0] data;
    int value;
    int expected;
    string name;

    name = address == ADDR_ERR ? "ERR" : "COUNT";
    clear_data = address == ADDR_ERR ? 32'h1 << port : random32();
    if (address == ADDR_ERR && framing_error[port]) begin
      fail("ERR framing bit set before its latency is measured");
    end

    // Event to register
    wait_posted();
    start = cycle + 10;
    for (int index = 0; index < 16; index++) begin
      polls[index] = ahb_post(1'b0, address, '0, 3'd2, 1'b0, start);
    end
    queue_stray(port, 1, start + 4);
    ahb_wait(polls[15]);
    step(5);
    changed = first_change(polls, address, port);
    if (changed < 0 || framing_event_cycle[port] < start ||
        event_field(address, port, polls[changed].read_data) != event_field(address, port, polls[0].read_data) + 1) begin
      fail($sformatf("%s of port %0d did not count a stray flit within 16 cycles", name, port));
      return;
    end
    event_delay = int'(polls[changed].address_cycle - framing_event_cycle[port]);
    flit_delay = int'(framing_event_cycle[port] - (start + 4));
    bus_delay = int'(polls[0].address_cycle - start);

    // Write to register
    start = cycle + 10;
    write = ahb_post(1'b1, address, clear_data, 3'd2, 1'b0, start);
    for (int index = 0; index < 16; index++) begin
      polls[index] = ahb_post(1'b0, address, '0, 3'd2, 1'b0, start);
    end
    ahb_wait(polls[15]);
    changed = event_field(address, port, polls[0].read_data) == 0 ? 0 : first_change(polls, address, port);
    if (changed < 0 || event_field(address, port, polls[changed].read_data) != 0) begin
      fail($sformatf("%s write did not clear the field of port %0d", name, port));
      return;
    end
    write_delay = int'(polls[changed].address_cycle - write.address_cycle);
    if (address == ADDR_ERR) begin
      framing_error[port] = 1'b0;
    end else begin
      framing_count[port] = 0;
      invalid_count[port] = 0;
    end
    $display("%s of port %0d: a framing event shows %0d cycles after its flit, a write %0d cycles after its address phase",
             name, port, event_delay, write_delay);

    for (int offset = -2; offset <= 2; offset++) begin
      // Two more events first, so that a clear lost to the event shows in COUNT
      if (address != ADDR_ERR) begin
        queue_stray(port, 2, cycle + 2);
        step(20);
        expect_register(address, framing_count[port] << 16 | invalid_count[port], '1, "COUNT after two stray flits");
      end
      wait_posted();
      flit_start = cycle + 20;
      write_start = flit_start + flit_delay + event_delay - write_delay - bus_delay + offset;
      queue_stray(port, 1, flit_start);
      write = ahb_post(1'b1, address, clear_data, 3'd2, 1'b0, write_start);
      ahb_wait(write);
      step(20);
      if (framing_event_cycle[port] != flit_start + flit_delay || write.address_cycle != write_start + bus_delay) begin
        fail($sformatf("%s write and framing event of port %0d not placed as planned", name, port));
      end
      expected = offset > 0 ? 0 : 1;
      ahb_read(address, data);
      value = event_field(address, port, data);
      if (value != expected) begin
        fail($sformatf("%s write %0d cycles after a framing event of port %0d left the field at %0d, expected %0d",
                       name, offset, port, value, expected));
      end
      if (address == ADDR_ERR) begin
        framing_error[port] = 1'(expected);
      end else begin
        framing_count[port] = expected;
        invalid_count[port] = 0;
      end
    end
  endtask

  task automatic test_framing();
    int waited;
    int port;
    bring_up();
    for (port = 0; port < PORTS; port++) begin
      queue_framing_cases(port);
    end
    waited = 0;
    while (!quiet() && waited < 3000) begin
      step(1);
      waited++;
    end
    step(100);
    drain();
    final_checks();

    // Error bits clear one at a time, counts on a write
    for (port = 0; port < PORTS; port++) begin
      if (!framing_error[port]) begin
        fail($sformatf("framing cases on port %0d raised no framing event in the model", port));
      end
    end
    port = random_below(PORTS);
    clear_error_register(32'h1 << port);
    check_error_register();
    clear_error_register(32'hFFFF_FFFF);
    expect_register(ADDR_ERR, '0, '1, "ERR after clearing");
    clear_count(port);
    check_counts();

    // Register writes that meet a framing event
    for (int index = 0; index < 2; index++) begin
      write_meets_event(port ^ (5 * index), ADDR_ERR);
      write_meets_event(port ^ (5 * index), ADDR_COUNT + 16'(4 * (port ^ (5 * index))));
    end
    check_error_register();
    check_counts();
    clear_error_register(32'hFFFF_FFFF);

    // No slot of any queue was lost
    fill_all(1'b0, 1'b0);
    final_checks();
  endtask

  // Enables, invalid route entries and credit overflow
  task automatic test_enable();
    send_item item;
    send_item held [3];

    // Flits before the port is enabled are ignored
    reset_tile(8);
    for (int port = 0; port < PORTS; port++) begin
      item = send_packet(port, random_below(VCS), random_below(32));
      item.forced = 1'b1;
    end
    ahb_write(ADDR_CTRL, 32'h0F);
    post_uniform_routes();
    post_both(101, route_entry(1'b0, 8'h20, 5, 8'h20, 5));
    wait_posted();
    for (int port = 4; port < PORTS; port++) begin
      item = send_packet(port, random_below(VCS), random_below(32));
      item.forced = 1'b1;
    end
    wait_ready(8'h0F, 600);
    step(20);
    for (int port = 4; port < PORTS; port++) begin
      if (rx_ready[port] !== 1'b0) begin
        fail($sformatf("port %0d ready while disabled", port));
      end
    end
    check_status(1'b0);
    enable_ports(8'hFF);
    check_status(1'b0);

    // Packets with invalid entries are drained and counted, on every port and VC
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        void'(send_packet(port, vc, random_below(32)));
        void'(send_packet(port, vc, 100 + (port + vc) % 2));
        if (random_below(2) == 0) begin
          void'(send_packet(port, vc, 100 + random_below(2)));
        end
      end
    end
    drain();
    for (int port = 0; port < PORTS; port++) begin
      if (invalid_count[port] < VCS) begin
        fail($sformatf("port %0d: the invalid-route packets were not accepted as planned", port));
      end
    end
    final_checks();
    clear_error_register(32'h0000_0400);
    check_error_register();
    clear_count(2);
    check_counts();

    // Extra credits clamp at a full counter and raise the error bit
    extra_credit_vc[3] = 1;
    extra_credits[3] = FLITS;
    extra_credit_vc[6] = 2;
    extra_credits[6] = 1;
    step(20);
    credit_error[3] = 1'b1;
    credit_error[6] = 1'b1;
    check_error_register();
    hold_flits[3][1] = 1000;
    for (int index = 0; index < 3; index++) begin
      held[index] = send_packet(2, 1, 3);
    end
    wait_delivered(held[1], 100, "continuing packets into a clamped counter");
    expect_held(held[2], 40, "third continuing packet into a ten-slot region");
    hold_flits[3][1] = 0;
    wait_delivered(held[2], 60, "third continuing packet after credits");
    clear_error_register(32'hFF00_0000);
    drain();
    final_checks();
  endtask

  // Entry 128 + 8 * a + b has the candidates a and b (a <= b) in both phases
  function automatic int choice_index(int first, int second);
    return first <= second ? 128 + 8 * first + second : 128 + 8 * second + first;
  endfunction

  function automatic void post_choice_entries();
    logic [7:0] mask;
    int escape;
    for (int first = 0; first < PORTS; first++) begin
      for (int second = first; second < PORTS; second++) begin
        mask = 8'((1 << first) | (1 << second));
        escape = (second + 1) % PORTS;
        while (mask[escape]) begin
          escape = (escape + 1) % PORTS;
        end
        post_both(choice_index(first, second), route_entry(1'b1, mask, escape, mask, escape));
      end
    end
  endfunction

  // Route choice, and table writes that meet lookups of the same index
  task automatic test_routing();
    localparam int PAIRS = 64;
    localparam int RACE_INDEX = 210;
    localparam int KEPT_INDEX = 211;
    send_item last [PORTS][2];
    bit covered [PORTS][2][PORTS][PAIRS];
    int uncovered [PORTS][2];
    int pointer;
    int start;
    int chosen;
    bit busy;
    int waited;
    int port;
    int old_port;
    int new_port;
    int table_index;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    ahb_request command;
    send_item item;
    send_item first;
    send_item second;
    bit old_expected;
    int old_reads = 0;

    bring_up();

    // Every adaptive VC of every input, one packet at a time, so that every candidate is eligible.
    // Each pair of candidates is offered at every pointer value. When the pointer has no pair
    // left, a single candidate moves it to one that has.
    post_choice_entries();
    wait_posted();
    for (port = 0; port < PORTS; port++) begin
      exact_choice[port] = 1'b1;
      for (int slot = 0; slot < 2; slot++) begin
        last[port][slot] = null;
        uncovered[port][slot] = 0;
        for (int pointer = 0; pointer < PORTS; pointer++) begin
          for (int pair = 0; pair < PAIRS; pair++) begin
            covered[port][slot][pointer][pair] = pair / PORTS > pair % PORTS;
            uncovered[port][slot] += pair / PORTS > pair % PORTS ? 0 : 1;
          end
        end
      end
    end
    waited = 0;
    busy = 1'b1;
    while (busy && waited < 8000) begin
      busy = 1'b0;
      for (port = 0; port < PORTS; port++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (last[port][slot] != null && !delivered(last[port][slot])) begin
            busy = 1'b1;
          end else if (uncovered[port][slot] > 0) begin
            pointer = choice_pointer[port][slot];
            start = random_below(PAIRS);
            chosen = -1;
            for (int offset = 0; offset < PAIRS; offset++) begin
              if (chosen < 0 && !covered[port][slot][pointer][(start + offset) % PAIRS]) begin
                chosen = (start + offset) % PAIRS;
              end
            end
            if (chosen < 0) begin
              for (int target = 0; target < PORTS; target++) begin
                for (int pair = 0; pair < PAIRS; pair++) begin
                  if (chosen < 0 && !covered[port][slot][target][pair]) begin
                    chosen = choice_index((target + PORTS - 1) % PORTS, (target + PORTS - 1) % PORTS) - 128;
                  end
                end
              end
            end
            if (!covered[port][slot][pointer][chosen]) begin
              covered[port][slot][pointer][chosen] = 1'b1;
              uncovered[port][slot]--;
            end
            last[port][slot] = send_packet(port, 2 * slot, 128 + chosen);
            busy = 1'b1;
          end
        end
      end
      step(1);
      waited++;
    end
    for (port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (busy || uncovered[port][slot] > 0) begin
          fail($sformatf("port %0d VC%0d: %0d pointer and candidate pairs not reached", port, 2 * slot,
                         uncovered[port][slot]));
        end
      end
      exact_choice[port] = 1'b0;
    end
    drain();

    // A head looked up before the write's access reads the old entry. With no other lookup on
    // the table, the lookup is made one edge after the head is sampled and the write two edges
    // after its address phase, and a lookup in the same cycle goes first.
    for (int offset = 0; offset < 10; offset++) begin
      port = (3 * offset + 1) % PORTS;
      table_index = table_of(port);
      old_port = (port + 1 + offset % 3) % PORTS;
      new_port = (old_port + 1 + offset % 2) % PORTS;
      if (new_port == port) begin
        new_port = (new_port + 1) % PORTS;
      end
      old_entry = route_entry(1'b1, 8'(1 << old_port), old_port, 8'(1 << old_port), old_port);
      new_entry = route_entry(1'b1, 8'(1 << new_port), new_port, 8'(1 << new_port), new_port);
      post_entry(table_index, RACE_INDEX, old_entry);
      void'(ahb_post(1'b1, ADDR_STAGE_LO, new_entry[31:0]));
      void'(ahb_post(1'b1, ADDR_STAGE_HI, new_entry[63:32]));
      wait_posted();
      route_pending[table_index][RACE_INDEX] = new_entry;
      route_pending_valid[table_index][RACE_INDEX] = 1'b1;
      command = ahb_post(1'b1, ADDR_TABLE_CMD, table_command(1'b1, table_index, RACE_INDEX), 3'd2, 1'b0, cycle + 12);
      item = send_packet(port, 2 * (offset % 2), RACE_INDEX, cycle + 8 + offset);
      ahb_wait(command);
      wait_delivered(item, 100, "head meeting a table write");
      route_shadow[table_index][RACE_INDEX] = new_entry;
      route_pending_valid[table_index][RACE_INDEX] = 1'b0;
      old_expected = accepted_at[item.serial] + 1 <= command.address_cycle + 2;
      old_reads += old_expected ? 1 : 0;
      if (delivered_port[item.serial] != (old_expected ? old_port : new_port)) begin
        fail($sformatf("head sampled %0d cycles after the TABLE_CMD address phase left on port %0d, expected the %s entry",
                       accepted_at[item.serial] - command.address_cycle, delivered_port[item.serial],
                       old_expected ? "old" : "new"));
      end
    end

    $display("heads meeting a table write: %0d read the old entry, %0d the new one", old_reads, 10 - old_reads);
    if (old_reads == 0 || old_reads == 10) begin
      fail("the table write sweep did not reach both orders");
    end

    // A queued packet keeps the entry it read
    old_entry = route_entry(1'b1, 8'h40, 6, 8'h40, 6);
    new_entry = route_entry(1'b1, 8'h80, 7, 8'h80, 7);
    post_entry(TABLE_WEST, KEPT_INDEX, old_entry);
    wait_posted();
    ready_mode[6] = READY_LOW;
    step(10);
    first = send_packet(0, 0, KEPT_INDEX);
    waited = 0;
    while (!(first.sent && accepted_at.exists(first.serial)) && waited < 100) begin
      step(1);
      waited++;
    end
    step(10);
    post_entry(TABLE_WEST, KEPT_INDEX, new_entry);
    wait_posted();
    second = send_packet(0, 0, KEPT_INDEX);
    step(40);
    ready_mode[6] = READY_FOLLOW;
    wait_delivered(first, 200, "packet queued across a table write");
    wait_delivered(second, 200, "packet behind it");
    if (delivered_port[first.serial] != 6 || delivered_port[second.serial] != 7) begin
      fail($sformatf("packets around a table write left on ports %0d and %0d, expected 6 and 7",
                     delivered_port[first.serial], delivered_port[second.serial]));
    end
    wait_ready(8'hFF, 200);
    drain();
    final_checks();
  endtask

  // Ready rules on both sides of a link
  task automatic test_ready();
    int waited;
    bit seen_low;

    bring_up();
    set_traffic(TRAFFIC_RANDOM, 8'hFF);
    step(200);

    // Our ready on port 1 falls while the tile holds packets from port 1
    set_traffic(TRAFFIC_OFF, 8'hFF);
    drain();
    for (int region = 0; region < REGIONS; region++) begin
      hold_flits[4][region] = 1000;
    end
    fixed_destination[1] = 4;
    set_traffic(TRAFFIC_FIXED, 8'h02, 4'h5);
    step(150);
    if (outstanding_credits(1) == 0) begin
      fail("port 1 queue empty before its ready test");
    end
    ready_mode[1] = READY_LOW;
    step(5);
    ready_mode[1] = READY_FOLLOW;
    set_traffic(TRAFFIC_OFF, 8'h02);
    step(60);
    if (rx_ready[1] !== 1'b0) begin
      fail("rx_ready of port 1 rose while its queue held flits");
    end
    for (int region = 0; region < REGIONS; region++) begin
      hold_flits[4][region] = 0;
    end
    waited = 0;
    while (outstanding_credits(1) != 0 && waited < 600) begin
      step(1);
      waited++;
    end
    wait_ready(8'h02, QUIET_CYCLES + 20);

    // Quick disable and enable of port 4 under traffic
    set_traffic(TRAFFIC_RANDOM, 8'hFF);
    step(100);
    void'(ahb_post(1'b1, ADDR_CTRL, 32'hEF));
    void'(ahb_post(1'b1, ADDR_CTRL, 32'hFF));
    wait_posted();
    seen_low = 1'b0;
    for (int index = 0; index < 8; index++) begin
      seen_low = seen_low || rx_ready[4] !== 1'b1;
      step(1);
    end
    if (!seen_low) begin
      fail("rx_ready of port 4 stayed high through a disable");
    end
    wait_ready(8'h10, 400);

    // Our ready on port 6 drops for three cycles under traffic
    step(50);
    ready_mode[6] = READY_LOW;
    step(3);
    ready_mode[6] = READY_FOLLOW;
    step(5);
    if (rx_ready[6] !== 1'b0) begin
      fail("rx_ready of port 6 did not fall with tx_ready");
    end
    wait_ready(8'h40, 400);
    step(100);
    drain();

    // On an idle port only the quiet time holds rx_ready low
    void'(ahb_post(1'b1, ADDR_CTRL, 32'hFE));
    void'(ahb_post(1'b1, ADDR_CTRL, 32'hFF));
    wait_posted();
    step(4);
    if (rx_ready[0] !== 1'b0) begin
      fail("rx_ready of idle port 0 did not fall on a disable");
    end
    wait_ready(8'h01, QUIET_CYCLES + 10);
    ready_mode[3] = READY_LOW;
    step(2);
    ready_mode[3] = READY_FOLLOW;
    step(5);
    if (rx_ready[3] !== 1'b0) begin
      fail("rx_ready of idle port 3 did not fall with tx_ready");
    end
    wait_ready(8'h08, QUIET_CYCLES + 10);

    // Credits while the registered tx_ready is low are ignored, without an overflow error
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = READY_LOW;
    end
    step(6);
    for (int port = 0; port < PORTS; port++) begin
      extra_credit_vc[port] = random_below(VCS);
      extra_credits[port] = 3;
    end
    step(6);
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = READY_FOLLOW;
    end
    wait_ready(8'hFF, 3 * QUIET_CYCLES);
    step(40);
    final_checks();
  endtask

  // Entry pause: an entering packet behind a stream of continuing packets into its region
  localparam int ENTRY_WAIT_LIMIT = 32;
  localparam int ENTRY_PAUSE_LIMIT = 64;
  localparam int ENTRY_WAIT_RESTART = 24;
  localparam int ENTRY_IDLE_LIMIT = 8;
  localparam int ENTRY_BOUND = NOMINAL_LATENCY + ENTRY_WAIT_LIMIT + ENTRY_PAUSE_LIMIT + 16;
  // In the round-robin cases the busy inputs share the entering input's route table, so its
  // lookup and pause may come a few cycles later
  localparam int PAUSE_SLACK = 6;
  localparam int LINGER_CYCLES = 16;
  localparam int STREAM_CYCLES = 400;
  localparam int RESUME_CYCLES = 60;

  // A grant registered at edge g puts the head on the pins in cycle g + 5
  localparam int GRANT_TO_PINS = 5;

  // An entering head's request is registered 2 edges after the head and waits from then on, so
  // the pause begins at the edge that ends its 32nd waiting cycle. A continuing grant at that
  // same edge is the last one before the entering packet. This holds only while no other head
  // meets the entering one on its route table.
  localparam int LAST_CONTINUING = 2 + ENTRY_WAIT_LIMIT + GRANT_TO_PINS;

  function automatic void heads_between(int from_port, int output_port, longint first, longint last,
                                        ref longint heads [$]);
    heads.delete();
    foreach (delivered_cycle[serial]) begin
      if (delivered_from[serial] == from_port && delivered_port[serial] == output_port &&
          delivered_cycle[serial] >= first && delivered_cycle[serial] < last) begin
        heads.push_back(delivered_cycle[serial]);
      end
    end
    heads.sort();
  endfunction

  function automatic int widest_gap(ref longint heads [$]);
    int widest;
    widest = 0;
    for (int index = 1; index < heads.size(); index++) begin
      if (int'(heads[index] - heads[index - 1]) > widest) begin
        widest = int'(heads[index] - heads[index - 1]);
      end
    end
    return widest;
  endfunction

  // With drains set, the downstream keeps one flit of the region only while packets keep coming,
  // so the region shows 10 free flits once the continuing stream is held. Without it, the
  // downstream keeps one flit until the stream stops, so each pause times out.
  task automatic starve_case(int entering_port, int continuing_port, int output_port, int vc, bit drains);
    int region;
    int destination;
    int waited;
    int usual_gap;
    int widest;
    int pauses;
    int overtaken;
    longint start;
    longint accept;
    longint leave;
    longint heads [$];
    longint credit;
    longint last_end;
    send_item entering;
    string name;

    region = region_of(vc);
    destination = 72 + output_port;
    name = $sformatf("port %0d VC%0d entering port %0d behind port %0d", entering_port, vc, output_port,
                     continuing_port);
    if (drains) begin
      linger_cycles[output_port] = LINGER_CYCLES;
    end else begin
      hold_flits[output_port][region] = 1;
    end
    fixed_destination[continuing_port] = destination;
    set_traffic(TRAFFIC_FIXED, 8'(1 << continuing_port), 1 << vc);
    step(150);
    start = cycle - 100;

    entering = send_packet(entering_port, vc, destination);
    waited = 0;
    while (!(entering.sent && accepted_at.exists(entering.serial)) && waited < 50) begin
      step(1);
      waited++;
    end
    if (!entering.sent || !accepted_at.exists(entering.serial)) begin
      fail($sformatf("%s: entering packet not accepted", name));
      return;
    end
    accept = accepted_at[entering.serial];

    // The stream keeps coming until the entering packet leaves, and for a while after
    waited = 0;
    while ((!drains || !delivered(entering)) && waited < STREAM_CYCLES) begin
      step(1);
      waited++;
    end
    step(RESUME_CYCLES);
    set_traffic(TRAFFIC_OFF, 8'(1 << continuing_port));
    linger_cycles[output_port] = 0;
    hold_flits[output_port][region] = 0;
    wait_delivered(entering, 300, name);
    drain();
    if (!delivered(entering)) begin
      return;
    end
    leave = delivered_cycle[entering.serial];

    heads_between(continuing_port, output_port, start, accept, heads);
    usual_gap = widest_gap(heads);
    if (heads.size() < 5) begin
      fail($sformatf("%s: only %0d continuing packets in the 100 cycles before", name, heads.size()));
    end

    if (drains) begin
      // Continuing packets flow for the first 32 cycles of the wait and none overtakes once the pause is on
      heads_between(continuing_port, output_port, accept, leave, heads);
      $display("%s: left %0d cycles after it arrived (bound %0d), the last continuing packet before it after %0d, continuing packets at most %0d cycles apart before",
               name, leave - accept, ENTRY_BOUND, heads.size() > 0 ? heads[heads.size() - 1] - accept : -1, usual_gap);
      if (leave - accept > ENTRY_BOUND) begin
        fail($sformatf("%s: waited %0d cycles, more than %0d", name, leave - accept, ENTRY_BOUND));
      end
      overtaken = 0;
      foreach (heads[index]) begin
        if (heads[index] > accept + LAST_CONTINUING) begin
          overtaken++;
        end
      end
      if (overtaken > 0) begin
        fail($sformatf("%s: %0d continuing packets overtook it after %0d cycles of waiting", name, overtaken,
                       ENTRY_WAIT_LIMIT));
      end
      if (heads.size() == 0 || heads[heads.size() - 1] < accept + 2 + ENTRY_WAIT_LIMIT + 5 - usual_gap - 2) begin
        fail($sformatf("%s: continuing packets held before it had waited %0d cycles", name, ENTRY_WAIT_LIMIT));
      end

      heads_between(continuing_port, output_port, leave + 1, leave + RESUME_CYCLES, heads);
      if (heads.size() == 0) begin
        fail($sformatf("%s: continuing packets did not resume within %0d cycles", name, RESUME_CYCLES));
      end else begin
        $display("%s: continuing packets resumed %0d cycles after it", name, heads[0] - leave);
        if (heads[0] - leave > FLITS) begin
          fail($sformatf("%s: continuing packets resumed %0d cycles after it, not behind it once its grant ended the pause",
                         name, heads[0] - leave));
        end
      end
    end else begin
      // The region never shows 10 free flits. Each pause ends 64 cycles after its last credit,
      // one continuing packet takes its turn, and the next pause begins after 8 more waiting cycles.
      heads_between(continuing_port, output_port, accept, accept + STREAM_CYCLES, heads);
      widest = widest_gap(heads);
      pauses = 0;
      last_end = -1;
      for (int index = 1; index < heads.size(); index++) begin
        if (heads[index] - heads[index - 1] >= ENTRY_PAUSE_LIMIT / 2) begin
          pauses++;
          credit = heads[index] - 1;
          while (credit > heads[index - 1] && !credit_sent_at.exists(credit_key(credit, output_port, region))) begin
            credit--;
          end
          if (heads[index] - credit < ENTRY_PAUSE_LIMIT + 6 || heads[index] - credit > ENTRY_PAUSE_LIMIT + 14) begin
            fail($sformatf("%s: continuing traffic resumed %0d cycles after the region's last credit, expected %0d to %0d",
                           name, heads[index] - credit, ENTRY_PAUSE_LIMIT + 6, ENTRY_PAUSE_LIMIT + 14));
          end
          if (last_end >= 0 && heads[index - 1] - last_end > ENTRY_WAIT_LIMIT - ENTRY_WAIT_RESTART + usual_gap + 6) begin
            fail($sformatf("%s: a pause began %0d cycles after the last one ended, expected within %0d waiting cycles",
                           name, heads[index - 1] - last_end, ENTRY_WAIT_LIMIT - ENTRY_WAIT_RESTART));
          end
          last_end = heads[index];
        end
      end
      $display("%s, region never free: %0d pauses in %0d cycles, continuing packets at most %0d cycles apart (%0d before)",
               name, pauses, STREAM_CYCLES, widest, usual_gap);
      if (pauses < 2) begin
        fail($sformatf("%s: %0d pauses of continuing traffic in %0d cycles of waiting", name, pauses, STREAM_CYCLES));
      end
    end
  endtask

  // The same case with the entering packet sent at each offset from a continuing head. The
  // continuing heads come several cycles apart, so a pause that begins a few waiting cycles late
  // only lets a continuing packet through when one of its grants falls in those cycles.
  task automatic starve_offsets(int entering_port, int output_port, int vc);
    int continuing_port;
    int destination;
    int usual_gap;
    int waited;
    longint mark;
    longint accept;
    longint leave;
    longint heads [$];
    send_item entering;
    string name;

    continuing_port = output_port ^ 1;
    destination = 72 + output_port;
    linger_cycles[output_port] = LINGER_CYCLES;
    fixed_destination[continuing_port] = destination;
    set_traffic(TRAFFIC_FIXED, 8'(1 << continuing_port), 1 << vc);
    step(150);
    heads_between(continuing_port, output_port, cycle - 100, cycle, heads);
    usual_gap = widest_gap(heads);
    if (heads.size() < 5) begin
      fail($sformatf("port %0d VC%0d behind port %0d: only %0d continuing packets in 100 cycles", output_port, vc,
                     continuing_port, heads.size()));
      usual_gap = FLITS;
    end

    for (int offset = 0; offset < usual_gap; offset++) begin
      name = $sformatf("port %0d VC%0d entering port %0d behind port %0d, sent %0d cycles after a continuing head",
                       entering_port, vc, output_port, continuing_port, offset);

      // Wait for the stream to settle and for the next continuing head
      step(30);
      mark = cycle;
      heads.delete();
      waited = 0;
      while (heads.size() == 0 && waited < 40) begin
        step(1);
        waited++;
        heads_between(continuing_port, output_port, mark, cycle + 1, heads);
      end
      if (heads.size() == 0) begin
        fail($sformatf("%s: no continuing packet within 40 cycles", name));
        break;
      end
      entering = send_packet(entering_port, vc, destination, heads[0] + 10 + offset);
      wait_accepted(entering, 60, name);
      if (!accepted_at.exists(entering.serial)) begin
        break;
      end
      accept = accepted_at[entering.serial];
      wait_delivered(entering, ENTRY_BOUND + 20, name);
      if (!delivered(entering)) begin
        break;
      end
      leave = delivered_cycle[entering.serial];

      heads_between(continuing_port, output_port, accept, leave, heads);
      $display("%s: left %0d cycles after it arrived, the last continuing packet before it after %0d", name,
               leave - accept, heads.size() > 0 ? heads[heads.size() - 1] - accept : -1);
      if (leave - accept > ENTRY_BOUND) begin
        fail($sformatf("%s: waited %0d cycles, more than %0d", name, leave - accept, ENTRY_BOUND));
      end
      if (heads.size() > 0 && heads[heads.size() - 1] > accept + LAST_CONTINUING) begin
        fail($sformatf("%s: a continuing packet left %0d cycles after it arrived, after the pause should have begun",
                       name, heads[heads.size() - 1] - accept));
      end
    end

    set_traffic(TRAFFIC_OFF, 8'(1 << continuing_port));
    linger_cycles[output_port] = 0;
    drain();
  endtask

  task automatic test_starvation();
    int ring_outputs [4] = '{2, 3, 4, 5};
    int entering_ports [4] = '{0, 1, 6, 7};

    bring_up();
    post_ring_entries(72, 1'b0);

    // Every ring output and escape region, entered from a terminal or global port
    foreach (ring_outputs[index]) begin
      starve_case(entering_ports[index], ring_outputs[index] ^ 1, ring_outputs[index], 1, 1'b1);
      starve_case(entering_ports[(index + 1) % 4], ring_outputs[index] ^ 1, ring_outputs[index], 3, 1'b1);
    end

    // Every offset of the stream on local_b1
    starve_offsets(7, 5, 1);
    starve_offsets(0, 5, 3);

    starve_case(1, 2, 3, 1, 1'b0);
    final_checks();
  endtask

  // Helpers for the link runs

  // Power-on start: every neighbour is reset with the tile and leaves reset with it, so that
  // each ready is low after reset and no notice is due
  task automatic bring_up_together(logic [7:0] ports = 8'hFF);
    for (int port = 0; port < PORTS; port++) begin
      neighbour_reset[port] = 1'b1;
    end
    rst_n <= 1'b0;
    step(8);
    rst_n <= 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      neighbour_reset[port] = 1'b0;
    end
    post_uniform_routes();
    if (ports != 0) begin
      enable_ports(ports);
    end
  endtask

  task automatic wait_accepted(send_item item, int limit, string what);
    int waited;
    waited = 0;
    while (!(item.sent && accepted_at.exists(item.serial)) && waited < limit) begin
      step(1);
      waited++;
    end
    if (!item.sent || !accepted_at.exists(item.serial)) begin
      fail($sformatf("%s: packet not accepted within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_loaded(int port, longint after, int limit, string what);
    int waited;
    waited = 0;
    while (!(tile_loaded[port] && tile_load_cycle[port] > after) && waited < limit) begin
      step(1);
      waited++;
    end
    if (!tile_loaded[port] || tile_load_cycle[port] <= after) begin
      fail($sformatf("%s: the counters of output %0d did not load within %0d cycles", what, port, limit));
    end
  endtask

  task automatic reset_neighbour(int port, int cycles);
    neighbour_reset[port] = 1'b1;
    step(cycles);
    neighbour_reset[port] = 1'b0;
  endtask

  // CTRL clears one input, and its output loads again once the neighbour has followed our fall
  task automatic disable_input(int port, string what);
    longint written;
    ahb_write(ADDR_CTRL, 32'hFF ^ (32'h1 << port));
    written = cycle;
    wait_loaded(port, written, 100, what);
  endtask

  // Our ready low and the neighbour's high, as a reset of the tile alone finds them
  function automatic void expect_link_held(int port, string message);
    if (rx_ready[port] !== 1'b0 || tx_ready[port] !== 1'b1) begin
      fail(message);
    end
  endfunction

  // rst_n rises, CTRL is written in the first accepted cycle and the route entries again once
  // the clear has ended
  task automatic release_tile(logic [7:0] ports, string what, output longint released);
    ahb_request first_write;
    rst_n <= 1'b1;
    released = cycle + 1;
    first_write = ahb_post(1'b1, ADDR_CTRL, {24'h0, ports}, 3'd2, 1'b0, released);
    post_uniform_routes();
    ahb_wait(first_write);
    if (first_write.in_reset || first_write.done_cycle > released + 2) begin
      fail($sformatf("%s: CTRL write after the reset was not in the first accepted cycle", what));
    end
    wait_posted();
  endtask

  // Notices sent by each port before the last reset_alone
  int notices_at_reset [PORTS];

  // The tile alone is reset for the minimum length and released as above. A head for
  // `destination`, presented on port `eager_port` from the middle of the reset on, waits for the
  // tile to take it.
  task automatic reset_alone(logic [7:0] ports, int eager_port, int destination, output send_item eager,
                             output longint released);
    notices_at_reset = notices_seen;
    rst_n <= 1'b0;
    step(4);
    eager = null;
    if (eager_port >= 0) begin
      drop_items(eager_port);
      eager = send_packet(eager_port, 0, destination);
      eager.eager = 1'b1;
    end
    step(4);
    release_tile(ports, "tile reset", released);
  endtask

  // Reset of the tile while a neighbour holds 10 of its flits and our rx_ready is already low,
  // because the queue holds a packet for a disabled neighbour. The notice makes the neighbour
  // lower its ready, and output 0 must not load until it has drained.
  task automatic test_reset_low();
    send_item blocked;
    send_item kept [2];
    send_item third;
    send_item eager;
    longint released;

    bring_up_together();
    ready_mode[5] = READY_LOW;
    step(20);
    blocked = send_packet(0, 1, 5);
    wait_accepted(blocked, 60, "term0 packet for local_b1");
    step(30);

    // The term0 neighbour is reset, our ready falls and the queued packet keeps it low
    reset_neighbour(0, 12);
    if (rx_ready[0] !== 1'b0) begin
      fail("term0 rx_ready high after its neighbour's reset with a packet queued");
    end
    wait_loaded(0, cycle - 12, 60, "term0 neighbour ready after its reset");

    // Two packets that the neighbour keeps, since its own output is blocked
    hold_flits[0][1] = 1000;
    kept[0] = send_packet(1, 1, 0);
    kept[1] = send_packet(1, 1, 0);
    wait_delivered(kept[0], 80, "first VC1 packet for term0");
    wait_delivered(kept[1], 80, "second VC1 packet for term0");
    wait_stored(0, 1, ESCAPE_ROOM, 40);
    expect_link_held(0, "term0 link not in the planned state before the tile reset");

    // The tile alone is reset, with a head presented on term0 that the notice must not take. The
    // port opens before the entries are written again, so the head is for entry 100, which stays
    // invalid, and it is drained and counted.
    reset_alone(8'hFF, 0, 100, eager, released);
    ready_mode[5] = READY_FOLLOW;
    third = send_packet(1, 1, 0);
    wait_ready(8'h02, 100);
    expect_held(third, 100, "third VC1 packet for a neighbour that holds 10 flits from before the reset");
    if (notices_seen[0] == notices_at_reset[0]) begin
      fail("no notice on term0 after the reset");
    end
    if (tile_loaded[0]) begin
      fail("output 0 loaded its counters while its neighbour still held 10 flits");
    end
    wait_accepted(eager, 100, "term0 head presented from reset on");
    if (accepted_at.exists(eager.serial) && (accepted_at[eager.serial] != last_rise[0] ||
                                             last_notice[0] < released)) begin
      fail("term0 head presented from reset on not taken in the first cycle of the rise after the notice");
    end

    // The neighbour drains, raises its ready, and the counters load
    hold_flits[0][1] = 0;
    wait_delivered(third, 200, "third VC1 packet after the neighbour drained");
    drain();
    final_checks();
  endtask

  // The same with term1 disabled: its output keeps sending, and its notice is sent while disabled
  task automatic test_reset_disabled();
    send_item kept [2];
    send_item third;
    send_item eager;
    longint released;

    bring_up_together();
    disable_input(1, "term1 neighbour ready after the disable");
    hold_flits[1][2] = 1000;
    kept[0] = send_packet(0, 3, 1);
    kept[1] = send_packet(0, 3, 1);
    wait_delivered(kept[0], 80, "first VC3 packet for disabled term1");
    wait_delivered(kept[1], 80, "second VC3 packet for disabled term1");
    wait_stored(1, 2, ESCAPE_ROOM, 40);
    expect_link_held(1, "term1 link not in the planned state before the tile reset");

    reset_alone(8'hFD, -1, 0, eager, released);
    third = send_packet(0, 3, 1);
    wait_ready(8'h01, 100);
    expect_held(third, 100, "third VC3 packet for a neighbour that holds 10 flits from before the reset");
    if (notices_seen[1] == notices_at_reset[1]) begin
      fail("no notice on disabled term1 after the reset");
    end
    if (tile_loaded[1]) begin
      fail("output 1 loaded its counters while its neighbour still held 10 flits");
    end
    hold_flits[1][2] = 0;
    wait_delivered(third, 200, "third VC3 packet after the neighbour drained");
    drain();
    final_checks();
  endtask

  // A neighbour reset while its own ready is already low and ours is high with two of its
  // packets queued. Its notice makes our ready fall, it loads only on our next rise, and the
  // tile loads nothing on the notice.
  task automatic test_neighbour_reset();
    send_item waiting;
    send_item kept [2];
    send_item carried;
    longint notice;
    logic [31:0] errors;

    bring_up_together();
    ready_mode[3] = READY_LOW;
    ready_mode[6] = READY_LOW;
    step(5);
    waiting = send_packet(1, 0, 6);
    wait_accepted(waiting, 60, "term1 packet for global0");
    wait_ready(8'h40, 2 * QUIET_CYCLES);
    if (tx_ready[6] !== 1'b0) begin
      fail("global0 tx_ready rose before the planned reset");
    end

    // Two packets for the blocked local_a1 fill global0's VC1 region
    kept[0] = send_packet(6, 1, 3);
    kept[1] = send_packet(6, 1, 3);
    wait_accepted(kept[0], 60, "first VC1 packet for local_a1");
    wait_accepted(kept[1], 60, "second VC1 packet for local_a1");
    step(10);
    if (outstanding_credits(6) != ESCAPE_ROOM || rx_ready[6] !== 1'b1) begin
      fail($sformatf("global0 queue holds %0d flits with rx_ready %b, expected 10 and high", outstanding_credits(6),
                     rx_ready[6]));
    end

    // The neighbour's reset, with its ready already low, so it owes us a notice
    ready_mode[6] = READY_FOLLOW;
    reset_neighbour(6, 12);
    carried = send_packet(6, 1, 0);
    notice = -1;
    for (int waited = 0; waited < 3 * QUIET_CYCLES && notice < 0; waited++) begin
      step(1);
      if (tx_ready[6] === 1'b1) begin
        notice = cycle;
      end
    end
    step(2);
    if (notice < 0 || tx_ready[6] !== 1'b0) begin
      fail("the global0 neighbour sent no notice after its reset");
    end
    step(3);
    if (rx_ready[6] !== 1'b0) begin
      fail("global0 rx_ready did not fall on the neighbour's notice");
    end
    step(8);
    if (delivered(waiting) || tile_loaded[6]) begin
      fail("output 6 loaded its counters on the neighbour's notice");
    end
    if (carried.sent) begin
      fail("the global0 neighbour sent a packet without a rise of rx_ready after its reset");
    end

    // local_a1 drains, our ready rises, and the neighbour loads and sends
    ready_mode[3] = READY_FOLLOW;
    wait_delivered(carried, 300, "VC1 packet for term0 after the neighbour's reset");
    wait_delivered(waiting, 100, "term1 packet for global0");
    ahb_read(ADDR_ERR, errors);
    if (errors[16 + 6]) begin
      fail("input overflow on global0 after the neighbour's reset");
    end
    drain();
    final_checks();
  endtask

  // Entry pause against plenty of room: a continuing stream and one or two entering streams of
  // VC0 share a ring output whose shared pool always has room, with credits one cycle after
  // each flit. No request ever waits, so the output's round robin alone orders the grants.
  localparam int ROOM_WARM = 100;
  localparam int ROOM_WINDOW = 600;
  localparam int ROOM_FREE = SHARED_ROOM - 11;

  task automatic room_case(int output_port, logic [7:0] entering);
    int continuing_port;
    logic [7:0] streams;
    int inputs;
    int total;
    int count [PORTS];
    int from_at [longint];
    int others;
    int longest;
    longint last_continuing;
    int widest;
    longint first;
    string name;

    continuing_port = output_port ^ 1;
    streams = entering | 8'(1 << continuing_port);
    name = $sformatf("VC0 into port %0d from ports %b", output_port, streams);
    set_credit_delay(output_port, 1, 1);
    inputs = 0;
    for (int port = 0; port < PORTS; port++) begin
      count[port] = 0;
      if (streams[port]) begin
        fixed_destination[port] = 80 + output_port;
        inputs++;
      end
    end
    set_traffic(TRAFFIC_FIXED, streams, 4'h1);
    step(ROOM_WARM);
    tile_count_low[output_port][0] = 1000;
    first = cycle;
    step(ROOM_WINDOW);
    set_traffic(TRAFFIC_OFF, streams);

    foreach (delivered_cycle[serial]) begin
      if (delivered_port[serial] == output_port && delivered_cycle[serial] >= first &&
          delivered_cycle[serial] < first + ROOM_WINDOW) begin
        from_at[delivered_cycle[serial]] = delivered_from[serial];
      end
    end
    total = 0;
    others = 0;
    longest = 0;
    widest = 0;
    last_continuing = first;
    foreach (from_at[at]) begin
      count[from_at[at]]++;
      total++;
      others = from_at[at] == continuing_port ? 0 : others + 1;
      longest = others > longest ? others : longest;
      if (from_at[at] == continuing_port) begin
        widest = int'(at - last_continuing) > widest ? int'(at - last_continuing) : widest;
        last_continuing = at;
      end
    end
    $display("%s: %0d packets in %0d cycles, %0d from the continuing port, at most %0d others in a row, continuing heads at most %0d cycles apart, shared pool at least %0d free",
             name, total, ROOM_WINDOW, count[continuing_port], longest, widest, tile_count_low[output_port][0]);
    for (int port = 0; port < PORTS; port++) begin
      if (streams[port] && count[port] < total / inputs - 1) begin
        fail($sformatf("%s: port %0d got %0d of %0d grants", name, port, count[port], total));
      end
    end
    if (longest > inputs - 1) begin
      fail($sformatf("%s: %0d entering packets in a row ahead of the continuing stream", name, longest));
    end
    if (widest > inputs * FLITS) begin
      fail($sformatf("%s: continuing heads %0d cycles apart, more than one round of the output's round robin",
                     name, widest));
    end
    if (total < ROOM_WINDOW / FLITS - 2) begin
      fail($sformatf("%s: only %0d packets in %0d cycles", name, total, ROOM_WINDOW));
    end
    if (tile_count_low[output_port][0] < ROOM_FREE) begin
      fail($sformatf("%s: the shared pool fell to %0d free flits, the run needs %0d", name,
                     tile_count_low[output_port][0], ROOM_FREE));
    end
    drain();
    set_credit_delay(output_port, 0, 2);
  endtask

  task automatic test_pause_room();
    bring_up_together();
    post_ring_entries(80, 1'b1);
    for (int port = 2; port <= 5; port++) begin
      room_case(port, 8'h01);
      room_case(port, 8'h41);
    end
    final_checks();
  endtask

  // Continuing traffic against three entering streams into one escape region, whose downstream
  // returns each credit three cycles after its flit. A continuing packet is held by at most one
  // pause, which lasts at most ENTRY_PAUSE_LIMIT cycles, and then waits behind at most three
  // other VCs of its input and seven other inputs, one packet each.
  localparam int CONTINUE_BOUND = NOMINAL_LATENCY + ENTRY_PAUSE_LIMIT + (3 + 7) * FLITS;
  localparam int CONTINUE_START = 150;
  localparam int CONTINUE_STREAM = 400;

  // The entering packet's pause begins after its 32 waiting cycles and times out 64 cycles later.
  // A credit is in its counter 2 cycles after the pin, and a grant in that cycle puts the head on
  // the pins 5 cycles later.
  localparam int TURN_RELEASE = 2 + ENTRY_WAIT_LIMIT + ENTRY_PAUSE_LIMIT + 40;
  localparam int TURN_BOUND = 2 + FLITS;

  task automatic continuing_case(int output_port, int vc);
    logic [7:0] entering;
    int continuing_port;
    int destination;
    int entered;
    int region;
    send_item item;
    send_item held;
    send_item fill [2];
    longint credit;
    longint accept;
    longint start;
    longint heads [$];
    string name;

    entering = 8'h43;
    continuing_port = output_port ^ 1;
    destination = 72 + output_port;
    name = $sformatf("port %0d VC%0d continuing on port %0d", continuing_port, vc, output_port);
    set_credit_delay(output_port, 3, 3);
    for (int port = 0; port < PORTS; port++) begin
      fixed_destination[port] = destination;
    end
    set_traffic(TRAFFIC_FIXED, entering, 1 << vc);
    step(CONTINUE_START);

    // One continuing packet
    item = send_packet(continuing_port, vc, destination);
    wait_accepted(item, 60, name);
    accept = accepted_at[item.serial];
    wait_delivered(item, CONTINUE_BOUND + 40, name);
    if (delivered(item)) begin
      $display("%s: one packet left %0d cycles after it arrived (bound %0d)", name,
               delivered_cycle[item.serial] - accept, CONTINUE_BOUND);
      if (delivered_cycle[item.serial] - accept > CONTINUE_BOUND) begin
        fail($sformatf("%s: left %0d cycles after it arrived, more than %0d", name,
                       delivered_cycle[item.serial] - accept, CONTINUE_BOUND));
      end
    end

    // A continuing stream under the same entering streams
    set_traffic(TRAFFIC_FIXED, entering | 8'(1 << continuing_port), 1 << vc);
    start = cycle;
    step(CONTINUE_STREAM);
    set_traffic(TRAFFIC_OFF, 8'hFF);
    heads_between(continuing_port, output_port, start + 20, start + CONTINUE_STREAM, heads);
    entered = 0;
    for (int port = 0; port < PORTS; port++) begin
      longint entering_heads [$];
      if (entering[port]) begin
        heads_between(port, output_port, start, start + CONTINUE_STREAM, entering_heads);
        entered += entering_heads.size();
      end
    end
    $display("%s: stream of %0d packets at most %0d cycles apart, %0d entering packets meanwhile", name,
             heads.size(), widest_gap(heads), entered);
    if (heads.size() < 2 || widest_gap(heads) > CONTINUE_BOUND) begin
      fail($sformatf("%s: %0d continuing packets in %0d cycles, at most %0d cycles apart, bound %0d", name,
                     heads.size(), CONTINUE_STREAM, widest_gap(heads), CONTINUE_BOUND));
    end
    if (entered == 0) begin
      fail($sformatf("%s: no entering packet left while the continuing stream ran", name));
    end
    drain();

    // A pause that times out owes continuing traffic a turn. The downstream keeps 6 flits, so
    // the region has room for neither packet, the entering packet's pause times out, and 40
    // cycles later the downstream frees one flit. The continuing packet must take it, with no
    // second pause begun in between.
    region = region_of(vc);
    hold_flits[output_port][region] = 6;
    fill[0] = send_packet(continuing_port, vc, destination);
    fill[1] = send_packet(continuing_port, vc, destination);
    wait_delivered(fill[1], 60, name);
    wait_stored(output_port, region, 6, 40);
    step(10);
    item = send_packet(0, vc, destination);
    held = send_packet(continuing_port, vc, destination);
    wait_accepted(item, 60, name);
    accept = accepted_at[item.serial];
    while (cycle < accept + TURN_RELEASE) begin
      step(1);
    end
    if (delivered(item) || delivered(held)) begin
      fail($sformatf("%s: a packet left with 4 free flits in the region", name));
    end
    start = cycle;
    hold_flits[output_port][region] = 5;
    wait_delivered(held, 100, name);
    // The receiver records a credit at the edge that drives it, one cycle before it is on the pins
    credit = -1;
    for (longint at = start; at < start + 10; at++) begin
      if (credit < 0 && credit_sent_at.exists(credit_key(at, output_port, region))) begin
        credit = at + 1;
      end
    end
    if (delivered(held) && credit >= 0) begin
      $display("%s: after a timed-out pause the continuing packet left %0d cycles after the freeing credit", name,
               delivered_cycle[held.serial] - credit);
      if (delivered_cycle[held.serial] - credit > TURN_BOUND) begin
        fail($sformatf("%s: continuing packet left %0d cycles after the credit that gave it room, more than %0d",
                       name, delivered_cycle[held.serial] - credit, TURN_BOUND));
      end
    end
    hold_flits[output_port][region] = 0;
    wait_delivered(item, 100, name);
    drain();
    set_credit_delay(output_port, 0, 2);
  endtask

  task automatic test_pause_continuing();
    bring_up_together();
    post_ring_entries(72, 1'b0);
    for (int port = 2; port <= 5; port++) begin
      continuing_case(port, 1);
      continuing_case(port, 3);
    end
    final_checks();
  endtask

  // An entering packet whose region has 10 free flits during its pause but which still loses
  // the output's round robin. Inputs 7, 0 and 1 keep the ring output busy with VC0 packets into
  // its shared pool, which always has room, and the opposite ring port continues a VC1 stream.
  // The downstream keeps one flit of the VC1 region, so a VC1 packet entering from global0
  // waits and pauses that stream. `delay` cycles into the pause the downstream frees the flit,
  // and the entering packet then waits for the busy inputs that the round robin puts ahead of
  // it. From any of them the continuing port comes before global0, so a pause that ends while
  // the entering packet waits lets a continuing packet in first.
  localparam int ROBIN_ENTERING = 6;
  localparam logic [7:0] ROBIN_BUSY = 8'h83;
  localparam int ROBIN_CASES = 5;
  localparam int ROBIN_FIRST_DELAY = 12;

  // A credit reaches the counter 2 cycles after the pin and the room flag one edge later, the
  // output then serves at most seven other inputs, and the head is on the pins 5 cycles after
  // its grant
  localparam int ROBIN_ROOM_BOUND = 3 + (PORTS - 1) * FLITS + GRANT_TO_PINS;
  localparam int ROBIN_RESUME = (PORTS - 1) * FLITS + GRANT_TO_PINS;

  task automatic robin_case(int output_port, int delay, output int held);
    int continuing_port;
    int destination;
    int usual_gap;
    longint start;
    longint accept;
    longint credit;
    longint leave;
    longint heads [$];
    send_item entering;
    string name;

    continuing_port = output_port ^ 1;
    destination = 80 + output_port;
    name = $sformatf("port %0d VC1 entering port %0d behind port %0d, freed %0d cycles into the wait",
                     ROBIN_ENTERING, output_port, continuing_port, ENTRY_WAIT_LIMIT + delay);
    held = 0;
    hold_flits[output_port][1] = 1;
    for (int port = 0; port < PORTS; port++) begin
      fixed_destination[port] = destination;
    end
    set_traffic(TRAFFIC_FIXED, ROBIN_BUSY, 4'h1);
    set_traffic(TRAFFIC_FIXED, 8'(1 << continuing_port), 4'h2);
    step(150);
    start = cycle - 100;

    entering = send_packet(ROBIN_ENTERING, 1, destination);
    wait_accepted(entering, 60, name);
    accept = accepted_at.exists(entering.serial) ? accepted_at[entering.serial] : cycle;
    while (cycle < accept + 2 + ENTRY_WAIT_LIMIT + delay) begin
      step(1);
    end
    hold_flits[output_port][1] = 0;
    wait_delivered(entering, ROBIN_ROOM_BOUND + 20, name);
    step(RESUME_CYCLES);
    set_traffic(TRAFFIC_OFF, 8'hFF);
    drain();
    if (!delivered(entering)) begin
      return;
    end
    leave = delivered_cycle[entering.serial];

    // The last credit before the grant gave the region its 10 free flits. The receiver records
    // a credit at the edge that drives it, one cycle before it is on the pins.
    credit = accept;
    for (longint at = accept; at < leave; at++) begin
      if (credit_sent_at.exists(credit_key(at, output_port, 1))) begin
        credit = at + 1;
      end
    end
    held = int'(leave - GRANT_TO_PINS - credit - 2);

    heads_between(continuing_port, output_port, start, accept, heads);
    usual_gap = widest_gap(heads);
    if (heads.size() < 3) begin
      fail($sformatf("%s: only %0d continuing packets in the 100 cycles before", name, heads.size()));
    end

    // None continues once the pause is on, until the entering packet has gone
    heads_between(continuing_port, output_port, accept + 2 + ENTRY_WAIT_LIMIT + PAUSE_SLACK + 5, leave, heads);
    if (heads.size() > 0) begin
      fail($sformatf("%s: %0d continuing packets left during the pause, the first %0d cycles after it arrived",
                     name, heads.size(), heads[0] - accept));
    end
    if (leave - credit > ROBIN_ROOM_BOUND) begin
      fail($sformatf("%s: left %0d cycles after the credit that gave it room, more than %0d", name, leave - credit,
                     ROBIN_ROOM_BOUND));
    end

    // Continuing traffic has its turn next, and no continuing packet waits longer than one pause
    heads_between(continuing_port, output_port, leave + 1, leave + RESUME_CYCLES, heads);
    if (heads.size() == 0 || heads[0] - leave > ROBIN_RESUME) begin
      fail($sformatf("%s: continuing packets did not resume within %0d cycles after it", name, ROBIN_RESUME));
    end
    heads_between(continuing_port, output_port, start, leave + RESUME_CYCLES, heads);
    $display("%s: left %0d cycles after it arrived and %0d after its room, about %0d cycles with room before its grant, continuing packets at most %0d cycles apart (%0d before)",
             name, leave - accept, leave - credit, held, widest_gap(heads), usual_gap);
    if (widest_gap(heads) > CONTINUE_BOUND) begin
      fail($sformatf("%s: continuing packets %0d cycles apart, more than %0d", name, widest_gap(heads),
                     CONTINUE_BOUND));
    end
  endtask

  task automatic test_pause_round_robin();
    int held;
    int longest;

    bring_up_together();
    post_ring_entries(80, 1'b1);
    longest = 0;
    for (int port = 2; port <= 5; port++) begin
      for (int index = 0; index < ROBIN_CASES; index++) begin
        robin_case(port, ROBIN_FIRST_DELAY + 3 * index, held);
        longest = held > longest ? held : longest;
      end
    end
    $display("entering packets held with room behind the round robin for up to %0d cycles", longest);
    if (longest <= ENTRY_IDLE_LIMIT + 1) begin
      fail($sformatf("no case held the entering packet with room behind the round robin for more than %0d cycles",
                     ENTRY_IDLE_LIMIT + 1));
    end
    final_checks();
  endtask

  // An adaptive packet from term0 whose only minimal candidate is term1 while term1's shared pool
  // is full. It falls back to the escape VC of a ring output, where the downstream keeps one flit
  // of the region, and pauses the continuing stream there. Some cycles into the pause term1 frees
  // room for one packet and the adaptive packet leaves there instead. Its grant on term1 comes in
  // the first cycle its request moved there, so the pause lasts 8 more cycles (ENTRY_IDLE_LIMIT)
  // and the next continuing head follows the packet's head on term1 by 8 cycles.
  localparam int IDLE_ENTERING = 0;
  localparam int IDLE_CANDIDATE = 1;
  localparam int IDLE_FILLER = 7;
  localparam int IDLE_FREE_AFTER = 16;

  task automatic idle_case(int output_port, int vc);
    int continuing_port;
    int region;
    longint start;
    longint accept;
    longint leave;
    longint heads [$];
    send_item entering;
    string name;

    continuing_port = output_port ^ 1;
    region = region_of(vc);
    name = $sformatf("port %0d VC%0d falling back to port %0d VC%0d behind port %0d", IDLE_ENTERING, vc - 1,
                     output_port, vc, continuing_port);
    hold_flits[output_port][region] = 1;
    fixed_destination[continuing_port] = 72 + output_port;
    set_traffic(TRAFFIC_FIXED, 8'(1 << continuing_port), 1 << vc);
    step(100);
    start = cycle - 80;

    entering = send_packet(IDLE_ENTERING, vc - 1, 88 + output_port);
    wait_accepted(entering, 60, name);
    accept = accepted_at.exists(entering.serial) ? accepted_at[entering.serial] : cycle;
    while (cycle < accept + LAST_CONTINUING + IDLE_FREE_AFTER) begin
      step(1);
    end
    if (delivered(entering)) begin
      fail($sformatf("%s: left before its candidate had room", name));
    end

    // term1 returns one packet's credits and then keeps its pool full again
    hold_flits[IDLE_CANDIDATE][0] = SHARED_ROOM - FLITS;
    wait_stored(IDLE_CANDIDATE, 0, SHARED_ROOM - FLITS, 20);
    hold_flits[IDLE_CANDIDATE][0] = SHARED_ROOM;
    wait_delivered(entering, 40, name);
    step(RESUME_CYCLES);
    set_traffic(TRAFFIC_OFF, 8'(1 << continuing_port));
    hold_flits[output_port][region] = 0;
    step(RESUME_CYCLES);
    if (!delivered(entering)) begin
      return;
    end
    leave = delivered_cycle[entering.serial];
    if (delivered_port[entering.serial] != IDLE_CANDIDATE) begin
      fail($sformatf("%s: left on port %0d, the case needs it on port %0d", name, delivered_port[entering.serial],
                     IDLE_CANDIDATE));
      return;
    end

    heads_between(continuing_port, output_port, start, accept, heads);
    if (heads.size() < 3) begin
      fail($sformatf("%s: only %0d continuing packets in the 80 cycles before", name, heads.size()));
    end
    heads_between(continuing_port, output_port, accept + LAST_CONTINUING + 1, leave, heads);
    if (heads.size() > 0) begin
      fail($sformatf("%s: a continuing packet left %0d cycles after it arrived, during the pause", name,
                     heads[0] - accept));
    end

    // The pause ends after 8 cycles without an entering request, and the continuing packet goes next
    heads_between(continuing_port, output_port, leave, leave + RESUME_CYCLES, heads);
    if (heads.size() == 0) begin
      fail($sformatf("%s: continuing packets did not resume within %0d cycles", name, RESUME_CYCLES));
      return;
    end
    $display("%s: left on port %0d %0d cycles after it arrived, continuing packets resumed %0d cycles after it",
             name, IDLE_CANDIDATE, leave - accept, heads[0] - leave);
    if (heads[0] - leave < ENTRY_IDLE_LIMIT) begin
      fail($sformatf("%s: continuing packets resumed %0d cycles after it, before %0d cycles without an entering request",
                     name, heads[0] - leave, ENTRY_IDLE_LIMIT));
    end else if (heads[0] - leave > ENTRY_IDLE_LIMIT + 2) begin
      fail($sformatf("%s: continuing packets resumed %0d cycles after it, expected %0d", name, heads[0] - leave,
                     ENTRY_IDLE_LIMIT));
    end
  endtask

  task automatic test_pause_idle();
    logic [7:0] candidate;

    bring_up_together();
    post_ring_entries(72, 1'b0);
    candidate = 8'(1 << IDLE_CANDIDATE);
    for (int port = 2; port <= 5; port++) begin
      post_both(88 + port, route_entry(1'b1, candidate, port, candidate, port));
    end
    wait_posted();

    // Fill term1's shared pool
    hold_flits[IDLE_CANDIDATE][0] = SHARED_ROOM;
    for (int index = 0; index < SHARED_ROOM / FLITS; index++) begin
      void'(send_packet(IDLE_FILLER, 0, IDLE_CANDIDATE));
    end
    wait_stored(IDLE_CANDIDATE, 0, SHARED_ROOM, 400);

    for (int port = 2; port <= 5; port++) begin
      idle_case(port, 1);
      idle_case(port, 3);
    end
    hold_flits[IDLE_CANDIDATE][0] = 0;
    drain();
    final_checks();
  endtask

  // rx_ready of a disabled, idle port enabled by a CTRL write whose data phase ends at edge D,
  // so that it is due to rise in cycle D + 3, while the partner's tx_ready falls in cycle
  // D + 1 + offset and stays low for QUIET_CYCLES. Its rise again in cycle n then loads output
  // `port` at the edge ending n + 2: probe 0 has a head waiting for the output, due on the pins
  // in n + 8, probe 1 sends a credit in n + 1, which is ignored, and probe 2 one in n + 2, which
  // counts against a full counter and sets the credit overflow bit.
  task automatic race_round(int port, int offset, int probe);
    ahb_request write;
    longint disabled_at;
    longint start;
    longint data_end;
    longint fall;
    longint rise;
    send_item waiting;
    string name;

    name = $sformatf("port %0d, partner falling %0d cycles after the enable", port, offset + 1);
    wait_posted();
    start = cycle + 4;
    write = ahb_post(1'b1, ADDR_CTRL, 32'hFF ^ (1 << port), 3'd2, 1'b0, start);
    while (cycle < start + 6) begin
      step(1);
      if (cycle == start + 4 && rx_ready[port] !== 1'b1) begin
        fail($sformatf("%s: rx_ready low in the second cycle after the disable", name));
      end
      if (cycle == start + 5 && rx_ready[port] !== 1'b0) begin
        fail($sformatf("%s: rx_ready high in the third cycle after the disable", name));
      end
    end
    if (write.done_cycle != start + 2) begin
      fail($sformatf("%s: disable not placed as planned", name));
    end
    disabled_at = cycle;
    wait_loaded(port, disabled_at, 80, name);
    step(10);

    start = cycle + 4;
    write = ahb_post(1'b1, ADDR_CTRL, 32'hFF, 3'd2, 1'b0, start);
    data_end = start + 2;
    fall = offset < -1 ? -1 : data_end + 1 + offset;
    if (fall >= 0) begin
      drop_partner_ready(port, fall, QUIET_CYCLES);
      rise = fall + QUIET_CYCLES;
      extra_credit_vc[port] = 1;
      if (probe == 0) begin
        waiting = send_packet((port + 4) % PORTS, 0, port, fall + 2);
      end else begin
        extra_credit_at[port] = rise + probe;
      end
    end else begin
      rise = data_end + 3;
    end

    while (cycle < rise + 10) begin
      step(1);
      if (cycle == data_end + 2 && rx_ready[port] !== 1'b0) begin
        fail($sformatf("%s: rx_ready high in the second cycle after the enable", name));
      end
      if (cycle == data_end + 3 && rx_ready[port] !== (fall < 0 || offset > 0)) begin
        fail($sformatf("%s: rx_ready %b in the third cycle after the enable", name, rx_ready[port]));
      end
      if (fall >= 0 && cycle > data_end + 3 && cycle < rise && rx_ready[port] !== 1'b0) begin
        fail($sformatf("%s: rx_ready high in cycle %0d while tx_ready is low", name, cycle - fall));
      end
      if (fall >= 0 && cycle == fall + QUIET_CYCLES + 2 && rx_ready[port] !== 1'b1) begin
        fail($sformatf("%s: rx_ready not high %0d cycles after tx_ready fell", name, QUIET_CYCLES + 2));
      end
    end
    if (write.done_cycle != data_end) begin
      fail($sformatf("%s: enable not placed as planned", name));
    end
    if (fall >= 0) begin
      if (probe == 0) begin
        wait_delivered(waiting, 40, name);
        if (delivered(waiting) && delivered_cycle[waiting.serial] != rise + NOMINAL_LATENCY) begin
          fail($sformatf("%s: waiting head on the pins %0d cycles after tx_ready rose, expected %0d", name,
                         delivered_cycle[waiting.serial] - rise, NOMINAL_LATENCY));
        end
      end else if (probe == 2) begin
        credit_error[port] = 1'b1;
      end
      check_error_register();
      clear_error_register(32'h1 << (24 + port));
    end
    drop_partner_ready(port, 0, 0);
    extra_credit_at[port] = -1;
    step(20);
  endtask

  // A packet whose head is taken in the last cycle before a CTRL disable lowers rx_ready of port
  // 6. Its bodies come in the window after the fall. With a gap of `gap` cycles before the tail,
  // the packet is completed with filler at the gap, and the late tail counts as a stray flit
  // inside the window and is ignored after it. Returns the framing events of the case.
  localparam int WINDOW_PORT = 6;

  task automatic window_round(int gap, output int events);
    send_item item;
    ahb_request write;
    longint start;
    string name;

    name = $sformatf("port %0d, packet across a disable with a gap of %0d", WINDOW_PORT, gap);
    wait_posted();
    start = cycle + 6;
    write = ahb_post(1'b1, ADDR_CTRL, 32'hFF ^ (1 << WINDOW_PORT), 3'd2, 1'b0, start);
    item = send_packet(WINDOW_PORT, 0, 0, start + 3);
    if (gap > 0) begin
      item.gap_before = 4;
      item.gap_cycles = gap;
    end
    ahb_wait(write);
    wait_accepted(item, 40, name);
    if (write.done_cycle != start + 2 || accepted_at[item.serial] != start + 4) begin
      fail($sformatf("%s: head not taken in the last cycle before the fall", name));
    end
    step(gap + 30);
    events = framing_count[WINDOW_PORT];
    ahb_write(ADDR_CTRL, 32'hFF);
    wait_ready(8'(1 << WINDOW_PORT), 3 * QUIET_CYCLES);
    wait_delivered(item, 60, name);
    check_error_register();
    check_counts();
    clear_error_register(32'h1 << WINDOW_PORT);
    clear_count(WINDOW_PORT);
  endtask

  // The tail comes 3 + gap cycles after the fall. The neighbour follows our fall with its own,
  // which restarts the quiet time and so moves the window's end a few cycles later.
  localparam int WINDOW_GAP_FIRST = 11;
  localparam int WINDOW_GAP_LAST = 17;

  task automatic test_ready_race();
    int notices;
    int events;
    int taken_tails;
    int ignored_tails;
    send_item eager;
    longint released;

    bring_up_together();
    step(40);
    race_round(2, -2, 0);
    for (int offset = -1; offset <= 1; offset++) begin
      for (int probe = 0; probe < 3; probe++) begin
        race_round(offset == 0 ? 4 : offset < 0 ? 1 : 7, offset, probe);
      end
    end

    // Flits taken in the window after a fall, and none after it
    window_round(0, events);
    if (events != 0) begin
      fail($sformatf("packet finished after the fall counted %0d framing events", events));
    end
    taken_tails = 0;
    ignored_tails = 0;
    for (int gap = WINDOW_GAP_FIRST; gap <= WINDOW_GAP_LAST; gap++) begin
      window_round(gap, events);
      taken_tails += events == 2 ? 1 : 0;
      ignored_tails += events == 1 ? 1 : 0;
    end
    $display("late tails after a fall: %0d taken as stray flits, %0d ignored", taken_tails, ignored_tails);
    if (taken_tails == 0 || ignored_tails == 0 || taken_tails + ignored_tails != WINDOW_GAP_LAST - WINDOW_GAP_FIRST + 1) begin
      fail("the late tails did not fall on both sides of the window's end");
    end
    drain();
    final_checks();

    // A neighbour that keeps its ready high through our reset and ignores our notices. With
    // the port enabled and the clear over, rx_ready only sends notices, and none of them takes
    // the head presented all along. It is taken at the first rise after the neighbour's low.
    ready_mode[3] = READY_HIGH;
    reset_alone(8'hFF, 3, 2, eager, released);
    step(3 * (QUIET_CYCLES + 1));
    notices = notices_seen[3] - notices_at_reset[3];
    $display("port 3: %0d notices in the %0d cycles after reset", notices, cycle - released);
    if (notices < (cycle - released - QUIET_CYCLES - 2) / (QUIET_CYCLES + 1)) begin
      fail($sformatf("%0d notices on port 3 in %0d cycles, expected one every %0d", notices,
                     cycle - released, QUIET_CYCLES + 1));
    end
    if (accepted_at.exists(eager.serial)) begin
      fail("a head was taken while the neighbour's ready had stayed high since reset");
    end
    ready_mode[3] = READY_FOLLOW;
    wait_delivered(eager, 3 * QUIET_CYCLES + 20, "head presented through the notices");
    if (accepted_at.exists(eager.serial) && accepted_at[eager.serial] != last_rise[3]) begin
      fail("head presented through the notices not taken in the first cycle of the rise");
    end
    wait_ready(8'hFF, 100);
    drain();
    final_checks();
  endtask

  // A neighbour lowers its ready while its upstream half still has packets under way. Our
  // rx_ready falls two cycles after the neighbour's ready, in cycle f, and flits are taken up to
  // f + 15. The upstream sees rx_ready `lag` cycles late, so the last two packets that it starts
  // have their heads in f + lag - 5 and f + lag. A lag of 10 is the most the link rules allow
  // (head in the 11th cycle after the fall, tail in the 15th). The packets wait for an output
  // held not ready, so rx_ready stays low past the window. A probe that breaks the link rules
  // then starts either in the last cycle of the window, where only its head is taken and the
  // packet is completed with filler, or in the cycle after it, where it is ignored whole.
  localparam int WINDOW_LAG_LIMIT = 10;
  localparam int WINDOW_LEAD = 24;
  localparam int WINDOW_PARTNER_LOW = 40;

  task automatic accept_window_round(int port, int lag, bit cut);
    int output_port;
    int events;
    longint fall;
    longint probe_head;
    longint planned;
    send_item last [2];
    send_item probe;
    string name;
    string outcome;

    output_port = (port + 4) % PORTS;
    name = $sformatf("port %0d, upstream %0d cycles late", port, lag);
    ready_mode[output_port] = READY_LOW;
    ready_lag[port] = lag;
    step(30);

    events = framing_count[port];
    fall = cycle + WINDOW_LEAD;
    drop_partner_ready(port, fall - 2, WINDOW_PARTNER_LOW);
    last[0] = send_packet(port, 0, output_port, fall + lag - FLITS - 1);
    last[1] = send_packet(port, 0, output_port, fall + lag - 1);
    probe_head = cut ? fall + QUIET_CYCLES - 1 : fall + QUIET_CYCLES;
    probe = send_packet(port, 0, output_port, probe_head - 1);
    probe.forced = 1'b1;
    while (cycle < probe_head + FLITS + 2) begin
      step(1);
      if (cycle == fall - 1 && rx_ready[port] !== 1'b1) begin
        fail($sformatf("%s: rx_ready low before the neighbour's ready fell", name));
      end
      if (cycle == fall && rx_ready[port] !== 1'b0) begin
        fail($sformatf("%s: rx_ready high two cycles after the neighbour's ready fell", name));
      end
    end
    if (rx_ready[port] !== 1'b0) begin
      fail($sformatf("%s: rx_ready rose with the packets still queued", name));
    end

    // Both packets whole, the probe cut or ignored
    for (int index = 0; index < 2; index++) begin
      planned = fall + lag - FLITS * (1 - index);
      if (!accepted_at.exists(last[index].serial) || accepted_at[last[index].serial] != planned) begin
        fail($sformatf("%s: head %0d not taken %0d cycles after the fall", name, index, planned - fall));
      end
    end
    if (framing_count[port] != events + (cut ? 1 : 0)) begin
      fail($sformatf("%s: %0d framing events, expected %0d", name, framing_count[port] - events, cut ? 1 : 0));
    end
    if (cut && (!accepted_at.exists(probe.serial) || accepted_at[probe.serial] != probe_head)) begin
      fail($sformatf("%s: probe head in the last cycle of the window not taken", name));
    end
    if (!cut && accepted_at.exists(probe.serial)) begin
      fail($sformatf("%s: probe packet after the window taken", name));
    end

    ready_mode[output_port] = READY_FOLLOW;
    wait_delivered(last[0], 200, name);
    wait_delivered(last[1], 100, name);
    if (cut) begin
      wait_delivered(probe, 100, name);
    end
    wait_ready(8'(1 << port), 100);
    outcome = cut ? "cut with filler" : "ignored";
    $display("%s: heads taken %0d and %0d cycles after rx_ready fell, probe head %0d cycles after it %s", name,
             lag - FLITS, lag, probe_head - fall, outcome);
    drop_partner_ready(port, 0, 0);
    check_error_register();
    check_counts();
    if (cut) begin
      clear_error_register(32'h1 << port);
      clear_count(port);
    end
    step(20);
    ready_lag[port] = 0;
  endtask

  task automatic test_accept_window();
    bring_up_together();
    step(40);
    for (int lag = WINDOW_LAG_LIMIT; lag >= 0; lag--) begin
      accept_window_round(lag % PORTS, lag, lag % 2 == 1);
    end
    drain();
    final_checks();
  endtask

  // Resets that the ring model found against the old load rule, each with local_a0's neighbour
  // holding flits that the tile sent before its reset. Every run checks, besides the scoreboard,
  // that a packet for local_a0 offered after the reset, entering from term0 and in some runs
  // also continuing from local_a1, waits until the neighbour has seen a notice, drained, and
  // shown a fall and a rise of its ready.
  task automatic held_after_reset(bit with_continuing, string name);
    send_item late [2];
    late[0] = send_packet(0, 1, 2);
    late[1] = with_continuing ? send_packet(3, 1, 2) : null;
    wait_ready(8'h01, 100);
    step(100);
    for (int index = 0; index < 2; index++) begin
      if (late[index] != null && late[index].sent && delivered_port.exists(late[index].serial)) begin
        fail($sformatf("%s: packet for local_a0 granted while its neighbour held flits from before the reset", name));
      end
    end
    if (notices_seen[2] == notices_at_reset[2]) begin
      fail($sformatf("%s: no notice on local_a0 after the reset", name));
    end
    if (tile_loaded[2]) begin
      fail($sformatf("%s: output 2 loaded its counters while its neighbour held flits from before the reset", name));
    end
    hold_flits[2][1] = 0;
    for (int index = 0; index < 2; index++) begin
      if (late[index] != null) begin
        wait_delivered(late[index], 200, $sformatf("%s, packet after the neighbour drained", name));
      end
    end
    drain();
    final_checks();
  endtask

  // The neighbour's VC1 region filled by one entering and one continuing packet
  task automatic fill_local_a0(string name);
    send_item entering;
    send_item continuing;
    hold_flits[2][1] = 1000;
    entering = send_packet(0, 1, 2);
    wait_delivered(entering, 80, name);
    continuing = send_packet(3, 1, 2);
    wait_delivered(continuing, 80, name);
    wait_stored(2, 1, ESCAPE_ROOM, 40);
  endtask

  // Reset while input local_a0 is disabled in CTRL
  task automatic test_reset_input_off();
    send_item eager;
    longint released;

    bring_up_together();
    disable_input(2, "local_a0 neighbour ready after the disable");
    fill_local_a0("input off");
    expect_link_held(2, "input off: local_a0 link not in the planned state before the reset");
    reset_alone(8'hFB, -1, 0, eager, released);
    held_after_reset(1'b0, "input off");
  endtask

  // Reset in the quiet time after the neighbour's ready fell for exactly QUIET_CYCLES, in the
  // two cycles between its rise and ours. The input stage leaves reset one edge after the top,
  // so the reset must reach the top one edge before the neighbour's rise to hold our ready low,
  // and the allocator is then in reset before the load. The packet that waited for the load is
  // lost in the tile, and the neighbour's ready stays high through the reset.
  task automatic test_reset_quiet();
    send_item waiting;
    send_item late [2];
    longint fall;
    longint released;
    int notices;

    bring_up_together();
    fall = cycle + 4;
    drop_partner_ready(2, fall, QUIET_CYCLES);
    waiting = send_packet(0, 1, 2, fall + 2);
    notices = notices_seen[2];
    while (cycle < fall + QUIET_CYCLES - 2) begin
      step(1);
    end
    rst_n <= 1'b0;
    while (cycle < fall + QUIET_CYCLES + 6) begin
      step(1);
      if (cycle >= fall + 2 && rx_ready[2] !== 1'b0) begin
        fail($sformatf("quiet: local_a0 rx_ready high %0d cycles after its neighbour's ready fell", cycle - fall));
      end
      if (cycle >= fall + QUIET_CYCLES && tx_ready[2] !== 1'b1) begin
        fail("quiet: local_a0 neighbour did not raise its ready after its quiet time");
      end
    end
    release_tile(8'hFF, "quiet", released);
    drop_partner_ready(2, 0, 0);

    // The neighbour, still high, does not drain, so the two packets fill its region once loaded
    hold_flits[2][1] = 1000;
    late[0] = send_packet(0, 1, 2);
    late[1] = send_packet(3, 1, 2);
    wait_delivered(late[0], 200, "quiet: entering packet after the reset");
    wait_delivered(late[1], 200, "quiet: continuing packet after the reset");
    if (notices_seen[2] == notices || last_notice[2] < released) begin
      fail("quiet: no notice on local_a0 after the reset");
    end
    if (tile_load_cycle[2] < last_notice[2]) begin
      fail("quiet: output 2 loaded before its neighbour answered the notice");
    end
    hold_flits[2][1] = 0;
    drain();
    final_checks();
  endtask

  // Reset while our ready is low because the neighbour's packet is queued for a stalled output
  task automatic test_reset_queued();
    send_item queued;
    send_item eager;
    longint released;
    longint dropped;

    bring_up_together();
    ready_mode[1] = READY_LOW;
    step(10);
    queued = send_packet(2, 1, 1);
    wait_accepted(queued, 60, "queued: local_a0 packet for term1");
    step(10);
    dropped = cycle + 1;
    drop_partner_ready(2, dropped, 20);
    wait_loaded(2, dropped, 80, "queued: local_a0 neighbour ready after 20 cycles low");
    if (rx_ready[2] !== 1'b0) begin
      fail("queued: local_a0 rx_ready high with the neighbour's packet queued");
    end
    fill_local_a0("queued");
    expect_link_held(2, "queued: local_a0 link not in the planned state before the reset");
    reset_alone(8'hFF, -1, 0, eager, released);
    ready_mode[1] = READY_FOLLOW;
    drop_partner_ready(2, 0, 0);
    held_after_reset(1'b0, "queued");
  endtask

  // A second reset before input local_a0 is enabled again. After the first, CTRL enables term0
  // only, output 2 loads on the neighbour's rise and sends one packet that the neighbour keeps.
  task automatic test_reset_twice();
    send_item first;
    send_item eager;
    longint released;

    bring_up_together();
    reset_alone(8'h01, -1, 0, eager, released);
    wait_loaded(2, released, 100, "twice: local_a0 neighbour ready after the first reset");
    hold_flits[2][1] = 1000;
    first = send_packet(0, 1, 2);
    wait_delivered(first, 80, "twice: packet between the resets");
    wait_stored(2, 1, FLITS, 40);
    expect_link_held(2, "twice: local_a0 link not in the planned state before the second reset");
    reset_alone(8'h09, -1, 0, eager, released);
    held_after_reset(1'b1, "twice");
  endtask

  // Reset with the credits of a drained packet still on their way: they reach the pins after
  // the reset and must be ignored, without a credit overflow, since the counters are not loaded
  localparam int LATE_CREDIT_DELAY = 20;

  task automatic test_reset_credit();
    send_item item;
    send_item late;
    send_item eager;
    longint released;

    bring_up_together();
    disable_input(2, "credit: local_a0 neighbour ready after the disable");
    set_credit_delay(2, LATE_CREDIT_DELAY, LATE_CREDIT_DELAY);
    item = send_packet(0, 1, 2);
    wait_delivered(item, 80, "credit: packet drained late");
    if (pending_credits[2] != FLITS) begin
      fail($sformatf("credit: local_a0 neighbour holds %0d credits at the reset, expected %0d", pending_credits[2], FLITS));
    end
    reset_alone(8'hFB, -1, 0, eager, released);
    if (pending_credits[2] != 0) begin
      fail("credit: the late credits were not sent");
    end
    check_error_register();
    if (notices_seen[2] == notices_at_reset[2]) begin
      fail("credit: no notice on local_a0 after the reset");
    end
    set_credit_delay(2, 0, 2);
    late = send_packet(0, 1, 2);
    wait_delivered(late, 200, "credit: packet after the reset");
    drain();
    final_checks();
  endtask

  // Reset whose first edge meets the head of a packet on the local_a0 pins, about five cycles
  // after its grant, with input local_a0 disabled. The neighbour completes the cut packet with
  // filler and keeps its five slots.
  task automatic test_reset_grant();
    send_item cut;
    send_item eager;
    longint released;
    longint reset_edge;

    bring_up_together();
    disable_input(2, "grant: local_a0 neighbour ready after the disable");
    hold_flits[2][1] = 1000;
    step(10);
    reset_edge = cycle + 40;
    cut = send_packet(0, 1, 2, reset_edge - NOMINAL_LATENCY - ACCEPT_LEAD);
    while (cycle < reset_edge - 1) begin
      step(1);
    end
    reset_alone(8'hFB, -1, 0, eager, released);
    if (reset_tx_position[2] != 0) begin
      fail($sformatf("grant: reset met flit %0d on local_a0, planned the head", reset_tx_position[2]));
    end
    if (stored_flits[2][1] != FLITS) begin
      fail($sformatf("grant: local_a0 neighbour holds %0d flits of the cut packet, expected %0d",
                     stored_flits[2][1], FLITS));
    end
    held_after_reset(1'b1, "grant");
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);

    // The tile runs from its random start state until the first reset
    if (test_name == "reset_start") begin
      rst_n = 1'b1;
    end
    clear_controls();
    clear_scoreboard();
    step(2);
    armed = 1'b1;
    case (test_name)
      "workload": test_workload();
      "permutation": test_permutation();
      "reset": test_reset();
      "reset_start": test_reset_start();
      "reset_flit": test_reset_flit();
      "ahb": test_ahb();
      "bubble": test_bubble();
      "fill": test_fill();
      "framing": test_framing();
      "enable": test_enable();
      "routing": test_routing();
      "ready": test_ready();
      "starvation": test_starvation();
      "reset_low": test_reset_low();
      "reset_disabled": test_reset_disabled();
      "neighbour_reset": test_neighbour_reset();
      "pause_room": test_pause_room();
      "pause_continuing": test_pause_continuing();
      "pause_round_robin": test_pause_round_robin();
      "pause_idle": test_pause_idle();
      "ready_race": test_ready_race();
      "accept_window": test_accept_window();
      "reset_input_off": test_reset_input_off();
      "reset_quiet": test_reset_quiet();
      "reset_queued": test_reset_queued();
      "reset_twice": test_reset_twice();
      "reset_credit": test_reset_credit();
      "reset_grant": test_reset_grant();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
