diff -ruN a/model/tpp_model.sv b/model/tpp_model.sv
--- a/model/tpp_model.sv
+++ b/model/tpp_model.sv
@@ -14,6 +14,8 @@
   localparam int TABLES = 8;
   localparam int TABLE_WORDS = 512;
   localparam int READ_TO_OUTPUT = 9;
+  // Cycles from the read of an event (c0) to the add of its ring 0 towers (c3), whose TOWER_MASK value it takes
+  localparam int READ_TO_RING0_ADD = 3;
 
   // Register map
   localparam logic [14:0] ADDRESS_ID = 15'h000;
@@ -21,13 +23,14 @@
   localparam logic [14:0] ADDRESS_FINE_GRAIN = 15'h008;
   localparam logic [14:0] ADDRESS_STATUS = 15'h00C;
   localparam logic [14:0] ADDRESS_BXZ_ERRORS = 15'h010;
+  localparam logic [14:0] ADDRESS_TOWER_MASK = 15'h014;
   localparam logic [14:0] ADDRESS_OFFSET = 15'h020;
   localparam logic [14:0] ADDRESS_ARRIVAL = 15'h030;
   localparam logic [14:0] ADDRESS_PARITY_ERRORS = 15'h040;
   localparam logic [14:0] ADDRESS_BXNUM_ERRORS = 15'h044;
   localparam logic [14:0] ADDRESS_ALIGN_ERRORS = 15'h048;
   localparam logic [14:0] ADDRESS_TABLE = 15'h4000;
-  localparam logic [31:0] ID_VALUE = 32'h5450_5001;
+  localparam logic [31:0] ID_VALUE = 32'h5450_5002;
 
   typedef enum int {
     KIND_NONE,
@@ -36,6 +39,7 @@
     KIND_FINE_GRAIN,
     KIND_STATUS,
     KIND_BXZ_ERRORS,
+    KIND_TOWER_MASK,
     KIND_OFFSET,
     KIND_ARRIVAL,
     KIND_PARITY_ERRORS,
@@ -54,8 +58,16 @@
     int stream;
     logic [15:0] words[TOWERS];
     logic [15:0] masks[TOWERS];
+    logic [11:0] tower_mask;
+    logic [15:0] unmasked[TOWERS];
+    bit known[TOWERS];
   } event_t;
 
+  typedef struct {
+    longint cycle;
+    logic [11:0] value;
+  } mask_change_t;
+
   // Build a frame with its parity bits
   function automatic logic [63:0] frame_build(bit marker, int bx_number, logic [5:0][8:0] primitives);
     logic [63:0] frame;
@@ -131,6 +143,7 @@
       ADDRESS_FINE_GRAIN: place.kind = KIND_FINE_GRAIN;
       ADDRESS_STATUS: place.kind = KIND_STATUS;
       ADDRESS_BXZ_ERRORS: place.kind = KIND_BXZ_ERRORS;
+      ADDRESS_TOWER_MASK: place.kind = KIND_TOWER_MASK;
       default: begin
         if (address >= ADDRESS_OFFSET && address < ADDRESS_OFFSET + 16) begin
           place.kind = KIND_OFFSET;
@@ -160,6 +173,7 @@
     case (kind)
       KIND_CTRL: mask = 32'h0000_0001;
       KIND_FINE_GRAIN: mask = 32'h0007_03FF;
+      KIND_TOWER_MASK: mask = 32'h0000_0FFF;
       KIND_OFFSET: mask = 32'h0000_0FFF;
       KIND_TABLE: mask = 32'hFFFF_FFFF;
       default: mask = 32'h0;
@@ -175,6 +189,8 @@
     logic [31:0] control;
     logic [31:0] fine_grain;
     logic [31:0] offsets[4];
+    logic [31:0] tower_mask;
+    mask_change_t mask_changes[$];
     int unknown_towers;
 
     function new();
@@ -188,6 +204,38 @@
       fine_grain = 32'h0000_03FF;
       foreach (offsets[lane])
         offsets[lane] = '0;
+      tower_mask = '0;
+      mask_changes.delete();
+    endfunction
+
+    // Note a TOWER_MASK write, from the core cycle that first holds its value
+    // Writes are noted in the order of their cycles, when the bus takes their address phase.
+    function void schedule_mask(longint cycle, logic [31:0] data);
+      mask_change_t change;
+      change.cycle = cycle;
+      change.value = data[11:0];
+      mask_changes.push_back(change);
+    endfunction
+
+    // Forget a noted write that the block refused
+    function void drop_mask(longint cycle);
+      for (int index = mask_changes.size() - 1; index >= 0; index--)
+        if (mask_changes[index].cycle == cycle) begin
+          mask_changes.delete(index);
+          return;
+        end
+    endfunction
+
+    // Mask of an event: the value that TOWER_MASK holds in the cycle of its ring 0 add
+    // An event whose ring 0 add falls in the very cycle that a write first holds takes the new value, so
+    // the first event with the new value starts 6, 7 or 8 core edges after the write's edge.
+    function logic [11:0] mask_at(longint ring0_cycle);
+      logic [11:0] value;
+      value = '0;
+      foreach (mask_changes[index])
+        if (mask_changes[index].cycle <= ring0_cycle)
+          value = mask_changes[index].value;
+      return value;
     endfunction
 
     function int threshold();
@@ -227,6 +275,7 @@
         KIND_CTRL: control = data & mask;
         KIND_FINE_GRAIN: fine_grain = data & mask;
         KIND_OFFSET: offsets[place.index] = data & mask;
+        KIND_TOWER_MASK: tower_mask = data & mask;
         KIND_TABLE: begin
           tables[place.index][place.word] = data;
           loaded[place.index][place.word] = 1;
@@ -246,6 +295,7 @@
         KIND_CTRL: data = control;
         KIND_FINE_GRAIN: data = fine_grain;
         KIND_OFFSET: data = offsets[place.index];
+        KIND_TOWER_MASK: data = tower_mask;
         KIND_TABLE: begin
           if (!loaded[place.index][place.word])
             return 0;
@@ -262,10 +312,11 @@
       return int'(tables[table_index][raw][10 * ring +: 10]);
     endfunction
 
-    // Predict the twelve tower words of an event
-    function event_t predict(int bx_number, logic [63:0] frames[4], bit flagged[4]);
+    // Predict the twelve tower words of an event whose ring 0 towers are added in a given core cycle
+    function event_t predict(int bx_number, logic [63:0] frames[4], bit flagged[4], longint ring0_cycle);
       event_t result;
       result.stream = event_stream(bx_number);
+      result.tower_mask = mask_at(ring0_cycle);
       for (int ring = 0; ring < RINGS; ring++) begin
         for (int column = 0; column < COLUMNS; column++) begin
           int electromagnetic_lane;
@@ -287,7 +338,15 @@
                                 hadronic_known);
           link_error = flagged[electromagnetic_lane] || flagged[hadronic_lane];
           result.words[position] = tower_word(electromagnetic, hadronic, threshold(), code_limit(), link_error);
-          if (link_error)
+          result.unmasked[position] = result.words[position];
+          result.known[position] = !link_error && electromagnetic_known && hadronic_known;
+
+          // Clear a masked tower but its link error, which the mask leaves as computed
+          if (result.tower_mask[position]) begin
+            result.words[position] = {link_error, 15'd0};
+            result.masks[position] = 16'hFFFF;
+          end
+          else if (link_error)
             result.masks[position] = 16'h8000;
           else if (!electromagnetic_known || !hadronic_known) begin
             result.masks[position] = 16'h8000;
diff -ruN a/tb/tpp_tb.sv b/tb/tpp_tb.sv
--- a/tb/tpp_tb.sv
+++ b/tb/tpp_tb.sv
@@ -541,8 +541,8 @@
   endfunction
 
   // Predict an event from the frames that were sent
-  task automatic predict_event(longint frame, int shift[4], output event_t clean, output event_t flagged,
-                               output bit either);
+  task automatic predict_event(longint frame, int shift[4], longint ring0_cycle, output event_t clean,
+                               output event_t flagged, output bit either);
     logic [63:0] frames[4];
     bit flags[4];
     bit all_flags[4];
@@ -563,8 +563,8 @@
       if (state == 2)
         either = 1;
     end
-    clean = model.predict(orbit_number(frame), frames, flags);
-    flagged = model.predict(orbit_number(frame), frames, all_flags);
+    clean = model.predict(orbit_number(frame), frames, flags, ring0_cycle);
+    flagged = model.predict(orbit_number(frame), frames, all_flags, ring0_cycle);
   endtask
 
   // Latency from the latest lane's word 0 to the first output word
@@ -583,6 +583,22 @@
       best_latency = latency;
   endfunction
 
+  // Count the masked towers of the events checked
+  longint masked_towers[TOWERS];
+  longint masked_flagged = 0;
+  longint masked_saturated = 0;
+
+  function automatic void count_masked(event_t predicted);
+    for (int position = 0; position < TOWERS; position++)
+      if (predicted.tower_mask[position]) begin
+        masked_towers[position]++;
+        if (predicted.unmasked[position][15])
+          masked_flagged++;
+        if (predicted.known[position] && predicted.unmasked[position][14])
+          masked_saturated++;
+      end
+  endfunction
+
   // Compare the four streams in one core cycle against the model
   task automatic check_streams(longint cycle, real launch_time);
     int active;
@@ -628,7 +644,9 @@
             event_t clean;
             event_t flagged;
             bit either;
-            predict_event(number + base_frame, epochs[active].shift, clean, flagged, either);
+            predict_event(number + base_frame, epochs[active].shift, release_cycle + SLOT * number + READ_TO_RING0_ADD,
+                          clean, flagged, either);
+            count_masked(clean);
             stream_event[stream] = clean;
             stream_flagged_event[stream] = flagged;
             stream_either[stream] = either;
@@ -705,6 +723,18 @@
     return !rst_core_n;
   endfunction
 
+  // Core cycle from which a register write holds its value, for an address phase taken on an hclk edge
+  // The bridge raises its request on the second hclk edge after the address phase when it is idle. The
+  // core takes the request through two synchronizer stages and its idle step and writes on the next edge.
+  localparam int REQUEST_EDGES = 2;
+  localparam int REQUEST_TO_WRITE = 4;
+
+  function automatic longint register_write_cycle(real address_time);
+    return core_cycle_at(address_time + REQUEST_EDGES * host_period) + REQUEST_TO_WRITE;
+  endfunction
+
+  longint last_mask_cycle = -1;
+
   // One single transfer: address phase, then the data phase until the slave is ready
   // Start after an edge unless the caller has just passed one, so that the address phase is set up before the next
   task automatic ahb_transfer(input bit write, input logic [14:0] address, input logic [31:0] write_data,
@@ -714,7 +744,9 @@
     bit previous_response;
     int waits;
     int resets;
+    bit mask_noted;
     aborted = 0;
+    mask_noted = 0;
     read_data = '0;
     error = 0;
     if (!at_edge)
@@ -731,6 +763,13 @@
     do
       @(posedge hclk);
     while (!host_bus_ready);
+
+    // Give the model a TOWER_MASK write before the events that it masks are checked
+    if (write && decode(address).kind == KIND_TOWER_MASK && !model.access_error(address, 1, size, core_reset_seen())) begin
+      last_mask_cycle = register_write_cycle($realtime);
+      model.schedule_mask(last_mask_cycle, write_data);
+      mask_noted = 1;
+    end
     ahb_hsel <= #(HOST_DRIVE) 0;
     ahb_htrans <= #(HOST_DRIVE) 2'b00;
     ahb_hwdata <= #(HOST_DRIVE) write_data;
@@ -741,6 +780,8 @@
       @(posedge hclk);
       if (host_resets != resets) begin
         aborted = 1;
+        if (mask_noted)
+          model.drop_mask(last_mask_cycle);
         return;
       end
       if (host_ready)
@@ -751,6 +792,8 @@
       if (waits > 400) begin
         fail($sformatf("host access to %04h never completes", address));
         aborted = 1;
+        if (mask_noted)
+          model.drop_mask(last_mask_cycle);
         return;
       end
     end
@@ -758,11 +801,18 @@
     read_data = host_read_data;
     if (error && !(previous_response && !previous_ready))
       fail($sformatf("ERROR response to %04h without its first cycle", address));
+
+    // Check that a mask write completes at least three hclk cycles after its core edge
+    if (mask_noted && error)
+      model.drop_mask(last_mask_cycle);
+    else if (mask_noted && $realtime - core_edge_at(last_mask_cycle) < 3.0 * host_period)
+      fail($sformatf("TOWER_MASK write completed %0.2f ns after its core edge, before three hclk cycles",
+                     $realtime - core_edge_at(last_mask_cycle)));
   endtask
 
   // Access checked against the model
   task automatic host_access(input bit write, input logic [14:0] address, inout logic [31:0] data,
-                             input logic [2:0] size = 3'd2, input bit quiet = 0);
+                             input logic [2:0] size = 3'd2, input bit quiet = 0, input bit at_edge = 0);
     logic [31:0] read_data;
     logic [31:0] expected;
     logic [31:0] known;
@@ -772,7 +822,7 @@
     bit in_reset;
     in_reset = core_reset_seen();
     expect_error = model.access_error(address, write, size, in_reset);
-    ahb_transfer(write, address, data, size, read_data, error, aborted);
+    ahb_transfer(write, address, data, size, read_data, error, aborted, at_edge);
     if (aborted)
       return;
     if (error != expect_error)
@@ -806,6 +856,69 @@
     repeat (cycles) @(posedge hclk);
   endtask
 
+  // Ring add of the current epoch that a core cycle falls on: 0, 1 or 2 for the ring 0, 1 or 2 add of an event
+  function automatic int ring_phase(longint cycle);
+    longint phase;
+    phase = (cycle - epochs[$].release_cycle - READ_TO_RING0_ADD) % SLOT;
+    return int'(phase < 0 ? phase + SLOT : phase);
+  endfunction
+
+  // First event of the current epoch that takes a mask written in a core cycle
+  function automatic longint first_masked_event(longint cycle);
+    longint since;
+    since = cycle - epochs[$].release_cycle - READ_TO_RING0_ADD;
+    if (since <= 0)
+      return epochs[$].base_frame;
+    return epochs[$].base_frame + (since + SLOT - 1) / SLOT;
+  endfunction
+
+  // Write TOWER_MASK, optionally so that the write lands on the ring add of a chosen phase
+  // The address phase is placed on an hclk edge whose request reaches the core at least 0.2 ns from a core
+  // edge, so that the write cycle does not depend on the order of events at an edge. Reserved bits are set at
+  // random and must read back as 0.
+  task automatic mask_write(logic [11:0] value, int phase = -1);
+    real address_time;
+    longint cycle;
+    logic [31:0] data;
+    host_idle(6);
+    forever begin
+      @(posedge hclk);
+      address_time = $realtime + host_period;
+      cycle = register_write_cycle(address_time);
+      if (core_edge_distance(address_time + REQUEST_EDGES * host_period) >= 0.2
+          && (phase < 0 || epochs.size() == 0 || ring_phase(cycle) == phase))
+        break;
+    end
+    data = {20'($urandom), value};
+    host_access(1, ADDRESS_TOWER_MASK, data, 3'd2, 0, 1);
+    if (last_mask_cycle != cycle)
+      fail($sformatf("TOWER_MASK write planned for cycle %0d took cycle %0d", cycle, last_mask_cycle));
+    if (epochs.size() > 0)
+      note($sformatf("TOWER_MASK %03h from cycle %0d, on the ring %0d add of event %0d, so from event %0d", value,
+                     cycle, ring_phase(cycle), first_masked_event(cycle) - (ring_phase(cycle) == 0 ? 0 : 1),
+                     first_masked_event(cycle)));
+    host_read(ADDRESS_TOWER_MASK, data);
+  endtask
+
+  // Check that every tower was masked in enough events, and that masked towers with a link error and with
+  // saturation were seen
+  task automatic check_masked(int least, bit flagged, bit saturated, string when);
+    string counts;
+    counts = "";
+    foreach (masked_towers[position]) begin
+      counts = {counts, $sformatf(" %0d", masked_towers[position])};
+      if (masked_towers[position] < least)
+        fail($sformatf("%s: tower %0d masked in %0d events, expected at least %0d", when, position,
+                       masked_towers[position], least));
+    end
+    note($sformatf("%s: masked events per tower%s, %0d masked with a link error, %0d masked in saturation", when,
+                   counts, masked_flagged, masked_saturated));
+    if (flagged && masked_flagged == 0)
+      fail($sformatf("%s: no masked tower with a link error was checked", when));
+    if (saturated && masked_saturated == 0)
+      fail($sformatf("%s: no masked tower in saturation was checked", when));
+  endtask
+
   // Back-to-back transfers as an undefined-length burst: each address phase, SEQ after the first, overlaps the
   // data phase before it
   task automatic host_pipeline(bit write[$], logic [14:0] address[$], logic [31:0] data[$]);
@@ -1156,7 +1269,10 @@
     wait_cycle(release_at + 40);
     check_status(32'hF3, 32'hFF3, "after release");
     check_arrivals(1, ORBIT, "after release");
-    wait_cycle(release_at + SLOT * events);
+    fork
+      wait_cycle(release_at + SLOT * events);
+      change_masks(release_at + SLOT * (events - 200));
+    join
     note("traffic done, reading the error counters");
     check_no_errors("after the workload");
     wait_cycle(core_cycle + 50);
@@ -1165,9 +1281,23 @@
     if (events_checked < events - 10)
       fail($sformatf("only %0d events were checked", events_checked));
     note("every event started in slot cycle 0 of BX count b + OFFSET0 + 3, so its latency to the BX counter is fixed");
+    check_masked(100, 0, 1, "after the workload");
     report_figures(1);
   endtask
 
+  // Write a new TOWER_MASK every 100 to 300 events until a cycle, and clear it at the end
+  task automatic change_masks(longint end_cycle);
+    int writes;
+    writes = 0;
+    while (core_cycle + SLOT * 300 < end_cycle) begin
+      wait_cycle(core_cycle + SLOT * (100 + $urandom % 200));
+      mask_write(writes % 4 == 3 ? 12'h000 : 12'($urandom));
+      writes++;
+    end
+    mask_write(12'h000);
+    note($sformatf("%0d TOWER_MASK writes during the traffic", writes + 1));
+  endtask
+
   // Table load, read-back, register rules and ERROR responses
   task automatic run_tables();
     logic [31:0] value;
@@ -1182,6 +1312,7 @@
     host_read(ADDRESS_ID, value);
     host_read(ADDRESS_CTRL, value);
     host_read(ADDRESS_FINE_GRAIN, value);
+    host_read(ADDRESS_TOWER_MASK, value);
     check_status(32'h0, 32'hFFF, "after reset");
     host_read(ADDRESS_BXZ_ERRORS, value);
     if (value != 0)
@@ -1283,6 +1414,8 @@
     repeat (4) begin
       host_write(ADDRESS_FINE_GRAIN, $urandom);
       host_read(ADDRESS_FINE_GRAIN, value);
+      host_write(ADDRESS_TOWER_MASK, $urandom);
+      host_read(ADDRESS_TOWER_MASK, value);
       for (int lane = 0; lane < 4; lane++) begin
         host_write(ADDRESS_OFFSET + 15'(4 * lane), $urandom);
         host_read(ADDRESS_OFFSET + 15'(4 * lane), value);
@@ -1293,6 +1426,8 @@
     for (int lane = 0; lane < 4; lane++)
       host_write(ADDRESS_OFFSET + 15'(4 * lane), 32'(12'h5A5 ^ (12'h111 << lane)));
     host_write(ADDRESS_FINE_GRAIN, 32'hFFFF_FFFF);
+    host_write(ADDRESS_TOWER_MASK, 32'hFFFF_FFFF);
+    host_read(ADDRESS_TOWER_MASK, value);
     host_write(ADDRESS_BXZ_ERRORS, 32'hFFFF_FFFF);
     host_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
     host_write(ADDRESS_FINE_GRAIN, 32'h0);
@@ -1302,6 +1437,7 @@
       host_read(ADDRESS_OFFSET + 15'(4 * lane), value);
     host_read(ADDRESS_FINE_GRAIN, value);
     host_read(ADDRESS_CTRL, value);
+    host_read(ADDRESS_TOWER_MASK, value);
 
     note("ERROR responses");
     for (int size = 0; size < 8; size++)
@@ -1310,8 +1446,10 @@
         host_access(0, ADDRESS_ID, data, 3'(size));
         data = 32'h0;
         host_access(1, ADDRESS_FINE_GRAIN, data, 3'(size));
+        data = 32'h0;
+        host_access(1, ADDRESS_TOWER_MASK, data, 3'(size));
       end
-    invalid = '{15'h001, 15'h002, 15'h007, 15'h014, 15'h018, 15'h01C, 15'h04C, 15'h05C, 15'h06C, 15'h07C, 15'h080,
+    invalid = '{15'h001, 15'h002, 15'h007, 15'h016, 15'h018, 15'h01C, 15'h04C, 15'h05C, 15'h06C, 15'h07C, 15'h080,
                 15'h0FC, 15'h100, 15'h200, 15'h3FFC, 15'h4001, 15'h4802};
     foreach (invalid[index]) begin
       data = 32'h0;
@@ -1426,6 +1564,7 @@
     wait_cycle(release_cycle(0, offset) + SLOT * 40);
     check_status(32'hF3, 32'hFF3, "before the faults");
     check_arrivals(1, 0, "while every lane reads");
+    mask_write(12'hC63);
     wait_cycle(release_cycle(0, offset) + SLOT * 3400);
     note("first orbit: parity errors on every lane, then a cut frame on lanes 0 and 2, a BX-number error on lane 1 and a lost frame on lane 3");
     check_status(32'h03, 32'h0F3, "with every lane out of step");
@@ -1438,6 +1577,7 @@
     wait_cycle(release_cycle(1, offset) + SLOT * 40);
     check_status(32'hF3, 32'hFF3, "after release in the next orbit");
     check_arrivals(1, ORBIT, "after release in the next orbit");
+    mask_write(12'h39C);
     host_read(ADDRESS_BXZ_ERRORS, value);
     if (value != 32'h0001_0000)
       fail($sformatf("BXZ_ERRORS is %08h, expected one missing bx_zero", value));
@@ -1469,6 +1609,7 @@
     host_read(ADDRESS_BXZ_ERRORS, value);
     if (value != 0)
       fail($sformatf("BXZ_ERRORS is %08h after clearing", value));
+    check_masked(0, 1, 1, "after the masks over flagged towers");
     report_figures(0);
   endtask
 
@@ -1542,7 +1683,17 @@
     wait_cycle(release_cycle(0, offset) + SLOT * 40);
     check_status(32'hF3, 32'hFF3, "running at the window's edge");
     check_arrivals(1, 0, "running at the window's edge");
+
+    // Mask each tower alone, then all twelve, while the events flow
+    note("each TOWER_MASK bit alone, then all twelve");
+    for (int position = 0; position <= TOWERS; position++) begin
+      mask_write(position < TOWERS ? 12'(1 << position) : 12'hFFF);
+      wait_cycle(core_cycle + 60);
+    end
+    mask_write(12'h000);
+    check_status(32'hF3, 32'hFF3, "after the mask writes, which do not resynchronize");
     wait_cycle(release_cycle(0, offset) + SLOT * 600);
+    check_masked(60, 0, 0, "after the mask of each tower");
     check_no_errors("at the window's edge");
     report_figures(0);
   endtask
@@ -1618,6 +1769,15 @@
     open_epoch(release_cycle(1, 7), ORBIT, 7);
     wait_cycle(release_cycle(1, 7) + SLOT * 100);
     check_arrivals(1, ORBIT, "at offset 7");
+
+    // Land a mask write on the ring 0, 1 and 2 adds of an event, twice each, with every ring's bits changing
+    note("TOWER_MASK written on each ring add of an event");
+    begin
+      logic [11:0] masks[6];
+      masks = '{12'hFFF, 12'h000, 12'hA5A, 12'h5A5, 12'hFFF, 12'h000};
+      foreach (masks[index])
+        mask_write(masks[index], index % SLOT);
+    end
     wait_cycle(release_cycle(1, 7) + SLOT * 400);
     check_no_errors("after both offsets");
     report_figures(0);
@@ -1834,6 +1994,7 @@
     note($sformatf("registers read back %s", when));
     host_read(ADDRESS_CTRL, value);
     host_read(ADDRESS_FINE_GRAIN, value);
+    host_read(ADDRESS_TOWER_MASK, value);
     for (int lane = 0; lane < 4; lane++)
       host_read(ADDRESS_OFFSET + 15'(4 * lane), value);
   endtask
@@ -1879,6 +2040,7 @@
     spread = '{8, 0, 12, 24};
     place_delays(offset, spread);
     preset_start(PRESET_WORDS, offset, PRESET_BX_ZERO, 2);
+    mask_write(12'h3C3);
     wait_cycle(release_cycle(0, offset) + SLOT * 1000);
     check_status(32'hF3, 32'hFF3, "before the core reset");
     @(posedge clk_core);
