// Sample input: the rx port flops, position and slot counters, and packing into ring words.
// Counting starts at the first sample that carries rx_slot_start, after which the block keeps its own slot
// count and uses the flags only to find the frame timing and to report disagreements. Every fourth counted
// sample completes a ring word, which is written in the next cycle. The writer has the first claim on the
// ring, so the packing register can serve as the write data.
module sample_writer
  import quinag_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        rx_valid,
  input  logic        rx_slot_start,
  input  logic        rx_frame_start,
  input  logic [7:0]  rx_i,
  input  logic [7:0]  rx_q,

  output logic        sample_accept,
  output logic [15:0] rx_position,
  output logic        slot_end,
  output logic [3:0]  slot_number,
  output logic        slot_timed,
  output logic        event_timing,
  output logic        counting,
  output logic        frame_known,

  output logic        write_ring_request,
  output logic [11:0] write_ring_word,
  output logic [63:0] write_ring_write_data,
  input  logic        write_ring_grant
);

  localparam int SLOT_SAMPLE_BITS = $clog2(SLOT_SAMPLES);

  logic                        valid_in;
  logic                        slot_flag_in;
  logic                        frame_flag_in;
  logic [15:0]                 sample_in;

  logic [SLOT_SAMPLE_BITS-1:0] slot_sample;
  logic                        at_slot_start;
  logic                        frame_sync;
  logic [3:0]                  slot_number_next;
  logic                        slot_flag_wrong;
  logic                        frame_flag_wrong;
  logic                        word_complete;

  // Port flops
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_in      <= 1'b0;
      slot_flag_in  <= 1'b0;
      frame_flag_in <= 1'b0;
    end else begin
      valid_in      <= rx_valid;
      slot_flag_in  <= rx_slot_start;
      frame_flag_in <= rx_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    sample_in <= {rx_q, rx_i};
  end

  // Counting decisions
  // sample_accept and slot_end are gates on the port flops, so that the other units see a sample in the cycle
  // after it was on the pins.
  assign sample_accept = valid_in && (counting || slot_flag_in);
  assign at_slot_start = slot_sample == '0;
  assign slot_end      = sample_accept && counting && at_slot_start;
  assign frame_sync    = frame_flag_in && !frame_known;
  assign word_complete = sample_accept && rx_position[1:0] == 2'd3;

  always_comb begin
    slot_number_next = slot_number;
    if (frame_sync) begin
      slot_number_next = '0;
    end else if (counting) begin
      slot_number_next = (slot_number == 4'(SLOTS_PER_FRAME - 1)) ? '0 : slot_number + 4'd1;
    end
  end

  // Flag checks
  // Once the frame timing is known, the frame flag belongs on the first sample of slot 0, which is the slot
  // start that follows slot 14.
  assign slot_flag_wrong  = counting && (slot_flag_in != at_slot_start);
  assign frame_flag_wrong = frame_flag_in && (!at_slot_start ||
                                              (frame_known && slot_number != 4'(SLOTS_PER_FRAME - 1)));

  // Counters and frame timing
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      counting     <= 1'b0;
      rx_position  <= '0;
      slot_sample  <= '0;
      slot_number  <= '0;
      frame_known  <= 1'b0;
      slot_timed   <= 1'b0;
      event_timing <= 1'b0;
    end else begin
      event_timing <= sample_accept && (slot_flag_wrong || frame_flag_wrong);
      if (sample_accept) begin
        counting    <= 1'b1;
        rx_position <= rx_position + 16'd1;
        slot_sample <= (slot_sample == SLOT_SAMPLE_BITS'(SLOT_SAMPLES - 1)) ? '0 : slot_sample + 1'b1;
        if (at_slot_start) begin
          slot_number <= slot_number_next;
          if (frame_sync) begin
            frame_known <= 1'b1;
          end
          slot_timed <= frame_known || frame_sync;
        end
      end
    end
  end

  // Packing
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (sample_accept && rx_position[1:0] == 2'(lane)) begin
        write_ring_write_data[16 * lane +: 16] <= sample_in;
      end
    end
    if (word_complete) begin
      write_ring_word <= rx_position[13:2];
    end
  end

  // Ring request
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_ring_request <= 1'b0;
    end else if (word_complete) begin
      write_ring_request <= 1'b1;
    end else if (write_ring_grant) begin
      write_ring_request <= 1'b0;
    end
  end

  // Checks
  // The checks start at the first fall of reset_n, which clears every flop on that reset whatever its clock. A clk
  // edge with the reset low is not enough, because flops behind a stopped clock gate see no edge.
  logic checks_armed = 1'b0;

  always @(negedge reset_n) begin
    checks_armed <= 1'b1;
  end

  // The next sample overwrites the first lane at the end of the grant cycle, after the macro has taken the word.
  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      if (word_complete && write_ring_request) begin
        assert (write_ring_grant);
      end
    end
  end

endmodule
