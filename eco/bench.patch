diff -ruN a/tb/rfc_axi_memory.sv b/tb/rfc_axi_memory.sv
--- a/tb/rfc_axi_memory.sv	2026-12-25 15:50:38.687890651 +0000
+++ b/tb/rfc_axi_memory.sv	2026-12-25 16:57:10.694429026 +0000
@@ -11,6 +11,11 @@
   input  int           ready_percent,
   input  int           gap_percent,      // chance of a cycle without a beat
   input  int           error_percent,    // chance of SLVERR on a beat
+  input  logic [39:0]  misframe_address, // burst whose rlast is inverted on one beat
+  input  int           misframe_beat,    // that beat, 0 to 3, or -1 for none
+  input  logic         misframe_hold,    // keep that beat back while 1
+  input  logic [39:0]  long_address,     // burst sent with a fifth beat, rlast on the fifth
+  input  logic         long_on,
   input  logic [39:0]  araddr,
   input  logic [7:0]   arlen,
   input  logic [2:0]   arsize,
@@ -24,7 +29,9 @@
   input  logic         rready,
   output int           bursts,
   output int           outstanding,
-  output int           error_beats
+  output int           error_beats,
+  output int           misframed_bursts,
+  output logic         misframe_waiting  // the held beat is due
 );
 
   typedef struct {
@@ -50,6 +57,8 @@
     waiting = 1'b0;
     bursts = 0;
     error_beats = 0;
+    misframed_bursts = 0;
+    misframe_waiting = 1'b0;
     arready = 1'b0;
     rvalid = 1'b0;
     rdata = '0;
@@ -71,6 +80,10 @@
     return 0;
   endfunction
 
+  function automatic int beats_of(logic [39:0] address);
+    return long_on && address == long_address ? 5 : 4;
+  endfunction
+
   function automatic logic is_outstanding(logic [39:0] address);
     foreach (queue[index]) begin
       if (queue[index].address == address) begin
@@ -128,7 +141,7 @@
       if (rvalid && rready) begin
         beat_taken = 1'b1;
         beat = beat + 1;
-        if (beat == 4) begin
+        if (beat == beats_of(queue[0].address)) begin
           void'(queue.pop_front());
           beat = 0;
         end
@@ -142,6 +155,7 @@
       arready <= 1'b0;
       rvalid <= 1'b0;
       rlast <= 1'b0;
+      misframe_waiting <= 1'b0;
     end else begin
       case (ready_mode)
         1:       arready <= 1'b1;
@@ -150,11 +164,23 @@
       endcase
 
       if (!rvalid || beat_taken) begin
+        logic held;
         beat_taken = 1'b0;
-        if (queue.size() > 0 && cycle >= queue[0].due && $urandom_range(99) >= gap_percent) begin
+        held = queue.size() > 0 && cycle >= queue[0].due && misframe_hold && beat == misframe_beat &&
+               queue[0].address == misframe_address;
+        misframe_waiting <= held;
+        if (queue.size() > 0 && cycle >= queue[0].due && !held && $urandom_range(99) >= gap_percent) begin
           rvalid <= 1'b1;
           rdata <= memory_beat(queue[0].address + 40'(16 * beat));
-          rlast <= beat == 3;
+          if (beat == misframe_beat && queue[0].address == misframe_address) begin
+            rlast <= beat != 3;
+            misframed_bursts <= misframed_bursts + 1;
+            if (trace) begin
+              $display("%0d: burst %h has rlast %b on beat %0d", cycle, queue[0].address, beat != 3, beat);
+            end
+          end else begin
+            rlast <= beat == beats_of(queue[0].address) - 1;
+          end
           if ($urandom_range(99) < error_percent) begin
             rresp <= SLVERR;
             error_beats = error_beats + 1;
diff -ruN a/tb/rfc_tb.sv b/tb/rfc_tb.sv
--- a/tb/rfc_tb.sv	2026-12-25 15:50:38.688281083 +0000
+++ b/tb/rfc_tb.sv	2026-12-25 17:09:03.435596269 +0000
@@ -142,41 +142,104 @@
   );
 
   // MEMORY
-  logic memory_enable;
-  int   memory_latency;
-  int   memory_ready_mode;
-  int   memory_ready_percent;
-  int   memory_gap_percent;
-  int   memory_error_percent;
-  int   memory_bursts;
-  int   memory_outstanding;
-  int   memory_error_beats;
+  logic        memory_enable;
+  int          memory_latency;
+  int          memory_ready_mode;
+  int          memory_ready_percent;
+  int          memory_gap_percent;
+  int          memory_error_percent;
+  logic [39:0] memory_misframe_address;   // burst that has m_axi_rlast inverted
+  int          memory_misframe_beat;      // on this beat, 0 to 3, or -1 for none
+  logic        memory_misframe_hold;      // that beat is kept back while 1
+  logic        memory_misframe_waiting;
+  logic [39:0] memory_long_address;       // burst sent with five beats
+  logic        memory_long_on;
+  int          memory_bursts;
+  int          memory_outstanding;
+  int          memory_error_beats;
+  int          memory_misframed_bursts;
 
   rfc_axi_memory u_memory (
-    .clk           (clk),
-    .rst_n         (rst_n),
-    .enable        (memory_enable),
-    .latency       (memory_latency),
-    .ready_mode    (memory_ready_mode),
-    .ready_percent (memory_ready_percent),
-    .gap_percent   (memory_gap_percent),
-    .error_percent (memory_error_percent),
-    .araddr        (m_axi_araddr),
-    .arlen         (m_axi_arlen),
-    .arsize        (m_axi_arsize),
-    .arburst       (m_axi_arburst),
-    .arvalid       (m_axi_arvalid),
-    .arready       (m_axi_arready),
-    .rdata         (m_axi_rdata),
-    .rresp         (m_axi_rresp),
-    .rlast         (m_axi_rlast),
-    .rvalid        (m_axi_rvalid),
-    .rready        (m_axi_rready),
-    .bursts        (memory_bursts),
-    .outstanding   (memory_outstanding),
-    .error_beats   (memory_error_beats)
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .enable           (memory_enable),
+    .latency          (memory_latency),
+    .ready_mode       (memory_ready_mode),
+    .ready_percent    (memory_ready_percent),
+    .gap_percent      (memory_gap_percent),
+    .error_percent    (memory_error_percent),
+    .misframe_address (memory_misframe_address),
+    .misframe_beat    (memory_misframe_beat),
+    .misframe_hold    (memory_misframe_hold),
+    .long_address     (memory_long_address),
+    .long_on          (memory_long_on),
+    .araddr           (m_axi_araddr),
+    .arlen            (m_axi_arlen),
+    .arsize           (m_axi_arsize),
+    .arburst          (m_axi_arburst),
+    .arvalid          (m_axi_arvalid),
+    .arready          (m_axi_arready),
+    .rdata            (m_axi_rdata),
+    .rresp            (m_axi_rresp),
+    .rlast            (m_axi_rlast),
+    .rvalid           (m_axi_rvalid),
+    .rready           (m_axi_rready),
+    .bursts           (memory_bursts),
+    .outstanding      (memory_outstanding),
+    .error_beats      (memory_error_beats),
+    .misframed_bursts (memory_misframed_bursts),
+    .misframe_waiting (memory_misframe_waiting)
   );
 
+  // FRAMING MONITOR
+  // Counts the accepted beats since rst_n the way the block frames them, and
+  // notes each misframed beat with the first lite_clk edge after the clk edge
+  // that accepts it, which is where the interface puts its STATUS bit 3 set.
+  // A clk edge is also a lite_clk edge when lite_clk is 1 right after it.
+  int     monitor_beat;
+  int     framing_beats;           // misframed beats accepted
+  logic   framing_due;
+  logic   framing_on_lite_edge;    // the last one was accepted on a lite_clk edge
+  longint framing_lite_edge;       // and reached STATUS on this lite_clk edge
+  longint lite_edges;
+  logic   bvalid_before;
+  longint bvalid_edge;             // lite_clk edge that last raised s_axil_bvalid
+
+  initial begin
+    monitor_beat = 0;
+    framing_beats = 0;
+    framing_due = 1'b0;
+    framing_on_lite_edge = 1'b0;
+    framing_lite_edge = 0;
+    lite_edges = 0;
+    bvalid_before = 1'b0;
+    bvalid_edge = 0;
+  end
+
+  always @(posedge clk) begin
+    if (lite_clk) begin
+      lite_edges++;
+      if (framing_due) begin
+        framing_lite_edge = lite_edges;
+        framing_due = 1'b0;
+      end
+      if (s_axil_bvalid && !bvalid_before) begin
+        bvalid_edge = lite_edges - 1;
+      end
+      bvalid_before = s_axil_bvalid;
+    end
+    if (!rst_n) begin
+      monitor_beat = 0;
+    end else if (m_axi_rvalid && m_axi_rready) begin
+      if (m_axi_rlast != (monitor_beat == 3)) begin
+        framing_beats++;
+        framing_on_lite_edge = lite_clk;
+        framing_due = 1'b1;
+      end
+      monitor_beat = (monitor_beat + 1) % 4;
+    end
+  end
+
   // SCOREBOARD
   logic check_enable;
   int   windows_accepted;
@@ -1402,10 +1465,333 @@
     expect_register(STATUS_ADDRESS, 32'h4, 32'h4);
   endtask
 
+  // FRAMING ERRORS
+  // The memory inverts m_axi_rlast on one beat of the burst to one tile of a
+  // row of eight. Two windows per tile hold every sample of a line.
+  localparam int FRAMING_TILES = 8;
+  localparam int FRAMING_REF   = 4;
+
+  int   no_framing_status;         // +no_framing_status=1 skips the STATUS bit 3 checks
+  logic framing_status_on;
+  int   framing_case_only;         // +framing_case=N runs only case N of test_axi_error
+
+  task automatic request_line(input int index, input int tile_x, input int tile_y);
+    request(index, 16 * tile_x, 4 * tile_y);
+    request(index, 16 * tile_x + 8, 4 * tile_y);
+  endtask
+
+  function automatic logic [31:0] status_mask();
+    return framing_status_on ? 32'h9 : 32'h1;
+  endfunction
+
+  task automatic expect_framing_beats(input int start, input int added, input string label);
+    if (framing_beats != start + added) begin
+      fail($sformatf("%s: %0d misframed beats seen, expected %0d", label, framing_beats - start, added));
+    end
+  endtask
+
+  task automatic framing_case(input int number, input int beat, input int target, input string label);
+    reference_t  picture;
+    logic [39:0] address;
+    logic [39:0] previous;
+    int          misframed;
+    int          beats;
+
+    if (framing_case_only > 0 && framing_case_only != number) begin
+      return;
+    end
+    region_count++;
+    picture = make_picture(FRAMING_REF, region_count, 16 * FRAMING_TILES, 16);
+    write_reference(FRAMING_REF, picture);
+    expect_register(STATUS_ADDRESS, 32'h0, status_mask());
+
+    // Rows 1 and 2 of the line filled before differ from the target's own, so
+    // a line that keeps them shows in its windows.
+    address = tile_address(picture, target, 1);
+    previous = tile_address(picture, target - 1, 1);
+    for (int row = 1; row < 3; row++) begin
+      if (memory_beat(address + 40'(16 * row)) == memory_beat(previous + 40'(16 * row))) begin
+        fail($sformatf("%s: row %0d of tiles %0d and %0d hold the same samples", label, row, target - 1, target));
+      end
+    end
+
+    // Misframed fill among the row's fills
+    misframed = memory_misframed_bursts;
+    beats = framing_beats;
+    memory_misframe_address = address;
+    memory_misframe_beat = beat;
+    for (int tile_x = 0; tile_x < FRAMING_TILES; tile_x++) begin
+      request_line(FRAMING_REF, tile_x, 1);
+    end
+    wait_idle();
+    memory_misframe_beat = -1;
+    if (memory_misframed_bursts != misframed + 1) begin
+      fail($sformatf("%s: %0d bursts misframed, expected 1", label, memory_misframed_bursts - misframed));
+    end
+    expect_framing_beats(beats, 1, label);
+
+    // The same lines as hits, windows over the target's rows at every offset,
+    // and new fills after it
+    for (int tile_x = 0; tile_x < FRAMING_TILES; tile_x++) begin
+      request_line(FRAMING_REF, tile_x, 1);
+    end
+    for (int offset = -3; offset < 4; offset++) begin
+      request(FRAMING_REF, 16 * target - 4, 4 + offset);
+      request(FRAMING_REF, 16 * target + 12, 4 + offset);
+    end
+    for (int tile_x = 0; tile_x < FRAMING_TILES; tile_x++) begin
+      request_line(FRAMING_REF, tile_x, 3);
+    end
+    wait_idle();
+    expect_bursts(FRAMING_REF, target, 1, 1, label);
+
+    // STATUS bit 3 only, cleared by its own bit
+    if (framing_status_on) begin
+      expect_register(STATUS_ADDRESS, 32'h8, 32'h9);
+      write_register(STATUS_ADDRESS, 32'h1);
+      expect_register(STATUS_ADDRESS, 32'h8, 32'h9);
+      write_register(STATUS_ADDRESS, 32'h8);
+    end
+    expect_register(STATUS_ADDRESS, 32'h0, status_mask());
+  endtask
+
+  function automatic logic framing_case_on(input int number);
+    return framing_case_only == 0 || framing_case_only == number;
+  endfunction
+
+  task automatic framing_picture();
+    region_count++;
+    write_reference(FRAMING_REF, make_picture(FRAMING_REF, region_count, 16 * FRAMING_TILES, 16));
+  endtask
+
+  // One line whose burst has m_axi_rlast wrong on one beat. With hold set, the
+  // memory keeps that beat back until memory_misframe_hold falls, and the task
+  // returns once the beat is due.
+  task automatic misframed_line(input int tile_x, input int tile_y, input int beat, input logic hold);
+    int waited;
+    memory_misframe_address = tile_address(bench_refs[FRAMING_REF], tile_x, tile_y);
+    memory_misframe_beat = beat;
+    memory_misframe_hold = hold;
+    request_line(FRAMING_REF, tile_x, tile_y);
+    if (hold) begin
+      waited = 0;
+      while (!memory_misframe_waiting) begin
+        @(posedge clk);
+        waited++;
+        if (waited > IDLE_TIMEOUT) begin
+          fail($sformatf("held beat of tile (%0d, %0d) never became due", tile_x, tile_y));
+          break;
+        end
+      end
+    end else begin
+      wait_idle();
+      memory_misframe_beat = -1;
+    end
+  endtask
+
+  task automatic release_misframed_beat();
+    memory_misframe_hold = 1'b0;
+    wait_idle();
+    memory_misframe_beat = -1;
+  endtask
+
+  task automatic expect_framing_status(input logic [31:0] expected, input string label);
+    logic [31:0] data;
+    logic        completed;
+    if (!framing_status_on) begin
+      return;
+    end
+    read_register(STATUS_ADDRESS, data, OKAY, completed);
+    if (completed && data[3] !== expected[3]) begin
+      fail($sformatf("%s: STATUS bit 3 reads %b, expected %b", label, data[3], expected[3]));
+    end
+  endtask
+
+  // STATUS bits 0 and 3 set together, each write clearing only its own bit
+  task automatic framing_status_writes();
+    int beats;
+    if (!framing_case_on(5)) begin
+      return;
+    end
+    framing_picture();
+    memory_error_percent = 100;
+    request_line(FRAMING_REF, 0, 0);
+    wait_idle();
+    memory_error_percent = 0;
+    beats = framing_beats;
+    misframed_line(1, 0, 3, 1'b0);
+    expect_framing_beats(beats, 1, "STATUS writes");
+    expect_register(STATUS_ADDRESS, 32'h9, status_mask());
+    write_register(STATUS_ADDRESS, 32'h0);
+    expect_register(STATUS_ADDRESS, 32'h9, status_mask());
+    write_register(STATUS_ADDRESS, 32'h8);
+    expect_register(STATUS_ADDRESS, 32'h1, status_mask());
+    misframed_line(2, 0, 0, 1'b0);
+    expect_register(STATUS_ADDRESS, 32'h9, status_mask());
+    write_register(STATUS_ADDRESS, 32'h1);
+    expect_register(STATUS_ADDRESS, 32'h8, status_mask());
+    write_register(STATUS_ADDRESS, 32'h0);
+    expect_register(STATUS_ADDRESS, 32'h8, status_mask());
+    write_register(STATUS_ADDRESS, 32'h8);
+    expect_register(STATUS_ADDRESS, 32'h0, status_mask());
+  endtask
+
+  // A fourth beat without rlast gives a single framing_error pulse. The beat
+  // is accepted once on a clk edge between lite_clk edges and once on a
+  // lite_clk edge, from where only a pulse held over two clk cycles reaches
+  // STATUS.
+  task automatic framing_phases();
+    int beats;
+    if (!framing_case_on(6)) begin
+      return;
+    end
+    framing_picture();
+    for (int phase = 0; phase < 2; phase++) begin
+      beats = framing_beats;
+      misframed_line(phase, 1, 3, 1'b1);
+      do begin
+        @(posedge clk);
+      end while (lite_clk != (phase == 0));
+      release_misframed_beat();
+      expect_framing_beats(beats, 1, $sformatf("phase %0d", phase));
+      if (framing_on_lite_edge != phase[0]) begin
+        fail($sformatf("phase %0d: misframed beat accepted with lite_clk edge %b", phase, framing_on_lite_edge));
+      end
+      expect_framing_status(32'h8, $sformatf("misframed beat on %s", phase == 0 ? "a clk-only edge" : "a lite_clk edge"));
+      write_register(STATUS_ADDRESS, 32'h8);
+      expect_framing_status(32'h0, "cleared after a phase case");
+    end
+  endtask
+
+  // A write of 0x8 to STATUS against a misframed beat released 1 to 8 clk
+  // cycles from a common start. The write is applied on the lite_clk edge that
+  // raises s_axil_bvalid (the fourth lite_clk edge from the start, as the
+  // master drives it). The beat reaches STATUS on the first lite_clk edge after
+  // its accepting edge, before, on or after that one. Bit 3 was set beforehand,
+  // so it must read 0 only when the beat came first.
+  task automatic framing_set_meets_clear();
+    int     beats;
+    int     earlier;
+    int     same_edge;
+    int     later;
+    longint start_edge;
+    logic   expected;
+    if (!framing_case_on(7)) begin
+      return;
+    end
+    framing_picture();
+    earlier = 0;
+    same_edge = 0;
+    later = 0;
+    for (int offset = 1; offset <= 8; offset++) begin
+      beats = framing_beats;
+      misframed_line(offset - 1, 1, 3, 1'b0);
+      expect_framing_status(32'h8, "set before the write");
+      misframed_line(offset - 1, 2, 3, 1'b1);
+      lite_slot();
+      start_edge = lite_edges;
+      fork
+        begin
+          lite_slot();
+          write_register(STATUS_ADDRESS, 32'h8);
+        end
+        begin
+          repeat (offset) @(posedge clk);
+          memory_misframe_hold = 1'b0;
+        end
+      join
+      release_misframed_beat();
+      expect_framing_beats(beats, 2, $sformatf("offset %0d", offset));
+      if (bvalid_edge <= start_edge || framing_lite_edge <= start_edge) begin
+        fail($sformatf("offset %0d: write or misframed beat not seen", offset));
+      end
+      if (framing_lite_edge < bvalid_edge) begin
+        earlier++;
+      end else if (framing_lite_edge == bvalid_edge) begin
+        same_edge++;
+      end else begin
+        later++;
+      end
+      expected = framing_lite_edge >= bvalid_edge;
+      expect_framing_status({28'h0, expected, 3'b000},
+                            $sformatf("offset %0d, set on lite_clk edge %0d, write on %0d", offset,
+                                      framing_lite_edge - start_edge, bvalid_edge - start_edge));
+      write_register(STATUS_ADDRESS, 32'h8);
+      expect_framing_status(32'h0, "cleared after an offset");
+    end
+    $display("framing set against clear: %0d before the write edge, %0d on it, %0d after", earlier, same_edge, later);
+    if (earlier == 0 || same_edge == 0 || later == 0) begin
+      fail("the offsets missed a case of set against clear");
+    end
+  endtask
+
+  // Bit 3 kept over rst_n alone and cleared by lite_rst_n alone. Then a line
+  // that waits through rst_n is the first burst after it, with rlast on beat 1,
+  // and a burst of five beats sets bit 3 until rst_n restarts the count.
+  task automatic framing_resets();
+    int beats;
+    int bursts;
+    if (!framing_case_on(8)) begin
+      return;
+    end
+    framing_picture();
+    misframed_line(0, 1, 3, 1'b0);
+    expect_framing_status(32'h8, "before rst_n");
+    pulse_resets(1'b1, 1'b0);
+    expect_framing_status(32'h8, "after rst_n alone");
+    pulse_resets(1'b0, 1'b1);
+    expect_framing_status(32'h0, "after lite_rst_n alone");
+
+    // First burst after rst_n
+    set_resets(1'b1, 1'b0, 1'b0);
+    beats = framing_beats;
+    bursts = memory_bursts;
+    memory_misframe_address = tile_address(bench_refs[FRAMING_REF], 3, 1);
+    memory_misframe_beat = 0;
+    request_line(FRAMING_REF, 3, 1);
+    request_line(FRAMING_REF, 4, 1);
+    repeat (7) @(posedge clk);
+    set_resets(1'b1, 1'b0, 1'b1);
+    wait (memory_bursts != bursts);
+    if (u_memory.queue[0].address != memory_misframe_address) begin
+      fail($sformatf("first burst after rst_n is %h, expected %h", u_memory.queue[0].address, memory_misframe_address));
+    end
+    wait_idle();
+    memory_misframe_beat = -1;
+    expect_framing_beats(beats, 1, "first burst after rst_n");
+    expect_bursts(FRAMING_REF, 3, 1, 1, "first burst after rst_n");
+    for (int tile_x = 2; tile_x < 6; tile_x++) begin
+      request_line(FRAMING_REF, tile_x, 1);
+    end
+    wait_idle();
+    expect_framing_status(32'h8, "first burst after rst_n");
+    write_register(STATUS_ADDRESS, 32'h8);
+    expect_framing_status(32'h0, "cleared after the first burst");
+
+    // Five beats
+    beats = framing_beats;
+    memory_long_address = tile_address(bench_refs[FRAMING_REF], 6, 2);
+    memory_long_on = 1'b1;
+    request_line(FRAMING_REF, 6, 2);
+    wait_idle();
+    memory_long_on = 1'b0;
+    expect_framing_beats(beats, 2, "five beats");
+    expect_framing_status(32'h8, "five beats");
+    pulse_resets(1'b1, 1'b0);
+    write_register(STATUS_ADDRESS, 32'h8);
+    for (int tile_y = 1; tile_y < 4; tile_y++) begin
+      for (int tile_x = 0; tile_x < FRAMING_TILES; tile_x++) begin
+        request_line(FRAMING_REF, tile_x, tile_y);
+      end
+    end
+    wait_idle();
+    expect_framing_status(32'h0, "lines after five beats and rst_n");
+  endtask
+
   task automatic test_axi_error();
     configure_random_references(4, 1'b0);
     write_register(STATUS_ADDRESS, 32'h1);
-    expect_register(STATUS_ADDRESS, 32'h0, 32'h1);
+    expect_register(STATUS_ADDRESS, 32'h0, status_mask());
 
     memory_error_percent = 25;
     memory_gap_percent = 20;
@@ -1414,9 +1800,11 @@
     if (memory_error_beats == 0) begin
       fail("no SLVERR beat was sent");
     end
-    expect_register(STATUS_ADDRESS, 32'h1, 32'h1);
+    expect_register(STATUS_ADDRESS, 32'h1, status_mask());
     write_register(STATUS_ADDRESS, 32'h0);
     expect_register(STATUS_ADDRESS, 32'h1, 32'h1);
+    write_register(STATUS_ADDRESS, 32'h8);
+    expect_register(STATUS_ADDRESS, 32'h1, 32'h1);
     write_register(STATUS_ADDRESS, 32'h1);
     expect_register(STATUS_ADDRESS, 32'h0, 32'h1);
 
@@ -1424,7 +1812,34 @@
     write_register(INVALIDATE_ADDRESS, 32'hFFFF);
     random_traffic(300, 1'b0, 4);
     wait_idle();
-    expect_register(STATUS_ADDRESS, 32'h0, 32'h1);
+    expect_register(STATUS_ADDRESS, 32'h0, status_mask());
+
+    // rlast early on beats 1 and 3, missing on beat 4, early on beat 2. Beats
+    // come without gaps except in the second case, where arready also drops.
+    memory_gap_percent = 0;
+    memory_latency = 2;
+    framing_case(1, 0, 3, "rlast on beat 1");
+    memory_gap_percent = 30;
+    memory_ready_percent = 50;
+    memory_latency = 10;
+    framing_case(2, 2, 4, "rlast on beat 3");
+    memory_gap_percent = 0;
+    memory_ready_percent = 100;
+    memory_latency = 2;
+    framing_case(3, 3, 2, "no rlast on beat 4");
+    framing_case(4, 1, 5, "rlast on beat 2");
+    framing_status_writes();
+    framing_phases();
+    framing_set_meets_clear();
+    framing_resets();
+
+    // Later lines
+    memory_gap_percent = 20;
+    memory_latency = 10;
+    write_register(INVALIDATE_ADDRESS, 32'hFFFF);
+    random_traffic(200, 1'b0, 4);
+    wait_idle();
+    expect_register(STATUS_ADDRESS, 32'h0, status_mask());
   endtask
 
   // Write to reference 15 that can meet a reset in any of its cycles
@@ -1733,6 +2148,11 @@
     memory_ready_percent = 100;
     memory_gap_percent = 0;
     memory_error_percent = 0;
+    memory_misframe_address = '0;
+    memory_misframe_beat = -1;
+    memory_misframe_hold = 1'b0;
+    memory_long_address = '0;
+    memory_long_on = 1'b0;
     check_enable = 1'b1;
     request_gap_percent = 0;
     request_driver_on = 1'b1;
@@ -1755,6 +2175,13 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    if (!$value$plusargs("no_framing_status=%d", no_framing_status)) begin
+      no_framing_status = 0;
+    end
+    framing_status_on = no_framing_status == 0;
+    if (!$value$plusargs("framing_case=%d", framing_case_only)) begin
+      framing_case_only = 0;
+    end
     void'($urandom(seed));
     $display("test %s seed %0d clock %0.3f ns", test_name, seed, period_ns);
 
