module scanout_lockstep #(
  parameter int LAYERS = 3
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // AXI read, path A
  output logic [31:0]  axi_a_araddr,
  output logic [7:0]   axi_a_arlen,
  output logic         axi_a_arvalid,
  input  logic         axi_a_arready,
  input  logic [127:0] axi_a_rdata,
  input  logic [1:0]   axi_a_rresp,
  input  logic         axi_a_rlast,
  input  logic         axi_a_rvalid,
  output logic         axi_a_rready,

  // AXI read, path B
  output logic [31:0]  axi_b_araddr,
  output logic [7:0]   axi_b_arlen,
  output logic         axi_b_arvalid,
  input  logic         axi_b_arready,
  input  logic [127:0] axi_b_rdata,
  input  logic [1:0]   axi_b_rresp,
  input  logic         axi_b_rlast,
  input  logic         axi_b_rvalid,
  output logic         axi_b_rready,

  // pixel output
  output logic [47:0]  pix_data,
  output logic         pix_de,
  output logic         pix_hsync,
  output logic         pix_vsync,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // fault outputs
  output logic         fault_valid,
  output logic         fault_pair,
  output logic [1:0]   fault_layer,
  output logic         fault_lane,
  output logic [10:0]  fault_line,
  output logic         fault_irq,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import scanout_pkg::*;

  // resets
  logic rst_n;
  logic reg_rst_n;
  logic reg_core_rst_n;

  reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  reset_sync u_reset_sync_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // the core's reset as the register port sees it
  reset_sync u_reset_sync_core_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (reg_core_rst_n)
  );

  // scan chains are stitched in layout
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // register crossing
  logic        core_req;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_rdata;

  reg_port u_reg_port (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .core_rst_n (reg_core_rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_req   (core_req),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_rdata)
  );

  // register file
  logic        a_enable;
  logic        b_enable;
  logic        a_idle;
  logic        b_idle;
  logic [10:0] h_total;
  logic [10:0] hsync_start;
  logic [10:0] hsync_end;
  logic [10:0] v_total;
  logic [10:0] vsync_start;
  logic [10:0] vsync_end;
  logic [3:0]  trail;
  logic [3:0]  trail_taken;
  logic        checking;

  frame_cfg_t  a_cfg_in;
  frame_cfg_t  b_cfg_in;
  frame_cfg_t  a_cfg;
  frame_cfg_t  b_cfg;
  logic        a_cfg_in_valid;
  logic        a_frame_hold;
  logic        b_frame_hold;
  logic        a_frame_begin;
  logic        unused_b_frame_begin;
  logic        a_axi_error;
  logic        b_axi_error;
  logic        a_underflow;
  logic        b_underflow;

  logic        pal_a_req;
  logic        pal_b_req;
  logic        pal_we;
  logic        pal_layer;
  logic [7:0]  pal_addr;
  logic [31:0] pal_wdata;
  logic        pal_a_ack;
  logic        pal_b_ack;
  logic [31:0] pal_a_rdata;
  logic [31:0] pal_b_rdata;

  logic        fault_overrun;
  logic        fault_clear;
  logic        overrun_clear;

  logic        a_run;
  logic        a_frame_start;
  logic        a_line_start;
  logic [10:0] a_line;
  logic [10:0] a_hpos;
  logic [1:0]  a_sync;
  logic [1:0]  a_frame;
  logic        b_run;
  logic        b_frame_start;
  logic        b_line_start;
  logic [10:0] b_line;
  logic [10:0] b_hpos;
  logic [1:0]  b_frame;
  logic        b_fetch_enable;
  logic        a_seq_clear;
  logic        b_seq_clear;

  reg_file #(
    .LAYERS (LAYERS)
  ) u_reg_file (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .core_req       (core_req),
    .held_we        (held_we),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .core_ack       (core_ack),
    .core_busy      (core_busy),
    .core_rdata     (core_rdata),
    .a_enable       (a_enable),
    .b_enable       (b_enable),
    .a_idle         (a_idle),
    .b_idle         (b_idle),
    .h_total        (h_total),
    .hsync_start    (hsync_start),
    .hsync_end      (hsync_end),
    .v_total        (v_total),
    .vsync_start    (vsync_start),
    .vsync_end      (vsync_end),
    .trail          (trail),
    .a_run          (a_run),
    .checking       (checking),
    .a_cfg_in       (a_cfg_in),
    .a_cfg_in_valid (a_cfg_in_valid),
    .a_frame_hold   (a_frame_hold),
    .a_frame_begin  (a_frame_begin),
    .a_frame_start  (a_frame_start),
    .b_cfg_in       (b_cfg_in),
    .b_frame_hold   (b_frame_hold),
    .b_first_frame  (a_seq_clear),
    .b_frame_start  (b_frame_start),
    .a_underflow    (a_underflow),
    .b_underflow    (b_underflow),
    .a_axi_error    (a_axi_error),
    .b_axi_error    (b_axi_error),
    .pal_a_req      (pal_a_req),
    .pal_b_req      (pal_b_req),
    .pal_we         (pal_we),
    .pal_layer      (pal_layer),
    .pal_addr       (pal_addr),
    .pal_wdata      (pal_wdata),
    .pal_a_ack      (pal_a_ack),
    .pal_a_rdata    (pal_a_rdata),
    .pal_b_ack      (pal_b_ack),
    .pal_b_rdata    (pal_b_rdata),
    .fault_valid    (fault_valid),
    .fault_pair     (fault_pair),
    .fault_layer    (fault_layer),
    .fault_lane     (fault_lane),
    .fault_line     (fault_line),
    .fault_overrun  (fault_overrun),
    .fault_clear    (fault_clear),
    .overrun_clear  (overrun_clear),
    .fault_irq      (fault_irq)
  );

  // raster
  video_timing u_video_timing (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .a_enable       (a_enable),
    .b_enable       (b_enable),
    .h_total        (h_total),
    .hsync_start    (hsync_start),
    .hsync_end      (hsync_end),
    .v_total        (v_total),
    .vsync_start    (vsync_start),
    .vsync_end      (vsync_end),
    .trail          (trail),
    .a_frame_begin  (a_frame_begin),
    .a_run          (a_run),
    .a_frame_start  (a_frame_start),
    .a_line_start   (a_line_start),
    .a_line         (a_line),
    .a_hpos         (a_hpos),
    .a_sync         (a_sync),
    .a_frame        (a_frame),
    .b_run          (b_run),
    .b_frame_start  (b_frame_start),
    .b_line_start   (b_line_start),
    .b_line         (b_line),
    .b_hpos         (b_hpos),
    .b_frame        (b_frame),
    .b_fetch_enable (b_fetch_enable),
    .a_seq_clear    (a_seq_clear),
    .b_seq_clear    (b_seq_clear),
    .checking       (checking),
    .trail_taken    (trail_taken)
  );

  // path A
  logic [1:0]       a_base_take;
  logic             a_index_take;
  logic             a_index_half;
  logic [1:0][31:0] a_base_word;
  logic [1:0]       a_base_present;
  logic [31:0]      a_index_word;
  logic             a_index_present;

  logic             a_out_valid;
  logic [1:0]       a_out_sync;
  logic [1:0][23:0] a_out_pixel;
  logic             a_sig_valid;
  logic             a_sig_line_end;
  logic [10:0]      a_sig_line;
  logic [1:0][31:0] a_sig_base;
  logic [1:0][31:0] a_sig_gfx;
  logic [1:0][31:0] a_sig_tt;
  logic [1:0][23:0] a_sig_out;

  logic             a_rec_done;
  logic             a_rec_dropped;
  logic [1:0]       a_rec_frame;
  logic [10:0]      a_rec_line;
  logic [6:0]       a_q_count;
  logic [1:0]       a_q_head_frame;
  logic [10:0]      a_q_head_line;
  logic             a_q_read;
  logic [1:0]       a_q_word;
  logic [63:0]      a_q_data;
  logic             a_q_pop;
  logic             a_q_discard;
  logic [1:0]       a_q_keep_frame;
  logic [10:0]      a_q_keep_line;

  fetch_a u_fetch_a (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .enable            (a_enable),
    .idle              (a_idle),
    .cfg_in            (a_cfg_in),
    .cfg_in_valid      (a_cfg_in_valid),
    .frame_hold        (a_frame_hold),
    .frame_begin       (a_frame_begin),
    .cfg               (a_cfg),
    .lanes_frame_start (a_frame_start),
    .axi_error         (a_axi_error),
    .araddr            (axi_a_araddr),
    .arlen             (axi_a_arlen),
    .arvalid           (axi_a_arvalid),
    .arready           (axi_a_arready),
    .rdata             (axi_a_rdata),
    .rresp             (axi_a_rresp),
    .rlast             (axi_a_rlast),
    .rvalid            (axi_a_rvalid),
    .rready            (axi_a_rready),
    .base_take         (a_base_take),
    .index_take        (a_index_take),
    .index_half        (a_index_half),
    .base_word         (a_base_word),
    .base_present      (a_base_present),
    .index_word        (a_index_word),
    .index_present     (a_index_present)
  );

  lanes_a #(
    .LAYERS (LAYERS)
  ) u_lanes_a (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .run           (a_run),
    .frame_start   (a_frame_start),
    .line_start    (a_line_start),
    .line          (a_line),
    .hpos          (a_hpos),
    .fetch_cfg     (a_cfg),
    .sync_in       (a_sync),
    .base_take     (a_base_take),
    .index_take    (a_index_take),
    .index_half    (a_index_half),
    .base_word     (a_base_word),
    .base_present  (a_base_present),
    .index_word    (a_index_word),
    .index_present (a_index_present),
    .underflow     (a_underflow),
    .pal_req       (pal_a_req),
    .pal_we        (pal_we),
    .pal_layer     (pal_layer),
    .pal_addr      (pal_addr),
    .pal_wdata     (pal_wdata),
    .pal_ack       (pal_a_ack),
    .pal_rdata     (pal_a_rdata),
    .out_valid     (a_out_valid),
    .out_sync      (a_out_sync),
    .out_pixel     (a_out_pixel),
    .sig_valid     (a_sig_valid),
    .sig_line_end  (a_sig_line_end),
    .sig_line      (a_sig_line),
    .sig_base      (a_sig_base),
    .sig_gfx       (a_sig_gfx),
    .sig_tt        (a_sig_tt),
    .sig_out       (a_sig_out)
  );

  signature_a #(
    .LAYERS (LAYERS)
  ) u_signature_a (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sig_valid    (a_sig_valid),
    .sig_line_end (a_sig_line_end),
    .sig_line     (a_sig_line),
    .sig_base     (a_sig_base),
    .sig_gfx      (a_sig_gfx),
    .sig_tt       (a_sig_tt),
    .sig_out      (a_sig_out),
    .frame        (a_frame),
    .seq_clear    (a_seq_clear),
    .rec_done     (a_rec_done),
    .rec_dropped  (a_rec_dropped),
    .rec_frame    (a_rec_frame),
    .rec_line     (a_rec_line),
    .q_count      (a_q_count),
    .q_head_frame (a_q_head_frame),
    .q_head_line  (a_q_head_line),
    .q_read       (a_q_read),
    .q_word       (a_q_word),
    .q_data       (a_q_data),
    .q_pop        (a_q_pop),
    .q_discard    (a_q_discard),
    .q_keep_frame (a_q_keep_frame),
    .q_keep_line  (a_q_keep_line)
  );

  // path B
  logic [1:0]       b_base_take;
  logic             b_index_take;
  logic             b_index_half;
  logic [1:0][31:0] b_base_word;
  logic [1:0]       b_base_present;
  logic [31:0]      b_index_word;
  logic             b_index_present;

  logic             unused_b_out_valid;
  logic [1:0]       unused_b_out_sync;
  logic [1:0][23:0] unused_b_out_pixel;
  logic             b_sig_valid;
  logic             b_sig_line_end;
  logic [10:0]      b_sig_line;
  logic [1:0][31:0] b_sig_base;
  logic [1:0][31:0] b_sig_gfx;
  logic [1:0][31:0] b_sig_tt;
  logic [1:0][23:0] b_sig_out;

  logic             b_rec_done;
  logic             b_rec_dropped;
  logic [1:0]       b_rec_frame;
  logic [10:0]      b_rec_line;
  logic [6:0]       unused_b_q_count;
  logic             b_q_read;
  logic [1:0]       b_q_word;
  logic [63:0]      b_q_data;
  logic             b_q_pop;

  fetch_b u_fetch_b (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .enable            (b_fetch_enable),
    .idle              (b_idle),
    .cfg_in            (b_cfg_in),
    .cfg_in_valid      (1'b1),
    .frame_hold        (b_frame_hold),
    .frame_begin       (unused_b_frame_begin),
    .cfg               (b_cfg),
    .lanes_frame_start (b_frame_start),
    .axi_error         (b_axi_error),
    .araddr            (axi_b_araddr),
    .arlen             (axi_b_arlen),
    .arvalid           (axi_b_arvalid),
    .arready           (axi_b_arready),
    .rdata             (axi_b_rdata),
    .rresp             (axi_b_rresp),
    .rlast             (axi_b_rlast),
    .rvalid            (axi_b_rvalid),
    .rready            (axi_b_rready),
    .base_take         (b_base_take),
    .index_take        (b_index_take),
    .index_half        (b_index_half),
    .base_word         (b_base_word),
    .base_present      (b_base_present),
    .index_word        (b_index_word),
    .index_present     (b_index_present)
  );

  lanes_b #(
    .LAYERS (LAYERS)
  ) u_lanes_b (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .run           (b_run),
    .frame_start   (b_frame_start),
    .line_start    (b_line_start),
    .line          (b_line),
    .hpos          (b_hpos),
    .fetch_cfg     (b_cfg),
    .sync_in       (2'b00),
    .base_take     (b_base_take),
    .index_take    (b_index_take),
    .index_half    (b_index_half),
    .base_word     (b_base_word),
    .base_present  (b_base_present),
    .index_word    (b_index_word),
    .index_present (b_index_present),
    .underflow     (b_underflow),
    .pal_req       (pal_b_req),
    .pal_we        (pal_we),
    .pal_layer     (pal_layer),
    .pal_addr      (pal_addr),
    .pal_wdata     (pal_wdata),
    .pal_ack       (pal_b_ack),
    .pal_rdata     (pal_b_rdata),
    .out_valid     (unused_b_out_valid),
    .out_sync      (unused_b_out_sync),
    .out_pixel     (unused_b_out_pixel),
    .sig_valid     (b_sig_valid),
    .sig_line_end  (b_sig_line_end),
    .sig_line      (b_sig_line),
    .sig_base      (b_sig_base),
    .sig_gfx       (b_sig_gfx),
    .sig_tt        (b_sig_tt),
    .sig_out       (b_sig_out)
  );

  signature_b #(
    .LAYERS (LAYERS)
  ) u_signature_b (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sig_valid    (b_sig_valid),
    .sig_line_end (b_sig_line_end),
    .sig_line     (b_sig_line),
    .sig_base     (b_sig_base),
    .sig_gfx      (b_sig_gfx),
    .sig_tt       (b_sig_tt),
    .sig_out      (b_sig_out),
    .frame        (b_frame),
    .seq_clear    (b_seq_clear),
    .rec_done     (b_rec_done),
    .rec_dropped  (b_rec_dropped),
    .rec_frame    (b_rec_frame),
    .rec_line     (b_rec_line),
    .q_count      (unused_b_q_count),
    .q_read       (b_q_read),
    .q_word       (b_q_word),
    .q_data       (b_q_data),
    .q_pop        (b_q_pop)
  );

  // checker
  cross_checker u_checker (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .checking       (checking),
    .trail          (trail_taken),
    .a_rec_done     (a_rec_done),
    .a_rec_frame    (a_rec_frame),
    .a_rec_line     (a_rec_line),
    .a_q_count      (a_q_count),
    .a_q_head_frame (a_q_head_frame),
    .a_q_head_line  (a_q_head_line),
    .a_q_read       (a_q_read),
    .a_q_word       (a_q_word),
    .a_q_data       (a_q_data),
    .a_q_pop        (a_q_pop),
    .a_q_discard    (a_q_discard),
    .a_q_keep_frame (a_q_keep_frame),
    .a_q_keep_line  (a_q_keep_line),
    .b_rec_done     (b_rec_done),
    .b_rec_dropped  (b_rec_dropped),
    .b_rec_frame    (b_rec_frame),
    .b_rec_line     (b_rec_line),
    .b_q_read       (b_q_read),
    .b_q_word       (b_q_word),
    .b_q_data       (b_q_data),
    .b_q_pop        (b_q_pop),
    .fault_clear    (fault_clear),
    .overrun_clear  (overrun_clear),
    .fault_valid    (fault_valid),
    .fault_pair     (fault_pair),
    .fault_layer    (fault_layer),
    .fault_lane     (fault_lane),
    .fault_line     (fault_line),
    .fault_overrun  (fault_overrun)
  );

  // pixel output, two stages after the lanes and held at zero while the raster is stopped
  logic        pix_valid_1;
  logic [1:0]  pix_sync_1;
  logic [47:0] pix_data_1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid_1 <= 1'b0;
      pix_sync_1  <= '0;
      pix_data_1  <= '0;
      pix_de      <= 1'b0;
      pix_vsync   <= 1'b0;
      pix_hsync   <= 1'b0;
      pix_data    <= '0;
    end else begin
      pix_valid_1 <= a_out_valid && a_run;
      pix_sync_1  <= a_run ? a_out_sync : 2'b00;
      pix_data_1  <= (a_out_valid && a_run) ? {a_out_pixel[1], a_out_pixel[0]} : '0;
      pix_de      <= pix_valid_1;
      {pix_vsync, pix_hsync} <= pix_sync_1;
      pix_data    <= pix_data_1;
    end
  end

endmodule
