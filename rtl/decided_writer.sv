// Decided-bit port flops and the masked write of one field into word 1 of the user table
module decided_writer #(
  parameter int LANES = 4,
  localparam int USER_BITS = quinag_pkg::user_bits_for(LANES)
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 dec_valid,
  input  logic [USER_BITS-1:0] dec_user,
  input  logic [1:0]           dec_slot,
  input  logic [2:0]           dec_field,
  input  logic [9:0]           dec_bits,

  output logic                 decided_table_request,
  output logic [7:0]           decided_table_address,
  output logic [63:0]          decided_table_write_data,
  output logic [63:0]          decided_table_mask
);

  import quinag_pkg::*;

  logic                 valid_q;
  logic [USER_BITS-1:0] user_q;
  logic [1:0]           slot_q;
  logic [2:0]           field_q;
  logic [1:0]           bits_q;

  logic                       field_used;
  logic [RECORD_BITS-1:0]     record_data;
  logic [RECORD_BITS-1:0]     record_mask;
  logic [3*RECORD_BITS-1:0]   word_data;
  logic [3*RECORD_BITS-1:0]   word_mask;

  // Port flops
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    user_q  <= dec_user;
    slot_q  <= dec_slot;
    field_q <= dec_field;
    bits_q  <= dec_bits[1:0];
  end

  // Field placement
  // The base revision files TFCI, FBI and TPC only, so dec_bits[9:2] are not read; the final drop's codes and
  // record 3 write nothing.
  always_comb begin
    field_used  = 1'b1;
    record_data = '0;
    record_mask = '0;
    case (field_q)
      FIELD_TFCI: begin
        record_data[RECORD_TFCI_LSB +: 2] = bits_q[1:0];
        record_mask[RECORD_TFCI_LSB +: 2] = 2'b11;
      end
      FIELD_FBI: begin
        record_data[RECORD_FBI_LSB] = bits_q[0];
        record_mask[RECORD_FBI_LSB] = 1'b1;
      end
      FIELD_TPC: begin
        record_data[RECORD_TPC_LSB +: 2] = bits_q[1:0];
        record_mask[RECORD_TPC_LSB +: 2] = 2'b11;
      end
      default: field_used = 1'b0;
    endcase
  end

  always_comb begin
    word_data = '0;
    word_mask = '0;
    case (slot_q)
      2'd0: begin
        word_data[0 +: RECORD_BITS] = record_data;
        word_mask[0 +: RECORD_BITS] = record_mask;
      end
      2'd1: begin
        word_data[RECORD_BITS +: RECORD_BITS] = record_data;
        word_mask[RECORD_BITS +: RECORD_BITS] = record_mask;
      end
      2'd2: begin
        word_data[2*RECORD_BITS +: RECORD_BITS] = record_data;
        word_mask[2*RECORD_BITS +: RECORD_BITS] = record_mask;
      end
      default: ;
    endcase
  end

  // Table request
  // It is always granted in this cycle, because the decided-bit writer has the first priority at the table.
  assign decided_table_request    = valid_q && field_used && slot_q != 2'd3;
  assign decided_table_address    = 8'({user_q, 2'(WORD_DECIDED)});
  assign decided_table_write_data = {1'b0, word_data};
  assign decided_table_mask       = {1'b0, word_mask};

endmodule
