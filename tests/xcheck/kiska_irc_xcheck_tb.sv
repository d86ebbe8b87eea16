// Unknown values on the control outputs of kiska_irc after reset, four-state
module kiska_irc_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int LANES = 2;

  // Each reset is held for the specification's minimum of 16 hclk cycles.
  // That is longer than any reset path in the block (four pipeline stages and
  // the flop behind them, or a synchronizer and a handshake), so every output
  // register has taken its reset value by the release edge. The checks
  // therefore start at the first sample after release, with no settling time.
  localparam int RESET_HCLK = 16;
  localparam int CORE_SETTLE = 0;
  localparam int AHB_SETTLE = 0;

  localparam int IDLE_CYCLES = 300;
  localparam int WAIT_CYCLES = 5000;
  localparam int BEATS = 9;
  localparam logic [31:0] ID_VALUE = 32'h4B49_0000 | 32'(LANES);

  int errors = 0;
  int core_samples = 0;
  int ahb_samples = 0;
  int beats = 0;

  // Checked outputs
  localparam int RES_TREADY = 0;
  localparam int INV_TVALID = 1;
  localparam int INV_TLAST  = 2;
  localparam int SCAN_OUT   = 3;
  localparam int INV_TDATA  = 4;
  localparam int INV_TUSER  = 5;
  localparam int HREADYOUT  = 6;
  localparam int HRESP      = 7;
  localparam int OUTPUTS = 8;

  function automatic string output_name(input int index);
    case (index)
      RES_TREADY: return "res_tready";
      INV_TVALID: return "inv_tvalid";
      INV_TLAST: return "inv_tlast";
      SCAN_OUT: return "scan_out";
      INV_TDATA: return "inv_tdata";
      INV_TUSER: return "inv_tuser";
      HREADYOUT: return "hreadyout";
      default: return "hresp";
    endcase
  endfunction

  int     unknown_count [OUTPUTS];
  longint unknown_first [OUTPUTS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ps: FAIL %s", $time, message);
    end
  endtask

  // Only the first unknown value of each output is shown, the rest are counted
  task automatic unknown(input int index, input string value);
    if (unknown_count[index] == 0) begin
      unknown_first[index] = $time;
      fail($sformatf("%s is %s", output_name(index), value));
    end
    else begin
      errors++;
    end
    unknown_count[index]++;
  endtask

  // Clocks
  // Both clocks are generated here, so every signal is sampled 1 ps before a
  // rising edge, where the values are settled and nothing races the flops.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  event clk_sample;
  event hclk_sample;

  initial begin
    forever begin
      #444;
      -> clk_sample;
      #1 clk = 1'b1;
      #444 clk = 1'b0;
    end
  end

  initial begin
    #300;
    forever begin
      #999;
      -> hclk_sample;
      #1 hclk = 1'b1;
      #1000 hclk = 1'b0;
    end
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
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

`ifdef XCHECK_NETLIST
  kiska_irc dut (
`else
  kiska_irc #(.LANES(LANES)) dut (
`endif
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Cycles since each reset was last released
  int  core_cycles = -1;
  int  ahb_cycles = -1;
  bit  core_armed = 1'b0;
  bit  ahb_armed = 1'b0;

  always @(clk_sample) begin
    if (!rst_n) begin
      core_cycles = -1;
    end
    else begin
      core_cycles++;
      if (core_cycles >= CORE_SETTLE) begin
        core_armed = 1'b1;
      end
    end
  end

  always @(hclk_sample) begin
    if (!hresetn) begin
      ahb_cycles = -1;
    end
    else begin
      ahb_cycles++;
      if (ahb_cycles >= AHB_SETTLE) begin
        ahb_armed = 1'b1;
      end
    end
  end

  // A gate netlist can show unknown data that its logic cannot produce,
  // where reconverging paths carry an unknown start value, so the data check
  // can be left out there.
  bit controls_only;

  initial begin
    controls_only = $test$plusargs("controls_only");
  end

  // Core outputs
  // Once armed, a check stays on through later resets, since a synchronous
  // reset only ever loads known values.
  always @(clk_sample) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(res_tready)) begin
        unknown(RES_TREADY, $sformatf("%b", res_tready));
      end
      if ($isunknown(inv_tvalid)) begin
        unknown(INV_TVALID, $sformatf("%b", inv_tvalid));
      end
      if ($isunknown(inv_tlast)) begin
        unknown(INV_TLAST, $sformatf("%b", inv_tlast));
      end
      if ($isunknown(scan_out)) begin
        unknown(SCAN_OUT, $sformatf("%b", scan_out));
      end
      if (!controls_only && inv_tvalid === 1'b1 && $isunknown(inv_tdata)) begin
        unknown(INV_TDATA, $sformatf("%h while inv_tvalid is high", inv_tdata));
      end
      if (!controls_only && inv_tvalid === 1'b1 && $isunknown(inv_tuser)) begin
        unknown(INV_TUSER, $sformatf("%h while inv_tvalid is high", inv_tuser));
      end
      if (inv_tvalid === 1'b1 && inv_tready === 1'b1) begin
        beats++;
      end
    end
  end

  // AHB outputs
  always @(hclk_sample) begin
    if (ahb_armed) begin
      ahb_samples++;
      if ($isunknown(hreadyout)) begin
        unknown(HREADYOUT, $sformatf("%b", hreadyout));
      end
      if ($isunknown(hresp)) begin
        unknown(HRESP, $sformatf("%b", hresp));
      end
    end
  end

  // Stimulus
  task automatic hold_resets(input bit core, input bit ahb);
    @(negedge hclk);
    if (core) begin
      rst_n = 1'b0;
    end
    if (ahb) begin
      hresetn = 1'b0;
    end
    repeat (RESET_HCLK) @(negedge hclk);
    if (ahb) begin
      hresetn = 1'b1;
    end
    @(negedge clk);
    if (core) begin
      rst_n = 1'b1;
    end
  endtask

  task automatic ahb_read_id();
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h000;
    hwrite = 1'b0;
    hsize = 3'b010;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    @(hclk_sample);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== ID_VALUE) begin
      fail($sformatf("ID read gave %h (hreadyout %b, hresp %b), expected %h", hrdata, hreadyout,
                     hresp, ID_VALUE));
    end
  endtask

  task automatic wait_ready(input string after);
    int waited;
    waited = 0;
    do begin
      @(clk_sample);
      waited++;
    end while (res_tready !== 1'b1 && waited < WAIT_CYCLES);
    if (res_tready !== 1'b1) begin
      fail($sformatf("res_tready still low %0d cycles after %s", WAIT_CYCLES, after));
    end
  endtask

  task automatic send_group(input logic [5:0] number, input logic symbol, input int count);
    int waited;
    for (int vector = 0; vector < count; vector++) begin
      @(negedge clk);
      res_tvalid = 1'b1;
      for (int word = 0; word < 6; word++) begin
        res_tdata[32*word +: 32] = $urandom;
      end
      res_tuser = {symbol, number};
      res_tlast = vector == count - 1;
      waited = 0;
      do begin
        @(clk_sample);
        waited++;
      end while (res_tready !== 1'b1 && waited < WAIT_CYCLES);
      if (res_tready !== 1'b1) begin
        fail($sformatf("vector %0d of group %0d symbol %0d not taken", vector, number, symbol));
        break;
      end
    end
    @(negedge clk);
    res_tvalid = 1'b0;
    res_tlast = 1'b0;
  endtask

  task automatic wait_beats(input int count);
    int waited;
    waited = 0;
    while (beats < count && waited < WAIT_CYCLES) begin
      @(clk_sample);
      waited++;
    end
    if (beats < count) begin
      fail($sformatf("%0d weight beats after %0d cycles, expected %0d", beats, WAIT_CYCLES, count));
    end
  endtask

  int seed = 5;

  initial begin
    void'($urandom(seed));

    // Both resets from power-up, idle, an ID read
    hold_resets(1'b1, 1'b1);
    repeat (20) @(negedge hclk);
    ahb_read_id();
    repeat (IDLE_CYCLES) @(negedge clk);
    wait_ready("the first release");

    // One group of both symbols, so that the weight stream carries beats
    send_group(6'd45, 1'b0, 18);
    send_group(6'd45, 1'b1, 18);
    wait_beats(BEATS);
    repeat (20) @(negedge clk);

    // Core reset alone, then AHB reset alone
    hold_resets(1'b1, 1'b0);
    repeat (IDLE_CYCLES) @(negedge clk);
    wait_ready("the core reset");
    hold_resets(1'b0, 1'b1);
    repeat (20) @(negedge hclk);
    ahb_read_id();
    repeat (IDLE_CYCLES) @(negedge clk);
    wait_ready("the AHB reset");

    if (core_samples == 0 || ahb_samples == 0) begin
      fail("no output was sampled");
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("xcheck: %s unknown in %0d samples, first at %0d ps", output_name(index),
                 unknown_count[index], unknown_first[index]);
      end
    end
    $display("xcheck: %0d clk samples, %0d hclk samples, %0d weight beats, %0d failures",
             core_samples, ahb_samples, beats, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end
    else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
