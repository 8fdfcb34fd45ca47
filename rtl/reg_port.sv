module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // crossing to the core
  output logic        core_req,
  output logic        held_we,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE,
    WAIT_ACK_LOW
  } state_t;

  state_t     state;
  logic       ack_sync;
  logic       busy_sync;
  logic [2:0] settle_count;
  logic       settled;
  logic       accept;
  logic       load_pending;
  logic       capture;
  logic       finish;
  logic       crossing_rst_n;

  // the core's reset holds the handshake synchronisers clear. core_rst_n rises two edges
  // after rst_core_n, so the first acknowledge sample after a core reset is taken after
  // the reset has cleared core_ack, and an acknowledge from before it never gets through
  assign crossing_rst_n = rst_n && core_rst_n;

  // synchronisers
  sync_bit u_sync_ack (
    .clk      (clk),
    .rst_n    (crossing_rst_n),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  sync_bit u_sync_busy (
    .clk      (clk),
    .rst_n    (crossing_rst_n),
    .data_in  (core_busy),
    .data_out (busy_sync)
  );

  // the synchronisers read 0 right after a reset even while the core is busy,
  // so new requests wait until they have had time to show the core's state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = settle_count[2];

  // handshake
  assign accept  = (state == IDLE) && !load_pending && reg_req && settled && !busy_sync && !ack_sync;
  assign capture = (state == WAIT_ACK) && ack_sync;
  assign finish  = (state == WAIT_ACK_LOW) && !ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      load_pending <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      load_pending <= accept;

      unique case (state)
        IDLE: begin
          if (load_pending) begin
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            reg_ack <= 1'b1;
            state   <= WAIT_RELEASE;
          end
        end
        WAIT_RELEASE: begin
          if (!reg_req) begin
            state <= WAIT_ACK_LOW;
          end
        end
        WAIT_ACK_LOW: begin
          if (!ack_sync) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // a core reset drops the request, which rises again after it while the access waits,
  // so the core performs that access once more; an acknowledged access is not repeated
  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      core_req <= 1'b0;
    end else if (load_pending || state == WAIT_ACK) begin
      core_req <= 1'b1;
    end else if (state == WAIT_RELEASE && !reg_req) begin
      core_req <= 1'b0;
    end
  end

  // held request, no reset
  logic held_clk;

  clock_gate u_gate_held (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we    <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // read data, zero outside the acknowledge
  logic rdata_clk;

  clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (capture || finish || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= capture ? core_rdata : '0;
    end
  end

  assert property (@(posedge clk) !accept || !core_req);
  assert property (@(posedge clk) reg_ack || (reg_rdata == '0));

endmodule
