// APB register file and the APB half of the configuration and command handshakes.
// Responses are registered in the setup phase, so that every transfer but a
// command write completes without wait states. A command write waits until the
// configuration has reached the core and then runs its own request. A core reset
// seen before the acknowledge ends it with an error.
module npa_apb_regs (
  input  logic        pclk,
  input  logic        rst_n_sync,
  input  logic        core_rst_n_sync,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Configuration handshake
  output logic        cfg_req,
  output logic        snap_enable,
  output logic [15:0] snap_step,
  output logic [31:0] snap_freeze,
  output logic [19:0] snap_init_power,
  input  logic        cfg_ack,

  // Command handshake
  output logic        cmd_req,
  output logic [1:0]  cmd_op,
  output logic [9:0]  cmd_context,
  input  logic        cmd_ack,
  input  logic [57:0] rb_word [3]
);

  localparam logic [9:0] ADDR_CTRL       = 10'h000;
  localparam logic [9:0] ADDR_STEP       = 10'h001;
  localparam logic [9:0] ADDR_FREEZE     = 10'h002;
  localparam logic [9:0] ADDR_INIT_POWER = 10'h003;
  localparam logic [9:0] ADDR_COMMAND    = 10'h004;
  localparam logic [9:0] ADDR_STATUS     = 10'h005;
  localparam logic [9:0] ADDR_RB1_LO     = 10'h008;
  localparam logic [9:0] ADDR_RB1_HI     = 10'h009;
  localparam logic [9:0] ADDR_RB2_LO     = 10'h00A;
  localparam logic [9:0] ADDR_RB2_HI     = 10'h00B;
  localparam logic [9:0] ADDR_RB3_LO     = 10'h00C;
  localparam logic [9:0] ADDR_RB3_HI     = 10'h00D;

  localparam logic [1:0] OP_READBACK = 2'd1;

  logic [9:0] word_addr;
  assign word_addr = apb_paddr[11:2];

  logic cfg_ack_sync;
  logic cmd_ack_sync;

  npa_sync u_cfg_ack_sync (
    .clk (pclk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  npa_sync u_cmd_ack_sync (
    .clk (pclk),
    .d   (cmd_ack),
    .q   (cmd_ack_sync)
  );

  // Registers
  logic        ctrl_enable;
  logic [15:0] step;
  logic [31:0] freeze;
  logic [19:0] init_power;
  logic [57:0] rb [3];
  logic        cfg_dirty;
  logic        core_ready;
  logic        core_reset;

  assign core_reset = !core_rst_n_sync;

  // Read data
  logic [31:0] read_data;

  always_comb begin
    case (word_addr)
      ADDR_CTRL:       read_data = {31'd0, ctrl_enable};
      ADDR_STEP:       read_data = {16'd0, step};
      ADDR_FREEZE:     read_data = freeze;
      ADDR_INIT_POWER: read_data = {12'd0, init_power};
      ADDR_STATUS:     read_data = {29'd0, core_reset, cfg_dirty || cfg_req, core_ready};
      ADDR_RB1_LO:     read_data = rb[0][31:0];
      ADDR_RB1_HI:     read_data = {6'd0, rb[0][57:32]};
      ADDR_RB2_LO:     read_data = rb[1][31:0];
      ADDR_RB2_HI:     read_data = {6'd0, rb[1][57:32]};
      ADDR_RB3_LO:     read_data = rb[2][31:0];
      ADDR_RB3_HI:     read_data = {6'd0, rb[2][57:32]};
      default:         read_data = '0;
    endcase
  end

  // Refusals
  logic step_refused;
  logic power_refused;
  logic write_refused;
  logic command_write;
  logic command_refused;

  assign step_refused = apb_pwdata[3:2] == 2'd0 || apb_pwdata[7:6] == 2'd0
                     || apb_pwdata[11:10] == 2'd0 || apb_pwdata[15:14] == 2'd0;
  assign power_refused = apb_pwdata[19:0] == 20'd0;
  assign write_refused = (word_addr == ADDR_STEP && step_refused)
                      || (word_addr == ADDR_INIT_POWER && power_refused);
  assign command_write = apb_pwrite && word_addr == ADDR_COMMAND;
  assign command_refused = apb_pwdata[17:16] == 2'd0 || core_reset;

  // Transfer response
  logic cmd_busy;
  logic cmd_done;
  logic write_done;

  assign cmd_done = cmd_req && cmd_ack_sync;

  always_ff @(posedge pclk) begin
    if (!rst_n_sync) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      cmd_busy <= 1'b0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (cmd_busy) begin
      // An acknowledge that is already through its synchronizer wins over a core
      // reset seen at the same edge, because the core finished before the reset
      if (cmd_done) begin
        apb_pready <= 1'b1;
        cmd_busy <= 1'b0;
      end else if (core_reset) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        cmd_busy <= 1'b0;
      end
    end else if (apb_psel) begin
      if (command_write && !command_refused) begin
        cmd_busy <= 1'b1;
      end else begin
        apb_pready <= 1'b1;
        apb_pslverr <= apb_pwrite && (write_refused || command_write);
        apb_prdata <= apb_pwrite ? '0 : read_data;
      end
    end
  end

  assign write_done = apb_pready && apb_psel && apb_penable && apb_pwrite && !apb_pslverr;

  // Configuration registers
  logic cfg_write;
  assign cfg_write = write_done && word_addr <= ADDR_INIT_POWER;

  always_ff @(posedge pclk) begin
    if (!rst_n_sync) begin
      ctrl_enable <= 1'b0;
      step <= 16'h6666;
      freeze <= '0;
      init_power <= 20'h00400;
    end else if (write_done) begin
      case (word_addr)
        ADDR_CTRL:       ctrl_enable <= apb_pwdata[0];
        ADDR_STEP:       step <= apb_pwdata[15:0];
        ADDR_FREEZE:     freeze <= apb_pwdata;
        ADDR_INIT_POWER: init_power <= apb_pwdata[19:0];
        default: ;
      endcase
    end
  end

  // Handshakes, cleared by either reset
  logic handshake_rst_n;
  logic cfg_start;
  logic cmd_start;

  assign handshake_rst_n = rst_n_sync && core_rst_n_sync;
  assign cfg_start = cfg_dirty && !cfg_req && !cfg_ack_sync;
  assign cmd_start = cmd_busy && !cmd_req && !cmd_ack_sync
                  && !cfg_dirty && !cfg_req && !cfg_ack_sync;

  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      cfg_dirty <= 1'b1;
      cfg_req <= 1'b0;
      core_ready <= 1'b0;
      cmd_req <= 1'b0;
    end else begin
      if (cfg_write) cfg_dirty <= 1'b1;
      else if (cfg_start) cfg_dirty <= 1'b0;

      if (cfg_req && cfg_ack_sync) begin
        cfg_req <= 1'b0;
        core_ready <= 1'b1;
      end else if (cfg_start) begin
        cfg_req <= 1'b1;
      end

      if (cmd_done) cmd_req <= 1'b0;
      else if (cmd_start) cmd_req <= 1'b1;
    end
  end

  // Held request data
  always_ff @(posedge pclk) begin
    if (cfg_start) begin
      snap_enable <= ctrl_enable;
      snap_step <= step;
      snap_freeze <= freeze;
      snap_init_power <= init_power;
    end
    if (cmd_start) begin
      cmd_op <= apb_pwdata[17:16];
      cmd_context <= apb_pwdata[9:0];
    end
  end

  // Readback registers
  always_ff @(posedge pclk) begin
    if (!rst_n_sync) begin
      for (int stage = 0; stage < 3; stage++) rb[stage] <= '0;
    end else if (cmd_done && cmd_op == OP_READBACK) begin
      rb <= rb_word;
    end
  end

endmodule
