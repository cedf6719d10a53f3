`timescale 1ns/1ps

module isolation_tb;

  localparam logic [4:0] OP_MUL = 5'd14;
  localparam logic [4:0] OP_MULS = 5'd15;
  localparam logic [4:0] OP_MOVI = 5'd13;
  localparam logic [4:0] OP_OPRD = 5'd16;
  localparam logic [4:0] OP_CONFIG = 5'd18;
  localparam logic [4:0] OP_RDSTAT = 5'd19;
  localparam logic [7:0] STATUS_TAG = 8'hff;
  localparam int WARPS = 4;
  localparam int TRAFFIC = 600;
  localparam int SHOWN = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         iss_valid = 1'b0;
  logic [3:0]   iss_warp = '0;
  logic [4:0]   iss_opcode = '0;
  logic [4:0]   iss_dst = '0;
  logic [1:0]   iss_dst_mask = '0;
  logic [4:0]   iss_src_a = '0;
  logic [4:0]   iss_src_b = '0;
  logic [31:0]  iss_imm = '0;
  logic [7:0]   iss_tag = '0;
  logic         iss_credit;
  logic         opnd_valid;
  logic [3:0]   opnd_warp;
  logic [7:0]   opnd_tag;
  logic [127:0] opnd_data;
  logic         req0_valid;
  logic [111:0] req0_data;
  logic         req0_ready = 1'b0;
  logic         req1_valid;
  logic [111:0] req1_data;
  logic         req1_ready = 1'b0;
  logic         fill_valid = 1'b0;
  logic [5:0]   fill_index = '0;
  logic         fill_half = 1'b0;
  logic [255:0] fill_data = '0;
  logic         fill_ready;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [29:0]  scan_in = '0;
  logic [29:0]  scan_out;

  flores_udp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .iss_valid    (iss_valid),
    .iss_warp     (iss_warp),
    .iss_opcode   (iss_opcode),
    .iss_dst      (iss_dst),
    .iss_dst_mask (iss_dst_mask),
    .iss_src_a    (iss_src_a),
    .iss_src_b    (iss_src_b),
    .iss_imm      (iss_imm),
    .iss_tag      (iss_tag),
    .iss_credit   (iss_credit),
    .opnd_valid   (opnd_valid),
    .opnd_warp    (opnd_warp),
    .opnd_tag     (opnd_tag),
    .opnd_data    (opnd_data),
    .req0_valid   (req0_valid),
    .req0_data    (req0_data),
    .req0_ready   (req0_ready),
    .req1_valid   (req1_valid),
    .req1_data    (req1_data),
    .req1_ready   (req1_ready),
    .fill_valid   (fill_valid),
    .fill_index   (fill_index),
    .fill_half    (fill_half),
    .fill_data    (fill_data),
    .fill_ready   (fill_ready),
    .tck          (tck),
    .trst_n       (trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // scan pattern, flop and clamp vectors, written by the check script
  `include "isolation_watch.svh"

  localparam int OUTPUT_BITS = 1 + 1 + 4 + 8 + 128 + 1 + 112 + 1 + 112 + 1 + 1 + 30;

  int seed = 11;
  int failures = 0;
  int unknown_values = 0;
  int unknown_signals = 0;
  int cycles = 0;
  int traffic_cycles = 0;
  int loaded = 0;
  int held = 0;
  int operations = 0;
  int multiplies = 0;
  int back_to_back = 0;
  int operand_reads = 0;
  int status_reads = 0;
  int isolated_reads = 0;
  int reset_off_reads = 0;
  int clock_on_reads = 0;
  int config_packets = 0;
  int requests_ready = 0;
  int fill_offers = 0;
  bit watching = 1'b0;
  bit in_traffic = 1'b0;
  bit clock_running = 1'b0;
  bit partition_seen = 1'b0;
  bit clamp_seen [CLAMPS];
  bit flop_seen [FLOPS];
  bit output_seen [12];

  function automatic void complain(string text);
    failures++;
    if (failures <= SHOWN) begin
      $display("fail: %s", text);
    end
  endfunction

  // each signal is named once, at the first cycle in which it is unknown
  function automatic void unknown(bit first, string text);
    unknown_values++;
    if (first) begin
      unknown_signals++;
      complain(text);
    end
  endfunction

  function automatic void check_output(int index, string name, logic [127:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknown(!output_seen[index], $sformatf("cycle %0d: output %s[%0d] is %b", cycles, name, i, value[i]));
        output_seen[index] = 1'b1;
        return;
      end
    end
  endfunction

  // functional clock, started after the scan load, which drives clk at the 10 ns shift period
  always begin
    wait (clock_running);
    #0.588 clk = ~clk;
  end

  always #10 tck = ~tck;

  // checks in every functional cycle
  always @(negedge clk) begin
    if (watching) begin
      cycles++;
      traffic_cycles += in_traffic;

      if (partition_outputs !== {PARTITION_OUTPUTS{1'bx}} && !partition_seen) begin
        complain($sformatf("cycle %0d: an output of udp_copy is not unknown, so VDD_TC is not modeled off", cycles));
        partition_seen = 1'b1;
      end

      if ($isunknown(clamp_outputs)) begin
        for (int i = 0; i < CLAMPS; i++) begin
          if ($isunknown(clamp_outputs[i])) begin
            unknown(!clamp_seen[i], $sformatf("cycle %0d: clamp %s output is %b", cycles, clamp_names[i],
                                              clamp_outputs[i]));
            clamp_seen[i] = 1'b1;
          end
        end
      end

      if ($isunknown(always_on_flops)) begin
        for (int i = 0; i < FLOPS; i++) begin
          if ($isunknown(always_on_flops[i])) begin
            unknown(!flop_seen[i], $sformatf("cycle %0d: always-on flop %s is %b", cycles, flop_names[i],
                                             always_on_flops[i]));
            flop_seen[i] = 1'b1;
          end
        end
      end

      // Outputs are tested one at a time, because Icarus reads stale bits above the width of a
      // concatenation passed to $isunknown.
      check_output(0, "iss_credit", iss_credit, 1);
      check_output(1, "opnd_valid", opnd_valid, 1);
      check_output(2, "opnd_warp", opnd_warp, 4);
      check_output(3, "opnd_tag", opnd_tag, 8);
      check_output(4, "opnd_data", opnd_data, 128);
      check_output(5, "req0_valid", req0_valid, 1);
      check_output(6, "req0_data", req0_data, 112);
      check_output(7, "req1_valid", req1_valid, 1);
      check_output(8, "req1_data", req1_data, 112);
      check_output(9, "fill_ready", fill_ready, 1);
      check_output(10, "tap_tdo", tap_tdo, 1);
      check_output(11, "scan_out", scan_out, 30);

      if (opnd_valid === 1'b1 && opnd_tag == STATUS_TAG) begin
        status_reads++;
        isolated_reads += opnd_data[0] === 1'b1;
        reset_off_reads += opnd_data[1] === 1'b0;
        clock_on_reads += opnd_data[2] === 1'b1;
        if (opnd_data[0] !== 1'b1) begin
          complain($sformatf("cycle %0d: the status word shows isolation off", cycles));
        end
      end
    end
  end

  // request ready and fill beats on their own
  always @(negedge clk) begin
    if (in_traffic) begin
      req0_ready = $random(seed);
      req1_ready = $random(seed);
      fill_valid = $random(seed);
      fill_index = $random(seed);
      fill_half = $random(seed);
      for (int k = 0; k < 8; k++) begin
        fill_data[32*k +: 32] = $random(seed);
      end
      requests_ready += req0_ready + req1_ready;
      fill_offers += fill_valid;
    end
  end

  task automatic issue(logic [4:0] opcode, logic [3:0] warp, logic [4:0] dst, logic [1:0] mask, logic [4:0] src_a,
                       logic [4:0] src_b, logic [31:0] imm, logic [7:0] tag);
    iss_valid = 1'b1;
    iss_opcode = opcode;
    iss_warp = warp;
    iss_dst = dst;
    iss_dst_mask = mask;
    iss_src_a = src_a;
    iss_src_b = src_b;
    iss_imm = imm;
    iss_tag = tag;
    operations++;
    @(negedge clk);
    iss_valid = 1'b0;
  endtask

  function automatic logic [3:0] any_warp();
    return 4'($unsigned($random(seed)) % WARPS);
  endfunction

  initial begin
    int choice;
    int length;
    logic [3:0] warp;
    logic [4:0] pair;
    logic [6:0] bits;

    // scan load of chains 0 to 9, with VDD_TC already off
    for (int n = 0; n < SHIFTS; n++) begin
      scan_in[9:0] = scan_pattern[n];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    #1;

    // flops off the chains are held by trst_n, which is low
    for (int i = 0; i < FLOPS; i++) begin
      if (loaded_value[i] === 1'bx) begin
        if ($isunknown(always_on_flops[i])) begin
          complain($sformatf("%s is %b with trst_n low", flop_names[i], always_on_flops[i]));
        end else begin
          held++;
        end
      end else if (always_on_flops[i] === loaded_value[i]) begin
        loaded++;
      end else if ($isunknown(always_on_flops[i])) begin
        complain($sformatf("%s is %b after the scan load, not loaded", flop_names[i], always_on_flops[i]));
      end else begin
        complain($sformatf("%s holds %b after the scan load where %b was shifted in", flop_names[i],
                           always_on_flops[i], loaded_value[i]));
      end
    end
    $display("info: %0d of %0d always-on flops loaded by %0d shifts, %0d held by trst_n", loaded, FLOPS, SHIFTS,
             held);

    // leave test mode with the pattern's reset and isolation in force
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clock_running = 1'b1;
    @(posedge clk);
    watching = 1'b1;

    repeat (64) @(negedge clk);
    trst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // every pair that the traffic reads is written first
    for (int w = 0; w < WARPS; w++) begin
      for (int p = 0; p < 32; p++) begin
        issue(OP_MOVI, 4'(w), 5'(p), 2'b11, 5'd0, 5'd0, $random(seed), 8'd0);
      end
    end

    // uniform traffic with ready and fill toggling, and configuration packets that never clear isolation
    in_traffic = 1'b1;
    operations = 0;
    for (int n = 0; n < TRAFFIC; n++) begin
      choice = $unsigned($random(seed)) % 20;
      warp = any_warp();
      if (choice < 7) begin
        issue(5'(1 + $unsigned($random(seed)) % 13), warp, $random(seed), $random(seed), $random(seed), $random(seed),
              $random(seed), 8'd0);
      end else if (choice < 11) begin
        pair = $random(seed);
        length = 2 + $unsigned($random(seed)) % 3;
        for (int k = 0; k < length; k++) begin
          issue($random(seed) & 1 ? OP_MULS : OP_MUL, warp, 5'(pair + k + 1), 2'b11, 5'(pair + k), $random(seed),
                32'd0, 8'd0);
          multiplies++;
        end
        back_to_back += length - 1;
        issue(OP_OPRD, warp, 5'd0, 2'b00, 5'(pair + length), 5'(pair), 32'd0, 8'($unsigned($random(seed)) % 255));
        operand_reads++;
      end else if (choice < 14) begin
        issue(OP_OPRD, warp, 5'd0, 2'b00, $random(seed), $random(seed), 32'd0, 8'($unsigned($random(seed)) % 255));
        operand_reads++;
      end else if (choice < 15) begin
        issue(OP_RDSTAT, warp, 5'd0, 2'b00, 5'd0, 5'd0, 32'd0, STATUS_TAG);
      end else if (choice < 17) begin
        bits = $random(seed);
        bits[1] = 1'b0;
        issue(OP_CONFIG, 4'd0, 5'd0, 2'b00, 5'd0, 5'd0, {25'd0, bits}, 8'd0);
        config_packets++;
      end else begin
        @(negedge clk);
      end
    end
    in_traffic = 1'b0;
    issue(OP_RDSTAT, 4'd0, 5'd0, 2'b00, 5'd0, 5'd0, 32'd0, STATUS_TAG);
    repeat (10) @(negedge clk);
    watching = 1'b0;

    $display("info: %0d always-on flops, %0d clamp outputs and %0d output bits watched in each of %0d cycles", FLOPS,
             CLAMPS, OUTPUT_BITS, cycles);
    $display("info: %0d udp_copy outputs held unknown throughout", PARTITION_OUTPUTS);
    $display("info: %0d traffic cycles: %0d operations, %0d multiplies (%0d back to back), %0d operand reads",
             traffic_cycles, operations, multiplies, back_to_back, operand_reads);
    $display("info: %0d ready cycles on the request ports, %0d fill beats offered", requests_ready, fill_offers);
    $display("info: %0d configuration packets", config_packets);
    $display("info: %0d status reads, %0d with isolation on, %0d with tc_reset off, %0d with the clock bit on",
             status_reads, isolated_reads, reset_off_reads, clock_on_reads);
    if (status_reads == 0) begin
      complain("no status word was read");
    end
    if (failures == 0) begin
      $display("CHECK PASS");
    end else begin
      if (unknown_signals > 0) begin
        $display("fail: %0d signals unknown, %0d unknown values in all", unknown_signals, unknown_values);
      end
      $display("CHECK FAIL");
    end
    $finish(0);
  end

endmodule
