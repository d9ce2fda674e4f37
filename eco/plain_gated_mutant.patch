--- a/rtl/edi_span_seq.sv
+++ b/rtl/edi_span_seq.sv
@@ -80,7 +80,7 @@
   // PLAIN loads on every edge, so that it needs neither the span_ready gate
   // nor a reset. An entry reads it only when a span is taken, one cycle after
   // span_data_q loaded the same request.
-  always_ff @(posedge core_clk) begin
+  always_ff @(posedge span_data_clk) begin
     span_plain_q <= span_data[60];
   end
 
