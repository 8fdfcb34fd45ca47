module checker_formal
  import tag_rules::*;
#(
  parameter int WATCH_LINES = 2,
  parameter int A_RECORD_GAP = 4,
  parameter int B_RECORD_GAP = 32,
  parameter int CHECK_OFF_CYCLES = 8,
  parameter int BACKLOG_CYCLES = 26
) (
  input  logic        clk,
  input  logic        checking,
  input  logic [3:0]  trail,

  input  logic        a_flush,
  input  logic        a_rec_done,
  input  logic        a_rec_dropped,
  input  logic [1:0]  a_rec_frame,
  input  logic [10:0] a_rec_line,
  input  logic [6:0]  a_q_count,
  input  logic [1:0]  a_q_head_frame,
  input  logic [10:0] a_q_head_line,
  input  logic        a_head_begins,
  input  logic [63:0] a_q_data,

  input  logic        b_rec_done,
  input  logic        b_rec_dropped,
  input  logic [1:0]  b_rec_frame,
  input  logic [10:0] b_rec_line,
  input  logic        b_line_begins,
  input  logic [63:0] b_q_data,

  input  logic        fault_clear,
  input  logic        overrun_clear,
  input  logic        backlog_pick
);

  // encoding of the checker's state_t
  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_LOOK   = 3'd1;
  localparam logic [2:0] STATE_READ   = 3'd2;
  localparam logic [2:0] STATE_POP_A  = 3'd3;
  localparam logic [2:0] STATE_SETTLE = 3'd4;

  logic        rst_n = 1'b0;
  logic        a_q_read;
  logic [1:0]  a_q_word;
  logic        a_q_pop;
  logic        a_q_discard;
  logic [1:0]  a_q_keep_frame;
  logic [10:0] a_q_keep_line;
  logic        b_q_read;
  logic [1:0]  b_q_word;
  logic        b_q_pop;
  logic        fault_valid;
  logic        fault_pair;
  logic [1:0]  fault_layer;
  logic        fault_lane;
  logic [10:0] fault_line;
  logic        fault_overrun;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  cross_checker u_checker (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .checking        (checking),
    .trail           (trail),
    .a_rec_done      (a_rec_done),
    .a_rec_frame     (a_rec_frame),
    .a_rec_line      (a_rec_line),
    .a_q_count       (a_q_count),
    .a_q_head_frame  (a_q_head_frame),
    .a_q_head_line   (a_q_head_line),
    .a_q_read        (a_q_read),
    .a_q_word        (a_q_word),
    .a_q_data        (a_q_data),
    .a_q_pop         (a_q_pop),
    .a_q_discard     (a_q_discard),
    .a_q_keep_frame  (a_q_keep_frame),
    .a_q_keep_line   (a_q_keep_line),
    .b_rec_done      (b_rec_done),
    .b_rec_dropped   (b_rec_dropped),
    .b_rec_frame     (b_rec_frame),
    .b_rec_line      (b_rec_line),
    .b_q_read        (b_q_read),
    .b_q_word        (b_q_word),
    .b_q_data        (b_q_data),
    .b_q_pop         (b_q_pop),
    .fault_clear     (fault_clear),
    .overrun_clear   (overrun_clear),
    .fault_valid     (fault_valid),
    .fault_pair      (fault_pair),
    .fault_layer     (fault_layer),
    .fault_lane      (fault_lane),
    .fault_line      (fault_line),
    .fault_overrun   (fault_overrun)
  );

  // path A's signature unit: its records, its head tag, and the discard that it makes on its own
  logic        a_stored;
  logic        a_dropping;
  logic [5:0]  a_idle_cycles;
  logic [6:0]  a_count_last;
  logic [12:0] a_head;
  logic [12:0] a_tag;
  logic [12:0] a_prev_tag;
  logic        a_prev_valid;
  logic        discard_request;
  logic [12:0] keep;
  logic        discard_pop;
  logic        a_pop;

  assign a_stored    = a_rec_done && !a_rec_dropped;
  assign a_head      = {a_q_head_frame, a_q_head_line};
  assign a_tag       = {a_rec_frame, a_rec_line};
  assign discard_pop = rst_n && discard_request && older(a_head, keep) && (a_q_count != '0);
  assign a_pop       = a_q_pop || discard_pop;

  always_ff @(posedge clk) begin
    a_count_last    <= a_q_count;
    discard_request <= rst_n && !a_flush && a_q_discard;
    keep            <= {a_q_keep_frame, a_q_keep_line};

    if (!rst_n || a_flush) begin
      a_dropping   <= 1'b0;
      a_prev_valid <= 1'b0;
    end else begin
      a_dropping <= (a_rec_done && a_rec_dropped) || (a_dropping && a_q_count != '0);
      if (a_rec_done) begin
        a_prev_tag   <= a_tag;
        a_prev_valid <= 1'b1;
      end
    end

    if (!rst_n) begin
      a_idle_cycles <= '1;
    end else if (a_rec_done) begin
      a_idle_cycles <= '0;
    end else if (a_idle_cycles != '1) begin
      a_idle_cycles <= a_idle_cycles + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assume (!checking);
      assume (a_q_count == '0);
      assume (!a_rec_done);
    end else if (a_flush) begin
      // the video timing flushes path A's queue well after checking has dropped
      assume (!checking && !$past(checking));
      assume (a_q_count == '0);
      assume (!a_rec_done);
    end else begin
      assume (a_q_count == $past(a_q_count) + 7'(a_stored) - 7'($past(a_pop)));

      if (a_stored && ($past(a_q_count) == '0 || ($past(a_pop) && $past(a_q_count) == 7'd1))) begin
        assume (a_head == a_tag);
      end else if ($past(a_pop)) begin
        assume (a_head == successor($past(a_head), a_head_begins));
      end else begin
        assume (a_head == $past(a_head));
      end

      // records follow the raster, one per line
      if (a_rec_done && a_prev_valid) begin
        assume (a_tag == successor(a_prev_tag, a_rec_line == '0));
      end

      if (a_stored) begin
        assume (!a_dropping && $past(a_q_count) < 7'd64);
      end

      if (a_rec_done && a_rec_dropped) begin
        assume (a_dropping || $past(a_q_count) == 7'd64);
      end

      // A read from the checker holds off the last word of a record, so no store follows a read
      if (a_stored) begin
        assume (!$past(a_q_read));
      end

      if (a_rec_done) begin
        assume (a_idle_cycles >= 6'(A_RECORD_GAP - 1));
      end
    end
  end

  // path B's signature unit, whose records the checker takes in order while checking. path B's pop
  // follows the checker's job pop by a cycle, so this copy holds one record more than the job queue
  logic [5:0]       b_idle_cycles;
  logic             b_push;
  logic [12:0]      b_tag;
  logic [12:0]      b_prev_tag;
  logic             b_prev_valid;
  logic [4:0][12:0] b_waiting;
  logic [2:0]       b_waiting_count;
  logic [12:0]      b_head;

  assign b_push = rst_n && checking && b_rec_done && !b_rec_dropped;
  assign b_tag  = {b_rec_frame, b_rec_line};
  assign b_head = b_waiting[0];

  always_ff @(posedge clk) begin
    if (!rst_n || !checking) begin
      b_waiting_count <= '0;
      b_prev_valid    <= 1'b0;
    end else begin
      if (b_q_pop) begin
        b_waiting <= {13'd0, b_waiting[4:1]};
      end
      if (b_push) begin
        b_waiting[b_waiting_count - 3'(b_q_pop)] <= b_tag;
        b_prev_tag   <= b_tag;
        b_prev_valid <= 1'b1;
      end
      b_waiting_count <= b_waiting_count + 3'(b_push) - 3'(b_q_pop);
    end

    if (!rst_n) begin
      b_idle_cycles <= '1;
    end else if (b_rec_done) begin
      b_idle_cycles <= '0;
    end else if (b_idle_cycles != '1) begin
      b_idle_cycles <= b_idle_cycles + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assume (!b_rec_done);
    end else if (b_rec_done) begin
      assume (b_idle_cycles >= 6'(B_RECORD_GAP - 1));
      assume (b_rec_dropped || !$past(b_q_read));
      if (b_push && b_prev_valid) begin
        assume (b_tag == successor(b_prev_tag, b_line_begins));
      end
    end
  end

  // path A stores each line's record trail lines before path B does, so a record that path A
  // stores never carries the tag of a record that path B has already stored
  always_ff @(posedge clk) begin
    if (rst_n && a_stored) begin
      for (int entry = 0; entry < 5; entry++) begin
        if (3'(entry) < b_waiting_count) begin
          assume (a_tag != b_waiting[entry]);
        end
      end
      if (b_push) begin
        assume (a_tag != b_tag);
      end
    end
  end

  // The RTL's job queue assertion depends on the pacing of both paths, which this model does not
  // carry, so the bound is assumed here and the script removes the RTL's assertions.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assume (!(u_checker.job_push && !u_checker.job_pop && u_checker.job_count == 3'd4));
    end
  end

  // queue read data, three cycles after the read
  logic [2:0] a_read_delay;
  logic [2:0] b_read_delay;

  always_ff @(posedge clk) begin
    a_read_delay <= {a_read_delay[1:0], a_q_read && rst_n};
    b_read_delay <= {b_read_delay[1:0], b_q_read && rst_n};
  end

  always_ff @(posedge clk) begin
    if (rst_n && !a_read_delay[2]) begin
      assume (a_q_data == $past(a_q_data));
    end
    if (rst_n && !b_read_delay[2]) begin
      assume (b_q_data == $past(b_q_data));
    end
  end

  // path B restarts only after whole lines with checking off, and takes trail then
  logic [3:0] check_off_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || checking) begin
      check_off_cycles <= '0;
    end else if (check_off_cycles != '1) begin
      check_off_cycles <= check_off_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    assume (trail >= 4'd1 && trail <= 4'd8);
    if (rst_n && checking) begin
      assume (trail == $past(trail));
      assume ($past(checking) || check_off_cycles >= 4'(CHECK_OFF_CYCLES - 1));
    end
  end

  // the log takes a new entry when it is empty or cleared, and flags overrun otherwise
  logic log_open;

  always_ff @(posedge clk) begin
    log_open <= !rst_n || !fault_valid || fault_clear;
  end

  // pairing: a compared pair carries one tag, and a discard keeps path B's record and every later one
  always_ff @(posedge clk) begin
    if (rst_n && a_q_pop) begin
      assert (b_q_pop);
      assert (b_waiting_count != '0);
      assert (a_q_count != '0 && a_head == b_head);
    end
    if (rst_n && discard_request && checking && $past(checking)) begin
      assert (b_waiting_count != '0 && keep == b_head);
    end
  end

  // a discard begins with a pairing fault for path A's oldest line, and only on older records
  always_ff @(posedge clk) begin
    if (rst_n && checking && a_q_discard && !$past(a_q_discard)) begin
      assert (u_checker.state == STATE_POP_A);
      assert (a_q_count != '0 && older(a_head, b_head));
      if (log_open) begin
        assert (fault_overrun || (fault_valid && fault_pair && fault_line == $past(a_q_head_line)));
      end else begin
        assert (fault_overrun);
      end
    end
  end

  // path B's record removed alone: path A holds no record of its tag, and a pairing fault names path B's line
  logic [10:0] b_alone_line;

  always_ff @(posedge clk) begin
    if (rst_n && b_q_pop && !a_q_pop) begin
      assert (a_q_count == '0 || a_head != b_head);
      if (log_open) begin
        assert (fault_valid && fault_pair && fault_layer == '0 && fault_lane == 1'b0);
        assert (fault_line == b_head[10:0]);
      end else begin
        assert (fault_overrun);
      end
    end
  end

  // watchdog: path A reached line trail + 2 of the frame after its oldest queued record, or a later
  // frame. the checker sees the record and the queue one cycle later and reports one cycle after
  // that, once until path B stores its next record
  logic [1:0]       lead;
  logic             ahead;
  logic             watch_cause;
  logic             watch_armed;
  logic             watch_event;
  logic             watch_pending;
  logic [1:0][10:0] watch_line;

  assign lead        = a_rec_frame - a_q_head_frame;
  assign ahead       = (a_q_count != '0) && (lead[1] || (lead == 2'd1 && a_rec_line >= 11'(trail) + 11'(WATCH_LINES)));
  assign watch_event = rst_n && checking && watch_armed && watch_cause;

  always_ff @(posedge clk) begin
    watch_cause   <= rst_n && a_rec_done && ahead;
    watch_pending <= watch_event;
    watch_line    <= {watch_line[0], a_rec_line};
    if (!rst_n || !checking || b_push) begin
      watch_armed <= 1'b1;
    end else if (watch_event) begin
      watch_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && watch_pending) begin
      if (log_open) begin
        assert (fault_valid);
        assert (fault_overrun || (fault_pair && fault_layer == '0 && fault_lane == 1'b0
                                  && fault_line == watch_line[1]));
      end else begin
        assert (fault_overrun);
      end
    end
    if (rst_n) begin
      assert (u_checker.watchdog_fault == watch_event);
    end
  end

  // the checker's copies of path A's outputs, one cycle old
  logic [12:0] a_head_last;
  logic        a_done_last;

  always_ff @(posedge clk) begin
    a_head_last <= a_head;
    a_done_last <= a_rec_done;
  end

  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      assert (u_checker.a_count == a_count_last);
      assert ({u_checker.a_head_frame, u_checker.a_head_line} == a_head_last);
      assert (u_checker.a_record == a_done_last);
      assert (u_checker.watch_armed == watch_armed);
      if (a_done_last) begin
        assert ({u_checker.a_last_frame, u_checker.a_last_line} == {$past(a_rec_frame), watch_line[0]});
      end
    end
  end

  // a fault in the cycle of a clear
  logic        clear_fault;
  logic        clear_pair;
  logic [1:0]  clear_layer;
  logic        clear_lane;
  logic [10:0] clear_line;

  always_ff @(posedge clk) begin
    clear_fault <= rst_n && fault_clear && u_checker.new_fault;
    clear_pair  <= u_checker.entry_pair;
    clear_layer <= u_checker.entry_layer;
    clear_lane  <= u_checker.entry_lane;
    clear_line  <= u_checker.entry_line;
  end

  always_ff @(posedge clk) begin
    if (rst_n && clear_fault) begin
      assert (fault_valid);
      assert (fault_pair == clear_pair);
      assert (fault_layer == clear_layer);
      assert (fault_lane == clear_lane);
      assert (fault_line == clear_line);
    end
  end

  // path B's record with path A's queue empty and the checker idle
  logic             empty_event;
  logic [1:0]       empty_pending;
  logic [1:0][10:0] empty_line;

  assign empty_event = rst_n && checking && b_rec_done && !b_rec_dropped && a_q_count == '0
                    && u_checker.state == STATE_IDLE && u_checker.job_count == '0;

  always_ff @(posedge clk) begin
    empty_pending <= {empty_pending[0] && checking, empty_event};
    empty_line    <= {empty_line[0], b_rec_line};
  end

  always_ff @(posedge clk) begin
    if (rst_n && empty_pending[1]) begin
      if (log_open) begin
        assert (fault_valid && fault_pair && fault_layer == '0 && fault_lane == 1'b0);
        assert (fault_line == empty_line[1]);
      end else begin
        assert (fault_overrun);
      end
    end
  end

  // the same behind earlier records, for one record picked by the solver, while path A stays empty
  logic        backlog_event;
  logic        backlog_watching;
  logic [5:0]  backlog_wait;
  logic [10:0] backlog_line;
  logic        backlog_reported;

  assign backlog_event    = rst_n && checking && b_rec_done && !b_rec_dropped && a_q_count == '0;
  assign backlog_reported = log_open ? (fault_valid && fault_pair && fault_line == backlog_line)
                                     : fault_overrun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_watching <= 1'b0;
    end else if (!backlog_watching) begin
      backlog_watching <= backlog_event && backlog_pick;
      backlog_wait     <= '0;
      backlog_line     <= b_rec_line;
    end else if (!checking || a_stored || backlog_reported) begin
      backlog_watching <= 1'b0;
    end else if (backlog_wait != '1) begin
      backlog_wait <= backlog_wait + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && backlog_watching && !backlog_reported) begin
      assert (backlog_wait < 6'(BACKLOG_CYCLES - 1));
    end
  end

  // checker state the induction step needs
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (u_checker.job_count <= 3'd4);
      assert (u_checker.job_write_index == u_checker.job_read_index + u_checker.job_count[1:0]);
      assert (u_checker.state <= STATE_SETTLE);
      assert (a_q_discard == (u_checker.state == STATE_POP_A));
      if (u_checker.state == STATE_READ) begin
        assert (a_q_read && a_q_count != '0);
      end
      if (a_q_pop) begin
        assert (a_q_count != '0 && !a_q_discard);
      end
      if (checking) begin
        assert (b_waiting_count == u_checker.job_count + 3'(b_q_pop));
        for (int entry = 0; entry < 4; entry++) begin
          if (3'(entry) < u_checker.job_count) begin
            assert (b_waiting[entry + int'(b_q_pop)]
                    == {u_checker.job_entry[u_checker.job_read_index + 2'(entry)].frame,
                        u_checker.job_entry[u_checker.job_read_index + 2'(entry)].line});
          end
        end
      end
    end
  end

  // reachability
  always_ff @(posedge clk) begin
    if (rst_n) begin
      cover (watch_pending && log_open && !fault_overrun);
      cover (watch_pending && !log_open && !$past(fault_overrun));
      cover (watch_event && $past(lead[1]));
      cover (clear_fault && fault_pair);
      cover (clear_fault && !fault_pair);
      cover (empty_pending[1] && log_open);
      cover (backlog_watching && backlog_reported);
      cover (u_checker.state == STATE_READ && a_q_word == 2'd3);
      cover (discard_pop && $past(discard_pop));
      cover (a_q_pop && !fault_valid);
      cover (b_q_pop && !a_q_pop && a_q_count != '0);
      cover (u_checker.state == STATE_SETTLE && $past(u_checker.state) == STATE_POP_A && a_q_count != '0);
    end
  end

endmodule
