// Behavioural model of the kit's fakeregfile_128x64 with the LEF's pins (the kit's model has other ones)
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [6:0]  waddr_in,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wclk
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read on the edge that writes the same word returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
