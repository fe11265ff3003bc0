// AHB-Lite configuration registers.
// Every mapped word transfer completes with no wait state except a write of TABLE_CMD, whose data
// phase is held until the selected route table has done the access. Unmapped addresses and
// sizes other than a word get the two-cycle ERROR response and change nothing.
module gsw_ahb_regs
  import gsw_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       ahb_hsel,
  input  logic [15:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [2:0]                 ahb_hburst,
  input  logic [3:0]                 ahb_hprot,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,
  output logic [NUM_PORTS-1:0]       port_enable,
  input  logic [NUM_PORTS-1:0]       rx_ready,
  input  logic [NUM_PORTS-1:0]       output_ready,
  input  logic [1:0]                 table_clear_busy,
  input  logic [NUM_PORTS-1:0]       event_framing,
  input  logic [NUM_PORTS-1:0]       event_invalid,
  input  logic [NUM_PORTS-1:0]       event_overflow,
  input  logic [NUM_PORTS-1:0]       credit_overflow,
  output logic [1:0]                 command_valid,
  output logic                       command_write,
  output logic [RT_INDEX_W-1:0]      command_index,
  output logic [ROUTE_W-1:0]         command_data,
  input  logic [1:0]                 command_done,
  input  logic [ROUTE_W-1:0]         entry_west,
  input  logic [ROUTE_W-1:0]         entry_east
);

  localparam logic [31:0] ID_VALUE = 32'h4753_0100;

  // Word addresses
  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_CTRL = 4'd1;
  localparam logic [3:0] WORD_STATUS = 4'd2;
  localparam logic [3:0] WORD_ERR = 4'd3;
  localparam logic [3:0] WORD_STAGE_LO = 4'd4;
  localparam logic [3:0] WORD_STAGE_HI = 4'd5;
  localparam logic [3:0] WORD_TABLE_CMD = 4'd6;
  localparam logic [3:0] WORD_HOLE = 4'd7;

  // Sequential or not, burst type and protection change nothing in this slave.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] unused_attributes;
  assign unused_attributes = {ahb_htrans[0], ahb_hburst, ahb_hprot};
  /* verilator lint_on UNUSEDSIGNAL */

  // Address phase
  logic       sample;
  logic       mapped;
  logic       accept;
  logic       reject;
  logic       table_write;
  logic [3:0] word;

  assign sample = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word = ahb_haddr[5:2];
  assign mapped = (ahb_haddr[15:6] == '0) && (word != WORD_HOLE) && (ahb_haddr[1:0] == 2'd0) && (ahb_hsize == 3'd2);
  assign accept = sample && mapped;
  assign reject = sample && !mapped;
  assign table_write = accept && ahb_hwrite && (word == WORD_TABLE_CMD);

  // Data phase state
  logic       read_q;
  logic       write_q;
  logic [3:0] word_q;
  logic       error_q;
  logic       capture_q;
  logic       pending_q;
  logic       table_q;
  logic       done;

  assign done = pending_q && command_done[table_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      word_q <= '0;
      error_q <= 1'b0;
      capture_q <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      read_q <= accept && !ahb_hwrite;
      write_q <= accept && ahb_hwrite && (word != WORD_TABLE_CMD);
      if (sample) begin
        word_q <= word;
      end
      error_q <= reject;
      capture_q <= table_write;
      ahb_hreadyout <= !(reject || table_write || capture_q || (pending_q && !done));
      ahb_hresp <= reject || error_q;
    end
  end

  // Table command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      table_q <= 1'b0;
      command_write <= 1'b0;
      command_index <= '0;
    end else if (capture_q) begin
      pending_q <= 1'b1;
      table_q <= ahb_hwdata[8];
      command_write <= ahb_hwdata[9];
      command_index <= ahb_hwdata[7:0];
    end else if (done) begin
      pending_q <= 1'b0;
    end
  end

  assign command_valid = {pending_q && table_q, pending_q && !table_q};

  // Register writes
  logic [NUM_PORTS-1:0] ctrl_q;
  logic [31:0]          stage_lo_q;
  logic [31:0]          stage_hi_q;
  logic [31:0]          err_q;
  logic [31:0]          err_set;
  logic [31:0]          err_clear;
  logic                 clear_busy;
  logic [ROUTE_W-1:0]   read_entry;

  assign clear_busy = |table_clear_busy;
  assign read_entry = table_q ? entry_east : entry_west;
  assign err_set = {credit_overflow, event_overflow, event_invalid, event_framing};
  assign err_clear = (write_q && (word_q == WORD_ERR)) ? ahb_hwdata : '0;
  assign command_data = {stage_hi_q, stage_lo_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= '0;
      port_enable <= '0;
      err_q <= '0;
    end else begin
      if (write_q && (word_q == WORD_CTRL)) begin
        ctrl_q <= ahb_hwdata[NUM_PORTS-1:0];
      end
      port_enable <= ctrl_q & {NUM_PORTS{!clear_busy}};

      // An event in the cycle of the clearing write stays set
      err_q <= (err_q & ~err_clear) | err_set;
    end
  end

  // Staging register, also loaded by a table read
  logic stage_clock_enable;
  logic stage_clock;
  logic load_lo;
  logic load_hi;
  logic load_entry;

  assign load_lo = write_q && (word_q == WORD_STAGE_LO);
  assign load_hi = write_q && (word_q == WORD_STAGE_HI);
  assign load_entry = done && !command_write;
  assign stage_clock_enable = load_lo || load_hi || load_entry || !rst_n;

  gsw_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (!rst_n) begin
      stage_lo_q <= '0;
      stage_hi_q <= '0;
    end else if (load_entry) begin
      stage_lo_q <= read_entry[31:0];
      stage_hi_q <= read_entry[63:32];
    end else begin
      if (load_lo) begin
        stage_lo_q <= ahb_hwdata;
      end
      if (load_hi) begin
        stage_hi_q <= ahb_hwdata;
      end
    end
  end

  // Event counters, saturating; a write clears and a same-cycle event counts after it
  logic [31:0] count_q [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_count
    logic        clear;
    logic [15:0] invalid_base;
    logic [15:0] framing_base;

    assign clear = write_q && (word_q == 4'(8 + p));
    assign invalid_base = clear ? '0 : count_q[p][15:0];
    assign framing_base = clear ? '0 : count_q[p][31:16];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[p] <= '0;
      end else begin
        count_q[p][15:0] <= (event_invalid[p] && (invalid_base != 16'hffff)) ? invalid_base + 16'd1 : invalid_base;
        count_q[p][31:16] <= (event_framing[p] && (framing_base != 16'hffff)) ? framing_base + 16'd1 : framing_base;
      end
    end
  end

  // Ready status
  // The rx_ready bits come from the partitions' link edges, far from the
  // configuration port, so they are sampled here before the read mux.
  logic [NUM_PORTS-1:0] rx_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready_q <= '0;
    end else begin
      rx_ready_q <= rx_ready;
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    case (word_q)
      WORD_ID: read_data = ID_VALUE;
      WORD_CTRL: read_data = {24'd0, ctrl_q};
      WORD_STATUS: read_data = {8'd0, output_ready, rx_ready_q, 7'd0, clear_busy};
      WORD_ERR: read_data = err_q;
      WORD_STAGE_LO: read_data = stage_lo_q;
      WORD_STAGE_HI: read_data = stage_hi_q;
      default: read_data = word_q[3] ? count_q[word_q[2:0]] : '0;
    endcase
  end

  assign ahb_hrdata = read_q ? read_data : '0;

endmodule
