// Stream assembler with checksum insert
module vtx_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [255:0] tx_tdata,
  output logic [31:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic [7:0]   tx_tuser,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [4:0]   beat_first_lane,
  input  logic [4:0]   beat_last_lane,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic         beat_header,
  input  logic [5:0]   beat_packet,
  input  logic         beat_needs_csum,
  output logic         asm_ready,

  output logic [5:0]   start_packet,
  input  logic         start_permit,
  input  logic [15:0]  total_sum,

  input  logic         meta0_write_valid,
  input  logic [5:0]   meta0_write_addr,
  input  logic [63:0]  meta0_write_data,
  input  logic         meta1_write_valid,
  input  logic [5:0]   meta1_write_addr,
  input  logic [63:0]  meta1_write_data,
  input  logic [63:0]  meta1_write_mask,

  output logic         packet_sent,
  output logic         idle
);

  // One's complement sum of three words as two, carry out of bit 15 wrapped to bit 0
  function automatic logic [31:0] csa(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, carry[14:0], carry[15]};
  endfunction

  // One's complement sum of two words, a parallel-prefix adder with end-around carry
  function automatic logic [15:0] add_wrap(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] group_generate;
    logic [15:0] group_propagate;
    logic [15:0] carry;
    group_generate  = a & b;
    group_propagate = a ^ b;
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      for (int bit_index = 15; bit_index >= distance; bit_index--) begin
        group_generate[bit_index]  = group_generate[bit_index]
                                   | (group_propagate[bit_index] & group_generate[bit_index - distance]);
        group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - distance];
      end
    end
    carry[0] = group_generate[15];
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      carry[bit_index] = group_generate[bit_index - 1] | (group_propagate[bit_index - 1] & group_generate[15]);
    end
    return a ^ b ^ carry;
  endfunction

  // Packet metadata
  logic        meta_read;
  // The INFL index and the header flags byte are not needed here (lint waiver)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] meta0_rdata;
  logic [63:0] meta1_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        lookup_valid;
  logic [2:0]  lookup_context;
  logic        lookup_needs_csum;
  logic        fetch_valid;
  logic [2:0]  fetch_context;
  logic        fetch_needs_csum;
  logic [13:0] fetch_frame_bytes;
  logic [15:0] fetch_csum_start;
  logic [15:0] fetch_csum_offset;
  logic [16:0] fetch_field;
  logic [7:0]  context_queue [8];
  logic        insert_odd_start;
  logic [15:0] checksum_even;
  logic [15:0] context_csum_start [8];
  logic [13:0] context_field [8];
  logic [7:0]  context_insert;

  // Input queue, three beats
  logic [255:0] input_data [3];
  logic [5:0]   input_first [3];
  logic [5:0]   input_bytes [3];
  logic [2:0]   input_sop;
  logic [2:0]   input_eop;
  logic [2:0]   input_context [3];
  logic [1:0]   input_write;
  logic [1:0]   input_read;
  logic [1:0]   input_count;
  logic [1:0]   input_count_next;
  logic         input_pop;
  logic [4:0]   header_tail;
  logic [5:0]   arrive_first;
  logic [5:0]   arrive_bytes;
  logic         packet_open;

  // Aligner stage 1: rotate to the fill position
  logic         advance;
  logic         align_load;
  logic [4:0]   fill;
  logic [4:0]   shift;
  logic [5:0]   head_total;
  logic [255:0] rotate_stage [6];
  logic         rotated_valid;
  logic [255:0] rotated_data;
  logic [4:0]   rotated_fill;
  logic [5:0]   rotated_total;
  logic         rotated_sop;
  logic         rotated_eop;
  logic [2:0]   rotated_context;

  // Aligner stage 2: merge with the residual bytes
  logic         merge;
  logic [255:0] residual;
  logic [255:0] merged;
  logic [31:0]  residual_lanes;
  logic         merge_complete;
  logic         merge_emit;
  logic         flush_pending;
  logic [5:0]   flush_bytes;
  logic [2:0]   flush_context;
  logic         first_pending;
  logic         packet_first;
  logic [8:0]   beat_number;
  logic [8:0]   emit_number;
  logic [15:0]  prefix_left;
  logic [15:0]  prefix_start;
  logic         emit_valid;
  logic [255:0] emit_data;
  logic [5:0]   emit_bytes;
  logic         emit_last;
  logic         emit_first;
  logic [2:0]   emit_context;
  logic [31:0]  emit_prefix;

  // Packed beat
  logic         packed_valid;
  logic [255:0] packed_data;
  logic [5:0]   packed_bytes;
  logic         packed_last;
  logic         packed_first;
  logic [2:0]   packed_context;
  logic [8:0]   packed_number;
  logic [31:0]  packed_prefix;
  logic [15:0]  prefix_words [16];
  logic [15:0]  tree1 [11];
  logic [15:0]  tree2 [8];
  logic [15:0]  tree3 [6];
  logic [15:0]  tree4 [4];
  logic [15:0]  tree5 [3];
  logic [31:0]  tree6;

  // Checksum stage
  logic         start_hold;
  logic         start_moved;
  logic         start_next;
  logic [15:0]  start_total;
  logic         insert_valid;
  logic [255:0] insert_data;
  logic [5:0]   insert_bytes;
  logic         insert_last;
  logic         insert_first;
  logic [15:0]  insert_sum;
  logic [15:0]  insert_carry;
  logic [31:0]  insert_high_lane;
  logic [31:0]  insert_low_lane;
  logic         insert_low_next;
  logic [7:0]   insert_queue;
  logic [13:0]  packed_field;
  logic         packed_hit;
  logic [31:0]  packed_high_lane;
  logic [31:0]  packed_low_lane;
  logic [15:0]  remaining;
  logic [15:0]  remaining_base;
  logic [31:0]  remaining_terms;
  logic [15:0]  remaining_next;
  logic [15:0]  checksum;
  logic         low_pending;
  logic [7:0]   low_byte;
  logic         insert_move;
  logic [255:0] final_data;
  logic [31:0]  final_keep;

  // Output and skid registers
  logic         out_ready;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic [7:0]   skid_user;

  // Read metadata when a packet's first beat arrives
  assign meta_read = beat_valid && beat_sop;

  vtx_regfile_64x64 u_meta0 (
    .clk          (clk),
    .read_enable  (meta_read),
    .read_addr    (beat_packet),
    .read_data    (meta0_rdata),
    .write_enable (meta0_write_valid),
    .write_addr   (meta0_write_addr),
    .write_data   (meta0_write_data),
    .write_mask   ({64{1'b1}})
  );

  vtx_regfile_64x64 u_meta1 (
    .clk          (clk),
    .read_enable  (meta_read),
    .read_addr    (beat_packet),
    .read_data    (meta1_rdata),
    .write_enable (meta1_write_valid),
    .write_addr   (meta1_write_addr),
    .write_data   (meta1_write_data),
    .write_mask   (meta1_write_mask)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      fetch_valid  <= 1'b0;
    end else begin
      lookup_valid <= meta_read;
      fetch_valid  <= lookup_valid;
    end
  end

  // Capture metadata into the packet's context, indexed by packet number modulo 8.
  // At most seven packets are between the input and the checksum stage.
  always_ff @(posedge clk) begin
    lookup_context    <= beat_packet[2:0];
    lookup_needs_csum <= beat_needs_csum;
    fetch_context     <= lookup_context;
    fetch_needs_csum  <= lookup_needs_csum;
    fetch_frame_bytes <= meta0_rdata[21:8];
    fetch_csum_start  <= meta1_rdata[23:8];
    fetch_csum_offset <= meta1_rdata[39:24];
    if (lookup_valid) begin
      context_queue[lookup_context]      <= meta0_rdata[7:0];
      context_csum_start[lookup_context] <= meta1_rdata[23:8];
    end
    if (fetch_valid) begin
      context_field[fetch_context]  <= fetch_field[13:0];
      context_insert[fetch_context] <= fetch_needs_csum && fetch_field + 17'd1 < {3'b000, fetch_frame_bytes};
    end
  end

  assign fetch_field = {1'b0, fetch_csum_start} + {1'b0, fetch_csum_offset};

  // Find the frame bytes of an arriving beat, dropping the 12 header bytes
  always_comb begin
    if (beat_sop) begin
      arrive_first = {1'b0, beat_first_lane} + 6'd12;
    end else if (beat_header) begin
      arrive_first = {1'b0, header_tail};
    end else begin
      arrive_first = {1'b0, beat_first_lane};
    end
    if (arrive_first <= {1'b0, beat_last_lane}) begin
      arrive_bytes = {1'b0, beat_last_lane} - arrive_first + 6'd1;
    end else begin
      arrive_bytes = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_sop) begin
      header_tail <= beat_first_lane - 5'd20;
    end
  end

  // Queue arriving beats
  assign input_pop        = align_load && input_count != 2'd0;
  assign input_count_next = input_count + 2'(beat_valid) - 2'(input_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_write <= '0;
      input_read  <= '0;
      input_count <= '0;
      asm_ready   <= 1'b0;
      packet_open <= 1'b0;
    end else begin
      input_count <= input_count_next;
      if (beat_valid) begin
        input_write <= (input_write == 2'd2) ? 2'd0 : input_write + 2'd1;
        packet_open <= !beat_eop;
      end
      if (input_pop) begin
        input_read <= (input_read == 2'd2) ? 2'd0 : input_read + 2'd1;
      end
      // Room for the beat released this cycle and one more
      asm_ready <= ({1'b0, input_count_next} + {2'b00, asm_ready}) <= 3'd2;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_input
    logic         entry_clock;
    logic [255:0] data;
    logic [5:0]   first;
    logic [5:0]   bytes;
    logic         sop;
    logic         eop;
    logic [2:0]   context_index;

    vtx_clock_gate u_gate (
      .clk     (clk),
      .enable  (beat_valid && input_write == 2'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data          <= beat_data;
      first         <= arrive_first;
      bytes         <= arrive_bytes;
      sop           <= beat_sop;
      eop           <= beat_eop;
      context_index <= beat_packet[2:0];
    end

    assign input_data[e]    = data;
    assign input_first[e]   = first;
    assign input_bytes[e]   = bytes;
    assign input_sop[e]     = sop;
    assign input_eop[e]     = eop;
    assign input_context[e] = context_index;
  end

  // Stall every stage while the skid register is full or a first beat is held,
  // and stage 1 during a flush
  assign advance    = !skid_valid && !start_hold;
  assign align_load = advance && !flush_pending;
  assign merge      = align_load && rotated_valid;

  // Rotate the head beat so that its first byte lands at the fill lane
  assign shift      = fill - input_first[input_read][4:0];
  assign head_total = {1'b0, fill} + input_bytes[input_read];

  always_comb begin
    rotate_stage[0] = input_data[input_read];
    for (int level = 0; level < 5; level++) begin
      if (shift[level]) begin
        rotate_stage[level + 1] = (rotate_stage[level] << (8 << level)) | (rotate_stage[level] >> (256 - (8 << level)));
      end else begin
        rotate_stage[level + 1] = rotate_stage[level];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
      fill          <= '0;
    end else if (align_load) begin
      rotated_valid <= input_count != 2'd0;
      if (input_count != 2'd0) begin
        fill <= input_eop[input_read] ? 5'd0 : head_total[4:0];
      end
    end
  end

  logic rotate_clock;

  vtx_clock_gate u_rotate_gate (
    .clk     (clk),
    .enable  (input_pop),
    .scan_en (scan_en),
    .gclk    (rotate_clock)
  );

  always_ff @(posedge rotate_clock) begin
    rotated_data    <= rotate_stage[5];
    rotated_fill    <= fill;
    rotated_total   <= head_total;
    rotated_sop     <= input_sop[input_read];
    rotated_eop     <= input_eop[input_read];
    rotated_context <= input_context[input_read];
  end

  // Merge the rotated beat with the residual bytes
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      residual_lanes[lane]  = 5'(lane) < rotated_fill;
      merged[8 * lane +: 8] = residual_lanes[lane] ? residual[8 * lane +: 8] : rotated_data[8 * lane +: 8];
    end
  end

  assign merge_complete = rotated_total[5];
  assign merge_emit     = merge && (merge_complete || rotated_eop);
  assign packet_first   = rotated_sop || first_pending;

  logic residual_clock;

  vtx_clock_gate u_residual_gate (
    .clk     (clk),
    .enable  (merge),
    .scan_en (scan_en),
    .gclk    (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    residual <= merge_complete ? rotated_data : merged;
  end

  // Choose the packed beat: a merge, or the tail of a packet after a full beat
  always_comb begin
    if (flush_pending) begin
      emit_valid   = 1'b1;
      emit_data    = residual;
      emit_bytes   = flush_bytes;
      emit_last    = 1'b1;
      emit_first   = 1'b0;
      emit_context = flush_context;
      emit_number  = beat_number;
    end else begin
      emit_valid   = merge_emit;
      emit_data    = merged;
      emit_bytes   = merge_complete ? 6'd32 : rotated_total;
      emit_last    = rotated_eop && rotated_total <= 6'd32;
      emit_first   = packet_first;
      emit_context = rotated_context;
      emit_number  = packet_first ? 9'd0 : beat_number;
    end
    if (emit_first) begin
      prefix_start = context_csum_start[emit_context];
    end else begin
      prefix_start = prefix_left;
    end
    for (int lane = 0; lane < 32; lane++) begin
      emit_prefix[lane] = prefix_start > 16'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      first_pending <= 1'b0;
    end else if (advance) begin
      if (flush_pending) begin
        flush_pending <= 1'b0;
      end else if (merge) begin
        flush_pending <= rotated_eop && rotated_total > 6'd32;
        first_pending <= packet_first && !merge_emit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && emit_valid) begin
      beat_number <= emit_number + 9'd1;
      prefix_left <= (prefix_start > 16'd32) ? prefix_start - 16'd32 : 16'd0;
    end
    if (merge) begin
      flush_bytes   <= rotated_total - 6'd32;
      flush_context <= rotated_context;
    end
  end

  // Register the packed beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_valid <= 1'b0;
    end else if (advance) begin
      packed_valid <= emit_valid;
    end
  end

  logic packed_clock;

  vtx_clock_gate u_packed_gate (
    .clk     (clk),
    .enable  (advance && emit_valid),
    .scan_en (scan_en),
    .gclk    (packed_clock)
  );

  always_ff @(posedge packed_clock) begin
    packed_data    <= emit_data;
    packed_bytes   <= emit_bytes;
    packed_last    <= emit_last;
    packed_first   <= emit_first;
    packed_context <= emit_context;
    packed_number  <= emit_number;
    packed_prefix  <= emit_prefix;
  end

  // Sum the prefix bytes of the packed beat. Frame byte 2i is the high byte of word i.
  always_comb begin
    for (int word = 0; word < 16; word++) begin
      prefix_words[word][15:8] = packed_prefix[2 * word]     ? packed_data[16 * word +: 8]     : 8'd0;
      prefix_words[word][7:0]  = packed_prefix[2 * word + 1] ? packed_data[16 * word + 8 +: 8] : 8'd0;
    end
    for (int group = 0; group < 5; group++) begin
      {tree1[2 * group], tree1[2 * group + 1]} = csa(prefix_words[3 * group], prefix_words[3 * group + 1], prefix_words[3 * group + 2]);
    end
    tree1[10] = prefix_words[15];
    for (int group = 0; group < 3; group++) begin
      {tree2[2 * group], tree2[2 * group + 1]} = csa(tree1[3 * group], tree1[3 * group + 1], tree1[3 * group + 2]);
    end
    tree2[6] = tree1[9];
    tree2[7] = tree1[10];
    for (int group = 0; group < 2; group++) begin
      {tree3[2 * group], tree3[2 * group + 1]} = csa(tree2[3 * group], tree2[3 * group + 1], tree2[3 * group + 2]);
    end
    tree3[4] = tree2[6];
    tree3[5] = tree2[7];
    for (int group = 0; group < 2; group++) begin
      {tree4[2 * group], tree4[2 * group + 1]} = csa(tree3[3 * group], tree3[3 * group + 1], tree3[3 * group + 2]);
    end
    {tree5[0], tree5[1]} = csa(tree4[0], tree4[1], tree4[2]);
    tree5[2] = tree4[3];
    tree6 = csa(tree5[0], tree5[1], tree5[2]);
  end

  // Register the beat for the checksum insert
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else if (advance) begin
      insert_valid <= packed_valid;
    end
  end

  logic insert_clock;

  vtx_clock_gate u_insert_gate (
    .clk     (clk),
    .enable  (advance && packed_valid),
    .scan_en (scan_en),
    .gclk    (insert_clock)
  );

  always_ff @(posedge insert_clock) begin
    insert_data    <= packed_data;
    insert_bytes   <= packed_bytes;
    insert_last    <= packed_last;
    insert_first   <= packed_first;
    insert_sum     <= tree6[31:16];
    insert_carry   <= tree6[15:0];
    insert_queue   <= context_queue[packed_context];
    insert_high_lane <= packed_high_lane;
    insert_low_lane  <= packed_low_lane;
    insert_low_next  <= packed_hit && packed_field[4:0] == 5'd31;
    insert_odd_start <= context_csum_start[packed_context][0];
  end

  // Hold a packet's first beat in the insert stage until the reorder permits it.
  // The permit and the total answer for the start packet of two cycles before,
  // so a first beat leaves only once the start packet has held for two cycles.
  assign start_next = advance ? packed_valid && packed_first : insert_valid && insert_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_packet <= '0;
      start_moved  <= 1'b0;
      start_hold   <= 1'b0;
    end else begin
      if (insert_move && insert_first) begin
        start_packet <= start_packet + 6'd1;
      end
      start_moved <= insert_move && insert_first;
      start_hold  <= start_next && !(start_permit && !start_moved && !(insert_move && insert_first));
    end
  end

  always_ff @(posedge clk) begin
    start_total <= total_sum;
  end

  // Find the checksum field lanes of the packed beat
  assign packed_field = context_field[packed_context];
  assign packed_hit   = context_insert[packed_context] && packed_number == packed_field[13:5];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      packed_high_lane[lane] = packed_hit && packed_field[4:0] == 5'(lane);
      packed_low_lane[lane]  = packed_hit && packed_field[4:0] != 5'd31 && packed_field[4:0] + 5'd1 == 5'(lane);
    end
  end

  // Subtract the prefix from the packet total
  // A result of 0x0000 is sent as 0xFFFF, its other form in one's complement, so
  // that the value is the same whichever zero the subtraction gives and UDP reads
  // it as a checksum.
  assign remaining_base  = insert_first ? start_total : remaining;
  assign remaining_terms = csa(remaining_base, ~insert_sum, ~insert_carry);
  assign remaining_next  = add_wrap(remaining_terms[31:16], remaining_terms[15:0]);
  assign checksum_even   = ~remaining_next | {16{remaining_next == 16'hFFFF}};

  // Swap the bytes when csum_start is odd, since the sums are kept in frame-offset parity
  assign checksum        = insert_odd_start ? {checksum_even[7:0], checksum_even[15:8]} : checksum_even;

  // Write the field big-endian, its low byte in the next beat when the high byte is in lane 31
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if (insert_high_lane[lane]) begin
        final_data[8 * lane +: 8] = checksum[15:8];
      end else if (insert_low_lane[lane]) begin
        final_data[8 * lane +: 8] = checksum[7:0];
      end else if (lane == 0 && low_pending) begin
        final_data[8 * lane +: 8] = low_byte;
      end else begin
        final_data[8 * lane +: 8] = insert_data[8 * lane +: 8];
      end
      final_keep[lane] = 6'(lane) < insert_bytes;
    end
  end

  assign insert_move = insert_valid && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_pending <= 1'b0;
    end else if (insert_move) begin
      low_pending <= insert_low_next;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_move) begin
      remaining <= remaining_next;
      low_byte  <= checksum[7:0];
    end
  end

  // Drive the stream, parking one beat in the skid register when the output is held.
  // Open the clock gates without tx_tready and let it only select what the
  // output flops load, to keep it within two gates of every flop.
  assign out_ready = !tx_tvalid || tx_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_tvalid   <= 1'b0;
      skid_valid  <= 1'b0;
      packet_sent <= 1'b0;
    end else begin
      if (out_ready) begin
        tx_tvalid <= skid_valid || insert_move;
      end
      skid_valid  <= (skid_valid || insert_move) && !out_ready;
      packet_sent <= tx_tvalid && tx_tready && tx_tlast;
    end
  end

  logic out_clock;
  logic skid_clock;

  vtx_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (skid_valid || insert_move),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  vtx_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (insert_move),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge out_clock) begin
    if (out_ready) begin
      if (skid_valid) begin
        tx_tdata <= skid_data;
        tx_tuser <= skid_user;
      end else begin
        tx_tdata <= final_data;
        tx_tuser <= insert_queue;
      end
    end
  end

  // Reset the framing outputs so that the receiver never sees them unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_tkeep <= 32'd0;
      tx_tlast <= 1'b0;
    end else if (out_ready) begin
      if (skid_valid) begin
        tx_tkeep <= skid_keep;
        tx_tlast <= skid_last;
      end else if (insert_move) begin
        tx_tkeep <= final_keep;
        tx_tlast <= insert_last;
      end
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= final_data;
    skid_keep <= final_keep;
    skid_last <= insert_last;
    skid_user <= insert_queue;
  end

  // Check that the input queue never overflows
  assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_valid && !input_pop && input_count == 2'd3));

  assign idle = input_count == 2'd0 && !rotated_valid && !flush_pending && !packed_valid
             && !insert_valid && !tx_tvalid && !skid_valid && !lookup_valid && !fetch_valid
             && !packet_open;

endmodule
