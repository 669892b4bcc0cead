// Shared widths and slot kinds
package npa_pkg;

  localparam int STAGES = 3;
  localparam int CONTEXT_BITS = 10;
  localparam int WORD_BITS = 58;
  localparam int K_BITS = 18;
  localparam int P_BITS = 20;
  localparam int STEP_BITS = 18;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 128;

  localparam int TAP_BITS = 12;
  localparam int TAP_DATA_BITS = 3 * TAP_BITS + CONTEXT_BITS;

  typedef enum logic [1:0] {
    SLOT_ADAPT    = 2'd0,
    SLOT_READBACK = 2'd1,
    SLOT_INIT     = 2'd2
  } slot_kind_t;

  // Word fields
  localparam int K_LSB = 0;
  localparam int PF_LSB = 18;
  localparam int PB_LSB = 38;

endpackage
