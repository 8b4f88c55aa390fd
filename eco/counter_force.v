// Logic that the release 1.1 ECO adds ahead of the counter registers' D pins
//
// Synthesis merged each counter's sum, hold, reset and clear into the last gates before D, so no
// adder output is left to cut. We force D to one only on overflow while the register would add.
// Overflow comes from the register outputs in parallel: q[31:4] all ones, and q[3:0] plus the
// increment reaching 16. The flops have only QN, and the increments are counted again from the
// same registers that feed the counters in the release 1.0 netlist.
module fec_counter_force (
  input  wire [191:0] counter_qn,
  input  wire [191:0] d_in,
  input  wire [5:0]   keep,
  input  wire         access_qn,
  input  wire [9:0]   granted_qn,
  input  wire [4:0]   failed_qn,
  input  wire [4:0]   stale_qn,
  input  wire [9:0]   dropped_qn,
  input  wire [7:0]   tag_qn,
  output wire [191:0] d_out
);

  function [3:0] ones;
    input [9:0] bits;
    integer index;
    begin
      ones = 4'd0;
      for (index = 0; index < 10; index = index + 1) begin
        ones = ones + {3'd0, bits[index]};
      end
    end
  endfunction

  // counter order as in the control unit: corrected, failed, stale, dropped, tag, rows
  wire [3:0] increment [0:5];
  assign increment[0] = ones(~granted_qn);
  assign increment[1] = ones({5'd0, ~failed_qn});
  assign increment[2] = ones({5'd0, ~stale_qn});
  assign increment[3] = ones(~dropped_qn);
  assign increment[4] = ones({2'd0, ~tag_qn});
  assign increment[5] = 4'd1;

  genvar counter;
  generate
    for (counter = 0; counter < 6; counter = counter + 1) begin : g_counter
      wire [31:0] q = ~counter_qn[counter*32 +: 32];
      wire overflow = (&q[31:4]) & (({1'b0, q[3:0]} + {1'b0, increment[counter]}) >= 5'd16);
      // keep is the counter's own not-reset-and-not-cleared net, low at reset and read and clear
      wire force_ones = overflow & access_qn & keep[counter];
      assign d_out[counter*32 +: 32] = d_in[counter*32 +: 32] | {32{force_ones}};
    end
  endgenerate

endmodule
