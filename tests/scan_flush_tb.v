// Scan shift check of the stitched fec_rx netlist (scripts/scan_flush.sh)
`timescale 1ns/1ps
module scan_flush_tb;

  localparam integer CHAINS = 16;
  localparam integer FILL = 32;
  localparam integer WALK = 24;
  localparam integer MAX_SHIFTS = 4096;
  localparam real PERIOD = 10.0;

  // chain lengths and inversions, from the chain file of the database under test
  // (at sign-off build/route/scan_chains.tsv, restitched in leaf order by the clock tree stage)
  integer length [CHAINS];
  integer inversions [CHAINS];
  initial begin
    `include "chains.vh"
  end

  reg clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  wire [110:0] tx_data;
  wire tx_valid;
  wire tx_ctrl;

  fec_rx dut (
    .clk(clk),
    .rst_n(1'b1),
    .rx_data(128'd0),
    .rx_valid(1'b0),
    .rx_ctrl(1'b0),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_ctrl(tx_ctrl),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // 0011 repeated, with a walking one at a different shift in every chain
  function automatic pattern(input integer chain, input integer shift);
    if (shift > FILL && shift <= FILL + WALK) pattern = (shift == FILL + 1 + chain);
    else pattern = ((shift - 1) % 4) >= 2;
  endfunction

  // Output after shift n of a chain of l stages shows the bit shifted in at n - l + 1.
  reg [15:0] seen [1:MAX_SHIFTS];
  integer shifts;

  function automatic shows_pattern(input integer chain, input integer source, input integer delay, input integer invert);
    integer n;
    begin
      shows_pattern = 1;
      for (n = delay; n <= shifts; n = n + 1)
        if (seen[n][chain] !== (pattern(source, n - delay + 1) ^ invert[0])) shows_pattern = 0;
    end
  endfunction

  integer chain;
  integer n;
  integer source;
  integer delay;
  integer found;
  integer longest;
  integer shortest;
  integer flops;
  integer failed;

  initial begin
    longest = 0;
    shortest = MAX_SHIFTS;
    flops = 0;
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      flops = flops + length[chain];
      if (length[chain] > longest) longest = length[chain];
      if (length[chain] < shortest) shortest = length[chain];
    end
    shifts = longest + FILL + WALK + 8;
    if (shortest < 1 || shifts > MAX_SHIFTS) begin
      $display("scan_flush FAIL: chain lengths %0d to %0d out of range", shortest, longest);
      $finish;
    end

    // shift
    for (chain = 0; chain < CHAINS; chain = chain + 1) scan_in[chain] = pattern(chain, 1);
    for (n = 1; n <= shifts; n = n + 1) begin
      @(negedge clk);
      seen[n] = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1) scan_in[chain] = pattern(chain, n + 1);
    end

    // compare, and for a failing chain look for the input and delay that it does show
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!shows_pattern(chain, chain, length[chain], inversions[chain])) begin
        failed = failed + 1;
        found = 0;
        for (source = 0; source < CHAINS && !found; source = source + 1)
          for (delay = 1; delay <= shifts - FILL - WALK && !found; delay = delay + 1)
            if (shows_pattern(chain, source, delay, 0) || shows_pattern(chain, source, delay, 1)) found = 1;
        if (found) $display("chain %0d: %0d flops, %0d inversions, but shows scan_in[%0d] after %0d shifts",
                            chain, length[chain], inversions[chain], source - 1, delay - 1);
        else $display("chain %0d: %0d flops, %0d inversions, but shows no shifted input", chain, length[chain], inversions[chain]);
      end
    end
    $display("scan_flush %0s: %0d of %0d chains shift, %0d flops, lengths %0d to %0d, %0d shifts",
             failed ? "FAIL" : "PASS", CHAINS - failed, CHAINS, flops, shortest, longest, shifts);
    $finish;
  end

endmodule
