// Processing element: operands, forward, two-stage ALU and multiply-accumulate, result.
// Every data register moves only on an advance step, through its own clock gate. Stage 1
// registers the product and the ALU result, while the accumulator register takes the
// rounding and pre-shifted B term of the same slot, so stage 2 is one 40-bit sum, the
// shift and the saturation. For MULACC the accumulator holds its sum plus the rounding
// term, which therefore needs no adder of its own. A triplex repair loads the
// accumulator with a partner's next value for a few steps.
module wight_element
  import wight_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  datapath_enable,
  input  logic                  datapath_zero,
  input  logic [3:0]            op,
  input  logic [15:0]           coef,
  input  logic [4:0]            shift,
  input  logic                  round,
  input  logic                  b_zero,
  input  logic [LINK_WIDTH-1:0] operand_a_in,
  // The valid bit of operand B is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LINK_WIDTH-1:0] operand_b_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]            partner_select,
  input  logic [1:0][ACC_WIDTH-1:0] partner_accumulator,
  output logic [ACC_WIDTH-1:0]  accumulator_next,
  output logic [LINK_WIDTH-1:0] result,
  output logic [LINK_WIDTH-1:0] forward
);

  localparam logic [ACC_WIDTH-1:0] ROUND_UNIT = 1;

  logic operand_clk;
  logic forward_clk;
  logic stage_clk;
  logic accumulator_clk;
  logic result_clk;

  logic [DATA_WIDTH-1:0] b_next;
  logic [LINK_WIDTH-1:0] operand_a;
  logic [DATA_WIDTH-1:0] operand_b;
  logic [DATA_WIDTH-1:0] multiplicand;

  logic signed [DATA_WIDTH-1:0]   a_data;
  logic signed [DATA_WIDTH-1:0]   b_data;
  logic signed [DATA_WIDTH-1:0]   m_data;
  logic signed [2*DATA_WIDTH-1:0] product;
  logic signed [ACC_WIDTH-1:0]    b_wide;
  logic [ACC_WIDTH-1:0]           rounding;
  logic [ACC_WIDTH-1:0]           preload;
  logic [DATA_WIDTH-1:0]          alu;
  logic                           take_alu;
  logic                           op_valid;

  logic [2*DATA_WIDTH-1:0] stage_product;
  logic [DATA_WIDTH-1:0]   stage_alu;
  logic [4:0]              stage_shift;
  logic                    stage_take_alu;
  logic                    stage_accumulate;
  logic                    stage_valid;

  logic [ACC_WIDTH-1:0]    accumulator;
  logic [ACC_WIDTH-1:0]    total;
  logic [ACC_WIDTH+6:0]    total_wide;
  logic [ACC_WIDTH-1:0]    sign_change;
  logic [ACC_WIDTH-1:0]    kept_bits;
  logic [DATA_WIDTH-1:0]   scaled;
  logic [DATA_WIDTH-1:0]   saturated;
  logic                    overflow;

  // clock gates
  wight_icg u_operand_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  wight_icg u_forward_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(forward_clk)
  );

  wight_icg u_stage_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  wight_icg u_accumulator_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  wight_icg u_result_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // operands and forward
  // The multiplier takes its second operand from a register of its own, B for MUL and
  // the coefficient otherwise, so no select sits in front of the multiplier.
  assign b_next = b_zero ? '0 : operand_b_in[DATA_WIDTH-1:0];

  always_ff @(posedge operand_clk) begin
    if (datapath_zero) begin
      operand_a <= '0;
      operand_b <= '0;
      multiplicand <= '0;
    end else begin
      operand_a <= operand_a_in;
      operand_b <= b_next;
      multiplicand <= (op == OP_MUL) ? b_next : coef;
    end
  end

  always_ff @(posedge forward_clk) begin
    if (datapath_zero) begin
      forward <= '0;
    end else begin
      forward <= operand_a;
    end
  end

  // stage 1
  assign a_data = operand_a[DATA_WIDTH-1:0];
  assign b_data = operand_b;
  assign m_data = multiplicand;
  assign product = a_data * m_data;

  always_comb begin
    alu = '0;
    take_alu = 1'b1;
    op_valid = 1'b1;
    unique case (op)
      OP_PASS:   alu = a_data;
      OP_ADD:    alu = a_data + b_data;
      OP_SUB:    alu = a_data - b_data;
      OP_AND:    alu = a_data & b_data;
      OP_OR:     alu = a_data | b_data;
      OP_XOR:    alu = a_data ^ b_data;
      OP_MAX:    alu = (a_data > b_data) ? a_data : b_data;
      OP_MIN:    alu = (a_data < b_data) ? a_data : b_data;
      OP_MULADD: take_alu = 1'b0;
      OP_MUL:    take_alu = 1'b0;
      OP_MULACC: take_alu = 1'b0;
      default:   op_valid = 1'b0;
    endcase
  end

  assign b_wide = {{(ACC_WIDTH-DATA_WIDTH){b_data[DATA_WIDTH-1]}}, b_data};
  assign rounding = (round && (shift != 5'd0)) ? (ROUND_UNIT << (shift - 5'd1)) : '0;
  assign preload = (op == OP_MULADD) ? ((b_wide << shift) | rounding) : rounding;

  always_ff @(posedge stage_clk) begin
    if (datapath_zero) begin
      stage_product <= '0;
      stage_alu <= '0;
      stage_shift <= '0;
      stage_take_alu <= 1'b1;
      stage_accumulate <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      stage_product <= product;
      stage_alu <= alu;
      stage_shift <= shift;
      stage_take_alu <= take_alu;
      stage_accumulate <= (op == OP_MULACC);
      stage_valid <= operand_a[VALID_BIT] & op_valid;
    end
  end

  // Outside a valid MULACC slot the accumulator takes the preload of the slot entering
  // stage 1, which is the rounding term alone for MULACC, so an invalid slot restarts
  // the sum at zero.
  assign accumulator_next = (stage_accumulate && stage_valid) ? total : preload;

  // During a repair the accumulator takes a partner's next value instead. The selects
  // are decoded from registers in the tracker, so only the partner's sum arrives late.
  always_ff @(posedge accumulator_clk) begin
    if (datapath_zero) begin
      accumulator <= '0;
    end else if (partner_select[0]) begin
      accumulator <= partner_accumulator[0];
    end else if (partner_select[1]) begin
      accumulator <= partner_accumulator[1];
    end else begin
      accumulator <= accumulator_next;
    end
  end

  // stage 2
  assign total = accumulator + {{(ACC_WIDTH-2*DATA_WIDTH){stage_product[2*DATA_WIDTH-1]}}, stage_product};

  // arithmetic shift, low half only
  assign total_wide = {{7{total[ACC_WIDTH-1]}}, total};
  assign scaled = total_wide[{1'b0, stage_shift} +: DATA_WIDTH];

  // The shifted sum fits 16 bits when every bit from 15 + shift up equals the sign, so
  // the check runs beside the shifter instead of after it.
  assign sign_change = total ^ {ACC_WIDTH{total[ACC_WIDTH-1]}};

  for (genvar i = 0; i < ACC_WIDTH; i++) begin : g_kept
    if (i < DATA_WIDTH - 1) begin : g_low
      assign kept_bits[i] = 1'b0;
    end else begin : g_high
      localparam int MAX_SHIFT = i - DATA_WIDTH + 1;
      assign kept_bits[i] = (int'(stage_shift) <= MAX_SHIFT);
    end
  end

  assign overflow = |(sign_change & kept_bits);

  always_comb begin
    if (!overflow) begin
      saturated = scaled;
    end else if (total[ACC_WIDTH-1]) begin
      saturated = 16'h8000;
    end else begin
      saturated = 16'h7fff;
    end
  end

  always_ff @(posedge result_clk) begin
    if (datapath_zero) begin
      result <= '0;
    end else begin
      result[VALID_BIT] <= stage_valid;
      result[DATA_WIDTH-1:0] <= stage_take_alu ? stage_alu : saturated;
    end
  end

endmodule
