diff -ruN a/rtl/mancos_tse.v b/rtl/mancos_tse.v
--- a/rtl/mancos_tse.v
+++ b/rtl/mancos_tse.v
@@ -25,6 +25,7 @@
     output wire [31:0]  apb_prdata,
     output wire         apb_pready,
     output wire         apb_pslverr,
+    output wire         irq,
     input  wire         scan_clk,
     input  wire         test_mode,
     input  wire         scan_en,
@@ -54,6 +55,7 @@
     wire                    search_ready;
     wire [31:0]             rdata;
     wire                    err;
+    wire                    irq_level;
 
     // Configuration and window control
     wire                    cfg_valid;
@@ -163,7 +165,9 @@
         .ack          (ack),
         .search_ready (search_ready),
         .rdata        (rdata),
-        .err          (err)
+        .err          (err),
+        .irq_level    (irq_level),
+        .irq          (irq)
     );
 
     tse_cfg_bus u_cfg_bus (
@@ -196,7 +200,8 @@
         .seq_idle     (seq_idle),
         .match_count  (match_count),
         .result_count (result_count),
-        .lane_error   (lane_error)
+        .lane_error   (lane_error),
+        .irq_level    (irq_level)
     );
 
     tse_merge u_merge (
diff -ruN a/rtl/tse_apb_regs.v b/rtl/tse_apb_regs.v
--- a/rtl/tse_apb_regs.v
+++ b/rtl/tse_apb_regs.v
@@ -21,7 +21,9 @@
     input  wire        ack,
     input  wire        search_ready,
     input  wire [31:0] rdata,
-    input  wire        err
+    input  wire        err,
+    input  wire        irq_level,
+    output reg         irq
 );
 
     localparam [31:0] ID_VALUE    = 32'h4D545345;
@@ -35,6 +37,7 @@
     reg  [2:0]  wait_count;
 
     wire        ack_seen;
+    wire        irq_seen;
     wire        ready_seen;
     wire        start;
     wire        local_word;
@@ -53,6 +56,21 @@
         .q   (ready_seen)
     );
 
+    tse_sync_clear u_sync_irq (
+        .clk   (clk),
+        .rst_n (rst_n),
+        .d     (irq_level),
+        .q     (irq_seen)
+    );
+
+    // Interrupt pin register
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            irq <= 1'b0;
+        else
+            irq <= irq_seen;
+    end
+
     // Local words
     // An access starts on psel alone, so that one whose setup phase fell inside the
     // reset synchronizer's release is still answered in its access phase.
diff -ruN a/rtl/tse_cfg_bus.v b/rtl/tse_cfg_bus.v
--- a/rtl/tse_cfg_bus.v
+++ b/rtl/tse_cfg_bus.v
@@ -33,7 +33,8 @@
     input  wire                    seq_idle,
     input  wire [31:0]             match_count,
     input  wire [31:0]             result_count,
-    input  wire [3:0]              lane_error
+    input  wire [3:0]              lane_error,
+    output reg                     irq_level
 );
 
     // Word addresses
@@ -44,6 +45,8 @@
     localparam [9:0] WORD_REPORT_MASK  = 10'd6;
     localparam [9:0] WORD_MATCH_COUNT  = 10'd7;
     localparam [9:0] WORD_RESULT_COUNT = 10'd8;
+    localparam [9:0] WORD_IRQ_STATUS   = 10'd9;
+    localparam [9:0] WORD_IRQ_ENABLE   = 10'd10;
     localparam [9:0] WORD_RULE_BASE    = 10'd16;
     localparam [9:0] WORD_PRED_BASE    = 10'd64;
     localparam [9:0] WORD_PRED_END     = WORD_PRED_BASE + 10'd8 * PREDICATES;
@@ -56,6 +59,10 @@
     reg                   busy;
     reg                   done;
     reg  [3:0]            lane_error_q;
+    reg                   done_seen;
+    reg  [3:0]            lane_error_seen;
+    reg  [4:0]            irq_status;
+    reg  [4:0]            irq_enable;
 
     wire                  req_seen;
     wire                  access;
@@ -69,6 +76,9 @@
     wire                  is_report_mask;
     wire                  is_match_count;
     wire                  is_result_count;
+    wire                  is_irq_status;
+    wire                  is_irq_enable;
+    wire                  is_irq;
     wire                  is_rule;
     wire                  is_pred;
     wire                  is_known;
@@ -79,6 +89,8 @@
     wire                  start_now;
     wire                  finish;
     wire [31:0]           status;
+    wire [4:0]            irq_set;
+    wire [4:0]            irq_clear;
     reg  [31:0]           read_value;
 
     // Request synchronizer
@@ -118,13 +130,16 @@
     assign is_report_mask  = req_addr == WORD_REPORT_MASK;
     assign is_match_count  = req_addr == WORD_MATCH_COUNT;
     assign is_result_count = req_addr == WORD_RESULT_COUNT;
+    assign is_irq_status   = req_addr == WORD_IRQ_STATUS;
+    assign is_irq_enable   = req_addr == WORD_IRQ_ENABLE;
+    assign is_irq          = is_irq_status || is_irq_enable;
     assign is_rule         = (req_addr[9:4] == WORD_RULE_BASE[9:4]) && (req_addr[1:0] != 2'd3);
     assign is_pred         = (req_addr >= WORD_PRED_BASE) && (req_addr < WORD_PRED_END)
                              && (req_addr[2:0] < 3'd6);
 
     assign is_read_only = is_status || is_match_count || is_result_count;
     assign is_config    = is_ctrl || is_lane_en || is_pred_en || is_report_mask || is_rule || is_pred;
-    assign is_known     = is_read_only || is_config;
+    assign is_known     = is_read_only || is_config || is_irq;
 
     // Refuse unknown words, writes to read-only words and configuration while busy
     assign refuse    = !is_known || (req_write && is_read_only) || (req_write && is_config && busy);
@@ -148,6 +163,10 @@
             read_value = match_count;
         if (is_result_count)
             read_value = result_count;
+        if (is_irq_status)
+            read_value[4:0] = irq_status;
+        if (is_irq_enable)
+            read_value[4:0] = irq_enable;
         for (index = 0; index < 4; index = index + 1) begin
             if (is_rule && rule == index && req_addr[1:0] == 2'd0)
                 read_value[PREDICATES-1:0] = rule_a_sel[index*PREDICATES +: PREDICATES];
@@ -262,6 +281,38 @@
             lane_error_q <= lane_error;
     end
 
+    // Interrupt causes
+    // A cause is a 0-to-1 step of a STATUS register against its copy from
+    // the edge before, so that no cause gate sits on the long paths into
+    // STATUS.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            done_seen       <= 1'b0;
+            lane_error_seen <= 4'd0;
+        end else begin
+            done_seen       <= done;
+            lane_error_seen <= lane_error_q;
+        end
+    end
+
+    assign irq_set   = {lane_error_q & ~lane_error_seen, done & ~done_seen};
+    assign irq_clear = (do_write && is_irq_status) ? req_wdata[4:0] : 5'd0;
+
+    // Interrupt registers
+    // A cause wins over a clearing write to the same bit.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            irq_status <= 5'd0;
+            irq_enable <= 5'd0;
+            irq_level  <= 1'b0;
+        end else begin
+            irq_status <= (irq_status & ~irq_clear) | irq_set;
+            if (do_write && is_irq_enable)
+                irq_enable <= req_wdata[4:0];
+            irq_level <= |(irq_status & irq_enable);
+        end
+    end
+
     // Crossing checks
     a_seq_clear_held: assert property (@(posedge clk) disable iff (test_mode || !rst_n)
         !$past(seq_clear) || seq_clear || $past(seq_edge));
diff -ruN a/rtl/tse_sync.v b/rtl/tse_sync.v
--- a/rtl/tse_sync.v
+++ b/rtl/tse_sync.v
@@ -17,3 +17,28 @@
     assign q = stage2;
 
 endmodule
+
+// Two-flop synchronizer with asynchronous clear
+module tse_sync_clear (
+    input  wire clk,
+    input  wire rst_n,
+    input  wire d,
+    output wire q
+);
+
+    reg stage1;
+    reg stage2;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            stage1 <= 1'b0;
+            stage2 <= 1'b0;
+        end else begin
+            stage1 <= d;
+            stage2 <= stage1;
+        end
+    end
+
+    assign q = stage2;
+
+endmodule
