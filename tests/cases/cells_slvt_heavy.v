// Two SLVT cells of three: the cell check must fail on this netlist.
module cells_slvt_heavy (input a, output y);
  wire b, c;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(b));
  INVx1_ASAP7_75t_SL u_second (.A(b), .Y(c));
  BUFx2_ASAP7_75t_L u_third (.A(c), .Y(y));
endmodule
