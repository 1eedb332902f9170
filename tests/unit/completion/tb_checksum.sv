// Checksum accumulator testbench
module tb_checksum;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        packet_alloc_valid = 1'b0;
  logic [5:0]  packet_alloc_id = '0;
  logic        partial_valid = 1'b0;
  logic [5:0]  partial_packet = '0;
  logic [15:0] partial_sum = '0;
  logic [5:0]  total_packet = '0;
  logic [15:0] total_sum;

  vtx_checksum dut (.*);

  logic [31:0] model [64];
  bit          allocated [64];
  int          errors = 0;
  int          checks = 0;
  int          collisions = 0;

  function automatic logic [15:0] fold(input logic [31:0] value);
    logic [31:0] folded;
    folded = value;
    while (folded[31:16] != 0) begin
      folded = {16'd0, folded[15:0]} + {16'd0, folded[31:16]};
    end
    return folded[15:0];
  endfunction

  initial begin
    logic [5:0]  asked;
    logic [15:0] expected;
    bit          pending;
    pending = 1'b0;
    for (int p = 0; p < 64; p++) allocated[p] = 1'b0;
    $display("random allocations, partials and reads");
    for (int step = 0; step < 20000; step++) begin
      @(negedge clk);
      if (pending) begin
        checks++;
        if ((total_sum == 16'hffff ? 16'd0 : total_sum) != (expected == 16'hffff ? 16'd0 : expected)) begin
          errors++;
          if (errors < 10) $display("ERROR step %0d: packet %0d sum %h expected %h", step, asked, total_sum, expected);
        end
      end
      packet_alloc_valid = ($urandom % 8) == 0;
      packet_alloc_id = 6'($urandom);
      partial_valid = ($urandom % 4) != 0;
      partial_packet = ($urandom % 4) == 0 ? packet_alloc_id : 6'($urandom);
      partial_sum = ($urandom % 16) == 0 ? 16'hffff : 16'($urandom);
      total_packet = 6'($urandom);
      // total is the value before this edge
      asked = total_packet;
      pending = allocated[asked];
      expected = fold(model[asked]);
      // an allocation drops a partial for the same packet in the same cycle
      if (partial_valid && !(packet_alloc_valid && packet_alloc_id == partial_packet)) begin
        model[partial_packet] = model[partial_packet] + {16'd0, partial_sum};
      end
      if (partial_valid && packet_alloc_valid && packet_alloc_id == partial_packet) begin
        collisions++;
      end
      if (packet_alloc_valid) begin
        model[packet_alloc_id] = 0;
        allocated[packet_alloc_id] = 1'b1;
      end
      @(posedge clk);
    end
    @(negedge clk);
    $display("checksum: %0d checks, %0d same-cycle allocations and partials, %0d errors",
             checks, collisions, errors);
    if (errors == 0 && checks > 1000 && collisions > 100) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
