--- a/rtl/edi_cfg.sv
+++ b/rtl/edi_cfg.sv
@@ -196,7 +196,7 @@
   always_comb begin
     read_value = 32'd0;
     if (sel_id) begin
-      read_value = 32'h0ED1_0001;
+      read_value = 32'h0ED1_0002;
     end
     if (sel_x_step) begin
       read_value[12:0] = x_step;
--- a/rtl/edi_span_seq.sv
+++ b/rtl/edi_span_seq.sv
@@ -49,7 +49,8 @@
   // SPAN PORT REGISTERS
   logic        span_valid_q;
   logic        span_offer_q;
-  logic [59:0] span_data_q;          // bits 63:60 are reserved
+  logic [59:0] span_data_q;
+  logic        span_plain_q;         // bit 60; bits 63:61 are reserved
   logic        span_data_clk;
   logic        span_taken;
 
@@ -76,6 +77,13 @@
     span_data_q <= span_data[59:0];
   end
 
+  // PLAIN loads on every edge, so that it needs neither the span_ready gate
+  // nor a reset. An entry reads it only when a span is taken, one cycle after
+  // span_data_q loaded the same request.
+  always_ff @(posedge core_clk) begin
+    span_plain_q <= span_data[60];
+  end
+
   assign span_taken = span_valid_q & span_offer_q;
 
   // BANK FIELDS
@@ -382,7 +390,7 @@
       row_west <= request_y0[11:0];
       row_east <= {4'd0, request_y0[11:0]} + {bank_y_step, 3'd0};
       y_step <= bank_y_step;
-      threshold <= bank_threshold;
+      threshold <= bank_threshold | {span_plain_q, 12'd0};
       stretch <= bank_stretch;
     end
 
