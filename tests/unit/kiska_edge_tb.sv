// Unit testbench of the ingress, egress, AHB registers and clock crossings
module kiska_edge_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PERIOD = 889;
  localparam int HCLK_PERIOD = 2000;
  localparam int CLK_FIRST_EDGE = 445;
  localparam int LANES = 2;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ps: FAIL %s", $time, message);
    end
  endtask

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    forever begin
      #445 clk = 1'b1;
      #444 clk = 1'b0;
    end
  end

  initial begin
    #300;
    forever begin
      #1000 hclk = 1'b1;
      #1000 hclk = 1'b0;
    end
  end

  function automatic int unsigned clk_index();
    return int'(($time - 64'(CLK_FIRST_EDGE)) / 64'(CLK_PERIOD));
  endfunction

  // ===========================================================================
  // Ingress
  // ===========================================================================

  logic         ingress_rst = 1'b1;
  logic         res_tvalid = 1'b0;
  logic         res_tready;
  logic [191:0] res_tdata = '0;
  logic [6:0]   res_tuser = '0;
  logic         res_tlast = 1'b0;
  logic         accept = 1'b1;
  logic         group_ready;
  logic         group_buffer;
  logic [5:0]   group_number;
  logic         group_symbol;
  logic         group_take = 1'b0;
  logic         group_discard = 1'b0;
  logic         job_release = 1'b0;
  logic         release_buffer = 1'b0;
  logic         read_enable = 1'b0;
  logic         read_buffer = 1'b0;
  logic [5:0]   read_address = '0;
  logic [191:0] read_data;
  logic         partial;
  logic         quiet_64;
  logic         symbol0_seen;
  logic         drop_valid;
  logic [5:0]   drop_number;
  logic         drop_symbol;

  kiska_ingress u_ingress (
    .clk            (clk),
    .rst            (ingress_rst),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (res_tdata),
    .res_tuser      (res_tuser),
    .res_tlast      (res_tlast),
    .accept         (accept),
    .group_ready    (group_ready),
    .group_buffer   (group_buffer),
    .group_number   (group_number),
    .group_symbol   (group_symbol),
    .group_take     (group_take),
    .group_discard  (group_discard),
    .job_release    (job_release),
    .release_buffer (release_buffer),
    .read_enable    (read_enable),
    .read_buffer    (read_buffer),
    .read_address   (read_address),
    .read_data      (read_data),
    .partial        (partial),
    .quiet_64       (quiet_64),
    .symbol0_seen   (symbol0_seen),
    .drop_valid     (drop_valid),
    .drop_number    (drop_number),
    .drop_symbol    (drop_symbol)
  );

  typedef struct packed {
    logic [191:0] data;
    logic [6:0]   user;
    logic         last;
  } vector_t;

  typedef struct {
    logic [6:0]   tags;
    int           count;
    int unsigned  done_cycle;
    logic [191:0] data [64];
  } group_t;

  typedef struct {
    logic [6:0]  tags;
    int unsigned cycle;
    bit          exact;
  } drop_t;

  typedef struct {
    logic [191:0] data;
    int unsigned  cycle;
  } read_check_t;

  // Stream source and scheduler settings
  vector_t send_queue [$];
  int      send_percent = 100;
  int      take_percent = 100;
  int      discard_percent = 0;
  int      read_percent = 100;
  int      hold_max = 0;
  int      pause_permille = 0;
  int      take_pause = 0;

  // Reference of the group rules
  group_t      model_group;
  logic        model_partial = 1'b0;
  group_t      expected_groups [$];
  drop_t       expected_drops [$];
  int unsigned tb_quiet = 1;
  logic [1:0]  partial_history = '0;
  logic [1:0]  symbol0_history = '0;
  logic        group_ready_before = 1'b0;

  // Scheduler stand-in
  int          job_state = 0;
  group_t      job_group;
  logic        job_buffer = 1'b0;
  int          job_word = 0;
  int          job_hold = 0;
  bit          take_wait = 1'b0;
  read_check_t read_checks [$];

  // Statistics
  int unsigned vectors_accepted = 0;
  int unsigned groups_checked = 0;
  int unsigned drops_checked = 0;
  int unsigned words_checked = 0;
  int unsigned ready_low_run = 0;
  int unsigned ready_low_longest = 0;
  int unsigned group_ready_latency = 0;
  int unsigned timeout_latency = 0;
  int unsigned last_handshake_cycle = 0;

  function automatic int expected_count(input logic [6:0] tags);
    return tags[5:0] == 6'd45 ? 18 : 36;
  endfunction

  task automatic push_drop(input logic [6:0] tags, input int unsigned cycle, input bit exact);
    drop_t drop;
    drop.tags = tags;
    drop.cycle = cycle;
    drop.exact = exact;
    expected_drops.push_back(drop);
  endtask

  task automatic model_vector(input vector_t vector, input int unsigned cycle);
    if (model_partial && vector.user != model_group.tags) begin
      push_drop(model_group.tags, cycle + 2, 1'b0);
      model_partial = 1'b0;
    end
    if (!model_partial) begin
      model_partial = 1'b1;
      model_group.tags = vector.user;
      model_group.count = 0;
    end
    if (model_group.count < 64) begin
      model_group.data[model_group.count] = vector.data;
    end
    model_group.count++;
    if (vector.last) begin
      model_partial = 1'b0;
      if (model_group.count == expected_count(vector.user) && vector.user[5:0] <= 6'd45) begin
        model_group.done_cycle = cycle;
        expected_groups.push_back(model_group);
      end
      else begin
        push_drop(vector.user, cycle + 2, 1'b0);
      end
    end
  endtask

  task automatic ingress_reset_model();
    model_partial = 1'b0;
    expected_groups.delete();
    expected_drops.delete();
    read_checks.delete();
    tb_quiet = 1;
    partial_history = '0;
    symbol0_history = '0;
    group_ready_before = 1'b0;
    job_state = 0;
    take_wait = 1'b0;
    take_pause = 0;
    ready_low_run = 0;
  endtask

  // One block for the whole ingress bench, so that checks, the scheduler
  // stand-in and the reference update in a fixed order at every edge.
  always @(posedge clk) begin
    automatic int unsigned cycle = clk_index();
    automatic bit handshake = res_tvalid && res_tready;
    automatic vector_t vector;
    automatic drop_t drop;

    group_take <= 1'b0;
    group_discard <= 1'b0;
    job_release <= 1'b0;
    read_enable <= 1'b0;

    if (ingress_rst) begin
      ingress_reset_model();
      res_tvalid <= 1'b0;
    end
    else begin
      // Registered outputs against the reference
      if (partial !== partial_history[1]) begin
        fail($sformatf("partial %b, expected %b", partial, partial_history[1]));
      end
      if (symbol0_seen !== symbol0_history[1]) begin
        fail("symbol0_seen");
      end
      if (quiet_64 !== (tb_quiet >= 64)) begin
        fail($sformatf("quiet_64 %b after %0d quiet cycles", quiet_64, tb_quiet));
      end

      // Drops
      if (drop_valid) begin
        if (expected_drops.size() == 0) begin
          fail($sformatf("unexpected drop of group %0d symbol %0d", drop_number, drop_symbol));
        end
        else begin
          drop = expected_drops.pop_front();
          if ({drop_symbol, drop_number} != drop.tags) begin
            fail($sformatf("drop of %h, expected %h", {drop_symbol, drop_number}, drop.tags));
          end
          if (cycle < drop.cycle || cycle > drop.cycle + (drop.exact ? 0 : 1)) begin
            fail($sformatf("drop of %h in cycle %0d, expected %0d", drop.tags, cycle, drop.cycle));
          end
          if (drop.exact) begin
            timeout_latency = cycle - last_handshake_cycle;
          end
          drops_checked++;
        end
      end

      // Group ready, two cycles after the handshake of the last vector
      if (group_ready && !group_ready_before) begin
        if (expected_groups.size() == 0) begin
          fail("group_ready without a complete group");
        end
        else begin
          group_ready_latency = cycle - expected_groups[0].done_cycle;
          if (group_ready_latency != 2) begin
            fail($sformatf("group_ready %0d cycles after the last vector", group_ready_latency));
          end
        end
      end
      group_ready_before = group_ready;

      // Read data, two cycles after read_enable
      if (read_checks.size() > 0 && read_checks[0].cycle == cycle) begin
        if (read_data !== read_checks[0].data) begin
          fail($sformatf("read data in cycle %0d", cycle));
        end
        words_checked++;
        void'(read_checks.pop_front());
      end

      // Scheduler stand-in
      if (take_wait) begin
        take_wait = 1'b0;
      end
      else if (take_pause > 0) begin
        take_pause--;
      end
      else if (group_ready && job_state == 0 && $urandom_range(999) < pause_permille) begin
        take_pause = $urandom_range(300);
      end
      else if (group_ready && job_state == 0 && $urandom_range(99) < take_percent) begin
        if (expected_groups.size() == 0) begin
          fail("group offered that the reference did not complete");
        end
        else begin
          job_group = expected_groups.pop_front();
          if ({group_symbol, group_number} != job_group.tags) begin
            fail($sformatf("group %h offered, expected %h", {group_symbol, group_number}, job_group.tags));
          end
          groups_checked++;
          take_wait = 1'b1;
          if ($urandom_range(99) < discard_percent) begin
            group_discard <= 1'b1;
          end
          else begin
            group_take <= 1'b1;
            job_state = 1;
            job_buffer = group_buffer;
            job_word = 0;
          end
        end
      end

      if (job_state == 1 && !take_wait && $urandom_range(99) < read_percent) begin
        automatic read_check_t check;
        read_enable <= 1'b1;
        read_buffer <= job_buffer;
        read_address <= 6'(job_word);
        check.data = job_group.data[job_word];
        check.cycle = cycle + 3;
        read_checks.push_back(check);
        job_word++;
        if (job_word == job_group.count) begin
          job_state = 2;
          job_hold = hold_max == 0 ? 0 : $urandom_range(hold_max);
        end
      end
      else if (job_state == 2) begin
        if (job_hold == 0) begin
          job_release <= 1'b1;
          release_buffer <= job_buffer;
          job_state = 0;
        end
        else begin
          job_hold--;
        end
      end

      // Reference update
      if (handshake) begin
        vector.data = res_tdata;
        vector.user = res_tuser;
        vector.last = res_tlast;
        model_vector(vector, cycle);
        vectors_accepted++;
        last_handshake_cycle = cycle;
      end
      tb_quiet = res_tvalid ? 0 : tb_quiet + 1;
      if (tb_quiet == 2048 && model_partial) begin
        push_drop(model_group.tags, cycle + 2, 1'b1);
        model_partial = 1'b0;
      end
      partial_history = {partial_history[0], model_partial};
      symbol0_history = {symbol0_history[0], handshake && !res_tuser[6]};

      if (res_tvalid && !res_tready) begin
        ready_low_run++;
        if (ready_low_run > ready_low_longest) begin
          ready_low_longest = ready_low_run;
        end
      end
      else begin
        ready_low_run = 0;
      end

      // Stream source, holding a presented vector until it moves
      if (res_tvalid && !handshake) begin
        res_tvalid <= 1'b1;
      end
      else if (send_queue.size() > 0 && $urandom_range(99) < send_percent) begin
        vector = send_queue.pop_front();
        res_tvalid <= 1'b1;
        res_tdata <= vector.data;
        res_tuser <= vector.user;
        res_tlast <= vector.last;
      end
      else begin
        res_tvalid <= 1'b0;
        res_tdata <= {6{32'hDEAD_BEEF}};
      end
    end
  end

  // Stream helpers
  function automatic logic [191:0] random_vector();
    logic [191:0] value;
    for (int i = 0; i < 6; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  task automatic queue_group(input int number, input int symbol, input int count, input bit with_last);
    vector_t vector;
    for (int i = 0; i < count; i++) begin
      vector.data = random_vector();
      vector.user = {1'(symbol), 6'(number)};
      vector.last = with_last && i == count - 1;
      send_queue.push_back(vector);
    end
  endtask

  task automatic wait_ingress_idle(input int limit);
    int waited = 0;
    while (send_queue.size() > 0 || res_tvalid || expected_groups.size() > 0 || model_partial
           || expected_drops.size() > 0 || job_state != 0 || read_checks.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ingress not idle after %0d cycles (%0d queued, %0d groups, %0d drops)",
                       limit, send_queue.size(), expected_groups.size(), expected_drops.size()));
        return;
      end
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic ingress_pulse_reset();
    @(posedge clk);
    ingress_rst <= 1'b1;
    repeat (4) @(posedge clk);
    ingress_rst <= 1'b0;
    @(posedge clk);
  endtask

  task automatic test_ingress();
    int last_cycle;
    int waited;

    $display("ingress: good groups");
    ingress_pulse_reset();
    send_percent = 100;
    queue_group(0, 0, 36, 1'b1);
    queue_group(45, 0, 18, 1'b1);
    queue_group(7, 1, 36, 1'b1);
    wait_ingress_idle(2000);

    $display("ingress: malformed groups");
    queue_group(2, 0, 10, 1'b0);
    queue_group(3, 0, 36, 1'b1);
    queue_group(4, 0, 35, 1'b1);
    queue_group(5, 0, 37, 1'b1);
    queue_group(46, 0, 36, 1'b1);
    queue_group(63, 1, 36, 1'b1);
    queue_group(45, 1, 36, 1'b1);
    queue_group(45, 1, 17, 1'b1);
    queue_group(0, 1, 18, 1'b1);
    queue_group(8, 0, 70, 1'b1);
    queue_group(9, 0, 64, 1'b1);
    queue_group(9, 0, 12, 1'b0);
    queue_group(9, 1, 36, 1'b1);
    wait_ingress_idle(4000);

    $display("ingress: two drops from one vector");
    queue_group(10, 0, 5, 1'b0);
    queue_group(11, 1, 1, 1'b1);
    queue_group(12, 0, 1, 1'b1);
    queue_group(13, 0, 3, 1'b0);
    queue_group(14, 0, 1, 1'b1);
    queue_group(15, 0, 1, 1'b1);
    queue_group(16, 0, 36, 1'b1);
    wait_ingress_idle(2000);

    $display("ingress: timeout");
    queue_group(20, 0, 7, 1'b0);
    wait_ingress_idle(3000);
    queue_group(21, 0, 20, 1'b0);
    while (send_queue.size() > 0 || res_tvalid) begin
      @(negedge clk);
    end
    while (clk_index() != last_handshake_cycle + 2046) begin
      @(negedge clk);
    end
    queue_group(21, 0, 16, 1'b1);
    wait_ingress_idle(2000);
    if (groups_checked != 7) begin
      fail($sformatf("%0d groups taken, expected 7", groups_checked));
    end

    $display("ingress: accept low in a group");
    queue_group(22, 0, 36, 1'b1);
    repeat (12) @(posedge clk);
    accept <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (res_tready) begin
      fail("res_tready high a cycle after accept fell");
    end
    repeat (50) @(posedge clk);
    if (res_tready || !partial) begin
      fail("res_tready without accept");
    end
    accept <= 1'b1;
    wait_ingress_idle(2000);

    $display("ingress: reset in a group");
    queue_group(23, 0, 20, 1'b0);
    repeat (15) @(posedge clk);
    ingress_rst <= 1'b1;
    send_queue.delete();
    repeat (5) @(posedge clk);
    ingress_rst <= 1'b0;
    queue_group(24, 0, 36, 1'b1);
    wait_ingress_idle(2000);

    $display("ingress: back-to-back groups, slow jobs");
    read_percent = 10;
    hold_max = 40;
    for (int i = 0; i < 12; i++) begin
      if (i % 4 == 3) begin
        queue_group(45, 1, 18, 1'b1);
      end
      else begin
        queue_group(i, 0, 36, 1'b1);
      end
    end
    wait_ingress_idle(40000);
    if (ready_low_longest < 100) begin
      fail("both buffers were never held at once");
    end

    $display("ingress: two waiting groups, oldest first");
    for (int i = 0; i < 2; i++) begin
      take_percent = 0;
      queue_group(30 + i, 0, 36, 1'b1);
      queue_group(33 + i, 1, 36, 1'b1);
      queue_group(36 + i, 0, 36, 1'b1);
      repeat (200) @(negedge clk);
      if (!group_ready || res_tready) begin
        fail("two groups did not fill both buffers");
      end
      take_percent = 100;
      wait_ingress_idle(2000);
      queue_group(39, 0, 36, 1'b1);
      wait_ingress_idle(2000);
    end

    $display("ingress: random stream");
    for (int round = 0; round < 18; round++) begin
      send_percent = 5 + 19 * (round % 6);
      read_percent = 30 + 14 * (round % 6);
      take_percent = 20 + 16 * (round % 6);
      discard_percent = 15;
      hold_max = 60;
      pause_permille = 5;
      for (int i = 0; i < 40; i++) begin
        automatic int kind = $urandom_range(19);
        automatic int number = $urandom_range(45);
        automatic int symbol = $urandom_range(1);
        case (kind)
          0: queue_group(number, symbol, $urandom_range(1, 40), 1'b0);
          1: queue_group(number, symbol, $urandom_range(1, 70), 1'b1);
          2: queue_group(46 + $urandom_range(17), symbol, 36, 1'b1);
          3: queue_group(45, symbol, 36, 1'b1);
          4: queue_group(number, symbol, 1, 1'b1);
          default: queue_group(number, symbol, expected_count({1'b0, 6'(number)}), 1'b1);
        endcase
      end
      wait_ingress_idle(60000);
    end
    send_percent = 100;
    read_percent = 100;
    take_percent = 100;
    discard_percent = 0;
    hold_max = 0;
    pause_permille = 0;

    $display("ingress: %0d vectors, %0d groups, %0d drops, %0d words read, res_tready low for at most %0d cycles",
             vectors_accepted, groups_checked, drops_checked, words_checked, ready_low_longest);
    $display("ingress: group_ready %0d cycles after the last handshake, timeout drop %0d cycles after the last vector",
             group_ready_latency, timeout_latency);
  endtask

  // ===========================================================================
  // Egress
  // ===========================================================================

  logic         egress_rst = 1'b1;
  logic         beat_valid = 1'b0;
  logic         beat_ready;
  logic [127:0] beat_data = '0;
  logic [10:0]  beat_user = '0;
  logic         beat_last = 1'b0;
  logic         inv_tvalid;
  logic         inv_tready = 1'b0;
  logic [127:0] inv_tdata;
  logic [10:0]  inv_tuser;
  logic         inv_tlast;

  kiska_egress u_egress (
    .clk        (clk),
    .rst        (egress_rst),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_user  (beat_user),
    .beat_last  (beat_last),
    .inv_tvalid (inv_tvalid),
    .inv_tready (inv_tready),
    .inv_tdata  (inv_tdata),
    .inv_tuser  (inv_tuser),
    .inv_tlast  (inv_tlast)
  );

  typedef logic [139:0] beat_t;

  beat_t       beats_sent [$];
  int          beats_to_send = 0;
  int          beat_percent = 100;
  int          egress_ready_percent = 100;
  int unsigned beat_serial = 0;
  int unsigned beats_received = 0;
  logic        output_stalled = 1'b0;
  beat_t       output_held;

  always @(posedge clk) begin
    automatic beat_t beat;

    if (egress_rst) begin
      beat_valid <= 1'b0;
      inv_tready <= 1'b0;
      beats_sent.delete();
      output_stalled = 1'b0;
    end
    else begin
      // Output beats in order, held while stalled
      if (output_stalled && {inv_tdata, inv_tuser, inv_tlast} !== output_held) begin
        fail("inv_* changed while stalled");
      end
      if (output_stalled && !inv_tvalid) begin
        fail("inv_tvalid fell while stalled");
      end
      if (inv_tvalid && inv_tready) begin
        if (beats_sent.size() == 0) begin
          fail("egress beat that was never sent");
        end
        else begin
          beat = beats_sent.pop_front();
          if ({inv_tdata, inv_tuser, inv_tlast} !== beat) begin
            fail("egress beat out of order or changed");
          end
          beats_received++;
        end
      end
      output_stalled = inv_tvalid && !inv_tready;
      output_held = {inv_tdata, inv_tuser, inv_tlast};

      // Beat source
      if (beat_valid && beat_ready) begin
        beats_sent.push_back({beat_data, beat_user, beat_last});
      end
      if (beat_valid && !beat_ready) begin
        beat_valid <= 1'b1;
      end
      else if (beats_to_send > 0 && $urandom_range(99) < beat_percent) begin
        beat_valid <= 1'b1;
        beat_data <= {$urandom(), $urandom(), $urandom(), beat_serial};
        beat_user <= 11'(beat_serial * 7);
        beat_last <= beat_serial % 9 == 8;
        beat_serial++;
        beats_to_send--;
      end
      else begin
        beat_valid <= 1'b0;
      end

      // Sink
      inv_tready <= $urandom_range(99) < egress_ready_percent;
    end
  end

  task automatic test_egress();
    int unsigned start_cycle;
    int unsigned received_before;

    $display("egress: full rate");
    @(posedge clk);
    egress_rst <= 1'b0;
    beat_percent = 100;
    egress_ready_percent = 100;
    beats_to_send = 200;
    @(posedge clk);
    start_cycle = clk_index();
    received_before = beats_received;
    while (beats_received - received_before < 200) begin
      @(posedge clk);
    end
    if (clk_index() - start_cycle > 205) begin
      fail($sformatf("egress took %0d cycles for 200 beats", clk_index() - start_cycle));
    end

    $display("egress: random backpressure");
    for (int round = 0; round < 5; round++) begin
      beat_percent = 20 + 20 * round;
      egress_ready_percent = 90 - 20 * round;
      beats_to_send = 400;
      repeat (400) @(posedge clk);
      wait (beats_to_send == 0);
    end
    egress_ready_percent = 100;
    repeat (20) @(posedge clk);
    if (beats_sent.size() != 0 || inv_tvalid) begin
      fail("egress beats left over");
    end

    $display("egress: reset with a stalled beat");
    egress_ready_percent = 0;
    beats_to_send = 3;
    repeat (10) @(posedge clk);
    egress_rst <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (inv_tvalid) begin
      fail("inv_tvalid high in reset");
    end
    repeat (3) @(posedge clk);
    egress_rst <= 1'b0;
    egress_ready_percent = 100;
    beats_to_send = 9;
    repeat (30) @(posedge clk);
    if (beats_sent.size() != 0 || inv_tvalid) begin
      fail("egress not empty after reset");
    end
    $display("egress: %0d beats checked", beats_received);
  endtask

  // ===========================================================================
  // AHB registers and clock crossings
  // ===========================================================================

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h00C;
  localparam logic [11:0] ADDRESS_SOLVED = 12'h010;
  localparam logic [1:0]  TRANS_IDLE = 2'b00;
  localparam logic [1:0]  TRANS_BUSY = 2'b01;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  TRANS_SEQ = 2'b11;
  localparam logic [10:0] CONFIG_RESET = {8'd128, 3'd3};

  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        other_wait = 1'b0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        core_rst = 1'b1;
  logic        ahb_reset_core;
  logic        cfg_applied;
  logic [2:0]  cfg_shift;
  logic [7:0]  cfg_lifetime;
  logic [15:0] status_dropped = '0;
  logic [15:0] status_solved;

  assign hready = hreadyout && !other_wait;

  kiska_ahb_regs #(.LANES(LANES)) u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .clk            (clk),
    .rst            (core_rst),
    .ahb_reset_core (ahb_reset_core),
    .cfg_applied    (cfg_applied),
    .cfg_shift      (cfg_shift),
    .cfg_lifetime   (cfg_lifetime),
    .status_dropped (status_dropped),
    .status_solved  (status_solved)
  );

  // Core counters, with a fixed relation between the two halves so that a
  // word mixed from two transfers shows up
  function automatic logic [15:0] solved_of(input logic [15:0] dropped);
    return 16'(dropped * 3 + 1);
  endfunction

  int status_tick = 0;

  assign status_solved = solved_of(status_dropped);

  always @(posedge clk) begin
    status_tick++;
    if (core_rst) begin
      status_dropped <= '0;
    end
    else if (status_tick % 5 == 0) begin
      status_dropped <= status_dropped + 16'd1;
    end
  end

  // Master
  typedef struct {
    logic [1:0]  trans;
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          error;
    bit          check;
    logic [31:0] rdata;
  } ahb_step_t;

  ahb_step_t   ahb_steps [$];
  logic [31:0] ahb_last_read;
  int unsigned ahb_transfers = 0;
  int unsigned ahb_errors_seen = 0;

  function automatic ahb_step_t make_step(input logic [1:0] trans, input logic [11:0] addr, input logic write,
                                          input logic [2:0] size, input logic [31:0] data, input bit error,
                                          input bit check);
    ahb_step_t step;
    step.trans = trans;
    step.addr = addr;
    step.write = write;
    step.size = size;
    step.wdata = data;
    step.rdata = data;
    step.error = error;
    step.check = check;
    return step;
  endfunction

  task automatic ahb_drive(input ahb_step_t step);
    hsel <= 1'b1;
    htrans <= step.trans;
    haddr <= step.addr;
    hwrite <= step.write;
    hsize <= step.size;
  endtask

  task automatic ahb_drive_idle();
    hsel <= 1'b0;
    htrans <= TRANS_IDLE;
    haddr <= 12'($urandom());
    hwrite <= 1'($urandom());
  endtask

  // Runs the queued steps back to back. With start_now the first address
  // phase is driven at the current edge instead of the next one.
  task automatic ahb_run(input bit start_now);
    int next_step = 0;
    int address_step = -1;
    int data_step = -1;
    int waits = 0;
    ahb_step_t step;
    logic sampled_ready;
    logic sampled_resp;
    logic [31:0] sampled_rdata;

    if (!start_now) begin
      @(posedge hclk);
      #1;
    end
    if (ahb_steps.size() > 0) begin
      ahb_drive(ahb_steps[0]);
      address_step = 0;
      next_step = 1;
    end
    forever begin
      @(negedge hclk);
      sampled_ready = hready;
      sampled_resp = hresp;
      sampled_rdata = hrdata;
      @(posedge hclk);
      #1;
      if (!sampled_ready) begin
        waits++;
        if (data_step < 0 || !ahb_steps[data_step].error) begin
          fail("wait state on an OKAY transfer");
        end
        else if (!sampled_resp) begin
          fail("first ERROR cycle without hresp");
        end
        if (waits > 1) begin
          fail("ERROR response longer than two cycles");
        end
        continue;
      end
      if (data_step >= 0) begin
        step = ahb_steps[data_step];
        ahb_transfers++;
        if (sampled_resp !== step.error) begin
          fail($sformatf("hresp %b for %s of %h, expected %b", sampled_resp, step.write ? "write" : "read",
                         step.addr, step.error));
        end
        if (step.error) begin
          ahb_errors_seen++;
          if (waits != 1) begin
            fail("ERROR response without its wait cycle");
          end
        end
        if (!step.error && !step.write) begin
          ahb_last_read = sampled_rdata;
          if (step.check && sampled_rdata !== step.rdata) begin
            fail($sformatf("read of %h gave %h, expected %h", step.addr, sampled_rdata, step.rdata));
          end
        end
      end
      waits = 0;
      data_step = address_step >= 0 && ahb_steps[address_step].trans[1] ? address_step : -1;
      if (data_step >= 0 && ahb_steps[data_step].write) begin
        hwdata <= ahb_steps[data_step].wdata;
      end
      else begin
        hwdata <= $urandom();
      end
      if (next_step < ahb_steps.size()) begin
        ahb_drive(ahb_steps[next_step]);
        address_step = next_step;
        next_step++;
      end
      else begin
        ahb_drive_idle();
        address_step = -1;
      end
      if (data_step < 0 && address_step < 0) begin
        break;
      end
    end
    ahb_steps.delete();
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input bit error);
    ahb_steps.push_back(make_step(TRANS_NONSEQ, addr, 1'b1, 3'b010, data, error, 1'b0));
    ahb_run(1'b0);
  endtask

  task automatic ahb_read(input logic [11:0] addr, input logic [31:0] expected, input bit error);
    ahb_steps.push_back(make_step(TRANS_NONSEQ, addr, 1'b0, 3'b010, expected, error, 1'b1));
    ahb_run(1'b0);
  endtask

  task automatic ahb_read_value(input logic [11:0] addr, output logic [31:0] value);
    ahb_steps.push_back(make_step(TRANS_NONSEQ, addr, 1'b0, 3'b010, '0, 1'b0, 1'b0));
    ahb_run(1'b0);
    value = ahb_last_read;
  endtask

  function automatic logic [31:0] config_read_value(input logic [10:0] word);
    return {16'd0, word[10:3], 5'd0, word[2:0]};
  endfunction

  // Bus monitor
  function automatic bit ahb_legal(input logic [11:0] addr, input logic [2:0] size, input logic write);
    return addr[1:0] == 2'b00 && addr[11:2] <= 10'd4 && size == 3'b010 && (!write || addr[11:2] == 10'd1);
  endfunction

  bit ahb_read_phase = 1'b0;

  int hclk_edges = 0;

  always @(posedge hclk) begin
    hclk_edges++;
    if (hresetn && !ahb_read_phase && hrdata !== 32'd0) begin
      fail("hrdata not zero outside a read data phase");
    end
    if (hclk_edges > 4 && !hreadyout && !hresp) begin
      fail("wait state without ERROR");
    end
    if (!hresetn) begin
      ahb_read_phase = 1'b0;
    end
    else if (hready) begin
      ahb_read_phase = hsel && htrans[1] && !hwrite && ahb_legal(haddr, hsize, hwrite);
    end
  end

  // Crossing monitors. A held word must be stable for a full destination
  // cycle before every capture edge, and may change again only a source cycle
  // after it, since the acknowledge needs two source edges to return.
  longint      config_held_time = -1000000;
  longint      config_capture_time = -1000000;
  longint      status_held_time = -1000000;
  longint      status_capture_time = -1000000;
  bit          config_seen [logic [10:0]];
  int unsigned config_captures = 0;
  int unsigned status_captures = 0;

  always @(u_ahb_regs.u_config_handshake.held) begin
    if ($time - config_capture_time < 64'(HCLK_PERIOD)) begin
      fail("configuration word changed within a cycle after a capture");
    end
    config_held_time = $time;
  end

  always @(u_ahb_regs.u_status_handshake.held) begin
    if ($time - status_capture_time < 64'(CLK_PERIOD)) begin
      fail("status word changed within a cycle after a capture");
    end
    status_held_time = $time;
  end

  always @(posedge hclk) begin
    config_seen[{u_ahb_regs.lifetime, u_ahb_regs.shift}] = 1'b1;
    if (u_ahb_regs.u_status_handshake.capture) begin
      if ($time - status_held_time < 64'(HCLK_PERIOD)) begin
        fail("status word captured within a cycle of a change");
      end
      status_capture_time = $time;
      status_captures++;
    end
    if (u_ahb_regs.status_arrived && u_ahb_regs.status_word[15:0] != solved_of(u_ahb_regs.status_word[31:16])) begin
      fail($sformatf("mixed status word %h", u_ahb_regs.status_word));
    end
  end

  logic       clear_before = 1'b1;
  logic       rst_before = 1'b1;
  logic       arrived_before = 1'b0;
  logic       applied_before = 1'b0;
  logic [10:0] applied_word_before = CONFIG_RESET;

  always @(posedge clk) begin
    if (u_ahb_regs.u_config_handshake.capture) begin
      if ($time - config_held_time < 64'(CLK_PERIOD)) begin
        fail("configuration word captured within a cycle of a change");
      end
      config_capture_time = $time;
      config_captures++;
    end
    if (u_ahb_regs.config_arrived && !config_seen.exists(u_ahb_regs.config_word)) begin
      fail($sformatf("configuration word %h was never in the registers", u_ahb_regs.config_word));
    end
    if (clear_before && cfg_applied) begin
      fail("cfg_applied high in the cycle after a reset");
    end
    if (cfg_applied && !applied_before && !arrived_before) begin
      fail("cfg_applied rose without a configuration word");
    end
    if ({cfg_lifetime, cfg_shift} != applied_word_before && !arrived_before && !rst_before) begin
      fail("cfg_shift or cfg_lifetime changed without a configuration word");
    end
    clear_before = core_rst || ahb_reset_core;
    rst_before = core_rst;
    arrived_before = u_ahb_regs.config_arrived;
    applied_before = cfg_applied;
    applied_word_before = {cfg_lifetime, cfg_shift};
  end

  // Reset synchronizers, three cycles of their own clock
  logic [2:0] core_reset_history = '1;
  logic [2:0] ahb_reset_history = '1;
  int         reset_sync_edges = 0;

  always @(posedge hclk) begin
    if (hclk_edges > 4 && u_ahb_regs.core_reset_hclk !== core_reset_history[2]) begin
      fail("core reset not three hclk cycles late");
    end
    core_reset_history = {core_reset_history[1:0], core_rst};
  end

  always @(posedge clk) begin
    reset_sync_edges++;
    if (reset_sync_edges > 4 && ahb_reset_core !== ahb_reset_history[2]) begin
      fail("AHB reset not three clk cycles late");
    end
    ahb_reset_history = {ahb_reset_history[1:0], u_ahb_regs.ahb_reset};
  end

  // Configuration round trips
  logic [10:0] last_word = CONFIG_RESET;
  int unsigned settle_longest = 0;

  function automatic logic [10:0] new_word();
    logic [10:0] word;
    do begin
      word[2:0] = 3'($urandom_range(1, 7));
      word[10:3] = 8'($urandom());
    end while (word[2:0] == last_word[2:0] || word[10:3] == last_word[10:3]);
    last_word = word;
    return word;
  endfunction

  task automatic settle_config(input logic [10:0] expected, input string where);
    int waited = 0;
    logic [31:0] value;

    while (!cfg_applied || u_ahb_regs.config_pending) begin
      @(posedge hclk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("%s: configuration not applied", where));
        return;
      end
    end
    if (waited > settle_longest) begin
      settle_longest = waited;
    end
    if ({cfg_lifetime, cfg_shift} !== expected) begin
      fail($sformatf("%s: core applied %h, registers hold %h", where, {cfg_lifetime, cfg_shift}, expected));
    end
    ahb_read(ADDRESS_CONFIG, config_read_value(expected), 1'b0);
    ahb_read_value(ADDRESS_STATUS, value);
    if (value !== 32'd0) begin
      fail($sformatf("%s: STATUS %h after the configuration was applied", where, value));
    end
  endtask

  task automatic check_counters();
    logic [31:0] dropped;
    logic [31:0] solved;

    ahb_read_value(ADDRESS_DROPPED, dropped);
    ahb_read_value(ADDRESS_SOLVED, solved);
    if (dropped[31:16] != 0 || solved[31:16] != 0 || dropped[15:0] > status_dropped
        || status_dropped - dropped[15:0] > 6 || 16'(solved[15:0] - solved_of(dropped[15:0])) > 18) begin
      fail($sformatf("DROPPED %0d and SOLVED %0d against %0d in the core", dropped, solved, status_dropped));
    end
  endtask

  task automatic test_ahb();
    logic [10:0] word;
    logic [31:0] value;
    int unsigned write_cycle;

    $display("ahb: reads, writes and responses");
    hresetn <= 1'b1;
    repeat (2) @(posedge clk);
    core_rst <= 1'b0;
    settle_config(CONFIG_RESET, "power-up");
    ahb_read(ADDRESS_ID, 32'h4B49_0000 | LANES, 1'b0);
    ahb_read(ADDRESS_CONFIG, 32'h0000_8003, 1'b0);
    ahb_write(ADDRESS_CONFIG, 32'h0000_2A05, 1'b0);
    ahb_read(ADDRESS_CONFIG, 32'h0000_2A05, 1'b0);
    ahb_write(ADDRESS_CONFIG, 32'hFFFF_FFF8, 1'b0);
    ahb_read(ADDRESS_CONFIG, 32'h0000_FF01, 1'b0);
    settle_config({8'hFF, 3'd1}, "shift of zero");

    // Latency of a CONFIG write to the core
    @(posedge clk);
    ahb_write(ADDRESS_CONFIG, 32'h0000_4107, 1'b0);
    write_cycle = clk_index();
    while ({cfg_lifetime, cfg_shift} != {8'h41, 3'd7}) begin
      @(posedge clk);
    end
    $display("ahb: CONFIG applied %0d clk cycles after the write's data phase", clk_index() - write_cycle);
    settle_config({8'h41, 3'd7}, "latency");

    // Back to back: a read in the data phase of a write sees the new value
    ahb_steps.push_back(make_step(TRANS_NONSEQ, ADDRESS_CONFIG, 1'b1, 3'b010, 32'h0000_1106, 1'b0, 1'b0));
    ahb_steps.push_back(make_step(TRANS_NONSEQ, ADDRESS_CONFIG, 1'b0, 3'b010, 32'h0000_1106, 1'b0, 1'b1));
    ahb_steps.push_back(make_step(TRANS_SEQ, ADDRESS_STATUS, 1'b0, 3'b010, 32'h0000_0002, 1'b0, 1'b1));
    ahb_steps.push_back(make_step(TRANS_NONSEQ, ADDRESS_CONFIG, 1'b1, 3'b010, 32'h0000_2202, 1'b0, 1'b0));
    ahb_steps.push_back(make_step(TRANS_NONSEQ, ADDRESS_STATUS, 1'b0, 3'b010, 32'h0000_0002, 1'b0, 1'b1));
    ahb_steps.push_back(make_step(TRANS_SEQ, ADDRESS_ID, 1'b0, 3'b010, 32'h4B49_0000 | LANES, 1'b0, 1'b1));
    ahb_run(1'b0);
    settle_config({8'h22, 3'd2}, "back to back");

    // IDLE and BUSY get OKAY without a wait
    ahb_steps.push_back(make_step(TRANS_IDLE, ADDRESS_CONFIG, 1'b1, 3'b010, 32'h0000_0101, 1'b0, 1'b0));
    ahb_steps.push_back(make_step(TRANS_BUSY, ADDRESS_CONFIG, 1'b1, 3'b010, 32'h0000_0101, 1'b0, 1'b0));
    ahb_steps.push_back(make_step(TRANS_NONSEQ, ADDRESS_ID, 1'b0, 3'b010, 32'h4B49_0000 | LANES, 1'b0, 1'b1));
    ahb_steps.push_back(make_step(TRANS_BUSY, 12'h123, 1'b0, 3'b000, '0, 1'b0, 1'b0));
    ahb_steps.push_back(make_step(TRANS_SEQ, ADDRESS_CONFIG, 1'b0, 3'b010, 32'h0000_2202, 1'b0, 1'b1));
    ahb_run(1'b0);

    // ERROR cases, each followed by a check that nothing changed
    $display("ahb: ERROR responses");
    ahb_read(12'h014, '0, 1'b1);
    ahb_read(12'h100, '0, 1'b1);
    ahb_read(12'hFFC, '0, 1'b1);
    ahb_read(12'h006, '0, 1'b1);
    ahb_read(12'h001, '0, 1'b1);
    ahb_write(12'h014, 32'h0000_0707, 1'b1);
    ahb_write(12'h005, 32'h0000_0707, 1'b1);
    ahb_write(ADDRESS_ID, 32'h0000_0707, 1'b1);
    ahb_write(ADDRESS_STATUS, 32'h0000_0707, 1'b1);
    ahb_write(ADDRESS_DROPPED, 32'h0000_0707, 1'b1);
    ahb_write(ADDRESS_SOLVED, 32'h0000_0707, 1'b1);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_steps.push_back(make_step(TRANS_NONSEQ, ADDRESS_CONFIG, 1'b1, 3'(size), 32'h0000_0707, 1'b1, 1'b0));
        ahb_steps.push_back(make_step(TRANS_NONSEQ, ADDRESS_CONFIG, 1'b0, 3'(size), '0, 1'b1, 1'b0));
      end
    end
    ahb_run(1'b0);
    ahb_steps.push_back(make_step(TRANS_NONSEQ, 12'h018, 1'b1, 3'b010, 32'h0000_0707, 1'b1, 1'b0));
    ahb_steps.push_back(make_step(TRANS_NONSEQ, ADDRESS_CONFIG, 1'b0, 3'b010, 32'h0000_2202, 1'b0, 1'b1));
    ahb_steps.push_back(make_step(TRANS_SEQ, 12'h00A, 1'b0, 3'b010, '0, 1'b1, 1'b0));
    ahb_steps.push_back(make_step(TRANS_SEQ, ADDRESS_ID, 1'b0, 3'b010, 32'h4B49_0000 | LANES, 1'b0, 1'b1));
    ahb_run(1'b0);
    ahb_read(ADDRESS_CONFIG, 32'h0000_2202, 1'b0);
    if (u_ahb_regs.config_pending) begin
      fail("an ERROR write started a configuration send");
    end

    // A transfer while another slave holds hready low is not taken
    @(posedge hclk);
    #1;
    other_wait <= 1'b1;
    hsel <= 1'b1;
    htrans <= TRANS_NONSEQ;
    haddr <= ADDRESS_CONFIG;
    hwrite <= 1'b1;
    hsize <= 3'b010;
    repeat (3) @(posedge hclk);
    #1;
    other_wait <= 1'b0;
    ahb_drive_idle();
    hwdata <= 32'h0000_0303;
    @(posedge hclk);
    ahb_read(ADDRESS_CONFIG, 32'h0000_2202, 1'b0);

    // Counters
    repeat (30) @(posedge hclk);
    check_counters();
    $display("ahb: %0d transfers, %0d ERROR responses", ahb_transfers, ahb_errors_seen);
  endtask

  task automatic test_crossings();
    logic [10:0] word;
    logic [10:0] expected;
    int unsigned start;
    int          length;

    $display("crossings: core reset in every cycle of a transfer");
    for (int pass = 0; pass < 72; pass++) begin
      automatic int offset = pass % 24;
      word = new_word();
      ahb_write(ADDRESS_CONFIG, config_read_value(word), 1'b0);
      expected = word;
      repeat (offset) @(posedge clk);
      core_rst <= 1'b1;
      start = clk_index();
      length = 36 + $urandom_range(3);
      repeat (5) @(posedge hclk);
      ahb_steps.push_back(make_step(TRANS_NONSEQ, ADDRESS_STATUS, 1'b0, 3'b010, 32'h0000_0003, 1'b0, 1'b1));
      ahb_steps.push_back(make_step(TRANS_NONSEQ, ADDRESS_DROPPED, 1'b0, 3'b010, 32'h0000_0000, 1'b0, 1'b1));
      ahb_steps.push_back(make_step(TRANS_SEQ, ADDRESS_SOLVED, 1'b0, 3'b010, 32'h0000_0000, 1'b0, 1'b1));
      ahb_run(1'b0);
      if (offset % 2 == 1) begin
        expected = new_word();
        ahb_write(ADDRESS_CONFIG, config_read_value(expected), 1'b0);
        ahb_read(ADDRESS_STATUS, 32'h0000_0003, 1'b0);
      end
      while (clk_index() < start + length) begin
        @(posedge clk);
      end
      core_rst <= 1'b0;
      @(posedge hclk);
      ahb_read(ADDRESS_CONFIG, config_read_value(expected), 1'b0);
      settle_config(expected, $sformatf("core reset at offset %0d", offset));
      repeat (20) @(posedge hclk);
      check_counters();
    end

    $display("crossings: AHB reset in every cycle of a transfer");
    for (int pass = 0; pass < 36; pass++) begin
      automatic int offset = pass % 12;
      word = new_word();
      ahb_write(ADDRESS_CONFIG, config_read_value(word), 1'b0);
      repeat (offset) @(posedge hclk);
      #1;
      hresetn <= 1'b0;
      hsel <= 1'b1;
      htrans <= TRANS_NONSEQ;
      haddr <= ADDRESS_CONFIG;
      hwrite <= 1'b1;
      hsize <= 3'b010;
      hwdata <= config_read_value(new_word());
      repeat (16 + $urandom_range(2)) @(posedge hclk);
      #1;
      hresetn <= 1'b1;
      if (offset % 3 == 0) begin
        expected = new_word();
        ahb_steps.push_back(make_step(TRANS_NONSEQ, ADDRESS_CONFIG, 1'b1, 3'b010, config_read_value(expected),
                                      1'b0, 1'b0));
        ahb_run(1'b1);
      end
      else if (offset % 3 == 1) begin
        expected = CONFIG_RESET;
        ahb_steps.push_back(make_step(TRANS_NONSEQ, ADDRESS_ID, 1'b0, 3'b010, 32'h4B49_0000 | LANES, 1'b0, 1'b1));
        ahb_run(1'b1);
      end
      else begin
        expected = CONFIG_RESET;
        ahb_drive_idle();
      end
      settle_config(expected, $sformatf("AHB reset at offset %0d", offset));
      check_counters();
    end

    $display("crossings: both resets, random order and overlap");
    for (int round = 0; round < 48; round++) begin
      int unsigned core_start;
      int unsigned core_length;
      int unsigned ahb_start;
      int unsigned ahb_length;

      word = new_word();
      ahb_write(ADDRESS_CONFIG, config_read_value(word), 1'b0);
      core_start = $urandom_range(0, 30);
      core_length = 36 + $urandom_range(20);
      ahb_start = $urandom_range(0, 30);
      ahb_length = 16 + $urandom_range(10);
      fork
        begin
          repeat (core_start) @(posedge clk);
          core_rst <= 1'b1;
          repeat (core_length) @(posedge clk);
          core_rst <= 1'b0;
        end
        begin
          repeat (ahb_start) @(posedge hclk);
          hresetn <= 1'b0;
          repeat (ahb_length) @(posedge hclk);
          hresetn <= 1'b1;
        end
      join
      settle_config(CONFIG_RESET, $sformatf("both resets, round %0d", round));
    end

    $display("crossings: %0d configuration and %0d status captures checked, applied at most %0d hclk cycles after release",
             config_captures, status_captures, settle_longest);
  endtask

  // ===========================================================================
  // Covariance SRAM wrapper
  // ===========================================================================

  logic         store_ce = 1'b0;
  logic         store_we = 1'b0;
  logic [7:0]   store_addr = '0;
  logic [127:0] store_wdata = '0;
  logic [127:0] store_rdata;

  kiska_sram_256x128 u_store_sram (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  task automatic test_store_sram();
    logic [127:0] words [4];
    logic [7:0]   addresses [4] = '{8'd0, 8'd5, 8'd229, 8'd255};

    $display("store SRAM: write and read back");
    for (int i = 0; i < 4; i++) begin
      words[i] = {$urandom(), $urandom(), $urandom(), $urandom()};
      @(negedge clk);
      store_ce = 1'b1;
      store_we = 1'b1;
      store_addr = addresses[i];
      store_wdata = words[i];
    end
    for (int i = 3; i >= 0; i--) begin
      @(negedge clk);
      store_ce = 1'b1;
      store_we = 1'b0;
      store_addr = addresses[i];
      @(negedge clk);
      store_ce = 1'b0;
      if (store_rdata !== words[i]) begin
        fail($sformatf("store SRAM word %0d read back %h", addresses[i], store_rdata));
      end
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Time limit
  initial begin
    #600us;
    fail("time limit reached");
    $fatal(1, "FAIL: %0d errors", errors);
  end

  initial begin
    $display("kiska_edge_tb");
    repeat (4) @(posedge clk);
    ingress_rst <= 1'b0;
    test_ingress();
    test_egress();
    test_store_sram();
    test_ahb();
    test_crossings();
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
