diff -ruN a/rtl/top/wight_ahb_slave.sv b/rtl/top/wight_ahb_slave.sv
--- a/rtl/top/wight_ahb_slave.sv
+++ b/rtl/top/wight_ahb_slave.sv
@@ -103,7 +103,7 @@
       REG_ID, REG_HSTATUS, REG_CTRL, REG_CMD, REG_THRESHOLD, REG_STATUS, REG_IRQ_STATUS,
       REG_IRQ_ENABLE, REG_DROPPED, REG_BROKEN, REG_SUSPECT, REG_ECC_CORR, REG_ECC_UNCORR,
       REG_HEALTH0, REG_HEALTH1, REG_PAIR_ALARM, REG_UNCHECKED, REG_BIST_STATUS, REG_STRIKES0,
-      REG_STRIKES1, REG_MEM_ADDR, REG_MEM_CMD, REG_MEM_STATUS, REG_MEM_DATA0, REG_MEM_DATA1,
+      REG_STRIKES1, REG_ECC_ADDR, REG_MEM_ADDR, REG_MEM_CMD, REG_MEM_STATUS, REG_MEM_DATA0, REG_MEM_DATA1,
       REG_MEM_DATA2, REG_MEM_DATA3: mapped = 1'b1;
       default: mapped = 1'b0;
     endcase
diff -ruN a/rtl/top/wight_array.sv b/rtl/top/wight_array.sv
--- a/rtl/top/wight_array.sv
+++ b/rtl/top/wight_array.sv
@@ -1063,6 +1063,7 @@
     .channel_word(channel_word),
     .channel_corrected(channel_corrected),
     .channel_uncorrectable(channel_uncorrectable),
+    .channel_address(sram_address),
     .seq_state(seq_state),
     .stopped(stopped),
     .active_ctx(active_ctx),
diff -ruN a/rtl/top/wight_core_regs.sv b/rtl/top/wight_core_regs.sv
--- a/rtl/top/wight_core_regs.sv
+++ b/rtl/top/wight_core_regs.sv
@@ -48,6 +48,7 @@
   input  logic [3:0][127:0] channel_word,
   input  logic [3:0]        channel_corrected,
   input  logic [3:0]        channel_uncorrectable,
+  input  logic [3:0][7:0]   channel_address,
 
   input  logic [2:0]        seq_state,
   input  logic              stopped,
@@ -129,6 +130,18 @@
   logic [4:0][9:0] increment_q;
   logic [4:0][32:0] counter;
   logic            counters_clear;
+  logic            ecc_several;
+  logic [1:0]      ecc_first;
+  logic            report_clear;
+  logic            report_found;
+  logic            report_several;
+  logic [1:0]      report_sram;
+  logic [7:0]      report_word;
+  logic            report_other;
+  logic            ecc_addr_valid;
+  logic            ecc_addr_overrun;
+  logic [1:0]      ecc_addr_sram;
+  logic [7:0]      ecc_addr_word;
   logic [31:0]    read_value;
 
 
@@ -405,6 +418,58 @@
     end
   end
 
+  // Location of the first uncorrectable word
+  // A channel reports in the cycle after its check, while its SRAM address still holds the
+  // word. The reports and the clear of one cycle are registered together before they act,
+  // which keeps the clear's decode and the channels' long wires in separate cycles. A clear
+  // starts afresh with the reports of its own cycle, as the counters do, and a later report
+  // of the captured word itself is no overrun.
+  always_comb begin
+    ecc_first = 2'd0;
+    for (int c = 3; c >= 0; c--) begin
+      if (ecc_uncorrectable[c]) begin
+        ecc_first = c[1:0];
+      end
+    end
+  end
+
+  assign ecc_several = (ecc_uncorrectable & (ecc_uncorrectable - 4'd1)) != 4'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      report_clear <= 1'b0;
+      report_found <= 1'b0;
+      report_several <= 1'b0;
+      report_sram <= 2'd0;
+      report_word <= 8'd0;
+    end else begin
+      report_clear <= counters_clear;
+      report_found <= |ecc_uncorrectable;
+      report_several <= ecc_several;
+      report_sram <= ecc_first;
+      report_word <= channel_address[ecc_first];
+    end
+  end
+
+  assign report_other = report_several
+                        || (report_found && ({report_sram, report_word} != {ecc_addr_sram, ecc_addr_word}));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ecc_addr_valid <= 1'b0;
+      ecc_addr_overrun <= 1'b0;
+      ecc_addr_sram <= 2'd0;
+      ecc_addr_word <= 8'd0;
+    end else if (report_clear || !ecc_addr_valid) begin
+      ecc_addr_valid <= report_found;
+      ecc_addr_overrun <= report_several;
+      ecc_addr_sram <= report_sram;
+      ecc_addr_word <= report_found ? report_word : 8'd0;
+    end else if (report_other) begin
+      ecc_addr_overrun <= 1'b1;
+    end
+  end
+
   always_comb begin
     dropped = counter[0][32] ? 32'hFFFF_FFFF : counter[0][31:0];
     broken = counter[1][32] ? 32'hFFFF_FFFF : counter[1][31:0];
@@ -439,6 +504,7 @@
 `endif
       REG_STRIKES0: read_value = strikes[31:0];
       REG_STRIKES1: read_value = {16'd0, strikes[47:32]};
+      REG_ECC_ADDR: read_value = {14'd0, ecc_addr_overrun, ecc_addr_valid, 6'd0, ecc_addr_sram, ecc_addr_word};
       REG_MEM_ADDR: read_value = {22'd0, mem_addr_reg};
       REG_MEM_STATUS: read_value = {30'd0, mem_status};
       REG_MEM_DATA0: read_value = mem_data[31:0];
diff -ruN a/rtl/wight_pkg.sv b/rtl/wight_pkg.sv
--- a/rtl/wight_pkg.sv
+++ b/rtl/wight_pkg.sv
@@ -138,6 +138,7 @@
   localparam logic [15:0] REG_BIST_STATUS = 16'h04C;
   localparam logic [15:0] REG_STRIKES0 = 16'h050;
   localparam logic [15:0] REG_STRIKES1 = 16'h054;
+  localparam logic [15:0] REG_ECC_ADDR = 16'h058;
   localparam logic [15:0] REG_MEM_ADDR = 16'h060;
   localparam logic [15:0] REG_MEM_CMD = 16'h064;
   localparam logic [15:0] REG_MEM_STATUS = 16'h068;
