// Core half of the configuration and command handshakes, and slot arbitration.
// The core loads the held configuration snapshot when the request is seen and
// issues command slots at consecutive edges, a command slot taking the place of
// that cycle's adaptation. A command is acknowledged only once its last slot has
// passed the merge stage: the readback word is captured, or the last initialization
// word is written. After either reset the handshakes first wait for a low request,
// so that a request left high from before the reset is never served.
module npa_core_ctrl
  import npa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        apb_rst_n_sync,

  // Select stage
  input  logic        sel_adapt,
  input  logic [4:0]  sel_set,
  input  logic [4:0]  sel_condition,
  input  logic [31:0] sel_window,
  output logic        ready,

  // Configuration handshake
  input  logic        cfg_req,
  input  logic        snap_enable,
  input  logic [15:0] snap_step,
  input  logic [31:0] snap_freeze,
  input  logic [19:0] snap_init_power,
  output logic        cfg_ack,

  // Command handshake
  input  logic        cmd_req,
  input  logic [1:0]  cmd_op,
  input  logic [9:0]  cmd_context,
  output logic        cmd_ack,
  output logic [57:0] rb_word [3],

  // Slot
  output logic        slot_valid,
  output logic [1:0]  slot_kind,
  output logic [9:0]  slot_context,
  output logic [31:0] slot_window,

  // Merge stage
  input  logic        mrg_valid,
  input  logic [1:0]  mrg_kind,
  input  logic [9:0]  mrg_context,
  input  logic [57:0] mrg_word [3],

  // Configuration copy
  output logic [3:0]  cfg_mu [3],
  output logic [3:0]  cfg_lambda,
  output logic [19:0] cfg_init_power
);

  logic handshake_rst_n;
  assign handshake_rst_n = rst_n_sync && apb_rst_n_sync;

  // Configuration handshake
  logic cfg_req_sync;
  logic cfg_armed;
  logic cfg_load;

  npa_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  assign cfg_load = cfg_armed && !cfg_ack && cfg_req_sync;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      cfg_armed <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (!cfg_req_sync) cfg_armed <= 1'b1;
      if (cfg_load) cfg_ack <= 1'b1;
      else if (!cfg_req_sync) cfg_ack <= 1'b0;
    end
  end

  // Configuration copy
  logic        cfg_enable;
  logic [15:0] cfg_step;
  logic [31:0] cfg_freeze;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ready <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_step <= '0;
      cfg_freeze <= '0;
      cfg_init_power <= '0;
    end else if (cfg_load) begin
      ready <= 1'b1;
      cfg_enable <= snap_enable;
      cfg_step <= snap_step;
      cfg_freeze <= snap_freeze;
      cfg_init_power <= snap_init_power;
    end
  end

  assign cfg_mu[0] = cfg_step[3:0];
  assign cfg_mu[1] = cfg_step[7:4];
  assign cfg_mu[2] = cfg_step[11:8];
  assign cfg_lambda = cfg_step[15:12];

  // Command sequencer
  typedef enum logic [1:0] {
    CMD_WAIT_LOW,
    CMD_IDLE,
    CMD_ISSUE,
    CMD_DRAIN
  } cmd_state_t;

  cmd_state_t  cmd_state;
  logic        cmd_req_sync;
  logic        cmd_start;
  logic        cmd_all;
  logic [9:0]  cmd_next;
  logic        cmd_slot;
  logic [1:0]  cmd_slot_kind;
  logic [9:0]  cmd_slot_context;
  logic        cmd_last;
  logic        rb_capture;
  logic        init_written;

  npa_sync u_cmd_req_sync (
    .clk (clk),
    .d   (cmd_req),
    .q   (cmd_req_sync)
  );

  assign cmd_start = cmd_state == CMD_IDLE && !cmd_ack && cmd_req_sync && ready;

  // Gate on the reset too, so that no slot leaves at the edge that clears the sequencer
  assign cmd_slot = handshake_rst_n && (cmd_start || cmd_state == CMD_ISSUE);

  // First slot straight from the held request, later ones from the counter
  always_comb begin
    if (cmd_start) begin
      cmd_slot_kind = cmd_op == 2'd1 ? SLOT_READBACK : SLOT_INIT;
      case (cmd_op)
        2'd2:    cmd_slot_context = {cmd_context[9:5], 5'd0};
        2'd3:    cmd_slot_context = '0;
        default: cmd_slot_context = cmd_context;
      endcase
    end else begin
      cmd_slot_kind = SLOT_INIT;
      cmd_slot_context = cmd_next;
    end
  end

  assign cmd_last = cmd_all ? &cmd_slot_context : &cmd_slot_context[4:0];
  assign rb_capture = cmd_state == CMD_DRAIN && mrg_valid && mrg_kind == SLOT_READBACK;

  // The macros write the merge stage's word at the next edge, the one that loads the
  // acknowledge. Only this command's initialization slots are in flight, in order.
  assign init_written = cmd_state == CMD_DRAIN && mrg_valid && mrg_kind == SLOT_INIT
                     && (cmd_all ? &mrg_context : &mrg_context[4:0]);

  // The acknowledge is a flop of its own because it crosses to pclk
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      cmd_state <= CMD_WAIT_LOW;
      cmd_ack <= 1'b0;
    end else begin
      case (cmd_state)
        CMD_WAIT_LOW:
          if (!cmd_req_sync) cmd_state <= CMD_IDLE;
        CMD_IDLE:
          if (cmd_ack) begin
            if (!cmd_req_sync) cmd_ack <= 1'b0;
          end else if (cmd_start) begin
            cmd_state <= cmd_op == 2'd1 ? CMD_DRAIN : CMD_ISSUE;
          end
        CMD_ISSUE:
          if (cmd_last) cmd_state <= CMD_DRAIN;
        default:
          if (rb_capture || init_written) begin
            cmd_state <= CMD_IDLE;
            cmd_ack <= 1'b1;
          end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_start) cmd_all <= cmd_op == 2'd3;
    if (cmd_slot) cmd_next <= cmd_slot_context + 10'd1;
  end

  // Readback buffer, held until the next readback
  always_ff @(posedge clk) begin
    if (rb_capture) rb_word <= mrg_word;
  end

  // Arbitration
  logic adapt;
  assign adapt = sel_adapt && cfg_enable && !cfg_freeze[sel_set] && ready;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) slot_valid <= 1'b0;
    else slot_valid <= cmd_slot || adapt;
  end

  always_ff @(posedge clk) begin
    slot_kind <= cmd_slot ? cmd_slot_kind : SLOT_ADAPT;
    slot_context <= cmd_slot ? cmd_slot_context : {sel_set, sel_condition};
    slot_window <= sel_window;
  end

endmodule
