// Bad input for the reset check: the pending table command flag behaves as a
// register without reset. It is held unknown through reset and released once
// the reset has passed, so it keeps X until a table command loads it.
module reset_unreset_register;
  initial begin
    force reset_xcheck.dut.u_regs.pending_q = 1'bx;
    wait (reset_xcheck.dut.rst_q === 1'b0);
    wait (reset_xcheck.dut.rst_q === 1'b1);
    #0.25;
    release reset_xcheck.dut.u_regs.pending_q;
  end
endmodule
