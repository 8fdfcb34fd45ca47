module video_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // enables and settings
  input  logic        a_enable,
  input  logic        b_enable,
  input  logic [10:0] h_total,
  input  logic [10:0] hsync_start,
  input  logic [10:0] hsync_end,
  input  logic [10:0] v_total,
  input  logic [10:0] vsync_start,
  input  logic [10:0] vsync_end,
  input  logic [3:0]  trail,
  input  logic        a_frame_begin,

  // path A raster
  output logic        a_run,
  output logic        a_frame_start,
  output logic        a_line_start,
  output logic [10:0] a_line,
  output logic [10:0] a_hpos,
  output logic [1:0]  a_sync,
  output logic [1:0]  a_frame,

  // path B raster
  output logic        b_run,
  output logic        b_frame_start,
  output logic        b_line_start,
  output logic [10:0] b_line,
  output logic [10:0] b_hpos,
  output logic [1:0]  b_frame,

  // path B start and checking
  output logic        b_fetch_enable,
  output logic        a_seq_clear,
  output logic        b_seq_clear,
  output logic        checking,
  output logic [3:0]  trail_taken
);

  import scanout_pkg::*;

  localparam int DELAY_BITS = $clog2(START_DELAY);
  localparam logic [DELAY_BITS-1:0] DELAY_LAST = DELAY_BITS'(START_DELAY - 2);

  // raster settings, taken when path A is enabled
  logic        a_enable_q;
  logic        a_start;
  logic        settings_clk;
  logic [10:0] h_last;
  logic [10:0] v_last;
  logic [10:0] v_total_taken;
  logic [10:0] hsync_start_taken;
  logic [10:0] hsync_end_taken;
  logic [10:0] vsync_start_taken;
  logic [10:0] vsync_end_taken;

  assign a_start = a_enable && !a_enable_q;

  clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (a_start),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    h_last            <= h_total - 11'd1;
    v_last            <= v_total - 11'd1;
    v_total_taken     <= v_total;
    hsync_start_taken <= hsync_start;
    hsync_end_taken   <= hsync_end;
    vsync_start_taken <= vsync_start;
    vsync_end_taken   <= vsync_end;
  end

  // start delay, then the free-running counters one cycle ahead of the outputs
  logic                  delaying;
  logic [DELAY_BITS-1:0] delay_count;
  logic                  running;
  logic [10:0]           h_count;
  logic [10:0]           v_count;
  logic                  line_end;
  logic                  frame_end;

  assign line_end  = (h_count == h_last);
  assign frame_end = line_end && (v_count == v_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable_q  <= 1'b0;
      delaying    <= 1'b0;
      delay_count <= '0;
      running     <= 1'b0;
      h_count     <= '0;
      v_count     <= '0;
    end else begin
      a_enable_q <= a_enable;

      if (!a_enable) begin
        delaying    <= 1'b0;
        delay_count <= '0;
        running     <= 1'b0;
        h_count     <= '0;
        v_count     <= '0;
      end else if (a_start) begin
        delaying    <= 1'b1;
        delay_count <= DELAY_BITS'(1);
      end else if (delaying) begin
        delay_count <= delay_count + 1'b1;
        if (delay_count == DELAY_LAST) begin
          delaying <= 1'b0;
          running  <= 1'b1;
        end
      end else if (running) begin
        h_count <= line_end ? '0 : h_count + 11'd1;
        if (line_end) begin
          v_count <= frame_end ? '0 : v_count + 11'd1;
        end
      end
    end
  end

  logic frame_first;

  assign frame_first = running && (h_count == '0) && (v_count == '0);

  // path B start sequence
  logic        b_enable_q;
  logic        b_active;
  logic        b_armed;
  logic        b_running;
  logic [10:0] b_line_count;
  logic        b_line_end;
  logic        b_frame_first;

  assign b_active = b_enable && a_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_enable_q  <= 1'b0;
      trail_taken <= 4'd1;
    end else begin
      b_enable_q <= b_enable;
      if (b_enable && !b_enable_q) begin
        trail_taken <= trail;
      end
    end
  end

  assign b_line_end    = (b_line_count == v_last);
  assign b_frame_first = b_running && (h_count == '0) && (b_line_count == '0);

  // path B's line counter trails path A's by trail_taken lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_fetch_enable <= 1'b0;
      b_armed        <= 1'b0;
      b_running      <= 1'b0;
      b_line_count   <= '0;
    end else if (!b_active) begin
      b_fetch_enable <= 1'b0;
      b_armed        <= 1'b0;
      b_running      <= 1'b0;
      b_line_count   <= '0;
    end else begin
      b_fetch_enable <= b_fetch_enable || a_frame_begin;

      if (b_fetch_enable && !b_armed && frame_first) begin
        b_armed      <= 1'b1;
        b_line_count <= v_total_taken - {7'd0, trail_taken};
      end else if (b_armed && line_end) begin
        b_line_count <= b_line_end ? '0 : b_line_count + 11'd1;
        if (b_line_end) begin
          b_running <= 1'b1;
        end
      end
    end
  end

  // registered bundles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_run         <= 1'b0;
      a_frame_start <= 1'b0;
      a_line_start  <= 1'b0;
      a_line        <= '0;
      a_hpos        <= '0;
      a_sync        <= '0;
      a_frame       <= '0;
      b_run         <= 1'b0;
      b_frame_start <= 1'b0;
      b_line_start  <= 1'b0;
      b_line        <= '0;
      b_hpos        <= '0;
      b_frame       <= '0;
      a_seq_clear   <= 1'b0;
      b_seq_clear   <= 1'b0;
      checking      <= 1'b0;
    end else begin
      a_run         <= running;
      a_frame_start <= frame_first;
      a_line_start  <= running && (h_count == '0);
      a_line        <= v_count;
      a_hpos        <= h_count;
      a_sync[0]     <= running && (h_count >= hsync_start_taken) && (h_count < hsync_end_taken);
      a_sync[1]     <= running && (v_count >= vsync_start_taken) && (v_count < vsync_end_taken);
      if (frame_first) begin
        a_frame <= a_frame + 2'd1;
      end

      b_run         <= b_running;
      b_frame_start <= b_frame_first;
      b_line_start  <= b_running && (h_count == '0);
      b_line        <= b_line_count;
      b_hpos        <= h_count;
      // path A is still in this frame, because trail is below v_total
      if (b_frame_first) begin
        b_frame <= a_frame;
      end

      a_seq_clear   <= b_active && b_fetch_enable && !b_armed && frame_first;
      b_seq_clear   <= b_active && b_frame_first && !checking;
      checking      <= b_active && (checking || b_frame_first);
    end
  end

  assert property (@(posedge clk) !b_running || running);
  assert property (@(posedge clk) !checking || b_run);

endmodule
