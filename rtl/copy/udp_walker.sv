module udp_walker #(
  parameter int WALKER = 0
) (
  input  logic              clk,
  input  logic              tc_reset,
  input  logic              scan_en,
  input  logic              load,
  input  logic [56:0]       box_address,
  input  logic [17:4]       box_smem,
  input  logic              box_swizzle_off,
  input  logic [4:1][35:0]  box_stride,
  input  logic [4:1][7:0]   box_last_index,
  input  logic [4:1][8:0]   box_lo,
  input  logic [4:1][8:0]   box_hi,
  input  logic [6:0]        box_first,
  input  logic [6:0]        box_last_byte,
  input  logic              box_empty,
  input  logic [17:3]       box_barrier,
  input  logic [1:0]        box_op,
  input  logic [3:0]        box_warp,
  output logic              idle,
  output logic              pending_free,
  output logic              walk_valid,
  output logic [111:0]      walk_data,
  input  logic              walk_ready
);

  // slot control
  logic active_valid;
  logic pending_valid;
  logic need_step;
  logic last_formed;
  logic taken;
  logic last_taken;
  logic activate_new;
  logic load_pending;
  logic promote;
  logic activate;
  logic form;
  logic at_last;

  assign taken = walk_valid & walk_ready;
  assign last_taken = taken & walk_data[111];
  assign activate_new = load & (~active_valid | last_taken) & ~pending_valid;
  assign load_pending = load & ~activate_new;
  assign promote = last_taken & pending_valid;
  assign activate = activate_new | promote;
  assign form = active_valid & ~need_step & ~last_formed & ~walk_valid;

  assign idle = ~active_valid & ~pending_valid;
  assign pending_free = ~pending_valid;

  always_ff @(posedge clk) begin
    if (tc_reset) begin
      active_valid <= 1'b0;
      pending_valid <= 1'b0;
      need_step <= 1'b0;
      last_formed <= 1'b0;
      walk_valid <= 1'b0;
    end else begin
      if (activate) begin
        active_valid <= 1'b1;
      end else if (last_taken) begin
        active_valid <= 1'b0;
      end

      if (load_pending) begin
        pending_valid <= 1'b1;
      end else if (promote) begin
        pending_valid <= 1'b0;
      end

      if (form) begin
        need_step <= ~at_last;
      end else begin
        need_step <= 1'b0;
      end

      if (activate || last_taken) begin
        last_formed <= 1'b0;
      end else if (form && at_last) begin
        last_formed <= 1'b1;
      end

      if (form) begin
        walk_valid <= 1'b1;
      end else if (taken) begin
        walk_valid <= 1'b0;
      end
    end
  end

  // pending box
  logic              pending_gclk;
  logic [56:0]       pending_address;
  logic [17:4]       pending_smem;
  logic              pending_swizzle_off;
  logic [4:1][35:0]  pending_stride;
  logic [4:1][7:0]   pending_last_index;
  logic [4:1][8:0]   pending_lo;
  logic [4:1][8:0]   pending_hi;
  logic [6:0]        pending_first;
  logic [6:0]        pending_last_byte;
  logic              pending_empty;
  logic [17:3]       pending_barrier;
  logic [1:0]        pending_op;
  logic [3:0]        pending_warp;

  udp_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (load_pending),
    .test_enable (scan_en),
    .gated_clk   (pending_gclk)
  );

  always_ff @(posedge pending_gclk) begin
    pending_address <= box_address;
    pending_smem <= box_smem;
    pending_swizzle_off <= box_swizzle_off;
    pending_stride <= box_stride;
    pending_last_index <= box_last_index;
    pending_lo <= box_lo;
    pending_hi <= box_hi;
    pending_first <= box_first;
    pending_last_byte <= box_last_byte;
    pending_empty <= box_empty;
    pending_barrier <= box_barrier;
    pending_op <= box_op;
    pending_warp <= box_warp;
  end

  // active box, fixed fields
  logic              fixed_gclk;
  logic [4:1][35:0]  stride;
  logic [4:1][7:0]   last_index;
  logic [4:1][8:0]   bound_lo;
  logic [4:1][8:0]   bound_hi;
  logic [6:0]        first_byte;
  logic [6:0]        last_byte;
  logic              dim0_empty;
  logic [17:3]       barrier;
  logic [1:0]        op;
  logic [3:0]        warp;
  logic              swizzle_off;

  udp_clock_gate u_fixed_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (scan_en),
    .gated_clk   (fixed_gclk)
  );

  always_ff @(posedge fixed_gclk) begin
    if (activate_new) begin
      stride <= box_stride;
      last_index <= box_last_index;
      bound_lo <= box_lo;
      bound_hi <= box_hi;
      first_byte <= box_first;
      last_byte <= box_last_byte;
      dim0_empty <= box_empty;
      barrier <= box_barrier;
      op <= box_op;
      warp <= box_warp;
      swizzle_off <= box_swizzle_off;
    end else begin
      stride <= pending_stride;
      last_index <= pending_last_index;
      bound_lo <= pending_lo;
      bound_hi <= pending_hi;
      first_byte <= pending_first;
      last_byte <= pending_last_byte;
      dim0_empty <= pending_empty;
      barrier <= pending_barrier;
      op <= pending_op;
      warp <= pending_warp;
      swizzle_off <= pending_swizzle_off;
    end
  end

  // request of the current row
  logic [4:1][56:0] running;
  logic [4:1][7:0]  index;
  logic [17:4]      smem;
  logic [4:1]       wrapped;
  logic [4:1]       in_bounds;
  logic             row_empty;
  logic [111:0]     request;

  for (genvar d = 1; d < 5; d++) begin : g_row
    assign wrapped[d] = index[d] == last_index[d];
    assign in_bounds[d] = ({1'b0, index[d]} >= bound_lo[d]) & ({1'b0, index[d]} < bound_hi[d]);
  end

  assign at_last = &wrapped;
  assign row_empty = ~&in_bounds | dim0_empty;

  assign request[56:0] = running[1];
  assign request[70:57] = {smem[17:7], smem[6:4] ^ (smem[9:7] & ~{3{swizzle_off}})};
  assign request[77:71] = row_empty ? 7'd0 : first_byte;
  assign request[84:78] = row_empty ? 7'd0 : last_byte;
  assign request[85] = row_empty;
  assign request[100:86] = barrier;
  assign request[102:101] = op;
  assign request[106:103] = warp;
  assign request[109:107] = 3'(WALKER);
  assign request[110] = index == '0;
  assign request[111] = at_last;

  // output register
  // the data is cleared by tc_reset so that walk_data is never unknown, which
  // is why the reset is also a clock-gate enable here.
  logic        output_gclk;
  logic [4:1]  next_select;
  logic [4:1]  step_select;
  logic [56:0] step_base;
  logic [35:0] step_stride;

  assign next_select = ~wrapped & (wrapped + 4'd1);

  udp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (form | tc_reset),
    .test_enable (scan_en),
    .gated_clk   (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    if (tc_reset) begin
      walk_data <= '0;
    end else begin
      walk_data <= request;
    end
    step_select <= next_select;
    step_base <= '0;
    step_stride <= '0;
    for (int d = 1; d < 5; d++) begin
      if (next_select[d]) begin
        step_base <= running[d];
        step_stride <= stride[d];
      end
    end
  end

  // step to the next row
  // the operands of the step are selected and registered while the request is
  // formed, which keeps the 57-bit add alone in the step cycle.
  logic [56:0] step_address;
  logic [4:1]  step_covers;
  logic        step;
  logic        running_gclk;

  assign step = need_step;
  assign step_covers[4] = step_select[4];

  for (genvar d = 1; d < 4; d++) begin : g_covers
    assign step_covers[d] = step_select[d] | step_covers[d + 1];
  end

  assign step_address = step_base + {17'd0, step_stride, 4'b0000};

  udp_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (activate | step),
    .test_enable (scan_en),
    .gated_clk   (running_gclk)
  );

  always_ff @(posedge running_gclk) begin
    if (activate) begin
      for (int d = 1; d < 5; d++) begin
        running[d] <= activate_new ? box_address : pending_address;
        index[d] <= 8'd0;
      end
      smem <= activate_new ? box_smem : pending_smem;
    end else begin
      for (int d = 1; d < 5; d++) begin
        if (step_covers[d]) begin
          running[d] <= step_address;
        end
        if (step_select[d]) begin
          index[d] <= index[d] + 8'd1;
        end else if (step_covers[d]) begin
          index[d] <= 8'd0;
        end
      end
      smem <= smem + 14'd8;
    end
  end

endmodule
