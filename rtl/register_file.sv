// The register file holds the core-domain registers and the pilot table, and reaches the user table for AXI. An
// access from the AXI slave is captured on the first clk edge that sees core_request, carried out, and answered
// with core_acknowledge, which stays high until the request falls. The capture keeps its own copy of the access, so
// an AXI reset after that edge cannot cut a user-table write short.
module register_file #(
  parameter int LANES = 4,
  localparam int USERS = quinag_pkg::users_for(LANES)
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_enable,

  // Handshake with the AXI slave
  input  logic              core_request,
  input  logic              core_write,
  input  logic [11:2]       core_address,
  input  logic [31:0]       core_write_data,
  input  logic [3:0]        core_write_strobe,
  output logic              core_acknowledge,
  output logic [31:0]       core_read_data,
  output logic              core_error,
  output logic              core_in_reset,
  output logic [5:0]        event_toggle,

  // User table
  output logic              register_table_request,
  output logic              register_table_write,
  output logic [7:0]        register_table_address,
  output logic [63:0]       register_table_write_data,
  output logic [63:0]       register_table_mask,
  input  logic              register_table_grant,
  input  logic              register_table_read_valid,
  input  logic [63:0]       table_read_data,

  // Sequencer
  output logic [USERS-1:0]  user_enable,
  input  logic [USERS-1:0]  user_state_valid,
  input  logic              slot_busy,
  input  logic [16:0]       slot_cycles,
  input  logic              event_slot_done,
  input  logic              event_late,
  input  logic              event_abandoned,
  input  logic              event_commit_timing,
  input  logic              event_step,
  input  logic              event_spread,

  // Sample writer and streamer
  input  logic              event_timing,
  input  logic              counting,
  input  logic              frame_known,
  input  logic [3:0]        current_slot,
  input  logic              output_running,

  // Regenerator
  input  logic [3:0]        pilot_slot,
  input  logic [1:0]        pilot_format,
  output logic [7:0]        pilot_byte
);

  import quinag_pkg::*;

  localparam int PILOT_WORDS = SLOTS_PER_FRAME;

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    TABLE_ACCESS,
    TABLE_READ,
    WAIT_RELEASE
  } state_t;

  state_t      state;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  logic        capture;
  logic        register_access;
  logic        table_access;
  logic        address_known;
  logic [31:0] register_read_data;
  logic [31:0] strobe_mask;

  logic [63:0]              enable_bits;
  logic [63:0]              valid_bits;
  logic [15:0]              late_count;
  logic [15:0]              abandon_count;
  logic [16:0]              slot_cycles_max;
  logic [PILOT_WORDS-1:0][3:0][7:0] pilot_table;
  logic [PILOT_WORDS-1:0]   pilot_select;
  logic                     slot_done_seen;

  // Reset state for the AXI domain
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // Access capture
  assign capture      = state == WAIT_REQUEST && core_request && !core_acknowledge && !core_in_reset;
  assign table_access = access_address[11];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
      access_strobe  <= '0;
    end else if (capture) begin
      access_write   <= core_write;
      access_address <= core_address;
      access_data    <= core_write_data;
      access_strobe  <= core_write_strobe;
    end
  end

  assign strobe_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};

  // Decode
  always_comb begin
    address_known = 1'b1;
    pilot_select  = '0;
    case ({access_address, 2'b00})
      ADDRESS_USER_ENABLE0,
      ADDRESS_USER_ENABLE1,
      ADDRESS_USER_VALID0,
      ADDRESS_USER_VALID1,
      ADDRESS_CORE_STATUS,
      ADDRESS_LATE_COUNT,
      ADDRESS_ABANDON_COUNT,
      ADDRESS_SLOT_CYCLES,
      ADDRESS_SLOT_CYCLES_MAX: ;
      default: begin
        address_known = table_access;
        for (int s = 0; s < PILOT_WORDS; s++) begin
          if ({access_address, 2'b00} == ADDRESS_PILOT + 12'(4 * s)) begin
            pilot_select[s] = 1'b1;
            address_known   = 1'b1;
          end
        end
      end
    endcase
  end

  assign register_access = state == TABLE_ACCESS && !table_access;

  // Handshake
  // A register access completes in the cycle after the capture. A table access waits for its grant and, for a
  // read, for the read data.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state                  <= WAIT_REQUEST;
      core_acknowledge       <= 1'b0;
      core_read_data         <= '0;
      core_error             <= 1'b0;
      register_table_request <= 1'b0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (capture) begin
            state                  <= TABLE_ACCESS;
            register_table_request <= core_address[11];
          end
        end
        TABLE_ACCESS: begin
          if (!table_access) begin
            core_acknowledge <= 1'b1;
            core_error       <= !address_known;
            core_read_data   <= (access_write || !address_known) ? '0 : register_read_data;
            state            <= WAIT_RELEASE;
          end else if (register_table_grant) begin
            register_table_request <= 1'b0;
            if (access_write) begin
              core_acknowledge <= 1'b1;
              state            <= WAIT_RELEASE;
            end else begin
              state <= TABLE_READ;
            end
          end
        end
        TABLE_READ: begin
          if (register_table_read_valid) begin
            core_acknowledge <= 1'b1;
            core_read_data   <= access_address[2] ? table_read_data[63:32] : table_read_data[31:0];
            state            <= WAIT_RELEASE;
          end
        end
        WAIT_RELEASE: begin
          if (!core_request) begin
            core_acknowledge <= 1'b0;
            core_read_data   <= '0;
            core_error       <= 1'b0;
            state            <= WAIT_REQUEST;
          end
        end
        default: state <= WAIT_REQUEST;
      endcase
    end
  end

  // Table request
  assign register_table_write      = access_write;
  assign register_table_address    = access_address[10:3];
  assign register_table_write_data = {access_data, access_data};
  assign register_table_mask       = access_address[2] ? {strobe_mask, 32'd0} : {32'd0, strobe_mask};

  // Register writes
  logic write_enable0;
  logic write_enable1;
  logic write_late;
  logic write_abandon;
  logic write_maximum;

  assign write_enable0 = register_access && access_write && {access_address, 2'b00} == ADDRESS_USER_ENABLE0;
  assign write_enable1 = register_access && access_write && {access_address, 2'b00} == ADDRESS_USER_ENABLE1;
  assign write_late    = register_access && access_write && {access_address, 2'b00} == ADDRESS_LATE_COUNT;
  assign write_abandon = register_access && access_write && {access_address, 2'b00} == ADDRESS_ABANDON_COUNT;
  assign write_maximum = register_access && access_write && {access_address, 2'b00} == ADDRESS_SLOT_CYCLES_MAX;

  // Writable bytes
  // Every byte of the enables and the pilot table has its own clock gate, opened by a write to it, so the bytes
  // need no load multiplexers and the register file is stopped between accesses.
  for (genvar b = 0; b < USERS / 8; b++) begin : g_enable_byte
    logic       byte_clk;
    logic [7:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((b < 4 ? write_enable0 : write_enable1) && access_strobe[b % 4]),
      .scan_enable (scan_enable),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge reset_n) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= access_data[8 * (b % 4) +: 8];
      end
    end

    assign user_enable[8 * b +: 8] = value;
  end

  // Counters
  // A clearing write in the same cycle as an event leaves the count at one.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      late_count      <= '0;
      abandon_count   <= '0;
      slot_cycles_max <= '0;
      slot_done_seen  <= 1'b0;
    end else begin
      if (write_late) begin
        late_count <= 16'(event_late);
      end else if (event_late && late_count != '1) begin
        late_count <= late_count + 1'b1;
      end

      if (write_abandon) begin
        abandon_count <= 16'(event_abandoned);
      end else if (event_abandoned && abandon_count != '1) begin
        abandon_count <= abandon_count + 1'b1;
      end

      // The sequencer updates slot_cycles with its slot-done event, so the maximum is taken a cycle later.
      slot_done_seen <= event_slot_done;
      if (write_maximum) begin
        slot_cycles_max <= '0;
      end else if (slot_done_seen && slot_cycles > slot_cycles_max) begin
        slot_cycles_max <= slot_cycles;
      end
    end
  end

  // Pilot table
  for (genvar s = 0; s < PILOT_WORDS; s++) begin : g_pilot_word
    for (genvar b = 0; b < 4; b++) begin : g_pilot_byte
      logic       byte_clk;
      logic [7:0] value;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (register_access && access_write && pilot_select[s] && access_strobe[b]),
        .scan_enable (scan_enable),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk or negedge reset_n) begin
        if (!reset_n) begin
          value <= '0;
        end else begin
          value <= access_data[8 * b +: 8];
        end
      end

      assign pilot_table[s][b] = value;
    end
  end

  always_comb begin
    pilot_byte = '0;
    for (int s = 0; s < PILOT_WORDS; s++) begin
      if (pilot_slot == 4'(s)) begin
        pilot_byte = pilot_table[s][pilot_format];
      end
    end
  end

  // Register reads
  assign enable_bits = 64'(user_enable);
  assign valid_bits  = 64'(user_state_valid);

  always_comb begin
    register_read_data = '0;
    case ({access_address, 2'b00})
      ADDRESS_USER_ENABLE0:    register_read_data = enable_bits[31:0];
      ADDRESS_USER_ENABLE1:    register_read_data = enable_bits[63:32];
      ADDRESS_USER_VALID0:     register_read_data = valid_bits[31:0];
      ADDRESS_USER_VALID1:     register_read_data = valid_bits[63:32];
      ADDRESS_CORE_STATUS: begin
        register_read_data[CORE_STATUS_COUNTING]                 = counting;
        register_read_data[CORE_STATUS_FRAME_KNOWN]              = frame_known;
        register_read_data[CORE_STATUS_SLOT_LSB +: 4]            = current_slot;
        register_read_data[CORE_STATUS_BUSY]                     = slot_busy;
        register_read_data[CORE_STATUS_OUTPUT]                   = output_running;
      end
      ADDRESS_LATE_COUNT:      register_read_data = 32'(late_count);
      ADDRESS_ABANDON_COUNT:   register_read_data = 32'(abandon_count);
      ADDRESS_SLOT_CYCLES:     register_read_data = 32'(slot_cycles);
      ADDRESS_SLOT_CYCLES_MAX: register_read_data = 32'(slot_cycles_max);
      default: begin
        for (int s = 0; s < PILOT_WORDS; s++) begin
          if (pilot_select[s]) begin
            register_read_data = pilot_table[s];
          end
        end
      end
    endcase
  end

  // Event toggles
  // The slave samples on every other clk edge, so a toggle flips at most every other cycle and events that come
  // in between are merged into the next flip. IRQ_STATUS is sticky, so nothing is lost by merging.
  logic [5:0] event_pulse;
  logic [5:0] event_waiting;
  logic [5:0] event_flipped;

  assign event_pulse[EVENT_SLOT_DONE] = event_slot_done;
  assign event_pulse[EVENT_LATE]      = event_late;
  assign event_pulse[EVENT_ABANDONED] = event_abandoned;
  assign event_pulse[EVENT_TIMING]    = event_timing || event_commit_timing;
  assign event_pulse[EVENT_STEP]      = event_step;
  assign event_pulse[EVENT_SPREAD]    = event_spread;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      event_toggle  <= '0;
      event_waiting <= '0;
      event_flipped <= '0;
    end else begin
      for (int e = 0; e < 6; e++) begin
        if ((event_pulse[e] || event_waiting[e]) && !event_flipped[e]) begin
          event_toggle[e]  <= !event_toggle[e];
          event_waiting[e] <= 1'b0;
          event_flipped[e] <= 1'b1;
        end else begin
          event_waiting[e] <= event_waiting[e] || event_pulse[e];
          event_flipped[e] <= 1'b0;
        end
      end
    end
  end

endmodule
