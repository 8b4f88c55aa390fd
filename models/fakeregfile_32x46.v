// Simulation model of the fakeregfile_32x46 macro: masked overwrite, read registered on rclk and held while ren_in is low
module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg [45:0] rdata_out;
  input [4:0] raddr_in;
  input ren_in;
  input [45:0] wdata_in;
  input [4:0] waddr_in;
  input wen_in;
  input [45:0] wmask_in;
  input rclk;
  input wclk;

  // no initial block: contents are unknown at power-up
  reg [45:0] mem [0:31];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
