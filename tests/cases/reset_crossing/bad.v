// written by hand for the reset crossing check: the view feeds a register through a gate
module wce_top (clk_smp, hclk, rst_smp_n, hresetn, test_mode, hreadyout);
  input clk_smp;
  input hclk;
  input rst_smp_n;
  input hresetn;
  input test_mode;
  output hreadyout;
  wire qtr_clear;
  wire view1;
  wire view;
  wire busy;
  wire next;
  wire high;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 \u_resets.u_qtr_sync.stage2$_DFF_PP0_  (.Q(qtr_clear), .CLK(clk_smp), .RESET_B(rst_smp_n), .D(high));
  sg13g2_dfrbpq_1 \u_resets.u_acquisition_view_sync.stage1$_DFF_PP0_  (.Q(view1), .CLK(hclk), .RESET_B(qtr_clear), .D(high));
  sg13g2_dfrbpq_1 \u_resets.u_acquisition_view_sync.stage2$_DFF_PP0_  (.Q(view), .CLK(hclk), .RESET_B(qtr_clear), .D(view1));
  sg13g2_nand2_1 decide (.Y(next), .A(view), .B(busy));
  sg13g2_dfrbpq_1 \u_ahb.state$_DFF_PP0_  (.Q(busy), .CLK(hclk), .RESET_B(hresetn), .D(next));
  sg13g2_buf_1 out (.X(hreadyout), .A(busy));
endmodule
