// Release latency testbench: reorder and assembler together
module tb_release_latency;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         rob_write_valid = 1'b0;
  logic [9:0]   rob_write_beat = '0;
  logic [255:0] rob_write_data = '0;
  logic [6:0]   rob_write_slot = '0;
  logic [5:0]   rob_write_packet = '0;
  logic         rob_write_read_last = 1'b0;
  logic         rob_hold;
  logic         slot_write_valid = 1'b0;
  logic [3:0]   slot_write_beats = '0;
  logic [4:0]   slot_write_first_lane = '0;
  logic [4:0]   slot_write_last_lane = '0;
  logic         slot_write_sop = 1'b0;
  logic         slot_write_eop = 1'b0;
  logic         packet_alloc_valid = 1'b0;
  logic [5:0]   packet_alloc_id = '0;
  logic [6:0]   packet_alloc_reads = '0;
  logic         header_valid = 1'b0;
  logic [5:0]   header_packet = '0;
  logic         header_needs_csum = 1'b0;
  logic         slot_released;
  logic [2:0]   beats_released;
  logic         packet_released;
  logic         asm_ready;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [4:0]   beat_first_lane;
  logic [4:0]   beat_last_lane;
  logic         beat_sop;
  logic         beat_eop;
  logic         beat_header;
  logic [5:0]   beat_packet;
  logic         beat_needs_csum;
  logic         reorder_idle;
  logic         tx_tvalid;
  logic [255:0] tx_tdata;
  logic [31:0]  tx_tkeep;
  logic         tx_tlast;
  logic [7:0]   tx_tuser;
  logic [5:0]   start_packet;
  logic         start_permit;
  logic [15:0]  total_sum = '0;
  logic         meta0_write_valid = 1'b0;
  logic [5:0]   meta0_write_addr = '0;
  logic [63:0]  meta0_write_data = '0;
  logic         meta1_write_valid = 1'b0;
  logic [5:0]   meta1_write_addr = '0;
  logic [63:0]  meta1_write_data = '0;
  logic [63:0]  meta1_write_mask = '0;
  logic         packet_sent;
  logic         assembler_idle;

  vtx_reorder u_reorder (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .rob_write_valid (rob_write_valid), .rob_write_beat (rob_write_beat),
    .rob_write_data (rob_write_data), .rob_write_slot (rob_write_slot),
    .rob_write_packet (rob_write_packet), .rob_write_read_last (rob_write_read_last),
    .rob_hold (rob_hold),
    .slot_write_valid (slot_write_valid), .slot_write_beats (slot_write_beats),
    .slot_write_first_lane (slot_write_first_lane), .slot_write_last_lane (slot_write_last_lane),
    .slot_write_sop (slot_write_sop), .slot_write_eop (slot_write_eop),
    .packet_alloc_valid (packet_alloc_valid), .packet_alloc_id (packet_alloc_id),
    .packet_alloc_reads (packet_alloc_reads),
    .header_valid (header_valid), .header_packet (header_packet), .header_needs_csum (header_needs_csum),
    .slot_released (slot_released), .beats_released (beats_released), .packet_released (packet_released),
    .start_packet (start_packet), .start_permit (start_permit), .asm_ready (asm_ready), .beat_valid (beat_valid), .beat_data (beat_data),
    .beat_first_lane (beat_first_lane), .beat_last_lane (beat_last_lane),
    .beat_sop (beat_sop), .beat_eop (beat_eop), .beat_header (beat_header),
    .beat_packet (beat_packet), .beat_needs_csum (beat_needs_csum), .idle (reorder_idle)
  );

  vtx_assembler u_assembler (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .tx_tvalid (tx_tvalid), .tx_tready (1'b1), .tx_tdata (tx_tdata), .tx_tkeep (tx_tkeep),
    .tx_tlast (tx_tlast), .tx_tuser (tx_tuser),
    .beat_valid (beat_valid), .beat_data (beat_data), .beat_first_lane (beat_first_lane),
    .beat_last_lane (beat_last_lane), .beat_sop (beat_sop), .beat_eop (beat_eop),
    .beat_header (beat_header), .beat_packet (beat_packet), .beat_needs_csum (beat_needs_csum),
    .asm_ready (asm_ready), .start_packet (start_packet), .start_permit (start_permit),
    .total_sum (total_sum),
    .meta0_write_valid (meta0_write_valid), .meta0_write_addr (meta0_write_addr),
    .meta0_write_data (meta0_write_data),
    .meta1_write_valid (meta1_write_valid), .meta1_write_addr (meta1_write_addr),
    .meta1_write_data (meta1_write_data), .meta1_write_mask (meta1_write_mask),
    .packet_sent (packet_sent), .idle (assembler_idle)
  );

  always #5 clk = ~clk;

  // Checksum unit stand-in: every total is zero
  always @(posedge clk) begin
    total_sum <= 16'd0;
  end

  int cycle = 0;
  int errors = 0;
  bit revision_b = 1'b0;
  int next_beat = 0;
  int next_slot = 0;
  int next_packet = 0;
  int next_packet_of_beat = 0;

  int first_valid_edge = -1;

  // Count rising edges and note the first edge after which tx_tvalid is high
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (tx_tvalid && first_valid_edge < 0) first_valid_edge = cycle;
  end

  // Completion model: a beat taken on edge n is at rob_write after edge n + 1
  int scheduled_edge [$];
  int scheduled_beat [$];
  int scheduled_slot [$];
  bit scheduled_last [$];
  bit scheduled_first [$];
  bit scheduled_csum [$];

  // The header flag is reported a cycle after its beat, as the completion unit does
  bit late_header = 1'b0;
  bit late_needs_csum = 1'b0;

  always @(posedge clk) begin
    #1;
    rob_write_valid = 1'b0;
    header_valid = late_header;
    header_packet = 6'(next_packet_of_beat);
    header_needs_csum = late_needs_csum;
    late_header = 1'b0;
    if (scheduled_edge.size() != 0 && scheduled_edge[0] + 1 == cycle) begin
      void'(scheduled_edge.pop_front());
      rob_write_valid = 1'b1;
      rob_write_beat = 10'(scheduled_beat[0]);
      rob_write_data = {8{32'(scheduled_beat[0])}};
      rob_write_slot = 7'(scheduled_slot.pop_front());
      rob_write_packet = 6'(next_packet_of_beat);
      rob_write_read_last = scheduled_last.pop_front();
      late_header = scheduled_first[0];
      late_needs_csum = scheduled_csum.pop_front();
      void'(scheduled_beat.pop_front());
      void'(scheduled_first.pop_front());
    end
  end

  task automatic idle_cycle();
    @(negedge clk);
    slot_write_valid = 1'b0;
    packet_alloc_valid = 1'b0;
    meta0_write_valid = 1'b0;
    meta1_write_valid = 1'b0;
  endtask

  // Send one packet of 64 frame bytes in reads of the given beats, the header at lane 0,
  // and return the edge that took the last beat of the chosen read into the port register
  task automatic send_packet(bit needs_csum, int read_beats [], int delay_after_first, int count_read,
                             output int taken_edge);
    int beat_index;
    next_packet_of_beat = next_packet;
    idle_cycle();
    packet_alloc_valid = 1'b1;
    packet_alloc_id = 6'(next_packet);
    packet_alloc_reads = 7'(read_beats.size());
    meta0_write_valid = 1'b1;
    meta0_write_addr = 6'(next_packet);
    meta0_write_data = {42'd0, 14'(32 * 0 + 64), 8'd5};
    meta1_write_valid = 1'b1;
    meta1_write_addr = 6'(next_packet);
    meta1_write_data = {24'd0, 16'd16, 16'd14, 7'd0, needs_csum};
    meta1_write_mask = {24'd0, {40{1'b1}}};
    for (int r = 0; r < read_beats.size(); r++) begin
      if (r > 0) idle_cycle();
      slot_write_valid = 1'b1;
      slot_write_beats = 4'(read_beats[r]);
      slot_write_first_lane = 5'd0;
      slot_write_last_lane = (r == read_beats.size() - 1) ? 5'd11 : 5'd31;
      slot_write_sop = r == 0;
      slot_write_eop = r == read_beats.size() - 1;
    end
    repeat (4) idle_cycle();
    beat_index = 0;
    for (int r = 0; r < read_beats.size(); r++) begin
      if (r == 1) repeat (delay_after_first) idle_cycle();
      for (int b = 0; b < read_beats[r]; b++) begin
        // Beat taken on the next edge appears at rob_write in the cycle after the edge that follows
        idle_cycle();
        if (r == count_read && b == read_beats[r] - 1) taken_edge = cycle + 1;
        scheduled_edge.push_back(cycle + 1);
        scheduled_beat.push_back(next_beat + beat_index);
        scheduled_slot.push_back(next_slot + r);
        scheduled_last.push_back(b == read_beats[r] - 1);
        scheduled_first.push_back(r == 0 && b == 0);
        scheduled_csum.push_back(needs_csum);
        beat_index++;
      end
    end
    next_beat += beat_index;
    next_slot += read_beats.size();
    next_packet++;
  endtask

  task automatic measure(string name, bit needs_csum, int read_beats [], int delay_after_first,
                         int count_read, int limit);
    int taken_edge;
    int valid_edge;
    first_valid_edge = -1;
    send_packet(needs_csum, read_beats, delay_after_first, count_read, taken_edge);
    repeat (40) idle_cycle();
    valid_edge = first_valid_edge;
    $display("%s: tx_tvalid rises %0d cycles after the counted beat was taken (limit %0d)",
             name, valid_edge - taken_edge, limit);
    if (valid_edge < 0 || valid_edge - taken_edge > limit) begin
      $display("ERROR %s: latency above %0d", name, limit);
      errors++;
    end
  endtask

  initial begin
    revision_b = $test$plusargs("revision_b");
    $display("revision %0s", revision_b ? "B" : "A");
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (5) idle_cycle();

    // One read of three beats: header and 52 frame bytes, then 12
    measure("64-byte frame, one read", 1'b1, '{3}, 0, 0, 9);
    // Two reads, the second 20 cycles late; counted from the last read, the
    // first stream beat waiting in the assembler for its permit
    measure("64-byte frame, second read late", 1'b1, '{2, 1}, 20, 1, 7);
    // Revision B: the first read holds the first stream beat; counted from the first read
    if (revision_b) begin
      measure("cut-through, second read late", 1'b0, '{2, 1}, 20, 0, 9);
    end else begin
      measure("no checksum, second read late (revision A waits)", 1'b0, '{2, 1}, 20, 1, 7);
    end

    if (errors == 0) begin
      $display("PASS tb_release_latency");
    end else begin
      $display("FAIL tb_release_latency: %0d errors", errors);
    end
    $finish;
  end

endmodule
