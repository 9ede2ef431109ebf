// Accumulator, the read-add-write of the combiner's row sums into the interference banks
//
// Each lane owns one bank, with window position p in bank p mod LANES at address p div LANES. A row is read on port A
// the cycle after it arrives, its read data lands in the pin register a cycle later, the saturating add takes the next
// cycle and port B writes the result in the cycle after, while the first user of a window writes without reading.
// Port A is lent to the interpolator while bank_owner is set, and its read data reaches it from the same pin
// registers. Only the last row can reach past the window, so the lanes to write follow from the row address.
module accumulator
  import quinag_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_enable,
  input  logic                                 datapath_enable,

  input  logic                                 sum_valid,
  input  logic                                 sum_write,
  input  logic [9:0]                           sum_address,
  input  logic [LANES-1:0]                     sum_lanes,
  input  logic [LANES-1:0][USER_SUM_BITS-1:0]  sum_i,
  input  logic [LANES-1:0][USER_SUM_BITS-1:0]  sum_q,
  output logic                                 accumulate_busy,

  input  logic                                 bank_owner,
  input  logic [LANES-1:0]                     clean_bank_read,
  input  logic [9:0]                           clean_bank_address,
  output logic [LANES-1:0][2*IMPULSE_BITS-1:0] bank_read_data
);

  localparam int WIDE_BITS = IMPULSE_BITS + 1;
  localparam int ROWS = bank_rows_for(LANES);
  localparam int LAST_LANES = WINDOW_SPAN - (ROWS - 1) * LANES;

  function automatic logic [LANES-1:0] row_lanes(input logic [9:0] address);
    return (address == 10'(ROWS - 1)) ? LANES'((1 << LAST_LANES) - 1) : '1;
  endfunction

  // Clock gates
  // The pin registers also serve the interpolator's reads, which come while the datapath is stopped, so they have a
  // gate of their own, opened by a flop on the free-running clock in the cycle after a read.
  logic gated_clk;
  logic pin_clk;
  logic pin_load;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable || sum_valid || accumulate_busy),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  clock_gate u_pin_clock_gate (
    .clk         (clk),
    .enable      (pin_load),
    .scan_enable (scan_enable),
    .gated_clk   (pin_clk)
  );

  // Request
  logic                                 request_valid;
  logic                                 request_write;
  logic [9:0]                           request_address;
  logic [LANES-1:0][USER_SUM_BITS-1:0]  request_i;
  logic [LANES-1:0][USER_SUM_BITS-1:0]  request_q;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= sum_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    request_write   <= sum_write;
    request_address <= sum_address;
    request_i       <= sum_i;
    request_q       <= sum_q;
  end

  // Port A
  logic [LANES-1:0] port_a_read;
  logic [9:0]       port_a_address;

  always_comb begin
    if (bank_owner) begin
      port_a_read    = clean_bank_read;
      port_a_address = clean_bank_address;
    end else begin
      port_a_read    = (request_valid && !request_write) ? row_lanes(request_address) : '0;
      port_a_address = request_address;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pin_load <= 1'b0;
    end else begin
      pin_load <= |port_a_read;
    end
  end

  // Read wait
  logic                                 wait_valid;
  logic                                 wait_write;
  logic [9:0]                           wait_address;
  logic [LANES-1:0][USER_SUM_BITS-1:0]  wait_i;
  logic [LANES-1:0][USER_SUM_BITS-1:0]  wait_q;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= request_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    wait_write   <= request_write;
    wait_address <= request_address;
    wait_i       <= request_i;
    wait_q       <= request_q;
  end

  // Add, with the read data in the pin registers
  logic                                 add_valid;
  logic                                 add_write;
  logic [9:0]                           add_address;
  logic [LANES-1:0][USER_SUM_BITS-1:0]  add_i;
  logic [LANES-1:0][USER_SUM_BITS-1:0]  add_q;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= wait_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    add_write   <= wait_write;
    add_address <= wait_address;
    add_i       <= wait_i;
    add_q       <= wait_q;
  end

  function automatic logic [IMPULSE_BITS-1:0] accumulate(
    input logic                     first,
    input logic [IMPULSE_BITS-1:0]  stored,
    input logic [USER_SUM_BITS-1:0] sum
  );
    logic signed [WIDE_BITS-1:0] total;

    if (first) begin
      return IMPULSE_BITS'($signed(sum));
    end
    total = WIDE_BITS'($signed(stored)) + WIDE_BITS'($signed(sum));
    if (total[WIDE_BITS-1] != total[WIDE_BITS-2]) begin
      return {total[WIDE_BITS-1], {(IMPULSE_BITS - 1){!total[WIDE_BITS-1]}}};
    end
    return total[IMPULSE_BITS-1:0];
  endfunction

  // Port B
  logic [LANES-1:0]                     write_enable;
  logic [9:0]                           write_address;
  logic [LANES-1:0][2*IMPULSE_BITS-1:0] write_data;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= add_valid ? row_lanes(add_address) : '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_address <= add_address;
    for (int lane = 0; lane < LANES; lane++) begin
      write_data[lane] <= {
        accumulate(add_write, bank_read_data[lane][2*IMPULSE_BITS-1:IMPULSE_BITS], add_q[lane]),
        accumulate(add_write, bank_read_data[lane][IMPULSE_BITS-1:0], add_i[lane])
      };
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      accumulate_busy <= 1'b0;
    end else begin
      accumulate_busy <= sum_valid || request_valid || wait_valid || add_valid;
    end
  end

  // Banks
  logic [LANES-1:0][2*IMPULSE_BITS-1:0] macro_read_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    bank_sram u_bank_sram (
      .clk           (clk),
      .read_enable   (port_a_read[lane]),
      .read_address  (port_a_address),
      .read_data     (macro_read_data[lane]),
      .write_enable  (write_enable[lane]),
      .write_address (write_address),
      .write_data    (write_data[lane])
    );
  end

  always_ff @(posedge pin_clk) begin
    bank_read_data <= macro_read_data;
  end

  // Checks
  // The checks start at the first fall of reset_n, which clears every flop on that reset whatever its clock. A clk
  // edge with the reset low is not enough, because flops behind a stopped clock gate see no edge.
  logic checks_armed = 1'b0;

  always @(negedge reset_n) begin
    checks_armed <= 1'b1;
  end

  // Rows of one pass use distinct addresses, and a pass lasts far longer than the pipeline, so a read never meets a
  // write still on its way to the same address. The banks have no bypass and would return the old word.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (checks_armed && reset_n && port_a_read[lane]) begin
        assert (!(wait_valid && row_lanes(wait_address)[lane] && wait_address == port_a_address));
        assert (!(add_valid && row_lanes(add_address)[lane] && add_address == port_a_address));
        assert (!(write_enable[lane] && write_address == port_a_address));
        assert (!(bank_owner && request_valid && row_lanes(request_address)[lane]
                  && request_address == port_a_address));
      end
    end
    if (checks_armed && reset_n) begin
      assert (!(bank_owner && request_valid));
    end
    if (checks_armed && reset_n && sum_valid) begin
      assert (sum_lanes == row_lanes(sum_address));
    end
  end

endmodule
