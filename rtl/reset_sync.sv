// Two-flop reset synchronizer; test_mode hands the reset to the tester
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  // The second stage starts high in simulation, so that a reset pin held low at power-up always makes the output
  // fall within two clock edges. The simulator clears a flop with an asynchronous reset only on that fall or on its
  // own clock edge, and from a low start the flops behind stopped clock gates would keep random values. Cells hold
  // no start value, and their level-sensitive reset clears the flops from either value.
  logic first_stage;
  logic second_stage = 1'b1;

  // Both edges are taken on the clock so that every reset event is a timed path.
  always_ff @(posedge clk) begin
    first_stage  <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
