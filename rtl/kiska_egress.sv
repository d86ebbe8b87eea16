// Weight stream master with a two-beat buffer. The output register drives
// inv_* and a second register catches the beat that arrives in the cycle the
// output stalls, so beat_ready comes straight from a flip-flop.
module kiska_egress (
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic [10:0]  beat_user,
  input  logic         beat_last,

  output logic         inv_tvalid,
  input  logic         inv_tready,
  output logic [127:0] inv_tdata,
  output logic [10:0]  inv_tuser,
  output logic         inv_tlast
);

  logic         beat_moves;
  logic         output_free;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [10:0]  spare_user;
  logic         spare_last;

  assign beat_moves = beat_valid && beat_ready;
  assign output_free = !inv_tvalid || inv_tready;
  assign beat_ready = !spare_valid;

  // Valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      inv_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (output_free) begin
      inv_tvalid <= spare_valid || beat_moves;
      spare_valid <= 1'b0;
    end
    else if (beat_moves) begin
      spare_valid <= 1'b1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (output_free && spare_valid) begin
      inv_tdata <= spare_data;
      inv_tuser <= spare_user;
    end
    else if (output_free && beat_moves) begin
      inv_tdata <= beat_data;
      inv_tuser <= beat_user;
    end
  end

  // Last flag, with a reset so that the port is never unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      inv_tlast <= 1'b0;
    end
    else if (output_free && spare_valid) begin
      inv_tlast <= spare_last;
    end
    else if (output_free && beat_moves) begin
      inv_tlast <= beat_last;
    end
  end

  // The spare register takes every arriving beat, so inv_tready only reaches
  // the output register. Its copy matters only while spare_valid is set, and
  // no beat arrives then.
  always_ff @(posedge clk) begin
    if (beat_moves) begin
      spare_data <= beat_data;
      spare_user <= beat_user;
      spare_last <= beat_last;
    end
  end

endmodule
