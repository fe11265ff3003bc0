// AHB-Lite master with pipelined single transfers and a check of the slave's responses
module gsw_tb_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ahb_hsel,
  output logic [15:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  import gsw_tb_pkg::*;

  ahb_request address_phase = null;
  ahb_request data_phase = null;
  int wait_cycles = 0;
  bit error_started = 1'b0;
  int low_edges = 0;
  int high_edges = 0;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'h3;
    ahb_hwdata = '0;
  end

  always @(posedge clk) begin
    bit in_reset;
    in_reset = rst_n !== 1'b1;
    low_edges = in_reset ? low_edges + 1 : 0;
    high_edges = in_reset ? 0 : high_edges + 1;

    if (armed) begin

      // Response form: an error takes two cycles, the first with hreadyout low
      if (!in_reset) begin
        if (error_started && !(ahb_hresp === 1'b1 && ahb_hready === 1'b1)) begin
          fail("AHB: error response not completed in its second cycle");
        end
        if (ahb_hresp === 1'b1 && ahb_hready === 1'b1 && !error_started) begin
          fail("AHB: error response without its first cycle");
        end
        if (ahb_hready !== 1'b1 && (data_phase == null || data_phase.deselect)) begin
          fail("AHB: wait state without a transfer in its data phase");
        end
        if (ahb_hresp === 1'b1 && (data_phase == null || data_phase.deselect)) begin
          fail("AHB: error response without a transfer in its data phase");
        end
        if (ahb_hrdata !== '0 && (data_phase == null || data_phase.deselect || data_phase.write)) begin
          fail($sformatf("AHB: read data %h outside the data phase of a read", ahb_hrdata));
        end
        error_started = ahb_hresp === 1'b1 && ahb_hready !== 1'b1;
      end else begin
        error_started = 1'b0;
        if (low_edges >= 4 && (ahb_hready !== 1'b1 || ahb_hresp !== 1'b0)) begin
          fail("AHB: hreadyout low or an error response in reset");
        end
      end

      if (ahb_hready === 1'b1) begin
        if (data_phase != null) begin

          // An address phase sampled in reset, or at the edge that ends it, is ignored
          if (data_phase.address_in_reset && !data_phase.deselect &&
              (ahb_hresp !== 1'b0 || (!data_phase.write && ahb_hrdata !== '0))) begin
            fail($sformatf("AHB: transfer to %h sampled in reset answered with %s", data_phase.address,
                           ahb_hresp === 1'b0 ? "read data" : "an error"));
          end
          data_phase.read_data = ahb_hrdata;
          data_phase.error = ahb_hresp === 1'b1;
          data_phase.wait_cycles = wait_cycles;
          data_phase.done_cycle = cycle;
          data_phase.in_reset = data_phase.in_reset || in_reset;
          data_phase.done = 1'b1;
          if (data_phase.write && !data_phase.deselect && !data_phase.error && !data_phase.in_reset &&
              data_phase.address == ADDR_CTRL && data_phase.size == 3'd2) begin
            ctrl_shadow = data_phase.data[7:0];
            ctrl_written_cycle = cycle;
            record_ctrl(data_phase.data[7:0], cycle);
          end
        end
        data_phase = address_phase;
        if (data_phase != null) begin
          // The top still holds its registered reset at the first edge after release
          data_phase.in_reset = in_reset || high_edges == 1;
          data_phase.address_in_reset = low_edges >= 2 || high_edges == 1;
          data_phase.address_cycle = cycle;
        end
        wait_cycles = 0;
        if (data_phase != null && data_phase.write) begin
          ahb_hwdata <= data_phase.data;
        end else begin
          ahb_hwdata <= random32();
        end

        if (ahb_requests.size() > 0 && cycle >= ahb_requests[0].not_before) begin
          address_phase = ahb_requests.pop_front();
          ahb_hsel <= !address_phase.deselect;
          ahb_haddr <= address_phase.address;
          ahb_htrans <= 2'b10;
          ahb_hwrite <= address_phase.write;
          ahb_hsize <= address_phase.size;
          ahb_hburst <= 3'd0;
          ahb_hprot <= 4'(random32());
        end else begin
          address_phase = null;
          ahb_hsel <= random32() % 2 == 0;
          ahb_haddr <= 16'(random32() % 64) & 16'hFFFC;
          ahb_htrans <= 2'b00;
          ahb_hwrite <= random32() % 2 == 0;
          ahb_hsize <= 3'(random32());
          ahb_hburst <= 3'(random32());
          ahb_hprot <= 4'(random32());
        end
      end else begin
        wait_cycles++;
      end
    end
  end

endmodule
