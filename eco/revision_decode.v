// Release 1.3 metal ECO: the revision register's term ahead of the reply registers of fec_rx_1000b.
// A read of address 9 clears the refused bit and sets the data bits that read 1 in the revision value
// (0x0B01); the refused and data bits of every other access pass unchanged. Each join is an OR of the
// term, or an AND with its complement, on the net that scripts/eco2_points.py finds ahead of the
// register's D pin, and flow/eco2.mk sets the parameters from it. The op and address come in as the
// registers' QN outputs.
module fec_revision_decode #(
  parameter bit REFUSED_OR = 1'b0,
  parameter bit [3:0] VALUE_OR = 4'b1111
) (
  input  logic [3:0] op_n,
  input  logic [3:0] address_n,
  input  logic refused_in,
  input  logic [3:0] value_in,
  output logic refused_out,
  output logic [3:0] value_out
);

  logic hit;

  assign hit = (op_n == 4'b1111) && (address_n == ~4'd9);
  assign refused_out = REFUSED_OR ? (refused_in | hit) : (refused_in & ~hit);

  for (genvar k = 0; k < 4; k++) begin : g_value
    assign value_out[k] = VALUE_OR[k] ? (value_in[k] | hit) : (value_in[k] & ~hit);
  end

endmodule
