// Four-state reset check of a gate-level fec_rx (scripts/reset_sim.sh)
`timescale 1ns/1ps
module reset_sim_tb;

  localparam real PERIOD = 1.0667;
  // a row leaves only once this many later rows have arrived
  localparam integer LINGER = 39;
  localparam integer FIRST_ROWS = 48;
  localparam integer SECOND_ROWS = 44;
  localparam [15:0] STATUS_READ = 16'h0800;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg [127:0] rx_data = 128'd0;
  reg rx_valid = 1'b0;
  reg rx_ctrl = 1'b0;
  wire [110:0] tx_data;
  wire tx_valid;
  wire tx_ctrl;
  wire [15:0] scan_out;

  fec_rx dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_ctrl(rx_ctrl),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_ctrl(tx_ctrl),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Checks run mid-cycle from the first edge that samples rst_n low. Outputs are registered, so
  // inputs driven at the same falling edge cannot disturb them.
  reg armed = 1'b0;
  reg sampled_low = 1'b0;
  integer checked = 0;
  integer errors = 0;
  integer payloads = 0;
  integer replies = 0;

  always @(posedge clk) begin
    sampled_low <= (rst_n === 1'b0);
    if (rst_n === 1'b0) armed <= 1'b1;
  end

  task automatic error(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 10) $display("error at %0.1f ns: %0s (tx_valid %b, tx_ctrl %b)", $realtime, what, tx_valid, tx_ctrl);
    end
  endtask

  always @(negedge clk) begin
    if (armed) begin
      checked = checked + 1;
      if (^{tx_valid, tx_ctrl} === 1'bx) begin
        error("unknown control output");
      end else if (tx_valid || tx_ctrl) begin
        if (^tx_data === 1'bx) error("unknown tx_data with tx_valid or tx_ctrl");
        if (tx_valid && tx_ctrl) error("tx_valid and tx_ctrl together");
        if (sampled_low) error("output while in reset");
      end else if (tx_data !== 111'd0) begin
        error("tx_data not zero while idle");
      end
      if (tx_valid === 1'b1) payloads = payloads + 1;
      if (tx_ctrl === 1'b1) begin
        replies = replies + 1;
        if (tx_data[16:0] !== {1'b0, STATUS_READ}) error("reply is not the status read");
      end
    end
  end

  // stimulus, driven at the falling edge
  integer seed = 7;

  function automatic [127:0] random_row();
    random_row = {$random(seed), $random(seed), $random(seed), $random(seed)};
  endfunction

  task automatic beat(input valid, input control, input [127:0] data);
    begin
      @(negedge clk);
      rx_valid = valid;
      rx_ctrl = control;
      rx_data = data;
    end
  endtask

  task automatic rows(input integer count);
    integer n;
    begin
      for (n = 0; n < count; n = n + 1) beat(1'b1, 1'b0, random_row());
    end
  endtask

  task automatic idle(input integer count);
    integer n;
    begin
      for (n = 0; n < count; n = n + 1) beat(1'b0, 1'b0, 128'd0);
    end
  endtask

  integer first_payloads;
  integer second_start;

  initial begin
    // power-up with unknown state, then reset with rows on rx
    idle(2);
    @(negedge clk) rst_n = 1'b0;
    rows(4);
    @(negedge clk) rst_n = 1'b1;

    // rows with one control beat among them
    rx_valid = 1'b1;
    rx_ctrl = 1'b0;
    rx_data = random_row();
    rows(FIRST_ROWS / 2 - 1);
    beat(1'b1, 1'b1, {112'd0, STATUS_READ});
    rows(FIRST_ROWS / 2);
    idle(60);
    first_payloads = payloads;

    // reset in mid-traffic, counted from its release
    rows(10);
    @(negedge clk) rst_n = 1'b0;
    rows(2);
    @(negedge clk) rst_n = 1'b1;
    second_start = payloads;
    rx_data = random_row();
    rows(SECOND_ROWS - 1);
    idle(60);

    if (first_payloads != FIRST_ROWS - LINGER) begin
      errors = errors + 1;
      $display("error: %0d payloads after the first reset, expected %0d", first_payloads, FIRST_ROWS - LINGER);
    end
    if (payloads - second_start != SECOND_ROWS - LINGER) begin
      errors = errors + 1;
      $display("error: %0d payloads after the reset in mid-traffic, expected %0d", payloads - second_start, SECOND_ROWS - LINGER);
    end
    if (replies != 1) begin
      errors = errors + 1;
      $display("error: %0d replies, expected 1", replies);
    end
    $display("reset_sim %0s: %0d cycles checked from reset, %0d payloads, %0d replies, %0d errors",
             errors ? "FAIL" : "PASS", checked, payloads, replies, errors);
    $finish;
  end

  initial begin
    #(PERIOD * 1000);
    $display("reset_sim FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
