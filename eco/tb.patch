--- a/tb/karst_dly_tb.sv
+++ b/tb/karst_dly_tb.sv
@@ -27,6 +27,9 @@
   localparam logic [1:0] SEQ = 2'b11;
   localparam logic [2:0] WORD = 3'b010;
 
+  localparam int LOCK_BIT = 0;
+  localparam int MUTE_BIT = 1;
+
   localparam int OKAY = 0;
   localparam int ERROR = 1;
   localparam int ERROR_AT_ONCE = 2;
@@ -114,6 +117,7 @@
   int line_offer_cycle [MAX_LINES];
   bit line_strobe_after_accept [MAX_LINES];
   bit line_underrun_allowed [MAX_LINES];
+  bit line_muted [MAX_LINES];
   longint line_accepted [MAX_LINES];
   longint line_strobe [MAX_LINES];
   int line_latency [MAX_LINES];
@@ -134,6 +138,7 @@
 
   // host state the checks rely on
   bit lock_known;
+  bit mute_known;
   int core_edges_since_release;
   int fab_edges_since_release;
 
@@ -274,12 +279,22 @@
   // ------------------------------------------------------------------
   // case files
 
+  // The MUTE runs send the lines of earlier runs again
+  function automatic string case_name(string run);
+    case (run)
+      "mute": return "regs";
+      "mute_load": return "busy";
+      "mute_reset": return "reset_core";
+      default: return run;
+    endcase
+  endfunction
+
   task automatic read_cases();
     string prefix;
     logic [191:0] header;
     int mismatches;
     int checked;
-    prefix = {"tests/cases/", test_name};
+    prefix = {"tests/cases/", case_name(test_name)};
     for (int i = 0; i < 16; i++)
       line_file[i] = '0;
     for (int i = 0; i < 2048; i++)
@@ -359,8 +374,11 @@
   function automatic void end_line(int number);
     line_done[number] = 1'b1;
     void'(held.pop_front());
-    $display("[%0.1f ns] line %0d ended: %0d frames with beats, %0d without, latency %0d", $realtime, number,
-             line_frames_full[number], line_frames_empty[number], line_latency[number]);
+    if (line_muted[number])
+      $display("[%0.1f ns] line %0d ended: %0d frames, muted", $realtime, number, line_frames_empty[number]);
+    else
+      $display("[%0.1f ns] line %0d ended: %0d frames with beats, %0d without, latency %0d", $realtime, number,
+               line_frames_full[number], line_frames_empty[number], line_latency[number]);
   endfunction
 
   function automatic void frame_started(int number, int point, bit beats);
@@ -401,6 +419,21 @@
     longint offset;
     number = held[0];
     offset = core_cycle - line_strobe[number];
+
+    // A muted line runs its frames without a beat. It ends with its last frame, before a line strobed in the first
+    // cycle allowed can drive a beat, and it has no latency.
+    if (line_muted[number]) begin
+      if (valid)
+        error($sformatf("line %0d: dly_valid high while MUTE is set", number));
+      if (offset >= longint'(FRAME) * line_points(number)) begin
+        line_frames_empty[number] = line_points(number);
+        line_latency[number] = 0;
+        end_line(number);
+        return 1'b1;
+      end
+      return 1'b0;
+    end
+
     if (line_latency[number] < 0) begin
       if (valid && offset < longint'(FRAME) * line_points(number)) begin
         int point;
@@ -539,6 +572,7 @@
           line_frames_full[offer_number] = 0;
           line_frames_empty[offer_number] = 0;
           line_first_beat_ns[offer_number] = 0;
+          line_muted[offer_number] = mute_known;
           line_done[offer_number] = 1'b0;
           held.push_back(offer_number);
           #(DRIVE_NS);
@@ -889,12 +923,36 @@
     bus_go();
   endtask
 
+  // The sequence of release 1.0, which writes MUTE clear
   task automatic set_lock(bit lock, int expected = OKAY);
     if (!lock)
       lock_known = 1'b0;
     write(CTRL_ADDRESS, {31'b0, lock}, expected);
     if (lock && expected == OKAY)
       lock_known = 1'b1;
+    if (expected == OKAY)
+      mute_known = 1'b0;
+  endtask
+
+  task automatic write_ctrl(bit lock, bit mute, int expected = OKAY, logic [29:0] unused = '0);
+    if (!lock)
+      lock_known = 1'b0;
+    write(CTRL_ADDRESS, {unused, mute, lock}, expected);
+    if (expected == OKAY) begin
+      lock_known = lock;
+      mute_known = mute;
+    end
+  endtask
+
+  // Change one bit of CTRL as the host must, by reading it first, since a write sets both bits
+  task automatic change_ctrl(int field, bit value);
+    logic [31:0] ctrl;
+    read(CTRL_ADDRESS, ctrl);
+    if (ctrl !== {30'b0, mute_known, lock_known})
+      error($sformatf("CTRL %h before a read-modify-write, expected MUTE %0b LOAD_LOCK %0b", ctrl, mute_known,
+                      lock_known));
+    ctrl[field] = value;
+    write_ctrl(ctrl[LOCK_BIT], ctrl[MUTE_BIT]);
   endtask
 
   task automatic wait_core_idle(int limit = 20000);
@@ -931,6 +989,13 @@
   task automatic load_table();
     int count;
     set_lock(1'b1);
+    load_words(count);
+    set_lock(1'b0);
+    $display("[%0.1f ns] table k%0d loaded: %0d store words", $realtime, table_k, count);
+  endtask
+
+  // Write CODE and the store words, with LOAD_LOCK set
+  task automatic load_words(output int count);
     write(CODE_ADDRESS, table_k);
     bus_clear();
     count = 0;
@@ -947,8 +1012,6 @@
       check_store(int'(store_file[i][79:64]), store_file[i][63:0]);
     check_store(int'(store_file[count - 1][79:64]), store_file[count - 1][63:0]);
     check_read(CODE_ADDRESS, table_k);
-    set_lock(1'b0);
-    $display("[%0.1f ns] table k%0d loaded: %0d store words", $realtime, table_k, count);
   endtask
 
   // ------------------------------------------------------------------
@@ -956,6 +1019,7 @@
 
   task automatic core_reset_assert();
     rst_core_n = 1'b0;
+    mute_known = 1'b0;
     held.delete();
     #1;
     if (dly_valid !== 1'b0 || seq_desc_ready !== 1'b0)
@@ -998,6 +1062,7 @@
     bus_active = 1'b0;
     bus_abort = 1'b0;
     lock_known = 1'b0;
+    mute_known = 1'b0;
     held.delete();
     fab_cycles(4);
     started = 1'b1;
@@ -1290,7 +1355,7 @@
       error("LINK.FLUSHING not seen after fabric reset");
     if (!seen_done)
       error("LINK.FLUSHING stays high");
-    check_read(CTRL_ADDRESS, lock_known ? 32'h1 : 32'h0);
+    check_read(CTRL_ADDRESS, {30'b0, mute_known, lock_known});
   endtask
 
   // Move a fabric reset across the first core cycles of a CODE write's request. Whether the core has taken the
@@ -1584,12 +1649,10 @@
     write(CODE_ADDRESS, 32'h3, ERROR);
     store_write(100, 64'h1, ERROR);
     check_read(CODE_ADDRESS, 32'h0);
-    write(CTRL_ADDRESS, 32'hFFFF_FFFE);
-    check_read(CTRL_ADDRESS, 32'h0);
-    lock_known = 1'b0;
-    write(CTRL_ADDRESS, 32'hFFFF_FFFF);
-    lock_known = 1'b1;
-    check_read(CTRL_ADDRESS, 32'h1);
+    write_ctrl(1'b0, 1'b1, OKAY, '1);
+    check_read(CTRL_ADDRESS, 32'h2);
+    write_ctrl(1'b1, 1'b1, OKAY, '1);
+    check_read(CTRL_ADDRESS, 32'h3);
     write(CODE_ADDRESS, 32'hFFFF_FFFF);
     check_read(CODE_ADDRESS, 32'h3);
     store_write(100, 64'h0000_00FF_0000_00AA);
@@ -1799,6 +1862,7 @@
       line_frames_full[number] = 0;
       line_frames_empty[number] = 0;
       line_done[number] = 1'b0;
+      line_muted[number] = mute_known;
       held.push_back(number);
       $display("[%0.1f ns] line %0d accepted at cycle %0d", $realtime, number, core_cycle);
     end
@@ -1812,6 +1876,393 @@
   endtask
 
   // ------------------------------------------------------------------
+  // MUTE runs
+
+  localparam int TRACE_TOLERANCE = 20;
+
+  // STATE bits of a traced line: the first and last cycle, from its acceptance, at which each was read high
+  longint trace_first [4][4];
+  longint trace_last [4][4];
+  logic [31:0] trace_events [4];
+
+  // Run a line while reading STATE back to back, with one strobe ignored in its second frame, then read and clear
+  // EVENTS
+  task automatic trace_line(int number, int slot);
+    logic [31:0] state;
+    int reads;
+    for (int b = 0; b < 4; b++) begin
+      trace_first[slot][b] = -1;
+      trace_last[slot][b] = -1;
+    end
+    offer_line(number, 4);
+    fork
+      begin
+        strobe_at(line_accepted[number] + line_strobe_delay[number], 1'b1);
+        while (core_cycle < line_strobe[number] + FRAME + 20)
+          @(posedge clk_core);
+        strobe(1'b0);
+      end
+      begin
+        reads = 0;
+        do begin
+          read(STATE_ADDRESS, state);
+          reads++;
+          for (int b = 0; b < 4; b++) begin
+            if (state[b] === 1'b1) begin
+              if (trace_first[slot][b] < 0)
+                trace_first[slot][b] = core_cycle - line_accepted[number];
+              trace_last[slot][b] = core_cycle - line_accepted[number];
+            end
+          end
+        end while (!(line_done[number] && state === 32'h1) && reads < 2000);
+      end
+    join
+    if (reads >= 2000)
+      error($sformatf("line %0d: STATE %h after %0d reads", number, state, reads));
+    read(EVENTS_ADDRESS, trace_events[slot]);
+    write(EVENTS_ADDRESS, 32'h3);
+    $display("[%0.1f ns] line %0d: EVENTS %h; STATE read high, in cycles from the acceptance: %s%s", $realtime,
+             number, trace_events[slot], $sformatf("IDLE from %0d, ACTIVE %0d to %0d, ", trace_first[slot][0],
+             trace_first[slot][1], trace_last[slot][1]), $sformatf("PENDING %0d to %0d, RUNNING %0d to %0d",
+             trace_first[slot][2], trace_last[slot][2], trace_first[slot][3], trace_last[slot][3]));
+  endtask
+
+  // Compare a muted trace with the unmuted one. Reads are about 14 core cycles apart, so edges may differ by one.
+  function automatic void compare_traces(int unmuted, int muted);
+    if (trace_events[muted] !== trace_events[unmuted])
+      error($sformatf("EVENTS %h after a muted line, %h unmuted", trace_events[muted], trace_events[unmuted]));
+    for (int b = 0; b < 4; b++) begin
+      longint first_gap;
+      longint last_gap;
+      first_gap = trace_first[muted][b] - trace_first[unmuted][b];
+      last_gap = trace_last[muted][b] - trace_last[unmuted][b];
+      if ((trace_first[muted][b] < 0) != (trace_first[unmuted][b] < 0) || first_gap > TRACE_TOLERANCE
+          || first_gap < -TRACE_TOLERANCE || last_gap > TRACE_TOLERANCE || last_gap < -TRACE_TOLERANCE)
+        error($sformatf("STATE bit %0d high from %0d to %0d muted, from %0d to %0d unmuted", b,
+                        trace_first[muted][b], trace_last[muted][b], trace_first[unmuted][b],
+                        trace_last[unmuted][b]));
+    end
+  endfunction
+
+  task automatic run_mute();
+    logic [1:0] settings [8];
+    logic [7:0] index_before;
+    logic [63:0] delay_before;
+    int number;
+    int access;
+    int refused;
+    int carried;
+
+    step("CTRL read-back in all four combinations, unused bits ignored");
+    settings = '{2'b01, 2'b11, 2'b10, 2'b00, 2'b11, 2'b01, 2'b10, 2'b00};
+    foreach (settings[i]) begin
+      write_ctrl(settings[i][0], settings[i][1], OKAY, i % 2 ? '1 : '0);
+      check_read(CTRL_ADDRESS, {30'b0, settings[i]});
+      check_read(STATE_ADDRESS, 32'h1);
+      if (settings[i] == 2'b10)
+        write(CODE_ADDRESS, 32'h1, ERROR);
+      if (settings[i] == 2'b11) begin
+        write(CODE_ADDRESS, 32'h1);
+        check_read(CODE_ADDRESS, 32'h1);
+      end
+    end
+    load_table();
+
+    step("two lines unmuted, the second strobed early, with STATE and EVENTS traced");
+    trace_line(copy_line(1), 0);
+    trace_line(copy_line(3), 1);
+    wait_core_idle();
+
+    step("the same lines muted: no beat, the bus holds, STATE and EVENTS as unmuted");
+    change_ctrl(MUTE_BIT, 1'b1);
+    check_read(CTRL_ADDRESS, 32'h2);
+    index_before = dly_index;
+    delay_before = dly_delay;
+    trace_line(copy_line(1), 2);
+    trace_line(copy_line(3), 3);
+    compare_traces(0, 2);
+    compare_traces(1, 3);
+    if (trace_events[3] !== 32'h3)
+      error($sformatf("EVENTS %h after a muted early strobe, expected UNDERRUN and TX_IGNORED", trace_events[3]));
+    if (dly_index !== index_before || dly_delay !== delay_before)
+      error("dly_index or dly_delay changed across the muted lines");
+    wait_core_idle();
+
+    step("CTRL in a muted line: read back while the line waits and runs, a write refused");
+    number = copy_line(1);
+    offer_line(number, 4);
+    check_read(CTRL_ADDRESS, 32'h2);
+    write_ctrl(1'b0, 1'b0, ERROR);
+    check_read(CTRL_ADDRESS, 32'h2);
+    strobe_after_lead(number);
+    core_cycles(FRAME);
+    check_read(CTRL_ADDRESS, 32'h2);
+    write_ctrl(1'b0, 1'b0, ERROR);
+    check_read(CTRL_ADDRESS, 32'h2);
+    wait_line_done(number);
+    wait_core_idle();
+
+    step("MUTE cleared: the next line drives its beats");
+    change_ctrl(MUTE_BIT, 1'b0);
+    run_line(copy_line(2));
+    wait_core_idle();
+
+    // A descriptor that reaches the core first makes the write fail, and the line must then drive its beats. A
+    // write that reaches it first is carried out, and the line taken after it is muted.
+    step("a MUTE write against a descriptor, across the request's arrival");
+    refused = 0;
+    carried = 0;
+    for (int offset = 0; offset < 12; offset++) begin
+      number = copy_line(1);
+      check_read(CTRL_ADDRESS, 32'h0);
+      bus_clear();
+      access = bus_add(CTRL_ADDRESS, 1'b1, 32'h2, WORD, NONSEQ, ANY);
+      fork
+        bus_go();
+        begin
+          @(bus_data_phase);
+          core_cycles(offset);
+          offer_line(number, 30, 1'b0);
+        end
+      join
+      if (line_accepted[number] < 0) begin
+        error($sformatf("offset %0d: descriptor not taken", offset));
+      end else if (bus_error[access]) begin
+        refused++;
+        check_read(CTRL_ADDRESS, 32'h0);
+        strobe_after_lead(number);
+        wait_line_done(number);
+        if (line_frames_full[number] != line_points(number))
+          error($sformatf("offset %0d: MUTE write refused and the line drove %0d frames of %0d", offset,
+                          line_frames_full[number], line_points(number)));
+      end else begin
+        carried++;
+        mute_known = 1'b1;
+        line_muted[number] = 1'b1;
+        check_read(CTRL_ADDRESS, 32'h2);
+        strobe_after_lead(number);
+        wait_line_done(number);
+        wait_core_idle();
+        change_ctrl(MUTE_BIT, 1'b0);
+      end
+      wait_core_idle();
+    end
+    $display("[%0.1f ns] MUTE write against a descriptor: %0d refused, %0d carried out", $realtime, refused, carried);
+    if (refused == 0 || carried == 0)
+      error("MUTE write against a descriptor: one outcome never seen");
+    check_read(EVENTS_ADDRESS, 32'h0);
+  endtask
+
+  task automatic run_mute_load();
+    int number;
+    int words;
+    longint unlocked;
+
+    step("MUTE set before the first table load");
+    change_ctrl(MUTE_BIT, 1'b1);
+
+    step("a table load by read-modify-write with a descriptor waiting: MUTE kept, the line taken after the load");
+    number = copy_line(2);
+    change_ctrl(LOCK_BIT, 1'b1);
+    fork
+      offer_line(number, 200000);
+      begin
+        load_words(words);
+        unlocked = core_cycle;
+        change_ctrl(LOCK_BIT, 1'b0);
+      end
+    join
+    check_read(CTRL_ADDRESS, 32'h2);
+    if (line_accepted[number] <= unlocked || !line_muted[number])
+      error($sformatf("line %0d taken at cycle %0d, LOAD_LOCK cleared after %0d, muted %0b", number,
+                      line_accepted[number], unlocked, line_muted[number]));
+    strobe_after_lead(number);
+    wait_line_done(number);
+    wait_core_idle();
+    check_read(EVENTS_ADDRESS, 32'h0);
+
+    step("MUTE cleared: the table loaded under MUTE gives the next line's beats");
+    change_ctrl(MUTE_BIT, 1'b0);
+    run_line(copy_line(1));
+    wait_core_idle();
+
+    step("MUTE set and cleared inside a table load with a descriptor waiting: LOAD_LOCK kept, the line drives beats");
+    number = copy_line(2);
+    change_ctrl(LOCK_BIT, 1'b1);
+    fork
+      offer_line(number, 200000);
+      begin
+        change_ctrl(MUTE_BIT, 1'b1);
+        check_read(CTRL_ADDRESS, 32'h3);
+        load_words(words);
+        change_ctrl(MUTE_BIT, 1'b0);
+        unlocked = core_cycle;
+        change_ctrl(LOCK_BIT, 1'b0);
+      end
+    join
+    check_read(CTRL_ADDRESS, 32'h0);
+    if (line_accepted[number] <= unlocked || line_muted[number])
+      error($sformatf("line %0d taken at cycle %0d, LOAD_LOCK cleared after %0d, muted %0b", number,
+                      line_accepted[number], unlocked, line_muted[number]));
+    strobe_after_lead(number);
+    wait_line_done(number);
+    if (line_frames_full[number] != line_points(number))
+      error($sformatf("line %0d drove %0d frames of %0d", number, line_frames_full[number], line_points(number)));
+    check_read(EVENTS_ADDRESS, 32'h0);
+  endtask
+
+  // Move a fabric reset across the first core cycles of a CTRL write that clears MUTE. The write is either
+  // carried out or withdrawn whole, and LOAD_LOCK and CODE never change.
+  task automatic sweep_mute_write_reset();
+    logic [31:0] ctrl;
+    int index;
+    int taken;
+    int withdrawn;
+    taken = 0;
+    withdrawn = 0;
+    for (int offset = 0; offset < 20; offset++) begin
+      if (!mute_known)
+        change_ctrl(MUTE_BIT, 1'b1);
+      align_to_fabric(1);
+      bus_clear();
+      index = bus_add(CTRL_ADDRESS, 1'b1, 32'h0, WORD, NONSEQ, ANY);
+      fork
+        bus_go();
+        begin
+          do @(bus_data_phase); while (bus_data_index != index);
+          #(FAB_PERIOD_NS + 0.2 + 1.5 * offset);
+          fab_reset_assert();
+        end
+      join
+      fab_cycles(3);
+      fab_reset_release();
+      fab_cycles(3);
+      wait_link(32'h0, 32'h4, 40);
+      read(CTRL_ADDRESS, ctrl);
+      if (ctrl === 32'h0) begin
+        taken++;
+        mute_known = 1'b0;
+      end else if (ctrl === 32'h2) begin
+        withdrawn++;
+      end else begin
+        error($sformatf("CTRL %h after a write of 0 over MUTE against a fabric reset", ctrl));
+      end
+      check_read(CODE_ADDRESS, table_k);
+    end
+    $display("[%0.1f ns] MUTE write against a fabric reset: %0d taken, %0d withdrawn", $realtime, taken, withdrawn);
+    if (taken == 0 || withdrawn == 0)
+      error("MUTE write against a fabric reset: one outcome never seen");
+  endtask
+
+  task automatic run_mute_reset();
+    logic [31:0] data;
+    int number;
+    int index;
+    int link;
+    int access;
+    bit clear;
+    load_table();
+
+    step("core reset in a running muted line, with a CTRL read in flight: MUTE cleared");
+    change_ctrl(MUTE_BIT, 1'b1);
+    number = copy_line(1);
+    offer_line(number, 4);
+    strobe_after_lead(number);
+    core_cycles(3 * FRAME + 30);
+    bus_clear();
+    index = bus_add(CTRL_ADDRESS, 1'b0, '0, WORD, NONSEQ, OKAY, 32'h0, '1);
+    fork
+      bus_go(400);
+      begin
+        do @(bus_data_phase); while (bus_data_index != index);
+        #1;
+        core_reset_assert();
+        core_cycles(20);
+
+        // offer a descriptor and a strobe in the first cycle after the release
+        core_reset_release();
+        number = copy_line(3);
+        seq_desc_data = line_descriptor[number];
+        seq_desc_valid = 1'b1;
+        seq_tx_start = 1'b1;
+        @(posedge clk_core);
+        if (seq_desc_ready !== 1'b0)
+          error("descriptor taken in the first cycle after core reset");
+        #(DRIVE_NS);
+        seq_desc_valid = 1'b0;
+        seq_tx_start = 1'b0;
+      end
+    join
+    wait_link(32'h0, 32'h1, 20);
+    check_read(CTRL_ADDRESS, 32'h0);
+    check_read(EVENTS_ADDRESS, 32'h0);
+    check_read(STATE_ADDRESS, 32'h1);
+
+    step("core reset on an idle core with MUTE set: CTRL read at once as LINK clears");
+    change_ctrl(MUTE_BIT, 1'b1);
+    core_reset_assert();
+    fab_cycles(4);
+    read(CTRL_ADDRESS, data, ERROR_AT_ONCE);
+    core_reset_release();
+    clear = 1'b0;
+    for (int tries = 0; tries < 40 && !clear; tries++) begin
+      bus_clear();
+      link = bus_add(LINK_ADDRESS, 1'b0, '0, WORD, NONSEQ, ZERO_WAIT);
+      access = bus_add(CTRL_ADDRESS, 1'b0, '0, WORD, NONSEQ, ANY);
+      bus_go();
+      clear = !bus_rdata[link][0];
+      if (clear && (bus_error[access] || bus_rdata[access] !== 32'h0))
+        error($sformatf("first CTRL read after core reset: error %0b, %h", bus_error[access], bus_rdata[access]));
+    end
+    if (!clear)
+      error("LINK.CORE_RESET stays high");
+
+    step("CTRL and CODE restored, then a muted line and an unmuted one from the kept store");
+    change_ctrl(LOCK_BIT, 1'b1);
+    write(CODE_ADDRESS, table_k);
+    change_ctrl(MUTE_BIT, 1'b1);
+    change_ctrl(LOCK_BIT, 1'b0);
+    check_read(CTRL_ADDRESS, 32'h2);
+    run_line(copy_line(3));
+    wait_core_idle();
+    change_ctrl(MUTE_BIT, 1'b0);
+    run_line(copy_line(3));
+    wait_core_idle();
+
+    step("a fabric reset in a running muted line, with a STATE read in flight: MUTE kept");
+    change_ctrl(MUTE_BIT, 1'b1);
+    number = copy_line(1);
+    offer_line(number, 4);
+    strobe_after_lead(number);
+    core_cycles(2 * FRAME);
+    align_to_fabric(1);
+    bus_clear();
+    index = bus_add(STATE_ADDRESS, 1'b0, '0, WORD, NONSEQ, ANY);
+    fab_reset_during(index, 3);
+    after_fab_reset();
+    check_read(STATE_ADDRESS, 32'h8, 32'h9);
+    wait_line_done(number);
+    wait_core_idle();
+
+    // The write in the first cycle after the release would set LOAD_LOCK and clear MUTE
+    step("fabric reset on an idle core with MUTE set: the transfer in the first cycle after it is dropped");
+    fab_cycles(1);
+    fab_reset_assert();
+    fab_cycles(3);
+    fab_reset_release();
+    after_fab_reset();
+
+    step("a CTRL write clearing MUTE, taken or withdrawn at each offset of a fabric reset");
+    sweep_mute_write_reset();
+
+    step("MUTE cleared: a line with beats");
+    if (mute_known)
+      change_ctrl(MUTE_BIT, 1'b0);
+    run_line(copy_line(3));
+    check_read(EVENTS_ADDRESS, 32'h0);
+  endtask
+
+  // ------------------------------------------------------------------
   // main
 
   initial begin
@@ -1834,6 +2285,7 @@
       line_strobe[n] = -1;
       line_latency[n] = -1;
       line_done[n] = 1'b0;
+      line_muted[n] = 1'b0;
       line_first_beat_ns[n] = 0;
       line_last_beat_ns[n] = 0;
       line_frames_full[n] = 0;
@@ -1854,6 +2306,9 @@
       "regs": run_regs();
       "stale_idle": run_stale_idle();
       "strobe": run_strobe();
+      "mute": run_mute();
+      "mute_load": run_mute_load();
+      "mute_reset": run_mute_reset();
       default: error($sformatf("unknown run %s", test_name));
     endcase
     core_cycles(20);
--- a/design.json
+++ b/design.json
@@ -69,7 +69,10 @@
       "+test=busy",
       "+test=regs",
       "+test=stale_idle",
-      "+test=strobe"
+      "+test=strobe",
+      "+test=mute",
+      "+test=mute_load",
+      "+test=mute_reset"
     ]
   },
   "spec": "doc/specification.rst",
