// Quinag-PIC top level: reset synchronizers, units and memories
module quinag_pic
  import quinag_pkg::*;
#(
  parameter int LANES = 4,
  localparam int USERS = quinag_pkg::users_for(LANES),
  localparam int USER_BITS = quinag_pkg::user_bits_for(LANES),
  localparam int TAP_ADDRESS_BITS = quinag_pkg::tap_address_bits_for(LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 axi_aclk,
  input  logic                 axi_aresetn,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  input  logic                 rx_valid,
  input  logic                 rx_slot_start,
  input  logic                 rx_frame_start,
  input  logic [7:0]           rx_i,
  input  logic [7:0]           rx_q,

  output logic                 cln_valid,
  output logic                 cln_slot_start,
  output logic [7:0]           cln_i,
  output logic [7:0]           cln_q,

  input  logic                 tap_valid,
  input  logic [USER_BITS-1:0] tap_user,
  input  logic [1:0]           tap_finger,
  input  logic [9:0]           tap_i,
  input  logic [9:0]           tap_q,
  input  logic [11:0]          tap_delay,
  input  logic                 tap_commit,

  input  logic                 dec_valid,
  input  logic [USER_BITS-1:0] dec_user,
  input  logic [1:0]           dec_slot,
  input  logic [2:0]           dec_field,
  input  logic [9:0]           dec_bits,

  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [11:0]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 irq
);

  // Resets
  logic core_reset_n;
  logic axi_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_axi_reset_sync (
    .clk         (axi_aclk),
    .reset_n_in  (axi_aresetn),
    .test_mode   (test_mode),
    .reset_n_out (axi_reset_n)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Sample stream
  logic        sample_accept;
  logic [15:0] rx_position;
  logic        slot_end;
  logic [3:0]  slot_number;
  logic        slot_timed;
  logic        event_timing;
  logic        counting;
  logic        frame_known;
  logic        output_running;

  // Ring
  logic        write_ring_request;
  logic [11:0] write_ring_word;
  logic [63:0] write_ring_write_data;
  logic        write_ring_grant;
  logic        stream_ring_request;
  logic [11:0] stream_ring_word;
  logic        stream_ring_grant;
  logic        stream_ring_read_valid;
  logic        subtract_ring_request;
  logic        subtract_ring_write;
  logic [11:0] subtract_ring_word;
  logic [63:0] subtract_ring_write_data;
  logic        subtract_ring_grant;
  logic        subtract_ring_read_valid;
  logic [63:0] ring_read_data;

  // Sequencer
  logic                 tap_commit_seen;
  logic                 tap_write_buffer;
  logic [USERS-1:0]     user_enable;
  logic [USERS-1:0]     user_state_valid;
  logic                 slot_busy;
  logic [16:0]          slot_cycles;
  logic                 event_slot_done;
  logic                 event_late;
  logic                 event_abandoned;
  logic                 event_commit_timing;
  logic                 event_step;
  logic                 event_spread;
  logic                 pass_start;
  logic [USER_BITS-1:0] pass_user;
  logic                 pass_window;
  logic                 pass_write;
  logic                 pass_step;
  logic [16:0]          pass_window_position;
  logic                 pass_state_valid;
  logic                 pass_done;
  logic                 pass_state_valid_next;
  logic                 pass_step_over;
  logic                 pass_spread_over;
  logic                 accumulate_busy;
  logic                 datapath_enable;
  logic                 clean_start;
  logic [15:0]          clean_position;
  logic                 clean_done;
  logic                 clean_late;
  logic                 bank_owner;
  logic                 clean_enable;

  // Chips and sums
  logic                                combine_start;
  logic                                combine_write;
  logic [3:0][9:0]                     finger_offset;
  logic [3:0][FOLDED_TAP_BITS-1:0]     finger_tap_i;
  logic [3:0][FOLDED_TAP_BITS-1:0]     finger_tap_q;
  logic [LANES-1:0]                    chip_valid;
  logic [7:0]                          chip_base;
  logic [LANES-1:0]                    chip_i_sign;
  logic [LANES-1:0]                    chip_q_sign;
  logic [LANES-1:0]                    chip_live;
  logic                                sum_valid;
  logic                                sum_write;
  logic [9:0]                          sum_address;
  logic [LANES-1:0]                    sum_lanes;
  logic [LANES-1:0][USER_SUM_BITS-1:0] sum_i;
  logic [LANES-1:0][USER_SUM_BITS-1:0] sum_q;

  // Interference banks
  logic [LANES-1:0]    clean_bank_read;
  logic [9:0]          clean_bank_address;
  logic [LANES*32-1:0] bank_read_data;

  // Tables
  logic                        tap_read_enable;
  logic [TAP_ADDRESS_BITS-1:0] tap_read_address;
  logic [31:0]                 tap_read_data;

  logic        decided_table_request;
  logic [7:0]  decided_table_address;
  logic [63:0] decided_table_write_data;
  logic [63:0] decided_table_mask;
  logic        regen_table_request;
  logic        regen_table_write;
  logic [7:0]  regen_table_address;
  logic [63:0] regen_table_write_data;
  logic [63:0] regen_table_mask;
  logic        regen_table_grant;
  logic        regen_table_read_valid;
  logic        register_table_request;
  logic        register_table_write;
  logic [7:0]  register_table_address;
  logic [63:0] register_table_write_data;
  logic [63:0] register_table_mask;
  logic        register_table_grant;
  logic        register_table_read_valid;
  logic [63:0] table_read_data;

  // Registers
  logic        core_request;
  logic        core_write;
  logic [11:2] core_address;
  logic [31:0] core_write_data;
  logic [3:0]  core_write_strobe;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_error;
  logic        core_in_reset;
  logic [5:0]  event_toggle;
  logic [3:0]  pilot_slot;
  logic [1:0]  pilot_format;
  logic [7:0]  pilot_byte;

  // Sample writer, ring and output streamer
  sample_writer u_sample_writer (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .rx_valid              (rx_valid),
    .rx_slot_start         (rx_slot_start),
    .rx_frame_start        (rx_frame_start),
    .rx_i                  (rx_i),
    .rx_q                  (rx_q),
    .sample_accept         (sample_accept),
    .rx_position           (rx_position),
    .slot_end              (slot_end),
    .slot_number           (slot_number),
    .slot_timed            (slot_timed),
    .event_timing          (event_timing),
    .counting              (counting),
    .frame_known           (frame_known),
    .write_ring_request    (write_ring_request),
    .write_ring_word       (write_ring_word),
    .write_ring_write_data (write_ring_write_data),
    .write_ring_grant      (write_ring_grant)
  );

  ring_arbiter u_ring_arbiter (
    .clk                      (clk),
    .reset_n                  (core_reset_n),
    .write_ring_request       (write_ring_request),
    .write_ring_word          (write_ring_word),
    .write_ring_write_data    (write_ring_write_data),
    .write_ring_grant         (write_ring_grant),
    .stream_ring_request      (stream_ring_request),
    .stream_ring_word         (stream_ring_word),
    .stream_ring_grant        (stream_ring_grant),
    .stream_ring_read_valid   (stream_ring_read_valid),
    .subtract_ring_request    (subtract_ring_request),
    .subtract_ring_write      (subtract_ring_write),
    .subtract_ring_word       (subtract_ring_word),
    .subtract_ring_write_data (subtract_ring_write_data),
    .subtract_ring_grant      (subtract_ring_grant),
    .subtract_ring_read_valid (subtract_ring_read_valid),
    .ring_read_data           (ring_read_data)
  );

  output_streamer u_output_streamer (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .sample_accept          (sample_accept),
    .rx_position            (rx_position),
    .slot_end               (slot_end),
    .stream_ring_request    (stream_ring_request),
    .stream_ring_word       (stream_ring_word),
    .stream_ring_grant      (stream_ring_grant),
    .stream_ring_read_valid (stream_ring_read_valid),
    .ring_read_data         (ring_read_data),
    .output_running         (output_running),
    .cln_valid              (cln_valid),
    .cln_slot_start         (cln_slot_start),
    .cln_i                  (cln_i),
    .cln_q                  (cln_q)
  );

  // Chip regenerator, finger combiner and accumulator
  chip_regenerator #(
    .LANES (LANES)
  ) u_chip_regenerator (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .scan_enable            (scan_en),
    .datapath_enable        (datapath_enable),
    .pass_start             (pass_start),
    .pass_user              (pass_user),
    .pass_window            (pass_window),
    .pass_write             (pass_write),
    .pass_step              (pass_step),
    .pass_window_position   (pass_window_position),
    .pass_state_valid       (pass_state_valid),
    .pass_done              (pass_done),
    .pass_state_valid_next  (pass_state_valid_next),
    .pass_step_over         (pass_step_over),
    .pass_spread_over       (pass_spread_over),
    .tap_write_buffer       (tap_write_buffer),
    .tap_read_enable        (tap_read_enable),
    .tap_read_address       (tap_read_address),
    .tap_read_data          (tap_read_data),
    .regen_table_request    (regen_table_request),
    .regen_table_write      (regen_table_write),
    .regen_table_address    (regen_table_address),
    .regen_table_write_data (regen_table_write_data),
    .regen_table_mask       (regen_table_mask),
    .regen_table_grant      (regen_table_grant),
    .regen_table_read_valid (regen_table_read_valid),
    .table_read_data        (table_read_data),
    .pilot_slot             (pilot_slot),
    .pilot_format           (pilot_format),
    .pilot_byte             (pilot_byte),
    .combine_start          (combine_start),
    .combine_write          (combine_write),
    .finger_offset          (finger_offset),
    .finger_tap_i           (finger_tap_i),
    .finger_tap_q           (finger_tap_q),
    .chip_valid             (chip_valid),
    .chip_base              (chip_base),
    .chip_i_sign            (chip_i_sign),
    .chip_q_sign            (chip_q_sign),
    .chip_live              (chip_live)
  );

  finger_combiner #(
    .LANES (LANES)
  ) u_finger_combiner (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_en),
    .datapath_enable (datapath_enable),
    .combine_start   (combine_start),
    .combine_write   (combine_write),
    .finger_offset   (finger_offset),
    .finger_tap_i    (finger_tap_i),
    .finger_tap_q    (finger_tap_q),
    .chip_valid      (chip_valid),
    .chip_base       (chip_base),
    .chip_i_sign     (chip_i_sign),
    .chip_q_sign     (chip_q_sign),
    .chip_live       (chip_live),
    .sum_valid       (sum_valid),
    .sum_write       (sum_write),
    .sum_address     (sum_address),
    .sum_lanes       (sum_lanes),
    .sum_i           (sum_i),
    .sum_q           (sum_q)
  );

  accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .datapath_enable    (datapath_enable),
    .sum_valid          (sum_valid),
    .sum_write          (sum_write),
    .sum_address        (sum_address),
    .sum_lanes          (sum_lanes),
    .sum_i              (sum_i),
    .sum_q              (sum_q),
    .accumulate_busy    (accumulate_busy),
    .bank_owner         (bank_owner),
    .clean_bank_read    (clean_bank_read),
    .clean_bank_address (clean_bank_address),
    .bank_read_data     (bank_read_data)
  );

  // Interpolator and subtractor
  interpolator_subtractor #(
    .LANES (LANES)
  ) u_interpolator_subtractor (
    .clk                      (clk),
    .reset_n                  (core_reset_n),
    .scan_enable              (scan_en),
    .clean_enable             (clean_enable),
    .clean_start              (clean_start),
    .clean_position           (clean_position),
    .clean_done               (clean_done),
    .clean_late               (clean_late),
    .clean_bank_read          (clean_bank_read),
    .clean_bank_address       (clean_bank_address),
    .bank_read_data           (bank_read_data),
    .rx_position              (rx_position),
    .subtract_ring_request    (subtract_ring_request),
    .subtract_ring_write      (subtract_ring_write),
    .subtract_ring_word       (subtract_ring_word),
    .subtract_ring_write_data (subtract_ring_write_data),
    .subtract_ring_grant      (subtract_ring_grant),
    .subtract_ring_read_valid (subtract_ring_read_valid),
    .ring_read_data           (ring_read_data)
  );

  // Slot sequencer
  slot_sequencer #(
    .LANES (LANES)
  ) u_slot_sequencer (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .slot_end              (slot_end),
    .slot_number           (slot_number),
    .slot_timed            (slot_timed),
    .tap_commit_seen       (tap_commit_seen),
    .tap_write_buffer      (tap_write_buffer),
    .user_enable           (user_enable),
    .user_state_valid      (user_state_valid),
    .slot_busy             (slot_busy),
    .slot_cycles           (slot_cycles),
    .event_slot_done       (event_slot_done),
    .event_late            (event_late),
    .event_abandoned       (event_abandoned),
    .event_commit_timing   (event_commit_timing),
    .event_step            (event_step),
    .event_spread          (event_spread),
    .pass_start            (pass_start),
    .pass_user             (pass_user),
    .pass_window           (pass_window),
    .pass_write            (pass_write),
    .pass_step             (pass_step),
    .pass_window_position  (pass_window_position),
    .pass_state_valid      (pass_state_valid),
    .pass_done             (pass_done),
    .pass_state_valid_next (pass_state_valid_next),
    .pass_step_over        (pass_step_over),
    .pass_spread_over      (pass_spread_over),
    .accumulate_busy       (accumulate_busy),
    .datapath_enable       (datapath_enable),
    .clean_start           (clean_start),
    .clean_position        (clean_position),
    .clean_done            (clean_done),
    .clean_late            (clean_late),
    .bank_owner            (bank_owner),
    .clean_enable          (clean_enable)
  );

  // Tap table
  tap_writer #(
    .LANES (LANES)
  ) u_tap_writer (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .tap_valid        (tap_valid),
    .tap_user         (tap_user),
    .tap_finger       (tap_finger),
    .tap_i            (tap_i),
    .tap_q            (tap_q),
    .tap_delay        (tap_delay),
    .tap_commit       (tap_commit),
    .tap_write_buffer (tap_write_buffer),
    .tap_commit_seen  (tap_commit_seen),
    .tap_read_enable  (tap_read_enable),
    .tap_read_address (tap_read_address),
    .tap_read_data    (tap_read_data)
  );

  // User table
  decided_writer #(
    .LANES (LANES)
  ) u_decided_writer (
    .clk                      (clk),
    .reset_n                  (core_reset_n),
    .dec_valid                (dec_valid),
    .dec_user                 (dec_user),
    .dec_slot                 (dec_slot),
    .dec_field                (dec_field),
    .dec_bits                 (dec_bits),
    .decided_table_request    (decided_table_request),
    .decided_table_address    (decided_table_address),
    .decided_table_write_data (decided_table_write_data),
    .decided_table_mask       (decided_table_mask)
  );

  user_table_arbiter u_user_table_arbiter (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .decided_table_request     (decided_table_request),
    .decided_table_address     (decided_table_address),
    .decided_table_write_data  (decided_table_write_data),
    .decided_table_mask        (decided_table_mask),
    .regen_table_request       (regen_table_request),
    .regen_table_write         (regen_table_write),
    .regen_table_address       (regen_table_address),
    .regen_table_write_data    (regen_table_write_data),
    .regen_table_mask          (regen_table_mask),
    .regen_table_grant         (regen_table_grant),
    .regen_table_read_valid    (regen_table_read_valid),
    .register_table_request    (register_table_request),
    .register_table_write      (register_table_write),
    .register_table_address    (register_table_address),
    .register_table_write_data (register_table_write_data),
    .register_table_mask       (register_table_mask),
    .register_table_grant      (register_table_grant),
    .register_table_read_valid (register_table_read_valid),
    .table_read_data           (table_read_data)
  );

  // Registers
  register_file #(
    .LANES (LANES)
  ) u_register_file (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .scan_enable               (scan_en),
    .core_request              (core_request),
    .core_write                (core_write),
    .core_address              (core_address),
    .core_write_data           (core_write_data),
    .core_write_strobe         (core_write_strobe),
    .core_acknowledge          (core_acknowledge),
    .core_read_data            (core_read_data),
    .core_error                (core_error),
    .core_in_reset             (core_in_reset),
    .event_toggle              (event_toggle),
    .register_table_request    (register_table_request),
    .register_table_write      (register_table_write),
    .register_table_address    (register_table_address),
    .register_table_write_data (register_table_write_data),
    .register_table_mask       (register_table_mask),
    .register_table_grant      (register_table_grant),
    .register_table_read_valid (register_table_read_valid),
    .table_read_data           (table_read_data),
    .user_enable               (user_enable),
    .user_state_valid          (user_state_valid),
    .slot_busy                 (slot_busy),
    .slot_cycles               (slot_cycles),
    .event_slot_done           (event_slot_done),
    .event_late                (event_late),
    .event_abandoned           (event_abandoned),
    .event_commit_timing       (event_commit_timing),
    .event_step                (event_step),
    .event_spread              (event_spread),
    .event_timing              (event_timing),
    .counting                  (counting),
    .frame_known               (frame_known),
    .current_slot              (slot_number),
    .output_running            (output_running),
    .pilot_slot                (pilot_slot),
    .pilot_format              (pilot_format),
    .pilot_byte                (pilot_byte)
  );

  axi_slave #(
    .LANES (LANES)
  ) u_axi_slave (
    .clk               (axi_aclk),
    .reset_n           (axi_reset_n),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .core_request      (core_request),
    .core_write        (core_write),
    .core_address      (core_address),
    .core_write_data   (core_write_data),
    .core_write_strobe (core_write_strobe),
    .core_acknowledge  (core_acknowledge),
    .core_read_data    (core_read_data),
    .core_error        (core_error),
    .core_in_reset     (core_in_reset),
    .event_toggle      (event_toggle)
  );

endmodule
