// Single-port 128 x 64 position bank, clocked only on an access
module rxf_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;

  rxf_clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
