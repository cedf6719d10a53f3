package udp_tb_pkg;

  // operation codes
  localparam logic [4:0] OP_NOP = 5'd0;
  localparam logic [4:0] OP_ADD = 5'd1;
  localparam logic [4:0] OP_SUB = 5'd2;
  localparam logic [4:0] OP_ADDI = 5'd3;
  localparam logic [4:0] OP_AND = 5'd4;
  localparam logic [4:0] OP_OR = 5'd5;
  localparam logic [4:0] OP_XOR = 5'd6;
  localparam logic [4:0] OP_SHL = 5'd7;
  localparam logic [4:0] OP_SHR = 5'd8;
  localparam logic [4:0] OP_SRA = 5'd9;
  localparam logic [4:0] OP_SLT = 5'd10;
  localparam logic [4:0] OP_SLTU = 5'd11;
  localparam logic [4:0] OP_SEQ = 5'd12;
  localparam logic [4:0] OP_MOVI = 5'd13;
  localparam logic [4:0] OP_MUL = 5'd14;
  localparam logic [4:0] OP_MULS = 5'd15;
  localparam logic [4:0] OP_OPRD = 5'd16;
  localparam logic [4:0] OP_COPY = 5'd17;
  localparam logic [4:0] OP_CONFIG = 5'd18;
  localparam logic [4:0] OP_RDSTAT = 5'd19;

  // configuration packet bits
  localparam logic [31:0] SET_ISOLATION = 32'h01;
  localparam logic [31:0] CLEAR_ISOLATION = 32'h02;
  localparam logic [31:0] SET_TC_RESET = 32'h04;
  localparam logic [31:0] CLEAR_TC_RESET = 32'h08;
  localparam logic [31:0] SET_CLOCK = 32'h10;
  localparam logic [31:0] CLEAR_CLOCK = 32'h20;
  localparam logic [31:0] CLEAR_ERROR = 32'h40;

  // tap
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0FD00001;

  localparam int CREDITS = 8;

  typedef struct packed {
    logic valid;
    logic [3:0] warp;
    logic [4:0] opcode;
    logic [4:0] dst;
    logic [1:0] mask;
    logic [4:0] src_a;
    logic [4:0] src_b;
    logic [31:0] imm;
    logic [7:0] tag;
  } issue_t;

  typedef logic [111:0] request_t;
  typedef request_t request_list_t[$];

  // request fields
  localparam int WALKER_LSB = 107;
  localparam int FIRST_ROW_BIT = 110;
  localparam int LAST_ROW_BIT = 111;
  localparam request_t WALKER_MASK = ~(request_t'(3'b111) << WALKER_LSB);
  localparam request_t SWIZZLED_BITS = request_t'(3'b111) << 57;

  function automatic logic [63:0] alu_result(logic [4:0] opcode, logic [63:0] a, logic [63:0] b,
                                            logic [31:0] imm);
    /*verilator no_inline_task*/
    logic [63:0] product;
    case (opcode)
      OP_ADD: return a + b;
      OP_SUB: return a - b;
      OP_ADDI: return a + {{32{imm[31]}}, imm};
      OP_AND: return a & b;
      OP_OR: return a | b;
      OP_XOR: return a ^ b;
      OP_SHL: return a << b[5:0];
      OP_SHR: return a >> b[5:0];
      OP_SRA: return $signed(a) >>> b[5:0];
      OP_SLT: return {63'b0, $signed(a) < $signed(b)};
      OP_SLTU: return {63'b0, a < b};
      OP_SEQ: return {63'b0, a == b};
      OP_MOVI: return {imm, imm};
      OP_MUL: return {32'b0, a[31:0]} * {32'b0, b[31:0]};
      OP_MULS: begin
        product = longint'($signed(a[31:0])) * longint'($signed(b[31:0]));
        return product;
      end
      default: return 64'b0;
    endcase
  endfunction

  function automatic bit writes_register(logic [4:0] opcode);
    return opcode >= OP_ADD && opcode <= OP_MULS;
  endfunction

  function automatic bit is_multiply(logic [4:0] opcode);
    return opcode == OP_MUL || opcode == OP_MULS;
  endfunction

  // halves read, as {b high, b low, a high, a low}
  function automatic logic [3:0] halves_read(logic [4:0] opcode);
    case (opcode)
      OP_ADDI: return 4'b0011;
      OP_MOVI: return 4'b0000;
      OP_MUL, OP_MULS: return 4'b0101;
      default: return 4'b1111;
    endcase
  endfunction

  // descriptor fields
  function automatic logic [63:0] desc_base(logic [511:0] desc);
    return {desc[63:4], 4'b0};
  endfunction

  function automatic longint desc_dim(logic [511:0] desc, int k);
    return longint'({32'b0, desc[64+32*k +: 32]});
  endfunction

  function automatic longint desc_stride(logic [511:0] desc, int k);
    return longint'({28'b0, desc[256+36*(k-1) +: 36]});
  endfunction

  function automatic int desc_box(logic [511:0] desc, int k);
    if (k == 0) begin
      return int'(desc[406:400]) + 1;
    end
    return int'(desc[407+8*(k-1) +: 8]) + 1;
  endfunction

  function automatic int desc_element(logic [511:0] desc);
    return 1 << desc[440:439];
  endfunction

  function automatic logic [511:0] make_descriptor(logic [63:0] base, longint dims[5], longint strides[5],
                                                   int box[5], int size_code);
    /*verilator no_inline_task*/
    logic [511:0] desc;
    desc = '0;
    desc[63:0] = base;
    for (int k = 0; k < 5; k++) begin
      desc[64+32*k +: 32] = dims[k][31:0];
    end
    for (int k = 1; k < 5; k++) begin
      desc[256+36*(k-1) +: 36] = strides[k][35:0];
    end
    desc[406:400] = 7'(box[0] - 1);
    for (int k = 1; k < 5; k++) begin
      desc[407+8*(k-1) +: 8] = 8'(box[k] - 1);
    end
    desc[440:439] = 2'(size_code);
    return desc;
  endfunction

  function automatic logic [255:0] make_group(logic [31:0] smem, logic [31:0] barrier, int coords[5],
                                              logic [1:0] op);
    /*verilator no_inline_task*/
    logic [255:0] words;
    words = '0;
    words[31:0] = smem;
    words[63:32] = barrier;
    for (int k = 0; k < 5; k++) begin
      words[64+32*k +: 32] = coords[k];
    end
    words[225:224] = op;
    return words;
  endfunction

  function automatic longint box_rows(logic [511:0] desc);
    return longint'(desc_box(desc, 1)) * desc_box(desc, 2) * desc_box(desc, 3) * desc_box(desc, 4);
  endfunction

  // requests of one box with the walker field at 0
  function automatic request_list_t box_requests(logic [511:0] desc, logic [255:0] words, logic [3:0] warp);
    /*verilator no_inline_task*/
    request_list_t rows;
    longint coord[5];
    longint lo;
    longint hi;
    longint total;
    longint element;
    longint index[5];
    logic [63:0] address;
    logic [17:0] smem;
    logic [6:0] first;
    logic [6:0] last;
    bit empty;
    request_t request;

    for (int k = 0; k < 5; k++) begin
      coord[k] = longint'($signed(words[64+32*k +: 32]));
    end
    element = desc_element(desc);
    lo = coord[0] < 0 ? -coord[0] : 0;
    hi = desc_dim(desc, 0) - coord[0];
    if (hi > desc_box(desc, 0)) begin
      hi = desc_box(desc, 0);
    end
    total = box_rows(desc);

    for (longint r = 0; r < total; r++) begin
      index[1] = r % desc_box(desc, 1);
      index[2] = (r / desc_box(desc, 1)) % desc_box(desc, 2);
      index[3] = (r / (desc_box(desc, 1) * desc_box(desc, 2))) % desc_box(desc, 3);
      index[4] = r / (desc_box(desc, 1) * desc_box(desc, 2) * desc_box(desc, 3));

      address = desc_base(desc) + coord[0] * element;
      empty = lo >= hi || lo * element >= 128;
      for (int k = 1; k < 5; k++) begin
        address = address + (coord[k] + index[k]) * 16 * desc_stride(desc, k);
        if (coord[k] + index[k] < 0 || coord[k] + index[k] >= desc_dim(desc, k)) begin
          empty = 1'b1;
        end
      end

      smem = words[17:0] + 18'(128 * r);
      if (!desc[441]) begin
        smem[6:4] = smem[6:4] ^ smem[9:7];
      end

      first = empty ? 7'd0 : 7'(lo * element);
      last = empty ? 7'd0 : 7'((hi * element < 128 ? hi * element : 128) - 1);

      request = '0;
      request[56:0] = address[56:0];
      request[70:57] = smem[17:4];
      request[77:71] = first;
      request[84:78] = last;
      request[85] = empty;
      request[100:86] = words[49:35];
      request[102:101] = words[225:224];
      request[106:103] = warp;
      request[FIRST_ROW_BIT] = r == 0;
      request[LAST_ROW_BIT] = r == total - 1;
      rows.push_back(request);
    end
    return rows;
  endfunction

  class udp_tb_box;
    int id;
    int issue_cycle;
    int walker = -1;
    int next_row = 0;
    bit started = 1'b0;
    bit abortable = 1'b0;
    int abort_cycle = 0;
    bit swizzle_off = 1'b0;
    request_t rows[$];

    function bit done();
      return next_row >= rows.size();
    endfunction
  endclass

  // null handles are tested first because the simulator may evaluate both
  // sides of && on a class handle
  function automatic bit box_open(udp_tb_box box);
    if (box == null) begin
      return 1'b0;
    end
    return !box.done();
  endfunction

  function automatic bit box_aborted(udp_tb_box box);
    if (box == null) begin
      return 1'b0;
    end
    return box.abortable;
  endfunction

endpackage
