// Completion unit testbench
module tb_completion;

  parameter int TAGS = 64;
  parameter int SEED = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  logic         dma_rd_cpl_valid = 1'b0;
  logic         dma_rd_cpl_ready;
  logic [5:0]   dma_rd_cpl_tag = '0;
  logic         dma_rd_cpl_last = 1'b0;
  logic [255:0] dma_rd_cpl_data = '0;
  logic         tagrf_write_valid = 1'b0;
  logic [5:0]   tagrf_write_tag = '0;
  logic [63:0]  tagrf_write_data = '0;
  logic         tag_free_valid;
  logic [5:0]   tag_free_tag;
  logic         rob_write_valid;
  logic [9:0]   rob_write_beat;
  logic [255:0] rob_write_data;
  logic [6:0]   rob_write_slot;
  logic [5:0]   rob_write_packet;
  logic         rob_write_read_last;
  logic         rob_hold = 1'b0;
  logic         fetch_beat_valid;
  logic [255:0] fetch_beat_data;
  logic [31:0]  fetch_beat_info;
  logic [3:0]   fetch_beat_index;
  logic         fetch_beat_last;
  logic         fetch_hold = 1'b0;
  logic         snap_beat_valid;
  logic [255:0] snap_beat_data;
  logic [31:0]  snap_beat_info;
  logic [3:0]   snap_beat_index;
  logic         snap_beat_last;
  logic         snap_beat_kind;
  logic         snap_hold = 1'b0;
  logic         partial_valid;
  logic [5:0]   partial_packet;
  logic [15:0]  partial_sum;
  logic         header_valid;
  logic [5:0]   header_packet;
  logic         header_needs_csum;
  logic         meta1_write_valid;
  logic [5:0]   meta1_write_addr;
  logic [63:0]  meta1_write_data;
  logic [63:0]  meta1_write_mask;

  vtx_completion #(.TAGS(TAGS)) dut (.*);

  // Reads in flight
  typedef struct {
    logic [63:0]  row;
    int           beats;
    int           length;
    int           sent;
    logic [255:0] data [9];
  } read_t;

  typedef struct {
    int           tag;
    int           index;
    bit           last;
    logic [255:0] data;
    logic [63:0]  row;
  } beat_t;

  typedef struct {
    int          packet;
    logic [15:0] sum;
  } partial_t;

  read_t    reads [64];
  bit       active [64];
  beat_t    expected [$];
  partial_t partials [$];
  int       errors = 0;
  int       checks = 0;

  // META1 model and expected header fields
  logic [63:0] meta1 [64];
  logic [63:0] meta1_expected [64];
  bit          meta1_used [64];
  int          headers_seen = 0;
  int          headers_expected = 0;
  bit          needs_csum_expected [64];

  // Hold bookkeeping
  int  cycle = 0;
  bit  hold_at [int];
  bit  beat_at [int];
  bit  reset_at [int];
  int  longest_tail = 0;
  int  hold_mode = 0;

  function automatic void fail(string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  // Fold a 32-bit sum into 16 bits, one's complement
  function automatic logic [15:0] fold(input logic [31:0] value);
    logic [31:0] folded;
    folded = value;
    while (folded[31:16] != 0) begin
      folded = {16'd0, folded[15:0]} + {16'd0, folded[31:16]};
    end
    return folded[15:0];
  endfunction

  // Byte-level reference partial (RFC 1071) in frame-offset parity
  function automatic logic [15:0] reference_partial(input beat_t beat);
    int first_lane;
    int last_lane;
    bit swap;
    bit sop;
    logic [31:0] total;
    first_lane = int'(beat.row[29:25]);
    last_lane = int'(beat.row[34:30]);
    swap = beat.row[35];
    sop = beat.row[36];
    total = 0;
    for (int lane = 0; lane < 32; lane++) begin
      int position;
      bit frame_even;
      logic [7:0] value;
      position = beat.index * 32 + lane - first_lane;
      if (position < 0) continue;
      if (beat.last && lane > last_lane) continue;
      if (sop && position < 12) continue;
      value = beat.data[8 * lane +: 8];
      // address parity is the lane parity, frame parity differs by the swap bit
      frame_even = ((lane % 2) ^ swap) == 0;
      total += frame_even ? {16'd0, value, 8'd0} : {24'd0, value};
    end
    return fold(total);
  endfunction

  function automatic bit same_sum(input logic [15:0] a, input logic [15:0] b);
    return (a == 16'hffff ? 16'd0 : a) == (b == 16'hffff ? 16'd0 : b);
  endfunction

  // Write a TAGRF row and prepare the read's beats
  task automatic start_read(input int tag, input logic [63:0] row, input int beats, input int length);
    @(negedge clk);
    tagrf_write_valid = 1'b1;
    tagrf_write_tag = 6'(tag);
    tagrf_write_data = row;
    reads[tag].row = row;
    reads[tag].beats = beats;
    reads[tag].length = length;
    reads[tag].sent = 0;
    for (int b = 0; b < 9; b++) begin
      for (int w = 0; w < 8; w++) begin
        reads[tag].data[b][32 * w +: 32] = $urandom;
      end
    end
    @(negedge clk);
    tagrf_write_valid = 1'b0;
    active[tag] = 1'b1;
  endtask

  // Packet read row: first ROB beat, slot, packet, lanes, swap, sop
  function automatic logic [63:0] packet_row(input int rob_beat, input int slot, input int packet,
                                             input int first_lane, input int last_lane,
                                             input bit swap, input bit sop);
    return {27'd0, sop, swap, 5'(last_lane), 5'(first_lane), 6'(packet), 7'(slot), 10'(rob_beat), 2'd0};
  endfunction

  // Record the header fields that a sop read should leave in META1
  task automatic expect_header(input int tag, input int packet);
    int first_lane;
    logic [7:0] header [12];
    first_lane = int'(reads[tag].row[29:25]);
    for (int j = 0; j < 12; j++) begin
      int position;
      position = first_lane + j;
      header[j] = reads[tag].data[position / 32][8 * (position % 32) +: 8];
    end
    meta1_expected[packet] = {24'd0, header[9], header[8], header[7], header[6], header[0]};
    meta1_used[packet] = 1'b1;
    needs_csum_expected[packet] = header[0][0];
    headers_expected++;
  endtask

  // Drive completion beats of the active reads, interleaved at random
  int current = -1;
  int idle_percent = 20;

  always @(negedge clk) begin
    begin
      if (current < 0) begin
        int candidates [$];
        candidates.delete();
        for (int t = 0; t < 64; t++) begin
          if (active[t]) candidates.push_back(t);
        end
        if (candidates.size() > 0 && ($urandom % 100) >= idle_percent) begin
          current = candidates[$urandom % candidates.size()];
        end
      end
      if (current >= 0) begin
        dma_rd_cpl_valid <= 1'b1;
        dma_rd_cpl_tag <= 6'(current);
        dma_rd_cpl_last <= reads[current].sent == reads[current].beats - 1;
        dma_rd_cpl_data <= reads[current].data[reads[current].sent];
      end else begin
        dma_rd_cpl_valid <= 1'b0;
        dma_rd_cpl_data <= {8{$urandom}};
      end
    end
  end

  // Random holds
  always @(negedge clk) begin
    case (hold_mode)
      0: begin
        rob_hold <= 1'b0;
        fetch_hold <= 1'b0;
        snap_hold <= 1'b0;
      end
      1: begin
        rob_hold <= ($urandom % 100) < 15;
        fetch_hold <= ($urandom % 100) < 5;
        snap_hold <= ($urandom % 100) < 5;
      end
      default: begin
        rob_hold <= ($urandom % 100) < 60;
        fetch_hold <= 1'b0;
        snap_hold <= 1'b0;
      end
    endcase
  end

  // Monitor on each edge
  always @(posedge clk) begin
    int beats_now;
    cycle++;
    hold_at[cycle] = rob_hold || fetch_hold || snap_hold;
    reset_at[cycle] = !rst_n;
    beats_now = int'(rob_write_valid) + int'(fetch_beat_valid) + int'(snap_beat_valid);
    beat_at[cycle] = beats_now != 0;

    // accepted beat
    if (rst_n && dma_rd_cpl_valid && dma_rd_cpl_ready) begin
      beat_t beat;
      beat.tag = current;
      beat.index = reads[current].sent;
      beat.last = dma_rd_cpl_last;
      beat.data = dma_rd_cpl_data;
      beat.row = reads[current].row;
      expected.push_back(beat);
      reads[current].sent++;
      if (dma_rd_cpl_last) begin
        active[current] = 1'b0;
      end
      current = -1;
    end

    // ready timing
    if (rst_n && cycle > 3 && !reset_at[cycle - 1]) begin
      if (dma_rd_cpl_ready !== !hold_at[cycle - 1]) begin
        fail($sformatf("ready %0b after hold %0b", dma_rd_cpl_ready, hold_at[cycle - 1]));
      end
    end
    // ready is a register with a synchronous reset, so it falls on the first edge in reset
    if (!rst_n && reset_at[cycle - 1] && dma_rd_cpl_ready) begin
      fail("ready high in reset");
    end
    if (beat_at[cycle] && hold_at.exists(cycle - 3) && hold_at[cycle - 3]) begin
      fail("beat in cycle 1 three cycles after a hold");
    end
    if (hold_at.exists(cycle - 2) && hold_at[cycle - 2] && hold_at[cycle - 1] && hold_at[cycle]) begin
      int tail;
      tail = 0;
      for (int c = cycle - 2; c <= cycle; c++) begin
        if (beat_at.exists(c) && beat_at[c]) tail++;
      end
      if (tail > longest_tail) longest_tail = tail;
    end

    // cycle 1 outputs
    if (beats_now > 1) begin
      fail("two destinations in one cycle");
    end
    if (beats_now == 1) begin
      beat_t beat;
      if (expected.size() == 0) begin
        fail("beat with none expected");
      end else begin
        beat = expected.pop_front();
        checks++;
        if (!tag_free_valid != !beat.last || (beat.last && tag_free_tag != 6'(beat.tag))) begin
          fail("tag_free");
        end
        case (beat.row[1:0])
          2'd0: begin
            if (!rob_write_valid) fail("expected a ROB beat");
            if (rob_write_beat != 10'(int'(beat.row[11:2]) + beat.index)) fail($sformatf("rob_write_beat %0d row %0d index %0d tag %0d", rob_write_beat, beat.row[11:2], beat.index, beat.tag));
            if (rob_write_data != beat.data) fail("rob_write_data");
            if (rob_write_slot != beat.row[18:12]) fail("rob_write_slot");
            if (rob_write_packet != beat.row[24:19]) fail("rob_write_packet");
            if (rob_write_read_last != beat.last) fail("rob_write_read_last");
            begin
              partial_t part;
              part.packet = int'(beat.row[24:19]);
              part.sum = reference_partial(beat);
              partials.push_back(part);
            end
          end
          2'd1: begin
            if (!fetch_beat_valid) fail("expected a fetch beat");
            if (fetch_beat_data != beat.data) fail("fetch_beat_data");
            if (fetch_beat_info != beat.row[33:2]) fail("fetch_beat_info");
            if (fetch_beat_index != 4'(beat.index)) fail("fetch_beat_index");
            if (fetch_beat_last != beat.last) fail("fetch_beat_last");
          end
          default: begin
            if (!snap_beat_valid) fail("expected a snapshot beat");
            if (snap_beat_data != beat.data) fail("snap_beat_data");
            if (snap_beat_info != beat.row[33:2]) fail("snap_beat_info");
            if (snap_beat_index != 4'(beat.index)) fail("snap_beat_index");
            if (snap_beat_last != beat.last) fail("snap_beat_last");
            if (snap_beat_kind != beat.row[0]) fail("snap_beat_kind");
          end
        endcase
      end
    end else if (tag_free_valid) begin
      fail("tag_free without a beat");
    end

    // partials
    if (partial_valid) begin
      partial_t part;
      if (partials.size() == 0) begin
        fail("partial with none expected");
      end else begin
        part = partials.pop_front();
        checks++;
        if (partial_packet != 6'(part.packet)) fail("partial_packet");
        if (!same_sum(partial_sum, part.sum)) begin
          fail($sformatf("partial_sum %h expected %h", partial_sum, part.sum));
        end
      end
    end

    // header
    if (meta1_write_valid) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (meta1_write_mask[bit_index]) begin
          meta1[meta1_write_addr][bit_index] = meta1_write_data[bit_index];
        end
      end
    end
    if (header_valid) begin
      headers_seen++;
      checks++;
      if (!meta1_write_valid || meta1_write_addr != header_packet) fail("header_valid without META1 write");
      if (header_needs_csum != needs_csum_expected[header_packet]) fail("header_needs_csum");
    end
  end

  task automatic wait_drained();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(negedge clk);
      busy = expected.size() != 0 || partials.size() != 0;
      for (int t = 0; t < 64; t++) begin
        if (active[t]) busy = 1'b1;
      end
    end
    repeat (6) @(negedge clk);
  endtask

  task automatic check_meta1();
    for (int p = 0; p < 64; p++) begin
      if (meta1_used[p]) begin
        checks++;
        if (meta1[p] !== meta1_expected[p]) begin
          fail($sformatf("META1 row %0d is %h, expected %h", p, meta1[p], meta1_expected[p]));
        end
        meta1_used[p] = 1'b0;
      end
    end
  endtask

  // Start one packet read of length bytes at first_lane on tag
  task automatic packet_read(input int tag, input int first_lane, input int length,
                             input bit sop, input int packet, input int slot, input int rob_beat);
    int last_byte;
    int beats;
    last_byte = first_lane + length - 1;
    beats = last_byte / 32 + 1;
    start_read(tag, packet_row(rob_beat, slot, packet, first_lane, last_byte % 32,
                               1'($urandom), sop), beats, length);
    if (sop) expect_header(tag, packet);
  endtask

  int lengths [] = '{1, 2, 11, 12, 13, 20, 31, 32, 33, 64, 100, 224};

  initial begin
    int tag;
    int packet;
    int rob_beat;
    void'($urandom(SEED));
    for (int t = 0; t < 64; t++) begin
      active[t] = 1'b0;
      meta1_used[t] = 1'b0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("phase 1: every start lane and length, sop and not, no holds");
    hold_mode = 0;
    tag = 0;
    packet = 0;
    rob_beat = 1000;
    for (int lane = 0; lane < 32; lane++) begin
      for (int i = 0; i <= lengths.size(); i++) begin
        int length;
        bit sop;
        length = i == lengths.size() ? 256 - lane : lengths[i];
        if (length > 256 - lane) length = 256 - lane;
        sop = length >= 12 && ($urandom % 2 == 0);
        packet_read(tag, lane, length, sop, packet, (tag * 3) % 128, rob_beat);
        rob_beat = (rob_beat + 8) % 1024;
        if (sop) packet = (packet + 1) % 64;
        tag = (tag + 1) % TAGS;
        if (tag == 0 || packet == 0) begin
          wait_drained();
          check_meta1();
        end
      end
    end
    wait_drained();
    check_meta1();
    $display("  %0d checks, %0d errors", checks, errors);

    $display("phase 2: header lanes 20 to 31 across two beats, random holds");
    hold_mode = 1;
    for (int round = 0; round < 4; round++) begin
      for (int lane = 16; lane < 32; lane++) begin
        tag = (lane + round * 16) % TAGS;
        packet = (lane + round * 16) % 64;
        packet_read(tag, lane, 12 + int'($urandom % (245 - lane)), 1'b1, packet, lane, (lane * 37) % 1024);
      end
      wait_drained();
      check_meta1();
    end
    $display("  %0d checks, %0d errors", checks, errors);

    $display("phase 3: mixed destinations, tags reused, heavy holds");
    for (int round = 0; round < 30; round++) begin
      hold_mode = round % 3;
      idle_percent = (round % 4) * 10;
      for (int t = 0; t < TAGS; t++) begin
        int dest;
        dest = int'($urandom % 4);
        if (dest == 0) begin
          int lane;
          lane = int'($urandom % 32);
          packet_read(t, lane, 1 + int'($urandom % (256 - lane)), 1'b0, t, t, int'($urandom % 1024));
        end else begin
          logic [31:0] info;
          int beats;
          info = $urandom;
          beats = 1 + int'($urandom % 9);
          start_read(t, {30'd0, info, 2'(dest)}, beats, beats * 32);
        end
      end
      wait_drained();
    end
    $display("  %0d checks, %0d errors, beats after a hold: %0d", checks, errors, longest_tail);

    $display("phase 4: reset in traffic");
    for (int t = 0; t < 16; t++) begin
      packet_read(t, int'($urandom % 32), 200, 1'b0, t, t, t * 8);
    end
    repeat (10) @(negedge clk);
    rst_n = 1'b0;
    for (int t = 0; t < 64; t++) active[t] = 1'b0;
    current = -1;
    repeat (3) @(negedge clk);
    expected.delete();
    partials.delete();
    hold_mode = 0;
    idle_percent = 0;
    // offer a beat in the first cycle after reset; ready must still be low
    packet_read(0, 3, 40, 1'b0, 0, 0, 0);
    @(negedge clk);
    rst_n = 1'b1;
    #1;
    if (dma_rd_cpl_ready || !dma_rd_cpl_valid) fail("ready high or no beat offered in the first cycle after reset");
    for (int t = 1; t < 16; t++) begin
      packet_read(t, int'($urandom % 32), 1 + int'($urandom % 200), 1'b0, t, t, t * 8);
    end
    wait_drained();
    $display("  %0d checks, %0d errors", checks, errors);

    if (headers_seen != headers_expected) begin
      fail($sformatf("%0d header pulses, expected %0d", headers_seen, headers_expected));
    end
    if (longest_tail != 3) begin
      fail($sformatf("at most %0d beats reached cycle 1 under a hold, the design allows 3", longest_tail));
    end
    $display("completion TAGS=%0d: %0d checks", TAGS, checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
