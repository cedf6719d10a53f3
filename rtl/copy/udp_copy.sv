module udp_copy #(
  parameter int NUM_WALKERS = 4
) (
  input  logic                       clk,
  input  logic                       tc_reset,
  input  logic                       collar_reset,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]                scan_out,
  input  logic                       lookup_valid,
  input  logic [5:0]                 lookup_index,
  input  logic                       cmd_valid,
  input  logic [3:0]                 cmd_warp,
  input  logic [255:0]               cmd_operands,
  input  logic                       fill_valid,
  input  logic [5:0]                 fill_index,
  input  logic                       fill_half,
  input  logic [255:0]               fill_data,
  output logic                       fill_ready,
  output logic [NUM_WALKERS-1:0]     walk_valid,
  output logic [112*NUM_WALKERS-1:0] walk_data,
  input  logic [NUM_WALKERS-1:0]     walk_ready,
  output logic                       reject,
  input  logic [1:0]                 bist_select,
  input  logic                       bist_clear,
  input  logic                       bist_write,
  input  logic                       bist_read,
  input  logic [5:0]                 bist_addr,
  input  logic                       bist_value,
  output logic [1:0]                 bist_fail
);

  // scan chains are stitched in the netlist
  assign scan_out = '0;

  // descriptor table and fill buffer
  logic              descriptor_valid;
  logic [56:4]       base;
  logic [4:0][31:0]  extent;
  logic [4:1][35:0]  stride;
  logic [6:0]        box_last0;
  logic [4:1][7:0]   box_last;
  logic [1:0]        element_size;
  logic              swizzle_off;

  udp_desc_table u_desc_table (
    .clk              (clk),
    .tc_reset         (tc_reset),
    .collar_reset     (collar_reset),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .fill_valid       (fill_valid),
    .fill_index       (fill_index),
    .fill_half        (fill_half),
    .fill_data        (fill_data),
    .fill_ready       (fill_ready),
    .descriptor_valid (descriptor_valid),
    .base             (base),
    .extent           (extent),
    .stride           (stride),
    .box_last0        (box_last0),
    .box_last         (box_last),
    .element_size     (element_size),
    .swizzle_off      (swizzle_off),
    .bist_select      (bist_select),
    .bist_clear       (bist_clear),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_value       (bist_value),
    .bist_fail        (bist_fail)
  );

  // start address and bounds
  logic              box_valid;
  logic              box_accepted;
  logic [56:0]       box_address;
  logic [17:4]       box_smem;
  logic              box_swizzle_off;
  logic [4:1][35:0]  box_stride;
  logic [4:1][7:0]   box_last_index;
  logic [4:1][8:0]   box_lo;
  logic [4:1][8:0]   box_hi;
  logic [6:0]        box_first;
  logic [6:0]        box_last_byte;
  logic              box_empty;
  logic [17:3]       box_barrier;
  logic [1:0]        box_op;
  logic [3:0]        box_warp;

  udp_start_address u_start_address (
    .clk              (clk),
    .tc_reset         (tc_reset),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_warp         (cmd_warp),
    .cmd_operands     (cmd_operands),
    .descriptor_valid (descriptor_valid),
    .base             (base),
    .extent           (extent),
    .stride           (stride),
    .box_last0        (box_last0),
    .box_last         (box_last),
    .element_size     (element_size),
    .swizzle_off      (swizzle_off),
    .box_valid        (box_valid),
    .box_accepted     (box_accepted),
    .box_address      (box_address),
    .box_smem         (box_smem),
    .box_swizzle_off  (box_swizzle_off),
    .box_stride       (box_stride),
    .box_last_index   (box_last_index),
    .box_lo           (box_lo),
    .box_hi           (box_hi),
    .box_first        (box_first),
    .box_last_byte    (box_last_byte),
    .box_empty        (box_empty),
    .box_barrier      (box_barrier),
    .box_op           (box_op),
    .box_warp         (box_warp)
  );

  // dispatch
  logic [NUM_WALKERS-1:0] walker_idle;
  logic [NUM_WALKERS-1:0] walker_pending_free;
  logic [NUM_WALKERS-1:0] walker_load;

  udp_dispatch #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_dispatch (
    .clk                 (clk),
    .tc_reset            (tc_reset),
    .box_valid           (box_valid),
    .box_accepted        (box_accepted),
    .walker_idle         (walker_idle),
    .walker_pending_free (walker_pending_free),
    .load                (walker_load),
    .reject              (reject)
  );

  // walkers
  for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_walker
    udp_walker #(
      .WALKER (w)
    ) u_walker (
      .clk            (clk),
      .tc_reset       (tc_reset),
      .scan_en        (scan_en),
      .load           (walker_load[w]),
      .box_address    (box_address),
      .box_smem       (box_smem),
      .box_swizzle_off (box_swizzle_off),
      .box_stride     (box_stride),
      .box_last_index (box_last_index),
      .box_lo         (box_lo),
      .box_hi         (box_hi),
      .box_first      (box_first),
      .box_last_byte  (box_last_byte),
      .box_empty      (box_empty),
      .box_barrier    (box_barrier),
      .box_op         (box_op),
      .box_warp       (box_warp),
      .idle           (walker_idle[w]),
      .pending_free   (walker_pending_free[w]),
      .walk_valid     (walk_valid[w]),
      .walk_data      (walk_data[112 * w +: 112]),
      .walk_ready     (walk_ready[w])
    );
  end

endmodule
