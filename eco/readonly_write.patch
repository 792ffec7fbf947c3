--- a/model/albula_model.py
+++ b/model/albula_model.py
@@ -53,8 +53,12 @@
 GRID_MACRO_STRIDE = 0x1000
 EXCEPTION_BASE = 0xA000
 
-# product code, then major and minor revision of release 1.1
-ID_VALUE = 0xD3A1_0011
+# product code, then major and minor revision of release 1.2
+ID_VALUE = 0xD3A1_0012
+READ_ONLY_REGISTERS = (REG_CONFIG, REG_ID)
+
+OKAY = 0b00
+SLVERR = 0b10
 
 STATUS_BITS = {
     "FRAME_UNCORRECTED": 8,
@@ -228,6 +232,29 @@
         return settings
 
 
+# bus responses
+
+def is_register(address, nodes=GRAY_NODES):
+    word = address & 0xFFFC
+    return (word <= REG_ID or REG_GRAY_NODE <= word < REG_GRAY_NODE + 4 * nodes
+            or REG_RECIP <= word < REG_RECIP + 4 * (nodes - 1))
+
+
+def is_memory(address):
+    return GRID_BASE <= (address & 0xFFFF) < EXCEPTION_BASE + 16 * EXCEPTION_ENTRIES
+
+
+def response(address, write, locked=False, nodes=GRAY_NODES):
+    """AXI response to an access that meets no reset: OKAY or SLVERR."""
+    if is_register(address, nodes):
+        if write and (address & 0xFFFC) in READ_ONLY_REGISTERS:
+            return SLVERR
+        return OKAY
+    if is_memory(address) and not locked:
+        return OKAY
+    return SLVERR
+
+
 # arithmetic
 
 def column_value(points, phase, table=TABLE):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -170,6 +170,47 @@
     assert not model.Settings.from_writes([(0x0008, 512)]).clamped
 
 
+def check_responses(response):
+    for address in (model.REG_CONFIG, model.REG_ID):
+        for offset in range(4):
+            assert response(address | offset, True) == model.SLVERR, f"write to 0x{address | offset:04x}"
+            assert response(address | offset, False) == model.OKAY, f"read of 0x{address | offset:04x}"
+    for address in (model.REG_CTRL, model.REG_STATUS, model.REG_FRAME_WIDTH, model.REG_FRAME_HEIGHT,
+                    model.REG_EXC_COUNT, model.REG_GRAY_NODE + 16, model.REG_RECIP + 12 + 3):
+        assert response(address, True) == model.OKAY, f"write to 0x{address:04x}"
+        assert response(address, False) == model.OKAY, f"read of 0x{address:04x}"
+    for address in (0x001C, 0x0034, 0x0050, 0x3FFC, 0xC000, 0xFFFC):
+        assert response(address, True) == model.SLVERR, f"write to 0x{address:04x}"
+        assert response(address, False) == model.SLVERR, f"read of 0x{address:04x}"
+    for address in (model.GRID_BASE, model.grid_address(5, 255) + 12, model.exception_address(511) + 12):
+        assert response(address, True) == model.OKAY
+        assert response(address, True, locked=True) == model.SLVERR
+        assert response(address, False, locked=True) == model.SLVERR
+
+
+def release_1_1_response(address, write, locked=False):
+    if model.is_register(address):
+        return model.OKAY
+    return model.response(address, write, locked)
+
+
+@test
+def identification():
+    assert model.ID_VALUE == 0xD3A1_0012
+    assert (model.ID_VALUE >> 16, (model.ID_VALUE >> 4) & 0xF, model.ID_VALUE & 0xF) == (0xD3A1, 1, 2)
+    assert model.ID_VALUE & 0xFF00 == 0
+
+
+@test
+def bus_responses():
+    check_responses(model.response)
+
+
+@test
+def response_check_catches_release_1_1():
+    expect_failure(check_responses, release_1_1_response)
+
+
 # pixel path
 
 @test
--- a/rtl/dmr_regfile.sv
+++ b/rtl/dmr_regfile.sv
@@ -200,7 +200,7 @@
   // identification, revision from metal-programmable ties
   localparam logic [15:0] ProductCode = 16'hD3A1;
   localparam logic [3:0]  RevisionMajor = 4'd1;
-  localparam logic [3:0]  RevisionMinor = 4'd1;
+  localparam logic [3:0]  RevisionMinor = 4'd2;
   localparam logic [7:0]  Revision = {RevisionMajor, RevisionMinor};
 
   logic [7:0] revision;
@@ -268,9 +268,12 @@
     end
   end
 
-  // reply in the request cycle
+  // reply in the request cycle, writes to read-only registers refused
+  logic read_only;
+
+  assign read_only = hit_config | hit_id;
   assign reply_valid = request & ~memory_space;
-  assign reply_error = ~hit;
+  assign reply_error = ~hit | (request_write & read_only);
   assign reply_rdata = read_data;
 
   assign cfg_enable = enable_q;
--- a/tb/albula_dmr_tb.sv
+++ b/tb/albula_dmr_tb.sv
@@ -342,7 +342,7 @@
     record.data = data;
     record.cycle_w = cycle_w;
     record.cycle_accept = cycle;
-    record.resp = model.response(address);
+    record.resp = model.response(address, 1);
     record.reset_state = 0;
     record.word_if_done = '0;
     writes.push_back(record);
@@ -371,7 +371,7 @@
       reset_writes[is_memory(record.address)][resp === SLVERR]++;
     case (record.reset_state)
       0: begin
-        record.resp = model.response(record.address);
+        record.resp = model.response(record.address, 1);
         if (resp !== record.resp)
           fail($sformatf("write of %h to %h answered %b, expected %b", record.data, record.address, resp, record.resp));
         if (model.write_meets_frame(record.address, record.data))
@@ -529,7 +529,7 @@
       record.address = s_axi_araddr;
       record.cycle_accept = cycle;
       record.value = model.read_word(s_axi_araddr);
-      record.resp = model.response(s_axi_araddr);
+      record.resp = model.response(s_axi_araddr, 0);
       record.reset_state = 0;
       record.assert_edge = 0;
       record.after_write = 0;
@@ -850,7 +850,7 @@
     wait_edge(first_access_edge() - 2);
     axi_read(ADDR_CONFIG, data, resp);
     if (resp !== OKAY || data !== NODES)
-      fail($sformatf("first access after reset: CONFIG read gave %h resp %b", data, resp));
+      fail($sformatf("first access after reset: CONFIG read gave %h resp %b, expected %h resp %b", data, resp, NODES, OKAY));
     axi_read(ADDR_ID, data, resp);
     if (resp !== OKAY || data !== ID_VALUE)
       fail($sformatf("ID read after reset gave %h resp %b, expected %h resp %b", data, resp, ID_VALUE, OKAY));
@@ -1152,6 +1152,7 @@
           pulse_core_reset();
         end
       join
+      access_after_reset();
     end
 
     // axi_rst_n in every axi_clk cycle of a memory write and read
@@ -1387,7 +1388,10 @@
     int frames_before;
     logic [15:0] holes [16] = '{16'h001c, 16'h0034, 16'h0038, 16'h003c, 16'h0050, 16'h0054, 16'h005c, 16'h007c,
                                 16'h0080, 16'h0ffc, 16'h2a56, 16'h3ffc, 16'hc000, 16'hd3a0, 16'hfffc, 16'h001d};
-    logic [31:0] id_writes [3] = '{~ID_VALUE, 32'hffff_ffff, 32'h0};
+    logic [15:0] fixed_addresses [2] = '{ADDR_CONFIG, ADDR_ID};
+    logic [31:0] fixed_values [2] = '{NODES, ID_VALUE};
+    string fixed_names [2] = '{"CONFIG", "ID"};
+    logic [31:0] fixed_writes [4];
     int widths [3] = '{100, 2000, 1024};
     int nodes [5] = '{100, 300, 520, 700, 900};
     int recips [4] = '{820, 328, 298, 328};
@@ -1397,14 +1401,18 @@
     for (logic [15:0] address = 0; address < 16'h0050; address += 4)
       axi_read(address, data, resp);
 
-    // ID ignores writes, whatever the byte lane bits
-    foreach (id_writes[i]) begin
-      axi_write(ADDR_ID | 16'(i), id_writes[i], resp);
-      if (resp !== OKAY)
-        fail($sformatf("write of %h to ID answered %b, expected OKAY", id_writes[i], resp));
-      axi_read(ADDR_ID | 16'(2 - i), data, resp);
-      if (resp !== OKAY || data !== ID_VALUE)
-        fail($sformatf("ID read after a write of %h gave %h resp %b, expected %h", id_writes[i], data, resp, ID_VALUE));
+    // CONFIG and ID refuse writes, whatever the byte lane bits
+    foreach (fixed_addresses[r]) begin
+      fixed_writes = '{~fixed_values[r], 32'hffff_ffff, 32'h0, fixed_values[r]};
+      foreach (fixed_writes[i]) begin
+        axi_write(fixed_addresses[r] | 16'(i), fixed_writes[i], resp);
+        if (resp !== SLVERR)
+          fail($sformatf("write of %h to %s answered %b, expected SLVERR", fixed_writes[i], fixed_names[r], resp));
+        axi_read(fixed_addresses[r] | 16'(3 - i), data, resp);
+        if (resp !== OKAY || data !== fixed_values[r])
+          fail($sformatf("%s read after a write of %h gave %h resp %b, expected %h resp %b", fixed_names[r],
+                         fixed_writes[i], data, resp, fixed_values[r], OKAY));
+      end
     end
 
     // addresses that hold nothing
--- a/tb/dmr_reference.sv
+++ b/tb/dmr_reference.sv
@@ -23,8 +23,8 @@
   localparam logic [15:0] ADDR_GRID = 16'h4000;
   localparam logic [15:0] ADDR_EXCEPTION = 16'ha000;
 
-  // product d3a1, revision 1.1
-  localparam logic [31:0] ID_VALUE = {16'hd3a1, 8'h00, 4'd1, 4'd1};
+  // product d3a1, revision 1.2
+  localparam logic [31:0] ID_VALUE = {16'hd3a1, 8'h00, 4'd1, 4'd2};
 
   localparam int STATUS_FRAME_UNCORRECTED = 8;
   localparam int STATUS_LINE_INCOMPLETE = 9;
@@ -171,14 +171,21 @@
              || (word >= ADDR_RECIP && word < ADDR_RECIP + 4 * (NODES - 1));
     endfunction
 
+    // registers whose every bit is read-only
+    static function bit is_read_only(logic [15:0] address);
+      logic [15:0] word;
+      word = {address[15:2], 2'b00};
+      return word == ADDR_CONFIG || word == ADDR_ID;
+    endfunction
+
     function bit locked();
       return enable;
     endfunction
 
     // expected response: 0 OKAY, 2 SLVERR
-    function bit [1:0] response(logic [15:0] address);
+    function bit [1:0] response(logic [15:0] address, bit write);
       if (is_register(address))
-        return 2'b00;
+        return write && is_read_only(address) ? 2'b10 : 2'b00;
       if ((is_grid(address) || is_exception(address)) && !locked())
         return 2'b00;
       return 2'b10;
