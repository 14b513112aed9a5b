// Lane with four cells
module rxfe_lane(core_clk, adc_sync, scan_in, scan_out);
  input core_clk;
  input adc_sync;
  input scan_in;
  output scan_out;
  wire sample;
  wire product;
  wire sum;
  DFFHQNx1_ASAP7_75t_R \u_dp.u_fir.g_tap[0].u_product_a.hold (.CLK(core_clk), .D(adc_sync), .QN(sample));
  INVx1_ASAP7_75t_R \u_dp.u_fir.g_tap[0].u_product_a.invert (.A(sample), .Y(product));
  INVx1_ASAP7_75t_R \u_dp.u_fir.g_tap[1].u_product_a.invert (.A(product), .Y(sum));
  BUFx2_ASAP7_75t_R u_scan_out (.A(scan_in), .Y(scan_out));
endmodule
