// Gather unit testbench
module tb_gather;

  parameter int TAGS = 64;
  parameter int SEED = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         dma_rd_req_valid;
  logic         dma_rd_req_ready = 1'b0;
  logic [63:0]  dma_rd_req_addr;
  logic [8:0]   dma_rd_req_len;
  logic [5:0]   dma_rd_req_tag;
  logic         fetch_read_valid = 1'b0;
  logic         fetch_read_ready;
  logic [63:0]  fetch_read_addr = '0;
  logic [8:0]   fetch_read_len = '0;
  logic [31:0]  fetch_read_info = '0;
  logic         snap_read_valid = 1'b0;
  logic         snap_read_ready;
  logic [63:0]  snap_read_addr = '0;
  logic [8:0]   snap_read_len = '0;
  logic [31:0]  snap_read_info = '0;
  logic         snap_read_kind = 1'b0;
  logic         chain_valid = 1'b0;
  logic         chain_ready;
  logic [63:0]  chain_addr = '0;
  logic [31:0]  chain_len = '0;
  logic         chain_first = 1'b0;
  logic         chain_last = 1'b0;
  logic [7:0]   chain_queue = '0;
  logic [7:0]   chain_infl = '0;
  logic [13:0]  chain_frame_bytes = '0;
  logic [6:0]   chain_reads = '0;
  logic         tagrf_write_valid;
  logic [5:0]   tagrf_write_tag;
  logic [63:0]  tagrf_write_data;
  logic         tag_free_valid = 1'b0;
  logic [5:0]   tag_free_tag = '0;
  logic         slot_write_valid;
  logic [3:0]   slot_write_beats;
  logic [4:0]   slot_write_first_lane;
  logic [4:0]   slot_write_last_lane;
  logic         slot_write_sop;
  logic         slot_write_eop;
  logic         packet_alloc_valid;
  logic [5:0]   packet_alloc_id;
  logic [6:0]   packet_alloc_reads;
  logic         slot_released = 1'b0;
  logic [2:0]   beats_released = '0;
  logic         packet_released = 1'b0;
  logic         meta0_write_valid;
  logic [5:0]   meta0_write_addr;
  logic [63:0]  meta0_write_data;
  logic         freeze = 1'b0;
  logic         idle;

  vtx_gather #(.TAGS(TAGS)) dut (.*);

  typedef struct {
    logic [63:0] addr;
    int          len;
  } buffer_t;

  typedef struct {
    logic [63:0] addr;
    int          len;
    int          beats;
    int          first_lane;
    int          last_lane;
    bit          sop;
    bit          eop;
    bit          swap;
    int          packet;
  } read_t;

  typedef struct {
    logic [63:0] addr;
    int          len;
    logic [31:0] info;
    int          kind;
  } other_t;

  // Descriptor stream to drive
  typedef struct {
    logic [63:0] addr;
    int          len;
    bit          first;
    bit          last;
    int          queue;
    int          infl;
    int          frame_bytes;
    int          reads;
  } descriptor_t;

  descriptor_t descriptors [$];
  read_t       expected_reads [$];
  read_t       expected_slots [$];
  int          expected_packets [$];
  logic [63:0] expected_meta0 [$];
  other_t      expected_fetch [$];
  other_t      expected_snap [$];

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  function automatic void fail(string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  // Reference split of a chain into reads
  int chains_made = 0;

  task automatic add_chain(input buffer_t buffers [$]);
    int offset;
    int total;
    int reads;
    read_t chain_reads_list [$];
    descriptor_t descriptor;
    offset = 0;
    total = 0;
    foreach (buffers[i]) begin
      logic [63:0] addr;
      int left;
      addr = buffers[i].addr;
      left = buffers[i].len;
      total += buffers[i].len;
      while (left > 0) begin
        read_t read;
        int take;
        take = 256 - int'(addr[4:0]);
        if (left < take) take = left;
        read.addr = addr;
        read.len = take;
        read.first_lane = int'(addr[4:0]);
        read.last_lane = (int'(addr[4:0]) + take - 1) % 32;
        read.beats = (int'(addr[4:0]) + take + 31) / 32;
        read.sop = chain_reads_list.size() == 0;
        read.eop = 1'b0;
        // frame offset is chain offset - 12, which has the parity of the chain offset
        read.swap = addr[0] ^ offset[0];
        read.packet = chains_made % 64;
        chain_reads_list.push_back(read);
        addr += 64'(take);
        left -= take;
        offset += take;
      end
    end
    chain_reads_list[chain_reads_list.size() - 1].eop = 1'b1;
    reads = chain_reads_list.size();
    foreach (chain_reads_list[i]) begin
      expected_reads.push_back(chain_reads_list[i]);
      expected_slots.push_back(chain_reads_list[i]);
    end
    foreach (buffers[i]) begin
      descriptor.addr = buffers[i].addr;
      descriptor.len = buffers[i].len;
      descriptor.first = i == 0;
      descriptor.last = i == buffers.size() - 1;
      descriptor.queue = int'($urandom % 256);
      descriptor.infl = chains_made % 256;
      descriptor.frame_bytes = total - 12;
      descriptor.reads = reads;
      descriptors.push_back(descriptor);
    end
    chains_made++;
  endtask

  function automatic logic [63:0] random_address(input int lane);
    return {20'd0, 39'($urandom) ^ {7'd0, 32'($urandom)}, 5'(lane)};
  endfunction

  // Drive descriptors
  int  chain_gap_percent = 0;
  bit  driving = 1'b0;
  int  chain_starts = 0;
  int  first_start_cycle = 0;
  int  last_start_cycle = 0;

  always @(negedge clk) begin
    if (!driving && descriptors.size() > 0 && ($urandom % 100) >= chain_gap_percent) begin
      descriptor_t descriptor;
      descriptor = descriptors[0];
      driving = 1'b1;
      chain_valid <= 1'b1;
      chain_addr <= descriptor.addr;
      chain_len <= 32'(descriptor.len);
      chain_first <= descriptor.first;
      chain_last <= descriptor.last;
      chain_queue <= 8'(descriptor.queue);
      chain_infl <= 8'(descriptor.infl);
      chain_frame_bytes <= 14'(descriptor.frame_bytes);
      chain_reads <= 7'(descriptor.reads);
    end else if (!driving) begin
      chain_valid <= 1'b0;
    end
  end

  // Drive fetch and snapshot reads
  int  other_percent = 0;
  bit  fetch_driving = 1'b0;
  bit  snap_driving = 1'b0;

  always @(negedge clk) begin
    if (!fetch_driving && ($urandom % 100) < other_percent) begin
      fetch_driving = 1'b1;
      fetch_read_valid <= 1'b1;
      fetch_read_addr <= {$urandom, $urandom};
      fetch_read_len <= 9'(1 + $urandom % 256);
      fetch_read_info <= $urandom;
    end else if (!fetch_driving) begin
      fetch_read_valid <= 1'b0;
    end
    if (!snap_driving && ($urandom % 100) < other_percent) begin
      snap_driving = 1'b1;
      snap_read_valid <= 1'b1;
      snap_read_addr <= {$urandom, $urandom};
      snap_read_len <= 9'(1 + $urandom % 256);
      snap_read_info <= $urandom;
      snap_read_kind <= 1'($urandom);
    end else if (!snap_driving) begin
      snap_read_valid <= 1'b0;
    end
  end

  // Fabric: request ready, completion latency and tag return
  int  ready_percent = 100;
  int  latency_min = 10;
  int  latency_spread = 10;
  int  due [64];
  bit  outstanding [64];
  bit  row_written [64];
  logic [63:0] rows [64];
  int  tags_in_use = 0;
  int  most_tags = 0;
  int  tags_freed = 0;

  always @(negedge clk) begin
    dma_rd_req_ready <= ($urandom % 100) < ready_percent;
  end

  // pick one landed tag a cycle
  always @(negedge clk) begin
    int pick;
    pick = -1;
    for (int t = 0; t < 64; t++) begin
      if (outstanding[t] && due[t] <= cycle && (pick < 0 || due[t] < due[pick])) pick = t;
    end
    tag_free_valid <= pick >= 0;
    tag_free_tag <= 6'(pick < 0 ? 0 : pick);
    if (pick >= 0) begin
      outstanding[pick] = 1'b0;
      tags_in_use--;
      tags_freed++;
      if (rows[pick][1:0] == 2'd0) landed[int'(rows[pick][18:12])] = 1'b1;
    end
  end

  // Reorder model: releases slots, beats and packets in order once landed
  typedef struct {
    int slot;
    int beats;
    bit eop;
  } slot_t;

  slot_t slots_held [$];
  bit    landed [128];
  int    release_percent = 100;
  int    beats_left = -1;
  int    slots_out = 0;
  int    beats_out = 0;
  int    packets_out = 0;
  int    most_slots = 0;
  int    most_beats = 0;
  int    most_packets = 0;

  int    release_rate = 1;

  // release up to release_rate beats a cycle, and at most one slot
  always @(negedge clk) begin
    int freed;
    freed = 0;
    slot_released <= 1'b0;
    packet_released <= 1'b0;
    if (slots_held.size() > 0 && landed[slots_held[0].slot] && ($urandom % 100) < release_percent) begin
      if (beats_left < 0) beats_left = slots_held[0].beats;
      freed = beats_left < release_rate ? beats_left : release_rate;
      beats_out -= freed;
      beats_left -= freed;
      if (beats_left == 0) begin
        slot_released <= 1'b1;
        packet_released <= slots_held[0].eop;
        slots_out--;
        if (slots_held[0].eop) packets_out--;
        landed[slots_held[0].slot] = 1'b0;
        void'(slots_held.pop_front());
        beats_left = -1;
      end
    end
    beats_released <= 3'(freed);
  end

  // Monitor
  int expected_beat = 0;
  int expected_slot = 0;
  int slot_writes = 0;
  int packets_allocated = 0;
  int sop_slots = 0;
  int packet_requests = 0;
  int first_request_cycle = 0;
  int last_request_cycle = 0;
  int requests = 0;
  bit frozen_idle = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // descriptor handshake
      if (chain_valid && chain_ready) begin
        if (freeze && chain_first) fail("chain begun while frozen");
        if (chain_first) begin
          if (chain_starts == 0) first_start_cycle = cycle;
          last_start_cycle = cycle;
          chain_starts++;
          expected_packets.push_back(int'(chain_reads));
          expected_meta0.push_back({34'd0, chain_infl, chain_frame_bytes, chain_queue});
        end
        void'(descriptors.pop_front());
        driving = 1'b0;
      end
      if (fetch_read_valid && fetch_read_ready) begin
        other_t other;
        other.addr = fetch_read_addr;
        other.len = int'(fetch_read_len);
        other.info = fetch_read_info;
        other.kind = 1;
        expected_fetch.push_back(other);
        fetch_driving = 1'b0;
      end
      if (snap_read_valid && snap_read_ready) begin
        other_t other;
        other.addr = snap_read_addr;
        other.len = int'(snap_read_len);
        other.info = snap_read_info;
        other.kind = 2 + int'(snap_read_kind);
        expected_snap.push_back(other);
        snap_driving = 1'b0;
      end
      if (fetch_read_ready && snap_read_ready && fetch_read_valid) fail("snapshot ready beside a fetch read");

      // TAGRF rows
      if (tagrf_write_valid) begin
        if (32'(tagrf_write_tag) >= TAGS) fail("tag out of range");
        if (outstanding[tagrf_write_tag] || row_written[tagrf_write_tag]) fail($sformatf("tag %0d taken twice", tagrf_write_tag));
        rows[tagrf_write_tag] = tagrf_write_data;
        row_written[tagrf_write_tag] = 1'b1;
        tags_in_use++;
        if (tags_in_use > most_tags) most_tags = tags_in_use;
      end

      // slot and packet announcements
      if (slot_write_valid) begin
        read_t read;
        slot_t held;
        checks++;
        if (expected_slots.size() == 0) begin
          fail("slot_write with none expected");
        end else begin
          read = expected_slots.pop_front();
          if (slot_write_beats != 4'(read.beats) || slot_write_first_lane != 5'(read.first_lane) ||
              slot_write_last_lane != 5'(read.last_lane) || slot_write_sop != read.sop ||
              slot_write_eop != read.eop) begin
            fail("slot_write fields");
          end
          if (read.sop) begin
            sop_slots++;
            if (sop_slots > packets_allocated) fail("slot_write before its packet_alloc");
          end
          held.slot = slot_writes % 128;
          held.beats = read.beats;
          held.eop = read.eop;
          slots_out++;
          beats_out += read.beats;
        end
        slot_writes++;
        slots_held.push_back(held);
      end
      if (packet_alloc_valid) begin
        checks++;
        if (expected_packets.size() == 0) begin
          fail("packet_alloc with none expected");
        end else begin
          int reads;
          logic [63:0] meta;
          reads = expected_packets.pop_front();
          meta = expected_meta0.pop_front();
          if (packet_alloc_id != 6'(packets_allocated) || packet_alloc_reads != 7'(reads)) fail("packet_alloc fields");
          if (!meta0_write_valid || meta0_write_addr != packet_alloc_id || meta0_write_data != meta) fail("META0 write");
        end
        packets_allocated++;
        packets_out++;
      end else if (meta0_write_valid) begin
        fail("META0 write without packet_alloc");
      end

      // requests leaving the port
      if (dma_rd_req_valid && dma_rd_req_ready) begin
        logic [63:0] row;
        int tag;
        checks++;
        requests++;
        if (requests == 1) first_request_cycle = cycle;
        last_request_cycle = cycle;
        tag = int'(dma_rd_req_tag);
        if (!row_written[tag]) fail($sformatf("request on tag %0d without its TAGRF row", tag));
        row_written[tag] = 1'b0;
        outstanding[tag] = 1'b1;
        due[tag] = cycle + latency_min + int'($urandom % (latency_spread + 1));
        row = rows[tag];
        case (row[1:0])
          2'd0: begin
            read_t read;
            packet_requests++;
            if (expected_reads.size() == 0) begin
              fail("packet read with none expected");
            end else begin
              read = expected_reads.pop_front();
              if (dma_rd_req_addr != read.addr || dma_rd_req_len != 9'(read.len)) begin
                fail($sformatf("read %h+%0d, expected %h+%0d", dma_rd_req_addr, dma_rd_req_len, read.addr, read.len));
              end
              if (row[11:2] != 10'(expected_beat) || row[18:12] != 7'(expected_slot) ||
                  row[29:25] != 5'(read.first_lane) || row[34:30] != 5'(read.last_lane) ||
                  row[35] != read.swap || row[36] != read.sop || row[63:37] != 0) begin
                fail($sformatf("TAGRF row %h for read %h+%0d", row, read.addr, read.len));
              end
              if (row[24:19] != 6'(read.packet)) fail("TAGRF packet");
              expected_beat = (expected_beat + read.beats) % 1024;
              expected_slot = (expected_slot + 1) % 128;
            end
          end
          2'd1: begin
            other_t other;
            if (expected_fetch.size() == 0) begin
              fail("fetch read with none expected");
            end else begin
              other = expected_fetch.pop_front();
              if (dma_rd_req_addr != other.addr || dma_rd_req_len != 9'(other.len) ||
                  row != {30'd0, other.info, 2'd1}) fail("fetch read");
            end
          end
          default: begin
            other_t other;
            if (expected_snap.size() == 0) begin
              fail("snapshot read with none expected");
            end else begin
              other = expected_snap.pop_front();
              if (dma_rd_req_addr != other.addr || dma_rd_req_len != 9'(other.len) ||
                  row != {30'd0, other.info, 2'(other.kind)}) fail("snapshot read");
            end
          end
        endcase
      end

      if (slots_out > most_slots) most_slots = slots_out;
      if (beats_out > most_beats) most_beats = beats_out;
      if (packets_out > most_packets) most_packets = packets_out;
      if (slots_out > 128 || beats_out > 1024 || packets_out > 64) fail("reorder space overrun");
      if (idle && dma_rd_req_valid) fail("idle with a request waiting");
      if (frozen_idle && (packet_alloc_valid || slot_write_valid)) fail("packet work after idle under freeze");
    end
  end


  task automatic wait_done(input int limit);
    int start;
    start = cycle;
    while ((descriptors.size() != 0 || expected_reads.size() != 0 || slots_held.size() != 0 ||
            fetch_driving || snap_driving || tags_in_use != 0 || !idle) && cycle - start < limit) begin
      @(negedge clk);
    end
    if (cycle - start >= limit) begin
      fail($sformatf("not finished after %0d cycles: %0d descriptors, %0d reads, %0d slots, %0d tags, idle %0b",
                     limit, descriptors.size(), expected_reads.size(), slots_held.size(), tags_in_use, idle));
      for (int t = 0; t < 64; t++) if (outstanding[t] || row_written[t]) $display("    tag %0d outstanding %0b written %0b due %0d", t, outstanding[t], row_written[t], due[t]);
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_chains(input int limit);
    int start;
    start = cycle;
    while ((descriptors.size() != 0 || expected_reads.size() != 0) && cycle - start < limit) begin
      @(negedge clk);
    end
    if (cycle - start >= limit) fail("chains not finished");
  endtask

  task automatic report(input string name);
    $display("  %s: %0d checks, %0d errors, most tags %0d, slots %0d, beats %0d, packets %0d",
             name, checks, errors, most_tags, most_slots, most_beats, most_packets);
    most_tags = 0;
    most_slots = 0;
    most_beats = 0;
    most_packets = 0;
  endtask

  int lengths [] = '{1, 12, 13, 31, 32, 33, 255, 256, 257, 511, 1000};

  initial begin
    buffer_t chain [$];
    buffer_t buffer;
    void'($urandom(SEED));
    for (int t = 0; t < 64; t++) begin
      outstanding[t] = 1'b0;
      row_written[t] = 1'b0;
    end
    for (int s = 0; s < 128; s++) landed[s] = 1'b0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    $display("phase 1: first buffer of every length at every start lane");
    for (int lane = 0; lane < 32; lane++) begin
      foreach (lengths[i]) begin
        if (lengths[i] < 12) continue;
        chain.delete();
        buffer.addr = random_address(lane);
        buffer.len = lengths[i];
        chain.push_back(buffer);
        add_chain(chain);
      end
    end
    wait_done(20000);
    report("first buffers");

    $display("phase 2: header buffer, then every length at every start lane, odd offsets");
    ready_percent = 70;
    chain_gap_percent = 30;
    for (int lane = 0; lane < 32; lane++) begin
      foreach (lengths[i]) begin
        chain.delete();
        buffer.addr = random_address(int'($urandom % 32));
        buffer.len = 12 + int'($urandom % 3);
        chain.push_back(buffer);
        buffer.addr = random_address(lane);
        buffer.len = lengths[i];
        chain.push_back(buffer);
        if (i % 3 == 0) begin
          buffer.addr = random_address(int'($urandom % 32));
          buffer.len = lengths[(i + lane) % lengths.size()];
          chain.push_back(buffer);
        end
        add_chain(chain);
      end
    end
    wait_done(40000);
    report("split buffers");

    $display("phase 3: zero-length descriptors inside and at the end of a chain");
    for (int n = 0; n < 40; n++) begin
      chain.delete();
      buffer.addr = random_address(int'($urandom % 32));
      buffer.len = 12 + int'($urandom % 100);
      chain.push_back(buffer);
      buffer.len = 0;
      if (n % 2 == 0) chain.push_back(buffer);
      buffer.addr = random_address(int'($urandom % 32));
      buffer.len = 1 + int'($urandom % 600);
      chain.push_back(buffer);
      buffer.len = 0;
      if (n % 3 != 0) chain.push_back(buffer);
      add_chain(chain);
    end
    wait_done(20000);
    report("zero-length descriptors");

    $display("phase 4: tag exhaustion and reuse, fetch and snapshot reads mixed in");
    latency_min = 200;
    latency_spread = 300;
    other_percent = 10;
    ready_percent = 90;
    chain_gap_percent = 0;
    for (int n = 0; n < 150; n++) begin
      chain.delete();
      buffer.addr = random_address(int'($urandom % 32));
      buffer.len = 12 + int'($urandom % 1600);
      chain.push_back(buffer);
      add_chain(chain);
    end
    wait_chains(100000);
    other_percent = 0;
    wait_done(10000);
    report("tag exhaustion");
    if (tags_freed == 0) fail("no tags returned");

    $display("phase 5: slot, beat and packet exhaustion with a slow reorder, wrap");
    latency_min = 5;
    latency_spread = 20;
    release_percent = 20;
    for (int n = 0; n < 300; n++) begin
      chain.delete();
      for (int d = 0; d < 1 + int'($urandom % 4); d++) begin
        buffer.addr = random_address(int'($urandom % 32));
        buffer.len = d == 0 ? 12 + int'($urandom % 300) : 1 + int'($urandom % 2000);
        chain.push_back(buffer);
      end
      add_chain(chain);
    end
    wait_done(400000);
    release_percent = 100;
    report("reorder exhaustion");

    $display("phase 6: largest chains, 16 descriptors, 9228 bytes");
    release_percent = 50;
    for (int n = 0; n < 6; n++) begin
      int left;
      chain.delete();
      left = 9228;
      for (int d = 0; d < 16; d++) begin
        buffer.addr = random_address(31 - (n % 2));
        buffer.len = d == 15 ? left : 12 + int'($urandom % 600);
        if (buffer.len > left - (15 - d) * 12) buffer.len = 12;
        left -= buffer.len;
        chain.push_back(buffer);
      end
      add_chain(chain);
    end
    wait_done(100000);
    release_percent = 100;
    report("largest chains");

    $display("phase 7: freeze between and inside chains");
    other_percent = 5;
    for (int n = 0; n < 200; n++) begin
      chain.delete();
      for (int d = 0; d < 1 + int'($urandom % 3); d++) begin
        buffer.addr = random_address(int'($urandom % 32));
        buffer.len = 12 + int'($urandom % 700);
        chain.push_back(buffer);
      end
      add_chain(chain);
    end
    for (int n = 0; n < 10; n++) begin
      int waited;
      repeat (50 + $urandom % 100) @(negedge clk);
      freeze = 1'b1;
      waited = 0;
      while (!idle && waited < 5000) begin
        @(negedge clk);
        waited++;
      end
      if (!idle) fail("not idle under freeze");
      frozen_idle = 1'b1;
      repeat (200) @(negedge clk);
      frozen_idle = 1'b0;
      freeze = 1'b0;
    end
    wait_chains(100000);
    other_percent = 0;
    wait_done(10000);
    report("freeze");

    $display("phase 8: 64-byte frames, one 76-byte read a chain, other reads on the port");
    latency_min = 40;
    latency_spread = 40;
    ready_percent = 100;
    other_percent = 4;
    chain_starts = 0;
    for (int n = 0; n < 400; n++) begin
      chain.delete();
      buffer.addr = random_address(int'($urandom % 21));
      buffer.len = 76;
      chain.push_back(buffer);
      add_chain(chain);
    end
    wait_chains(10000);
    other_percent = 0;
    wait_done(10000);
    $display("  FIGURE cycles_per_chain_64B %0.2f",
             real'(last_start_cycle - first_start_cycle) / real'(chain_starts - 1));
    if (real'(last_start_cycle - first_start_cycle) / real'(chain_starts - 1) > 4.0) fail("64-byte chains slower than one every 4 cycles");
    report("64-byte frames");

    $display("phase 9: 1526-byte chains, request rate");
    requests = 0;
    release_rate = 4;
    for (int n = 0; n < 100; n++) begin
      chain.delete();
      buffer.addr = random_address(0);
      buffer.len = 1526;
      chain.push_back(buffer);
      add_chain(chain);
    end
    wait_done(10000);
    $display("  FIGURE cycles_per_read_large %0.2f",
             real'(last_request_cycle - first_request_cycle) / real'(requests - 1));
    if (real'(last_request_cycle - first_request_cycle) / real'(requests - 1) > 8.0) fail("large reads slower than one every 8 cycles");
    report("large frames");

    $display("phase 10: every tag returns to the free list");
    latency_min = 400;
    latency_spread = 0;
    other_percent = 100;
    repeat (300) @(negedge clk);
    other_percent = 0;
    wait_done(10000);
    if (most_tags != TAGS) fail($sformatf("only %0d of %0d tags in use at once", most_tags, TAGS));
    report("tag return");

    if (expected_slots.size() != 0) fail("slot_write pulses missing");
    $display("gather TAGS=%0d: %0d checks", TAGS, checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
