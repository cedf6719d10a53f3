`timescale 1ns/1ps

module flores_udp_tb;

  import udp_tb_pkg::*;

  // clocks
  real period_ns;
  string test_name;
  logic clk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b0;
  int cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("BENCH FAIL: +period_ns is missing");
      $finish;
    end else begin
      forever #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The tck phase is offset and its period is kept at exactly 20 ns, so the
  // two clocks drift against each other. A parked tck stays low.
  initial begin
    #3.3;
    forever begin
      #10.0;
      if (tck_running || tck) begin
        tck = ~tck;
      end
    end
  end

  // design
  logic rst_n = 1'b0;
  logic iss_valid = 1'b0;
  logic [3:0] iss_warp = '0;
  logic [4:0] iss_opcode = '0;
  logic [4:0] iss_dst = '0;
  logic [1:0] iss_dst_mask = '0;
  logic [4:0] iss_src_a = '0;
  logic [4:0] iss_src_b = '0;
  logic [31:0] iss_imm = '0;
  logic [7:0] iss_tag = '0;
  logic iss_credit;
  logic opnd_valid;
  logic [3:0] opnd_warp;
  logic [7:0] opnd_tag;
  logic [127:0] opnd_data;
  logic req0_valid;
  logic [111:0] req0_data;
  logic req0_ready = 1'b0;
  logic req1_valid;
  logic [111:0] req1_data;
  logic req1_ready = 1'b0;
  logic fill_valid = 1'b0;
  logic [5:0] fill_index = '0;
  logic fill_half = 1'b0;
  logic [255:0] fill_data = '0;
  logic fill_ready;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [29:0] scan_in = '0;
  logic [29:0] scan_out;

  flores_udp dut (.*);

  // pin drivers
  // Methods write the next_ values alone, and this process copies them to
  // the pins each time a method is about to wait. Verilator 5.046 does not
  // order the logic behind a pin written from a method, and the netlist took
  // iss_valid one cycle late.
  logic next_rst_n = 1'b0;
  logic next_test_mode = 1'b0;
  logic next_iss_valid = 1'b0;
  logic [3:0] next_iss_warp = '0;
  logic [4:0] next_iss_opcode = '0;
  logic [4:0] next_iss_dst = '0;
  logic [1:0] next_iss_dst_mask = '0;
  logic [4:0] next_iss_src_a = '0;
  logic [4:0] next_iss_src_b = '0;
  logic [31:0] next_iss_imm = '0;
  logic [7:0] next_iss_tag = '0;
  logic next_req0_ready = 1'b0;
  logic next_req1_ready = 1'b0;
  logic next_fill_valid = 1'b0;
  logic [5:0] next_fill_index = '0;
  logic next_fill_half = 1'b0;
  logic [255:0] next_fill_data = '0;
  event drive_update;

  always @(drive_update) begin
    rst_n = next_rst_n;
    test_mode = next_test_mode;
    iss_valid = next_iss_valid;
    iss_warp = next_iss_warp;
    iss_opcode = next_iss_opcode;
    iss_dst = next_iss_dst;
    iss_dst_mask = next_iss_dst_mask;
    iss_src_a = next_iss_src_a;
    iss_src_b = next_iss_src_b;
    iss_imm = next_iss_imm;
    iss_tag = next_iss_tag;
    req0_ready = next_req0_ready;
    req1_ready = next_req1_ready;
    fill_valid = next_fill_valid;
    fill_index = next_fill_index;
    fill_half = next_fill_half;
    fill_data = next_fill_data;
  end

  // result
  int errors = 0;
  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= 25) begin
      finish_run();
    end
  endfunction

  // Pure helpers called from many places are kept out of line, because
  // inlining them at every call makes the compile several times slower.
  function automatic string request_text(request_t r);
    /*verilator no_inline_task*/
    return $sformatf("gaddr=%h smem=%h first=%0d last=%0d empty=%0b barrier=%h op=%0d warp=%0d walker=%0d rows=%0b%0b",
                     r[56:0], r[70:57], r[77:71], r[84:78], r[85], r[100:86], r[102:101], r[106:103],
                     r[109:107], r[FIRST_ROW_BIT], r[LAST_ROW_BIT]);
  endfunction

  // configuration and credit model
  typedef struct packed {
    logic isolation;
    logic tc_reset;
    logic clock;
  } config_t;

  localparam config_t CONFIG_AFTER_RESET = '{isolation: 1'b1, tc_reset: 1'b1, clock: 1'b0};

  config_t config_model = CONFIG_AFTER_RESET;
  config_t config_stage = CONFIG_AFTER_RESET;
  config_t config_active = CONFIG_AFTER_RESET;
  int tc_reset_since = 0;
  bit error_model = 1'b0;
  int error_settle = 0;
  int status_count_expect = -1;
  int sched_count = 0;
  bit credit_ignore = 1'b1;
  int credit_pulses = 0;

  // uniform pipe model
  typedef struct packed {
    int cycle;
    logic [3:0] warp;
    logic [4:0] pair;
    logic [1:0] mask;
    logic [63:0] value;
    logic [1:0] known;
    logic multiply;
  } write_t;

  typedef struct packed {
    int cycle;
    logic [3:0] warp;
    logic [7:0] tag;
    logic [127:0] data;
    logic [127:0] care;
    logic from_vector;
    logic [139:0] vector;
  } opnd_t;

  write_t writes[$];
  logic [63:0] rf_value[16][32];
  logic [1:0] rf_known[16][32];
  opnd_t opnd_expect[$];

  function automatic void commit_writes(int t);
    write_t entry;
    while (writes.size() > 0 && writes[0].cycle + 8 <= t) begin
      entry = writes.pop_front();
      for (int h = 0; h < 2; h++) begin
        if (entry.mask[h]) begin
          rf_value[entry.warp][entry.pair][32*h +: 32] = entry.value[32*h +: 32];
          rf_known[entry.warp][entry.pair][h] = entry.known[h];
        end
      end
    end
  endfunction

  // newest finished writer of each half, else the register file
  function automatic void read_pair(int t, logic [3:0] warp, logic [4:0] pair, output logic [63:0] value,
                                    output logic [1:0] known);
    bit found;
    for (int h = 0; h < 2; h++) begin
      found = 1'b0;
      for (int i = writes.size() - 1; i >= 0 && !found; i--) begin
        if (writes[i].warp == warp && writes[i].pair == pair && writes[i].mask[h] &&
            !(writes[i].multiply && t - writes[i].cycle < 4)) begin
          value[32*h +: 32] = writes[i].value[32*h +: 32];
          known[h] = writes[i].known[h];
          found = 1'b1;
        end
      end
      if (!found) begin
        value[32*h +: 32] = rf_value[warp][pair][32*h +: 32];
        known[h] = rf_known[warp][pair][h];
      end
    end
  endfunction

  function automatic void forget_registers();
    writes.delete();
    for (int w = 0; w < 16; w++) begin
      for (int p = 0; p < 32; p++) begin
        rf_known[w][p] = 2'b00;
      end
    end
  endfunction

  // descriptor model
  logic [255:0] desc_halves[64][2];
  bit desc_valid[64];
  logic [1:0] desc_marks[64];

  function automatic void desc_take(logic [5:0] index, logic half, logic [255:0] data);
    desc_halves[index][half] = data;
    if (desc_marks[index][!half]) begin
      desc_valid[index] = 1'b1;
      desc_marks[index] = 2'b00;
    end else begin
      desc_valid[index] = 1'b0;
      desc_marks[index][half] = 1'b1;
    end
  endfunction

  function automatic void desc_clear();
    for (int i = 0; i < 64; i++) begin
      desc_valid[i] = 1'b0;
      desc_marks[i] = 2'b00;
    end
  endfunction

  // scoreboard
  udp_tb_box waiting[$];
  udp_tb_box walker_box[4];
  int box_count = 0;
  int rejected_count = 0;
  int taken_total = 0;
  int taken_port[2];
  int taken_walkers[2][$];
  bit held[2];
  request_t held_data[2];
  int watch_cycle = -1;
  int first_valid_cycle = -1;
  int first_valid_port = -1;
  bit override_active = 1'b0;
  bit override_reject = 1'b0;
  request_list_t override_rows;
  request_list_t override_queue[$];
  logic [139:0] opnd_vectors[$];
  int opnd_vector_line = 0;
  int mismatch_prints = 0;

  localparam int ABORT_WINDOW = 24;

  // swizzle_off of the last box each walker began, and the changes between boxes
  int walker_swizzle[4] = '{-1, -1, -1, -1};
  int swizzle_changes[4][2];

  int swizzle_serial = 0;

  // boxes that a test follows to their end, with the walker each must run on
  udp_tb_box tracked[$];
  int tracked_walker[$];

  function automatic void abort_boxes(int t);
    foreach (waiting[i]) begin
      if (!waiting[i].abortable) begin
        waiting[i].abortable = 1'b1;
        waiting[i].abort_cycle = t;
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (walker_box[w] != null) begin
        if (!walker_box[w].abortable) begin
          walker_box[w].abortable = 1'b1;
          walker_box[w].abort_cycle = t;
        end
      end
    end
  endfunction

  function automatic void drop_boxes();
    waiting.delete();
    for (int w = 0; w < 4; w++) begin
      walker_box[w] = null;
    end
  endfunction

  function automatic void purge_aborted();
    for (int i = waiting.size() - 1; i >= 0; i--) begin
      if (waiting[i].abortable) begin
        waiting.delete(i);
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (box_aborted(walker_box[w])) begin
        walker_box[w] = null;
      end
    end
  endfunction

  function automatic bit boxes_finished();
    foreach (waiting[i]) begin
      if (!waiting[i].abortable) begin
        return 1'b0;
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (box_open(walker_box[w]) && !box_aborted(walker_box[w])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Row r is changed by the swizzle only where T[9:7], request bits 62:60, is not zero.
  function automatic int swizzled_rows(udp_tb_box box);
    int count;
    count = 0;
    foreach (box.rows[i]) begin
      if (box.rows[i][62:60] != 3'b0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void track_box(int id, int walker);
    udp_tb_box box;
    box = null;
    foreach (waiting[i]) begin
      if (waiting[i].id == id) begin
        box = waiting[i];
      end
    end
    if (box == null) begin
      fail($sformatf("tracked copy %0d made no box", id));
      return;
    end
    if (swizzled_rows(box) == 0) begin
      fail($sformatf("bench: box %0d has no row that the swizzle changes", id));
    end
    tracked.push_back(box);
    tracked_walker.push_back(walker);
  endfunction

  function automatic void check_tracked(string name);
    int rows;
    int set;
    rows = 0;
    set = 0;
    foreach (tracked[i]) begin
      if (!tracked[i].started) begin
        fail($sformatf("%s: box %0d never started", name, tracked[i].id));
      end else if (tracked_walker[i] >= 0 && tracked[i].walker != tracked_walker[i]) begin
        fail($sformatf("%s: box %0d ran on walker %0d, expected %0d", name, tracked[i].id, tracked[i].walker,
                       tracked_walker[i]));
      end else if (!tracked[i].done()) begin
        fail($sformatf("%s: box %0d stopped at row %0d of %0d", name, tracked[i].id, tracked[i].next_row,
                       tracked[i].rows.size()));
      end
      rows += tracked[i].next_row;
      set += int'(tracked[i].swizzle_off);
    end
    $display("%s: %0d boxes (%0d with swizzle_off) and %0d requests checked", name, tracked.size(), set, rows);
    tracked.delete();
    tracked_walker.delete();
  endfunction

  // requests taken so far of the newest tracked box
  function automatic int newest_tracked_rows();
    if (tracked.size() == 0) begin
      return 0;
    end
    return tracked[tracked.size() - 1].next_row;
  endfunction

  function automatic int walkers_running_with(bit swizzle_off);
    int count;
    count = 0;
    for (int w = 0; w < 4; w++) begin
      if (box_open(walker_box[w])) begin
        if (walker_box[w].swizzle_off == swizzle_off) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int open_boxes_with(bit swizzle_off);
    int count;
    count = 0;
    foreach (waiting[i]) begin
      if (waiting[i].swizzle_off == swizzle_off) begin
        count++;
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (box_open(walker_box[w])) begin
        if (walker_box[w].swizzle_off == swizzle_off) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic void take_request(int port, request_t data);
    int walker;
    request_t masked;
    udp_tb_box current;

    walker = int'(data[109:107]);
    masked = data & WALKER_MASK;
    taken_total++;
    taken_port[port]++;
    taken_walkers[port].push_back(walker);
    if (walker > 3 || walker % 2 != port) begin
      fail($sformatf("port %0d took a request of walker %0d", port, walker));
      return;
    end

    current = walker_box[walker];
    if (data[FIRST_ROW_BIT]) begin
      if (box_open(current) && !box_aborted(current)) begin
        fail($sformatf("walker %0d began a box before the last request of box %0d (row %0d of %0d)",
                       walker, current.id, current.next_row, current.rows.size()));
      end
      current = null;
      for (int i = 0; i < waiting.size(); i++) begin
        if (waiting[i].rows[0] == masked) begin
          current = waiting[i];
          waiting.delete(i);
          break;
        end
      end

      // A box that differs only in smem[2:0] is taken as this one, so that its
      // later rows are still compared one by one.
      if (current == null) begin
        for (int i = 0; i < waiting.size(); i++) begin
          if (((waiting[i].rows[0] ^ masked) & ~SWIZZLED_BITS) == '0) begin
            current = waiting[i];
            waiting.delete(i);
            fail($sformatf("box %0d row 0 on port %0d has smem %h, expected %h with swizzle_off %0b", current.id, port,
                           data[70:57], current.rows[0][70:57], current.swizzle_off));
            break;
          end
        end
      end
      walker_box[walker] = current;
      if (current == null) begin
        fail($sformatf("port %0d: first request matches no issued box: %s", port, request_text(data)));
        mismatch_prints++;
        if (waiting.size() > 0 && mismatch_prints < 4) begin
          $display("  oldest waiting box %0d expects %s", waiting[0].id, request_text(waiting[0].rows[0]));
        end
        return;
      end
      current.walker = walker;
      current.started = 1'b1;
      current.next_row = 1;
      if (walker_swizzle[walker] >= 0 && walker_swizzle[walker] != int'(current.swizzle_off)) begin
        swizzle_changes[walker][current.swizzle_off]++;
      end
      walker_swizzle[walker] = int'(current.swizzle_off);
    end else begin
      if (!box_open(current)) begin
        fail($sformatf("port %0d: request outside any box: %s", port, request_text(data)));
        return;
      end
      if (current.rows[current.next_row] != masked) begin
        fail($sformatf("box %0d row %0d on port %0d differs", current.id, current.next_row, port));
        mismatch_prints++;
        if (mismatch_prints < 6) begin
          $display("  expected %s", request_text(current.rows[current.next_row]));
          $display("  received %s", request_text(data));
        end
      end
      current.next_row++;
    end
    if (current.abortable && cycle > current.abort_cycle + ABORT_WINDOW) begin
      fail($sformatf("box %0d still sends requests long after tc_reset", current.id));
    end
  endfunction

  // model of the issue at the pins, evaluated at the end of its cycle
  function automatic void model_issue();
    issue_t op;
    int t;
    logic [63:0] a;
    logic [63:0] b;
    logic [1:0] known_a;
    logic [1:0] known_b;
    logic [3:0] needed;
    write_t entry;
    opnd_t expected;

    op = {iss_valid, iss_warp, iss_opcode, iss_dst, iss_dst_mask, iss_src_a, iss_src_b, iss_imm, iss_tag};
    t = cycle;
    commit_writes(t);
    if (!op.valid) begin
      return;
    end

    if (writes_register(op.opcode)) begin
      read_pair(t, op.warp, op.src_a, a, known_a);
      read_pair(t, op.warp, op.src_b, b, known_b);
      needed = halves_read(op.opcode);
      if (op.mask != 2'b00) begin
        entry.cycle = t;
        entry.warp = op.warp;
        entry.pair = op.dst;
        entry.mask = op.mask;
        entry.value = alu_result(op.opcode, a, b, op.imm);
        entry.known = (needed & ~{known_b, known_a}) == 4'b0 ? 2'b11 : 2'b00;
        entry.multiply = is_multiply(op.opcode);
        writes.push_back(entry);
      end
    end else if (op.opcode == OP_OPRD) begin
      read_pair(t, op.warp, op.src_a, a, known_a);
      read_pair(t, op.warp, op.src_b, b, known_b);
      expected = '0;
      expected.cycle = t + 4;
      expected.warp = op.warp;
      expected.tag = op.tag;
      expected.data = {b, a};
      expected.care = {{32{known_b[1]}}, {32{known_b[0]}}, {32{known_a[1]}}, {32{known_a[0]}}};
      if (opnd_vectors.size() > 0) begin
        expected.from_vector = 1'b1;
        expected.vector = opnd_vectors.pop_front();
        if (((expected.vector[127:0] ^ expected.data) & expected.care) != '0) begin
          fail($sformatf("pipe_opnd.hex line %0d differs from the bench model", opnd_vector_line));
        end
        opnd_vector_line++;
      end
      opnd_expect.push_back(expected);
    end else if (op.opcode == OP_RDSTAT) begin
      expected = '0;
      expected.cycle = t + 4;
      expected.warp = op.warp;
      expected.tag = op.tag;
      expected.care = '1;
      expected.data[0] = config_model.isolation;
      expected.data[1] = config_model.tc_reset;
      expected.data[2] = config_model.clock;
      expected.data[3] = error_model;
      if (t < error_settle) begin
        expected.care[3] = 1'b0;
      end
      if (status_count_expect >= 0) begin
        expected.data[7:4] = 4'(status_count_expect);
      end else begin
        expected.care[7:4] = 4'b0;
      end
      opnd_expect.push_back(expected);
    end else if (op.opcode == OP_CONFIG) begin
      apply_config(op.imm, t);
    end else if (op.opcode == OP_COPY) begin
      model_copy(op, t);
    end
  endfunction

  function automatic void apply_config(logic [31:0] imm, int t);
    config_t previous;
    previous = config_model;
    if (imm[0] != imm[1]) begin
      config_model.isolation = imm[0];
    end
    if (imm[2] != imm[3]) begin
      config_model.tc_reset = imm[2];
    end
    if (imm[4] != imm[5]) begin
      config_model.clock = imm[4];
    end
    if (imm[6]) begin
      error_model = 1'b0;
    end
    if (!previous.tc_reset && config_model.tc_reset) begin
      sched_count = 0;
      credit_ignore = 1'b1;
      abort_boxes(t);
    end
    if (previous.tc_reset && !config_model.tc_reset) begin
      credit_ignore = 1'b0;
      desc_clear();
    end
  endfunction

  function automatic void model_copy(issue_t op, int t);
    logic [255:0] words;
    logic [63:0] pair_value;
    logic [1:0] known;
    bit group_known;
    bit reject;
    logic [5:0] index;
    request_list_t rows;
    udp_tb_box box;

    group_known = 1'b1;
    for (int k = 0; k < 4; k++) begin
      read_pair(t, op.warp, {op.src_a[4:2], 2'(k)}, pair_value, known);
      words[64*k +: 64] = pair_value;
      if (known != 2'b11) begin
        group_known = 1'b0;
      end
    end
    if (credit_ignore || sched_count <= 0) begin
      fail("bench issued a COPY without a credit");
    end
    sched_count--;

    override_active = override_queue.size() > 0;
    if (override_active) begin
      override_rows = override_queue.pop_front();
      override_reject = override_rows.size() == 0;
    end
    index = op.imm[5:0];
    reject = !desc_valid[index];
    if (!reject) begin
      if (!group_known) begin
        fail("bench issued a COPY on an unwritten register group");
      end
      if (box_rows({desc_halves[index][1], desc_halves[index][0]}) > 20000) begin
        fail("bench box too large");
        reject = 1'b1;
      end else begin
        rows = box_requests({desc_halves[index][1], desc_halves[index][0]}, words, op.warp);
      end
    end

    if (override_active) begin
      if (override_reject != reject) begin
        fail($sformatf("copy vector %0d: the vectors say %s, the bench model says %s", box_count + rejected_count,
                       override_reject ? "rejected" : "accepted", reject ? "rejected" : "accepted"));
      end else if (!reject) begin
        if (override_rows.size() != rows.size()) begin
          fail($sformatf("copy vector %0d: %0d rows in the vectors, %0d in the bench model",
                         box_count + rejected_count, override_rows.size(), rows.size()));
        end else begin
          foreach (rows[i]) begin
            if ((override_rows[i] & WALKER_MASK) != rows[i]) begin
              fail($sformatf("copy vector %0d row %0d: vectors and bench model differ", box_count + rejected_count, i));
              $display("  vector %s", request_text(override_rows[i]));
              $display("  bench  %s", request_text(rows[i]));
              break;
            end
          end
        end
      end
      reject = override_reject;
      rows = override_rows;
      foreach (rows[i]) begin
        rows[i] = rows[i] & WALKER_MASK;
      end
    end

    if (reject) begin
      error_model = 1'b1;
      error_settle = t + 8;
      rejected_count++;
    end else begin
      box = new();
      box.id = box_count++;
      box.issue_cycle = t;
      box.swizzle_off = desc_halves[index][1][441 - 256];
      box.rows = rows;
      waiting.push_back(box);
    end
  endfunction

  // monitors
  bit monitor_on = 1'b0;
  int fill_taken_cycle = -1;
  int fill_taken_total = 0;

  typedef struct packed {
    logic [5:0] index;
    logic half;
    logic [255:0] data;
  } beat_t;

  beat_t fill_queue[$];
  bit fill_auto = 1'b1;
  int fill_percent = 100;
  int ready_percent[2] = '{100, 100};
  bit fill_held_open = 1'b0;

  function automatic void check_opnd();
    opnd_t expected;
    if (opnd_expect.size() > 0 && opnd_expect[0].cycle == cycle) begin
      expected = opnd_expect.pop_front();
      if (!opnd_valid) begin
        fail($sformatf("opnd_valid low, operand read of tag %0d expected", expected.tag));
      end else if (opnd_warp != expected.warp || opnd_tag != expected.tag) begin
        fail($sformatf("opnd warp/tag %0d/%0d, expected %0d/%0d", opnd_warp, opnd_tag, expected.warp, expected.tag));
      end else if (((opnd_data ^ expected.data) & expected.care) != '0) begin
        fail($sformatf("opnd_data of tag %0d is %h, expected %h (care %h)", expected.tag, opnd_data, expected.data, expected.care));
      end
      if (expected.from_vector && opnd_valid &&
          (opnd_data != expected.vector[127:0] || opnd_tag != expected.vector[135:128] || opnd_warp != expected.vector[139:136])) begin
        fail($sformatf("opnd %h tag %0d differs from pipe_opnd.hex %h", opnd_data, opnd_tag, expected.vector));
      end
    end else if (opnd_valid || opnd_warp != 0 || opnd_tag != 0 || opnd_data != 0) begin
      fail($sformatf("opnd output active with no read due: valid %0b tag %0d data %h", opnd_valid, opnd_tag, opnd_data));
    end
  endfunction

  function automatic void check_requests();
    logic [1:0] valid;
    logic [1:0] ready;
    request_t data[2];
    valid = {req1_valid, req0_valid};
    ready = {req1_ready, req0_ready};
    data[0] = req0_data;
    data[1] = req1_data;
    for (int p = 0; p < 2; p++) begin
      if (held[p] && !valid[p]) begin
        fail($sformatf("req%0d_valid dropped before the request was taken", p));
      end else if (held[p] && data[p] != held_data[p]) begin
        fail($sformatf("req%0d_data changed before the request was taken", p));
      end
      if (valid[p] && watch_cycle >= 0 && first_valid_cycle < 0) begin
        first_valid_cycle = cycle;
        first_valid_port = p;
      end
      if (valid[p] && ready[p]) begin
        take_request(p, data[p]);
      end
      held[p] = valid[p] && !ready[p];
      held_data[p] = data[p];
    end
  endfunction

  function automatic void check_credit();
    if (!iss_credit) begin
      return;
    end
    credit_pulses++;
    if (config_active.tc_reset && cycle >= tc_reset_since + 3) begin
      fail("iss_credit pulse while tc_reset is on");
    end
    if (!credit_ignore) begin
      sched_count++;
      if (sched_count > CREDITS) begin
        fail($sformatf("scheduler holds %0d credits", sched_count));
      end
    end
  endfunction

  function automatic void check_fill();
    if (fill_ready && (config_active.isolation || config_active.tc_reset || !config_active.clock)) begin
      fail("fill_ready high while isolation or tc_reset is on, or the copy-engine clock is off");
    end
    if (fill_held_open && !fill_ready) begin
      fail("fill_ready dropped with the copy engine up and idle");
    end
    if (fill_valid && fill_ready) begin
      desc_take(fill_index, fill_half, fill_data);
      fill_taken_cycle = cycle;
      fill_taken_total++;
      if (fill_auto && fill_queue.size() > 0) begin
        void'(fill_queue.pop_front());
      end
    end
  endfunction

  always @(posedge clk) begin
    if (monitor_on) begin
      // a copy sees a beat taken in its own issue cycle
      check_fill();
      model_issue();
      check_opnd();
      check_requests();
      check_credit();
    end else begin
      while (opnd_expect.size() > 0 && opnd_expect[0].cycle <= cycle) begin
        void'(opnd_expect.pop_front());
      end
      held = '{1'b0, 1'b0};
    end
    if (!config_active.tc_reset && config_stage.tc_reset) begin
      tc_reset_since = cycle + 1;
    end
    config_active = config_stage;
    config_stage = config_model;
    cycle++;
  end

  // drivers
  always @(negedge clk) begin
    if (ready_percent[0] >= 0) begin
      next_req0_ready = $urandom_range(99) < ready_percent[0];
    end
    if (ready_percent[1] >= 0) begin
      next_req1_ready = $urandom_range(99) < ready_percent[1];
    end
    if (fill_auto) begin
      if (fill_queue.size() > 0 && $urandom_range(99) < fill_percent) begin
        next_fill_valid = 1'b1;
        next_fill_index = fill_queue[0].index;
        next_fill_half = fill_queue[0].half;
        next_fill_data = fill_queue[0].data;
      end else begin
        next_fill_valid = 1'b0;
        next_fill_index = 6'($urandom);
        next_fill_half = 1'($urandom);
        next_fill_data = {8{$urandom}};
      end
    end

    req0_ready = next_req0_ready;
    req1_ready = next_req1_ready;
    fill_valid = next_fill_valid;
    fill_index = next_fill_index;
    fill_half = next_fill_half;
    fill_data = next_fill_data;
  end

  function automatic void drive_issue(issue_t op);
    next_iss_valid = op.valid;
    next_iss_warp = op.warp;
    next_iss_opcode = op.opcode;
    next_iss_dst = op.dst;
    next_iss_dst_mask = op.mask;
    next_iss_src_a = op.src_a;
    next_iss_src_b = op.src_b;
    next_iss_imm = op.imm;
    next_iss_tag = op.tag;
  endfunction

  function automatic issue_t make_op(logic [4:0] opcode, int warp = 0, int dst = 0, logic [1:0] mask = 2'b11,
                                     int src_a = 0, int src_b = 0, logic [31:0] imm = 0, int tag = 0);
    /*verilator no_inline_task*/
    issue_t op;
    op.valid = 1'b1;
    op.warp = 4'(warp);
    op.opcode = opcode;
    op.dst = 5'(dst);
    op.mask = mask;
    op.src_a = 5'(src_a);
    op.src_b = 5'(src_b);
    op.imm = imm;
    op.tag = 8'(tag);
    return op;
  endfunction

  function automatic logic [63:0] random64();
    /*verilator no_inline_task*/
    return {$urandom, $urandom};
  endfunction

  // traffic helpers
  function automatic logic [511:0] long_descriptor(int index);
    /*verilator no_inline_task*/
    longint dims[5];
    longint strides[5];
    int box[5];
    int size_code;
    size_code = index % 4;
    dims = '{100000, 5000, 300, 7, 3};
    strides = '{0, 512 + index, 70000, 1 << 20, 1 << 30};
    box = '{128 >> size_code, 16, 4, 1, 1};
    return make_descriptor(64'h0000_0100_0000_0000 * (index + 1) + 64'h40 * index, dims, strides, box, size_code);
  endfunction

  // a random box of up to 64 rows, with coordinates near the tensor edges
  function automatic logic [511:0] random_descriptor();
    /*verilator no_inline_task*/
    longint dims[5];
    longint strides[5];
    int box[5];
    int size_code;
    int rows;
    size_code = $urandom_range(3);
    box[0] = $urandom_range(1, 128 >> size_code);
    rows = 1;
    for (int k = 1; k < 5; k++) begin
      box[k] = $urandom_range(1, k == 1 ? 8 : 3);
      if (rows * box[k] > 64) begin
        box[k] = 1;
      end
      rows = rows * box[k];
      dims[k] = $urandom_range(1, 40);
      strides[k] = $urandom_range(3) == 0 ? longint'({$urandom, $urandom}) & 64'hF_FFFF_FFFF : $urandom_range(1, 5000);
    end
    dims[0] = $urandom_range(0, 400);
    strides[0] = 0;
    return make_descriptor(random64() >> $urandom_range(0, 12), dims, strides, box, size_code);
  endfunction

  // one or two rows, so that copies return their credits quickly
  function automatic logic [511:0] short_descriptor();
    /*verilator no_inline_task*/
    logic [511:0] value;
    value = random_descriptor();
    value[414:407] = 8'($urandom_range(1));
    value[438:415] = '0;
    return value;
  endfunction

  function automatic logic [255:0] random_group(int serial);
    /*verilator no_inline_task*/
    int coords[5];
    coords[0] = $urandom_range(0, 9) == 0 ? -int'($urandom_range(1, 200)) : $urandom_range(0, 420);
    for (int k = 1; k < 5; k++) begin
      coords[k] = int'($urandom_range(0, 44)) - 2;
    end
    return make_group($urandom, {$urandom} ^ (32'(serial) << 3), coords, 2'($urandom));
  endfunction

  // A box of rows1 x rows2 rows inside a large tensor. Bit 442 is the inverse
  // of swizzle_off, so a decode of the wrong bit fails every box.
  function automatic logic [511:0] swizzle_descriptor(bit swizzle_off, int rows1, int rows2);
    /*verilator no_inline_task*/
    longint dims[5];
    longint strides[5];
    int box[5];
    int size_code;
    logic [511:0] value;
    size_code = $urandom_range(3);
    dims[0] = $urandom_range(1800, 2000);
    dims[1] = $urandom_range(390, 400);
    dims[2] = $urandom_range(55, 60);
    dims[3] = 9;
    dims[4] = 5;
    strides[0] = 0;
    strides[1] = $urandom_range(1, 5000);
    strides[2] = $urandom_range(1, 90000);
    strides[3] = $urandom_range(1, 1 << 20);
    strides[4] = 36'h8_0000_0001;
    box[0] = $urandom_range(1, 128 >> size_code);
    box[1] = rows1;
    box[2] = rows2;
    box[3] = 1;
    box[4] = 1;
    value = make_descriptor(random64() >> $urandom_range(0, 12), dims, strides, box, size_code);
    value[255:224] = $urandom;
    value[511:443] = 69'({$urandom, $urandom, $urandom});
    value[442] = !swizzle_off;
    value[441] = swizzle_off;
    return value;
  endfunction

  // Each group has its own serial in the barrier field, so no two boxes
  // share a first request. Every fourth one starts close enough to 2^18 for
  // T to wrap.
  function automatic logic [255:0] swizzle_group(int serial);
    /*verilator no_inline_task*/
    int coords[5];
    logic [31:0] smem;
    logic [31:0] barrier;
    coords[0] = serial % 5 == 0 ? -int'($urandom_range(1, 40)) : int'($urandom_range(0, 1800));
    coords[1] = $urandom_range(0, 380);
    coords[2] = $urandom_range(0, 50);
    coords[3] = $urandom_range(0, 8);
    coords[4] = $urandom_range(0, 4);
    smem = $urandom;
    if (serial % 4 == 3) begin
      smem[17:0] = 18'h3FC00 | 18'($urandom_range(0, 1023));
    end
    barrier = {14'($urandom), 15'(serial), 3'($urandom)};
    return make_group(smem, barrier, coords, 2'($urandom));
  endfunction

  // replay of the model's vector files
  logic [67:0] ops_memory[8192];
  logic [143:0] opnd_memory[2048];
  logic [255:0] desc_memory[128];
  logic [35:0] boxes_memory[1024];
  logic [115:0] req_memory[16384];

  string vector_folder = "tb/vectors";

  function automatic string vector_path(string name);
    return {vector_folder, "/", name};
  endfunction

  function automatic bit vector_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int vector_lines_ops();
    int n;
    n = 0;
    while (n < 8192 && ops_memory[n][67] == 1'b0) begin
      n++;
    end
    return n;
  endfunction

  function automatic int vector_reads_ops(int lines);
    issue_t op;
    int n;
    n = 0;
    for (int i = 0; i < lines; i++) begin
      op = issue_t'(ops_memory[i][66:0]);
      if (op.valid && op.opcode == OP_OPRD) begin
        n++;
      end
    end
    return n;
  endfunction

  int copy_vector_index = 0;
  int request_vector_index = 0;

  function automatic void queue_copy_vector();
    int rows;
    request_list_t expected;
    rows = int'(boxes_memory[copy_vector_index][31:0]);
    if (boxes_memory[copy_vector_index][35]) begin
      fail("copy_boxes.hex has fewer lines than there are COPY lines");
      rows = 0;
    end
    for (int r = 0; r < rows; r++) begin
      expected.push_back(req_memory[request_vector_index + r][111:0]);
    end
    request_vector_index += rows;
    override_queue.push_back(expected);
    copy_vector_index++;
  endfunction

  // Fault sites are path fragments matched by the macro models, and the same
  // fragments serve the netlist. Plusargs can move them to another macro.
  string rf_fault_site = "regfile.bank[1].copy_b.u_macro";
  int rf_fault_bit = 5;
  string desc_fault_site = "u_desc_table.u_bank_high.u_macro";
  int desc_fault_bit = 9;
  string desc_low_fault_site = "u_desc_table.u_bank_low.u_macro";

  // TAP pins are driven and sampled by these module processes, never from a
  // method. A wait on tck inside a method changes the order in which the
  // design's tck events are evaluated, and TDO then came out one tck late.
  typedef struct packed {
    logic reset;
    logic tms;
    logic tdi;
    logic sample;
  } tap_request_t;

  tap_request_t tap_requests[$];
  bit tap_samples[$];
  bit tap_sampling = 1'b0;

  wire tap_driver_clock = test_mode ? clk : tck;
  event trst_assert;

  always @(trst_assert) begin
    trst_n = 1'b0;
  end

  always @(negedge tap_driver_clock) begin
    if (tap_requests.size() > 0) begin
      trst_n = !tap_requests[0].reset;
      tap_tms = tap_requests[0].tms;
      tap_tdi = tap_requests[0].tdi;
      tap_sampling = tap_requests[0].sample;
      void'(tap_requests.pop_front());
    end
  end

  always @(posedge tap_driver_clock) begin
    if (tap_sampling) begin
      tap_samples.push_back(tap_tdo);
      tap_sampling = 1'b0;
    end
  end

  // Tasks are methods so that each is compiled once as its own coroutine.
  // Inlined at every call, they made one process of megabytes of C++.
  // The lifetime pass of Verilator 5.046 loses a variable that is set in a
  // loop body ahead of a method call there, and reads it after the loop as
  // its value before the loop. Count such things with a function instead,
  // and compare the C++ built with and without -fno-life after an edit.
  class stimulus;

    // cycle steps
    task step();
      -> drive_update;
      @(negedge clk);
      next_iss_valid = 1'b0;
      next_iss_warp = 4'($urandom);
      next_iss_opcode = 5'($urandom);
      next_iss_dst = 5'($urandom);
      next_iss_dst_mask = 2'($urandom);
      next_iss_src_a = 5'($urandom);
      next_iss_src_b = 5'($urandom);
      next_iss_imm = $urandom;
      next_iss_tag = 8'($urandom);
    endtask

    task idle(int count);
      repeat (count) step();
    endtask

    task issue(issue_t op);
      drive_issue(op);
      step();
    endtask

    task config_packet(logic [31:0] bits);
      issue(make_op(OP_CONFIG, 0, 0, 2'b00, 0, 0, bits, 0));
    endtask

    task read_status(int count_expect = -1);
      status_count_expect = count_expect;
      issue(make_op(OP_RDSTAT, 0, 0, 2'b00, 0, 0, 0, 8'($urandom)));
      status_count_expect = -1;
    endtask

    task write_pair(int warp, int pair, logic [63:0] value);
      issue(make_op(OP_MOVI, warp, pair, 2'b01, 0, 0, value[31:0]));
      issue(make_op(OP_MOVI, warp, pair, 2'b10, 0, 0, value[63:32]));
    endtask

    task set_group(int warp, int group, logic [255:0] words);
      for (int k = 0; k < 4; k++) begin
        write_pair(warp, 4 * group + k, words[64*k +: 64]);
      end
    endtask

    task operand_read(int warp, int a, int b);
      issue(make_op(OP_OPRD, warp, 0, 2'b00, a, b, $urandom, 8'($urandom)));
    endtask

    task wait_credit();
      int start;
      start = cycle;
      while (credit_ignore || sched_count == 0) begin
        if (cycle - start > 8000) begin
          fail("no credit returned for 8000 cycles");
          finish_run();
        end
        step();
      end
    endtask

    task copy(int warp, int group, int index);
      wait_credit();
      issue(make_op(OP_COPY, warp, 0, 2'b00, group << 2 | $urandom_range(3), $urandom, {$urandom, index[5:0]}));
    endtask

    // a walker of -1 leaves the walker unchecked
    task tracked_copy(int warp, int group, int index, int walker);
      int id;
      id = box_count;
      copy(warp, group, index);
      track_box(id, walker);
    endtask

    task set_swizzle_groups(int warp);
      for (int g = 0; g < 8; g++) begin
        set_group(warp, g, swizzle_group(swizzle_serial++));
      end
    endtask

    task fill_descriptor(int index, logic [511:0] value);
      beat_t beat;
      bit order;
      order = 1'($urandom);
      for (int k = 0; k < 2; k++) begin
        beat.index = 6'(index);
        beat.half = order ^ 1'(k);
        beat.data = beat.half ? value[511:256] : value[255:0];
        fill_queue.push_back(beat);
      end
    endtask

    // A lone beat left by an earlier test would pair with the first beat of
    // the new value, so the marked half is completed first.
    task fill_fresh(int index, logic [511:0] value);
      if (desc_marks[index] != 2'b00) begin
        fill_queue.push_back('{index: 6'(index), half: desc_marks[index][0], data: {8{$urandom}}});
      end
      fill_descriptor(index, value);
    endtask

    task wait_fill();
      int start;
      start = cycle;
      while (fill_queue.size() > 0) begin
        if (cycle - start > 5000) begin
          fail("fill beats not taken for 5000 cycles");
          finish_run();
        end
        step();
      end
      step();
    endtask

    task wait_quiet(int limit = 20000);
      int start;
      start = cycle;
      while (!boxes_finished()) begin
        if (cycle - start > limit) begin
          fail($sformatf("boxes unfinished after %0d cycles", limit));
          foreach (waiting[i]) begin
            $display("  box %0d issued in cycle %0d never started", waiting[i].id, waiting[i].issue_cycle);
          end
          for (int w = 0; w < 4; w++) begin
            if (box_open(walker_box[w])) begin
              $display("  walker %0d box %0d stopped at row %0d of %0d", w, walker_box[w].id,
                       walker_box[w].next_row, walker_box[w].rows.size());
            end
          end
          finish_run();
        end
        step();
      end
      idle(40);
      purge_aborted();
      if (!credit_ignore && sched_count != CREDITS) begin
        fail($sformatf("scheduler holds %0d credits when idle, expected 8", sched_count));
      end
    endtask

    // The first issue is driven in the first cycle of the released reset. Junk
    // operations and fill beats are offered from the third cycle of rst_n on,
    // when the synchronized reset has surely acted, to show that the ports
    // accept nothing.
    task reset_pulse(int low_cycles = 8, bit junk = 1'b1);
      int t;
      t = cycle;
      next_rst_n = 1'b0;
      monitor_on = 1'b0;
      commit_writes(t);
      foreach (writes[i]) begin
        for (int h = 0; h < 2; h++) begin
          if (writes[i].mask[h]) begin
            rf_known[writes[i].warp][writes[i].pair][h] = 1'b0;
          end
        end
      end
      writes.delete();
      opnd_expect.delete();
      config_model = CONFIG_AFTER_RESET;
      error_model = 1'b0;
      sched_count = 0;
      credit_ignore = 1'b1;
      drop_boxes();
      fill_queue.delete();
      fill_auto = 1'b0;
      next_fill_valid = 1'b0;
      idle(3);
      for (int i = 0; i < low_cycles + 2; i++) begin
        if (i == low_cycles) begin
          next_rst_n = 1'b1;
        end
        if (junk) begin
          drive_issue(make_op(i % 3 == 0 ? OP_OPRD : OP_MOVI, 14, 31, 2'b11, 31, 31, $urandom, 8'($urandom)));
          next_fill_valid = 1'b1;
        end
        step();
      end
      next_fill_valid = 1'b0;
      fill_auto = 1'b1;
      config_stage = config_model;
      config_active = config_model;
      tc_reset_since = cycle;
      held = '{1'b0, 1'b0};
      monitor_on = 1'b1;

      // update the pins here too, as this task can end a fork branch and a join does not
      -> drive_update;
    endtask

    task engine_up();
      config_packet(SET_CLOCK);
      idle(4);
      config_packet(CLEAR_ISOLATION);
      config_packet(CLEAR_TC_RESET);
      idle(30);
      if (sched_count != CREDITS) begin
        fail($sformatf("%0d credits after tc_reset was cleared, expected 8", sched_count));
      end
    endtask

    task engine_down();
      wait_quiet();
      config_packet(SET_ISOLATION);
      config_packet(SET_TC_RESET);
      config_packet(CLEAR_CLOCK);
      idle(10);
    endtask

    // tap
    task tap_clock(bit tms_value, bit tdi_value, output bit tdo_value);
      tap_requests.push_back('{reset: 1'b0, tms: tms_value, tdi: tdi_value, sample: 1'b1});
      -> drive_update;
      wait (tap_samples.size() > 0);
      tdo_value = tap_samples.pop_front();
    endtask

    // outside Shift-IR and Shift-DR the pin has no high-impedance state and reads 0
    task tap_step(bit tms_value);
      bit value;
      tap_clock(tms_value, 1'b0, value);
      if (value !== 1'b0) begin
        fail("tap_tdo not 0 outside the shift states");
      end
    endtask

    // from Exit1 through Pause and Exit2, back to Shift or on to Update
    task tap_pause(bit update);
      tap_step(1'b0);
      tap_step(1'b0);
      tap_step(1'b1);
      tap_step(update);
    endtask

    // A scan with pause_at of 0 or more pauses after that many bits and
    // again at the end.
    task tap_shift(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out,
                   input int pause_at = -1);
      bit sample;
      data_out = '0;
      tap_step(1'b1);
      if (instruction) begin
        tap_step(1'b1);
      end
      tap_step(1'b0);
      tap_step(pause_at == 0);
      if (pause_at == 0) begin
        tap_pause(1'b0);
      end
      for (int i = 0; i < length; i++) begin
        tap_clock(i == length - 1 || i == pause_at - 1, data_in[i], sample);
        data_out[i] = sample;
        if (i == pause_at - 1 && i < length - 1) begin
          tap_pause(1'b0);
        end
      end
      if (pause_at >= 0) begin
        tap_pause(1'b1);
      end else begin
        tap_step(1'b1);
      end
      tap_step(1'b0);

      // Return on a clk falling edge, where the clk-side inputs are driven. An
      // issue driven just after a rising edge would be dropped by the next step.
      step();
    endtask

    task tap_instruction(logic [3:0] code);
      logic [63:0] captured;
      tap_shift(1'b1, 4, 64'(code), captured);
      if (captured[1:0] != 2'b01) begin
        fail($sformatf("instruction register captured %b, IEEE 1149.1 requires 01 in bits 1:0", captured[3:0]));
      end
    endtask

    task tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
      tap_shift(1'b0, length, data_in, data_out);
    endtask

    // trst_n is held for four tck edges, then the two synchronizer edges are
    // given before the TAP is moved to Run-Test/Idle. With tms low the
    // whole sequence leaves the reset to trst_n alone.
    task tap_reset(bit tms_value = 1'b1, int low_edges = 4);
      bit unused;
      for (int edge_count = 0; edge_count < low_edges + 2; edge_count++) begin
        tap_requests.push_back('{reset: edge_count < low_edges, tms: tms_value, tdi: 1'b0, sample: 1'b0});
      end
      tap_clock(1'b0, 1'b0, unused);
      step();
    endtask

    // a data scan that ends in Exit1-DR, without its update
    task tap_scan_to_exit(int length, logic [63:0] data_in);
      bit unused;
      tap_step(1'b1);
      tap_step(1'b0);
      tap_step(1'b0);
      for (int i = 0; i < length; i++) begin
        tap_clock(i == length - 1, data_in[i], unused);
      end
    endtask

    task check_idcode();
      logic [63:0] value;
      tap_data(32, 64'h0, value);
      if (value[31:0] != IDCODE_VALUE) begin
        fail($sformatf("IDCODE read %h, expected %h", value[31:0], IDCODE_VALUE));
      end
    endtask

    // mbist
    task bist_control(logic [9:0] mask, bit algorithm, bit test_bit, bit run);
      logic [63:0] unused;
      tap_instruction(IR_BIST_CTRL);
      tap_data(13, 64'({test_bit, algorithm, mask, run}), unused);
    endtask

    task bist_start(logic [9:0] mask, bit algorithm, bit test_bit);
      bist_control(mask, algorithm, test_bit, 1'b0);
      bist_control(mask, algorithm, test_bit, 1'b1);
      forget_registers();
      if (test_bit) begin
        desc_clear();
      end
    endtask

    task bist_wait(output logic [10:0] status);
      logic [63:0] value;
      tap_instruction(IR_BIST_STATUS);
      for (int poll = 0; poll < 400; poll++) begin
        tap_data(11, 64'h0, value);
        if (value[0]) begin
          status = value[10:0];
          return;
        end
      end
      fail("BIST done never set");
      finish_run();
    endtask

    task bist_run(string name, logic [9:0] mask, bit algorithm, bit test_bit, logic [9:0] fail_expect);
      logic [10:0] status;
      bist_start(mask, algorithm, test_bit);
      bist_wait(status);
      bist_control(mask, algorithm, test_bit, 1'b0);
      if (status[10:1] != fail_expect) begin
        fail($sformatf("%s: fail bits %b, expected %b", name, status[10:1], fail_expect));
      end else begin
        $display("mbist %s: fail bits %b as expected", name, status[10:1]);
      end
    endtask

    task plant_fault(string site, int row, int bit_index, bit value);
      udp_macro_fault::fault_instance = site;
      udp_macro_fault::fault_row = row;
      udp_macro_fault::fault_bit = bit_index;
      udp_macro_fault::fault_value = value;
    endtask

    // reset, TAP reset and bring-up
    task start_up();
      tck_running = 1'b1;
      fork
        tap_reset();
        reset_pulse(10, 1'b0);
      join
      idle(2);
      engine_up();
    endtask

    // tests
    task test_first_request();
      logic [511:0] descriptor;
      int worst;
      int latency;
      start_up();
      descriptor = make_descriptor(64'h1000, '{1000, 100, 1, 1, 1}, '{0, 64, 0, 0, 0}, '{64, 4, 1, 1, 1}, 1);
      fill_descriptor(3, descriptor);
      wait_fill();
      set_group(2, 1, make_group(32'h400, 32'h800, '{0, 0, 0, 0, 0}, 2'd1));
      worst = 0;
      for (int trial = 0; trial < 4; trial++) begin
        wait_quiet();
        idle(trial);
        watch_cycle = cycle;
        first_valid_cycle = -1;
        copy(2, 1, 3);
        while (first_valid_cycle < 0 && cycle - watch_cycle < 100) begin
          step();
        end
        if (first_valid_cycle < 0) begin
          fail("no request within 100 cycles of the COPY");
          finish_run();
        end
        latency = first_valid_cycle - watch_cycle;
        watch_cycle = -1;
        if (first_valid_port != 0) begin
          fail($sformatf("first request of an idle engine on port %0d, walker 0 drives port 0", first_valid_port));
        end
        $display("first request %0d cycles after the COPY", latency);
        if (latency > worst) begin
          worst = latency;
        end
      end
      wait_quiet();
      $display("FIGURE first_request_cycles %0d", worst);
      if (worst > 14) begin
        fail($sformatf("first request after %0d cycles, the limit is 14", worst));
      end
    endtask

    task test_workload();
      int window_start;
      int taken_start;
      int group;
      real gbps;
      start_up();
      for (int i = 0; i < 8; i++) begin
        fill_descriptor(i, long_descriptor(i));
      end
      for (int g = 0; g < 8; g++) begin
        set_group(15, g, make_group(32'(g * 8192 + 256), 32'(g * 64 + 8), '{g * 3, g, 2 * g, 1, 0}, 2'(g)));
      end
      for (int w = 0; w < 4; w++) begin
        for (int p = 0; p < 32; p++) begin
          write_pair(w, p, random64());
        end
      end
      wait_fill();

      group = 0;
      window_start = 0;
      taken_start = 0;
      for (int n = 0; n < 3400; n++) begin
        if (n == 400) begin
          window_start = cycle;
          taken_start = taken_total;
        end
        if (!credit_ignore && sched_count > 0) begin
          copy(15, group, group);
          group = (group + 1) % 8;
        end else if (n % 9 == 8) begin
          operand_read($urandom_range(3), $urandom_range(31), $urandom_range(31));
        end else begin
          issue(make_op(n % 2 ? OP_MULS : OP_MUL, $urandom_range(3), $urandom_range(31), 2'($urandom_range(1, 3)),
                        $urandom_range(31), $urandom_range(31)));
        end
      end
      gbps = real'(taken_total - taken_start) / real'(cycle - window_start) * 128.0 * 0.85;
      $display("%0d requests taken in %0d cycles", taken_total - taken_start, cycle - window_start);
      $display("FIGURE copy_gbps %.1f", gbps);
      if (gbps < 214.0) begin
        fail($sformatf("copy_gbps %.1f below 214", gbps));
      end
      for (int w = 0; w < 4; w++) begin
        for (int p = 0; p < 32; p += 5) begin
          operand_read(w, p, p + 1);
        end
      end
      wait_quiet();
    endtask

    task replay_ops(bit with_opnd);
      int lines;
      int reads;
      int oprd;
      issue_t op;
      lines = vector_lines_ops();
      reads = vector_reads_ops(lines);
      oprd = 0;
      $display("replaying %0d vector lines", lines);
      for (int i = 0; i < lines; i++) begin
        op = issue_t'(ops_memory[i][66:0]);
        if (op.valid && op.opcode == OP_COPY) begin
          wait_credit();
          if (!with_opnd) begin
            queue_copy_vector();
          end
        end
        if (with_opnd && op.valid && op.opcode == OP_OPRD) begin
          if (opnd_memory[oprd][143]) begin
            fail("pipe_opnd.hex has fewer lines than there are OPRD lines");
          end else begin
            opnd_vectors.push_back(opnd_memory[oprd][139:0]);
          end
          oprd++;
        end
        issue(op);
      end
      if (with_opnd && reads < 2048 && !opnd_memory[reads][143]) begin
        fail("pipe_opnd.hex has more lines than there are OPRD lines");
      end
    endtask

    task test_copy_model();
      start_up();
      if (!vector_file(vector_path("copy_ops.hex")) || !vector_file(vector_path("copy_desc.hex")) ||
          !vector_file(vector_path("copy_boxes.hex")) || !vector_file(vector_path("copy_req.hex"))) begin
        return;
      end
      foreach (ops_memory[i]) ops_memory[i] = '1;
      foreach (boxes_memory[i]) boxes_memory[i] = '1;
      foreach (req_memory[i]) req_memory[i] = '1;
      $readmemh(vector_path("copy_ops.hex"), ops_memory);
      $readmemh(vector_path("copy_desc.hex"), desc_memory);
      $readmemh(vector_path("copy_boxes.hex"), boxes_memory);
      $readmemh(vector_path("copy_req.hex"), req_memory);

      // descriptors with an all-zero line pair are never filled
      for (int i = 0; i < 64; i++) begin
        if (desc_memory[2*i] != '0 || desc_memory[2*i+1] != '0) begin
          fill_descriptor(i, {desc_memory[2*i+1], desc_memory[2*i]});
        end
      end
      wait_fill();
      replay_ops(1'b0);
      if (!boxes_memory[copy_vector_index][35]) begin
        fail("copy_boxes.hex has more lines than there are COPY lines");
      end
      if (!req_memory[request_vector_index][115]) begin
        fail("copy_req.hex has more lines than the boxes use");
      end
      wait_quiet();
      $display("copy_model: %0d boxes and %0d rejected copies checked", box_count, rejected_count);
    endtask

    // dependent operations at distances 1 to 6 after each producer kind
    task pipe_distances();
      logic [4:0] producers[] = '{OP_ADD, OP_SUB, OP_ADDI, OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHR, OP_SRA, OP_SLT,
                                  OP_SLTU, OP_SEQ, OP_MOVI, OP_MUL, OP_MULS};
      int warp;
      int target;
      int other;
      warp = 3;
      for (int w = 0; w < 32; w++) begin
        write_pair(warp, w, random64());
      end
      foreach (producers[i]) begin
        for (int distance = 1; distance <= 6; distance++) begin
          for (int consumer = 0; consumer < 3; consumer++) begin
            target = $urandom_range(0, 15);
            other = $urandom_range(16, 31);
            idle(7);
            issue(make_op(producers[i], warp, target, 2'b11, $urandom_range(16, 31), $urandom_range(16, 31), $urandom));
            for (int f = 1; f < distance; f++) begin
              issue(make_op(OP_ADD, 6, 0, 2'b11, 1, 2));
            end
            case (consumer)
              0: begin
                issue(make_op(OP_ADD, warp, other, 2'b11, target, other));
                idle(6);
                operand_read(warp, other, target);
              end
              1: operand_read(warp, target, other);
              default: begin
                issue(make_op(OP_MULS, warp, other, 2'b11, other, target));
                idle(6);
                operand_read(warp, other, target);
              end
            endcase
          end
        end
      end
    endtask

    // half writes to one pair at distances 5 to 1 before its reader
    task pipe_half_writes(int index);
      logic [4:0] writers[] = '{OP_MOVI, OP_MOVI, OP_ADD, OP_XOR, OP_ADDI, OP_MUL, OP_MULS};
      int warp;
      int group;
      int target;
      int reader;
      warp = 7;
      for (int trial = 0; trial < 240; trial++) begin
        group = $urandom_range(0, 3);
        target = 4 * group + $urandom_range(0, 1);
        for (int k = 0; k < 4; k++) begin
          write_pair(warp, 4 * group + k, k < 2 ? 64'(32'($urandom_range(0, 40))) << 32 | 64'($urandom_range(0, 60000)) :
                     {32'($urandom_range(0, 30)), 32'($urandom_range(0, 300))});
        end
        for (int p = 16; p < 20; p++) begin
          write_pair(warp, p, {32'($urandom_range(0, 20)), 32'($urandom_range(0, 20))});
        end
        idle(7);
        for (int distance = 5; distance >= 1; distance--) begin
          if ($urandom_range(3) == 0) begin
            issue(make_op(OP_ADD, warp, 20, 2'b11, 16, 17));
          end else begin
            issue(make_op(writers[$urandom_range(writers.size() - 1)], warp, target, 2'($urandom_range(1, 3)),
                          $urandom_range(16, 19), $urandom_range(16, 19), $urandom_range(0, 100)));
          end
        end
        reader = trial % 3;
        case (reader)
          0: begin
            issue(make_op(OP_ADD, warp, 21, 2'b11, target, 16));
            idle(6);
            operand_read(warp, 21, target);
          end
          1: operand_read(warp, target, 4 * group + 2);
          default: begin
            copy(warp, group, index);
            idle(6);
            operand_read(warp, 4 * group, 4 * group + 1);
          end
        endcase
      end
    endtask

    task test_pipe();
      start_up();
      if (!vector_file(vector_path("pipe_ops.hex")) || !vector_file(vector_path("pipe_opnd.hex"))) begin
        return;
      end
      foreach (ops_memory[i]) ops_memory[i] = '1;
      foreach (opnd_memory[i]) opnd_memory[i] = '1;
      $readmemh(vector_path("pipe_ops.hex"), ops_memory);
      $readmemh(vector_path("pipe_opnd.hex"), opnd_memory);
      replay_ops(1'b1);
      idle(8);

      pipe_distances();

      fill_descriptor(9, make_descriptor(64'h0123_4560, '{200, 30, 4, 1, 1}, '{0, 100, 3000, 0, 0},
                                         '{32, 2, 1, 1, 1}, 2));
      wait_fill();
      pipe_half_writes(9);

      // codes 20 to 31 write nothing
      write_pair(11, 5, 64'h1111_2222_3333_4444);
      idle(8);
      for (int code = 20; code < 32; code++) begin
        issue(make_op(5'(code), 11, 5, 2'b11, 5, 5, $urandom));
      end
      idle(8);
      operand_read(11, 5, 5);
      wait_quiet();
    endtask

    // boxes at the limits of every field
    task test_bounds();
      logic [511:0] descriptor;
      logic [255:0] group;
      request_list_t rows;
      int index;
      start_up();

      // bench self-check of the byte range rule
      descriptor = make_descriptor(64'h0, '{1000, 10, 1, 1, 1}, '{0, 8, 0, 0, 0}, '{64, 1, 1, 1, 1}, 1);
      rows = box_requests(descriptor, make_group(0, 0, '{-1, 0, 0, 0, 0}, 0), 0);
      if (rows[0][77:71] != 2 || rows[0][84:78] != 127 || rows[0][85]) begin
        fail("bench model: halo row should hold bytes 2 to 127");
      end
      descriptor = make_descriptor(64'h0, '{20, 10, 1, 1, 1}, '{0, 8, 0, 0, 0}, '{64, 1, 1, 1, 1}, 1);
      rows = box_requests(descriptor, make_group(0, 0, '{0, 0, 0, 0, 0}, 0), 0);
      if (rows[0][77:71] != 0 || rows[0][84:78] != 39) begin
        fail("bench model: a 20-element row of 2-byte elements should hold bytes 0 to 39");
      end
      descriptor = make_descriptor(64'h0, '{1000, 10, 1, 1, 1}, '{0, 8, 0, 0, 0}, '{32, 1, 1, 1, 1}, 3);
      rows = box_requests(descriptor, make_group(0, 0, '{-20, 0, 0, 0, 0}, 0), 0);
      if (!rows[0][85] || rows[0][84:71] != 0) begin
        fail("bench model: lo e of 160 bytes should give an empty row");
      end

      index = 0;
      // halo, right edges, widths
      fill_descriptor(0, make_descriptor(64'h1000_0000, '{1000, 100, 1, 1, 1}, '{0, 125, 0, 0, 0}, '{64, 4, 1, 1, 1}, 1));
      fill_descriptor(1, make_descriptor(64'h2000_0040, '{100, 50, 1, 1, 1}, '{0, 25, 0, 0, 0}, '{32, 2, 1, 1, 1}, 2));
      fill_descriptor(2, make_descriptor(64'h2100_0000, '{20, 50, 1, 1, 1}, '{0, 25, 0, 0, 0}, '{64, 3, 1, 1, 1}, 1));
      // box0 limits and one element
      fill_descriptor(3, make_descriptor(64'h3000_0000, '{4096, 300, 1, 1, 1}, '{0, 256, 0, 0, 0}, '{128, 256, 1, 1, 1}, 0));
      fill_descriptor(4, make_descriptor(64'h3100_0008, '{1, 1, 1, 1, 1}, '{0, 1, 1, 1, 1}, '{1, 1, 1, 1, 1}, 0));
      // eight-byte elements wider than the window
      fill_descriptor(5, make_descriptor(64'h3200_0000, '{1000, 8, 1, 1, 1}, '{0, 64, 0, 0, 0}, '{32, 2, 1, 1, 1}, 3));
      // out of bounds in each outer dimension, five dimensions
      fill_descriptor(6, make_descriptor(64'h4000_0000, '{100, 10, 5, 4, 3}, '{0, 40, 400, 2000, 8000},
                                         '{8, 4, 3, 2, 2}, 2));
      // empty rows from a zero dim0
      fill_descriptor(7, make_descriptor(64'h5000_0000, '{0, 8, 1, 1, 1}, '{0, 8, 0, 0, 0}, '{64, 2, 1, 1, 1}, 1));
      // extreme dims, strides and a base near 2^56
      fill_descriptor(8, make_descriptor(64'h00FF_FFFF_FFFF_FF00, '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 4, 4},
                                         '{0, 36'hF_FFFF_FFFF, 36'h8_0000_0001, 3, 1}, '{16, 2, 2, 2, 2}, 3));
      // base wrapping at 2^64, 64 rows, 3 and 4 dimensions
      fill_descriptor(10, make_descriptor(64'hFFFF_FFFF_FFFF_FFF7, '{256, 256, 1, 1, 1}, '{0, 36'h10_0000, 0, 0, 0},
                                          '{64, 64, 1, 1, 1}, 1));
      fill_descriptor(11, make_descriptor(64'h0900_0000, '{16, 3, 3, 3, 3}, '{0, 4, 12, 36, 108}, '{16, 4, 4, 2, 2}, 2));
      fill_descriptor(12, make_descriptor(64'h0A00_0000, '{50, 6, 6, 6, 1}, '{0, 25, 150, 900, 0}, '{5, 2, 2, 2, 1}, 3));
      wait_fill();

      // swizzle_off and the ignored descriptor bits set
      descriptor = make_descriptor(64'h0B00_000F, '{300, 10, 1, 1, 1}, '{0, 3, 0, 0, 0}, '{100, 2, 1, 1, 1}, 0);
      descriptor[255:224] = 32'hDEAD_BEEF;
      descriptor[511:441] = {71{1'b1}};
      fill_descriptor(13, descriptor);
      wait_fill();

      for (int i = 0; i < 24; i++) begin
        int coords[5];
        int c;
        c = i % 8;
        coords = '{0, 0, 0, 0, 0};
        case (i / 8)
          0: coords = '{-1, 0, 0, 0, 0};
          1: coords = '{c * 13 - 2, c - 1, c % 3, 0, 0};
          default: coords = '{c * 40 - 150, c + 5, -1 + c % 3, c % 5, 2 - c % 4};
        endcase
        group = make_group(32'((i * 5000) % 262144) | (i == 3 ? 32'h3FF80 : 0), 32'(i * 8 + 3), coords, 2'(i));
        group[255:226] = $urandom;
        group[31:18] = 14'($urandom);
        set_group(4, i % 8, group);
        copy(4, i % 8, i % 14);
      end

      // extreme coordinates
      set_group(4, 0, make_group(32'h3FF00, 32'h3FFF8, '{-2147483648, 2147483647, -2147483648, 1, 0}, 2'd3));
      copy(4, 0, 8);
      set_group(4, 1, make_group(32'h3FF00, 32'h00010, '{2147483647, 2147483646, 2147483645, 2, 1}, 2'd2));
      copy(4, 1, 8);
      set_group(4, 2, make_group(32'h1F0, 0, '{-2, -1, 0, 0, 0}, 2'd0));
      copy(4, 2, 10);
      set_group(4, 3, make_group(32'h80, 8, '{2, 0, 1, 1, 1}, 2'd1));
      copy(4, 3, 11);
      copy(4, 3, 12);

      // a descriptor never filled
      copy(4, 3, 40);
      wait_quiet();

      // random boxes on refreshed descriptors
      for (int i = 0; i < 60; i++) begin
        if (i % 10 == 0) begin
          wait_quiet();
          for (int k = 20; k < 30; k++) begin
            fill_descriptor(k, random_descriptor());
          end
          wait_fill();
        end
        set_group(5, i % 8, random_group(i));
        copy(5, i % 8, 20 + i % 10);
      end
      wait_quiet();
      read_status(0);
      idle(8);

      bounds_bits();
      wait_quiet();
      read_status(0);

      swizzle_walkers();
    endtask

    // swizzle_off clear and set on every walker, in the active and in the pending slot
    task swizzle_walkers();
      logic [511:0] descriptor;
      request_list_t rows;

      // bench self-check of the swizzle rule, with T wrapping at 2^18
      descriptor = make_descriptor(64'h0, '{1000, 10, 1, 1, 1}, '{0, 8, 0, 0, 0}, '{16, 2, 1, 1, 1}, 0);
      rows = box_requests(descriptor, make_group(32'h3FF90, 0, '{0, 0, 0, 0, 0}, 0), 0);
      if (rows[0][70:57] != 14'h3FFE || rows[1][70:57] != 14'h0001) begin
        fail("bench model: swizzled rows from 3ff90 should send smem 3ffe and 0001");
      end
      descriptor[441] = 1'b1;
      rows = box_requests(descriptor, make_group(32'h3FF90, 0, '{0, 0, 0, 0, 0}, 0), 0);
      if (rows[0][70:57] != 14'h3FF9 || rows[1][70:57] != 14'h0001) begin
        fail("bench model: rows from 3ff90 with swizzle_off should send smem 3ff9 and 0001");
      end

      for (int round = 0; round < 4; round++) begin
        swizzle_walkers_round(round);
      end
      ready_percent = '{100, 100};
    endtask

    // Copies 0 to 3 go to the idle walkers 0 to 3 and copies 4 to 7 to their
    // pending slots. Descriptor 56 + 2w + b holds swizzle_off b for walker w.
    task swizzle_walkers_round(int round);
      wait_quiet();
      ready_percent = round < 2 ? '{100, 100} : '{30 + 40 * (round - 2), 70 - 40 * (round - 2)};
      for (int k = 0; k < 8; k++) begin
        fill_fresh(56 + k, swizzle_descriptor(1'(k % 2), $urandom_range(8, 16), $urandom_range(1, 3)));
      end
      set_swizzle_groups(7);
      wait_fill();
      for (int k = 0; k < 8; k++) begin
        tracked_copy(7, k, 56 + 2 * (k % 4) + (k / 4 + k % 4 + round) % 2, k % 4);
      end
      wait_quiet();
      check_tracked($sformatf("swizzle walkers round %0d", round));
    endtask

    // A coordinate below zero, or an extent just above the coordinate, with
    // each bit alone in each dimension. Boxes overlap, so every walker
    // takes some.
    task bounds_bits();
      logic [511:0] descriptor;
      longint dims[5];
      longint strides[5];
      int box[5];
      int coords[5];
      int serial;
      serial = 0;
      for (int d = 0; d < 5; d++) begin
        for (int b = 0; b < 31; b++) begin
          for (int side = 0; side < 2; side++) begin
            dims = '{1000, 1000, 1000, 1000, 1000};
            strides = '{0, 3, 5, 7, 11};
            box = '{8, 1, 1, 1, 1};
            coords = '{0, 0, 0, 0, 0};
            box[d] = d == 0 ? 32 : 24;
            if (side == 0) begin
              coords[d] = -(1 << b) - int'($urandom_range(0, 12));
            end else begin
              coords[d] = 1 << b;
              dims[d] = (longint'(1) << b) + $urandom_range(0, 12);
            end
            descriptor = make_descriptor(random64() >> 8, dims, strides, box, $urandom_range(3));
            fill_descriptor(48 + serial % 8, descriptor);
            wait_fill();
            set_group(4, serial % 8, make_group($urandom, $urandom, coords, 2'($urandom)));
            copy(4, serial % 8, 48 + serial % 8);
            serial++;
          end
        end
      end
    endtask

    task random_traffic(int count, int first_index, int indexes, int warp);
      for (int i = 0; i < count; i++) begin
        copy(warp, i % 8, first_index + (i % indexes));
        if ($urandom_range(3) == 0) begin
          idle($urandom_range(1, 20));
        end
      end
    endtask

    task prepare_random(int first_index, int indexes, int warp);
      for (int k = 0; k < indexes; k++) begin
        fill_descriptor(first_index + k, random_descriptor());
      end
      for (int g = 0; g < 8; g++) begin
        set_group(warp, g, random_group(g));
      end
      wait_fill();
    endtask

    task test_backpressure();
      int port1_before;
      int port0_before;
      start_up();
      prepare_random(0, 12, 6);

      ready_percent = '{0, 50};
      port1_before = taken_port[1];
      for (int i = 0; i < 40; i++) begin
        if (sched_count == 0) begin
          idle(20);
        end else begin
          copy(6, i % 8, i % 12);
        end
      end
      idle(400);
      if (taken_port[1] == port1_before) begin
        fail("port 1 took nothing while port 0 was stalled");
      end
      ready_percent = '{100, 50};
      wait_quiet();

      ready_percent = '{50, 0};
      port0_before = taken_port[0];
      for (int i = 0; i < 40; i++) begin
        if (sched_count == 0) begin
          idle(20);
        end else begin
          copy(6, i % 8, (i * 5) % 12);
        end
      end
      idle(400);
      if (taken_port[0] == port0_before) begin
        fail("port 0 took nothing while port 1 was stalled");
      end
      ready_percent = '{50, 100};
      wait_quiet();

      for (int phase = 0; phase < 4; phase++) begin
        ready_percent = '{10 + 25 * phase, 85 - 25 * phase};
        random_traffic(30, 0, 12, 6);
      end
      ready_percent = '{100, 100};
      wait_quiet();

      // After a long stall both queues of a port hold two requests, behind
      // the two in the port buffer, and round-robin must take them in turn.
      for (int k = 0; k < 4; k++) begin
        fill_descriptor(20 + k, long_descriptor(k));
      end
      wait_fill();
      for (int round = 0; round < 2; round++) begin
        wait_quiet();
        ready_percent = round == 0 ? '{-1, 100} : '{100, -1};
        next_req0_ready = round != 0;
        next_req1_ready = round == 0;
        for (int k = 0; k < 4; k++) begin
          copy(6, k, 20 + k);
        end
        idle(60);
        taken_walkers[round].delete();
        ready_percent = '{100, 100};
        idle(12);
        if (taken_walkers[round].size() < 6) begin
          fail($sformatf("port %0d took %0d requests in 12 cycles after a stall", round, taken_walkers[round].size()));
        end
        for (int i = 2; i + 1 < taken_walkers[round].size() && i < 5; i++) begin
          if (taken_walkers[round][i] == taken_walkers[round][i + 1]) begin
            fail($sformatf("port %0d took requests %0d and %0d after a stall from walker %0d", round, i, i + 1,
                           taken_walkers[round][i]));
          end
        end
      end
      wait_quiet();

      swizzle_sequence();
    endtask

    // boxes of both swizzle_off values in turn on one walker, and so on one port
    task swizzle_sequence();
      wait_quiet();
      for (int w = 0; w < 4; w++) begin
        swizzle_changes[w] = '{0, 0};
      end
      for (int round = 0; round < 12; round++) begin
        swizzle_chain(round % 4, round / 4);
      end
      ready_percent = '{100, 100};
      for (int w = 0; w < 4; w++) begin
        if (swizzle_changes[w][0] == 0 || swizzle_changes[w][1] == 0) begin
          fail($sformatf("walker %0d changed swizzle_off between boxes %0d times to 0 and %0d times to 1", w,
                         swizzle_changes[w][0], swizzle_changes[w][1]));
        end
      end
    endtask

    // Long boxes hold every other walker and pending slot, so the credit of
    // each short box of the chain brings the next one to the same walker.
    // Variant 0 runs at full rate, 1 with both ports ready half the time, and
    // 2 stalls the chain's port near the end of its first box, so the last
    // request of one box waits beside the first of the next.
    task swizzle_chain(int walker, int variant);
      wait_quiet();
      fill_fresh(32, swizzle_descriptor(1'b0, 8, 1));
      fill_fresh(33, swizzle_descriptor(1'b1, 8, 1));
      fill_fresh(34, swizzle_descriptor(1'b0, 16, 8));
      fill_fresh(35, swizzle_descriptor(1'b1, 16, 8));
      set_swizzle_groups(9);
      set_swizzle_groups(10);
      wait_fill();
      ready_percent = variant == 1 ? '{50, 50} : '{100, 100};

      for (int k = 0; k < 8; k++) begin
        if (k % 4 == walker) begin
          tracked_copy(9, k / 4, 32 + (k / 4 + variant) % 2, walker);
        end else begin
          tracked_copy(10, k, 34 + $urandom_range(1), k % 4);
        end
      end

      if (variant == 2) begin
        idle(8 + 4 * walker);
        ready_percent[walker % 2] = -1;
        next_req0_ready = walker % 2 != 0;
        next_req1_ready = walker % 2 == 0;
        idle(60);
        ready_percent = '{100, 100};
      end

      for (int j = 2; j < 8; j++) begin
        tracked_copy(9, j, 32 + (j + variant) % 2, walker);
      end
      wait_quiet();
      check_tracked($sformatf("swizzle chain on walker %0d variant %0d", walker, variant));
    endtask

    // a beat held on the fill port through tc_reset
    task hold_fill(beat_t beat);
      fill_auto = 1'b0;
      next_fill_valid = 1'b1;
      next_fill_index = beat.index;
      next_fill_half = beat.half;
      next_fill_data = beat.data;
      fill_taken_cycle = -1;
    endtask

    task clear_tc_reset_with_fill();
      int clear_cycle;
      config_packet(CLEAR_TC_RESET);
      clear_cycle = cycle - 1;
      while (fill_taken_cycle < 0 && cycle < clear_cycle + 40) begin
        step();
      end
      next_fill_valid = 1'b0;
      fill_auto = 1'b1;
      if (fill_taken_cycle != clear_cycle + 2) begin
        fail($sformatf("held fill beat taken %0d cycles after the CONFIG that cleared tc_reset, expected 2",
                       fill_taken_cycle - clear_cycle));
      end
    endtask

    task test_resets();
      logic [10:0] status;
      logic [63:0] value;
      logic [63:0] kept[8];
      int pulses;
      int taken;
      beat_t beat;
      logic [511:0] descriptor;

      // never-clocked TAP, rst_n alone
      tck_running = 1'b0;
      -> trst_assert;
      reset_pulse(10, 1'b1);
      read_status(0);
      ready_percent = '{50, 50};
      pulses = credit_pulses;
      taken = taken_total;
      idle(300);
      if (credit_pulses != pulses || taken_total != taken) begin
        fail("requests or credits after rst_n with the TAP never clocked");
      end
      read_status(0);
      ready_percent = '{100, 100};

      // TAP reset, first access
      tck_running = 1'b1;
      tap_reset();
      check_idcode();

      // TAP on clk in test_mode, and trst_n alone on either clock
      for (int mode = 1; mode >= 0; mode--) begin
        next_test_mode = 1'(mode);
        tap_reset();
        check_idcode();
        tap_instruction(IR_BYPASS);
        tap_data(16, 64'h3C5A, value);
        if (value[15:0] != 16'h78B4) begin
          fail($sformatf("BYPASS shifted out %h with test_mode %0d, expected 78b4", value[15:0], mode));
        end
        tap_reset(1'b0);
        check_idcode();
      end

      // rst_n in mid-traffic
      engine_up();
      prepare_random(0, 10, 2);
      for (int p = 0; p < 8; p++) begin
        kept[p] = random64();
        write_pair(9, p, kept[p]);
      end
      write_pair(14, 31, random64());
      random_traffic(12, 0, 10, 2);
      for (int i = 0; i < 10; i++) begin
        issue(make_op(OP_ADD, 1, $urandom_range(31), 2'b11, 0, 1));
      end
      reset_pulse(6, 1'b1);
      read_status(0);
      operand_read(9, 0, 1);
      issue(make_op(OP_ADD, 9, 10, 2'b11, 2, 3));
      operand_read(9, 10, 4);
      operand_read(14, 31, 31);
      pulses = credit_pulses;
      taken = taken_total;
      idle(200);
      if (credit_pulses != pulses || taken_total != taken) begin
        fail("requests or credits after rst_n in mid-traffic");
      end
      for (int p = 0; p < 8; p += 2) begin
        operand_read(9, p, p + 1);
      end
      engine_up();

      // descriptors do not survive the bring-up
      for (int g = 0; g < 8; g++) begin
        set_group(2, g, random_group(g + 40));
      end
      copy(2, 0, 3);
      idle(30);
      read_status();
      config_packet(CLEAR_ERROR);
      read_status();
      prepare_random(0, 10, 2);
      random_traffic(16, 0, 10, 2);
      wait_quiet();

      // tc_reset alone in mid-traffic
      descriptor = random_descriptor();
      for (int round = 0; round < 3; round++) begin
        random_traffic(10 + 3 * round, 0, 10, 2);
        config_packet(SET_TC_RESET);
        idle(2);
        beat.index = 6'(33 + round);
        beat.half = 1'b0;
        beat.data = descriptor[255:0];
        hold_fill(beat);
        idle(7 + round);
        read_status(0);
        clear_tc_reset_with_fill();
        idle(30);
        if (sched_count != CREDITS) begin
          fail($sformatf("%0d credits after a lone tc_reset, expected 8", sched_count));
        end
        beat.half = 1'b1;
        beat.data = descriptor[511:256];
        fill_queue.push_back(beat);
        wait_fill();
        copy(2, round, 33 + round);
        prepare_random(0, 10, 2);
        random_traffic(12, 0, 10, 2);
        wait_quiet();
      end

      // trst_n with tck running in mid-run of MBIST
      bist_start(10'h1FF, 1'b0, 1'b0);
      -> drive_update;
      repeat (12) @(posedge tck);
      tap_reset();
      check_idcode();
      bist_wait(status);
      bist_control(10'h0, 1'b0, 1'b0, 1'b0);
      if (status[10:1] != 10'h100) begin
        fail($sformatf("run interrupted by trst_n reported fail bits %b, expected 0100000000", status[10:1]));
      end
      wait_quiet();

      swizzle_reset();
    endtask

    task swizzle_reset();
      for (int round = 0; round < 4; round++) begin
        swizzle_reset_round(round);
      end
    endtask

    // Eight boxes are in flight at the tc_reset, with every walker sending
    // one in even rounds and before the first request in odd rounds. Their
    // swizzle_off is set in rounds 0 and 1 and clear in rounds 2 and 3, so
    // the bit changes across the reset in both directions. Afterwards
    // descriptor 17 gets swizzle_off set and 16 gets it clear. The half of 17
    // that holds bit 441 is held on the fill port through the reset in even
    // rounds, so it is taken in the first cycle allowed, and the other half
    // in odd rounds. The first copy of 17 goes out on the first credit.
    task swizzle_reset_round(int round);
      beat_t beat;
      logic [511:0] value_set;
      logic [511:0] value_clear;
      int start;
      int first_beat;
      bit prior;

      wait_quiet();
      prior = round < 2;
      for (int k = 0; k < 4; k++) begin
        fill_fresh(16 + k, swizzle_descriptor(prior, 16, 4));
      end
      set_swizzle_groups(8);
      set_swizzle_groups(9);
      wait_fill();
      for (int k = 0; k < 8; k++) begin
        copy(8, k, 16 + k % 4);
      end
      start = cycle;
      while (round % 2 == 0 && walkers_running_with(prior) < 4 && cycle - start < 100) begin
        step();
      end
      if (round % 2 == 0 && walkers_running_with(prior) != 4) begin
        fail($sformatf("bench: %0d walkers running a box with swizzle_off %0b at the tc_reset, expected 4",
                       walkers_running_with(prior), prior));
      end
      if (open_boxes_with(prior) != 8) begin
        fail($sformatf("bench: %0d boxes with swizzle_off %0b open at the tc_reset, expected 8", open_boxes_with(prior),
                       prior));
      end

      // reset, with one beat held on the port
      config_packet(SET_TC_RESET);
      idle(2);
      value_set = swizzle_descriptor(1'b1, $urandom_range(8, 16), 2);
      value_clear = swizzle_descriptor(1'b0, $urandom_range(8, 16), 2);
      beat.index = 6'd17;
      beat.half = round % 2 == 0;
      beat.data = beat.half ? value_set[511:256] : value_set[255:0];
      hold_fill(beat);
      idle(7);
      read_status(0);
      clear_tc_reset_with_fill();
      first_beat = fill_taken_cycle;

      // the other half in the next cycle
      fill_auto = 1'b0;
      next_fill_valid = 1'b1;
      next_fill_index = 6'd17;
      next_fill_half = !beat.half;
      next_fill_data = beat.half ? value_set[255:0] : value_set[511:256];
      step();
      next_fill_valid = 1'b0;
      fill_auto = 1'b1;
      if (fill_taken_cycle != first_beat + 1) begin
        fail($sformatf("second beat after tc_reset taken %0d cycles after the first, expected 1",
                       fill_taken_cycle - first_beat));
      end

      fill_descriptor(16, value_clear);
      tracked_copy(9, 0, 17, 0);
      $display("first copy after tc_reset issued %0d cycles after the first fill beat", cycle - 1 - first_beat);
      wait_fill();
      tracked_copy(9, 1, 16, -1);
      for (int k = 2; k < 8; k++) begin
        tracked_copy(9, k, 16 + k % 2, -1);
      end
      wait_quiet();
      check_tracked($sformatf("swizzle reset round %0d", round));
    endtask

    task test_power();
      beat_t beat;
      logic [511:0] descriptor;
      int pulses;
      int taken;
      int fills;
      start_up();
      read_status(0);
      prepare_random(0, 10, 8);
      random_traffic(24, 0, 10, 8);
      wait_quiet();

      // power-down with a fill beat held on the port
      config_packet(SET_ISOLATION);
      idle(2);
      descriptor = random_descriptor();
      beat.index = 6'd50;
      beat.half = 1'b1;
      beat.data = descriptor[511:256];
      hold_fill(beat);
      fills = fill_taken_total;
      config_packet(SET_TC_RESET);
      config_packet(CLEAR_CLOCK);
      read_status(0);

      // rail off
      ready_percent = '{50, 50};
      pulses = credit_pulses;
      taken = taken_total;
      idle(400);
      read_status(0);
      if (credit_pulses != pulses || taken_total != taken || fill_taken_total != fills) begin
        fail("copy-engine activity with the rail off");
      end
      ready_percent = '{100, 100};

      // power-up
      config_packet(SET_CLOCK);
      idle(4);
      config_packet(CLEAR_ISOLATION);
      idle(3);
      if (fill_taken_total != fills) begin
        fail("fill beat taken while tc_reset was on");
      end
      clear_tc_reset_with_fill();
      idle(30);
      if (sched_count != CREDITS) begin
        fail($sformatf("%0d credits after the power cycle, expected 8", sched_count));
      end
      beat.half = 1'b0;
      beat.data = descriptor[255:0];
      fill_queue.push_back(beat);
      wait_fill();
      copy(8, 1, 50);

      // old descriptors are lost, and the error is seen eight cycles after the copy
      copy(8, 2, 4);
      idle(7);
      read_status();
      config_packet(CLEAR_ERROR);
      read_status();

      // full load
      prepare_random(0, 10, 8);
      random_traffic(40, 0, 10, 8);
      wait_quiet();
      read_status(0);

      // clock bit off with the engine idle
      config_packet(CLEAR_CLOCK);
      read_status(0);
      pulses = credit_pulses;
      taken = taken_total;
      idle(200);
      if (credit_pulses != pulses || taken_total != taken) begin
        fail("copy-engine activity with the clock bit off");
      end
      config_packet(SET_CLOCK);
      read_status(0);
      idle(4);
      random_traffic(20, 0, 10, 8);
      wait_quiet();

      // clock bit off in mid-traffic: what the arbiter holds drains, then
      // nothing moves until the clock is back, and every box completes once
      random_traffic(8, 0, 10, 8);
      config_packet(CLEAR_CLOCK);
      idle(40);
      pulses = credit_pulses;
      taken = taken_total;
      idle(100);
      if (credit_pulses != pulses || taken_total != taken) begin
        fail("requests or credits while the copy-engine clock bit is off");
      end
      config_packet(SET_CLOCK);
      wait_quiet();
      if (sched_count != CREDITS) begin
        fail($sformatf("%0d credits after a clock pause, expected 8", sched_count));
      end

      fill_across_pause();
    endtask

    // A COPY just ahead of CLEAR_CLOCK can stop the clock with a beat still
    // in the fill buffer. The last COPY is long past when the clock returns,
    // so the port must take a beat in the first cycle of the clock bit and in
    // every cycle after it.
    task fill_across_pause();
      int resume_cycle;
      int first_take;
      int remaining;
      for (int pass = 0; pass < 4; pass++) begin
        wait_quiet();
        fill_percent = 100;
        for (int k = 0; k < 8; k++) begin
          fill_descriptor(20 + k, random_descriptor());
        end
        idle(3);

        // copies one to three cycles ahead of the packet, two in the first pass
        if (pass == 0) begin
          copy(8, 1, 1);
        end
        copy(8, 0, 0);
        idle(pass > 0 ? pass - 1 : 0);
        config_packet(CLEAR_CLOCK);
        idle(12);
        remaining = fill_queue.size();
        if (remaining < 2) begin
          fail("bench: fill beats ran out before the clock pause");
        end

        fill_taken_cycle = -1;
        config_packet(SET_CLOCK);
        resume_cycle = cycle - 1;
        while (fill_taken_cycle < 0 && cycle < resume_cycle + 40) begin
          step();
        end
        first_take = fill_taken_cycle;
        if (first_take != resume_cycle + 2) begin
          fail($sformatf("first fill beat after a clock pause taken %0d cycles after SET_CLOCK, expected 2",
                         first_take - resume_cycle));
        end
        wait_fill();
        if (fill_taken_cycle != first_take + remaining - 1) begin
          fail($sformatf("%0d fill beats after a clock pause took %0d cycles", remaining,
                         fill_taken_cycle - first_take + 1));
        end
      end

      // the beats are written
      for (int k = 0; k < 8; k++) begin
        copy(8, k, 20 + k);
      end
      wait_quiet();
    endtask

    task test_mbist();
      logic [63:0] value;
      logic [10:0] status;
      logic [10:0] status_after;
      logic [63:0] kept[4];
      int pulses;
      int taken;

      tck_running = 1'b1;
      fork
        tap_reset();
        reset_pulse(10, 1'b0);
      join

      // descriptor run right after the rail comes up
      pulses = credit_pulses;
      taken = taken_total;
      bist_run("descriptors after power-up", 10'h300, 1'b0, 1'b1, 10'h000);
      idle(20);
      if (credit_pulses != pulses || taken_total != taken) begin
        fail("requests or credits from a descriptor run after power-up");
      end
      read_status(0);
      engine_up();
      idle(40);
      if (sched_count != CREDITS) begin
        fail($sformatf("%0d credits after the descriptor run and bring-up, expected 8", sched_count));
      end

      // IDCODE, BYPASS and unused codes
      tap_instruction(IR_IDCODE);
      check_idcode();
      tap_instruction(IR_BYPASS);
      tap_data(16, 64'hA5C3, value);
      if (value[15:0] != 16'h4B86) begin
        fail($sformatf("BYPASS shifted out %h, expected 4b86", value[15:0]));
      end
      tap_instruction(4'b0101);
      tap_data(8, 64'hFF, value);
      if (value[7:0] != 8'hFE) begin
        fail($sformatf("code 0101 shifted out %h, expected fe as BYPASS", value[7:0]));
      end

      // scans with pauses
      for (int pause_at = 0; pause_at < 4; pause_at++) begin
        tap_shift(1'b1, 4, 64'(IR_IDCODE), value, pause_at);
        if (value[1:0] != 2'b01) begin
          fail($sformatf("instruction register captured %b with a pause after %0d bits", value[3:0], pause_at));
        end
        tap_shift(1'b0, 32, 64'h0, value, 11 * pause_at);
        if (value[31:0] != IDCODE_VALUE) begin
          fail($sformatf("IDCODE read %h with a pause after %0d bits", value[31:0], 11 * pause_at));
        end
      end
      tap_shift(1'b1, 4, 64'(IR_BYPASS), value, 3);
      tap_shift(1'b0, 16, 64'hA5C3, value, 5);
      if (value[15:0] != 16'h4B86) begin
        fail($sformatf("BYPASS shifted out %h with a pause, expected 4b86", value[15:0]));
      end

      // algorithms on all ten macros
      engine_down();
      bist_run("March C- all", 10'h3FF, 1'b0, 1'b1, 10'h000);
      bist_run("MATS+ all", 10'h3FF, 1'b1, 1'b1, 10'h000);
      bist_run("March C- without test bit", 10'h3FF, 1'b0, 1'b0, 10'h300);
      bist_run("MATS+ register file", 10'h0FF, 1'b1, 1'b0, 10'h000);

      // planted faults
      if (rf_fault_site == "" || desc_fault_site == "") begin
        fail("no fault site known for the planted-fault runs");
      end else begin
        plant_fault(rf_fault_site, 77, 41, 1'b1);
        bist_run("register-file fault, March C-", 10'h3FF, 1'b0, 1'b1, 10'(1 << rf_fault_bit));
        bist_run("register-file fault, MATS+", 10'h3FF, 1'b1, 1'b1, 10'(1 << rf_fault_bit));
        bist_run("register-file fault outside the mask", 10'h3FF & ~10'(1 << rf_fault_bit), 1'b0, 1'b1, 10'h000);
        bist_run("register-file fault without test bit", 10'h3FF, 1'b0, 1'b0, 10'h300 | 10'(1 << rf_fault_bit));
        plant_fault(desc_fault_site, 45, 200, 1'b0);
        bist_run("descriptor fault, March C-", 10'h3FF, 1'b0, 1'b1, 10'(1 << desc_fault_bit));
        bist_run("descriptor fault, MATS+", 10'h300, 1'b1, 1'b1, 10'(1 << desc_fault_bit));
        bist_run("descriptor fault without test bit", 10'h300, 1'b0, 1'b0, 10'h300);

        // trst_n in mid-run of a descriptor run
        bist_start(10'h3FF, 1'b0, 1'b1);
        -> drive_update;
        repeat (20) @(posedge tck);
        tap_reset();
        check_idcode();
        bist_wait(status);
        bist_control(10'h0, 1'b0, 1'b0, 1'b0);
        if (status[10:1] != 10'(1 << desc_fault_bit)) begin
          fail($sformatf("descriptor run cut by trst_n: fail bits %b", status[10:1]));
        end

        // each descriptor collar has its own bus stage, so the low one is faulted too
        plant_fault(desc_low_fault_site, 12, 77, 1'b1);
        bist_run("low descriptor fault, MATS+", 10'h300, 1'b1, 1'b1, 10'h100);
        plant_fault("", 0, 0, 1'b0);
      end

      // a run bit left at 1 through rst_n starts nothing
      bist_start(10'h0FF, 1'b1, 1'b0);
      bist_wait(status);
      reset_pulse(10, 1'b0);
      tap_instruction(IR_BIST_STATUS);
      tap_data(11, 64'h0, value);
      status = value[10:0];
      for (int p = 0; p < 4; p++) begin
        kept[p] = random64();
        write_pair(12, p, kept[p]);
      end
      idle(2500);
      tap_data(11, 64'h0, value);
      status_after = value[10:0];
      if (status_after[0] != status[0]) begin
        fail($sformatf("BIST done went from %0b to %0b after rst_n with the run bit at 1", status[0], status_after[0]));
      end
      operand_read(12, 0, 1);
      operand_read(12, 2, 3);
      idle(8);

      // the bit must fall and rise again
      bist_run("restart after rst_n", 10'h0FF, 1'b1, 1'b0, 10'h000);

      // copies after a descriptor run are rejected
      engine_up();
      fill_descriptor(6, random_descriptor());
      wait_fill();
      engine_down();
      bist_run("descriptors before copies", 10'h300, 1'b1, 1'b1, 10'h000);
      engine_up();
      set_group(3, 0, random_group(1));
      copy(3, 0, 6);
      idle(30);
      read_status();
      wait_quiet();
    endtask

    task test_credits();
      logic [511:0] one_row;
      int reject_cycle;
      start_up();
      one_row = make_descriptor(64'h7000_0000, '{64, 8, 1, 1, 1}, '{0, 2, 0, 0, 0}, '{32, 1, 1, 1, 1}, 2);
      fill_descriptor(1, one_row);
      wait_fill();
      set_group(1, 0, make_group(32'h100, 32'h10, '{0, 1, 0, 0, 0}, 2'd0));
      set_group(1, 1, make_group(32'h200, 32'h20, '{0, 2, 0, 0, 0}, 2'd1));
      set_group(1, 2, make_group(32'h300, 32'h30, '{0, 3, 0, 0, 0}, 2'd2));

      // two last requests and a rejected copy in one cycle, over every offset
      for (int offset = 0; offset < 16; offset++) begin
        ready_percent = '{-1, -1};
        next_req0_ready = 1'b0;
        next_req1_ready = 1'b0;
        copy(1, 0, 1);
        copy(1, 1, 1);
        while (!(req0_valid && req1_valid)) begin
          step();
        end
        idle(2);
        copy(1, 2, 63);
        reject_cycle = cycle - 1;
        while (cycle < reject_cycle + offset) begin
          step();
        end
        next_req0_ready = 1'b1;
        next_req1_ready = 1'b1;
        idle(20);
        ready_percent = '{100, 100};
        wait_quiet();
      end
      config_packet(CLEAR_ERROR);

      // tc_reset in mid-traffic with returns in flight
      for (int round = 0; round < 6; round++) begin
        for (int k = 0; k < 10; k++) begin
          fill_descriptor(k, make_descriptor(64'h100_0000 * k, '{400, 50, 4, 1, 1}, '{0, 30, 900, 0, 0},
                                             '{16 + k, 1 + k % 3, 1 + k % 2, 1, 1}, k % 3));
        end
        wait_fill();
        for (int g = 0; g < 8; g++) begin
          set_group(10, g, random_group(g + 8 * round));
        end
        random_traffic(14 + round, 0, 10, 10);
        idle(round);
        config_packet(SET_TC_RESET);
        idle(8 + round % 3);
        config_packet(CLEAR_TC_RESET);
        idle(40);
        if (sched_count != CREDITS) begin
          fail($sformatf("%0d credits after tc_reset in mid-traffic, expected 8", sched_count));
        end
        wait_quiet();
      end

      // full load afterwards
      prepare_random(0, 10, 10);
      random_traffic(40, 0, 10, 10);
      wait_quiet();
      read_status(0);
      idle(8);
    endtask

    // one refill of a descriptor while copies look it up every cycle
    task refill_race(int target, int other, logic [511:0] value, bit second_half_first);
      beat_t beats[2];
      int stage;
      int guard;
      beats[0].index = 6'(target);
      beats[0].half = second_half_first;
      beats[0].data = second_half_first ? value[511:256] : value[255:0];
      beats[1].index = 6'(target);
      beats[1].half = !second_half_first;
      beats[1].data = second_half_first ? value[255:0] : value[511:256];

      wait_quiet();
      fill_auto = 1'b0;
      next_fill_valid = 1'b0;
      copy(11, 0, target);
      stage = 0;
      guard = 0;
      while (stage < 4 && guard < 200) begin
        guard++;
        next_fill_valid = 1'b0;
        if ((stage == 0 || stage == 2) && fill_ready) begin
          next_fill_valid = 1'b1;
          next_fill_index = beats[stage / 2].index;
          next_fill_half = beats[stage / 2].half;
          next_fill_data = beats[stage / 2].data;
          if (sched_count > 0) begin
            issue(make_op(OP_COPY, 11, 0, 2'b00, 4, 0, 32'(other)));
          end else begin
            step();
          end
          next_fill_valid = 1'b0;
          if (fill_taken_cycle == cycle - 1) begin
            stage++;
          end
        end else if (stage == 1 || stage == 3) begin
          copy(11, 0, target);
          stage++;
        end else if (sched_count > 0) begin
          issue(make_op(OP_COPY, 11, 0, 2'b00, 4, 0, 32'(other)));
        end else begin
          step();
        end
      end
      if (stage < 4) begin
        fail("refill beats were not taken");
      end
      fill_auto = 1'b1;
      copy(11, 0, target);
      wait_quiet();
    endtask

    // A lone beat to every descriptor, after tc_reset, after a whole fill in
    // each order, and after a beat of the same half, must leave it invalid.
    task marks_sweep();
      logic [511:0] value;
      bit first;
      set_group(11, 2, make_group(32'h4000, 32'h50, '{1, 1, 0, 0, 0}, 2'd3));
      for (int round = 0; round < 6; round++) begin
        first = 1'(round % 2);
        wait_quiet();
        config_packet(SET_TC_RESET);
        idle(8);
        config_packet(CLEAR_TC_RESET);
        idle(30);

        if (round >= 4) begin
          for (int i = 0; i < 64; i++) begin
            fill_queue.push_back('{index: 6'(i), half: !first, data: {8{$urandom}}});
          end
        end else if (round >= 2) begin
          for (int i = 0; i < 64; i++) begin
            value = random_descriptor();
            fill_queue.push_back('{index: 6'(i), half: first, data: first ? value[511:256] : value[255:0]});
            fill_queue.push_back('{index: 6'(i), half: !first, data: first ? value[255:0] : value[511:256]});
          end
          wait_fill();
          copy(11, 2, 7 * round);
        end

        for (int i = 0; i < 64; i++) begin
          fill_queue.push_back('{index: 6'(i), half: !first, data: {8{$urandom}}});
        end
        wait_fill();
        for (int i = 0; i < 64; i++) begin
          copy(11, 2, i);
        end
        idle(10);
        read_status();
      end
      wait_quiet();
      config_packet(CLEAR_ERROR);
      read_status(0);
    endtask

    task test_refill();
      logic [511:0] value;
      start_up();
      set_group(11, 0, make_group(32'h2000, 32'h40, '{3, 2, 1, 0, 0}, 2'd1));
      set_group(11, 1, make_group(32'h3000, 32'h48, '{5, 1, 0, 1, 0}, 2'd2));
      fill_descriptor(6, make_descriptor(64'h6600_0000, '{300, 9, 9, 1, 1}, '{0, 11, 99, 0, 0}, '{16, 2, 1, 1, 1}, 3));
      for (int round = 0; round < 8; round++) begin
        value = make_descriptor(64'h5500_0000 + 64'h1000 * round, '{100 + round, 9, 9, 4, 1},
                                '{0, 7 + round, 70, 700, 0}, '{8 + round, 1 + round % 3, 2, 1, 1}, round % 4);
        if (round == 0) begin
          fill_descriptor(5, value);
          wait_fill();
        end else begin
          refill_race(5, 6, value, round % 2 == 1);
        end
      end

      // the same half twice
      fill_descriptor(5, make_descriptor(64'h7700_0000, '{50, 9, 1, 1, 1}, '{0, 7, 0, 0, 0}, '{4, 3, 1, 1, 1}, 2));
      wait_fill();
      value = make_descriptor(64'h7800_0000, '{51, 9, 1, 1, 1}, '{0, 9, 0, 0, 0}, '{5, 2, 1, 1, 1}, 2);
      fill_queue.push_back('{index: 6'd5, half: 1'b0, data: ~value[255:0]});
      fill_queue.push_back('{index: 6'd5, half: 1'b0, data: value[255:0]});
      wait_fill();
      copy(11, 1, 5);
      fill_queue.push_back('{index: 6'd5, half: 1'b1, data: value[511:256]});
      wait_fill();
      copy(11, 1, 5);

      // fill traffic with withdrawn beats beside copies on other descriptors
      prepare_random(0, 4, 12);
      fill_percent = 40;
      for (int i = 0; i < 30; i++) begin
        fill_descriptor(10 + i % 8, random_descriptor());
      end
      random_traffic(30, 0, 4, 12);
      wait_fill();
      fill_percent = 100;
      for (int i = 0; i < 16; i++) begin
        copy(12, i % 8, 10 + i % 8);
      end
      wait_quiet();

      // a copy after a descriptor run is rejected
      engine_down();
      bist_run("descriptors", 10'h300, 1'b0, 1'b1, 10'h000);
      engine_up();
      set_group(11, 0, make_group(32'h2000, 32'h40, '{3, 2, 1, 0, 0}, 2'd1));
      copy(11, 0, 6);
      idle(30);
      read_status();
      wait_quiet();

      fill_under_lookups();
      marks_sweep();
      fill_rate();
      swizzle_refill();
    endtask

    task swizzle_refill();
      set_swizzle_groups(13);
      for (int round = 0; round < 4; round++) begin
        swizzle_refill_round(round);
      end

      // refill races whose new value flips swizzle_off
      set_group(11, 0, swizzle_group(swizzle_serial++));
      set_group(11, 1, swizzle_group(swizzle_serial++));
      fill_fresh(46, short_descriptor());
      wait_fill();
      for (int round = 0; round < 4; round++) begin
        refill_race(45, 46, swizzle_descriptor(1'(round % 2), $urandom_range(8, 16), 1), round >= 2);
      end
    endtask

    // A refill flips swizzle_off and changes the other fields of descriptor
    // 44 while a box of its old value is active (rounds 0 and 1) or waits in
    // the pending slot of walker 0 behind a long box (rounds 2 and 3). The
    // next copy of 44 goes to walker 1 and must use the new value.
    task swizzle_refill_round(int round);
      logic [511:0] old_value;
      logic [511:0] new_value;
      int start;
      wait_quiet();
      old_value = swizzle_descriptor(1'(round % 2), 16, 4);
      new_value = swizzle_descriptor(1'(round % 2 == 0), $urandom_range(8, 12), 2);
      new_value[440:439] = old_value[440:439] ^ 2'b01;
      fill_fresh(44, old_value);
      fill_fresh(45, swizzle_descriptor(1'(round % 2 == 0), 16, 8));
      wait_fill();

      if (round < 2) begin
        tracked_copy(13, 0, 44, 0);
        start = cycle;
        while (newest_tracked_rows() < 2 && cycle - start < 100) begin
          step();
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          tracked_copy(13, 2 + k, 45, k);
        end
        tracked_copy(13, 0, 44, 0);
      end
      fill_descriptor(44, new_value);
      wait_fill();
      if (round < 2 && (newest_tracked_rows() < 2 || newest_tracked_rows() >= 64)) begin
        fail($sformatf("bench: the box of the old descriptor had %0d of 64 requests taken at the refill",
                       newest_tracked_rows()));
      end else if (round >= 2 && newest_tracked_rows() != 0) begin
        fail("bench: the pending box of the old descriptor started before the refill");
      end

      tracked_copy(13, 1, 44, 1);
      wait_quiet();
      check_tracked($sformatf("swizzle refill round %0d", round));
    endtask

    // with no lookups the fill port takes a beat in every cycle
    task fill_rate();
      int start;
      int taken;
      wait_quiet();
      fill_percent = 100;
      taken = fill_taken_total;
      start = cycle;
      for (int k = 0; k < 16; k++) begin
        fill_descriptor(40 + k, random_descriptor());
      end
      wait_fill();
      if (fill_taken_total - taken != 32 || fill_taken_cycle - start > 33) begin
        fail($sformatf("32 fill beats took until cycle %0d after the first was offered",
                       fill_taken_cycle - start));
      end
    endtask

    // A copy is issued in the very cycle in which a beat of its own
    // descriptor is taken, which must not use that beat. The first beat of
    // a refill leaves the old descriptor whole, and the second leaves it
    // invalid.
    task test_fill_race();
      logic [511:0] value;
      int start;
      start_up();
      for (int g = 0; g < 8; g++) begin
        set_group(14, g, random_group(g + 90));
      end
      for (int i = 0; i < 16; i++) begin
        fill_descriptor(i, short_descriptor());
        wait_fill();
        value = short_descriptor();
        for (int beat = 0; beat < 2; beat++) begin
          wait_quiet(200);
          fill_auto = 1'b0;
          start = cycle;
          while (!fill_ready && cycle - start < 100) begin
            step();
          end
          next_fill_valid = 1'b1;
          next_fill_index = 6'(i);
          next_fill_half = 1'(beat ^ i);
          next_fill_data = next_fill_half ? value[511:256] : value[255:0];
          fill_taken_cycle = -1;
          copy(14, i % 8, i);
          next_fill_valid = 1'b0;
          fill_auto = 1'b1;
          if (fill_taken_cycle != cycle - 1) begin
            fail($sformatf("beat %0d of descriptor %0d not taken beside its copy", beat, i));
          end
        end
      end
      wait_quiet(200);
      read_status();

      swizzle_fill_race();
    endtask

    // The same race with a refill that flips swizzle_off, so the bit must come
    // from the beat taken in the copy's own cycle. Either half can be the
    // second beat.
    task swizzle_fill_race();
      set_swizzle_groups(14);
      for (int i = 0; i < 8; i++) begin
        swizzle_fill_race_one(24 + i, i / 2 % 2 == 1, i % 2 == 1);
      end
      wait_quiet(400);
      config_packet(CLEAR_ERROR);
      read_status(0);
    endtask

    task swizzle_fill_race_one(int index, bit first_half, bit swizzle_off);
      logic [511:0] value;
      wait_quiet(400);
      fill_fresh(index, swizzle_descriptor(swizzle_off, 8, 1));
      wait_fill();
      value = swizzle_descriptor(!swizzle_off, 8, 1);
      race_beat(index, first_half, first_half ? value[511:256] : value[255:0], 1'b0);
      race_beat(index, !first_half, first_half ? value[255:0] : value[511:256], 1'b1);
      wait_quiet(400);
      check_tracked($sformatf("swizzle fill race on descriptor %0d", index));
    endtask

    // The copy beside the first beat is rejected, and the one beside the
    // second is tracked.
    task race_beat(int index, bit half, logic [255:0] data, bit second);
      int start;
      wait_quiet(400);
      fill_auto = 1'b0;
      start = cycle;
      while (!fill_ready && cycle - start < 100) begin
        step();
      end
      next_fill_valid = 1'b1;
      next_fill_index = 6'(index);
      next_fill_half = half;
      next_fill_data = data;
      fill_taken_cycle = -1;
      if (second) begin
        tracked_copy(14, index % 8, index, -1);
      end else begin
        copy(14, index % 8, index);
      end
      next_fill_valid = 1'b0;
      fill_auto = 1'b1;
      if (fill_taken_cycle != cycle - 1) begin
        fail($sformatf("beat of descriptor %0d not taken beside its copy", index));
      end
    endtask

    // Fill beats against a lookup in almost every cycle, which keeps the
    // fill buffer from draining, with copies of what was just filled.
    task fill_under_lookups();
      int target;
      int start;
      for (int g = 0; g < 8; g++) begin
        set_group(13, g, random_group(g + 80));
      end
      for (int round = 0; round < 3; round++) begin
        wait_quiet();
        for (int i = 0; i < 16; i++) begin
          fill_descriptor(32 + i, short_descriptor());
        end
        fill_percent = 100 - 30 * round;
        start = cycle;
        while (fill_queue.size() > 0 && cycle - start < 3000) begin
          target = 32 + $urandom_range(15);
          if (!desc_valid[target] || $urandom_range(2) == 0 || fill_valid && fill_index == target ||
              fill_queue.size() > 0 && fill_queue[0].index == target) begin
            target = 63;
          end
          if (!credit_ignore && sched_count > 0) begin
            copy(13, $urandom_range(7), target);
          end else begin
            step();
          end
        end
        fill_percent = 100;
        wait_fill();
        wait_quiet();
        for (int i = 0; i < 16; i++) begin
          copy(13, i % 8, 32 + i);
        end
      end
      wait_quiet();
      config_packet(CLEAR_ERROR);
    endtask

    task test_trst_stopped();
      for (int test_bit = 0; test_bit < 2; test_bit++) begin
        trst_stopped_pass(1'(test_bit));
      end
    endtask

    // A BIST_CTRL scan with the run bit is left in Exit1-DR when tck parks,
    // and trst_n falls while it is parked. The first tck edges after the
    // restart must not reach Update-DR.
    task trst_stopped_pass(bit test_bit);
      logic [63:0] value;
      int warp;
      warp = 6 + test_bit;

      // pending scan
      tck_running = 1'b1;
      tap_reset();
      tap_instruction(IR_BIST_CTRL);
      tap_scan_to_exit(13, 64'({test_bit, 1'b0, 10'h0FF, 1'b1}));

      // park tck low, then trst_n
      tck_running = 1'b0;
      idle(20);
      -> trst_assert;
      idle(4);

      // traffic with the TAP held in reset
      reset_pulse(10, 1'b0);
      engine_up();
      for (int k = 0; k < 8; k++) begin
        fill_descriptor(k, random_descriptor());
      end
      wait_fill();
      for (int g = 0; g < 8; g++) begin
        set_group(warp, g, random_group(8 * test_bit + g));
      end
      for (int k = 0; k < 8; k++) begin
        copy(warp, k, k);
      end
      wait_quiet();
      idle(8);

      // The first edge after the restart already sees trst_n low, so five
      // queued low edges give six.
      fill_held_open = 1'b1;
      tck_running = 1'b1;
      tap_reset(1'b1, 5);

      // A register-file run of March C- would be over long before this.
      idle(4000);
      tap_instruction(IR_BIST_STATUS);
      tap_data(11, 64'h0, value);
      if (value[0] !== 1'b0) begin
        fail($sformatf("test bit %0d: BIST done is set after trst_n with a parked tck (status %b)", test_bit,
                       value[10:0]));
      end
      tap_instruction(IR_BIST_CTRL);
      tap_data(13, 64'h0, value);
      if (value[12:0] !== 13'h0) begin
        fail($sformatf("test bit %0d: BIST_CTRL reads %b after trst_n, expected 0", test_bit, value[12:0]));
      end

      // pairs written under the TAP reset
      for (int p = 0; p < 32; p += 2) begin
        operand_read(warp, p, p + 1);
      end
      idle(8);
      fill_held_open = 1'b0;

      // copies after the TAP reset
      for (int k = 0; k < 8; k++) begin
        copy(warp, 7 - k, k);
      end
      wait_quiet();
      if (sched_count != CREDITS) begin
        fail($sformatf("test bit %0d: %0d credits after the copies, expected 8", test_bit, sched_count));
      end
      $display("trst_stopped: pass with test bit %0d done", test_bit);
    endtask

    // rst_n is low from time 0, and the fill clamp must be closed once the
    // synchronized reset acts, from the third cycle.
    task test_fill_reset();
      while (cycle < 24) begin
        if (cycle >= 2 && fill_ready !== 1'b0) begin
          fail($sformatf("fill_ready is %b at power-up with rst_n low", fill_ready));
        end
        step();
      end
      start_up();
      for (int round = 0; round < 3; round++) begin
        fill_reset_round(round, 3 + 2 * round);
      end
    endtask

    // rst_n falls in cycle a with a fresh beat offered in every cycle. From
    // cycle a + 2 to one cycle past the first high cycle the synchronized
    // reset acts, and no beat may be taken.
    task fill_reset_round(int round, int low_cycles);
      int first_low;
      int first_high;
      int serial;
      beat_t beat;
      logic [511:0] descriptor;

      wait_quiet();
      idle(8);
      fill_auto = 1'b0;
      serial = 0;
      first_low = cycle + 3;
      first_high = first_low + low_cycles;
      while (cycle < first_high + 6) begin
        if (cycle < first_low && fill_ready !== 1'b1) begin
          fail($sformatf("round %0d: fill_ready low before the reset, with the copy engine idle", round));
        end
        if (cycle >= first_low + 2 && cycle <= first_high + 1 && fill_ready !== 1'b0) begin
          fail($sformatf("round %0d: fill_ready high %0d cycles after rst_n fell", round, cycle - first_low));
        end
        if (cycle == first_low) begin
          next_rst_n = 1'b0;
          config_model = CONFIG_AFTER_RESET;
          error_model = 1'b0;
          sched_count = 0;
          credit_ignore = 1'b1;
        end
        if (cycle == first_high) begin
          next_rst_n = 1'b1;
        end
        next_fill_valid = 1'b1;
        next_fill_index = 6'(40 + serial % 16);
        next_fill_half = 1'(serial / 16);
        next_fill_data = {8{$urandom}};
        serial++;
        step();
      end
      next_fill_valid = 1'b0;
      fill_auto = 1'b1;

      // power-up sequence, with the high half of descriptor 50 held on the port
      config_packet(SET_CLOCK);
      idle(4);
      config_packet(CLEAR_ISOLATION);
      descriptor = random_descriptor();
      beat.index = 6'd50;
      beat.half = 1'b1;
      beat.data = descriptor[511:256];
      hold_fill(beat);
      idle(3);
      clear_tc_reset_with_fill();
      idle(30);
      if (sched_count != CREDITS) begin
        fail($sformatf("round %0d: %0d credits after the bring-up, expected 8", round, sched_count));
      end

      // refill, and copies of the beat taken first
      beat.half = 1'b0;
      beat.data = descriptor[255:0];
      fill_queue.push_back(beat);
      for (int k = 0; k < 4; k++) begin
        fill_descriptor(k, random_descriptor());
      end
      wait_fill();
      for (int g = 0; g < 8; g++) begin
        set_group(11, g, random_group(16 * round + g));
      end
      copy(11, round, 50);
      for (int k = 0; k < 4; k++) begin
        copy(11, 4 + k, k);
      end
      wait_quiet();
      read_status(0);
      $display("fill_reset: round %0d with rst_n low for %0d cycles done", round, low_cycles);
    endtask

    // a tck edge with trst_n held low, where tap_tdo must read 0
    task tap_held(bit tms_value);
      bit value;
      tap_requests.push_back('{reset: 1'b1, tms: tms_value, tdi: 1'b0, sample: 1'b1});
      -> drive_update;
      wait (tap_samples.size() > 0);
      value = tap_samples.pop_front();
      if (value !== 1'b0) begin
        fail("tap_tdo not 0 with trst_n low");
      end
    endtask

    // trst_n must clear tap_tdo with no tck edge, so the bit shifted out
    // last is parked on the pin first.
    task test_trst_tdo();
      tck_running = 1'b1;
      tap_reset();

      // IDCODE bit 0 on the pin, tck parked low
      tap_step(1'b1);
      tap_step(1'b0);
      tap_step(1'b0);
      tck_running = 1'b0;
      idle(20);
      if (tck !== 1'b0 || tap_tdo !== 1'b1) begin
        fail($sformatf("tck %b and tap_tdo %b in Shift-DR under IDCODE, expected a parked tck and 1", tck, tap_tdo));
      end

      // trst_n with tck parked
      -> trst_assert;
      idle(2);
      for (int k = 0; k < 60; k++) begin
        if (tap_tdo !== 1'b0) begin
          fail($sformatf("tap_tdo is %b %0d cycles after trst_n fell with tck parked", tap_tdo, k + 2));
          break;
        end
        step();
      end
      if (tck !== 1'b0) begin
        fail("tck did not stay parked");
      end

      // restart
      tck_running = 1'b1;
      tap_reset(1'b1, 5);
      check_idcode();
      $display("trst_tdo: reset with tck parked and restart done");
    endtask

    // From Test-Logic-Reset no single tms sequence separates a TAP that
    // follows the second edge after the release from one that follows the
    // fourth: tms 1 on the third edge leaves a late TAP in step, tms 0 there
    // leaves an early one in step. So trst_n is released twice, and each
    // release is followed by an IDCODE scan that only the correct TAP reaches.
    task test_trst_release();
      tck_running = 1'b1;
      tap_reset();

      // Catches a TAP that follows from the second edge (or the first). tms
      // is 0, 0, 1, 0 on edges 1 to 4, so the correct TAP sits in
      // Test-Logic-Reset until edge 4 takes it to Run-Test/Idle. An early one
      // is in Capture-DR after edge 4, and the scan's 1, 0, 0 leave it in
      // Pause-DR, which shifts nothing out.
      repeat (4) tap_held(1'b1);
      tap_step(1'b0);
      tap_step(1'b0);
      tap_step(1'b1);
      tap_step(1'b0);
      check_idcode();

      // Catches a TAP that follows from the fourth edge. tms is 1, 1, 0 on
      // edges 1 to 3, so the correct TAP is in Run-Test/Idle after edge 3.
      // A late one is still in Test-Logic-Reset, the scan's 1 keeps it
      // there, and 0, 0 leave it in Run-Test/Idle for the whole shift.
      repeat (4) tap_held(1'b0);
      tap_step(1'b1);
      tap_step(1'b1);
      tap_step(1'b0);
      check_idcode();
      $display("trst_release: both releases done");
    endtask

    // The run bit falls at once with trst_n, but the mask must hold until
    // the next tck edge, so a start already in the clk synchronizer runs
    // with it. Without the test bit the descriptor macro must report fail.
    task test_trst_start();
      real delays[5] = '{1.5, 2.0, 0.5, 2.5, 4.0};
      logic [63:0] value;

      tck_running = 1'b1;
      fork
        tap_reset();
        reset_pulse(10, 1'b0);
      join

      foreach (delays[d]) begin
        // clear done, keep the copy engine down
        reset_pulse(10, 1'b0);
        tap_reset();
        bist_control(10'h100, 1'b0, 1'b0, 1'b0);

        // trst_n shortly after the edge that leaves Update-DR, where the run bit rises
        tap_instruction(IR_BIST_CTRL);
        tap_scan_to_exit(13, 64'({1'b0, 1'b0, 10'h100, 1'b1}));
        tap_step(1'b1);
        tap_step(1'b0);
        #(delays[d] * period_ns);
        -> trst_assert;
        forget_registers();

        // restarted TAP, then the status once a run is surely over
        tap_reset();
        idle(4000);
        tap_instruction(IR_BIST_STATUS);
        tap_data(11, 64'h0, value);
        if (value[0] === 1'b1 && value[10:1] !== 10'h100) begin
          fail($sformatf("trst_n %.1f clk periods after the run start: done with fail bits %b, expected 0100000000",
                         delays[d], value[10:1]));
        end
        $display("trst_start: trst_n %.1f clk periods after Update-DR gives done %b, fail bits %b", delays[d],
                 value[0], value[10:1]);
      end
    endtask

  endclass

  stimulus driver = new();

  // main
  initial begin
    int limit_us;
    string names[$];
    int from;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("vectors=%s", vector_folder));
    void'($value$plusargs("fault_rf=%s", rf_fault_site));
    void'($value$plusargs("fault_rf_bit=%d", rf_fault_bit));
    void'($value$plusargs("fault_desc=%s", desc_fault_site));
    void'($value$plusargs("fault_desc_bit=%d", desc_fault_bit));
    for (int w = 0; w < 16; w++) begin
      for (int p = 0; p < 32; p++) begin
        rf_known[w][p] = 2'b00;
        rf_value[w][p] = '0;
      end
    end
    desc_clear();
    limit_us = 400;

    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
        finish_run();
      end
    join_none

    // a run may name several tests, separated by commas, which run in turn
    from = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(from, k - 1));
        from = k + 1;
      end
    end

    @(negedge clk);
    foreach (names[n]) begin
      case (names[n])
        "workload": driver.test_workload();
        "first_request": driver.test_first_request();
        "pipe": driver.test_pipe();
        "copy_model": driver.test_copy_model();
        "bounds": driver.test_bounds();
        "backpressure": driver.test_backpressure();
        "resets": driver.test_resets();
        "power": driver.test_power();
        "mbist": driver.test_mbist();
        "credits": driver.test_credits();
        "refill": driver.test_refill();
        "fill_race": driver.test_fill_race();
        "trst_stopped": driver.test_trst_stopped();
        "fill_reset": driver.test_fill_reset();
        "trst_tdo": driver.test_trst_tdo();
        "trst_release": driver.test_trst_release();
        "trst_start": driver.test_trst_start();
        default: fail($sformatf("unknown test %s", names[n]));
      endcase
      $display("test %s: %0d boxes, %0d rejected copies, %0d requests, %0d credit pulses, %0d cycles",
               names[n], box_count, rejected_count, taken_total, credit_pulses, cycle);
    end
    finish_run();
  end

endmodule
