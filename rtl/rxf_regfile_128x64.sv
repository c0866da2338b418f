// 1R1W 128 x 64 force bank, each port clocked only on its own access
module rxf_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  rxf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  rxf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
