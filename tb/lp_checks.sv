// Unit checks of the low-power revisions' clock gates, bound into the design beside tb/quinag_pic_checks.sv

// Gate against its registers' load condition
// The gated clock must pulse in exactly the cycles whose load condition holds, so that a gate held open or shut
// shows here even where the ports would not show it. The condition is sampled in the low phase, as the gate's latch
// takes it, and compared at the next fall of clk with the pulse between. Cycles in reset or scan shift are skipped.
module gate_load_checks (
  input logic clk,
  input logic reset_n,
  input logic scan_enable,
  input logic load,
  input logic gated_clk
);

  logic checks_armed = 1'b0;
  logic counted      = 1'b0;
  logic load_low     = 1'b0;
  logic pulsed       = 1'b0;

  always @(negedge reset_n) begin
    if (reset_n === 1'b0) checks_armed <= 1'b1;
  end

  always @(posedge gated_clk) begin
    pulsed <= 1'b1;
  end

  always @(negedge clk) begin
    if (checks_armed && counted && reset_n === 1'b1) begin
      assert (pulsed === load_low)
      else $fatal(1, "%m: gated clock %s in a cycle %s its load condition", pulsed ? "pulsed" : "stayed low",
                  load_low ? "with" : "without");
    end
    pulsed   <= 1'b0;
    load_low <= load === 1'b1;
    counted  <= reset_n === 1'b1 && scan_enable === 1'b0;
  end

endmodule

// Output streamer
// A word buffer loads when a fetched word returns for it. A sample stage loads while a sample enters it and once
// more as the sample leaves, which returns it to zero. Stage STAGES is the port flops.
module streamer_gate_checks #(
  parameter int STAGES = 4
) (
  input logic clk,
  input logic reset_n,
  input logic scan_enable,
  input logic stream_ring_grant,
  input logic stream_ring_read_valid,
  input logic stream_word_odd,
  input logic send,
  input logic stage_valid [STAGES],
  input logic cln_valid
);

  gate_load_checks u_word_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (stream_ring_grant),
    .gated_clk   (u_word_clock_gate.gated_clk)
  );

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer_checks
    gate_load_checks u_checks (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_enable (scan_enable),
      .load        (stream_ring_read_valid && stream_word_odd == (buffer == 0)),
      .gated_clk   (g_word_buffer[buffer].u_clock_gate.gated_clk)
    );
  end

  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_stage_checks
    logic entering;
    logic leaving;

    if (stage == 0) begin : g_first
      assign entering = send;
    end else begin : g_later
      assign entering = stage_valid[stage - 1];
    end

    if (stage == STAGES) begin : g_port
      assign leaving = cln_valid;
    end else begin : g_inner
      assign leaving = stage_valid[stage];
    end

    gate_load_checks u_checks (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_enable (scan_enable),
      .load        (entering || leaving),
      .gated_clk   (g_sample_stage[stage].u_clock_gate.gated_clk)
    );
  end

endmodule

// Ring pin registers
// A pin register loads in the cycle after a read of its SRAM is granted, and at no other time.
module ring_pin_gate_checks (
  input logic clk,
  input logic reset_n,
  input logic scan_enable,
  input logic stream_grant,
  input logic stream_odd,
  input logic subtract_grant,
  input logic subtract_write,
  input logic subtract_odd
);

  logic [1:0] read_granted;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_granted <= '0;
    end else begin
      for (int memory = 0; memory < 2; memory++) begin
        read_granted[memory] <= (stream_grant && stream_odd == (memory == 1)) ||
                                (subtract_grant && !subtract_write && subtract_odd == (memory == 1));
      end
    end
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_pin_checks
    gate_load_checks u_checks (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_enable (scan_enable),
      .load        (read_granted[memory]),
      .gated_clk   (g_memory[memory].u_pin_clock_gate.gated_clk)
    );
  end

endmodule

// Table pin registers
// The user and tap tables' pin registers load in the cycle after a read is granted.
module table_pin_gate_checks (
  input logic clk,
  input logic reset_n,
  input logic scan_enable,
  input logic read_granted_now
);

  logic read_granted;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_granted <= 1'b0;
    end else begin
      read_granted <= read_granted_now;
    end
  end

  gate_load_checks u_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (read_granted),
    .gated_clk   (u_pin_clock_gate.gated_clk)
  );

endmodule

// Sample writer
// The counters load with every accepted sample, and each packing lane with the sample that belongs in it.
module sample_writer_gate_checks (
  input logic       clk,
  input logic       reset_n,
  input logic       scan_enable,
  input logic       sample_accept,
  input logic [1:0] lane_now
);

  gate_load_checks u_count_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (sample_accept),
    .gated_clk   (u_count_clock_gate.gated_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_checks
    gate_load_checks u_checks (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_enable (scan_enable),
      .load        (sample_accept && lane_now == 2'(lane)),
      .gated_clk   (g_lane[lane].u_clock_gate.gated_clk)
    );
  end

endmodule

// Register file
// The access copy loads on a capture, the read data where the handshake answers or releases, and each counter on
// its clearing write or its event.
module register_file_gate_checks (
  input logic clk,
  input logic reset_n,
  input logic scan_enable,
  input logic capture,
  input logic answer,
  input logic late,
  input logic abandon,
  input logic maximum
);

  gate_load_checks u_access_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (capture),
    .gated_clk   (u_access_clock_gate.gated_clk)
  );

  gate_load_checks u_answer_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (answer),
    .gated_clk   (u_answer_clock_gate.gated_clk)
  );

  gate_load_checks u_late_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (late),
    .gated_clk   (u_late_clock_gate.gated_clk)
  );

  gate_load_checks u_abandon_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (abandon),
    .gated_clk   (u_abandon_clock_gate.gated_clk)
  );

  gate_load_checks u_maximum_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (maximum),
    .gated_clk   (u_maximum_clock_gate.gated_clk)
  );

endmodule

// Slot sequencer
// The slot copies load as the schedule moves them, the pass outputs with each launch, and the two decided-bit
// counts until they reach their limit. The running and pending copies are checked against the load conditions as
// the schedule states them, which the gates' enables simplify.
module sequencer_gate_checks (
  input logic clk,
  input logic reset_n,
  input logic scan_enable,
  input logic ended,
  input logic snapshot,
  input logic pending,
  input logic running,
  input logic users,
  input logic pass,
  input logic valid,
  input logic position,
  input logic since_end,
  input logic since_committed,
  input logic cycles
);

  gate_load_checks u_ended_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (ended),
    .gated_clk   (u_ended_clock_gate.gated_clk)
  );

  gate_load_checks u_snapshot_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (snapshot),
    .gated_clk   (u_snapshot_clock_gate.gated_clk)
  );

  gate_load_checks u_pending_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (pending),
    .gated_clk   (u_pending_clock_gate.gated_clk)
  );

  gate_load_checks u_running_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (running),
    .gated_clk   (u_running_clock_gate.gated_clk)
  );

  gate_load_checks u_user_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (users),
    .gated_clk   (u_user_clock_gate.gated_clk)
  );

  gate_load_checks u_pass_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (pass),
    .gated_clk   (u_pass_clock_gate.gated_clk)
  );

  gate_load_checks u_valid_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (valid),
    .gated_clk   (u_valid_clock_gate.gated_clk)
  );

  gate_load_checks u_position_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (position),
    .gated_clk   (u_position_clock_gate.gated_clk)
  );

  gate_load_checks u_since_end_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (since_end),
    .gated_clk   (u_since_end_clock_gate.gated_clk)
  );

  gate_load_checks u_since_committed_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (since_committed),
    .gated_clk   (u_since_committed_clock_gate.gated_clk)
  );

  gate_load_checks u_cycles_checks (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .load        (cycles),
    .gated_clk   (u_cycles_clock_gate.gated_clk)
  );

endmodule

// Binds
bind output_streamer streamer_gate_checks #(.STAGES(STAGES)) u_lp_gate_checks (
  .clk                    (clk),
  .reset_n                (reset_n),
  .scan_enable            (scan_enable),
  .stream_ring_grant      (stream_ring_grant),
  .stream_ring_read_valid (stream_ring_read_valid),
  .stream_word_odd        (stream_ring_word[0]),
  .send                   (send),
  .stage_valid            (stage_valid),
  .cln_valid              (cln_valid)
);

bind ring_arbiter ring_pin_gate_checks u_lp_gate_checks (
  .clk            (clk),
  .reset_n        (reset_n),
  .scan_enable    (scan_enable),
  .stream_grant   (stream_ring_grant),
  .stream_odd     (stream_ring_word[0]),
  .subtract_grant (subtract_ring_grant),
  .subtract_write (subtract_ring_write),
  .subtract_odd   (subtract_ring_word[0])
);

bind user_table_arbiter table_pin_gate_checks u_lp_gate_checks (
  .clk              (clk),
  .reset_n          (reset_n),
  .scan_enable      (scan_enable),
  .read_granted_now ((regen_table_grant && !regen_table_write) || (register_table_grant && !register_table_write))
);

bind tap_writer table_pin_gate_checks u_lp_gate_checks (
  .clk              (clk),
  .reset_n          (reset_n),
  .scan_enable      (scan_enable),
  .read_granted_now (tap_read_enable)
);

bind sample_writer sample_writer_gate_checks u_lp_gate_checks (
  .clk           (clk),
  .reset_n       (reset_n),
  .scan_enable   (scan_enable),
  .sample_accept (sample_accept),
  .lane_now      (rx_position[1:0])
);

bind register_file register_file_gate_checks u_lp_gate_checks (
  .clk         (clk),
  .reset_n     (reset_n),
  .scan_enable (scan_enable),
  .capture     (state == WAIT_REQUEST && core_request && !core_acknowledge && !core_in_reset),
  .answer      ((state == TABLE_ACCESS && !access_address[11]) || (state == TABLE_READ && register_table_read_valid) ||
                (state == WAIT_RELEASE && !core_request)),
  .late        (write_late || event_late),
  .abandon     (write_abandon || event_abandoned),
  .maximum     (write_maximum || slot_done_seen)
);

bind slot_sequencer sequencer_gate_checks u_lp_gate_checks (
  .clk             (clk),
  .reset_n         (reset_n),
  .scan_enable     (scan_enable),
  .ended           (slot_end),
  .snapshot        (tap_commit_seen && ended_valid),
  .pending         (tap_commit_seen && ended_valid && !commit_starts_now && (completing || !finished)),
  .running         (commit_starts_now || (phase == SLOT_FINISH && start_pending && !commit_starts_now) ||
                    phase == ABANDON_FINISH),
  .users           (phase == WINDOW_START || launch),
  .pass            (launch),
  .valid           (event_abandoned || pass_finished || (tap_commit_seen && ended_valid &&
                    |(user_state_valid & ~user_enable))),
  .position        (phase == DRAIN && phase_next == CLEANING),
  .since_end       (slot_end || since_end != WAIT_BITS'(LATE_BITS_CYCLES)),
  .since_committed ((tap_commit_seen && ended_valid) || since_committed_end != WAIT_BITS'(LATE_BITS_CYCLES)),
  .cycles          (phase_next == SLOT_FINISH && phase != SLOT_FINISH)
);
