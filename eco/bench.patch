diff -ruN a/model/wight_model_pkg.sv b/model/wight_model_pkg.sv
--- a/model/wight_model_pkg.sv
+++ b/model/wight_model_pkg.sv
@@ -443,6 +443,35 @@
     return STRIKE_DEMOTE;
   endfunction
 
+  // ECC_ADDR and ECC_UNCORR rules
+
+  function automatic logic [31:0] ecc_location(int sram, int word);
+    return {14'd0, 1'b0, 1'b1, 6'd0, 2'(sram), 8'(word)};
+  endfunction
+
+  // One clk_core cycle of ECC_ADDR, given the SRAMs that report an uncorrectable word in it
+  // and their word addresses. COUNTERS_CLEAR acts first, so the reports of its own cycle are
+  // taken as by an empty register.
+  function automatic logic [31:0] ecc_addr_next(logic [31:0] value, logic [3:0] reports,
+                                                logic [3:0][7:0] words, bit clear);
+    logic [31:0] next;
+    next = clear ? 32'd0 : value;
+    for (int sram = 0; sram < 4; sram++) begin
+      if (!reports[sram]) continue;
+      if (!next[16]) next = ecc_location(sram, int'(words[sram]));
+      else if (next[9:0] != {2'(sram), words[sram]}) next[17] = 1'b1;
+    end
+    return next;
+  endfunction
+
+  function automatic logic [31:0] ecc_uncorr_next(logic [31:0] count, logic [3:0] reports,
+                                                  bit clear);
+    longint total;
+    total = clear ? 0 : longint'(count);
+    for (int sram = 0; sram < 4; sram++) total += longint'(reports[sram]);
+    return (total > longint'(32'hFFFF_FFFF)) ? 32'hFFFF_FFFF : total[31:0];
+  endfunction
+
   // Set membership for a mode, as a mask of the tile's six elements
   function automatic logic [5:0] set_members(logic [1:0] mode, int element);
     case (mode)
diff -ruN a/tb/wight_bench_pkg.sv b/tb/wight_bench_pkg.sv
--- a/tb/wight_bench_pkg.sv
+++ b/tb/wight_bench_pkg.sv
@@ -12,6 +12,7 @@
     int hangs;
     bit verbose;
     int address_edges;
+    longint address_cycle;
 
     localparam int WAIT_LIMIT = 2000;
 
@@ -57,6 +58,7 @@
         if (!bus.hresetn) aborted = 1'b1;
       end while (!bus.ahb_hreadyout && !aborted && waited < WAIT_LIMIT);
       address_edges = waited;
+      address_cycle = bus.cycle;
 
       // data phase
       if (!aborted && waited < WAIT_LIMIT) begin
@@ -254,6 +256,9 @@
     logic [31:0] irq_recent;
     logic [31:0] irq_allowed;
 
+    // ECC_ADDR as the model has it after the reports that the bench caused
+    logic [31:0] ecc_expected;
+
     // stream bookkeeping
     longint output_count;
     longint last_output_cycle;
@@ -292,6 +297,7 @@
       irq_seen = '0;
       irq_recent = '0;
       irq_allowed = '0;
+      ecc_expected = '0;
       output_count = 0;
       output_cycles.delete();
       last_output_cycle = 0;
@@ -791,6 +797,7 @@
     task counters_clear();
       command(CMD_COUNTERS_CLEAR);
       mark_counters();
+      ecc_expected = ecc_addr_next(ecc_expected, 4'h0, '0, 1'b1);
     endtask
 
     task check_accounting(string label);
@@ -827,11 +834,67 @@
       expect_reg(ADDR_UNCHECKED, 32'h0000_FFFF, 32'h0, {label, ": UNCHECKED"});
     endtask
 
+    // ECC_ADDR
+
+    // Uncorrectable words that the bench caused to be reported in one cycle, one word address
+    // for every SRAM in the mask
+    function void ecc_report(logic [3:0] srams, int word0, int word1 = 0, int word2 = 0,
+                             int word3 = 0);
+      logic [3:0][7:0] words;
+      words = {8'(word3), 8'(word2), 8'(word1), 8'(word0)};
+      ecc_expected = ecc_addr_next(ecc_expected, srams, words, 1'b0);
+    endfunction
+
+    task expect_ecc_addr(string label);
+      expect_reg(ADDR_ECC_ADDR, 32'hFFFF_FFFF, ecc_expected, {label, ": ECC_ADDR"});
+    endtask
+
+    // ECC_ADDR acts on a report on the edge at which ECC_UNCORR counts it, so polls that read
+    // the two in turn never see one of them change ahead of the other. Until then ECC_ADDR holds
+    // the old value or the new one, and nothing else.
+    task watch_ecc_capture(logic [31:0] previous, logic [31:0] count_before, int limit_cycles,
+                           string label);
+      logic [31:0] count;
+      logic [31:0] location;
+      bit counted;
+      bit taken;
+      longint start;
+      start = bus.cycle;
+      counted = 0;
+      taken = 0;
+      forever begin
+        reg_read(ADDR_ECC_UNCORR, count);
+        counted = count != count_before;
+        if (taken && !counted) begin
+          fail($sformatf("%0s: ECC_ADDR took the word before ECC_UNCORR counted it", label));
+          return;
+        end
+        reg_read(ADDR_ECC_ADDR, location);
+        if (location !== previous && location !== ecc_expected) begin
+          fail($sformatf("%0s: ECC_ADDR reads %h, neither %h before the report nor %h after it",
+                         label, location, previous, ecc_expected));
+          return;
+        end
+        taken = location === ecc_expected;
+        if (counted && !taken) begin
+          fail($sformatf("%0s: ECC_UNCORR counted the word before ECC_ADDR took it", label));
+          return;
+        end
+        if (counted) return;
+        if (bus.cycle - start > limit_cycles) begin
+          fail($sformatf("%0s: ECC_UNCORR still %0d after %0d cycles", label, count,
+                         limit_cycles));
+          return;
+        end
+      end
+    endtask
+
     // Bring-up
 
     task power_on_reset();
       bus.rst_core_n = 1'b0;
       bus.hresetn = 1'b0;
+      ecc_expected = '0;
       repeat (24) @(negedge bus.clk_core);
       bus.rst_core_n = 1'b1;
       @(negedge bus.hclk);
@@ -866,7 +929,8 @@
 
     // Contexts that the bench never writes are still loaded, so every context word must be a
     // codeword. A memory that starts at all zeros or all ones holds only codewords. Any other
-    // start (a gate-level run from random values) is cleared by BIST.
+    // start (a gate-level run from random values, or unknown words in a four-state
+    // simulator) is cleared by BIST.
     task clear_memory();
       logic [31:0] low;
       logic [31:0] high;
@@ -1522,20 +1586,50 @@
       wait_quiet(20000, 200, "stream after corrected loads");
 
       // uncorrectable word in a load
+      expect_ecc_addr("corrected words");
       irq_mark();
       mem_write(3, 4, secded_encode(sram_mirror[6][1][0]) ^ (128'h1 << 5) ^ (128'h1 << 77), 1'b1);
       command(CMD_LOAD | (32'h1 << 16) | (32'h40 << 24));
+      previous = ecc_expected;
+      ecc_report(4'b1000, 0, 0, 0, 4);
+      watch_ecc_capture(previous, 32'd0, 2000, "uncorrectable word in a load");
       expect_irq(IRQ_ECC_UNCORR, 2000, "uncorrectable word in a load");
       wait_status(32'h1 << STATUS_LOAD_BUSY, 32'h0, 2000, "aborted load ends");
       wait_ecc_counts(3, 1, 100, "load abort counted");
+      expect_ecc_addr("load capture");
+      reg_write(ADDR_ECC_ADDR, 32'hFFFF_FFFF);
+      expect_ecc_addr("write to ECC_ADDR");
+
+      // The loaders of columns 1 and 2 read their first words in the same cycle: row 1 in
+      // SRAM 1 (word 36) and row 0 in SRAM 2 (word 4).
+      mem_write(1, 36, secded_encode(sram_mirror[3][1][0]) ^ (128'h1 << 12) ^ (128'h1 << 99), 1'b1);
+      mem_write(2, 4, secded_encode(sram_mirror[4][1][0]) ^ (128'h1 << 40) ^ (128'h1 << 41), 1'b1);
+      for (int round = 0; round < 2; round++) begin
+        command(CMD_LOAD | (32'h1 << 16) | (32'h18 << 24));
+        wait_status(32'h1 << STATUS_LOAD_BUSY, 32'h0, 2000, "load stopped in two SRAMs");
+        ecc_report(4'b0110, 0, 36, 4);
+        if (round == 0) begin
+          wait_ecc_counts(3, 3, 200, "two SRAMs while ECC_ADDR is VALID");
+          expect_ecc_addr("two SRAMs while ECC_ADDR is VALID");
+          counters_clear();
+          expect_ecc_addr("COUNTERS_CLEAR alone");
+        end else begin
+          wait_ecc_counts(0, 2, 200, "two SRAMs in one cycle");
+          expect_ecc_addr("two SRAMs in one cycle");
+        end
+      end
+      write_part(3, 1, 0, sram_mirror[3][1][0]);
+      write_part(4, 1, 0, sram_mirror[4][1][0]);
       write_part(6, 1, 0, sram_mirror[6][1][0]);
       load_context(1, 8'hFF, "load context 1 after the repair");
-      wait_ecc_counts(3, 1, 100, "clean load counts nothing");
+      wait_ecc_counts(0, 2, 100, "clean load counts nothing");
+      expect_ecc_addr("clean load");
       send_random_packets(3, 10, 40);
       wait_quiet(20000, 200, "stream after the failed load");
 
       // scrubber sweep
       counters_clear();
+      expect_ecc_addr("COUNTERS_CLEAR after a capture");
       mem_write(0, 5, secded_encode(sram_mirror[0][1][1]) ^ (128'h1 << 100), 1'b1);
       mem_write(1, 38, secded_encode(sram_mirror[3][1][2]) ^ (128'h1 << 3), 1'b1);
       mem_write(2, 7, 128'h3, 1'b1);
@@ -1543,6 +1637,8 @@
       reg_write(ADDR_CTRL, CTRL_RUN | CTRL_SCRUB);
       send_random_packets(4, 20, 60);
       wait_ecc_counts(5, 1, 24000, "scrubber sweep");
+      ecc_report(4'b0100, 0, 0, 7);
+      expect_ecc_addr("scrub capture");
 
       // DR-05: AHB writes timed against the scrubber of SRAM 1, which has just passed word 38
       // and reads the next word about every 64 cycles. A planted word holds the data of N with
@@ -1622,10 +1718,15 @@
       expect_raw_word(0, 0, secded_encode(sram_mirror[0][0][0]), "scrubber wrote back word 0");
       expect_raw_word(1, 33, secded_encode(sram_mirror[3][0][1]), "scrubber wrote back word 33");
       expect_raw_word(2, 34, secded_encode(sram_mirror[5][0][2]), "scrubber wrote back word 34");
+
+      // AHB reads of the uncorrectable word, raw and with ECC, report nothing
+      counters_clear();
       expect_raw_word(2, 7, 128'h3, "uncorrectable word not written");
       mem_read(2, 7, 1'b0, data, status);
       if (status[1:0] != 2'b10)
         fail($sformatf("MEM_STATUS %b after reading a double error", status[1:0]));
+      expect_ecc_addr("MEM_CMD reads of an uncorrectable word");
+      expect_reg(ADDR_ECC_UNCORR, 32'hFFFF_FFFF, 32'h0, "MEM_CMD reads of an uncorrectable word: ECC_UNCORR");
       mem_write(2, 5, secded_encode(sram_mirror[4][1][1]) ^ (128'h1 << 60), 1'b1);
       mem_read(2, 5, 1'b0, data, status);
       if (status[1:0] != 2'b01 || data[119:0] != sram_mirror[4][1][1])
@@ -1815,6 +1916,7 @@
       bit aborted;
       longint outputs_before;
       longint release_cycle;
+      int address;
 
       bottom = random_coefs(6);
       top = random_coefs(6);
@@ -1827,6 +1929,18 @@
       send_random_packets(30, 20, 50);
       wait_cycles(400);
 
+      // ECC_ADDR holds a location through the AHB resets, from a load of an unused context
+      // that stops on an uncorrectable word. The word is mended before the core reset, whose
+      // LOAD state reads every context.
+      address = int'(sram_context_address(0, 2, 0));
+      mem_write(0, address, secded_encode(sram_mirror[0][2][0]) ^ (128'h1 << 3) ^ (128'h1 << 64),
+                1'b1);
+      command(CMD_LOAD | (32'h2 << 16) | (32'h01 << 24));
+      wait_status(32'h1 << STATUS_LOAD_BUSY, 32'h0, 2000, "load stopped in mid-traffic");
+      ecc_report(4'b0001, address);
+      expect_ecc_addr("load stopped in mid-traffic");
+      write_part(0, 2, 0, sram_mirror[0][2][0]);
+
       // hresetn alone in mid-traffic
       reg_write(ADDR_THRESHOLD, 32'h5);
       for (int trial = 0; trial < 3; trial++) begin
@@ -1892,6 +2006,7 @@
       if (value[2:0] != 3'(CTRL_RUN | CTRL_SCRUB) && value[2:0] != 3'(CTRL_RUN))
         fail($sformatf("CTRL reads %h after a write cut by hresetn, neither old nor new", value));
       reg_write(ADDR_CTRL, CTRL_RUN | CTRL_SCRUB);
+      expect_ecc_addr("AHB resets alone");
       wait_cycles(300);
 
       // DR-12: rst_core_n just before an edge with the input ready
@@ -1911,8 +2026,10 @@
       bus.rst_core_n = 1'b1;
       release_cycle = bus.cycle;
       @(negedge bus.hclk);
+      first_access(1'b0, ADDR_ECC_ADDR, 32'h0, value, error);
+      if (!error) fail("ECC_ADDR read on the first cycle after rst_core_n answered OKAY");
       first_access(1'b0, ADDR_STATUS, 32'h0, value, error);
-      if (!error) fail("STATUS read on the first cycle after rst_core_n answered OKAY");
+      if (!error) fail("STATUS read right after rst_core_n answered OKAY");
       first_access(1'b0, ADDR_ID, 32'h0, value, error);
       if (error || value != ID_VALUE) fail("ID not readable right after rst_core_n");
       wait_core_ready(400, "after rst_core_n");
@@ -1920,6 +2037,8 @@
         fail($sformatf("core_ready seen %0d cycles after the core reset",
                        bus.cycle - release_cycle));
       forget_staging();
+      ecc_expected = '0;
+      expect_ecc_addr("core reset");
 
       // SRAMs kept across the core reset
       reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
@@ -1941,11 +2060,215 @@
       send_random_packets(5, 10, 40);
       wait_quiet(20000, 200, "stream after the core reset");
       expect_reg(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, "nothing dropped after the core reset");
-      irq_allowed = 32'h1 << IRQ_LOAD_WAIT;
+      irq_allowed = (32'h1 << IRQ_LOAD_WAIT) | (32'h1 << IRQ_ECC_UNCORR);
     endtask
 
     // Run: BIST then power-up (DR-14, DR-20, DR-22)
 
+    // clk_core edges from time zero to the given time, as the top's clock makes them
+    function longint cycle_at(realtime when);
+      return longint'($floor((when / 1ps - real'(core_low_ps)) / (period_ns * 1000.0))) + 1;
+    endfunction
+
+    // Starts one COUNTERS_CLEAR whose address phase ends on the hclk edge nearest to the given
+    // clk_core cycle, and returns the cycle at which it ended
+    task aimed_clear(longint target, output longint address_cycle);
+      logic [31:0] unused;
+      bit error;
+      realtime fall;
+      realtime half;
+      longint next;
+      longint after;
+      @(negedge bus.hclk);
+      fall = $realtime;
+      @(posedge bus.hclk);
+      half = $realtime - fall;
+      forever begin
+        @(negedge bus.hclk);
+        next = cycle_at($realtime + half);
+        after = cycle_at($realtime + 3 * half);
+        if (next >= target || target - next <= after - target) break;
+      end
+      first_access(1'b1, ADDR_CMD, CMD_COUNTERS_CLEAR, unused, error);
+      if (error) fail("aimed COUNTERS_CLEAR answered ERROR");
+      address_cycle = ahb.address_cycle;
+      mark_counters();
+    endtask
+
+    // ECC_ADDR with the array off, where only the scrubbers report. After a core reset the four
+    // scrubbers start at word 0 together when SCRUB is set, and each reads its next word once
+    // its SRAM has had 64 cycles without another access. The write-back of a single error
+    // planted in word 1 of SRAMs 1 and 2 is one more access, so from then on they read each
+    // word a cycle after SRAM 3. A word left uncorrectable in SRAM 3 and in SRAM 1, or in
+    // SRAMs 1 and 2, is reported by SRAM 3 and in the next cycle by the others.
+    //
+    // The first pairs give the scrubbers' period and phase through ECC_UNCORR. Each later pair
+    // takes a COUNTERS_CLEAR aimed at the second report. A clear in that cycle leaves the
+    // location in SRAM 1, VALID 1 and ECC_UNCORR at the number of SRAMs in that report, with
+    // OVERRUN only when SRAM 2 reported too, although SRAM 3's report made ECC_ADDR VALID a
+    // cycle before. An earlier clear leaves SRAM 3's location with OVERRUN, and a later one
+    // leaves 0 and 0.
+    localparam int PAIR_SPACING = 4;
+    localparam int CALIBRATION_PAIRS = 12;
+    localparam int CLEAR_PAIRS = 16;
+
+    task scrub_pairs_array_off();
+      int first_word;
+      int word;
+      longint older[CALIBRATION_PAIRS];
+      longint newer[CALIBRATION_PAIRS];
+      longint previous_cycle;
+      longint start;
+      logic [31:0] count;
+      logic [31:0] location;
+      real estimate;
+      int period;
+      int fits;
+      longint low;
+      longint high;
+      longint candidate_low;
+      longint candidate_high;
+      longint target;
+      longint address_cycle;
+      longint offset;
+      logic [3:0] later;
+      logic [31:0] outcome_value[3];
+      logic [31:0] outcome_count[3];
+      logic [3:0][7:0] words;
+      logic [3:0] reports;
+      int outcome;
+      int hits[3];
+      int met[2];
+
+      // plant the words with SCRUB off, which holds every scrubber at word 0
+      first_word = PAIR_SPACING - 1;
+      expect_reg(ADDR_STATUS, 32'h7, 32'(STATE_OFF), "array off for the scrub pairs");
+      mem_write(1, 1, secded_encode('0) ^ (128'h1 << 17), 1'b1);
+      mem_write(2, 1, secded_encode('0) ^ (128'h1 << 17), 1'b1);
+      for (int pair = 0; pair < CALIBRATION_PAIRS + CLEAR_PAIRS; pair++) begin
+        word = first_word + PAIR_SPACING * pair;
+        mem_write(3, word, 128'h3, 1'b1);
+        mem_write(1, word, 128'h3, 1'b1);
+        if (pair >= CALIBRATION_PAIRS && pair % 2 == 1) mem_write(2, word, 128'h3, 1'b1);
+      end
+      expect_ecc_addr("before the scrub pairs");
+      reg_write(ADDR_CTRL, CTRL_SCRUB);
+
+      // Each window holds the cycle at which the pair's first count shows, give or take the
+      // phase of hclk: the last poll that missed it and the first that saw it.
+      for (int pair = 0; pair < CALIBRATION_PAIRS; pair++) begin
+        start = bus.cycle;
+        do begin
+          previous_cycle = ahb.address_cycle;
+          reg_read(ADDR_ECC_UNCORR, count);
+        end while (count < 32'(2 * pair + 1) && bus.cycle - start < 2000);
+        if (count < 32'(2 * pair + 1)) begin
+          fail($sformatf("scrub pair %0d: ECC_UNCORR still %0d", pair, count));
+          return;
+        end
+        older[pair] = previous_cycle;
+        newer[pair] = ahb.address_cycle;
+
+        // The polls would keep one phase against the pairs. A pause that grows from pair to
+        // pair moves them, so that the windows overlap in fewer cycles.
+        wait_cycles((7 * pair) % 23);
+      end
+      ecc_report(4'b1000, 0, 0, 0, first_word);
+      ecc_report(4'b0010, 0, first_word);
+      expect_ecc_addr("scrub capture with the array off");
+      estimate = real'(newer[CALIBRATION_PAIRS - 1] - newer[0]) /
+                 real'(PAIR_SPACING * (CALIBRATION_PAIRS - 1));
+      period = 0;
+      fits = 0;
+      for (int candidate = int'(estimate) - 3; candidate <= int'(estimate) + 3; candidate++) begin
+        candidate_low = older[0];
+        candidate_high = newer[0];
+        for (int pair = 1; pair < CALIBRATION_PAIRS; pair++) begin
+          offset = longint'(PAIR_SPACING * pair * candidate);
+          if (older[pair] - offset > candidate_low) candidate_low = older[pair] - offset;
+          if (newer[pair] - offset < candidate_high) candidate_high = newer[pair] - offset;
+        end
+        if (candidate_low <= candidate_high) begin
+          fits++;
+          if (fits == 1 || candidate_high - candidate_low < high - low) begin
+            period = candidate;
+            low = candidate_low;
+            high = candidate_high;
+          end
+        end
+      end
+      note($sformatf("scrub period %0d cycles a word (estimate %0.2f, %0d periods fit), phase window %0d",
+                     period, estimate, fits, high - low));
+      if (fits == 0) begin
+        fail("no scrub period fits the polls of ECC_UNCORR");
+        return;
+      end
+
+      // clears aimed at the second report
+      foreach (hits[i]) hits[i] = 0;
+      foreach (met[i]) met[i] = 0;
+      for (int pair = CALIBRATION_PAIRS; pair < CALIBRATION_PAIRS + CLEAR_PAIRS; pair++) begin
+        word = first_word + PAIR_SPACING * pair;
+        later = (pair % 2 == 1) ? 4'b0110 : 4'b0010;
+        offset = longint'(PAIR_SPACING * pair * period);
+        target = (low + high) / 2 + offset;
+        aimed_clear(target, address_cycle);
+
+        // the outcomes of a clear before, with and after the second report
+        words = {4{8'(word)}};
+        for (int clear_at = 0; clear_at < 3; clear_at++) begin
+          outcome_value[clear_at] = ecc_expected;
+          outcome_count[clear_at] = 32'd0;
+          for (int step = 0; step < 3; step++) begin
+            reports = (step == 0) ? 4'b1000 : ((step == 1) ? later : 4'b0000);
+            outcome_value[clear_at] = ecc_addr_next(outcome_value[clear_at], reports, words,
+                                                    step == clear_at);
+            outcome_count[clear_at] = ecc_uncorr_next(outcome_count[clear_at], reports,
+                                                      step == clear_at);
+          end
+        end
+
+        while (bus.cycle < high + offset + 40 || bus.cycle < address_cycle + 40)
+          @(posedge bus.clk_core);
+        reg_read(ADDR_ECC_ADDR, location);
+        reg_read(ADDR_ECC_UNCORR, count);
+        outcome = -1;
+        for (int clear_at = 0; clear_at < 3; clear_at++)
+          if (location === outcome_value[clear_at] && count === outcome_count[clear_at])
+            outcome = clear_at;
+        if (outcome < 0) begin
+          fail($sformatf("clear near the reports of word %0d: ECC_ADDR %h and ECC_UNCORR %0d fit no order of the clear and the reports (%h %0d before, %h %0d with the second, %h %0d after)",
+                         word, location, count, outcome_value[0], outcome_count[0],
+                         outcome_value[1], outcome_count[1], outcome_value[2], outcome_count[2]));
+          return;
+        end
+        hits[outcome]++;
+        if (outcome == 1) met[pair % 2]++;
+        ecc_expected = outcome_value[outcome];
+
+        // narrow the phase window, which is reset when the outcomes contradict it
+        address_cycle -= offset;
+        case (outcome)
+          0: if (address_cycle + 1 > low) low = address_cycle + 1;
+          1: begin
+            if (address_cycle > low) low = address_cycle;
+            if (address_cycle + 1 < high) high = address_cycle + 1;
+          end
+          default: if (address_cycle < high) high = address_cycle;
+        endcase
+        if (low > high) begin
+          low = address_cycle + ((outcome == 0) ? 1 : -2);
+          high = low + 2;
+        end
+      end
+      reg_write(ADDR_CTRL, 32'h0);
+      note($sformatf("scrub pairs: %0d clears before the second report, %0d with it (%0d of them with two SRAMs), %0d after",
+                     hits[0], hits[1], met[1], hits[2]));
+      if (met[0] == 0) fail("no COUNTERS_CLEAR met the report of SRAM 1 alone in its cycle");
+      if (met[1] == 0) fail("no COUNTERS_CLEAR met the report of SRAMs 1 and 2 in its cycle");
+      clear_irqs(32'h1 << IRQ_ECC_UNCORR);
+    endtask
+
     task run_bist_power();
       sample_queue_t bottom;
       sample_queue_t top;
@@ -1959,6 +2282,7 @@
       top = random_coefs(6);
       power_on_reset();
       clear_memory();
+      scrub_pairs_array_off();
       command(CMD_SET_MEM_VALID);
       expect_reg(ADDR_STATUS, 32'h1 << STATUS_MEM_VALID, 32'h1 << STATUS_MEM_VALID,
                  "MEM_VALID set");
@@ -1966,6 +2290,7 @@
       // BIST with the array off
       run_bist("BIST with the array off", 1);
       expect_raw_word(0, 0, 128'h0, "BIST leaves zero words");
+      expect_ecc_addr("BIST");
 
       // DR-14: LOAD waits for MEM_VALID
       irq_mark();
@@ -2046,6 +2371,8 @@
       // uncorrectable word in the LOAD state, then LOAD_RETRY
       power.power_down(released);
       if (!released) fail("on_ack never fell");
+      expect_ecc_addr("kept through BIST, power-up and a cut");
+      counters_clear();
       mem_write(1, 34, secded_encode(sram_mirror[3][0][2]) ^ (128'h1 << 9) ^ (128'h1 << 90), 1'b1);
       irq_mark();
       power.supply_on();
@@ -2053,6 +2380,8 @@
       expect_irq(IRQ_ECC_UNCORR, 2000, "uncorrectable word in LOAD");
       wait_cycles(100);
       expect_reg(ADDR_STATUS, 32'h7, 32'(STATE_LOAD), "LOAD stopped on an uncorrectable word");
+      ecc_report(4'b0010, 0, 34);
+      expect_ecc_addr("LOAD state capture");
       if (bus.pm_arr_on_ack) fail("on_ack high after a failed LOAD");
       write_part(3, 0, 2, sram_mirror[3][0][2]);
       command(CMD_LOAD_RETRY);
@@ -2061,6 +2390,7 @@
       load_all_mirror();
       send_random_packets(2, 20, 40);
       wait_quiet(20000, 200, "stream after LOAD_RETRY");
+      expect_ecc_addr("after LOAD_RETRY");
       irq_allowed = (32'h1 << IRQ_BIST_DONE) | (32'h1 << IRQ_LOAD_WAIT) | (32'h1 << IRQ_CUT) |
                     (32'h1 << IRQ_ECC_UNCORR) | (32'h1 << IRQ_DRAIN_DONE);
     endtask
@@ -2356,6 +2686,7 @@
     endtask
 
     task expect_repair_registers(logic [31:0] health, logic [31:0] uncorrectable, string label);
+      expect_ecc_addr(label);
       expect_reg(ADDR_STRIKES0, 32'hFFFF_FFFF, 32'h10, {label, ": STRIKES0"});
       expect_reg(ADDR_STRIKES1, 32'h0000_FFFF, 32'h0, {label, ": STRIKES1"});
       expect_reg(ADDR_HEALTH0, 32'hFFFF_FFFF, health, {label, ": HEALTH0"});
@@ -2411,10 +2742,18 @@
       mem_write(0, address, secded_encode(sram_mirror[0][1][0]) ^ (128'h1 << 9) ^ (128'h1 << 70),
                 1'b1);
       irq_mark();
+      expect_ecc_addr("after the reset");
       command(CMD_LOAD | (32'h1 << 16) | (32'hFF << 24));
       expect_irq(IRQ_ECC_UNCORR, 2000, "load stopped by the first word");
       wait_status(32'h1 << STATUS_LOAD_BUSY, 32'h0, 2000, "stopped load ends");
       wait_ecc_counts(0, 1, 100, "stopped load counted");
+      ecc_report(4'b0001, address);
+      expect_ecc_addr("load stopped by the first word");
+
+      // The rewrite captures the word afresh after a clear, and the strike reload that skips it
+      // later reports the captured word itself, which changes nothing.
+      counters_clear();
+      expect_ecc_addr("COUNTERS_CLEAR after the stopped load");
       switch_context(1, "switch to the upset context");
       expect_dirty(0, "ACTIVE_DIRTY after the stopped load");
 
@@ -2426,9 +2765,11 @@
       first_cycle = bus.cycle;
       wait_accepted(sb.accepted_beats + 100, 1000, "beats before the rewrite");
       reg_write(ADDR_CTRL, CTRL_RUN | CTRL_REWRITE);
-      wait_register(ADDR_ECC_UNCORR, 32'hFFFF_FFFF, 32'd2, 1000,
+      wait_register(ADDR_ECC_UNCORR, 32'hFFFF_FFFF, 32'd1, 1000,
                     "rewrite skips the uncorrectable word", rewrite_cycle);
-      wait_cycles(120);
+      ecc_report(4'b0001, address);
+      expect_ecc_addr("rewrite capture");
+      wait_cycles(100);
       reg_write(ADDR_CTRL, CTRL_RUN);
 
       // The TRACKER_CLEAR of HEALTH_CLEAR names all six elements and repairs none, so E4 is
@@ -2454,7 +2795,7 @@
                        count_before, count_after));
       read_irqs(status);
       if (status[IRQ_DEMOTED]) fail("DEMOTED raised for the repaired upset");
-      expect_repair_registers(32'h0, 32'd3, "upset");
+      expect_repair_registers(32'h0, 32'd2, "upset");
       clear_irqs(IRQ_ALL);
 
       // a coefficient that the reload brings back is still demoted at the second strike
@@ -2482,7 +2823,7 @@
       if (count_before < 1 || count_after < 1)
         fail($sformatf("model replay of the lasting fault gives counts %0d and %0d at the strike",
                        count_before, count_after));
-      expect_repair_registers(32'h10, 32'd3, "lasting fault");
+      expect_repair_registers(32'h10, 32'd2, "lasting fault");
 
       // the set runs on as a compared pair
       demotion = 48'h10;
@@ -2492,7 +2833,7 @@
       wait_quiet(20000, 200, "compared pair after the demotion");
       if (sb.expectation(sb.packets[packet_index], current_config).outvotes[4] != 0)
         fail("model still outvotes the demoted E4");
-      expect_repair_registers(32'h10, 32'd3, "compared pair");
+      expect_repair_registers(32'h10, 32'd2, "compared pair");
       check_accounting("repair");
       irq_allowed = (32'h1 << IRQ_ECC_UNCORR) | (32'h1 << IRQ_DEMOTED);
     endtask
diff -ruN a/tb/wight_tb_pkg.sv b/tb/wight_tb_pkg.sv
--- a/tb/wight_tb_pkg.sv
+++ b/tb/wight_tb_pkg.sv
@@ -24,6 +24,7 @@
   localparam logic [15:0] ADDR_BIST_STATUS = 16'h04C;
   localparam logic [15:0] ADDR_STRIKES0 = 16'h050;
   localparam logic [15:0] ADDR_STRIKES1 = 16'h054;
+  localparam logic [15:0] ADDR_ECC_ADDR = 16'h058;
   localparam logic [15:0] ADDR_MEM_ADDR = 16'h060;
   localparam logic [15:0] ADDR_MEM_CMD = 16'h064;
   localparam logic [15:0] ADDR_MEM_STATUS = 16'h068;
