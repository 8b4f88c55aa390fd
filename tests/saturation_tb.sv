// Saturating event counters of fec_control, from preset values near 2^32 - 1 (scripts/check_saturation.sh)
`timescale 1ns/1ps
module saturation_tb;
  import fec_pkg::*;

  localparam logic [COUNTER_BITS-1:0] FULL = '1;
  localparam int COUNTERS = 6;
  localparam int PRINTED_FAILURES = 30;

  // ops and addresses
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_READ_CLEAR = 4'd2;
  localparam logic [3:0] ADDRESS_FIRST_COUNTER = 4'd2;
  localparam logic [3:0] ADDRESS_STATUS = 4'd8;

  // counter index = address - 2
  localparam int CORRECTED = 0;
  localparam int FAILED = 1;
  localparam int STALE = 2;
  localparam int DROPPED = 3;
  localparam int TAG = 4;
  localparam int ROWS = 5;

  // ports
  logic clk = 1'b0;
  logic clk_control;
  logic rst = 1'b0;
  logic advance = 1'b0;
  logic access = 1'b0;
  logic [ROW_BITS-1:0] command = '0;
  logic [GROUPS-1:0] tag_mismatch = '0;
  logic [DECODERS-1:0] failed = '0;
  logic [3:0] stale_count = '0;
  logic [3:0] dropped_count = '0;
  logic [3:0] corrected_count = '0;
  logic [DECODERS*POSITION_BITS-1:0] schedule;
  logic [DECODERS-1:0] enable;
  logic stream_start;
  logic reply_valid;
  logic [PAYLOAD_BITS-1:0] reply_data;

  fec_control dut (
    .clk(clk),
    .clk_control(clk_control),
    .rst(rst),
    .advance(advance),
    .access(access),
    .command(command),
    .tag_mismatch(tag_mismatch),
    .failed(failed),
    .stale_count(stale_count),
    .dropped_count(dropped_count),
    .corrected_count(corrected_count),
    .schedule(schedule),
    .enable(enable),
    .stream_start(stream_start),
    .reply_valid(reply_valid),
    .reply_data(reply_data)
  );

  always #5 clk = ~clk;

  // control clock gate, as in fec_rx
  logic gate_enable;

  always_latch begin
    if (!clk) begin
      gate_enable = advance | access | rst;
    end
  end

  assign clk_control = clk & gate_enable;

  // expected counters and results
  logic [COUNTER_BITS-1:0] expected [COUNTERS];
  logic model_valid = 1'b0;
  int failures = 0;
  int checks = 0;
  logic [3:0] sequence_number = '0;

  function automatic string counter_name(input int counter);
    case (counter)
      CORRECTED: return "corrected";
      FAILED: return "failed";
      STALE: return "stale";
      DROPPED: return "dropped";
      TAG: return "tag";
      default: return "rows";
    endcase
  endfunction

  function automatic int largest_increment(input int counter);
    case (counter)
      CORRECTED: return 10;
      FAILED: return DECODERS;
      STALE: return 5;
      DROPPED: return 10;
      TAG: return GROUPS;
      default: return 1;
    endcase
  endfunction

  function automatic int input_increment(input int counter);
    case (counter)
      CORRECTED: return int'(corrected_count);
      FAILED: return $countones(failed);
      STALE: return int'(stale_count);
      DROPPED: return int'(dropped_count);
      TAG: return $countones(tag_mismatch);
      default: return 1;
    endcase
  endfunction

  task automatic check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1) begin
      failures++;
      if (failures <= PRINTED_FAILURES) begin
        $display("FAIL at %0t ns: %s", $time, message);
      end
    end
  endtask

  task automatic check_counter(input int counter, input logic [COUNTER_BITS-1:0] value, input string step);
    check(dut.counter_q[counter] === value,
          $sformatf("%s, %s counter is %h, expected %h", step, counter_name(counter), dut.counter_q[counter], value));
  endtask

  // The increment of one counter is driven and every other increment input is zero. The rows
  // counter has no input because every advance adds one.
  task automatic drive_increment(input int counter, input int amount);
    corrected_count = '0;
    failed = '0;
    stale_count = '0;
    dropped_count = '0;
    tag_mismatch = '0;
    case (counter)
      CORRECTED: corrected_count = 4'(amount);
      FAILED: failed = DECODERS'((1 << amount) - 1);
      STALE: stale_count = 4'(amount);
      DROPPED: dropped_count = 4'(amount);
      TAG: tag_mismatch = GROUPS'((1 << amount) - 1);
      default: ;
    endcase
  endtask

  // Presets go in at the falling edge, away from every clock edge.
  task automatic preset(input int counter, input logic [COUNTER_BITS-1:0] value);
    @(negedge clk);
    dut.counter_q[counter] = value;
    expected[counter] = value;
  endtask

  // One clock. Inputs change at the falling edge, and every counter is compared with the model
  // after the rising edge. Advance, access and reset drop again while the clock is high, so a
  // preset that follows sees no control clock edge.
  task automatic cycle(input logic row, input logic beat, input logic reset, input logic [15:0] control);
    logic [3:0] address;
    longint sum;

    @(negedge clk);
    advance = row;
    access = beat;
    rst = reset;
    command = '0;
    command[15:0] = control;
    @(posedge clk);
    #1;
    advance = 1'b0;
    access = 1'b0;
    rst = 1'b0;

    address = control[11:8];
    if (reset) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        expected[counter] = '0;
      end
      model_valid = 1'b1;
    end else if (beat) begin
      if (control[3:0] == OP_READ_CLEAR && address >= 2 && address <= 7) begin
        expected[address - 2] = '0;
      end
    end else if (row) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        sum = longint'(expected[counter]) + longint'(input_increment(counter));
        expected[counter] = sum > longint'(FULL) ? FULL : COUNTER_BITS'(sum);
      end
    end

    if (model_valid) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        check_counter(counter, expected[counter], "model");
      end
    end
  endtask

  task automatic row_advance();
    cycle(1'b1, 1'b0, 1'b0, 16'd0);
  endtask

  // A control beat with its reply checked in R after the edge that takes it. R reaches the port of
  // fec_rx two clocks later through the egress.
  task automatic control_beat(input logic [3:0] op, input logic [3:0] address, input logic [COUNTER_BITS-1:0] value, input string step);
    logic [15:0] control;

    sequence_number++;
    control = {sequence_number, address, sequence_number, op};
    cycle(1'b0, 1'b1, 1'b0, control);
    check(reply_valid === 1'b1, $sformatf("%s, no reply", step));
    check(reply_data[15:0] === control, $sformatf("%s, reply echo %h, expected %h", step, reply_data[15:0], control));
    check(reply_data[16] === 1'b0, $sformatf("%s, access refused", step));
    check(reply_data[95:32] === 64'(value), $sformatf("%s, reply value %h, expected %h", step, reply_data[95:32], 64'(value)));
    check(reply_data[110:96] === '0 && reply_data[31:17] === '0, $sformatf("%s, reply has bits set outside its fields", step));
  endtask

  // One advance from a preset, with the value it must give.
  task automatic step_from(input int counter, input int amount, input logic [COUNTER_BITS-1:0] start, input logic [COUNTER_BITS-1:0] result);
    preset(counter, start);
    row_advance();
    check_counter(counter, result, $sformatf("+%0d from %h", amount, start));
  endtask

  task automatic test_counter(input int counter);
    logic [3:0] address;
    int amounts [2];
    int amount;
    int failures_before;

    address = ADDRESS_FIRST_COUNTER + 4'(counter);
    amounts[0] = 1;
    amounts[1] = largest_increment(counter);
    failures_before = failures;

    for (int pass = 0; pass < 2; pass++) begin
      amount = amounts[pass];
      if (pass == 1 && amount == 1) begin
        break;
      end
      drive_increment(counter, amount);

      // at and above the top
      step_from(counter, amount, FULL - COUNTER_BITS'(amount), FULL);
      step_from(counter, amount, FULL - COUNTER_BITS'(amount) + 1, FULL);
      step_from(counter, amount, FULL - 1, FULL);
      step_from(counter, amount, FULL, FULL);

      // below the top, including carries out of the low nibble
      step_from(counter, amount, FULL - COUNTER_BITS'(amount) - 1, FULL - 1);
      step_from(counter, amount, 32'hffff_fff0, 32'hffff_fff0 + COUNTER_BITS'(amount));
      step_from(counter, amount, 32'hffff_ffe0 + COUNTER_BITS'(16 - amount), 32'hffff_fff0);
      step_from(counter, amount, 32'hfffe_ffff, 32'hffff_0000 + COUNTER_BITS'(amount - 1));
      step_from(counter, amount, 32'h7fff_ffff, 32'h8000_0000 + COUNTER_BITS'(amount - 1));

      // climb to the top, then hold there
      preset(counter, FULL - COUNTER_BITS'(2 * amount) + 1);
      row_advance();
      check_counter(counter, FULL - COUNTER_BITS'(amount) + 1, $sformatf("climb +%0d", amount));
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        row_advance();
        check_counter(counter, FULL, $sformatf("held at the top, advance %0d of +%0d", repeat_count + 1, amount));
      end
      cycle(1'b0, 1'b0, 1'b0, 16'd0);
      check_counter(counter, FULL, $sformatf("idle clock at the top, +%0d", amount));

      // control beats hold the counter, with the increment still driven
      control_beat(OP_READ, address, FULL, $sformatf("read at the top, +%0d", amount));
      check_counter(counter, FULL, $sformatf("after a read at the top, +%0d", amount));
      control_beat(OP_READ, ADDRESS_STATUS, 32'(DECODERS), $sformatf("status read at the top, +%0d", amount));
      check_counter(counter, FULL, $sformatf("after a status read at the top, +%0d", amount));
      control_beat(OP_READ_CLEAR, ADDRESS_FIRST_COUNTER + 4'((counter + 1) % COUNTERS), expected[(counter + 1) % COUNTERS],
                   $sformatf("read and clear of the next counter, +%0d", amount));
      check_counter(counter, FULL, $sformatf("after a read and clear of another counter, +%0d", amount));
      preset(counter, FULL - 1);
      control_beat(OP_READ, address, FULL - 1, $sformatf("read just below the top, +%0d", amount));
      check_counter(counter, FULL - 1, $sformatf("after a read just below the top, +%0d", amount));

      // read and clear at the top, then count from zero
      row_advance();
      check_counter(counter, FULL, $sformatf("back to the top, +%0d", amount));
      control_beat(OP_READ_CLEAR, address, FULL, $sformatf("read and clear at the top, +%0d", amount));
      check_counter(counter, '0, $sformatf("after a read and clear at the top, +%0d", amount));
      row_advance();
      check_counter(counter, COUNTER_BITS'(amount), $sformatf("first advance after the read and clear, +%0d", amount));
      control_beat(OP_READ, address, COUNTER_BITS'(amount), $sformatf("read after the read and clear, +%0d", amount));

      // reset at the top, with the increment still driven
      preset(counter, FULL - 1);
      row_advance();
      check_counter(counter, FULL, $sformatf("at the top before reset, +%0d", amount));
      cycle(1'b1, 1'b0, 1'b1, 16'd0);
      check_counter(counter, '0, $sformatf("reset with an advance at the top, +%0d", amount));
      cycle(1'b1, 1'b0, 1'b1, 16'd0);
      check_counter(counter, '0, $sformatf("second reset clock, +%0d", amount));
      control_beat(OP_READ, address, '0, $sformatf("read in the first clock after reset, +%0d", amount));
      row_advance();
      check_counter(counter, COUNTER_BITS'(amount), $sformatf("first advance after reset, +%0d", amount));
    end

    $display("%-9s (address %0d, largest increment %0d): %0d failures", counter_name(counter), address,
             largest_increment(counter), failures - failures_before);
  endtask

  initial begin
    cycle(1'b0, 1'b0, 1'b1, 16'd0);
    cycle(1'b0, 1'b0, 1'b1, 16'd0);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      test_counter(counter);
    end
    drive_increment(ROWS, 0);

    $display("%0d checks", checks);
    if (failures == 0) begin
      $display("SATURATION PASS");
    end else begin
      $display("SATURATION FAIL (%0d failures)", failures);
    end
    $finish(0);
  end

endmodule
