// Tap port flops and the double-buffered tap table
module tap_writer #(
  parameter int LANES = 4,
  localparam int USER_BITS = quinag_pkg::user_bits_for(LANES),
  localparam int TAP_ADDRESS_BITS = quinag_pkg::tap_address_bits_for(LANES)
) (
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic                        tap_valid,
  input  logic [USER_BITS-1:0]        tap_user,
  input  logic [1:0]                  tap_finger,
  input  logic [9:0]                  tap_i,
  input  logic [9:0]                  tap_q,
  input  logic [11:0]                 tap_delay,
  input  logic                        tap_commit,

  input  logic                        tap_write_buffer,
  output logic                        tap_commit_seen,

  input  logic                        tap_read_enable,
  input  logic [TAP_ADDRESS_BITS-1:0] tap_read_address,
  output logic [31:0]                 tap_read_data
);

  logic                 valid_q;
  logic [USER_BITS-1:0] user_q;
  logic [1:0]           finger_q;
  logic [9:0]           tap_i_q;
  logic [9:0]           tap_q_q;
  logic [11:0]          delay_q;
  logic                 commit_q;

  logic [TAP_ADDRESS_BITS-1:0] write_address;
  logic [31:0]                 macro_read_data;

  // Port flops
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_q  <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      valid_q  <= tap_valid;
      commit_q <= tap_commit;
    end
  end

  always_ff @(posedge clk) begin
    user_q   <= tap_user;
    finger_q <= tap_finger;
    tap_i_q  <= tap_i;
    tap_q_q  <= tap_q;
    delay_q  <= tap_delay;
  end

  // The sequencer swaps the buffers at the end of the commit cycle, so a tap that came with the commit still
  // lands in the buffer being committed.
  assign tap_commit_seen = commit_q;

  // Table
  assign write_address = TAP_ADDRESS_BITS'({tap_write_buffer, user_q, finger_q});

  tap_sram #(
    .DEPTH (1 << TAP_ADDRESS_BITS)
  ) u_tap_sram (
    .clk           (clk),
    .write_enable  (valid_q),
    .write_address (write_address),
    .write_data    ({delay_q, tap_q_q, tap_i_q}),
    .read_enable   (tap_read_enable),
    .read_address  (tap_read_address),
    .read_data     (macro_read_data)
  );

  // Pin register
  always_ff @(posedge clk) begin
    tap_read_data <= macro_read_data;
  end

endmodule
