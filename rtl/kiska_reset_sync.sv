// Reset from the other clock domain, three flip-flops deep
module kiska_reset_sync (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  logic reset_synced;

  kiska_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (reset_in),
    .q   (reset_synced)
  );

  always_ff @(posedge clk) begin
    reset_out <= reset_synced;
  end

endmodule
