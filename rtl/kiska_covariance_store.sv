// Covariance store. Entry e of group g lives in SRAM e mod 4 at word 5g + e div 8, in the low half
// when (e div 4) is even, so a word holds entries e and e + 4. The first entry of a pair is held until
// its partner arrives, and the word is then written whole, or for a symbol-1 job read, added and
// written back. The solver loads a word of all four SRAMs at once and gets its eight entries back.

module kiska_covariance_store #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,

  // round sums from the outer product
  input  logic                 write_valid,
  input  logic [5:0]           write_number,
  input  logic                 write_symbol,
  input  logic [5:0]           write_entry,
  input  logic [LANES*64-1:0]  write_data,
  input  logic                 write_last,

  // solve load
  input  logic                 load_valid,
  input  logic [5:0]           load_number,
  input  logic [2:0]           load_word,
  output logic                 load_rdata_valid,
  output logic [511:0]         load_rdata,

  output logic                 store_busy,
  output logic                 job_done
);

  // Stage valid and job end, stages 1 to 5
  logic [5:1] stage_valid;
  logic [5:1] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_last <= '0;
    end
    else begin
      stage_valid <= {stage_valid[4:1], write_valid};
      stage_last <= {stage_last[4:1], write_valid && write_last};
    end
  end

  assign store_busy = |stage_valid;
  assign job_done = stage_valid[5] && stage_last[5];

  // Request register, midway between the lanes and the SRAMs. With two lanes
  // a round starts on an even entry, so bit 0 is cleared here: kept as a
  // register that only the first round clears, it was the one register whose
  // next state the netlist check could not prove.
  localparam logic [5:0] ENTRY_MASK = (LANES == 2) ? 6'b111110 : 6'b111111;

  logic             request_symbol;
  logic [7:0]       request_base;
  logic [5:0]       request_entry;
  logic [3:0][63:0] request_sums;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      request_symbol <= write_symbol;
      request_base <= {write_number, 2'b00} + {2'b00, write_number};
      request_entry <= write_entry & ENTRY_MASK;
      request_sums <= 256'(write_data);
    end
  end

  // Merge pipeline, one per SRAM
  // A request's address and data stay in the issue register until its write, because rounds come at
  // least 18 cycles apart and the pipeline is five stages deep.
  logic [3:0]        merge_issue;
  logic [3:0]        merge_wait;
  logic [3:0]        merge_add;
  logic [3:0]        merge_write;
  logic              merge_symbol;
  logic [3:0][7:0]   merge_address;
  logic [3:0][127:0] merge_data;
  logic [3:0][127:0] merge_result;
  logic [3:0][127:0] read_word;
  logic [3:0]        read_issued;

  logic [3:0]        sram_ce;
  logic [3:0]        sram_we;
  logic [3:0][7:0]   sram_address;
  logic [3:0][127:0] sram_rdata;
  logic [7:0]        load_address;

  assign load_address = {load_number, 2'b00} + {2'b00, load_number} + {5'b00000, load_word};

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      merge_symbol <= request_symbol;
    end
  end

  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    logic [1:0]  lane;
    logic [5:0]  entry;
    logic [2:0]  word;
    logic        present;
    logic        single;
    logic        hold;
    logic        issue;
    logic [63:0] sums;
    logic [63:0] low_sums;
    logic [127:0] old_word;

    // Pairing
    assign lane = 2'(sram) - request_entry[1:0];
    assign entry = request_entry + {4'b0000, lane};
    assign word = entry[5:3];
    assign present = {1'b0, lane} < 3'(LANES);
    assign single = word == 3'd4;
    assign hold = present && !entry[2] && !single;
    assign issue = stage_valid[1] && present && !hold;
    assign sums = request_sums[lane];

    always_ff @(posedge clk) begin
      if (stage_valid[1] && hold) begin
        low_sums <= sums;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        merge_address[sram] <= request_base + {5'b00000, word};
        merge_data[sram] <= single ? {64'd0, sums} : {sums, low_sums};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        merge_issue[sram] <= 1'b0;
        merge_wait[sram] <= 1'b0;
        merge_add[sram] <= 1'b0;
        merge_write[sram] <= 1'b0;
        read_issued[sram] <= 1'b0;
      end
      else begin
        merge_issue[sram] <= issue;
        merge_wait[sram] <= merge_issue[sram];
        merge_add[sram] <= merge_wait[sram];
        merge_write[sram] <= merge_add[sram];
        read_issued[sram] <= sram_ce[sram] && !sram_we[sram];
      end
    end

    // Port, shared by merge read, merge write and load
    assign sram_ce[sram] = load_valid || (merge_issue[sram] && merge_symbol) || merge_write[sram];
    assign sram_we[sram] = merge_write[sram];
    assign sram_address[sram] = load_valid ? load_address : merge_address[sram];

    // Read capture. A symbol-0 merge issues no read, and its capture cycle
    // clears the word instead, so that the add needs no symbol select: the
    // symbol register's fan-out to 512 adder inputs was the longest placed
    // and routed path (run runC).
    always_ff @(posedge clk) begin
      if (merge_wait[sram] && !merge_symbol) begin
        read_word[sram] <= 128'd0;
      end
      else if (read_issued[sram]) begin
        read_word[sram] <= sram_rdata[sram];
      end
    end

    // Add, with nothing added for symbol 0 (a cleared read word)
    assign old_word = read_word[sram];

    always_ff @(posedge clk) begin
      if (merge_add[sram]) begin
        for (int field = 0; field < 4; field++) begin
          merge_result[sram][field*32 +: 32] <= merge_data[sram][field*32 +: 32] + old_word[field*32 +: 32];
        end
      end
    end

    // One access per SRAM and cycle
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(stage_valid[1] && entry[1:0] != 2'(sram)));
        assert (!(load_valid && merge_issue[sram] && merge_symbol));
        assert (!(load_valid && merge_write[sram]));
        assert (!(merge_issue[sram] && merge_symbol && merge_write[sram]));
      end
    end
  end

  // SRAMs
  kiska_sram_256x128 u_covariance_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_address[0]),
    .wdata (merge_result[0]),
    .rdata (sram_rdata[0])
  );

  kiska_sram_256x128 u_covariance_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_address[1]),
    .wdata (merge_result[1]),
    .rdata (sram_rdata[1])
  );

  kiska_sram_256x128 u_covariance_sram2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_address[2]),
    .wdata (merge_result[2]),
    .rdata (sram_rdata[2])
  );

  kiska_sram_256x128 u_covariance_sram3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_address[3]),
    .wdata (merge_result[3]),
    .rdata (sram_rdata[3])
  );

  // Load answer
  logic [1:0] load_pipe;
  logic [1:0] load_last_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pipe <= '0;
    end
    else begin
      load_pipe <= {load_pipe[0], load_valid};
    end
  end

  always_ff @(posedge clk) begin
    load_last_word <= {load_last_word[0], load_word == 3'd4};
  end

  assign load_rdata_valid = load_pipe[1];

  for (genvar sram = 0; sram < 4; sram++) begin : g_unpack
    assign load_rdata[sram*64 +: 64] = read_word[sram][63:0];
    assign load_rdata[(sram+4)*64 +: 64] = load_last_word[1] ? 64'd0 : read_word[sram][127:64];
  end

  // No load during a merge, and no round into a busy pipeline
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(load_valid && store_busy));
      assert (!(write_valid && store_busy));
    end
  end

endmodule
