module checker_formal #(
  parameter int WATCH_MARGIN = 3,
  parameter int A_RECORD_GAP = 4,
  parameter int B_RECORD_GAP = 32,
  parameter int CHECK_OFF_CYCLES = 8,
  parameter int BACKLOG_CYCLES = 21
) (
  input  logic        clk,
  input  logic        checking,
  input  logic [3:0]  trail,

  input  logic        a_flush,
  input  logic        a_rec_done,
  input  logic        a_rec_dropped,
  input  logic [10:0] a_rec_line,
  input  logic [6:0]  a_q_count,
  input  logic [7:0]  a_q_head_seq,
  input  logic [63:0] a_q_data,

  input  logic        b_rec_done,
  input  logic        b_rec_dropped,
  input  logic [7:0]  b_rec_seq,
  input  logic [10:0] b_rec_line,
  input  logic [63:0] b_q_data,

  input  logic        fault_clear,
  input  logic        overrun_clear,
  input  logic        backlog_pick
);

  // encoding of the checker's state_t
  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_READ   = 3'd2;
  localparam logic [2:0] STATE_POP_A  = 3'd3;
  localparam logic [2:0] STATE_SETTLE = 3'd4;

  logic        rst_n = 1'b0;
  logic        a_q_read;
  logic [1:0]  a_q_word;
  logic        a_q_pop;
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
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .checking      (checking),
    .trail         (trail),
    .a_rec_done    (a_rec_done),
    .a_rec_dropped (a_rec_dropped),
    .a_rec_line    (a_rec_line),
    .a_q_count     (a_q_count),
    .a_q_head_seq  (a_q_head_seq),
    .a_q_read      (a_q_read),
    .a_q_word      (a_q_word),
    .a_q_data      (a_q_data),
    .a_q_pop       (a_q_pop),
    .b_rec_done    (b_rec_done),
    .b_rec_dropped (b_rec_dropped),
    .b_rec_seq     (b_rec_seq),
    .b_rec_line    (b_rec_line),
    .b_q_read      (b_q_read),
    .b_q_word      (b_q_word),
    .b_q_data      (b_q_data),
    .b_q_pop       (b_q_pop),
    .fault_clear   (fault_clear),
    .overrun_clear (overrun_clear),
    .fault_valid   (fault_valid),
    .fault_pair    (fault_pair),
    .fault_layer   (fault_layer),
    .fault_lane    (fault_lane),
    .fault_line    (fault_line),
    .fault_overrun (fault_overrun)
  );

  // path A's signature unit
  logic       a_stored;
  logic [7:0] a_seq;
  logic       a_dropping;
  logic [5:0] a_idle_cycles;
  logic [6:0] a_count_last;

  assign a_stored = a_rec_done && !a_rec_dropped;

  always_ff @(posedge clk) begin
    a_count_last <= a_q_count;

    if (!rst_n || a_flush) begin
      a_seq      <= '0;
      a_dropping <= 1'b0;
    end else begin
      a_seq      <= a_seq + 8'(a_rec_done);
      a_dropping <= (a_rec_done && a_rec_dropped) || (a_dropping && a_q_count != '0);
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
      assume (a_q_head_seq == '0);
      assume (!a_rec_done);
    end else if (a_flush) begin
      // the video timing flushes path A's queue well after checking has dropped
      assume (!checking && !$past(checking));
      assume (a_q_count == '0);
      assume (a_q_head_seq == '0);
      assume (!a_rec_done);
    end else begin
      assume (a_q_count == $past(a_q_count) + 7'(a_stored) - 7'($past(a_q_pop)));

      if (a_stored && ($past(a_q_count) == '0 || ($past(a_q_pop) && $past(a_q_count) == 7'd1))) begin
        assume (a_q_head_seq == a_seq);
      end else begin
        assume (a_q_head_seq == $past(a_q_head_seq) + 8'($past(a_q_pop)));
      end

      if (a_stored) begin
        assume (!a_dropping && $past(a_q_count) < 7'd64);
      end

      if (a_rec_done && a_rec_dropped) begin
        assume (a_dropping || $past(a_q_count) == 7'd64);
      end

      // A read from the checker holds off the last word of a record. The watchdog needs this,
      // because it samples the depth one cycle after the record and a pop there would hide it.
      if (a_stored) begin
        assume (!$past(a_q_read));
      end

      if (a_rec_done) begin
        assume (a_idle_cycles >= 6'(A_RECORD_GAP - 1));
      end
    end
  end

  // path B's signature unit, whose sequence restarts with checking
  logic [7:0] b_seq;
  logic [5:0] b_idle_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || !checking) begin
      b_seq <= '0;
    end else begin
      b_seq <= b_seq + 8'(b_rec_done);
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
      if (checking) begin
        assume (b_rec_seq == b_seq);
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

  // watchdog, with overrun when another fault takes the entry in the same cycle
  logic [6:0]       watch_bound;
  logic             watch_event;
  logic [2:0]       watch_pending;
  logic [2:0][10:0] watch_line;

  assign watch_bound = 7'(trail) + 7'(WATCH_MARGIN);
  assign watch_event = rst_n && checking && a_stored && a_q_count == watch_bound
                    && a_count_last < watch_bound;

  always_ff @(posedge clk) begin
    watch_pending <= {watch_pending[1:0] & {2{checking}}, watch_event};
    watch_line    <= {watch_line[1:0], a_rec_line};
  end

  always_ff @(posedge clk) begin
    if (rst_n && watch_pending[2]) begin
      if (log_open) begin
        assert (fault_valid);
        assert (fault_overrun || (fault_pair && fault_layer == '0 && fault_lane == 1'b0
                                  && fault_line == watch_line[2]));
      end else begin
        assert (fault_overrun);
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
      if (u_checker.state == STATE_POP_A) begin
        assert (a_q_pop && a_q_count > u_checker.pop_left);
      end
      if (u_checker.state == STATE_READ) begin
        assert (a_q_read && a_q_count != '0);
      end
      if (a_q_pop) begin
        assert (a_q_count != '0);
      end
    end
  end

  // reachability
  always_ff @(posedge clk) begin
    if (rst_n) begin
      cover (watch_pending[2] && log_open && !fault_overrun);
      cover (watch_pending[2] && log_open && fault_overrun && !$past(fault_overrun));
      cover (watch_pending[2] && !log_open && !$past(fault_overrun));
      cover (clear_fault && fault_pair);
      cover (clear_fault && !fault_pair);
      cover (empty_pending[1] && log_open);
      cover (backlog_watching && backlog_reported);
      cover (u_checker.state == STATE_READ && a_q_word == 2'd3);
      cover (u_checker.state == STATE_POP_A);
    end
  end

endmodule
