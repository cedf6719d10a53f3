Testbench: bench model and checks for descriptor bit 441.

diff --git a/tb/flores_udp_tb.sv b/tb/flores_udp_tb.sv
index 8f75182..ab2bd2f 100644
--- a/tb/flores_udp_tb.sv
+++ b/tb/flores_udp_tb.sv
@@ -287,6 +287,16 @@ module flores_udp_tb;
 
   localparam int ABORT_WINDOW = 24;
 
+  // swizzle_off of the last box each walker began, and the changes between boxes
+  int walker_swizzle[4] = '{-1, -1, -1, -1};
+  int swizzle_changes[4][2];
+
+  int swizzle_serial = 0;
+
+  // boxes that a test follows to their end, with the walker each must run on
+  udp_tb_box tracked[$];
+  int tracked_walker[$];
+
   function automatic void abort_boxes(int t);
     foreach (waiting[i]) begin
       if (!waiting[i].abortable) begin
@@ -338,6 +348,99 @@ module flores_udp_tb;
     return 1'b1;
   endfunction
 
+  // Row r is changed by the swizzle only where T[9:7], request bits 62:60, is not zero.
+  function automatic int swizzled_rows(udp_tb_box box);
+    int count;
+    count = 0;
+    foreach (box.rows[i]) begin
+      if (box.rows[i][62:60] != 3'b0) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic void track_box(int id, int walker);
+    udp_tb_box box;
+    box = null;
+    foreach (waiting[i]) begin
+      if (waiting[i].id == id) begin
+        box = waiting[i];
+      end
+    end
+    if (box == null) begin
+      fail($sformatf("tracked copy %0d made no box", id));
+      return;
+    end
+    if (swizzled_rows(box) == 0) begin
+      fail($sformatf("bench: box %0d has no row that the swizzle changes", id));
+    end
+    tracked.push_back(box);
+    tracked_walker.push_back(walker);
+  endfunction
+
+  function automatic void check_tracked(string name);
+    int rows;
+    int set;
+    rows = 0;
+    set = 0;
+    foreach (tracked[i]) begin
+      if (!tracked[i].started) begin
+        fail($sformatf("%s: box %0d never started", name, tracked[i].id));
+      end else if (tracked_walker[i] >= 0 && tracked[i].walker != tracked_walker[i]) begin
+        fail($sformatf("%s: box %0d ran on walker %0d, expected %0d", name, tracked[i].id, tracked[i].walker,
+                       tracked_walker[i]));
+      end else if (!tracked[i].done()) begin
+        fail($sformatf("%s: box %0d stopped at row %0d of %0d", name, tracked[i].id, tracked[i].next_row,
+                       tracked[i].rows.size()));
+      end
+      rows += tracked[i].next_row;
+      set += int'(tracked[i].swizzle_off);
+    end
+    $display("%s: %0d boxes (%0d with swizzle_off) and %0d requests checked", name, tracked.size(), set, rows);
+    tracked.delete();
+    tracked_walker.delete();
+  endfunction
+
+  // requests taken so far of the newest tracked box
+  function automatic int newest_tracked_rows();
+    if (tracked.size() == 0) begin
+      return 0;
+    end
+    return tracked[tracked.size() - 1].next_row;
+  endfunction
+
+  function automatic int walkers_running_with(bit swizzle_off);
+    int count;
+    count = 0;
+    for (int w = 0; w < 4; w++) begin
+      if (box_open(walker_box[w])) begin
+        if (walker_box[w].swizzle_off == swizzle_off) begin
+          count++;
+        end
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic int open_boxes_with(bit swizzle_off);
+    int count;
+    count = 0;
+    foreach (waiting[i]) begin
+      if (waiting[i].swizzle_off == swizzle_off) begin
+        count++;
+      end
+    end
+    for (int w = 0; w < 4; w++) begin
+      if (box_open(walker_box[w])) begin
+        if (walker_box[w].swizzle_off == swizzle_off) begin
+          count++;
+        end
+      end
+    end
+    return count;
+  endfunction
+
   function automatic void take_request(int port, request_t data);
     int walker;
     request_t masked;
@@ -367,6 +470,20 @@ module flores_udp_tb;
           break;
         end
       end
+
+      // A box that differs only in smem[2:0] is taken as this one, so that its
+      // later rows are still compared one by one.
+      if (current == null) begin
+        for (int i = 0; i < waiting.size(); i++) begin
+          if (((waiting[i].rows[0] ^ masked) & ~SWIZZLED_BITS) == '0) begin
+            current = waiting[i];
+            waiting.delete(i);
+            fail($sformatf("box %0d row 0 on port %0d has smem %h, expected %h with swizzle_off %0b", current.id, port,
+                           data[70:57], current.rows[0][70:57], current.swizzle_off));
+            break;
+          end
+        end
+      end
       walker_box[walker] = current;
       if (current == null) begin
         fail($sformatf("port %0d: first request matches no issued box: %s", port, request_text(data)));
@@ -379,6 +496,10 @@ module flores_udp_tb;
       current.walker = walker;
       current.started = 1'b1;
       current.next_row = 1;
+      if (walker_swizzle[walker] >= 0 && walker_swizzle[walker] != int'(current.swizzle_off)) begin
+        swizzle_changes[walker][current.swizzle_off]++;
+      end
+      walker_swizzle[walker] = int'(current.swizzle_off);
     end else begin
       if (!box_open(current)) begin
         fail($sformatf("port %0d: request outside any box: %s", port, request_text(data)));
@@ -578,6 +699,7 @@ module flores_udp_tb;
       box = new();
       box.id = box_count++;
       box.issue_cycle = t;
+      box.swizzle_off = desc_halves[index][1][441 - 256];
       box.rows = rows;
       waiting.push_back(box);
     end
@@ -819,6 +941,60 @@ module flores_udp_tb;
     return make_group($urandom, {$urandom} ^ (32'(serial) << 3), coords, 2'($urandom));
   endfunction
 
+  // A box of rows1 x rows2 rows inside a large tensor. Bit 442 is the inverse
+  // of swizzle_off, so a decode of the wrong bit fails every box.
+  function automatic logic [511:0] swizzle_descriptor(bit swizzle_off, int rows1, int rows2);
+    /*verilator no_inline_task*/
+    longint dims[5];
+    longint strides[5];
+    int box[5];
+    int size_code;
+    logic [511:0] value;
+    size_code = $urandom_range(3);
+    dims[0] = $urandom_range(1800, 2000);
+    dims[1] = $urandom_range(390, 400);
+    dims[2] = $urandom_range(55, 60);
+    dims[3] = 9;
+    dims[4] = 5;
+    strides[0] = 0;
+    strides[1] = $urandom_range(1, 5000);
+    strides[2] = $urandom_range(1, 90000);
+    strides[3] = $urandom_range(1, 1 << 20);
+    strides[4] = 36'h8_0000_0001;
+    box[0] = $urandom_range(1, 128 >> size_code);
+    box[1] = rows1;
+    box[2] = rows2;
+    box[3] = 1;
+    box[4] = 1;
+    value = make_descriptor(random64() >> $urandom_range(0, 12), dims, strides, box, size_code);
+    value[255:224] = $urandom;
+    value[511:443] = 69'({$urandom, $urandom, $urandom});
+    value[442] = !swizzle_off;
+    value[441] = swizzle_off;
+    return value;
+  endfunction
+
+  // Each group has its own serial in the barrier field, so no two boxes
+  // share a first request. Every fourth one starts close enough to 2^18 for
+  // T to wrap.
+  function automatic logic [255:0] swizzle_group(int serial);
+    /*verilator no_inline_task*/
+    int coords[5];
+    logic [31:0] smem;
+    logic [31:0] barrier;
+    coords[0] = serial % 5 == 0 ? -int'($urandom_range(1, 40)) : int'($urandom_range(0, 1800));
+    coords[1] = $urandom_range(0, 380);
+    coords[2] = $urandom_range(0, 50);
+    coords[3] = $urandom_range(0, 8);
+    coords[4] = $urandom_range(0, 4);
+    smem = $urandom;
+    if (serial % 4 == 3) begin
+      smem[17:0] = 18'h3FC00 | 18'($urandom_range(0, 1023));
+    end
+    barrier = {14'($urandom), 15'(serial), 3'($urandom)};
+    return make_group(smem, barrier, coords, 2'($urandom));
+  endfunction
+
   // replay of the model's vector files
   logic [67:0] ops_memory[8192];
   logic [143:0] opnd_memory[2048];
@@ -826,6 +1002,12 @@ module flores_udp_tb;
   logic [35:0] boxes_memory[1024];
   logic [115:0] req_memory[16384];
 
+  string vector_folder = "tb/vectors";
+
+  function automatic string vector_path(string name);
+    return {vector_folder, "/", name};
+  endfunction
+
   function automatic bit vector_file(string path);
     int fd;
     fd = $fopen(path, "r");
@@ -998,6 +1180,20 @@ module flores_udp_tb;
       issue(make_op(OP_COPY, warp, 0, 2'b00, group << 2 | $urandom_range(3), $urandom, {$urandom, index[5:0]}));
     endtask
 
+    // a walker of -1 leaves the walker unchecked
+    task tracked_copy(int warp, int group, int index, int walker);
+      int id;
+      id = box_count;
+      copy(warp, group, index);
+      track_box(id, walker);
+    endtask
+
+    task set_swizzle_groups(int warp);
+      for (int g = 0; g < 8; g++) begin
+        set_group(warp, g, swizzle_group(swizzle_serial++));
+      end
+    endtask
+
     task fill_descriptor(int index, logic [511:0] value);
       beat_t beat;
       bit order;
@@ -1010,6 +1206,15 @@ module flores_udp_tb;
       end
     endtask
 
+    // A lone beat left by an earlier test would pair with the first beat of
+    // the new value, so the marked half is completed first.
+    task fill_fresh(int index, logic [511:0] value);
+      if (desc_marks[index] != 2'b00) begin
+        fill_queue.push_back('{index: 6'(index), half: desc_marks[index][0], data: {8{$urandom}}});
+      end
+      fill_descriptor(index, value);
+    endtask
+
     task wait_fill();
       int start;
       start = cycle;
@@ -1395,17 +1600,17 @@ module flores_udp_tb;
 
     task test_copy_model();
       start_up();
-      if (!vector_file("tb/vectors/copy_ops.hex") || !vector_file("tb/vectors/copy_desc.hex") ||
-          !vector_file("tb/vectors/copy_boxes.hex") || !vector_file("tb/vectors/copy_req.hex")) begin
+      if (!vector_file(vector_path("copy_ops.hex")) || !vector_file(vector_path("copy_desc.hex")) ||
+          !vector_file(vector_path("copy_boxes.hex")) || !vector_file(vector_path("copy_req.hex"))) begin
         return;
       end
       foreach (ops_memory[i]) ops_memory[i] = '1;
       foreach (boxes_memory[i]) boxes_memory[i] = '1;
       foreach (req_memory[i]) req_memory[i] = '1;
-      $readmemh("tb/vectors/copy_ops.hex", ops_memory);
-      $readmemh("tb/vectors/copy_desc.hex", desc_memory);
-      $readmemh("tb/vectors/copy_boxes.hex", boxes_memory);
-      $readmemh("tb/vectors/copy_req.hex", req_memory);
+      $readmemh(vector_path("copy_ops.hex"), ops_memory);
+      $readmemh(vector_path("copy_desc.hex"), desc_memory);
+      $readmemh(vector_path("copy_boxes.hex"), boxes_memory);
+      $readmemh(vector_path("copy_req.hex"), req_memory);
 
       // descriptors with an all-zero line pair are never filled
       for (int i = 0; i < 64; i++) begin
@@ -1510,13 +1715,13 @@ module flores_udp_tb;
 
     task test_pipe();
       start_up();
-      if (!vector_file("tb/vectors/pipe_ops.hex") || !vector_file("tb/vectors/pipe_opnd.hex")) begin
+      if (!vector_file(vector_path("pipe_ops.hex")) || !vector_file(vector_path("pipe_opnd.hex"))) begin
         return;
       end
       foreach (ops_memory[i]) ops_memory[i] = '1;
       foreach (opnd_memory[i]) opnd_memory[i] = '1;
-      $readmemh("tb/vectors/pipe_ops.hex", ops_memory);
-      $readmemh("tb/vectors/pipe_opnd.hex", opnd_memory);
+      $readmemh(vector_path("pipe_ops.hex"), ops_memory);
+      $readmemh(vector_path("pipe_opnd.hex"), opnd_memory);
       replay_ops(1'b1);
       idle(8);
 
@@ -1588,7 +1793,7 @@ module flores_udp_tb;
       fill_descriptor(12, make_descriptor(64'h0A00_0000, '{50, 6, 6, 6, 1}, '{0, 25, 150, 900, 0}, '{5, 2, 2, 2, 1}, 3));
       wait_fill();
 
-      // ignored descriptor bits set
+      // swizzle_off and the ignored descriptor bits set
       descriptor = make_descriptor(64'h0B00_000F, '{300, 10, 1, 1, 1}, '{0, 3, 0, 0, 0}, '{100, 2, 1, 1, 1}, 0);
       descriptor[255:224] = 32'hDEAD_BEEF;
       descriptor[511:441] = {71{1'b1}};
@@ -1646,6 +1851,48 @@ module flores_udp_tb;
       bounds_bits();
       wait_quiet();
       read_status(0);
+
+      swizzle_walkers();
+    endtask
+
+    // swizzle_off clear and set on every walker, in the active and in the pending slot
+    task swizzle_walkers();
+      logic [511:0] descriptor;
+      request_list_t rows;
+
+      // bench self-check of the swizzle rule, with T wrapping at 2^18
+      descriptor = make_descriptor(64'h0, '{1000, 10, 1, 1, 1}, '{0, 8, 0, 0, 0}, '{16, 2, 1, 1, 1}, 0);
+      rows = box_requests(descriptor, make_group(32'h3FF90, 0, '{0, 0, 0, 0, 0}, 0), 0);
+      if (rows[0][70:57] != 14'h3FFE || rows[1][70:57] != 14'h0001) begin
+        fail("bench model: swizzled rows from 3ff90 should send smem 3ffe and 0001");
+      end
+      descriptor[441] = 1'b1;
+      rows = box_requests(descriptor, make_group(32'h3FF90, 0, '{0, 0, 0, 0, 0}, 0), 0);
+      if (rows[0][70:57] != 14'h3FF9 || rows[1][70:57] != 14'h0001) begin
+        fail("bench model: rows from 3ff90 with swizzle_off should send smem 3ff9 and 0001");
+      end
+
+      for (int round = 0; round < 4; round++) begin
+        swizzle_walkers_round(round);
+      end
+      ready_percent = '{100, 100};
+    endtask
+
+    // Copies 0 to 3 go to the idle walkers 0 to 3 and copies 4 to 7 to their
+    // pending slots. Descriptor 56 + 2w + b holds swizzle_off b for walker w.
+    task swizzle_walkers_round(int round);
+      wait_quiet();
+      ready_percent = round < 2 ? '{100, 100} : '{30 + 40 * (round - 2), 70 - 40 * (round - 2)};
+      for (int k = 0; k < 8; k++) begin
+        fill_fresh(56 + k, swizzle_descriptor(1'(k % 2), $urandom_range(8, 16), $urandom_range(1, 3)));
+      end
+      set_swizzle_groups(7);
+      wait_fill();
+      for (int k = 0; k < 8; k++) begin
+        tracked_copy(7, k, 56 + 2 * (k % 4) + (k / 4 + k % 4 + round) % 2, k % 4);
+      end
+      wait_quiet();
+      check_tracked($sformatf("swizzle walkers round %0d", round));
     endtask
 
     // A coordinate below zero, or an extent just above the coordinate, with
@@ -1777,6 +2024,66 @@ module flores_udp_tb;
         end
       end
       wait_quiet();
+
+      swizzle_sequence();
+    endtask
+
+    // boxes of both swizzle_off values in turn on one walker, and so on one port
+    task swizzle_sequence();
+      wait_quiet();
+      for (int w = 0; w < 4; w++) begin
+        swizzle_changes[w] = '{0, 0};
+      end
+      for (int round = 0; round < 12; round++) begin
+        swizzle_chain(round % 4, round / 4);
+      end
+      ready_percent = '{100, 100};
+      for (int w = 0; w < 4; w++) begin
+        if (swizzle_changes[w][0] == 0 || swizzle_changes[w][1] == 0) begin
+          fail($sformatf("walker %0d changed swizzle_off between boxes %0d times to 0 and %0d times to 1", w,
+                         swizzle_changes[w][0], swizzle_changes[w][1]));
+        end
+      end
+    endtask
+
+    // Long boxes hold every other walker and pending slot, so the credit of
+    // each short box of the chain brings the next one to the same walker.
+    // Variant 0 runs at full rate, 1 with both ports ready half the time, and
+    // 2 stalls the chain's port near the end of its first box, so the last
+    // request of one box waits beside the first of the next.
+    task swizzle_chain(int walker, int variant);
+      wait_quiet();
+      fill_fresh(32, swizzle_descriptor(1'b0, 8, 1));
+      fill_fresh(33, swizzle_descriptor(1'b1, 8, 1));
+      fill_fresh(34, swizzle_descriptor(1'b0, 16, 8));
+      fill_fresh(35, swizzle_descriptor(1'b1, 16, 8));
+      set_swizzle_groups(9);
+      set_swizzle_groups(10);
+      wait_fill();
+      ready_percent = variant == 1 ? '{50, 50} : '{100, 100};
+
+      for (int k = 0; k < 8; k++) begin
+        if (k % 4 == walker) begin
+          tracked_copy(9, k / 4, 32 + (k / 4 + variant) % 2, walker);
+        end else begin
+          tracked_copy(10, k, 34 + $urandom_range(1), k % 4);
+        end
+      end
+
+      if (variant == 2) begin
+        idle(8 + 4 * walker);
+        ready_percent[walker % 2] = -1;
+        next_req0_ready = walker % 2 != 0;
+        next_req1_ready = walker % 2 == 0;
+        idle(60);
+        ready_percent = '{100, 100};
+      end
+
+      for (int j = 2; j < 8; j++) begin
+        tracked_copy(9, j, 32 + (j + variant) % 2, walker);
+      end
+      wait_quiet();
+      check_tracked($sformatf("swizzle chain on walker %0d variant %0d", walker, variant));
     endtask
 
     // a beat held on the fill port through tc_reset
@@ -1928,6 +2235,94 @@ module flores_udp_tb;
         fail($sformatf("run interrupted by trst_n reported fail bits %b, expected 0100000000", status[10:1]));
       end
       wait_quiet();
+
+      swizzle_reset();
+    endtask
+
+    task swizzle_reset();
+      for (int round = 0; round < 4; round++) begin
+        swizzle_reset_round(round);
+      end
+    endtask
+
+    // Eight boxes are in flight at the tc_reset, with every walker sending
+    // one in even rounds and before the first request in odd rounds. Their
+    // swizzle_off is set in rounds 0 and 1 and clear in rounds 2 and 3, so
+    // the bit changes across the reset in both directions. Afterwards
+    // descriptor 17 gets swizzle_off set and 16 gets it clear. The half of 17
+    // that holds bit 441 is held on the fill port through the reset in even
+    // rounds, so it is taken in the first cycle allowed, and the other half
+    // in odd rounds. The first copy of 17 goes out on the first credit.
+    task swizzle_reset_round(int round);
+      beat_t beat;
+      logic [511:0] value_set;
+      logic [511:0] value_clear;
+      int start;
+      int first_beat;
+      bit prior;
+
+      wait_quiet();
+      prior = round < 2;
+      for (int k = 0; k < 4; k++) begin
+        fill_fresh(16 + k, swizzle_descriptor(prior, 16, 4));
+      end
+      set_swizzle_groups(8);
+      set_swizzle_groups(9);
+      wait_fill();
+      for (int k = 0; k < 8; k++) begin
+        copy(8, k, 16 + k % 4);
+      end
+      start = cycle;
+      while (round % 2 == 0 && walkers_running_with(prior) < 4 && cycle - start < 100) begin
+        step();
+      end
+      if (round % 2 == 0 && walkers_running_with(prior) != 4) begin
+        fail($sformatf("bench: %0d walkers running a box with swizzle_off %0b at the tc_reset, expected 4",
+                       walkers_running_with(prior), prior));
+      end
+      if (open_boxes_with(prior) != 8) begin
+        fail($sformatf("bench: %0d boxes with swizzle_off %0b open at the tc_reset, expected 8", open_boxes_with(prior),
+                       prior));
+      end
+
+      // reset, with one beat held on the port
+      config_packet(SET_TC_RESET);
+      idle(2);
+      value_set = swizzle_descriptor(1'b1, $urandom_range(8, 16), 2);
+      value_clear = swizzle_descriptor(1'b0, $urandom_range(8, 16), 2);
+      beat.index = 6'd17;
+      beat.half = round % 2 == 0;
+      beat.data = beat.half ? value_set[511:256] : value_set[255:0];
+      hold_fill(beat);
+      idle(7);
+      read_status(0);
+      clear_tc_reset_with_fill();
+      first_beat = fill_taken_cycle;
+
+      // the other half in the next cycle
+      fill_auto = 1'b0;
+      next_fill_valid = 1'b1;
+      next_fill_index = 6'd17;
+      next_fill_half = !beat.half;
+      next_fill_data = beat.half ? value_set[255:0] : value_set[511:256];
+      step();
+      next_fill_valid = 1'b0;
+      fill_auto = 1'b1;
+      if (fill_taken_cycle != first_beat + 1) begin
+        fail($sformatf("second beat after tc_reset taken %0d cycles after the first, expected 1",
+                       fill_taken_cycle - first_beat));
+      end
+
+      fill_descriptor(16, value_clear);
+      tracked_copy(9, 0, 17, 0);
+      $display("first copy after tc_reset issued %0d cycles after the first fill beat", cycle - 1 - first_beat);
+      wait_fill();
+      tracked_copy(9, 1, 16, -1);
+      for (int k = 2; k < 8; k++) begin
+        tracked_copy(9, k, 16 + k % 2, -1);
+      end
+      wait_quiet();
+      check_tracked($sformatf("swizzle reset round %0d", round));
     endtask
 
     task test_power();
@@ -2440,6 +2835,65 @@ module flores_udp_tb;
       fill_under_lookups();
       marks_sweep();
       fill_rate();
+      swizzle_refill();
+    endtask
+
+    task swizzle_refill();
+      set_swizzle_groups(13);
+      for (int round = 0; round < 4; round++) begin
+        swizzle_refill_round(round);
+      end
+
+      // refill races whose new value flips swizzle_off
+      set_group(11, 0, swizzle_group(swizzle_serial++));
+      set_group(11, 1, swizzle_group(swizzle_serial++));
+      fill_fresh(46, short_descriptor());
+      wait_fill();
+      for (int round = 0; round < 4; round++) begin
+        refill_race(45, 46, swizzle_descriptor(1'(round % 2), $urandom_range(8, 16), 1), round >= 2);
+      end
+    endtask
+
+    // A refill flips swizzle_off and changes the other fields of descriptor
+    // 44 while a box of its old value is active (rounds 0 and 1) or waits in
+    // the pending slot of walker 0 behind a long box (rounds 2 and 3). The
+    // next copy of 44 goes to walker 1 and must use the new value.
+    task swizzle_refill_round(int round);
+      logic [511:0] old_value;
+      logic [511:0] new_value;
+      int start;
+      wait_quiet();
+      old_value = swizzle_descriptor(1'(round % 2), 16, 4);
+      new_value = swizzle_descriptor(1'(round % 2 == 0), $urandom_range(8, 12), 2);
+      new_value[440:439] = old_value[440:439] ^ 2'b01;
+      fill_fresh(44, old_value);
+      fill_fresh(45, swizzle_descriptor(1'(round % 2 == 0), 16, 8));
+      wait_fill();
+
+      if (round < 2) begin
+        tracked_copy(13, 0, 44, 0);
+        start = cycle;
+        while (newest_tracked_rows() < 2 && cycle - start < 100) begin
+          step();
+        end
+      end else begin
+        for (int k = 0; k < 4; k++) begin
+          tracked_copy(13, 2 + k, 45, k);
+        end
+        tracked_copy(13, 0, 44, 0);
+      end
+      fill_descriptor(44, new_value);
+      wait_fill();
+      if (round < 2 && (newest_tracked_rows() < 2 || newest_tracked_rows() >= 64)) begin
+        fail($sformatf("bench: the box of the old descriptor had %0d of 64 requests taken at the refill",
+                       newest_tracked_rows()));
+      end else if (round >= 2 && newest_tracked_rows() != 0) begin
+        fail("bench: the pending box of the old descriptor started before the refill");
+      end
+
+      tracked_copy(13, 1, 44, 1);
+      wait_quiet();
+      check_tracked($sformatf("swizzle refill round %0d", round));
     endtask
 
     // with no lookups the fill port takes a beat in every cycle
@@ -2497,6 +2951,60 @@ module flores_udp_tb;
       end
       wait_quiet(200);
       read_status();
+
+      swizzle_fill_race();
+    endtask
+
+    // The same race with a refill that flips swizzle_off, so the bit must come
+    // from the beat taken in the copy's own cycle. Either half can be the
+    // second beat.
+    task swizzle_fill_race();
+      set_swizzle_groups(14);
+      for (int i = 0; i < 8; i++) begin
+        swizzle_fill_race_one(24 + i, i / 2 % 2 == 1, i % 2 == 1);
+      end
+      wait_quiet(400);
+      config_packet(CLEAR_ERROR);
+      read_status(0);
+    endtask
+
+    task swizzle_fill_race_one(int index, bit first_half, bit swizzle_off);
+      logic [511:0] value;
+      wait_quiet(400);
+      fill_fresh(index, swizzle_descriptor(swizzle_off, 8, 1));
+      wait_fill();
+      value = swizzle_descriptor(!swizzle_off, 8, 1);
+      race_beat(index, first_half, first_half ? value[511:256] : value[255:0], 1'b0);
+      race_beat(index, !first_half, first_half ? value[255:0] : value[511:256], 1'b1);
+      wait_quiet(400);
+      check_tracked($sformatf("swizzle fill race on descriptor %0d", index));
+    endtask
+
+    // The copy beside the first beat is rejected, and the one beside the
+    // second is tracked.
+    task race_beat(int index, bit half, logic [255:0] data, bit second);
+      int start;
+      wait_quiet(400);
+      fill_auto = 1'b0;
+      start = cycle;
+      while (!fill_ready && cycle - start < 100) begin
+        step();
+      end
+      next_fill_valid = 1'b1;
+      next_fill_index = 6'(index);
+      next_fill_half = half;
+      next_fill_data = data;
+      fill_taken_cycle = -1;
+      if (second) begin
+        tracked_copy(14, index % 8, index, -1);
+      end else begin
+        copy(14, index % 8, index);
+      end
+      next_fill_valid = 1'b0;
+      fill_auto = 1'b1;
+      if (fill_taken_cycle != cycle - 1) begin
+        fail($sformatf("beat of descriptor %0d not taken beside its copy", index));
+      end
     endtask
 
     // Fill beats against a lookup in almost every cycle, which keeps the
@@ -2547,6 +3055,7 @@ module flores_udp_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    void'($value$plusargs("vectors=%s", vector_folder));
     void'($value$plusargs("fault_rf=%s", rf_fault_site));
     void'($value$plusargs("fault_rf_bit=%d", rf_fault_bit));
     void'($value$plusargs("fault_desc=%s", desc_fault_site));
diff --git a/tb/udp_tb_pkg.sv b/tb/udp_tb_pkg.sv
index d1cece2..5911c32 100644
--- a/tb/udp_tb_pkg.sv
+++ b/tb/udp_tb_pkg.sv
@@ -60,6 +60,7 @@ package udp_tb_pkg;
   localparam int FIRST_ROW_BIT = 110;
   localparam int LAST_ROW_BIT = 111;
   localparam request_t WALKER_MASK = ~(request_t'(3'b111) << WALKER_LSB);
+  localparam request_t SWIZZLED_BITS = request_t'(3'b111) << 57;
 
   function automatic logic [63:0] alu_result(logic [4:0] opcode, logic [63:0] a, logic [63:0] b,
                                             logic [31:0] imm);
@@ -212,7 +213,9 @@ package udp_tb_pkg;
       end
 
       smem = words[17:0] + 18'(128 * r);
-      smem[6:4] = smem[6:4] ^ smem[9:7];
+      if (!desc[441]) begin
+        smem[6:4] = smem[6:4] ^ smem[9:7];
+      end
 
       first = empty ? 7'd0 : 7'(lo * element);
       last = empty ? 7'd0 : 7'((hi * element < 128 ? hi * element : 128) - 1);
@@ -241,6 +244,7 @@ package udp_tb_pkg;
     bit started = 1'b0;
     bit abortable = 1'b0;
     int abort_cycle = 0;
+    bit swizzle_off = 1'b0;
     request_t rows[$];
 
     function bit done();
