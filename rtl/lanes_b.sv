module lanes_b
  import scanout_pkg::*;
#(
  parameter int LAYERS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run,
  input  logic             frame_start,
  input  logic             line_start,
  input  logic [10:0]      line,
  input  logic [10:0]      hpos,
  input  frame_cfg_t       fetch_cfg,
  input  logic [1:0]       sync_in,
  output logic [1:0]       base_take,
  output logic             index_take,
  output logic             index_half,
  input  logic [1:0][31:0] base_word,
  input  logic [1:0]       base_present,
  input  logic [31:0]      index_word,
  input  logic             index_present,
  output logic             underflow,
  input  logic             pal_req,
  input  logic             pal_we,
  input  logic             pal_layer,
  input  logic [7:0]       pal_addr,
  input  logic [31:0]      pal_wdata,
  output logic             pal_ack,
  output logic [31:0]      pal_rdata,
  output logic             out_valid,
  output logic [1:0]       out_sync,
  output logic [1:0][23:0] out_pixel,
  output logic             sig_valid,
  output logic             sig_line_end,
  output logic [10:0]      sig_line,
  output logic [1:0][31:0] sig_base,
  output logic [1:0][31:0] sig_gfx,
  output logic [1:0][31:0] sig_tt,
  output logic [1:0][23:0] sig_out
);

  // stage n of the pipeline holds the pixel pair of raster cycle t in cycle t + n;
  // lane 0 carries the odd pixels, lane 1 the even ones

  logic unused_inputs;

  assign unused_inputs = ^{line_start, fetch_cfg.h_active[3:0], fetch_cfg.base_addr, fetch_cfg.base_stride,
                           fetch_cfg.gfx_addr, fetch_cfg.gfx_stride, fetch_cfg.tt_addr, fetch_cfg.tt_stride};

  // frame settings
  logic [7:0]  width_cfg;
  logic [10:0] height_cfg;
  logic [2:0]  layers_cfg;
  logic        cfg_clk;

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    width_cfg <= fetch_cfg.h_active[11:4];
    height_cfg <= fetch_cfg.v_active;
    layers_cfg <= fetch_cfg.layer_en;
  end

  // the frame start cycle already uses the new settings
  logic [7:0]  width_now;
  logic [10:0] height_now;
  logic [2:1]  layers_now;
  logic        active_now;
  logic        gfx_on_now;
  logic        tt_on_now;
  logic        base_on;
  logic        gfx_on;
  logic        tt_on;

  assign width_now = frame_start ? fetch_cfg.h_active[11:4] : width_cfg;
  assign height_now = frame_start ? fetch_cfg.v_active : height_cfg;
  assign layers_now = frame_start ? fetch_cfg.layer_en[2:1] : layers_cfg[2:1];
  assign active_now = run && line < height_now && hpos < {width_now, 3'b000};
  assign gfx_on_now = LAYERS == 3 && layers_now[1];
  assign tt_on_now = layers_now[2];
  assign base_on = layers_cfg[0];
  assign gfx_on = LAYERS == 3 && layers_cfg[1];
  assign tt_on = layers_cfg[2];

  // raster pipeline
  logic [13:1] active_pipe;
  logic [5:1]  odd_pipe;
  logic [12:1][1:0] sync_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) active_pipe <= '0;
    else active_pipe <= {active_pipe[12:1], active_now};
  end

  always_ff @(posedge clk) begin
    odd_pipe <= {odd_pipe[4:1], hpos[0]};
    sync_pipe <= {sync_pipe[11:1], sync_in};
  end

  logic line_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (active_pipe[1] && !active_now),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    sig_line <= line;
  end

  // fifo takes: graphics word k in the cycle of pair 2k, telltale word k in the cycle of pair 2k + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_take <= 1'b0;
      index_half <= 1'b0;
      base_take <= '0;
    end else begin
      index_take <= active_now && (hpos[0] ? tt_on_now : gfx_on_now);
      index_half <= hpos[0];
      base_take <= {2{active_pipe[3] && base_on}};
    end
  end

  // index bytes: pair 2k uses bytes 1 (lane 0) and 0 (lane 1), pair 2k + 1 bytes 3 and 2
  logic [31:16]    index_word_held;
  logic            index_present_held;
  logic [1:0][7:0] gfx_index;
  logic [1:0][7:0] tt_index;
  logic            gfx_index_present;
  logic            tt_index_present;

  always_ff @(posedge clk) begin
    index_word_held <= index_word[31:16];
    index_present_held <= index_present;
  end

  assign gfx_index[0] = odd_pipe[4] ? index_word_held[31:24] : index_word[15:8];
  assign gfx_index[1] = odd_pipe[4] ? index_word_held[23:16] : index_word[7:0];
  assign gfx_index_present = odd_pipe[4] ? index_present_held : index_present;
  assign tt_index[0] = odd_pipe[5] ? index_word_held[31:24] : index_word[15:8];
  assign tt_index[1] = odd_pipe[5] ? index_word_held[23:16] : index_word[7:0];
  assign tt_index_present = odd_pipe[5] ? index_present_held : index_present;

  // palette reads, graphics at stage 5, telltale at stage 6
  logic gfx_read;
  logic tt_read;

  assign gfx_read = active_pipe[4] && gfx_on;
  assign tt_read = active_pipe[5] && tt_on;

  // palette port requests take a cycle in which the lanes leave that palette alone
  logic       request_armed;
  logic       request_waiting;
  logic       request_new;
  logic       request_pending;
  logic       issue_gfx;
  logic       issue_tt;
  logic [2:0] request_pipe;

  assign request_new = pal_req && request_armed;
  assign request_pending = request_waiting || request_new;
  assign issue_gfx = request_pending && !pal_layer && !gfx_read;
  assign issue_tt = request_pending && pal_layer && !tt_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_armed <= 1'b1;
      request_waiting <= 1'b0;
      request_pipe <= '0;
    end else begin
      if (!pal_req) request_armed <= 1'b1;
      else if (request_new) request_armed <= 1'b0;
      request_waiting <= request_pending && !issue_gfx && !issue_tt;
      request_pipe <= {request_pipe[1:0], issue_gfx || issue_tt};
    end
  end

  assign pal_ack = request_pipe[2];

  // palette memory inputs
  logic            gfx_enable;
  logic            gfx_write;
  logic [1:0][7:0] gfx_addr;
  logic            tt_enable;
  logic            tt_write;
  logic [1:0][7:0] tt_addr;
  logic [31:0]     palette_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gfx_enable <= 1'b0;
      gfx_write <= 1'b0;
      tt_enable <= 1'b0;
      tt_write <= 1'b0;
    end else begin
      gfx_enable <= gfx_read || issue_gfx;
      gfx_write <= issue_gfx && pal_we;
      tt_enable <= tt_read || issue_tt;
      tt_write <= issue_tt && pal_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      gfx_addr[lane] <= gfx_read ? gfx_index[lane] : pal_addr;
      tt_addr[lane] <= tt_read ? tt_index[lane] : pal_addr;
    end
    palette_write_data <= pal_wdata;
  end

  // palette outputs, registered as they leave the memories
  logic [1:0][31:0] tt_palette_out;
  logic [1:0][31:0] gfx_data;
  logic [1:0][31:0] tt_data;

  if (LAYERS == 3) begin : gen_graphics
    logic [1:0][31:0] gfx_palette_out;

    sram_1p_256x32 u_palette_gfx_0 (
      .clk        (clk),
      .enable     (gfx_enable),
      .write      (gfx_write),
      .addr       (gfx_addr[0]),
      .write_data (palette_write_data),
      .read_data  (gfx_palette_out[0])
    );

    sram_1p_256x32 u_palette_gfx_1 (
      .clk        (clk),
      .enable     (gfx_enable),
      .write      (gfx_write),
      .addr       (gfx_addr[1]),
      .write_data (palette_write_data),
      .read_data  (gfx_palette_out[1])
    );

    always_ff @(posedge clk) begin
      gfx_data <= gfx_palette_out;
    end
  end else begin : gen_no_graphics
    logic unused_graphics;

    assign unused_graphics = ^{gfx_enable, gfx_write, gfx_addr};
    assign gfx_data = '0;
  end

  sram_1p_256x32 u_palette_tt_0 (
    .clk        (clk),
    .enable     (tt_enable),
    .write      (tt_write),
    .addr       (tt_addr[0]),
    .write_data (palette_write_data),
    .read_data  (tt_palette_out[0])
  );

  sram_1p_256x32 u_palette_tt_1 (
    .clk        (clk),
    .enable     (tt_enable),
    .write      (tt_write),
    .addr       (tt_addr[1]),
    .write_data (palette_write_data),
    .read_data  (tt_palette_out[1])
  );

  always_ff @(posedge clk) begin
    tt_data <= tt_palette_out;
  end

  assign pal_rdata = pal_layer ? tt_data[0] : gfx_data[0];

  // an index fifo that ran empty gives palette output 0
  logic [7:5] gfx_found;
  logic [8:6] tt_found;
  logic       gfx_use;
  logic       tt_use;
  logic [1:0][31:0] gfx_pixel;
  logic [1:0][31:0] tt_pixel;

  always_ff @(posedge clk) begin
    gfx_found <= {gfx_found[6:5], gfx_index_present};
    tt_found <= {tt_found[7:6], tt_index_present};
  end

  assign gfx_use = active_pipe[7] && gfx_on && gfx_found[7];
  assign tt_use = active_pipe[8] && tt_on && tt_found[8];
  assign gfx_pixel[0] = gfx_data[0] & {32{gfx_use}};
  assign gfx_pixel[1] = gfx_data[1] & {32{gfx_use}};
  assign tt_pixel[0] = tt_data[0] & {32{tt_use}};
  assign tt_pixel[1] = tt_data[1] & {32{tt_use}};

  // underflow
  logic base_missing;
  logic gfx_missing;
  logic tt_missing;

  assign base_missing = active_pipe[7] && base_on && base_present != 2'b11;
  assign gfx_missing = active_pipe[4] && !odd_pipe[4] && gfx_on && !index_present;
  assign tt_missing = active_pipe[5] && !odd_pipe[5] && tt_on && !index_present;

  // the read manager flushes its fifos as soon as the path is disabled, while takes are still in the
  // pipeline, so a miss is not counted once the raster has stopped. The checker has stopped by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) underflow <= 1'b0;
    else underflow <= run && (base_missing || gfx_missing || tt_missing);
  end

  // layer words held for the signatures
  logic [12:8][1:0][31:0] base_pipe;
  logic [12:8][1:0][31:0] gfx_pipe;
  logic [12:9][1:0][31:0] tt_pipe;

  always_ff @(posedge clk) begin
    base_pipe <= {base_pipe[11:8], base_word};
    gfx_pipe <= {gfx_pipe[11:8], gfx_pixel};
    tt_pipe <= {tt_pipe[11:9], tt_pixel};
  end

  // blend, per lane and colour: d + q or d - q with q = round(|s - d| * a / 255)
  logic [1:0][2:0][15:0] scaled_1;
  logic [1:0][2:0]       rise_1_held;
  logic [1:0][2:0][8:0]  toward;
  logic [1:0][2:0][7:0]  away;
  logic [1:0][2:0][7:0]  mix;
  logic [1:0][2:0][7:0]  mix_held;
  logic [1:0][2:0][7:0]  gap_2;
  logic [1:0][2:0]       rise_2;
  logic [1:0][2:0]       rise_2_held;
  logic [1:0][2:0][15:0] scaled_2;
  logic [1:0][2:0][7:0]  blended;

  // stage 7 and 8: graphics over base
  if (LAYERS == 3) begin : gen_graphics_blend
    logic [1:0][2:0][7:0] gap_1;
    logic [1:0][2:0]      rise_1;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int c = 0; c < 3; c++) begin
          rise_1[lane][c] <= gfx_pixel[lane][8*c +: 8] >= base_word[lane][8*c +: 8];
          if (gfx_pixel[lane][8*c +: 8] >= base_word[lane][8*c +: 8]) begin
            gap_1[lane][c] <= gfx_pixel[lane][8*c +: 8] - base_word[lane][8*c +: 8];
          end else begin
            gap_1[lane][c] <= base_word[lane][8*c +: 8] - gfx_pixel[lane][8*c +: 8];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int c = 0; c < 3; c++) begin
          scaled_1[lane][c] <= gap_1[lane][c] * gfx_pipe[8][lane][31:24] + 16'd127;
        end
      end
      rise_1_held <= rise_1;
    end
  end else begin : gen_no_graphics_blend
    // a zero graphics pixel leaves the base colour as it is
    assign scaled_1 = {6{16'd127}};
    assign rise_1_held = '0;
  end

  // stage 8: telltale minus base, both signs
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int c = 0; c < 3; c++) begin
        toward[lane][c] <= {1'b0, tt_pixel[lane][8*c +: 8]} - {1'b0, base_pipe[8][lane][8*c +: 8]};
        away[lane][c] <= base_pipe[8][lane][8*c +: 8] - tt_pixel[lane][8*c +: 8];
      end
    end
  end

  // stage 9: finish the first blend and form the gap of the second from it
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int c = 0; c < 3; c++) begin
        logic [7:0] high;
        logic [7:0] low;
        logic       round_up;
        logic       rise;
        logic [8:0] ahead;
        logic [7:0] behind;

        high = scaled_1[lane][c][15:8];
        low = scaled_1[lane][c][7:0];
        round_up = 9'(low) + 9'(high) + 9'd1 >= 9'd256;
        rise = rise_1_held[lane][c];
        mix[lane][c] <= base_pipe[9][lane][8*c +: 8] + (rise ? high : ~high) + 8'(rise ? round_up : !round_up);
        ahead = toward[lane][c] + (rise ? ~{1'b0, high} : {1'b0, high}) + 9'(rise ? !round_up : round_up);
        behind = away[lane][c] + (rise ? high : ~high) + 8'(rise ? round_up : !round_up);
        rise_2[lane][c] <= !ahead[8];
        gap_2[lane][c] <= ahead[8] ? behind : ahead[7:0];
      end
    end
  end

  // stage 10 and 11: telltale over the first result
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int c = 0; c < 3; c++) begin
        scaled_2[lane][c] <= gap_2[lane][c] * tt_pipe[10][lane][31:24] + 16'd127;
      end
    end
    mix_held <= mix;
    rise_2_held <= rise_2;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int c = 0; c < 3; c++) begin
        logic [7:0] high;
        logic [7:0] low;
        logic       round_up;
        logic       rise;

        high = scaled_2[lane][c][15:8];
        low = scaled_2[lane][c][7:0];
        round_up = 9'(low) + 9'(high) + 9'd1 >= 9'd256;
        rise = rise_2_held[lane][c];
        blended[lane][c] <= mix_held[lane][c] + (rise ? high : ~high) + 8'(rise ? round_up : !round_up);
      end
    end
  end

  // outputs at stage 12
  assign out_valid = active_pipe[12];
  assign out_sync = sync_pipe[12];
  assign sig_valid = active_pipe[12];
  assign sig_line_end = active_pipe[13] && !active_pipe[12];
  assign sig_base = base_pipe[12];
  assign sig_gfx = gfx_pipe[12];
  assign sig_tt = tt_pipe[12];

  for (genvar lane = 0; lane < 2; lane++) begin : gen_output
    assign out_pixel[lane] = {blended[lane][2], blended[lane][1], blended[lane][0]};
    assign sig_out[lane] = {blended[lane][2], blended[lane][1], blended[lane][0]};
  end

endmodule
