// Doorbell flood against fetch claims, doorbell intake and context together
`timescale 1ns / 1ps
module tb_vtx_doorbell_context;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic        doorbell_valid = 1'b0;
  logic        doorbell_ready;
  logic [7:0]  doorbell_queue = '0;
  logic [15:0] doorbell_avail_idx = '0;
  logic        update_valid;
  logic        update_ready;
  logic [7:0]  update_queue;
  logic [15:0] update_avail;
  logic        empty;
  logic [255:0] pending;
  logic        init_done;
  logic        fetch_claim_valid = 1'b0;
  logic        fetch_claim_ready;
  logic [7:0]  fetch_claim_queue = '0;
  logic        fetch_grant_valid;

  vtx_doorbell u_doorbell (
    .clk                (clk),
    .rst_n              (rst_n),
    .doorbell_valid     (doorbell_valid),
    .doorbell_ready     (doorbell_ready),
    .doorbell_queue     (doorbell_queue),
    .doorbell_avail_idx (doorbell_avail_idx),
    .update_valid       (update_valid),
    .update_ready       (update_ready),
    .update_queue       (update_queue),
    .update_avail       (update_avail),
    .init_done          (init_done),
    .discard            (1'b0),
    .empty              (empty)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  vtx_context u_context (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .pending                (pending),
    .init_done              (init_done),
    .doorbell_update_valid  (update_valid),
    .doorbell_update_ready  (update_ready),
    .doorbell_update_queue  (update_queue),
    .doorbell_update_avail  (update_avail),
    .refresh_update_valid   (1'b0),
    .refresh_update_ready   (),
    .refresh_update_queue   (8'd0),
    .refresh_update_avail   (16'd0),
    .fetch_claim_valid      (fetch_claim_valid),
    .fetch_claim_ready      (fetch_claim_ready),
    .fetch_claim_queue      (fetch_claim_queue),
    .fetch_claim_max        (5'd16),
    .fetch_grant_valid      (fetch_grant_valid),
    .fetch_grant_count      (),
    .fetch_grant_next_avail (),
    .fetch_grant_size       (),
    .fetch_grant_desc_addr  (),
    .fetch_grant_avail_addr (),
    .used_update_valid      (1'b0),
    .used_update_ready      (),
    .used_update_queue      (8'd0),
    .used_update_count      (5'd0),
    .used_grant_valid       (),
    .used_grant_used_idx    (),
    .used_grant_size        (),
    .used_grant_used_addr   (),
    .ring_access_valid      (1'b0),
    .ring_access_ready      (),
    .ring_access_write      (1'b0),
    .ring_access_select     (1'b0),
    .ring_access_queue      (8'd0),
    .ring_access_wdata      (128'd0),
    .ring_access_rsp_valid  (),
    .ring_access_rsp_rdata  (),
    .snap_access_valid      (1'b0),
    .snap_access_ready      (),
    .snap_access_write      (1'b0),
    .snap_access_select     (1'b0),
    .snap_access_queue      (8'd0),
    .snap_access_wdata      (128'd0),
    .snap_access_rsp_valid  (),
    .snap_access_rsp_rdata  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int claims = 0;
  int updates = 0;
  int wait_now = 0;
  int worst_wait = 0;
  int busy = 0;
  int flood = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (flood != 0) begin
      if (u_context.ctx1_enable) begin
        busy++;
      end
      if (fetch_claim_valid && fetch_claim_ready) begin
        claims++;
        wait_now = 0;
      end else if (fetch_claim_valid) begin
        wait_now++;
        if (wait_now > worst_wait) begin
          worst_wait = wait_now;
        end
      end
      if (update_valid && update_ready) begin
        updates++;
      end
      fetch_claim_valid <= 1'b1;
      fetch_claim_queue <= 8'($urandom_range(255));
      if (!doorbell_valid || doorbell_ready) begin
        doorbell_valid <= 1'b1;
        doorbell_queue <= 8'($urandom_range(255));
        doorbell_avail_idx <= 16'($urandom);
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    while (!init_done) begin
      @(posedge clk);
    end
    $display("test: doorbells to new queues every cycle against a claim every slot");
    flood = 1;
    repeat (4000) @(posedge clk);
    checks++;
    if (worst_wait > 3) begin
      errors++;
      $display("FAIL: a claim waited %0d cycles", worst_wait);
    end
    checks++;
    if (updates < 900 || claims < 900) begin
      errors++;
      $display("FAIL: %0d doorbell updates and %0d claims in 4000 cycles", updates, claims);
    end
    $display("doorbell_context: %0d updates, %0d claims, claim waited at most %0d cycles, CTX1 busy %0d of 4000",
             updates, claims, worst_wait, busy);
    $display("doorbell_context: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
