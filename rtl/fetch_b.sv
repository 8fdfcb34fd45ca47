module fetch_b
  import scanout_pkg::*;
#(
  parameter int BASE_BURST_BEATS = 8,
  parameter int INDEX_BURST_BEATS = 4,
  parameter int STAGE_BEATS = 9,
  parameter int BURST_QUEUE_DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  output logic             idle,
  input  frame_cfg_t       cfg_in,
  input  logic             cfg_in_valid,
  input  logic             frame_hold,
  output logic             frame_begin,
  output frame_cfg_t       cfg,
  input  logic             lanes_frame_start,
  output logic             axi_error,
  output logic [31:0]      araddr,
  output logic [7:0]       arlen,
  output logic             arvalid,
  input  logic             arready,
  input  logic [127:0]     rdata,
  input  logic [1:0]       rresp,
  input  logic             rlast,
  input  logic             rvalid,
  output logic             rready,
  input  logic [1:0]       base_take,
  input  logic             index_take,
  input  logic             index_half,
  output logic [1:0][31:0] base_word,
  output logic [1:0]       base_present,
  output logic [31:0]      index_word,
  output logic             index_present
);

  // stream numbers, also the code kept per burst in the burst queue
  localparam int BASE = 0;
  localparam int GFX = 1;
  localparam int TT = 2;

  // word positions count every word of a stream since the path was enabled or resynchronised
  localparam int POSITION_BITS = 13;
  // the burst queue depth must be a power of two
  localparam int QUEUE_BITS = $clog2(BURST_QUEUE_DEPTH);
  localparam int SLOT_BITS = $clog2(STAGE_BEATS);
  localparam int COUNT_BITS = $clog2(STAGE_BEATS + 1);

  // a request needs room for a full burst: two words per lane for a base beat, four for an index beat
  localparam logic signed [POSITION_BITS-1:0] BASE_CREDIT_LIMIT = POSITION_BITS'(512 - 2 * BASE_BURST_BEATS);
  localparam logic signed [POSITION_BITS-1:0] INDEX_CREDIT_LIMIT = POSITION_BITS'(256 - 4 * INDEX_BURST_BEATS);

  // a stream may owe at most 2,047 late words, far from where the position differences wrap
  localparam logic signed [POSITION_BITS-1:0] OWED_LIMIT = POSITION_BITS'(-2047);

  typedef logic [POSITION_BITS-1:0] position_t;

  typedef enum logic [2:0] {
    FRAME_WAIT,
    FRAME_BEGIN,
    FRAME_INIT,
    PICK,
    LAUNCH,
    ACCEPT_WAIT
  } state_t;

  state_t state;

  // a flush drops the frame in fetch and holds the datapath as if disabled
  logic flushing;
  logic running;

  assign running = enable && !flushing;

  // axi read data input registers
  logic [127:0] beat_data;
  logic [1:0]   beat_resp;
  logic         beat_last;
  logic         beat_valid;

  always_ff @(posedge clk) begin
    beat_data <= rdata;
    beat_resp <= rresp;
    beat_last <= rlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      axi_error <= 1'b0;
    end else begin
      beat_valid <= rvalid && rready;
      axi_error <= beat_valid && beat_resp != 2'b00;
    end
  end

  // frame settings
  logic cfg_clk;

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (frame_begin && cfg_in_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg <= cfg_in;
  end

  logic [2:0][23:0] first_address;
  logic [2:0][15:0] line_stride;
  logic [2:0][9:0]  line_beats;
  logic             frame_empty;

  assign first_address = {cfg.tt_addr, cfg.gfx_addr, cfg.base_addr};
  assign line_stride = {cfg.tt_stride, cfg.gfx_stride, cfg.base_stride};
  assign line_beats[BASE] = cfg.h_active[11:2];
  assign line_beats[GFX] = {2'b00, cfg.h_active[11:4]};
  assign line_beats[TT] = {2'b00, cfg.h_active[11:4]};
  assign frame_empty = cfg.v_active == '0 || cfg.h_active == '0;

  // positions and fill
  position_t [2:0] issue_position;
  position_t [2:0] read_position;
  position_t [2:0] write_position;
  position_t [2:0] fill;
  position_t [2:0] stored;
  position_t [2:0] stored_held;
  logic [2:0][6:0] issue_words;
  logic [2:0]      read_step;
  logic [2:0][2:0] write_step;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      stored[s] = write_position[s] - read_position[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      fill[s] <= issue_position[s] - read_position[s];
      stored_held[s] <= stored[s];
    end
  end

  for (genvar s = 0; s < 3; s++) begin : gen_position
    position_t issue_count;
    position_t read_count;
    position_t write_count;
    logic      issue_clk;
    logic      read_clk;
    logic      write_clk;

    clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (!running || issue_words[s] != '0),
      .test_enable (scan_en),
      .gated_clk   (issue_clk)
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (!running || read_step[s]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (!running || write_step[s] != '0),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge issue_clk or negedge rst_n) begin
      if (!rst_n) issue_count <= '0;
      else if (!running) issue_count <= '0;
      else issue_count <= issue_count + POSITION_BITS'(issue_words[s]);
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) read_count <= '0;
      else if (!running) read_count <= '0;
      else read_count <= read_count + 1'b1;
    end

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) write_count <= '0;
      else if (!running) write_count <= '0;
      else write_count <= write_count + POSITION_BITS'(write_step[s]);
    end

    assign issue_position[s] = issue_count;
    assign read_position[s] = read_count;
    assign write_position[s] = write_count;
  end

  // request streams
  logic [2:0]       stream_on;
  logic [2:0][23:0] line_address;
  logic [2:0][23:0] next_line_address;
  logic [2:0][27:0] burst_address;
  logic [2:0][9:0]  beats_left;
  logic [2:0][10:0] lines_left;
  logic [2:0][4:0]  burst_beats;
  logic [2:0]       line_last_burst;
  logic [2:0]       frame_last_burst;
  logic [2:0]       picked;
  logic [1:0]       picked_stream;
  logic [2:0]       stream_init;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      next_line_address[s] <= line_address[s] + 24'(line_stride[s]);
    end
  end

  // full bursts, then the largest power of two that fits the rest of the line
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      int longest;

      longest = s == BASE ? BASE_BURST_BEATS : INDEX_BURST_BEATS;
      burst_beats[s] = 5'd1;
      for (int k = 1; k <= 16; k = k * 2) begin
        if (k <= longest && beats_left[s] >= 10'(k)) burst_beats[s] = 5'(k);
      end
      line_last_burst[s] = beats_left[s] == 10'(burst_beats[s]);
      frame_last_burst[s] = line_last_burst[s] && lines_left[s] == 11'd1;
    end
  end

  for (genvar s = 0; s < 3; s++) begin : gen_stream
    logic [23:0] line_start_address;
    logic [10:0] lines_to_go;
    logic [27:0] next_burst_address;
    logic [9:0]  beats_to_go;
    logic        launch;
    logic        init;
    logic        line_clk;
    logic        burst_clk;

    assign launch = state == LAUNCH && picked[s];
    assign init = stream_init[s];

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (init || (launch && line_last_burst[s])),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    clock_gate u_burst_gate (
      .clk         (clk),
      .enable      (init || launch),
      .test_enable (scan_en),
      .gated_clk   (burst_clk)
    );

    always_ff @(posedge line_clk) begin
      if (init) begin
        line_start_address <= first_address[s];
        lines_to_go <= cfg.v_active;
      end else begin
        line_start_address <= next_line_address[s];
        lines_to_go <= lines_to_go - 1'b1;
      end
    end

    always_ff @(posedge burst_clk) begin
      if (init) begin
        next_burst_address <= {first_address[s], 4'h0};
        beats_to_go <= line_beats[s];
      end else if (line_last_burst[s]) begin
        next_burst_address <= {next_line_address[s], 4'h0};
        beats_to_go <= line_beats[s];
      end else begin
        next_burst_address <= next_burst_address + 28'(burst_beats[s]);
        beats_to_go <= beats_to_go - 10'(burst_beats[s]);
      end
    end

    assign line_address[s] = line_start_address;
    assign burst_address[s] = next_burst_address;
    assign beats_left[s] = beats_to_go;
    assign lines_left[s] = lines_to_go;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) stream_on[s] <= 1'b0;
      else if (!running) stream_on[s] <= 1'b0;
      else if (init) stream_on[s] <= cfg.layer_en[s] && !frame_empty;
      else if (launch && frame_last_burst[s]) stream_on[s] <= 1'b0;
    end
  end

  // lowest fill first, in units of two pixels
  logic [2:0]                      eligible;
  logic signed [POSITION_BITS:0]   level [3];
  logic [2:0]                      choice;
  logic                            burst_queue_full;

  always_comb begin
    eligible[BASE] = stream_on[BASE] && $signed(fill[BASE]) <= BASE_CREDIT_LIMIT;
    eligible[GFX] = stream_on[GFX] && $signed(fill[GFX]) <= INDEX_CREDIT_LIMIT;
    eligible[TT] = stream_on[TT] && $signed(fill[TT]) <= INDEX_CREDIT_LIMIT;
    level[BASE] = $signed({fill[BASE][POSITION_BITS-1], fill[BASE]});
    level[GFX] = $signed({fill[GFX], 1'b0});
    level[TT] = $signed({fill[TT], 1'b0});

    choice[BASE] = eligible[BASE]
                && (!eligible[GFX] || level[BASE] <= level[GFX])
                && (!eligible[TT] || level[BASE] <= level[TT]);
    choice[GFX] = eligible[GFX] && !choice[BASE] && (!eligible[TT] || level[GFX] <= level[TT]);
    choice[TT] = eligible[TT] && !choice[BASE] && !choice[GFX];
  end

  // control
  logic lanes_caught_up;
  logic [QUEUE_BITS:0] burst_queue_count;

  assign burst_queue_full = burst_queue_count == (QUEUE_BITS + 1)'(BURST_QUEUE_DEPTH);

  // resynchronisation
  logic frame_behind;
  logic positions_lost;
  logic resync;
  logic dropping;

  always_comb begin
    positions_lost = 1'b0;
    for (int s = 0; s < 3; s++) begin
      if ($signed(stored_held[s]) < OWED_LIMIT) positions_lost = 1'b1;
    end
  end

  // a frame begun in the cycle of the lanes' frame start is late, since the lanes took the old settings
  assign frame_behind = lanes_frame_start && lanes_caught_up;
  assign resync = enable && !dropping && (frame_behind || positions_lost);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) flushing <= 1'b0;
    else if (!enable) flushing <= 1'b0;
    else if (resync) flushing <= 1'b1;
    else if (!arvalid && burst_queue_count == '0) flushing <= 1'b0;
  end

  // the lanes take nothing until they start a frame that was begun after the flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) dropping <= 1'b0;
    else if (!enable) dropping <= 1'b0;
    else if (resync) dropping <= 1'b1;
    else if (lanes_frame_start && !lanes_caught_up && !flushing) dropping <= 1'b0;
  end

  // the stream registers load their frame start values from a copy of the state bit per stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FRAME_WAIT;
      picked <= '0;
      frame_begin <= 1'b0;
      stream_init <= '0;
    end else begin
      frame_begin <= 1'b0;
      stream_init <= {3{state == FRAME_BEGIN}};
      if (resync) begin
        state <= FRAME_WAIT;
      end else begin
        case (state)
          FRAME_WAIT: begin
            if (enable && !flushing && !frame_hold && lanes_caught_up) begin
              frame_begin <= 1'b1;
              state <= FRAME_BEGIN;
            end
          end
          FRAME_BEGIN: state <= FRAME_INIT;
          FRAME_INIT: state <= PICK;
          PICK: begin
            if (!enable || stream_on == '0) begin
              state <= FRAME_WAIT;
            end else if (choice != '0 && !burst_queue_full) begin
              picked <= choice;
              state <= LAUNCH;
            end
          end
          LAUNCH: state <= ACCEPT_WAIT;
          ACCEPT_WAIT: begin
            if (!arvalid) state <= PICK;
          end
          default: state <= FRAME_WAIT;
        endcase
      end
    end
  end

  // the first frame after enable or a flush does not wait for the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lanes_caught_up <= 1'b1;
    else if (!enable || flushing) lanes_caught_up <= 1'b1;
    else if (frame_begin) lanes_caught_up <= 1'b0;
    else if (lanes_frame_start) lanes_caught_up <= 1'b1;
  end

  always_comb begin
    picked_stream = 2'd0;
    for (int s = 0; s < 3; s++) begin
      if (picked[s]) picked_stream = 2'(s);
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      issue_words[s] = '0;
      if (state == LAUNCH && picked[s]) begin
        if (s == BASE) issue_words[s] = {1'b0, burst_beats[s], 1'b0};
        else issue_words[s] = {burst_beats[s], 2'b00};
      end
    end
  end

  // read address channel
  logic [27:0] request_address;
  logic [3:0]  request_length;
  logic        request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (state == LAUNCH),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= burst_address[picked_stream];
    request_length <= 4'(burst_beats[picked_stream] - 1'b1);
  end

  // arready goes straight into the valid flop, so a granted request drops valid at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) arvalid <= 1'b0;
    else if (state == LAUNCH) arvalid <= 1'b1;
    else if (arready) arvalid <= 1'b0;
  end

  assign araddr = {request_address, 4'h0};
  assign arlen = {4'd0, request_length};

  // stream code of every burst in flight, in request order
  logic [BURST_QUEUE_DEPTH-1:0][1:0] burst_queue;
  logic [QUEUE_BITS-1:0] burst_queue_head;
  logic [QUEUE_BITS-1:0] burst_queue_tail;
  logic [1:0]            head_stream;
  logic                  burst_queue_push;
  logic                  burst_queue_pop;

  assign burst_queue_push = state == LAUNCH;
  assign burst_queue_pop = beat_valid && beat_last;
  assign head_stream = burst_queue[burst_queue_head];

  always_ff @(posedge clk) begin
    if (burst_queue_push) burst_queue[burst_queue_tail] <= picked_stream;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_queue_head <= '0;
      burst_queue_tail <= '0;
      burst_queue_count <= '0;
    end else begin
      if (burst_queue_push) burst_queue_tail <= burst_queue_tail + 1'b1;
      if (burst_queue_pop) burst_queue_head <= burst_queue_head + 1'b1;
      burst_queue_count <= burst_queue_count + burst_queue_push - burst_queue_pop;
    end
  end

  // staging: beats wait in a shared pool of slots, listed per destination in arrival order
  logic [STAGE_BEATS-1:0][127:0] stage_slot;
  logic [STAGE_BEATS-1:0] slot_busy;
  logic [SLOT_BITS-1:0]   free_slot;
  logic [COUNT_BITS-1:0]  stage_count;
  logic [COUNT_BITS-1:0]  stage_count_next;
  logic                   stage_load;
  logic                   stage_load_base;
  logic                   stage_load_index;

  assign stage_load = running && beat_valid;
  assign stage_load_base = stage_load && head_stream == 2'(BASE);
  assign stage_load_index = stage_load && head_stream != 2'(BASE);

  always_comb begin
    free_slot = '0;
    for (int i = STAGE_BEATS - 1; i >= 0; i--) begin
      if (!slot_busy[i]) free_slot = SLOT_BITS'(i);
    end
  end

  for (genvar i = 0; i < STAGE_BEATS; i++) begin : gen_stage_slot
    logic [127:0] slot_beat;
    logic         slot_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (stage_load && free_slot == SLOT_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_beat <= beat_data;
    end

    assign stage_slot[i] = slot_beat;
  end

  function automatic logic [SLOT_BITS-1:0] next_entry(logic [SLOT_BITS-1:0] entry);
    return entry == SLOT_BITS'(STAGE_BEATS - 1) ? '0 : entry + 1'b1;
  endfunction

  // base order
  logic [STAGE_BEATS-1:0][SLOT_BITS-1:0] base_order;
  logic [SLOT_BITS-1:0]  base_order_in;
  logic [SLOT_BITS-1:0]  base_order_out;
  logic [COUNT_BITS-1:0] base_order_count;
  logic [SLOT_BITS-1:0]  base_slot;
  logic                  base_phase;
  logic                  base_pop;
  logic                  base_beat_stale;
  logic [127:0]          base_head_beat;

  assign base_slot = base_order[base_order_out];
  assign base_head_beat = stage_slot[base_slot];

  // a beat whose words the lanes have already passed is dropped in one cycle; the
  // stored count is a cycle old, so the margin covers one more step of the writer
  assign base_beat_stale = !base_phase && $signed(stored_held[BASE]) <= -4;
  assign base_pop = base_order_count != '0 && (base_phase || base_beat_stale);

  always_ff @(posedge clk) begin
    if (stage_load_base) base_order[base_order_in] <= free_slot;
  end

  // index order, with the half of every beat
  logic [STAGE_BEATS-1:0][SLOT_BITS-1:0] index_order;
  logic [STAGE_BEATS-1:0] index_order_half;
  logic [SLOT_BITS-1:0]   index_order_in;
  logic [SLOT_BITS-1:0]   index_order_out;
  logic [COUNT_BITS-1:0]  index_order_count;
  logic [SLOT_BITS-1:0]   index_slot;
  logic [1:0]             index_phase;
  logic                   index_pop;
  logic                   index_beat_stale;
  logic                   index_head_half;
  logic [7:0]             index_write_address;
  logic [127:0]           index_head_beat;

  assign index_slot = index_order[index_order_out];
  assign index_head_half = index_order_half[index_order_out];
  assign index_head_beat = stage_slot[index_slot];
  assign index_write_address = index_head_half ? write_position[TT][7:0] : write_position[GFX][7:0];
  assign index_beat_stale = index_phase == 2'd0 && $signed(index_head_half ? stored_held[TT] : stored_held[GFX]) <= -8;
  assign index_pop = index_order_count != '0 && (index_phase == 2'd3 || index_beat_stale);

  always_ff @(posedge clk) begin
    if (stage_load_index) begin
      index_order[index_order_in] <= free_slot;
      index_order_half[index_order_in] <= head_stream == 2'(TT);
    end
  end

  // pool and order bookkeeping
  assign stage_count_next = stage_count + COUNT_BITS'(stage_load) - COUNT_BITS'(base_pop) - COUNT_BITS'(index_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      stage_count <= '0;
      base_order_in <= '0;
      base_order_out <= '0;
      base_order_count <= '0;
      base_phase <= 1'b0;
      index_order_in <= '0;
      index_order_out <= '0;
      index_order_count <= '0;
      index_phase <= 2'd0;
    end else if (!running) begin
      slot_busy <= '0;
      stage_count <= '0;
      base_order_in <= '0;
      base_order_out <= '0;
      base_order_count <= '0;
      base_phase <= 1'b0;
      index_order_in <= '0;
      index_order_out <= '0;
      index_order_count <= '0;
      index_phase <= 2'd0;
    end else begin
      for (int i = 0; i < STAGE_BEATS; i++) begin
        if (stage_load && free_slot == SLOT_BITS'(i)) slot_busy[i] <= 1'b1;
        else if (base_pop && base_slot == SLOT_BITS'(i)) slot_busy[i] <= 1'b0;
        else if (index_pop && index_slot == SLOT_BITS'(i)) slot_busy[i] <= 1'b0;
      end
      stage_count <= stage_count_next;

      if (stage_load_base) base_order_in <= next_entry(base_order_in);
      if (base_pop) base_order_out <= next_entry(base_order_out);
      base_order_count <= base_order_count + COUNT_BITS'(stage_load_base) - COUNT_BITS'(base_pop);
      if (base_order_count != '0 && !base_beat_stale) base_phase <= !base_phase;

      if (stage_load_index) index_order_in <= next_entry(index_order_in);
      if (index_pop) index_order_out <= next_entry(index_order_out);
      index_order_count <= index_order_count + COUNT_BITS'(stage_load_index) - COUNT_BITS'(index_pop);
      if (index_order_count != '0 && !index_beat_stale) index_phase <= index_phase + 1'b1;
    end
  end

  // base fifo writes, two words per lane for every beat
  logic             base_write_enable;
  logic [8:0]       base_write_addr;
  logic [1:0][31:0] base_write_data;

  assign write_step[BASE] = base_order_count == '0 ? 3'd0 : base_beat_stale ? 3'd2 : 3'd1;

  always_ff @(posedge clk) begin
    base_write_addr <= write_position[BASE][8:0];
    // lane 0 takes the odd pixels
    base_write_data[0] <= base_phase ? base_head_beat[127:96] : base_head_beat[63:32];
    base_write_data[1] <= base_phase ? base_head_beat[95:64] : base_head_beat[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) base_write_enable <= 1'b0;
    else base_write_enable <= running && base_order_count != '0 && !base_beat_stale;
  end

  // index fifo writes, four words for every beat
  logic        index_write_enable;
  logic [8:0]  index_write_addr;
  logic [31:0] index_write_data;
  logic [2:0]  index_step;

  assign index_step = index_order_count == '0 ? 3'd0 : index_beat_stale ? 3'd4 : 3'd1;
  assign write_step[GFX] = index_head_half ? 3'd0 : index_step;
  assign write_step[TT] = index_head_half ? index_step : 3'd0;

  always_ff @(posedge clk) begin
    index_write_addr <= {index_head_half, index_write_address};
    index_write_data <= index_head_beat[32*index_phase +: 32];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) index_write_enable <= 1'b0;
    else index_write_enable <= running && index_order_count != '0 && !index_beat_stale;
  end

  // ready only with room for the beat that may still arrive and one more
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rready <= 1'b0;
    else rready <= !running || (COUNT_BITS + 1)'(stage_count_next) + rready < (COUNT_BITS + 1)'(STAGE_BEATS);
  end

  // fifo read side
  logic base_available;
  logic index_available;

  assign base_available = $signed(stored[BASE]) > 0;
  assign index_available = index_half ? $signed(stored[TT]) > 0 : $signed(stored[GFX]) > 0;

  assign read_step[BASE] = base_take[0] && !dropping;
  assign read_step[GFX] = index_take && !index_half && !dropping;
  assign read_step[TT] = index_take && index_half && !dropping;

  logic             base_read_enable;
  logic [8:0]       base_read_addr;
  logic [1:0][31:0] base_read_data;
  logic [1:0][31:0] base_fifo_data;
  logic [2:0]       base_hit;
  logic             index_read_enable;
  logic [8:0]       index_read_addr;
  logic [31:0]      index_read_data;
  logic [31:0]      index_fifo_data;
  logic [2:0]       index_hit;

  always_ff @(posedge clk) begin
    base_read_addr <= read_position[BASE][8:0];
    index_read_addr <= {index_half, index_half ? read_position[TT][7:0] : read_position[GFX][7:0]};
    base_read_data <= base_fifo_data;
    index_read_data <= index_fifo_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_read_enable <= 1'b0;
      index_read_enable <= 1'b0;
      base_hit <= '0;
      index_hit <= '0;
    end else begin
      base_read_enable <= base_take[0];
      index_read_enable <= index_take;
      base_hit <= {base_hit[1:0], read_step[BASE] && base_available};
      index_hit <= {index_hit[1:0], index_take && !dropping && index_available};
    end
  end

  assign base_word[0] = base_read_data[0] & {32{base_hit[2]}};
  assign base_word[1] = base_read_data[1] & {32{base_hit[2]}};
  assign base_present = {2{base_hit[2]}};
  assign index_word = index_read_data & {32{index_hit[2]}};
  assign index_present = index_hit[2];

  // fifo memories
  sram_2p_512x32 u_base_fifo_0 (
    .clk          (clk),
    .write_enable (base_write_enable),
    .write_addr   (base_write_addr),
    .write_data   (base_write_data[0]),
    .read_enable  (base_read_enable),
    .read_addr    (base_read_addr),
    .read_data    (base_fifo_data[0])
  );

  sram_2p_512x32 u_base_fifo_1 (
    .clk          (clk),
    .write_enable (base_write_enable),
    .write_addr   (base_write_addr),
    .write_data   (base_write_data[1]),
    .read_enable  (base_read_enable),
    .read_addr    (base_read_addr),
    .read_data    (base_fifo_data[1])
  );

  sram_2p_512x32 u_index_fifo (
    .clk          (clk),
    .write_enable (index_write_enable),
    .write_addr   (index_write_addr),
    .write_data   (index_write_data),
    .read_enable  (index_read_enable),
    .read_addr    (index_read_addr),
    .read_data    (index_fifo_data)
  );

  // idle once disabled and every burst has drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) idle <= 1'b1;
    else idle <= !enable && state == FRAME_WAIT && !arvalid && burst_queue_count == '0;
  end

  // invariants
  assert property (@(posedge clk) base_take[0] == base_take[1]);
  assert property (@(posedge clk) !(beat_valid && burst_queue_count == '0));
  assert property (@(posedge clk) !(burst_queue_push && burst_queue_full));
  assert property (@(posedge clk) !(stage_load && stage_count == COUNT_BITS'(STAGE_BEATS)));
  assert property (@(posedge clk) !(flushing && frame_begin));

endmodule
