module vrd (core_clk, q);
  input core_clk;
  output q;
  SDFHx1_ASAP7_75t_R \u_regs.count[0]$_DFF_P_  (.CLK(core_clk), .QN(n1), .D(n2), .SE(1'b0), .SI(1'b0));
  INVx1_ASAP7_75t_R \u_regs._001_  (.A(n1), .Y(n2));
endmodule
