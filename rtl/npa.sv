// npa top level
module npa #(
  parameter int ORDER = 3
) (
  input  logic        det_valid,
  input  logic [31:0] det_noise,
  input  logic [3:0]  det_nrz,
  input  logic [4:0]  det_set,
  output logic        tap_valid,
  output logic [45:0] tap_data,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  input  logic        clk,
  output logic [7:0]  scan_out
);

  // Reset synchronizers
  logic core_rst_n;
  logic core_rst_pclk_n;
  logic apb_rst_n;
  logic apb_rst_clk_n;

  npa_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  npa_reset_sync u_core_reset_pclk (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_pclk_n)
  );

  npa_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  npa_reset_sync u_apb_reset_clk (
    .clk        (clk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_clk_n)
  );

  // Input selector
  logic        ready;
  logic        sel_adapt;
  logic [4:0]  sel_set;
  logic [4:0]  sel_condition;
  logic [31:0] sel_window;

  npa_input_selector u_selector (
    .clk           (clk),
    .rst_n_sync    (core_rst_n),
    .ready         (ready),
    .det_valid     (det_valid),
    .det_noise     (det_noise),
    .det_nrz       (det_nrz),
    .det_set       (det_set),
    .sel_adapt     (sel_adapt),
    .sel_set       (sel_set),
    .sel_condition (sel_condition),
    .sel_window    (sel_window)
  );

  // Core control
  logic        cfg_req;
  logic        cfg_ack;
  logic        snap_enable;
  logic [15:0] snap_step;
  logic [31:0] snap_freeze;
  logic [19:0] snap_init_power;
  logic        cmd_req;
  logic        cmd_ack;
  logic [1:0]  cmd_op;
  logic [9:0]  cmd_context;
  logic [57:0] rb_word [3];

  logic        slot_valid;
  logic [1:0]  slot_kind;
  logic [9:0]  slot_context;
  logic [31:0] slot_window;
  logic        mrg_valid;
  logic [1:0]  mrg_kind;
  logic [9:0]  mrg_context;
  logic [57:0] mrg_word [3];
  logic [3:0]  cfg_mu [3];
  logic [3:0]  cfg_lambda;
  logic [19:0] cfg_init_power;

  npa_core_ctrl u_ctrl (
    .clk             (clk),
    .rst_n_sync      (core_rst_n),
    .apb_rst_n_sync  (apb_rst_clk_n),
    .sel_adapt       (sel_adapt),
    .sel_set         (sel_set),
    .sel_condition   (sel_condition),
    .sel_window      (sel_window),
    .ready           (ready),
    .cfg_req         (cfg_req),
    .snap_enable     (snap_enable),
    .snap_step       (snap_step),
    .snap_freeze     (snap_freeze),
    .snap_init_power (snap_init_power),
    .cfg_ack         (cfg_ack),
    .cmd_req         (cmd_req),
    .cmd_op          (cmd_op),
    .cmd_context     (cmd_context),
    .cmd_ack         (cmd_ack),
    .rb_word         (rb_word),
    .slot_valid      (slot_valid),
    .slot_kind       (slot_kind),
    .slot_context    (slot_context),
    .slot_window     (slot_window),
    .mrg_valid       (mrg_valid),
    .mrg_kind        (mrg_kind),
    .mrg_context     (mrg_context),
    .mrg_word        (mrg_word),
    .cfg_mu          (cfg_mu),
    .cfg_lambda      (cfg_lambda),
    .cfg_init_power  (cfg_init_power)
  );

  // APB registers
  npa_apb_regs u_apb (
    .pclk            (pclk),
    .rst_n_sync      (apb_rst_n),
    .core_rst_n_sync (core_rst_pclk_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .cfg_req         (cfg_req),
    .snap_enable     (snap_enable),
    .snap_step       (snap_step),
    .snap_freeze     (snap_freeze),
    .snap_init_power (snap_init_power),
    .cfg_ack         (cfg_ack),
    .cmd_req         (cmd_req),
    .cmd_op          (cmd_op),
    .cmd_context     (cmd_context),
    .cmd_ack         (cmd_ack),
    .rb_word         (rb_word)
  );

  // Context store
  logic [57:0] rd_word [3];
  logic signed [17:0] step_dk [3];
  logic signed [17:0] step_dpf [3];
  logic signed [17:0] step_dpb [3];

  npa_context_store u_store (
    .clk            (clk),
    .rst_n_sync     (core_rst_n),
    .scan_en        (scan_en),
    .slot_valid     (slot_valid),
    .slot_kind      (slot_kind),
    .slot_context   (slot_context),
    .cfg_init_power (cfg_init_power),
    .step_dk        (step_dk),
    .step_dpf       (step_dpf),
    .step_dpb       (step_dpb),
    .rd_word        (rd_word),
    .mrg_valid      (mrg_valid),
    .mrg_kind       (mrg_kind),
    .mrg_context    (mrg_context),
    .mrg_word       (mrg_word)
  );

  // Adaptation datapath
  npa_adapt_datapath #(
    .ORDER (ORDER)
  ) u_datapath (
    .clk         (clk),
    .rst_n_sync  (core_rst_n),
    .slot_valid  (slot_valid),
    .slot_kind   (slot_kind),
    .slot_window (slot_window),
    .rd_word     (rd_word),
    .cfg_mu      (cfg_mu),
    .cfg_lambda  (cfg_lambda),
    .step_dk     (step_dk),
    .step_dpf    (step_dpf),
    .step_dpb    (step_dpb)
  );

  // Step-up conversion and tap port
  npa_step_up #(
    .ORDER (ORDER)
  ) u_step_up (
    .clk         (clk),
    .rst_n_sync  (core_rst_n),
    .mrg_valid   (mrg_valid),
    .mrg_kind    (mrg_kind),
    .mrg_context (mrg_context),
    .mrg_word    (mrg_word),
    .tap_valid   (tap_valid),
    .tap_data    (tap_data)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
