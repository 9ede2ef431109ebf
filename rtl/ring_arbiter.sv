// Sample ring: two single-port SRAMs shared by the writer, the streamer and the subtractor.
// Word m lies in SRAM m mod 2, so each SRAM serves its own requester in a cycle, in the order writer, streamer,
// subtractor. Only one read is granted per cycle, because the read data comes back on one shared bus two
// cycles after the grant.
module ring_arbiter (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        write_ring_request,
  input  logic [11:0] write_ring_word,
  input  logic [63:0] write_ring_write_data,
  output logic        write_ring_grant,

  input  logic        stream_ring_request,
  input  logic [11:0] stream_ring_word,
  output logic        stream_ring_grant,
  output logic        stream_ring_read_valid,

  input  logic        subtract_ring_request,
  input  logic        subtract_ring_write,
  input  logic [11:0] subtract_ring_word,
  input  logic [63:0] subtract_ring_write_data,
  output logic        subtract_ring_grant,
  output logic        subtract_ring_read_valid,

  output logic [63:0] ring_read_data
);

  logic        stream_read_issued;
  logic        subtract_read_issued;
  logic        read_memory_issued;
  logic        read_memory_returned;
  logic [63:0] pin_data [2];

  // Grants
  // The writer and the streamer are triggered by different samples of a word, so they never meet in one cycle
  // and the streamer is served at once. The subtractor waits at most two cycles.
  assign write_ring_grant    = write_ring_request;
  assign stream_ring_grant   = stream_ring_request &&
                               !(write_ring_request && write_ring_word[0] == stream_ring_word[0]);
  assign subtract_ring_grant = subtract_ring_request &&
                               !(write_ring_request && write_ring_word[0] == subtract_ring_word[0]) &&
                               !(stream_ring_request && stream_ring_word[0] == subtract_ring_word[0]) &&
                               !(stream_ring_grant && !subtract_ring_write);

  // Macros
  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    logic        write_here;
    logic        stream_here;
    logic        subtract_here;
    logic        enable;
    logic        write;
    logic [10:0] address;
    logic [63:0] write_data;
    logic [63:0] read_data;

    assign write_here    = write_ring_grant && write_ring_word[0] == 1'(memory);
    assign stream_here   = stream_ring_grant && stream_ring_word[0] == 1'(memory);
    assign subtract_here = subtract_ring_grant && subtract_ring_word[0] == 1'(memory);

    // The requesters' flops reach the pins through one select level, and the data select needs only the
    // request flops, since the streamer never writes.
    always_comb begin
      enable     = write_here || stream_here || subtract_here;
      write      = write_here || (subtract_here && subtract_ring_write);
      address    = subtract_ring_word[11:1];
      if (write_here) begin
        address = write_ring_word[11:1];
      end else if (stream_here) begin
        address = stream_ring_word[11:1];
      end
      write_data = write_here ? write_ring_write_data : subtract_ring_write_data;
    end

    ring_sram u_ring_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .write_mask ({64{1'b1}}),
      .read_data  (read_data)
    );

    // Pin register
    always_ff @(posedge clk) begin
      pin_data[memory] <= read_data;
    end
  end

  // Read returns
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stream_read_issued       <= 1'b0;
      subtract_read_issued     <= 1'b0;
      read_memory_issued       <= 1'b0;
      stream_ring_read_valid   <= 1'b0;
      subtract_ring_read_valid <= 1'b0;
      read_memory_returned     <= 1'b0;
    end else begin
      stream_read_issued       <= stream_ring_grant;
      subtract_read_issued     <= subtract_ring_grant && !subtract_ring_write;
      read_memory_issued       <= stream_ring_grant ? stream_ring_word[0] : subtract_ring_word[0];
      stream_ring_read_valid   <= stream_read_issued;
      subtract_ring_read_valid <= subtract_read_issued;
      read_memory_returned     <= read_memory_issued;
    end
  end

  assign ring_read_data = pin_data[read_memory_returned];

  // Checks
  // The checks start at the first fall of reset_n, which clears every flop on that reset whatever its clock. A clk
  // edge with the reset low is not enough, because flops behind a stopped clock gate see no edge.
  logic checks_armed = 1'b0;

  always @(negedge reset_n) begin
    checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      if (stream_ring_grant && subtract_ring_grant) begin
        assert (subtract_ring_write);
      end
    end
  end

endmodule
