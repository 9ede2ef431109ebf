// The AXI4-Lite slave serves one access at a time on axi_clk and holds the AXI-domain registers. It captures the
// address and data while the valids are high, raises the ready for one cycle and answers its own registers on the
// edge that completes the handshake. A core-domain access raises core_request and waits for core_acknowledge, which
// needs no synchronizer because every axi_clk edge is a clk edge, and it is answered with SLVERR and read data 0
// while the core is seen in reset.
module axi_slave #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // Core handshake
  output logic        core_request,
  output logic        core_write,
  output logic [11:2] core_address,
  output logic [31:0] core_write_data,
  output logic [3:0]  core_write_strobe,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_error,
  input  logic        core_in_reset,
  input  logic [5:0]  event_toggle
);

  import quinag_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    CORE_START,
    CORE_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        access_write;
  logic [11:2] access_address;
  logic        access_aligned;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  logic        write_waiting;
  logic        local_access;
  logic        local_known;
  logic [31:0] local_read_data;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;

  logic [5:0]  event_copy;
  logic [5:0]  event_seen;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic        write_irq_status;
  logic        write_irq_enable;

  // Channel choice
  // A write whose address and data are both present goes first.
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;

  // Access capture
  // The address and data are stable while their valids are high, so they are taken on the edge that raises the
  // ready, and the access can be decoded in the handshake cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_aligned <= 1'b0;
      access_data    <= '0;
      access_strobe  <= '0;
    end else if (state == IDLE && write_waiting) begin
      access_write   <= 1'b1;
      access_address <= s_axi_awaddr[11:2];
      access_aligned <= s_axi_awaddr[1:0] == 2'b00;
      access_data    <= s_axi_wdata;
      access_strobe  <= s_axi_wstrb;
    end else if (state == IDLE && s_axi_arvalid) begin
      access_write   <= 1'b0;
      access_address <= s_axi_araddr[11:2];
      access_aligned <= s_axi_araddr[1:0] == 2'b00;
      access_data    <= '0;
      access_strobe  <= '0;
    end
  end

  assign core_write        = access_write;
  assign core_address      = access_address;
  assign core_write_data   = access_data;
  assign core_write_strobe = access_strobe;

  // Local registers
  // An address that is not a multiple of four names no register, so it is answered here with SLVERR and never
  // goes to the core.
  assign local_access = access_address[11:8] == 4'd0 || !access_aligned;

  always_comb begin
    local_known     = 1'b1;
    local_read_data = '0;
    case ({access_address, 2'b00})
      ADDRESS_ID:         local_read_data = ID_VALUE;
      ADDRESS_PARAMETERS: local_read_data = 32'({8'(users_for(LANES)), 4'(LANES)});
      ADDRESS_STATUS:     local_read_data = 32'(core_in_reset);
      ADDRESS_IRQ_STATUS: local_read_data = 32'(irq_status);
      ADDRESS_IRQ_ENABLE: local_read_data = 32'(irq_enable);
      default:            local_known = 1'b0;
    endcase
    if (!access_aligned) begin
      local_known = 1'b0;
    end
  end

  // Answer
  always_comb begin
    answer       = 1'b0;
    answer_error = 1'b0;
    answer_data  = '0;
    case (state)
      ACCEPT: begin
        if (local_access) begin
          answer       = 1'b1;
          answer_error = !local_known;
          answer_data  = (access_write || !local_known) ? '0 : local_read_data;
        end else if (core_in_reset) begin
          answer       = 1'b1;
          answer_error = 1'b1;
        end
      end
      CORE_START: begin
        if (core_in_reset) begin
          answer       = 1'b1;
          answer_error = 1'b1;
        end
      end
      CORE_WAIT: begin
        if (core_acknowledge) begin
          answer       = 1'b1;
          answer_error = core_error;
          answer_data  = (access_write || core_error) ? '0 : core_read_data;
        end else if (core_in_reset) begin
          answer       = 1'b1;
          answer_error = 1'b1;
        end
      end
      default: ;
    endcase
  end

  // Slave
  // A core access starts only once the acknowledge of an earlier one is low, which matters after an AXI reset
  // that left the core finishing an access on its own.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state         <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      core_request  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (write_waiting) begin
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
            state         <= ACCEPT;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state         <= ACCEPT;
          end
        end
        ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          s_axi_arready <= 1'b0;
          if (answer) begin
            state <= RESPOND;
          end else if (!core_acknowledge) begin
            core_request <= 1'b1;
            state        <= CORE_WAIT;
          end else begin
            state <= CORE_START;
          end
        end
        CORE_START: begin
          if (answer) begin
            state <= RESPOND;
          end else if (!core_acknowledge) begin
            core_request <= 1'b1;
            state        <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (answer) begin
            core_request <= 1'b0;
            state        <= RESPOND;
          end
        end
        RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Responses
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESPONSE_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESPONSE_OKAY;
      s_axi_rdata  <= '0;
    end else if (answer) begin
      s_axi_bvalid <= access_write;
      s_axi_bresp  <= (access_write && answer_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      s_axi_rvalid <= !access_write;
      s_axi_rresp  <= (!access_write && answer_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      s_axi_rdata  <= answer_data;
    end else begin
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        s_axi_bresp  <= RESPONSE_OKAY;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        s_axi_rresp  <= RESPONSE_OKAY;
        s_axi_rdata  <= '0;
      end
    end
  end

  // Core events
  // The copies take the core's reset value while the core is seen in reset, so a core reset raises no event, and
  // they load without an event in the first cycle after an AXI reset.
  logic copies_loaded;

  assign event_seen = (core_in_reset || !copies_loaded) ? '0 : (event_toggle ^ event_copy);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      event_copy    <= '0;
      copies_loaded <= 1'b0;
    end else begin
      event_copy    <= core_in_reset ? '0 : event_toggle;
      copies_loaded <= 1'b1;
    end
  end

  // Interrupt registers
  assign write_irq_status = state == ACCEPT && access_write && access_aligned
                            && {access_address, 2'b00} == ADDRESS_IRQ_STATUS;
  assign write_irq_enable = state == ACCEPT && access_write && access_aligned
                            && {access_address, 2'b00} == ADDRESS_IRQ_ENABLE;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      irq_enable <= '0;
    end else if (write_irq_enable && access_strobe[0]) begin
      irq_enable <= access_data[5:0];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      irq_status <= '0;
    end else if (write_irq_status && access_strobe[0]) begin
      irq_status <= (irq_status & ~access_data[5:0]) | event_seen;
    end else begin
      irq_status <= irq_status | event_seen;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
