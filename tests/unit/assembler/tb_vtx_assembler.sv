// Assembler unit testbench
module tb_vtx_assembler;

  localparam int CYCLES_LIMIT = 2000000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tx_tvalid;
  logic         tx_tready = 1'b0;
  logic [255:0] tx_tdata;
  logic [31:0]  tx_tkeep;
  logic         tx_tlast;
  logic [7:0]   tx_tuser;
  logic         beat_valid = 1'b0;
  logic [255:0] beat_data = '0;
  logic [4:0]   beat_first_lane = '0;
  logic [4:0]   beat_last_lane = '0;
  logic         beat_sop = 1'b0;
  logic         beat_eop = 1'b0;
  logic         beat_header = 1'b0;
  logic [5:0]   beat_packet = '0;
  logic         beat_needs_csum = 1'b0;
  logic         asm_ready;
  logic [5:0]   start_packet;
  logic         start_permit = 1'b0;
  logic [15:0]  total_sum = '0;
  logic         meta0_write_valid = 1'b0;
  logic [5:0]   meta0_write_addr = '0;
  logic [63:0]  meta0_write_data = '0;
  logic         meta1_write_valid = 1'b0;
  logic [5:0]   meta1_write_addr = '0;
  logic [63:0]  meta1_write_data = '0;
  logic [63:0]  meta1_write_mask = '0;
  logic         packet_sent;
  logic         idle;

  vtx_assembler dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .tx_tvalid (tx_tvalid), .tx_tready (tx_tready), .tx_tdata (tx_tdata), .tx_tkeep (tx_tkeep),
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
    .packet_sent (packet_sent), .idle (idle)
  );

  always #5 clk = ~clk;

  typedef struct {
    logic [255:0] data;
    logic [4:0]   first_lane;
    logic [4:0]   last_lane;
    bit           sop;
    bit           eop;
    bit           header;
    logic [5:0]   packet;
    bit           needs_csum;
  } beat_t;

  typedef struct {
    int           sequence_number;
    logic [7:0]   queue;
    int           frame_bytes;
    logic [7:0]   bytes [];
  } frame_t;

  // Settings of the running phase
  int  release_percent = 100;
  int  ready_percent = 100;
  int  size_low = 1;
  int  size_high = 9216;
  int  fixed_first_lane = -1;
  bit  small_reads = 1'b0;
  bit  aligned_reads = 1'b0;
  int  sent_pulses = 0;
  int  straddled_checksums = 0;
  int  csum_percent = 50;

  // State
  beat_t  release_queue [$];
  frame_t expected [$];
  logic [15:0] totals [64];
  int  next_packet = 0;
  int  sequence_count = 0;
  int  cycle = 0;
  int  errors = 0;
  int  frames_checked = 0;
  int  inserted_checksums = 0;
  bit  staged_valid = 1'b0;
  beat_t staged;
  logic [7:0] received [$];
  int  first_tvalid_cycle = -1;
  int  last_tlast_cycle = -1;
  int  first_sop_cycle = -1;
  int  stream_beats = 0;
  int  idle_with_data = 0;

  function automatic logic [15:0] fold(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    while (x[31:16] != 16'd0) begin
      x = {16'd0, x[15:0]} + {16'd0, x[31:16]};
    end
    return x[15:0];
  endfunction

  // One's complement sum of frame bytes [from, to), frame byte 2i high
  function automatic logic [15:0] byte_sum(ref logic [7:0] bytes [], input int from, input int to);
    logic [31:0] sum;
    sum = 0;
    for (int i = from; i < to; i++) begin
      sum += (i % 2 == 0) ? {16'd0, bytes[i], 8'd0} : {24'd0, bytes[i]};
      if (sum[31:16] != 0) sum = {16'd0, fold(sum)};
    end
    return fold(sum);
  endfunction

  function automatic logic [15:0] range_sum(ref logic [7:0] bytes [], input int from, input int to);
    logic [31:0] sum;
    sum = 0;
    for (int i = from; i < to; i++) begin
      sum += ((i - from) % 2 == 0) ? {16'd0, bytes[i], 8'd0} : {24'd0, bytes[i]};
      if (sum[31:16] != 0) sum = {16'd0, fold(sum)};
    end
    return fold(sum);
  endfunction

  // Make a packet: metadata rows, checksum total, released beats and the expected frame
  task automatic make_packet(int frame_bytes);
    logic [7:0] chain [];
    logic [7:0] frame [];
    logic [7:0] queue;
    bit needs_csum;
    int csum_start;
    int csum_offset;
    int position;
    int chain_bytes;
    int lane;
    int first_read;
    beat_t b;
    frame_t f;
    logic [15:0] total;
    logic [15:0] prefix;
    logic [15:0] checksum;

    chain_bytes = frame_bytes + 12;
    chain = new[chain_bytes];
    foreach (chain[i]) chain[i] = 8'($urandom);
    frame = new[frame_bytes];
    foreach (frame[i]) frame[i] = chain[i + 12];
    queue = 8'($urandom);
    needs_csum = $urandom_range(1, 100) <= csum_percent;
    case ($urandom_range(0, 3))
      0: csum_start = $urandom_range(0, frame_bytes);
      1: csum_start = 34;
      2: csum_start = $urandom_range(0, 40);
      default: csum_start = $urandom_range(0, 300);
    endcase
    case ($urandom_range(0, 3))
      0: csum_offset = 16;
      1: csum_offset = 6;
      2: csum_offset = $urandom_range(0, 64);
      default: csum_offset = $urandom_range(0, frame_bytes);
    endcase
    if ($urandom_range(0, 9) == 0) begin
      csum_offset = 65535 - $urandom_range(0, 3);
    end

    total = byte_sum(frame, 0, frame_bytes);
    totals[next_packet] = total;
    if (needs_csum && csum_start + csum_offset + 1 < frame_bytes) begin
      // RFC 1071 over the bytes from csum_start, words aligned to csum_start;
      // a zero result goes out as 0xFFFF
      prefix = byte_sum(frame, 0, csum_start);
      checksum = ~range_sum(frame, csum_start, frame_bytes);
      if (checksum == 16'h0000) checksum = 16'hFFFF;
      frame[csum_start + csum_offset] = checksum[15:8];
      frame[csum_start + csum_offset + 1] = checksum[7:0];
      inserted_checksums++;
      if ((csum_start + csum_offset) % 32 == 31) straddled_checksums++;
    end

    // Header row fields as the completion writes them
    chain[0] = {7'($urandom), needs_csum};
    meta0_write_valid = 1'b1;
    meta0_write_addr = 6'(next_packet);
    meta0_write_data = {34'd0, 8'($urandom), 14'(frame_bytes), queue};
    meta1_write_valid = 1'b1;
    meta1_write_addr = 6'(next_packet);
    meta1_write_data = {24'd0, 16'(csum_offset), 16'(csum_start), chain[0]};
    meta1_write_mask = {24'd0, {40{1'b1}}};

    // Split the chain into reads of up to eight beats
    position = 0;
    first_read = 1;
    while (position < chain_bytes) begin
      int first_lane;
      int read_bytes;
      int room;
      int beats;
      if (fixed_first_lane >= 0 && first_read) begin
        first_lane = fixed_first_lane;
      end else if (aligned_reads) begin
        first_lane = 0;
      end else begin
        first_lane = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 31);
      end
      room = 256 - first_lane;
      if (aligned_reads) begin
        read_bytes = room;
      end else if (small_reads) begin
        read_bytes = $urandom_range(1, 40);
      end else begin
        read_bytes = $urandom_range(1, room);
        if ($urandom_range(0, 1)) read_bytes = room;
      end
      if (read_bytes > room) read_bytes = room;
      if (first_read && read_bytes < 12) read_bytes = 12;
      if (read_bytes > chain_bytes - position) read_bytes = chain_bytes - position;
      beats = (first_lane + read_bytes + 31) / 32;
      for (int k = 0; k < beats; k++) begin
        int lo;
        int hi;
        lo = (k == 0) ? first_lane : 0;
        hi = (k == beats - 1) ? (first_lane + read_bytes - 1) % 32 : 31;
        for (int w = 0; w < 8; w++) b.data[32 * w +: 32] = $urandom;
        for (int l = lo; l <= hi; l++) begin
          b.data[8 * l +: 8] = chain[position + k * 32 + l - first_lane];
        end
        b.first_lane = 5'(lo);
        b.last_lane = 5'(hi);
        b.sop = first_read && k == 0;
        b.eop = (position + read_bytes == chain_bytes) && k == beats - 1;
        b.header = first_read && (k == 0 || (k == 1 && first_lane > 20));
        b.packet = 6'(next_packet);
        b.needs_csum = needs_csum;
        release_queue.push_back(b);
      end
      position += read_bytes;
      first_read = 0;
    end

    f.sequence_number = sequence_count;
    f.queue = queue;
    f.frame_bytes = frame_bytes;
    f.bytes = frame;
    expected.push_back(f);
    next_packet = (next_packet + 1) % 64;
    sequence_count++;
  endtask

  // Take stream beats and compare whole frames
  task automatic check_stream();
    frame_t f;
    if (tx_tvalid && !tx_tready) begin
      return;
    end
    if (!tx_tvalid) begin
      return;
    end
    stream_beats++;
    if (first_tvalid_cycle < 0) first_tvalid_cycle = cycle;
    for (int l = 0; l < 32; l++) begin
      if (tx_tkeep[l]) begin
        received.push_back(tx_tdata[8 * l +: 8]);
      end
      if (l > 0 && tx_tkeep[l] && !tx_tkeep[l - 1]) begin
        $display("ERROR cycle %0d: tkeep not contiguous %h", cycle, tx_tkeep);
        errors++;
      end
    end
    if (!tx_tkeep[0]) begin
      $display("ERROR cycle %0d: empty beat", cycle);
      errors++;
    end
    if (expected.size() == 0) begin
      $display("ERROR cycle %0d: stream beat with no frame expected", cycle);
      errors++;
      return;
    end
    if (tx_tuser != expected[0].queue) begin
      if (errors < 10) $display("ERROR cycle %0d: tuser %0d, expected %0d", cycle, tx_tuser, expected[0].queue);
      errors++;
    end
    if (!tx_tlast && !(&tx_tkeep)) begin
      $display("ERROR cycle %0d: partial beat without tlast", cycle);
      errors++;
    end
    if (tx_tlast || received.size() > expected[0].frame_bytes) begin
      int bad;
      f = expected.pop_front();
      bad = -1;
      if (received.size() != f.frame_bytes) begin
        bad = received.size();
      end else begin
        for (int i = 0; i < f.frame_bytes; i++) begin
          if (received[i] !== f.bytes[i] && bad < 0) bad = i;
        end
      end
      if (bad >= 0 || !tx_tlast) begin
        if (errors < 10) begin
          $display("ERROR cycle %0d: frame %0d of %0d bytes wrong (received %0d bytes, first bad byte %0d, tlast %0d)",
                   cycle, f.sequence_number, f.frame_bytes, received.size(), bad, tx_tlast);
        end
        errors++;
      end
      frames_checked++;
      last_tlast_cycle = cycle;
      received.delete();
    end
  endtask

  // Checksum unit model: total of the asked packet, one cycle later
  always @(posedge clk) begin
    total_sum <= totals[start_packet];
  end

  // Reorder permit model: every total is final, so permit at random
  int permit_percent = 100;

  always @(posedge clk) begin
    start_permit <= $urandom_range(1, 100) <= permit_percent;
  end

  // Drive one cycle: the reorder's registered beat, then its next release
  task automatic step();
    @(negedge clk);
    cycle++;
    if (packet_sent) sent_pulses++;
    meta0_write_valid = 1'b0;
    meta1_write_valid = 1'b0;
    beat_valid = staged_valid;
    if (staged_valid) begin
      beat_data = staged.data;
      beat_first_lane = staged.first_lane;
      beat_last_lane = staged.last_lane;
      beat_sop = staged.sop;
      beat_eop = staged.eop;
      beat_header = staged.header;
      beat_packet = staged.packet;
      beat_needs_csum = staged.needs_csum;
      if (staged.sop && first_sop_cycle < 0) first_sop_cycle = cycle;
    end
    staged_valid = 1'b0;
    if (asm_ready && release_queue.size() != 0 && $urandom_range(1, 100) <= release_percent) begin
      staged = release_queue.pop_front();
      staged_valid = 1'b1;
    end
    tx_tready = $urandom_range(1, 100) <= ready_percent;
    check_stream();
  endtask

  task automatic run_phase(string name, int packets);
    int made;
    int start_frames;
    $display("phase %s: %0d packets of %0d to %0d bytes, release %0d%%, tready %0d%%",
             name, packets, size_low, size_high, release_percent, ready_percent);
    made = 0;
    start_frames = frames_checked;
    first_tvalid_cycle = -1;
    first_sop_cycle = -1;
    stream_beats = 0;
    while (cycle < CYCLES_LIMIT && (made < packets || expected.size() != 0 || staged_valid)) begin
      step();
      if (made < packets && release_queue.size() < 24 && !meta0_write_valid) begin
        make_packet($urandom_range(size_low, size_high));
        made++;
      end
    end
    repeat (4) step();
    if (!idle || expected.size() != 0) begin
      $display("ERROR phase %s: %0d frames missing, idle %0d", name, expected.size(), idle);
      errors++;
    end
    $display("  %0d frames checked, %0d stream beats in %0d cycles", frames_checked - start_frames,
             stream_beats, last_tlast_cycle - first_tvalid_cycle + 1);
  endtask

  // First stream beat after the packet's first released beat
  task automatic latency_case(int first_lane, int frame_bytes);
    int sop_cycle;
    int valid_cycle;
    fixed_first_lane = first_lane;
    aligned_reads = 1'b1;
    release_percent = 100;
    ready_percent = 100;
    make_packet(frame_bytes);
    aligned_reads = 1'b0;
    sop_cycle = -1;
    valid_cycle = -1;
    while (cycle < CYCLES_LIMIT && (expected.size() != 0 || staged_valid)) begin
      step();
      if (beat_valid && beat_sop) sop_cycle = cycle;
      if (tx_tvalid && valid_cycle < 0) valid_cycle = cycle;
    end
    repeat (2) step();
    $display("phase latency: %0d-byte frame, header at lane %0d: beat 0 at the assembler in cycle 3, tx_tvalid in cycle %0d",
             frame_bytes, first_lane, valid_cycle - sop_cycle + 3);
    if (valid_cycle - sop_cycle + 3 != 9) begin
      $display("ERROR latency: tx_tvalid expected in cycle 9");
      errors++;
    end
    fixed_first_lane = -1;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) step();

    latency_case(0, 64);
    latency_case(20, 64);
    latency_case(8, 1514);

    // Back-to-back 64-byte frames, header at lane 0 (3 ROB beats, 2 stream beats each)
    size_low = 64;
    size_high = 64;
    fixed_first_lane = 0;
    small_reads = 1'b0;
    release_percent = 100;
    ready_percent = 100;
    run_phase("back-to-back 64-byte frames", 400);
    $display("  cycles per packet %0.2f", real'(last_tlast_cycle - first_tvalid_cycle + 1) / 400.0);
    if (real'(last_tlast_cycle - first_tvalid_cycle + 1) / 400.0 > 4.0) begin
      $display("ERROR: 64-byte frames slower than one every 4 cycles");
      errors++;
    end

    fixed_first_lane = 8;
    run_phase("back-to-back 64-byte frames, header at lane 8", 400);
    $display("  cycles per packet %0.2f", real'(last_tlast_cycle - first_tvalid_cycle + 1) / 400.0);
    if (real'(last_tlast_cycle - first_tvalid_cycle + 1) / 400.0 > 4.0) begin
      $display("ERROR: 64-byte frames slower than one every 4 cycles");
      errors++;
    end
    fixed_first_lane = -1;

    // Long frames at full rate
    size_low = 1500;
    size_high = 9216;
    run_phase("long frames, full rate", 40);
    $display("  stream beats per cycle %0.3f", real'(stream_beats) / real'(last_tlast_cycle - first_tvalid_cycle + 1));

    // Whole-beat reads: one stream beat a cycle
    fixed_first_lane = 0;
    aligned_reads = 1'b1;
    run_phase("long frames, whole-beat reads, full rate", 40);
    $display("  stream beats per cycle %0.3f", real'(stream_beats) / real'(last_tlast_cycle - first_tvalid_cycle + 1));
    if (real'(stream_beats) / real'(last_tlast_cycle - first_tvalid_cycle + 1) < 0.98) begin
      $display("ERROR: stream below one beat a cycle with whole-beat reads");
      errors++;
    end
    aligned_reads = 1'b0;

    // Every first lane with short frames
    size_low = 1;
    size_high = 80;
    for (int lane = 0; lane < 32; lane++) begin
      fixed_first_lane = lane;
      run_phase($sformatf("short frames, header at lane %0d", lane), 20);
    end
    fixed_first_lane = -1;

    size_low = 1;
    size_high = 9216;
    release_percent = 70;
    ready_percent = 60;
    run_phase("random sizes, gaps and tready back-pressure", 200);

    small_reads = 1'b1;
    size_low = 1;
    size_high = 600;
    release_percent = 50;
    ready_percent = 80;
    run_phase("small reads with gaps", 300);

    release_percent = 100;
    ready_percent = 30;
    size_low = 1;
    size_high = 100;
    small_reads = 1'b0;
    run_phase("short frames, tready 30%", 300);

    // First beats held for their permit
    size_low = 1;
    size_high = 600;
    ready_percent = 80;
    permit_percent = 40;
    run_phase("random sizes, permits withheld at random", 300);
    permit_percent = 100;

    $display("%0d checksums inserted (%0d across a beat boundary), %0d packet_sent pulses",
             inserted_checksums, straddled_checksums, sent_pulses);
    if (sent_pulses != frames_checked) begin
      $display("ERROR: %0d packet_sent pulses for %0d frames", sent_pulses, frames_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_vtx_assembler (%0d frames, %0d cycles)", frames_checked, cycle);
    end else begin
      $display("FAIL tb_vtx_assembler: %0d errors", errors);
    end
    $finish;
  end

endmodule
