deliberate test bug: a start is taken while a search is busy, so the list can be cleared during its readout

--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -106,7 +106,7 @@
   assign write_replica_ptr  = config_write & (access_address == ADDRESS_REPLICA_PTR);
   assign write_replica_data = config_write & (access_address == ADDRESS_REPLICA_DATA);
 
-  assign start                = write_ctrl & access_write_data[0] & ~busy;
+  assign start                = write_ctrl & access_write_data[0];
   assign start_refused_event  = write_ctrl & access_write_data[0] & busy;
   assign config_refused_event = write & config_address & busy;
   assign status_clear         = write_status ? access_write_data[7:4] : 4'd0;
