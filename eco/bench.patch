--- a/tb/daroca_eps_tb.sv
+++ b/tb/daroca_eps_tb.sv
@@ -369,6 +369,7 @@
       offered_total = offered_total + 1;
       if (!model.core_reset) begin
         expected.push_back(expect_header(next.fields));
+        note_walk(expected[$]);
       end
     end
   endtask
@@ -404,6 +405,54 @@
     end
   endtask
 
+  // conditional entries seen by the table walk
+  bit           walk_skipped;
+  int           skipped_by_type [4] = '{default: 0};
+  int           kept_by_type [4] = '{default: 0};
+  int           flag_clear_masked = 0;
+  int           skipped_first = 0;
+  int           skipped_middle = 0;
+  int           skipped_last = 0;
+  int           skipped_long = 0;
+  int           skipped_at_limit = 0;
+  int           skipped_walks [8] = '{default: 0};
+  int           all_skipped = 0;
+
+  function automatic void note_entry(logic [31:0] control, logic [1:0] payload_type, int count);
+    if (!control[20]) begin
+      if (control[24:21] != 4'd0) begin
+        flag_clear_masked++;
+      end
+    end else if (!control[21 + int'(payload_type)]) begin
+      kept_by_type[payload_type]++;
+    end else begin
+      walk_skipped = 1'b1;
+      skipped_by_type[payload_type]++;
+      if (count == 1) begin
+        skipped_first++;
+      end else if (control[16]) begin
+        skipped_last++;
+        if (count == 32) begin
+          skipped_at_limit++;
+        end
+      end else begin
+        skipped_middle++;
+      end
+      if (control[5:0] > 6'd32) begin
+        skipped_long++;
+      end
+    end
+  endfunction
+
+  function automatic void note_walk(expected_t result);
+    if (walk_skipped && !result.skip) begin
+      skipped_walks[result.error]++;
+      if (result.error == 3'd0 && result.length == 8'd0) begin
+        all_skipped++;
+      end
+    end
+  endfunction
+
   function automatic expected_t expect_header(descriptor_t fields);
     expected_t result;
     logic [63:0] entry;
@@ -416,6 +465,7 @@
     result = '0;
     result.tc = fields.tc;
     result.payload_type = fields.payload_type;
+    walk_skipped = 1'b0;
     if (commit_open) begin
       result.skip = 1'b1;
       return result;
@@ -439,6 +489,10 @@
       end
       control = mirror_control[index];
       length = int'(control[5:0]);
+      note_entry(control, fields.payload_type, count);
+      if (control[20] && control[21 + int'(fields.payload_type)]) begin
+        length = 0;
+      end
       if (length > 32) begin
         result.error = 3'd3;
         return result;
@@ -1019,12 +1073,12 @@
     int last;
     start_up();
     put_entry(0, 16, 1, 1'b0, 0, tag_of(0, 0));
-    put_entry(1, 16, 2, 1'b0, 1, tag_of(1, 0));
+    put_conditional(1, 16, 2, 1'b0, 1, 1'b1, 4'b0101, tag_of(1, 0));
     put_entry(2, 16, 3, 1'b0, 2, tag_of(2, 0));
     put_entry(3, 16, 0, 1'b1, 7, tag_of(3, 0));
     put_entry(4, 16, 5, 1'b0, 3, tag_of(4, 0));
-    put_entry(5, 16, 6, 1'b0, 4, tag_of(5, 0));
-    put_entry(6, 16, 7, 1'b0, 5, tag_of(6, 0));
+    put_conditional(5, 16, 6, 1'b0, 4, 1'b0, 4'hf, tag_of(5, 0));
+    put_conditional(6, 16, 7, 1'b0, 5, 1'b1, 4'b1000, tag_of(6, 0));
     put_entry(7, 16, 4, 1'b1, 6, tag_of(7, 0));
     put_nexthop(0, 0, 1'b1);
     put_nexthop(1, 4, 1'b1);
@@ -1946,6 +2000,270 @@
     commit_raw(index, bytes, control);
   endfunction
 
+  // conditional entries: bit 20 the flag, bits 24:21 the payload-type mask, bits 31:25 reserved
+  function automatic logic [31:0] conditional_word(int length, int next, bit last, int insert, bit flag, logic [3:0] mask);
+    logic [31:0] control;
+    control = control_word(length, next, last, insert);
+    control[31:25] = 7'($urandom());
+    control[24:21] = mask;
+    control[20] = flag;
+    return control;
+  endfunction
+
+  function automatic void put_conditional(int index, int length, int next, bit last, int insert, bit flag, logic [3:0] mask,
+                                          logic [31:0] tag);
+    logic [255:0] bytes;
+    for (int w = 0; w < 8; w++) begin
+      bytes[32 * w +: 32] = base_words[w];
+    end
+    bytes[31:0] = tag;
+    commit_raw(index, bytes, conditional_word(length, next, last, insert, flag, mask));
+  endfunction
+
+  task automatic offer_types(int nh, int rounds);
+    offer_t typed;
+    for (int r = 0; r < rounds; r++) begin
+      for (int t = 0; t < 4; t++) begin
+        typed = make_offer(nh);
+        typed.fields.payload_type = 2'(t);
+        offers.push_back(typed);
+      end
+    end
+  endtask
+
+  task automatic conditional_walks();
+    for (int t = 0; t < 4; t++) begin
+      skipped_by_type[t] = 0;
+      kept_by_type[t] = 0;
+    end
+    for (int e = 0; e < 8; e++) begin
+      skipped_walks[e] = 0;
+    end
+    flag_clear_masked = 0;
+    skipped_first = 0;
+    skipped_middle = 0;
+    skipped_last = 0;
+    skipped_long = 0;
+    skipped_at_limit = 0;
+    all_skipped = 0;
+
+    // one mask bit for each payload type, then every mask bit with the flag clear
+    for (int k = 0; k < 5; k++) begin
+      put_conditional(864 + k, 12, 869, 1'b0, 7, k < 4, (k < 4) ? 4'(1 << k) : 4'hf, tag_of(864 + k, 0));
+      put_nexthop(64 + k, 864 + k, 1'b1);
+    end
+    put_entry(869, 8, 0, 1'b1, 2, tag_of(869, 0));
+
+    // skipped last entries, one of them long, a list of one, and a list skipped whole by types 1 and 2
+    put_entry(870, 20, 871, 1'b0, 6, tag_of(870, 0));
+    put_conditional(871, 50, 0, 1'b1, 7, 1'b1, 4'hf, tag_of(871, 0));
+    put_nexthop(69, 870, 1'b1);
+    put_conditional(872, 32, 0, 1'b1, 7, 1'b1, 4'hf, tag_of(872, 0));
+    put_nexthop(70, 872, 1'b1);
+    put_conditional(873, 20, 874, 1'b0, 3, 1'b1, 4'b0110, tag_of(873, 0));
+    put_conditional(874, 33, 875, 1'b0, 0, 1'b1, 4'b0110, tag_of(874, 0));
+    put_conditional(875, 4, 0, 1'b1, 7, 1'b1, 4'b0110, tag_of(875, 0));
+    put_nexthop(71, 873, 1'b1);
+
+    // stored lengths 33 to 63 in the middle, between short entries with field insert
+    put_conditional(876, 3, 877, 1'b0, 7, 1'b1, 4'b0101, tag_of(876, 0));
+    put_conditional(877, 33, 878, 1'b0, 7, 1'b1, 4'hf, tag_of(877, 0));
+    put_conditional(878, 47, 879, 1'b0, 7, 1'b1, 4'b1110, tag_of(878, 0));
+    put_conditional(879, 63, 880, 1'b0, 7, 1'b1, 4'hf, tag_of(879, 0));
+    put_conditional(880, 4, 881, 1'b0, 7, 1'b1, 4'b1010, tag_of(880, 0));
+    put_entry(881, 5, 0, 1'b1, 7, tag_of(881, 0));
+    put_nexthop(72, 876, 1'b1);
+
+    // window overflow past a skipped first entry, avoided by types 0 and 2, and never caused by a skipped entry
+    put_conditional(882, 16, 883, 1'b0, 7, 1'b1, 4'hf, tag_of(882, 0));
+    for (int i = 0; i < 3; i++) begin
+      put_entry(883 + i, 32, 884 + i, 1'b0, i, tag_of(883 + i, 0));
+    end
+    put_conditional(886, 20, 887, 1'b0, 7, 1'b1, 4'b0101, tag_of(886, 0));
+    put_entry(887, 30, 0, 1'b1, 6, tag_of(887, 0));
+    put_nexthop(73, 882, 1'b1);
+    for (int i = 0; i < 4; i++) begin
+      put_entry(888 + i, 32, 889 + i, 1'b0, 4 + i, tag_of(888 + i, 0));
+    end
+    put_conditional(892, 32, 893, 1'b0, 7, 1'b1, 4'b0011, tag_of(892, 0));
+    put_entry(893, 0, 0, 1'b1, 7, tag_of(893, 0));
+    put_nexthop(74, 888, 1'b1);
+
+    // hop limit on a loop with skipped entries and on a skipped entry that loops to itself
+    for (int i = 0; i < 6; i++) begin
+      put_conditional(894 + i, 4, (i == 5) ? 894 : 895 + i, 1'b0, i, i % 3 == 1, 4'hf, tag_of(894 + i, 0));
+    end
+    put_nexthop(75, 894, 1'b1);
+    put_conditional(900, 4, 900, 1'b0, 7, 1'b1, 4'hf, tag_of(900, 0));
+    put_nexthop(76, 900, 1'b1);
+
+    // the error cases' chain of 32 entries now ends in a conditional one, read as the 32nd from next hop 10
+    put_conditional(131, 4, 100, 1'b1, 3, 1'b1, 4'b0011, tag_of(131, 1));
+    host_wait();
+
+    hdr_mode = HDR_RANDOM;
+    hdr_percent = 70;
+    for (int round = 0; round < 2; round++) begin
+      for (int nh = 64; nh < 77; nh++) begin
+        offer_types(nh, 1);
+      end
+      offer_types(10, 1);
+    end
+    wait_offers_taken(6000);
+    drain(6000);
+
+    $display("conditional entries skipped by type %0d %0d %0d %0d, kept %0d %0d %0d %0d, flag clear %0d",
+             skipped_by_type[0], skipped_by_type[1], skipped_by_type[2], skipped_by_type[3],
+             kept_by_type[0], kept_by_type[1], kept_by_type[2], kept_by_type[3], flag_clear_masked);
+    $display("skipped first %0d, middle %0d, last %0d, last as the 32nd %0d, stored length above 32 %0d, whole list %0d",
+             skipped_first, skipped_middle, skipped_last, skipped_at_limit, skipped_long, all_skipped);
+    $display("walks past a skipped entry: %0d good, %0d overflow, %0d length, %0d hop limit",
+             skipped_walks[0], skipped_walks[2], skipped_walks[3], skipped_walks[4]);
+    for (int t = 0; t < 4; t++) begin
+      if (skipped_by_type[t] == 0 || kept_by_type[t] == 0) begin
+        bench_fail("a payload type was not seen both skipping and keeping a conditional entry");
+      end
+    end
+    if (flag_clear_masked == 0 || skipped_first == 0 || skipped_middle == 0 || skipped_last == 0 || skipped_at_limit == 0
+        || skipped_long == 0 || all_skipped == 0) begin
+      bench_fail("a conditional entry case was not reached");
+    end
+    if (skipped_walks[0] == 0 || skipped_walks[2] == 0 || skipped_walks[3] == 0 || skipped_walks[4] == 0) begin
+      bench_fail("a walk outcome past a skipped entry was not reached");
+    end
+  endtask
+
+  // reads of a conditional entry that took a pending commit's word, by the flag in that word
+  int           bypass_index = -1;
+  int           bypass_flag_set = 0;
+  int           bypass_flag_clear = 0;
+
+  function automatic void count_bypass(context_t stage);
+    if (stage.issue && stage.bypass && int'(stage.index) == bypass_index) begin
+      if (stage.control[20]) begin
+        bypass_flag_set++;
+      end else begin
+        bypass_flag_clear++;
+      end
+    end
+  endfunction
+
+  always @(negedge clk) begin
+    if (bypass_index >= 0) begin
+      count_bypass(model.g_slice[0].u_slice.ctx_r2);
+      count_bypass(model.g_slice[1].u_slice.ctx_r2);
+      count_bypass(model.g_slice[2].u_slice.ctx_r2);
+      count_bypass(model.g_slice[3].u_slice.ctx_r2);
+    end
+  end
+
+  // reads decoded in an acceptance cycle whose skip the bypassed word decides otherwise than the macro's old word
+  int           accept_flag_set = 0;
+  int           accept_flag_clear = 0;
+
+  function automatic bit skips(logic [31:0] control, logic [1:0] payload_type);
+    return control[20] && control[21 + int'(payload_type)];
+  endfunction
+
+  for (genvar s = 0; s < 4; s++) begin : g_accept_bypass
+    bit accepting = 1'b0;
+    context_t decoded;
+    logic [31:0] bypassed;
+
+    // the model's decode variables hold the cycle that has just ended
+    always @(negedge clk) begin
+      decoded = model.g_slice[s].u_slice.decode;
+      bypassed = model.g_slice[s].u_slice.write_control;
+      if (accepting && decoded.issue && decoded.bypass && int'(decoded.index) == bypass_index && bypassed[5:0] != 6'd0
+          && bypassed[21 + int'(decoded.payload_type)]) begin
+        if (bypassed[20] && !skips(decoded.read_control, decoded.payload_type)) begin
+          accept_flag_set++;
+        end else if (!bypassed[20] && skips(decoded.read_control, decoded.payload_type)) begin
+          accept_flag_clear++;
+        end
+      end
+      accepting = check_core && model.g_slice[s].u_slice.write_valid && model.g_slice[s].u_slice.write_age == 8'd0;
+    end
+  end
+
+  // reads of the committed entry decoded before, in and after the acceptance cycle
+  function automatic int reads_around(int when);
+    case (when)
+      0: return model.g_slice[0].u_slice.cover_before + model.g_slice[1].u_slice.cover_before
+              + model.g_slice[2].u_slice.cover_before + model.g_slice[3].u_slice.cover_before;
+      1: return model.g_slice[0].u_slice.cover_in + model.g_slice[1].u_slice.cover_in
+              + model.g_slice[2].u_slice.cover_in + model.g_slice[3].u_slice.cover_in;
+      default: return model.g_slice[0].u_slice.cover_after + model.g_slice[1].u_slice.cover_after
+                    + model.g_slice[2].u_slice.cover_after + model.g_slice[3].u_slice.cover_after;
+    endcase
+  endfunction
+
+  // a conditional entry in a bank that every slice reads in nearly every cycle, so that each commit is held and bypassed
+  task automatic conditional_commits();
+    int around [3];
+    int flips;
+    for (int k = 0; k < 5; k++) begin
+      if (k == 2) begin
+        put_conditional(969, 40, 973, 1'b0, 7, 1'b1, 4'hf, tag_of(969, 0));
+      end else begin
+        put_entry(961 + 4 * k, 8, 965 + 4 * k, k == 4, k, tag_of(961 + 4 * k, 0));
+      end
+    end
+    put_nexthop(90, 961, 1'b1);
+    host_wait();
+    for (int w = 0; w < 3; w++) begin
+      around[w] = reads_around(w);
+    end
+    bypass_flag_set = 0;
+    bypass_flag_clear = 0;
+    accept_flag_set = 0;
+    accept_flag_clear = 0;
+    bypass_index = 969;
+    start_traffic('{90});
+    wait_cycles(200);
+
+    // skipped at length 40, kept and jumping past 973, skipped by type, flag without mask at length 40
+    for (int i = 1; i <= 8; i++) begin
+      wait_cycles($urandom_range(37));
+      case (i % 4)
+        0: put_conditional(969, 40, 973, 1'b0, 7, 1'b1, 4'hf, tag_of(969, i));
+        1: put_conditional(969, 12, 977, 1'b0, 3, 1'b0, 4'hf, tag_of(969, i));
+        2: put_conditional(969, 20, 973, 1'b0, 5, 1'b1, 4'b0101, tag_of(969, i));
+        default: put_conditional(969, 40, 973, 1'b0, 7, 1'b1, 4'b0000, tag_of(969, i));
+      endcase
+      host_wait();
+    end
+
+    // flag flipped under a full mask
+    // a read in the acceptance cycle then finds the macro's old word deciding the skip the other way, so the commits
+    // go on until each way has been read four times
+    flips = 0;
+    while (flips < 24 && (accept_flag_set < 4 || accept_flag_clear < 4)) begin
+      wait_cycles($urandom_range(37));
+      put_conditional(969, 12, 973, 1'b0, 3, flips % 2 == 1, 4'hf, tag_of(969, 9 + flips));
+      host_wait();
+      flips++;
+    end
+    drain(4000);
+    bypass_index = -1;
+    for (int w = 0; w < 3; w++) begin
+      around[w] = reads_around(w) - around[w];
+    end
+    $display("bypassed reads of the conditional entry: %0d with the flag set, %0d with it clear", bypass_flag_set, bypass_flag_clear);
+    $display("conditional entry reads decoded before %0d, in %0d, after %0d the acceptance cycle", around[0], around[1], around[2]);
+    $display("reads in the acceptance cycle that the bypass decides: %0d skip with the flag set, %0d keep with it clear, after %0d flips",
+             accept_flag_set, accept_flag_clear, flips);
+    if (bypass_flag_set == 0 || bypass_flag_clear == 0) begin
+      bench_fail("no bypassed read saw each value of the flag");
+    end
+    if (accept_flag_set == 0 || accept_flag_clear == 0) begin
+      bench_fail("no read in an acceptance cycle took the skip from the bypass against the macro's word, for each value of the flag");
+    end
+    if (around[0] == 0 || around[1] == 0 || around[2] == 0) begin
+      bench_fail("conditional entry reads did not meet the acceptance cycle");
+    end
+  endtask
+
   initial begin
     #1ps;
     void'($urandom(seed));
@@ -1961,6 +2279,7 @@
       "commit_accept": begin
         cycle_limit = 20000;
         test_commit_accept();
+        conditional_commits();
       end
       "core_reset": begin
         cycle_limit = 30000;
@@ -1977,6 +2296,7 @@
       "errors": begin
         cycle_limit = 40000;
         test_errors();
+        conditional_walks();
       end
       "long_list": begin
         cycle_limit = 30000;
