--- a/rtl/cfg_top_registers.v
+++ b/rtl/cfg_top_registers.v
@@ -156,7 +156,9 @@
                     | (write_address == DESC_PUSH);
   wire write_allowed = write_done & write_full & write_mapped;
   wire push = write_allowed & (write_address == DESC_PUSH);
-  wire push_refused = push & ((desc_free == 2'd0) | ~ready | (desc_beats == 16'd0));
+  // Metal revision 0x02: a descriptor shorter than the smallest image (header, eight dictionary
+  // beats, trailer) is refused at the push; revision 0x01 refused only a length of 0.
+  wire push_refused = push & ((desc_free == 2'd0) | ~ready | (desc_beats < 16'd10));
   wire push_taken = push & ~push_refused;
   wire write_error = ~(write_full & write_mapped) | push_refused;
 
--- a/rtl/cfg_revision.v
+++ b/rtl/cfg_revision.v
@@ -18,7 +18,7 @@
     end
   endgenerate
 
-  // REVISION 0x01
-  assign revision = {low[7:1], high[0]};
+  // REVISION 0x02
+  assign revision = {low[7:2], high[1], low[0]};
 
 endmodule
