// Reorder buffer and head release
module vtx_reorder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rob_write_valid,
  input  logic [9:0]   rob_write_beat,
  input  logic [255:0] rob_write_data,
  input  logic [6:0]   rob_write_slot,
  input  logic [5:0]   rob_write_packet,
  input  logic         rob_write_read_last,
  output logic         rob_hold,

  input  logic         slot_write_valid,
  input  logic [3:0]   slot_write_beats,
  input  logic [4:0]   slot_write_first_lane,
  input  logic [4:0]   slot_write_last_lane,
  input  logic         slot_write_sop,
  input  logic         slot_write_eop,

  input  logic         packet_alloc_valid,
  input  logic [5:0]   packet_alloc_id,
  input  logic [6:0]   packet_alloc_reads,

  input  logic         header_valid,
  input  logic [5:0]   header_packet,
  input  logic         header_needs_csum,

  output logic         slot_released,
  output logic [2:0]   beats_released,
  output logic         packet_released,

  input  logic [5:0]   start_packet,
  output logic         start_permit,

  input  logic         asm_ready,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [4:0]   beat_first_lane,
  output logic [4:0]   beat_last_lane,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic         beat_header,
  output logic [5:0]   beat_packet,
  output logic         beat_needs_csum,

  output logic         idle
);

  // Slot table: last beat index, first lane, last lane, sop, eop
  logic [14:0]  slot_info [128];
  logic [14:0]  written_info;
  logic [127:0] slot_landed;
  logic [7:0]   tail_slot;

  // Packet state
  logic [6:0]   reads_left [64];
  logic [63:0]  reads_landed;
  logic [63:0]  needs_csum;
  logic [1:0]   counted_valid;
  logic [5:0]   counted_packet [2];

  // Head release state
  logic [9:0]   read_pointer;
  logic [7:0]   head_slot;
  logic [7:0]   next_slot;
  logic [14:0]  head_info;
  logic [14:0]  next_info;
  logic [14:0]  hold_info;
  logic [2:0]   head_beat;
  logic [5:0]   head_packet;
  logic [5:0]   retire_packet;
  logic [1:0]   read_bank;

  // Write queues, four entries a bank
  logic [3:0]   entry_valid [4];
  logic [7:0]   entry_addr [4][4];
  logic [6:0]   entry_slot [4][4];
  logic [255:0] entry_data [4][4];
  logic [1:0]   queue_head [4];
  logic [1:0]   queue_tail [4];
  logic [2:0]   queue_count [4];
  logic [2:0]   queue_count_next [4];
  logic [2:0]   queue_bound [4];

  // Bank ports
  logic [3:0]   bank_read;
  logic [3:0]   bank_incoming;
  logic [3:0]   bank_queued;
  logic [3:0]   bank_write;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_enqueue;
  logic [3:0]   bank_dequeue;
  logic [3:0]   bank_full;
  logic [7:0]   bank_addr [4];
  logic [255:0] bank_wdata [4];
  logic [255:0] bank_rdata [4];

  logic [6:0]   head_index;
  logic [2:0]   head_last_beat;
  logic [4:0]   head_first_lane;
  logic [4:0]   head_last_lane;
  logic         head_sop;
  logic         head_eop;
  logic         head_slot_last;
  logic         head_at_start;
  logic         head_slot_queued;
  logic         head_slot_done;
  logic         head_needs_csum;
  logic         start_term;
  logic         release_beat;
  logic         slot_advance;
  logic         landing_last;
  logic [127:0] landed_set;
  logic [127:0] landed_clear;

  // Load slot table entries in ring order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_slot <= '0;
    end else if (slot_write_valid) begin
      tail_slot <= tail_slot + 8'd1;
    end
  end

  assign written_info = {3'(slot_write_beats - 4'd1), slot_write_first_lane, slot_write_last_lane,
                         slot_write_sop, slot_write_eop};

  for (genvar s = 0; s < 128; s++) begin : g_slot
    logic        slot_clock;
    logic [14:0] info;

    vtx_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_write_valid && tail_slot[6:0] == 7'(s)),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      info <= written_info;
    end

    assign slot_info[s] = info;
  end

  // Track landed slots and reads not landed per packet
  assign landing_last = rob_write_valid && rob_write_read_last;
  assign landed_set   = landing_last ? (128'd1 << rob_write_slot) : '0;
  assign landed_clear = slot_advance ? (128'd1 << head_index) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_landed <= '0;
    end else begin
      slot_landed <= (slot_landed & ~landed_clear) | landed_set;
    end
  end

  // Count a read landed on the edge that adds its last partial to the packet
  // total, two edges after the landing, so that a landed packet's total is final
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_valid <= '0;
    end else begin
      counted_valid <= {counted_valid[0], landing_last};
    end
  end

  always_ff @(posedge clk) begin
    counted_packet[0] <= rob_write_packet;
    counted_packet[1] <= counted_packet[0];
  end

  for (genvar p = 0; p < 64; p++) begin : g_packet
    always_ff @(posedge clk) begin
      if (packet_alloc_valid && packet_alloc_id == 6'(p)) begin
        reads_left[p] <= packet_alloc_reads;
      end else if (counted_valid[1] && counted_packet[1] == 6'(p)) begin
        reads_left[p] <= reads_left[p] - 7'd1;
      end
    end

    assign reads_landed[p] = reads_left[p] == 7'd0;

    always_ff @(posedge clk) begin
      if (header_valid && header_packet == 6'(p)) begin
        needs_csum[p] <= header_needs_csum;
      end
    end
  end

  // Keep the head slot's entry in registers, loaded from the table or from a slot
  // written in the same cycle, so that the release does not wait for the lookup
  always_comb begin
    if (slot_write_valid && tail_slot[6:0] == next_slot[6:0]) begin
      next_info = written_info;
    end else begin
      next_info = slot_info[next_slot[6:0]];
    end
    if (slot_write_valid && tail_slot[6:0] == head_index) begin
      hold_info = written_info;
    end else begin
      hold_info = head_info;
    end
  end

  always_ff @(posedge clk) begin
    head_info <= slot_advance ? next_info : hold_info;
  end

  assign head_index      = head_slot[6:0];
  assign head_last_beat  = head_info[14:12];
  assign head_first_lane = head_info[11:7];
  assign head_last_lane  = head_info[6:2];
  assign head_sop        = head_info[1];
  assign head_eop        = head_info[0];
  assign head_slot_last  = head_beat == head_last_beat;
  assign head_at_start   = head_beat == 3'd0 && head_sop;

  // Take a flag reported in this cycle, because the completion unit may report it a
  // cycle after the header beat lands, which is the first cycle the packet can start
  assign head_needs_csum = (header_valid && header_packet == head_packet) ? header_needs_csum
                                                                         : needs_csum[head_packet];

  // Find queued beats of the head slot
  always_comb begin
    head_slot_queued = 1'b0;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 4; e++) begin
        if (entry_valid[b][e] && entry_slot[b][e] == head_index) begin
          head_slot_queued = 1'b1;
        end
      end
    end
  end

  assign head_slot_done = slot_landed[head_index] && !head_slot_queued;

  // Release every beat once its slot is done, in chain order
  assign release_beat = asm_ready && head_slot_done;
  assign slot_advance = release_beat && head_slot_last;

  // Permit the first stream beat of the assembler's start packet once every read
  // of it has been counted. Revision B adds the cut-through term for packets that
  // need no checksum.
  assign start_term = reads_landed[start_packet];

  // Keep the permit without a reset, so that the flop takes the term alone and
  // revision B's ECO can add its term in front of the flop. The assembler reads
  // the permit only for a first beat that has waited two cycles.
  always_ff @(posedge clk) begin
    start_permit <= start_term;
  end

  // Advance the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      head_slot    <= '0;
      next_slot    <= 8'd1;
      head_beat    <= '0;
      head_packet  <= '0;
    end else if (release_beat) begin
      read_pointer <= read_pointer + 10'd1;
      if (head_slot_last) begin
        head_beat <= '0;
        head_slot <= next_slot;
        next_slot <= next_slot + 8'd1;
        if (head_eop) begin
          head_packet <= head_packet + 6'd1;
        end
      end else begin
        head_beat <= head_beat + 3'd1;
      end
    end
  end

  // Free a packet number once its last beat is released and its first stream
  // beat has left the assembler, whichever comes later. Its total and permit
  // are read until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_packet <= '0;
    end else if (retire_packet != head_packet && retire_packet != start_packet) begin
      retire_packet <= retire_packet + 6'd1;
    end
  end

  // Register release pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid      <= 1'b0;
      slot_released   <= 1'b0;
      packet_released <= 1'b0;
      beats_released  <= '0;
    end else begin
      beat_valid      <= release_beat;
      slot_released   <= release_beat && head_slot_last;
      packet_released <= retire_packet != head_packet && retire_packet != start_packet;
      beats_released  <= {2'b00, release_beat};
    end
  end

  // Register the side data of the released beat
  always_ff @(posedge clk) begin
    read_bank       <= read_pointer[1:0];
    beat_first_lane <= (head_beat == 3'd0) ? head_first_lane : 5'd0;
    beat_last_lane  <= head_slot_last ? head_last_lane : 5'd31;
    beat_sop        <= head_at_start;
    beat_eop        <= head_slot_last && head_eop;
    beat_header     <= head_sop && (head_beat == 3'd0 || (head_beat == 3'd1 && head_first_lane > 5'd20));
    beat_packet     <= head_packet;
    beat_needs_csum <= head_needs_csum;
  end

  assign beat_data = bank_rdata[read_bank];

  // Steer each bank between reader, queue and write path
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b]     = release_beat && read_pointer[1:0] == 2'(b);
      bank_incoming[b] = rob_write_valid && rob_write_beat[1:0] == 2'(b);
      bank_queued[b]   = |entry_valid[b];
      bank_dequeue[b]  = bank_queued[b] && !bank_read[b];
      bank_enqueue[b]  = bank_incoming[b] && (bank_queued[b] || bank_read[b]);
      bank_write[b]    = !bank_read[b] && (bank_queued[b] || bank_incoming[b]);
      bank_enable[b]   = bank_read[b] || bank_write[b];
      if (bank_read[b]) begin
        bank_addr[b] = read_pointer[9:2];
      end else if (bank_queued[b]) begin
        bank_addr[b] = entry_addr[b][queue_head[b]];
      end else begin
        bank_addr[b] = rob_write_beat[9:2];
      end
      bank_wdata[b] = bank_queued[b] ? entry_data[b][queue_head[b]] : rob_write_data;
      bank_full[b]     = queue_count[b] == 3'd4;
      queue_count_next[b] = queue_count[b] + 3'(bank_enqueue[b]) - 3'(bank_dequeue[b]);
    end
  end

  // Update queue pointers
  for (genvar b = 0; b < 4; b++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_head[b]  <= '0;
        queue_tail[b]  <= '0;
        queue_count[b] <= '0;
        entry_valid[b] <= '0;
      end else begin
        queue_count[b] <= queue_count_next[b];
        if (bank_dequeue[b]) begin
          queue_head[b] <= queue_head[b] + 2'd1;
        end
        if (bank_enqueue[b]) begin
          queue_tail[b] <= queue_tail[b] + 2'd1;
        end
        entry_valid[b] <= (entry_valid[b] & ~(bank_dequeue[b] ? (4'd1 << queue_head[b]) : 4'd0))
                        | (bank_enqueue[b] ? (4'd1 << queue_tail[b]) : 4'd0);
      end
    end

    // The tail entry takes every beat of its bank. Only an enqueue makes it valid,
    // which keeps the release out of the gate enable.
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic         entry_clock;
      logic [7:0]   addr;
      logic [6:0]   slot;
      logic [255:0] data;

      vtx_clock_gate u_gate (
        .clk     (clk),
        .enable  (bank_incoming[b] && queue_tail[b] == 2'(e)),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        addr <= rob_write_beat[9:2];
        slot <= rob_write_slot;
        data <= rob_write_data;
      end

      assign entry_addr[b][e]   = addr;
      assign entry_slot[b][e]   = slot;
      assign entry_data[b][e]   = data;
    end

    // Check that no queue overflows
    assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_enqueue[b] && !bank_dequeue[b] && bank_full[b]));
  end

  // Hold completions while a queue may have fewer than two free entries. The beats
  // still in flight add at most one entry, because a bank is read once in four cycles.
  // The bound assumes a read of the bank at the read pointer, which keeps the head
  // release out of this path.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_bound[b] = queue_count[b] + 3'(bank_incoming[b])
                     - 3'(bank_queued[b] && read_pointer[1:0] != 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_hold <= 1'b0;
    end else begin
      rob_hold <= queue_bound[0] >= 3'd3 || queue_bound[1] >= 3'd3
               || queue_bound[2] >= 3'd3 || queue_bound[3] >= 3'd3;
    end
  end

  assign idle = head_slot == tail_slot && !bank_queued[0] && !bank_queued[1]
             && !bank_queued[2] && !bank_queued[3] && !beat_valid;

  // Reorder banks
  vtx_sram_256x256 u_rob0 (
    .clk   (clk),
    .enable(bank_enable[0]),
    .write (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  vtx_sram_256x256 u_rob1 (
    .clk   (clk),
    .enable(bank_enable[1]),
    .write (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  vtx_sram_256x256 u_rob2 (
    .clk   (clk),
    .enable(bank_enable[2]),
    .write (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  vtx_sram_256x256 u_rob3 (
    .clk   (clk),
    .enable(bank_enable[3]),
    .write (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

endmodule
