module vrd (s_axil_awaddr,
    tck,
    tdi,
    tdo);
 input [1:0] s_axil_awaddr;
 input tck;
 input tdi;
 output tdo;

 wire \u_tap.tdo_next ;

 INVx1_ASAP7_75t_R \u_tap._101_  (.A(tdi),
    .Y(\u_tap.tdo_next ));
 SDFHx1_ASAP7_75t_R \u_tap.tdo_reg  (.CLK(tck),
    .D(\u_tap.tdo_next ),
    .SE(1'b0),
    .SI(1'b0),
    .QN(tdo));
 FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
endmodule
