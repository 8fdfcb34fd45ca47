module lanes_a
  import scanout_pkg::*;
#(
  parameter int LAYERS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // raster
  input  logic             run,
  input  logic             frame_start,
  input  logic             line_start,
  input  logic [10:0]      line,
  input  logic [10:0]      hpos,
  input  frame_cfg_t       fetch_cfg,
  input  logic [1:0]       sync_in,

  // fifo read side
  output logic [1:0]       base_take,
  output logic             index_take,
  output logic             index_half,
  input  logic [1:0][31:0] base_word,
  input  logic [1:0]       base_present,
  input  logic [31:0]      index_word,
  input  logic             index_present,
  output logic             underflow,

  // palette port
  input  logic             pal_req,
  input  logic             pal_we,
  input  logic             pal_layer,
  input  logic [7:0]       pal_addr,
  input  logic [31:0]      pal_wdata,
  output logic             pal_ack,
  output logic [31:0]      pal_rdata,

  // blended output
  output logic             out_valid,
  output logic [1:0]       out_sync,
  output logic [1:0][23:0] out_pixel,

  // to the signatures
  output logic             sig_valid,
  output logic             sig_line_end,
  output logic [10:0]      sig_line,
  output logic [1:0][31:0] sig_base,
  output logic [1:0][31:0] sig_gfx,
  output logic [1:0][31:0] sig_tt,
  output logic [1:0][23:0] sig_out
);

  localparam bit HAS_GFX = (LAYERS == 3);

  // s * a + d * (255 - a) + 127, which stays below 65536. The two products share one
  // partial-product array, row i taking s where bit i of a is set and d where it is clear.
  function automatic logic [15:0] blend_sum(input logic [7:0] source, input logic [7:0] alpha,
                                            input logic [7:0] destination);
    blend_sum = 16'd127;
    for (int row = 0; row < 8; row++) begin
      blend_sum = blend_sum + (16'(alpha[row] ? source : destination) << row);
    end
  endfunction

  // sum / 255 rounded down, as (sum * 32897) >> 23 with 32897 = 2^15 + 2^7 + 1, exact for sum < 65536
  function automatic logic [7:0] divide_255(input logic [15:0] sum);
    divide_255 = 8'(({sum, 15'd0} + {8'd0, sum, 7'd0} + {15'd0, sum}) >> 23);
  endfunction

  logic unused_raster;

  assign unused_raster = line_start;

  // frame settings, taken at the frame start
  logic        settings_clk;
  logic [7:0]  h_blocks;
  logic [10:0] v_lines;
  logic [2:0]  layer_on;
  logic [7:0]  frame_h_blocks;
  logic [10:0] frame_v_lines;
  logic [2:0]  frame_layer_on;
  logic        unused_settings;

  clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    h_blocks <= fetch_cfg.h_active[11:4];
    v_lines  <= fetch_cfg.v_active;
    layer_on <= fetch_cfg.layer_en;
  end

  // the first cycle of a frame already runs on the new settings
  assign frame_h_blocks = frame_start ? fetch_cfg.h_active[11:4] : h_blocks;
  assign frame_v_lines  = frame_start ? fetch_cfg.v_active : v_lines;
  assign frame_layer_on = frame_start ? fetch_cfg.layer_en : layer_on;

  assign unused_settings = ^{fetch_cfg.h_active[3:0], fetch_cfg.base_addr, fetch_cfg.base_stride,
                             fetch_cfg.gfx_addr, fetch_cfg.gfx_stride, fetch_cfg.tt_addr, fetch_cfg.tt_stride};

  // active cycle and fifo takes
  logic active;
  logic line_end;
  logic gfx_take;
  logic tt_take;

  assign active   = run && (line < frame_v_lines) && (hpos < {frame_h_blocks, 3'd0});
  assign gfx_take = HAS_GFX && frame_layer_on[1];
  assign tt_take  = frame_layer_on[2];

  // base words are taken three cycles after the index words, to arrive when the blend needs them
  logic [6:0]  base_delay;
  logic [2:0]  index_delay;
  logic [2:0]  half_delay;
  logic [12:1] active_delay;
  logic [12:1] line_end_delay;
  logic [1:0]  sync_delay [12:1];
  logic        base_arrival;
  logic        index_arrival;
  logic        arrival_half;

  assign line_end = active_delay[1] && !active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_take     <= 1'b0;
      index_half     <= 1'b0;
      base_delay     <= '0;
      index_delay    <= '0;
      half_delay     <= '0;
      active_delay   <= '0;
      line_end_delay <= '0;
    end else begin
      index_take     <= active && (hpos[0] ? tt_take : gfx_take);
      index_half     <= hpos[0];
      base_delay     <= {base_delay[5:0], active && frame_layer_on[0]};
      index_delay    <= {index_delay[1:0], index_take};
      half_delay     <= {half_delay[1:0], index_half};
      active_delay   <= {active_delay[11:1], active};
      line_end_delay <= {line_end_delay[11:1], line_end};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 12; stage++) begin
        sync_delay[stage] <= '0;
      end
    end else begin
      sync_delay[1] <= sync_in;
      for (int stage = 2; stage <= 12; stage++) begin
        sync_delay[stage] <= sync_delay[stage - 1];
      end
    end
  end

  assign base_take     = {2{base_delay[3]}};
  assign base_arrival  = base_delay[6];
  assign index_arrival = index_delay[2];
  assign arrival_half  = half_delay[2];

  // the read manager flushes its fifos as soon as the path is disabled, while takes are still in the
  // pipeline, so a miss is not counted once the raster has stopped. Those pixels never reach the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow <= 1'b0;
    end else begin
      underflow <= run && ((base_arrival && (base_present != 2'b11)) || (index_arrival && !index_present));
    end
  end

  // line number, held until the next line end
  logic line_clk;

  clock_gate u_gate_line (
    .clk         (clk),
    .enable      (line_end),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    sig_line <= line;
  end

  // palette port, where a register access takes a cycle in which its palette is not looked up
  logic        pal_served;
  logic        gfx_access;
  logic        tt_access;
  logic [2:0]  ack_delay;
  logic [2:0]  ack_layer;
  logic [31:0] pal_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pal_served <= 1'b0;
      ack_delay  <= '0;
      ack_layer  <= '0;
    end else begin
      pal_served <= pal_req && (pal_served || gfx_access || tt_access);
      ack_delay  <= {ack_delay[1:0], gfx_access || tt_access};
      ack_layer  <= {ack_layer[1:0], tt_access};
    end
  end

  always_ff @(posedge clk) begin
    pal_write_data <= pal_wdata;
  end

  assign pal_ack = ack_delay[2];

  // palette lookups, where a word of four indices serves the even cycle on arrival and the odd cycle after it
  logic [31:0]      gfx_reply;
  logic [1:0][31:0] gfx_word;
  logic [1:0][31:0] tt_read;
  logic [1:0][31:0] tt_word;

  // the graphics palettes sit in this generate block, which LAYERS == 2 removes
  if (HAS_GFX) begin : g_gfx
    logic [1:0][31:0] gfx_palette;
    logic [1:0][31:0] gfx_read;
    logic             arrival;
    logic             second;
    logic             hold_clk;
    logic [15:0]      hold;
    logic             hold_present;
    logic             lookup;
    logic [1:0][7:0]  lookup_addr;
    logic             lookup_present;
    logic             ram_enable;
    logic             ram_write;
    logic [1:0][7:0]  ram_addr;
    logic [2:0]       mask_delay;

    assign arrival        = index_arrival && !arrival_half;
    assign lookup         = arrival || second;
    assign lookup_addr[0] = arrival ? index_word[7:0] : hold[7:0];
    assign lookup_addr[1] = arrival ? index_word[15:8] : hold[15:8];
    assign lookup_present = arrival ? index_present : hold_present;
    assign gfx_access     = pal_req && !pal_served && !pal_layer && !lookup;

    clock_gate u_gate_hold (
      .clk         (clk),
      .enable      (arrival),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold         <= index_word[31:16];
      hold_present <= index_present;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second     <= 1'b0;
        ram_enable <= 1'b0;
        ram_write  <= 1'b0;
        mask_delay <= '0;
      end else begin
        second     <= arrival;
        ram_enable <= lookup || gfx_access;
        ram_write  <= !lookup && pal_we;
        mask_delay <= {mask_delay[1:0], lookup && lookup_present};
      end
    end

    always_ff @(posedge clk) begin
      ram_addr[0] <= lookup ? lookup_addr[0] : pal_addr;
      ram_addr[1] <= lookup ? lookup_addr[1] : pal_addr;
    end

    sram_1p_256x32 u_palette_gfx_0 (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .addr       (ram_addr[0]),
      .write_data (pal_write_data),
      .read_data  (gfx_palette[0])
    );

    sram_1p_256x32 u_palette_gfx_1 (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .addr       (ram_addr[1]),
      .write_data (pal_write_data),
      .read_data  (gfx_palette[1])
    );

    always_ff @(posedge clk) begin
      gfx_read <= gfx_palette;
      gfx_word <= mask_delay[2] ? gfx_read : '0;
    end

    assign gfx_reply = gfx_read[0];
  end else begin : g_no_gfx
    assign gfx_access = pal_req && !pal_served && !pal_layer;
    assign gfx_reply  = '0;
    assign gfx_word   = '0;
  end

  logic [1:0][31:0] tt_palette;
  logic             tt_arrival;
  logic             tt_second;
  logic             tt_hold_clk;
  logic [15:0]      tt_hold;
  logic             tt_hold_present;
  logic             tt_lookup;
  logic [1:0][7:0]  tt_lookup_addr;
  logic             tt_lookup_present;
  logic             tt_ram_enable;
  logic             tt_ram_write;
  logic [1:0][7:0]  tt_ram_addr;
  logic [2:0]       tt_mask_delay;

  assign tt_arrival        = index_arrival && arrival_half;
  assign tt_lookup         = tt_arrival || tt_second;
  assign tt_lookup_addr[0] = tt_arrival ? index_word[7:0] : tt_hold[7:0];
  assign tt_lookup_addr[1] = tt_arrival ? index_word[15:8] : tt_hold[15:8];
  assign tt_lookup_present = tt_arrival ? index_present : tt_hold_present;
  assign tt_access         = pal_req && !pal_served && pal_layer && !tt_lookup;

  clock_gate u_gate_tt_hold (
    .clk         (clk),
    .enable      (tt_arrival),
    .test_enable (scan_en),
    .gated_clk   (tt_hold_clk)
  );

  always_ff @(posedge tt_hold_clk) begin
    tt_hold         <= index_word[31:16];
    tt_hold_present <= index_present;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tt_second     <= 1'b0;
      tt_ram_enable <= 1'b0;
      tt_ram_write  <= 1'b0;
      tt_mask_delay <= '0;
    end else begin
      tt_second     <= tt_arrival;
      tt_ram_enable <= tt_lookup || tt_access;
      tt_ram_write  <= !tt_lookup && pal_we;
      tt_mask_delay <= {tt_mask_delay[1:0], tt_lookup && tt_lookup_present};
    end
  end

  always_ff @(posedge clk) begin
    tt_ram_addr[0] <= tt_lookup ? tt_lookup_addr[0] : pal_addr;
    tt_ram_addr[1] <= tt_lookup ? tt_lookup_addr[1] : pal_addr;
  end

  sram_1p_256x32 u_palette_tt_0 (
    .clk        (clk),
    .enable     (tt_ram_enable),
    .write      (tt_ram_write),
    .addr       (tt_ram_addr[0]),
    .write_data (pal_write_data),
    .read_data  (tt_palette[0])
  );

  sram_1p_256x32 u_palette_tt_1 (
    .clk        (clk),
    .enable     (tt_ram_enable),
    .write      (tt_ram_write),
    .addr       (tt_ram_addr[1]),
    .write_data (pal_write_data),
    .read_data  (tt_palette[1])
  );

  always_ff @(posedge clk) begin
    tt_read <= tt_palette;
    tt_word <= tt_mask_delay[2] ? tt_read : '0;
  end

  assign pal_rdata = ack_layer[2] ? tt_read[0] : gfx_reply;

  // layer words delayed to the signature tap, from gfx_word at t+8 and tt_word at t+9
  logic [1:0][31:0] base_delayed [8:12];
  logic [1:0][31:0] gfx_delayed [9:12];
  logic [1:0][31:0] tt_delayed [10:12];

  always_ff @(posedge clk) begin
    base_delayed[8] <= base_word;
    gfx_delayed[9]  <= gfx_word;
    tt_delayed[10]  <= tt_word;
    for (int stage = 9; stage <= 12; stage++) begin
      base_delayed[stage] <= base_delayed[stage - 1];
    end
    for (int stage = 10; stage <= 12; stage++) begin
      gfx_delayed[stage] <= gfx_delayed[stage - 1];
    end
    for (int stage = 11; stage <= 12; stage++) begin
      tt_delayed[stage] <= tt_delayed[stage - 1];
    end
  end

  // two blend stages of two cycles each: products and sum, then the division
  logic [1:0][23:0]      mixed;
  logic [1:0][2:0][15:0] tt_sum;
  logic [1:0][23:0]      blended;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    if (HAS_GFX) begin : g_gfx_blend
      logic [2:0][15:0] gfx_sum;

      always_ff @(posedge clk) begin
        for (int channel = 0; channel < 3; channel++) begin
          gfx_sum[channel] <= blend_sum(gfx_word[lane][8 * channel +: 8], gfx_word[lane][31:24],
                                        base_delayed[8][lane][8 * channel +: 8]);
          mixed[lane][8 * channel +: 8] <= divide_255(gfx_sum[channel]);
        end
      end
    end else begin : g_no_gfx_blend
      assign mixed[lane] = base_delayed[10][lane][23:0];
    end

    always_ff @(posedge clk) begin
      for (int channel = 0; channel < 3; channel++) begin
        tt_sum[lane][channel] <= blend_sum(tt_delayed[10][lane][8 * channel +: 8], tt_delayed[10][lane][31:24],
                                           mixed[lane][8 * channel +: 8]);
        blended[lane][8 * channel +: 8] <= active_delay[11] ? divide_255(tt_sum[lane][channel]) : 8'd0;
      end
    end
  end

  // outputs at t+12
  assign out_valid    = active_delay[12];
  assign out_sync     = sync_delay[12];
  assign out_pixel    = blended;
  assign sig_valid    = active_delay[12];
  assign sig_line_end = line_end_delay[12];
  assign sig_base     = base_delayed[12];
  assign sig_gfx      = gfx_delayed[12];
  assign sig_tt       = tt_delayed[12];
  assign sig_out      = blended;

endmodule
