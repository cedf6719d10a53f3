module udp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic q_n
);

  // Assertion reaches q_n at once and release only after two clock edges. The
  // flow finds synchronizers by the register names sync_first and sync_last.
  logic sync_first;
  logic sync_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_first <= 1'b0;
      sync_last <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_last <= sync_first;
    end
  end

  assign q_n = sync_last;

endmodule
