// Outer-product control. A job reads its buffered group once per round, one vector a cycle, and
// broadcasts every vector to the lanes, where lane l sums entry LANES*r + l over the vectors of round r.
// Every job passes a one-deep queue, so the next job's first read follows the last read of the running
// job with no gap. The round sums come back from the lanes and go on to the store with their entry.

module kiska_outer_product #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,

  // job from the scheduler
  input  logic                 job_start,
  input  logic                 job_buffer,
  input  logic [5:0]           job_number,
  input  logic                 job_symbol,

  // ingress buffers
  output logic                 read_enable,
  output logic                 read_buffer,
  output logic [5:0]           read_address,
  input  logic [191:0]         read_data,
  output logic                 job_release,
  output logic                 release_buffer,

  // lanes
  output logic                 lane_valid,
  output logic                 lane_first,
  output logic                 lane_last,
  output logic [LANES*24-1:0]  lane_a,
  output logic [LANES*24-1:0]  lane_b,
  input  logic                 sum_valid,
  input  logic [LANES*64-1:0]  sum_data,

  // covariance store
  output logic                 write_valid,
  output logic [5:0]           write_number,
  output logic                 write_symbol,
  output logic [5:0]           write_entry,
  output logic [LANES*64-1:0]  write_data,
  output logic                 write_last
);

  localparam logic [5:0] LANE_STEP = 6'(LANES);
  localparam logic [5:0] LAST_ENTRY_BASE = 6'(36 - LANES);

  typedef logic [36*6-1:0] pair_table_t;

  // Row and column of every upper-triangle entry, row by row
  function automatic pair_table_t make_pair_table();
    pair_table_t pairs;
    int entry;
    entry = 0;
    for (int row = 0; row < 8; row++) begin
      for (int column = row; column < 8; column++) begin
        pairs[6*entry +: 6] = {row[2:0], column[2:0]};
        entry++;
      end
    end
    return pairs;
  endfunction

  localparam pair_table_t PAIRS = make_pair_table();

  logic       queued;
  logic       queued_buffer;
  logic [5:0] queued_number;
  logic       queued_symbol;

  logic       reading;
  logic [5:0] read_number;
  logic       read_symbol;
  logic [5:0] read_entry;
  logic [5:0] last_vector;
  logic       vector_last;
  logic       round_last;
  logic       read_final;
  logic       next_take;

  // Read position
  assign last_vector = (read_number == 6'd45) ? 6'd17 : 6'd35;
  assign vector_last = read_address == last_vector;
  assign round_last = read_entry == LAST_ENTRY_BASE;
  assign read_final = reading && vector_last && round_last;

  // Job queue
  // Every job passes the queue, also from idle. The extra cycle is what makes a job end exactly
  // N x 36/L + 16 cycles after its group's last vector.
  assign next_take = queued && (!reading || read_final);

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= 1'b0;
    end
    else if (job_start) begin
      queued <= 1'b1;
    end
    else if (next_take) begin
      queued <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      queued_buffer <= job_buffer;
      queued_number <= job_number;
      queued_symbol <= job_symbol;
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_buffer <= 1'b0;
      read_number <= '0;
      read_symbol <= 1'b0;
      read_address <= '0;
      read_entry <= '0;
    end
    else if (next_take) begin
      reading <= 1'b1;
      read_buffer <= queued_buffer;
      read_number <= queued_number;
      read_symbol <= queued_symbol;
      read_address <= '0;
      read_entry <= '0;
    end
    else if (read_final) begin
      reading <= 1'b0;
      read_address <= '0;
      read_entry <= '0;
    end
    else if (reading && vector_last) begin
      read_address <= '0;
      read_entry <= read_entry + LANE_STEP;
    end
    else if (reading) begin
      read_address <= read_address + 6'd1;
    end
  end

  assign read_enable = reading;
  assign job_release = read_final;
  assign release_buffer = read_buffer;

  // Tags for the read data, two cycles behind the read
  logic [1:0]      tag_valid;
  logic [1:0]      tag_first;
  logic [1:0]      tag_last;
  logic [1:0]      tag_final;
  logic [1:0][5:0] tag_entry;
  logic [1:0][5:0] tag_number;
  logic [1:0]      tag_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end
    else begin
      tag_valid <= {tag_valid[0], reading};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[0], read_address == 6'd0};
    tag_last <= {tag_last[0], vector_last};
    tag_final <= {tag_final[0], read_final};
    tag_entry <= {tag_entry[0], read_entry};
    tag_number <= {tag_number[0], read_number};
    tag_symbol <= {tag_symbol[0], read_symbol};
  end

  // Lane operands
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
    end
    else begin
      lane_valid <= tag_valid[1];
      lane_first <= tag_valid[1] && tag_first[1];
      lane_last <= tag_valid[1] && tag_last[1];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0] entry;
    logic [5:0] pair;

    assign entry = tag_entry[1] + 6'(lane);
    assign pair = PAIRS[6*entry +: 6];

    always_ff @(posedge clk) begin
      if (tag_valid[1]) begin
        lane_a[lane*24 +: 24] <= read_data[pair[5:3]*24 +: 24];
        lane_b[lane*24 +: 24] <= read_data[pair[2:0]*24 +: 24];
      end
    end
  end

  // Round tag for the sums
  // The lanes return a round's sums well before the next round ends, so one register is enough.
  always_ff @(posedge clk) begin
    if (tag_valid[1] && tag_last[1]) begin
      write_entry <= tag_entry[1];
      write_number <= tag_number[1];
      write_symbol <= tag_symbol[1];
      write_last <= tag_final[1];
    end
  end

  assign write_valid = sum_valid;
  assign write_data = sum_data;

  // Queue overflow
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(job_start && queued && !next_take));
    end
  end

endmodule
