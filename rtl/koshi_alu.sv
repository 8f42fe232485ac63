// Koshi lane ALU

module koshi_alu
  import koshi_pkg::*;
(
  input  logic [DATA_W-1:0] operand_a,
  input  logic [DATA_W-1:0] operand_b,
  input  logic sel_sum,
  input  logic sel_and,
  input  logic sel_or,
  input  logic sel_xor,
  input  logic sel_shift,
  input  logic sel_slt,
  input  logic sel_sltu,
  input  logic invert,
  input  logic shift_left,
  input  logic shift_arith,
  input  logic check_overflow,
  output logic [DATA_W-1:0] result,
  output logic overflow
);

  localparam int SHIFT_W = $clog2(DATA_W);

  logic [DATA_W-1:0] addend;
  logic [DATA_W+1:0] wide_sum;
  logic [DATA_W-1:0] sum;
  logic carry;
  logic less_signed;
  logic less_unsigned;
  logic [SHIFT_W-1:0] amount;
  logic fill;
  logic [DATA_W-1:0] shift_in;
  logic [DATA_W:0] shift_right;
  logic [DATA_W-1:0] shift_out;
  logic set_bit;

  // add or subtract
  // The carry in rides on a low guard bit so that one adder serves both.
  assign addend = operand_b ^ {DATA_W{invert}};
  assign wide_sum = {1'b0, operand_a, 1'b1} + {1'b0, addend, invert};
  assign sum = wide_sum[DATA_W:1];
  assign carry = wide_sum[DATA_W+1];

  // compare from the difference
  assign less_signed = (operand_a[DATA_W-1] != operand_b[DATA_W-1]) ? operand_a[DATA_W-1] : sum[DATA_W-1];
  assign less_unsigned = ~carry;
  assign set_bit = (sel_slt & less_signed) | (sel_sltu & less_unsigned);

  // flag signed overflow
  assign overflow = check_overflow & (operand_a[DATA_W-1] == addend[DATA_W-1]) & (sum[DATA_W-1] != operand_a[DATA_W-1]);

  // shift right, left by bit reversal
  assign amount = operand_b[SHIFT_W-1:0];
  assign fill = shift_arith & operand_a[DATA_W-1];

  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      shift_in[i] = shift_left ? operand_a[DATA_W-1-i] : operand_a[i];
    end
  end

  assign shift_right = signed'({fill, shift_in}) >>> amount;

  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      shift_out[i] = shift_left ? shift_right[DATA_W-1-i] : shift_right[i];
    end
  end

  // select result late
  always_comb begin
    result = ({DATA_W{sel_sum}} & sum)
           | ({DATA_W{sel_and}} & (operand_a & operand_b))
           | ({DATA_W{sel_or}} & (operand_a | operand_b))
           | ({DATA_W{sel_xor}} & (operand_a ^ operand_b))
           | ({DATA_W{sel_shift}} & shift_out);
    result[0] = result[0] | set_bit;
  end

endmodule
