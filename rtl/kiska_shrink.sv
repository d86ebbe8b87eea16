// Load of a group into the register file. A first pass over the five store words sums the trace and
// finds the largest diagonal, from which the shrink and the block exponent follow. A second pass
// walks the 36 entries one a cycle, shrinks each toward the scaled trace, rounds it half up by the
// exponent, saturates it to 16 bits and writes it through the load port. Every wide step (trace,
// shifts, priority encoder, shrink subtraction, rounding, saturation) has a pipeline stage of its own.

module kiska_shrink (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [2:0]   shift,

  // store load port
  output logic         load_valid,
  output logic [2:0]   load_word,
  input  logic         load_rdata_valid,
  input  logic [511:0] load_rdata,
  output logic         loaded,

  // register-file load port
  output logic         write_valid,
  output logic [5:0]   write_address,
  output logic [31:0]  write_data,

  output logic [4:0]   exponent
);

  // Block exponent: the smallest x with value >> x below 2^14
  function automatic logic [4:0] block_exponent(input logic [32:0] value);
    logic [4:0] result;
    result = '0;
    if (!value[32]) begin
      for (int bit_index = 14; bit_index < 32; bit_index++) begin
        if (value[bit_index]) begin
          result = 5'(bit_index - 13);
        end
      end
    end
    return result;
  endfunction

  function automatic logic [15:0] saturate(input logic [32:0] value);
    if (value[32:15] == {18{value[15]}}) begin
      return value[15:0];
    end
    else if (value[32]) begin
      return 16'h8000;
    end
    else begin
      return 16'h7FFF;
    end
  endfunction

  logic [2:0] shift_amount;

  always_ff @(posedge clk) begin
    if (start) begin
      shift_amount <= shift;
    end
  end

  // Store requests
  // Pass 1 asks for the five words back to back. Pass 2 asks for word 0 once the trace is known,
  // and for each later word when the walk reaches entry 4 of the word before, so that the answer
  // lands just as entry 7 is taken.
  logic       tracing;
  logic [2:0] request_word;
  logic       trace_done;
  logic       walk_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      tracing <= 1'b0;
      load_valid <= 1'b0;
      load_word <= '0;
    end
    else if (start) begin
      tracing <= 1'b1;
      load_valid <= 1'b1;
      load_word <= '0;
    end
    else if (tracing) begin
      tracing <= load_word != 3'd4;
      load_valid <= load_word != 3'd4;
      load_word <= (load_word == 3'd4) ? 3'd0 : load_word + 3'd1;
    end
    else if (trace_done) begin
      load_valid <= 1'b1;
      load_word <= '0;
    end
    else if (walk_request) begin
      load_valid <= 1'b1;
      load_word <= request_word;
    end
    else begin
      load_valid <= 1'b0;
    end
  end

  // Answers
  logic [7:0][63:0] word;
  logic [3:0]   answers;
  logic         trace_word_valid;
  logic [2:0]   trace_word_index;

  always_ff @(posedge clk) begin
    if (load_rdata_valid) begin
      word <= load_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      answers <= '0;
      trace_word_valid <= 1'b0;
      loaded <= 1'b0;
    end
    else begin
      if (load_rdata_valid) begin
        answers <= answers + 4'd1;
      end
      trace_word_valid <= load_rdata_valid && answers < 4'd5;
      loaded <= load_rdata_valid && answers == 4'd9;
    end
  end

  always_ff @(posedge clk) begin
    if (load_rdata_valid) begin
      trace_word_index <= 3'(answers);
    end
  end

  // Pass 1: diagonals of the word (entries 0, 8, 15, 21, 26, 30, 33 and 35)
  logic        diagonal_valid;
  logic        diagonal_last;
  logic [31:0] diagonal_first;
  logic [31:0] diagonal_second;
  logic        diagonal_pair;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      diagonal_valid <= 1'b0;
    end
    else begin
      diagonal_valid <= trace_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_word_valid) begin
      diagonal_last <= trace_word_index == 3'd4;
      diagonal_pair <= 1'b1;
      case (trace_word_index)
        3'd0: begin
          diagonal_first <= word[0][31:0];
          diagonal_second <= word[0][31:0];
          diagonal_pair <= 1'b0;
        end
        3'd1: begin
          diagonal_first <= word[0][31:0];
          diagonal_second <= word[7][31:0];
        end
        3'd2: begin
          diagonal_first <= word[5][31:0];
          diagonal_second <= word[5][31:0];
          diagonal_pair <= 1'b0;
        end
        3'd3: begin
          diagonal_first <= word[2][31:0];
          diagonal_second <= word[6][31:0];
        end
        default: begin
          diagonal_first <= word[1][31:0];
          diagonal_second <= word[3][31:0];
        end
      endcase
    end
  end

  // Pair sum and pair maximum
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [32:0] pair_sum;
  logic [31:0] pair_maximum;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b1;
    end
    else begin
      pair_valid <= diagonal_valid;
      if (pair_valid) begin
        pair_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (diagonal_valid) begin
      pair_last <= diagonal_last;
      pair_sum <= {diagonal_first[31], diagonal_first}
                  + (diagonal_pair ? {diagonal_second[31], diagonal_second} : 33'd0);
      pair_maximum <= ($signed(diagonal_second) > $signed(diagonal_first)) ? diagonal_second
                                                                            : diagonal_first;
    end
  end

  // Trace and largest diagonal
  logic [34:0] trace;
  logic [31:0] largest;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (pair_first) begin
        trace <= {{2{pair_sum[32]}}, pair_sum};
        largest <= pair_maximum;
      end
      else begin
        trace <= trace + {{2{pair_sum[32]}}, pair_sum};
        largest <= ($signed(pair_maximum) > $signed(largest)) ? pair_maximum : largest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      trace_done <= 1'b0;
    end
    else begin
      trace_done <= pair_valid && pair_last;
    end
  end

  // Exponent pipeline
  // x - (x >> s) is monotonic, so the largest shrunk diagonal comes from the largest diagonal.
  logic [1:0]  exponent_stage;
  logic [31:0] trace_scaled;
  logic [31:0] mean_scaled;
  logic [31:0] largest_shrunk;
  logic [32:0] diagonal_maximum;

  // The trace is shifted by at least 4, so 32 bits hold it
  assign trace_scaled = 32'($signed(trace) >>> (4'd3 + {1'b0, shift_amount}));

  always_ff @(posedge clk) begin
    if (rst || start) begin
      exponent_stage <= '0;
    end
    else begin
      exponent_stage <= {exponent_stage[0], trace_done};
    end
  end

  always_ff @(posedge clk) begin
    if (trace_done) begin
      mean_scaled <= trace_scaled;
      largest_shrunk <= largest - 32'($signed(largest) >>> shift_amount);
    end
    if (exponent_stage[0]) begin
      diagonal_maximum <= {largest_shrunk[31], largest_shrunk} + {mean_scaled[31], mean_scaled};
    end
    if (exponent_stage[1]) begin
      exponent <= block_exponent(diagonal_maximum);
    end
  end

  // Pass 2: walk the entries in row order
  logic       walking;
  logic       word_full;
  logic [5:0] walk_entry;
  logic [2:0] walk_row;
  logic [2:0] walk_column;
  logic [2:0] walk_position;
  logic       walk_step;
  logic       word_taken;

  assign walk_step = walking && word_full;
  assign word_taken = walk_step && (walk_position == 3'd7 || walk_entry == 6'd35);
  assign walk_request = walk_step && walk_position == 3'd4 && request_word != 3'd0;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      walking <= 1'b0;
      word_full <= 1'b0;
      walk_entry <= '0;
      walk_row <= '0;
      walk_column <= '0;
      walk_position <= '0;
      request_word <= 3'd1;
    end
    else begin
      if (trace_done) begin
        walking <= 1'b1;
      end

      if (load_rdata_valid && answers >= 4'd5) begin
        word_full <= 1'b1;
      end
      else if (word_taken) begin
        word_full <= 1'b0;
      end

      if (walk_request) begin
        request_word <= (request_word == 3'd4) ? 3'd0 : request_word + 3'd1;
      end

      if (walk_step) begin
        walk_entry <= walk_entry + 6'd1;
        walk_position <= walk_position + 3'd1;
        if (walk_column == 3'd7) begin
          walk_row <= walk_row + 3'd1;
          walk_column <= walk_row + 3'd1;
        end
        else begin
          walk_column <= walk_column + 3'd1;
        end
        if (walk_entry == 6'd35) begin
          walking <= 1'b0;
        end
      end
    end
  end

  // Entry select
  logic [63:0] walk_value;

  always_comb begin
    walk_value = word[0];
    for (int position = 1; position < 8; position++) begin
      if (walk_position == 3'(position)) begin
        walk_value = word[position];
      end
    end
  end

  logic        select_valid;
  logic [5:0]  select_address;
  logic        select_diagonal;
  logic [63:0] select_value;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      select_valid <= 1'b0;
    end
    else begin
      select_valid <= walk_step;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_step) begin
      select_address <= walk_entry;
      select_diagonal <= walk_row == walk_column;
      select_value <= walk_value;
    end
  end

  // Shift by s
  logic        scale_valid;
  logic [5:0]  scale_address;
  logic        scale_diagonal;
  logic [63:0] scale_value;
  logic [31:0] scaled_real;
  logic [31:0] scaled_imaginary;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      scale_valid <= 1'b0;
    end
    else begin
      scale_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      scale_address <= select_address;
      scale_diagonal <= select_diagonal;
      scale_value <= select_value;
      scaled_real <= 32'($signed(select_value[31:0]) >>> shift_amount);
      scaled_imaginary <= 32'($signed(select_value[63:32]) >>> shift_amount);
    end
  end

  // Shrink: v - (v >> s), which stays within 32 bits
  logic        shrink_valid;
  logic [5:0]  shrink_address;
  logic        shrink_diagonal;
  logic [31:0] shrunk_real;
  logic [31:0] shrunk_imaginary;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      shrink_valid <= 1'b0;
    end
    else begin
      shrink_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      shrink_address <= scale_address;
      shrink_diagonal <= scale_diagonal;
      shrunk_real <= scale_value[31:0] - scaled_real;
      shrunk_imaginary <= scale_value[63:32] - scaled_imaginary;
    end
  end

  // Diagonal loading with the scaled trace
  logic        load_stage_valid;
  logic [5:0]  load_stage_address;
  logic [32:0] loaded_real;
  logic [31:0] loaded_imaginary;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      load_stage_valid <= 1'b0;
    end
    else begin
      load_stage_valid <= shrink_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shrink_valid) begin
      load_stage_address <= shrink_address;
      loaded_real <= {shrunk_real[31], shrunk_real}
                     + (shrink_diagonal ? {mean_scaled[31], mean_scaled} : 33'd0);
      loaded_imaginary <= shrunk_imaginary;
    end
  end

  // Round half up by x as ((v >> (x-1)) + 1) >> 1, where v << 1 stands in for x = 0
  logic        round_valid;
  logic [5:0]  round_address;
  logic [33:0] halved_real;
  logic [33:0] halved_imaginary;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      round_valid <= 1'b0;
    end
    else begin
      round_valid <= load_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_stage_valid) begin
      round_address <= load_stage_address;
      halved_real <= $signed({loaded_real, 1'b0}) >>> exponent;
      halved_imaginary <= $signed({loaded_imaginary[31], loaded_imaginary, 1'b0}) >>> exponent;
    end
  end

  // Round
  logic [32:0] incremented_real;
  logic [32:0] incremented_imaginary;

  kiska_round_increment u_round_real (
    .halved  (halved_real),
    .rounded (incremented_real)
  );

  kiska_round_increment u_round_imaginary (
    .halved  (halved_imaginary),
    .rounded (incremented_imaginary)
  );

  logic        saturate_valid;
  logic [5:0]  saturate_address;
  logic [32:0] rounded_real;
  logic [32:0] rounded_imaginary;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      saturate_valid <= 1'b0;
    end
    else begin
      saturate_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      saturate_address <= round_address;
      rounded_real <= incremented_real;
      rounded_imaginary <= incremented_imaginary;
    end
  end

  // Saturate and write
  always_ff @(posedge clk) begin
    if (rst || start) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= saturate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (saturate_valid) begin
      write_address <= saturate_address;
      write_data <= {saturate(rounded_imaginary), saturate(rounded_real)};
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(load_rdata_valid && answers >= 4'd5 && word_full && !word_taken))
      else $error("shrink: load word overwritten before it was walked");
      assert (!(load_stage_valid && exponent_stage != '0))
      else $error("shrink: rounding before the exponent is known");
    end
  end

endmodule
