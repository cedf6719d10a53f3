`timescale 1ns/1ps

module isolation_tb;

  localparam logic [4:0] OP_MOVI = 5'd13;
  localparam logic [4:0] OP_OPRD = 5'd16;
  localparam logic [4:0] OP_CONFIG = 5'd18;
  localparam logic [4:0] OP_RDSTAT = 5'd19;
  localparam logic [7:0] STATUS_TAG = 8'hff;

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
  logic         req0_ready = 1'b0;
  logic         req1_ready = 1'b0;
  logic         fill_valid = 1'b0;
  logic [5:0]   fill_index = '0;
  logic         fill_half = 1'b0;
  logic [255:0] fill_data = '0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic [29:0]  scan_in = '0;

  // copy outputs unknown in dut, 0 in reference
  logic         dut_iss_credit, reference_iss_credit;
  logic         dut_opnd_valid, reference_opnd_valid;
  logic [3:0]   dut_opnd_warp, reference_opnd_warp;
  logic [7:0]   dut_opnd_tag, reference_opnd_tag;
  logic [127:0] dut_opnd_data, reference_opnd_data;
  logic         dut_req0_valid, reference_req0_valid;
  logic [111:0] dut_req0_data, reference_req0_data;
  logic         dut_req1_valid, reference_req1_valid;
  logic [111:0] dut_req1_data, reference_req1_data;
  logic         dut_fill_ready, reference_fill_ready;
  logic         dut_tap_tdo, reference_tap_tdo;
  logic [29:0]  dut_scan_out, reference_scan_out;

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
    .iss_credit   (dut_iss_credit),
    .opnd_valid   (dut_opnd_valid),
    .opnd_warp    (dut_opnd_warp),
    .opnd_tag     (dut_opnd_tag),
    .opnd_data    (dut_opnd_data),
    .req0_valid   (dut_req0_valid),
    .req0_data    (dut_req0_data),
    .req0_ready   (req0_ready),
    .req1_valid   (dut_req1_valid),
    .req1_data    (dut_req1_data),
    .req1_ready   (req1_ready),
    .fill_valid   (fill_valid),
    .fill_index   (fill_index),
    .fill_half    (fill_half),
    .fill_data    (fill_data),
    .fill_ready   (dut_fill_ready),
    .tck          (tck),
    .trst_n       (trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (dut_tap_tdo),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (dut_scan_out)
  );

  flores_udp reference (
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
    .iss_credit   (reference_iss_credit),
    .opnd_valid   (reference_opnd_valid),
    .opnd_warp    (reference_opnd_warp),
    .opnd_tag     (reference_opnd_tag),
    .opnd_data    (reference_opnd_data),
    .req0_valid   (reference_req0_valid),
    .req0_data    (reference_req0_data),
    .req0_ready   (req0_ready),
    .req1_valid   (reference_req1_valid),
    .req1_data    (reference_req1_data),
    .req1_ready   (req1_ready),
    .fill_valid   (fill_valid),
    .fill_index   (fill_index),
    .fill_half    (fill_half),
    .fill_data    (fill_data),
    .fill_ready   (reference_fill_ready),
    .tck          (tck),
    .trst_n       (trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (reference_tap_tdo),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (reference_scan_out)
  );

  // dut_flops, reference_flops and flop_names, written by the check script
  `include "always_on_flops.svh"

  always #0.588 clk = ~clk;
  always #10 tck = ~tck;

  int seed = 1;
  int failures = 0;
  int cycles = 0;
  int status_reads = 0;
  int unknown_flops = 0;
  bit checking = 1'b0;

  function automatic void complain(string text);
    failures++;
    if (failures <= 12) begin
      $display("fail: %s at %0.3f ns", text, $realtime);
    end
  endfunction

  function automatic void compare(string name, logic [255:0] dut_value, logic [255:0] reference_value);
    if ($isunknown(dut_value)) begin
      if (dut_value !== reference_value) begin
        complain($sformatf("%s is unknown with VDD_TC off", name));
      end
    end else if (dut_value !== reference_value) begin
      complain($sformatf("%s differs from the powered partition", name));
    end
  endfunction

  // outputs, flops and status each cycle
  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      compare("iss_credit", dut_iss_credit, reference_iss_credit);
      compare("opnd_valid", dut_opnd_valid, reference_opnd_valid);
      compare("opnd_warp", dut_opnd_warp, reference_opnd_warp);
      compare("opnd_tag", dut_opnd_tag, reference_opnd_tag);
      compare("opnd_data", dut_opnd_data, reference_opnd_data);
      compare("req0_valid", dut_req0_valid, reference_req0_valid);
      compare("req0_data", dut_req0_data, reference_req0_data);
      compare("req1_valid", dut_req1_valid, reference_req1_valid);
      compare("req1_data", dut_req1_data, reference_req1_data);
      compare("fill_ready", dut_fill_ready, reference_fill_ready);
      compare("tap_tdo", dut_tap_tdo, reference_tap_tdo);
      compare("scan_out", dut_scan_out, reference_scan_out);

      // Each output is tested alone, because Icarus reads stale bits above the width of a concatenation
      // passed to $isunknown and reports a known value as unknown.
      if ($isunknown(dut_iss_credit) || $isunknown(dut_opnd_valid) || $isunknown(dut_req0_valid) ||
          $isunknown(dut_req1_valid) || $isunknown(dut_fill_ready) || $isunknown(dut_tap_tdo)) begin
        complain("a control output is unknown");
      end

      if (dut_flops !== reference_flops) begin
        for (int i = 0; i < FLOPS; i++) begin
          if (dut_flops[i] !== reference_flops[i]) begin
            complain($sformatf("always-on flop pin %s is %b, and %b with the partition powered", flop_names[i],
                               dut_flops[i], reference_flops[i]));
          end
        end
      end

      if (dut_opnd_valid === 1'b1 && dut_opnd_tag == STATUS_TAG) begin
        status_reads++;
        if (dut_opnd_data[0] !== 1'b1) begin
          complain("the status word shows isolation off");
        end
      end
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
    @(negedge clk);
    iss_valid = 1'b0;
  endtask

  // fills and ready toggle on their own
  always @(negedge clk) begin
    if (checking) begin
      fill_valid = $random(seed) % 4 == 0;
      fill_index = $random(seed);
      fill_half = $random(seed);
      for (int k = 0; k < 8; k++) begin
        fill_data[32*k +: 32] = $random(seed);
      end
      req0_ready = $random(seed);
      req1_ready = $random(seed);
    end
  end

  initial begin
    int choice;
    logic [6:0] bits;

    repeat (4) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    checking = 1'b1;

    // every pair that the traffic reads is written first
    for (int warp = 0; warp < 2; warp++) begin
      for (int pair = 0; pair < 32; pair++) begin
        issue(OP_MOVI, 4'(warp), 5'(pair), 2'b11, 5'd0, 5'd0, $random(seed), 8'd0);
      end
    end

    // uniform traffic, and configuration packets that never clear isolation
    for (int n = 0; n < 600; n++) begin
      choice = $unsigned($random(seed)) % 20;
      if (choice < 12) begin
        issue(5'(1 + $unsigned($random(seed)) % 15), 4'($unsigned($random(seed)) % 2), $random(seed), $random(seed), $random(seed),
              $random(seed), $random(seed), $random(seed));
      end else if (choice < 14) begin
        issue(OP_OPRD, 4'($unsigned($random(seed)) % 2), 5'd0, 2'b00, $random(seed), $random(seed), 32'd0,
              8'($unsigned($random(seed)) % 255));
      end else if (choice < 16) begin
        issue(OP_RDSTAT, 4'($unsigned($random(seed)) % 2), 5'd0, 2'b00, 5'd0, 5'd0, 32'd0, STATUS_TAG);
      end else if (choice < 18) begin
        bits = $random(seed);
        bits[1] = 1'b0;
        issue(OP_CONFIG, 4'd0, 5'd0, 2'b00, 5'd0, 5'd0, {25'd0, bits}, 8'd0);
      end else begin
        @(negedge clk);
      end
    end

    repeat (10) @(negedge clk);
    checking = 1'b0;

    for (int i = 0; i < FLOPS; i++) begin
      if ($isunknown(dut_flops[i])) begin
        unknown_flops++;
        if ($test$plusargs("list_unknown")) begin
          $display("info: never loaded %s", flop_names[i]);
        end
      end
    end
    $display("info: %0d cycles, %0d status reads, %0d always-on flops compared", cycles, status_reads, FLOPS);
    $display("info: %0d flops never loaded, unknown in both runs", unknown_flops);
    if (status_reads == 0) begin
      complain("no status word was read");
    end
    if (failures == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("fail: %0d mismatches in all", failures);
      $display("CHECK FAIL");
    end
    $finish(0);
  end

endmodule
