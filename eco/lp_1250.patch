Power recovery of the 1.25 GHz grade: a clock gate on each SRAM clock pin, enabled by its port's enable and held closed in shift, and clock gates on the slice's input buffer entries and on the slot fields written at an allocation.

--- a/rtl/zsd_entry_bank.sv
+++ b/rtl/zsd_entry_bank.sv
@@ -1,6 +1,7 @@
 // Entry bank around the kit's 128x64 two-port register file
 module zsd_entry_bank (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        write_enable,
   input  logic [6:0]  write_row,
   input  logic [63:0] write_data,
@@ -9,10 +10,28 @@
   output logic [63:0] read_data
 );
 
+  // Port clocks
+  logic write_clock;
+  logic read_clock;
+
+  zsd_memory_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clock)
+  );
+
+  zsd_memory_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clock)
+  );
+
   // Rows are always written whole
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
-    .rclk      (clk),
+    .wclk      (write_clock),
+    .rclk      (read_clock),
     .wen_in    (write_enable),
     .ren_in    (read_enable),
     .waddr_in  (write_row),
--- a/rtl/zsd_lane.sv
+++ b/rtl/zsd_lane.sv
@@ -298,6 +298,7 @@
 
   zsd_weight_bank u_weight_bank (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (fire || weight_write),
     .write      (weight_write),
     .address    (weight_write ? weight_address : {head_tile, head_entry[14:8]}),
--- a/rtl/zsd_memory_clock_gate.sv
+++ b/rtl/zsd_memory_clock_gate.sv
@@ -0,0 +1,20 @@
+// Clock gate of one SRAM clock pin
+module zsd_memory_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  output logic gated_clk
+);
+
+  // The cell drives the macro's 25 fF clock pin within 60 ps of slew at TT,
+  // where ICGx1 would give about 230 ps. In shift the gate stays closed, so
+  // shifting neither writes the SRAM nor clocks it, and its test enable is
+  // tied low.
+  ICGx8DC_ASAP7_75t_R u_icg (
+    .CLK  (clk),
+    .ENA  (enable && !scan_en),
+    .SE   (1'b0),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- a/rtl/zsd_slice.sv
+++ b/rtl/zsd_slice.sv
@@ -103,6 +103,7 @@
   zsd_slice_input u_input (
     .clk           (clk),
     .reset         (reset),
+    .scan_en       (scan_en),
     .in_valid      (in_valid),
     .in_data       (in_data),
     .in_tag        (in_tag),
@@ -204,6 +205,7 @@
   ) u_slot_table (
     .clk          (clk),
     .reset        (reset),
+    .scan_en      (scan_en),
     .alloc_valid  (alloc_valid),
     .alloc_slot   (alloc_slot),
     .alloc_tag    (alloc_tag),
@@ -343,6 +345,7 @@
   for (genvar b = 0; b < 4; b++) begin : g_entry_bank
     zsd_entry_bank u_entry_bank (
       .clk          (clk),
+      .scan_en      (scan_en),
       .write_enable (row_write),
       .write_row    (row_address),
       .write_data   (row_data[b]),
--- a/rtl/zsd_slice_input.sv
+++ b/rtl/zsd_slice_input.sv
@@ -6,6 +6,7 @@
 module zsd_slice_input (
   input  logic         clk,
   input  logic         reset,
+  input  logic         scan_en,
 
   input  logic         in_valid,
   input  logic [127:0] in_data,
@@ -45,9 +46,23 @@
     .bitmap (in_bitmap)
   );
 
-  always_ff @(posedge clk) begin
-    if (in_valid)
-      storage[write_pointer] <= {in_last, in_block, in_tile, in_tag, in_bitmap, in_data};
+  // Each entry is clocked only in the cycle that writes it, about one cycle
+  // in nine of the workload, and through a core reset. An entry holds no
+  // value that a reset must clear.
+  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
+    logic entry_clock;
+
+    zsd_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (reset || (in_valid && write_pointer == 3'(i))),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clock)
+    );
+
+    always_ff @(posedge entry_clock) begin
+      if (in_valid && write_pointer == 3'(i))
+        storage[i] <= {in_last, in_block, in_tile, in_tag, in_bitmap, in_data};
+    end
   end
 
   logic [127:0] head_data;
--- a/rtl/zsd_slot_table.sv
+++ b/rtl/zsd_slot_table.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                  clk,
   input  logic                  reset,
+  input  logic                  scan_en,
 
   input  logic                  alloc_valid,
   input  logic [3:0]            alloc_slot,
@@ -76,8 +77,19 @@
     free_count = {1'b0, free_octet[0]} + {1'b0, free_octet[1]};
   end
 
+  // Clock of the fields that change only at an allocation, open in about one
+  // cycle in nine of the workload and through a core reset
+  logic alloc_clock;
+
+  zsd_clock_gate u_alloc_gate (
+    .clk         (clk),
+    .enable      (reset || alloc_valid),
+    .test_enable (scan_en),
+    .gated_clk   (alloc_clock)
+  );
+
   // Slot fields
-  always_ff @(posedge clk) begin
+  always_ff @(posedge alloc_clock) begin
     for (int s = 0; s < 16; s++) begin
       if (allocate[s]) begin
         tag[s]       <= alloc_tag;
@@ -145,7 +157,7 @@
       if (i < j) begin : g_pair
         logic i_first;
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge alloc_clock) begin
           if (allocate[j])
             i_first <= 1'b1;
           else if (allocate[i])
--- a/rtl/zsd_weight_bank.sv
+++ b/rtl/zsd_weight_bank.sv
@@ -1,6 +1,7 @@
 // Weight bank around the kit's 256x64 single-port memory
 module zsd_weight_bank (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,8 +9,17 @@
   output logic [63:0] read_data
 );
 
+  logic memory_clock;
+
+  zsd_memory_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (memory_clock)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (memory_clock),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
