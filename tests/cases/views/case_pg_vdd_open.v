module kr_views_case (clk, a, y, VDD, VSS);
  input clk;
  input a;
  output y;
  inout VDD;
  inout VSS;

  wire reset_n;
  wire a_buffered;
  wire q;

  sg13g2_tiehi u_tie (.VDD(VDD), .VSS(VSS), .L_HI(reset_n));
  sg13g2_buf_1 u_in (.VDD(VDD), .VSS(VSS), .A(a), .X(a_buffered));
  sg13g2_antennanp ANTENNA_1 (.VDD(VDD), .VSS(VSS), .A(a_buffered));
  sg13g2_dfrbpq_1 u_reg (.VDD(VDD), .VSS(VSS), .CLK(clk), .D(a_buffered), .RESET_B(reset_n), .Q(q));
  sg13g2_buf_1 u_out (.VDD(VDD), .VSS(VSS), .A(q), .X(y));
  sg13g2_fill_2 FILLER_0_0 (.VSS(VSS));
endmodule
