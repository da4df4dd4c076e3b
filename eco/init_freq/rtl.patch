--- a/rtl/pair/rch_state_store.sv
+++ b/rtl/pair/rch_state_store.sv
@@ -39,6 +39,7 @@
   logic [63:0] read_word;
   logic        load_pending;
   logic [2:0]  load_index;
+  logic [16:0] init_frequency_sum;
   logic [15:0] init_frequency;
   logic [63:0] init_word;
 
@@ -95,8 +96,9 @@
     end
   end
 
-  // initial values for a slot that was never saved
-  assign init_frequency = FREQ_CENTRE + {{4{init_freq[7]}}, init_freq, 4'h0};
+  // initial values for a slot that was never saved; the step saturates where the sum carries out
+  assign init_frequency_sum = {1'b0, FREQ_CENTRE} + {{5{init_freq[7]}}, init_freq, 4'h0};
+  assign init_frequency = init_frequency_sum[16] ? 16'hFFFF : init_frequency_sum[15:0];
 
   always_comb begin
     init_word = 64'h0;
