// Gingersnap-BF receive beamformer core: four tiles, eight SRAMs and the core's own logic.
module gsbf_core
  import gsbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // SAMPLES
  input  logic                   smp_valid,
  input  logic                   smp_first,
  input  logic [BEAT_BITS-1:0]   smp_data,

  // BEAMS
  output logic                   bo_valid,
  input  logic                   bo_ready,
  output logic [BEAT_BITS-1:0]   bo_data,
  output logic                   bo_last,
  output logic [15:0]            bo_frame,

  // AHB-LITE
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             ahb_hburst,     // bursts are taken as single transfers
  input  logic [3:0]             ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,        // chains 4 and 5 are stitched at scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic ahb_rst_n;

  gsbf_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  gsbf_reset_sync u_ahb_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (ahb_rst_n)
  );

  // AHB SLAVE AND HANDSHAKE
  logic        request;
  logic [13:2] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        core_ready;

  gsbf_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hrst_n          (ahb_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .core_ready      (core_ready)
  );

  // REGISTERS
  logic                  weight_start;
  logic                  weight_write;
  logic [12:2]           weight_address;
  logic [31:0]           weight_data;
  logic                  weight_done;
  logic [31:0]           weight_read_data;
  logic                  arm;
  logic [5:0]            next_pointing;
  logic [COUNT_BITS-1:0] switch_count;
  logic [5:0]            active_pointing;
  logic                  armed;
  logic                  staged;
  logic                  late;
  logic                  enable;
  logic [2:0]            shift;
  logic [COUNT_BITS-1:0] sample_count;
  logic [31:0]           dropped_frames;
  logic [31:0]           framing_errors;

  gsbf_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .core_ready       (core_ready),
    .weight_start     (weight_start),
    .weight_write     (weight_write),
    .weight_address   (weight_address),
    .weight_data      (weight_data),
    .weight_done      (weight_done),
    .weight_read_data (weight_read_data),
    .arm              (arm),
    .next_pointing    (next_pointing),
    .switch_count     (switch_count),
    .active_pointing  (active_pointing),
    .armed            (armed),
    .staged           (staged),
    .late             (late),
    .enable           (enable),
    .shift            (shift),
    .sample_count     (sample_count),
    .dropped_frames   (dropped_frames),
    .framing_errors   (framing_errors)
  );

  // WEIGHT MEMORY AND POINTING
  logic                         load_start;
  logic [5:0]                   load_pointing;
  logic                         load_done;
  logic [BEAMS*WEIGHT_BITS-1:0] staged_words;
  logic [BROADCAST_BUS_BITS-1:0] bc_data;

  gsbf_weight_mem u_weight_mem (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .weight_start     (weight_start),
    .weight_write     (weight_write),
    .weight_address   (weight_address),
    .weight_data      (weight_data),
    .weight_done      (weight_done),
    .weight_read_data (weight_read_data),
    .load_start       (load_start),
    .load_pointing    (load_pointing),
    .load_done        (load_done),
    .staged_words     (staged_words)
  );

  gsbf_pointing u_pointing (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .arm             (arm),
    .next_pointing   (next_pointing),
    .switch_count    (switch_count),
    .active_pointing (active_pointing),
    .armed           (armed),
    .staged          (staged),
    .late            (late),
    .load_start      (load_start),
    .load_pointing   (load_pointing),
    .load_done       (load_done),
    .staged_words    (staged_words),
    .smp_valid       (smp_valid),
    .smp_first       (smp_first),
    .sample_count    (sample_count),
    .bc_data         (bc_data)
  );

  // SAMPLE INPUT
  logic                            slot_issue;
  logic                            fd_valid;
  logic [TILES-1:0][FEED_BITS-1:0] fd_data;

  gsbf_sample_in u_sample_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data),
    .slot_issue     (slot_issue),
    .sample_count   (sample_count),
    .framing_errors (framing_errors),
    .fd_valid       (fd_valid),
    .fd_data        (fd_data)
  );

  // TILES
  logic [TILES-1:0][PARTIAL_BITS-1:0]     ps_data;
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_in;
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;

  // Each tile's two chains run in series inside core chain t.
  for (genvar t = 0; t < TILES; t++) begin : g_tile_chain
    assign tile_scan_in[t][0] = scan_in[t];
    assign tile_scan_in[t][1] = tile_scan_out[t][0];
    assign scan_out[t] = tile_scan_out[t][1];
  end

  gsbf_tile u_tile0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .tile_qx  (1'b0),
    .tile_qy  (1'b0),
    .bc_data  (bc_data),
    .fd_valid (fd_valid),
    .fd_data  (fd_data[0]),
    .ps_data  (ps_data[0]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[0]),
    .scan_out (tile_scan_out[0])
  );

  gsbf_tile u_tile1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .tile_qx  (1'b0),
    .tile_qy  (1'b1),
    .bc_data  (bc_data),
    .fd_valid (fd_valid),
    .fd_data  (fd_data[1]),
    .ps_data  (ps_data[1]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[1]),
    .scan_out (tile_scan_out[1])
  );

  gsbf_tile u_tile2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .tile_qx  (1'b1),
    .tile_qy  (1'b0),
    .bc_data  (bc_data),
    .fd_valid (fd_valid),
    .fd_data  (fd_data[2]),
    .ps_data  (ps_data[2]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[2]),
    .scan_out (tile_scan_out[2])
  );

  gsbf_tile u_tile3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .tile_qx  (1'b1),
    .tile_qy  (1'b1),
    .bc_data  (bc_data),
    .fd_valid (fd_valid),
    .fd_data  (fd_data[3]),
    .ps_data  (ps_data[3]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[3]),
    .scan_out (tile_scan_out[3])
  );

  // COMBINE AND OUTPUT
  // The sample input sits at the south edge and the output side at the east edge, so the
  // slot issue crosses the die in a cycle of its own.
  logic        output_issue;
  logic [23:0] output_count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      output_issue <= 1'b0;
    end else begin
      output_issue <= slot_issue;
    end
  end

  always_ff @(posedge clk) begin
    output_count <= sample_count[23:0];
  end

  logic [BEAM_UNITS-1:0][7:0] beam_bytes;

  gsbf_combine u_combine (
    .clk        (clk),
    .slot_issue (output_issue),
    .shift      (shift),
    .ps_data    (ps_data),
    .beam_bytes (beam_bytes)
  );

  gsbf_out_buffer u_out_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slot_issue     (output_issue),
    .sample_count   (output_count),
    .enable         (enable),
    .beam_bytes     (beam_bytes),
    .bo_valid       (bo_valid),
    .bo_ready       (bo_ready),
    .bo_data        (bo_data),
    .bo_last        (bo_last),
    .bo_frame       (bo_frame),
    .dropped_frames (dropped_frames)
  );

  // Chains 4 and 5 hold only the core's own flops, stitched at scan insertion.
  assign scan_out[SCAN_CHAINS-1:TILES] = '0;

endmodule
