--- a/rtl/rxf_axi_regs.sv
+++ b/rtl/rxf_axi_regs.sv
@@ -55,7 +55,7 @@
   output logic [63:0]       table_word
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5258_4601;
+  localparam logic [31:0] BLOCK_ID = 32'h5258_4602;
   localparam logic [31:0] SEED_DEFAULT = 32'h9E37_79B9;
   localparam logic [1:0]  RESP_OKAY = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
@@ -71,6 +71,7 @@
   localparam logic [9:0] ADDR_LOG_COUNT = 10'h007;
   localparam logic [9:0] ADDR_SWAP_LOG = 10'h008;
   localparam logic [9:0] ADDR_LABELS = 10'h009;
+  localparam logic [9:0] ADDR_LOG_PEEK = 10'h00A;
 
   typedef enum logic [1:0] {
     WRITE_COLLECT,
@@ -242,6 +243,8 @@
       ADDR_SWAP_LOG: read_value = log_count == 5'd0 ? 32'd0
                                      : {log_entry[log_head][26:3], 5'd0, log_entry[log_head][2:0]};
       ADDR_LABELS: read_value = {24'd0, labels};
+      ADDR_LOG_PEEK: read_value = log_count == 5'd0 ? 32'd0
+                                     : {log_entry[log_head][26:3], 5'd0, log_entry[log_head][2:0]};
       default: begin
         if (read_word[9:2] == 8'h03) begin
           read_value = {16'd0, beta[read_word[1:0]]};
