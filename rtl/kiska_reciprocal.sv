// Reciprocal of a pivot, floor(2^23/d) in Q7.8, or 32767 when d <= 256. A radix-2 restoring divider
// takes two quotient bits a cycle, 16 in all with the top one always zero. The pivot is captured in
// the cycle of start, and done and the result follow exactly nine cycles later.

module kiska_reciprocal (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [15:0] pivot,
  input  logic [2:0]  start_index,

  output logic        busy,
  output logic        done,
  output logic [2:0]  done_index,
  output logic [14:0] result
);

  // One restoring step on a remainder below the divisor, giving the new remainder and quotient bit
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [14:0] divisor);
    logic [16:0] doubled;
    logic [16:0] difference;
    doubled = {remainder, 1'b0};
    difference = doubled - {2'b00, divisor};
    if (difference[16]) begin
      return {doubled[15:0], 1'b0};
    end
    else begin
      return {difference[15:0], 1'b1};
    end
  endfunction

  logic        running;
  logic [2:0]  count;
  logic        saturate;
  logic [14:0] divisor;
  logic [15:0] remainder;
  logic [15:0] quotient;
  logic [16:0] first_step;
  logic [16:0] second_step;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end
    else begin
      done <= running && count == 3'd7;
      if (start) begin
        running <= 1'b1;
        count <= '0;
      end
      else if (running) begin
        running <= count != 3'd7;
        count <= count + 3'd1;
      end
    end
  end

  assign busy = running || done;

  // Datapath
  assign first_step = divide_step(remainder, divisor);
  assign second_step = divide_step(first_step[16:1], divisor);

  always_ff @(posedge clk) begin
    if (start) begin
      saturate <= $signed(pivot) <= 16'sd256;
      divisor <= pivot[14:0];
      done_index <= start_index;
      remainder <= 16'd128;
      quotient <= '0;
    end
    else if (running) begin
      remainder <= second_step[16:1];
      quotient <= {quotient[13:0], first_step[0], second_step[0]};
    end
  end

  // A quotient of 2^15 or more cannot come from a pivot above 256, and saturates as well
  assign result = (saturate || quotient[15]) ? 15'h7FFF : quotient[14:0];

endmodule
