// Toggle handshake that carries a held word between two clock domains.
// A send loads the held word and flips the request toggle, the destination
// copies the word once it sees the toggle change, and it returns the toggle as
// the acknowledge. The source stays busy until the acknowledge is back, so the
// held word never changes while the destination may be capturing it.
module kiska_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_reset,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held;
  logic             launch;
  logic             capture;

  // Source side
  assign src_busy = request != acknowledge_seen;
  assign launch = src_send && !src_busy && !src_reset;

  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      request <= 1'b0;
    end
    else if (launch) begin
      request <= !request;
    end
  end

  // The held word has no reset, so a reset on either side leaves it alone.
  always_ff @(posedge src_clk) begin
    if (launch) begin
      held <= src_data;
    end
  end

  kiska_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Destination side
  kiska_sync #(.WIDTH(1)) u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign capture = request_seen != acknowledge && !dst_reset;

  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
    end
    else begin
      acknowledge <= request_seen;
      dst_valid <= capture;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (capture) begin
      dst_data <= held;
    end
  end

endmodule
