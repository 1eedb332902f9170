// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg  [15:0]  scan_in = 16'h0000;
  wire [15:0]  scan_out;
  reg  [63:0]  patterns [0:15];
  integer      cycles;
  integer      edges = 0;
  integer      samples;
  integer      chain;
  reg  [1023:0] pattern_file;
  reg  [1023:0] sample_file;

  lonavala_vtx dut (
    .core_clk           (core_clk),
    .core_rst_n         (1'b1),
    .dma_rd_req_valid   (),
    .dma_rd_req_ready   (1'b0),
    .dma_rd_req_addr    (),
    .dma_rd_req_len     (),
    .dma_rd_req_tag     (),
    .dma_rd_cpl_valid   (1'b0),
    .dma_rd_cpl_ready   (),
    .dma_rd_cpl_tag     (6'd0),
    .dma_rd_cpl_last    (1'b0),
    .dma_rd_cpl_data    (256'd0),
    .dma_wr_valid       (),
    .dma_wr_ready       (1'b0),
    .dma_wr_addr        (),
    .dma_wr_data        (),
    .dma_wr_be          (),
    .tx_tvalid          (),
    .tx_tready          (1'b0),
    .tx_tdata           (),
    .tx_tkeep           (),
    .tx_tlast           (),
    .tx_tuser           (),
    .doorbell_valid     (1'b0),
    .doorbell_ready     (),
    .doorbell_queue     (8'd0),
    .doorbell_avail_idx (16'd0),
    .ring_clk           (ring_clk),
    .ring_rst_n         (1'b1),
    .ring_in_valid      (1'b0),
    .ring_in_data       (8'd0),
    .ring_out_valid     (),
    .ring_out_data      (),
    .scan_en            (1'b1),
    .scan_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Run both clocks at 10 ns in phase
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // Count rising edges
  always @(posedge core_clk) edges = edges + 1;

  task present;
    begin
      $fdisplay(samples, "%b", scan_out);
      for (chain = 0; chain < 16; chain = chain + 1)
        scan_in[chain] = edges < 64 ? patterns[chain][edges] : 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%s", pattern_file)
        || !$value$plusargs("samples=%s", sample_file)) begin
      $display("shift: FAIL, needs +cycles, +patterns and +samples");
      $finish;
    end
    $readmemh(pattern_file, patterns);
    samples = $fopen(sample_file, "w");

    // Sample scan_out after each edge, then present the next scan_in bit
    present;
    while (edges < cycles) begin
      @(negedge core_clk);
      present;
      if (edges % 256 == 0)
        $display("shift: %0d of %0d edges", edges, cycles);
    end

    $fclose(samples);
    $display("shift: done after %0d edges", edges);
    $finish;
  end

endmodule
