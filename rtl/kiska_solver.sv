// Solve engine: the lanes, the register file, the reciprocal unit and the shrink unit. Between outer-
// product jobs the lanes take their samples from the outer product. A solve loads the group through
// the shrink unit, then a sequencer of loop counters issues one operation per lane per cycle for the
// factorization, the inverse of U and the output, and the drain sends the entries in nine beats.
// Reads happen at issue and writes land five cycles later, so a per-entry scoreboard holds an
// operation whose source is still in flight, and in-order issue keeps every write after the reads
// that need the old value.

module kiska_solver #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // outer product
  input  logic                 lane_valid,
  input  logic                 lane_first,
  input  logic                 lane_last,
  input  logic [LANES*24-1:0]  lane_a,
  input  logic [LANES*24-1:0]  lane_b,
  output logic                 sum_valid,
  output logic [LANES*64-1:0]  sum_data,

  // solve
  input  logic                 solve_start,
  input  logic [5:0]           solve_number,
  input  logic [2:0]           solve_shift,
  output logic                 solve_loaded,
  output logic                 solve_busy,

  // store load
  output logic                 load_valid,
  output logic [5:0]           load_number,
  output logic [2:0]           load_word,
  input  logic                 load_rdata_valid,
  input  logic [511:0]         load_rdata,

  // egress
  output logic                 beat_valid,
  input  logic                 beat_ready,
  output logic [127:0]         beat_data,
  output logic [10:0]          beat_user,
  output logic                 beat_last
);

  localparam int READS = 2 * LANES + 2;
  localparam int PIVOT_PORT = 2 * LANES;
  localparam int DRAIN_PORT = 2 * LANES + 1;
  localparam logic [3:0] LANE_STEP = 4'(LANES);

  // Entry index of (row, column), row <= column, counted row by row
  function automatic logic [5:0] entry_index(input logic [2:0] row, input logic [2:0] column);
    logic [5:0] row_base;
    case (row)
      3'd0: row_base = 6'd0;
      3'd1: row_base = 6'd7;
      3'd2: row_base = 6'd13;
      3'd3: row_base = 6'd18;
      3'd4: row_base = 6'd22;
      3'd5: row_base = 6'd25;
      3'd6: row_base = 6'd27;
      default: row_base = 6'd28;
    endcase
    return row_base + {3'd0, column};
  endfunction

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FACTOR_SCALE,
    PHASE_FACTOR_UPDATE,
    PHASE_FACTOR_COPY,
    PHASE_INVERSE,
    PHASE_OUTPUT_SCALE,
    PHASE_OUTPUT_SUM,
    PHASE_DONE
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic       start;
    logic       negate;
    logic       conjugate;
    logic       round_12;
    logic       a_entry;
    logic       a_temporary;
    logic       a_one;
    logic [5:0] a_address;
    logic [2:0] temporary;
    logic       b_entry;
    logic       b_reciprocal;
    logic       b_one;
    logic [5:0] b_address;
    logic [2:0] reciprocal;
    logic       write_entry;
    logic       write_temporary;
    logic [5:0] write_address;
    logic       zero_q;
  } operation_t;

  // Solve state
  logic       solving;
  logic [5:0] solve_group;
  logic       finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      solving <= 1'b0;
    end
    else if (solve_start) begin
      solving <= 1'b1;
    end
    else if (finish) begin
      solving <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (solve_start) begin
      solve_group <= solve_number;
    end
  end

  assign solve_busy = solving;
  assign load_number = solve_group;

  // Sequencer
  // Factorization step k: scale row k into the temporaries T[i], update rows k+1..7 with the lanes
  // side by side in a row, then copy T[i] into row k once no read of the old row is left. Inverse:
  // L columns at a time, row by row upwards, with lane l's chain for column c0-l ending in the same
  // cycle as lane 0's, so every lane reads U[i][c0-l] before it is replaced. Output: row a at a time,
  // T[k] = V[a][k]*r[k] first, then the sums of L columns at once, ends aligned as in the inverse.
  phase_t     phase;
  logic [2:0] step;
  logic [2:0] row;
  logic [3:0] base;
  logic [2:0] group;
  logic       advance;

  operation_t [LANES-1:0] next_operation;
  logic                   next_pivot_write;
  logic                   next_row_end;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_next
    logic [3:0] lane_index;
    logic [3:0] column;
    logic [2:0] term;
    logic [2:0] sum_term;
    logic [2:0] inverse_last;
    logic [2:0] output_last;
    logic       reached;

    assign lane_index = base + 4'(lane);
    assign column = {1'b0, step} - 4'(lane);
    assign term = step - group;
    assign sum_term = base[2:0] + group;
    assign inverse_last = step - row - 3'd1;
    assign output_last = 3'd7 - base[2:0];

    // Lane l's chain starts in group l of its round
    if (lane == 0) begin : g_first
      assign reached = 1'b1;
    end
    else begin : g_later
      assign reached = group >= 3'(lane);
    end

    always_comb begin
      operation_t candidate;
      candidate = '0;
      candidate.round_12 = 1'b1;

      case (phase)
        PHASE_FACTOR_SCALE: begin
          // T[i] = E[k][i]*r[k]
          candidate.valid = 1'b1;
          candidate.start = 1'b1;
          candidate.a_entry = 1'b1;
          candidate.a_address = entry_index(step, row);
          candidate.b_reciprocal = 1'b1;
          candidate.reciprocal = step;
          candidate.write_temporary = 1'b1;
          candidate.write_address = {3'd0, row};
          candidate.round_12 = 1'b0;
        end

        PHASE_FACTOR_UPDATE: begin
          // E[j][i] = E[j][i]*ONE - T[i]*conj(E[k][j])
          if (lane_index <= {1'b0, row}) begin
            candidate.valid = 1'b1;
            if (group == 3'd0) begin
              candidate.start = 1'b1;
              candidate.a_entry = 1'b1;
              candidate.a_address = entry_index(lane_index[2:0], row);
              candidate.b_one = 1'b1;
            end
            else begin
              candidate.negate = 1'b1;
              candidate.conjugate = 1'b1;
              candidate.a_temporary = 1'b1;
              candidate.temporary = row;
              candidate.b_entry = 1'b1;
              candidate.b_address = entry_index(step, lane_index[2:0]);
              candidate.write_entry = 1'b1;
              candidate.write_address = entry_index(lane_index[2:0], row);
              candidate.zero_q = lane_index[2:0] == row;
            end
          end
        end

        PHASE_FACTOR_COPY: begin
          // E[k][i] = T[i]
          if (lane_index <= 4'd7) begin
            candidate.valid = 1'b1;
            candidate.start = 1'b1;
            candidate.a_temporary = 1'b1;
            candidate.temporary = lane_index[2:0];
            candidate.b_one = 1'b1;
            candidate.write_entry = 1'b1;
            candidate.write_address = entry_index(step, lane_index[2:0]);
          end
        end

        PHASE_INVERSE: begin
          // V[i][c] = -(U[i][c]*ONE + sum of U[i][k]*V[k][c]), term k = c0 - group
          if (column != 4'd0 && !column[3] && column[2:0] > row && reached) begin
            candidate.valid = 1'b1;
            candidate.negate = 1'b1;
            candidate.a_entry = 1'b1;
            candidate.a_address = entry_index(row, term);
            if (group == 3'(lane)) begin
              candidate.start = 1'b1;
              candidate.b_one = 1'b1;
            end
            else begin
              candidate.b_entry = 1'b1;
              candidate.b_address = entry_index(term, column[2:0]);
            end
            if (group == inverse_last) begin
              candidate.write_entry = 1'b1;
              candidate.write_address = entry_index(row, column[2:0]);
            end
          end
        end

        PHASE_OUTPUT_SCALE: begin
          // T[k] = V[a][k]*r[k]
          candidate.valid = 1'b1;
          candidate.start = 1'b1;
          candidate.a_entry = 1'b1;
          candidate.a_address = entry_index(step, row);
          candidate.b_reciprocal = 1'b1;
          candidate.reciprocal = row;
          candidate.write_temporary = 1'b1;
          candidate.write_address = {3'd0, row};
        end

        PHASE_OUTPUT_SUM: begin
          // B[a][i] = V[a][i]*r[i] + sum of T[k]*conj(V[i][k]), term k = i0 + group
          if (lane_index <= 4'd7 && reached) begin
            candidate.valid = 1'b1;
            if (group == 3'(lane)) begin
              candidate.start = 1'b1;
              if (lane_index[2:0] == step) begin
                candidate.a_one = 1'b1;
              end
              else begin
                candidate.a_entry = 1'b1;
                candidate.a_address = entry_index(step, lane_index[2:0]);
              end
              candidate.b_reciprocal = 1'b1;
              candidate.reciprocal = lane_index[2:0];
            end
            else begin
              candidate.conjugate = 1'b1;
              candidate.a_temporary = 1'b1;
              candidate.temporary = sum_term;
              candidate.b_entry = 1'b1;
              candidate.b_address = entry_index(lane_index[2:0], sum_term);
            end
            if (group == output_last) begin
              candidate.write_entry = 1'b1;
              candidate.write_address = entry_index(step, lane_index[2:0]);
              candidate.zero_q = lane_index[2:0] == step;
            end
          end
        end

        default: begin
        end
      endcase

      next_operation[lane] = candidate;
    end
  end

  // The diagonal E[k+1][k+1] is final once step k updates it; the reciprocal unit may then take it
  assign next_pivot_write = phase == PHASE_FACTOR_UPDATE && group == 3'd1
                            && base == {1'b0, step} + 4'd1 && row == step + 3'd1;
  assign next_row_end = phase == PHASE_OUTPUT_SUM && group == 3'd7 - base[2:0]
                        && base + LANE_STEP > 4'd7;

  // Loop counters
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      step <= '0;
      row <= '0;
      base <= '0;
      group <= '0;
    end
    else if (solve_start) begin
      phase <= PHASE_FACTOR_SCALE;
      step <= 3'd0;
      row <= 3'd1;
      base <= '0;
      group <= '0;
    end
    else if (advance) begin
      case (phase)
        PHASE_FACTOR_SCALE: begin
          if (row == 3'd7) begin
            phase <= PHASE_FACTOR_UPDATE;
            row <= step + 3'd1;
            base <= {1'b0, step} + 4'd1;
            group <= '0;
          end
          else begin
            row <= row + 3'd1;
          end
        end

        PHASE_FACTOR_UPDATE: begin
          if (group == 3'd0) begin
            group <= 3'd1;
          end
          else begin
            group <= 3'd0;
            if (base + LANE_STEP > {1'b0, row}) begin
              base <= {1'b0, step} + 4'd1;
              if (row == 3'd7) begin
                phase <= PHASE_FACTOR_COPY;
              end
              else begin
                row <= row + 3'd1;
              end
            end
            else begin
              base <= base + LANE_STEP;
            end
          end
        end

        PHASE_FACTOR_COPY: begin
          if (base + LANE_STEP > 4'd7) begin
            if (step == 3'd6) begin
              phase <= PHASE_INVERSE;
              step <= 3'd7;
              row <= 3'd6;
              group <= '0;
            end
            else begin
              phase <= PHASE_FACTOR_SCALE;
              step <= step + 3'd1;
              row <= step + 3'd2;
            end
          end
          else begin
            base <= base + LANE_STEP;
          end
        end

        PHASE_INVERSE: begin
          if (group == step - row - 3'd1) begin
            group <= '0;
            if (row == 3'd0) begin
              if ({1'b0, step} > LANE_STEP) begin
                step <= step - 3'(LANES);
                row <= step - 3'(LANES) - 3'd1;
              end
              else begin
                phase <= PHASE_OUTPUT_SCALE;
                step <= 3'd0;
                row <= 3'd1;
              end
            end
            else begin
              row <= row - 3'd1;
            end
          end
          else begin
            group <= group + 3'd1;
          end
        end

        PHASE_OUTPUT_SCALE: begin
          if (row == 3'd7) begin
            phase <= PHASE_OUTPUT_SUM;
            base <= {1'b0, step};
            group <= '0;
          end
          else begin
            row <= row + 3'd1;
          end
        end

        PHASE_OUTPUT_SUM: begin
          if (group == 3'd7 - base[2:0]) begin
            group <= '0;
            if (base + LANE_STEP > 4'd7) begin
              if (step == 3'd7) begin
                phase <= PHASE_DONE;
              end
              else if (step == 3'd6) begin
                step <= 3'd7;
                base <= 4'd7;
              end
              else begin
                phase <= PHASE_OUTPUT_SCALE;
                step <= step + 3'd1;
                row <= step + 3'd2;
              end
            end
            else begin
              base <= base + LANE_STEP;
            end
          end
          else begin
            group <= group + 3'd1;
          end
        end

        PHASE_DONE: begin
          if (finish) begin
            phase <= PHASE_IDLE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Issue register, which also holds the read addresses of the lane ports
  operation_t [LANES-1:0] operation;
  logic                   pivot_write;
  logic [2:0]             pivot_written;
  logic                   row_end;
  logic [2:0]             row_ended;

  // One process per lane, so that operation is only ever indexed by a genvar. Icarus cannot
  // select a field of a variable element of a packed struct array.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    always_ff @(posedge clk) begin
      if (advance) begin
        operation[lane] <= next_operation[lane];
      end
      if (rst) begin
        operation[lane].valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pivot_write <= next_pivot_write;
      pivot_written <= step + 3'd1;
      row_end <= next_row_end;
      row_ended <= step;
    end
    if (rst) begin
      pivot_write <= 1'b0;
      row_end <= 1'b0;
    end
  end

  // Scoreboard
  logic [35:0]             pending;
  logic [7:0]              reciprocal_pending;
  logic [LANES-1:0][7:0]   temporary_pending;
  logic [LANES-1:0]        hazard;
  logic                    stall;
  logic [LANES-1:0]        issue;
  logic [LANES-1:0]        issue_entry_write;
  logic [LANES-1:0]        issue_temporary_write;
  logic [LANES-1:0][5:0]   issue_write_address;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hazard
    assign hazard[lane] = operation[lane].valid
                          && ((operation[lane].a_entry && pending[operation[lane].a_address])
                              || (operation[lane].b_entry && pending[operation[lane].b_address])
                              || (operation[lane].a_temporary
                                  && temporary_pending[lane][operation[lane].temporary])
                              || (operation[lane].b_reciprocal
                                  && reciprocal_pending[operation[lane].reciprocal]));
    assign issue[lane] = operation[lane].valid && !stall;
    assign issue_entry_write[lane] = issue[lane] && operation[lane].write_entry;
    assign issue_temporary_write[lane] = issue[lane] && operation[lane].write_temporary;
    assign issue_write_address[lane] = operation[lane].write_address;
  end

  assign stall = |hazard;
  assign advance = !stall;

  // Lanes
  logic [LANES-1:0]        lane_write_valid;
  logic [LANES-1:0][5:0]   lane_write_address;
  logic [LANES-1:0][31:0]  lane_write_data;
  logic [LANES-1:0]        lane_temporary_valid;
  logic [LANES-1:0][2:0]   lane_temporary_index;
  logic [LANES-1:0]        lane_sum_valid;
  logic [READS-1:0][5:0]   read_address;
  logic [READS-1:0][31:0]  read_data;
  logic [LANES-1:0][2:0]   reciprocal_address;
  logic [LANES-1:0][14:0]  reciprocal_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kiska_lane u_lane (
      .clk                   (clk),
      .rst                   (rst),
      .issue_valid           (solving ? issue[lane] : lane_valid),
      .issue_start           (solving ? operation[lane].start : lane_first),
      .issue_negate          (solving && operation[lane].negate),
      .issue_conjugate       (!solving || operation[lane].conjugate),
      .issue_round           (solving),
      .issue_round_12        (operation[lane].round_12),
      .issue_a_temporary     (solving && operation[lane].a_temporary),
      .issue_a_one           (solving && operation[lane].a_one),
      .issue_a_sample        (!solving),
      .issue_temporary       (operation[lane].temporary),
      .issue_b_reciprocal    (solving && operation[lane].b_reciprocal),
      .issue_b_one           (solving && operation[lane].b_one),
      .issue_b_sample        (!solving),
      .issue_write_entry     (solving && operation[lane].write_entry),
      .issue_write_temporary (solving && operation[lane].write_temporary),
      .issue_write_address   (operation[lane].write_address),
      .issue_zero_q          (operation[lane].zero_q),
      .issue_hand_out        (!solving && lane_last),
      .entry_a               (read_data[2*lane]),
      .entry_b               (read_data[2*lane+1]),
      .reciprocal            (reciprocal_data[lane]),
      .sample_a              (lane_a[lane*24 +: 24]),
      .sample_b              (lane_b[lane*24 +: 24]),
      .write_valid           (lane_write_valid[lane]),
      .write_address         (lane_write_address[lane]),
      .write_data            (lane_write_data[lane]),
      .temporary_valid       (lane_temporary_valid[lane]),
      .temporary_index       (lane_temporary_index[lane]),
      .sum_valid             (lane_sum_valid[lane]),
      .sum_data              (sum_data[lane*64 +: 64])
    );

    assign read_address[2*lane] = operation[lane].a_address;
    assign read_address[2*lane+1] = operation[lane].b_address;
    assign reciprocal_address[lane] = operation[lane].reciprocal;
  end

  // Every lane hands out its sums in the same cycle
  assign sum_valid = lane_sum_valid[0];

  // Shrink and load
  logic        load_write_valid;
  logic [5:0]  load_write_address;
  logic [31:0] load_write_data;
  logic [4:0]  exponent;

  kiska_shrink u_shrink (
    .clk              (clk),
    .rst              (rst),
    .start            (solve_start),
    .shift            (solve_shift),
    .load_valid       (load_valid),
    .load_word        (load_word),
    .load_rdata_valid (load_rdata_valid),
    .load_rdata       (load_rdata),
    .loaded           (solve_loaded),
    .write_valid      (load_write_valid),
    .write_address    (load_write_address),
    .write_data       (load_write_data),
    .exponent         (exponent)
  );

  // Reciprocals
  // Pivot k is read once step k-1 has issued its last write to E[k][k] and that write has landed.
  logic [3:0]  pivot;
  logic [5:0]  pivot_address;
  logic [7:0]  pivot_final;
  logic        pivot_read;
  logic        reciprocal_busy;
  logic        reciprocal_done;
  logic [2:0]  reciprocal_index;
  logic [14:0] reciprocal_result;

  assign pivot_read = solving && !pivot[3] && pivot_final[pivot[2:0]] && !pending[pivot_address]
                      && !reciprocal_busy;

  always_ff @(posedge clk) begin
    if (rst || solve_start) begin
      pivot <= '0;
      pivot_address <= '0;
      pivot_final <= 8'd1;
    end
    else begin
      if (pivot_read) begin
        pivot <= pivot + 4'd1;
        pivot_address <= entry_index(pivot[2:0] + 3'd1, pivot[2:0] + 3'd1);
      end
      if (pivot_write && !stall) begin
        pivot_final[pivot_written] <= 1'b1;
      end
    end
  end

  kiska_reciprocal u_reciprocal (
    .clk         (clk),
    .rst         (rst),
    .start       (pivot_read),
    .pivot       (read_data[PIVOT_PORT][15:0]),
    .start_index (pivot[2:0]),
    .busy        (reciprocal_busy),
    .done        (reciprocal_done),
    .done_index  (reciprocal_index),
    .result      (reciprocal_result)
  );

  assign read_address[PIVOT_PORT] = pivot_address;

  // Scoreboard update
  logic [35:0]           entry_set;
  logic [35:0]           entry_clear;
  logic [LANES-1:0][7:0] temporary_set;
  logic [LANES-1:0][7:0] temporary_clear;

  always_comb begin
    entry_set = '0;
    entry_clear = '0;
    for (int index = 0; index < 36; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue_entry_write[lane] && issue_write_address[lane] == 6'(index)) begin
          entry_set[index] = 1'b1;
        end
        if (lane_write_valid[lane] && lane_write_address[lane] == 6'(index)) begin
          entry_clear[index] = 1'b1;
        end
      end
      if (load_write_valid && load_write_address == 6'(index)) begin
        entry_clear[index] = 1'b1;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_temporary
    always_comb begin
      for (int index = 0; index < 8; index++) begin
        temporary_set[lane][index] = issue_temporary_write[lane]
                                     && issue_write_address[lane][2:0] == 3'(index);
        temporary_clear[lane][index] = lane_temporary_valid[lane]
                                       && lane_temporary_index[lane] == 3'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      reciprocal_pending <= '0;
      temporary_pending <= '0;
    end
    else if (solve_start) begin
      pending <= '1;
      reciprocal_pending <= '1;
      temporary_pending <= '0;
    end
    else begin
      pending <= (pending & ~entry_clear) | entry_set;
      for (int index = 0; index < 8; index++) begin
        if (reciprocal_done && reciprocal_index == 3'(index)) begin
          reciprocal_pending[index] <= 1'b0;
        end
      end
      temporary_pending <= (temporary_pending & ~temporary_clear) | temporary_set;
    end
  end

  // Drain
  // Entry e goes out once the output has issued its whole row and its write has landed.
  logic [5:0]  drain_entry;
  logic [2:0]  drain_row;
  logic [2:0]  drain_column;
  logic [1:0]  drain_slot;
  logic [3:0]  drain_beat;
  logic        draining;
  logic [3:0]  rows_done;
  logic        drain_read;
  logic        beat_free;

  assign beat_free = !beat_valid || beat_ready;
  assign drain_read = draining && {1'b0, drain_row} < rows_done && !pending[drain_entry] && beat_free;
  assign read_address[DRAIN_PORT] = drain_entry;

  always_ff @(posedge clk) begin
    if (rst || solve_start) begin
      rows_done <= '0;
    end
    else if (row_end && !stall) begin
      rows_done <= {1'b0, row_ended} + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
    end
    else if (solve_start) begin
      draining <= 1'b1;
    end
    else if (drain_read) begin
      draining <= drain_entry != 6'd35;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || solve_start) begin
      drain_entry <= '0;
      drain_row <= '0;
      drain_column <= '0;
      drain_slot <= '0;
      drain_beat <= '0;
    end
    else if (drain_read) begin
      drain_entry <= drain_entry + 6'd1;
      drain_slot <= drain_slot + 2'd1;
      if (drain_slot == 2'd3) begin
        drain_beat <= drain_beat + 4'd1;
      end
      if (drain_column == 3'd7) begin
        drain_row <= drain_row + 3'd1;
        drain_column <= drain_row + 3'd1;
      end
      else begin
        drain_column <= drain_column + 3'd1;
      end
    end
  end

  // The beat is assembled in place, because the first entry of the next beat is read only in the
  // cycle that the previous beat moves. Each slot has a constant select: for a variable one Yosys
  // writes a part-select with a negative base, which Verilator reads as base zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end
    else if (drain_read && drain_slot == 2'd3) begin
      beat_valid <= 1'b1;
    end
    else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (drain_slot == 2'(slot)) begin
          beat_data[slot*32 +: 32] <= read_data[DRAIN_PORT];
        end
      end
      beat_last <= drain_beat == 4'd8;
    end
  end

  assign beat_user = {exponent, solve_group};
  assign finish = beat_valid && beat_ready && beat_last;

  // Register file
  kiska_register_file #(
    .LANES (LANES)
  ) u_register_file (
    .clk                      (clk),
    .scan_en                  (scan_en),
    .read_address             (read_address),
    .read_data                (read_data),
    .reciprocal_address       (reciprocal_address),
    .reciprocal_data          (reciprocal_data),
    .lane_write_enable        (lane_write_valid),
    .lane_write_address       (lane_write_address),
    .lane_write_data          (lane_write_data),
    .reciprocal_write_enable  (reciprocal_done),
    .reciprocal_write_address (reciprocal_index),
    .reciprocal_write_data    (reciprocal_result),
    .load_write_enable        (load_write_valid),
    .load_write_address       (load_write_address),
    .load_write_data          (load_write_data)
  );

  // Checks
  // An independent record of the writes in flight, slot stage*LANES + lane for five stages: every
  // read at issue, at the pivot and at the drain must find its entry landed.
  localparam int FLIGHT_STAGES = 5;
  localparam int FLIGHT_SLOTS = FLIGHT_STAGES * LANES;

  logic [FLIGHT_SLOTS-1:0]      flight_entry;
  logic [FLIGHT_SLOTS-1:0]      flight_temporary;
  logic [FLIGHT_SLOTS-1:0][5:0] flight_address;
  logic [35:0]                  landed;
  logic [7:0]                   reciprocal_landed;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_entry <= '0;
      flight_temporary <= '0;
    end
    else begin
      flight_entry <= {flight_entry[FLIGHT_SLOTS-LANES-1:0], issue_entry_write};
      flight_temporary <= {flight_temporary[FLIGHT_SLOTS-LANES-1:0], issue_temporary_write};
    end
  end

  always_ff @(posedge clk) begin
    flight_address <= {flight_address[FLIGHT_SLOTS-LANES-1:0], issue_write_address};
  end

  always_ff @(posedge clk) begin
    if (rst || solve_start) begin
      landed <= '0;
      reciprocal_landed <= '0;
    end
    else begin
      if (load_write_valid) begin
        landed[load_write_address] <= 1'b1;
      end
      if (reciprocal_done) begin
        reciprocal_landed[reciprocal_index] <= 1'b1;
      end
    end
  end

  function automatic logic entry_in_flight(input logic [5:0] address,
                                           input logic [FLIGHT_SLOTS-1:0] valid,
                                           input logic [FLIGHT_SLOTS-1:0][5:0] addresses);
    logic found;
    found = 1'b0;
    for (int slot = 0; slot < FLIGHT_SLOTS; slot++) begin
      if (valid[slot] && addresses[slot] == address) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic temporary_in_flight(input int lane, input logic [2:0] index,
                                               input logic [FLIGHT_SLOTS-1:0] valid,
                                               input logic [FLIGHT_SLOTS-1:0][5:0] addresses);
    logic       found;
    logic [2:0] written;
    found = 1'b0;
    for (int stage = 0; stage < FLIGHT_STAGES; stage++) begin
      written = 3'(addresses[stage*LANES + lane]);
      if (valid[stage*LANES + lane] && written == index) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    always_ff @(posedge clk) begin
      if (!rst && solving) begin
        if (issue[lane] && operation[lane].a_entry) begin
          assert (landed[operation[lane].a_address]
                  && !entry_in_flight(operation[lane].a_address, flight_entry, flight_address))
          else $error("solver: lane %0d reads entry %0d before its write lands", lane,
                      operation[lane].a_address);
        end
        if (issue[lane] && operation[lane].b_entry) begin
          assert (landed[operation[lane].b_address]
                  && !entry_in_flight(operation[lane].b_address, flight_entry, flight_address))
          else $error("solver: lane %0d reads entry %0d before its write lands", lane,
                      operation[lane].b_address);
        end
        if (issue[lane] && operation[lane].a_temporary) begin
          assert (!temporary_in_flight(lane, operation[lane].temporary, flight_temporary,
                                       flight_address))
          else $error("solver: lane %0d reads T%0d before its write lands", lane,
                      operation[lane].temporary);
        end
        if (issue[lane] && operation[lane].b_reciprocal) begin
          assert (reciprocal_landed[operation[lane].reciprocal])
          else $error("solver: lane %0d reads r%0d before it is written", lane,
                      operation[lane].reciprocal);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && solving) begin
      if (pivot_read) begin
        assert (landed[pivot_address] && !entry_in_flight(pivot_address, flight_entry, flight_address))
        else $error("solver: pivot read of entry %0d before its write lands", pivot_address);
      end
      if (drain_read) begin
        assert (!entry_in_flight(drain_entry, flight_entry, flight_address))
        else $error("solver: drain reads entry %0d before its write lands", drain_entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(solving && lane_valid))
      else $error("solver: outer-product samples during a solve");
      assert (!(solving && solve_start))
      else $error("solver: solve started during a solve");
      assert (lane_sum_valid == '0 || lane_sum_valid == '1)
      else $error("solver: lanes hand out their sums in different cycles");
      assert (!finish || phase == PHASE_DONE)
      else $error("solver: last beat before the sequence ended");
    end
  end

endmodule
