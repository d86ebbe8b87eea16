// Unit testbench of the solver: outer-product sums and whole solves, checked bit by bit
module kiska_solver_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int LANES = 2;
  parameter string CASES = "tests/cases/solver";

  localparam int MAXIMUM_CASES = 256;
  localparam int SUM_LATENCY = 4;
  localparam int RECIPROCAL_LATENCY = 9;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #500 clk = ~clk;

  // Device under test
  logic                 lane_valid = 1'b0;
  logic                 lane_first = 1'b0;
  logic                 lane_last = 1'b0;
  logic [LANES*24-1:0]  lane_a = '0;
  logic [LANES*24-1:0]  lane_b = '0;
  logic                 sum_valid;
  logic [LANES*64-1:0]  sum_data;
  logic                 solve_start = 1'b0;
  logic [5:0]           solve_number = '0;
  logic [2:0]           solve_shift = '0;
  logic                 solve_loaded;
  logic                 solve_busy;
  logic                 load_valid;
  logic [5:0]           load_number;
  logic [2:0]           load_word;
  logic                 load_rdata_valid;
  logic [511:0]         load_rdata;
  logic                 beat_valid;
  logic                 beat_ready = 1'b1;
  logic [127:0]         beat_data;
  logic [10:0]          beat_user;
  logic                 beat_last;

  kiska_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_last        (lane_last),
    .lane_a           (lane_a),
    .lane_b           (lane_b),
    .sum_valid        (sum_valid),
    .sum_data         (sum_data),
    .solve_start      (solve_start),
    .solve_number     (solve_number),
    .solve_shift      (solve_shift),
    .solve_loaded     (solve_loaded),
    .solve_busy       (solve_busy),
    .load_valid       (load_valid),
    .load_number      (load_number),
    .load_word        (load_word),
    .load_rdata_valid (load_rdata_valid),
    .load_rdata       (load_rdata),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_user        (beat_user),
    .beat_last        (beat_last)
  );

  // A second reciprocal unit for the sweep over every pivot
  logic        sweep_start = 1'b0;
  logic [15:0] sweep_pivot = '0;
  logic        sweep_busy;
  logic        sweep_done;
  logic [2:0]  sweep_index;
  logic [14:0] sweep_result;

  kiska_reciprocal u_reciprocal (
    .clk         (clk),
    .rst         (rst),
    .start       (sweep_start),
    .pivot       (sweep_pivot),
    .start_index (sweep_pivot[2:0]),
    .busy        (sweep_busy),
    .done        (sweep_done),
    .done_index  (sweep_index),
    .result      (sweep_result)
  );

  int errors = 0;
  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Case data
  logic [15:0]  settings [MAXIMUM_CASES + 1];
  logic [63:0]  case_sums [MAXIMUM_CASES * 36];
  logic [139:0] case_beats [MAXIMUM_CASES * 9];
  int           case_index;

  initial begin
    $readmemh({CASES, "/settings.hex"}, settings);
    $readmemh({CASES, "/sums.hex"}, case_sums);
    $readmemh({CASES, "/beats.hex"}, case_beats);
  end

  // Store: word w of the group answers two cycles after its request
  logic [1:0]      answer_valid = '0;
  logic [1:0][2:0] answer_word;
  int              requests;
  int              answers;

  always @(posedge clk) begin
    answer_valid <= {answer_valid[0], load_valid};
    answer_word <= {answer_word[0], load_word};
    if (solve_start) begin
      requests <= 0;
      answers <= 0;
    end
    if (load_valid) begin
      requests <= requests + 1;
      if (load_number != settings[case_index + 1][5:0]) begin
        errors++;
        $display("error: load of group %0d during the solve of group %0d", load_number,
                 settings[case_index + 1][5:0]);
      end
    end
    if (load_rdata_valid) begin
      answers <= answers + 1;
    end
  end

  assign load_rdata_valid = answer_valid[1];

  always_comb begin
    load_rdata = '0;
    for (int position = 0; position < 8; position++) begin
      if (8 * answer_word[1] + position < 36) begin
        load_rdata[64*position +: 64] = case_sums[36 * case_index + 8 * answer_word[1] + position];
      end
    end
  end

  // Beats and solve timing
  int          beats;
  int unsigned start_cycle;
  int unsigned solve_cycles;
  int          loaded_pulses;
  logic        finished = 1'b0;

  always @(posedge clk) begin
    if (solve_start) begin
      start_cycle <= cycle;
      beats <= 0;
      loaded_pulses <= 0;
    end

    if (solve_loaded) begin
      loaded_pulses <= loaded_pulses + 1;
      if (answers != 10) begin
        errors++;
        $display("error: solve_loaded after %0d of 10 load answers", answers);
      end
    end

    if (finished && solve_busy) begin
      errors++;
      $display("error: solve_busy still high after the last beat");
    end
    finished <= 1'b0;

    if (beat_valid && beat_ready) begin
      logic [139:0] expected;
      expected = case_beats[9 * case_index + beats];
      if ({beat_last, beat_user, beat_data} !== expected) begin
        errors++;
        $display("error: case %0d beat %0d", case_index, beats);
        $display("  got      %h %h %h", beat_last, beat_user, beat_data);
        $display("  expected %h %h %h", expected[139], expected[138:128], expected[127:0]);
      end
      if (!solve_busy) begin
        errors++;
        $display("error: beat while solve_busy is low");
      end
      beats <= beats + 1;
      if (beat_last) begin
        solve_cycles <= cycle - start_cycle;
        finished <= 1'b1;
      end
    end
  end

  // Outer-product sums
  typedef struct {
    int unsigned         last_cycle;
    logic [LANES*64-1:0] data;
  } round_t;

  round_t rounds [$];
  int     rounds_checked = 0;

  always @(posedge clk) begin
    if (sum_valid) begin
      if (rounds.size() == 0) begin
        errors++;
        $display("error: sums without a round");
      end
      else begin
        round_t round;
        round = rounds.pop_front();
        if (cycle - round.last_cycle != SUM_LATENCY) begin
          errors++;
          $display("error: sums %0d cycles after lane_last", cycle - round.last_cycle);
        end
        if (sum_data !== round.data) begin
          errors++;
          $display("error: sums %h, expected %h", sum_data, round.data);
        end
        rounds_checked++;
      end
    end
  end

  function automatic logic [11:0] sample(input int pattern);
    case (pattern)
      0: return 12'($urandom_range(0, 4095));
      1: return 12'h800;
      2: return 12'h7FF;
      default: return ($urandom_range(0, 1) != 0) ? 12'h800 : 12'h7FF;
    endcase
  endfunction

  task automatic outer_product_rounds(input int count, input int vectors, input int pattern);
    longint real_sum [LANES];
    longint imaginary_sum [LANES];
    for (int round_index = 0; round_index < count; round_index++) begin
      round_t round;
      for (int lane = 0; lane < LANES; lane++) begin
        real_sum[lane] = 0;
        imaginary_sum[lane] = 0;
      end
      for (int vector = 0; vector < vectors; vector++) begin
        @(negedge clk);
        lane_valid = 1'b1;
        lane_first = vector == 0;
        lane_last = vector == vectors - 1;
        for (int lane = 0; lane < LANES; lane++) begin
          logic [11:0] a_real;
          logic [11:0] a_imaginary;
          logic [11:0] b_real;
          logic [11:0] b_imaginary;
          a_real = sample(pattern);
          a_imaginary = sample(pattern);
          b_real = sample(pattern);
          b_imaginary = sample(pattern);
          lane_a[lane*24 +: 24] = {a_imaginary, a_real};
          lane_b[lane*24 +: 24] = {b_imaginary, b_real};
          real_sum[lane] += longint'($signed(a_real)) * longint'($signed(b_real))
                            + longint'($signed(a_imaginary)) * longint'($signed(b_imaginary));
          imaginary_sum[lane] += longint'($signed(a_imaginary)) * longint'($signed(b_real))
                                 - longint'($signed(a_real)) * longint'($signed(b_imaginary));
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        round.data[lane*64 +: 64] = {imaginary_sum[lane][31:0], real_sum[lane][31:0]};
      end
      round.last_cycle = cycle;
      rounds.push_back(round);
    end
    @(negedge clk);
    lane_valid = 1'b0;
    lane_first = 1'b0;
    lane_last = 1'b0;
    repeat (SUM_LATENCY + 2) @(negedge clk);
  endtask

  task automatic run_solve(input int index, input bit backpressure);
    case_index = index;
    @(negedge clk);
    solve_start = 1'b1;
    solve_number = settings[index + 1][5:0];
    solve_shift = settings[index + 1][10:8];
    @(negedge clk);
    solve_start = 1'b0;
    while (!finished) begin
      beat_ready = backpressure ? 1'($urandom_range(0, 2) != 0) : 1'b1;
      @(negedge clk);
    end
    beat_ready = 1'b1;
    if (loaded_pulses != 1 || requests != 10 || beats != 9) begin
      errors++;
      $display("error: case %0d had %0d solve_loaded pulses, %0d loads and %0d beats", index,
               loaded_pulses, requests, beats);
    end
  endtask

  // Every pivot, with the result exactly nine cycles after start
  task automatic reciprocal_sweep();
    for (int pivot = 0; pivot < 65536; pivot++) begin
      int expected;
      int latency;
      expected = (pivot >= 32768 || pivot <= 256) ? 32767 : (1 << 23) / pivot;
      @(negedge clk);
      sweep_start = 1'b1;
      sweep_pivot = 16'(pivot);
      @(negedge clk);
      sweep_start = 1'b0;
      latency = 1;
      while (!sweep_done && latency < 20) begin
        @(negedge clk);
        latency++;
      end
      if (latency != RECIPROCAL_LATENCY || sweep_result != 15'(expected) || sweep_index != 3'(pivot)
          || !sweep_busy) begin
        errors++;
        if (errors < 10) begin
          $display("error: reciprocal of %0d is %0d after %0d cycles, expected %0d", pivot,
                   sweep_result, latency, expected);
        end
      end
    end
  endtask

  // Sequence
  initial begin
    int cases;
    int measured;
    int longest;
    int shortest;
    longint total;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Outer-product rounds of 36 and 18 vectors, random and at the rails
    outer_product_rounds(4, 36, 0);
    outer_product_rounds(2, 18, 0);
    outer_product_rounds(1, 72, 1);
    outer_product_rounds(1, 72, 2);
    outer_product_rounds(2, 36, 3);

    // Solves back to back, a few with a stalling egress
    cases = int'(settings[0]);
    if (cases == 0 || cases > MAXIMUM_CASES) begin
      $fatal(1, "FAIL: %0d cases in %s", cases, CASES);
    end
    measured = 0;
    longest = 0;
    shortest = 1 << 30;
    total = 0;
    for (int index = 0; index < cases; index++) begin
      bit backpressure;
      backpressure = index % 8 == 5;
      run_solve(index, backpressure);
      if (!backpressure) begin
        measured++;
        total += longint'(solve_cycles);
        longest = (int'(solve_cycles) > longest) ? int'(solve_cycles) : longest;
        shortest = (int'(solve_cycles) < shortest) ? int'(solve_cycles) : shortest;
      end
    end

    // The lanes go back to outer products
    outer_product_rounds(3, 36, 0);

    reciprocal_sweep();

    if (rounds.size() != 0) begin
      errors++;
      $display("error: %0d rounds without sums", rounds.size());
    end

    $display("LANES=%0d: %0d solves (%0d beats), %0d outer-product rounds, 65536 reciprocals", LANES,
             cases, 9 * cases, rounds_checked);
    $display("solve cycles, start to last beat with beat_ready high: max %0d, min %0d, mean %0d",
             longest, shortest, int'(total / longint'(measured)));
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd1000 * 64'd4000000);
    $fatal(1, "FAIL: time-out");
  end

endmodule
