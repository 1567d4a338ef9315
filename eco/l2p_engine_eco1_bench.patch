--- a/tb/l2p_engine_tb.sv
+++ b/tb/l2p_engine_tb.sv
@@ -2657,6 +2657,65 @@
     end
   endtask
 
+  // The copy takes the words in address order, one each ring cycle, so
+  // RUN_STATUS is valid again one ring cycle after COUNTER_DATA, or 31 before
+  // it when the refresh starts at RUN_STATUS. Each is read every fourth ring
+  // cycle here, so their first OK reads are -3 to +5 ring cycles apart, or
+  // -35 to -27.
+  localparam int ORDER_POLLS = 16;
+  localparam int ORDER_WRITES = 24;
+
+  function automatic bit refresh_in_order(int spread);
+    return (spread >= -3 && spread <= 5) || (spread >= -35 && spread <= -27);
+  endfunction
+
+  // One write, then reads of COUNTER_DATA and RUN_STATUS in turn in every
+  // packet slot; returns the ring cycles from the first OK read of
+  // COUNTER_DATA to that of RUN_STATUS.
+  task automatic refresh_order(output int spread);
+    logic [15:0] address = bound_register();
+    logic [31:0] value = random32();
+    logic [31:0] headers[$];
+    logic [31:0] values[$];
+    int idles[$];
+    logic [1:0] statuses[$];
+    logic [31:0] results[$];
+    longint edges[$];
+    int first[2] = '{-1, -1};
+    spread = 0;
+    headers = '{write_header(address)};
+    values = '{value};
+    idles = '{int'(random_range(0, 31))};
+    for (int i = 0; i < 2 * ORDER_POLLS; i++) begin
+      headers.push_back(read_header(i % 2 == 0 ? REG_COUNTER_DATA : REG_RUN_STATUS));
+      values.push_back(32'd0);
+      idles.push_back(i == 0 ? int'(random_range(0, 1)) : 0);
+    end
+    ring.spaced(headers, values, idles, statuses, results, edges);
+    if (statuses.size() != headers.size())
+      return;
+    if (statuses[0] != 2'd0) begin
+      fail($sformatf("write of %02h with no other write queued got status %0d", address, statuses[0]));
+      return;
+    end
+    foreach (worlds[w])
+      worlds[w].write_register(address, value);
+    for (int i = 1; i < headers.size(); i++) begin
+      int distance = int'(edges[i] - edges[0]);
+      judge_copy_read(address, headers[i][15:0], distance, statuses[i], results[i]);
+      if (first[(i - 1) % 2] < 0 && statuses[i] == 2'd0)
+        first[(i - 1) % 2] = distance;
+    end
+    if (first[0] < 0 || first[1] < 0) begin
+      fail($sformatf("COUNTER_DATA or RUN_STATUS not valid %0d ring cycles after a write of %02h", 4 * ORDER_POLLS, address));
+      return;
+    end
+    spread = first[1] - first[0];
+    if (!refresh_in_order(spread))
+      fail($sformatf("after a write of %02h, RUN_STATUS first read OK %0d ring cycles after COUNTER_DATA (%0d and %0d)",
+                     address, spread, first[0], first[1]));
+  endtask
+
   task automatic test_ring();
     logic [1:0] answer;
     logic [31:0] data;
@@ -2790,6 +2849,20 @@
       progress($sformatf("first OK read of the written word at most %0d ring cycles after the write", worst));
       progress($sformatf("first OK read, ring cycles (writes):%s", line));
     end
+
+    progress("refresh order of COUNTER_DATA and RUN_STATUS after single writes");
+    begin
+      int counts[int];
+      string line = "";
+      for (int i = 0; i < ORDER_WRITES; i++) begin
+        int spread;
+        refresh_order(spread);
+        counts[spread] = counts.exists(spread) ? counts[spread] + 1 : 1;
+      end
+      foreach (counts[spread])
+        line = $sformatf("%s %0d (%0d)", line, spread, counts[spread]);
+      progress($sformatf("RUN_STATUS after COUNTER_DATA, ring cycles (writes):%s", line));
+    end
     if (late_copy_reads != 0)
       fail($sformatf("%0d reads got retry %0d or more ring cycles after an OK write, first: %s", late_copy_reads,
                      COPY_BOUND, first_late_copy));
@@ -3033,6 +3106,324 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Counter saturation and STATUS [6]
+
+  // Shown counts of the refresh read sweep, one in each register file
+  localparam int SHOWN_INDEX = 300;
+  localparam int REFRESH_PHASES = 16;
+
+  // A change reaches the ring's copy within 40 ring cycles, so STATUS is read
+  // this long after the last debit.
+  localparam int CLEAR_SETTLE = 45;
+
+  logic [31:0] debit_pool[$];
+
+  function automatic logic [27:0] counter_page(int index);
+    return WINDOW + 28'(index);
+  endfunction
+
+  task automatic set_counter(input int index, input int value);
+    void'(post(OP_WRITE, REG_COUNTER_INDEX, 32'(index)));
+    finish_operations(post(OP_WRITE, REG_COUNTER_DATA, 32'(value)));
+  endtask
+
+  task automatic check_counter(input int index);
+    void'(post(OP_WRITE, REG_COUNTER_INDEX, 32'(index)));
+    finish_operations(post(OP_CHECK, REG_COUNTER_DATA, '0));
+  endtask
+
+  // STATUS against the model, then a clear and STATUS again
+  task automatic check_status_and_clear();
+    void'(post(OP_CHECK, REG_STATUS, '0));
+    void'(post(OP_WRITE, REG_CONTROL, 32'h2));
+    finish_operations(post(OP_CHECK, REG_STATUS, '0));
+  endtask
+
+  // Map the four LBAs of a segment at the given entries and read the segment
+  // into the cache, so that later requests to them hit.
+  task automatic map_segment(input logic [31:0] lba, input logic [46:0] entries[4]);
+    for (int i = 0; i < 4; i++) begin
+      map_fill({lba[31:2], 2'(i)}, entries[i]);
+      void'(issue_lookup({lba[31:2], 2'(i)}));
+    end
+  endtask
+
+  // A relocation from the LBA's entry as the model holds it
+  function automatic int unsigned issue_move(logic [31:0] lba, logic [27:0] new_page, logic [9:0] new_offset,
+                                             longint not_before = 0);
+    logic [46:0] entry = worlds[0].map_get(lba);
+    return issue(PORT_RELOCATION, relocation_request(lba, entry[27:0], entry[37:28], new_page, new_offset,
+                                                     int'(entry[45:38]) + 1), not_before);
+  endfunction
+
+  function automatic logic [46:0] outside_entry(int units);
+    return make_entry(OUTSIDE + 28'(random_range(0, 60000)), 10'(random_range(0, 1024 - units)), units);
+  endfunction
+
+  // Move one location from outside the window onto a counted page
+  task automatic credit_counter(input int index, input int units, input int tag);
+    logic [31:0] lba = make_lba(tag, 20, 0);
+    logic [46:0] entries[4];
+    foreach (entries[i])
+      entries[i] = outside_entry(units);
+    map_segment(lba, entries);
+    wait_idle();
+    void'(issue_move(lba, counter_page(index), 10'(random_range(0, 1024 - units))));
+    wait_idle();
+  endtask
+
+  // Move one location from a counted page out of the window
+  task automatic debit_counter(input int index, input int units, input int tag);
+    logic [31:0] lba = make_lba(tag, 21, 0);
+    logic [46:0] entries[4];
+    foreach (entries[i])
+      entries[i] = outside_entry(units);
+    entries[0] = make_entry(counter_page(index), 10'(random_range(0, 1024 - units)), units);
+    map_segment(lba, entries);
+    wait_idle();
+    void'(issue_move(lba, OUTSIDE + 28'(random_range(0, 60000)), 10'(random_range(0, 1024 - units))));
+    wait_idle();
+  endtask
+
+  // Relocations whose old pages hold a count of 0, so that each debit
+  // saturates; they are read into the cache first and hit.
+  task automatic fill_debit_pool(input int count);
+    debit_pool.delete();
+    for (int i = 0; i < count; i += 4) begin
+      logic [31:0] lba = make_lba(1300, 64 + i / 4, 0);
+      logic [46:0] entries[4];
+      foreach (entries[k])
+        entries[k] = make_entry(counter_page(400 + (i + k) % 64), 10'(16 * ((i + k) / 64)), int'(random_range(1, 16)));
+      map_segment(lba, entries);
+      for (int k = 0; k < 4; k++)
+        debit_pool.push_back({lba[31:2], 2'(k)});
+    end
+    wait_idle();
+  endtask
+
+  // A CONTROL [1] write and a run of underflowing debits whose last one is
+  // accepted the given number of cycles after the write's header leaves the
+  // ring master. The set and the clear can meet in any order, so the model
+  // cannot tell the outcome; STATUS [6] must equal [3] whatever it is.
+  task automatic clear_during_debits(input int offset, input int debits, output bit left_set);
+    logic [31:0] status;
+    longint sent;
+    longint at;
+    int id;
+    int unsigned last = 0;
+    while (ring.busy())
+      @(posedge ring_clk);
+    id = post(OP_WRITE, REG_CONTROL, 32'h2);
+    while (!(ring_in_valid === 1'b1 && ring_in_data == write_header(REG_CONTROL)))
+      @(posedge core_clk);
+    sent = cycle;
+
+    // issue the run backwards from its last debit
+    at = sent + offset;
+    for (int i = 0; i < debits; i++) begin
+      if (debit_pool.size() == 0) begin
+        fail("debit pool empty");
+        return;
+      end
+      last = issue_move(debit_pool.pop_front(), OUTSIDE + 28'(random_range(0, 60000)), 10'(random_range(0, 700)),
+                        at - 2 * (debits - 1 - i));
+    end
+    wait_response(last);
+    finish_operations(id);
+
+    // a read from the bound on shows the core after the last debit
+    wait_ring(CLEAR_SETTLE);
+    ring_read(REG_STATUS, status);
+    if (status[STATUS_UNDERFLOW] != status[STATUS_SATURATED])
+      fail($sformatf("STATUS %08h after a clear met %0d underflowing debits, the last %0d cycles after the write", status,
+                     debits, offset));
+    left_set = status[STATUS_SATURATED];
+    ring_write(REG_CONTROL, 32'h2);
+  endtask
+
+  task automatic test_counters();
+    configure();
+    ring_write_check(REG_CONTROL, 32'h2);
+
+    progress("small counts debited past 0");
+    for (int i = 0; i < 4; i++) begin
+      int index = 40 + 3 * i;
+      int count = int'(random_range(0, 15));
+      set_counter(index, count);
+      debit_counter(index, count + int'(random_range(1, 48)), 1100 + i);
+      check_counter(index);
+      check_status_and_clear();
+    end
+
+    // a debit of exactly the count saturates nothing
+    set_counter(52, 32);
+    debit_counter(52, 32, 1104);
+    check_counter(52);
+    ring_check(REG_STATUS);
+
+    progress("counts near 65,535 credited past it");
+    for (int i = 0; i < 4; i++) begin
+      int index = 60 + 3 * i;
+      int count = 65535 - int'(random_range(0, 40));
+      set_counter(index, count);
+      credit_counter(index, 65535 - count + int'(random_range(1, 64)), 1110 + i);
+      check_counter(index);
+      check_status_and_clear();
+    end
+    set_counter(72, 65535 - 40);
+    credit_counter(72, 40, 1114);
+    check_counter(72);
+    ring_check(REG_STATUS);
+
+    progress("underflow and overflow in one commit");
+    begin
+      logic [31:0] lba = make_lba(1120, 22, 1);
+      logic [46:0] entries[4];
+      foreach (entries[i])
+        entries[i] = outside_entry(64);
+      entries[1] = make_entry(counter_page(81), 10'd100, 64);
+      map_segment(lba, entries);
+      set_counter(80, 65535 - 10);
+      set_counter(81, 5);
+      give_run(0, counter_page(80), 1);
+      wait_idle();
+      void'(issue_commit(lba, 64, 0));
+      wait_idle();
+      check_counter(80);
+      check_counter(81);
+      check_status_and_clear();
+    end
+
+    // Old location on pages 90 and 91, new on 92 and 93: 24 and 76 units,
+    // then 74 and 26.
+    progress("spills: underflow and overflow, overflow alone, underflow alone");
+    begin
+      logic [31:0] lba = make_lba(1121, 23, 2);
+      logic [46:0] entries[4];
+      foreach (entries[i])
+        entries[i] = outside_entry(100);
+      entries[2] = make_entry(counter_page(90), 10'd1000, 100);
+      map_segment(lba, entries);
+      set_counter(90, 10);
+      set_counter(91, 500);
+      set_counter(92, 1000);
+      set_counter(93, 65535 - 5);
+      wait_idle();
+      void'(issue_move(lba, counter_page(92), 10'd950));
+      wait_idle();
+      for (int index = 90; index < 94; index++)
+        check_counter(index);
+      check_status_and_clear();
+
+      // both halves of a credit overflow
+      set_counter(94, 65535 - 30);
+      set_counter(95, 65535 - 30);
+      void'(issue_move(lba, counter_page(94), 10'd980));
+      wait_idle();
+      check_counter(92);
+      check_counter(94);
+      check_counter(95);
+      check_status_and_clear();
+
+      // both halves of a debit underflow
+      set_counter(94, 20);
+      set_counter(95, 20);
+      void'(issue_move(lba, OUTSIDE + 28'd77, 10'd0));
+      wait_idle();
+      check_counter(94);
+      check_counter(95);
+      check_status_and_clear();
+    end
+
+    // A relocation debits a page in one file and credits a full count in the
+    // other. The refresh read of the shown count takes a modify slot in its
+    // file, so at one of its 16 phases the debit waits a cycle and meets the
+    // credit. No clear is written in between, so a wrong set of [6] stays.
+    progress("overflow in one file beside a debit in the other, over the refresh phases");
+    begin
+      int debit_index[2] = '{200, 203};
+      int credit_index[2] = '{201, 202};
+      logic [31:0] lbas[int][$];
+      for (int side = 0; side < 2; side++) begin
+        set_counter(debit_index[side], 60000);
+        set_counter(credit_index[side], 65535 - 8);
+        for (int i = 0; i < 2 * REFRESH_PHASES; i += 4) begin
+          logic [31:0] lba = make_lba(1130 + side, 24 + i / 4, 0);
+          logic [46:0] entries[4];
+          foreach (entries[k])
+            entries[k] = make_entry(counter_page(debit_index[side]), 10'(16 * (i + k)), 16);
+          map_segment(lba, entries);
+          for (int k = 0; k < 4; k++)
+            lbas[side].push_back({lba[31:2], 2'(k)});
+        end
+      end
+      wait_idle();
+      for (int file = 0; file < 2; file++) begin
+        ring_write(REG_COUNTER_INDEX, 32'(SHOWN_INDEX + file));
+        wait_ring(12);
+        for (int side = 0; side < 2; side++)
+          for (int phase = 0; phase < REFRESH_PHASES; phase++) begin
+            logic [31:0] lba;
+            logic [46:0] entry;
+            longint start;
+            lba = lbas[side].pop_front();
+            entry = worlds[0].map_get(lba);
+            start = ((cycle + 40) / REFRESH_PHASES) * REFRESH_PHASES + phase;
+            wait_response(issue_move(lba, counter_page(credit_index[side]), entry[37:28], start));
+          end
+      end
+      wait_idle();
+      ring_check(REG_STATUS);
+      for (int side = 0; side < 2; side++) begin
+        check_counter(debit_index[side]);
+        check_counter(credit_index[side]);
+      end
+      check_status_and_clear();
+    end
+
+    // Find the offset at which the clear just misses the last set, from [3]
+    // alone, then sweep the offsets around it with runs of one to four debits.
+    progress("CONTROL [1] at random points of underflowing debits");
+    begin
+      int low = 8;
+      int high = 120;
+      int offsets[$];
+      int left_set = 0;
+      bit outcome;
+      fill_debit_pool(128);
+      while (low < high) begin
+        int middle = (low + high) / 2;
+        clear_during_debits(middle, 1, outcome);
+        if (outcome)
+          high = middle;
+        else
+          low = middle + 1;
+      end
+      progress($sformatf("a clear misses a debit accepted %0d cycles or less after its header", low - 1));
+      for (int pass = 0; pass < 3; pass++)
+        for (int offset = low - 4; offset < low + 4; offset++)
+          offsets.push_back(offset);
+      offsets.shuffle();
+      foreach (offsets[i]) begin
+        clear_during_debits(offsets[i], int'(random_range(1, 4)), outcome);
+        left_set += outcome;
+      end
+      progress($sformatf("%0d runs, STATUS [3] and [6] left set after %0d", offsets.size(), left_set));
+      ring_check(REG_STATUS);
+    end
+
+    progress("core reset with STATUS [3] and [6] set");
+    set_counter(500, 3);
+    debit_counter(500, 16, 1140);
+    ring_check(REG_STATUS);
+    core_reset();
+    configure();
+    wait_status(STATUS_CLEARING, 0);
+    ring_check(REG_STATUS);
+    check_counter(500);
+  endtask
+
+  //--------------------------------------------------------------------------
   // Main
 
   initial begin
@@ -3051,6 +3442,7 @@
       "ring": test_ring();
       "flush": test_flush();
       "random": test_random();
+      "counters": test_counters();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     finish_run();
--- a/tb/l2p_ref_model.sv
+++ b/tb/l2p_ref_model.sv
@@ -42,6 +42,7 @@
   localparam int STATUS_SATURATED = 3;
   localparam int STATUS_JOURNAL_FULL = 4;
   localparam int STATUS_COMMITS_HELD = 5;
+  localparam int STATUS_UNDERFLOW = 6;
 
   localparam int PAGE_UNITS = 1024;
   localparam int HEADER_SLOTS = 32;
@@ -216,6 +217,7 @@
     logic [15:0] run_pages[8];
     bit sticky_error;
     bit saturated;
+    bit underflow;
 
     stream_t streams[8];
 
@@ -257,6 +259,7 @@
       copy.run_pages = run_pages;
       copy.sticky_error = sticky_error;
       copy.saturated = saturated;
+      copy.underflow = underflow;
       copy.streams = streams;
       copy.map = map;
       copy.dram = dram;
@@ -284,6 +287,7 @@
       counter_index = '0;
       sticky_error = 0;
       saturated = 0;
+      underflow = 0;
       for (int n = 0; n < 8; n++) begin
         run_start[n] = '0;
         run_pages[n] = '0;
@@ -352,6 +356,7 @@
       if (value < 0) begin
         value = 0;
         saturated = 1;
+        underflow = 1;
       end
       if (value > 65535) begin
         value = 65535;
@@ -598,7 +603,12 @@
     // registers as firmware writes them
     function void write_register(logic [15:0] address, logic [31:0] data);
       case (address)
-        REG_CONTROL: if (data[1]) saturated = 0;
+        REG_CONTROL: begin
+          if (data[1]) begin
+            saturated = 0;
+            underflow = 0;
+          end
+        end
         REG_MAP_BASE_LO: map_base[31:5] = data[31:5];
         REG_MAP_BASE_HI: map_base[39:32] = data[7:0];
         REG_HEADER_BASE_LO: header_base[31:5] = data[31:5];
@@ -633,7 +643,7 @@
       case (address)
         REG_STATUS: begin
           known = 32'hffff_ffc0 | (1 << STATUS_STICKY_ERROR) | (1 << STATUS_SATURATED);
-          return {26'd0, 2'b00, saturated, sticky_error, 2'b00};
+          return {25'd0, underflow, 2'b00, saturated, sticky_error, 2'b00};
         end
         REG_CONTROL: return '0;
         REG_MAP_BASE_LO: return {map_base[31:5], 5'd0};
