// Complex multiply-accumulate lane. An operation adds a*b or a*conj(b), or its negative, to a 40-bit
// accumulator: radix-4 Booth partial products are reduced to carry-save form in the first stage,
// added in the second, accumulated in the third, and rounded and saturated into the write register
// in the fourth. A result goes to a register-file entry or to one of seven temporaries, and an
// operation that writes a temporary leaves the accumulator alone. In an outer-product job the lane
// sums x_i*conj(x_j) exactly and hands out the 32-bit sums four cycles after the last sample.

module kiska_lane (
  input  logic        clk,
  input  logic        rst,

  // operation, in its issue cycle
  input  logic        issue_valid,
  input  logic        issue_start,
  input  logic        issue_negate,
  input  logic        issue_conjugate,
  input  logic        issue_round,
  input  logic        issue_round_12,
  input  logic        issue_a_temporary,
  input  logic        issue_a_one,
  input  logic        issue_a_sample,
  input  logic [2:0]  issue_temporary,
  input  logic        issue_b_reciprocal,
  input  logic        issue_b_one,
  input  logic        issue_b_sample,
  input  logic        issue_write_entry,
  input  logic        issue_write_temporary,
  input  logic [5:0]  issue_write_address,
  input  logic        issue_zero_q,
  input  logic        issue_hand_out,

  // operands
  input  logic [31:0] entry_a,
  input  logic [31:0] entry_b,
  input  logic [14:0] reciprocal,
  input  logic [23:0] sample_a,
  input  logic [23:0] sample_b,

  // results
  output logic        write_valid,
  output logic [5:0]  write_address,
  output logic [31:0] write_data,
  output logic        temporary_valid,
  output logic [2:0]  temporary_index,
  output logic        sum_valid,
  output logic [63:0] sum_data
);

  localparam int WIDTH = 34;
  localparam int ROWS = 18;
  localparam logic [15:0] ONE = 16'd4096;

  // Two Booth products of 8 rows each carry a sign-extension bias of -2^(16+2k) per row
  localparam logic [WIDTH-1:0] BOOTH_BIAS = -WIDTH'(64'hAAAA_0000);

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;
  typedef logic [1:0][WIDTH-1:0] pair_t;

  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] sign;
  } digits_t;

  typedef struct packed {
    logic [7:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]      corrections;
  } booth_t;

  // Booth digits of a 16-bit multiplier
  function automatic digits_t booth_digits(input logic [15:0] multiplier);
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] sign;
    logic [16:0] padded;
    logic [2:0] bits;
    padded = {multiplier, 1'b0};
    for (int k = 0; k < 8; k++) begin
      bits = padded[2*k +: 3];
      one[k] = bits[1] ^ bits[0];
      two[k] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      sign[k] = bits[2];
    end
    return {one, two, sign};
  endfunction

  // Partial-product rows of +/- x*y. A negative digit is the inverted row plus a correction bit.
  function automatic booth_t booth_rows(input logic [15:0] multiplicand, input logic [7:0] one,
                                        input logic [7:0] two, input logic [7:0] sign,
                                        input logic negative);
    logic [7:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0] corrections;
    logic [16:0] magnitude;
    logic [16:0] value;
    logic flip;
    corrections = '0;
    for (int k = 0; k < 8; k++) begin
      if (one[k]) begin
        magnitude = {multiplicand[15], multiplicand};
      end
      else if (two[k]) begin
        magnitude = {multiplicand, 1'b0};
      end
      else begin
        magnitude = '0;
      end
      flip = sign[k] ^ negative;
      value = magnitude ^ {17{flip}};
      rows[k] = WIDTH'({~value[16], value[15:0]}) << (2 * k);
      corrections[2*k] = flip;
    end
    return {rows, corrections};
  endfunction

  // Carry-save reduction of the rows to two
  function automatic pair_t compress(input rows_t rows);
    rows_t current;
    rows_t next;
    int count;
    int groups;
    current = rows;
    count = ROWS;
    for (int level = 0; level < 8; level++) begin
      if (count > 2) begin
        groups = count / 3;
        next = '0;
        for (int group = 0; group < ROWS / 3; group++) begin
          if (group < groups) begin
            next[2*group] = current[3*group] ^ current[3*group+1] ^ current[3*group+2];
            next[2*group+1] = ((current[3*group] & current[3*group+1])
                               | (current[3*group+2] & (current[3*group] ^ current[3*group+1]))) << 1;
          end
        end
        for (int row = 0; row < ROWS; row++) begin
          if (row >= 3 * groups && row < count) begin
            next[row-groups] = current[row];
          end
        end
        count = 2 * groups + count % 3;
        current = next;
      end
    end
    return current[1:0];
  endfunction

  // Shift by 11 or 12 after the rounding constant, then saturate to 16 bits (high is bits 39:11)
  function automatic logic [15:0] round_saturate(input logic [28:0] high, input logic round_12);
    logic [28:0] shifted;
    shifted = round_12 ? {high[28], high[28:1]} : high;
    if (shifted[28:15] == {14{shifted[15]}}) begin
      return shifted[15:0];
    end
    else if (shifted[28]) begin
      return 16'h8000;
    end
    else begin
      return 16'h7FFF;
    end
  endfunction

  // Temporaries
  logic [31:0] temporary [1:7];
  logic [31:0] temporary_value;

  always_comb begin
    temporary_value = '0;
    for (int index = 1; index < 8; index++) begin
      if (issue_temporary == 3'(index)) begin
        temporary_value = temporary[index];
      end
    end
  end

  // Operand select
  // The register-file data passes one mux, because its read is the longest path into the lane.
  logic        a_entry;
  logic        b_entry;
  logic [31:0] a_other;
  logic [31:0] b_other;

  assign a_entry = !(issue_a_temporary || issue_a_one || issue_a_sample);
  assign b_entry = !(issue_b_reciprocal || issue_b_one || issue_b_sample);

  always_comb begin
    if (issue_a_temporary) begin
      a_other = temporary_value;
    end
    else if (issue_a_one) begin
      a_other = {16'd0, ONE};
    end
    else begin
      a_other = {{4{sample_a[23]}}, sample_a[23:12], {4{sample_a[11]}}, sample_a[11:0]};
    end

    if (issue_b_reciprocal) begin
      b_other = {16'd0, 1'b0, reciprocal};
    end
    else if (issue_b_one) begin
      b_other = {16'd0, ONE};
    end
    else begin
      b_other = {{4{sample_b[23]}}, sample_b[23:12], {4{sample_b[11]}}, sample_b[11:0]};
    end
  end

  // Operand register
  logic        operand_valid;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_start;
  logic        operand_negate;
  logic        operand_negate_real;
  logic        operand_negate_imaginary;
  logic        operand_round;
  logic        operand_round_12;
  logic        operand_write_entry;
  logic        operand_write_temporary;
  logic [5:0]  operand_write_address;
  logic        operand_zero_q;
  logic        operand_hand_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end
    else begin
      operand_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      operand_a <= a_entry ? entry_a : a_other;
      operand_b <= b_entry ? entry_b : b_other;
      operand_start <= issue_start;
      operand_negate <= issue_negate;
      operand_negate_real <= issue_negate ^ !issue_conjugate;
      operand_negate_imaginary <= issue_negate ^ issue_conjugate;
      operand_round <= issue_round;
      operand_round_12 <= issue_round_12;
      operand_write_entry <= issue_write_entry;
      operand_write_temporary <= issue_write_temporary;
      operand_write_address <= issue_write_address;
      operand_zero_q <= issue_zero_q;
      operand_hand_out <= issue_hand_out;
    end
  end

  // Stage 1: partial products and compression
  // Real part aI*bI -/+ aQ*bQ, imaginary part aQ*bI +/- aI*bQ, the second sign set by conj.
  digits_t                real_digits;
  digits_t                imaginary_digits;
  booth_t                 real_first;
  booth_t                 real_second;
  booth_t                 imaginary_first;
  booth_t                 imaginary_second;
  rows_t                  rows_real;
  rows_t                  rows_imaginary;
  pair_t                  carry_save_real;
  pair_t                  carry_save_imaginary;

  always_comb begin
    real_digits = booth_digits(operand_b[15:0]);
    imaginary_digits = booth_digits(operand_b[31:16]);

    real_first = booth_rows(operand_a[15:0], real_digits.one, real_digits.two, real_digits.sign,
                            operand_negate);
    real_second = booth_rows(operand_a[31:16], imaginary_digits.one, imaginary_digits.two,
                             imaginary_digits.sign, operand_negate_real);
    imaginary_first = booth_rows(operand_a[31:16], real_digits.one, real_digits.two, real_digits.sign,
                                 operand_negate);
    imaginary_second = booth_rows(operand_a[15:0], imaginary_digits.one, imaginary_digits.two,
                                  imaginary_digits.sign, operand_negate_imaginary);

    rows_real = {real_second.rows, real_first.rows, real_second.corrections,
                 BOOTH_BIAS | real_first.corrections};
    rows_imaginary = {imaginary_second.rows, imaginary_first.rows, imaginary_second.corrections,
                      BOOTH_BIAS | imaginary_first.corrections};

    carry_save_real = compress(rows_real);
    carry_save_imaginary = compress(rows_imaginary);
  end

  logic             product_valid;
  pair_t            partial_real;
  pair_t            partial_imaginary;
  logic             product_start;
  logic             product_round;
  logic             product_round_12;
  logic             product_write_entry;
  logic             product_write_temporary;
  logic [5:0]       product_write_address;
  logic             product_zero_q;
  logic             product_hand_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end
    else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_real <= carry_save_real;
      partial_imaginary <= carry_save_imaginary;
      product_start <= operand_start;
      product_round <= operand_round;
      product_round_12 <= operand_round_12;
      product_write_entry <= operand_write_entry;
      product_write_temporary <= operand_write_temporary;
      product_write_address <= operand_write_address;
      product_zero_q <= operand_zero_q;
      product_hand_out <= operand_hand_out;
    end
  end

  // Stage 2: carry-propagate add
  logic             sum_stage_valid;
  logic [WIDTH-1:0] product_real;
  logic [WIDTH-1:0] product_imaginary;
  logic             sum_stage_start;
  logic             sum_stage_round;
  logic             sum_stage_round_12;
  logic             sum_stage_write_entry;
  logic             sum_stage_write_temporary;
  logic [5:0]       sum_stage_write_address;
  logic             sum_stage_zero_q;
  logic             sum_stage_hand_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_stage_valid <= 1'b0;
    end
    else begin
      sum_stage_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      product_real <= partial_real[0] + partial_real[1];
      product_imaginary <= partial_imaginary[0] + partial_imaginary[1];
      sum_stage_start <= product_start;
      sum_stage_round <= product_round;
      sum_stage_round_12 <= product_round_12;
      sum_stage_write_entry <= product_write_entry;
      sum_stage_write_temporary <= product_write_temporary;
      sum_stage_write_address <= product_write_address;
      sum_stage_zero_q <= product_zero_q;
      sum_stage_hand_out <= product_hand_out;
    end
  end

  // Stage 3: accumulate
  // A chain starts from the rounding constant, so the write only shifts and saturates.
  logic [39:0] accumulator_real;
  logic [39:0] accumulator_imaginary;
  logic [39:11] single_real;
  logic [39:11] single_imaginary;
  logic [39:0] rounding;
  logic [39:0] base_real;
  logic [39:0] base_imaginary;
  logic [39:0] total_real;
  logic [39:0] total_imaginary;

  always_comb begin
    rounding = '0;
    if (sum_stage_round) begin
      rounding = sum_stage_round_12 ? 40'd2048 : 40'd1024;
    end

    if (sum_stage_start || sum_stage_write_temporary) begin
      base_real = rounding;
      base_imaginary = rounding;
    end
    else begin
      base_real = accumulator_real;
      base_imaginary = accumulator_imaginary;
    end

    total_real = base_real + {{(40-WIDTH){product_real[WIDTH-1]}}, product_real};
    total_imaginary = base_imaginary + {{(40-WIDTH){product_imaginary[WIDTH-1]}}, product_imaginary};
  end

  logic       write_stage_valid;
  logic       write_stage_round_12;
  logic       write_stage_write_entry;
  logic       write_stage_write_temporary;
  logic [5:0] write_stage_write_address;
  logic       write_stage_zero_q;
  logic       write_stage_hand_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_stage_valid <= 1'b0;
    end
    else begin
      write_stage_valid <= sum_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_stage_valid) begin
      if (sum_stage_write_temporary) begin
        single_real <= total_real[39:11];
        single_imaginary <= total_imaginary[39:11];
      end
      else begin
        accumulator_real <= total_real;
        accumulator_imaginary <= total_imaginary;
      end
      write_stage_round_12 <= sum_stage_round_12;
      write_stage_write_entry <= sum_stage_write_entry;
      write_stage_write_temporary <= sum_stage_write_temporary;
      write_stage_write_address <= sum_stage_write_address;
      write_stage_zero_q <= sum_stage_zero_q;
      write_stage_hand_out <= sum_stage_hand_out;
    end
  end

  // Stage 4: round and saturate into the write register
  logic [15:0] result_real;
  logic [15:0] result_imaginary;

  always_comb begin
    if (write_stage_write_temporary) begin
      result_real = round_saturate(single_real, write_stage_round_12);
      result_imaginary = round_saturate(single_imaginary, write_stage_round_12);
    end
    else begin
      result_real = round_saturate(accumulator_real[39:11], write_stage_round_12);
      result_imaginary = round_saturate(accumulator_imaginary[39:11], write_stage_round_12);
    end
    if (write_stage_zero_q) begin
      result_imaginary = '0;
    end
  end

  // The register file decodes its clock-gate enables from these outputs, so every write port
  // leaves the lane straight from a flip-flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      temporary_valid <= 1'b0;
    end
    else begin
      write_valid <= write_stage_valid && write_stage_write_entry;
      temporary_valid <= write_stage_valid && write_stage_write_temporary;
    end
  end

  always_ff @(posedge clk) begin
    if (write_stage_valid && (write_stage_write_entry || write_stage_write_temporary)) begin
      write_address <= write_stage_write_address;
      write_data <= {result_imaginary, result_real};
    end
  end

  assign temporary_index = write_address[2:0];

  always_ff @(posedge clk) begin
    for (int index = 1; index < 8; index++) begin
      if (temporary_valid && temporary_index == 3'(index)) begin
        temporary[index] <= write_data;
      end
    end
  end

  // Outer-product sums, straight from the accumulator to keep the hand-out at four cycles
  assign sum_valid = write_stage_valid && write_stage_hand_out;
  assign sum_data = {accumulator_imaginary[31:0], accumulator_real[31:0]};

endmodule
