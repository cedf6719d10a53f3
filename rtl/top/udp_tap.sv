module udp_tap (
  input  logic       tap_clk,
  input  logic       trst_n,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,
  output logic       bist_run,
  output logic [9:0] bist_mask,
  output logic       bist_algorithm,
  output logic       bist_copy_test,
  input  logic       bist_done,
  input  logic [9:0] bist_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0FD00001;

  // synchronizers
  // trst_n resets the TAP at once, with tck stopped too, as IEEE 1149.1 asks;
  // only its release waits for the TAP clock
  logic tap_reset_n;
  logic done_sync;

  udp_reset_sync u_trst_sync (
    .clk     (tap_clk),
    .reset_n (trst_n),
    .q_n     (tap_reset_n)
  );

  udp_sync u_done_sync (
    .clk (tap_clk),
    .d   (bist_done),
    .q   (done_sync)
  );

  // state machine
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tap_clk or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tap_clk) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tap_clk or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // data registers
  logic [31:0] dr_shift;
  logic        run;
  logic [12:1] settings;
  logic [12:0] control;

  always_ff @(posedge tap_clk) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= IDCODE_VALUE;
        IR_BIST_CTRL: dr_shift <= {19'b0, control};
        IR_BIST_STATUS: dr_shift <= {21'b0, bist_fail, done_sync};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {tap_tdi, dr_shift[31:1]};
        IR_BIST_CTRL: dr_shift <= {19'b0, tap_tdi, dr_shift[12:1]};
        IR_BIST_STATUS: dr_shift <= {21'b0, tap_tdi, dr_shift[10:1]};
        default: dr_shift <= {31'b0, tap_tdi};
      endcase
    end
  end

  // The run bit clears at once. The other bits clear on the next edge in
  // Test-Logic-Reset, because a run start already in the clk synchronizer
  // still takes them.
  always_ff @(posedge tap_clk or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      run <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL) begin
      run <= dr_shift[0];
    end
  end

  always_ff @(posedge tap_clk) begin
    if (state == TEST_LOGIC_RESET) begin
      settings <= '0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL) begin
      settings <= dr_shift[12:1];
    end
  end

  assign control = {settings, run};

  assign bist_run = control[0];
  assign bist_mask = control[10:1];
  assign bist_algorithm = control[11];
  assign bist_copy_test = control[12];

  // falling-edge output, silenced by the TAP reset at once
  logic tdo_bit;

  always_ff @(negedge tap_clk) begin
    if (state == SHIFT_IR) begin
      tdo_bit <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_bit <= dr_shift[0];
    end else begin
      tdo_bit <= 1'b0;
    end
  end

  assign tap_tdo = tdo_bit && tap_reset_n;

endmodule
