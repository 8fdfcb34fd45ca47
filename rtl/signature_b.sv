module signature_b
  import scanout_pkg::*;
#(
  parameter int LAYERS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sig_valid,
  input  logic             sig_line_end,
  input  logic [10:0]      sig_line,
  input  logic [1:0][31:0] sig_base,
  input  logic [1:0][31:0] sig_gfx,
  input  logic [1:0][31:0] sig_tt,
  input  logic [1:0][23:0] sig_out,
  input  logic [1:0]       frame,
  input  logic             seq_clear,
  output logic             rec_done,
  output logic             rec_dropped,
  output logic [1:0]       rec_frame,
  output logic [10:0]      rec_line,
  output logic [6:0]       q_count,
  input  logic             q_read,
  input  logic [1:0]       q_word,
  output logic [63:0]      q_data,
  input  logic             q_pop
);

  // reflected crc-32, bytes least significant bit first
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // row i lists the low state bits that feed bit i after `width` shifts
  function automatic logic [31:0][15:0] feedback_rows(int width);
    logic [31:0][15:0] rows;
    logic [31:0]       column;

    rows = '0;
    for (int j = 0; j < width; j++) begin
      column = 32'h1 << j;
      for (int k = 0; k < width; k++) begin
        column = column[0] ? (column >> 1) ^ POLYNOMIAL : column >> 1;
      end
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][15:0] ROWS_16 = feedback_rows(16);
  localparam logic [31:0][15:0] ROWS_8 = feedback_rows(8);

  function automatic logic [31:0] step_16(logic [31:0] state, logic [15:0] data);
    logic [15:0] feedback;
    logic [31:0] spread;

    feedback = state[15:0] ^ data;
    for (int i = 0; i < 32; i++) begin
      spread[i] = ^(feedback & ROWS_16[i]);
    end
    return {16'h0000, state[31:16]} ^ spread;
  endfunction

  function automatic logic [31:0] step_8(logic [31:0] state, logic [7:0] data);
    logic [7:0]  feedback;
    logic [31:0] spread;

    feedback = state[7:0] ^ data;
    for (int i = 0; i < 32; i++) begin
      spread[i] = ^(feedback & ROWS_8[i][7:0]);
    end
    return {8'h00, state[31:8]} ^ spread;
  endfunction

  // crc data registers; the first word of a line also cancels the old state,
  // which starts the line from all ones without a reset term in the update loop
  logic [1:0][31:0] base_state;
  logic [1:0][31:0] gfx_state;
  logic [1:0][31:0] tt_state;
  logic [1:0][31:0] out_state;
  logic [1:0][31:0] base_data;
  logic [1:0][31:0] gfx_data;
  logic [1:0][31:0] tt_data;
  logic [1:0][31:0] out_data;
  logic [1:0]       first_word;
  logic             first_tt;
  logic             tt_crc_enable;
  logic             word_update;
  logic             tt_update;

  assign tt_crc_enable = sig_valid;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      base_data[lane] <= sig_base[lane] ^ ({32{first_word[lane]}} & ~base_state[lane]);
      gfx_data[lane] <= sig_gfx[lane] ^ ({32{first_word[lane]}} & ~gfx_state[lane]);
      tt_data[lane] <= sig_tt[lane] ^ ({32{first_tt}} & ~tt_state[lane]);
      out_data[lane] <= {8'h00, sig_out[lane]} ^ ({32{first_word[lane]}} & ~out_state[lane]);
    end
  end

  // line end: capture the record one cycle after the last update
  logic        capture;
  logic [10:0] line_held;

  always_ff @(posedge clk) begin
    line_held <= sig_line;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_update <= 1'b0;
      tt_update <= 1'b0;
      capture <= 1'b0;
      first_word <= 2'b11;
      first_tt <= 1'b1;
    end else begin
      word_update <= sig_valid;
      tt_update <= tt_crc_enable;
      capture <= sig_line_end;
      // one copy per lane keeps the fan-out of the flag moderate
      if (capture || seq_clear) first_word <= 2'b11;
      else if (sig_valid) first_word <= 2'b00;
      if (capture || seq_clear) first_tt <= 1'b1;
      else if (tt_crc_enable) first_tt <= 1'b0;
    end
  end

  // update loops: base, graphics and output share one gate, telltale has its own
  logic word_clk;
  logic tt_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_update),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  clock_gate u_tt_gate (
    .clk         (clk),
    .enable      (tt_update),
    .test_enable (scan_en),
    .gated_clk   (tt_clk)
  );

  // the output crc takes three bytes; its data register carries a fourth, zero
  // except on the first pixel, where it clears the top state byte
  always_ff @(posedge word_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      base_state[lane] <= step_16(step_16(base_state[lane], base_data[lane][15:0]), base_data[lane][31:16]);
      gfx_state[lane] <= step_16(step_16(gfx_state[lane], gfx_data[lane][15:0]), gfx_data[lane][31:16]);
      out_state[lane] <= step_8(step_16(out_state[lane] ^ {out_data[lane][31:24], 24'h000000}, out_data[lane][15:0]),
                                out_data[lane][23:16]);
    end
  end

  always_ff @(posedge tt_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      tt_state[lane] <= step_16(step_16(tt_state[lane], tt_data[lane][15:0]), tt_data[lane][31:16]);
    end
  end

  // line record; lane 1 holds the even phase, so the lanes swap here
  logic [3:0][63:0] record;
  logic             record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // a line end always follows an active pixel, but the telltale crc may have seen none
  always_ff @(posedge record_clk) begin
    record[LAYER_BASE] <= {~base_state[0], ~base_state[1]};
    // without the graphics layer its word is zero, as in path A
    record[LAYER_GFX] <= (LAYERS == 3) ? {~gfx_state[0], ~gfx_state[1]} : '0;
    record[LAYER_TT] <= first_tt ? '0 : {~tt_state[0], ~tt_state[1]};
    record[LAYER_OUT] <= {~out_state[0], ~out_state[1]};
    rec_line <= line_held;
    rec_frame <= frame;
  end

  // queue of 64 records, four words each
  logic       record_pending;
  logic [1:0] record_word;
  logic       store_word;
  logic       stored;
  logic       dropping;
  logic       drop;
  logic [5:0] queue_head;
  logic [5:0] queue_tail;
  logic       queue_enable;
  logic       queue_write;
  logic [7:0] queue_addr;
  logic [63:0] queue_write_data;
  logic [63:0] queue_read_data;

  assign drop = capture && ((dropping && q_count != '0) || q_count == 7'd64);
  assign store_word = record_pending && !q_read;
  assign stored = store_word && record_word == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      record_word <= '0;
      dropping <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      q_count <= '0;
      rec_done <= 1'b0;
      rec_dropped <= 1'b0;
      queue_enable <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      rec_done <= stored || drop;
      rec_dropped <= drop;
      queue_enable <= q_read || store_word;
      queue_write <= store_word;
      if (seq_clear) begin
        record_pending <= 1'b0;
        record_word <= '0;
        dropping <= 1'b0;
        queue_head <= '0;
        queue_tail <= '0;
        q_count <= '0;
      end else begin
        if (capture) begin
          record_pending <= !drop;
          record_word <= '0;
          dropping <= drop;
        end else if (store_word) begin
          record_pending <= !stored;
          record_word <= record_word + 1'b1;
        end
        if (stored) queue_tail <= queue_tail + 1'b1;
        if (q_pop) queue_head <= queue_head + 1'b1;
        q_count <= q_count + 7'(stored) - 7'(q_pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_addr <= q_read ? {queue_head, q_word} : {queue_tail, record_word};
    queue_write_data <= record[record_word];
    q_data <= queue_read_data;
  end

  sram_1p_256x64 u_queue (
    .clk        (clk),
    .enable     (queue_enable),
    .write      (queue_write),
    .addr       (queue_addr),
    .write_data (queue_write_data),
    .read_data  (queue_read_data)
  );

  // invariants
  assert property (@(posedge clk) !(capture && record_pending));
  assert property (@(posedge clk) !(q_pop && q_count == '0));

endmodule
