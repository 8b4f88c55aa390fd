// Revision register (address 9) of fec_control and the accesses it must refuse (scripts/check_revision.sh)
`timescale 1ns/1ps
module revision_tb;
  import fec_pkg::*;

  localparam logic [63:0] REVISION = 64'h0b01;
  localparam int PRINTED_FAILURES = 30;

  // ops and addresses
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ_CLEAR = 4'd2;
  localparam logic [3:0] OP_STREAM_START = 4'd3;
  localparam logic [3:0] OP_UNDEFINED = 4'd4;
  localparam logic [3:0] ADDRESS_SCHEDULE = 4'd0;
  localparam logic [3:0] ADDRESS_ENABLE = 4'd1;
  localparam logic [3:0] ADDRESS_FIRST_COUNTER = 4'd2;
  localparam logic [3:0] ADDRESS_ROWS = 4'd7;
  localparam logic [3:0] ADDRESS_STATUS = 4'd8;
  localparam logic [3:0] ADDRESS_REVISION = 4'd9;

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

  // results
  int failures = 0;
  int checks = 0;
  logic [3:0] sequence_number = '0;

  task automatic check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1) begin
      failures++;
      if (failures <= PRINTED_FAILURES) begin
        $display("FAIL at %0t ns: %s", $time, message);
      end
    end
  endtask

  // One clock, with inputs changed at the falling edge and dropped again after the rising edge.
  task automatic cycle(input logic row, input logic beat, input logic reset, input logic [ROW_BITS-1:0] beat_command);
    @(negedge clk);
    advance = row;
    access = beat;
    rst = reset;
    command = beat_command;
    @(posedge clk);
    #1;
    advance = 1'b0;
    access = 1'b0;
    rst = 1'b0;
  endtask

  // A control beat with its reply checked in R after the edge that takes it. The write data goes
  // with every op, so an access that is wrongly taken as a write shows up in the registers.
  task automatic control_beat(input logic [3:0] op, input logic [3:0] address, input logic [63:0] data,
                              input logic refused, input logic [63:0] value, input string step);
    logic [ROW_BITS-1:0] beat_command;

    sequence_number++;
    beat_command = '0;
    beat_command[15:0] = {sequence_number, address, sequence_number, op};
    beat_command[127:64] = data;
    cycle(1'b0, 1'b1, 1'b0, beat_command);
    check(reply_valid === 1'b1, $sformatf("%s, no reply", step));
    check(reply_data[15:0] === beat_command[15:0],
          $sformatf("%s, reply echo %h, expected %h", step, reply_data[15:0], beat_command[15:0]));
    check(reply_data[16] === refused, $sformatf("%s, refused bit %b, expected %b", step, reply_data[16], refused));
    check(reply_data[95:32] === value, $sformatf("%s, reply value %h, expected %h", step, reply_data[95:32], value));
    check(reply_data[110:96] === '0 && reply_data[31:17] === '0, $sformatf("%s, reply has bits set outside its fields", step));
  endtask

  task automatic read(input logic [3:0] address, input logic [63:0] value, input string step);
    control_beat(OP_READ, address, '0, 1'b0, value, step);
  endtask

  task automatic refused_beat(input logic [3:0] op, input logic [3:0] address, input logic [63:0] data, input string step);
    control_beat(op, address, data, 1'b1, '0, step);
  endtask

  // A legal schedule that differs from the reset one, with bits 4:0 clear (a legal enable write of
  // all decoders off), so a refused beat that writes either register is seen.
  function automatic logic [63:0] other_schedule();
    logic [63:0] value;
    int positions [DECODERS];

    positions = '{0, 8, 14, 20, 26};
    value = '0;
    for (int decoder = 0; decoder < DECODERS; decoder++) begin
      value[decoder*POSITION_BITS +: POSITION_BITS] = POSITION_BITS'(positions[decoder]);
    end
    return value;
  endfunction

  // reference values
  logic [63:0] reset_schedule;
  logic [63:0] reset_enable;
  logic [63:0] reset_status;
  logic [63:0] started_status;
  logic [63:0] write_data;
  logic [63:0] counts [6];

  initial begin
    reset_schedule = 64'(default_schedule());
    reset_enable = 64'({DECODERS{1'b1}});
    reset_status = 64'(DECODERS);
    started_status = reset_status | 64'h100;
    write_data = other_schedule();

    cycle(1'b0, 1'b0, 1'b1, '0);
    cycle(1'b0, 1'b0, 1'b1, '0);

    // revision read
    read(ADDRESS_REVISION, REVISION, "read of revision");
    read(ADDRESS_REVISION, REVISION, "second read of revision");

    // refused accesses to revision, before the first row
    refused_beat(OP_WRITE, ADDRESS_REVISION, write_data, "write to revision");
    refused_beat(OP_WRITE, ADDRESS_REVISION, '1, "write of all ones to revision");
    refused_beat(OP_READ_CLEAR, ADDRESS_REVISION, write_data, "read and clear of revision");
    refused_beat(OP_STREAM_START, ADDRESS_REVISION, write_data, "stream start at revision");
    refused_beat(OP_UNDEFINED, ADDRESS_REVISION, write_data, "undefined op at revision");
    check(stream_start === 1'b0, "stream start port set by a stream start at revision");

    // nothing changed
    read(ADDRESS_STATUS, reset_status, "status after the refused accesses");
    read(ADDRESS_SCHEDULE, reset_schedule, "schedule after the refused accesses");
    read(ADDRESS_ENABLE, reset_enable, "enable after the refused accesses");
    for (int address = int'(ADDRESS_FIRST_COUNTER); address <= int'(ADDRESS_ROWS); address++) begin
      read(4'(address), '0, $sformatf("counter %0d after the refused accesses", address));
    end
    read(ADDRESS_REVISION, REVISION, "revision after the refused accesses");
    check(schedule === reset_schedule[DECODERS*POSITION_BITS-1:0], "schedule port changed by the refused accesses");
    check(enable === reset_enable[DECODERS-1:0], "enable port changed by the refused accesses");

    // accepted stream start
    control_beat(OP_STREAM_START, ADDRESS_SCHEDULE, '0, 1'b0, reset_schedule, "stream start at schedule");
    check(stream_start === 1'b1, "stream start port clear after an accepted stream start");
    read(ADDRESS_STATUS, started_status, "status after the accepted stream start");
    read(ADDRESS_REVISION, REVISION, "revision after the accepted stream start");

    // addresses above revision
    refused_beat(OP_READ, 4'd10, '0, "read of address 10");
    refused_beat(OP_READ, 4'd15, '0, "read of address 15");
    refused_beat(OP_STREAM_START, 4'd10, '0, "stream start at address 10");

    // counters away from zero, then a read and clear of revision
    corrected_count = 4'd3;
    failed = DECODERS'(1);
    stale_count = 4'd2;
    dropped_count = 4'd1;
    tag_mismatch = GROUPS'(1);
    for (int row = 0; row < 4; row++) begin
      cycle(1'b1, 1'b0, 1'b0, '0);
    end
    counts = '{64'd12, 64'd4, 64'd8, 64'd4, 64'd4, 64'd4};
    refused_beat(OP_READ_CLEAR, ADDRESS_REVISION, '0, "read and clear of revision with counts");
    refused_beat(OP_STREAM_START, ADDRESS_REVISION, '0, "stream start at revision after rows");
    for (int counter = 0; counter < 6; counter++) begin
      read(ADDRESS_FIRST_COUNTER + 4'(counter), counts[counter],
           $sformatf("counter %0d after a read and clear of revision", counter + 2));
    end
    read(ADDRESS_REVISION, REVISION, "revision after rows");

    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("REVISION PASS");
    end else begin
      $display("REVISION FAIL (%0d failures)", failures);
    end
    $finish(0);
  end

endmodule
