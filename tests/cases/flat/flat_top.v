module flat_top (clk, din, en, dout, tap);
  input clk;
  input din;
  input en;
  output dout;
  output tap;

  wire clk_int;
  wire n_in;
  wire to_block;
  wire gated;
  wire between;
  wire from_block;
  wire n_out;

  BUFx2_ASAP7_75t_R clk_buf (.A(clk), .Y(clk_int));
  BUFx2_ASAP7_75t_R in_buf (.A(din), .Y(n_in));
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk_int), .D(n_in), .QN(to_block));
  AND2x2_ASAP7_75t_R and_en (.A(to_block), .B(en), .Y(gated));
  flat_block u_block_0 (.clk(clk_int), .d(gated), .q(between));
  flat_block u_block_1 (.clk(clk_int), .d(between), .q(from_block));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk_int), .D(from_block), .QN(n_out));
  BUFx2_ASAP7_75t_R out_buf (.A(n_out), .Y(dout));
  BUFx2_ASAP7_75t_R tap_buf (.A(between), .Y(tap));
endmodule
