--- a/tb/lonavala_vtx_tb.sv
+++ b/tb/lonavala_vtx_tb.sv
@@ -316,13 +316,91 @@
   int peak_outstanding_reads = 0;
   longint last_request_cycle = 0;
   longint rob_beats_allocated = 0;
+  localparam longint HELD = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  // Release timing of each packet, from the landing of its data reads
+  release_watch watch_of_read [longint unsigned];
+  release_watch watch_of_entry [longint];
+  release_watch watch_of_tag [TAGS];
+  data_read_t read_of_tag [TAGS];
+
+  // Reads held back beyond the round trip, by address, or at random when
+  // they are not the first read of their packet
+  longint late_read_cycles [longint unsigned];
+  int late_read_percent = 0;
+  int late_read_low = 40;
+  int late_read_high = 300;
+  random_source late_rng;
+
+  function automatic longint entry_key(int q, int position);
+    return (longint'(q) << 32) | longint'(position);
+  endfunction
+
+  function automatic void watch_packet(int q, int position, chain_result chain);
+    release_watch watch = new;
+    data_read_t split[$];
+    watch.chain = chain;
+    split_reads(chain, split);
+    watch.reads = split;
+    foreach (split[i]) begin
+      watch_of_read[split[i].addr] = watch;
+    end
+    watch_of_entry[entry_key(q, position)] = watch;
+  endfunction
+
+  // Match a packet read to the split rule, and hold it back if asked
+  function automatic void watch_read(int tag, longint unsigned addr, int length);
+    release_watch watch;
+    bit found = 0;
+    watch_of_tag[tag] = null;
+    if (!watch_of_read.exists(addr)) begin
+      if (memory.all_buffer(addr, length)) begin
+        fail($sformatf("packet read of %0d bytes at %h does not start where the split rule puts a read",
+                       length, addr));
+      end
+      return;
+    end
+    watch = watch_of_read[addr];
+    foreach (watch.reads[i]) begin
+      if (watch.reads[i].addr == addr) begin
+        read_of_tag[tag] = watch.reads[i];
+        found = 1;
+      end
+    end
+    if (!found || read_of_tag[tag].length != length) begin
+      fail($sformatf("packet read of %0d bytes at %h, the split rule gives %0d",
+                     length, addr, read_of_tag[tag].length));
+    end
+    watch_of_tag[tag] = watch;
+    if (reads[tag].due == HELD) begin
+      return;
+    end
+    if (late_read_cycles.exists(addr)) begin
+      reads[tag].due += late_read_cycles[addr];
+    end else if (late_read_percent > 0 && read_of_tag[tag].chain_offset > 0
+                 && late_rng.chance(late_read_percent)) begin
+      reads[tag].due += late_rng.range(late_read_low, late_read_high);
+    end
+  endfunction
+
+  // Record the landing of a packet read's last beat
+  function automatic void watch_landing(int tag);
+    release_watch watch = watch_of_tag[tag];
+    if (watch == null) begin
+      return;
+    end
+    watch.landed_cycle = cycle;
+    if (gates_first_beat(watch.chain, read_of_tag[tag])) begin
+      watch.gate_cycle = cycle;
+    end
+    watch_of_tag[tag] = null;
+  endfunction
 
   // Avail index re-reads still due after a freeze is lifted, by address
   bit refresh_pending [longint unsigned];
   bit refresh_watch = 0;
 
   // Directed timing of single reads, found by their address
-  localparam longint HELD = 64'h7FFF_FFFF_FFFF_FFFF;
   longint unsigned held_addr = 0;
   int held_tag = -1;
   longint unsigned chase_addr = 0;
@@ -415,6 +493,7 @@
           reads[tag].last_due = HELD;
           chaser_tag = tag;
         end
+        watch_read(tag, addr, length);
         issue_order.push_back(tag);
         outstanding_reads++;
         if (outstanding_reads > peak_outstanding_reads) begin
@@ -448,6 +527,7 @@
       last_cpl_cycle = cycle;
       reads[tag].sent++;
       if (reads[tag].sent == reads[tag].beats) begin
+        watch_landing(tag);
         // Offer the chaser's last beat for the edge chase_offset after this one
         if (tag == chase_tag && chaser_tag >= 0) begin
           chase_cycle = cycle;
@@ -720,6 +800,38 @@
   int replay_queue_ids[$];
   int replay_positions[$];
 
+  longint frame_valid_cycle = -1;
+  bit frame_gap = 0;
+  longint cut_frames = 0;
+  longint gap_frames = 0;
+  int gap_cycles = 0;
+  int longest_gap = 0;
+
+  // Check when the frame's first beat was offered against the release rule
+  function automatic void check_release(int q, int position, chain_result entry);
+    release_watch watch;
+    string where = $sformatf("queue %0d avail %0d%s", q, queues[q].index_of(position),
+                             entry.needs_csum ? " with NEEDS_CSUM" : "");
+    if (!watch_of_entry.exists(entry_key(q, position))) begin
+      fail($sformatf("%s: frame sent for a chain that was never published", where));
+      return;
+    end
+    watch = watch_of_entry[entry_key(q, position)];
+    if (watch.gate_cycle < 0 || frame_valid_cycle <= watch.gate_cycle) begin
+      fail($sformatf("%s: first stream beat at cycle %0d, before the reads it needs had landed (cycle %0d)",
+                     where, frame_valid_cycle, watch.gate_cycle));
+    end else if (!cuts_through(entry) && frame_valid_cycle <= watch.landed_cycle) begin
+      fail($sformatf("%s: first stream beat at cycle %0d, before the packet's last read landed at %0d",
+                     where, frame_valid_cycle, watch.landed_cycle));
+    end
+    if (frame_valid_cycle <= watch.landed_cycle) begin
+      cut_frames++;
+    end
+    if (frame_gap) begin
+      gap_frames++;
+    end
+  endfunction
+
   function automatic void check_frame(int q, longint finish_cycle);
     queue_model queue = queues[q];
     int position;
@@ -770,6 +882,7 @@
         end
       end
     end
+    check_release(q, position, entry);
     entry.sent = 1;
     queue.next_frame = position + 1;
     frames_sent++;
@@ -782,11 +895,25 @@
       // The stream receiver is reset with the core and drops a cut frame
       frame_bytes.delete();
       frame_queue = -1;
+      frame_valid_cycle = -1;
+      frame_gap = 0;
       return;
     end
     if (tx_tvalid && first_tvalid_cycle < 0) begin
       first_tvalid_cycle = cycle;
     end
+    if (tx_tvalid && frame_valid_cycle < 0) begin
+      frame_valid_cycle = cycle;
+    end
+    if (!tx_tvalid && frame_bytes.size() > 0) begin
+      frame_gap = 1;
+      gap_cycles++;
+      if (gap_cycles > longest_gap) begin
+        longest_gap = gap_cycles;
+      end
+    end else begin
+      gap_cycles = 0;
+    end
     if (expect_quiet && tx_tvalid) begin
       fail("tx_tvalid while the engine is frozen");
     end
@@ -816,6 +943,8 @@
         check_frame(frame_queue, cycle);
         frame_bytes.delete();
         frame_queue = -1;
+        frame_valid_cycle = -1;
+        frame_gap = 0;
       end
     end
   endfunction
@@ -1205,6 +1334,7 @@
   endfunction
 
   longint chains_built = 0;
+  int forced_lengths[$];
   int build_waits = 0;
 
   // Build one chain in host memory and return its head
@@ -1236,6 +1366,10 @@
       spec.descriptors = total;
     end
     split_chain(spec, total, lengths);
+    if (forced_lengths.size() != 0) begin
+      lengths = forced_lengths;
+      forced_lengths.delete();
+    end
     if (spec.special == SPECIAL_SHORT_FIRST) begin
       // Move bytes of the first descriptor into the second
       int moved = lengths[0] - (HEADER_BYTES - 1);
@@ -1331,6 +1465,9 @@
       result.queue = q;
       result.position = queue.published;
       queue.entries.push_back(result);
+      if (!result.rejected) begin
+        watch_packet(q, queue.published, result);
+      end
       queue.published++;
     end
     announce_doorbell = doorbell;
@@ -1438,6 +1575,8 @@
       note($sformatf("%0d frames, %0d bytes, %0d completion beats, %0d reads, %0d writes, %0d doorbells",
                      frames_sent, frame_bytes_sent, cpl_beats_taken, read_requests, writes_taken,
                      doorbells_accepted));
+      note($sformatf("%0d frames left before their last read landed, %0d had tx_tvalid low inside, for at most %0d cycles",
+                     cut_frames, gap_frames, longest_gap));
       if (errors == 0) begin
         $display("BENCH PASS");
       end else begin
@@ -1607,6 +1746,7 @@
   localparam int KIND_MIXED = 1;
   localparam int KIND_SMALL = 2;
   localparam int KIND_RANDOM = 3;
+  localparam int KIND_CUT = 4;
 
   function automatic chain_spec_t pick_chain(int kind);
     chain_spec_t spec;
@@ -1625,6 +1765,13 @@
       KIND_SMALL: begin
         spec = simple_chain(64, int'(rng.below(21)), 0);
       end
+      KIND_CUT: begin
+        spec = simple_chain(rng.range(20, 1514), -1, rng.chance(50));
+        if (rng.chance(40)) begin
+          spec.descriptors = rng.range(2, 4);
+          spec.header_alone = rng.chance(50);
+        end
+      end
       default: begin
         int size_class = int'(rng.below(10));
         int length = size_class < 4 ? rng.range(1, 128)
@@ -1928,7 +2075,9 @@
     latency = -1;
 
     specs.push_back(simple_chain(32 * first_beats - HEADER_BYTES, 0, 0));
-    specs.push_back(simple_chain(384 - HEADER_BYTES, 0, 0));
+    // Give B a checksum in revision B, so that it still starts on all-done and
+    // waits for its queued beat instead of cutting through
+    specs.push_back(simple_chain(384 - HEADER_BYTES, 0, CUT_THROUGH));
     publish(q, specs, 0);
     first = queue.entries[queue.published - 2];
     second = queue.entries[queue.published - 1];
@@ -3528,12 +3677,344 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Cut-through release
+  //--------------------------------------------------------------------------
+
+  // Give the next chain these descriptor lengths, the header included
+  function automatic chain_spec_t sized_chain(int lengths[$], bit csum);
+    chain_spec_t spec;
+    int total = 0;
+    foreach (lengths[i]) begin
+      total += lengths[i];
+    end
+    spec = simple_chain(total - HEADER_BYTES, 0, csum);
+    spec.descriptors = lengths.size();
+    spec.header_alone = lengths[0] == HEADER_BYTES;
+    forced_lengths = lengths;
+    return spec;
+  endfunction
+
+  // One packet alone, with reads held back late_cycles: with late_index -1
+  // every read past the first stream beat, else the read of that index. The
+  // latency counts from the last beat of the reads that the model says the
+  // first stream beat waits for.
+  task automatic cut_case(int q, chain_spec_t spec, int late_index, int late_cycles, string what,
+                          inout int worst);
+    queue_model queue = queues[q];
+    chain_spec_t specs[$];
+    chain_result entry;
+    release_watch watch;
+    longint gaps = gap_frames;
+    int late = 0;
+    int cycles;
+    first_tvalid_cycle = -1;
+    specs.push_back(spec);
+    publish(q, specs, 1);
+    entry = queue.entries[queue.published - 1];
+    watch = watch_of_entry[entry_key(q, queue.published - 1)];
+    foreach (watch.reads[i]) begin
+      if (late_index < 0 ? watch.reads[i].chain_offset >= first_beat_bytes(entry) : i == late_index) begin
+        late_read_cycles[watch.reads[i].addr] = late_cycles;
+        late++;
+      end
+    end
+
+    // Measure the first stream beat
+    wait (first_tvalid_cycle >= 0);
+    cycles = int'(first_tvalid_cycle - watch.gate_cycle - 1);
+    note($sformatf("%s: %0d reads, %0d late; tx_tvalid %0d cycles after the reference beat%s",
+                   what, watch.reads.size(), late, cycles, cuts_through(entry) ? " (cut through)" : ""));
+    if (watch.gate_cycle < 0 || cycles > RELEASE_CYCLES) begin
+      fail($sformatf("%s: first stream beat %0d cycles after the last beat of the reads it needs (at most %0d)",
+                     what, cycles, RELEASE_CYCLES));
+    end
+    if (!entry.needs_csum && cycles > worst) begin
+      worst = cycles;
+    end
+    wait_all_done(5000, what);
+
+    // Check that the late reads really came after the first stream beat
+    if (cuts_through(entry) && late_index < 0 && late > 0) begin
+      if (first_tvalid_cycle >= watch.landed_cycle) begin
+        fail($sformatf("%s: first stream beat at %0d, not before the late reads landed at %0d",
+                       what, first_tvalid_cycle, watch.landed_cycle));
+      end
+      if (gap_frames == gaps) begin
+        fail($sformatf("%s: tx_tvalid never fell inside the frame while its later reads were late", what));
+      end
+    end
+    late_read_cycles.delete();
+    repeat (30) @(posedge core_clk);
+  endtask
+
+  // One laid-out chain alone, its reads answered in order. The latency counts
+  // from the last beat of the reads that the model says the first stream beat
+  // waits for.
+  task automatic laid_cut_case(int q, int lengths[$], int lanes[$], bit csum, string what, inout int worst);
+    queue_model queue = queues[q];
+    release_watch watch;
+    int cycles;
+    if (csum) begin
+      what = {what, " with checksum"};
+    end
+    first_tvalid_cycle = -1;
+    publish_laid(q, lengths, lanes, csum, 1);
+    watch = watch_of_entry[entry_key(q, queue.published - 1)];
+    wait (first_tvalid_cycle >= 0);
+    cycles = int'(first_tvalid_cycle - watch.gate_cycle - 1);
+    note($sformatf("%s: %0d reads; tx_tvalid %0d cycles after the reference beat, requirement at most %0d",
+                   what, watch.reads.size(), cycles, RELEASE_CYCLES));
+    if (watch.gate_cycle < 0 || cycles > RELEASE_CYCLES) begin
+      fail($sformatf("%s: first stream beat %0d cycles after the last beat of the reads it needs (at most %0d)",
+                     what, cycles, RELEASE_CYCLES));
+    end
+    if (!csum && cycles > worst) begin
+      worst = cycles;
+    end
+    wait_all_done(5000, what);
+    repeat (30) @(posedge core_clk);
+  endtask
+
+  // Publish a frame without NEEDS_CSUM whose second read is held, and wait
+  // until its first beats have left and tx_tvalid has fallen inside it
+  task automatic hold_cut_frame(int q, string what);
+    queue_model queue = queues[q];
+    chain_spec_t specs[$];
+    release_watch watch;
+    longint start = cycle;
+    specs.push_back(simple_chain(1514, 0, 0));
+    publish(q, specs, 1);
+    watch = watch_of_entry[entry_key(q, queue.published - 1)];
+    held_addr = watch.reads[1].addr;
+    held_tag = -1;
+    while (!(frame_bytes.size() > 0 && frame_queue == q && !tx_tvalid) && cycle - start < 8000) begin
+      @(posedge core_clk);
+    end
+    if (frame_bytes.size() > 0 && frame_queue == q) begin
+      note($sformatf("%s: %0d bytes of the frame sent, its second read held", what, frame_bytes.size()));
+    end else if (CUT_THROUGH) begin
+      fail($sformatf("%s: the frame did not start while its second read was held", what));
+    end else begin
+      note($sformatf("%s: the frame waits for its held second read", what));
+    end
+  endtask
+
+  task automatic release_held_read();
+    if (held_tag >= 0) begin
+      reads[held_tag].due = cycle + 2;
+    end
+    held_addr = 0;
+    held_tag = -1;
+  endtask
+
+  task automatic feed_queues(int queue_ids[$], int count, int block);
+    foreach (queue_ids[i]) begin
+      automatic int q = queue_ids[i];
+      fork
+        feed(q, count, block, KIND_CUT);
+      join_none
+    end
+    repeat (4) @(posedge core_clk);
+  endtask
+
+  task automatic run_cut_through();
+    int queue_ids[$] = '{60, 61, 62, 63};
+    int worst = 0;
+    chain_spec_t spec;
+    bit [63:0] value;
+    longint frames_mark;
+    longint base;
+    longint release_cycle;
+    round_trip = 120;
+    note($sformatf("round trip 120 cycles, %s release rule", CUT_THROUGH ? "revision B" : "revision A"));
+    set_image_addr();
+    foreach (queue_ids[i]) begin
+      create_queue(queue_ids[i], 64, 0);
+      setup_queue(queue_ids[i]);
+    end
+
+    // Lone packets without NEEDS_CSUM, later reads late
+    cut_case(60, simple_chain(1514, 0, 0), -1, 150, "1514 bytes at lane 0", worst);
+    cut_case(60, simple_chain(1514, 20, 0), -1, 150, "1514 bytes at lane 20", worst);
+    cut_case(60, simple_chain(600, 28, 0), -1, 150, "600 bytes at lane 28, header across two beats", worst);
+    cut_case(60, simple_chain(300, 31, 0), -1, 150, "300 bytes at lane 31", worst);
+    cut_case(60, simple_chain(9000, 5, 0), -1, 200, "9000 bytes at lane 5", worst);
+    spec = simple_chain(300, 4, 0);
+    spec.descriptors = 3;
+    spec.header_alone = 1;
+    cut_case(60, spec, -1, 150, "header alone, then two buffers", worst);
+    cut_case(60, spec, 0, 80, "header alone, header read last", worst);
+    cut_case(60, sized_chain('{12, 10, 290}, 0), 1, 80, "header alone, 10-byte buffer read last", worst);
+    cut_case(60, sized_chain('{12, 10, 290}, 0), -1, 150, "header alone, 10-byte buffer, later reads late", worst);
+    cut_case(60, sized_chain('{22, 290}, 0), -1, 150, "first buffer ends at frame byte 9", worst);
+    cut_case(60, simple_chain(20, 3, 0), -1, 150, "20-byte frame", worst);
+    cut_case(60, sized_chain('{12, 10, 10}, 0), 2, 60, "20-byte frame in three buffers, last read late", worst);
+
+    // Packets with NEEDS_CSUM still wait for every read
+    cut_case(60, simple_chain(1514, 0, 1), 1, 150, "1514 bytes with checksum, second read late", worst);
+    cut_case(60, sized_chain('{12, 300}, 1), 1, 150, "header alone with checksum, frame read late", worst);
+
+    // Chains of short buffers with and without NEEDS_CSUM, reads answered in
+    // order 20 cycles after each request
+    round_trip = 20;
+    for (int csum = 1; csum >= 0; csum--) begin
+      laid_cut_case(60, '{12, 4, 4, 4, 4, 4, 4, 4, 4, 8}, '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, csum,
+                    "header alone, eight 4-byte buffers and an 8-byte buffer at lane 0", worst);
+      laid_cut_case(60, '{12, 4, 4, 4, 4, 4, 4, 4, 4, 8}, '{31, 0, 0, 0, 0, 0, 0, 0, 0, 0}, csum,
+                    "the same with the header at lane 31", worst);
+      laid_cut_case(60, '{12, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1}, '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, csum,
+                    "header alone and twelve 1-byte buffers", worst);
+      laid_cut_case(60, '{12, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 4},
+                    '{24, 31, 31, 31, 31, 31, 31, 31, 31, 31, 31, 31, 31, 31, 31, 30}, csum,
+                    "16 descriptors, each across a beat boundary", worst);
+      laid_cut_case(60, '{12, 4, 4, 4, 4, 4, 4, 4, 4, 1200}, '{31, 0, 0, 0, 0, 0, 0, 0, 0, 0}, csum,
+                    "header alone at lane 31, eight 4-byte buffers and a 1200-byte buffer", worst);
+    end
+    round_trip = 120;
+
+    // Mixed traffic with random order, back-pressure and late reads
+    note("mixed checksum and cut-through traffic, later reads late at random");
+    completion_mode = 1;
+    interleave_percent = 30;
+    round_trip_jitter = 60;
+    tready_percent = 85;
+    late_read_percent = 30;
+    late_read_low = 150;
+    late_read_high = 400;
+    frames_mark = cut_frames;
+    feed_queues(queue_ids, 24, 8);
+    wait_all_done(60000, "mixed traffic");
+    note($sformatf("mixed traffic: %0d frames cut through", cut_frames - frames_mark));
+    if (CUT_THROUGH && cut_frames == frames_mark) begin
+      fail("no frame of the mixed traffic left before its last read landed");
+    end
+
+    // Freeze while a cut-through frame waits for its later read
+    note("freeze behind a frame that waits for its later read");
+    hold_cut_frame(61, "freeze");
+    request_freeze();
+    repeat (400) @(posedge core_clk);
+    reg_read(REG_STATUS, value);
+    if (value[STATUS_FROZEN] || image_beats_written.size() != 0) begin
+      fail($sformatf("freeze went on while a begun frame waited for its read: STATUS %h, %0d image beats",
+                     value, image_beats_written.size()));
+    end
+    base = frames_sent;
+    release_cycle = cycle;
+    release_held_read();
+    while (frames_sent == base && cycle - release_cycle < 20000) begin
+      @(posedge core_clk);
+      if (image_beats_written.size() != 0 && frames_sent == base) begin
+        fail("image written before the held frame was sent");
+        break;
+      end
+    end
+    wait_status(STATUS_FROZEN, 1, 400, "freeze behind a held frame");
+    check_image("freeze behind a held frame");
+    lift_freeze(64'h0);
+    wait_status(STATUS_FROZEN, 0, 100, "unfreeze");
+    wait_all_done(20000, "after the freeze");
+
+    // Freeze in traffic
+    note("freeze in mixed traffic");
+    frames_mark = frames_sent;
+    feed_queues(queue_ids, 16, 8);
+    wait (frames_sent >= frames_mark + 20);
+    quiesce_driver();
+    request_freeze();
+    wait_status(STATUS_FROZEN, 1, 400, "freeze in traffic");
+    check_image("freeze in traffic");
+    lift_freeze(64'h0);
+    wait_status(STATUS_FROZEN, 0, 100, "unfreeze");
+    hold_publishing = 0;
+    wait_all_done(60000, "after the freeze in traffic");
+
+    // Ring reset while traffic runs and a frame waits for its read
+    note("ring reset in mixed traffic");
+    feed_queues(queue_ids[0:2], 12, 4);
+    hold_cut_frame(63, "ring reset");
+    wait (!ring_lock);
+    ring_lock = 1;
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (3) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    ring_lock = 0;
+    repeat (2) @(negedge ring_clk);
+    reg_read(REG_ID, value);
+    if (value != ID_VALUE) fail($sformatf("ID reads %h after the ring reset", value));
+    reg_read(REG_CONTROL, value);
+    if (value != 0) fail($sformatf("CONTROL reads %h after the ring reset", value));
+    set_image_addr();
+    release_held_read();
+    wait_all_done(60000, "across the ring reset");
+    check_settled(200);
+    check_counters();
+
+    // Core reset while traffic runs and a frame waits for its read
+    note("core reset in mixed traffic");
+    feed_queues(queue_ids[1:3], 12, 4);
+    hold_cut_frame(60, "core reset");
+    @(negedge core_clk);
+    core_reset_request = 1;
+    @(posedge core_clk);
+    disable fork;
+    feeders_running = 0;
+    feeders_busy = 0;
+    doorbell_fifo_queue.delete();
+    doorbell_fifo_index.delete();
+    held_addr = 0;
+    held_tag = -1;
+    late_read_cycles.delete();
+    foreach (queue_ids[i]) begin
+      retire_queue(queue_ids[i]);
+    end
+    repeat (20) @(negedge core_clk);
+
+    // Offer a doorbell from the first cycle after the reset ends
+    ring_doorbell(60, 1);
+    first_doorbell_accept_cycle = -1;
+    frames_since_reset = 0;
+    rejected_since_reset = 0;
+    core_reset_request = 0;
+    wait (core_rst_n);
+    release_cycle = cycle;
+    repeat (2) begin
+      @(negedge core_clk);
+      if (dma_rd_cpl_ready || dma_rd_req_valid || dma_wr_valid || tx_tvalid || doorbell_ready) begin
+        fail("a valid or ready output is high in the first cycles after the core reset");
+      end
+    end
+    wait (first_doorbell_accept_cycle >= 0);
+    if (first_doorbell_accept_cycle - release_cycle < 256) begin
+      fail($sformatf("doorbell accepted %0d cycles after the core reset, before CTX1 could be cleared",
+                     first_doorbell_accept_cycle - release_cycle));
+    end
+    wait_status(STATUS_INIT_DONE, 1, 40, "after the core reset");
+    foreach (queue_ids[i]) begin
+      create_queue(queue_ids[i], 64, 0);
+      setup_queue(queue_ids[i]);
+    end
+    feed_queues(queue_ids, 12, 6);
+    wait_all_done(60000, "after the core reset");
+    check_settled(200);
+    check_counters();
+
+    late_read_percent = 0;
+    if (CUT_THROUGH && cut_frames == 0) begin
+      fail("no frame left before its last read landed");
+    end
+    $display("FIGURE cut_through_cycles %0d", worst);
+  endtask
+
+  //--------------------------------------------------------------------------
   // Main sequence and watchdog
   //--------------------------------------------------------------------------
 
   initial begin
     rng = new(seed);
     data_rng = new(seed * 7 + 3);
+    late_rng = new(seed * 13 + 5);
     start_up();
     note($sformatf("run %s", test_name));
     case (test_name)
@@ -3546,6 +4027,7 @@
       "random": run_random();
       "chains": run_chains();
       "review": run_review();
+      "cut_through": run_cut_through();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
