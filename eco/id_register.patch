--- a/design.json
+++ b/design.json
@@ -6,6 +6,7 @@
     "rtl/dmr_sram_256x128.sv",
     "rtl/dmr_sram_64x256.sv",
     "rtl/dmr_reset_sync.sv",
+    "rtl/dmr_metal_tie.sv",
     "rtl/dmr_bracket.sv",
     "rtl/dmr_horizontal_eval.sv",
     "rtl/dmr_gray_interp.sv",
--- a/model/albula_model.py
+++ b/model/albula_model.py
@@ -46,12 +46,16 @@
 REG_FRAME_HEIGHT = 0x000C
 REG_EXC_COUNT = 0x0010
 REG_CONFIG = 0x0014
+REG_ID = 0x0018
 REG_GRAY_NODE = 0x0020
 REG_RECIP = 0x0040
 GRID_BASE = 0x4000
 GRID_MACRO_STRIDE = 0x1000
 EXCEPTION_BASE = 0xA000
 
+# product code, then major and minor revision of release 1.1
+ID_VALUE = 0xD3A1_0011
+
 STATUS_BITS = {
     "FRAME_UNCORRECTED": 8,
     "LINE_INCOMPLETE": 9,
--- a/rtl/dmr_metal_tie.sv
+++ b/rtl/dmr_metal_tie.sv
@@ -0,0 +1,22 @@
+module dmr_metal_tie #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  // Both cells stay in the layout, side by side, so that the metal layers
+  // alone can move the net to the other one.
+  logic high;
+  logic low;
+
+  TIEHIx1_ASAP7_75t_R u_high (
+    .H (high)
+  );
+
+  TIELOx1_ASAP7_75t_R u_low (
+    .L (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
--- a/rtl/dmr_regfile.sv
+++ b/rtl/dmr_regfile.sv
@@ -56,6 +56,7 @@
   logic       hit_config;
   logic       hit_node;
   logic       hit_recip;
+  logic       hit_id;
   logic       hit;
   logic       write;
 
@@ -70,7 +71,8 @@
   assign hit_config = register_space & (index == 5'd5);
   assign hit_node = register_space & (index[4:3] == 2'b01) & (index[2:0] < 3'(GRAY_NODES));
   assign hit_recip = register_space & (index[4:3] == 2'b10) & (index[2:0] < 3'(Intervals));
-  assign hit = hit_ctrl | hit_status | hit_width | hit_height | hit_count | hit_config | hit_node | hit_recip;
+  assign hit_id = register_space & (index == 5'd6);
+  assign hit = hit_ctrl | hit_status | hit_width | hit_height | hit_count | hit_config | hit_node | hit_recip | hit_id;
   assign write = request & request_write & hit;
 
   // clamped fields, judged on the whole write data
@@ -195,6 +197,22 @@
     end
   end
 
+  // identification, revision from metal-programmable ties
+  localparam logic [15:0] ProductCode = 16'hD3A1;
+  localparam logic [3:0]  RevisionMajor = 4'd1;
+  localparam logic [3:0]  RevisionMinor = 4'd1;
+  localparam logic [7:0]  Revision = {RevisionMajor, RevisionMinor};
+
+  logic [7:0] revision;
+
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
+    dmr_metal_tie #(
+      .VALUE (Revision[bit_index])
+    ) u_tie (
+      .value (revision[bit_index])
+    );
+  end
+
   // read back
   logic [9:0]  node_read;
   logic [15:0] recip_read;
@@ -245,6 +263,9 @@
     if (hit_recip) begin
       read_data[15:0] = recip_read;
     end
+    if (hit_id) begin
+      read_data = {ProductCode, 8'd0, revision};
+    end
   end
 
   // reply in the request cycle
--- a/tb/albula_dmr_tb.sv
+++ b/tb/albula_dmr_tb.sv
@@ -851,6 +851,9 @@
     axi_read(ADDR_CONFIG, data, resp);
     if (resp !== OKAY || data !== NODES)
       fail($sformatf("first access after reset: CONFIG read gave %h resp %b", data, resp));
+    axi_read(ADDR_ID, data, resp);
+    if (resp !== OKAY || data !== ID_VALUE)
+      fail($sformatf("ID read after reset gave %h resp %b, expected %h resp %b", data, resp, ID_VALUE, OKAY));
   endtask
 
   task automatic randomize_inputs();
@@ -1382,8 +1385,9 @@
     logic [15:0] word_address;
     longint start;
     int frames_before;
-    logic [15:0] holes [10] = '{16'h0018, 16'h001c, 16'h0034, 16'h003c, 16'h0050, 16'h0080, 16'h0ffc, 16'h3ffc,
-                                16'hc000, 16'hfffc};
+    logic [15:0] holes [16] = '{16'h001c, 16'h0034, 16'h0038, 16'h003c, 16'h0050, 16'h0054, 16'h005c, 16'h007c,
+                                16'h0080, 16'h0ffc, 16'h2a56, 16'h3ffc, 16'hc000, 16'hd3a0, 16'hfffc, 16'h001d};
+    logic [31:0] id_writes [3] = '{~ID_VALUE, 32'hffff_ffff, 32'h0};
     int widths [3] = '{100, 2000, 1024};
     int nodes [5] = '{100, 300, 520, 700, 900};
     int recips [4] = '{820, 328, 298, 328};
@@ -1393,13 +1397,31 @@
     for (logic [15:0] address = 0; address < 16'h0050; address += 4)
       axi_read(address, data, resp);
 
+    // ID ignores writes, whatever the byte lane bits
+    foreach (id_writes[i]) begin
+      axi_write(ADDR_ID | 16'(i), id_writes[i], resp);
+      if (resp !== OKAY)
+        fail($sformatf("write of %h to ID answered %b, expected OKAY", id_writes[i], resp));
+      axi_read(ADDR_ID | 16'(2 - i), data, resp);
+      if (resp !== OKAY || data !== ID_VALUE)
+        fail($sformatf("ID read after a write of %h gave %h resp %b, expected %h", id_writes[i], data, resp, ID_VALUE));
+    end
+
     // addresses that hold nothing
     foreach (holes[i]) begin
       word_address = holes[i];
       axi_write(word_address, $urandom, resp);
+      if (resp !== SLVERR)
+        fail($sformatf("write to unlisted address %h answered %b, expected SLVERR", word_address, resp));
       axi_read(word_address, data, resp);
+      if (resp !== SLVERR || data !== '0)
+        fail($sformatf("read of unlisted address %h gave %h resp %b, expected 0 and SLVERR", word_address, data, resp));
     end
 
+    // nothing above changed a register
+    for (logic [15:0] address = 0; address < 16'h0050; address += 4)
+      axi_read(address, data, resp);
+
     // clamps, byte strobes and address bits 1:0
     foreach (widths[i]) begin
       axi_write(ADDR_WIDTH | 16'(i), widths[i], resp);
--- a/tb/dmr_reference.sv
+++ b/tb/dmr_reference.sv
@@ -17,11 +17,15 @@
   localparam logic [15:0] ADDR_HEIGHT = 16'h000c;
   localparam logic [15:0] ADDR_COUNT = 16'h0010;
   localparam logic [15:0] ADDR_CONFIG = 16'h0014;
+  localparam logic [15:0] ADDR_ID = 16'h0018;
   localparam logic [15:0] ADDR_NODE = 16'h0020;
   localparam logic [15:0] ADDR_RECIP = 16'h0040;
   localparam logic [15:0] ADDR_GRID = 16'h4000;
   localparam logic [15:0] ADDR_EXCEPTION = 16'ha000;
 
+  // product d3a1, revision 1.1
+  localparam logic [31:0] ID_VALUE = {16'hd3a1, 8'h00, 4'd1, 4'd1};
+
   localparam int STATUS_FRAME_UNCORRECTED = 8;
   localparam int STATUS_LINE_INCOMPLETE = 9;
   localparam int STATUS_NODE_ORDER = 10;
@@ -163,7 +167,7 @@
     static function bit is_register(logic [15:0] address);
       logic [15:0] word;
       word = {address[15:2], 2'b00};
-      return word <= ADDR_CONFIG || (word >= ADDR_NODE && word < ADDR_NODE + 4 * NODES)
+      return word <= ADDR_ID || (word >= ADDR_NODE && word < ADDR_NODE + 4 * NODES)
              || (word >= ADDR_RECIP && word < ADDR_RECIP + 4 * (NODES - 1));
     endfunction
 
@@ -229,6 +233,7 @@
         ADDR_HEIGHT: return height_reg;
         ADDR_COUNT: return count_reg;
         ADDR_CONFIG: return NODES;
+        ADDR_ID: return ID_VALUE;
         default: ;
       endcase
       if (word >= ADDR_NODE && word < ADDR_NODE + 4 * NODES)
