// Output port trace of the top, bound in by make lockstep

module lockstep_trace (
  input logic        clk,
  input logic [7:0]  scan_out,
  input logic        cln_valid,
  input logic        cln_slot_start,
  input logic [7:0]  cln_i,
  input logic [7:0]  cln_q,
  input logic        s_axi_awready,
  input logic        s_axi_wready,
  input logic        s_axi_bvalid,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_arready,
  input logic        s_axi_rvalid,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        irq
);

  int              trace_file = 0;
  string           trace_name;
  string           values;
  string           last_values;
  longint unsigned cycle = 0;

  initial begin
    if ($value$plusargs("lockstep_trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) $fatal(1, "%m: cannot write %s", trace_name);
      $fwrite(trace_file, "ports scan_out cln_valid cln_slot_start cln_i cln_q s_axi_awready s_axi_wready ");
      $fwrite(trace_file, "s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp irq\n");
    end
  end

  // Values at each rising edge of clk
  // The bench and the design change every input and register in the nonblocking region, so this block reads the
  // values that the edge takes. Every rising edge of axi_aclk falls on one of clk. A line is written only when a
  // value changes, and the comparison expands the trace back to every cycle.
  always @(posedge clk) begin
    if (trace_file != 0) begin
      values = $sformatf("%b %b %b %b %b %b %b %b %b %b %b %b %b %b", scan_out, cln_valid, cln_slot_start, cln_i,
                         cln_q, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                         s_axi_rdata, s_axi_rresp, irq);
      if (cycle == 0 || values != last_values) begin
        $fwrite(trace_file, "%0d %0.3f %s\n", cycle, $realtime, values);
      end
      last_values = values;
    end
    cycle++;
  end

  final begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "end %0d\n", cycle);
      $fclose(trace_file);
    end
  end

endmodule

bind quinag_pic lockstep_trace u_lockstep_trace (
  .clk            (clk),
  .scan_out       (scan_out),
  .cln_valid      (cln_valid),
  .cln_slot_start (cln_slot_start),
  .cln_i          (cln_i),
  .cln_q          (cln_q),
  .s_axi_awready  (s_axi_awready),
  .s_axi_wready   (s_axi_wready),
  .s_axi_bvalid   (s_axi_bvalid),
  .s_axi_bresp    (s_axi_bresp),
  .s_axi_arready  (s_axi_arready),
  .s_axi_rvalid   (s_axi_rvalid),
  .s_axi_rdata    (s_axi_rdata),
  .s_axi_rresp    (s_axi_rresp),
  .irq            (irq)
);
