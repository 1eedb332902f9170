// Packet checksum accumulators
module vtx_checksum (
  input  logic        clk,

  // packet allocation from the gather
  input  logic        packet_alloc_valid,
  input  logic [5:0]  packet_alloc_id,

  // partial sums from the completion unit, in frame-offset parity
  input  logic        partial_valid,
  input  logic [5:0]  partial_packet,
  input  logic [15:0] partial_sum,

  // total read by the assembler, registered
  input  logic [5:0]  total_packet,
  output logic [15:0] total_sum
);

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

  logic [63:0][15:0] sums;
  logic [15:0]       added_sum;

  // Add a partial to its packet
  assign added_sum = ones_add(sums[partial_packet], partial_sum);

  // Clear on allocation, accumulate partials
  // An allocation wins over a partial for the same packet in the same cycle, because
  // such a partial can only be a late one of the number's previous packet.
  always_ff @(posedge clk) begin
    for (int packet = 0; packet < 64; packet++) begin
      if (packet_alloc_valid && packet_alloc_id == 6'(packet)) begin
        sums[packet] <= '0;
      end else if (partial_valid && partial_packet == 6'(packet)) begin
        sums[packet] <= added_sum;
      end
    end
  end

  // Read the total
  always_ff @(posedge clk) begin
    total_sum <= sums[total_packet];
  end

endmodule
