diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -85,13 +85,24 @@
 every run. It is never reset, keeps answering through ``rst_n`` and drives ``fl_idle`` high only
 when it owes nothing.
 
-A run can also make the flash model send beats for ids with nothing outstanding, which the engine
-must drop and count. Such a beat is offered only in a cycle in which ``fl_rsp_ready`` is high, so
-it is taken at the next edge, and its id is drawn then, away from every id that the model owes
-and from the request on the port. The engine takes a beat for an id whose match still waits for its
-flash request as the response to that request, although the request is not outstanding yet. So
-beats for idle ids are sent only while no match can be waiting: with no operation in flight, or
-with traffic that sends no flash request at all.
+A run can also make the flash model send stray beats, for ids with no request outstanding, which
+the engine must drop and count. A stray carries random data, length and ``fl_rsp_last``. Its id
+is drawn when the beat is first offered, half the time among ids 0 to 15, where the live ids sit
+because the free list hands out the lowest free id. The id is never one that the model owes, nor
+that of a request which the next edge transfers, and while the stray is offered the model holds
+back any request of its id with ``fl_req_ready`` low. So a stray can meet an id whose match waits
+anywhere in the engine, also as a request held on the port, and it can be offered at any time,
+also while ``fl_rsp_ready`` is low.
+
+Some runs hold flash requests back, with ``fl_req_ready`` low at random and in bursts of up to 60
+cycles. Three placements of strays next to a request are also made on purpose. The first is a stray
+for the id in the cycle of the request's transfer, which the engine must drop because the request is
+outstanding only from the next cycle, and beat 0 follows in that next cycle. The second is a stray
+for the id on the port in the cycle just before the transfer, and the third a stray for an id in the
+cycle after its last beat was taken. Beat 0 of every other response comes 24 cycles or more after
+the transfer. The model counts the beats that the engine must drop since the last core reset, which
+are the strays and the beats of requests sent before the reset, and the checks of FLASH_DROPPED in
+the runs that send strays under traffic compare the bench's sum with that count.
 
 Keys with a chosen bucket and fingerprint are built rather than searched for. Every step of the
 hash is a bijection except the final xor-rotate, which is two to one, so a target hash of even
@@ -109,14 +120,15 @@
   ``fl_req_valid`` and ``fl_rsp_ready`` are low. ``key_ready`` stays low for 256 cycles after the
   reset (the table clear) and throughout BIST mode.
 - The engine sends at most one flash request per id, and none after a core reset until
-  ``fl_idle`` has been high.
+  ``fl_idle`` has been high. ``key_ready`` also stays low until then.
 - An AHB ERROR takes two cycles, ``ahb_hreadyout`` is high during ``hresetn``, and no transfer
   waits more than 400 ``hclk`` cycles.
 - No control output or valid payload is unknown once reset has acted.
 - The design's own assertions are checked from the eighth ``clk`` edge after the first release
   of a core reset that the bench has driven. Before that the design's state is undefined, which
   matters in ``reset_both``.
-- A watchdog ends a run after 40,000 cycles (60,000 for the workload, cases and BIST runs).
+- A watchdog ends a run after 40,000 cycles for each of its tests (60,000 for the workload, cases
+  and BIST tests).
 
 A run prints ``BENCH PASS`` as its last line only when every check passed, and a line starting
 with ``BENCH FAIL`` for each of the first 25 failures.
@@ -145,16 +157,41 @@
 ``counter_sums``        chained after ``ecc`` in the same run, from its own reset. Read-path
                         errors in 32 full buckets, a single-bit error in 8 of them and a
                         double-bit error in 8 more. Four rounds of 500 gets in random order, of
-                        stored keys in the buckets with a double-bit error and of absent keys
-                        that probe two of the buckets, with 1 to 3 beats for idle ids every 5
-                        to 80 cycles. No get sends a flash request. A random counter is read
-                        every few ``hclk`` cycles, and its sum may never exceed the events so
-                        far. After each round the sums must equal the events exactly.
+                        stored keys in the clean buckets, which hit, of stored keys in the
+                        buckets with a double-bit error and of absent keys that probe two of the
+                        buckets, with 1 to 3 stray beats every 5 to 80 cycles. From the second
+                        round on, ``fl_req_ready`` is low in 20% or 50% of the cycles, with
+                        bursts in two rounds, and strays in a transfer cycle, just before a
+                        transfer and just after a last beat are mixed in (about 600 strays in
+                        all). A random counter is read every few ``hclk``
+                        cycles, and its sum may never exceed the events so far. After each
+                        round the three sums must equal the events exactly.
 ``collisions``          groups of keys with one bucket and fingerprint: one-beat keys, 40-byte
                         keys that differ only in their last beat, one prefix at five lengths,
                         and a pair split across both buckets. Verify must resume at the next
                         slot. One entry gets a flash copy that differs from its key. Flash
                         latency varies by up to 16 cycles to shuffle the responses.
+``flash_waiting``       chained after ``collisions`` in the same run, from its own reset. With
+                        ``fl_req_ready`` held low, 1 to 12 gets of stored keys in bank 0 take
+                        ids 0 upwards, and once their matches have settled a stray comes for
+                        the newest id. The request of id 0 must be on the port. By the queue
+                        sizes of the specification the stray meets a request on the port (1
+                        get), in the port's skid entry or the flash request queue (2 to 6), in
+                        the verify request register (7), a match in bank 0's verify queue (8 to
+                        11) or one that probes again behind the full queue (12). Then 32 gets,
+                        8 in each bank, with a stray for every id, and the same for the 17 keys
+                        of a full bucket pair, one of them in the stash, behind 8 more gets. No
+                        request may be taken while ``fl_req_ready`` is low, every get must hit
+                        once the requests flow, and FLASH_DROPPED must count every stray.
+``flash_edges``         chained after ``flash_waiting``. 24 stored keys of 1 to 16 beats are
+                        read one at a time, three times. First a stray for the id comes in the
+                        cycle of each request's transfer and beat 0 in the next cycle. Then a
+                        stray for the id on the port comes in the cycle before the transfer,
+                        another in it and beat 0 after it. Last, a stray for the id comes in
+                        the cycle after its last beat. Each placement must happen for every
+                        get, every get must hit and FLASH_DROPPED must read 24, 72 and 96 after
+                        the three passes. Then 300 gets under traffic, with the three
+                        placements at random, requests held back and random strays.
 ``kick``                a chain of three kicks (slots 0, 1 and 2 of three full buckets), the
                         chain ordering case (a get behind a slow update on its bucket while a
                         younger put's chain evicts its key from that bucket), then a bucket pair
@@ -245,12 +282,26 @@
                         and a valid STATUS. A key offered at the release is taken only after the
                         table clear and misses. The table is empty, the old beats reach no new
                         operation, and the FLASH_DROPPED reads after the reset add up to them.
+``flash_reset``         chained after ``reset_core`` in the same run, from its own reset. Six
+                        core resets with nothing owed, each with a stray offered in the cycle
+                        in which ``rst_n`` rises or in the next. ``fl_rsp_ready`` must rise at
+                        the fourth ``clk`` edge after ``rst_n`` rises, the stray must be taken at
+                        the edge after that, and FLASH_DROPPED must read 1. Then a reset in
+                        mid-traffic while a slow back-end owes about 40 responses, some of them
+                        partly sent, with three strays offered during the reset, one in the
+                        first cycle after it and 20 more over the next 380 cycles, which keep
+                        ``fl_idle`` low past the table clear. The flash model offers nothing
+                        from just before ``rst_n`` falls until the fifth cycle of the reset, so
+                        every beat taken comes after the reset has acted. FLASH_DROPPED must
+                        count the old beats and the strays exactly. Last, gets of long keys
+                        that reuse the ids of the cut responses, and traffic with strays, must
+                        all hit.
 ``reset_ahb``           ``hresetn`` alone for 2 cycles: while idle, in the address phase and in
                         each data-phase cycle of a core register read, and during a write, with
                         core traffic running. A STATUS read starts in the first cycle after each
                         reset and must complete with the right value, then ID. FLASH_DROPPED
-                        holds 17 dropped beats before each reset (the traffic pauses while they
-                        arrive). After a cut read the next read must return 0 if the cut read
+                        holds 17 stray beats before each reset, sent while the traffic runs.
+                        After a cut read the next read must return 0 if the cut read
                         completed, and otherwise 17 (not sampled) or 0 (sampled and lost).
 ``reset_both``          random inputs with no reset (and a random start state), then both resets
                         at their minimum lengths, a random phase apart, then ID reads in the
diff -ruN a/tb/hix_tb.sv b/tb/hix_tb.sv
--- a/tb/hix_tb.sv
+++ b/tb/hix_tb.sv
@@ -15,7 +15,8 @@
   localparam int CASE_LINES = 17 * 1024 + 1;
   localparam int MARCH_MACROS = 8 * BANKS + 4;
   localparam real HCLK_QUARTER = 0.625;
-  localparam logic [31:0] RELEASE_ID = 32'h4849_5802;
+  localparam logic [31:0] RELEASE_ID = 32'h4849_5803;
+  localparam int READY_AFTER_RELEASE = 4;
 
   // AHB transfer outcome, as hix_tb_ahb reports it
   localparam int AHB_OKAY = 0;
@@ -172,6 +173,11 @@
   int reset_low_edges = 0;
   longint since_release = -1;
   longint release_edge = -1;
+  longint ready_edge = -1;
+  longint rise_edge = -1;
+  bit rst_n_high = 0;
+  longint idle_edge = -1;
+  longint strays_on_port = 0;
   bit random_inputs = 0;
 
   // key driver
@@ -211,6 +217,9 @@
     forever begin
       @(posedge clk);
       edge_count++;
+      if (rst_n === 1'b1 && !rst_n_high)
+        rise_edge = edge_count;
+      rst_n_high = (rst_n === 1'b1);
       #(quarter);
       drive_cycle();
       #(2.0 * quarter);
@@ -241,6 +250,11 @@
     key_faddr = random_faddr();
   endfunction
 
+  int hold_left = 0;
+  int tight_id = -1;
+  bit stray_in_transfer = 0;
+  bit offer_ready = 0;
+
   function automatic void drive_cycle();
     if (random_inputs) begin
       drive_key_idle();
@@ -286,9 +300,32 @@
     res_ready = ($urandom_range(99) < res_ready_pct);
 
     // flash back-end
-    fl_req_ready = checking && ($urandom_range(99) < flash.request_ready_pct);
-    flash.port_ready = (fl_rsp_ready === 1'b1);
-    flash.port_request_id = (fl_req_valid === 1'b1) ? int'(fl_req_id) : -1;
+    if (hold_left > 0)
+      hold_left--;
+    else if (flash.hold_pct > 0 && $urandom_range(99) < flash.hold_pct)
+      hold_left = $urandom_range(flash.hold_max, 1);
+    fl_req_ready = checking && hold_left == 0 && ($urandom_range(99) < flash.request_ready_pct);
+    stray_in_transfer = 0;
+    offer_ready = checking && !flash.paused && !flash.beat_valid && fl_rsp_ready === 1'b1;
+
+    // A stray beat for the id on the port while the request is held, then the transfer in the next
+    // cycle with another stray in it. The transfer goes ahead also where no beat can be offered.
+    if (tight_id >= 0) begin
+      fl_req_ready = 1'b1;
+      stray_in_transfer = fl_req_valid === 1'b1 && int'(fl_req_id) == tight_id && offer_ready;
+      tight_id = -1;
+    end else if (fl_req_valid === 1'b1 && offer_ready && $urandom_range(99) < flash.tight_pct) begin
+      fl_req_ready = 1'b0;
+      flash.inject_stray(fl_req_id, edge_count + 1);
+      tight_id = int'(fl_req_id);
+    end
+
+    if (fl_req_valid === 1'b1 && flash.holds_back(fl_req_id))
+      fl_req_ready = 1'b0;
+    flash.port_request_id = (fl_req_valid === 1'b1 && fl_req_ready) ? int'(fl_req_id) : -1;
+    if (fl_req_valid === 1'b1 && fl_req_ready && offer_ready &&
+        (stray_in_transfer || $urandom_range(99) < flash.transfer_pct))
+      flash.transfer_stray(edge_count + 1, fl_req_id, fl_req_faddr);
     flash.choose(edge_count);
     fl_rsp_valid = flash.beat_valid;
     if (flash.beat_valid) begin
@@ -333,7 +370,7 @@
       // reset acts, so the flash model counts a response as stale from this edge on.
       if (reset_low_edges == RESET_SETTLE) begin
         board.flush();
-        flash.reset_edge = next_edge;
+        flash.core_reset(next_edge);
         if (checking)
           flash.idle_needed = 1;
         checking = 1;
@@ -344,6 +381,8 @@
         release_edge = next_edge;
         flash.reset_release_edge = release_edge;
         since_release = 0;
+        ready_edge = -1;
+        idle_edge = -1;
       end else if (since_release >= 0) begin
         since_release++;
       end
@@ -397,7 +436,8 @@
       if (fl_req_valid === 1'b1 && fl_req_ready)
         $display("%0d flash request id %0d faddr %h", next_edge, fl_req_id, fl_req_faddr);
       if (fl_rsp_valid && fl_rsp_ready === 1'b1)
-        $display("%0d flash beat id %0d len %0d last %b", next_edge, fl_rsp_id, fl_rsp_len, fl_rsp_last);
+        $display("%0d flash beat id %0d len %0d last %b%s", next_edge, fl_rsp_id, fl_rsp_len, fl_rsp_last,
+                 flash.responses[flash.beat_slot].spurious ? " stray" : "");
     end
 
     // key beat
@@ -426,12 +466,23 @@
       board.result(res_tag, res_status, res_faddr, next_edge);
 
     // flash back-end
-    if (fl_req_valid === 1'b1 && fl_req_ready)
+    if (fl_req_valid === 1'b1 && fl_req_ready && flash.transfer_edge != next_edge)
       flash.request(next_edge, fl_req_id, fl_req_faddr);
-    if (fl_rsp_valid && fl_rsp_ready === 1'b1)
+    if (fl_rsp_valid && fl_rsp_ready === 1'b1) begin
+      if (flash.responses[flash.beat_slot].spurious && fl_req_valid === 1'b1 && !fl_req_ready && fl_req_id == fl_rsp_id)
+        strays_on_port++;
       flash.beat_taken(next_edge);
+    end
     if (flash.idle_needed && rst_n === 1'b1 && fl_idle)
       flash.idle_needed = 0;
+
+    // fl_rsp_ready and key_ready after the release
+    if (since_release >= 0 && ready_edge < 0 && fl_rsp_ready === 1'b1)
+      ready_edge = next_edge;
+    if (since_release >= 0 && idle_edge < 0 && fl_idle)
+      idle_edge = next_edge;
+    if (since_release >= 0 && idle_edge < 0 && key_ready === 1'b1)
+      fail($sformatf("key_ready high %0d cycles after the core reset, before fl_idle was high", since_release));
   endfunction
 
   // small helpers
@@ -723,14 +774,10 @@
   endtask
 
   // key pools
-  bit mix_hold = 0;
-
   task automatic random_mix(ref key_t pool [$], input int count, input int get_pct, input int put_pct);
     int draw;
     operation op;
     for (int n = 0; n < count; n++) begin
-      while (mix_hold)
-        @(posedge clk);
       throttle(6);
       draw = $urandom_range(99);
       if (draw < get_pct)
@@ -2004,9 +2051,10 @@
   endfunction
 
   // A search whose events the bench can count: the get of a key stored in bucket first (second = -1),
-  // or of an absent key that probes bucket first and then second. None of them sends a flash request,
-  // so beats for idle ids can come at any time. We keep hits out because the engine may take such a
-  // beat as the response to a flash request that it has not sent yet.
+  // or of an absent key that probes bucket first and then second. Gets of keys stored in clean
+  // buckets hit and send flash requests. A match that finds its verify queue full probes again, which
+  // would count twice in a bucket with an error, so the other stored keys are read only behind a
+  // double-bit error, where the search ends at the first response.
   typedef struct {
     key_t key;
     int first;
@@ -2017,7 +2065,7 @@
                                            ref search_t searches [$]);
     search_t search;
     foreach (buckets[b])
-      if (kind[b] == UNCORRECTABLE)
+      if (kind[b] != CORRECTED)
         for (int s = 0; s < SLOTS; s++) begin
           search.key = keys[SLOTS * b + s];
           search.first = b;
@@ -2057,9 +2105,38 @@
     endcase
   endfunction
 
-  // Searches in random order, with dropped beats at random times, while the three counters are read
-  // at random times. No read may run ahead of the events, and once everything has settled the
-  // values read add up to the events exactly.
+  // flash behaviour of each round of counter_sums: requests held back, a stray beat for the id in
+  // the transfer cycle, one for the id on the port just before its transfer, and one just after a
+  // last beat
+  task automatic flash_round(int round);
+    flash.request_ready_pct = (round == 0) ? 100 : (round == 2) ? 50 : 80;
+    flash.hold_pct = (round == 1 || round == 3) ? 2 : 0;
+    flash.hold_max = 60;
+    flash.transfer_pct = (round == 1 || round == 3) ? 20 : 0;
+    flash.tight_pct = (round >= 2) ? 20 : 0;
+    flash.echo_pct = (round >= 1) ? 20 : 0;
+    flash.jitter = (round == 3) ? 16 : 0;
+  endtask
+
+  task automatic flash_plain();
+    flash.request_ready_pct = 100;
+    flash.hold_pct = 0;
+    flash.transfer_pct = 0;
+    flash.tight_pct = 0;
+    flash.echo_pct = 0;
+    flash.jitter = 0;
+  endtask
+
+  function automatic string stray_figures();
+    return $sformatf("%0d strays, %0d on a held request, %0d before their id's request, %0d in the transfer cycle, %0d just after a last beat, %0d beats 0 in the cycle after the transfer",
+                     flash.strays_taken, strays_on_port, flash.strays_before_request, flash.transfer_strays,
+                     flash.echoes_next_cycle, flash.prompt_beats);
+  endfunction
+
+  // Searches in random order, hits among them, with stray beats at random times and flash requests
+  // held back in most rounds, while the three counters are read at random times. No read may run
+  // ahead of the events, and once everything has settled the values read add up to the events
+  // exactly.
   task automatic test_counter_sums();
     logic [10:0] buckets [$];
     key_t keys [$];
@@ -2078,6 +2155,7 @@
     reads = 0;
     for (int round = 0; round < 4; round++) begin
       stop = 0;
+      flash_round(round);
       fork
         begin
           for (int n = 0; n < 500; n++) begin
@@ -2092,7 +2170,6 @@
           edges($urandom_range(5, 80));
           count = 1 + $urandom_range(2);
           flash.inject_spurious(count, edge_count);
-          expected_dropped += count;
         end
         while (!stop) begin
           int counter;
@@ -2101,6 +2178,7 @@
           hclk_edges($urandom_range(8));
           counter = $urandom_range(2);
           read_counter(counter, value, result);
+          expected_dropped = int'(flash.dropped_since_reset);
           reads++;
           if (result != AHB_OKAY)
             fail($sformatf("%s read under traffic: response %0d", counter_name(counter), result));
@@ -2111,9 +2189,12 @@
       join
       while (flash.spurious_owed() > 0)
         @(posedge clk);
+      expected_dropped = int'(flash.dropped_since_reset);
       check_ecc_counters($sformatf("round %0d, %0d reads so far", round, reads));
       expect_counter(DROPPED, expected_dropped, $sformatf("round %0d", round));
+      $display("round %0d: %s", round, stray_figures());
     end
+    flash_plain();
     sram_model_pkg::clear_read_errors();
   endtask
 
@@ -2202,6 +2283,355 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // stray beats for ids whose match waits
+
+  // keys stored one to a fresh bucket of the bank, each with a fingerprint of its own
+  function automatic void bank_keys(ref key_t keys [$], input int bank, input int count, input int max_beats);
+    logic [10:0] index;
+    int len;
+    repeat (count) begin
+      do
+        index = {9'($urandom()), 2'(bank)};
+      while (maker.index_used[index]);
+      maker.index_used[index] = 1;
+      len = 16 * $urandom_range(max_beats - 1) + $urandom_range(16, 8);
+      if (len > 255)
+        len = 255;
+      keys.push_back(maker.key_at(index, maker.fp_to_fresh(index), len));
+    end
+  endfunction
+
+  // stray beats, each taken before the next is offered
+  task automatic send_strays(int ids [$]);
+    foreach (ids[i]) begin
+      flash.inject_stray(6'(ids[i]), edge_count + 1);
+      while (flash.spurious_owed() > 0)
+        @(posedge clk);
+      expected_dropped++;
+    end
+  endtask
+
+  // With flash requests held back, gets of the keys take ids 0 upwards. Once their matches have
+  // settled, a stray beat comes for each id of stray_ids. The request of id 0 must then be on the
+  // port, which shows that the ids were handed out as planned. Every get must hit once the requests
+  // flow, and FLASH_DROPPED must count the strays.
+  task automatic held_gets(key_t keys [$], int stray_ids [$], string where);
+    operation ops [$];
+    int hits;
+
+    drain(6000);
+    edges(4);
+    flash.request_ready_pct = 0;
+    foreach (keys[i])
+      ops.push_back(get(keys[i]));
+    settle(80);
+    @(posedge clk);
+    #(quarter);
+    if (fl_req_valid !== 1'b1 || fl_req_id !== 6'd0)
+      fail($sformatf("%s: flash request of id 0 not on the port with requests held: valid %b id %0d", where,
+                     fl_req_valid, fl_req_id));
+    send_strays(stray_ids);
+    edges(4);
+    flash.request_ready_pct = 100;
+    drain(6000);
+    hits = 0;
+    foreach (ops[i])
+      hits += (ops[i].done && ops[i].status == RES_HIT);
+    $display("%s: %0d of %0d gets hit", where, hits, ops.size());
+    expect_counter(DROPPED, expected_dropped, where);
+  endtask
+
+  // a full bucket pair and one more key, which a chain pushes into the stash
+  task automatic fill_pair(ref key_t crowd [$]);
+    logic [10:0] home;
+    logic [10:0] away;
+    logic [10:0] offset;
+    operation op;
+
+    home = maker.fresh_index();
+    do
+      offset = 11'($urandom());
+    while (offset == 0 || maker.index_used[home ^ offset]);
+    away = home ^ offset;
+    maker.index_used[away] = 1;
+    for (int i = 0; i < 2 * SLOTS + 1; i++) begin
+      crowd.push_back(maker.key_at((i % 2 == 0) ? home : away, fp_for_offset(offset, 5'(i)), 16));
+      op = put(crowd[i]);
+    end
+    drain(6000);
+    ahb_expect(REG_STASH, 32'hffff_ffff, 1);
+  endtask
+
+  task automatic test_flash_waiting();
+    key_t keys [$];
+    key_t queued [$];
+    key_t crowd [$];
+    key_t front [$];
+    int ids [$];
+    operation op;
+
+    start_traffic(0, 100, 100, 0);
+    bank_keys(keys, 0, 12, 1);
+    for (int bank = 0; bank < BANKS; bank++)
+      bank_keys(queued, bank, 2 * VERIFY_QUEUE, 4);
+    foreach (keys[i])
+      op = put(keys[i]);
+    foreach (queued[i])
+      op = put(queued[i]);
+    drain(6000);
+
+    // one request on the port, then more behind it, with a stray beat for the newest
+    for (int count = 1; count <= keys.size(); count++) begin
+      front = keys[0:count - 1];
+      ids = '{count - 1};
+      held_gets(front, ids, $sformatf("%0d gets held, a stray for id %0d", count, count - 1));
+    end
+
+    // every bank's verify queue full and matches probing again, a stray for every id
+    ids.delete();
+    foreach (queued[i])
+      ids.push_back(i);
+    ids.shuffle();
+    held_gets(queued, ids, "32 gets held in four banks");
+
+    // a stash match behind a full front
+    fill_pair(crowd);
+    front = keys[0:7];
+    foreach (crowd[i])
+      front.push_back(crowd[i]);
+    ids.delete();
+    foreach (front[i])
+      ids.push_back(i);
+    held_gets(front, ids, "stash and bank matches held");
+    $display("flash_waiting: %s", stray_figures());
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
+  // stray beats next to a request's transfer and its last beat
+
+  // gets one at a time, so that each request has the port to itself
+  task automatic serial_gets(key_t keys [$]);
+    operation op;
+    foreach (keys[i]) begin
+      op = get(keys[i]);
+      wait_done(op, 2000);
+      expect_status(op, RES_HIT);
+    end
+    edges(10);
+  endtask
+
+  task automatic test_flash_edges();
+    key_t keys [$];
+    operation op;
+    longint transfer_before;
+    longint prompt_before;
+    longint echo_before;
+    longint port_before;
+    longint count;
+
+    start_traffic(0, 100, 100, 0);
+    for (int bank = 0; bank < BANKS; bank++)
+      bank_keys(keys, bank, 6, 16);
+    foreach (keys[i])
+      op = put(keys[i]);
+    drain(6000);
+    count = keys.size();
+
+    // a stray for the id in the cycle of the transfer, beat 0 in the next
+    $display("flash_edges: a stray in each transfer cycle");
+    transfer_before = flash.transfer_strays;
+    prompt_before = flash.prompt_beats;
+    flash.transfer_pct = 100;
+    serial_gets(keys);
+    flash.transfer_pct = 0;
+    if (flash.transfer_strays - transfer_before != count || flash.prompt_beats - prompt_before != count)
+      fail($sformatf("%0d of %0d requests met a stray in their transfer cycle and %0d beat 0 in the next",
+                     flash.transfer_strays - transfer_before, count, flash.prompt_beats - prompt_before));
+    expect_counter(DROPPED, count, "strays in the transfer cycle");
+
+    // a stray for the id on the port, then the transfer with another stray in it
+    $display("flash_edges: a stray before and in each transfer cycle");
+    transfer_before = flash.transfer_strays;
+    prompt_before = flash.prompt_beats;
+    port_before = strays_on_port;
+    flash.tight_pct = 100;
+    serial_gets(keys);
+    flash.tight_pct = 0;
+    if (strays_on_port - port_before != count || flash.transfer_strays - transfer_before != count ||
+        flash.prompt_beats - prompt_before != count)
+      fail($sformatf("%0d of %0d requests met a stray just before their transfer, %0d one in it and %0d beat 0 after it",
+                     strays_on_port - port_before, count, flash.transfer_strays - transfer_before,
+                     flash.prompt_beats - prompt_before));
+    expect_counter(DROPPED, 3 * count, "strays just before and in the transfer cycle");
+
+    // a stray for the id in the cycle after its last beat
+    $display("flash_edges: a stray after each last beat");
+    echo_before = flash.echoes_next_cycle;
+    flash.echo_pct = 100;
+    serial_gets(keys);
+    flash.echo_pct = 0;
+    while (flash.spurious_owed() > 0)
+      @(posedge clk);
+    if (flash.echoes_next_cycle - echo_before != count)
+      fail($sformatf("%0d of %0d responses met a stray in the cycle after their last beat",
+                     flash.echoes_next_cycle - echo_before, count));
+    expect_counter(DROPPED, 4 * count, "strays just after the last beat");
+
+    // all three at random under traffic, with requests held back and random strays
+    $display("flash_edges: under traffic");
+    flash.transfer_pct = 30;
+    flash.tight_pct = 30;
+    flash.echo_pct = 30;
+    flash.hold_pct = 3;
+    flash.hold_max = 40;
+    flash.request_ready_pct = 70;
+    for (int n = 0; n < 300; n++) begin
+      throttle(4);
+      op = get(keys[$urandom_range(keys.size() - 1)]);
+      if (n % 10 == 0)
+        flash.inject_spurious(1 + $urandom_range(2), edge_count);
+    end
+    drain(8000);
+    while (flash.spurious_owed() > 0)
+      @(posedge clk);
+    flash_plain();
+    expect_counter(DROPPED, flash.dropped_since_reset, "strays under traffic");
+    $display("flash_edges: %s", stray_figures());
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
+  // stray and stale beats around a core reset
+
+  // rst_n low at a random phase, with the flash model offering nothing from just before the fall
+  // until the engine's reset has acted, so that every beat taken is unambiguously after the reset
+  task automatic quiet_reset();
+    flash.paused = 1;
+    while (flash.beat_valid)
+      @(posedge clk);
+    edges(2);
+    fork
+      core_reset_random_phase(RESET_CYCLES);
+      begin
+        wait (reset_low_edges >= RESET_SETTLE);
+        flash.paused = 0;
+      end
+    join
+    clear_counter_sums();
+  endtask
+
+  // ready_edge is the first edge that takes a beat, and the ready rose at the edge before it
+  task automatic check_ready_rise(string where);
+    if (ready_edge - rise_edge != READY_AFTER_RELEASE)
+      fail($sformatf("%s: fl_rsp_ready rose at clk edge %0d after rst_n rose, expected edge %0d", where,
+                     ready_edge - rise_edge, READY_AFTER_RELEASE));
+  endtask
+
+  task automatic test_flash_reset();
+    key_t long_keys [$];
+    key_t pool [$];
+    operation op;
+    int rises [$];
+    longint owed_beats;
+    int cut;
+
+    start_traffic(5, 100, 100, 0);
+
+    // a stray offered in the cycle in which rst_n rises, or in the next, is taken once fl_rsp_ready rises
+    for (int n = 0; n < 6; n++) begin
+      fork
+        quiet_reset();
+        begin
+          @(posedge rst_n);
+          if (n % 2 == 1)
+            @(posedge clk);
+          flash.inject_stray(6'($urandom()), edge_count + 1);
+        end
+      join
+      while (flash.spurious_owed() > 0)
+        @(posedge clk);
+      rises.push_back(int'(ready_edge - rise_edge));
+      if (trace_ports)
+        $display("rst_n high at edge %0d, stray taken at edge %0d", rise_edge, flash.last_stray_edge);
+      check_ready_rise($sformatf("reset %0d", n));
+      wait_engine_ready(2000);
+      expect_counter(DROPPED, 1, $sformatf("stray at reset %0d", n));
+    end
+    $display("fl_rsp_ready after the release, in clk edges: %p", rises);
+
+    // responses owed at a reset, some cut short, strays during and after it, fl_idle held low
+    maker.random_pool(long_keys, 8, 200, 255);
+    maker.random_pool(pool, 24, 1, 40);
+    foreach (long_keys[i])
+      op = put(long_keys[i]);
+    foreach (pool[i])
+      op = put(pool[i]);
+    drain(6000);
+    flash.latency = 40;
+    flash.beat_pct = 30;
+    flash.request_ready_pct = 80;
+    foreach (long_keys[i])
+      op = get(long_keys[i]);
+    for (int n = 0; n < 40; n++) begin
+      throttle(4);
+      op = get(pool[$urandom_range(pool.size() - 1)]);
+      if (n % 4 == 0)
+        flash.inject_spurious(1, edge_count);
+    end
+    edges(60);
+    owed_beats = 0;
+    cut = 0;
+    foreach (flash.responses[i]) begin
+      owed_beats += flash.responses[i].beats - flash.responses[i].next_beat;
+      cut += (flash.responses[i].next_beat > 0);
+    end
+    $display("core reset with %0d responses and %0d beats owed, %0d responses partly sent", flash.outstanding(),
+             owed_beats, cut);
+    if (cut == 0)
+      fail("no response partly sent at the core reset");
+    fork
+      quiet_reset();
+      begin
+        wait (reset_low_edges >= RESET_SETTLE);
+        flash.inject_spurious(3, edge_count);
+        @(posedge rst_n);
+        flash.inject_spurious(1, edge_count);
+        // strays for 380 cycles keep fl_idle low past the table clear
+        for (int n = 0; n < 20; n++)
+          flash.inject_spurious(1, edge_count + 20 * n);
+      end
+    join
+    flash.beat_pct = 100;
+    flash.latency = 24;
+    flash_plain();
+    wait_engine_ready(4000);
+    $display("fl_idle first high %0d cycles after the release, key_ready %0d", idle_edge - release_edge,
+             edge_count - release_edge);
+    if (idle_edge - release_edge < 360)
+      fail($sformatf("fl_idle high %0d cycles after the release, before the strays ended", idle_edge - release_edge));
+    expect_counter(DROPPED, flash.dropped_since_reset, "stale and stray beats after the reset");
+
+    // gets of long keys on the ids of the cut responses
+    foreach (long_keys[i])
+      op = put(long_keys[i]);
+    drain(6000);
+    foreach (long_keys[i])
+      op = get(long_keys[i]);
+    drain(6000);
+    foreach (pool[i])
+      op = put(pool[i]);
+    for (int n = 0; n < 200; n++) begin
+      throttle(4);
+      op = get(pool[$urandom_range(pool.size() - 1)]);
+      if (n % 8 == 0)
+        flash.inject_spurious(1, edge_count);
+    end
+    drain(6000);
+    while (flash.spurious_owed() > 0)
+      @(posedge clk);
+    expect_counter(DROPPED, flash.dropped_since_reset, "end of the run");
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // core reset in mid-traffic
 
   task automatic test_reset_core();
@@ -2346,17 +2776,11 @@
       fail($sformatf("%s: ID read after it: response %0d data %h", where, status[1], rdata[1]));
   endtask
 
-  // Beats for idle ids, all taken and counted before it returns. The traffic of random_mix pauses
-  // until no operation is in flight, since the engine may take such a beat as the response to a
-  // flash request that it has not sent yet.
+  // stray beats, all taken and counted before it returns, while the traffic runs on
   task automatic load_dropped(int count);
-    mix_hold = 1;
-    while (!traffic_idle())
-      @(posedge clk);
     flash.inject_spurious(count, edge_count);
     while (flash.spurious_owed() > 0)
       @(posedge clk);
-    mix_hold = 0;
     edges(10);
   endtask
 
@@ -2797,16 +3221,18 @@
     if (check_hash_vectors() != 0)
       fail("bench hash disagrees with the test vectors of the specification");
 
-    watchdog_limit = 40000;
-    if (test_name == "workload" || test_name == "cases" || test_name == "bist" || test_name == "bist_fault")
-      watchdog_limit = 60000;
+    // each test of a chain adds its own limit
+    tests = split_tests(test_name);
+    watchdog_limit = 0;
+    foreach (tests[n])
+      watchdog_limit += (tests[n] == "workload" || tests[n] == "cases" || tests[n] == "bist" || tests[n] == "bist_fault") ?
+                        60000 : 40000;
     void'($value$plusargs("watchdog_cycles=%d", watchdog_limit));
     $display("test %s, clk period %0.3f ns", test_name, period_ns);
     test_started = 1;
 
     // A run may chain tests (+test=long_keys,ecc). Each starts from its own reset, which also
     // clears the ECC counters.
-    tests = split_tests(test_name);
     foreach (tests[n]) begin
       expected_corrected = 0;
       expected_uncorrectable = 0;
@@ -2848,6 +3274,9 @@
       "reset_cdc": test_reset_cdc();
       "counter_sums": test_counter_sums();
       "counter_sampling": test_counter_sampling();
+      "flash_waiting": test_flash_waiting();
+      "flash_edges": test_flash_edges();
+      "flash_reset": test_flash_reset();
       "xcheck": test_xcheck();
       default: fail($sformatf("unknown test %s", name));
     endcase
diff -ruN a/tb/hix_tb_ahb_unit.sv b/tb/hix_tb_ahb_unit.sv
--- a/tb/hix_tb_ahb_unit.sv
+++ b/tb/hix_tb_ahb_unit.sv
@@ -118,7 +118,7 @@
   endfunction
 
   function automatic logic [31:0] expected_word(logic [11:0] address);
-    if (address == REG_ID) return 32'h4849_5802;
+    if (address == REG_ID) return 32'h4849_5803;
     if (address == REG_STATUS) return 32'h1;
     if (address == REG_STASH) return 32'd3;
     if (address == REG_INFLIGHT) return 32'd5;
@@ -830,7 +830,7 @@
         writes[1] = 0;
         immediate = 1;
         run(2, addresses, writes, rdata, statuses);
-        if (statuses[0] != OKAY || statuses[1] != OKAY || rdata[1] !== 32'h4849_5802)
+        if (statuses[0] != OKAY || statuses[1] != OKAY || rdata[1] !== 32'h4849_5803)
           fail($sformatf("reads in the first cycle after hresetn: %0d %h, %0d %h", statuses[0], rdata[0],
                          statuses[1], rdata[1]));
         hclk_edges($urandom_range(0, 5));
diff -ruN a/tb/hix_tb_flash_pkg.sv b/tb/hix_tb_flash_pkg.sv
--- a/tb/hix_tb_flash_pkg.sv
+++ b/tb/hix_tb_flash_pkg.sv
@@ -14,6 +14,10 @@
     int beats;
     int next_beat;
     bit spurious;
+    bit fixed_id;
+    bit urgent;
+    bit at_transfer;
+    bit last_flag;
   } response_t;
 
   // Requests are answered latency (plus up to jitter) cycles after their handshake, one beat
@@ -28,6 +32,29 @@
     response_t responses [$];
     bit owed [64];
 
+    // stray beats: the share whose id is drawn among ids 0 to 15, where the engine's live ids sit,
+    // the share of responses whose last beat is followed by one for the same id, and what was met
+    int low_id_pct;
+    int echo_pct;
+    longint strays_taken;
+    longint echoes_next_cycle;
+    longint strays_before_request;
+    longint transfer_strays;
+    longint prompt_beats;
+    longint dropped_since_reset;
+    longint stray_edge [64];
+    longint last_stray_edge;
+    longint transfer_edge;
+
+    // request handshakes: the share of transfers that meet a stray beat for their id in the transfer
+    // cycle, with beat 0 in the next, of requests that first meet a stray beat for their id while
+    // held on the port, and of cycles that start a hold
+    int transfer_pct;
+    int tight_pct;
+    int hold_pct;
+    int hold_max;
+    bit paused;
+
     // presented beat
     bit beat_valid;
     int beat_slot;
@@ -45,8 +72,7 @@
     longint requests;
     longint beats_taken;
 
-    // port state at the drive point: fl_rsp_ready, and the id of a request on the port (or -1)
-    bit port_ready;
+    // the id of the request that the next edge transfers, or -1
     int port_request_id;
 
     function new();
@@ -55,6 +81,23 @@
       request_ready_pct = 100;
       beat_pct = 100;
       armed = 0;
+      low_id_pct = 50;
+      echo_pct = 0;
+      strays_taken = 0;
+      echoes_next_cycle = 0;
+      strays_before_request = 0;
+      transfer_strays = 0;
+      prompt_beats = 0;
+      dropped_since_reset = 0;
+      for (int i = 0; i < 64; i++)
+        stray_edge[i] = -1;
+      transfer_edge = -1;
+      last_stray_edge = -1;
+      transfer_pct = 0;
+      tight_pct = 0;
+      hold_pct = 0;
+      hold_max = 0;
+      paused = 0;
       for (int i = 0; i < 64; i++)
         owed[i] = 0;
       beat_valid = 0;
@@ -70,7 +113,6 @@
       stale_beats_near = 0;
       requests = 0;
       beats_taken = 0;
-      port_ready = 0;
       port_request_id = -1;
     endfunction
 
@@ -95,6 +137,9 @@
       if (!armed)
         return;
       requests++;
+      if (stray_edge[id] >= 0 && edge_number - stray_edge[id] <= 64)
+        strays_before_request++;
+      stray_edge[id] = -1;
       if (idle_needed)
         fail($sformatf("flash request for id %0d after a core reset before fl_idle was seen high", id));
       if (owed[id])
@@ -105,6 +150,10 @@
       response.due_edge = edge_number + longint'(latency) + ((jitter > 0) ? longint'($urandom_range(jitter)) : 64'sd0);
       response.spurious = 0;
       response.next_beat = 0;
+      response.fixed_id = 1;
+      response.urgent = 0;
+      response.at_transfer = 0;
+      response.last_flag = 0;
       if (flash_store.exists(faddr)) begin
         response.key = flash_store[faddr];
       end else begin
@@ -116,82 +165,167 @@
       responses.push_back(response);
     endfunction
 
-    // beats for ids that have nothing outstanding, which the engine must drop and count
+    // stray beats for ids that have nothing outstanding, their ids drawn when they are first offered
     function void inject_spurious(int count, longint edge_number);
+      for (int n = 0; n < count; n++)
+        add_stray(0, 0, edge_number, 0);
+    endfunction
+
+    // a beat for the given id, offered first of all once due
+    function void inject_stray(logic [5:0] id, longint edge_number);
+      add_stray(id, 1, edge_number, 1);
+    endfunction
+
+    function void add_stray(logic [5:0] id, bit fixed_id, longint edge_number, bit urgent);
       response_t response;
-      int id;
-      for (int n = 0; n < count; n++) begin
-        do
-          id = $urandom_range(63);
-        while (owed[id]);
-        response.id = 6'(id);
-        response.faddr = '0;
-        response.request_edge = edge_number;
-        response.due_edge = edge_number;
-        response.key = random_key(1 + $urandom_range(15));
-        response.beats = 1;
-        response.next_beat = 0;
-        response.spurious = 1;
-        responses.push_back(response);
-      end
+      response.id = id;
+      response.faddr = '0;
+      response.request_edge = edge_number;
+      response.due_edge = edge_number;
+      response.key = random_key(1 + $urandom_range(255));
+      response.beats = 1;
+      response.next_beat = 0;
+      response.last_flag = 1'($urandom());
+      response.spurious = 1;
+      response.fixed_id = fixed_id;
+      response.urgent = urgent;
+      response.at_transfer = 0;
+      responses.push_back(response);
+    endfunction
+
+    // A request transferred at edge_number that meets a stray beat for its id in the same cycle,
+    // which the engine must drop, and whose beat 0 follows in the next cycle, the first in which the
+    // request is outstanding. The stray goes to the front, so that it is the beat offered now. The
+    // bench calls this at the drive point, so the sample point must not enter the request again.
+    function void transfer_stray(longint edge_number, logic [5:0] id, logic [35:0] faddr);
+      if (!armed)
+        return;
+      request(edge_number, id, faddr);
+      responses[responses.size() - 1].due_edge = edge_number + 1;
+      responses[responses.size() - 1].urgent = 1;
+      add_stray(id, 1, edge_number, 1);
+      responses[responses.size() - 1].at_transfer = 1;
+      responses.push_front(responses.pop_back());
+      transfer_edge = edge_number;
+    endfunction
+
+    // A stray beat never meets an outstanding request of its id. Its id is not owed, and not that
+    // of the request taken at the next edge, other than the stray of the transfer cycle itself, and
+    // while it is offered the bench holds back a request of that id.
+    function bit id_free(int id);
+      return !owed[id] && id != port_request_id;
+    endfunction
+
+    function bit stray_allowed(int slot);
+      return responses[slot].at_transfer || id_free(int'(responses[slot].id));
     endfunction
 
-    // An id with no request outstanding now may get one at the next edge, and the engine may then
-    // take a spurious beat as its response. So a spurious beat is offered only when fl_rsp_ready says
-    // that it is taken at that edge, and its id is drawn then, away from every owed id and from the
-    // request on the port.
-    function void choose_spurious_id(int slot);
+    function bit draw_stray_id(int slot);
       int id;
-      do
-        id = $urandom_range(63);
-      while (owed[id] || id == port_request_id);
+      int tries;
+      if (responses[slot].fixed_id)
+        return stray_allowed(slot);
+      tries = 0;
+      do begin
+        id = ($urandom_range(99) < low_id_pct) ? $urandom_range(15) : $urandom_range(63);
+        tries++;
+      end while (!id_free(id) && tries < 200);
+      if (!id_free(id))
+        return 0;
       responses[slot].id = 6'(id);
+      return 1;
+    endfunction
+
+    function bit holds_back(logic [5:0] id);
+      return beat_valid && responses[beat_slot].spurious && beat_id == id;
     endfunction
 
-    // drive point: choose the next beat once the last one was taken
+    // drive point: choose the next beat once the last one was taken, urgent ones first
     function void choose(longint edge_number);
       int due [$];
+      int urgent [$];
       int slot;
       response_t response;
-      if (beat_valid)
+      if (beat_valid || paused)
         return;
       foreach (responses[i])
-        if (responses[i].due_edge <= edge_number + 1 && (port_ready || !responses[i].spurious))
+        if (responses[i].due_edge <= edge_number + 1 &&
+            (!responses[i].spurious || !responses[i].fixed_id || stray_allowed(i))) begin
           due.push_back(i);
-      if (due.size() == 0 || $urandom_range(99) >= beat_pct)
+          if (responses[i].urgent)
+            urgent.push_back(i);
+        end
+      if (urgent.size() > 0)
+        slot = urgent[0];
+      else if (due.size() == 0 || $urandom_range(99) >= beat_pct)
+        return;
+      else
+        slot = due[$urandom_range(due.size() - 1)];
+      if (responses[slot].spurious && !draw_stray_id(slot))
         return;
-      slot = due[$urandom_range(due.size() - 1)];
-      if (responses[slot].spurious)
-        choose_spurious_id(slot);
       response = responses[slot];
       beat_valid = 1;
       beat_slot = slot;
       beat_id = response.id;
-      beat_data = response.key.data[128*response.next_beat +: 128];
-      beat_len = response.key.len;
-      beat_last = (response.next_beat == response.beats - 1);
+      if (response.spurious) begin
+        beat_data = response.key.data[127:0];
+        beat_len = response.key.len;
+        beat_last = response.last_flag;
+      end else begin
+        beat_data = response.key.data[128*response.next_beat +: 128];
+        beat_len = response.key.len;
+        beat_last = (response.next_beat == response.beats - 1);
+      end
     endfunction
 
     function void beat_taken(longint edge_number);
       response_t response;
       response = responses[beat_slot];
       beats_taken++;
+      if (response.spurious) begin
+        strays_taken++;
+        if (!response.at_transfer)
+          stray_edge[response.id] = edge_number;
+        last_stray_edge = edge_number;
+      end
+      if (response.at_transfer && edge_number == response.request_edge)
+        transfer_strays++;
+      if (!response.spurious && response.next_beat == 0 && edge_number == response.request_edge + 1)
+        prompt_beats++;
+      if (response.spurious || (response.request_edge < reset_edge && edge_number >= reset_edge))
+        dropped_since_reset++;
       if (!response.spurious && response.request_edge < reset_edge && reset_release_edge > reset_edge) begin
         if (edge_number >= reset_release_edge + 4)
           stale_beats_late++;
         if (edge_number >= reset_release_edge - 2)
           stale_beats_near++;
       end
+      if (response.spurious && response.urgent && response.due_edge == edge_number && response.request_edge < 0)
+        echoes_next_cycle++;
       response.next_beat++;
-      if (response.next_beat == response.beats) begin
+      if (response.spurious || response.next_beat == response.beats) begin
         if (!response.spurious)
           owed[response.id] = 0;
         responses.delete(beat_slot);
+        if (!response.spurious && response.request_edge >= reset_edge && $urandom_range(99) < echo_pct)
+          add_echo(response.id, edge_number + 1);
       end else begin
         responses[beat_slot] = response;
       end
       beat_valid = 0;
     endfunction
+
+    // a stray beat for the id of the response that has just ended, due in the next cycle
+    function void add_echo(logic [5:0] id, longint edge_number);
+      add_stray(id, 1, edge_number, 1);
+      responses[responses.size() - 1].request_edge = -1;
+    endfunction
+
+    // the reset as the engine sees it, from which on every beat of an older request is dropped
+    function void core_reset(longint edge_number);
+      reset_edge = edge_number;
+      dropped_since_reset = 0;
+    endfunction
   endclass
 
 endpackage
