// ==============================================================
// tvm_squarer.sv: two-stage folded squarer of a 16-bit magnitude
// ==============================================================

module tvm_squarer (
  input  logic        clk,
  input  logic        load_partial,
  input  logic        load_square,
  input  logic [15:0] magnitude,
  output logic [31:0] square
);

  // ------------------------------------------------------------
  // Folded partial products
  // ------------------------------------------------------------

  // Row i holds x(i) at column 2i and x(i)x(j), j > i, at column
  // i + j + 1, so each symmetric pair is entered once at double weight.
  logic [31:0] row [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row[i] = '0;
      row[i][2*i] = magnitude[i];
      for (int j = 0; j < 16; j++)
        if (j > i)
          row[i][i+j+1] = magnitude[i] & magnitude[j];
    end
  end

  // ------------------------------------------------------------
  // Carry-save arrays, MSB-first
  // ------------------------------------------------------------

  function automatic logic [31:0] csa_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic logic [31:0] csa_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Rows are added from the most significant bit down. The high
  // magnitude bits are usually zero, so the first rows of each array
  // see constant zeros and the toggling stays in the last rows.
  logic [31:0] upper_sum;
  logic [31:0] upper_carry;
  logic [31:0] lower_sum;
  logic [31:0] lower_carry;
  logic [31:0] merge_sum;
  logic [31:0] merge_carry;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;

  always_comb begin
    upper_sum   = csa_sum(row[15], row[14], row[13]);
    upper_carry = csa_carry(row[15], row[14], row[13]);
    for (int i = 12; i >= 8; i--) begin
      {upper_sum, upper_carry} = {csa_sum(upper_sum, upper_carry, row[i]), csa_carry(upper_sum, upper_carry, row[i])};
    end

    lower_sum   = csa_sum(row[7], row[6], row[5]);
    lower_carry = csa_carry(row[7], row[6], row[5]);
    for (int i = 4; i >= 0; i--) begin
      {lower_sum, lower_carry} = {csa_sum(lower_sum, lower_carry, row[i]), csa_carry(lower_sum, lower_carry, row[i])};
    end

    merge_sum     = csa_sum(lower_sum, lower_carry, upper_sum);
    merge_carry   = csa_carry(lower_sum, lower_carry, upper_sum);
    partial_sum   = csa_sum(merge_sum, merge_carry, upper_carry);
    partial_carry = csa_carry(merge_sum, merge_carry, upper_carry);
  end

  // ------------------------------------------------------------
  // Pipeline registers
  // ------------------------------------------------------------

  logic [31:0] sum_q;
  logic [31:0] carry_q;

  always_ff @(posedge clk)
    if (load_partial) begin
      sum_q   <= partial_sum;
      carry_q <= partial_carry;
    end

  always_ff @(posedge clk)
    if (load_square)
      square <= sum_q + carry_q;

endmodule
