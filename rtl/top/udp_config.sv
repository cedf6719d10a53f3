module udp_config (
  input  logic       clk,
  input  logic       rst,

  input  logic       config_valid,
  input  logic [6:0] config_bits,
  input  logic       reject,
  input  logic       test_mode,
  input  logic       copy_override,
  input  logic       copy_collar_release,

  output logic       isolation,
  output logic       tc_reset,
  output logic       clock_on,
  output logic       error,
  output logic       credit_reload,

  output logic       copy_clock_enable,
  output logic       copy_tc_reset,
  output logic       collar_reset,
  output logic       isolate,
  output logic       isolate_fail,
  output logic       block_fill
);

  // configuration bits
  logic set_isolation;
  logic clear_isolation;
  logic set_tc_reset;
  logic clear_tc_reset;
  logic set_clock;
  logic clear_clock;
  logic clear_error;

  assign set_isolation   = config_valid && config_bits[0] && !config_bits[1];
  assign clear_isolation = config_valid && config_bits[1] && !config_bits[0];
  assign set_tc_reset    = config_valid && config_bits[2] && !config_bits[3];
  assign clear_tc_reset  = config_valid && config_bits[3] && !config_bits[2];
  assign set_clock       = config_valid && config_bits[4] && !config_bits[5];
  assign clear_clock     = config_valid && config_bits[5] && !config_bits[4];
  assign clear_error     = config_valid && config_bits[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      isolation     <= 1'b1;
      tc_reset      <= 1'b1;
      clock_on      <= 1'b0;
      error         <= 1'b0;
      credit_reload <= 1'b0;
    end else begin
      isolation     <= set_isolation || (isolation && !clear_isolation);
      tc_reset      <= set_tc_reset || (tc_reset && !clear_tc_reset);
      clock_on      <= set_clock || (clock_on && !clear_clock);
      error         <= reject || (error && !clear_error);
      credit_reload <= tc_reset && clear_tc_reset;
    end
  end

  // copy-engine clock and resets; the clock stops one cycle after the bit
  // clears, so a command or fill beat already on its way is still taken
  logic clock_running;
  logic clock_on_delayed;

  always_ff @(posedge clk) begin
    if (rst)
      clock_on_delayed <= 1'b0;
    else
      clock_on_delayed <= clock_on;
  end

  assign clock_running     = clock_on || clock_on_delayed;
  assign copy_clock_enable = clock_running || copy_override || test_mode;

  always_ff @(posedge clk) begin
    copy_tc_reset <= rst || tc_reset || copy_override;
    collar_reset  <= rst || !copy_collar_release;
  end

  // clamp controls; a stopped copy engine holds its last outputs, so the
  // clamps close with its clock, and reopen with it so that a held output is
  // taken exactly once
  // The fill clamp also closes on the synchronized reset itself, because the
  // configuration flops take their reset values only at the end of its first
  // cycle.
  assign isolate      = (isolation || !clock_running || (copy_override && !copy_collar_release)) && !test_mode;
  assign isolate_fail = !(copy_collar_release || test_mode);
  assign block_fill   = rst || tc_reset || !clock_on;

endmodule
