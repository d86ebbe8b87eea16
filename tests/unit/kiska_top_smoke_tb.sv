// Smoke test of kiska_irc: a few groups of one slot, job timing and the vector rate
module kiska_top_smoke_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int LANES = 2;

  localparam int CYCLES_PER_VECTOR = 36 / LANES;
  localparam int JOB_OVERHEAD = 16;
  localparam int TIMEOUT_CYCLES = 400000;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: FAIL %s", cycle, message);
    end
  endtask

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int   cycle = 0;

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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         res_tvalid = 1'b0;
  logic         res_tready;
  logic [191:0] res_tdata = '0;
  logic [6:0]   res_tuser = '0;
  logic         res_tlast = 1'b0;
  logic         inv_tvalid;
  logic         inv_tready = 1'b1;
  logic [127:0] inv_tdata;
  logic [10:0]  inv_tuser;
  logic         inv_tlast;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [15:0]  scan_out;

  kiska_irc #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tuser  (res_tuser),
    .res_tlast  (res_tlast),
    .inv_tvalid (inv_tvalid),
    .inv_tready (inv_tready),
    .inv_tdata  (inv_tdata),
    .inv_tuser  (inv_tuser),
    .inv_tlast  (inv_tlast),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // Stimulus
  logic [191:0] vectors [2][46][36];

  function automatic int group_size(input int group);
    return (group == 45) ? 18 : 36;
  endfunction

  task automatic make_group(input int symbol, input int group);
    for (int vector = 0; vector < group_size(group); vector++) begin
      for (int port = 0; port < 8; port++) begin
        vectors[symbol][group][vector][port*24 +: 24] = 24'($urandom);
      end
    end
  endtask

  // A vector is driven at a falling edge, where res_tready is stable, and moves at the next rising
  // edge if res_tready is high.
  task automatic send_vector(input logic [191:0] data, input logic [6:0] user, input logic last);
    res_tvalid <= 1'b1;
    res_tdata <= data;
    res_tuser <= user;
    res_tlast <= last;
    while (!res_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic send_group(input int symbol, input int group, input bit hold_valid);
    for (int vector = 0; vector < group_size(group); vector++) begin
      send_vector(vectors[symbol][group][vector], {1'(symbol), 6'(group)}, vector == group_size(group) - 1);
    end
    if (!hold_valid) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // AHB read, address phase then data phase
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    @(posedge hclk);
    #1;
    hsel <= 1'b0;
    htrans <= 2'b00;
    @(negedge hclk);
    data = hrdata;
  endtask

  // Monitor, sampling the values of the cycle that ends at this edge
  int handshake_last [2][46];
  int job_end [2][46];
  int read_cycles = 0;
  int read_first = -1;
  int read_last = -1;
  int beat_cycle [$];
  logic [127:0] beat_data [$];
  logic [10:0]  beat_user [$];
  logic         beat_last [$];

  // Reset release, counted from the first edge that samples rst_n high
  int release_cycle = -1;
  int core_release_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && release_cycle < 0) begin
      release_cycle = cycle;
    end
    if (release_cycle >= 0 && core_release_cycle < 0 && !dut.rst) begin
      core_release_cycle = cycle;
    end
    if ((release_cycle < 0 || cycle < release_cycle + 4) && (res_tready || inv_tvalid)) begin
      fail("res_tready or inv_tvalid high during the core reset");
    end
  end

  always @(posedge clk) begin
    if (res_tvalid && res_tready && res_tlast) begin
      handshake_last[res_tuser[6]][res_tuser[5:0]] = cycle;
    end
    if (dut.u_store.job_done) begin
      job_end[dut.u_scheduler.done_symbol][dut.u_scheduler.done_number] = cycle;
    end
    if (dut.u_outer_product.read_enable) begin
      read_cycles++;
      if (read_first < 0) begin
        read_first = cycle;
      end
      read_last = cycle;
    end
    if (inv_tvalid && inv_tready) begin
      beat_cycle.push_back(cycle);
      beat_data.push_back(inv_tdata);
      beat_user.push_back(inv_tuser);
      beat_last.push_back(inv_tlast);
    end
  end

  // Job timing of a group whose last vector arrives with the lanes idle
  task automatic check_job_time(input int symbol, input int group);
    int expected;
    expected = group_size(group) * CYCLES_PER_VECTOR + JOB_OVERHEAD;
    if (job_end[symbol][group] - handshake_last[symbol][group] != expected) begin
      fail($sformatf("job of group %0d symbol %0d ends %0d cycles after its last vector, expected %0d",
                     group, symbol, job_end[symbol][group] - handshake_last[symbol][group], expected));
    end
    else begin
      $display("job of group %0d symbol %0d: %0d cycles after the last vector (%0d x %0d + %0d)",
               group, symbol, expected, group_size(group), CYCLES_PER_VECTOR, JOB_OVERHEAD);
    end
  endtask

  // Spacing of the last vectors of groups sent back to back
  task automatic check_rate(input int symbol, input int first, input int last);
    int span;
    int vectors_sent;
    span = handshake_last[symbol][last] - handshake_last[symbol][first];
    vectors_sent = 0;
    for (int group = first + 1; group <= last; group++) begin
      vectors_sent += group_size(group);
    end
    if (span != vectors_sent * CYCLES_PER_VECTOR) begin
      fail($sformatf("symbol %0d groups %0d to %0d: %0d cycles for %0d vectors", symbol, first, last,
                     span, vectors_sent));
    end
    else begin
      $display("symbol %0d groups %0d to %0d: %0d cycles for %0d vectors, %0d cycles per vector",
               symbol, first, last, span, vectors_sent, span / vectors_sent);
    end
  endtask

  // Merged sums in the covariance SRAMs
  function automatic logic [127:0] sram_word(input int sram, input int address);
    case (sram)
      0: return dut.u_store.u_covariance_sram0.u_macro.memory[address];
      1: return dut.u_store.u_covariance_sram1.u_macro.memory[address];
      2: return dut.u_store.u_covariance_sram2.u_macro.memory[address];
      default: return dut.u_store.u_covariance_sram3.u_macro.memory[address];
    endcase
  endfunction

  function automatic logic signed [11:0] sample(input logic [191:0] vector, input int port, input int part);
    return vector[port*24 + part*12 +: 12];
  endfunction

  task automatic check_sums(input int group);
    int entry;
    logic signed [31:0] expected_i;
    logic signed [31:0] expected_q;
    logic [127:0] word;
    logic [63:0] stored;
    entry = 0;
    for (int row = 0; row < 8; row++) begin
      for (int column = row; column < 8; column++) begin
        expected_i = 0;
        expected_q = 0;
        for (int symbol = 0; symbol < 2; symbol++) begin
          for (int vector = 0; vector < group_size(group); vector++) begin
            expected_i += sample(vectors[symbol][group][vector], row, 0) * sample(vectors[symbol][group][vector], column, 0)
                        + sample(vectors[symbol][group][vector], row, 1) * sample(vectors[symbol][group][vector], column, 1);
            expected_q += sample(vectors[symbol][group][vector], row, 1) * sample(vectors[symbol][group][vector], column, 0)
                        - sample(vectors[symbol][group][vector], row, 0) * sample(vectors[symbol][group][vector], column, 1);
          end
        end
        word = sram_word(entry % 4, 5 * group + entry / 8);
        stored = ((entry / 4) % 2 == 0) ? word[63:0] : word[127:64];
        if (stored != {expected_q, expected_i}) begin
          fail($sformatf("group %0d entry %0d: stored %h, expected %h", group, entry, stored,
                         {expected_q, expected_i}));
        end
        entry++;
      end
    end
  endtask

  // Beats of the solved groups, in order
  task automatic check_beats(input int groups [$]);
    if (beat_data.size() != 9 * groups.size()) begin
      fail($sformatf("%0d beats, expected %0d", beat_data.size(), 9 * groups.size()));
    end
    for (int beat = 0; beat < beat_data.size() && beat < 9 * groups.size(); beat++) begin
      if (beat_user[beat][5:0] != 6'(groups[beat / 9])) begin
        fail($sformatf("beat %0d carries group %0d, expected %0d", beat, beat_user[beat][5:0],
                       groups[beat / 9]));
      end
      if (beat_last[beat] != (beat % 9 == 8)) begin
        fail($sformatf("beat %0d has inv_tlast %0d", beat, beat_last[beat]));
      end
    end
  endtask

  task automatic reset_both();
    wait_cycles(40);
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    while (!res_tready) begin
      @(negedge clk);
    end
    if (core_release_cycle - release_cycle != 4) begin
      fail($sformatf("core reset released %0d cycles after rst_n", core_release_cycle - release_cycle));
    end
  endtask

  task automatic wait_beats(input int count);
    fork
      begin
        while (beat_data.size() < count) begin
          @(negedge clk);
        end
      end
      begin
        wait_cycles(TIMEOUT_CYCLES);
        fail("timed out waiting for the weight beats");
      end
    join_any
    disable fork;
    wait_cycles(200);
  endtask

  task automatic check_counters(input int dropped, input int solved);
    logic [31:0] value;
    ahb_read(12'h000, value);
    if (value != (32'h4B49_0000 | 32'(LANES))) begin
      fail($sformatf("ID reads %h", value));
    end
    ahb_read(12'h00C, value);
    if (value != 32'(dropped)) begin
      fail($sformatf("DROPPED reads %0d, expected %0d", value, dropped));
    end
    ahb_read(12'h010, value);
    if (value != 32'(solved)) begin
      fail($sformatf("SOLVED reads %0d, expected %0d", value, solved));
    end
  endtask

  // A few groups with the lanes idle and back to back
  task automatic run_smoke();
    int solved_groups [$];

    solved_groups = '{0, 1, 2, 3, 4, 5, 45};
    for (int group = 0; group < 46; group++) begin
      make_group(0, group);
      make_group(1, group);
    end
    reset_both();

    // Job timing, one group at a time
    send_group(0, 0, 1'b0);
    wait_cycles(1000);
    check_job_time(0, 0);
    send_group(0, 45, 1'b0);
    wait_cycles(600);
    check_job_time(0, 45);

    // Symbol 0 back to back
    for (int group = 1; group <= 5; group++) begin
      send_group(0, group, group < 5);
    end
    wait_cycles(2000);
    check_rate(0, 3, 5);

    // Symbol 1, the first group alone, the rest back to back with one group never stored.
    // Group 0 is solved during the wait.
    send_group(1, 0, 1'b0);
    wait_cycles(3000);
    check_job_time(1, 0);
    for (int group = 1; group <= 5; group++) begin
      send_group(1, group, 1'b1);
    end
    send_group(1, 7, 1'b1);
    send_group(1, 45, 1'b0);
    check_rate(1, 3, 5);

    wait_beats(9 * solved_groups.size());
    check_beats(solved_groups);
    foreach (solved_groups[index]) begin
      check_sums(solved_groups[index]);
    end
    check_counters(1, solved_groups.size());
  endtask

  // A full slot from a data set, compared bit by bit with the reference model's beats
  logic [199:0] slot_vectors [3276];
  logic [139:0] slot_weights [414];

  task automatic run_slot(input string folder);
    int mismatches;
    int spacing;
    int spacing_max;
    int previous_end;

    $readmemh({folder, "/vectors.hex"}, slot_vectors);
    $readmemh({folder, "/weights_s3.hex"}, slot_weights);
    reset_both();

    foreach (slot_vectors[index]) begin
      send_vector(slot_vectors[index][191:0], slot_vectors[index][198:192], slot_vectors[index][199]);
    end
    res_tvalid <= 1'b0;
    res_tlast <= 1'b0;
    wait_beats(414);

    if (beat_data.size() != 414) begin
      fail($sformatf("%0d beats, expected 414", beat_data.size()));
    end
    mismatches = 0;
    for (int beat = 0; beat < 414 && beat < beat_data.size(); beat++) begin
      if ({beat_last[beat], beat_user[beat], beat_data[beat]} != slot_weights[beat]) begin
        mismatches++;
        fail($sformatf("beat %0d: %h, expected %h", beat, {beat_last[beat], beat_user[beat], beat_data[beat]},
                       slot_weights[beat]));
      end
    end
    $display("%0d of 414 beats match the model", 414 - mismatches);

    // The outer product never waits on a source that never stalls.
    if (read_cycles != 3276 * CYCLES_PER_VECTOR || read_last - read_first + 1 != read_cycles) begin
      fail($sformatf("%0d read cycles over %0d cycles for 3276 vectors", read_cycles, read_last - read_first + 1));
    end
    else begin
      $display("3276 vectors in %0d read cycles with no gap, %0d cycles per vector", read_cycles,
               read_cycles / 3276);
    end
    check_rate(0, 3, 44);

    // Spacing of the groups' last beats, group 0 from the end of group 45's symbol-1 job
    spacing_max = 0;
    previous_end = job_end[1][45];
    for (int beat = 8; beat < beat_cycle.size(); beat += 9) begin
      spacing = beat_cycle[beat] - previous_end;
      spacing_max = (spacing > spacing_max) ? spacing : spacing_max;
      previous_end = beat_cycle[beat];
    end
    $display("group_cycles_max %0d", spacing_max);

    check_counters(0, 46);
  endtask

  initial begin
    string folder;

    if ($value$plusargs("slot=%s", folder)) begin
      run_slot(folder);
    end
    else begin
      run_smoke();
    end

    if (errors == 0) begin
      $display("PASS kiska_top_smoke_tb LANES=%0d", LANES);
    end
    else begin
      $display("FAIL kiska_top_smoke_tb LANES=%0d, %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
