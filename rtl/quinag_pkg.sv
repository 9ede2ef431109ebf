// Common constants of the Quinag-PIC block
package quinag_pkg;

  // Slot and frame timing
  localparam int SLOT_SAMPLES = 5120;
  localparam int SLOT_CHIPS = 2560;
  localparam int SLOTS_PER_FRAME = 15;
  localparam int FRAME_SAMPLES = 76800;
  localparam int FRAME_CHIPS = 38400;
  localparam int SYMBOL_CHIPS = 256;
  localparam int OFFSET_UNIT_CHIPS = 256;

  // Windows
  localparam int HALF_SPAN = 8;
  localparam int WINDOW_POSITIONS = 2560;
  localparam int WINDOW_SPAN = WINDOW_POSITIONS + 2 * HALF_SPAN;

  // Sizes derived from LANES
  function automatic int users_for(input int lanes);
    return 8 * lanes;
  endfunction

  function automatic int user_bits_for(input int lanes);
    return $clog2(8 * lanes);
  endfunction

  function automatic int tap_address_bits_for(input int lanes);
    return (lanes > 4) ? 9 : 8;
  endfunction

  function automatic int bank_rows_for(input int lanes);
    return (WINDOW_SPAN + lanes - 1) / lanes;
  endfunction

  // Latency and output
  localparam int LATENCY_SAMPLES = 10240;
  localparam int LEFT_SAMPLES = 10232;
  localparam int OUTPUT_DELAY = 5;

  // Schedule
  localparam int SLOT_CYCLES_NOMINAL = 60000;
  localparam int TAP_DEADLINE_CYCLES = 6000;
  localparam int SLOT_BUDGET_CYCLES = 54000;
  localparam int LATE_BITS_CYCLES = 20000;
  localparam int PASS_SETUP_CYCLES = 16;
  localparam int CLEAN_OVERHEAD_CYCLES = 120;
  localparam int HISTORY_CHIPS = 256;
  localparam int SPREAD_LIMIT = 504;
  localparam int STEP_LIMIT_CHIPS = 252;

  // Reset lengths in cycles of each domain
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 2;

  // Number formats
  localparam int SAMPLE_BITS = 8;
  localparam int TAP_BITS = 10;
  localparam int DELAY_BITS = 12;
  localparam int BETA_BITS = 8;
  localparam int BETA_SHIFT = 7;
  localparam int FOLDED_TAP_BITS = 11;
  localparam int USER_SUM_BITS = 14;
  localparam int IMPULSE_BITS = 16;
  localparam int ESTIMATE_SHIFT = 15;

  // Long-code generators
  localparam logic [24:0] Y_INITIAL = 25'h1FFFFFF;

  // Decided-bit field codes
  localparam logic [2:0] FIELD_TFCI = 3'd0;
  localparam logic [2:0] FIELD_FBI = 3'd1;
  localparam logic [2:0] FIELD_TPC = 3'd2;
  localparam logic [2:0] FIELD_E_TFCI = 3'd3;
  localparam logic [2:0] FIELD_RSN = 3'd4;
  localparam logic [2:0] FIELD_HAPPY = 3'd5;

  // Decided-bit record, word 1
  localparam int RECORD_BITS = 21;
  localparam int RECORD_TFCI_LSB = 0;
  localparam int RECORD_FBI_LSB = 2;
  localparam int RECORD_TPC_LSB = 3;
  localparam int RECORD_E_TFCI_LSB = 5;
  localparam int RECORD_RSN_LSB = 12;
  localparam int RECORD_HAPPY_LSB = 14;

  // User table words
  localparam int WORD_CONFIG = 0;
  localparam int WORD_DECIDED = 1;
  localparam int WORD_MID_STATE = 2;
  localparam int WORD_NEXT_STATE = 3;

  // Configuration word fields
  localparam int CONFIG_CODE_LSB = 0;
  localparam int CONFIG_OFFSET_LSB = 24;
  localparam int CONFIG_FORMAT_LSB = 32;
  localparam int CONFIG_BETA_C_LSB = 34;
  localparam int CONFIG_BETA_EC_LSB = 42;
  localparam int CONFIG_EDCH_ENABLE_BIT = 50;

  // State word fields
  localparam int STATE_X_LSB = 0;
  localparam int STATE_Y_LSB = 25;
  localparam int STATE_DELAY_LSB = 50;

  // Tap table word fields
  localparam int TAP_I_LSB = 0;
  localparam int TAP_Q_LSB = 10;
  localparam int TAP_DELAY_LSB = 20;

  // Slot formats: pilot, TFCI and FBI symbols, then two TPC symbols
  localparam int PILOT_SYMBOLS [4] = '{6, 8, 5, 7};
  localparam int TFCI_SYMBOLS [4] = '{2, 0, 2, 0};
  localparam int FBI_SYMBOLS [4] = '{0, 0, 1, 1};

  // AXI-domain registers
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_PARAMETERS = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;

  // Core-domain registers
  localparam logic [11:0] ADDRESS_USER_ENABLE0 = 12'h100;
  localparam logic [11:0] ADDRESS_USER_ENABLE1 = 12'h104;
  localparam logic [11:0] ADDRESS_USER_VALID0 = 12'h108;
  localparam logic [11:0] ADDRESS_USER_VALID1 = 12'h10C;
  localparam logic [11:0] ADDRESS_CORE_STATUS = 12'h110;
  localparam logic [11:0] ADDRESS_LATE_COUNT = 12'h114;
  localparam logic [11:0] ADDRESS_ABANDON_COUNT = 12'h118;
  localparam logic [11:0] ADDRESS_SLOT_CYCLES = 12'h11C;
  localparam logic [11:0] ADDRESS_SLOT_CYCLES_MAX = 12'h120;
  localparam logic [11:0] ADDRESS_PILOT = 12'h200;
  localparam logic [11:0] ADDRESS_USER_TABLE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h51504943;

  // IRQ_STATUS bits and event toggles
  localparam int EVENT_SLOT_DONE = 0;
  localparam int EVENT_LATE = 1;
  localparam int EVENT_ABANDONED = 2;
  localparam int EVENT_TIMING = 3;
  localparam int EVENT_STEP = 4;
  localparam int EVENT_SPREAD = 5;
  localparam int EVENT_COUNT = 6;

  // CORE_STATUS bits
  localparam int CORE_STATUS_COUNTING = 0;
  localparam int CORE_STATUS_FRAME_KNOWN = 1;
  localparam int CORE_STATUS_SLOT_LSB = 2;
  localparam int CORE_STATUS_BUSY = 6;
  localparam int CORE_STATUS_OUTPUT = 7;

  // AXI responses
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // BEGIN GENERATED by python3 -m quinag constants (model/), do not edit

  // Raised-cosine interpolator, roll-off 0.22, 2 samples per chip, scale 2^9
  localparam int FIR_HALF_SPAN = 8;
  localparam int FIR_SCALE_BITS = 9;
  localparam int FIR_TAPS [2*FIR_HALF_SPAN+1] = '{0, -25, 0, 49, 0, -98, 0, 322, 512, 322, 0, -98, 0, 49, 0, -25, 0};

  // Long-code c2 masks, shift 16777232 chips
  localparam logic [24:0] C2_MASK_X_EVEN = 25'h0040090;
  localparam logic [24:0] C2_MASK_Y_EVEN = 25'h0020050;
  localparam logic [24:0] C2_MASK_X_ODD = 25'h0020048;
  localparam logic [24:0] C2_MASK_Y_ODD = 25'h0010028;

  // Frame-end state, chip 38400
  localparam logic [24:0] FRAME_END_Y = 25'h166F2C7;
  // Bit i of the frame-end x state is the parity of {1, N} & FRAME_END_X_ROWS[i]
  localparam logic [24:0] FRAME_END_X_ROWS [25] = '{
    25'h0A47471,
    25'h148E8E2,
    25'h091D1CD,
    25'h123A39A,
    25'h047473D,
    25'h08E8E7A,
    25'h11D1CF4,
    25'h03A39E1,
    25'h07473C2,
    25'h0E8E784,
    25'h1D1CF08,
    25'h1A39E19,
    25'h1473C3B,
    25'h08E787F,
    25'h11CF0FE,
    25'h039E1F5,
    25'h073C3EA,
    25'h0E787D4,
    25'h1CF0FA8,
    25'h19E1F59,
    25'h13C3EBB,
    25'h0787D7F,
    25'h0F0FAFE,
    25'h1E1F5FC,
    25'h1C3EBF1
  };

  // END GENERATED

endpackage
