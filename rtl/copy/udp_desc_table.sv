module udp_desc_table (
  input  logic              clk,
  input  logic              tc_reset,
  input  logic              collar_reset,
  input  logic              scan_en,
  input  logic              lookup_valid,
  input  logic [5:0]        lookup_index,
  input  logic              fill_valid,
  input  logic [5:0]        fill_index,
  input  logic              fill_half,
  input  logic [255:0]      fill_data,
  output logic              fill_ready,
  output logic              descriptor_valid,
  output logic [56:4]       base,
  output logic [4:0][31:0]  extent,
  output logic [4:1][35:0]  stride,
  output logic [6:0]        box_last0,
  output logic [4:1][7:0]   box_last,
  output logic [1:0]        element_size,
  output logic              swizzle_off,
  input  logic [1:0]        bist_select,
  input  logic              bist_clear,
  input  logic              bist_write,
  input  logic              bist_read,
  input  logic [5:0]        bist_addr,
  input  logic              bist_value,
  output logic [1:0]        bist_fail
);

  logic fill_take;

  assign fill_take = fill_valid & ~tc_reset;

  // valid and half-written bits
  logic [63:0] entry_valid;
  logic [63:0] written_low;
  logic [63:0] written_high;

  always_ff @(posedge clk) begin
    if (tc_reset) begin
      entry_valid <= '0;
      written_low <= '0;
      written_high <= '0;
    end else if (fill_take) begin
      if (fill_half ? written_low[fill_index] : written_high[fill_index]) begin
        entry_valid[fill_index] <= 1'b1;
        written_low[fill_index] <= 1'b0;
        written_high[fill_index] <= 1'b0;
      end else begin
        entry_valid[fill_index] <= 1'b0;
        if (fill_half) begin
          written_high[fill_index] <= 1'b1;
        end else begin
          written_low[fill_index] <= 1'b1;
        end
      end
    end
  end

  // fill buffer control
  logic [1:0] buffer_count;
  logic       buffer_head;
  logic       buffer_empty;
  logic       write_go;
  logic       drain;
  logic       enqueue;
  logic       enqueue_slot;
  logic [1:0] count_next;

  assign buffer_empty = buffer_count == 2'd0;
  assign write_go = ~lookup_valid & (~buffer_empty | fill_take);
  assign drain = write_go & ~buffer_empty;
  assign enqueue = fill_take & ~(write_go & buffer_empty);
  assign enqueue_slot = buffer_head ^ buffer_count[0];
  assign count_next = buffer_count - {1'b0, drain} + {1'b0, enqueue};

  always_ff @(posedge clk) begin
    if (tc_reset) begin
      buffer_count <= 2'd0;
      buffer_head <= 1'b0;
    end else begin
      buffer_count <= count_next;
      buffer_head <= buffer_head ^ drain;
    end
  end

  // fill_ready counts the beat that may sit in the fill input register, because
  // that beat was accepted before this register could fall
  always_ff @(posedge clk) begin
    if (tc_reset) begin
      fill_ready <= 1'b1;
    end else begin
      fill_ready <= (count_next == 2'd0) | (count_next == 2'd1 & ~fill_ready);
    end
  end

  // fill buffer entries
  logic [1:0]        slot_gclk;
  logic [1:0][5:0]   slot_index;
  logic [1:0]        slot_half;
  logic [1:0][255:0] slot_data;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    udp_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (enqueue & (enqueue_slot == k)),
      .test_enable (scan_en),
      .gated_clk   (slot_gclk[k])
    );

    logic [5:0]   index_q;
    logic         half_q;
    logic [255:0] data_q;

    always_ff @(posedge slot_gclk[k]) begin
      index_q <= fill_index;
      half_q <= fill_half;
      data_q <= fill_data;
    end

    assign slot_index[k] = index_q;
    assign slot_half[k] = half_q;
    assign slot_data[k] = data_q;
  end

  // macro access
  logic [5:0]   write_row;
  logic         write_half;
  logic [255:0] write_data;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [5:0]   bank_row;

  assign write_row = buffer_empty ? fill_index : slot_index[buffer_head];
  assign write_half = buffer_empty ? fill_half : slot_half[buffer_head];
  assign write_data = buffer_empty ? fill_data : slot_data[buffer_head];
  assign bank_row = lookup_valid ? lookup_index : write_row;

  for (genvar h = 0; h < 2; h++) begin : g_bank_control
    assign bank_write[h] = write_go & (write_half == h);
    assign bank_enable[h] = lookup_valid | bank_write[h];
  end

  logic [255:0] low_word;
  logic [255:0] high_word;

  udp_desc_bank u_bank_low (
    .clk          (clk),
    .rst          (collar_reset),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .row          (bank_row),
    .write_data   (write_data),
    .read_data    (low_word),
    .bist_select  (bist_select[0]),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_fail    (bist_fail[0])
  );

  udp_desc_bank u_bank_high (
    .clk          (clk),
    .rst          (collar_reset),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .row          (bank_row),
    .write_data   (write_data),
    .read_data    (high_word),
    .bist_select  (bist_select[1]),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_fail    (bist_fail[1])
  );

  // forward compare, newest buffered beat first
  logic [1:0] slot_live;
  logic       newest_slot;
  logic [1:0] forward_hit;
  logic [1:0] forward_slot;

  assign slot_live[0] = buffer_count[1] | (buffer_count[0] & ~buffer_head);
  assign slot_live[1] = buffer_count[1] | (buffer_count[0] & buffer_head);
  assign newest_slot = buffer_head ^ buffer_count[1];

  for (genvar h = 0; h < 2; h++) begin : g_forward
    logic [1:0] match;

    for (genvar k = 0; k < 2; k++) begin : g_match
      assign match[k] = slot_live[k] & (slot_index[k] == lookup_index) & (slot_half[k] == h);
    end

    assign forward_hit[h] = |match;
    assign forward_slot[h] = match[newest_slot] ? newest_slot : ~newest_slot;
  end

  // lookup stage
  logic       lookup_pending;
  logic       lookup_entry_valid;
  logic [1:0] merge_hit;
  logic [1:0] merge_slot;

  always_ff @(posedge clk) begin
    if (tc_reset) begin
      lookup_pending <= 1'b0;
      lookup_entry_valid <= 1'b0;
      merge_hit <= 2'b00;
      merge_slot <= 2'b00;
    end else begin
      lookup_pending <= lookup_valid;
      lookup_entry_valid <= entry_valid[lookup_index];
      merge_hit <= forward_hit;
      merge_slot <= forward_slot;
    end
  end

  // descriptor register
  // a matched slot cannot be rewritten before the end of the cycle after the
  // lookup, because the lookup blocks the macro write that would free it, so only
  // the slot number is carried and the data is taken from the slot.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] merged;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         descriptor_gclk;

  assign merged[255:0] = merge_hit[0] ? slot_data[merge_slot[0]] : low_word;
  assign merged[511:256] = merge_hit[1] ? slot_data[merge_slot[1]] : high_word;

  always_ff @(posedge clk) begin
    if (tc_reset) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= lookup_pending & lookup_entry_valid;
    end
  end

  udp_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (lookup_pending),
    .test_enable (scan_en),
    .gated_clk   (descriptor_gclk)
  );

  always_ff @(posedge descriptor_gclk) begin
    base <= merged[56:4];
    for (int d = 0; d < 5; d++) begin
      extent[d] <= merged[64 + 32 * d +: 32];
    end
    for (int d = 1; d < 5; d++) begin
      stride[d] <= merged[256 + 36 * (d - 1) +: 36];
      box_last[d] <= merged[407 + 8 * (d - 1) +: 8];
    end
    box_last0 <= merged[406:400];
    element_size <= merged[440:439];
    swizzle_off <= merged[441];
  end

endmodule
