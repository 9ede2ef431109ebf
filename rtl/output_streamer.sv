// Cleaned output: one sample leaves for every input sample counted, 10,240 positions behind it.
// Ring word m is fetched when input position 4 m + 10,236 is counted, after the word has left and after the
// last sample of word m - 2 has gone out of the same buffer, so two word buffers are enough. The accepted
// sample then picks its cleaned partner from the buffers, and the result walks through the output stages so
// that the cln ports change exactly OUTPUT_DELAY edges after the rx flop took the input sample.
module output_streamer
  import quinag_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        sample_accept,
  input  logic [15:0] rx_position,
  input  logic        slot_end,

  output logic        stream_ring_request,
  output logic [11:0] stream_ring_word,
  input  logic        stream_ring_grant,
  input  logic        stream_ring_read_valid,
  input  logic [63:0] ring_read_data,

  output logic        output_running,

  output logic        cln_valid,
  output logic        cln_slot_start,
  output logic [7:0]  cln_i,
  output logic [7:0]  cln_q
);

  localparam logic [15:0] FIRST_FETCH = 16'(LATENCY_SAMPLES - 4);
  localparam logic [15:0] FIRST_OUTPUT = 16'(LATENCY_SAMPLES);
  localparam int STAGES = OUTPUT_DELAY - 1;

  logic        fetching;
  logic        fetch;
  logic        send;
  logic [63:0] word_buffer [2];
  logic [15:0] sample;

  logic        stage_valid [STAGES];
  logic        stage_slot_start [STAGES];
  logic [15:0] stage_sample [STAGES];

  // Fetch and send decisions
  // LATENCY_SAMPLES is a whole number of slots and of buffer pairs, so the position being counted gives the
  // output's buffer, lane and slot start directly.
  assign fetch = sample_accept && rx_position[1:0] == 2'd0 && (fetching || rx_position == FIRST_FETCH);
  assign send  = sample_accept && (output_running || rx_position == FIRST_OUTPUT);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetching       <= 1'b0;
      output_running <= 1'b0;
    end else begin
      if (fetch) begin
        fetching <= 1'b1;
      end
      if (send) begin
        output_running <= 1'b1;
      end
    end
  end

  // Ring request
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stream_ring_request <= 1'b0;
      stream_ring_word    <= '0;
    end else begin
      if (fetch) begin
        stream_ring_request <= 1'b1;
      end else if (stream_ring_grant) begin
        stream_ring_request <= 1'b0;
      end
      if (stream_ring_grant) begin
        stream_ring_word <= stream_ring_word + 12'd1;
      end
    end
  end

  // Word buffers
  // Fetches are at least four cycles apart, so when a word returns the word counter has moved on by exactly
  // one and its low bit is the other buffer.
  always_ff @(posedge clk) begin
    if (stream_ring_read_valid) begin
      word_buffer[!stream_ring_word[0]] <= ring_read_data;
    end
  end

  assign sample = word_buffer[rx_position[2]][16 * rx_position[1:0] +: 16];

  // Output stages
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage]      <= 1'b0;
        stage_slot_start[stage] <= 1'b0;
        stage_sample[stage]     <= '0;
      end
      cln_valid      <= 1'b0;
      cln_slot_start <= 1'b0;
      cln_i          <= '0;
      cln_q          <= '0;
    end else begin
      stage_valid[0]      <= send;
      stage_slot_start[0] <= send && slot_end;
      stage_sample[0]     <= send ? sample : '0;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage]      <= stage_valid[stage - 1];
        stage_slot_start[stage] <= stage_slot_start[stage - 1];
        stage_sample[stage]     <= stage_sample[stage - 1];
      end
      cln_valid      <= stage_valid[STAGES - 1];
      cln_slot_start <= stage_slot_start[STAGES - 1];
      cln_i          <= stage_sample[STAGES - 1][7:0];
      cln_q          <= stage_sample[STAGES - 1][15:8];
    end
  end

  // Checks
  // The checks start at the first fall of reset_n, which clears every flop on that reset whatever its clock. A clk
  // edge with the reset low is not enough, because flops behind a stopped clock gate see no edge.
  logic checks_armed = 1'b0;

  always @(negedge reset_n) begin
    checks_armed <= 1'b1;
  end

  // The fetch of a word must come back before its first sample is sent, one cycle ahead at the full input rate.
  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      if (stream_ring_request) begin
        assert (stream_ring_grant);
      end
      if (fetch) begin
        assert (!stream_ring_request);
      end
    end
  end

endmodule
