// Chip regenerator for one pass of a user's DPCCH chips, paced into the combiner's history
//
// On pass_start we read the user's taps and table words, fold beta_c into the taps and place the long-code generators
// at the pass's first chip, stepping them forward or back at LANES chips per cycle where the largest delay moved since
// the saved state. We then fill the history with the chips that row 0 needs at LANES chips per cycle, and from
// combine_start present in each cycle exactly the chips that the next row adds. On the way we save the generator state
// 1,280 chips into the pass, where the next window's pass (or the next slot's) starts for the same delay.
module chip_regenerator
  import quinag_pkg::*;
#(
  parameter int LANES = 4,
  localparam int USER_BITS = user_bits_for(LANES),
  localparam int TAP_ADDRESS_BITS = tap_address_bits_for(LANES)
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_enable,
  input  logic                                 datapath_enable,

  input  logic                                 pass_start,
  input  logic [USER_BITS-1:0]                 pass_user,
  input  logic                                 pass_window,
  input  logic                                 pass_write,
  input  logic                                 pass_step,
  input  logic [16:0]                          pass_window_position,
  input  logic                                 pass_state_valid,
  output logic                                 pass_done,
  output logic                                 pass_state_valid_next,
  output logic                                 pass_step_over,
  output logic                                 pass_spread_over,

  input  logic                                 tap_write_buffer,
  output logic                                 tap_read_enable,
  output logic [TAP_ADDRESS_BITS-1:0]          tap_read_address,
  input  logic [31:0]                          tap_read_data,

  output logic                                 regen_table_request,
  output logic                                 regen_table_write,
  output logic [7:0]                           regen_table_address,
  output logic [63:0]                          regen_table_write_data,
  output logic [63:0]                          regen_table_mask,
  input  logic                                 regen_table_grant,
  input  logic                                 regen_table_read_valid,
  input  logic [63:0]                          table_read_data,

  output logic [3:0]                           pilot_slot,
  output logic [1:0]                           pilot_format,
  input  logic [7:0]                           pilot_byte,

  output logic                                 combine_start,
  output logic                                 combine_write,
  output logic [3:0][9:0]                      finger_offset,
  output logic [3:0][FOLDED_TAP_BITS-1:0]      finger_tap_i,
  output logic [3:0][FOLDED_TAP_BITS-1:0]      finger_tap_q,
  output logic [LANES-1:0]                     chip_valid,
  output logic [7:0]                           chip_base,
  output logic [LANES-1:0]                     chip_i_sign,
  output logic [LANES-1:0]                     chip_q_sign,
  output logic [LANES-1:0]                     chip_live
);

  localparam int ROWS = bank_rows_for(LANES);
  localparam int STATE_BITS = 25;
  localparam int EXTENDED = STATE_BITS + LANES;
  localparam int SAVE_CHIP = SLOT_CHIPS / 2;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    SELECT,
    ALIGN,
    STEP,
    FILL,
    START,
    STREAM,
    FINISH
  } phase_t;

  phase_t phase;

  logic [11:0] pass_delay;
  logic        no_finger;
  logic        save_now;
  logic [24:0] next_save_x;
  logic [24:0] next_save_y;
  logic        step_needed;
  logic        step_too_far;

  // Clock gate
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable || pass_start || phase != IDLE || pass_done),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // Pass
  logic [USER_BITS-1:0] user;
  logic                 window;
  logic                 write_first;
  logic                 step_request;
  logic [16:0]          window_position;
  logic                 read_buffer;

  always_ff @(posedge gated_clk) begin
    if (pass_start) begin
      user            <= pass_user;
      window          <= pass_window;
      write_first     <= pass_write;
      step_request    <= pass_step;
      window_position <= pass_window_position;
      read_buffer     <= !tap_write_buffer;
    end
  end

  // User table reads and the state save
  // Words 0 to 3 are read in order and come back in order, two cycles after each grant. Window 0 takes its
  // generator state from word 3 and window 1 from word 2, and both take the saved delay from word 3.
  logic [1:0]  return_word;
  logic [3:0]  words_returned;
  logic [24:0] save_x;
  logic [24:0] save_y;
  logic        saved;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      regen_table_request <= 1'b0;
      regen_table_write   <= 1'b0;
      regen_table_address <= '0;
    end else if (phase == IDLE && pass_start) begin
      regen_table_request <= 1'b1;
      regen_table_write   <= 1'b0;
      regen_table_address <= 8'({pass_user, 2'(WORD_CONFIG)});
    end else if (save_now) begin
      regen_table_request <= 1'b1;
      regen_table_write   <= 1'b1;
      regen_table_address <= 8'({user, window ? 2'(WORD_NEXT_STATE) : 2'(WORD_MID_STATE)});
    end else if (regen_table_grant) begin
      if (regen_table_write || regen_table_address[1:0] == 2'(WORD_NEXT_STATE)) begin
        regen_table_request <= 1'b0;
      end else begin
        regen_table_address <= regen_table_address + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (save_now) begin
      save_x <= next_save_x;
      save_y <= next_save_y;
    end
  end

  // Word 3 also takes the delay, and address bit 0 tells word 3 from word 2.
  assign regen_table_write_data = {2'b00, pass_delay, save_y, save_x};
  assign regen_table_mask       = {2'b00, {DELAY_BITS{regen_table_address[0]}}, {(2 * STATE_BITS){1'b1}}};

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      return_word    <= '0;
      words_returned <= '0;
    end else if (phase == IDLE) begin
      return_word    <= '0;
      words_returned <= '0;
    end else if (regen_table_read_valid) begin
      return_word                 <= return_word + 2'd1;
      words_returned[return_word] <= 1'b1;
    end
  end

  logic [23:0]     code_number;
  logic [7:0]      frame_offset;
  logic [1:0]      slot_format;
  logic [7:0]      beta_c;
  logic [2:0][4:0] decided;
  logic [11:0]     saved_delay;

  always_ff @(posedge gated_clk) begin
    if (regen_table_read_valid) begin
      case (return_word)
        2'd0: begin
          code_number  <= table_read_data[CONFIG_CODE_LSB +: 24];
          frame_offset <= table_read_data[CONFIG_OFFSET_LSB +: 8];
          slot_format  <= table_read_data[CONFIG_FORMAT_LSB +: 2];
          beta_c       <= table_read_data[CONFIG_BETA_C_LSB +: BETA_BITS];
        end
        2'd1: begin
          for (int record = 0; record < 3; record++) begin
            decided[record] <= table_read_data[record * RECORD_BITS +: 5];
          end
        end
        2'd3: begin
          saved_delay <= table_read_data[STATE_DELAY_LSB +: DELAY_BITS];
        end
        default: begin
        end
      endcase
    end
  end

  assign pilot_format = slot_format;

  // Taps
  // The reads start with the grant of word 0, so the beta_c of word 0 is in place when the first tap returns.
  logic [1:0] tap_finger;
  logic [1:0] tap_pending;
  logic [1:0] tap_return_finger;
  logic [1:0] tap_next_finger;
  logic [3:0] taps_returned;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_read_enable <= 1'b0;
      tap_finger      <= '0;
      tap_pending     <= '0;
    end else begin
      tap_pending <= {tap_pending[0], tap_read_enable};
      if (phase == LOAD && regen_table_grant && !regen_table_write && regen_table_address[1:0] == 2'(WORD_CONFIG)) begin
        tap_read_enable <= 1'b1;
        tap_finger      <= 2'd0;
      end else if (tap_read_enable) begin
        tap_read_enable <= tap_finger != 2'd3;
        tap_finger      <= tap_finger + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    tap_next_finger   <= tap_finger;
    tap_return_finger <= tap_next_finger;
  end

  assign tap_read_address = TAP_ADDRESS_BITS'({read_buffer, user, tap_finger});

  // Fold, (tap * beta_c + 64) >> 7
  logic signed [TAP_BITS-1:0]  raw_i;
  logic signed [TAP_BITS-1:0]  raw_q;
  logic        [11:0]          raw_delay;
  logic                        raw_active;
  logic [FOLDED_TAP_BITS-1:0]  folded_i;
  logic [FOLDED_TAP_BITS-1:0]  folded_q;

  function automatic logic [FOLDED_TAP_BITS-1:0] fold(input logic signed [TAP_BITS-1:0] tap, input logic [7:0] beta);
    logic signed [TAP_BITS+BETA_BITS:0] product;

    product = tap * $signed({1'b0, beta}) + 19'sd64;
    return FOLDED_TAP_BITS'(product >>> BETA_SHIFT);
  endfunction

  assign raw_i      = tap_read_data[TAP_I_LSB +: TAP_BITS];
  assign raw_q      = tap_read_data[TAP_Q_LSB +: TAP_BITS];
  assign raw_delay  = tap_read_data[TAP_DELAY_LSB +: DELAY_BITS];
  assign raw_active = raw_i != '0 || raw_q != '0;
  assign folded_i   = fold(raw_i, beta_c);
  assign folded_q   = fold(raw_q, beta_c);

  logic [3:0][11:0] finger_delay;
  logic [3:0]       finger_active;
  logic             any_active;
  logic [11:0]      largest_delay;
  logic [11:0]      smallest_delay;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      taps_returned <= '0;
    end else if (phase == IDLE) begin
      taps_returned <= '0;
    end else if (tap_pending[1]) begin
      taps_returned[tap_return_finger] <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == IDLE) begin
      any_active <= 1'b0;
    end else if (tap_pending[1]) begin
      finger_tap_i[tap_return_finger]  <= folded_i;
      finger_tap_q[tap_return_finger]  <= folded_q;
      finger_delay[tap_return_finger]  <= raw_delay;
      finger_active[tap_return_finger] <= raw_active;
      if (raw_active) begin
        any_active <= 1'b1;
        if (!any_active || raw_delay > largest_delay) begin
          largest_delay <= raw_delay;
        end
        if (!any_active || raw_delay < smallest_delay) begin
          smallest_delay <= raw_delay;
        end
      end
    end else if (phase == ALIGN) begin
      for (int finger = 0; finger < 4; finger++) begin
        if (!finger_active[finger] || no_finger) begin
          finger_tap_i[finger] <= '0;
          finger_tap_q[finger] <= '0;
        end
      end
    end
  end

  // Frame position of the pass
  // The user's chip at window position 0 through a delay d is (A - d) / 2 - 256 o, rounded down. We keep A / 2 -
  // 256 o modulo 38,400 as the base, so a delay only subtracts (d + 1 - A[0]) / 2 from it.
  logic [15:0] base_chip;
  logic        base_ready;
  logic [3:0]  base_slot;

  function automatic logic [15:0] frame_wrap(input logic signed [17:0] chip);
    if (chip < 0) begin
      return 16'(chip + 18'sd38400);
    end
    return 16'(chip);
  endfunction

  function automatic logic [11:0] delay_chips(input logic [11:0] delay, input logic position_odd);
    return 12'((13'(delay) + 13'd1 - 13'(position_odd)) >> 1);
  endfunction

  function automatic logic [3:0] slot_of(input logic [7:0] symbol_count);
    return 4'(symbol_count / 8'd10);
  endfunction

  function automatic logic [3:0] symbol_of(input logic [7:0] symbol_count);
    return 4'(symbol_count % 8'd10);
  endfunction

  logic signed [17:0] unwrapped_base;

  assign unwrapped_base = 18'(window_position[16:1]) - 18'({frame_offset, 8'd0});

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      base_ready <= 1'b0;
    end else if (phase == IDLE) begin
      base_ready <= 1'b0;
    end else if (words_returned[WORD_CONFIG]) begin
      base_ready <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (unwrapped_base < -18'sd38400) begin
      base_chip <= 16'(unwrapped_base + 18'sd76800);
    end else begin
      base_chip <= frame_wrap(unwrapped_base);
    end
  end

  // Pilot and decided bits
  // The pass's first chip lies in the base's slot or the one before, and the pass crosses at most one slot end, so
  // the bits of three slots around the base are enough. Bit s of a slot's word is the DPCCH bit of symbol s.
  logic [1:0]       pilot_step;
  logic             pilots_done;
  logic [2:0][9:0]  slot_bits;

  function automatic logic [9:0] dpcch_bits(
    input logic [1:0] format,
    input logic [7:0] pilot,
    input logic [4:0] record
  );
    logic [1:0] tfci;
    logic       fbi;
    logic [1:0] tpc;

    tfci = record[RECORD_TFCI_LSB +: 2];
    fbi  = record[RECORD_FBI_LSB];
    tpc  = record[RECORD_TPC_LSB +: 2];
    case (format)
      2'd0:    return {tpc, tfci, pilot[5:0]};
      2'd1:    return {tpc, pilot[7:0]};
      2'd2:    return {tpc, fbi, tfci, pilot[4:0]};
      default: return {tpc, fbi, pilot[6:0]};
    endcase
  endfunction

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    return (slot == 4'(SLOTS_PER_FRAME - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  logic [4:0] pilot_record;

  always_comb begin
    case (pilot_slot % 4'd3)
      4'd0:    pilot_record = decided[0];
      4'd1:    pilot_record = decided[1];
      default: pilot_record = decided[2];
    endcase
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      pilot_step  <= '0;
      pilots_done <= 1'b0;
      pilot_slot  <= '0;
      base_slot   <= '0;
    end else if (phase == IDLE) begin
      pilot_step  <= '0;
      pilots_done <= 1'b0;
    end else if (base_ready && words_returned[WORD_DECIDED] && !pilots_done) begin
      pilot_step <= pilot_step + 2'd1;
      if (pilot_step == 2'd0) begin
        base_slot  <= slot_of(base_chip[15:8]);
        pilot_slot <= (slot_of(base_chip[15:8]) == 4'd0) ? 4'(SLOTS_PER_FRAME - 1) : slot_of(base_chip[15:8]) - 4'd1;
      end else begin
        pilot_slot  <= next_slot(pilot_slot);
        pilots_done <= pilot_step == 2'd3;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!pilots_done) begin
      case (pilot_step)
        2'd1:    slot_bits[0] <= dpcch_bits(slot_format, pilot_byte, pilot_record);
        2'd2:    slot_bits[1] <= dpcch_bits(slot_format, pilot_byte, pilot_record);
        2'd3:    slot_bits[2] <= dpcch_bits(slot_format, pilot_byte, pilot_record);
        default: begin
        end
      endcase
    end
  end

  // Largest delay and spread
  // Without an active finger, or with the fingers spread too far, the pass keeps the saved delay and adds nothing.
  // Both delays are placed before the spread check chooses between them, and the offsets and taps of such a pass are
  // set a cycle later, which keeps the check off their paths.
  logic [11:0] spread;
  logic        spread_over;
  logic [11:0] largest_chips;
  logic [11:0] saved_chips;
  logic [15:0] saved_chip;
  logic [15:0] pass_chip;
  logic [12:0] step_delta;
  logic [8:0]  largest_offset;
  logic        delay_odd;

  assign spread        = largest_delay - smallest_delay;
  assign spread_over   = spread > 12'(SPREAD_LIMIT);
  assign largest_chips = delay_chips(largest_delay, window_position[0]);
  assign delay_odd     = window_position[0] ^ pass_delay[0];

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      pass_spread_over <= 1'b0;
      no_finger        <= 1'b0;
    end else if (phase == SELECT) begin
      pass_spread_over <= any_active && spread_over;
      no_finger        <= !any_active || spread_over;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == LOAD) begin
      saved_chips <= delay_chips(saved_delay, window_position[0]);
      saved_chip  <= frame_wrap(18'(base_chip) - 18'(delay_chips(saved_delay, window_position[0])));
    end
    if (phase == SELECT) begin
      pass_delay     <= (!any_active || spread_over) ? saved_delay : largest_delay;
      pass_chip      <= (!any_active || spread_over) ? saved_chip : frame_wrap(18'(base_chip) - 18'(largest_chips));
      step_delta     <= (!any_active || spread_over) ? '0 : 13'(saved_chips) - 13'(largest_chips);
      largest_offset <= (!any_active || spread_over) ? '0 : 9'(spread);
    end
    for (int finger = 0; finger < 4; finger++) begin
      if (phase == SELECT) begin
        finger_offset[finger] <= finger_active[finger] ? 10'(largest_delay - finger_delay[finger]) : '0;
      end else if (phase == ALIGN && (no_finger || !finger_active[finger])) begin
        finger_offset[finger] <= 10'(delay_odd);
      end else if (phase == ALIGN && pilots_done) begin
        finger_offset[finger] <= finger_offset[finger] + 10'(delay_odd);
      end
    end
  end

  // Long-code generators
  // Bit i of each state word is the sequence element i chips ahead of the current chip. The arrays below extend the
  // state LANES elements ahead, the chip 0 state likewise, and LANES elements behind.
  logic [24:0]          code_x;
  logic [24:0]          code_y;
  logic                 code_valid;
  logic [15:0]          chip_index;
  logic [EXTENDED-1:0]  ahead_x;
  logic [EXTENDED-1:0]  ahead_y;
  logic [EXTENDED-1:0]  initial_x;
  logic [EXTENDED-1:0]  initial_y;
  logic [24:0]          frame_end_x;

  always_comb begin
    ahead_x   = EXTENDED'(code_x);
    ahead_y   = EXTENDED'(code_y);
    initial_x = EXTENDED'({1'b1, code_number});
    initial_y = EXTENDED'(Y_INITIAL);
    for (int element = STATE_BITS; element < EXTENDED; element++) begin
      ahead_x[element]   = ahead_x[element - 25] ^ ahead_x[element - 22];
      ahead_y[element]   = ahead_y[element - 25] ^ ahead_y[element - 24] ^ ahead_y[element - 23]
                         ^ ahead_y[element - 22];
      initial_x[element] = initial_x[element - 25] ^ initial_x[element - 22];
      initial_y[element] = initial_y[element - 25] ^ initial_y[element - 24] ^ initial_y[element - 23]
                         ^ initial_y[element - 22];
    end
  end

  // The 25 elements from offset on
  function automatic logic [24:0] window_at(input logic [EXTENDED-1:0] elements, input logic [2:0] offset);
    window_at = elements[24:0];
    for (int start = 1; start <= LANES; start++) begin
      if (offset == 3'(start)) begin
        window_at = elements[start +: 25];
      end
    end
  endfunction

  for (genvar element = 0; element < STATE_BITS; element++) begin : g_frame_end
    assign frame_end_x[element] = ^({1'b1, code_number} & FRAME_END_X_ROWS[element]);
  end

  // Frame start inside the cycle's chips
  // The generators reload at chip 0 of the next frame, which lies wrap_at chips ahead when wrap_near is set. Chips
  // from there on take the chip 0 state's code bits, which depend on the code number alone. Chips before the frame
  // end keep the running sequence, because c2 reads elements past the frame end.
  logic                  wrap_near;
  logic [2:0]            wrap_at;
  logic [LANES-1:0][1:0] ahead_code;
  logic [LANES-1:0][1:0] initial_code;

  assign wrap_near = chip_index == '0 || chip_index >= 16'(FRAME_CHIPS - LANES);
  assign wrap_at   = 3'(16'(FRAME_CHIPS) - chip_index);

  function automatic logic [1:0] code_bits(input logic [24:0] x, input logic [24:0] y, input logic odd);
    logic c2;

    c2 = odd ? ^(x & C2_MASK_X_ODD) ^ ^(y & C2_MASK_Y_ODD) : ^(x & C2_MASK_X_EVEN) ^ ^(y & C2_MASK_Y_EVEN);
    return {c2, x[0] ^ y[0]};
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_code
    assign ahead_code[lane]   = code_bits(ahead_x[lane +: 25], ahead_y[lane +: 25], chip_index[0] ^ 1'(lane % 2));
    assign initial_code[lane] = code_bits(initial_x[lane +: 25], initial_y[lane +: 25], 1'(lane % 2));
  end

  // Chips
  // A chip's symbol moves on where the chip-in-symbol count (the low byte of the chip index) carries.
  logic [3:0]        symbol;
  logic [1:0]        slot_index;
  logic [9:0]        current_bits;
  logic [9:0]        following_bits;
  logic              bit_now;
  logic              bit_after;
  logic [LANES-1:0]  new_i_sign;
  logic [LANES-1:0]  new_q_sign;
  logic [LANES-1:0]  new_live;

  // Bit s of following_bits is the bit of the symbol after symbol s, the first of the next slot for s = 9.
  always_comb begin
    case (slot_index)
      2'd0:    current_bits = slot_bits[0];
      2'd1:    current_bits = slot_bits[1];
      default: current_bits = slot_bits[2];
    endcase
    case (slot_index)
      2'd0:    following_bits = {slot_bits[1][0], slot_bits[0][9:1]};
      2'd1:    following_bits = {slot_bits[2][0], slot_bits[1][9:1]};
      default: following_bits = {1'b0, slot_bits[2][9:1]};
    endcase
    bit_now   = 1'b0;
    bit_after = 1'b0;
    for (int index = 0; index < 10; index++) begin
      if (symbol == 4'(index)) begin
        bit_now   = current_bits[index];
        bit_after = following_bits[index];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_chip
    logic       odd;
    logic       dpcch_bit;
    logic       reloaded;
    logic [1:0] code;

    assign odd       = chip_index[0] ^ 1'(lane % 2);
    assign dpcch_bit = (9'(chip_index[7:0]) + 9'(lane) >= 9'd256) ? bit_after : bit_now;
    assign reloaded  = wrap_near && 3'(lane) >= wrap_at;
    always_comb begin
      code = ahead_code[lane];
      for (int first = 0; first <= lane; first++) begin
        if (wrap_near && wrap_at == 3'(lane - first)) begin
          code = initial_code[first];
        end
      end
    end

    assign new_q_sign[lane] = dpcch_bit ^ code[0];
    assign new_i_sign[lane] = !(dpcch_bit ^ code[0] ^ odd ^ code[1]);
    assign new_live[lane]   = code_valid || reloaded;
  end

  // Moves
  // A forward move of n chips takes the state n chips ahead. A backward move starts from the frame-end state at
  // chip 0, because the chip before it belongs to the previous frame.
  logic [10:0]           pass_chips;
  logic [8:0]            fill_left;
  logic [9:0]            rows_left;
  logic                  row_odd;
  logic [7:0]            step_left;
  logic                  step_back;
  logic [COUNT_BITS-1:0] move;
  logic [COUNT_BITS-1:0] step_move;
  logic [COUNT_BITS-1:0] back_move;
  logic                  move_reloaded;
  logic                  frame_crossed;
  logic [EXTENDED-1:0]   behind_x;
  logic [EXTENDED-1:0]   behind_y;
  logic [12:0]           step_size;

  assign step_move = (step_left > 8'(LANES)) ? COUNT_BITS'(LANES) : COUNT_BITS'(step_left);

  always_comb begin
    move = '0;
    case (phase)
      STEP: begin
        move = step_move;
      end
      FILL: begin
        move = (fill_left > 9'(LANES)) ? COUNT_BITS'(LANES) : COUNT_BITS'(fill_left);
      end
      STREAM: begin
        if (LANES % 2 == 0) begin
          move = COUNT_BITS'(LANES / 2);
        end else begin
          move = row_odd ? COUNT_BITS'(LANES / 2) : COUNT_BITS'(LANES / 2 + 1);
        end
      end
      default: begin
        move = '0;
      end
    endcase
  end

  // A move from chip 0 reloads without crossing into the next frame.
  assign move_reloaded = wrap_near && 3'(move) >= wrap_at;
  assign frame_crossed = move_reloaded && chip_index != '0;

  always_comb begin
    back_move = step_move;
    if (chip_index != '0 && chip_index < 16'(step_move)) begin
      back_move = COUNT_BITS'(chip_index);
    end
  end

  always_comb begin
    if (chip_index == '0) begin
      behind_x = {frame_end_x, {LANES{1'b0}}};
      behind_y = {FRAME_END_Y, {LANES{1'b0}}};
    end else begin
      behind_x = {code_x, {LANES{1'b0}}};
      behind_y = {code_y, {LANES{1'b0}}};
    end
    for (int element = LANES - 1; element >= 0; element--) begin
      behind_x[element] = behind_x[element + 25] ^ behind_x[element + 3];
      behind_y[element] = behind_y[element + 25] ^ behind_y[element + 1] ^ behind_y[element + 2]
                        ^ behind_y[element + 3];
    end
  end

  // The save falls in the stream, where a cycle moves at most (LANES + 1) / 2 chips, so the save chip is one of the
  // first few of the cycle. Comparing the chip count with constants keeps a subtractor off this path.
  logic [1:0] save_offset;
  logic       save_reloaded;

  always_comb begin
    save_now    = 1'b0;
    save_offset = '0;
    for (int offset = 0; offset < (LANES + 1) / 2; offset++) begin
      if (pass_chips == 11'(SAVE_CHIP - offset) && int'(move) > offset) begin
        save_now    = phase == STREAM && !saved;
        save_offset = 2'(offset);
      end
    end
  end

  assign save_reloaded = wrap_near && 3'(save_offset) >= wrap_at;
  assign next_save_x   = save_reloaded ? window_at(initial_x, 3'(save_offset) - wrap_at)
                                     : window_at(ahead_x, 3'(save_offset));
  assign next_save_y   = save_reloaded ? window_at(initial_y, 3'(save_offset) - wrap_at)
                                     : window_at(ahead_y, 3'(save_offset));

  // Generator state
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      code_valid <= 1'b0;
    end else if (phase == IDLE && pass_start) begin
      code_valid <= pass_state_valid;
    end else if (phase == ALIGN && pilots_done && step_too_far) begin
      code_valid <= 1'b0;
    end else if ((phase == STEP && !step_back) || phase == FILL || phase == STREAM) begin
      if (move_reloaded) begin
        code_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (regen_table_read_valid && return_word == (window ? 2'(WORD_MID_STATE) : 2'(WORD_NEXT_STATE))) begin
      code_x <= table_read_data[STATE_X_LSB +: 25];
      code_y <= table_read_data[STATE_Y_LSB +: 25];
    end else if (phase == STEP && step_back) begin
      code_x <= window_at(behind_x, 3'(LANES) - 3'(back_move));
      code_y <= window_at(behind_y, 3'(LANES) - 3'(back_move));
    end else if (phase == STEP || phase == FILL || phase == STREAM) begin
      code_x <= move_reloaded ? window_at(initial_x, 3'(move) - wrap_at) : window_at(ahead_x, 3'(move));
      code_y <= move_reloaded ? window_at(initial_y, 3'(move) - wrap_at) : window_at(ahead_y, 3'(move));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == ALIGN && pilots_done) begin
      chip_index <= step_needed && !step_too_far ? saved_chip : pass_chip;
    end else if (phase == STEP && step_back) begin
      chip_index <= (chip_index == '0) ? 16'(FRAME_CHIPS) - 16'(back_move) : chip_index - 16'(back_move);
    end else if (phase == STEP || phase == FILL || phase == STREAM) begin
      chip_index <= frame_crossed ? 16'(3'(move) - wrap_at) : chip_index + 16'(move);
    end
  end

  // Schedule
  // The load ends with the last word or tap to come back, whose register is written at the end of that cycle.
  // Word 3 must be in a cycle earlier, for the saved delay's placement.
  logic [3:0] words_arriving;
  logic [3:0] taps_arriving;

  assign words_arriving = regen_table_read_valid ? 4'(1 << return_word) : '0;
  assign taps_arriving  = tap_pending[1] ? 4'(1 << tap_return_finger) : '0;

  assign step_needed  = step_request && !window && code_valid && step_delta != '0;
  assign step_size    = step_delta[12] ? -step_delta : step_delta;
  assign step_too_far = step_needed && step_size > 13'(STEP_LIMIT_CHIPS);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      phase                 <= IDLE;
      pass_done             <= 1'b0;
      combine_start         <= 1'b0;
      chip_valid            <= '0;
      pass_step_over        <= 1'b0;
      pass_state_valid_next <= 1'b0;
      saved                 <= 1'b0;
    end else begin
      pass_done     <= 1'b0;
      combine_start <= 1'b0;
      chip_valid    <= '0;
      if (save_now) begin
        saved                 <= 1'b1;
        pass_state_valid_next <= code_valid || save_reloaded;
      end
      case (phase)
        IDLE: begin
          if (pass_start) begin
            phase          <= LOAD;
            pass_step_over <= 1'b0;
            saved          <= 1'b0;
          end
        end
        LOAD: begin
          if (&(words_returned | (words_arriving & 4'b0111)) && &(taps_returned | taps_arriving)) begin
            phase <= SELECT;
          end
        end
        SELECT: begin
          phase <= ALIGN;
        end
        ALIGN: begin
          if (pilots_done) begin
            pass_step_over <= step_too_far;
            phase          <= (step_needed && !step_too_far) ? STEP : FILL;
          end
        end
        STEP: begin
          if (step_left == 8'(step_back ? back_move : step_move)) begin
            phase <= FILL;
          end
        end
        FILL: begin
          chip_valid <= LANES'((1 << move) - 1);
          if (fill_left == 9'(move)) begin
            phase <= START;
          end
        end
        START: begin
          combine_start <= 1'b1;
          phase         <= STREAM;
        end
        STREAM: begin
          chip_valid <= LANES'((1 << move) - 1);
          if (rows_left == 10'd1) begin
            if (saved && !regen_table_request) begin
              pass_done <= 1'b1;
              phase     <= IDLE;
            end else begin
              phase <= FINISH;
            end
          end
        end
        FINISH: begin
          if (saved && !regen_table_request) begin
            pass_done <= 1'b1;
            phase     <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign combine_write = write_first;

  // Counters
  always_ff @(posedge gated_clk) begin
    chip_base   <= pass_chips[7:0];
    chip_i_sign <= new_i_sign;
    chip_q_sign <= new_q_sign;
    chip_live   <= new_live;
    case (phase)
      ALIGN: begin
        fill_left  <= 9'((10'(LANES - 1) + largest_offset + 10'(delay_odd)) >> 1) + 9'd1;
        rows_left  <= 10'(ROWS - 1);
        row_odd    <= !(largest_offset[0] ^ delay_odd);
        pass_chips <= '0;
        step_left  <= 8'(step_size);
        step_back  <= step_delta[12];
        symbol     <= symbol_of(pass_chip[15:8]);
        slot_index <= (slot_of(pass_chip[15:8]) == base_slot) ? 2'd1 : 2'd0;
      end
      STEP: begin
        step_left <= step_left - 8'(step_back ? back_move : step_move);
      end
      FILL, STREAM: begin
        fill_left  <= fill_left - 9'(move);
        pass_chips <= pass_chips + 11'(move);
        if (phase == STREAM) begin
          rows_left <= rows_left - 10'd1;
          row_odd   <= row_odd ^ 1'(LANES % 2);
        end
        if (9'(chip_index[7:0]) + 9'(move) >= 9'd256) begin
          symbol <= (symbol == 4'd9) ? 4'd0 : symbol + 4'd1;
          if (symbol == 4'd9) begin
            slot_index <= slot_index + 2'd1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // Checks
  // The checks start at the first fall of reset_n, which clears every flop on that reset whatever its clock. A clk
  // edge with the reset low is not enough, because flops behind a stopped clock gate see no edge.
  logic checks_armed = 1'b0;

  always @(negedge reset_n) begin
    checks_armed <= 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (checks_armed && reset_n) begin
      if (pass_start) begin
        assert (phase == IDLE);
      end
      if (phase == FILL && pass_chips == '0) begin
        assert (chip_index == pass_chip);
      end
    end
  end

endmodule
