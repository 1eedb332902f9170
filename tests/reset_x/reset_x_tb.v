// Reset X testbench
`timescale 1ns/1ps

module reset_x_tb;

  // Flops and memories of the netlist start unknown, as every reg does in a
  // four-state simulator. Data inputs are held unknown too, so a control
  // output that follows one of them shows up as X.
  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          core_rst_n = 1'b1;
  reg          ring_rst_n = 1'b1;
  wire         dma_rd_req_valid;
  wire         dma_rd_cpl_ready;
  wire         dma_wr_valid;
  wire         tx_tvalid;
  wire [31:0]  tx_tkeep;
  wire         tx_tlast;
  wire         doorbell_ready;
  wire         ring_out_valid;
  wire [15:0]  scan_out;

  lonavala_vtx dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .dma_rd_req_valid   (dma_rd_req_valid),
    .dma_rd_req_ready   (1'b0),
    .dma_rd_req_addr    (),
    .dma_rd_req_len     (),
    .dma_rd_req_tag     (),
    .dma_rd_cpl_valid   (1'b0),
    .dma_rd_cpl_ready   (dma_rd_cpl_ready),
    .dma_rd_cpl_tag     (6'bx),
    .dma_rd_cpl_last    (1'bx),
    .dma_rd_cpl_data    (256'bx),
    .dma_wr_valid       (dma_wr_valid),
    .dma_wr_ready       (1'b0),
    .dma_wr_addr        (),
    .dma_wr_data        (),
    .dma_wr_be          (),
    .tx_tvalid          (tx_tvalid),
    .tx_tready          (1'b0),
    .tx_tdata           (),
    .tx_tkeep           (tx_tkeep),
    .tx_tlast           (tx_tlast),
    .tx_tuser           (),
    .doorbell_valid     (1'b0),
    .doorbell_ready     (doorbell_ready),
    .doorbell_queue     (8'bx),
    .doorbell_avail_idx (16'bx),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (1'b0),
    .ring_in_data       (8'bx),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (16'bx),
    .scan_out           (scan_out)
  );

  // Run core_clk at 1.11 ns and ring_clk at 10 ns
  always #0.555 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // Control outputs in one vector, and the output that each bit belongs to
  wire [56:0] control = {scan_out, ring_out_valid, doorbell_ready, tx_tlast, tx_tkeep,
                         tx_tvalid, dma_wr_valid, dma_rd_cpl_ready, dma_rd_req_valid};

  function integer output_of(input integer index);
    begin
      if (index < 4) output_of = index;
      else if (index < 36) output_of = 4;
      else if (index < 39) output_of = index - 31;
      else output_of = 8;
    end
  endfunction

  function string output_name(input integer group);
    begin
      case (group)
        0: output_name = "dma_rd_req_valid";
        1: output_name = "dma_rd_cpl_ready";
        2: output_name = "dma_wr_valid";
        3: output_name = "tx_tvalid";
        4: output_name = "tx_tkeep";
        5: output_name = "tx_tlast";
        6: output_name = "doorbell_ready";
        7: output_name = "ring_out_valid";
        default: output_name = "scan_out";
      endcase
    end
  endfunction

  reg          checking = 1'b0;
  reg  [56:0]  unknown = 57'd0;
  reg  [8:0]   output_unknown = 9'd0;
  real         first_unknown [0:8];
  integer      samples = 0;
  integer      index;
  integer      group;
  integer      bits;
  integer      failures;
  real         released;

  // Record every bit that is ever X or Z after reset, and when each output first is
  task sample;
    begin
      samples = samples + 1;
      for (index = 0; index < 57; index = index + 1) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1 && !unknown[index]) begin
          group = output_of(index);
          if (!output_unknown[group])
            first_unknown[group] = $realtime - released;
          output_unknown[group] = 1'b1;
          unknown[index] = 1'b1;
        end
      end
    end
  endtask

  always @(negedge core_clk) if (checking) sample;

  // Show that the engine leaves reset: doorbell_ready rises once CTX1 is cleared
  initial begin
    wait (checking);
    wait (doorbell_ready === 1'b1);
    $display("reset_x: doorbell_ready rose %.3f ns after reset", $realtime - released);
  end
  always @(negedge ring_clk) if (checking) sample;

  initial begin
    // Run the clocks from the unknown state
    #20.3;
    $display("reset_x: asserting core_rst_n and ring_rst_n at %.3f ns", $realtime);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Hold both resets for four ring cycles
    #40;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = $realtime;
    checking = 1'b1;
    $display("reset_x: released both resets at %.3f ns", released);

    // Watch the outputs for 40 ring cycles, past the context clear
    #400;
    $display("reset_x: sampled the outputs %0d times in %.0f ns after reset", samples, $realtime - released);
    failures = 0;
    for (group = 0; group < 9; group = group + 1) begin
      bits = 0;
      for (index = 0; index < 57; index = index + 1)
        if (output_of(index) == group && unknown[index])
          bits = bits + 1;
      if (!output_unknown[group]) begin
        $display("reset_x: %-16s known", output_name(group));
      end else begin
        $display("reset_x: %-16s UNKNOWN on %0d of its bits, first %.3f ns after reset", output_name(group), bits,
                 first_unknown[group]);
        failures = failures + 1;
      end
    end
    if (failures == 0)
      $display("reset_x: no control output unknown after reset");
    $finish;
  end

endmodule
