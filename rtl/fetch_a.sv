module fetch_a
  import scanout_pkg::*;
#(
  parameter int BASE_STAGING  = 5,
  parameter int INDEX_STAGING = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // frame control
  input  logic             enable,
  output logic             idle,
  input  frame_cfg_t       cfg_in,
  input  logic             cfg_in_valid,
  input  logic             frame_hold,
  output logic             frame_begin,
  output frame_cfg_t       cfg,
  input  logic             lanes_frame_start,
  output logic             axi_error,

  // axi read manager
  output logic [31:0]      araddr,
  output logic [7:0]       arlen,
  output logic             arvalid,
  input  logic             arready,
  input  logic [127:0]     rdata,
  input  logic [1:0]       rresp,
  input  logic             rlast,
  input  logic             rvalid,
  output logic             rready,

  // fifo read side
  input  logic [1:0]       base_take,
  input  logic             index_take,
  input  logic             index_half,
  output logic [1:0][31:0] base_word,
  output logic [1:0]       base_present,
  output logic [31:0]      index_word,
  output logic             index_present
);

  localparam int BASE_BURST_LOG2  = 4;
  localparam int INDEX_BURST_LOG2 = 2;
  localparam int QUEUE_DEPTH      = 48;
  localparam int QUEUE_BITS       = $clog2(QUEUE_DEPTH);
  localparam int BASE_SLOT_BITS   = $clog2(BASE_STAGING);
  localparam int INDEX_SLOT_BITS  = $clog2(INDEX_STAGING);

  localparam logic [9:0] BASE_CAPACITY  = 10'd512;
  localparam logic [8:0] INDEX_CAPACITY = 9'd256;

  // largest power-of-two burst that fits the rest of the line
  function automatic logic [2:0] burst_log2(input logic [9:0] beats_left, input int max_log2);
    burst_log2 = 3'd0;
    for (int size = 1; size <= 4; size++) begin
      if (size <= max_log2 && beats_left >= 10'(1 << size)) begin
        burst_log2 = 3'(size);
      end
    end
  endfunction

  // run control
  logic running;
  logic quiescent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      idle    <= 1'b0;
    end else begin
      running <= enable && (running || quiescent);
      idle    <= !enable && !running && quiescent;
    end
  end

  // frame sequencing
  logic       first_frame;
  logic       lanes_started;
  logic       frame_init;
  logic [2:0] layer_idle;
  logic       frame_ready;
  logic       frame_late;
  logic       owed_overflow;
  logic       resync;
  logic       flushing;
  logic       dropping;
  logic       flush;
  logic       taking;

  // a frame begun in the same cycle as the lanes start it is late as well, because the
  // lanes have already taken the previous frame's settings
  assign frame_late  = lanes_frame_start && (lanes_started || first_frame);
  assign resync      = running && (frame_late || owed_overflow);
  assign flush       = !running || flushing;
  assign taking      = running && !dropping;
  assign frame_ready = running && (&layer_idle) && !frame_begin && !frame_init && !flushing && !resync
                       && (first_frame || lanes_started) && !frame_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_begin   <= 1'b0;
      frame_init    <= 1'b0;
      first_frame   <= 1'b1;
      lanes_started <= 1'b0;
      flushing      <= 1'b0;
      dropping      <= 1'b0;
    end else begin
      frame_begin <= frame_ready;
      frame_init  <= frame_begin;

      // a resynchronised read manager begins its next frame without waiting for the lanes
      if (!running || resync) begin
        first_frame <= 1'b1;
      end else if (frame_begin) begin
        first_frame <= 1'b0;
      end

      if (!running) begin
        lanes_started <= 1'b0;
      end else if (lanes_frame_start) begin
        lanes_started <= 1'b1;
      end else if (frame_begin) begin
        lanes_started <= 1'b0;
      end

      // outstanding bursts drain as on disable, and the lanes get no word until a frame starts in time
      flushing <= running && (resync || (flushing && !quiescent));
      dropping <= running && (resync || (dropping && !lanes_frame_start));
    end
  end

  // frame settings, taken as the frame begins
  logic cfg_clk;

  clock_gate u_gate_cfg (
    .clk         (clk),
    .enable      (frame_begin && cfg_in_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg <= cfg_in;
  end

  // request generation, one line of each layer at a time
  typedef enum logic [1:0] {
    LAYER_IDLE,
    LAYER_LINE,
    LAYER_SIZE,
    LAYER_BURST
  } layer_state_t;

  logic [2:0][23:0] cfg_addr;
  logic [2:0][15:0] cfg_stride;
  logic [2:0][9:0]  cfg_line_beats;
  logic             frame_has_lines;

  assign cfg_addr       = {cfg.tt_addr, cfg.gfx_addr, cfg.base_addr};
  assign cfg_stride     = {cfg.tt_stride, cfg.gfx_stride, cfg.base_stride};
  assign cfg_line_beats = {{2'b00, cfg.h_active[11:4]}, {2'b00, cfg.h_active[11:4]}, cfg.h_active[11:2]};
  assign frame_has_lines = (cfg.v_active != '0) && (cfg.h_active[11:4] != '0);

  logic [2:0][27:0]   burst_addr;
  logic [2:0][2:0]    burst_size;
  logic [2:0][2:0]    next_size;
  logic [2:0][5:0]    next_words;
  logic [2:0]         credit_ok;
  logic [2:0]         request;
  logic [2:0]         grant;
  logic [1:0]         last_grant;
  logic               issue_allowed;
  logic               issue;

  logic [1:0][9:0]    base_credit;
  logic [1:0][8:0]    index_credit;

  logic [QUEUE_BITS:0] queue_count;

  for (genvar layer = 0; layer < 3; layer++) begin : g_layer
    localparam int MAX_LOG2 = (layer == 0) ? BASE_BURST_LOG2 : INDEX_BURST_LOG2;

    layer_state_t state;
    logic [27:0] address;
    logic [2:0]  size;
    logic [23:0] line_addr;
    logic [10:0] lines_left;
    logic [9:0]  beats_left;
    logic [4:0]  burst_beats;
    logic        last_burst;
    logic        line_step;
    logic        burst_step;
    logic        line_clk;
    logic        burst_clk;

    assign burst_addr[layer]  = address;
    assign burst_size[layer]  = size;
    assign next_size[layer]   = burst_log2(beats_left, MAX_LOG2);
    assign next_words[layer]  = (layer == 0) ? (6'd2 << next_size[layer]) : (6'd4 << next_size[layer]);
    assign burst_beats        = 5'd1 << size;
    assign last_burst         = (beats_left == {5'd0, burst_beats});
    assign request[layer]     = (state == LAYER_BURST) && credit_ok[layer];
    assign layer_idle[layer]  = (state == LAYER_IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= LAYER_IDLE;
        size  <= '0;
      end else if (flush) begin
        state <= LAYER_IDLE;
      end else begin
        case (state)
          LAYER_IDLE: begin
            if (frame_init && cfg.layer_en[layer] && frame_has_lines) begin
              state <= LAYER_LINE;
            end
          end
          LAYER_LINE: begin
            state <= LAYER_SIZE;
          end
          LAYER_SIZE: begin
            size  <= next_size[layer];
            state <= LAYER_BURST;
          end
          LAYER_BURST: begin
            if (grant[layer]) begin
              if (!last_burst) begin
                state <= LAYER_SIZE;
              end else if (lines_left != '0) begin
                state <= LAYER_LINE;
              end else begin
                state <= LAYER_IDLE;
              end
            end
          end
        endcase
      end
    end

    // line address and count
    assign line_step = frame_init || (state == LAYER_LINE);

    clock_gate u_gate_line (
      .clk         (clk),
      .enable      (line_step),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (frame_init) begin
        line_addr  <= cfg_addr[layer];
        lines_left <= cfg.v_active;
      end else begin
        line_addr  <= line_addr + {8'd0, cfg_stride[layer]};
        lines_left <= lines_left - 11'd1;
      end
    end

    // burst address and beats left in the line
    assign burst_step = (state == LAYER_LINE) || grant[layer];

    clock_gate u_gate_burst (
      .clk         (clk),
      .enable      (burst_step),
      .test_enable (scan_en),
      .gated_clk   (burst_clk)
    );

    always_ff @(posedge burst_clk) begin
      if (state == LAYER_LINE) begin
        address    <= {line_addr, 4'd0};
        beats_left <= cfg_line_beats[layer];
      end else begin
        address    <= address + {23'd0, burst_beats};
        beats_left <= beats_left - {5'd0, burst_beats};
      end
    end
  end

  // credits are checked a cycle ahead, which is safe because only the layer's own grant lowers them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_ok <= '0;
    end else begin
      credit_ok[0] <= (base_credit[0] >= {4'd0, next_words[0]}) && (base_credit[1] >= {4'd0, next_words[0]});
      credit_ok[1] <= (index_credit[0] >= {3'd0, next_words[1]});
      credit_ok[2] <= (index_credit[1] >= {3'd0, next_words[2]});
    end
  end

  // round robin among base, graphics and telltale, scanned from the lowest
  // priority up so that the layer after the last grant wins
  logic [1:0] grant_layer;
  logic [2:0] grant_size;

  always_comb begin
    grant       = '0;
    grant_layer = 2'd0;
    for (int offset = 3; offset >= 1; offset--) begin
      logic [1:0] layer;
      layer = 2'((int'(last_grant) + offset) % 3);
      if (issue_allowed && request[layer]) begin
        grant        = '0;
        grant[layer] = 1'b1;
        grant_layer  = layer;
      end
    end
  end

  assign issue      = |grant;
  assign grant_size = burst_size[grant_layer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd2;
    end else if (issue) begin
      last_grant <= grant_layer;
    end
  end

  // read address channel, where arready only releases the held request
  logic ar_clk;
  logic [27:0] araddr_beat;
  logic [3:0]  arlen_beats;

  clock_gate u_gate_ar (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    araddr_beat <= burst_addr[grant_layer];
    arlen_beats <= 4'((5'd1 << grant_size) - 5'd1);
  end

  // a request is issued only while the address register is empty, so the next
  // request is allowed from the cycle after the handshake
  logic arvalid_next;

  assign arvalid_next = issue || (arvalid && !arready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid       <= 1'b0;
      issue_allowed <= 1'b0;
    end else begin
      arvalid       <= arvalid_next;
      issue_allowed <= enable && running && !resync && !flushing && !arvalid_next
                       && (queue_count + (QUEUE_BITS + 1)'(issue) < (QUEUE_BITS + 1)'(QUEUE_DEPTH));
    end
  end

  assign araddr = {araddr_beat, 4'd0};
  assign arlen  = {4'd0, arlen_beats};

  // bursts in flight in request order, as {index, half, size}. The 48 entries cover every
  // full-length burst that the credits allow, and short bursts at line ends may fill the queue first.
  logic [4:0]            queue_entry [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [4:0]            queue_head;
  logic                  queue_pop;

  assign queue_head = queue_entry[queue_read];

  always_ff @(posedge clk) begin
    if (issue) begin
      queue_entry[queue_write] <= {grant_layer != 2'd0, grant_layer == 2'd2, grant_size};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (issue) begin
        queue_write <= (queue_write == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(issue) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  // read data input register
  logic [127:0] beat_data;
  logic [1:0]   beat_resp;
  logic         beat_last;
  logic         beat_seen;
  logic         ready_sent;
  logic         beat_valid;

  always_ff @(posedge clk) begin
    beat_data <= rdata;
    beat_resp <= rresp;
    beat_last <= rlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_seen  <= 1'b0;
      ready_sent <= 1'b0;
    end else begin
      beat_seen  <= rvalid;
      ready_sent <= rready;
    end
  end

  assign beat_valid = beat_seen && ready_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= beat_valid && (beat_resp != 2'b00);
    end
  end

  // burst of the beat in the input register
  logic       cursor_valid;
  logic       cursor_index;
  logic       cursor_half;
  logic [4:0] cursor_left;

  assign queue_pop = (queue_count != '0) && (!cursor_valid || (beat_valid && cursor_left == 5'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor_valid <= 1'b0;
      cursor_index <= 1'b0;
      cursor_half  <= 1'b0;
      cursor_left  <= '0;
    end else if (queue_pop) begin
      cursor_valid <= 1'b1;
      cursor_index <= queue_head[4];
      cursor_half  <= queue_head[3];
      cursor_left  <= 5'd1 << queue_head[2:0];
    end else if (beat_valid) begin
      cursor_left <= cursor_left - 5'd1;
      if (cursor_left == 5'd1) begin
        cursor_valid <= 1'b0;
      end
    end
  end

  assign quiescent = !cursor_valid && (queue_count == '0) && !arvalid;

  // staging registers, base beats and index beats in arrival order
  logic base_push;
  logic index_push;

  assign base_push  = !flush && beat_valid && !cursor_index;
  assign index_push = !flush && beat_valid && cursor_index;

  logic [127:0]              base_slot [BASE_STAGING];
  logic [BASE_SLOT_BITS-1:0] base_slot_write;
  logic [BASE_SLOT_BITS-1:0] base_slot_read;
  logic [BASE_SLOT_BITS:0]   base_fill;
  logic [BASE_SLOT_BITS:0]   base_fill_next;
  logic                      base_phase;
  logic                      base_commit;
  logic                      base_pop;
  logic [127:0]              base_head;

  for (genvar slot = 0; slot < BASE_STAGING; slot++) begin : g_base_slot
    logic         slot_clk;
    logic [127:0] data;

    clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (base_push && (base_slot_write == BASE_SLOT_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= beat_data;
    end

    assign base_slot[slot] = data;
  end

  assign base_head      = base_slot[base_slot_read];
  assign base_commit    = (base_fill != '0);
  assign base_pop       = base_commit && base_phase;
  assign base_fill_next = base_fill + (BASE_SLOT_BITS + 1)'(base_push) - (BASE_SLOT_BITS + 1)'(base_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_slot_write <= '0;
      base_slot_read  <= '0;
      base_fill       <= '0;
      base_phase      <= 1'b0;
    end else if (flush) begin
      base_slot_write <= '0;
      base_slot_read  <= '0;
      base_fill       <= '0;
      base_phase      <= 1'b0;
    end else begin
      if (base_push) begin
        base_slot_write <= (base_slot_write == BASE_SLOT_BITS'(BASE_STAGING - 1)) ? '0 : base_slot_write + 1'b1;
      end
      if (base_pop) begin
        base_slot_read <= (base_slot_read == BASE_SLOT_BITS'(BASE_STAGING - 1)) ? '0 : base_slot_read + 1'b1;
      end
      base_fill  <= base_fill_next;
      base_phase <= base_phase ^ base_commit;
    end
  end

  logic [127:0]               index_slot [INDEX_STAGING];
  logic [INDEX_STAGING-1:0]   index_slot_half;
  logic [INDEX_SLOT_BITS-1:0] index_slot_write;
  logic [INDEX_SLOT_BITS-1:0] index_slot_read;
  logic [INDEX_SLOT_BITS-1:0] index_slot_read_next;
  logic [INDEX_SLOT_BITS:0]   index_fill;
  logic [INDEX_SLOT_BITS:0]   index_fill_next;
  logic [1:0]                 index_word_count;
  logic                       index_commit;
  logic                       index_pop;
  logic [127:0]               index_head;
  logic                       index_head_half;

  for (genvar slot = 0; slot < INDEX_STAGING; slot++) begin : g_index_slot
    logic         slot_clk;
    logic [127:0] data;
    logic         half;

    clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (index_push && (index_slot_write == INDEX_SLOT_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= beat_data;
      half <= cursor_half;
    end

    assign index_slot[slot]      = data;
    assign index_slot_half[slot] = half;
  end

  assign index_head      = index_slot[index_slot_read];
  assign index_commit    = (index_fill != '0);
  assign index_pop       = index_commit && (index_word_count == 2'd3);
  assign index_fill_next = index_fill + (INDEX_SLOT_BITS + 1)'(index_push) - (INDEX_SLOT_BITS + 1)'(index_pop);

  always_comb begin
    index_slot_read_next = index_slot_read;
    if (index_pop) begin
      index_slot_read_next = (index_slot_read == INDEX_SLOT_BITS'(INDEX_STAGING - 1)) ? '0 : index_slot_read + 1'b1;
    end
  end

  // the half of the oldest beat is kept in its own register, off the wide slot multiplexer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_head_half <= 1'b0;
    end else if (index_push && (index_slot_write == index_slot_read_next)) begin
      index_head_half <= cursor_half;
    end else begin
      index_head_half <= index_slot_half[index_slot_read_next];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_slot_write <= '0;
      index_slot_read  <= '0;
      index_fill       <= '0;
      index_word_count <= '0;
    end else if (flush) begin
      index_slot_write <= '0;
      index_slot_read  <= '0;
      index_fill       <= '0;
      index_word_count <= '0;
    end else begin
      if (index_push) begin
        index_slot_write <= (index_slot_write == INDEX_SLOT_BITS'(INDEX_STAGING - 1)) ? '0 : index_slot_write + 1'b1;
      end
      index_slot_read  <= index_slot_read_next;
      index_fill       <= index_fill_next;
      index_word_count <= index_word_count + 2'(index_commit);
    end
  end

  // rready covers the beat in the input register and up to two more that can still
  // arrive, each counted against the staging of the burst it belongs to. A beat may
  // enter a full staging in the cycle in which its oldest beat leaves.
  logic [4:0]   cursor_span;
  logic [5:0]   head_span;
  logic [2:0]   to_base;
  logic [2:0]   to_index;
  logic [1:0]   base_need;
  logic [1:0]   index_need;
  logic         first;
  logic         base_phase_next;
  logic [1:0]   index_count_next;
  logic         base_leaves_1;
  logic         base_leaves_2;
  logic         index_leaves_1;
  logic         index_leaves_2;
  logic [1:0]   base_leaving;
  logic [1:0]   index_leaving;
  logic         rready_next;

  assign cursor_span = cursor_valid ? cursor_left : 5'd0;
  assign head_span   = {1'b0, cursor_span} + ((queue_count != '0) ? (6'd1 << queue_head[2:0]) : 6'd0);

  always_comb begin
    for (int position = 0; position < 3; position++) begin
      logic in_cursor;
      logic in_head;
      logic beyond;
      in_cursor = (5'(position) < cursor_span);
      in_head   = !in_cursor && (6'(position) < head_span);
      beyond    = !in_cursor && !in_head && (queue_count > (QUEUE_BITS + 1)'(1));
      to_base[position]  = (in_cursor && !cursor_index) || (in_head && !queue_head[4]) || beyond;
      to_index[position] = (in_cursor && cursor_index) || (in_head && queue_head[4]) || beyond;
    end
  end

  assign first      = beat_valid;
  assign base_need  = 2'(to_base[2'(first)]) + 2'(rready && to_base[2'(first) + 2'd1]);
  assign index_need = 2'(to_index[2'(first)]) + 2'(rready && to_index[2'(first) + 2'd1]);

  // beats certain to leave in the next two cycles, counted without further arrivals
  assign base_phase_next  = base_phase ^ base_commit;
  assign base_leaves_1    = (base_fill_next != '0) && base_phase_next;
  assign base_leaves_2    = (base_fill_next > (BASE_SLOT_BITS + 1)'(base_leaves_1)) && !base_phase_next;
  assign index_count_next = index_word_count + 2'(index_commit);
  assign index_leaves_1   = (index_fill_next != '0) && (index_count_next == 2'd3);
  assign index_leaves_2   = (index_fill_next > (INDEX_SLOT_BITS + 1)'(index_leaves_1)) && (index_count_next == 2'd2);
  assign base_leaving     = 2'(base_leaves_1) + 2'(base_leaves_2);
  assign index_leaving    = 2'(index_leaves_1) + 2'(index_leaves_2);

  assign rready_next = flush
                       || ((base_fill_next + (BASE_SLOT_BITS + 1)'(base_need)
                            <= (BASE_SLOT_BITS + 1)'(BASE_STAGING) + (BASE_SLOT_BITS + 1)'(base_leaving))
                        && (index_fill_next + (INDEX_SLOT_BITS + 1)'(index_need)
                            <= (INDEX_SLOT_BITS + 1)'(INDEX_STAGING) + (INDEX_SLOT_BITS + 1)'(index_leaving)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready <= 1'b0;
    end else begin
      rready <= rready_next;
    end
  end

  // base fifos, one per lane, with pixels 4k and 4k+2 in lane 0 and 4k+1 and 4k+3 in lane 1
  logic [1:0][31:0] base_stage_word;
  logic [1:0]       base_miss;
  logic [1:0]       base_hit;
  logic [1:0]       base_drop;
  logic [1:0]       base_write;
  logic [1:0][8:0]  base_write_ptr;
  logic [1:0][31:0] base_write_data;
  logic [1:0]       base_read;
  logic [1:0][8:0]  base_read_ptr;
  logic [1:0][31:0] base_read_data;
  logic [1:0][31:0] base_data;
  logic [1:0][9:0]  base_count;
  logic [1:0][15:0] base_missed;
  logic [1:0]       base_owed_wrap;
  logic [1:0][2:0]  base_found;

  assign base_stage_word[0] = base_phase ? base_head[95:64] : base_head[31:0];
  assign base_stage_word[1] = base_phase ? base_head[127:96] : base_head[63:32];

  for (genvar lane = 0; lane < 2; lane++) begin : g_base_lane
    logic empty;
    logic commit_write;

    assign empty           = (base_count[lane] == '0);
    assign base_hit[lane]  = taking && base_take[lane] && !empty;
    assign base_miss[lane] = taking && base_take[lane] && empty;

    // a word committed while the lane owes words is a late one and is dropped
    assign base_drop[lane] = (base_missed[lane] != '0) || base_miss[lane];
    assign commit_write    = base_commit && !base_drop[lane];

    assign base_owed_wrap[lane] = base_miss[lane] && (&base_missed[lane]) && !base_commit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        base_write[lane]     <= 1'b0;
        base_write_ptr[lane] <= '0;
        base_read[lane]      <= 1'b0;
        base_read_ptr[lane]  <= '0;
        base_count[lane]     <= '0;
        base_missed[lane]    <= '0;
        base_credit[lane]    <= BASE_CAPACITY;
        base_found[lane]     <= '0;
      end else if (flush) begin
        base_write[lane]     <= 1'b0;
        base_write_ptr[lane] <= '0;
        base_read[lane]      <= 1'b0;
        base_read_ptr[lane]  <= '0;
        base_count[lane]     <= '0;
        base_missed[lane]    <= '0;
        base_credit[lane]    <= BASE_CAPACITY;
        base_found[lane]     <= '0;
      end else begin
        base_write[lane]     <= commit_write;
        base_write_ptr[lane] <= base_write_ptr[lane] + 9'(base_write[lane]);
        base_read[lane]      <= base_hit[lane];
        base_read_ptr[lane]  <= base_read_ptr[lane] + 9'(base_read[lane]);
        base_count[lane]     <= base_count[lane] + 10'(commit_write) - 10'(base_hit[lane]);
        base_missed[lane]    <= base_missed[lane] + 16'(base_miss[lane]) - 16'(base_commit && base_drop[lane]);
        base_credit[lane]    <= base_credit[lane] + 10'(base_hit[lane]) + 10'(base_commit && base_drop[lane])
                                - (grant[0] ? (10'd2 << burst_size[0]) : 10'd0);
        base_found[lane]     <= {base_found[lane][1:0], base_hit[lane]};
      end
    end

    always_ff @(posedge clk) begin
      base_write_data[lane] <= base_stage_word[lane];
      base_data[lane]       <= base_read_data[lane];
    end

    assign base_word[lane]    = base_data[lane] & {32{base_found[lane][2]}};
    assign base_present[lane] = base_found[lane][2];
  end

  sram_2p_512x32 u_base_fifo_0 (
    .clk          (clk),
    .write_enable (base_write[0]),
    .write_addr   (base_write_ptr[0]),
    .write_data   (base_write_data[0]),
    .read_enable  (base_read[0]),
    .read_addr    (base_read_ptr[0]),
    .read_data    (base_read_data[0])
  );

  sram_2p_512x32 u_base_fifo_1 (
    .clk          (clk),
    .write_enable (base_write[1]),
    .write_addr   (base_write_ptr[1]),
    .write_data   (base_write_data[1]),
    .read_enable  (base_read[1]),
    .read_addr    (base_read_ptr[1]),
    .read_data    (base_read_data[1])
  );

  // index fifo, graphics half in words 0 to 255 and telltale half in 256 to 511
  logic [1:0]       index_miss;
  logic [1:0]       index_hit;
  logic [1:0]       index_drop;
  logic [1:0]       index_commit_half;
  logic [1:0]       index_commit_write;
  logic [1:0][7:0]  index_write_ptr;
  logic [1:0][7:0]  index_read_ptr;
  logic [1:0][8:0]  index_count;
  logic [1:0][15:0] index_missed;
  logic [1:0]       index_owed_wrap;
  logic             index_write;
  logic [8:0]       index_write_addr;
  logic [31:0]      index_write_data;
  logic             index_read;
  logic [8:0]       index_read_addr;
  logic [31:0]      index_read_data;
  logic [31:0]      index_data;
  logic [2:0]       index_found;

  for (genvar half = 0; half < 2; half++) begin : g_index_half
    logic empty;
    logic taken;

    assign empty                    = (index_count[half] == '0);
    assign taken                    = taking && index_take && (index_half == half);
    assign index_hit[half]          = taken && !empty;
    assign index_miss[half]         = taken && empty;
    assign index_drop[half]         = (index_missed[half] != '0) || index_miss[half];
    assign index_commit_half[half]  = index_commit && (index_head_half == half);
    assign index_commit_write[half] = index_commit_half[half] && !index_drop[half];
    assign index_owed_wrap[half]    = index_miss[half] && (&index_missed[half]) && !index_commit_half[half];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index_write_ptr[half] <= '0;
        index_read_ptr[half]  <= '0;
        index_count[half]     <= '0;
        index_missed[half]    <= '0;
        index_credit[half]    <= INDEX_CAPACITY;
      end else if (flush) begin
        index_write_ptr[half] <= '0;
        index_read_ptr[half]  <= '0;
        index_count[half]     <= '0;
        index_missed[half]    <= '0;
        index_credit[half]    <= INDEX_CAPACITY;
      end else begin
        index_write_ptr[half] <= index_write_ptr[half] + 8'(index_commit_write[half]);
        index_read_ptr[half]  <= index_read_ptr[half] + 8'(index_hit[half]);
        index_count[half]     <= index_count[half] + 9'(index_commit_write[half]) - 9'(index_hit[half]);
        index_missed[half]    <= index_missed[half] + 16'(index_miss[half])
                                 - 16'(index_commit_half[half] && index_drop[half]);
        index_credit[half]    <= index_credit[half] + 9'(index_hit[half])
                                 + 9'(index_commit_half[half] && index_drop[half])
                                 - (grant[half + 1] ? (9'd4 << burst_size[half + 1]) : 9'd0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_write <= 1'b0;
      index_read  <= 1'b0;
      index_found <= '0;
    end else if (flush) begin
      index_write <= 1'b0;
      index_read  <= 1'b0;
      index_found <= '0;
    end else begin
      index_write <= |index_commit_write;
      index_read  <= |index_hit;
      index_found <= {index_found[1:0], |index_hit};
    end
  end

  always_ff @(posedge clk) begin
    index_write_addr <= {index_head_half, index_write_ptr[index_head_half]};
    index_write_data <= index_head[32 * index_word_count +: 32];
    index_read_addr  <= {index_half, index_read_ptr[index_half]};
    index_data       <= index_read_data;
  end

  assign index_word    = index_data;
  assign index_present = index_found[2];

  // a stream that would owe more late words than its counter holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_overflow <= 1'b0;
    end else begin
      owed_overflow <= (|base_owed_wrap) || (|index_owed_wrap);
    end
  end

  sram_2p_512x32 u_index_fifo (
    .clk          (clk),
    .write_enable (index_write),
    .write_addr   (index_write_addr),
    .write_data   (index_write_data),
    .read_enable  (index_read),
    .read_addr    (index_read_addr),
    .read_data    (index_read_data)
  );

  // invariants
  assert property (@(posedge clk) !beat_valid || cursor_valid);
  assert property (@(posedge clk) !beat_valid || (beat_last == (cursor_left == 5'd1)));
  assert property (@(posedge clk) !base_push || base_pop || (base_fill != (BASE_SLOT_BITS + 1)'(BASE_STAGING)));
  assert property (@(posedge clk) !index_push || index_pop || (index_fill != (INDEX_SLOT_BITS + 1)'(INDEX_STAGING)));

endmodule
