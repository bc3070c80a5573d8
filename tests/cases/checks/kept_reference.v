// Case of the kept-module check: a first revision's netlist with two kept units.
module tx_crc(a, b, y);
  input a;
  input b;
  output y;
  NAND2x1_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(y));
endmodule

module credit_check(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R _2_ (.A(a), .Y(y));
endmodule

module link_tile(a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  tx_crc u_tx_crc (.a(a), .b(b), .y(y));
  credit_check u_credit_check (.a(a), .y(z));
endmodule
