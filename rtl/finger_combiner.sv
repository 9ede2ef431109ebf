// Finger combiner with its chip history, finger selects and four-finger sums
//
// The regenerator writes each pass's chips into a circular history of 256 entries, indexed by pass chip number, and
// from combine_start we read one row of LANES window positions per cycle. Only positions at an even distance from a
// finger carry an impulse, so each finger needs at most ceil(LANES/2) consecutive chips per row, which we select in two
// register stages (64 to 1, then 4 to 1) and steer to the lanes. The chip signs pick one of the finger's four tap
// values (ti - tq, ti + tq and their negatives), and an adder tree sums the four fingers. Chips turn live at most once
// in a pass, at the user's frame start, so we keep the first live chip's number instead of a live bit per entry.
module finger_combiner
  import quinag_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_enable,
  input  logic                                 datapath_enable,

  input  logic                                 combine_start,
  input  logic                                 combine_write,
  input  logic [3:0][9:0]                      finger_offset,
  input  logic [3:0][FOLDED_TAP_BITS-1:0]      finger_tap_i,
  input  logic [3:0][FOLDED_TAP_BITS-1:0]      finger_tap_q,
  input  logic [LANES-1:0]                     chip_valid,
  input  logic [7:0]                           chip_base,
  input  logic [LANES-1:0]                     chip_i_sign,
  input  logic [LANES-1:0]                     chip_q_sign,
  input  logic [LANES-1:0]                     chip_live,

  output logic                                 sum_valid,
  output logic                                 sum_write,
  output logic [9:0]                           sum_address,
  output logic [LANES-1:0]                     sum_lanes,
  output logic [LANES-1:0][USER_SUM_BITS-1:0]  sum_i,
  output logic [LANES-1:0][USER_SUM_BITS-1:0]  sum_q
);

  localparam int READS = (LANES + 1) / 2;
  localparam int ROWS = bank_rows_for(LANES);
  localparam int LAST_LANES = WINDOW_SPAN - (ROWS - 1) * LANES;
  localparam int VALUE_BITS = FOLDED_TAP_BITS + 1;
  localparam int PAIR_BITS = VALUE_BITS + 1;

  // Clock gate
  // The history is written during the fill, before combine_start, so the chips keep the clock on as well.
  logic gated_clk;
  logic busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable || combine_start || (|chip_valid) || busy),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // History write
  // Chip k of a cycle goes to entry chip_base + k. We rotate the chips into eight slots by chip_base[2:0], so every
  // entry takes its data from one fixed slot, and only its group of eight (or the next group) has to match.
  logic [7:0] chip_valid_wide;
  logic [7:0] chip_i_wide;
  logic [7:0] chip_q_wide;

  assign chip_valid_wide = 8'(chip_valid);
  assign chip_i_wide     = 8'(chip_i_sign);
  assign chip_q_wide     = 8'(chip_q_sign);

  logic [7:0]  slot_i;
  logic [7:0]  slot_q;
  logic [7:0]  slot_this_group;
  logic [7:0]  slot_next_group;
  logic [31:0] group_hit;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [2:0] lane;
    logic       wrapped;
    logic       valid;

    assign {wrapped, lane} = 4'(slot) - {1'b0, chip_base[2:0]};
    assign valid           = chip_valid_wide[lane];

    assign slot_i[slot]          = chip_i_wide[lane];
    assign slot_q[slot]          = chip_q_wide[lane];
    assign slot_this_group[slot] = valid && !wrapped;
    assign slot_next_group[slot] = valid && wrapped;
  end

  for (genvar group = 0; group < 32; group++) begin : g_group
    assign group_hit[group] = chip_base[7:3] == 5'(group);
  end

  logic [HISTORY_CHIPS-1:0] history_write;
  logic [HISTORY_CHIPS-1:0] history_i;
  logic [HISTORY_CHIPS-1:0] history_q;

  for (genvar entry = 0; entry < HISTORY_CHIPS; entry++) begin : g_entry
    assign history_write[entry] = (group_hit[entry / 8] && slot_this_group[entry % 8])
                               || (group_hit[(entry / 8 + 31) % 32] && slot_next_group[entry % 8]);
  end

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < HISTORY_CHIPS; entry++) begin
      if (history_write[entry]) begin
        history_i[entry] <= slot_i[entry % 8];
        history_q[entry] <= slot_q[entry % 8];
      end
    end
  end

  // Tap values
  // Index {i sign, q sign} gives the I term, index {q sign, not i sign} the Q term.
  logic [3:0][3:0][VALUE_BITS-1:0] tap_value;

  always_ff @(posedge gated_clk) begin
    for (int finger = 0; finger < 4; finger++) begin
      if (combine_start) begin
        tap_value[finger][0] <= VALUE_BITS'($signed(finger_tap_i[finger]) - $signed(finger_tap_q[finger]));
        tap_value[finger][1] <= VALUE_BITS'($signed(finger_tap_i[finger]) + $signed(finger_tap_q[finger]));
        tap_value[finger][2] <= VALUE_BITS'(-$signed(finger_tap_i[finger]) - $signed(finger_tap_q[finger]));
        tap_value[finger][3] <= VALUE_BITS'(-$signed(finger_tap_i[finger]) + $signed(finger_tap_q[finger]));
      end
    end
  end

  // Row counter
  logic       reading;
  logic [9:0] read_row;
  logic       read_write;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      reading    <= 1'b0;
      read_row   <= '0;
      read_write <= 1'b0;
    end else if (combine_start) begin
      reading    <= 1'b1;
      read_row   <= '0;
      read_write <= combine_write;
    end else if (reading) begin
      reading  <= read_row != 10'(ROWS - 1);
      read_row <= read_row + 10'd1;
    end
  end

  // Live chips
  // Chips turn live at most once in a pass, so the number of the first live chip stands for the live bits. The chip
  // count restarts with the last row's read, which comes before the next pass writes its first chip.
  logic [2:0]  chip_count;
  logic        chip_any_live;
  logic [2:0]  chip_first_live;
  logic [10:0] pass_chips;
  logic        live_found;
  logic [10:0] live_from;
  logic        pass_end;

  always_comb begin
    chip_count      = '0;
    chip_any_live   = 1'b0;
    chip_first_live = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (chip_valid[lane]) begin
        chip_count = chip_count + 3'd1;
      end
      if (chip_valid[lane] && chip_live[lane]) begin
        chip_any_live   = 1'b1;
        chip_first_live = 3'(lane);
      end
    end
  end

  assign pass_end = reading && read_row == 10'(ROWS - 1);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      pass_chips <= '0;
      live_found <= 1'b0;
    end else if (pass_end) begin
      pass_chips <= '0;
      live_found <= 1'b0;
    end else begin
      pass_chips <= pass_chips + 11'(chip_count);
      if (chip_any_live) begin
        live_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chip_any_live && !live_found) begin
      live_from <= pass_chips + 11'(chip_first_live);
    end
  end

  // Read chips
  // A finger's lane 0 sits at half-chip position r LANES + offset from pass chip 0. Its first chip is that position
  // rounded up and halved, and the parity tells which lanes see chips. Read k takes the chip k after the first, from
  // a view of the history turned by k entries, so that every read selects by the same index.
  logic [3:0][11:0] finger_position;
  logic [3:0][11:0] position_next;
  logic [3:0][10:0] read_chip;

  for (genvar finger = 0; finger < 4; finger++) begin : g_position
    assign position_next[finger] = combine_start ? 12'(finger_offset[finger]) : finger_position[finger] + 12'(LANES);
  end

  always_ff @(posedge gated_clk) begin
    for (int finger = 0; finger < 4; finger++) begin
      finger_position[finger] <= position_next[finger];
      read_chip[finger]       <= 11'((position_next[finger] + 12'd1) >> 1);
    end
  end

  logic [READS-1:0][HISTORY_CHIPS-1:0] turned_i;
  logic [READS-1:0][HISTORY_CHIPS-1:0] turned_q;

  for (genvar read = 0; read < READS; read++) begin : g_turn
    if (read == 0) begin : g_straight
      assign turned_i[read] = history_i;
      assign turned_q[read] = history_q;
    end else begin : g_turned
      assign turned_i[read] = {history_i[read-1:0], history_i[HISTORY_CHIPS-1:read]};
      assign turned_q[read] = {history_q[read-1:0], history_q[HISTORY_CHIPS-1:read]};
    end
  end

  // Select, first stage
  logic                             stage1_valid;
  logic [9:0]                       stage1_row;
  logic                             stage1_write;
  logic [3:0]                       stage1_parity;
  logic [3:0][READS-1:0][3:0][1:0]  stage1_candidate;
  logic [3:0][1:0]                  stage1_quarter;
  logic [3:0][READS-1:0]            stage1_live;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= reading;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage1_row   <= read_row;
    stage1_write <= read_write;
    for (int finger = 0; finger < 4; finger++) begin
      stage1_parity[finger]  <= finger_position[finger][0];
      stage1_quarter[finger] <= read_chip[finger][7:6];
      for (int read = 0; read < READS; read++) begin
        stage1_live[finger][read] <= live_found && read_chip[finger] + 11'(read) >= live_from;
        for (int quarter = 0; quarter < 4; quarter++) begin
          stage1_candidate[finger][read][quarter] <= {
            turned_q[read][{2'(quarter), read_chip[finger][5:0]}],
            turned_i[read][{2'(quarter), read_chip[finger][5:0]}]
          };
        end
      end
    end
  end

  // Select, second stage, and finger pairs
  logic [LANES-1:0][3:0][VALUE_BITS-1:0] term_i;
  logic [LANES-1:0][3:0][VALUE_BITS-1:0] term_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_term
    for (genvar finger = 0; finger < 4; finger++) begin : g_finger
      logic [1:0] chip;
      logic       contributes;

      assign chip        = stage1_candidate[finger][lane / 2][stage1_quarter[finger]];
      assign contributes = stage1_parity[finger] == 1'(lane % 2) && stage1_live[finger][lane / 2];
      assign term_i[lane][finger] = contributes ? tap_value[finger][{chip[0], chip[1]}] : '0;
      assign term_q[lane][finger] = contributes ? tap_value[finger][{chip[1], !chip[0]}] : '0;
    end
  end

  logic                                  stage2_valid;
  logic [9:0]                            stage2_row;
  logic                                  stage2_write;
  logic [LANES-1:0][1:0][PAIR_BITS-1:0]  pair_i;
  logic [LANES-1:0][1:0][PAIR_BITS-1:0]  pair_q;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage2_row   <= stage1_row;
    stage2_write <= stage1_write;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_i[lane][pair] <= PAIR_BITS'($signed(term_i[lane][2 * pair]) + $signed(term_i[lane][2 * pair + 1]));
        pair_q[lane][pair] <= PAIR_BITS'($signed(term_q[lane][2 * pair]) + $signed(term_q[lane][2 * pair + 1]));
      end
    end
  end

  // Row sums
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= stage2_valid;
    end
  end

  // Lanes of the last row past the window are marked out. The others are always inside, so they need no flop.
  if (LAST_LANES < LANES) begin : g_partial_row
    logic sum_full;

    always_ff @(posedge gated_clk) begin
      sum_full <= stage2_row != 10'(ROWS - 1);
    end

    assign sum_lanes = {{(LANES - LAST_LANES){sum_full}}, {LAST_LANES{1'b1}}};
  end else begin : g_full_rows
    assign sum_lanes = '1;
  end

  always_ff @(posedge gated_clk) begin
    sum_write   <= stage2_write;
    sum_address <= stage2_row;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_i[lane] <= USER_SUM_BITS'($signed(pair_i[lane][0]) + $signed(pair_i[lane][1]));
      sum_q[lane] <= USER_SUM_BITS'($signed(pair_q[lane][0]) + $signed(pair_q[lane][1]));
    end
  end

  assign busy = reading || stage1_valid || stage2_valid || sum_valid;

  // Checks
  // The checks start at the first fall of reset_n, which clears every flop on that reset whatever its clock. A clk
  // edge with the reset low is not enough, because flops behind a stopped clock gate see no edge.
  logic checks_armed = 1'b0;

  always @(negedge reset_n) begin
    checks_armed <= 1'b1;
  end

  // One cycle's reads reach floor((offset + LANES - 1) / 2) chips past the row's first chip, which must stay inside
  // the history. The regenerator bounds the spread, so this fires only on a broken pass set-up.
  always_ff @(posedge gated_clk) begin
    if (checks_armed && reset_n) begin
      if (combine_start) begin
        for (int finger = 0; finger < 4; finger++) begin
          assert (int'(finger_offset[finger]) + LANES <= 2 * HISTORY_CHIPS);
        end
        assert (!reading);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (chip_valid[lane]) begin
          assert (!live_found || chip_live[lane]);
        end
      end
    end
  end

endmodule
