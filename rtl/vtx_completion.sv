// Completion intake and tag lookup
module vtx_completion #(
  parameter int TAGS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // DMA read completion port
  input  logic         dma_rd_cpl_valid,
  output logic         dma_rd_cpl_ready,
  input  logic [5:0]   dma_rd_cpl_tag,
  input  logic         dma_rd_cpl_last,
  input  logic [255:0] dma_rd_cpl_data,

  // TAGRF rows from the gather
  input  logic         tagrf_write_valid,
  input  logic [5:0]   tagrf_write_tag,
  input  logic [63:0]  tagrf_write_data,

  // tag return, cycle 1
  output logic         tag_free_valid,
  output logic [5:0]   tag_free_tag,

  // reorder buffer beats, cycle 1
  output logic         rob_write_valid,
  output logic [9:0]   rob_write_beat,
  output logic [255:0] rob_write_data,
  output logic [6:0]   rob_write_slot,
  output logic [5:0]   rob_write_packet,
  output logic         rob_write_read_last,
  input  logic         rob_hold,

  // descriptor fetch beats, cycle 1
  output logic         fetch_beat_valid,
  output logic [255:0] fetch_beat_data,
  output logic [31:0]  fetch_beat_info,
  output logic [3:0]   fetch_beat_index,
  output logic         fetch_beat_last,
  input  logic         fetch_hold,

  // snapshot beats, cycle 1
  output logic         snap_beat_valid,
  output logic [255:0] snap_beat_data,
  output logic [31:0]  snap_beat_info,
  output logic [3:0]   snap_beat_index,
  output logic         snap_beat_last,
  output logic         snap_beat_kind,
  input  logic         snap_hold,

  // Checksum partial of a ROB beat, in cycle 3 (two cycles after its rob_write_valid)
  output logic         partial_valid,
  output logic [5:0]   partial_packet,
  output logic [15:0]  partial_sum,

  // header fields, cycle 2
  output logic         header_valid,
  output logic [5:0]   header_packet,
  output logic         header_needs_csum,
  output logic         meta1_write_valid,
  output logic [5:0]   meta1_write_addr,
  output logic [63:0]  meta1_write_data,
  output logic [63:0]  meta1_write_mask
);

  // Port register (cycle 0)
  logic         port_offered;
  logic         port_open;
  logic         port_valid;
  logic [5:0]   port_tag;
  logic         port_last;
  logic [255:0] port_data;

  // Lookup stage (cycle 1)
  logic         lookup_valid;
  logic [5:0]   lookup_tag;
  logic         lookup_last;
  logic [3:0]   lookup_index;
  logic [255:0] lookup_data;
  // Row bits [63:37] are zero in every format and are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  row;
  /* verilator lint_on UNUSEDSIGNAL */

  // Sum stage (cycle 2)
  logic         sum_valid;
  logic [5:0]   sum_packet;
  logic         sum_swap;
  logic [255:0] sum_data;

  logic [TAGS-1:0][3:0] beat_count;
  logic [3:0]   port_index;
  logic         lookup_gclk;
  logic         sum_gclk;

  // Take the beat into the port register
  // ready falls on the edge after a hold is seen in cycle t. The beats in cycle 1 and
  // cycle 0 during cycle t, and the one taken on that edge, still reach cycle 1 in
  // cycles t, t+1 and t+2, so every hold must leave room for three beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_rd_cpl_ready <= 1'b0;
      port_offered <= 1'b0;
      port_open <= 1'b0;
    end else begin
      dma_rd_cpl_ready <= !(rob_hold || fetch_hold || snap_hold);
      port_offered <= dma_rd_cpl_valid;
      port_open <= dma_rd_cpl_ready;
    end
  end

  // Combine valid and ready after the flops to keep the pins flop-only
  assign port_valid = port_offered && port_open;

  always_ff @(posedge clk) begin
    port_tag <= dma_rd_cpl_tag;
    port_last <= dma_rd_cpl_last;
    port_data <= dma_rd_cpl_data;
  end

  // Count beats per tag
  assign port_index = beat_count[port_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (port_valid) begin
      beat_count[port_tag] <= port_last ? 4'd0 : port_index + 4'd1;
    end
  end

  // Look up the tag
  vtx_regfile_64x64 u_tagrf (
    .clk          (clk),
    .read_enable  (port_valid),
    .read_addr    (port_tag),
    .read_data    (row),
    .write_enable (tagrf_write_valid),
    .write_addr   (tagrf_write_tag),
    .write_data   (tagrf_write_data),
    .write_mask   ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tag <= port_tag;
    lookup_last <= port_last;
    lookup_index <= port_index;
  end

  vtx_clock_gate u_lookup_gate (
    .clk     (clk),
    .enable  (port_valid),
    .scan_en (scan_en),
    .gclk    (lookup_gclk)
  );

  always_ff @(posedge lookup_gclk) begin
    lookup_data <= port_data;
  end

  // Decode the row
  logic [1:0] dest;
  logic [4:0] first_lane;
  logic [4:0] last_lane;
  logic       swap;
  logic       sop;

  assign dest = row[1:0];
  assign first_lane = row[29:25];
  assign last_lane = row[34:30];
  assign swap = row[35];
  assign sop = row[36];

  // Return the tag on the last beat
  assign tag_free_valid = lookup_valid && lookup_last;
  assign tag_free_tag = lookup_tag;

  // Dispatch by destination
  assign rob_write_valid = lookup_valid && dest == 2'd0;
  assign rob_write_beat = row[11:2] + {6'd0, lookup_index};
  assign rob_write_data = lookup_data;
  assign rob_write_slot = row[18:12];
  assign rob_write_packet = row[24:19];
  assign rob_write_read_last = lookup_last;

  assign fetch_beat_valid = lookup_valid && dest == 2'd1;
  assign fetch_beat_data = lookup_data;
  assign fetch_beat_info = row[33:2];
  assign fetch_beat_index = lookup_index;
  assign fetch_beat_last = lookup_last;

  assign snap_beat_valid = lookup_valid && dest[1];
  assign snap_beat_data = lookup_data;
  assign snap_beat_info = row[33:2];
  assign snap_beat_index = lookup_index;
  assign snap_beat_last = lookup_last;
  assign snap_beat_kind = dest[0];

  // Find the frame lanes of the beat
  // The header ends at lane first_lane + 12, which lies in the second beat when the read
  // starts above lane 20, so the frame lanes are always one range [low_lane, high_lane].
  logic       first_beat;
  logic       second_beat;
  logic [5:0] header_end;
  logic [5:0] low_lane;
  logic [4:0] high_lane;
  logic [31:0] lane_mask;

  assign first_beat = lookup_index == 4'd0;
  assign second_beat = lookup_index == 4'd1;
  assign header_end = {1'b0, first_lane} + 6'd12;
  assign high_lane = lookup_last ? last_lane : 5'd31;

  always_comb begin
    if (first_beat) begin
      low_lane = sop ? header_end : {1'b0, first_lane};
    end else if (sop && second_beat && header_end[5]) begin
      low_lane = {1'b0, header_end[4:0]};
    end else begin
      low_lane = 6'd0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_mask[lane] = 6'(lane) >= low_lane && 5'(lane) <= high_lane;
    end
  end

  // Mask the beat for the sum stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= rob_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_packet <= rob_write_packet;
    sum_swap <= swap;
  end

  // Open the gate on every looked-up beat, because the row's destination comes too late
  // in the cycle for the gate's enable.
  vtx_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (lookup_valid),
    .scan_en (scan_en),
    .gclk    (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    for (int lane = 0; lane < 32; lane++) begin
      sum_data[8 * lane +: 8] <= lookup_data[8 * lane +: 8] & {8{lane_mask[lane]}};
    end
  end

  // Reduce 16 words with carry-save adders
  // Carries out of bit 15 wrap to bit 0, because 2^16 is 1 in one's complement.
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b,
                                           input logic [15:0] c);
    logic [15:0] sum_bits;
    logic [15:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = (a & b) | (a & c) | (b & c);
    return {carry_bits[14:0], carry_bits[15], sum_bits};
  endfunction

  // Add two words with end-around carry
  // Every carry is the generate term of the 16 bits below it taken cyclically, so a
  // Kogge-Stone tree with wrapped indices gives it in four levels.
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] next_generate;
    logic [15:0] next_propagate;
    logic [15:0] carry_in;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int level = 0; level < 4; level++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        next_generate[bit_index] = generate_bits[bit_index] |
          (propagate_bits[bit_index] & generate_bits[(bit_index - (1 << level)) & 15]);
        next_propagate[bit_index] = propagate_bits[bit_index] &
          propagate_bits[(bit_index - (1 << level)) & 15];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    carry_in = {generate_bits[14:0], generate_bits[15]};
    return a ^ b ^ carry_in;
  endfunction

  logic [15:0][15:0] words;
  logic [10:0][15:0] level1;
  logic [7:0][15:0]  level2;
  logic [5:0][15:0]  level3;
  logic [3:0][15:0]  level4;
  logic [2:0][15:0]  level5;
  logic [1:0][15:0]  level6;
  logic [15:0]       beat_sum;

  // Pair lanes as big-endian words in address parity
  always_comb begin
    for (int word = 0; word < 16; word++) begin
      words[word] = {sum_data[16 * word +: 8], sum_data[16 * word + 8 +: 8]};
    end
  end

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      {level1[2 * group + 1], level1[2 * group]} =
        compress(words[3 * group], words[3 * group + 1], words[3 * group + 2]);
    end
    level1[10] = words[15];

    for (int group = 0; group < 3; group++) begin
      {level2[2 * group + 1], level2[2 * group]} =
        compress(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int group = 0; group < 2; group++) begin
      {level3[2 * group + 1], level3[2 * group]} =
        compress(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int group = 0; group < 2; group++) begin
      {level4[2 * group + 1], level4[2 * group]} =
        compress(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  // Add the last pair
  assign beat_sum = ones_add(level6[0], level6[1]);

  // Swap into frame-offset parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_packet <= sum_packet;
    partial_sum <= sum_swap ? {beat_sum[7:0], beat_sum[15:8]} : beat_sum;
  end

  // Pick the header fields
  // Header byte j sits at lane (first_lane + j) mod 32, in the first beat when
  // first_lane + j is below 32 and in the second beat otherwise.
  logic [5:0]  field_lane;
  logic [2:0]  next_word;
  logic [63:0] word_pair;
  logic [31:0] field_bytes;
  logic [7:0]  flags;
  logic        header_beat;
  logic [4:0]  field_present;

  assign field_lane = {1'b0, first_lane} + 6'd6;
  assign next_word = field_lane[4:2] + 3'd1;
  assign word_pair = {lookup_data[32 * next_word +: 32], lookup_data[32 * field_lane[4:2] +: 32]};
  assign field_bytes = word_pair[8 * field_lane[1:0] +: 32];
  assign flags = lookup_data[8 * first_lane +: 8];

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      if (first_beat) begin
        field_present[field + 1] = field_lane + 6'(field) < 6'd32;
      end else begin
        field_present[field + 1] = second_beat && field_lane + 6'(field) >= 6'd32;
      end
    end
    field_present[0] = first_beat;
  end

  assign header_beat = rob_write_valid && sop && (field_present[0] || field_present[4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta1_write_valid <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      meta1_write_valid <= header_beat;
      header_valid <= header_beat && first_beat;
    end
  end

  always_ff @(posedge clk) begin
    meta1_write_addr <= rob_write_packet;
    meta1_write_data <= {24'd0, field_bytes, flags};
    meta1_write_mask <= {{24{first_beat}},
                         {8{field_present[4]}},
                         {8{field_present[3]}},
                         {8{field_present[2]}},
                         {8{field_present[1]}},
                         {8{field_present[0]}}};
    header_packet <= rob_write_packet;
    header_needs_csum <= flags[0];
  end

  // Check the row
  always_ff @(posedge clk) begin
    if (rst_n && port_valid) begin
      assert (32'(port_tag) < TAGS);
    end
    if (rst_n && rob_write_valid) begin
      assert (lookup_index < 4'd8);
    end
  end

endmodule
