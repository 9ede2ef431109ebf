// User table port: the decided-bit writer, which only writes, then the regenerator, then the register file
module user_table_arbiter (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        decided_table_request,
  input  logic [7:0]  decided_table_address,
  input  logic [63:0] decided_table_write_data,
  input  logic [63:0] decided_table_mask,

  input  logic        regen_table_request,
  input  logic        regen_table_write,
  input  logic [7:0]  regen_table_address,
  input  logic [63:0] regen_table_write_data,
  input  logic [63:0] regen_table_mask,
  output logic        regen_table_grant,
  output logic        regen_table_read_valid,

  input  logic        register_table_request,
  input  logic        register_table_write,
  input  logic [7:0]  register_table_address,
  input  logic [63:0] register_table_write_data,
  input  logic [63:0] register_table_mask,
  output logic        register_table_grant,
  output logic        register_table_read_valid,

  output logic [63:0] table_read_data
);

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_mask;
  logic [63:0] memory_read_data;

  logic [1:0]  read_issued;
  logic [1:0]  read_returned;

  // Grants
  // The decided-bit writer has no grant, because it always wins.
  assign regen_table_grant    = regen_table_request && !decided_table_request;
  assign register_table_grant = register_table_request && !decided_table_request && !regen_table_request;

  // Macro inputs
  // The granted requester's flops drive the pins through this one mux level, which leaves most of the cycle for
  // the advanced SRAM clock's setup.
  always_comb begin
    memory_enable     = decided_table_request || regen_table_request || register_table_request;
    memory_write      = 1'b0;
    memory_address    = '0;
    memory_write_data = '0;
    memory_mask       = '0;
    if (decided_table_request) begin
      memory_write      = 1'b1;
      memory_address    = decided_table_address;
      memory_write_data = decided_table_write_data;
      memory_mask       = decided_table_mask;
    end else if (regen_table_request) begin
      memory_write      = regen_table_write;
      memory_address    = regen_table_address;
      memory_write_data = regen_table_write_data;
      memory_mask       = regen_table_mask;
    end else if (register_table_request) begin
      memory_write      = register_table_write;
      memory_address    = register_table_address;
      memory_write_data = register_table_write_data;
      memory_mask       = register_table_mask;
    end
  end

  user_sram u_user_sram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .write_mask (memory_mask),
    .read_data  (memory_read_data)
  );

  // Read returns
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_issued   <= '0;
      read_returned <= '0;
    end else begin
      read_issued[0] <= regen_table_grant && !regen_table_write;
      read_issued[1] <= register_table_grant && !register_table_write;
      read_returned  <= read_issued;
    end
  end

  // Pin register
  // It loads in every cycle, with no enable in front of it, and the requesters use it only with their read-valid.
  always_ff @(posedge clk) begin
    table_read_data <= memory_read_data;
  end

  assign regen_table_read_valid    = read_returned[0];
  assign register_table_read_valid = read_returned[1];

endmodule
