module udp_start_address (
  input  logic              clk,
  input  logic              tc_reset,
  input  logic              scan_en,
  input  logic              cmd_valid,
  input  logic [3:0]        cmd_warp,
  input  logic [255:0]      cmd_operands,
  input  logic              descriptor_valid,
  input  logic [56:4]       base,
  input  logic [4:0][31:0]  extent,
  input  logic [4:1][35:0]  stride,
  input  logic [6:0]        box_last0,
  input  logic [4:1][7:0]   box_last,
  input  logic [1:0]        element_size,
  input  logic              swizzle_off,
  output logic              box_valid,
  output logic              box_accepted,
  output logic [56:0]       box_address,
  output logic [17:4]       box_smem,
  output logic              box_swizzle_off,
  output logic [4:1][35:0]  box_stride,
  output logic [4:1][7:0]   box_last_index,
  output logic [4:1][8:0]   box_lo,
  output logic [4:1][8:0]   box_hi,
  output logic [6:0]        box_first,
  output logic [6:0]        box_last_byte,
  output logic              box_empty,
  output logic [17:3]       box_barrier,
  output logic [1:0]        box_op,
  output logic [3:0]        box_warp
);

  localparam int PRODUCT_BITS = 53;
  localparam int PRODUCT_ROWS = 17;
  localparam int SUM_ROWS = 10;

  // carry-save reduction, one level of 3:2 counters per pass
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int PRODUCT_LEVELS = levels_to_two(PRODUCT_ROWS);
  localparam int SUM_LEVELS = levels_to_two(SUM_ROWS);

  // command register
  logic              command_valid;
  logic              command_accepted;
  logic              command_gclk;
  logic [17:4]       command_smem;
  logic [17:3]       command_barrier;
  logic [4:0][31:0]  command_coord;
  logic [1:0]        command_op;
  logic [3:0]        command_warp;

  always_ff @(posedge clk) begin
    if (tc_reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  udp_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (command_gclk)
  );

  always_ff @(posedge command_gclk) begin
    command_smem <= cmd_operands[17:4];
    command_barrier <= cmd_operands[49:35];
    for (int d = 0; d < 5; d++) begin
      command_coord[d] <= cmd_operands[64 + 32 * d +: 32];
    end
    command_op <= cmd_operands[225:224];
    command_warp <= cmd_warp;
  end

  assign command_accepted = command_valid & descriptor_valid;

  // stage 1: radix-4 Booth partial products to carry-save form
  // every row carries its sign as an inverted top bit instead of a sign
  // extension, and the last row holds the negation bits and the constant that
  // makes up for the inverted signs.
  function automatic logic [PRODUCT_BITS-1:0] sign_constant();
    logic [PRODUCT_BITS-1:0] value;
    value = '0;
    for (int k = 0; k < 16; k++) begin
      if (37 + 2 * k < PRODUCT_BITS) begin
        value = value - (PRODUCT_BITS'(1) << (37 + 2 * k));
      end
    end
    return value;
  endfunction

  localparam logic [PRODUCT_BITS-1:0] SIGN_CONSTANT = sign_constant();

  logic [4:1][PRODUCT_BITS-1:0] product_sum;
  logic [4:1][PRODUCT_BITS-1:0] product_carry;

  for (genvar d = 1; d < 5; d++) begin : g_product
    logic [32:0] coord;

    assign coord = {command_coord[d], 1'b0};

    always_comb begin
      logic [PRODUCT_BITS-1:0] rows [PRODUCT_ROWS];
      logic [PRODUCT_BITS-1:0] next [PRODUCT_ROWS];
      logic [PRODUCT_BITS-1:0] negate;
      int count;

      negate = SIGN_CONSTANT;
      for (int k = 0; k < 16; k++) begin
        logic [2:0]  digit;
        logic        one;
        logic        two;
        logic [36:0] magnitude;

        digit = coord[2 * k +: 3];
        one = digit[1] ^ digit[0];
        two = (digit == 3'b100) | (digit == 3'b011);
        magnitude = one ? {1'b0, stride[d]} : two ? {stride[d], 1'b0} : '0;
        rows[k] = PRODUCT_BITS'({~digit[2], magnitude ^ {37{digit[2]}}}) << (2 * k);
        negate[2 * k] = digit[2];
      end
      rows[16] = negate;

      count = PRODUCT_ROWS;
      for (int level = 0; level < PRODUCT_LEVELS; level++) begin
        for (int k = 0; k < PRODUCT_ROWS; k++) begin
          next[k] = '0;
        end
        for (int g = 0; g < PRODUCT_ROWS / 3; g++) begin
          if (3 * g + 2 < count) begin
            next[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
            next[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
          end
        end
        for (int k = 0; k < 2; k++) begin
          if (3 * (count / 3) + k < count) begin
            next[2 * (count / 3) + k] = rows[3 * (count / 3) + k];
          end
        end
        rows = next;
        count = 2 * (count / 3) + count % 3;
      end

      product_sum[d] = rows[0];
      product_carry[d] = rows[1];
    end
  end

  // stage 1: element offset and bounds
  logic [34:0]      coord0_bytes;
  logic [4:0][8:0]  range_lo;
  logic [4:0][8:0]  range_hi;

  assign coord0_bytes = {{3{command_coord[0][31]}}, command_coord[0]} << element_size;

  logic [4:0][8:0]  box_size;

  assign box_size[0] = {2'b00, box_last0} + 9'd1;

  for (genvar d = 1; d < 5; d++) begin : g_box_size
    assign box_size[d] = {1'b0, box_last[d]} + 9'd1;
  end

  for (genvar d = 0; d < 5; d++) begin : g_bounds
    logic [32:0] below;
    logic [33:0] above;

    assign below = -{command_coord[d][31], command_coord[d]};
    assign above = {2'b00, extent[d]} - {{2{command_coord[d][31]}}, command_coord[d]};

    always_comb begin
      if (!command_coord[d][31]) begin
        range_lo[d] = 9'd0;
      end else if (below >= 33'(box_size[d])) begin
        range_lo[d] = box_size[d];
      end else begin
        range_lo[d] = below[8:0];
      end

      if (above[33] || above == 34'd0) begin
        range_hi[d] = 9'd0;
      end else if (above >= 34'(box_size[d])) begin
        range_hi[d] = box_size[d];
      end else begin
        range_hi[d] = above[8:0];
      end
    end
  end

  // stage 1 register
  logic                         stage1_valid;
  logic                         stage1_accepted;
  logic                         stage1_gclk;
  logic [4:1][PRODUCT_BITS-1:0] stage1_sum;
  logic [4:1][PRODUCT_BITS-1:0] stage1_carry;
  logic [56:4]                  stage1_base;
  logic [34:0]                  stage1_coord0;
  logic [4:0][8:0]              stage1_lo;
  logic [4:0][8:0]              stage1_hi;
  logic [1:0]                   stage1_element_size;
  logic [4:1][35:0]             stage1_stride;
  logic [4:1][7:0]              stage1_box_last;
  logic [17:4]                  stage1_smem;
  logic                         stage1_swizzle_off;
  logic [17:3]                  stage1_barrier;
  logic [1:0]                   stage1_op;
  logic [3:0]                   stage1_warp;

  always_ff @(posedge clk) begin
    if (tc_reset) begin
      stage1_valid <= 1'b0;
      stage1_accepted <= 1'b0;
    end else begin
      stage1_valid <= command_valid;
      stage1_accepted <= command_accepted;
    end
  end

  udp_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_gclk)
  );

  always_ff @(posedge stage1_gclk) begin
    stage1_sum <= product_sum;
    stage1_carry <= product_carry;
    stage1_base <= base;
    stage1_coord0 <= coord0_bytes;
    stage1_lo <= range_lo;
    stage1_hi <= range_hi;
    stage1_element_size <= element_size;
    stage1_stride <= stride;
    stage1_box_last <= box_last;
    stage1_smem <= command_smem;
    stage1_swizzle_off <= swizzle_off;
    stage1_barrier <= command_barrier;
    stage1_op <= command_op;
    stage1_warp <= command_warp;
  end

  // stage 2: carry-save sum of the products, base and element offset
  logic [56:0] address_sum;
  logic [56:0] address_carry;

  always_comb begin
    logic [56:0] rows [SUM_ROWS];
    logic [56:0] next [SUM_ROWS];
    int count;

    for (int d = 1; d < 5; d++) begin
      rows[2 * d - 2] = {stage1_sum[d], 4'b0000};
      rows[2 * d - 1] = {stage1_carry[d], 4'b0000};
    end
    rows[8] = {stage1_base, 4'b0000};
    rows[9] = {{22{stage1_coord0[34]}}, stage1_coord0};

    count = SUM_ROWS;
    for (int level = 0; level < SUM_LEVELS; level++) begin
      for (int k = 0; k < SUM_ROWS; k++) begin
        next[k] = '0;
      end
      for (int g = 0; g < SUM_ROWS / 3; g++) begin
        if (3 * g + 2 < count) begin
          next[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
          next[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (3 * (count / 3) + k < count) begin
          next[2 * (count / 3) + k] = rows[3 * (count / 3) + k];
        end
      end
      rows = next;
      count = 2 * (count / 3) + count % 3;
    end

    address_sum = rows[0];
    address_carry = rows[1];
  end

  // stage 2: byte range of dimension 0
  // a row whose first in-bounds element starts beyond the 128-byte window has
  // no byte to copy, so it is marked empty like a row with no element in bounds.
  logic [10:0] lo_bytes;
  logic [10:0] hi_bytes;
  logic        row_empty;
  logic [6:0]  first_byte;
  logic [6:0]  last_byte;

  assign lo_bytes = {2'b00, stage1_lo[0]} << stage1_element_size;
  assign hi_bytes = {2'b00, stage1_hi[0]} << stage1_element_size;
  assign row_empty = (stage1_lo[0] >= stage1_hi[0]) | (lo_bytes >= 11'd128);
  assign first_byte = row_empty ? 7'd0 : lo_bytes[6:0];
  assign last_byte = row_empty ? 7'd0 : (hi_bytes >= 11'd128) ? 7'd127 : hi_bytes[6:0] - 7'd1;

  // stage 2 register
  logic              stage2_valid;
  logic              stage2_accepted;
  logic              stage2_gclk;
  logic [56:0]       stage2_sum;
  logic [56:0]       stage2_carry;
  logic [4:1][8:0]   stage2_lo;
  logic [4:1][8:0]   stage2_hi;
  logic [6:0]        stage2_first;
  logic [6:0]        stage2_last;
  logic              stage2_empty;
  logic [4:1][35:0]  stage2_stride;
  logic [4:1][7:0]   stage2_box_last;
  logic [17:4]       stage2_smem;
  logic              stage2_swizzle_off;
  logic [17:3]       stage2_barrier;
  logic [1:0]        stage2_op;
  logic [3:0]        stage2_warp;

  always_ff @(posedge clk) begin
    if (tc_reset) begin
      stage2_valid <= 1'b0;
      stage2_accepted <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_accepted <= stage1_accepted;
    end
  end

  udp_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_gclk)
  );

  always_ff @(posedge stage2_gclk) begin
    stage2_sum <= address_sum;
    stage2_carry <= address_carry;
    stage2_lo <= stage1_lo[4:1];
    stage2_hi <= stage1_hi[4:1];
    stage2_first <= first_byte;
    stage2_last <= last_byte;
    stage2_empty <= row_empty;
    stage2_stride <= stage1_stride;
    stage2_box_last <= stage1_box_last;
    stage2_smem <= stage1_smem;
    stage2_swizzle_off <= stage1_swizzle_off;
    stage2_barrier <= stage1_barrier;
    stage2_op <= stage1_op;
    stage2_warp <= stage1_warp;
  end

  // stage 3: final add
  logic stage3_gclk;

  always_ff @(posedge clk) begin
    if (tc_reset) begin
      box_valid <= 1'b0;
      box_accepted <= 1'b0;
    end else begin
      box_valid <= stage2_valid;
      box_accepted <= stage2_accepted;
    end
  end

  udp_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_gclk)
  );

  always_ff @(posedge stage3_gclk) begin
    box_address <= stage2_sum + stage2_carry;
    box_lo <= stage2_lo;
    box_hi <= stage2_hi;
    box_first <= stage2_first;
    box_last_byte <= stage2_last;
    box_empty <= stage2_empty;
    box_stride <= stage2_stride;
    box_last_index <= stage2_box_last;
    box_smem <= stage2_smem;
    box_swizzle_off <= stage2_swizzle_off;
    box_barrier <= stage2_barrier;
    box_op <= stage2_op;
    box_warp <= stage2_warp;
  end

endmodule
