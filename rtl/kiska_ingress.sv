// Residual stream slave with the group checks and the two group buffers.
// Every accepted vector is registered first and written to the buffer of its
// group in the next cycle, where its tags and count are also checked. A
// well-formed group then waits in its buffer for the scheduler, and a
// malformed one is reported on the drop port and its buffer reused.
module kiska_ingress (
  input  logic         clk,
  input  logic         rst,

  input  logic         res_tvalid,
  output logic         res_tready,
  input  logic [191:0] res_tdata,
  input  logic [6:0]   res_tuser,
  input  logic         res_tlast,

  input  logic         accept,

  output logic         group_ready,
  output logic         group_buffer,
  output logic [5:0]   group_number,
  output logic         group_symbol,
  input  logic         group_take,
  input  logic         group_discard,
  input  logic         job_release,
  input  logic         release_buffer,

  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [5:0]   read_address,
  output logic [191:0] read_data,

  output logic         partial,
  output logic         quiet_64,
  output logic         symbol0_seen,
  output logic         symbol0_buffer,
  output logic         drop_valid,
  output logic [5:0]   drop_number,
  output logic         drop_symbol
);

  localparam logic [5:0] LAST_GROUP = 6'd45;
  localparam logic [10:0] QUIET_FULL = 11'd2047;

  // Input registers
  logic         vector_valid;
  logic         valid_seen;
  logic [191:0] vector_data;
  logic [6:0]   vector_tags;
  logic         vector_last;

  // Group being received
  logic         fill_buffer;
  logic [6:0]   group_tags;
  logic [6:0]   vector_count;

  // Vector checks
  logic         same_group;
  logic         tag_change;
  logic [6:0]   vector_index;
  logic         count_complete;
  logic         group_good;
  logic         group_bad;
  logic         store;
  logic         start_buffer;
  logic         write_buffer;

  // Quiet counter
  logic [10:0]  quiet_count;
  logic         quiet_63;
  logic         timeout;

  // Buffer states
  logic [1:0]   buffer_full;
  logic [1:0]   buffer_job;
  logic [6:0]   buffer_tags [2];
  logic [1:0]   full_next;
  logic [1:0]   job_next;
  logic [1:0]   waiting_next;
  logic         group_buffer_next;

  // Ready, one cycle ahead
  logic         partial_next;
  logic         fill_buffer_next;
  logic [6:0]   group_tags_next;
  logic [6:0]   vector_count_next;
  logic [1:0]   free_next;
  logic         may_complete;
  logic         room_now;
  logic         room_after_one;

  // Drop reports
  logic         old_drop;
  logic         new_drop;
  logic         pending_valid;
  logic [6:0]   pending_tags;

  // Buffer SRAMs
  logic [1:0]   write_hit;
  logic [1:0]   read_hit;
  logic [255:0] write_word;
  logic [255:0] sram_rdata [2];
  logic         read_select;

  // Input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      vector_valid <= 1'b0;
      valid_seen <= 1'b0;
    end
    else begin
      vector_valid <= res_tvalid && res_tready;
      valid_seen <= res_tvalid;
    end
  end

  // The data registers load in every cycle, which keeps the input pins free of
  // any enable logic. They matter only in the cycle after a handshake.
  always_ff @(posedge clk) begin
    vector_data <= res_tdata;
    vector_tags <= res_tuser;
    vector_last <= res_tlast;
  end

  // Tag and count checks
  assign same_group = partial && vector_tags == group_tags;
  assign tag_change = vector_valid && partial && !same_group;
  assign vector_index = same_group ? vector_count : 7'd0;
  assign count_complete = vector_tags[5:0] == LAST_GROUP ? vector_index == 7'd17 : vector_index == 7'd35;
  assign group_good = vector_valid && vector_last && count_complete && vector_tags[5:0] <= LAST_GROUP;
  assign group_bad = vector_valid && vector_last && !group_good;
  assign store = vector_valid && !vector_index[6];

  // A new group takes a free buffer, and after a tag change it reuses the dropped one.
  assign start_buffer = buffer_full[0];
  assign write_buffer = partial ? fill_buffer : start_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= 1'b0;
      fill_buffer <= 1'b0;
      group_tags <= 7'd0;
      vector_count <= 7'd0;
    end
    else begin
      partial <= partial_next;
      fill_buffer <= fill_buffer_next;
      group_tags <= group_tags_next;
      vector_count <= vector_count_next;
    end
  end

  assign partial_next = vector_valid ? !vector_last : partial && !timeout;
  assign fill_buffer_next = vector_valid ? write_buffer : fill_buffer;
  assign group_tags_next = vector_valid ? vector_tags : group_tags;
  assign vector_count_next = !vector_valid ? vector_count
                           : vector_index == 7'd127 ? 7'd127
                           : vector_index + 7'd1;

  // Quiet counter, counting cycles with res_tvalid low
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= 11'd0;
    end
    else if (valid_seen) begin
      quiet_count <= 11'd0;
    end
    else if (quiet_count != QUIET_FULL) begin
      quiet_count <= quiet_count + 11'd1;
    end
  end

  // quiet_64 takes res_tvalid of this cycle, so that it falls right after a handshake.
  assign quiet_63 = !valid_seen && quiet_count >= 11'd62;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_64 <= 1'b0;
    end
    else begin
      quiet_64 <= quiet_63 && !res_tvalid;
    end
  end

  assign timeout = partial && !valid_seen && quiet_count == QUIET_FULL;

  // Buffer states
  always_comb begin
    full_next = buffer_full;
    job_next = buffer_job;
    if (group_good) begin
      full_next[write_buffer] = 1'b1;
    end
    if (group_take) begin
      job_next[group_buffer] = 1'b1;
    end
    if (group_discard) begin
      full_next[group_buffer] = 1'b0;
    end
    if (job_release) begin
      full_next[release_buffer] = 1'b0;
      job_next[release_buffer] = 1'b0;
    end
  end

  assign waiting_next = full_next & ~job_next;
  assign group_buffer_next = group_ready && waiting_next[group_buffer] ? group_buffer : waiting_next[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= 2'b00;
      buffer_job <= 2'b00;
    end
    else begin
      buffer_full <= full_next;
      buffer_job <= job_next;
    end
  end

  always_ff @(posedge clk) begin
    if (group_good) begin
      buffer_tags[write_buffer] <= vector_tags;
    end
  end

  // Waiting group, oldest first
  always_ff @(posedge clk) begin
    if (rst) begin
      group_ready <= 1'b0;
      group_buffer <= 1'b0;
      group_number <= 6'd0;
      group_symbol <= 1'b0;
    end
    else begin
      group_ready <= |waiting_next;
      group_buffer <= group_buffer_next;
      if (group_good && write_buffer == group_buffer_next) begin
        {group_symbol, group_number} <= vector_tags;
      end
      else begin
        {group_symbol, group_number} <= buffer_tags[group_buffer_next];
      end
    end
  end

  // res_tready is registered, so it must leave room for a vector in this cycle
  // and one in the next. The only vector that uses up the fill buffer is the
  // one that completes a well-formed group.
  assign free_next[0] = !full_next[0] && !(partial_next && !fill_buffer_next);
  assign free_next[1] = !full_next[1] && !(partial_next && fill_buffer_next);
  assign may_complete = (group_tags_next[5:0] == LAST_GROUP ? vector_count_next == 7'd17 : vector_count_next == 7'd35)
                     && group_tags_next[5:0] <= LAST_GROUP;
  assign room_now = partial_next || |free_next;
  assign room_after_one = partial_next ? free_next[!fill_buffer_next] || !may_complete : |free_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tready <= 1'b0;
    end
    else begin
      res_tready <= accept && (res_tready ? room_after_one : room_now);
    end
  end

  // Drop reports. A tag change can drop the old group and the new one-vector
  // group in one cycle, so the second report waits a cycle in pending_tags.
  assign old_drop = tag_change || timeout;
  assign new_drop = group_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
      pending_valid <= 1'b0;
    end
    else begin
      drop_valid <= pending_valid || old_drop || new_drop;
      pending_valid <= pending_valid ? old_drop || new_drop : old_drop && new_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      {drop_symbol, drop_number} <= pending_tags;
    end
    else if (old_drop) begin
      {drop_symbol, drop_number} <= group_tags;
    end
    else if (new_drop) begin
      {drop_symbol, drop_number} <= vector_tags;
    end

    pending_tags <= pending_valid && old_drop ? group_tags : vector_tags;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol0_seen <= 1'b0;
    end
    else begin
      symbol0_seen <= vector_valid && !vector_tags[6];
    end
  end

  // The buffer that the symbol-0 vector went to
  always_ff @(posedge clk) begin
    if (vector_valid) begin
      symbol0_buffer <= write_buffer;
    end
  end

  // Buffer SRAMs, the write from the input register and the read from the job
  assign write_word = {57'd0, vector_tags, vector_data};
  assign write_hit[0] = store && !write_buffer;
  assign write_hit[1] = store && write_buffer;
  assign read_hit[0] = read_enable && !read_buffer;
  assign read_hit[1] = read_enable && read_buffer;

  kiska_sram_64x256 u_ingress_sram0 (
    .clk   (clk),
    .ce    (write_hit[0] || read_hit[0]),
    .we    (write_hit[0]),
    .addr  (write_hit[0] ? vector_index[5:0] : read_address),
    .wdata (write_word),
    .rdata (sram_rdata[0])
  );

  kiska_sram_64x256 u_ingress_sram1 (
    .clk   (clk),
    .ce    (write_hit[1] || read_hit[1]),
    .we    (write_hit[1]),
    .addr  (write_hit[1] ? vector_index[5:0] : read_address),
    .wdata (write_word),
    .rdata (sram_rdata[1])
  );

  // Read data, with the buffer select as the only gate after the macros
  always_ff @(posedge clk) begin
    read_select <= read_buffer;
  end

  always_ff @(posedge clk) begin
    read_data <= sram_rdata[read_select][191:0];
  end

  // Checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(vector_valid && !partial && buffer_full == 2'b11));
      assert (!(write_hit[0] && read_hit[0]) && !(write_hit[1] && read_hit[1]));
      assert (!((group_take || group_discard) && !group_ready));
      assert (!(group_take && group_discard));
      assert (!(job_release && !buffer_job[release_buffer]));
      assert (!(pending_valid && old_drop && new_drop));
    end
  end

endmodule
