--- a/rtl/output_streamer.sv
+++ b/rtl/output_streamer.sv
@@ -9,4 +9,5 @@
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        scan_enable,
 
   input  logic        sample_accept,
@@ -36,3 +37,3 @@
   logic        send;
-  logic [63:0] word_buffer [2];
+  logic [1:0][63:0] word_buffer;
   logic [15:0] sample;
@@ -40,5 +41,4 @@
   logic        stage_valid [STAGES];
   logic        stage_slot_start [STAGES];
-  logic [15:0] stage_sample [STAGES];
 
   // Fetch and send decisions
@@ -66,14 +66,26 @@
     if (!reset_n) begin
       stream_ring_request <= 1'b0;
-      stream_ring_word    <= '0;
+    end else if (fetch) begin
+      stream_ring_request <= 1'b1;
+    end else if (stream_ring_grant) begin
+      stream_ring_request <= 1'b0;
+    end
+  end
+
+  // Word counter
+  logic word_clk;
+
+  clock_gate u_word_clock_gate (
+    .clk         (clk),
+    .enable      (stream_ring_grant),
+    .scan_enable (scan_enable),
+    .gated_clk   (word_clk)
+  );
+
+  always_ff @(posedge word_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      stream_ring_word <= '0;
     end else begin
-      if (fetch) begin
-        stream_ring_request <= 1'b1;
-      end else if (stream_ring_grant) begin
-        stream_ring_request <= 1'b0;
-      end
-      if (stream_ring_grant) begin
-        stream_ring_word <= stream_ring_word + 12'd1;
-      end
+      stream_ring_word <= stream_ring_word + 12'd1;
     end
   end
@@ -82,7 +94,16 @@
   // Fetches are at least four cycles apart, so when a word returns the word counter has moved on by exactly
   // one and its low bit is the other buffer.
-  always_ff @(posedge clk) begin
-    if (stream_ring_read_valid) begin
-      word_buffer[!stream_ring_word[0]] <= ring_read_data;
+  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_word_buffer
+    logic buffer_clk;
+
+    clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (stream_ring_read_valid && stream_ring_word[0] != 1'(buffer)),
+      .scan_enable (scan_enable),
+      .gated_clk   (buffer_clk)
+    );
+
+    always_ff @(posedge buffer_clk) begin
+      word_buffer[buffer] <= ring_read_data;
     end
   end
@@ -96,26 +117,60 @@
         stage_valid[stage]      <= 1'b0;
         stage_slot_start[stage] <= 1'b0;
-        stage_sample[stage]     <= '0;
       end
       cln_valid      <= 1'b0;
       cln_slot_start <= 1'b0;
-      cln_i          <= '0;
-      cln_q          <= '0;
     end else begin
       stage_valid[0]      <= send;
       stage_slot_start[0] <= send && slot_end;
-      stage_sample[0]     <= send ? sample : '0;
       for (int stage = 1; stage < STAGES; stage++) begin
         stage_valid[stage]      <= stage_valid[stage - 1];
         stage_slot_start[stage] <= stage_slot_start[stage - 1];
-        stage_sample[stage]     <= stage_sample[stage - 1];
       end
       cln_valid      <= stage_valid[STAGES - 1];
       cln_slot_start <= stage_slot_start[STAGES - 1];
-      cln_i          <= stage_sample[STAGES - 1][7:0];
-      cln_q          <= stage_sample[STAGES - 1][15:8];
     end
   end
 
+  // Sample stages
+  // A sample stage is zero whenever its valid bit is low. It loads while a sample comes in and once more as the
+  // sample moves on, so its gate opens on the valid bit before it or its own. The port flops are the last stage.
+  logic [STAGES+1:0] pipe_valid;
+  logic [15:0]       pipe_sample [STAGES+2];
+
+  always_comb begin
+    pipe_valid[0] = send;
+    for (int stage = 0; stage < STAGES; stage++) begin
+      pipe_valid[stage + 1] = stage_valid[stage];
+    end
+    pipe_valid[STAGES + 1] = cln_valid;
+  end
+
+  assign pipe_sample[0] = send ? sample : '0;
+
+  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_sample_stage
+    logic        stage_clk;
+    logic [15:0] value;
+
+    clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (pipe_valid[stage] || pipe_valid[stage + 1]),
+      .scan_enable (scan_enable),
+      .gated_clk   (stage_clk)
+    );
+
+    always_ff @(posedge stage_clk or negedge reset_n) begin
+      if (!reset_n) begin
+        value <= '0;
+      end else begin
+        value <= pipe_sample[stage];
+      end
+    end
+
+    assign pipe_sample[stage + 1] = value;
+  end
+
+  assign cln_i = pipe_sample[STAGES + 1][7:0];
+  assign cln_q = pipe_sample[STAGES + 1][15:8];
+
   // Checks
   // The checks start at the first fall of reset_n, which clears every flop on that reset whatever its clock. A clk
--- a/rtl/quinag_pic.sv
+++ b/rtl/quinag_pic.sv
@@ -212,4 +212,5 @@
     .clk                   (clk),
     .reset_n               (core_reset_n),
+    .scan_enable           (scan_en),
     .rx_valid              (rx_valid),
     .rx_slot_start         (rx_slot_start),
@@ -234,4 +235,5 @@
     .clk                      (clk),
     .reset_n                  (core_reset_n),
+    .scan_enable              (scan_en),
     .write_ring_request       (write_ring_request),
     .write_ring_word          (write_ring_word),
@@ -254,4 +256,5 @@
     .clk                    (clk),
     .reset_n                (core_reset_n),
+    .scan_enable            (scan_en),
     .sample_accept          (sample_accept),
     .rx_position            (rx_position),
@@ -391,4 +394,5 @@
     .clk                   (clk),
     .reset_n               (core_reset_n),
+    .scan_enable           (scan_en),
     .slot_end              (slot_end),
     .slot_number           (slot_number),
@@ -434,4 +438,5 @@
     .clk              (clk),
     .reset_n          (core_reset_n),
+    .scan_enable      (scan_en),
     .tap_valid        (tap_valid),
     .tap_user         (tap_user),
@@ -468,4 +473,5 @@
     .clk                       (clk),
     .reset_n                   (core_reset_n),
+    .scan_enable               (scan_en),
     .decided_table_request     (decided_table_request),
     .decided_table_address     (decided_table_address),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -105,5 +105,14 @@
   assign table_access = access_address[11];
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  logic access_clk;
+
+  clock_gate u_access_clock_gate (
+    .clk         (clk),
+    .enable      (capture),
+    .scan_enable (scan_enable),
+    .gated_clk   (access_clk)
+  );
+
+  always_ff @(posedge access_clk or negedge reset_n) begin
     if (!reset_n) begin
       access_write   <= 1'b0;
@@ -111,5 +120,5 @@
       access_data    <= '0;
       access_strobe  <= '0;
-    end else if (capture) begin
+    end else begin
       access_write   <= core_write;
       access_address <= core_address;
@@ -157,5 +166,4 @@
       state                  <= WAIT_REQUEST;
       core_acknowledge       <= 1'b0;
-      core_read_data         <= '0;
       core_error             <= 1'b0;
       register_table_request <= 1'b0;
@@ -172,5 +180,4 @@
             core_acknowledge <= 1'b1;
             core_error       <= !address_known;
-            core_read_data   <= (access_write || !address_known) ? '0 : register_read_data;
             state            <= WAIT_RELEASE;
           end else if (register_table_grant) begin
@@ -187,5 +194,4 @@
           if (register_table_read_valid) begin
             core_acknowledge <= 1'b1;
-            core_read_data   <= access_address[2] ? table_read_data[63:32] : table_read_data[31:0];
             state            <= WAIT_RELEASE;
           end
@@ -194,5 +200,4 @@
           if (!core_request) begin
             core_acknowledge <= 1'b0;
-            core_read_data   <= '0;
             core_error       <= 1'b0;
             state            <= WAIT_REQUEST;
@@ -204,4 +209,28 @@
   end
 
+  // Read data
+  // It changes only in the cycles where the handshake answers or releases, and its gate opens in those alone.
+  logic answer_clk;
+
+  clock_gate u_answer_clock_gate (
+    .clk         (clk),
+    .enable      ((state == TABLE_ACCESS && !table_access) || (state == TABLE_READ && register_table_read_valid) ||
+                  (state == WAIT_RELEASE && !core_request)),
+    .scan_enable (scan_enable),
+    .gated_clk   (answer_clk)
+  );
+
+  always_ff @(posedge answer_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      core_read_data <= '0;
+    end else if (state == TABLE_ACCESS) begin
+      core_read_data <= (access_write || !address_known) ? '0 : register_read_data;
+    end else if (state == TABLE_READ) begin
+      core_read_data <= access_address[2] ? table_read_data[63:32] : table_read_data[31:0];
+    end else begin
+      core_read_data <= '0;
+    end
+  end
+
   // Table request
   assign register_table_write      = access_write;
@@ -260,31 +289,67 @@
 
   // Counters
-  // A clearing write in the same cycle as an event leaves the count at one.
-  always_ff @(posedge clk or negedge reset_n) begin
+  // Each counter has a gate opened by its clearing write or its event. A clearing write in the same cycle as an
+  // event leaves the count at one.
+  logic late_clk;
+  logic abandon_clk;
+  logic maximum_clk;
+
+  clock_gate u_late_clock_gate (
+    .clk         (clk),
+    .enable      (write_late || event_late),
+    .scan_enable (scan_enable),
+    .gated_clk   (late_clk)
+  );
+
+  clock_gate u_abandon_clock_gate (
+    .clk         (clk),
+    .enable      (write_abandon || event_abandoned),
+    .scan_enable (scan_enable),
+    .gated_clk   (abandon_clk)
+  );
+
+  clock_gate u_maximum_clock_gate (
+    .clk         (clk),
+    .enable      (write_maximum || slot_done_seen),
+    .scan_enable (scan_enable),
+    .gated_clk   (maximum_clk)
+  );
+
+  always_ff @(posedge late_clk or negedge reset_n) begin
     if (!reset_n) begin
-      late_count      <= '0;
-      abandon_count   <= '0;
-      slot_cycles_max <= '0;
-      slot_done_seen  <= 1'b0;
-    end else begin
-      if (write_late) begin
-        late_count <= 16'(event_late);
-      end else if (event_late && late_count != '1) begin
-        late_count <= late_count + 1'b1;
-      end
+      late_count <= '0;
+    end else if (write_late) begin
+      late_count <= 16'(event_late);
+    end else if (late_count != '1) begin
+      late_count <= late_count + 1'b1;
+    end
+  end
 
-      if (write_abandon) begin
-        abandon_count <= 16'(event_abandoned);
-      end else if (event_abandoned && abandon_count != '1) begin
-        abandon_count <= abandon_count + 1'b1;
-      end
+  always_ff @(posedge abandon_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      abandon_count <= '0;
+    end else if (write_abandon) begin
+      abandon_count <= 16'(event_abandoned);
+    end else if (abandon_count != '1) begin
+      abandon_count <= abandon_count + 1'b1;
+    end
+  end
 
-      // The sequencer updates slot_cycles with its slot-done event, so the maximum is taken a cycle later.
+  // The sequencer updates slot_cycles with its slot-done event, so the maximum is taken a cycle later.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      slot_done_seen <= 1'b0;
+    end else begin
       slot_done_seen <= event_slot_done;
-      if (write_maximum) begin
-        slot_cycles_max <= '0;
-      end else if (slot_done_seen && slot_cycles > slot_cycles_max) begin
-        slot_cycles_max <= slot_cycles;
-      end
+    end
+  end
+
+  always_ff @(posedge maximum_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      slot_cycles_max <= '0;
+    end else if (write_maximum) begin
+      slot_cycles_max <= '0;
+    end else if (slot_cycles > slot_cycles_max) begin
+      slot_cycles_max <= slot_cycles;
     end
   end
--- a/rtl/ring_arbiter.sv
+++ b/rtl/ring_arbiter.sv
@@ -6,4 +6,5 @@
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        scan_enable,
 
   input  logic        write_ring_request,
@@ -32,3 +33,3 @@
   logic        read_memory_returned;
-  logic [63:0] pin_data [2];
+  logic [1:0][63:0] pin_data;
 
@@ -84,5 +85,16 @@
 
     // Pin register
-    always_ff @(posedge clk) begin
+    // The gate opens from the read-return flops in the cycle after a read of this SRAM. Read data is used only
+    // with its read-valid, so the register may keep a word between reads.
+    logic pin_clk;
+
+    clock_gate u_pin_clock_gate (
+      .clk         (clk),
+      .enable      ((stream_read_issued || subtract_read_issued) && read_memory_issued == 1'(memory)),
+      .scan_enable (scan_enable),
+      .gated_clk   (pin_clk)
+    );
+
+    always_ff @(posedge pin_clk) begin
       pin_data[memory] <= read_data;
     end
--- a/rtl/sample_writer.sv
+++ b/rtl/sample_writer.sv
@@ -9,4 +9,5 @@
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        scan_enable,
 
   input  logic        rx_valid,
@@ -89,9 +90,26 @@
 
   // Counters and frame timing
+  logic count_clk;
+
+  clock_gate u_count_clock_gate (
+    .clk         (clk),
+    .enable      (sample_accept),
+    .scan_enable (scan_enable),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      rx_position <= '0;
+      slot_sample <= '0;
+    end else begin
+      rx_position <= rx_position + 16'd1;
+      slot_sample <= (slot_sample == SLOT_SAMPLE_BITS'(SLOT_SAMPLES - 1)) ? '0 : slot_sample + 1'b1;
+    end
+  end
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       counting     <= 1'b0;
-      rx_position  <= '0;
-      slot_sample  <= '0;
       slot_number  <= '0;
       frame_known  <= 1'b0;
@@ -101,7 +119,5 @@
       event_timing <= sample_accept && (slot_flag_wrong || frame_flag_wrong);
       if (sample_accept) begin
-        counting    <= 1'b1;
-        rx_position <= rx_position + 16'd1;
-        slot_sample <= (slot_sample == SLOT_SAMPLE_BITS'(SLOT_SAMPLES - 1)) ? '0 : slot_sample + 1'b1;
+        counting <= 1'b1;
         if (at_slot_start) begin
           slot_number <= slot_number_next;
@@ -116,12 +132,27 @@
 
   // Packing
-  always_ff @(posedge clk) begin
-    for (int lane = 0; lane < 4; lane++) begin
-      if (sample_accept && rx_position[1:0] == 2'(lane)) begin
-        write_ring_write_data[16 * lane +: 16] <= sample_in;
-      end
+  // Each lane of the packing register has a gate, opened by the sample that belongs in it. The last lane's gate
+  // also loads the word address.
+  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
+    logic        lane_clk;
+    logic [15:0] lane_sample;
+
+    clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (sample_accept && rx_position[1:0] == 2'(lane)),
+      .scan_enable (scan_enable),
+      .gated_clk   (lane_clk)
+    );
+
+    always_ff @(posedge lane_clk) begin
+      lane_sample <= sample_in;
     end
-    if (word_complete) begin
-      write_ring_word <= rx_position[13:2];
+
+    assign write_ring_write_data[16 * lane +: 16] = lane_sample;
+
+    if (lane == 3) begin : g_word
+      always_ff @(posedge lane_clk) begin
+        write_ring_word <= rx_position[13:2];
+      end
     end
   end
--- a/rtl/slot_sequencer.sv
+++ b/rtl/slot_sequencer.sv
@@ -12,4 +12,5 @@
   input  logic                 clk,
   input  logic                 reset_n,
+  input  logic                 scan_enable,
 
   // Sample writer
@@ -232,8 +233,4 @@
     if (!reset_n) begin
       ended_valid         <= 1'b0;
-      ended_timed         <= 1'b0;
-      ended_number        <= '0;
-      ended_base          <= '0;
-      receiving_base      <= '0;
       tap_write_buffer    <= 1'b0;
       event_commit_timing <= 1'b0;
@@ -245,38 +242,42 @@
       end
       if (slot_end) begin
-        ended_valid    <= 1'b1;
-        ended_timed    <= slot_timed;
-        ended_number   <= slot_number;
-        ended_base     <= receiving_base;
-        receiving_base <= receiving_base + 16'(SLOT_SAMPLES);
+        ended_valid <= 1'b1;
       end
     end
   end
 
+  // Ended slot copy
+  logic ended_clk;
+
+  clock_gate u_ended_clock_gate (
+    .clk         (clk),
+    .enable      (slot_end),
+    .scan_enable (scan_enable),
+    .gated_clk   (ended_clk)
+  );
+
+  always_ff @(posedge ended_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      ended_timed    <= 1'b0;
+      ended_number   <= '0;
+      ended_base     <= '0;
+      receiving_base <= '0;
+    end else begin
+      ended_timed    <= slot_timed;
+      ended_number   <= slot_number;
+      ended_base     <= receiving_base;
+      receiving_base <= receiving_base + 16'(SLOT_SAMPLES);
+    end
+  end
+
   // Running slot
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      running_base           <= '0;
-      running_number         <= '0;
-      start_pending          <= 1'b0;
-      pending_base           <= '0;
-      pending_number         <= '0;
-      abandon_pending        <= 1'b0;
-      window_cancelled       <= 1'b0;
-      enable_snapshot        <= '0;
-      cancel_snapshot        <= 1'b0;
+      start_pending    <= 1'b0;
+      abandon_pending  <= 1'b0;
+      window_cancelled <= 1'b0;
     end else begin
-      if (commit_accepted) begin
-        enable_snapshot <= user_enable;
-        cancel_snapshot <= cancel_off;
-      end
-
-      if (commit_starts_now) begin
-        running_base   <= ended_base;
-        running_number <= ended_number;
-      end else if (commit_accepted && completing) begin
-        start_pending  <= ended_timed;
-        pending_base   <= ended_base;
-        pending_number <= ended_number;
+      if (commit_accepted && completing) begin
+        start_pending <= ended_timed;
       end else if (commit_accepted && !finished) begin
         // A commit while a slot runs: the running one stops after its pass or cleaning, and a window whose
@@ -284,6 +285,4 @@
         abandon_pending  <= 1'b1;
         start_pending    <= ended_timed;
-        pending_base     <= ended_base;
-        pending_number   <= ended_number;
         window_cancelled <= phase == WINDOW_START || phase == PASSES;
       end
@@ -293,25 +292,78 @@
       end
 
-      if (phase == SLOT_FINISH && start_pending && !commit_starts_now) begin
-        running_base   <= pending_base;
-        running_number <= pending_number;
-      end
-
       if (phase == ABANDON_FINISH) begin
         abandon_pending  <= 1'b0;
         start_pending    <= 1'b0;
         window_cancelled <= 1'b0;
-        running_base     <= pending_base;
-        running_number   <= pending_number;
       end
     end
   end
 
+  // Slot copies
+  // The commit loads the snapshot, a commit that cannot start at once loads the pending copy, and the running
+  // copy loads when a slot starts. A commit in the completing cycle also finds the slot unfinished, so the pending
+  // copy's gate needs no term of its own for it.
+  logic snapshot_clk;
+  logic pending_clk;
+  logic running_clk;
+
+  clock_gate u_snapshot_clock_gate (
+    .clk         (clk),
+    .enable      (commit_accepted),
+    .scan_enable (scan_enable),
+    .gated_clk   (snapshot_clk)
+  );
+
+  clock_gate u_pending_clock_gate (
+    .clk         (clk),
+    .enable      (commit_accepted && !finished),
+    .scan_enable (scan_enable),
+    .gated_clk   (pending_clk)
+  );
+
+  clock_gate u_running_clock_gate (
+    .clk         (clk),
+    .enable      (commit_starts_now || (phase == SLOT_FINISH && start_pending) || phase == ABANDON_FINISH),
+    .scan_enable (scan_enable),
+    .gated_clk   (running_clk)
+  );
+
+  always_ff @(posedge snapshot_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      enable_snapshot <= '0;
+      cancel_snapshot <= 1'b0;
+    end else begin
+      enable_snapshot <= user_enable;
+      cancel_snapshot <= cancel_off;
+    end
+  end
+
+  always_ff @(posedge pending_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      pending_base   <= '0;
+      pending_number <= '0;
+    end else begin
+      pending_base   <= ended_base;
+      pending_number <= ended_number;
+    end
+  end
+
+  always_ff @(posedge running_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      running_base   <= '0;
+      running_number <= '0;
+    end else if (commit_starts_now) begin
+      running_base   <= ended_base;
+      running_number <= ended_number;
+    end else begin
+      running_base   <= pending_base;
+      running_number <= pending_number;
+    end
+  end
+
   // Windows and passes
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       window          <= 1'b0;
-      remaining       <= '0;
-      first_pass      <= 1'b0;
       pass_running    <= 1'b0;
       window_has_user <= 1'b0;
@@ -324,10 +376,5 @@
 
       if (phase == WINDOW_START) begin
-        remaining       <= enable_snapshot;
-        first_pass      <= 1'b1;
         window_has_user <= |enable_snapshot && !cancel_snapshot;
-      end else if (launch) begin
-        remaining[next_user] <= 1'b0;
-        first_pass           <= 1'b0;
       end
 
@@ -340,8 +387,47 @@
   end
 
+  // Users left in the window
+  logic user_clk;
+
+  clock_gate u_user_clock_gate (
+    .clk         (clk),
+    .enable      (phase == WINDOW_START || launch),
+    .scan_enable (scan_enable),
+    .gated_clk   (user_clk)
+  );
+
+  always_ff @(posedge user_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      remaining  <= '0;
+      first_pass <= 1'b0;
+    end else if (phase == WINDOW_START) begin
+      remaining  <= enable_snapshot;
+      first_pass <= 1'b1;
+    end else begin
+      remaining[next_user] <= 1'b0;
+      first_pass           <= 1'b0;
+    end
+  end
+
   // Pass outputs
+  logic pass_clk;
+
+  clock_gate u_pass_clock_gate (
+    .clk         (clk),
+    .enable      (launch),
+    .scan_enable (scan_enable),
+    .gated_clk   (pass_clk)
+  );
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      pass_start           <= 1'b0;
+      pass_start <= 1'b0;
+    end else begin
+      pass_start <= launch;
+    end
+  end
+
+  always_ff @(posedge pass_clk or negedge reset_n) begin
+    if (!reset_n) begin
       pass_user            <= '0;
       pass_window          <= 1'b0;
@@ -351,19 +437,26 @@
       pass_state_valid     <= 1'b0;
     end else begin
-      pass_start <= launch;
-      if (launch) begin
-        pass_user            <= next_user;
-        pass_window          <= window;
-        pass_write           <= first_pass;
-        pass_step            <= !window;
-        pass_window_position <= window_frame_position;
-        pass_state_valid     <= user_state_valid[next_user];
-      end
+      pass_user            <= next_user;
+      pass_window          <= window;
+      pass_write           <= first_pass;
+      pass_step            <= !window;
+      pass_window_position <= window_frame_position;
+      pass_state_valid     <= user_state_valid[next_user];
     end
   end
 
   // State-valid bits
-  // A disabled user is invalid at once, so that it is cleaned from its next frame start once enabled again.
-  always_ff @(posedge clk or negedge reset_n) begin
+  // A disabled user is invalid at once, so that it is cleaned from its next frame start once enabled again. The
+  // gate opens for an abandon, the end of a pass, or a disabled user whose bit is still set.
+  logic valid_clk;
+
+  clock_gate u_valid_clock_gate (
+    .clk         (clk),
+    .enable      (event_abandoned || pass_finished || |(user_state_valid & ~user_enable)),
+    .scan_enable (scan_enable),
+    .gated_clk   (valid_clk)
+  );
+
+  always_ff @(posedge valid_clk or negedge reset_n) begin
     if (!reset_n) begin
       user_state_valid <= '0;
@@ -385,5 +478,4 @@
     if (!reset_n) begin
       clean_start     <= 1'b0;
-      clean_position  <= '0;
       bank_owner      <= 1'b0;
       clean_enable    <= 1'b0;
@@ -394,7 +486,22 @@
       clean_enable    <= phase_next == CLEANING;
       datapath_enable <= phase_next == WINDOW_START || phase_next == PASSES || phase_next == DRAIN;
-      if (phase == DRAIN && phase_next == CLEANING) begin
-        clean_position <= window ? running_base + 16'(WINDOW_POSITIONS) : running_base;
-      end
+    end
+  end
+
+  // Cleaning position
+  logic position_clk;
+
+  clock_gate u_position_clock_gate (
+    .clk         (clk),
+    .enable      (phase == DRAIN && phase_next == CLEANING),
+    .scan_enable (scan_enable),
+    .gated_clk   (position_clk)
+  );
+
+  always_ff @(posedge position_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      clean_position <= '0;
+    end else begin
+      clean_position <= window ? running_base + 16'(WINDOW_POSITIONS) : running_base;
     end
   end
@@ -403,24 +510,48 @@
   // The end of a slot is the cycle before slot_end, so the count starts at 2 in the cycle after the pulse. The
   // committed slot's count carries on from the one of the latest slot end, which is the slot being committed.
-  always_ff @(posedge clk or negedge reset_n) begin
+  // Both counts stop at LATE_BITS_CYCLES, a third of a slot, and their gates stay shut until they restart.
+  logic since_end_clk;
+  logic since_committed_clk;
+
+  clock_gate u_since_end_clock_gate (
+    .clk         (clk),
+    .enable      (slot_end || since_end != WAIT_BITS'(LATE_BITS_CYCLES)),
+    .scan_enable (scan_enable),
+    .gated_clk   (since_end_clk)
+  );
+
+  clock_gate u_since_committed_clock_gate (
+    .clk         (clk),
+    .enable      (commit_accepted || since_committed_end != WAIT_BITS'(LATE_BITS_CYCLES)),
+    .scan_enable (scan_enable),
+    .gated_clk   (since_committed_clk)
+  );
+
+  always_ff @(posedge since_end_clk or negedge reset_n) begin
     if (!reset_n) begin
-      since_end           <= '0;
-      since_committed_end <= '0;
-      cycle_count         <= '0;
+      since_end <= '0;
+    end else if (slot_end) begin
+      since_end <= WAIT_BITS'(2);
     end else begin
-      if (slot_end) begin
-        since_end <= WAIT_BITS'(2);
-      end else if (since_end != WAIT_BITS'(LATE_BITS_CYCLES)) begin
-        since_end <= since_end + 1'b1;
-      end
+      since_end <= since_end + 1'b1;
+    end
+  end
 
-      if (commit_accepted && since_end != WAIT_BITS'(LATE_BITS_CYCLES)) begin
-        since_committed_end <= since_end + 1'b1;
-      end else if (commit_accepted) begin
-        since_committed_end <= since_end;
-      end else if (since_committed_end != WAIT_BITS'(LATE_BITS_CYCLES)) begin
-        since_committed_end <= since_committed_end + 1'b1;
-      end
+  always_ff @(posedge since_committed_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      since_committed_end <= '0;
+    end else if (commit_accepted && since_end != WAIT_BITS'(LATE_BITS_CYCLES)) begin
+      since_committed_end <= since_end + 1'b1;
+    end else if (commit_accepted) begin
+      since_committed_end <= since_end;
+    end else begin
+      since_committed_end <= since_committed_end + 1'b1;
+    end
+  end
 
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      cycle_count <= '0;
+    end else begin
       if (commit_accepted) begin
         cycle_count <= '0;
@@ -435,5 +566,4 @@
     if (!reset_n) begin
       slot_late       <= 1'b0;
-      slot_cycles     <= '0;
       event_slot_done <= 1'b0;
       event_late      <= 1'b0;
@@ -453,8 +583,22 @@
         slot_late <= 1'b1;
       end
+    end
+  end
 
-      if (completing) begin
-        slot_cycles <= cycle_count + 1'b1;
-      end
+  // Slot cycles
+  logic cycles_clk;
+
+  clock_gate u_cycles_clock_gate (
+    .clk         (clk),
+    .enable      (completing),
+    .scan_enable (scan_enable),
+    .gated_clk   (cycles_clk)
+  );
+
+  always_ff @(posedge cycles_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      slot_cycles <= '0;
+    end else begin
+      slot_cycles <= cycle_count + 1'b1;
     end
   end
--- a/rtl/tap_writer.sv
+++ b/rtl/tap_writer.sv
@@ -7,4 +7,5 @@
   input  logic                        clk,
   input  logic                        reset_n,
+  input  logic                        scan_enable,
 
   input  logic                        tap_valid,
@@ -74,5 +75,24 @@
 
   // Pin register
-  always_ff @(posedge clk) begin
+  // It loads only in the cycle after a read. The regenerator takes the data two cycles after its read enable.
+  logic read_issued;
+  logic pin_clk;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      read_issued <= 1'b0;
+    end else begin
+      read_issued <= tap_read_enable;
+    end
+  end
+
+  clock_gate u_pin_clock_gate (
+    .clk         (clk),
+    .enable      (read_issued),
+    .scan_enable (scan_enable),
+    .gated_clk   (pin_clk)
+  );
+
+  always_ff @(posedge pin_clk) begin
     tap_read_data <= macro_read_data;
   end
--- a/rtl/user_table_arbiter.sv
+++ b/rtl/user_table_arbiter.sv
@@ -3,4 +3,5 @@
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        scan_enable,
 
   input  logic        decided_table_request,
@@ -93,6 +94,15 @@
 
   // Pin register
-  // It loads in every cycle, with no enable in front of it, and the requesters use it only with their read-valid.
-  always_ff @(posedge clk) begin
+  // It loads only in the cycle after a read, and the requesters use it only with their read-valid.
+  logic pin_clk;
+
+  clock_gate u_pin_clock_gate (
+    .clk         (clk),
+    .enable      (|read_issued),
+    .scan_enable (scan_enable),
+    .gated_clk   (pin_clk)
+  );
+
+  always_ff @(posedge pin_clk) begin
     table_read_data <= memory_read_data;
   end
