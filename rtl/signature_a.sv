module signature_a #(
  parameter int LAYERS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // from the lanes
  input  logic             sig_valid,
  input  logic             sig_line_end,
  input  logic [10:0]      sig_line,
  input  logic [1:0][31:0] sig_base,
  input  logic [1:0][31:0] sig_gfx,
  input  logic [1:0][31:0] sig_tt,
  input  logic [1:0][23:0] sig_out,
  input  logic [1:0]       frame,
  input  logic             seq_clear,

  // records
  output logic             rec_done,
  output logic             rec_dropped,
  output logic [1:0]       rec_frame,
  output logic [10:0]      rec_line,
  output logic [6:0]       q_count,
  output logic [1:0]       q_head_frame,
  output logic [10:0]      q_head_line,
  input  logic             q_read,
  input  logic [1:0]       q_word,
  output logic [63:0]      q_data,
  input  logic             q_pop,
  input  logic             q_discard,
  input  logic [1:0]       q_keep_frame,
  input  logic [10:0]      q_keep_line
);

  localparam bit HAS_GFX = (LAYERS == 3);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] CRC_INITIAL    = 32'hFFFFFFFF;
  localparam logic [6:0]  QUEUE_RECORDS  = 7'd64;

  // reflected crc-32, four bytes per step, least significant byte first
  function automatic logic [31:0] crc_word_step(input logic [31:0] state, input logic [31:0] data);
    logic [31:0] value;
    value = state ^ data;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      value = (value >> 1) ^ (CRC_POLYNOMIAL & {32{value[0]}});
    end
    crc_word_step = value;
  endfunction

  // three bytes per step: blue, green, red
  function automatic logic [31:0] crc_colour_step(input logic [31:0] state, input logic [23:0] data);
    logic [31:0] value;
    value = state ^ {8'd0, data};
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      value = (value >> 1) ^ (CRC_POLYNOMIAL & {32{value[0]}});
    end
    crc_colour_step = value;
  endfunction

  // crc data registers at t+12
  logic [1:0][31:0] base_data;
  logic [1:0][31:0] gfx_data;
  logic [1:0][31:0] tt_data;
  logic [1:0][23:0] out_data;
  logic             crc_enable;
  logic             tt_crc_enable;
  logic             line_done;
  logic             resetting;
  logic             crc_restart;

  always_ff @(posedge clk) begin
    base_data <= sig_base;
    gfx_data  <= sig_gfx;
    tt_data   <= sig_tt;
    out_data  <= sig_out;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_enable    <= 1'b0;
      tt_crc_enable <= 1'b0;
      line_done     <= 1'b0;
      resetting     <= 1'b1;
    end else begin
      crc_enable    <= sig_valid;
      tt_crc_enable <= sig_valid;
      line_done     <= sig_line_end;
      resetting     <= 1'b0;
    end
  end

  // the crc gates stay open in reset, so the registers take their initial value there
  assign crc_restart = line_done || resetting;

  // crc registers, updated at t+13 and restarted as the record is captured
  logic [1:0][31:0] base_crc;
  logic [1:0][31:0] gfx_crc;
  logic [1:0][31:0] tt_crc;
  logic [1:0][31:0] out_crc;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic crc_clk;
    logic tt_clk;

    clock_gate u_gate_crc (
      .clk         (clk),
      .enable      (crc_enable || crc_restart),
      .test_enable (scan_en),
      .gated_clk   (crc_clk)
    );

    clock_gate u_gate_tt (
      .clk         (clk),
      .enable      (tt_crc_enable || crc_restart),
      .test_enable (scan_en),
      .gated_clk   (tt_clk)
    );

    always_ff @(posedge crc_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_crc[lane] <= CRC_INITIAL;
      end else begin
        base_crc[lane] <= crc_word_step(base_crc[lane], base_data[lane]) | {32{crc_restart}};
      end
    end

    always_ff @(posedge tt_clk or negedge rst_n) begin
      if (!rst_n) begin
        tt_crc[lane] <= CRC_INITIAL;
      end else begin
        tt_crc[lane] <= crc_word_step(tt_crc[lane], tt_data[lane]) | {32{crc_restart}};
      end
    end

    always_ff @(posedge crc_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_crc[lane] <= CRC_INITIAL;
      end else begin
        out_crc[lane] <= crc_colour_step(out_crc[lane], out_data[lane]) | {32{crc_restart}};
      end
    end

    if (HAS_GFX) begin : g_gfx
      always_ff @(posedge crc_clk or negedge rst_n) begin
        if (!rst_n) begin
          gfx_crc[lane] <= CRC_INITIAL;
        end else begin
          gfx_crc[lane] <= crc_word_step(gfx_crc[lane], gfx_data[lane]) | {32{crc_restart}};
        end
      end
    end else begin : g_no_gfx
      logic unused_gfx;

      assign unused_gfx    = ^gfx_data[lane];
      assign gfx_crc[lane] = CRC_INITIAL;
    end
  end

  // record register, whose word 0 drives the queue's write data and shifts out after each write
  logic [3:0][63:0] record;
  logic [3:0][63:0] record_next;
  logic             record_clk;
  logic             capture;
  logic             drop;
  logic             dropping;
  logic [2:0]       words_left;
  logic             write_issue;
  logic             ram_enable;
  logic             ram_write;
  logic [7:0]       ram_addr;
  logic [63:0]      ram_data;
  logic [5:0]       head_record;
  logic [5:0]       tail_record;
  logic             stored;

  assign capture = line_done && !seq_clear;
  assign drop    = (q_count == QUEUE_RECORDS) || (dropping && (q_count != '0));

  for (genvar lane = 0; lane < 2; lane++) begin : g_record
    assign record_next[0][32 * lane +: 32] = ~base_crc[lane];
    assign record_next[1][32 * lane +: 32] = ~gfx_crc[lane];
    assign record_next[2][32 * lane +: 32] = ~tt_crc[lane];
    assign record_next[3][32 * lane +: 32] = ~out_crc[lane];
  end

  clock_gate u_gate_record (
    .clk         (clk),
    .enable      (capture || (ram_enable && ram_write)),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (capture) begin
      record <= record_next;
    end else begin
      record <= {64'd0, record[3:1]};
    end
  end

  // line and frame number of the record
  logic line_clk;
  logic tag_clk;

  clock_gate u_gate_line (
    .clk         (clk),
    .enable      (sig_line_end),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    rec_line <= sig_line;
  end

  clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    rec_frame <= frame;
  end

  // queue port, where a read from the checker wins over a record write
  assign write_issue = (words_left != '0) && !q_read;
  assign stored      = write_issue && (words_left == 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= q_read || write_issue;
      ram_write  <= !q_read;
    end
  end

  always_ff @(posedge clk) begin
    if (q_read) begin
      ram_addr <= {head_record, q_word};
    end else begin
      ram_addr <= {tail_record, 2'(3'd4 - words_left)};
    end
    q_data <= ram_data;
  end

  sram_1p_256x64 u_queue (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (record[0]),
    .read_data  (ram_data)
  );

  // tags beside the queue: the head's frame and line, and one flag per slot for a record of line 0.
  // stored records are consecutive lines until the queue empties, so the flags give every later tag
  logic [63:0] frame_begins;
  logic        begins_clk;
  logic        pop;
  logic        discard_pop;
  logic        head_refill;
  logic        next_begins;

  clock_gate u_gate_begins (
    .clk         (clk),
    .enable      (stored),
    .test_enable (scan_en),
    .gated_clk   (begins_clk)
  );

  always_ff @(posedge begins_clk) begin
    frame_begins[tail_record] <= (rec_line == '0);
  end

  assign head_refill = stored && ((q_count == '0) || (pop && q_count == 7'd1));
  assign next_begins = frame_begins[head_record + 6'd1];

  // discard of records older than the checker's keep tag, one per cycle; the request and tag are
  // registered here because they come from the checker across the die
  logic        discard_request;
  logic [1:0]  keep_frame;
  logic [10:0] keep_line;
  logic [1:0]  frame_step;
  logic        head_older;

  always_ff @(posedge clk) begin
    keep_frame <= q_keep_frame;
    keep_line  <= q_keep_line;
  end

  assign frame_step  = keep_frame - q_head_frame;
  assign head_older  = (frame_step == 2'd1) || ((frame_step == 2'd0) && (q_head_line < keep_line));
  assign discard_pop = discard_request && head_older && (q_count != '0);
  assign pop         = q_pop || discard_pop;

  // queue state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left      <= '0;
      dropping        <= 1'b0;
      discard_request <= 1'b0;
      head_record     <= '0;
      tail_record     <= '0;
      q_count         <= '0;
      q_head_frame    <= '0;
      q_head_line     <= '0;
      rec_done        <= 1'b0;
      rec_dropped     <= 1'b0;
    end else if (seq_clear) begin
      words_left      <= '0;
      dropping        <= 1'b0;
      discard_request <= 1'b0;
      head_record     <= '0;
      tail_record     <= '0;
      q_count         <= '0;
      q_head_frame    <= '0;
      q_head_line     <= '0;
      rec_done        <= 1'b0;
      rec_dropped     <= 1'b0;
    end else begin
      if (capture && !drop) begin
        words_left <= 3'd4;
      end else if (write_issue) begin
        words_left <= words_left - 3'd1;
      end

      dropping        <= (capture && drop) || (dropping && (q_count != '0));
      discard_request <= q_discard;

      tail_record <= tail_record + 6'(stored);
      head_record <= head_record + 6'(pop);
      q_count     <= q_count + 7'(stored) - 7'(pop);

      if (head_refill) begin
        q_head_frame <= rec_frame;
        q_head_line  <= rec_line;
      end else if (pop && next_begins) begin
        q_head_frame <= q_head_frame + 2'd1;
        q_head_line  <= '0;
      end else if (pop) begin
        q_head_line <= q_head_line + 11'd1;
      end

      rec_done    <= stored || (capture && drop);
      rec_dropped <= capture && drop;
    end
  end

  assert property (@(posedge clk) !capture || (words_left == '0));
  assert property (@(posedge clk) !q_pop || (q_count != '0));
  assert property (@(posedge clk) !(q_pop && discard_request));

endmodule
