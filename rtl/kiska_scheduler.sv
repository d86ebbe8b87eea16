// Job scheduler and group states. Complete groups are taken from the ingress in stream order, and a
// group's state moves when its job is taken, so the symbol-1 check and the malformed-symbol-0 rule see
// the groups in the order they arrived. A solve of the lowest merged group starts only when no
// outer-product work is left and the slot has ended, the stream has gone quiet, or a symbol-0 group
// waits for a merged one.

module kiska_scheduler (
  input  logic        clk,
  input  logic        rst,

  // ingress
  input  logic        group_ready,
  input  logic        group_buffer,
  input  logic [5:0]  group_number,
  input  logic        group_symbol,
  output logic        group_take,
  output logic        group_discard,
  input  logic        partial,
  input  logic        quiet_64,
  input  logic        symbol0_seen,
  input  logic        symbol0_buffer,
  input  logic        drop_valid,
  input  logic [5:0]  drop_number,
  input  logic        drop_symbol,
  input  logic        job_release,

  // configuration
  input  logic        cfg_applied,
  input  logic [2:0]  cfg_shift,
  input  logic [7:0]  cfg_lifetime,

  // outer product and store
  output logic        job_start,
  output logic        job_buffer,
  output logic [5:0]  job_number,
  output logic        job_symbol,
  input  logic        job_done,
  input  logic        store_busy,

  // solver and egress
  output logic        solve_start,
  output logic [5:0]  solve_number,
  output logic [2:0]  solve_shift,
  input  logic        solve_loaded,
  input  logic        solve_busy,
  input  logic        group_sent,

  output logic [15:0] dropped_count,
  output logic [15:0] solved_count
);

  localparam int GROUPS = 46;

  // Merging is a symbol-1 job taken but not yet landed in the store.
  typedef enum logic [1:0] {
    GROUP_EMPTY   = 2'd0,
    GROUP_STORED  = 2'd1,
    GROUP_MERGING = 2'd2,
    GROUP_MERGED  = 2'd3
  } group_state_t;

  group_state_t group_state [GROUPS];

  logic solve_active;
  logic jobs_idle;
  logic lanes_free;

  // Head of the ingress
  group_state_t head_state;
  logic         head_open;
  logic         head_waits;
  logic         head_fails;
  logic         take_next;
  logic         discard_next;

  always_comb begin
    head_state = GROUP_EMPTY;
    if (group_number < 6'(GROUPS)) begin
      head_state = group_state[group_number];
    end
  end

  assign head_open = group_ready && !group_take && !group_discard;
  assign head_waits = !group_symbol && (head_state == GROUP_MERGING || head_state == GROUP_MERGED);
  assign head_fails = group_symbol && head_state != GROUP_STORED;

  assign take_next = head_open && !head_fails && !head_waits && lanes_free;
  assign discard_next = head_open && head_fails;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_take <= 1'b0;
      group_discard <= 1'b0;
    end
    else begin
      group_take <= take_next;
      group_discard <= discard_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      job_buffer <= group_buffer;
      job_number <= group_number;
      job_symbol <= group_symbol;
    end
  end

  assign job_start = group_take;

  // Jobs in the outer product, reading or queued
  logic [1:0] jobs_reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      jobs_reading <= '0;
    end
    else if (group_take && !job_release) begin
      jobs_reading <= jobs_reading + 2'd1;
    end
    else if (!group_take && job_release) begin
      jobs_reading <= jobs_reading - 2'd1;
    end
  end

  assign lanes_free = jobs_reading < 2'd2 && !solve_active && !solve_start;

  // Jobs until their last write lands, in order
  logic [3:0][5:0] pending_number;
  logic [3:0]      pending_symbol;
  logic [1:0]      pending_write;
  logic [1:0]      pending_read;
  logic [2:0]      pending_count;
  logic [5:0]      done_number;
  logic            done_symbol;

  always_ff @(posedge clk) begin
    if (group_take) begin
      pending_number[pending_write] <= job_number;
      pending_symbol[pending_write] <= job_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_write <= '0;
      pending_read <= '0;
      pending_count <= '0;
    end
    else begin
      if (group_take) begin
        pending_write <= pending_write + 2'd1;
      end
      if (job_done) begin
        pending_read <= pending_read + 2'd1;
      end
      if (group_take && !job_done) begin
        pending_count <= pending_count + 3'd1;
      end
      else if (!group_take && job_done) begin
        pending_count <= pending_count - 3'd1;
      end
    end
  end

  assign done_number = pending_number[pending_read];
  assign done_symbol = pending_symbol[pending_read];
  assign jobs_idle = pending_count == 3'd0 && !group_take && !store_busy;

  // End of the slot's symbol-1 stream
  logic slot_ended;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ended <= 1'b0;
    end
    else if (job_done) begin
      slot_ended <= done_number == 6'd45 && done_symbol;
    end
  end

  // Symbol-0 lifetime
  // When the count ends, the groups stored then become empty, and both group
  // buffers are marked. A buffer's mark goes when a symbol-0 vector is written
  // into it, so a complete symbol-0 group that was in a marked buffer when the
  // count ended, waiting for the lanes or under Schedule rule 4, leaves its
  // group empty when its job is taken, whatever arrives in between.
  logic [19:0] lifetime_cycles;
  logic        lifetime_armed;
  logic        lifetime_count_end;
  logic [1:0]  lifetime_stale;
  logic        stale_take;

  assign lifetime_count_end = lifetime_armed && cfg_lifetime != 8'd0 && lifetime_cycles[19:12] >= cfg_lifetime;
  assign stale_take = group_take && !job_symbol && lifetime_stale[job_buffer];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_stale
    always_ff @(posedge clk) begin
      if (rst) begin
        lifetime_stale[buffer] <= 1'b0;
      end
      else if (symbol0_seen && symbol0_buffer == 1'(buffer)) begin
        lifetime_stale[buffer] <= 1'b0;
      end
      else if (lifetime_count_end) begin
        lifetime_stale[buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lifetime_armed <= 1'b0;
      lifetime_cycles <= '0;
    end
    else if (symbol0_seen) begin
      lifetime_armed <= 1'b1;
      lifetime_cycles <= '0;
    end
    else if (lifetime_count_end) begin
      lifetime_armed <= 1'b0;
    end
    else if (lifetime_armed && lifetime_cycles != '1) begin
      lifetime_cycles <= lifetime_cycles + 20'd1;
    end
  end

  // Malformed symbol 0
  // A drop is later in the stream than a complete group that still waits at the head, so it is held
  // back until that group has been taken or discarded.
  logic [GROUPS-1:0] malformed_new;
  logic [GROUPS-1:0] malformed_held;
  logic [GROUPS-1:0] malformed_clear;
  logic              malformed_defer;

  for (genvar group = 0; group < GROUPS; group++) begin : g_malformed
    assign malformed_new[group] = drop_valid && !drop_symbol && drop_number == 6'(group);
  end

  assign malformed_defer = group_ready && !group_take && !group_discard;
  assign malformed_clear = malformed_defer ? '0 : (malformed_held | malformed_new);

  always_ff @(posedge clk) begin
    if (rst) begin
      malformed_held <= '0;
    end
    else if (malformed_defer) begin
      malformed_held <= malformed_held | malformed_new;
    end
    else begin
      malformed_held <= '0;
    end
  end

  // Group states
  logic [GROUPS-1:0] merged;

  for (genvar group = 0; group < GROUPS; group++) begin : g_state
    group_state_t state_next;
    logic         clear_stored;

    assign clear_stored = malformed_clear[group] || lifetime_count_end
                          || (stale_take && job_number == 6'(group));

    always_comb begin
      state_next = group_state[group];
      if (group_take && job_number == 6'(group) && job_symbol) begin
        state_next = GROUP_MERGING;
      end
      if (group_take && job_number == 6'(group) && !job_symbol) begin
        state_next = GROUP_STORED;
      end
      if (job_done && done_symbol && done_number == 6'(group)) begin
        state_next = GROUP_MERGED;
      end
      if (solve_loaded && solve_number == 6'(group)) begin
        state_next = GROUP_EMPTY;
      end
      if (clear_stored && state_next == GROUP_STORED) begin
        state_next = GROUP_EMPTY;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        group_state[group] <= GROUP_EMPTY;
      end
      else begin
        group_state[group] <= state_next;
      end
    end

    assign merged[group] = group_state[group] == GROUP_MERGED;
  end

  // Lowest merged group
  logic [5:0] lowest_merged;

  always_comb begin
    lowest_merged = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (merged[group]) begin
        lowest_merged = 6'(group);
      end
    end
  end

  // Solve start
  logic head_ready;
  logic solve_trigger;
  logic solve_next;
  logic solve_seen_busy;

  assign head_ready = group_ready && !head_waits;
  assign solve_trigger = slot_ended || (!partial && quiet_64) || (group_ready && head_waits);
  assign solve_next = cfg_applied && !solve_active && !solve_start && jobs_idle && !head_ready
                      && solve_trigger && |merged;

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_start <= 1'b0;
    end
    else begin
      solve_start <= solve_next;
    end
  end

  always_ff @(posedge clk) begin
    if (solve_next) begin
      solve_number <= lowest_merged;
      solve_shift <= cfg_shift;
    end
  end

  // The solver raises solve_busy after the start, so the solve counts as running from the start
  // until busy has been seen and has fallen again.
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_active <= 1'b0;
      solve_seen_busy <= 1'b0;
    end
    else if (solve_start) begin
      solve_active <= 1'b1;
      solve_seen_busy <= 1'b0;
    end
    else if (solve_active && solve_busy) begin
      solve_seen_busy <= 1'b1;
    end
    else if (solve_seen_busy) begin
      solve_active <= 1'b0;
      solve_seen_busy <= 1'b0;
    end
  end

  // Counts
  logic [1:0] drops;

  assign drops = {1'b0, drop_valid} + {1'b0, group_discard};

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= '0;
    end
    else if (drops != 2'd0) begin
      if (dropped_count >= 16'hFFFF - 16'(drops)) begin
        dropped_count <= 16'hFFFF;
      end
      else begin
        dropped_count <= dropped_count + 16'(drops);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      solved_count <= '0;
    end
    else if (group_sent) begin
      solved_count <= solved_count + 16'd1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(group_take && pending_count == 3'd4));
      assert (!(job_done && pending_count == 3'd0));
      assert (!(solve_start && store_busy));
    end
  end

endmodule
