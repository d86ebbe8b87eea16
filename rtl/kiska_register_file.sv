// Register file of the solve: 36 complex entries (16-bit I and Q) and 8 reciprocals in flip-flops.
// Every read port decodes its address and selects one of the 36 entries, and the lanes read the
// reciprocals through their own 8-entry muxes. Each entry and reciprocal sits behind its own clock
// gate, enabled by the write ports that hit it, so the write data mux needs no hold input.

module kiska_register_file #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        scan_en,

  // read ports: lane operands, then the reciprocal unit, then the drain
  input  logic [2*LANES+1:0][5:0]     read_address,
  output logic [2*LANES+1:0][31:0]    read_data,

  // reciprocal reads of the lanes
  input  logic [LANES-1:0][2:0]       reciprocal_address,
  output logic [LANES-1:0][14:0]      reciprocal_data,

  // lane write ports
  input  logic [LANES-1:0]            lane_write_enable,
  input  logic [LANES-1:0][5:0]       lane_write_address,
  input  logic [LANES-1:0][31:0]      lane_write_data,

  // reciprocal unit write port
  input  logic                        reciprocal_write_enable,
  input  logic [2:0]                  reciprocal_write_address,
  input  logic [14:0]                 reciprocal_write_data,

  // load port from the shrink unit
  input  logic                        load_write_enable,
  input  logic [5:0]                  load_write_address,
  input  logic [31:0]                 load_write_data
);

  localparam int ENTRIES = 36;
  localparam int READS = 2 * LANES + 2;
  localparam int WRITES = LANES + 1;

  // Entry write ports: the lanes, then the load. Every enable and address comes straight from a
  // flip-flop, because the clock gate's enable must settle before the early clock edge at the gate.
  logic [WRITES-1:0]       write_enable;
  logic [WRITES-1:0][5:0]  write_address;
  logic [WRITES-1:0][31:0] write_data;

  assign write_enable = {load_write_enable, lane_write_enable};
  assign write_address = {load_write_address, lane_write_address};
  assign write_data = {load_write_data, lane_write_data};

  // Entries
  logic [31:0] entry [ENTRIES];

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [WRITES-1:0] hit;
    logic [31:0]       data;
    logic              gated_clock;
    logic [31:0]       value;

    // One port at most hits, so a priority mux serves as the one-hot select
    always_comb begin
      data = write_data[WRITES-1];
      for (int port = WRITES - 1; port >= 0; port--) begin
        hit[port] = write_enable[port] && write_address[port] == 6'(index);
        if (hit[port]) begin
          data = write_data[port];
        end
      end
    end

    kiska_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gclk        (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= data;
    end

    assign entry[index] = value;

    // Two writes to one entry in a cycle are a solver fault. $onehot0 does not count unknown bits,
    // so the check stays quiet while the core reset fills its pipeline.
    always_ff @(posedge clk) begin
      assert ($onehot0(hit))
      else $error("register file: entry %0d written by two ports", index);
    end
  end

  // Reciprocals
  logic [14:0] reciprocal [8];

  for (genvar index = 0; index < 8; index++) begin : g_reciprocal
    logic        hit;
    logic        gated_clock;
    logic [14:0] value;

    assign hit = reciprocal_write_enable && reciprocal_write_address == 3'(index);

    kiska_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gclk        (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= reciprocal_write_data;
    end

    assign reciprocal[index] = value;
  end

  // Read ports
  for (genvar port = 0; port < READS; port++) begin : g_read
    assign read_data[port] = entry[read_address[port]];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_reciprocal_read
    assign reciprocal_data[lane] = reciprocal[reciprocal_address[lane]];
  end

endmodule
