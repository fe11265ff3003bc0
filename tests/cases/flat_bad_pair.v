// Partition stand-in for the flat timing checks' bad-input cases
module port_pair (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;

  wire clk_root;
  wire q_a;
  wire slow;

  BUFx4_ASAP7_75t_R clkbuf_root (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R reg_a (.CLK(clk_root), .D(in_data), .QN(q_a));
  INVx1_ASAP7_75t_R slow_inv (.A(q_a), .Y(slow));
  DFFHQNx1_ASAP7_75t_R reg_b (.CLK(clk_root), .D(slow), .QN(out_data));
  fakeregfile_128x64 \u_port0.u_queue.u_store.u_sram_lo  (.wclk(clk_root), .rclk(clk_root));
  fakeregfile_128x64 \u_port0.u_queue.u_store.u_sram_hi  (.wclk(clk_root), .rclk(clk_root));
  fakeregfile_128x64 \u_port1.u_queue.u_store.u_sram_lo  (.wclk(clk_root), .rclk(clk_root));
  fakeregfile_128x64 \u_port1.u_queue.u_store.u_sram_hi  (.wclk(clk_root), .rclk(clk_root));
endmodule
