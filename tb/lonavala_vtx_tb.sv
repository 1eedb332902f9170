// Lonavala-VTX top-level testbench
`timescale 1ns/1ps

module lonavala_vtx_tb;
  import vtx_reference::*;

  // Run selection
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.111;
  real core_high_ns;
  real core_low_ns;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         dma_rd_req_valid;
  logic         dma_rd_req_ready = 1'b0;
  logic [63:0]  dma_rd_req_addr;
  logic [8:0]   dma_rd_req_len;
  logic [5:0]   dma_rd_req_tag;

  logic         dma_rd_cpl_valid = 1'b0;
  logic         dma_rd_cpl_ready;
  logic [5:0]   dma_rd_cpl_tag = '0;
  logic         dma_rd_cpl_last = 1'b0;
  logic [255:0] dma_rd_cpl_data = '0;

  logic         dma_wr_valid;
  logic         dma_wr_ready = 1'b0;
  logic [63:0]  dma_wr_addr;
  logic [255:0] dma_wr_data;
  logic [31:0]  dma_wr_be;

  logic         tx_tvalid;
  logic         tx_tready = 1'b0;
  logic [255:0] tx_tdata;
  logic [31:0]  tx_tkeep;
  logic         tx_tlast;
  logic [7:0]   tx_tuser;

  logic         doorbell_valid = 1'b0;
  logic         doorbell_ready;
  logic [7:0]   doorbell_queue = '0;
  logic [15:0]  doorbell_avail_idx = '0;

  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  lonavala_vtx dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .dma_rd_req_valid   (dma_rd_req_valid),
    .dma_rd_req_ready   (dma_rd_req_ready),
    .dma_rd_req_addr    (dma_rd_req_addr),
    .dma_rd_req_len     (dma_rd_req_len),
    .dma_rd_req_tag     (dma_rd_req_tag),
    .dma_rd_cpl_valid   (dma_rd_cpl_valid),
    .dma_rd_cpl_ready   (dma_rd_cpl_ready),
    .dma_rd_cpl_tag     (dma_rd_cpl_tag),
    .dma_rd_cpl_last    (dma_rd_cpl_last),
    .dma_rd_cpl_data    (dma_rd_cpl_data),
    .dma_wr_valid       (dma_wr_valid),
    .dma_wr_ready       (dma_wr_ready),
    .dma_wr_addr        (dma_wr_addr),
    .dma_wr_data        (dma_wr_data),
    .dma_wr_be          (dma_wr_be),
    .tx_tvalid          (tx_tvalid),
    .tx_tready          (tx_tready),
    .tx_tdata           (tx_tdata),
    .tx_tkeep           (tx_tkeep),
    .tx_tlast           (tx_tlast),
    .tx_tuser           (tx_tuser),
    .doorbell_valid     (doorbell_valid),
    .doorbell_ready     (doorbell_ready),
    .doorbell_queue     (doorbell_queue),
    .doorbell_avail_idx (doorbell_avail_idx),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Bench state
  host_memory memory;
  queue_model queues[QUEUES];
  random_source rng;
  random_source data_rng;
  longint cycle = 0;
  longint ring_cycle = 0;
  int errors = 0;
  bit finished = 0;

  // Completion and back-pressure settings of the current phase
  int round_trip = 225;
  int round_trip_jitter = 0;
  int completion_mode = 0;
  int completion_gap_percent = 0;
  int interleave_percent = 0;
  int request_ready_percent = 100;
  int write_ready_percent = 100;
  int tready_percent = 100;
  int doorbell_gap_percent = 0;

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // Host memory layout
  longint unsigned next_free = 64'h0000_0123_4560_0000;
  longint unsigned image_addr = 64'h0000_00F0_0000_0000;
  int used_ring_owner [longint unsigned];
  bit image_region [longint unsigned];

  function automatic longint unsigned allocate(longint unsigned bytes, int lane);
    longint unsigned base = (next_free + 31) & ~64'd31;
    if (lane < 0) begin
      lane = int'(rng.below(32));
    end
    base = base + longint'(lane);
    next_free = base + bytes + 32 * longint'(rng.below(3));
    return base;
  endfunction

  //--------------------------------------------------------------------------
  // Reset control and protocol rules
  //--------------------------------------------------------------------------

  bit core_reset_request = 1;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  longint core_reset_release_cycle = 0;
  bit out_of_first_reset = 0;

  bit req_stalled;
  bit [78:0] req_payload;
  bit wr_stalled;
  bit [351:0] wr_payload;
  bit tx_stalled;
  bit [296:0] tx_payload;

  function automatic void check_port_rules();
    if (!core_rst_n) begin
      if (core_reset_edges >= 1) begin
        if (dma_rd_req_valid !== 1'b0) fail("dma_rd_req_valid high in core reset");
        if (dma_rd_cpl_ready !== 1'b0) fail("dma_rd_cpl_ready high in core reset");
        if (dma_wr_valid !== 1'b0) fail("dma_wr_valid high in core reset");
        if (tx_tvalid !== 1'b0) fail("tx_tvalid high in core reset");
        if (doorbell_ready !== 1'b0) fail("doorbell_ready high in core reset");
      end
      req_stalled = 0;
      wr_stalled = 0;
      tx_stalled = 0;
      return;
    end

    if (out_of_first_reset) begin
      if ($isunknown({dma_rd_req_valid, dma_rd_cpl_ready, dma_wr_valid, tx_tvalid, tx_tlast,
                      doorbell_ready, ring_out_valid})) begin
        fail("unknown value on a control output");
      end
    end

    if (req_stalled) begin
      if (dma_rd_req_valid !== 1'b1) begin
        fail("dma_rd_req_valid fell without ready");
      end else if ({dma_rd_req_addr, dma_rd_req_len, dma_rd_req_tag} != req_payload) begin
        fail("dma_rd_req payload changed while stalled");
      end
    end
    req_stalled = dma_rd_req_valid && !dma_rd_req_ready;
    req_payload = {dma_rd_req_addr, dma_rd_req_len, dma_rd_req_tag};

    if (wr_stalled) begin
      if (dma_wr_valid !== 1'b1) begin
        fail("dma_wr_valid fell without ready");
      end else if ({dma_wr_addr, dma_wr_data, dma_wr_be} != wr_payload) begin
        fail("dma_wr payload changed while stalled");
      end
    end
    wr_stalled = dma_wr_valid && !dma_wr_ready;
    wr_payload = {dma_wr_addr, dma_wr_data, dma_wr_be};

    if (tx_stalled) begin
      if (tx_tvalid !== 1'b1) begin
        fail("tx_tvalid fell without tready");
      end else if ({tx_tdata, tx_tkeep, tx_tlast, tx_tuser} != tx_payload) begin
        fail("tx payload changed while stalled");
      end
    end
    tx_stalled = tx_tvalid && !tx_tready;
    tx_payload = {tx_tdata, tx_tkeep, tx_tlast, tx_tuser};
  endfunction

  //--------------------------------------------------------------------------
  // Doorbells
  //--------------------------------------------------------------------------

  int doorbell_fifo_queue[$];
  int doorbell_fifo_index[$];
  bit doorbell_taken = 0;
  longint doorbells_accepted = 0;
  longint first_doorbell_accept_cycle = -1;
  longint last_doorbell_cycle = -1;

  function automatic void ring_doorbell(int queue, int unsigned index);
    doorbell_fifo_queue.push_back(queue);
    doorbell_fifo_index.push_back(int'(index & 16'hFFFF));
  endfunction

  function automatic void monitor_doorbell();
    if (core_rst_n && doorbell_valid && doorbell_ready) begin
      int queue = int'(doorbell_queue);
      doorbell_taken = 1;
      doorbells_accepted++;
      last_doorbell_cycle = cycle;
      if (first_doorbell_accept_cycle < 0) begin
        first_doorbell_accept_cycle = cycle;
      end
      queues[queue].doorbell_seen = 1;
      queues[queue].last_doorbell = int'(doorbell_avail_idx);
      void'(doorbell_fifo_queue.pop_front());
      void'(doorbell_fifo_index.pop_front());
    end
  endfunction

  function automatic void drive_doorbell();
    if (!core_rst_n) begin
      doorbell_valid = 1'b0;
    end else if (doorbell_valid && !doorbell_taken) begin
      doorbell_valid = 1'b1;
    end else begin
      doorbell_valid = 1'b0;
      if (doorbell_fifo_queue.size() > 0 && !rng.chance(doorbell_gap_percent)) begin
        doorbell_valid = 1'b1;
        doorbell_queue = 8'(doorbell_fifo_queue[0]);
        doorbell_avail_idx = 16'(doorbell_fifo_index[0]);
      end
    end
    doorbell_taken = 0;
  endfunction

  //--------------------------------------------------------------------------
  // DMA read responder
  //--------------------------------------------------------------------------

  typedef struct {
    bit active;
    longint unsigned addr;
    int length;
    int beats;
    int sent;
    longint due;
    longint last_due;
    longint issued;
  } read_state_t;

  read_state_t reads[TAGS];
  int issue_order[$];
  int current_tag = -1;
  int group_tags[$];
  int group_position = 0;
  bit cpl_taken = 0;
  longint read_requests = 0;
  longint cpl_beats_taken = 0;
  longint cpl_stall_cycles = 0;
  longint cpl_idle_cycles = 0;
  longint last_cpl_cycle = -1;
  int avail_reads_seen[QUEUES];
  int avail_read_order[$];
  int outstanding_reads = 0;
  int peak_outstanding_reads = 0;
  longint last_request_cycle = 0;
  longint rob_beats_allocated = 0;

  // Avail index re-reads still due after a freeze is lifted, by address
  bit refresh_pending [longint unsigned];
  bit refresh_watch = 0;

  // Directed timing of single reads, found by their address
  localparam longint HELD = 64'h7FFF_FFFF_FFFF_FFFF;
  longint unsigned held_addr = 0;
  int held_tag = -1;
  longint unsigned chase_addr = 0;
  int chase_tag = -1;
  longint unsigned chaser_addr = 0;
  int chaser_tag = -1;
  int chase_offset = 0;
  longint chase_cycle = -1;

  // Descriptor beat and first data read of a lone chain, found by their address
  longint unsigned fetch_desc_addr = 0;
  longint unsigned fetch_data_addr = 0;
  longint fetch_desc_cycle = -1;
  longint fetch_data_cycle = -1;

  // Find what a read touches, for the access and split rules
  function automatic void check_read_request(longint unsigned addr, int length, int tag);
    longint bad;
    if (tag >= TAGS) begin
      fail($sformatf("read tag %0d is not below TAGS", tag));
      return;
    end
    if (reads[tag].active) begin
      fail($sformatf("read tag %0d reused while outstanding (addr %h)", tag, addr));
    end
    if (length < 1 || length > 256) begin
      fail($sformatf("read len %0d at %h outside 1 to 256", length, addr));
      return;
    end
    if (longint'(length) > 256 - longint'(addr & 31)) begin
      fail($sformatf("read len %0d at %h is above 256 - addr mod 32 (%0d beats)",
                     length, addr, ((addr & 31) + longint'(length) + 31) >> 5));
    end
    bad = memory.first_unreadable(addr, length);
    if (bad >= 0) begin
      fail($sformatf("read of %0d bytes at %h touches %h, which the engine must not read",
                     length, addr, bad));
    end
    if (memory.all_buffer(addr, length) && ((addr + longint'(length)) & 31) != 0
        && !memory.buffer_end.exists(addr + longint'(length))) begin
      fail($sformatf("buffer read of %0d bytes at %h neither ends its buffer nor a 32-byte beat",
                     length, addr));
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (queues[q].enabled && addr >= queues[q].avail_addr + 4
          && addr < queues[q].avail_addr + 4 + 2 * longint'(queues[q].size)) begin
        avail_reads_seen[q]++;
        avail_read_order.push_back(q);
      end
    end
  endfunction

  function automatic void monitor_read_requests();
    if (core_rst_n && dma_rd_req_valid && dma_rd_req_ready) begin
      int tag = int'(dma_rd_req_tag);
      int length = int'(dma_rd_req_len);
      longint unsigned addr = dma_rd_req_addr;
      check_read_request(addr, length, tag);

      // Check that the avail re-reads after a freeze come before any other read
      if (refresh_watch) begin
        if (length == 2 && refresh_pending.exists(addr)) begin
          refresh_pending.delete(addr);
          refresh_watch = refresh_pending.size() != 0;
        end else begin
          fail($sformatf("read of %0d bytes at %h while %0d avail indices are still to be read again after the freeze",
                         length, addr, refresh_pending.size()));
        end
      end
      if (tag < TAGS && length >= 1 && length <= 256) begin
        reads[tag].active = 1;
        reads[tag].addr = addr;
        reads[tag].length = length;
        reads[tag].beats = int'(((addr & 31) + longint'(length) + 31) >> 5);
        reads[tag].sent = 0;
        reads[tag].due = cycle + round_trip + int'(rng.below(round_trip_jitter + 1));
        reads[tag].last_due = 0;
        reads[tag].issued = cycle;
        if (memory.all_buffer(addr, length)) begin
          rob_beats_allocated += reads[tag].beats;
        end
        if (held_addr != 0 && addr == held_addr) begin
          reads[tag].due = HELD;
          held_tag = tag;
        end
        if (chase_addr != 0 && addr == chase_addr) begin
          chase_tag = tag;
        end
        if (chaser_addr != 0 && addr == chaser_addr) begin
          reads[tag].last_due = HELD;
          chaser_tag = tag;
        end
        issue_order.push_back(tag);
        outstanding_reads++;
        if (outstanding_reads > peak_outstanding_reads) begin
          peak_outstanding_reads = outstanding_reads;
        end
      end
      read_requests++;
      last_request_cycle = cycle;
      if (fetch_data_addr != 0 && addr == fetch_data_addr && fetch_data_cycle < 0) begin
        fetch_data_cycle = cycle;
      end
    end
  endfunction

  function automatic void monitor_completions();
    if (core_rst_n && dma_rd_cpl_valid && !dma_rd_cpl_ready) begin
      cpl_stall_cycles++;
    end
    if (core_rst_n && !dma_rd_cpl_valid) begin
      cpl_idle_cycles++;
    end
    if (core_rst_n && dma_rd_cpl_valid && dma_rd_cpl_ready) begin
      int tag = int'(dma_rd_cpl_tag);
      cpl_taken = 1;
      cpl_beats_taken++;
      if (fetch_desc_addr != 0 && reads[tag].addr <= fetch_desc_addr
          && fetch_desc_addr < reads[tag].addr + longint'(reads[tag].length)
          && (reads[tag].addr >> 5) + longint'(reads[tag].sent) == (fetch_desc_addr >> 5)) begin
        fetch_desc_cycle = cycle;
      end
      last_cpl_cycle = cycle;
      reads[tag].sent++;
      if (reads[tag].sent == reads[tag].beats) begin
        // Offer the chaser's last beat for the edge chase_offset after this one
        if (tag == chase_tag && chaser_tag >= 0) begin
          chase_cycle = cycle;
          reads[chaser_tag].last_due = cycle + chase_offset - 1;
          chase_tag = -1;
        end
        reads[tag].active = 0;
        outstanding_reads--;
        foreach (issue_order[i]) begin
          if (issue_order[i] == tag) begin
            issue_order.delete(i);
            break;
          end
        end
      end
    end
  endfunction

  function automatic bit [255:0] completion_beat(int tag, int index);
    longint unsigned beat = (reads[tag].addr >> 5) + longint'(index);
    longint unsigned first = reads[tag].addr;
    longint unsigned stop = reads[tag].addr + longint'(reads[tag].length);
    bit [255:0] data = memory.read_beat(beat);
    bit [255:0] noise = data_rng.beat();
    for (int lane = 0; lane < 32; lane++) begin
      longint unsigned byte_addr = (beat << 5) + longint'(lane);
      if (byte_addr < first || byte_addr >= stop) begin
        data[lane*8 +: 8] = noise[lane*8 +: 8];
      end
    end
    return data;
  endfunction

  function automatic bit ready_to_send(int tag);
    return reads[tag].active && reads[tag].due <= cycle && reads[tag].sent < reads[tag].beats
           && (reads[tag].sent < reads[tag].beats - 1 || reads[tag].last_due <= cycle);
  endfunction

  function automatic int choose_completion();
    int candidates[$];
    foreach (issue_order[i]) begin
      if (ready_to_send(issue_order[i])) begin
        candidates.push_back(issue_order[i]);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    case (completion_mode)
      0: begin
        if (current_tag >= 0 && ready_to_send(current_tag)) begin
          return current_tag;
        end
        current_tag = candidates[0];
        return current_tag;
      end
      1: begin
        if (current_tag >= 0 && ready_to_send(current_tag) && !rng.chance(interleave_percent)) begin
          return current_tag;
        end
        current_tag = candidates[rng.below(candidates.size())];
        return current_tag;
      end
      default: begin
        // Interleave groups of eight tags beat by beat
        int live[$];
        foreach (group_tags[i]) begin
          if (ready_to_send(group_tags[i])) begin
            live.push_back(group_tags[i]);
          end
        end
        group_tags = live;
        if (group_tags.size() == 0) begin
          if (candidates.size() >= 8 || cycle - reads[candidates[0]].due > 64) begin
            for (int i = 0; i < candidates.size() && i < 8; i++) begin
              group_tags.push_back(candidates[i]);
            end
            group_position = 0;
          end else begin
            return -1;
          end
        end
        group_position = (group_position + 1) % group_tags.size();
        return group_tags[group_position];
      end
    endcase
  endfunction

  function automatic void drive_responder();
    if (!core_rst_n) begin
      // The fabric adapter's read channel is reset with the core
      for (int t = 0; t < TAGS; t++) begin
        reads[t].active = 0;
      end
      issue_order.delete();
      group_tags.delete();
      current_tag = -1;
      outstanding_reads = 0;
      rob_beats_allocated = 0;
      dma_rd_req_ready = 1'b0;
      dma_rd_cpl_valid = 1'b0;
      cpl_taken = 0;
      return;
    end
    dma_rd_req_ready = rng.chance(request_ready_percent);
    if (dma_rd_cpl_valid && !cpl_taken) begin
      return;
    end
    cpl_taken = 0;
    dma_rd_cpl_valid = 1'b0;
    if (rng.chance(completion_gap_percent)) begin
      return;
    end
    begin
      int tag = choose_completion();
      if (tag >= 0) begin
        dma_rd_cpl_valid = 1'b1;
        dma_rd_cpl_tag = 6'(tag);
        dma_rd_cpl_data = completion_beat(tag, reads[tag].sent);
        dma_rd_cpl_last = (reads[tag].sent == reads[tag].beats - 1);
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // DMA writes: used ring and snapshot image
  //--------------------------------------------------------------------------

  longint writes_taken = 0;
  int rejected_since_reset = 0;
  int frames_since_reset = 0;
  bit expect_quiet = 0;
  bit freeze_requested = 0;
  bit image_beats_written [longint unsigned];

  task automatic request_freeze();
    image_beats_written.delete();
    freeze_requested = 1;
    reg_write(REG_CONTROL, 64'h1);
  endtask

  task automatic lift_freeze(bit [63:0] control);
    expect_quiet = 0;
    freeze_requested = 0;
    if (control == 0) begin
      refresh_pending.delete();
      for (int q = 0; q < QUEUES; q++) begin
        if (queues[q].enabled) begin
          refresh_pending[queues[q].avail_addr + 2] = 1;
        end
      end
      refresh_watch = refresh_pending.size() != 0;
    end
    reg_write(REG_CONTROL, control);
  endtask

  function automatic void publish_used(int q, int unsigned new_index);
    queue_model queue = queues[q];
    int distance = index_distance(queue.index_of(queue.used_published), new_index);
    if (distance > queue.published - queue.used_published) begin
      fail($sformatf("queue %0d used idx written as %0d, beyond the %0d chains outstanding from %0d",
                     q, new_index, queue.published - queue.used_published,
                     queue.index_of(queue.used_published)));
      return;
    end
    for (int k = queue.used_published; k < queue.used_published + distance; k++) begin
      chain_result entry = queue.entries[k];
      int slot = int'(queue.index_of(k)) & (queue.size - 1);
      longint unsigned element = queue.used_addr + 4 + 8 * longint'(slot);
      int unsigned id = int'(memory.read_le(element, 4));
      int unsigned length = int'(memory.read_le(element + 4, 4));
      if (id != entry.head || length != entry.used_len) begin
        fail($sformatf("queue %0d used element %0d: id %0d len %0d, expected id %0d len %0d%s",
                       q, queue.index_of(k), id, length, entry.head, entry.used_len,
                       entry.rejected ? $sformatf(" (rejected: %s)", entry.reason) : ""));
      end
      if (!entry.rejected && !entry.sent) begin
        fail($sformatf("queue %0d used element %0d published before its frame was sent",
                       q, queue.index_of(k)));
      end
      if (entry.rejected) begin
        rejected_since_reset++;
      end
      entry.used = 1;
      foreach (entry.desc_indices[i]) begin
        queue.desc_busy[entry.desc_indices[i]] = 0;
        queue.descriptors_busy--;
      end
    end
    queue.used_published += distance;
  endfunction

  function automatic void monitor_writes();
    if (core_rst_n && dma_wr_valid && dma_wr_ready) begin
      longint unsigned addr = dma_wr_addr;
      int idx_queue = -1;
      writes_taken++;
      if (expect_quiet) begin
        fail($sformatf("DMA write at %h while the engine is frozen", addr));
      end
      if ((addr & 31) != 0) begin
        fail($sformatf("DMA write address %h is not 32-byte aligned", addr));
        return;
      end
      if (dma_wr_be == 0) begin
        fail($sformatf("DMA write at %h with no byte enabled", addr));
      end
      for (int lane = 0; lane < 32; lane++) begin
        if (dma_wr_be[lane]) begin
          longint unsigned byte_addr = addr + longint'(lane);
          if (!memory.is_writable(byte_addr)) begin
            fail($sformatf("DMA write to %h, which the engine must not write", byte_addr));
            continue;
          end
          if (used_ring_owner.exists(byte_addr >> 5)) begin
            int q = used_ring_owner[byte_addr >> 5];
            longint unsigned offset = byte_addr - queues[q].used_addr;
            if (offset == 2 || offset == 3) begin
              idx_queue = q;
            end else if (offset >= 4) begin
              int slot = int'((offset - 4) >> 3);
              int head_slot = int'(queues[q].index_of(queues[q].used_published)) & (queues[q].size - 1);
              int ahead = (slot - head_slot) & (queues[q].size - 1);
              if (ahead >= queues[q].published - queues[q].used_published) begin
                fail($sformatf("queue %0d used element slot %0d written with no chain outstanding there",
                               q, slot));
              end
            end
          end
          memory.write_byte(byte_addr, dma_wr_data[lane*8 +: 8]);
        end
      end
      if (addr >= image_addr && addr < image_addr + IMAGE_BYTES) begin
        if (!freeze_requested) begin
          fail($sformatf("image beat written at %h with no freeze requested", addr));
        end
        image_beats_written[addr] = 1;
        if (image_beats_written.size() == IMAGE_BEATS && !expect_quiet) begin
          // From the last image beat on, the frozen engine must not move
          expect_quiet = 1;
          note("image written");
        end
      end
      if (idx_queue >= 0) begin
        longint unsigned at = queues[idx_queue].used_addr + 2;
        if (!dma_wr_be[int'(at & 31)] || !dma_wr_be[int'((at + 1) & 31)]) begin
          fail($sformatf("queue %0d used idx written by halves", idx_queue));
        end
        publish_used(idx_queue, int'(memory.read_le(at, 2)));
      end
    end
  endfunction

  function automatic void drive_write_sink();
    dma_wr_ready = core_rst_n && rng.chance(write_ready_percent);
  endfunction

  //--------------------------------------------------------------------------
  // Transmit stream
  //--------------------------------------------------------------------------

  byte unsigned frame_bytes[$];
  int frame_queue = -1;
  longint tx_beats = 0;
  longint frames_sent = 0;
  longint frame_bytes_sent = 0;
  longint first_tvalid_cycle = -1;
  longint frame_start_cycles[$];
  bit record_frame_starts = 0;
  int replay_queue_ids[$];
  int replay_positions[$];

  function automatic void check_frame(int q, longint finish_cycle);
    queue_model queue = queues[q];
    int position;
    chain_result entry;
    if (!queue.enabled) begin
      fail($sformatf("frame of %0d bytes on queue %0d, which is not set up", frame_bytes.size(), q));
      return;
    end
    position = queue.next_frame;
    while (position < queue.published && queue.entries[position].rejected) begin
      position++;
    end
    if (position >= queue.published) begin
      fail($sformatf("extra frame of %0d bytes on queue %0d (no chain left to send)",
                     frame_bytes.size(), q));
      return;
    end
    entry = queue.entries[position];
    if (replay_queue_ids.size() > 0) begin
      if (replay_queue_ids[0] != q || replay_positions[0] != position) begin
        fail($sformatf("frame on queue %0d avail %0d sent before the restored chain of queue %0d avail %0d",
                       q, queue.index_of(position), replay_queue_ids[0],
                       queues[replay_queue_ids[0]].index_of(replay_positions[0])));
      end
      void'(replay_queue_ids.pop_front());
      void'(replay_positions.pop_front());
    end
    if (frame_bytes.size() != entry.frame.size()) begin
      fail($sformatf("queue %0d avail %0d head %0d: frame of %0d bytes, expected %0d",
                     q, queue.index_of(position), entry.head, frame_bytes.size(), entry.frame.size()));
    end else begin
      for (int i = 0; i < frame_bytes.size(); i++) begin
        if (frame_bytes[i] != entry.frame[i]) begin
          bit zero_alternative = 0;
          if (i == entry.csum_position || i == entry.csum_position + 1) begin
            bit [15:0] expected = {entry.frame[entry.csum_position], entry.frame[entry.csum_position + 1]};
            bit [15:0] seen = {frame_bytes[entry.csum_position], frame_bytes[entry.csum_position + 1]};
            // Both encodings of one's-complement zero are accepted
            zero_alternative = (expected == 16'h0000 && seen == 16'hFFFF)
                               || (expected == 16'hFFFF && seen == 16'h0000);
          end
          if (!zero_alternative) begin
            fail($sformatf("queue %0d avail %0d head %0d: frame byte %0d is %h, expected %h%s",
                           q, queue.index_of(position), entry.head, i, frame_bytes[i], entry.frame[i],
                           entry.csum_position >= 0 ? $sformatf(" (checksum at %0d)", entry.csum_position) : ""));
            break;
          end
        end
      end
    end
    entry.sent = 1;
    queue.next_frame = position + 1;
    frames_sent++;
    frames_since_reset++;
    frame_bytes_sent += frame_bytes.size();
  endfunction

  function automatic void monitor_stream();
    if (!core_rst_n) begin
      // The stream receiver is reset with the core and drops a cut frame
      frame_bytes.delete();
      frame_queue = -1;
      return;
    end
    if (tx_tvalid && first_tvalid_cycle < 0) begin
      first_tvalid_cycle = cycle;
    end
    if (expect_quiet && tx_tvalid) begin
      fail("tx_tvalid while the engine is frozen");
    end
    if (tx_tvalid && tx_tready) begin
      int lanes = 0;
      tx_beats++;
      while (lanes < 32 && tx_tkeep[lanes]) begin
        lanes++;
      end
      if (lanes == 0 || (lanes < 32 && (tx_tkeep >> lanes) != 0)) begin
        fail($sformatf("tkeep %h is not contiguous from lane 0", tx_tkeep));
      end
      if (!tx_tlast && lanes != 32) begin
        fail($sformatf("tkeep %h on a beat without tlast", tx_tkeep));
      end
      if (frame_queue >= 0 && int'(tx_tuser) != frame_queue) begin
        fail($sformatf("tuser changed from %0d to %0d inside a frame", frame_queue, tx_tuser));
      end
      if (record_frame_starts && frame_bytes.size() == 0) begin
        frame_start_cycles.push_back(cycle);
      end
      frame_queue = int'(tx_tuser);
      for (int lane = 0; lane < lanes; lane++) begin
        frame_bytes.push_back(tx_tdata[lane*8 +: 8]);
      end
      if (tx_tlast) begin
        check_frame(frame_queue, cycle);
        frame_bytes.delete();
        frame_queue = -1;
      end
    end
  endfunction

  function automatic void drive_stream_sink();
    tx_tready = core_rst_n && rng.chance(tready_percent);
  endfunction

  //--------------------------------------------------------------------------
  // Core clock processes
  //--------------------------------------------------------------------------

  always @(posedge core_clk) begin
    cycle++;
    check_port_rules();
    if (!core_rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (expect_quiet && core_rst_n && dma_rd_req_valid) begin
      fail("dma_rd_req_valid while the engine is frozen");
    end
    monitor_doorbell();
    monitor_read_requests();
    monitor_completions();
    monitor_writes();
    monitor_stream();
  end

  always @(negedge core_clk) begin
    if (core_rst_n == core_reset_request) begin
      core_rst_n = !core_reset_request;
      if (core_rst_n) begin
        core_reset_release_cycle = cycle;
      end
    end
    drive_doorbell();
    drive_responder();
    drive_write_sink();
    drive_stream_sink();
  end

  //--------------------------------------------------------------------------
  // Register ring
  //--------------------------------------------------------------------------

  bit [87:0] ring_rx_bytes[$];
  int ring_rx_lengths[$];
  bit [87:0] ring_collect;
  int ring_collect_count = 0;
  bit ring_lock = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      if (ring_reset_edges >= 1 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high in ring reset");
      end
      ring_reset_edges++;
    end else begin
      ring_reset_edges = 0;
    end
    if (ring_out_valid === 1'b1) begin
      ring_collect[ring_collect_count*8 +: 8] = ring_out_data;
      ring_collect_count++;
      if (ring_collect_count == 11) begin
        ring_rx_bytes.push_back(ring_collect);
        ring_rx_lengths.push_back(11);
        ring_collect_count = 0;
      end
    end else if (ring_collect_count != 0) begin
      ring_rx_bytes.push_back(ring_collect);
      ring_rx_lengths.push_back(ring_collect_count);
      ring_collect_count = 0;
    end
  end

  // Drive a frame from the next falling edge, one byte a cycle
  task automatic ring_send(bit [87:0] frame, int length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[i*8 +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  function automatic bit [87:0] ring_frame(bit [7:0] hop, bit write, bit [7:0] address, bit [63:0] data);
    return {data, address, {7'b0, write}, hop};
  endfunction

  // Send one frame and check what the node returns
  task automatic ring_access(bit write, bit [7:0] hop, bit [7:0] address, bit [63:0] wdata,
                             output bit [63:0] rdata);
    bit [87:0] frame = ring_frame(hop, write, address, wdata);
    bit [87:0] back;
    int waited = 0;
    wait (!ring_lock);
    ring_lock = 1;
    ring_rx_bytes.delete();
    ring_rx_lengths.delete();
    ring_send(frame, 11);
    while (ring_rx_bytes.size() == 0 && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    rdata = '0;
    if (ring_rx_bytes.size() == 0) begin
      fail($sformatf("ring frame to register %0d came back from no node", address));
    end else begin
      int length = ring_rx_lengths.pop_front();
      back = ring_rx_bytes.pop_front();
      if (length != 11) begin
        fail($sformatf("ring frame to register %0d came back with %0d bytes", address, length));
      end
      if (back[7:0] != hop - 8'd1) begin
        fail($sformatf("ring frame hop count %0d came back as %0d", hop, back[7:0]));
      end
      if (back[15:8] != {(hop == 0) ? 1'b1 : 1'b0, 6'b0, write}) begin
        fail($sformatf("ring frame command %h came back as %h (hop %0d)", {7'b0, write}, back[15:8], hop));
      end
      if (back[23:16] != address) begin
        fail($sformatf("ring frame address %h came back as %h", address, back[23:16]));
      end
      if ((write || hop != 0) && back[87:24] != wdata) begin
        fail($sformatf("ring frame data %h came back as %h", wdata, back[87:24]));
      end
      rdata = back[87:24];
    end
    ring_lock = 0;
  endtask

  task automatic reg_write(bit [7:0] address, bit [63:0] data);
    bit [63:0] unused;
    ring_access(1, 0, address, data, unused);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [63:0] data);
    ring_access(0, 0, address, '0, data);
  endtask

  task automatic wait_status(int bit_index, bit value, int tries, string what);
    bit [63:0] status;
    for (int i = 0; i < tries; i++) begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] == value) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d never became %0d (%s), last STATUS %h", bit_index, value, what, status));
  endtask

  task automatic queue_command(int q, bit select, bit write, bit [127:0] row, output bit [127:0] result);
    bit [63:0] low;
    bit [63:0] high;
    if (write) begin
      reg_write(REG_QUEUE_DATA0, row[63:0]);
      reg_write(REG_QUEUE_DATA1, row[127:64]);
    end
    reg_write(REG_QUEUE_CMD, {54'b0, write, select, 8'(q)});
    wait_status(STATUS_BUSY, 0, 200, "after a queue command");
    result = '0;
    if (!write) begin
      reg_read(REG_QUEUE_DATA0, low);
      reg_read(REG_QUEUE_DATA1, high);
      result = {high, low};
    end
  endtask

  task automatic read_context(int q, bit select, output bit [127:0] row);
    queue_command(q, select, 0, '0, row);
  endtask

  //--------------------------------------------------------------------------
  // Driver: queues, chains and avail entries in host memory
  //--------------------------------------------------------------------------

  typedef struct {
    int frame_bytes;
    int descriptors;
    bit header_alone;
    int first_lane;
    bit needs_csum;
    bit scattered;
    int special;
  } chain_spec_t;

  localparam int SPECIAL_NONE = 0;
  localparam int SPECIAL_INDIRECT = 1;
  localparam int SPECIAL_WRITE = 2;
  localparam int SPECIAL_SHORT_FIRST = 3;
  localparam int SPECIAL_SEVENTEEN = 4;
  localparam int SPECIAL_ZERO_MIDDLE = 5;
  localparam int SPECIAL_INDIRECT_MIDDLE = 6;
  localparam int SPECIAL_LANE4_ALL = 7;

  function automatic chain_spec_t simple_chain(int frame_length, int lane, bit csum);
    chain_spec_t spec;
    spec.frame_bytes = frame_length;
    spec.descriptors = 1;
    spec.header_alone = 0;
    spec.first_lane = lane;
    spec.needs_csum = csum;
    spec.scattered = 0;
    spec.special = SPECIAL_NONE;
    return spec;
  endfunction

  // Descriptor table placement of the next queue: 0 or 16 mod 32, or at random
  int desc_table_lane = -1;

  // Lay out the host side of a queue
  function automatic void create_queue(int q, int size, int unsigned start_index);
    queue_model queue = new(q);
    queue.size = size;
    queue.start_index = start_index & 16'hFFFF;
    queue.desc_addr = allocate(16 * size, (desc_table_lane >= 0) ? desc_table_lane : (rng.chance(50) ? 0 : 16));
    queue.avail_addr = allocate(4 + 2 * size, 2 * int'(rng.below(16)));
    queue.used_addr = allocate(4 + 8 * size, 4 * int'(rng.below(8)));
    queue.desc_busy = new[size];
    queue.desc_next = 0;
    queue.descriptors_busy = 0;
    for (int i = 0; i < 16 * size; i++) begin
      memory.write_byte(queue.desc_addr + longint'(i), 8'h00);
    end
    memory.mark(0, queue.desc_addr, 16 * size, 1);
    memory.write_le(queue.avail_addr, 2, 0);
    memory.write_le(queue.avail_addr + 2, 2, queue.start_index);
    for (int i = 0; i < size; i++) begin
      memory.write_le(queue.avail_addr + 4 + 2 * longint'(i), 2, 0);
    end
    memory.mark(0, queue.avail_addr, 4 + 2 * size, 1);
    memory.write_le(queue.used_addr, 2, 0);
    memory.write_le(queue.used_addr + 2, 2, queue.start_index);
    memory.mark(1, queue.used_addr + 2, 2 + 8 * size, 1);
    for (longint unsigned beat = queue.used_addr >> 5; beat <= (queue.used_addr + 4 + 8 * size) >> 5; beat++) begin
      used_ring_owner[beat] = q;
    end
    queues[q] = queue;
  endfunction

  // Take a queue's host memory out of use after a core reset
  function automatic void retire_queue(int q);
    queue_model queue = queues[q];
    if (!queue.enabled) begin
      return;
    end
    memory.mark(0, queue.desc_addr, 16 * queue.size, 0);
    memory.mark(0, queue.avail_addr, 4 + 2 * queue.size, 0);
    memory.mark(1, queue.used_addr + 2, 2 + 8 * queue.size, 0);
    foreach (queue.entries[k]) begin
      chain_result entry = queue.entries[k];
      foreach (entry.buffers_addr[i]) begin
        memory.mark(0, entry.buffers_addr[i], entry.buffers_len[i], 0);
      end
    end
    queues[q] = new(q);
  endfunction

  // Write a queue's context rows through the ring
  task automatic setup_queue(int q);
    bit [127:0] unused;
    queue_model queue = queues[q];
    queue_command(q, 0, 1, ctx0_row(queue), unused);
    queue.enabled = 1;
    queue_command(q, 1, 1, ctx1_row(queue, queue.start_index, queue.start_index, queue.start_index, 1),
                  unused);
  endtask

  // Descriptors are taken in ring order when they can be, else scattered
  function automatic bit take_descriptors(queue_model queue, int count, bit scattered, ref int indices[$]);
    indices.delete();
    if (queue.size - queue.descriptors_busy < count) begin
      return 0;
    end
    if (!scattered) begin
      bit free_run = 1;
      for (int i = 0; i < count; i++) begin
        if (queue.desc_busy[(queue.desc_next + i) % queue.size]) begin
          free_run = 0;
        end
      end
      if (free_run) begin
        for (int i = 0; i < count; i++) begin
          indices.push_back((queue.desc_next + i) % queue.size);
        end
      end
    end
    if (indices.size() == 0) begin
      int start = int'(rng.below(queue.size));
      for (int i = 0; i < queue.size && indices.size() < count; i++) begin
        int index = (start + i * 7 + i / queue.size) % queue.size;
        if (!queue.desc_busy[index] && !(index inside {indices})) begin
          indices.push_back(index);
        end
      end
      for (int i = 0; i < queue.size && indices.size() < count; i++) begin
        if (!queue.desc_busy[i] && !(i inside {indices})) begin
          indices.push_back(i);
        end
      end
      // Shuffle so that the chain is not in table order
      for (int i = indices.size() - 1; i > 0; i--) begin
        int j = int'(rng.below(i + 1));
        int swap = indices[i];
        indices[i] = indices[j];
        indices[j] = swap;
      end
    end
    foreach (indices[i]) begin
      queue.desc_busy[indices[i]] = 1;
    end
    queue.descriptors_busy += count;
    queue.desc_next = (indices[indices.size() - 1] + 1) % queue.size;
    return 1;
  endfunction

  // Split the chain bytes over its descriptors
  function automatic void split_chain(chain_spec_t spec, int total, ref int lengths[$]);
    int count = spec.descriptors;
    int rest;
    int pieces;
    lengths.delete();
    if (count == 1) begin
      lengths.push_back(total);
      return;
    end
    if (spec.header_alone) begin
      lengths.push_back(HEADER_BYTES);
      rest = total - HEADER_BYTES;
      pieces = count - 1;
    end else begin
      int first = HEADER_BYTES + 1 + int'(rng.below((total - HEADER_BYTES) / count + 1));
      if (first > total - (count - 1)) begin
        first = total - (count - 1);
      end
      if (first < HEADER_BYTES) begin
        first = HEADER_BYTES;
      end
      lengths.push_back(first);
      rest = total - first;
      pieces = count - 1;
    end
    for (int i = 0; i < pieces; i++) begin
      int remaining_pieces = pieces - i;
      int length;
      if (remaining_pieces == 1) begin
        length = rest;
      end else begin
        int fair = rest / remaining_pieces;
        length = fair / 2 + int'(rng.below(fair + 1));
        if (length < 1) begin
          length = 1;
        end
        if (length > rest - (remaining_pieces - 1)) begin
          length = rest - (remaining_pieces - 1);
        end
      end
      lengths.push_back(length);
      rest -= length;
    end
  endfunction

  // Fill a header with noise in the fields that the engine ignores
  function automatic bit [95:0] make_header(bit csum, int frame_length);
    bit [95:0] header;
    if (frame_length < 2) begin
      csum = 0;
    end
    for (int i = 0; i < HEADER_BYTES; i++) begin
      header[i*8 +: 8] = 8'(data_rng.next());
    end
    header[0] = csum;
    if (csum) begin
      int start = 2 * int'(rng.below(frame_length / 2));
      int offset;
      if (start + 2 > frame_length) begin
        start = 0;
      end
      offset = 2 * int'(rng.below((frame_length - start - 2) / 2 + 1));
      header[63:48] = 16'(start);
      header[79:64] = 16'(offset);
    end
    return header;
  endfunction

  longint chains_built = 0;
  int build_waits = 0;

  // Build one chain in host memory and return its head
  task automatic build_chain(int q, chain_spec_t spec, output int head, output chain_result result);
    queue_model queue = queues[q];
    int lengths[$];
    int indices[$];
    int total = spec.frame_bytes + HEADER_BYTES;
    int descriptor_count;
    bit [95:0] header;
    int chain_offset = 0;
    longint unsigned addresses[$];
    longint waited = 0;

    if (spec.special == SPECIAL_SEVENTEEN && queue.size >= 17) begin
      spec.descriptors = 17;
      spec.header_alone = 0;
    end else if (spec.special == SPECIAL_SEVENTEEN
                 || (spec.special == SPECIAL_ZERO_MIDDLE && spec.descriptors + 1 > queue.size)) begin
      spec.special = SPECIAL_NONE;
    end
    if (spec.descriptors > queue.size) begin
      spec.descriptors = queue.size;
    end
    if (spec.special == SPECIAL_SHORT_FIRST) begin
      spec.header_alone = 0;
    end
    if (spec.descriptors > total) begin
      spec.descriptors = total;
    end
    split_chain(spec, total, lengths);
    if (spec.special == SPECIAL_SHORT_FIRST) begin
      // Move bytes of the first descriptor into the second
      int moved = lengths[0] - (HEADER_BYTES - 1);
      if (lengths.size() < 2) begin
        lengths.push_back(0);
      end
      lengths[0] -= moved;
      lengths[1] += moved;
    end
    if (spec.special == SPECIAL_ZERO_MIDDLE) begin
      lengths.insert(1, 0);
    end
    descriptor_count = lengths.size();

    while (!take_descriptors(queue, descriptor_count, spec.scattered, indices)) begin
      // Hand over the chains built so far, or their descriptors never come back
      announce(q);
      @(posedge core_clk);
      waited++;
      if (waited == 200000) begin
        fail($sformatf("queue %0d: no descriptors freed for %0d cycles", q, waited));
      end
    end

    header = make_header(spec.needs_csum, spec.frame_bytes);
    for (int d = 0; d < descriptor_count; d++) begin
      int lane = (d == 0 || spec.special == SPECIAL_LANE4_ALL) ? spec.first_lane : -1;
      longint unsigned addr = allocate(lengths[d] > 0 ? lengths[d] : 1, lane);
      int flags = (d < descriptor_count - 1) ? FLAG_NEXT : 0;
      longint unsigned entry = queue.desc_addr + 16 * longint'(indices[d]);
      if (spec.special == SPECIAL_INDIRECT && d == 0) flags |= FLAG_INDIRECT;
      if (spec.special == SPECIAL_INDIRECT_MIDDLE && d == descriptor_count / 2) flags |= FLAG_INDIRECT;
      if (spec.special == SPECIAL_WRITE && d == descriptor_count - 1) flags |= FLAG_WRITE;
      addresses.push_back(addr);
      for (int i = 0; i < lengths[d]; i++) begin
        byte unsigned value;
        if (chain_offset < HEADER_BYTES) begin
          value = header[chain_offset*8 +: 8];
        end else begin
          value = 8'(data_rng.next());
        end
        memory.write_byte(addr + longint'(i), value);
        chain_offset++;
      end
      memory.write_le(entry, 8, addr);
      memory.write_le(entry + 8, 4, lengths[d]);
      memory.write_le(entry + 12, 2, flags);
      memory.write_le(entry + 14, 2, (d < descriptor_count - 1) ? indices[d + 1] : int'(rng.below(65536)));
    end
    head = indices[0];

    result = evaluate_chain(memory, queue.desc_addr, queue.size, head);
    foreach (indices[i]) begin
      result.desc_indices.push_back(indices[i]);
    end
    if (!result.rejected) begin
      for (int d = 0; d < descriptor_count; d++) begin
        if (lengths[d] > 0) begin
          memory.mark(0, addresses[d], lengths[d], 1);
          memory.mark(2, addresses[d], lengths[d], 1);
          memory.buffer_end[addresses[d] + longint'(lengths[d])] = 1;
        end
      end
    end
    chains_built++;
  endtask

  // Publish the avail index and ring the doorbell for chains not yet announced
  bit announce_doorbell = 1;

  function automatic void announce(int q);
    queue_model queue = queues[q];
    if (queue.announced == queue.published) begin
      return;
    end
    memory.write_le(queue.avail_addr + 2, 2, queue.index_of(queue.published));
    if (announce_doorbell) begin
      ring_doorbell(q, queue.index_of(queue.published));
    end
    queue.announced = queue.published;
  endfunction

  // Put chains on a queue's avail ring and optionally ring the doorbell
  task automatic publish(int q, chain_spec_t specs[$], bit doorbell);
    queue_model queue = queues[q];
    foreach (specs[i]) begin
      int head;
      chain_result result;
      int slot;
      build_chain(q, specs[i], head, result);
      slot = int'(queue.index_of(queue.published)) & (queue.size - 1);
      memory.write_le(queue.avail_addr + 4 + 2 * longint'(slot), 2, head);
      result.queue = q;
      result.position = queue.published;
      queue.entries.push_back(result);
      queue.published++;
    end
    announce_doorbell = doorbell;
    announce(q);
    announce_doorbell = 1;
  endtask

  //--------------------------------------------------------------------------
  // Completion of a run
  //--------------------------------------------------------------------------

  int feeders_running = 0;

  function automatic bit all_done();
    if (doorbell_fifo_queue.size() != 0 || feeders_running != 0) begin
      return 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (queues[q].enabled && queues[q].used_published != queues[q].published) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_all_done(int limit, string what);
    longint start = cycle;
    while (!all_done() && cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (!all_done()) begin
      for (int q = 0; q < QUEUES; q++) begin
        queue_model queue = queues[q];
        if (queue.enabled && queue.used_published != queue.published) begin
          fail($sformatf("%s: queue %0d has %0d of %0d chains used (%0d frames sent); first missing avail %0d head %0d%s",
                         what, q, queue.used_published, queue.published, queue.next_frame,
                         queue.index_of(queue.used_published), queue.entries[queue.used_published].head,
                         queue.entries[queue.used_published].rejected ? " (rejected)" : ""));
        end
      end
      note($sformatf("last read request at cycle %0d, last completion beat at %0d, last doorbell %0d",
                     last_request_cycle, last_cpl_cycle, last_doorbell_cycle));
      note($sformatf("%0d reads outstanding, %0d doorbells waiting; dma_rd_cpl valid %0d ready %0d, tx valid %0d ready %0d",
                     outstanding_reads, doorbell_fifo_queue.size(), dma_rd_cpl_valid, dma_rd_cpl_ready,
                     tx_tvalid, tx_tready));
      foreach (issue_order[i]) begin
        read_state_t r = reads[issue_order[i]];
        note($sformatf("  tag %0d: %0d bytes at %h, %0d of %0d beats sent, issued %0d, due %0d",
                       issue_order[i], r.length, r.addr, r.sent, r.beats, r.issued, r.due));
      end
    end else begin
      note($sformatf("%s: every chain used after %0d cycles", what, cycle - start));
    end
  endtask

  // Nothing more may leave once every chain is used
  task automatic check_settled(int cycles);
    longint frames = frames_sent;
    longint requests = read_requests;
    longint writes = writes_taken;
    repeat (cycles) @(posedge core_clk);
    if (frames_sent != frames || read_requests != requests || writes_taken != writes) begin
      fail($sformatf("engine still active after every chain was used: %0d frames, %0d reads, %0d writes",
                     frames_sent - frames, read_requests - requests, writes_taken - writes));
    end
  endtask

  task automatic check_counters();
    bit [63:0] counters;
    bit [63:0] status;
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_COUNTERS, counters);
      if (counters[15:0] == 16'(rejected_since_reset) && counters[47:16] == 32'(frames_since_reset)) begin
        break;
      end
    end
    if (counters[15:0] != 16'(rejected_since_reset) || counters[47:16] != 32'(frames_since_reset)) begin
      fail($sformatf("COUNTERS read %0d rejected, %0d sent; expected %0d rejected, %0d sent",
                     counters[15:0], counters[47:16], rejected_since_reset, frames_since_reset));
    end else begin
      note($sformatf("COUNTERS: %0d rejected, %0d sent", rejected_since_reset, frames_since_reset));
    end
    reg_read(REG_STATUS, status);
    if (status[STATUS_FROZEN] || status[STATUS_RESTORE_DONE]) begin
      fail($sformatf("STATUS %h at the end of the run, expected FROZEN and RESTORE_DONE clear", status));
    end
  endtask

  // Read back a queue's CTX1 row and compare its indices
  task automatic check_context(int q);
    bit [127:0] row;
    queue_model queue = queues[q];
    bit [127:0] expected;
    int unsigned index = queue.index_of(queue.published);
    read_context(q, 1, row);
    expected = ctx1_row(queue, index, index, queue.index_of(queue.used_published), 1);
    if (row != expected) begin
      fail($sformatf("queue %0d CTX1 row %h, expected %h", q, row, expected));
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      note($sformatf("%0d frames, %0d bytes, %0d completion beats, %0d reads, %0d writes, %0d doorbells",
                     frames_sent, frame_bytes_sent, cpl_beats_taken, read_requests, writes_taken,
                     doorbells_accepted));
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  //--------------------------------------------------------------------------
  // Snapshot image
  //--------------------------------------------------------------------------

  function automatic bit [255:0] image_beat(int index);
    return memory.read_beat((image_addr >> 5) + longint'(index));
  endfunction

  // Compare the image with what the ports have shown, and list its chains
  function automatic void check_image(string what);
    int seen[QUEUES];
    bit ended = 0;
    int valid_entries = 0;
    replay_queue_ids.delete();
    replay_positions.delete();
    for (int q = 0; q < QUEUES; q++) begin
      bit [255:0] beat0 = image_beat(q / 2);
      bit [255:0] beat1 = image_beat(128 + q / 2);
      bit [127:0] row0 = beat0[(q % 2) * 128 +: 128];
      bit [127:0] row1 = beat1[(q % 2) * 128 +: 128];
      queue_model queue = queues[q];
      seen[q] = 0;
      if (!queue.enabled) begin
        if (row1 != '0) begin
          fail($sformatf("%s: image CTX1 row of queue %0d, never set up, is %h", what, q, row1));
        end
        continue;
      end
      if (row0 != ctx0_row(queue)) begin
        fail($sformatf("%s: image CTX0 row of queue %0d is %h, expected %h", what, q, row0, ctx0_row(queue)));
      end
      if (row1[61:0] != queue.used_addr[63:2] || row1[77:62] != 16'(queue.size) || !row1[126] || row1[127]) begin
        fail($sformatf("%s: image CTX1 row of queue %0d is %h (addresses, size or enable)", what, q, row1));
      end
      if (queue.doorbell_seen && row1[93:78] != 16'(queue.last_doorbell)) begin
        fail($sformatf("%s: image avail index of queue %0d is %0d, last doorbell %0d",
                       what, q, row1[93:78], queue.last_doorbell));
      end
      if (row1[125:110] != 16'(queue.index_of(queue.used_published))) begin
        fail($sformatf("%s: image used index of queue %0d is %0d, host used idx %0d",
                       what, q, row1[125:110], queue.index_of(queue.used_published)));
      end
      if (index_distance(queue.index_of(queue.used_published), row1[109:94])
          > index_distance(queue.index_of(queue.used_published), row1[93:78])) begin
        fail($sformatf("%s: image next-avail %0d of queue %0d is not between used %0d and avail %0d",
                       what, row1[109:94], q, queue.index_of(queue.used_published), row1[93:78]));
      end
    end

    for (int i = 0; i < 256; i++) begin
      bit [255:0] beat = image_beat(256 + i / 4);
      bit [63:0] entry = beat[(i % 4) * 64 +: 64];
      int q = int'(entry[9:2]);
      int position;
      chain_result expected;
      if (!entry[0]) begin
        ended = 1;
        continue;
      end
      if (ended) begin
        fail($sformatf("%s: image INFL entry %0d is valid after an invalid one", what, i));
        continue;
      end
      valid_entries++;
      if (!queues[q].enabled) begin
        fail($sformatf("%s: image INFL entry %0d names queue %0d, which is not set up", what, i, q));
        continue;
      end
      position = queues[q].used_published + seen[q];
      seen[q]++;
      if (position >= queues[q].published) begin
        fail($sformatf("%s: image INFL entry %0d on queue %0d is past the published chains", what, i, q));
        continue;
      end
      expected = queues[q].entries[position];
      if (expected.sent) begin
        fail($sformatf("%s: image INFL entry %0d (queue %0d avail %0d) was already sent",
                       what, i, q, queues[q].index_of(position)));
      end
      // A chain claimed but not yet walked holds only valid, queue and head
      if (entry[52:48] == 0 && !entry[1]) begin
        if (int'(entry[25:10]) != expected.head || entry[39:26] != 0 || entry[63:53] != 0) begin
          fail($sformatf("%s: image INFL entry %0d of an unwalked chain is %h: queue %0d head %0d; expected head %0d and the other fields 0",
                         what, i, entry, q, entry[25:10], expected.head));
        end
      end else if (int'(entry[25:10]) != expected.head || entry[1] != expected.rejected
          || int'(entry[39:26]) != expected.used_len || entry[63:60] != 0
          || (!expected.rejected && int'(entry[52:48]) != expected.descriptors)) begin
        fail($sformatf("%s: image INFL entry %0d is %h: queue %0d head %0d error %0d bytes %0d descriptors %0d reserved %h; expected head %0d error %0d bytes %0d descriptors %0d reserved 0",
                       what, i, entry, q, entry[25:10], entry[1], entry[39:26], entry[52:48], entry[63:53],
                       expected.head, expected.rejected, expected.used_len, expected.descriptors));
      end
      if (!expected.rejected) begin
        replay_queue_ids.push_back(q);
        replay_positions.push_back(position);
      end
    end

    for (int q = 0; q < QUEUES; q++) begin
      if (queues[q].enabled) begin
        bit [255:0] beat1 = image_beat(128 + q / 2);
        bit [127:0] row1 = beat1[(q % 2) * 128 +: 128];
        int claimed = index_distance(queues[q].index_of(queues[q].used_published), row1[109:94]);
        if (claimed != seen[q]) begin
          fail($sformatf("%s: queue %0d has %0d chains between used and next-avail but %0d in the image",
                         what, q, claimed, seen[q]));
        end
      end
    end
    note($sformatf("%s: image holds %0d inflight chains", what, valid_entries));
  endfunction

  //--------------------------------------------------------------------------
  // Bring-up
  //--------------------------------------------------------------------------

  task automatic start_up();
    bit [63:0] value;
    memory = new;
    for (int q = 0; q < QUEUES; q++) begin
      queues[q] = new(q);
    end
    memory.mark(0, image_addr, IMAGE_BYTES, 1);
    memory.mark(1, image_addr, IMAGE_BYTES, 1);
    core_reset_request = 1;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    core_reset_request = 0;
    wait (core_rst_n);
    repeat (4) @(posedge core_clk);
    out_of_first_reset = 1;
    repeat (3) @(negedge ring_clk);
    reg_read(REG_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
    wait_status(STATUS_INIT_DONE, 1, 40, "after reset");
    note("engine out of reset");
  endtask

  task automatic set_image_addr();
    bit [63:0] value;
    reg_write(REG_IMAGE_ADDR, image_addr | 64'h1F);
    reg_read(REG_IMAGE_ADDR, value);
    if (value != image_addr) begin
      fail($sformatf("IMAGE_ADDR reads %h after writing %h", value, image_addr | 64'h1F));
    end
  endtask

  //--------------------------------------------------------------------------
  // Traffic patterns
  //--------------------------------------------------------------------------

  localparam int KIND_256 = 0;
  localparam int KIND_MIXED = 1;
  localparam int KIND_SMALL = 2;
  localparam int KIND_RANDOM = 3;

  function automatic chain_spec_t pick_chain(int kind);
    chain_spec_t spec;
    case (kind)
      KIND_256: begin
        spec = simple_chain(256, int'(rng.below(21)), rng.chance(50));
      end
      KIND_MIXED: begin
        spec = simple_chain(rng.range(256, 1514), int'(rng.below(21)), rng.chance(50));
        if (rng.chance(30)) begin
          spec.descriptors = rng.range(2, 4);
          spec.header_alone = rng.chance(50);
          spec.first_lane = -1;
        end
      end
      KIND_SMALL: begin
        spec = simple_chain(64, int'(rng.below(21)), 0);
      end
      default: begin
        int size_class = int'(rng.below(10));
        int length = size_class < 4 ? rng.range(1, 128)
                   : size_class < 8 ? rng.range(129, 1600) : rng.range(1601, 4000);
        spec = simple_chain(length, -1, rng.chance(50));
        spec.descriptors = rng.chance(50) ? 1 : rng.range(2, 8);
        if (rng.chance(5)) spec.descriptors = 16;
        spec.header_alone = rng.chance(30);
        spec.scattered = rng.chance(15);
        if (rng.chance(4)) spec.special = rng.range(SPECIAL_INDIRECT, SPECIAL_ZERO_MIDDLE);
      end
    endcase
    return spec;
  endfunction

  // Keep a queue supplied with chains in doorbell blocks
  bit hold_publishing = 0;
  int feeders_busy = 0;

  task automatic feed(int q, int total, int block, int kind);
    int done = 0;
    feeders_running++;
    while (done < total) begin
      chain_spec_t specs[$];
      int count = (total - done < block) ? total - done : block;
      wait (!hold_publishing);
      feeders_busy++;
      for (int i = 0; i < count; i++) begin
        specs.push_back(pick_chain(kind));
      end
      publish(q, specs, 1);
      feeders_busy--;
      done += count;
    end
    feeders_running--;
  endtask

  // Stop the driver between blocks, so that every doorbell has landed before a freeze
  task automatic quiesce_driver();
    hold_publishing = 1;
    wait (feeders_busy == 0);
    wait (doorbell_fifo_queue.size() == 0);
    repeat (4) @(posedge core_clk);
  endtask

  longint window_cycle;
  longint window_cpl;
  longint window_tx;
  longint window_frames;
  longint window_stall;
  longint window_idle;

  function automatic string window_losses();
    return $sformatf("completion port refused %0d cycles, had nothing due %0d cycles",
                     cpl_stall_cycles - window_stall, cpl_idle_cycles - window_idle);
  endfunction

  function automatic void open_window();
    window_stall = cpl_stall_cycles;
    window_idle = cpl_idle_cycles;
    window_cycle = cycle;
    window_cpl = cpl_beats_taken;
    window_tx = tx_beats;
    window_frames = frames_sent;
  endfunction

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Sustained frames of 256 bytes and up
  task automatic run_workload();
    int queue_ids[4] = '{3, 17, 100, 255};
    real cpl_256;
    real stream_256;
    real cpl_mixed;
    longint cycles;
    round_trip = 225;
    note("round trip 225 cycles (250 ns), inside the 320 ns bound for 256-byte frames and 500 ns for 1514-byte frames");
    foreach (queue_ids[i]) begin
      create_queue(queue_ids[i], 256, 0);
      setup_queue(queue_ids[i]);
    end
    note("queues set up");

    fork
      foreach (queue_ids[i]) begin
        automatic int q = queue_ids[i];
        fork
          feed(q, 150, 16, KIND_256);
        join_none
      end
    join_none
    wait (frames_sent >= 100);
    open_window();
    wait (frames_sent >= 460);
    cycles = cycle - window_cycle;
    cpl_256 = 1000.0 * (cpl_beats_taken - window_cpl) / cycles;
    stream_256 = 1000.0 * (tx_beats - window_tx) / cycles;
    note($sformatf("256-byte frames: %0d cycles, %0d completion beats, %0d stream beats, %0d frames",
                   cycles, cpl_beats_taken - window_cpl, tx_beats - window_tx, frames_sent - window_frames));
    note(window_losses());
    wait_all_done(20000, "256-byte frames");

    fork
      foreach (queue_ids[i]) begin
        automatic int q = queue_ids[i];
        fork
          feed(q, 60, 16, KIND_MIXED);
        join_none
      end
    join_none
    wait (frames_sent >= 600 + 40);
    open_window();
    wait (frames_sent >= 600 + 140);
    cycles = cycle - window_cycle;
    cpl_mixed = 1000.0 * (cpl_beats_taken - window_cpl) / cycles;
    note($sformatf("256 to 1514-byte frames: %0d cycles, %0d completion beats, %0d frames",
                   cycles, cpl_beats_taken - window_cpl, frames_sent - window_frames));
    note(window_losses());
    wait_all_done(20000, "mixed frames");
    check_settled(300);
    check_counters();
    $display("FIGURE cpl_beats_per_kcycle %0d", int'($floor(cpl_256 < cpl_mixed ? cpl_256 : cpl_mixed)));
    $display("FIGURE stream_beats_per_kcycle %0d", int'($floor(stream_256)));
    note($sformatf("completion beats a kilocycle: %0.1f with 256-byte frames, %0.1f with 256 to 1514 bytes",
                   cpl_256, cpl_mixed));
    note($sformatf("stream beats a kilocycle with 256-byte frames: %0.1f (bound 8 / 9.625 = 831)", stream_256));
  endtask

  // Back-to-back 64-byte frames, then one entry per queue over many queues
  int spread_queue_base = 64;
  int spread_queue_count = 32;
  bit spread_ready = 0;

  task automatic feed_spread(int q, int rounds);
    for (int r = 0; r < rounds; r++) begin
      chain_spec_t specs[$];
      // Publish the next entry only once the previous one has been claimed
      while (avail_reads_seen[q] < r) begin
        @(posedge core_clk);
      end
      specs.push_back(pick_chain(KIND_SMALL));
      publish(q, specs, 1);
    end
  endtask

  // Keep one queue fed with 64-byte frames in doorbell blocks of 16, with
  // at most 256 chains outstanding, until capped_stop is set
  bit capped_stop = 0;

  task automatic feed_capped(int q);
    feeders_running++;
    while (!capped_stop) begin
      chain_spec_t specs[$];
      while (queues[q].pending_entries() > 256 - 16) begin
        @(posedge core_clk);
      end
      for (int i = 0; i < 16; i++) begin
        specs.push_back(simple_chain(64, int'(rng.below(21)), rng.chance(50)));
      end
      publish(q, specs, 1);
    end
    feeders_running--;
  endtask

  // Measure the 64-byte rate of one queue whose descriptor table starts at
  // lane 0 or 16 of a beat
  task automatic single_queue_rate(int q, int lane, int warm, int window, output real rate);
    capped_stop = 0;
    fork
      feed_capped(q);
    join_none
    repeat (warm) @(posedge core_clk);
    open_window();
    repeat (window) @(posedge core_clk);
    rate = real'(cycle - window_cycle) / real'(frames_sent - window_frames);
    capped_stop = 1;
    note($sformatf("one queue of %0d, table at %0d mod 32: %0d frames in %0d cycles, %0.2f cycles a packet, %0d completion beats",
                   queues[q].size, lane, frames_sent - window_frames, cycle - window_cycle, rate, cpl_beats_taken - window_cpl));
    note(window_losses());
    wait_all_done(20000, $sformatf("one queue, table at %0d mod 32", lane));
    if (rate > 4.0) begin
      fail($sformatf("one queue, table at %0d mod 32: %0.2f cycles a packet (at most 4.0)", lane, rate));
    end
  endtask

  task automatic run_small();
    int queue_ids[4] = '{0, 1, 2, 3};
    int table16_ids[4] = '{8, 9, 10, 11};
    real small_cycles;
    real table16_cycles;
    real single16_cycles;
    real single0_cycles;
    real spread_cycles;
    longint cycles;
    longint base;
    round_trip = 200;
    void'($value$plusargs("spread_queues=%d", spread_queue_count));
    note("round trip 200 cycles (222 ns), inside the 250 ns bound for 64-byte frames");

    // Tables 32-byte aligned and at 16 mod 32, each held to 4 cycles a packet
    desc_table_lane = 0;
    foreach (queue_ids[i]) begin
      create_queue(queue_ids[i], 256, 0);
      setup_queue(queue_ids[i]);
    end
    desc_table_lane = 16;
    foreach (table16_ids[i]) begin
      create_queue(table16_ids[i], 256, 0);
      setup_queue(table16_ids[i]);
    end
    create_queue(20, 2048, 0);
    setup_queue(20);
    desc_table_lane = 0;
    create_queue(21, 2048, 0);
    setup_queue(21);
    desc_table_lane = -1;
    fork
      begin
        for (int q = spread_queue_base; q < spread_queue_base + spread_queue_count; q++) begin
          create_queue(q, 16, 0);
          setup_queue(q);
        end
        spread_ready = 1;
      end
    join_none

    fork
      foreach (queue_ids[i]) begin
        automatic int q = queue_ids[i];
        fork
          feed(q, 224, 16, KIND_SMALL);
        join_none
      end
    join_none
    wait (frames_sent >= 200);
    open_window();
    wait (frames_sent >= 800);
    cycles = cycle - window_cycle;
    small_cycles = real'(cycles) / real'(frames_sent - window_frames);
    note($sformatf("64-byte frames: %0d frames in %0d cycles, %0d completion beats",
                   frames_sent - window_frames, cycles, cpl_beats_taken - window_cpl));
    note(window_losses());
    wait_all_done(20000, "64-byte frames");

    base = frames_sent;
    fork
      foreach (table16_ids[i]) begin
        automatic int q = table16_ids[i];
        fork
          feed(q, 224, 16, KIND_SMALL);
        join_none
      end
    join_none
    wait (frames_sent >= base + 200);
    open_window();
    wait (frames_sent >= base + 800);
    cycles = cycle - window_cycle;
    table16_cycles = real'(cycles) / real'(frames_sent - window_frames);
    note($sformatf("64-byte frames, tables at 16 mod 32: %0d frames in %0d cycles, %0d completion beats",
                   frames_sent - window_frames, cycles, cpl_beats_taken - window_cpl));
    note(window_losses());
    wait_all_done(20000, "64-byte frames, tables at 16 mod 32");

    note("one queue of 2048 entries, one-descriptor chains in table order, doorbells of 16, at most 256 outstanding");
    single_queue_rate(20, 16, 4000, 12000, single16_cycles);
    single_queue_rate(21, 0, 4000, 12000, single0_cycles);
    wait (spread_ready);

    base = frames_sent;
    foreach (avail_reads_seen[q]) begin
      avail_reads_seen[q] = 0;
    end
    fork
      for (int q = spread_queue_base; q < spread_queue_base + spread_queue_count; q++) begin
        automatic int queue = q;
        fork
          feed_spread(queue, 14);
        join_none
      end
    join_none
    wait (frames_sent >= base + 96);
    open_window();
    wait (frames_sent >= base + 384);
    cycles = cycle - window_cycle;
    spread_cycles = real'(cycles) / real'(frames_sent - window_frames);
    note($sformatf("spread queues: %0d frames in %0d cycles, %0d completion beats",
                   frames_sent - window_frames, cycles, cpl_beats_taken - window_cpl));
    note(window_losses());
    wait_all_done(20000, "spread queues");
    check_settled(300);
    check_counters();
    if (small_cycles > 4.0) begin
      fail($sformatf("64-byte frames: %0.2f cycles a packet (at most 4.0)", small_cycles));
    end
    if (table16_cycles > 4.0) begin
      fail($sformatf("64-byte frames, tables at 16 mod 32: %0.2f cycles a packet (at most 4.0)", table16_cycles));
    end
    if (single0_cycles > small_cycles) begin
      small_cycles = single0_cycles;
    end
    if (single16_cycles > table16_cycles) begin
      table16_cycles = single16_cycles;
    end
    $display("FIGURE cycles_per_small_packet %0.2f", small_cycles);
    $display("FIGURE cycles_per_spread_packet %0.2f", spread_cycles);
    $display("FIGURE cycles_per_table16_packet %0.2f", table16_cycles);
  endtask

  // One packet alone: last completion beat to the first stream beat
  task automatic latency_case(int q, chain_spec_t spec, string what, inout int worst);
    chain_spec_t specs[$];
    longint base = frames_sent;
    int cycles;
    first_tvalid_cycle = -1;
    specs.push_back(spec);
    publish(q, specs, 1);
    wait (first_tvalid_cycle >= 0);
    cycles = int'(first_tvalid_cycle - last_cpl_cycle - 1);
    note($sformatf("%s: tx_tvalid %0d cycles after the last completion beat", what, cycles));
    if (cycles > 10) begin
      fail($sformatf("%s: first stream beat %0d cycles after the last completion beat (at most 10)",
                     what, cycles));
    end
    if (cycles > worst) begin
      worst = cycles;
    end
    wait_all_done(5000, what);
    repeat (50) @(posedge core_clk);
  endtask

  // Send lone frames until the second packet of the next pair gets a packet
  // number ending in low_bits. Packet numbers count the frames since reset.
  task automatic send_spacers(int q, int low_bits);
    chain_spec_t specs[$];
    int spacers = int'((longint'(low_bits) - 1 - longint'(frames_since_reset)) & 3);
    for (int i = 0; i < spacers; i++) begin
      specs.delete();
      specs.push_back(simple_chain(64, 0, 0));
      publish(q, specs, 1);
      wait_all_done(5000, "spacer frame");
    end
  endtask

  // Find a length of 3 to 6 beats that ends the next ROB allocation in a bank
  function automatic int beats_to_bank(int bank);
    int beats = int'((longint'(bank) - rob_beats_allocated) & 3) + 1;
    return (beats < 3) ? beats + 4 : beats;
  endfunction

  // Packet A of first_beats beats at lane 0, then packet B of 384 bytes in two
  // reads. A lands first and is read out one beat a cycle. B's last beat is
  // held and taken first_beats + shift cycles after A's last beat. With shift
  // 0 it reaches its bank on the edge on which the reader takes A's last beat
  // from the same bank, and waits in that bank's write queue.
  task automatic beat_pair(int q, int first_beats, int shift, output int latency);
    queue_model queue = queues[q];
    chain_spec_t specs[$];
    chain_result first;
    chain_result second;
    longint base = frames_sent;
    longint start;
    latency = -1;

    specs.push_back(simple_chain(32 * first_beats - HEADER_BYTES, 0, 0));
    specs.push_back(simple_chain(384 - HEADER_BYTES, 0, 0));
    publish(q, specs, 0);
    first = queue.entries[queue.published - 2];
    second = queue.entries[queue.published - 1];
    held_addr = first.buffers_addr[0];
    chase_addr = first.buffers_addr[0];
    chaser_addr = second.buffers_addr[0] + 256;
    chase_offset = first_beats + shift;
    held_tag = -1;
    chase_tag = -1;
    chaser_tag = -1;
    chase_cycle = -1;
    frame_start_cycles.delete();
    record_frame_starts = 1;
    ring_doorbell(q, queue.index_of(queue.published));

    // Release A once all of B but its last beat has landed
    start = cycle;
    while (!(held_tag >= 0 && chaser_tag >= 0 && outstanding_reads == 2
             && reads[chaser_tag].sent == reads[chaser_tag].beats - 1) && cycle - start < 5000) begin
      @(posedge core_clk);
    end
    if (held_tag >= 0) begin
      reads[held_tag].due = cycle + 2;
    end
    while (frames_sent < base + 2 && cycle - start < 5000) begin
      @(posedge core_clk);
    end
    record_frame_starts = 0;
    held_addr = 0;
    chase_addr = 0;
    chaser_addr = 0;

    if (frame_start_cycles.size() != 2 || chase_cycle < 0) begin
      fail($sformatf("beat pair: %0d of 2 frames sent", frames_sent - base));
    end else if (last_cpl_cycle != chase_cycle + first_beats + shift) begin
      fail($sformatf("beat pair: B's last beat taken %0d cycles after A's, not %0d",
                     last_cpl_cycle - chase_cycle, first_beats + shift));
    end else begin
      latency = int'(frame_start_cycles[1] - last_cpl_cycle - 1);
      if (frame_start_cycles[0] - chase_cycle - 1 > 10) begin
        fail($sformatf("beat pair: A's first stream beat %0d cycles after its last completion beat (at most 10)",
                       frame_start_cycles[0] - chase_cycle - 1));
      end
    end
    wait_all_done(5000, "beat pair");
  endtask

  // A lone one-descriptor chain, with its head placed from_end entries before
  // the end of the descriptor table. The fetch reads descriptors from the head
  // up to 16 or the table's end, and each one after the first adds a cycle.
  localparam int FETCH_READ_CYCLES = 10;

  task automatic fetch_case(int q, int from_end, string what);
    queue_model queue = queues[q];
    chain_spec_t specs[$];
    chain_result entry;
    int count = (from_end < 16) ? from_end : 16;
    int expected;
    int cycles;
    queue.desc_next = queue.size - from_end;
    specs.push_back(simple_chain(64, 0, 0));
    publish(q, specs, 0);
    entry = queue.entries[queue.published - 1];
    fetch_desc_addr = queue.desc_addr + 16 * longint'(entry.desc_indices[0]);

    // A read takes at most 256 - addr mod 32 bytes
    if (fetch_desc_addr % 32 == 16 && count > 15) begin
      count = 15;
    end
    expected = FETCH_READ_CYCLES + count - 1;
    fetch_data_addr = entry.buffers_addr[0];
    fetch_desc_cycle = -1;
    fetch_data_cycle = -1;
    ring_doorbell(q, queue.index_of(queue.published));
    wait_all_done(5000, what);
    fetch_desc_addr = 0;
    fetch_data_addr = 0;
    if (fetch_desc_cycle < 0 || fetch_data_cycle < fetch_desc_cycle) begin
      fail($sformatf("%s: descriptor beat at cycle %0d, first data read at %0d", what, fetch_desc_cycle,
                     fetch_data_cycle));
    end else begin
      cycles = int'(fetch_data_cycle - fetch_desc_cycle - 1);
      note($sformatf("%s: first data read %0d cycles after the descriptor beat", what, cycles));
      if (cycles != expected) begin
        fail($sformatf("%s: first data read %0d cycles after the descriptor beat, expected exactly %0d",
                       what, cycles, expected));
      end
    end
    repeat (50) @(posedge core_clk);
  endtask

  // With no packet ahead, tx_tvalid rises this many cycles after the last
  // completion beat, plus one for each completion beat of the first stream beat
  // that the release still has to read then
  localparam int RELEASE_BASE_CYCLES = 7;

  // Count the completion beats that hold the header and frame bytes 0 to 31,
  // in all reads or in the last read that holds any of them
  function automatic int first_beat_span(chain_result entry, bit last_read);
    int need = first_beat_bytes(entry);
    int offset = 0;
    int beats = 0;
    foreach (entry.buffers_addr[i]) begin
      int take = int'(entry.buffers_len[i]);
      if (take > need - offset) begin
        take = need - offset;
      end
      if (take > 0) begin
        int read_beats = int'(((entry.buffers_addr[i] & 31) + longint'(take) + 31) >> 5);
        beats = last_read ? read_beats : beats + read_beats;
        offset += take;
      end
    end
    return beats;
  endfunction

  // Count the completion beats of the first stream beat in the chain's last read
  function automatic int last_read_span(chain_result entry);
    int offset = 0;
    int last = entry.buffers_addr.size() - 1;
    for (int i = 0; i < last; i++) begin
      offset += int'(entry.buffers_len[i]);
    end
    if (offset >= first_beat_bytes(entry)
        || int'(entry.buffers_len[last]) > 256 - int'(entry.buffers_addr[last] & 31)) begin
      return 0;
    end
    return first_beat_span(entry, 1);
  endfunction

  // Publish one chain with these descriptor lengths and lanes, the header in
  // the first, and with NEEDS_CSUM its checksum field at frame offset 0
  task automatic publish_laid(int q, int lengths[$], int lanes[$], bit csum, bit doorbell);
    queue_model queue = queues[q];
    chain_result result;
    int indices[$];
    int frame_length = -HEADER_BYTES;
    int chain_offset = 0;
    int slot;
    bit [95:0] header;

    foreach (lengths[d]) begin
      frame_length += lengths[d];
    end
    while (!take_descriptors(queue, lengths.size(), 0, indices)) begin
      announce(q);
      @(posedge core_clk);
    end

    // Write the buffers and descriptors
    header = make_header(0, frame_length);
    header[0] = csum;
    header[63:48] = 16'd0;
    header[79:64] = 16'd0;
    foreach (lengths[d]) begin
      longint unsigned addr = allocate(lengths[d], lanes[d]);
      longint unsigned entry = queue.desc_addr + 16 * longint'(indices[d]);
      bit last = d == lengths.size() - 1;
      for (int i = 0; i < lengths[d]; i++) begin
        memory.write_byte(addr + longint'(i),
                          chain_offset < HEADER_BYTES ? header[chain_offset*8 +: 8] : 8'(data_rng.next()));
        chain_offset++;
      end
      memory.write_le(entry, 8, addr);
      memory.write_le(entry + 8, 4, lengths[d]);
      memory.write_le(entry + 12, 2, last ? 0 : FLAG_NEXT);
      memory.write_le(entry + 14, 2, last ? 0 : indices[d + 1]);
      memory.mark(0, addr, lengths[d], 1);
      memory.mark(2, addr, lengths[d], 1);
      memory.buffer_end[addr + longint'(lengths[d])] = 1;
    end
    result = evaluate_chain(memory, queue.desc_addr, queue.size, indices[0]);
    foreach (indices[i]) begin
      result.desc_indices.push_back(indices[i]);
    end
    chains_built++;

    // Put it on the avail ring
    slot = int'(queue.index_of(queue.published)) & (queue.size - 1);
    memory.write_le(queue.avail_addr + 4 + 2 * longint'(slot), 2, indices[0]);
    result.queue = q;
    result.position = queue.published;
    queue.entries.push_back(result);
`ifdef VTX_REVISION_B
    watch_packet(q, queue.published, result);
`endif
    queue.published++;
    announce_doorbell = doorbell;
    announce(q);
    announce_doorbell = 1;
  endtask

  // One laid-out chain alone: tx_tvalid against the beats of its first stream
  // beat. With hold_header the header read lands after every other read.
  task automatic span_case(int q, int lengths[$], int lanes[$], bit csum, bit hold_header, string what);
    queue_model queue = queues[q];
    chain_result entry;
    int span;
    int expected;
    int cycles;
    first_tvalid_cycle = -1;
    publish_laid(q, lengths, lanes, csum, 0);
    entry = queue.entries[queue.published - 1];
    span = first_beat_span(entry, 0);

    // Reads that land in order leave the release only the first stream beat's
    // beats of the last read, or of the last read it needs when it cuts through.
    // A header read that lands last leaves all of them.
    if (hold_header) begin
      expected = RELEASE_BASE_CYCLES + span;
    end else begin
      expected = RELEASE_BASE_CYCLES + (cuts_through(entry) ? first_beat_span(entry, 1) : last_read_span(entry));
    end
    held_tag = -1;
    held_addr = hold_header ? entry.buffers_addr[0] : 0;
    ring_doorbell(q, queue.index_of(queue.published));
    if (hold_header) begin
      longint start = cycle;
      while (!(held_tag >= 0 && outstanding_reads == 1 && cycle - last_request_cycle > round_trip + 16)
             && cycle - start < 5000) begin
        @(posedge core_clk);
      end
      if (held_tag >= 0) begin
        reads[held_tag].due = cycle;
      end
      held_addr = 0;
    end
    wait (first_tvalid_cycle >= 0);
    cycles = int'(first_tvalid_cycle - last_cpl_cycle - 1);
    note($sformatf("%s: first stream beat of %0d completion beats, tx_tvalid %0d cycles after the last completion beat, requirement at most 10",
                   what, span, cycles));
    if (cycles != expected) begin
      fail($sformatf("%s: tx_tvalid %0d cycles after the last completion beat, expected exactly %0d",
                     what, cycles, expected));
    end
    if (!hold_header && cycles > RELEASE_CYCLES) begin
      fail($sformatf("%s: tx_tvalid %0d cycles after the last completion beat (at most %0d)",
                     what, cycles, RELEASE_CYCLES));
    end
    wait_all_done(5000, what);
    repeat (50) @(posedge core_clk);
  endtask

  // Packet A of first_beats beats at lane 0, then packet B of 352 bytes at
  // lane 21 to 31 in two reads (12 beats), timed as in beat_pair
  task automatic span_pair(int q, int first_beats, int lane, int shift, output int latency, output int span);
    queue_model queue = queues[q];
    chain_spec_t specs[$];
    chain_result first;
    chain_result second;
    longint base = frames_sent;
    longint start;
    latency = -1;

    specs.push_back(simple_chain(32 * first_beats - HEADER_BYTES, 0, 0));
    publish(q, specs, 0);
    publish_laid(q, '{352}, '{lane}, CUT_THROUGH, 0);
    first = queue.entries[queue.published - 2];
    second = queue.entries[queue.published - 1];
    span = first_beat_span(second, 0);
    held_addr = first.buffers_addr[0];
    chase_addr = first.buffers_addr[0];
    chaser_addr = second.buffers_addr[0] + longint'(256 - lane);
    chase_offset = first_beats + shift;
    held_tag = -1;
    chase_tag = -1;
    chaser_tag = -1;
    chase_cycle = -1;
    frame_start_cycles.delete();
    record_frame_starts = 1;
    ring_doorbell(q, queue.index_of(queue.published));

    // Release A once all of B but its last beat has landed
    start = cycle;
    while (!(held_tag >= 0 && chaser_tag >= 0 && outstanding_reads == 2
             && reads[chaser_tag].sent == reads[chaser_tag].beats - 1) && cycle - start < 5000) begin
      @(posedge core_clk);
    end
    if (held_tag >= 0) begin
      reads[held_tag].due = cycle + 2;
    end
    while (frames_sent < base + 2 && cycle - start < 5000) begin
      @(posedge core_clk);
    end
    record_frame_starts = 0;
    held_addr = 0;
    chase_addr = 0;
    chaser_addr = 0;

    if (frame_start_cycles.size() != 2 || chase_cycle < 0) begin
      fail($sformatf("span pair: %0d of 2 frames sent", frames_sent - base));
    end else if (last_cpl_cycle != chase_cycle + first_beats + shift) begin
      fail($sformatf("span pair: B's last beat taken %0d cycles after A's, not %0d",
                     last_cpl_cycle - chase_cycle, first_beats + shift));
    end else begin
      latency = int'(frame_start_cycles[1] - last_cpl_cycle - 1);
    end
    wait_all_done(5000, "span pair");
  endtask

  task automatic run_latency();
    int worst = 0;
    int reference[int];
    chain_spec_t spec;
    round_trip = 225;
    create_queue(5, 64, 0);
    setup_queue(5);
    latency_case(5, simple_chain(64, 0, 0), "64 bytes at lane 0", worst);
    latency_case(5, simple_chain(64, 20, 1), "64 bytes at lane 20 with checksum", worst);
    latency_case(5, simple_chain(200, 28, 1), "200 bytes at lane 28 with checksum", worst);
    spec = simple_chain(300, 4, 1);
    spec.descriptors = 3;
    spec.header_alone = 1;
    latency_case(5, spec, "header alone, then two buffers", worst);
    latency_case(5, simple_chain(1514, 7, 1), "1514 bytes at lane 7 with checksum", worst);

    // B's first stream beat follows A's release, not B's last beat, so a last
    // beat taken one cycle earlier, on the reader's edge, where it waits in a
    // write queue, measures one cycle more. Measure packet B with its last beat
    // one cycle after the reader's edge for each length of A, then queue it in
    // every bank, four times in a row so that it takes every entry of the
    // bank's queue, with B's packet number ending in 00 and in 11.
    round_trip = 40;
    for (int beats = 3; beats <= 6; beats++) begin
      beat_pair(5, beats, 1, reference[beats]);
      note($sformatf("B behind %0d beats of A: first stream beat %0d cycles after its last completion beat",
                     beats, reference[beats]));
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int low_bits = 0; low_bits < 4; low_bits += 3) begin
        for (int i = 0; i < 4; i++) begin
          int beats;
          int cycles;
          send_spacers(5, low_bits);
          beats = beats_to_bank(bank);
          beat_pair(5, beats, 0, cycles);
          note($sformatf("B's last beat queued in bank %0d, packet %0d: first stream beat %0d cycles after it",
                         bank, (frames_since_reset - 1) & 63, cycles));
          if (cycles != reference[beats] + 1) begin
            fail($sformatf("B's last beat queued in bank %0d: first stream beat %0d cycles after it, expected %0d, one more than unqueued",
                           bank, cycles, reference[beats] + 1));
          end
        end
      end
    end

    // First stream beats of many completion beats, reads answered in order 20
    // cycles after each request. The release reads each beat as its read lands.
    round_trip = 20;
    span_case(5, '{12, 4, 4, 4, 4, 4, 4, 4, 4, 8}, '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, 1, 0,
              "header alone, eight 4-byte buffers and an 8-byte buffer at lane 0, checksum at 0");
    span_case(5, '{12, 4, 4, 4, 4, 4, 4, 4, 4, 8}, '{24, 0, 0, 0, 0, 0, 0, 0, 0, 0}, 1, 0,
              "the same with the header at lane 24");
    span_case(5, '{12, 4, 4, 4, 4, 4, 4, 4, 4, 1200}, '{31, 0, 0, 0, 0, 0, 0, 0, 0, 0}, 1, 0,
              "header alone at lane 31, eight 4-byte buffers and a 1200-byte buffer, checksum at 0");
    span_case(5, '{12, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1}, '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, 0, 0,
              "header alone and twelve 1-byte buffers");
    span_case(5, '{12, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1}, '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, 0, 1,
              "the same with the header read landing last");
    span_case(5, '{12, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 4},
              '{24, 31, 31, 31, 31, 31, 31, 31, 31, 31, 31, 31, 31, 31, 31, 30}, 1, 0,
              "16 descriptors, each across a beat boundary");

    // A buffer at lane 21 or 31 behind packet A: its last beat one cycle after
    // the reader's edge, then queued in bank 0. The flush of A's last stream
    // beat and the cycle between B's last beat and the edge cancel.
    round_trip = 40;
    for (int lane = 21; lane <= 31; lane += 10) begin
      int span;
      int unqueued;
      int queued;
      span_pair(5, beats_to_bank(0), lane, 1, unqueued, span);
      span_pair(5, beats_to_bank(0), lane, 0, queued, span);
      note($sformatf("buffer at lane %0d behind packet A, first stream beat of %0d completion beats: %0d cycles, %0d with its last beat queued, requirement at most 10",
                     lane, span, unqueued, queued));
      if (unqueued != RELEASE_BASE_CYCLES + span || queued != RELEASE_BASE_CYCLES + span + 1) begin
        fail($sformatf("buffer at lane %0d behind packet A: %0d and %0d cycles, expected exactly %0d and %0d",
                       lane, unqueued, queued, RELEASE_BASE_CYCLES + span, RELEASE_BASE_CYCLES + span + 1));
      end
    end
    round_trip = 225;

    // Time the fetch of a lone chain, its descriptor read of 1 and of 16
    create_queue(6, 16, 0);
    setup_queue(6);
    fetch_case(6, 1, "lone chain, descriptor read alone");
    fetch_case(6, 16, "lone chain, 16 descriptors read");
    check_settled(200);
    check_counters();
    $display("FIGURE first_beat_cycles %0d", worst);
  endtask

  // Freeze an idle engine and hold dma_wr_ready low from the edge after the
  // given number of image beats has been taken
  task automatic freeze_write_held(int beats_taken, int ready_percent, string what);
    bit [63:0] status;
    longint unsigned offered;
    longint hold_cycle;
    write_ready_percent = ready_percent;
    image_beats_written.delete();
    fork
      request_freeze();
    join_none
    do begin
      @(posedge core_clk);
      #0.1;
    end while (image_beats_written.size() < beats_taken);
    write_ready_percent = 0;
    hold_cycle = cycle;
    repeat (20) @(posedge core_clk);
    if (image_beats_written.size() != beats_taken) begin
      fail($sformatf("%s: %0d image beats taken, expected %0d", what, image_beats_written.size(), beats_taken));
    end
    offered = dma_wr_addr;
    if (dma_wr_valid !== 1'b1 || offered != image_addr + 32 * longint'(beats_taken)) begin
      fail($sformatf("%s: dma_wr_valid %0d at %h, expected image beat %0d offered",
                     what, dma_wr_valid, offered, beats_taken));
    end

    // Read STATUS while the beat waits
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_FROZEN]) begin
        fail($sformatf("%s: STATUS %h reads FROZEN with %0d of %0d image beats taken, %0d cycles after the hold",
                       what, status, image_beats_written.size(), IMAGE_BEATS, cycle - hold_cycle));
        break;
      end
    end
    if (!status[STATUS_FROZEN]) begin
      note($sformatf("%s: FROZEN clear while image beat %0d is offered, %0d cycles after the hold",
                     what, beats_taken, cycle - hold_cycle));
    end
    write_ready_percent = ready_percent;
    wait_status(STATUS_FROZEN, 1, 40, what);
    if (image_beats_written.size() != IMAGE_BEATS) begin
      fail($sformatf("%s: FROZEN with %0d image beats taken", what, image_beats_written.size()));
    end
    check_image(what);
    lift_freeze(64'h0);
    wait_status(STATUS_FROZEN, 0, 100, $sformatf("unfreeze after %s", what));
    write_ready_percent = 100;
  endtask

  // Freeze with every INFL entry held by a chain not begun, then reset the
  // core and restore from the image
  task automatic freeze_full_infl();
    int queue_ids[4] = '{60, 61, 62, 63};
    int claims_before = 0;
    int claims = 0;
    longint frames_before = frames_sent;
    note("freeze with 256 chains claimed and none begun");
    round_trip = 2500;
    round_trip_jitter = 0;
    foreach (queue_ids[i]) begin
      create_queue(queue_ids[i], 128, 0);
      setup_queue(queue_ids[i]);
      claims_before += avail_reads_seen[queue_ids[i]];
    end
    foreach (queue_ids[i]) begin
      chain_spec_t specs[$];
      for (int k = 0; k < 100; k++) begin
        specs.push_back(simple_chain(rng.range(60, 200), int'(rng.below(21)), 0));
      end
      publish(queue_ids[i], specs, 1);
    end

    // Each claim of 16 chains reads its avail entries once
    while (claims < 16) begin
      @(posedge core_clk);
      claims = -claims_before;
      foreach (queue_ids[i]) begin
        claims += avail_reads_seen[queue_ids[i]];
      end
    end
    note($sformatf("%0d avail reads issued, %0d reads outstanding", claims, outstanding_reads));
    request_freeze();
    wait_status(STATUS_FROZEN, 1, 200, "freeze with 256 chains claimed");
    if (!expect_quiet) fail("FROZEN with the image not written");
    if (frames_sent != frames_before) begin
      fail($sformatf("%0d frames sent before the freeze, expected no chain begun", frames_sent - frames_before));
    end
    check_image("256 chains claimed");
    if (replay_queue_ids.size() != 256) begin
      fail($sformatf("image holds %0d valid INFL entries, expected 256", replay_queue_ids.size()));
    end

    // Reset the core and restore, with short reads to keep the run brief
    round_trip = 60;
    repeat (100) @(posedge core_clk);
    expect_quiet = 0;
    freeze_requested = 0;
    note("core reset and restore of 256 chains");
    @(negedge core_clk);
    core_reset_request = 1;
    repeat (20) @(negedge core_clk);
    core_reset_request = 0;
    frames_since_reset = 0;
    rejected_since_reset = 0;
    wait_status(STATUS_INIT_DONE, 1, 40, "after the core reset");
    set_image_addr();
    reg_write(REG_CONTROL, 64'h2);
    wait_status(STATUS_RESTORE_DONE, 1, 400, "restore of 256 chains");
    reg_write(REG_CONTROL, 64'h0);
    wait_status(STATUS_RESTORE_DONE, 0, 40, "after RESTORE is cleared");
    wait_all_done(30000, "after the restore of 256 chains");
    if (replay_queue_ids.size() != 0) begin
      fail($sformatf("%0d restored chains were never sent", replay_queue_ids.size()));
    end
    foreach (queue_ids[i]) begin
      check_context(queue_ids[i]);
    end
    round_trip = 225;
    round_trip_jitter = 60;
  endtask

  // Freeze, check, unfreeze; freeze, reset, restore
  task automatic run_freeze();
    int queue_ids[4] = '{9, 10, 40, 200};
    bit [63:0] status;
    int frames_before;
    round_trip = 225;
    completion_mode = 1;
    round_trip_jitter = 60;
    interleave_percent = 20;
    set_image_addr();
    foreach (queue_ids[i]) begin
      create_queue(queue_ids[i], i == 3 ? 8 : 64, i == 2 ? 16'hFFF0 : 0);
      setup_queue(queue_ids[i]);
    end

    // Freeze in mid-traffic
    fork
      foreach (queue_ids[i]) begin
        automatic int q = queue_ids[i];
        fork
          feed(q, 24, 8, KIND_MIXED);
        join_none
      end
    join_none
    wait (frames_sent >= 30);
    quiesce_driver();
    note("freeze");
    request_freeze();
    wait_status(STATUS_FROZEN, 1, 400, "freeze");
    if (!expect_quiet) fail("FROZEN with the image not written");
    check_image("first freeze");
    frames_before = frames_sent;

    // Publish and ring while frozen; the doorbell may be dropped
    begin
      chain_spec_t specs[$];
      specs.push_back(pick_chain(KIND_MIXED));
      specs.push_back(pick_chain(KIND_MIXED));
      publish(queue_ids[0], specs, 1);
    end
    repeat (300) @(posedge core_clk);
    note("lift the freeze");
    lift_freeze(64'h0);
    wait_status(STATUS_FROZEN, 0, 100, "unfreeze");
    hold_publishing = 0;
    wait_all_done(40000, "after the first freeze");

    // Freeze again, reset the core and restore
    fork
      foreach (queue_ids[i]) begin
        automatic int q = queue_ids[i];
        fork
          feed(q, 24, 8, KIND_MIXED);
        join_none
      end
    join_none
    wait (frames_sent >= frames_before + 2 + 40);
    quiesce_driver();
    note("second freeze");
    request_freeze();
    wait_status(STATUS_FROZEN, 1, 400, "second freeze");
    if (!expect_quiet) fail("FROZEN with the image not written");
    check_image("second freeze");
    repeat (100) @(posedge core_clk);
    expect_quiet = 0;
    freeze_requested = 0;
    note("core reset while frozen");
    @(negedge core_clk);
    core_reset_request = 1;
    repeat (20) @(negedge core_clk);
    core_reset_request = 0;
    frames_since_reset = 0;
    rejected_since_reset = 0;
    wait_status(STATUS_INIT_DONE, 1, 40, "after the core reset");
    reg_read(REG_STATUS, status);
    if (status[STATUS_RESTORE_DONE]) begin
      fail($sformatf("STATUS %h before the restore, expected RESTORE_DONE clear", status));
    end
    note($sformatf("restore %0d inflight chains", replay_queue_ids.size()));
    reg_write(REG_CONTROL, 64'h2);
    wait_status(STATUS_RESTORE_DONE, 1, 400, "restore");
    reg_write(REG_CONTROL, 64'h0);
    wait_status(STATUS_RESTORE_DONE, 0, 40, "after RESTORE is cleared");
    hold_publishing = 0;
    wait_all_done(40000, "after the restore");
    if (replay_queue_ids.size() != 0) begin
      fail($sformatf("%0d restored chains were never sent", replay_queue_ids.size()));
    end
    reg_read(REG_STATUS, status);
    check_settled(300);
    foreach (queue_ids[i]) begin
      check_context(queue_ids[i]);
    end
    check_counters();

    // Last image beat held at the DMA write port
    note("image beat 319 offered with dma_wr_ready low");
    freeze_write_held(319, 100, "beat 319 held");
    note("image beat 318 offered with bursty dma_wr_ready, then low");
    freeze_write_held(318, 30, "beat 318 held");

    freeze_full_infl();
    check_settled(300);
    foreach (queue_ids[i]) begin
      check_context(queue_ids[i]);
    end
    check_counters();
  endtask

  // Freeze with IMAGE_ADDR never written: the image goes to address 0
  task automatic freeze_at_reset_address();
    int queue_ids[2] = '{30, 31};
    bit [63:0] value;
    longint unsigned first_write = '1;
    note("freeze with IMAGE_ADDR at its reset value");
    image_addr = 0;
    memory.mark(0, 0, IMAGE_BYTES, 1);
    memory.mark(1, 0, IMAGE_BYTES, 1);
    foreach (queue_ids[i]) begin
      create_queue(queue_ids[i], 64, 0);
      setup_queue(queue_ids[i]);
    end
    fork
      feed(queue_ids[0], 4, 4, KIND_MIXED);
      feed(queue_ids[1], 3, 3, KIND_MIXED);
    join
    wait_all_done(20000, "before the freeze at IMAGE_ADDR 0");
    reg_read(REG_IMAGE_ADDR, value);
    if (value != 0) begin
      fail($sformatf("IMAGE_ADDR reads %h before any write, expected 0", value));
    end

    // Catch the first write after the request, which is the first image beat
    fork
      begin
        request_freeze();
        wait_status(STATUS_FROZEN, 1, 400, "freeze at IMAGE_ADDR 0");
      end
      begin
        do @(posedge core_clk); while (!(dma_wr_valid && dma_wr_ready));
        first_write = dma_wr_addr;
      end
    join
    note($sformatf("first image beat written at %h", first_write));
    if (first_write != 0) begin
      fail($sformatf("first image beat written at %h, expected 0 (IMAGE_ADDR reads 0)", first_write));
    end
    if (!expect_quiet) fail("FROZEN with the image at 0 not written");
    check_image("freeze at IMAGE_ADDR 0");
  endtask

  // Freeze after a core reset that dropped the IMAGE_ADDR command
  task automatic freeze_after_dropped_address(longint unsigned address);
    bit [63:0] value;
    bit [127:0] row;
    longint writes;
    longint unsigned first_write = '1;
    note("IMAGE_ADDR written as a core reset begins, then FREEZE");

    // Reset the core on the edge after the write, so the command meets the reset
    fork
      reg_write(REG_IMAGE_ADDR, address);
      begin
        repeat (12) @(negedge ring_clk);
        core_reset_request = 1;
      end
    join
    expect_quiet = 0;
    freeze_requested = 0;
    image_addr = address;
    doorbell_fifo_queue.delete();
    doorbell_fifo_index.delete();
    for (int q = 0; q < QUEUES; q++) begin
      retire_queue(q);
    end
    repeat (40) @(posedge core_clk);
    core_reset_request = 0;
    frames_since_reset = 0;
    rejected_since_reset = 0;
    wait_status(STATUS_INIT_DONE, 1, 40, "after the core reset that met IMAGE_ADDR");
    reg_read(REG_IMAGE_ADDR, value);
    if (value != address) begin
      fail($sformatf("IMAGE_ADDR reads %h after the core reset, expected %h", value, address));
    end

    // An unrelated command must not apply the FREEZE left in the ring node
    writes = writes_taken;
    read_context(30, 1, row);
    if (row != '0) begin
      fail($sformatf("CTX1 row of queue 30 after the core reset is %h, expected cleared", row));
    end
    repeat (1500) @(posedge core_clk);
    reg_read(REG_STATUS, value);
    if (value[STATUS_FROZEN] || writes_taken != writes) begin
      fail($sformatf("STATUS %h and %0d writes after a queue command with FREEZE left from before the core reset",
                     value, writes_taken - writes));
    end

    fork
      begin
        request_freeze();
        wait_status(STATUS_FROZEN, 1, 400, "freeze after the core reset");
      end
      begin
        do @(posedge core_clk); while (!(dma_wr_valid && dma_wr_ready));
        first_write = dma_wr_addr;
      end
    join
    note($sformatf("first image beat written at %h", first_write));
    if (first_write != address) begin
      fail($sformatf("first image beat after the core reset written at %h, expected %h (IMAGE_ADDR)",
                     first_write, address));
    end
    if (!expect_quiet) fail("FROZEN with the image after the core reset not written");
    check_image("freeze after the core reset");
    lift_freeze(64'h0);
    wait_status(STATUS_FROZEN, 0, 100, "unfreeze after the core reset");
  endtask

  // Pulse core_rst_n low for a number of core cycles
  task automatic pulse_core_reset(int width, output realtime released);
    core_reset_request = 1;
    repeat (width) @(posedge core_clk);
    core_reset_request = 0;
    wait (core_rst_n === 1'b1);
    released = $realtime;
  endtask

  // Short core resets while the INIT_DONE word is in transfer
  // doorbell_ready rises with INIT_DONE, which the core then sends. Each
  // pulse after the first starts 0 to 25 cycles after that rise, and STATUS
  // is taken 150 to 200 ns after the release, before INIT_DONE can rise
  // again (256 cycles).
  task automatic short_core_resets(int pulses);
    int stale = 0;
    realtime released;
    note($sformatf("%0d short core resets with a status transfer in flight", pulses));
    @(posedge core_clk);
    pulse_core_reset(1, released);
    for (int k = 0; k < pulses; k++) begin
      int width = 1 + k % 14;
      real delay_ns = 120.0 + real'((k * 13) % 41);
      realtime read_released = released;
      fork
        begin
          bit [63:0] status;
          realtime taken;
          // Start from a ring edge, so the node takes the value 30 ns later
          #(delay_ns);
          @(posedge ring_clk);
          taken = $realtime + 30.0 - read_released;
          reg_read(REG_STATUS, status);
          if (status[STATUS_INIT_DONE]) begin
            stale++;
            fail($sformatf("STATUS %h taken %0.0f ns after a core reset of %0d cycles (pulse %0d), expected INIT_DONE 0",
                           status, taken, width, k));
          end
        end
        begin
          @(posedge doorbell_ready);
          if (k + 1 < pulses) begin
            repeat ((k * 5) % 26) @(posedge core_clk);
            pulse_core_reset(1 + (k + 1) % 14, released);
          end
        end
      join
    end
    note($sformatf("short core resets: %0d of %0d STATUS reads showed INIT_DONE from before the reset",
                   stale, pulses));
  endtask

  // Core resets of 10 to 14 cycles just after a status word
  // The frame's packet count starts a status transfer, and the reset falls
  // 33 or 34 cycles after the edge that takes the last stream beat, as the
  // core drops its request. The idle cycles before the doorbell step the
  // ring clock's phase through one ring period. STATUS is taken 150 to 200 ns
  // after the release, before INIT_DONE can rise again.
  task automatic resets_after_status_word(int trials);
    int q = 30;
    int stale = 0;
    round_trip = 60;
    round_trip_jitter = 0;
    note($sformatf("%0d core resets of 10 to 14 cycles after a status word", trials));
    for (int k = 0; k < trials; k++) begin
      int phase = k % 9;
      int width = 10 + k % 5;
      int offset = 33 + (k / 9) % 2;
      real delay_ns = 120.0 + real'((k * 7) % 31);
      longint frames = frames_sent;
      realtime released;
      bit [63:0] status;
      realtime taken;
      create_queue(q, 16, 0);
      setup_queue(q);
      repeat (phase) @(posedge core_clk);
      publish(q, '{simple_chain(60 + (k * 37) % 141, 0, 0)}, 1);
      wait (frames_sent != frames);
      repeat (offset) @(posedge core_clk);
      pulse_core_reset(width, released);
      retire_queue(q);
      doorbell_fifo_queue.delete();
      doorbell_fifo_index.delete();

      // Start from a ring edge, so the node takes the value 30 ns later
      #(delay_ns);
      @(posedge ring_clk);
      taken = $realtime + 30.0 - released;
      reg_read(REG_STATUS, status);
      if (status[STATUS_INIT_DONE]) begin
        stale++;
        fail($sformatf("STATUS %h taken %0.0f ns after a core reset of %0d cycles, %0d cycles after the last beat (trial %0d), expected INIT_DONE 0",
                       status, taken, width, offset, k));
      end
      wait_status(STATUS_INIT_DONE, 1, 40, "after a core reset behind a status word");
    end
    note($sformatf("core resets after a status word: %0d of %0d STATUS reads showed INIT_DONE from before the reset",
                   stale, trials));
  endtask

  // Queue reads met by a core reset at each ring cycle of the transfer
  // A QUEUE_DATA0 read frame follows the QUEUE_CMD write after 0 to 7 idle
  // cycles, and the core reset falls just after the edge that takes its first
  // byte. The reset ends the transfer at the ring side on the next edge, so
  // the value that the frame's address byte takes one edge later must be
  // final: the row read, or the written value with DROPPED set.
  task automatic queue_reads_met_by_reset(int q);
    bit [127:0] row;
    int performed = 0;
    int dropped = 0;
    read_context(q, 0, row);
    note($sformatf("queue reads of queue %0d met by a core reset", q));
    for (int gap = 0; gap < 8; gap++) begin
      bit [63:0] written = 64'hD0D0_0000_0000_0000 | 64'(gap);
      bit [87:0] command = ring_frame(0, 1, REG_QUEUE_CMD, {54'b0, 1'b0, 1'b0, 8'(q)});
      bit [87:0] probe = ring_frame(0, 0, REG_QUEUE_DATA0, '0);
      bit [63:0] taken;
      bit [63:0] final_value;
      bit [63:0] status;
      reg_write(REG_QUEUE_DATA0, written);

      // Send the command and the read, resetting the core after the read's first byte
      wait (!ring_lock);
      ring_lock = 1;
      ring_rx_bytes.delete();
      ring_rx_lengths.delete();
      for (int i = 0; i < 11; i++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = command[i*8 +: 8];
      end
      repeat (gap) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      for (int i = 0; i < 11; i++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = probe[i*8 +: 8];
        if (i == 0) begin
          @(posedge ring_clk);
          core_reset_request = 1;
        end
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (3) @(posedge ring_clk);
      core_reset_request = 0;
      taken = '0;
      if (ring_rx_bytes.size() != 2 || ring_rx_lengths[1] != 11) begin
        fail($sformatf("QUEUE_CMD and QUEUE_DATA0 frames %0d idle cycles apart did not both come back", gap));
      end else begin
        taken = ring_rx_bytes[1][87:24];
      end
      ring_lock = 0;

      // Wait for the core, then read how the transfer ended
      repeat (300) @(posedge core_clk);
      wait_status(STATUS_INIT_DONE, 1, 40, "after a core reset that met a queue read");
      reg_read(REG_STATUS, status);
      reg_read(REG_QUEUE_DATA0, final_value);
      if (status[STATUS_BUSY] || status[STATUS_CORE_IN_RESET]) begin
        fail($sformatf("STATUS %h after a core reset that met a queue read", status));
      end
      if (final_value != taken) begin
        fail($sformatf("QUEUE_DATA0 read %0d idle cycles behind QUEUE_CMD took %h on the second ring edge of the core reset, and the transfer ended with %h",
                       gap, taken, final_value));
      end
      if (final_value == row[63:0] && !status[STATUS_DROPPED]) begin
        performed++;
      end else if (final_value == written && status[STATUS_DROPPED]) begin
        dropped++;
      end else begin
        fail($sformatf("queue read met by a core reset ended with QUEUE_DATA0 %h and STATUS %h, expected %h, or %h with DROPPED",
                       final_value, status, row[63:0], written));
      end
    end
    note($sformatf("queue reads met by a core reset: %0d performed, %0d dropped", performed, dropped));
    if (performed == 0 || dropped == 0) begin
      fail("the core resets did not span the queue read's transfer");
    end
  endtask

  // Core reset with scan_mode high and both clocks running
  // scan_mode bypasses the reset synchronizers, so each domain is in reset
  // exactly while its pin is low, and the ring side must see the core active
  // while core_rst_n is high.
  task automatic core_reset_in_scan_mode(int q);
    bit [127:0] expected;
    bit [127:0] row;
    bit [63:0] status;
    realtime released;
    read_context(q, 0, expected);
    note("core reset with scan_mode high");
    scan_mode = 1'b1;
    repeat (3) @(posedge ring_clk);
    reg_read(REG_STATUS, status);
    if (status[STATUS_CORE_IN_RESET]) begin
      fail($sformatf("STATUS %h with scan_mode high and core_rst_n high, CORE_IN_RESET expected 0", status));
    end

    // Reset the core through the bypass and use the ring once it is back
    pulse_core_reset(4, released);
    repeat (300) @(posedge core_clk);
    wait_status(STATUS_INIT_DONE, 1, 40, "after a core reset in scan mode");
    read_context(q, 0, row);
    reg_read(REG_STATUS, status);
    if (row != expected || status[STATUS_CORE_IN_RESET] || status[STATUS_DROPPED]) begin
      fail($sformatf("CTX0 row of queue %0d reads %h and STATUS %h after a core reset in scan mode, expected %h",
                     q, row, status, expected));
    end
    scan_mode = 1'b0;
  endtask

  // Core reset alone in mid-traffic
  task automatic run_reset_core();
    int queue_ids[4] = '{4, 8, 15, 16};
    bit [63:0] value;
    bit [127:0] row;
    bit [127:0] written;
    longint release_cycle;
    longint unsigned written_image = image_addr;
    round_trip = 225;
    completion_mode = 1;
    round_trip_jitter = 40;

    // IMAGE_ADDR across power-up and a core reset
    freeze_at_reset_address();
    freeze_after_dropped_address(written_image);
    note("core reset in traffic");

    foreach (queue_ids[i]) begin
      create_queue(queue_ids[i], 64, 0);
      setup_queue(queue_ids[i]);
    end
    fork
      foreach (queue_ids[i]) begin
        automatic int q = queue_ids[i];
        fork
          feed(q, 30, 8, KIND_MIXED);
        join_none
      end
    join_none
    wait (frames_sent >= 20);
    // Reset in the middle of a frame on the stream
    while (!(tx_tvalid && frame_bytes.size() > 0)) begin
      @(negedge core_clk);
    end
    note($sformatf("core reset with %0d reads outstanding and a frame half sent", outstanding_reads));
    core_reset_request = 1;
    @(posedge core_clk);
    disable fork;
    doorbell_fifo_queue.delete();
    doorbell_fifo_index.delete();
    foreach (queue_ids[i]) begin
      retire_queue(queue_ids[i]);
    end

    // Ring side while the core is held in reset
    repeat (30) @(posedge core_clk);
    reg_read(REG_STATUS, value);
    if (!value[STATUS_CORE_IN_RESET]) begin
      fail($sformatf("STATUS %h during core reset, CORE_IN_RESET expected", value));
    end
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h during core reset", value));
    written = {64'h0000_0000_1111_2200, 64'h0000_0000_3333_4440};
    reg_write(REG_QUEUE_DATA0, written[63:0]);
    reg_write(REG_QUEUE_DATA1, written[127:64]);

    // Doorbell and a ring command in the first cycle after the reset ends
    @(posedge ring_clk);
    @(posedge core_clk);
    ring_doorbell(4, 3);
    core_reset_request = 0;
    first_doorbell_accept_cycle = -1;
    frames_since_reset = 0;
    rejected_since_reset = 0;
    @(negedge core_clk);
    release_cycle = cycle;
    fork
      begin
        @(negedge ring_clk);
        ring_lock = 1;
        ring_rx_bytes.delete();
        ring_rx_lengths.delete();
        ring_in_valid = 1'b1;
        ring_in_data = 8'h00;
        for (int i = 1; i < 11; i++) begin
          bit [87:0] frame = ring_frame(0, 1, REG_QUEUE_CMD, {54'b0, 1'b1, 1'b0, 8'd4});
          @(negedge ring_clk);
          ring_in_data = frame[i*8 +: 8];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        repeat (3) @(posedge ring_clk);
        if (ring_rx_bytes.size() != 1 || ring_rx_lengths[0] != 11 || ring_rx_bytes[0][15:8] != 8'h81) begin
          fail("QUEUE_CMD frame in the first ring cycle after the core reset was not served");
        end
        ring_lock = 0;
      end
    join_none
    wait (first_doorbell_accept_cycle >= 0);
    note($sformatf("doorbell accepted %0d cycles after the core reset", first_doorbell_accept_cycle - release_cycle));
    if (first_doorbell_accept_cycle - release_cycle < 256) begin
      fail($sformatf("doorbell accepted %0d cycles after the core reset, before CTX1 could be cleared",
                     first_doorbell_accept_cycle - release_cycle));
    end
    wait_status(STATUS_BUSY, 0, 100, "queue command after the core reset");
    wait_status(STATUS_INIT_DONE, 1, 40, "after the core reset");
    read_context(4, 0, row);
    if (row != written) begin
      fail($sformatf("CTX0 row of queue 4 written across the core reset reads %h, expected %h", row, written));
    end
    read_context(4, 1, row);
    if (row != '0) begin
      fail($sformatf("CTX1 row of queue 4 after the core reset is %h, expected cleared", row));
    end
    repeat (600) @(posedge core_clk);

    // Set the queues up afresh and run to the end
    begin
      longint requests = read_requests;
      repeat (200) @(posedge core_clk);
      if (read_requests != requests || frames_since_reset != 0) begin
        fail("engine read or sent after a core reset with no queue set up");
      end
    end
    foreach (queue_ids[i]) begin
      create_queue(queue_ids[i], 64, 0);
      setup_queue(queue_ids[i]);
    end
    fork
      foreach (queue_ids[i]) begin
        automatic int q = queue_ids[i];
        fork
          feed(q, 20, 8, KIND_MIXED);
        join_none
      end
    join_none
    repeat (10) @(posedge core_clk);
    wait_all_done(60000, "after the core reset");
    check_settled(300);
    check_counters();

    // Check that a second QUEUE_CMD is dropped while the first waits for the core
    note("two QUEUE_CMD writes while the core is in reset");
    begin
      bit [127:0] old_row8 = ctx0_row(queues[8]);
      bit [127:0] old_row15 = ctx0_row(queues[15]);
      read_context(15, 0, row);
      if (row != old_row15) begin
        fail($sformatf("CTX0 row of queue 15 reads %h, expected %h", row, old_row15));
      end
      @(negedge core_clk);
      core_reset_request = 1;
      @(posedge core_clk);
      foreach (queue_ids[i]) begin
        retire_queue(queue_ids[i]);
      end
      repeat (30) @(posedge core_clk);
      written = {64'h0000_0000_5555_6600, 64'h0000_0000_7777_8880};
      reg_write(REG_QUEUE_DATA0, written[63:0]);
      reg_write(REG_QUEUE_DATA1, written[127:64]);
      reg_write(REG_QUEUE_CMD, {54'b0, 1'b1, 1'b0, 8'd8});
      reg_write(REG_QUEUE_CMD, {54'b0, 1'b1, 1'b0, 8'd15});
      reg_read(REG_QUEUE_CMD, value);
      if (value != {54'b0, 1'b1, 1'b0, 8'd8}) begin
        fail($sformatf("QUEUE_CMD reads %h after a second write while the first waited, expected %h",
                       value, {54'b0, 1'b1, 1'b0, 8'd8}));
      end
      core_reset_request = 0;
      wait_status(STATUS_INIT_DONE, 1, 40, "after the second core reset");
      wait_status(STATUS_BUSY, 0, 40, "queue command after the second core reset");
      read_context(15, 0, row);
      if (row != old_row15) begin
        fail($sformatf("CTX0 row of queue 15 reads %h after its QUEUE_CMD was dropped, expected %h",
                       row, old_row15));
      end
      read_context(8, 0, row);
      if (row != written && row != old_row8) begin
        fail($sformatf("CTX0 row of queue 8 reads %h, neither the row written across the reset nor %h",
                       row, old_row8));
      end
    end

    queue_reads_met_by_reset(15);
    core_reset_in_scan_mode(15);
    short_core_resets(154);
    resets_after_status_word(45);
  endtask

  // Ring reset alone in mid-traffic and mid-frame
  task automatic run_reset_ring();
    int queue_ids[3] = '{20, 21, 22};
    bit [63:0] value;
    bit [87:0] frame;
    round_trip = 225;
    set_image_addr();
    foreach (queue_ids[i]) begin
      create_queue(queue_ids[i], 64, 0);
      setup_queue(queue_ids[i]);
    end

    // A frame for another node passes with its hop count decremented
    ring_access(1, 8'd2, REG_CONTROL, 64'h1, value);
    reg_read(REG_CONTROL, value);
    if (value != 0) fail($sformatf("CONTROL reads %h after a frame for another node", value));

    fork
      foreach (queue_ids[i]) begin
        automatic int q = queue_ids[i];
        fork
          feed(q, 40, 8, KIND_MIXED);
        join_none
      end
    join_none
    wait (frames_sent >= 15);

    // Cut a write frame with a ring reset
    note("ring reset in the middle of a frame");
    wait (!ring_lock);
    ring_lock = 1;
    frame = ring_frame(0, 1, REG_IMAGE_ADDR, 64'h0000_0077_0000_0040);
    for (int i = 0; i < 11; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[i*8 +: 8];
      if (i == 5) begin
        ring_rst_n = 1'b0;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (3) @(negedge ring_clk);

    // A frame from the first cycle after the reset ends is dropped whole
    ring_rx_bytes.delete();
    ring_rx_lengths.delete();
    frame = ring_frame(0, 0, REG_ID, 64'h0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = frame[7:0];
    for (int i = 1; i < 11; i++) begin
      @(negedge ring_clk);
      ring_in_data = frame[i*8 +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (3) @(posedge ring_clk);
    if (ring_rx_bytes.size() != 0) begin
      fail($sformatf("ring node passed %0d bytes of a frame that began before it left reset",
                     ring_rx_lengths[0]));
    end
    ring_lock = 0;

    // The node serves the next frame, and its registers start from reset
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h after the ring reset", value));
    reg_read(REG_IMAGE_ADDR, value);
    if (value != 0) fail($sformatf("IMAGE_ADDR reads %h after the ring reset cut its write", value));
    reg_read(REG_CONTROL, value);
    if (value != 0) fail($sformatf("CONTROL reads %h after the ring reset", value));

    wait_all_done(60000, "across the ring reset");
    check_settled(300);
    wait_status(STATUS_INIT_DONE, 1, 10, "after the ring reset");
    foreach (queue_ids[i]) begin
      check_context(queue_ids[i]);
    end
    check_counters();
  endtask

  // Random completion order, interleave and back-pressure
  task automatic run_random();
    int queue_count = 6;
    int queue_ids[$];
    round_trip = rng.range(100, 300);
    round_trip_jitter = rng.range(0, 200);
    completion_mode = 1;
    interleave_percent = rng.range(10, 90);
    completion_gap_percent = rng.range(0, 30);
    request_ready_percent = rng.range(40, 100);
    write_ready_percent = rng.range(30, 100);
    tready_percent = rng.range(30, 100);
    doorbell_gap_percent = rng.range(0, 80);
    note($sformatf("seed %0d: round trip %0d + %0d, interleave %0d%%, gaps %0d%%, ready %0d/%0d/%0d%%",
                   seed, round_trip, round_trip_jitter, interleave_percent, completion_gap_percent,
                   request_ready_percent, write_ready_percent, tready_percent));
    for (int i = 0; i < queue_count; i++) begin
      int q;
      do begin
        q = int'(rng.below(256));
      end while (q inside {queue_ids});
      queue_ids.push_back(q);
      create_queue(q, 1 << rng.range(4, 8), rng.chance(30) ? int'(rng.below(65536)) : 0);
      setup_queue(q);
    end
    fork
      foreach (queue_ids[i]) begin
        automatic int q = queue_ids[i];
        automatic int block = rng.range(1, 20);
        fork
          feed(q, 30, block, KIND_RANDOM);
        join_none
      end
    join_none
    wait (chains_built >= 1);
    repeat (10) @(posedge core_clk);
    wait_all_done(300000, "random traffic");
    check_settled(300);
    foreach (queue_ids[i]) begin
      check_context(queue_ids[i]);
    end
    check_counters();
  endtask

  // Put an avail entry with the given head on a queue's ring, with the
  // chain that the engine must make of it
  task automatic post_head(int q, int unsigned head, chain_result result);
    queue_model queue = queues[q];
    int slot = int'(queue.index_of(queue.published)) & (queue.size - 1);
    memory.write_le(queue.avail_addr + 4 + 2 * longint'(slot), 2, head);
    result.queue = q;
    result.position = queue.published;
    queue.entries.push_back(result);
    queue.published++;
  endtask

  // Forbid reads of a chain's buffers from now on
  function automatic void close_buffers(chain_result chain);
    foreach (chain.buffers_addr[i]) begin
      if (chain.buffers_len[i] > 0) begin
        memory.mark(0, chain.buffers_addr[i], chain.buffers_len[i], 0);
        memory.mark(2, chain.buffers_addr[i], chain.buffers_len[i], 0);
      end
    end
  endfunction

  // Heads and next indices at or above the queue size
  task automatic index_cases(int q);
    queue_model queue;
    chain_spec_t specs[$];
    chain_result x;
    chain_result other;
    chain_result bad;
    int head_other;
    int head_bad;
    longint requests;
    longint frames;
    create_queue(q, 16, 0);
    setup_queue(q);
    queue = queues[q];

    note("head index 33392 in a 16-entry queue, whose descriptor 0 heads a used chain");
    queue.desc_next = 0;
    specs.push_back(simple_chain(200, 3, 0));
    publish(q, specs, 1);
    wait_all_done(5000, "chain at descriptor 0");
    x = queue.entries[queue.published - 1];
    if (x.desc_indices[0] != 0) begin
      fail($sformatf("chain X was built at descriptor %0d, not 0", x.desc_indices[0]));
    end
    check_counters();
    close_buffers(x);
    requests = read_requests;
    frames = frames_sent;
    post_head(q, 33392, evaluate_chain(memory, queue.desc_addr, queue.size, 33392));
    announce(q);
    wait_all_done(5000, "head 33392");
    if (read_requests - requests != 1 || frames_sent != frames) begin
      fail($sformatf("head 33392: %0d reads and %0d frames, expected the avail read alone and no frame",
                     read_requests - requests, frames_sent - frames));
    end
    check_counters();

    note("next index h + 16, where descriptor h heads a live chain");
    queue.desc_next = 4;
    build_chain(q, simple_chain(90, 7, 0), head_bad, bad);
    head_other = queue.desc_next;
    memory.write_le(queue.desc_addr + 16 * longint'(head_bad) + 12, 2, FLAG_NEXT);
    memory.write_le(queue.desc_addr + 16 * longint'(head_bad) + 14, 2, head_other + 16);
    close_buffers(bad);
    begin
      chain_result expected = evaluate_chain(memory, queue.desc_addr, queue.size, head_bad);
      expected.desc_indices = bad.desc_indices;
      if (!expected.rejected) begin
        fail("the reference model accepts a next index of h + 16 in a 16-entry queue");
      end
      frames = frames_sent;
      post_head(q, head_bad, expected);
    end
    specs.delete();
    specs.push_back(simple_chain(300, 5, 1));
    publish(q, specs, 1);
    other = queue.entries[queue.published - 1];
    if (other.head != head_other) begin
      fail($sformatf("the live chain was built at descriptor %0d, not %0d", other.head, head_other));
    end
    wait_all_done(5000, "next index h + 16");
    if (frames_sent - frames != 1) begin
      fail($sformatf("next index h + 16: %0d frames, expected the other chain's alone", frames_sent - frames));
    end
    check_counters();
  endtask

  // Descriptor reads at 16 mod 32: 15 descriptors at most
  task automatic read_size_cases(int q_odd, int q_even);
    queue_model queue;
    chain_spec_t specs[$];
    chain_spec_t spec;
    desc_table_lane = 16;
    create_queue(q_odd, 32, 0);
    desc_table_lane = 0;
    create_queue(q_even, 32, 0);
    desc_table_lane = -1;
    setup_queue(q_odd);
    setup_queue(q_even);

    note("descriptor table at 16 mod 32: head 0, then a chain 30, 31, 0");
    queue = queues[q_odd];
    queue.desc_next = 0;
    specs.push_back(simple_chain(100, 0, 0));
    publish(q_odd, specs, 1);
    wait_all_done(5000, "table at 16 mod 32, head 0");
    queue.desc_next = 30;
    specs.delete();
    spec = simple_chain(400, 2, 0);
    spec.descriptors = 3;
    specs.push_back(spec);
    publish(q_odd, specs, 1);
    wait_all_done(5000, "table at 16 mod 32, chain across the table end");

    note("32-byte aligned descriptor table: head 5");
    queue = queues[q_even];
    queue.desc_next = 5;
    specs.delete();
    specs.push_back(simple_chain(100, 0, 0));
    publish(q_even, specs, 1);
    wait_all_done(5000, "aligned table, head 5");
  endtask

  // Chain shapes and limits
  task automatic run_chains();
    chain_spec_t specs[$];
    chain_spec_t spec;
    round_trip = 150;
    completion_mode = 1;
    round_trip_jitter = 50;
    create_queue(30, 64, 0);
    create_queue(31, 4, 16'hFFF8);
    create_queue(32, 2, 16'hFFFE);
    create_queue(33, 32, 0);
    setup_queue(30);
    setup_queue(31);
    setup_queue(32);
    setup_queue(33);

    // Sixteen descriptors, then the limits
    spec = simple_chain(3000, 5, 1);
    spec.descriptors = 16;
    specs.push_back(spec);
    spec.header_alone = 1;
    specs.push_back(spec);
    spec = simple_chain(400, 3, 0);
    spec.special = SPECIAL_SEVENTEEN;
    specs.push_back(spec);
    spec = simple_chain(500, 9, 1);
    spec.descriptors = 3;
    spec.special = SPECIAL_INDIRECT;
    specs.push_back(spec);
    spec.special = SPECIAL_INDIRECT_MIDDLE;
    specs.push_back(spec);
    spec.special = SPECIAL_WRITE;
    specs.push_back(spec);
    spec.special = SPECIAL_SHORT_FIRST;
    specs.push_back(spec);
    spec = simple_chain(0, 0, 0);
    specs.push_back(spec);
    spec = simple_chain(0, 0, 0);
    spec.special = SPECIAL_ZERO_MIDDLE;
    specs.push_back(spec);
    spec = simple_chain(700, 0, 1);
    spec.descriptors = 3;
    spec.special = SPECIAL_ZERO_MIDDLE;
    specs.push_back(spec);
    spec = simple_chain(MAX_FRAME_BYTES, 31, 1);
    spec.descriptors = 16;
    specs.push_back(spec);
    spec = simple_chain(MAX_FRAME_BYTES + 1, 1, 0);
    spec.descriptors = 16;
    specs.push_back(spec);
    spec = simple_chain(9600, 0, 0);
    spec.descriptors = 16;
    specs.push_back(spec);
    specs.push_back(simple_chain(1, 0, 0));
    specs.push_back(simple_chain(13, 30, 0));
    spec = simple_chain(2000, -1, 1);
    spec.descriptors = 6;
    spec.scattered = 1;
    specs.push_back(spec);
    publish(30, specs, 1);

    // Scattered chains of every length up to sixteen
    specs.delete();
    for (int n = 1; n <= 16; n++) begin
      spec = simple_chain(rng.range(n, 900), -1, rng.chance(50));
      spec.descriptors = n;
      spec.scattered = 1;
      spec.header_alone = rng.chance(50);
      specs.push_back(spec);
    end
    publish(33, specs, 1);

    // Small queues wrap their rings and the 16-bit index
    fork
      feed(31, 40, 3, KIND_MIXED);
      feed(32, 20, 1, KIND_RANDOM);
    join
    wait_all_done(60000, "chains");
    index_cases(34);
    read_size_cases(35, 36);
    check_settled(300);
    check_context(30);
    check_context(31);
    check_context(32);
    check_context(33);
    check_context(34);
    check_context(35);
    check_context(36);
    check_counters();
  endtask

  // Ring queue 50 twice while its entry waits in the merge buffer
  task automatic doorbell_pair(int chains, int longest, int fillers, int filler_index, int first_back,
                               int second_back, string what, output int unsigned newer);
    chain_spec_t specs[$];
    for (int i = 0; i < chains; i++) begin
      specs.push_back(simple_chain(rng.range(40, longest), int'(rng.below(21)), 0));
    end
    publish(50, specs, 0);
    newer = queues[50].index_of(queues[50].published);

    // Fill the buffer with queues never set up, then ring queue 50 twice
    for (int q = 100; q < 100 + fillers; q++) begin
      ring_doorbell(q, filler_index);
    end
    ring_doorbell(50, newer - first_back);
    ring_doorbell(50, newer - second_back);
    wait_all_done(4000, what);
    if (!all_done()) begin
      fail($sformatf("queue 50: doorbell %0d followed by %0d left chains unfetched", newer - first_back,
                     newer - second_back));
    end
  endtask

  // A doorbell older than the one waiting for its queue in the merge buffer
  // is dropped there (interface description, Where requests meet), so every
  // chain up to the newer index is fetched and sent
  task automatic review_older_doorbell();
    int unsigned newer;
    note("older doorbell behind a newer one in the merge buffer");
    doorbell_pair(12, 200, 12, 3, 0, 5, "older doorbell", newer);

    // Ring the newer index again, which fetches what a failure left and
    // makes it the last doorbell that the image check expects
    ring_doorbell(50, newer);
    wait_all_done(4000, "older doorbell, rung again");

    // Newer doorbell behind an older one: the waiting index moves ahead. Five
    // entries a round step queue 50's slot by 5, so eight rounds put it in
    // each of the eight slots of the buffer.
    note("newer doorbell behind an older one, in each slot of the merge buffer");
    for (int round = 0; round < 8; round++) begin
      doorbell_pair(6, 120, 4, 4, 4, 0, $sformatf("newer doorbell, round %0d", round), newer);
      if (!all_done()) begin
        ring_doorbell(50, newer);
        wait_all_done(4000, "newer doorbell, rung again");
      end
    end
  endtask

  // Claims go round robin over queues, whatever their group of 16. Each
  // claim reads its avail entries in one read (interface description, DMA
  // read request), so the order of avail reads by address is the claim
  // order. Once all five queues have been claimed, every five claims in a
  // row must name five different queues.
  task automatic review_round_robin();
    int queue_ids[5] = '{4, 5, 6, 7, 40};
    int claims[$];
    int counts[QUEUES];
    int first;
    int start;
    int seen;
    int turn_errors;
    string tally;
    note("claims round robin over queues 4 to 7 and 40");
    foreach (queue_ids[i]) begin
      create_queue(queue_ids[i], 256, 0);
      setup_queue(queue_ids[i]);
    end
    first = avail_read_order.size();
    foreach (queue_ids[i]) begin
      chain_spec_t specs[$];
      for (int c = 0; c < 160; c++) begin
        specs.push_back(simple_chain(64, int'(rng.below(21)), 0));
      end
      publish(queue_ids[i], specs, 1);
    end
    wait_all_done(20000, "round robin");
    for (int i = first; i < avail_read_order.size(); i++) begin
      if (avail_read_order[i] inside {queue_ids}) begin
        claims.push_back(avail_read_order[i]);
      end
    end

    // Find the claim by which every queue has had one
    start = -1;
    seen = 0;
    foreach (claims[i]) begin
      if (counts[claims[i]] == 0) begin
        seen++;
      end
      counts[claims[i]]++;
      if (seen == 5 && start < 0) begin
        start = i;
      end
    end
    if (start < 0 || claims.size() < start + 30) begin
      fail($sformatf("round robin: %0d claims seen, all five queues by claim %0d", claims.size(), start));
      return;
    end

    // Check five rounds after it, and the first 30 claims
    turn_errors = 0;
    for (int i = start + 5; i < start + 30; i++) begin
      for (int back = 1; back < 5; back++) begin
        if (claims[i] == claims[i - back]) begin
          turn_errors++;
          if (turn_errors <= 3) begin
            fail($sformatf("round robin: claim %0d is queue %0d again after %0d claims", i, claims[i], back));
          end
        end
      end
    end
    foreach (queue_ids[i]) begin
      counts[queue_ids[i]] = 0;
    end
    for (int i = 0; i < 30; i++) begin
      counts[claims[i]]++;
    end
    tally = "";
    foreach (queue_ids[i]) begin
      tally = {tally, $sformatf(" %0d:%0d", queue_ids[i], counts[queue_ids[i]])};
      if (counts[queue_ids[i]] < 5 || counts[queue_ids[i]] > 7) begin
        fail($sformatf("round robin: queue %0d has %0d of the first 30 claims, expected 5 to 7",
                       queue_ids[i], counts[queue_ids[i]]));
      end
    end
    note($sformatf("round robin: %0d claims, all five queues by claim %0d, %0d repeats within a round; first 30 claims by queue%s",
                   claims.size(), start, turn_errors, tally));
  endtask

  // Directed cases for the design review
  task automatic run_review();
    chain_spec_t specs[$];
    chain_spec_t spec;
    bit [127:0] row;
    longint requests;
    round_trip = 225;
    set_image_addr();
    create_queue(50, 64, 0);
    create_queue(51, 256, 0);
    create_queue(52, 64, 0);
    create_queue(18, 1024, 505);
    setup_queue(50);
    setup_queue(51);
    setup_queue(52);
    setup_queue(18);

    // Doorbell to a queue never set up: nothing is read or sent
    note("doorbell to a queue that was never set up");
    requests = read_requests;
    ring_doorbell(77, 5);
    ring_doorbell(78, 1);
    repeat (800) @(posedge core_clk);
    if (read_requests != requests || frames_sent != 0) begin
      fail("engine read or sent for a doorbell to a queue that was never set up");
    end

    // R3: doorbells on one queue while its used elements are written
    note("R3: doorbells one entry at a time against the used writer");
    for (int i = 0; i < 40; i++) begin
      specs.delete();
      specs.push_back(simple_chain(rng.range(40, 120), int'(rng.below(21)), 0));
      publish(50, specs, 1);
      repeat (int'(rng.below(12))) @(posedge core_clk);
    end
    wait_all_done(30000, "R3");

    // R4 and R6: eight tags interleaved beat by beat
    note("R4, R6: eight tags interleaved beat by beat");
    completion_mode = 2;
    tready_percent = 60;
    for (int i = 0; i < 4; i++) begin
      specs.delete();
      for (int j = 0; j < 8; j++) begin
        spec = simple_chain(rng.range(200, 700), -1, rng.chance(50));
        spec.descriptors = rng.range(1, 3);
        specs.push_back(spec);
      end
      publish(51, specs, 1);
    end
    wait_all_done(30000, "R4");
    completion_mode = 0;
    tready_percent = 100;

    // R5: odd-offset segments and a checksum prefix in a later read
    note("R5: odd-offset segments and checksum prefix");
    specs.delete();
    for (int i = 0; i < 6; i++) begin
      spec = simple_chain(57 + 19 + 200, 1 + 2 * i, 1);
      spec.descriptors = 4;
      spec.header_alone = 1;
      spec.special = SPECIAL_NONE;
      specs.push_back(spec);
    end
    spec = simple_chain(600, 28, 1);
    specs.push_back(spec);
    spec = simple_chain(600, 31, 1);
    specs.push_back(spec);
    publish(52, specs, 1);
    wait_all_done(20000, "R5");

    // R9: oversized and empty chains
    note("R9: oversized and empty chains");
    specs.delete();
    spec = simple_chain(9600, 1, 0);
    spec.descriptors = 16;
    specs.push_back(spec);
    specs.push_back(simple_chain(0, 0, 0));
    specs.push_back(simple_chain(100, 0, 0));
    spec = simple_chain(16 * 1024 - 12, 31, 0);
    spec.descriptors = 16;
    specs.push_back(spec);
    publish(52, specs, 1);
    wait_all_done(20000, "R9");

    // Rejected chains wait behind the one frame at entry 510, so their used
    // elements leave with it in one burst across entry 512. Queue 18 differs
    // from queue 50 only in bit 5, so their context rows must stay apart.
    note("used elements across entry 512 of a 1024-entry ring");
    specs.delete();
    for (int i = 0; i < 16; i++) begin
      spec = simple_chain(rng.range(20, 200), 0, 0);
      spec.special = (i == 5) ? SPECIAL_NONE : SPECIAL_INDIRECT;
      specs.push_back(spec);
    end
    publish(18, specs, 1);
    wait_all_done(20000, "1024-entry ring");

    // Buffers at lane 4 and back-to-back descriptor blocks
    note("buffers at lane 4, back-to-back descriptor blocks");
    specs.delete();
    for (int i = 0; i < 48; i++) begin
      spec = simple_chain(rng.range(60, 300), 4, rng.chance(50));
      spec.special = SPECIAL_LANE4_ALL;
      spec.descriptors = rng.chance(30) ? 2 : 1;
      specs.push_back(spec);
    end
    publish(51, specs, 1);
    wait_all_done(20000, "lane 4");

    review_older_doorbell();
    review_round_robin();

    // 9000-byte frames at a 500 ns round trip
    note("9000-byte frames at a 450-cycle round trip");
    round_trip = 450;
    peak_outstanding_reads = 0;
    specs.delete();
    for (int i = 0; i < 6; i++) begin
      spec = simple_chain(9000, int'(rng.below(32)), rng.chance(50));
      spec.descriptors = rng.range(1, 4);
      specs.push_back(spec);
    end
    publish(51, specs, 1);
    wait_all_done(40000, "9000-byte frames");
    note($sformatf("9000-byte frames: at most %0d reads outstanding", peak_outstanding_reads));
    if (peak_outstanding_reads != TAGS) begin
      fail($sformatf("at most %0d reads outstanding at a 450-cycle round trip, expected all %0d tags in use",
                     peak_outstanding_reads, TAGS));
    end
    round_trip = 225;

    // Freeze in the middle of a 16-entry avail block, with a doorbell while frozen
    note("freeze in the middle of a 16-entry block");
    specs.delete();
    for (int i = 0; i < 16; i++) begin
      specs.push_back(simple_chain(rng.range(64, 400), int'(rng.below(21)), 1));
    end
    publish(51, specs, 1);
    wait (doorbell_fifo_queue.size() == 0);
    repeat (60) @(posedge core_clk);
    request_freeze();
    wait_status(STATUS_FROZEN, 1, 400, "freeze in a block");
    if (!expect_quiet) fail("FROZEN with the image not written");
    check_image("freeze in a block");
    specs.delete();
    specs.push_back(simple_chain(100, 0, 0));
    specs.push_back(simple_chain(100, 0, 0));
    publish(52, specs, 1);
    repeat (300) @(posedge core_clk);
    lift_freeze(64'h0);
    wait_status(STATUS_FROZEN, 0, 100, "unfreeze");
    wait_all_done(30000, "after the freeze in a block");
    check_settled(300);
    check_context(50);
    check_context(51);
    check_context(52);
    check_context(18);
    read_context(77, 1, row);
    if (row != '0) begin
      fail($sformatf("CTX1 row of queue 77, never set up, is %h after its doorbell", row));
    end
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // Main sequence and watchdog
  //--------------------------------------------------------------------------

  initial begin
    rng = new(seed);
    data_rng = new(seed * 7 + 3);
    start_up();
    note($sformatf("run %s", test_name));
    case (test_name)
      "workload": run_workload();
      "small": run_small();
      "latency": run_latency();
      "freeze": run_freeze();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "random": run_random();
      "chains": run_chains();
      "review": run_review();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    int every = 0;
    if ($value$plusargs("progress=%d", every)) begin
      forever begin
        repeat (every) @(posedge core_clk);
        note($sformatf("progress: %0d frames, %0d reads (%0d outstanding), %0d writes, %0d doorbells, %0d chains built, %0d waiting doorbells",
                       frames_sent, read_requests, outstanding_reads, writes_taken, doorbells_accepted,
                       chains_built, doorbell_fifo_queue.size()));
      end
    end
  end

  initial begin
    longint limit_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", limit_cycles));
    wait (cycle >= limit_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
    finish_run();
  end

endmodule
