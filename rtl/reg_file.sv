module reg_file #(
  parameter int LAYERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // crossing from the register port
  input  logic        core_req,
  input  logic        held_we,
  input  logic [11:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        core_ack,
  output logic        core_busy,
  output logic [31:0] core_rdata,

  // path enables
  output logic        a_enable,
  output logic        b_enable,
  input  logic        a_idle,
  input  logic        b_idle,

  // raster settings
  output logic [10:0] h_total,
  output logic [10:0] hsync_start,
  output logic [10:0] hsync_end,
  output logic [10:0] v_total,
  output logic [10:0] vsync_start,
  output logic [10:0] vsync_end,
  output logic [3:0]  trail,
  input  logic        a_run,
  input  logic        checking,

  // read managers
  output scanout_pkg::frame_cfg_t a_cfg_in,
  output logic        a_cfg_in_valid,
  output logic        a_frame_hold,
  input  logic        a_frame_begin,
  input  logic        a_frame_start,
  output scanout_pkg::frame_cfg_t b_cfg_in,
  output logic        b_frame_hold,
  input  logic        b_first_frame,
  input  logic        b_frame_start,

  // status pulses
  input  logic        a_underflow,
  input  logic        b_underflow,
  input  logic        a_axi_error,
  input  logic        b_axi_error,

  // palette ports, shared command
  output logic        pal_a_req,
  output logic        pal_b_req,
  output logic        pal_we,
  output logic        pal_layer,
  output logic [7:0]  pal_addr,
  output logic [31:0] pal_wdata,
  input  logic        pal_a_ack,
  input  logic [31:0] pal_a_rdata,
  input  logic        pal_b_ack,
  input  logic [31:0] pal_b_rdata,

  // fault log
  input  logic        fault_valid,
  input  logic        fault_pair,
  input  logic [1:0]  fault_layer,
  input  logic        fault_lane,
  input  logic [10:0] fault_line,
  input  logic        fault_overrun,
  output logic        fault_clear,
  output logic        overrun_clear,
  output logic        fault_irq
);

  import scanout_pkg::*;

  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_COMMIT      = 12'h001;
  localparam logic [11:0] ADDR_STATUS      = 12'h002;
  localparam logic [11:0] ADDR_IRQ_EN      = 12'h003;
  localparam logic [11:0] ADDR_FAULT       = 12'h004;
  localparam logic [11:0] ADDR_TRAIL       = 12'h008;
  localparam logic [11:0] ADDR_H_ACTIVE    = 12'h010;
  localparam logic [11:0] ADDR_V_ACTIVE    = 12'h011;
  localparam logic [11:0] ADDR_LAYER_EN    = 12'h012;
  localparam logic [11:0] ADDR_BASE_ADDR   = 12'h014;
  localparam logic [11:0] ADDR_BASE_STRIDE = 12'h015;
  localparam logic [11:0] ADDR_GFX_ADDR    = 12'h016;
  localparam logic [11:0] ADDR_GFX_STRIDE  = 12'h017;
  localparam logic [11:0] ADDR_TT_ADDR     = 12'h018;
  localparam logic [11:0] ADDR_TT_STRIDE   = 12'h019;
  localparam logic [11:0] ADDR_H_TOTAL     = 12'h020;
  localparam logic [11:0] ADDR_HSYNC       = 12'h021;
  localparam logic [11:0] ADDR_V_TOTAL     = 12'h022;
  localparam logic [11:0] ADDR_VSYNC       = 12'h023;

  localparam logic [2:0] LAYER_MASK = (LAYERS == 2) ? 3'b101 : 3'b111;

  // request synchroniser and access sequencer
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    PALETTE,
    RELEASE
  } state_t;

  state_t state;
  logic   req_sync;
  logic   take;
  logic   first_frame;

  sync_bit u_sync_req (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_req),
    .data_out (req_sync)
  );

  // no access lands between the enable of path A and its first frame, which takes the set checked at the enable;
  // the sequencer leaves IDLE only on take, in the cycle that loads the command copy, so it performs the access taken
  assign take = (state == IDLE) && req_sync && !(a_enable && first_frame);

  // command copy, no reset
  logic        cmd_we;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_clk;

  clock_gate u_gate_cmd (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_we    <= held_we;
    cmd_addr  <= held_addr;
    cmd_wdata <= held_wdata;
  end

  // address decode
  logic palette_hit;
  logic palette_path;
  logic palette_layer;
  logic pending_hit;
  logic access;
  logic write;

  assign palette_layer = cmd_addr[8];
  assign palette_path  = cmd_addr[9];
  assign palette_hit   = (cmd_addr[11:10] == 2'b01) && (LAYERS == 3 || palette_layer);

  assign pending_hit = (cmd_addr[11:4] == 8'h01) && (cmd_addr[3:0] <= 4'h9) && (cmd_addr[3:0] != 4'h3);

  assign access = (state == ACCESS);
  assign write  = access && cmd_we;

  logic go;
  logic pending_write;
  logic pending_drop;

  assign pending_write = write && pending_hit && !go;
  assign pending_drop  = write && pending_hit && go;

  function automatic logic write_to(input logic [11:0] address);
    return write && (cmd_addr == address);
  endfunction

  // pending set
  logic [7:0]  pending_h_active;
  logic [10:0] pending_v_active;
  logic [2:0]  pending_layer_en;
  logic [23:0] pending_base_addr;
  logic [15:0] pending_base_stride;
  logic [23:0] pending_gfx_addr;
  logic [15:0] pending_gfx_stride;
  logic [23:0] pending_tt_addr;
  logic [15:0] pending_tt_stride;

  // raster that shows the settings: the one taken at the enable while path A runs
  logic [10:0] taken_h_total;
  logic [10:0] taken_v_total;
  logic [10:0] raster_h_total;
  logic [10:0] raster_v_total;
  logic        a_start;
  logic        taken_clk;

  clock_gate u_gate_taken (
    .clk         (clk),
    .enable      (a_start),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    taken_h_total <= h_total;
    taken_v_total <= v_total;
  end

  assign raster_h_total = a_enable ? taken_h_total : h_total;
  assign raster_v_total = a_enable ? taken_v_total : v_total;

  // legality
  logic [10:0] h_active_half;
  logic [11:0] h_needed;
  logic        a_legal;
  logic        b_legal;
  frame_cfg_t  pending;

  assign h_active_half = {pending_h_active, 3'b000};
  assign h_needed      = {1'b0, h_active_half} + 12'd32;

  assign a_legal = (pending_h_active != '0) && (pending_v_active != '0)
                && (h_needed <= {1'b0, raster_h_total}) && (pending_v_active < raster_v_total);
  assign b_legal = (trail != '0) && (trail <= 4'd8) && ({7'd0, trail} < raster_v_total);

  // control register
  logic ctrl_a_en;
  logic ctrl_b_en;
  logic ctrl_write;
  logic ctrl_a_next;
  logic ctrl_b_next;
  logic a_refused;
  logic b_refused;

  logic a_ready;
  logic b_ready;
  logic b_start;
  logic a_start_refused;
  logic b_start_refused;

  assign ctrl_write  = write_to(ADDR_CTRL);
  assign ctrl_a_next = cmd_wdata[0] && (ctrl_a_en || a_legal);
  assign ctrl_b_next = cmd_wdata[1] && ctrl_a_next && (ctrl_b_en || b_legal);
  assign a_refused   = ctrl_write && cmd_wdata[0] && !ctrl_a_en && !a_legal;
  assign b_refused   = ctrl_write && cmd_wdata[1] && !ctrl_b_en && !(ctrl_a_next && b_legal);

  // enables wait for the read managers to drain, and are checked again as they take effect,
  // never in a cycle that performs an access, so the raster takes exactly the values checked
  assign a_ready = ctrl_a_en && a_idle && !a_enable && !access && !take;
  assign b_ready = ctrl_b_en && b_idle && a_enable && !b_enable && !access;

  assign a_start         = a_ready && a_legal;
  assign b_start         = b_ready && b_legal;
  assign a_start_refused = a_ready && !a_legal;
  assign b_start_refused = b_ready && !b_legal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_a_en <= 1'b0;
      ctrl_b_en <= 1'b0;
    end else if (ctrl_write) begin
      ctrl_a_en <= ctrl_a_next;
      ctrl_b_en <= ctrl_b_next;
    end else begin
      ctrl_a_en <= ctrl_a_en && !a_start_refused;
      ctrl_b_en <= ctrl_b_en && !a_start_refused && !b_start_refused;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      b_enable <= 1'b0;
    end else begin
      a_enable <= ctrl_a_en && (a_enable || a_start);
      b_enable <= ctrl_b_en && a_enable && (b_enable || b_start);
    end
  end

  // commit
  logic go_write;
  logic go_refused;
  logic a_load;

  assign go_write   = write_to(ADDR_COMMIT) && cmd_wdata[0] && !go && a_legal;
  assign go_refused = write_to(ADDR_COMMIT) && cmd_wdata[0] && !go && !a_legal;

  // a commit landing in the cycle of the frame-start load is taken by that load
  assign a_cfg_in_valid = go || go_write || first_frame;
  assign a_load         = a_frame_begin && a_cfg_in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go          <= 1'b0;
      first_frame <= 1'b0;
    end else begin
      go          <= (go || go_write) && !a_frame_begin;
      first_frame <= a_start || (first_frame && !a_frame_begin);
    end
  end

  // pending set registers, gates open in reset as for every bank with a reset value
  logic h_active_clk;
  logic v_active_clk;
  logic base_addr_clk;
  logic base_stride_clk;
  logic gfx_addr_clk;
  logic gfx_stride_clk;
  logic tt_addr_clk;
  logic tt_stride_clk;

  clock_gate u_gate_h_active (
    .clk         (clk),
    .enable      ((pending_write && cmd_addr[3:0] == ADDR_H_ACTIVE[3:0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (h_active_clk)
  );

  clock_gate u_gate_v_active (
    .clk         (clk),
    .enable      ((pending_write && cmd_addr[3:0] == ADDR_V_ACTIVE[3:0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (v_active_clk)
  );

  clock_gate u_gate_base_addr (
    .clk         (clk),
    .enable      ((pending_write && cmd_addr[3:0] == ADDR_BASE_ADDR[3:0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_addr_clk)
  );

  clock_gate u_gate_base_stride (
    .clk         (clk),
    .enable      ((pending_write && cmd_addr[3:0] == ADDR_BASE_STRIDE[3:0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_stride_clk)
  );

  clock_gate u_gate_gfx_addr (
    .clk         (clk),
    .enable      ((pending_write && cmd_addr[3:0] == ADDR_GFX_ADDR[3:0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gfx_addr_clk)
  );

  clock_gate u_gate_gfx_stride (
    .clk         (clk),
    .enable      ((pending_write && cmd_addr[3:0] == ADDR_GFX_STRIDE[3:0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gfx_stride_clk)
  );

  clock_gate u_gate_tt_addr (
    .clk         (clk),
    .enable      ((pending_write && cmd_addr[3:0] == ADDR_TT_ADDR[3:0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tt_addr_clk)
  );

  clock_gate u_gate_tt_stride (
    .clk         (clk),
    .enable      ((pending_write && cmd_addr[3:0] == ADDR_TT_STRIDE[3:0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tt_stride_clk)
  );

  always_ff @(posedge h_active_clk or negedge rst_n) begin
    if (!rst_n) pending_h_active <= 8'd180;
    else        pending_h_active <= cmd_wdata[11:4];
  end

  always_ff @(posedge v_active_clk or negedge rst_n) begin
    if (!rst_n) pending_v_active <= 11'd1080;
    else        pending_v_active <= cmd_wdata[10:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_layer_en <= LAYER_MASK;
    end else if (pending_write && cmd_addr[3:0] == ADDR_LAYER_EN[3:0]) begin
      pending_layer_en <= cmd_wdata[2:0] & LAYER_MASK;
    end
  end

  always_ff @(posedge base_addr_clk or negedge rst_n) begin
    if (!rst_n) pending_base_addr <= '0;
    else        pending_base_addr <= cmd_wdata[31:8];
  end

  always_ff @(posedge base_stride_clk or negedge rst_n) begin
    if (!rst_n) pending_base_stride <= 16'd45;
    else        pending_base_stride <= cmd_wdata[23:8];
  end

  always_ff @(posedge gfx_addr_clk or negedge rst_n) begin
    if (!rst_n) pending_gfx_addr <= '0;
    else        pending_gfx_addr <= cmd_wdata[31:8];
  end

  always_ff @(posedge gfx_stride_clk or negedge rst_n) begin
    if (!rst_n) pending_gfx_stride <= 16'd12;
    else        pending_gfx_stride <= cmd_wdata[23:8];
  end

  always_ff @(posedge tt_addr_clk or negedge rst_n) begin
    if (!rst_n) pending_tt_addr <= '0;
    else        pending_tt_addr <= cmd_wdata[31:8];
  end

  always_ff @(posedge tt_stride_clk or negedge rst_n) begin
    if (!rst_n) pending_tt_stride <= 16'd12;
    else        pending_tt_stride <= cmd_wdata[23:8];
  end

  always_comb begin
    pending.h_active    = {pending_h_active, 4'b0000};
    pending.v_active    = pending_v_active;
    pending.layer_en    = pending_layer_en;
    pending.base_addr   = pending_base_addr;
    pending.base_stride = pending_base_stride;
    pending.gfx_addr    = pending_gfx_addr;
    pending.gfx_stride  = pending_gfx_stride;
    pending.tt_addr     = pending_tt_addr;
    pending.tt_stride   = pending_tt_stride;
  end

  assign a_cfg_in = pending;

  // path B's settings. begun_cfg follows path A's read manager and loads from the pending set,
  // as path A's own copy does. shown_cfg holds the set of the frame that path A's lanes have
  // started until path B's lanes start it too. Path A's lanes never start another frame before
  // that, because TRAIL < V_TOTAL, so two sets are enough.
  frame_cfg_t begun_cfg;
  frame_cfg_t shown_cfg;
  logic       begun_clk;
  logic       shown_clk;
  logic       a_begun;
  logic       shown_waiting;

  clock_gate u_gate_begun (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (scan_en),
    .gated_clk   (begun_clk)
  );

  always_ff @(posedge begun_clk) begin
    begun_cfg <= pending;
  end

  clock_gate u_gate_shown (
    .clk         (clk),
    .enable      (a_frame_start),
    .test_enable (scan_en),
    .gated_clk   (shown_clk)
  );

  always_ff @(posedge shown_clk) begin
    shown_cfg <= begun_cfg;
  end

  // a frame that path A's read manager begins in the cycle its lanes start the frame before is
  // abandoned and begun again, and a frame that it drops is shown with the set it took last.
  // Only frames that path B's raster will start are kept for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_begun       <= 1'b0;
      shown_waiting <= 1'b0;
    end else begin
      a_begun       <= a_enable && !a_frame_start && (a_begun || a_frame_begin);
      shown_waiting <= b_enable && ((a_frame_start && (b_first_frame || checking)) || (shown_waiting && !b_frame_start));
    end
  end

  // path B's read manager takes the set of the frame after the one its lanes show. The hold at
  // path A's frame start keeps it off a frame that path A began one cycle earlier, which path B's
  // raster skips when that begin started path B. Path A never waits for path B, so a stall on
  // port B stays off the pins.
  assign b_cfg_in     = shown_waiting ? shown_cfg : begun_cfg;
  assign b_frame_hold = a_frame_start || (!shown_waiting && !a_begun);
  assign a_frame_hold = 1'b0;

  // raster settings
  logic h_total_clk;
  logic hsync_clk;
  logic v_total_clk;
  logic vsync_clk;

  clock_gate u_gate_h_total (
    .clk         (clk),
    .enable      (write_to(ADDR_H_TOTAL) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (h_total_clk)
  );

  clock_gate u_gate_hsync (
    .clk         (clk),
    .enable      (write_to(ADDR_HSYNC) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hsync_clk)
  );

  clock_gate u_gate_v_total (
    .clk         (clk),
    .enable      (write_to(ADDR_V_TOTAL) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (v_total_clk)
  );

  clock_gate u_gate_vsync (
    .clk         (clk),
    .enable      (write_to(ADDR_VSYNC) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (vsync_clk)
  );

  always_ff @(posedge h_total_clk or negedge rst_n) begin
    if (!rst_n) h_total <= 11'd1800;
    else        h_total <= cmd_wdata[10:0];
  end

  always_ff @(posedge hsync_clk or negedge rst_n) begin
    if (!rst_n) begin
      hsync_start <= 11'd1464;
      hsync_end   <= 11'd1508;
    end else begin
      hsync_start <= cmd_wdata[10:0];
      hsync_end   <= cmd_wdata[26:16];
    end
  end

  always_ff @(posedge v_total_clk or negedge rst_n) begin
    if (!rst_n) v_total <= 11'd1100;
    else        v_total <= cmd_wdata[10:0];
  end

  always_ff @(posedge vsync_clk or negedge rst_n) begin
    if (!rst_n) begin
      vsync_start <= 11'd1084;
      vsync_end   <= 11'd1089;
    end else begin
      vsync_start <= cmd_wdata[10:0];
      vsync_end   <= cmd_wdata[26:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trail <= 4'd1;
    end else if (write_to(ADDR_TRAIL)) begin
      trail <= cmd_wdata[3:0];
    end
  end

  // status
  logic [5:0] status_error;
  logic [5:0] status_set;
  logic [5:0] status_clear;

  assign status_set = {pending_drop,
                       a_refused || b_refused || go_refused || a_start_refused || b_start_refused,
                       b_axi_error,
                       a_axi_error,
                       b_underflow,
                       a_underflow};

  assign status_clear = write_to(ADDR_STATUS) ? cmd_wdata[5:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_error <= '0;
    end else begin
      status_error <= status_set | (status_error & ~status_clear);
    end
  end

  // interrupt enables, gated so that the reserved bit 8 can join the bank
  logic [5:0] irq_enable;
  logic       irq_fault_enable;
  logic       irq_enable_clk;

  clock_gate u_gate_irq_enable (
    .clk         (clk),
    .enable      (write_to(ADDR_IRQ_EN) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable       <= '0;
      irq_fault_enable <= 1'b0;
    end else begin
      irq_enable       <= cmd_wdata[5:0];
      irq_fault_enable <= cmd_wdata[16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_irq <= 1'b0;
    end else begin
      fault_irq <= (|(status_error & irq_enable)) || (fault_valid && irq_fault_enable);
    end
  end

  // fault log clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_clear   <= 1'b0;
      overrun_clear <= 1'b0;
    end else begin
      fault_clear   <= write_to(ADDR_FAULT) && cmd_wdata[0];
      overrun_clear <= write_to(ADDR_FAULT) && cmd_wdata[31];
    end
  end

  // read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    unique case (cmd_addr)
      ADDR_CTRL:        read_value[1:0]   = {ctrl_b_en, ctrl_a_en};
      ADDR_COMMIT:      read_value[0]     = go;
      ADDR_STATUS:      read_value        = {12'd0, b_idle, a_idle, checking, a_run, 10'd0, status_error};
      ADDR_IRQ_EN:      read_value        = {15'd0, irq_fault_enable, 10'd0, irq_enable};
      ADDR_FAULT:       read_value        = {fault_overrun, 4'd0, fault_line, 11'd0, fault_lane, fault_layer, fault_pair, fault_valid};
      ADDR_TRAIL:       read_value[3:0]   = trail;
      ADDR_H_ACTIVE:    read_value[11:0]  = pending.h_active;
      ADDR_V_ACTIVE:    read_value[10:0]  = pending.v_active;
      ADDR_LAYER_EN:    read_value[2:0]   = pending.layer_en;
      ADDR_BASE_ADDR:   read_value[31:8]  = pending.base_addr;
      ADDR_BASE_STRIDE: read_value[23:8]  = pending.base_stride;
      ADDR_GFX_ADDR:    read_value[31:8]  = pending.gfx_addr;
      ADDR_GFX_STRIDE:  read_value[23:8]  = pending.gfx_stride;
      ADDR_TT_ADDR:     read_value[31:8]  = pending.tt_addr;
      ADDR_TT_STRIDE:   read_value[23:8]  = pending.tt_stride;
      ADDR_H_TOTAL:     read_value[10:0]  = h_total;
      ADDR_HSYNC:       read_value        = {5'd0, hsync_end, 5'd0, hsync_start};
      ADDR_V_TOTAL:     read_value[10:0]  = v_total;
      ADDR_VSYNC:       read_value        = {5'd0, vsync_end, 5'd0, vsync_start};
      default:          read_value        = '0;
    endcase
  end

  // palette access
  logic pal_ack;
  logic [31:0] pal_rdata;

  assign pal_ack   = palette_path ? pal_b_ack : pal_a_ack;
  assign pal_rdata = palette_path ? pal_b_rdata : pal_a_rdata;

  assign pal_we    = cmd_we;
  assign pal_layer = palette_layer;
  assign pal_addr  = cmd_addr[7:0];
  assign pal_wdata = cmd_wdata;

  // read data to the register port, stable while acknowledged
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = (access && !palette_hit) || (state == PALETTE && pal_ack);

  clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cmd_we)           core_rdata <= '0;
    else if (palette_hit) core_rdata <= pal_rdata;
    else                  core_rdata <= read_value;
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      core_busy <= 1'b0;
      core_ack  <= 1'b0;
      pal_a_req <= 1'b0;
      pal_b_req <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (take) begin
            core_busy <= 1'b1;
            state     <= ACCESS;
          end
        end
        ACCESS: begin
          if (palette_hit) begin
            pal_a_req <= !palette_path;
            pal_b_req <= palette_path;
            state     <= PALETTE;
          end else begin
            core_ack <= 1'b1;
            state    <= RELEASE;
          end
        end
        PALETTE: begin
          if (pal_ack) begin
            pal_a_req <= 1'b0;
            pal_b_req <= 1'b0;
            core_ack  <= 1'b1;
            state     <= RELEASE;
          end
        end
        RELEASE: begin
          if (!req_sync) begin
            core_ack  <= 1'b0;
            core_busy <= 1'b0;
            state     <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assert property (@(posedge clk) !(pal_a_req && pal_b_req));
  assert property (@(posedge clk) !b_enable || a_enable);
  assert property (@(posedge clk) !core_ack || core_busy);
  assert property (@(posedge clk) !(a_frame_start && shown_waiting && !b_frame_start));

endmodule
