diff -ru a/tb/pr_engine_tb.sv b/tb/pr_engine_tb.sv
--- a/tb/pr_engine_tb.sv
+++ b/tb/pr_engine_tb.sv
@@ -2784,6 +2784,453 @@
     check_counters();
   endtask
 
+  // QUORUM BIT 4
+  // Each run puts up to eight patterns in one bitmap word of one bank, on
+  // the layers in first_layers[p] at the run's offset and on the layers in
+  // second_layers[p] at the offset above it. The second offset lets a low
+  // layer reach some patterns without the others. Other banks read empty
+  // words there.
+  typedef struct {
+    int event_number;
+    int id;
+    int hit_edge;
+  } expected_road;
+
+  expected_road expected_roads[$];
+  int eco_bank;
+  int eco_slot;
+  int eco_word;
+  int eco_offset;
+  int eco_events;                  // events queued by the run
+
+  task automatic load_eco_word(int bank, int slot, int word, int offset,
+                               logic [7:0] first_layers[8], logic [7:0] second_layers[8]);
+    eco_bank = bank;
+    eco_slot = slot;
+    eco_word = word;
+    eco_offset = offset;
+    eco_events = 0;
+    expected_roads.delete();
+
+    for (int second = 0; second < 2; second++)
+      for (int l = 0; l < LAYERS; l++) begin
+        logic [7:0] mask;
+        for (int p = 0; p < 8; p++)
+          mask[p] = (second == 1) ? second_layers[p][l] : first_layers[p][l];
+        if (mask != 0)
+          load_for_bank(l, offset + second, eco_bank, single_field(slot, mask, word));
+      end
+  endtask
+
+  task automatic set_eco_quorum(int value);
+    wait_hits_sent();
+    set_quorum(eco_bank, value);
+    read_check(addr_quorum(eco_bank));
+  endtask
+
+  // Queues a hit of the run's word. fired names the one pattern that it must fire, or is -1.
+  function automatic void eco_hit(int layer, int fired = -1, bit second = 1'b0, bit eoe = 1'b0);
+    int at_edge = queue_hit(16'(eco_offset + int'(second)), layer, eoe);
+    if (fired >= 0) begin
+      expected_road road;
+      road.event_number = eco_events;
+      road.id = pattern_id(eco_bank, eco_slot, eco_word, fired);
+      road.hit_edge = at_edge;
+      expected_roads.push_back(road);
+    end
+    if (eoe)
+      eco_events++;
+  endfunction
+
+  function automatic void eco_last(int layer, int fired = -1, bit second = 1'b0);
+    eco_hit(layer, fired, second, 1'b1);
+    queue_gap(100);
+  endfunction
+
+  function automatic void eco_layers(int first, int last);
+    for (int l = first; l <= last; l++)
+      eco_hit(l);
+  endfunction
+
+  // Every listed road fired on its own hit and was sent, and no other road fired.
+  task automatic check_eco_roads();
+    int fired = 0;
+
+    if (model.events.size() - 1 != eco_events)
+      fail($sformatf("%s: %0d events, expected %0d", test_name, model.events.size() - 1, eco_events));
+    for (int e = 0; e < model.events.size() - 1; e++)
+      fired += model.events[e].fired.size();
+    if (fired != expected_roads.size())
+      fail($sformatf("%s: %0d roads fired, expected %0d", test_name, fired, expected_roads.size()));
+
+    foreach (expected_roads[i]) begin
+      expected_road road = expected_roads[i];
+      pr_event owner;
+      if (road.event_number >= model.events.size()) begin
+        fail($sformatf("%s: event %0d never began", test_name, road.event_number));
+        continue;
+      end
+      owner = model.events[road.event_number];
+      if (!owner.fired.exists(road.id))
+        fail($sformatf("%s: %s did not fire in event %0d", test_name, pattern_name(road.id), road.event_number));
+      else if (owner.fired[road.id] != road.hit_edge)
+        fail($sformatf("%s: %s fired in event %0d by the hit at edge %0d, expected the hit at edge %0d",
+                       test_name, pattern_name(road.id), road.event_number, owner.fired[road.id],
+                       road.hit_edge));
+      else if (!owner.sent.exists(road.id))
+        fail($sformatf("%s: %s of event %0d was not sent", test_name, pattern_name(road.id),
+                       road.event_number));
+    end
+  endtask
+
+  // QUORUM REACHED BEFORE A LOW LAYER
+  // At quorum 3 with bit 4, patterns 0, 1, 3 and 5 reach the quorum on
+  // layers 2 to 4 and fire on their first low-layer hit, 1 to 4 hits later
+  // or after more layers. Pattern 2 has no low layer and never fires.
+  task automatic test_eco_late_low();
+    logic [7:0] first_layers[8] = '{8'h1D, 8'hFE, 8'hFC, 8'h1C, 8'h00, 8'h1C, 8'h00, 8'h00};
+    logic [7:0] second_layers[8] = '{8'h00, 8'h00, 8'h00, 8'h03, 8'h00, 8'h02, 8'h00, 8'h00};
+
+    exact_latency = 1'b1;
+    load_eco_word(2, 3, 17, 'hC0, first_layers, second_layers);
+    set_eco_quorum('h13);
+    start_engine();
+
+    for (int gap = 0; gap < 4; gap++) begin
+      eco_layers(2, 4);
+      queue_gap(gap);
+      eco_hit(0, 0);
+      eco_layers(5, 7);
+      eco_hit(1, 1);
+      eco_hit(0, 3, 1'b1);
+      eco_hit(1, 5, 1'b1);
+      eco_last(0);
+    end
+
+    // Quorum reached in one event, low layers alone in the next
+    eco_layers(2, 6);
+    eco_hit(7, -1, 1'b0, 1'b1);
+    eco_hit(0);
+    eco_hit(1);
+    eco_hit(0, -1, 1'b1);
+    eco_last(1, -1, 1'b1);
+
+    stop_engine();
+    check_counters();
+    check_eco_roads();
+  endtask
+
+  // BOTH LOW LAYERS
+  // At quorum 3 with bit 4: pattern 1 is at the quorum before its low
+  // layers and fires on the first, pattern 7 reaches it on the first low
+  // layer, pattern 0 on the second, and pattern 4 after both. The two low
+  // layers come in either order, 1 to 4 hits apart.
+  task automatic test_eco_both_low();
+    logic [7:0] first_layers[8] = '{8'h07, 8'h1C, 8'h00, 8'h00, 8'h20, 8'h00, 8'h00, 8'h0F};
+    logic [7:0] second_layers[8] = '{8'h00, 8'h03, 8'h00, 8'h00, 8'h03, 8'h00, 8'h00, 8'h00};
+
+    exact_latency = 1'b1;
+    load_eco_word(5, 6, 99, 'hC4, first_layers, second_layers);
+    set_eco_quorum('h13);
+    start_engine();
+
+    for (int gap = 0; gap < 4; gap++) begin
+      int low = gap % 2;
+      eco_layers(2, 4);
+      eco_hit(low, 1, 1'b1);
+      queue_gap(gap);
+      eco_hit(1 - low, -1, 1'b1);
+      eco_hit(low, 7);
+      queue_gap(gap);
+      eco_hit(1 - low, 0);
+      eco_last(5, 4);
+    end
+
+    stop_engine();
+    check_counters();
+    check_eco_roads();
+  endtask
+
+  // LOW LAYERS ONLY
+  // With only layers 0 and 1 a count is at most 2, so bit 4 changes
+  // nothing: quorum 1 fires on the first low layer, 2 on the second, and
+  // 3 never.
+  task automatic test_eco_low_only();
+    logic [7:0] first_layers[8] = '{8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h00};
+    logic [7:0] second_layers[8] = '{8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h01, 8'h00};
+
+    exact_latency = 1'b1;
+    load_eco_word(7, 0, 5, 'hC8, first_layers, second_layers);
+    set_eco_quorum('h11);
+    start_engine();
+
+    eco_hit(0, 0);
+    eco_hit(1, 6);
+    eco_hit(0, 2, 1'b1);
+    eco_last(1, 3, 1'b1);
+
+    set_eco_quorum('h12);
+    eco_hit(0);
+    eco_hit(1, 0);
+    eco_hit(0, 6, 1'b1);
+    eco_last(1, -1, 1'b1);
+    eco_hit(1, -1, 1'b1);
+    eco_hit(1);
+    queue_gap(2);
+    eco_hit(0, 0);
+    queue_gap(2);
+    eco_last(0, 6, 1'b1);
+
+    set_eco_quorum('h13);
+    eco_hit(0);
+    eco_hit(1);
+    eco_hit(0, -1, 1'b1);
+    eco_last(1, -1, 1'b1);
+
+    stop_engine();
+    check_counters();
+    check_eco_roads();
+  endtask
+
+  // QUORUM REACHED ON A LOW LAYER
+  // At quorum 4 with bit 4, pattern 0 reaches it on layer 1, pattern 3 on
+  // layer 4 with layer 0 already hit, and pattern 1 on layer 5 after layer 0.
+  // Pattern 2 reaches it on layers 2 to 5 alone and must not fire. At 8 and
+  // 7, pattern 3 reaches the quorum on its last layer.
+  task automatic test_eco_on_low();
+    logic [7:0] first_layers[8] = '{8'h1E, 8'h38, 8'hFC, 8'hFC, 8'h00, 8'h00, 8'h00, 8'h00};
+    logic [7:0] second_layers[8] = '{8'h00, 8'h01, 8'h00, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00};
+
+    exact_latency = 1'b1;
+    load_eco_word(4, 5, 64, 'hCC, first_layers, second_layers);
+    set_eco_quorum('h14);
+    start_engine();
+
+    for (int gap = 0; gap < 4; gap++) begin
+      eco_hit(0, -1, 1'b1);
+      eco_layers(2, 3);
+      eco_hit(4, 3);
+      queue_gap(gap);
+      eco_hit(1, 0);
+      eco_last(5, 1);
+    end
+
+    set_eco_quorum('h18);
+    eco_layers(2, 7);
+    eco_hit(0, -1, 1'b1);
+    eco_last(1, 3, 1'b1);
+    eco_hit(1, -1, 1'b1);
+    eco_layers(2, 7);
+    eco_last(0, 3, 1'b1);
+
+    set_eco_quorum('h17);
+    eco_layers(2, 7);
+    eco_hit(1, 3, 1'b1);
+    eco_last(0, -1, 1'b1);
+    eco_hit(0, -1, 1'b1);
+    eco_layers(2, 6);
+    eco_hit(7, 3);
+    eco_last(1, -1, 1'b1);
+
+    stop_engine();
+    check_counters();
+    check_eco_roads();
+  endtask
+
+  // QUORUM WRITTEN IN MID-EVENT UNDER THE ECO RULE
+  // Pattern 2 takes every layer. Each write lands in a gap of an open event,
+  // with the event before it still open, and applies from the next event.
+  // Taken at once, the write of 0x15 would fire the pattern a second time on
+  // layer 0, 0x05 would fire it on layer 6, and 0x13 on layer 0.
+  task automatic write_eco_quorum_midevent(int value);
+    wait_hits_sent();
+    wait_cycles(10);
+    set_eco_quorum(value);
+  endtask
+
+  task automatic test_eco_midevent();
+    logic [7:0] first_layers[8] = '{8'h00, 8'h00, 8'hFF, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+    logic [7:0] second_layers[8] = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+
+    watchdog_edges = 12000;
+    load_eco_word(1, 2, 51, 'hD0, first_layers, second_layers);
+    set_eco_quorum(5);
+    start_engine();
+
+    // Bit 4 set after a fire at quorum 5
+    eco_layers(2, 5);
+    eco_hit(6, 2);
+    write_eco_quorum_midevent('h15);
+    eco_hit(0);
+    eco_hit(7, -1, 1'b0, 1'b1);
+
+    eco_layers(2, 6);
+    eco_hit(0, 2);
+    eco_hit(1);
+    eco_hit(7, -1, 1'b0, 1'b1);
+
+    // Bit 4 cleared before the pattern reaches the quorum
+    eco_layers(2, 5);
+    write_eco_quorum_midevent(5);
+    eco_hit(6);
+    eco_hit(0, 2);
+    eco_hit(7, -1, 1'b0, 1'b1);
+
+    eco_layers(2, 5);
+    eco_hit(6, 2);
+    eco_hit(0);
+    eco_last(7);
+
+    // Quorum lowered from 7 to 3 with bit 4, five layers hit
+    set_eco_quorum('h17);
+    eco_layers(2, 6);
+    write_eco_quorum_midevent('h13);
+    eco_hit(0);
+    eco_hit(7, 2);
+    eco_hit(1, -1, 1'b0, 1'b1);
+
+    eco_hit(0);
+    eco_hit(1);
+    eco_hit(2, 2);
+    eco_last(3);
+
+    stop_engine();
+    check_counters();
+    check_eco_roads();
+  endtask
+
+  // QUORUM 0 AND 9 TO 15 WITH BIT 4
+  // Every bank holds patterns 0 and 7 of word 30 in slot 1 on all layers.
+  // No quorum here fires, although 0x10 would fire both patterns on their
+  // first low layer if the quorum had no lower limit. Bank 0 at 0x11 then
+  // shows that the same hits fire.
+  task automatic test_eco_quorum_zero();
+    int quorums[8] = '{'h10, 'h19, 'h1A, 'h1B, 'h1C, 'h1D, 'h1E, 'h1F};
+
+    for (int l = 0; l < LAYERS; l++)
+      for (int b = 0; b < BANKS; b++)
+        load_word(b, l, 'hD8, single_field(1, 8'h81, 30));
+    eco_bank = 0;
+    eco_slot = 1;
+    eco_word = 30;
+    eco_offset = 'hD8;
+    eco_events = 0;
+    expected_roads.delete();
+
+    for (int b = 0; b < BANKS; b++) begin
+      set_quorum(b, quorums[b]);
+      read_check(addr_quorum(b));
+    end
+    write_check(addr_quorum(0), 32'hFFFF_FFF0);
+    read_check(addr_quorum(0));
+    write_check(addr_quorum(1), 32'h0000_00E9);
+    read_check(addr_quorum(1));
+    write_check(addr_quorum(1), 32'h0000_0019);
+    start_engine();
+
+    eco_layers(0, 6);
+    eco_last(7);
+    eco_layers(2, 3);
+    eco_hit(1);
+    eco_last(0);
+
+    set_eco_quorum('h11);
+    eco_hit(2);
+    eco_hit(0, 0);
+    eco_layers(1, 6);
+    eco_last(7);
+    expected_roads.push_back(expected_roads[0]);
+    expected_roads[1].id = pattern_id(0, 1, 30, 7);
+
+    stop_engine();
+    check_counters();
+    check_eco_roads();
+  endtask
+
+  // RANDOM TRAFFIC UNDER THE ECO RULE
+  // As the random run, with bit 4 set: banks 0 to 3 in turn run at quorum
+  // 5, 4 and 3 while the others wait at 8, all with bit 4. Layers 0 and 1
+  // come at random distances from the hits that reach the quorum.
+  task automatic test_eco_random();
+    watchdog_edges = 20000;
+    predictable = 1'b0;
+    set_all_quorums('h18);
+    for (int l = 0; l < LAYERS; l++)
+      for (int o = 0; o < (l < 4 ? 2 : 1); o++)
+        for (int b = 0; b < BANKS; b++) begin
+          logic [127:0] value = '0;
+          for (int k = 0; k < SLOTS; k++)
+            if (random_below(16) < 14)
+              value[16 * k +: 16] = index_field(8'(next_random()), 7'(k + 8 * o));
+          load_word(b, l, 'hE0 + o, value);
+        end
+    start_engine();
+
+    for (int hot = 0; hot < 4; hot++) begin
+      for (int quorum = 5; quorum >= 3; quorum--) begin
+        set_quorum(hot, 'h10 + quorum);
+        for (int e = 0; e < 2 * quorum; e++) begin
+          int size = 4 + random_below(17);
+          for (int i = 0; i < size; i++) begin
+            int layer = random_below(LAYERS);
+            int offset = (layer < 4) ? 'hE0 + random_below(2) : 'hE0;
+            void'(queue_hit(16'(offset), layer, i == size - 1));
+          end
+          queue_gap(random_below(4));
+        end
+        wait_hits_sent();
+        wait_cycles(16);
+      end
+      set_quorum(hot, 'h18);
+      wait_events_finished();
+    end
+
+    stop_engine();
+    check_counters();
+    if (model.roads_sent == 0)
+      fail("eco random: no road was sent");
+    $display("eco_random: %0d roads fired, %0d sent, %0d dropped", model.roads_fired, model.roads_sent,
+             model.roads_dropped);
+  endtask
+
+  // QUORUM PASSED ON A LOW LAYER WITHOUT BIT 4
+  // Every slot of every bank holds pattern 0 of word 41 on layers 0 to 4.
+  // At quorum 2, then 3, without bit 4, layers 2 and up reach the quorum and
+  // each of the 64 patterns fires once there; the hits on layers 0 and 1
+  // that follow, in either order, pass the quorum and fire nothing more.
+  task automatic test_eco_past_quorum();
+    logic [127:0] value = '0;
+    int expected = 0;
+
+    for (int k = 0; k < SLOTS; k++)
+      value[16 * k +: 16] = index_field(8'h01, 7'(41));
+    for (int l = 0; l < 5; l++)
+      for (int b = 0; b < BANKS; b++)
+        load_word(b, l, 'hF2, value);
+
+    for (int quorum = 2; quorum <= 3; quorum++) begin
+      set_all_quorums(quorum);
+      if (quorum == 2)
+        start_engine();
+      for (int low = 0; low < 2; low++) begin
+        for (int l = 2; l <= quorum + 1; l++)
+          void'(queue_hit(16'('hF2), l, 1'b0));
+        void'(queue_hit(16'('hF2), low, 1'b0));
+        void'(queue_hit(16'('hF2), 1 - low, 1'b1));
+        queue_gap(200);
+        expected += BANKS * SLOTS;
+      end
+      wait_hits_sent();
+      wait_events_finished();
+    end
+
+    stop_engine();
+    check_counters();
+    if (model.roads_fired != expected || model.roads_sent != expected)
+      fail($sformatf("eco_past_quorum: %0d roads fired and %0d sent, expected %0d each",
+                     model.roads_fired, model.roads_sent, expected));
+  endtask
+
   // TESTS
   task automatic run_test();
     case (test_name)
@@ -2810,6 +3257,14 @@
       "close_slots": test_close_slots();
       "reset_stages": test_reset_stages();
       "quorum_midevent": test_quorum_midevent();
+      "eco_late_low": test_eco_late_low();
+      "eco_both_low": test_eco_both_low();
+      "eco_low_only": test_eco_low_only();
+      "eco_on_low": test_eco_on_low();
+      "eco_midevent": test_eco_midevent();
+      "eco_quorum_zero": test_eco_quorum_zero();
+      "eco_random": test_eco_random();
+      "eco_past_quorum": test_eco_past_quorum();
       "merge_rotation": test_merge_rotation();
       "merge_late_lower": test_merge_late_lower();
       "axi_reset_short": test_axi_reset_short();
diff -ru a/tb/pr_model.sv b/tb/pr_model.sv
--- a/tb/pr_model.sv
+++ b/tb/pr_model.sv
@@ -109,7 +109,7 @@
     bit run;
     int close_delay;
     int window_base[LAYERS];
-    int quorum[BANKS];             // as written and read back
+    int quorum[BANKS];             // bits [4:0] as written and read back
     int parity_errors[BANKS];
 
     // Input stage
@@ -117,7 +117,7 @@
     bit accepting;                 // run as taken up at the last boundary
     int delay_in_use;
 
-    // Quorum in use, taken from QUORUM by the first kept hit of each event
+    // Quorum in use with bit 4, taken from QUORUM by the first kept hit of each event
     int quorum_in_use[BANKS];
     bit event_started;
 
@@ -258,9 +258,25 @@
       end
     endfunction
 
+    // FIRING RULE
+    // With QUORUM bit 4 set a pattern also needs layer 0 or 1. It fires when
+    // its count reaches the quorum with one of them among its bits, or later,
+    // on its first hit on one of them.
+    function bit fires(int quorum_value, logic [7:0] previous, logic [7:0] updated, int layer);
+      int threshold = quorum_value & 'hF;
+      int count = count_ones(updated);
+
+      if (updated == previous || threshold < 1 || threshold > 8)
+        return 0;
+      if (!quorum_value[4])
+        return count == threshold;
+      if (count == threshold)
+        return updated[0] || updated[1];
+      return count > threshold && layer <= 1 && !(updated[0] && updated[1]);
+    endfunction
+
     function void lookup(int edge_number, int bank, int layer, int offset);
       logic [127:0] word = index[bank][layer][offset];
-      int threshold = quorum_in_use[bank];
 
       if (!index_loaded[bank][layer][offset])
         unloaded_lookups++;
@@ -280,8 +296,7 @@
             logic [7:0] previous = pattern_bits.exists(id) ? pattern_bits[id] : 8'h00;
             logic [7:0] updated = previous | (8'h01 << layer);
             pattern_bits[id] = updated;
-            if (updated != previous && threshold >= 1 && threshold <= 8
-                && count_ones(updated) == threshold)
+            if (fires(quorum_in_use[bank], previous, updated, layer))
               fire(edge_number, bank, id);
           end
         end
@@ -292,6 +307,8 @@
       pr_event current = current_event();
       pending_road road;
 
+      if (current.fired.exists(id))
+        $error("model fired %s twice in event %0d", pattern_name(id), current.number);
       current.fired[id] = edge_number;
       roads_fired++;
       road.event_number = current.number;
@@ -491,7 +508,7 @@
       else if (address >= 19'h00040 && address <= 19'h0005C)
         window_base[int'(address[4:2])] = int'(data[15:0]);
       else if (address[12] && address[7:0] == 8'h00)
-        quorum[int'(address[10:8])] = int'(data[3:0]);
+        quorum[int'(address[10:8])] = int'(data[4:0]);
       return OKAY;
     endfunction
 
