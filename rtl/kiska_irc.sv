// Kiska-IRC top level
module kiska_irc #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // residual stream
  input  logic         res_tvalid,
  output logic         res_tready,
  input  logic [191:0] res_tdata,
  input  logic [6:0]   res_tuser,
  input  logic         res_tlast,

  // weight stream
  output logic         inv_tvalid,
  input  logic         inv_tready,
  output logic [127:0] inv_tdata,
  output logic [10:0]  inv_tuser,
  output logic         inv_tlast,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Core reset pipeline
  logic [3:0] reset_pipe;
  logic       rst;

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[2:0], !rst_n};
  end

  assign rst = reset_pipe[3];

  // The stream ports' valid and ready registers are cleared from the first
  // edge that samples rst_n low, ahead of the pipeline, so that no vector or
  // beat moves once the reset has begun.
  logic port_reset;

  assign port_reset = rst || !rst_n;

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  logic unused_scan;

  assign unused_scan = ^scan_in;

  // Registers and crossings
  logic        ahb_reset_core;
  logic        cfg_applied;
  logic [2:0]  cfg_shift;
  logic [7:0]  cfg_lifetime;
  logic [15:0] dropped_count;
  logic [15:0] solved_count;

  kiska_ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .clk            (clk),
    .rst            (rst),
    .ahb_reset_core (ahb_reset_core),
    .cfg_applied    (cfg_applied),
    .cfg_shift      (cfg_shift),
    .cfg_lifetime   (cfg_lifetime),
    .status_dropped (dropped_count),
    .status_solved  (solved_count)
  );

  // Ingress
  logic         accept;
  logic         group_ready;
  logic         group_buffer;
  logic [5:0]   group_number;
  logic         group_symbol;
  logic         group_take;
  logic         group_discard;
  logic         job_release;
  logic         release_buffer;
  logic         read_enable;
  logic         read_buffer;
  logic [5:0]   read_address;
  logic [191:0] read_data;
  logic         partial;
  logic         quiet_64;
  logic         symbol0_seen;
  logic         symbol0_buffer;
  logic         drop_valid;
  logic [5:0]   drop_number;
  logic         drop_symbol;

  assign accept = cfg_applied && !port_reset && !ahb_reset_core;

  kiska_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (res_tdata),
    .res_tuser      (res_tuser),
    .res_tlast      (res_tlast),
    .accept         (accept),
    .group_ready    (group_ready),
    .group_buffer   (group_buffer),
    .group_number   (group_number),
    .group_symbol   (group_symbol),
    .group_take     (group_take),
    .group_discard  (group_discard),
    .job_release    (job_release),
    .release_buffer (release_buffer),
    .read_enable    (read_enable),
    .read_buffer    (read_buffer),
    .read_address   (read_address),
    .read_data      (read_data),
    .partial        (partial),
    .quiet_64       (quiet_64),
    .symbol0_seen   (symbol0_seen),
    .symbol0_buffer (symbol0_buffer),
    .drop_valid     (drop_valid),
    .drop_number    (drop_number),
    .drop_symbol    (drop_symbol)
  );

  // Scheduler
  logic       job_start;
  logic       job_buffer;
  logic [5:0] job_number;
  logic       job_symbol;
  logic       job_done;
  logic       store_busy;
  logic       solve_start;
  logic [5:0] solve_number;
  logic [2:0] solve_shift;
  logic       solve_loaded;
  logic       solve_busy;
  logic       group_sent;

  // Registered at the port, because inv_tready arrives late in the cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      group_sent <= 1'b0;
    end
    else begin
      group_sent <= inv_tvalid && inv_tready && inv_tlast;
    end
  end

  kiska_scheduler u_scheduler (
    .clk           (clk),
    .rst           (rst),
    .group_ready   (group_ready),
    .group_buffer  (group_buffer),
    .group_number  (group_number),
    .group_symbol  (group_symbol),
    .group_take    (group_take),
    .group_discard (group_discard),
    .partial       (partial),
    .quiet_64      (quiet_64),
    .symbol0_seen  (symbol0_seen),
    .symbol0_buffer (symbol0_buffer),
    .drop_valid    (drop_valid),
    .drop_number   (drop_number),
    .drop_symbol   (drop_symbol),
    .job_release   (job_release),
    .cfg_applied   (cfg_applied),
    .cfg_shift     (cfg_shift),
    .cfg_lifetime  (cfg_lifetime),
    .job_start     (job_start),
    .job_buffer    (job_buffer),
    .job_number    (job_number),
    .job_symbol    (job_symbol),
    .job_done      (job_done),
    .store_busy    (store_busy),
    .solve_start   (solve_start),
    .solve_number  (solve_number),
    .solve_shift   (solve_shift),
    .solve_loaded  (solve_loaded),
    .solve_busy    (solve_busy),
    .group_sent    (group_sent),
    .dropped_count (dropped_count),
    .solved_count  (solved_count)
  );

  // Outer product
  logic                lane_valid;
  logic                lane_first;
  logic                lane_last;
  logic [LANES*24-1:0] lane_a;
  logic [LANES*24-1:0] lane_b;
  logic                sum_valid;
  logic [LANES*64-1:0] sum_data;
  logic                write_valid;
  logic [5:0]          write_number;
  logic                write_symbol;
  logic [5:0]          write_entry;
  logic [LANES*64-1:0] write_data;
  logic                write_last;

  kiska_outer_product #(
    .LANES (LANES)
  ) u_outer_product (
    .clk            (clk),
    .rst            (rst),
    .job_start      (job_start),
    .job_buffer     (job_buffer),
    .job_number     (job_number),
    .job_symbol     (job_symbol),
    .read_enable    (read_enable),
    .read_buffer    (read_buffer),
    .read_address   (read_address),
    .read_data      (read_data),
    .job_release    (job_release),
    .release_buffer (release_buffer),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .lane_a         (lane_a),
    .lane_b         (lane_b),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .write_valid    (write_valid),
    .write_number   (write_number),
    .write_symbol   (write_symbol),
    .write_entry    (write_entry),
    .write_data     (write_data),
    .write_last     (write_last)
  );

  // Covariance store
  logic         load_valid;
  logic [5:0]   load_number;
  logic [2:0]   load_word;
  logic         load_rdata_valid;
  logic [511:0] load_rdata;

  kiska_covariance_store #(
    .LANES (LANES)
  ) u_store (
    .clk              (clk),
    .rst              (rst),
    .write_valid      (write_valid),
    .write_number     (write_number),
    .write_symbol     (write_symbol),
    .write_entry      (write_entry),
    .write_data       (write_data),
    .write_last       (write_last),
    .load_valid       (load_valid),
    .load_number      (load_number),
    .load_word        (load_word),
    .load_rdata_valid (load_rdata_valid),
    .load_rdata       (load_rdata),
    .store_busy       (store_busy),
    .job_done         (job_done)
  );

  // Solver
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [10:0]  beat_user;
  logic         beat_last;

  kiska_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_last        (lane_last),
    .lane_a           (lane_a),
    .lane_b           (lane_b),
    .sum_valid        (sum_valid),
    .sum_data         (sum_data),
    .solve_start      (solve_start),
    .solve_number     (solve_number),
    .solve_shift      (solve_shift),
    .solve_loaded     (solve_loaded),
    .solve_busy       (solve_busy),
    .load_valid       (load_valid),
    .load_number      (load_number),
    .load_word        (load_word),
    .load_rdata_valid (load_rdata_valid),
    .load_rdata       (load_rdata),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_user        (beat_user),
    .beat_last        (beat_last)
  );

  // Egress
  kiska_egress u_egress (
    .clk        (clk),
    .rst        (port_reset),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_user  (beat_user),
    .beat_last  (beat_last),
    .inv_tvalid (inv_tvalid),
    .inv_tready (inv_tready),
    .inv_tdata  (inv_tdata),
    .inv_tuser  (inv_tuser),
    .inv_tlast  (inv_tlast)
  );

endmodule
