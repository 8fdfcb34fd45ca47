module queue_formal
  import tag_rules::*;
#(
  parameter bit POP_FREES_SLOT = 0,
  parameter bit REACH = 0
) (
  input  logic             clk,

  input  logic             a_sig_valid,
  input  logic             a_sig_line_end,
  input  logic [10:0]      a_sig_line,
  input  logic [1:0][31:0] a_sig_base,
  input  logic [1:0][31:0] a_sig_gfx,
  input  logic [1:0][31:0] a_sig_tt,
  input  logic [1:0][23:0] a_sig_out,
  input  logic [1:0]       a_frame,
  input  logic             a_seq_clear,
  input  logic             a_q_read,
  input  logic [1:0]       a_q_word,
  input  logic             a_q_pop,
  input  logic             a_q_discard,
  input  logic [1:0]       a_q_keep_frame,
  input  logic [10:0]      a_q_keep_line,
  input  logic             a_pick,

  input  logic             b_sig_valid,
  input  logic             b_sig_line_end,
  input  logic [10:0]      b_sig_line,
  input  logic [1:0][31:0] b_sig_base,
  input  logic [1:0][31:0] b_sig_gfx,
  input  logic [1:0][31:0] b_sig_tt,
  input  logic [1:0][23:0] b_sig_out,
  input  logic [1:0]       b_frame,
  input  logic             b_seq_clear,
  input  logic             b_q_read,
  input  logic [1:0]       b_q_word,
  input  logic             b_q_pop
);

  // The reach and bad tasks search for traces hundreds of cycles deep. They tie off the discard, which
  // leaves the count free of the tags, and leave out the tag properties, which hold for every trace.
  localparam bit DEEP = REACH || POP_FREES_SLOT;

  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  logic        a_rec_done;
  logic        a_rec_dropped;
  logic [1:0]  a_rec_frame;
  logic [10:0] a_rec_line;
  logic [6:0]  a_q_count;
  logic [1:0]  a_q_head_frame;
  logic [10:0] a_q_head_line;
  logic [63:0] a_q_data;

  signature_a u_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sig_valid    (a_sig_valid),
    .sig_line_end (a_sig_line_end),
    .sig_line     (a_sig_line),
    .sig_base     (a_sig_base),
    .sig_gfx      (a_sig_gfx),
    .sig_tt       (a_sig_tt),
    .sig_out      (a_sig_out),
    .frame        (a_frame),
    .seq_clear    (a_seq_clear),
    .rec_done     (a_rec_done),
    .rec_dropped  (a_rec_dropped),
    .rec_frame    (a_rec_frame),
    .rec_line     (a_rec_line),
    .q_count      (a_q_count),
    .q_head_frame (a_q_head_frame),
    .q_head_line  (a_q_head_line),
    .q_read       (a_q_read),
    .q_word       (a_q_word),
    .q_data       (a_q_data),
    .q_pop        (a_q_pop),
    .q_discard    (a_q_discard && !DEEP),
    .q_keep_frame (a_q_keep_frame),
    .q_keep_line  (a_q_keep_line)
  );

  logic        b_rec_done;
  logic        b_rec_dropped;
  logic [1:0]  b_rec_frame;
  logic [10:0] b_rec_line;
  logic [6:0]  b_q_count;
  logic [63:0] b_q_data;

  signature_b u_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sig_valid    (b_sig_valid),
    .sig_line_end (b_sig_line_end),
    .sig_line     (b_sig_line),
    .sig_base     (b_sig_base),
    .sig_gfx      (b_sig_gfx),
    .sig_tt       (b_sig_tt),
    .sig_out      (b_sig_out),
    .frame        (b_frame),
    .seq_clear    (b_seq_clear),
    .rec_done     (b_rec_done),
    .rec_dropped  (b_rec_dropped),
    .rec_frame    (b_rec_frame),
    .rec_line     (b_rec_line),
    .q_count      (b_q_count),
    .q_read       (b_q_read),
    .q_word       (b_q_word),
    .q_data       (b_q_data),
    .q_pop        (b_q_pop)
  );

  // arrival of a record, and a record waiting for the queue port
  logic a_arrive;
  logic b_arrive;
  logic a_pending;
  logic b_pending;

  assign a_arrive  = u_a.capture;
  assign b_arrive  = u_b.capture && !b_seq_clear;
  assign a_pending = u_a.words_left != '0;
  assign b_pending = u_b.record_pending;

  // arrivals at 64 records and at 63 after a pop, and a dropped record until the next arrival
  logic a_full_arrival;
  logic b_full_arrival;
  logic a_after_pop;
  logic b_after_pop;
  logic a_drop_open;
  logic b_drop_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_full_arrival <= 1'b0;
      b_full_arrival <= 1'b0;
      a_after_pop    <= 1'b0;
      b_after_pop    <= 1'b0;
      a_drop_open    <= 1'b0;
      b_drop_open    <= 1'b0;
    end else begin
      a_full_arrival <= a_arrive && a_q_count == 7'd64;
      b_full_arrival <= b_arrive && b_q_count == 7'd64;
      a_after_pop    <= a_arrive && a_q_count == 7'd63 && !u_a.dropping;
      b_after_pop    <= b_arrive && b_q_count == 7'd63 && !u_b.dropping;
      if (a_arrive || a_seq_clear) a_drop_open <= a_arrive && !a_seq_clear && a_q_count == 7'd64;
      if (b_arrive || b_seq_clear) b_drop_open <= b_arrive && !b_seq_clear && b_q_count == 7'd64;
    end
  end

  // the checker pops only a queue that holds a record, never while path A's queue discards, and the
  // lanes end no line while a record waits. these are the assertions of each unit, which the script removes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assume (!a_q_pop || a_q_count != '0);
      assume (!b_q_pop || b_q_count != '0);
      assume (!a_arrive || !a_pending);
      assume (!b_arrive || !b_pending);
      assume (!(a_q_pop && u_a.discard_request));
    end
  end

  // a record that arrives at 64 records is dropped and never written, even with a pop in the same cycle,
  // and one that arrives in the cycle after the pop is kept
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (a_full_arrival) begin
        if (POP_FREES_SLOT && $past(u_a.pop)) begin
          assert (!a_rec_dropped && a_pending);
        end else begin
          assert (a_rec_done && a_rec_dropped);
          assert (!a_pending);
          assert (u_a.dropping);
          assert (a_q_count == 7'd64 - 7'($past(u_a.pop)));
        end
      end
      if (b_full_arrival) begin
        if (POP_FREES_SLOT && $past(b_q_pop)) begin
          assert (!b_rec_dropped && b_pending);
        end else begin
          assert (b_rec_done && b_rec_dropped);
          assert (!b_pending);
          assert (u_b.dropping);
          assert (b_q_count == 7'd64 - 7'($past(b_q_pop)));
        end
      end
      if (a_after_pop) begin
        assert (!a_rec_dropped && a_pending);
      end
      if (b_after_pop) begin
        assert (!b_rec_dropped && b_pending);
      end
      if (a_drop_open && !a_arrive) begin
        assert (!a_pending);
      end
      if (b_drop_open && !b_arrive) begin
        assert (!b_pending);
      end
    end
  end

  if (!DEEP) begin : g_tags
    // tags of path A's records: each record's frame and line follow the raster, so a record is the next
    // line of the frame before it or line 0 of the next frame, except the first after a reset or flush
    logic [12:0] a_capture_tag;
    logic [12:0] a_last_capture;
    logic        a_last_valid;
    logic [12:0] a_head;
    logic [12:0] a_stored_tag;
    logic        a_begins_next;

    assign a_capture_tag = {a_frame, u_a.rec_line};
    assign a_head        = {a_q_head_frame, a_q_head_line};
    assign a_stored_tag  = {u_a.rec_frame, u_a.rec_line};

    always_ff @(posedge clk) begin
      if (!rst_n || a_seq_clear) begin
        a_last_valid <= 1'b0;
      end else if (a_arrive) begin
        a_last_capture <= a_capture_tag;
        a_last_valid   <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && a_arrive && a_last_valid) begin
        assume (a_capture_tag == successor(a_last_capture, u_a.rec_line == '0));
      end
    end

    // one record picked by the solver while it is stored, followed until it leaves the queue
    logic       picked;
    logic [6:0] picked_ahead;
    logic       dropped_since;

    always_ff @(posedge clk) begin
      if (!rst_n || a_seq_clear) begin
        picked <= 1'b0;
      end else if (!picked) begin
        picked        <= u_a.stored && a_pick;
        picked_ahead  <= a_q_count - 7'(u_a.pop);
        dropped_since <= 1'b0;
      end else begin
        if (u_a.pop) begin
          picked       <= picked_ahead != '0;
          picked_ahead <= picked_ahead - 7'd1;
        end
        if (u_a.capture && u_a.drop) begin
          dropped_since <= 1'b1;
        end
      end
    end

    // after a drop the queue takes no record until it has emptied, so records side by side in the
    // queue are consecutive captures
    always_ff @(posedge clk) begin
      if (rst_n && picked && !a_seq_clear) begin
        assert (picked_ahead < a_q_count);
        assert (!(dropped_since && u_a.stored));
      end
    end

    // each step of the head tag: a record stored into an empty queue, or the next record after a pop
    // through the flag of its slot, and each slot's flag from the line of its record
    always_ff @(posedge clk) begin
      a_begins_next <= u_a.frame_begins[u_a.head_record + 6'd1];
    end

    always_ff @(posedge clk) begin
      if (rst_n && $past(rst_n) && !$past(a_seq_clear)) begin
        if ($past(u_a.head_refill)) begin
          assert (a_head == $past(a_stored_tag));
        end else if ($past(u_a.pop) && a_q_count != '0) begin
          assert (a_head == successor($past(a_head), a_begins_next));
        end else if (a_q_count != '0 && $past(a_q_count) != '0) begin
          assert (a_head == $past(a_head));
        end
        if ($past(u_a.stored)) begin
          assert (u_a.frame_begins[$past(u_a.tail_record)] == ($past(u_a.rec_line) == '0));
        end
      end
    end

    // a discard removes only a head older than the checker's tag of the cycle before, one a cycle
    always_ff @(posedge clk) begin
      if (rst_n && $past(rst_n) && u_a.discard_pop) begin
        assert ($past(a_q_discard) && older(a_head, $past({a_q_keep_frame, a_q_keep_line})));
      end
      if (rst_n && $past(rst_n) && $past(a_q_discard) && a_q_count != '0 && !a_seq_clear
          && older(a_head, $past({a_q_keep_frame, a_q_keep_line}))) begin
        assert (u_a.discard_pop);
      end
    end
  end

  // both cases from reset. each is asserted never to happen, so that the solver has to show a trace of it
  if (REACH) begin : g_reach
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(a_arrive && a_q_count == 7'd64 && u_a.pop));
        assert (!(b_arrive && b_q_count == 7'd64 && b_q_pop));
        assert (!(a_arrive && a_q_count == 7'd63 && $past(u_a.pop) && $past(a_q_count) == 7'd64 && !u_a.dropping));
        assert (!(b_arrive && b_q_count == 7'd63 && $past(b_q_pop) && $past(b_q_count) == 7'd64 && !u_b.dropping));
      end
    end
  end

endmodule

// the queue's data is left out, because it reaches neither the count nor the drop
module sram_1p_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  assign read_data = '0;

endmodule
