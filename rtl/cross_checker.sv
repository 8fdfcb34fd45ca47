// "checker" is a keyword in SystemVerilog, so the module name is escaped
module cross_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        checking,
  input  logic [3:0]  trail,

  // path A queue
  input  logic        a_rec_done,
  input  logic [1:0]  a_rec_frame,
  input  logic [10:0] a_rec_line,
  input  logic [6:0]  a_q_count,
  input  logic [1:0]  a_q_head_frame,
  input  logic [10:0] a_q_head_line,
  output logic        a_q_read,
  output logic [1:0]  a_q_word,
  input  logic [63:0] a_q_data,
  output logic        a_q_pop,
  output logic        a_q_discard,
  output logic [1:0]  a_q_keep_frame,
  output logic [10:0] a_q_keep_line,

  // path B queue
  input  logic        b_rec_done,
  input  logic        b_rec_dropped,
  input  logic [1:0]  b_rec_frame,
  input  logic [10:0] b_rec_line,
  output logic        b_q_read,
  output logic [1:0]  b_q_word,
  input  logic [63:0] b_q_data,
  output logic        b_q_pop,

  // fault log
  input  logic        fault_clear,
  input  logic        overrun_clear,
  output logic        fault_valid,
  output logic        fault_pair,
  output logic [1:0]  fault_layer,
  output logic        fault_lane,
  output logic [10:0] fault_line,
  output logic        fault_overrun
);

  localparam int JOB_DEPTH = 4;
  localparam int SETTLE_CYCLES = 3;

  // queue state, registered beside the checker
  logic [6:0]  a_count;
  logic [1:0]  a_head_frame;
  logic [10:0] a_head_line;
  logic        a_record;
  logic [1:0]  a_last_frame;
  logic [10:0] a_last_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_count      <= '0;
      a_head_frame <= '0;
      a_head_line  <= '0;
      a_record     <= 1'b0;
      a_last_frame <= '0;
      a_last_line  <= '0;
    end else begin
      a_count      <= a_q_count;
      a_head_frame <= a_q_head_frame;
      a_head_line  <= a_q_head_line;
      a_record     <= a_rec_done;
      if (a_rec_done) begin
        a_last_frame <= a_rec_frame;
        a_last_line  <= a_rec_line;
      end
    end
  end

  // one job per record stored by path B
  typedef struct packed {
    logic [1:0]  frame;
    logic [10:0] line;
  } job_t;

  job_t [JOB_DEPTH-1:0] job_entry;
  logic [1:0] job_write_index;
  logic [1:0] job_read_index;
  logic [2:0] job_count;
  logic       job_push;
  logic       job_pop;
  job_t       job;

  assign job_push = checking && b_rec_done && !b_rec_dropped;
  assign job      = job_entry[job_read_index];

  for (genvar entry = 0; entry < JOB_DEPTH; entry++) begin : g_job
    logic entry_clk;

    clock_gate u_gate_job (
      .clk         (clk),
      .enable      (job_push && job_write_index == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      job_entry[entry] <= '{frame: b_rec_frame, line: b_rec_line};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_write_index <= '0;
      job_read_index  <= '0;
      job_count       <= '0;
    end else if (!checking) begin
      job_write_index <= '0;
      job_read_index  <= '0;
      job_count       <= '0;
    end else begin
      job_write_index <= job_write_index + 2'(job_push);
      job_read_index  <= job_read_index + 2'(job_pop);
      job_count       <= job_count + 3'(job_push) - 3'(job_pop);
    end
  end

  // pairing by frame and line, with the first word of both heads read while the tags are compared.
  // frames count modulo four, and path A's head lies between two frames after and one frame before
  // path B's record, so a step of 2 or 3 means that path A's head is newer
  typedef enum logic [2:0] {
    IDLE,
    LOOK,
    READ,
    POP_A,
    SETTLE
  } state_t;

  state_t     state;
  logic       start;
  logic [1:0] frame_step;
  logic       same_frame;
  logic       a_empty;
  logic       a_older;
  logic       paired;
  logic [1:0] settle_left;
  logic       job_fault;

  assign start      = checking && (state == IDLE) && (job_count != '0 || job_push);
  assign frame_step = job.frame - a_head_frame;
  assign same_frame = (frame_step == 2'd0);
  assign a_empty    = (a_count == '0);
  assign a_older    = !a_empty && ((frame_step == 2'd1) || (same_frame && (a_head_line < job.line)));
  assign paired     = (state == LOOK) && !a_empty && same_frame && (a_head_line == job.line);

  assign job_fault = (state == LOOK) && !paired;
  assign job_pop   = ((state == LOOK) && !paired && !a_older) || ((state == READ) && (a_q_word == 2'd3));

  // path A's queue discards the records older than this tag while asked to
  assign a_q_keep_frame = job.frame;
  assign a_q_keep_line  = job.line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      a_q_read    <= 1'b0;
      b_q_read    <= 1'b0;
      a_q_word    <= '0;
      b_q_word    <= '0;
      a_q_pop     <= 1'b0;
      b_q_pop     <= 1'b0;
      a_q_discard <= 1'b0;
      settle_left <= '0;
    end else if (!checking) begin
      state       <= IDLE;
      a_q_read    <= 1'b0;
      b_q_read    <= 1'b0;
      a_q_word    <= '0;
      b_q_word    <= '0;
      a_q_pop     <= 1'b0;
      b_q_pop     <= 1'b0;
      a_q_discard <= 1'b0;
    end else begin
      a_q_pop <= 1'b0;
      b_q_pop <= 1'b0;

      unique case (state)
        IDLE: begin
          if (start) begin
            a_q_read <= 1'b1;
            b_q_read <= 1'b1;
            a_q_word <= 2'd0;
            b_q_word <= 2'd0;
            state    <= LOOK;
          end
        end
        LOOK: begin
          if (paired) begin
            a_q_word <= 2'd1;
            b_q_word <= 2'd1;
            state    <= READ;
          end else begin
            a_q_read <= 1'b0;
            b_q_read <= 1'b0;
            if (a_older) begin
              a_q_discard <= 1'b1;
              state       <= POP_A;
            end else begin
              b_q_pop     <= 1'b1;
              settle_left <= 2'(SETTLE_CYCLES - 1);
              state       <= SETTLE;
            end
          end
        end
        READ: begin
          if (a_q_word == 2'd3) begin
            a_q_read    <= 1'b0;
            b_q_read    <= 1'b0;
            a_q_pop     <= 1'b1;
            b_q_pop     <= 1'b1;
            settle_left <= 2'(SETTLE_CYCLES - 1);
            state       <= SETTLE;
          end else begin
            a_q_word <= a_q_word + 2'd1;
            b_q_word <= b_q_word + 2'd1;
          end
        end
        // the queue stops by itself at the first record that is not older, and the head seen here
        // lags it by three cycles, so the request may stay a few cycles longer than needed
        POP_A: begin
          if (!a_older) begin
            a_q_discard <= 1'b0;
            settle_left <= 2'(SETTLE_CYCLES - 1);
            state       <= SETTLE;
          end
        end
        SETTLE: begin
          if (settle_left == '0) begin
            state <= IDLE;
          end else begin
            settle_left <= settle_left - 2'd1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // compare tags follow the reads through the queue latency and the input register
  localparam int READ_LATENCY = 4;

  logic [READ_LATENCY-1:0]      tag_valid;
  logic [READ_LATENCY-1:0][1:0] tag_word;
  logic [READ_LATENCY-1:0][10:0] tag_line;
  logic                         issue;

  assign issue = paired || (state == READ && a_q_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_word  <= '0;
      tag_line  <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-2:0], issue && checking};
      tag_word  <= {tag_word[READ_LATENCY-2:0], a_q_word};
      tag_line  <= {tag_line[READ_LATENCY-2:0], job.line};
    end
  end

  logic [63:0] a_data;
  logic [63:0] b_data;

  always_ff @(posedge clk) begin
    a_data <= a_q_data;
    b_data <= b_q_data;
  end

  // first mismatch of a record, in word order and even phase first
  logic       compare;
  logic       even_differs;
  logic       odd_differs;
  logic       first_word;
  logic       record_failed;
  logic       mismatch;

  assign compare      = tag_valid[READ_LATENCY-1] && checking;
  assign first_word   = (tag_word[READ_LATENCY-1] == 2'd0);
  assign even_differs = (a_data[31:0] != b_data[31:0]);
  assign odd_differs  = (a_data[63:32] != b_data[63:32]);
  assign mismatch     = compare && (first_word || !record_failed) && (even_differs || odd_differs);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_failed <= 1'b0;
    end else if (compare) begin
      record_failed <= mismatch || (record_failed && !first_word);
    end
  end

  // watchdog on a trailing path that stops writing records: path A has reached line trail + 2 of the
  // frame after its oldest queued record, or a later frame. the extra lines of a frame that path B
  // renders shorter are discarded at path B's next line 0, before path A gets that far
  logic [1:0]  lead;
  logic [10:0] lead_lines;
  logic        ahead;
  logic        watch_armed;
  logic        watchdog_fault;

  assign lead           = a_last_frame - a_head_frame;
  assign lead_lines     = 11'd2 + {7'd0, trail};
  assign ahead          = !a_empty && (lead[1] || ((lead == 2'd1) && (a_last_line >= lead_lines)));
  assign watchdog_fault = checking && watch_armed && a_record && ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watch_armed <= 1'b1;
    end else if (job_push || !checking) begin
      watch_armed <= 1'b1;
    end else if (watchdog_fault) begin
      watch_armed <= 1'b0;
    end
  end

  // fault log
  logic        new_fault;
  logic        second_fault;
  logic        log_fault;
  logic        entry_pair;
  logic [1:0]  entry_layer;
  logic        entry_lane;
  logic [10:0] entry_line;
  logic        log_clk;

  assign new_fault    = job_fault || mismatch || watchdog_fault;
  assign second_fault = (job_fault || mismatch) && watchdog_fault;
  assign log_fault    = new_fault && (!fault_valid || fault_clear);

  always_comb begin
    if (mismatch) begin
      entry_pair  = 1'b0;
      entry_layer = tag_word[READ_LATENCY-1];
      entry_lane  = !even_differs;
      entry_line  = tag_line[READ_LATENCY-1];
    end else if (job_fault) begin
      entry_pair  = 1'b1;
      entry_layer = '0;
      entry_lane  = 1'b0;
      entry_line  = a_older ? a_head_line : job.line;
    end else begin
      entry_pair  = 1'b1;
      entry_layer = '0;
      entry_lane  = 1'b0;
      entry_line  = a_last_line;
    end
  end

  clock_gate u_gate_log (
    .clk         (clk),
    .enable      (log_fault || fault_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_pair  <= 1'b0;
      fault_layer <= '0;
      fault_lane  <= 1'b0;
      fault_line  <= '0;
    end else if (log_fault) begin
      fault_pair  <= entry_pair;
      fault_layer <= entry_layer;
      fault_lane  <= entry_lane;
      fault_line  <= entry_line;
    end else begin
      fault_pair  <= 1'b0;
      fault_layer <= '0;
      fault_lane  <= 1'b0;
      fault_line  <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_valid   <= 1'b0;
      fault_overrun <= 1'b0;
    end else begin
      fault_valid   <= new_fault || (fault_valid && !fault_clear);
      fault_overrun <= (new_fault && fault_valid && !fault_clear) || second_fault
                    || (fault_overrun && !overrun_clear);
    end
  end

  assert property (@(posedge clk) !(job_push && !job_pop && job_count == 3'(JOB_DEPTH)));
  assert property (@(posedge clk) !a_q_pop || (a_q_count != '0));
  assert property (@(posedge clk) !(a_q_pop && a_q_discard));

endmodule
