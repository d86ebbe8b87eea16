// AHB-Lite register slave with the crossings to and from the core clock.
// Transfers complete without wait states, and a bad transfer gets the
// two-cycle ERROR response. The configuration word goes to the core by one
// handshake, after a CONFIG write and after either reset, and the core's
// counters come back by a second handshake that relaunches whenever it is free.
module kiska_ahb_regs #(
  parameter int LANES = 2
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        clk,
  input  logic        rst,
  output logic        ahb_reset_core,
  output logic        cfg_applied,
  output logic [2:0]  cfg_shift,
  output logic [7:0]  cfg_lifetime,
  input  logic [15:0] status_dropped,
  input  logic [15:0] status_solved
);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CONFIG = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_DROPPED = 10'd3;
  localparam logic [9:0] WORD_SOLVED = 10'd4;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [31:0] ID_VALUE = 32'h4B49_0000 | 32'(LANES);

  logic        transfer;
  logic [9:0]  word;
  logic        legal;
  logic        error_start;
  logic        read_start;
  logic        write_start;

  logic        config_write;
  logic [2:0]  shift;
  logic [7:0]  lifetime;
  logic [2:0]  written_shift;
  logic [2:0]  shown_shift;
  logic [7:0]  shown_lifetime;
  logic        send_request;
  logic        config_launch;
  logic        config_busy;
  logic        config_pending;

  logic        ahb_reset;
  logic        core_reset_hclk;
  logic        ahb_side_reset;
  logic        core_side_reset;

  logic        config_arrived;
  logic [10:0] config_word;
  logic        status_arrived;
  logic [31:0] status_word;
  logic        status_valid;
  logic        status_unused_busy;

  logic [31:0] read_value;

  // Address phase decode
  assign transfer = hsel && hready && htrans[1];
  assign word = haddr[11:2];
  assign legal = word <= WORD_SOLVED
              && haddr[1:0] == 2'b00
              && hsize == SIZE_WORD
              && (!hwrite || word == WORD_CONFIG);
  assign error_start = transfer && !legal;
  assign read_start = transfer && legal && !hwrite;
  assign write_start = transfer && legal && hwrite;

  // Response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
    else if (!hreadyout) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
    end
    else if (error_start) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end
    else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // CONFIG register, written at the end of the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_write <= 1'b0;
    end
    else begin
      config_write <= write_start;
    end
  end

  assign written_shift = hwdata[2:0] == 3'd0 ? 3'd1 : hwdata[2:0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      shift <= 3'd3;
      lifetime <= 8'd128;
    end
    else if (config_write) begin
      shift <= written_shift;
      lifetime <= hwdata[15:8];
    end
  end

  // A read in the data phase of a CONFIG write returns the value being written.
  assign shown_shift = config_write ? written_shift : shift;
  assign shown_lifetime = config_write ? hwdata[15:8] : lifetime;

  // Read data
  always_comb begin
    read_value = 32'd0;
    case (word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_CONFIG: begin
        read_value[2:0] = shown_shift;
        read_value[15:8] = shown_lifetime;
      end
      WORD_STATUS: begin
        read_value[0] = core_reset_hclk;
        read_value[1] = config_pending;
      end
      WORD_DROPPED: begin
        read_value[15:0] = status_valid ? status_word[31:16] : 16'd0;
      end
      WORD_SOLVED: begin
        read_value[15:0] = status_valid ? status_word[15:0] : 16'd0;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end
    else if (read_start) begin
      hrdata <= read_value;
    end
    else begin
      hrdata <= 32'd0;
    end
  end

  // Reset crossings
  always_ff @(posedge hclk) begin
    ahb_reset <= !hresetn;
  end

  kiska_reset_sync u_ahb_reset_sync (
    .clk       (clk),
    .reset_in  (ahb_reset),
    .reset_out (ahb_reset_core)
  );

  kiska_reset_sync u_core_reset_sync (
    .clk       (hclk),
    .reset_in  (rst),
    .reset_out (core_reset_hclk)
  );

  assign ahb_side_reset = !hresetn || core_reset_hclk;
  assign core_side_reset = rst || ahb_reset_core;

  // Configuration send, held back while the handshake is busy or the core is
  // in reset. A core reset clears the configuration in the core, so the send
  // is requested through it and CONFIG_PENDING stays high from the reset until
  // the resent word is acknowledged.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      send_request <= 1'b1;
    end
    else if (config_write || core_reset_hclk) begin
      send_request <= 1'b1;
    end
    else if (config_launch) begin
      send_request <= 1'b0;
    end
  end

  assign config_launch = send_request && !config_busy && !core_reset_hclk;
  assign config_pending = send_request || config_busy || config_write || core_reset_hclk;

  kiska_handshake #(.WIDTH(11)) u_config_handshake (
    .src_clk   (hclk),
    .src_reset (ahb_side_reset),
    .src_send  (config_launch),
    .src_data  ({lifetime, shift}),
    .src_busy  (config_busy),
    .dst_clk   (clk),
    .dst_reset (core_side_reset),
    .dst_valid (config_arrived),
    .dst_data  (config_word)
  );

  // Applied configuration in the core
  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      cfg_applied <= 1'b0;
    end
    else if (config_arrived) begin
      cfg_applied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_shift <= 3'd3;
      cfg_lifetime <= 8'd128;
    end
    else if (config_arrived) begin
      cfg_shift <= config_word[2:0];
      cfg_lifetime <= config_word[10:3];
    end
  end

  // Status counters back to the AHB side
  kiska_handshake #(.WIDTH(32)) u_status_handshake (
    .src_clk   (clk),
    .src_reset (core_side_reset),
    .src_send  (1'b1),
    .src_data  ({status_dropped, status_solved}),
    .src_busy  (status_unused_busy),
    .dst_clk   (hclk),
    .dst_reset (ahb_side_reset),
    .dst_valid (status_arrived),
    .dst_data  (status_word)
  );

  // The copy reads as zero from a core reset until a fresh word has arrived.
  always_ff @(posedge hclk) begin
    if (core_reset_hclk) begin
      status_valid <= 1'b0;
    end
    else if (status_arrived) begin
      status_valid <= 1'b1;
    end
  end

endmodule
