// Used writer unit testbench
`timescale 1ns / 1ps
module tb_vtx_used_writer;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT
  logic         dma_wr_valid;
  logic         dma_wr_ready = 1'b0;
  logic [63:0]  dma_wr_addr;
  logic [255:0] dma_wr_data;
  logic [31:0]  dma_wr_be;
  logic         infl_read_valid;
  logic         infl_read_ready = 1'b0;
  logic [7:0]   infl_read_index;
  logic         infl_read_rsp_valid = 1'b0;
  logic [63:0]  infl_read_rsp_entry = '0;
  logic         infl_retire;
  logic [8:0]   infl_head = '0;
  logic [8:0]   infl_begin = '0;
  logic         packet_sent = 1'b0;
  logic         used_update_valid;
  logic         used_update_ready = 1'b0;
  logic [7:0]   used_update_queue;
  logic [4:0]   used_update_count;
  logic         used_grant_valid = 1'b0;
  logic [15:0]  used_grant_used_idx = '0;
  logic [15:0]  used_grant_size = '0;
  logic [63:0]  used_grant_used_addr = '0;
  logic         snap_write_valid = 1'b0;
  logic         snap_write_ready;
  logic [63:0]  snap_write_addr = '0;
  logic [255:0] snap_write_data = '0;
  logic         idle;

  vtx_used_writer dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .dma_wr_valid         (dma_wr_valid),
    .dma_wr_ready         (dma_wr_ready),
    .dma_wr_addr          (dma_wr_addr),
    .dma_wr_data          (dma_wr_data),
    .dma_wr_be            (dma_wr_be),
    .infl_read_valid      (infl_read_valid),
    .infl_read_ready      (infl_read_ready),
    .infl_read_index      (infl_read_index),
    .infl_read_rsp_valid  (infl_read_rsp_valid),
    .infl_read_rsp_entry  (infl_read_rsp_entry),
    .infl_retire          (infl_retire),
    .infl_head            (infl_head),
    .infl_begin           (infl_begin),
    .packet_sent          (packet_sent),
    .used_update_valid    (used_update_valid),
    .used_update_ready    (used_update_ready),
    .used_update_queue    (used_update_queue),
    .used_update_count    (used_update_count),
    .used_grant_valid     (used_grant_valid),
    .used_grant_used_idx  (used_grant_used_idx),
    .used_grant_size      (used_grant_size),
    .used_grant_used_addr (used_grant_used_addr),
    .snap_write_valid     (snap_write_valid),
    .snap_write_ready     (snap_write_ready),
    .snap_write_addr      (snap_write_addr),
    .snap_write_data      (snap_write_data),
    .idle                 (idle)
  );

  localparam int ENTRIES = 8000;
  localparam int QUEUES = 8;
  localparam longint SNAP_BASE = 64'h0000_7700_0000_0000;

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Chains in fetch order
  logic [7:0]  chain_queue [ENTRIES];
  logic [15:0] chain_id [ENTRIES];
  logic [13:0] chain_bytes [ENTRIES];
  logic        chain_error [ENTRIES];
  int          chain_normal [ENTRIES];
  int          chain_element [ENTRIES];
  int          total = 0;

  // Queue contexts and host memory
  logic [15:0] queue_used [QUEUES];
  logic [15:0] queue_start [QUEUES];
  logic [15:0] queue_size [QUEUES];
  logic [63:0] queue_ring [QUEUES];
  logic [15:0] queue_written [QUEUES];
  int          queue_chains [QUEUES][ENTRIES];
  int          queue_total [QUEUES];
  logic [7:0]  host [longint];

  // Knobs
  int infl_percent = 100;
  int update_percent = 100;
  int dma_percent = 100;
  int begin_percent = 100;
  int send_gap = 0;
  int snap_percent = 0;

  // Progress
  int written = 0;
  int begun = 0;
  int sent = 0;
  int normal_begun = 0;
  int retired = 0;
  int retired_normal = 0;
  int beats = 0;
  int snap_sent = 0;
  int snap_seen = 0;
  int send_wait = 0;
  int max_backlog = 0;
  int bursts = 0;
  int burst_elements = 0;
  logic in_burst = 1'b0;

  // INFL read and context grant, each two cycles after accept
  logic        read_stage [1];
  logic [7:0]  read_stage_index [1];
  logic [63:0] infl [256];

  logic        grant_stage [1];
  logic [7:0]  grant_stage_queue [1];
  logic [15:0] grant_stage_used [1];

  // Open bursts: queue and count of retires still due
  int burst_queue [$];
  int burst_left [$];

  function automatic logic [63:0] entry_of(input int n);
    return {24'd0, chain_bytes[n], chain_id[n], chain_queue[n], chain_error[n], 1'b1};
  endfunction

  // Check the used ring when its index is written
  task automatic check_index(input int q, input logic [15:0] value);
    logic [15:0] position;
    longint      slot;
    logic [31:0] id;
    logic [31:0] len;
    int          k;
    checks++;
    if (16'(value - queue_written[q]) > 16'd16 || value == queue_written[q]) begin
      fail($sformatf("queue %0d index %0d after %0d", q, value, queue_written[q]));
    end
    // A burst longer than the ring overwrites its own first elements
    position = queue_written[q];
    if (16'(value - position) > queue_size[q]) begin
      position = value - queue_size[q];
    end
    while (position != value) begin
      k = int'(16'(position - queue_start[q]));
      slot = longint'(queue_ring[q]) + 4 + 8 * longint'(position & (queue_size[q] - 16'd1));
      id = {host[slot + 3], host[slot + 2], host[slot + 1], host[slot]};
      len = {host[slot + 7], host[slot + 6], host[slot + 5], host[slot + 4]};
      if (k >= queue_total[q]) begin
        fail($sformatf("queue %0d element %0d never retired", q, k));
      end else if (id !== {16'd0, chain_id[queue_chains[q][k]]}
                   || len !== {18'd0, chain_error[queue_chains[q][k]] ? 14'd0 : chain_bytes[queue_chains[q][k]]}) begin
        fail($sformatf("queue %0d element %0d is %h/%h, want %h/%h", q, k, id, len,
                       chain_id[queue_chains[q][k]], chain_bytes[queue_chains[q][k]]));
      end
      position++;
    end
    queue_written[q] = value;
  endtask

  // Coverage of the cases named in the plan
  int wraps_in_burst = 0;
  int split_elements = 0;
  int errors_in_burst = 0;
  int queue_changes = 0;
  logic [7:0] last_update_queue = '0;

  always @(posedge clk) begin
    if (rst_n && dut.retire_now) begin
      if (dut.to_ring_end == 16'd0 && dut.remaining != 5'd1) begin
        wraps_in_burst++;
      end
      if (dut.split) begin
        split_elements++;
      end
      if (dut.entry_error[dut.oldest] && dut.remaining != 5'd1) begin
        errors_in_burst++;
      end
    end
    if (used_update_valid && used_update_ready) begin
      if (used_update_queue != last_update_queue) begin
        queue_changes++;
      end
      last_update_queue = used_update_queue;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // DMA sink
      if (dma_wr_valid && dma_wr_ready) begin
        beats++;
        if (dma_wr_addr[4:0] != 5'd0) begin
          fail("unaligned write beat");
        end
        if (dma_wr_addr >= SNAP_BASE) begin
          checks++;
          if (in_burst) begin
            fail("image beat inside a burst");
          end
          if (dma_wr_addr != SNAP_BASE + 64'(32 * snap_seen) || dma_wr_be != '1
              || dma_wr_data != {8{32'(snap_seen)}}) begin
            fail("image beat wrong");
          end
          snap_seen++;
        end else begin
          in_burst = 1'b1;
          for (int b = 0; b < 32; b++) begin
            if (dma_wr_be[b]) begin
              host[longint'(dma_wr_addr) + b] = dma_wr_data[8 * b +: 8];
            end
          end
          for (int q = 0; q < QUEUES; q++) begin
            if (dma_wr_addr == (queue_ring[q] & ~64'd31)
                && dma_wr_be[queue_ring[q][4:0] + 2] && dma_wr_be[queue_ring[q][4:0] + 3]) begin
              check_index(q, {host[longint'(queue_ring[q]) + 3], host[longint'(queue_ring[q]) + 2]});
              in_burst = 1'b0;
            end
          end
        end
      end

      // Retires: in order, after the packet, inside the open burst
      if (infl_retire) begin
        checks++;
        if (retired >= begun) begin
          fail("retire of an entry not begun");
        end else begin
          if (!chain_error[retired] && chain_normal[retired] >= sent) begin
            fail($sformatf("entry %0d retired before its packet was sent", retired));
          end
          if (burst_left.size() == 0) begin
            fail("retire outside a burst");
          end else begin
            if (burst_queue[0] != int'(chain_queue[retired])) begin
              fail($sformatf("entry %0d of queue %0d in a burst of queue %0d", retired, chain_queue[retired],
                             burst_queue[0]));
            end
            burst_left[0]--;
            if (burst_left[0] == 0) begin
              void'(burst_left.pop_front());
              void'(burst_queue.pop_front());
            end
          end
        end
        if (retired < total && !chain_error[retired]) begin
          retired_normal++;
        end
        retired++;
        infl_head <= infl_head + 9'd1;
      end

      // Context
      used_grant_valid <= grant_stage[0];
      used_grant_used_idx <= grant_stage_used[0];
      used_grant_size <= queue_size[grant_stage_queue[0]];
      used_grant_used_addr <= queue_ring[grant_stage_queue[0]];
      grant_stage[0] = used_update_valid && used_update_ready;
      if (used_update_valid && used_update_ready) begin
        checks++;
        if (used_update_count == 5'd0 || used_update_count > 5'd16) begin
          fail("burst count out of range");
        end
        grant_stage_queue[0] = used_update_queue;
        grant_stage_used[0] = queue_used[used_update_queue];
        queue_used[used_update_queue] = queue_used[used_update_queue] + 16'(used_update_count);
        burst_queue.push_back(int'(used_update_queue));
        burst_left.push_back(int'(used_update_count));
        bursts++;
        burst_elements += int'(used_update_count);
      end
      used_update_ready <= $urandom_range(99) < update_percent;

      // INFL port of the fetch
      infl_read_rsp_valid <= read_stage[0];
      infl_read_rsp_entry <= infl[read_stage_index[0]];
      read_stage[0] = infl_read_valid && infl_read_ready;
      read_stage_index[0] = infl_read_index;
      if (infl_read_valid && infl_read_ready) begin
        checks++;
        if (8'(infl_read_index - infl_head) >= 8'(infl_begin - infl_head)) begin
          fail($sformatf("read of entry %0d outside head %0d to begin %0d", infl_read_index, infl_head, infl_begin));
        end
      end
      infl_read_ready <= $urandom_range(99) < infl_percent;

      // Fetch writes, gather begins, assembler sends
      if (written < total && written - retired < 200) begin
        infl[written % 256] = entry_of(written);
        written++;
      end
      if (begun < written && $urandom_range(99) < begin_percent) begin
        begun++;
        infl_begin <= infl_begin + 9'd1;
      end
      packet_sent <= 1'b0;
      if (send_wait > 0) begin
        send_wait--;
      end else if (sent < normal_after(begun)) begin
        packet_sent <= 1'b1;
        sent++;
        send_wait = send_gap > 0 ? send_gap - 1 : $urandom_range(6);
      end
      if (sent - retired_normal > max_backlog) begin
        max_backlog = sent - retired_normal;
      end

      // Image beats offered at random
      if (snap_write_valid && snap_write_ready) begin
        snap_sent++;
      end
      if (!snap_write_valid || snap_write_ready) begin
        snap_write_valid <= $urandom_range(999) < snap_percent;
        snap_write_addr <= SNAP_BASE + 64'(32 * snap_sent);
        snap_write_data <= {8{32'(snap_sent)}};
      end
      dma_wr_ready <= $urandom_range(99) < dma_percent;
    end
  end

  // Normal chains among the first n
  int normal_prefix [ENTRIES + 1];

  function automatic int normal_after(input int n);
    return normal_prefix[n];
  endfunction

  // Chains: runs of one queue, some errors between them
  task automatic make_chains(input int count, input int run_max, input int error_percent);
    int q;
    int run;
    run = 0;
    q = 0;
    for (int n = 0; n < count; n++) begin
      if (run == 0) begin
        q = $urandom_range(QUEUES - 1);
        run = $urandom_range(run_max - 1) + 1;
      end
      run--;
      chain_queue[total] = 8'(q);
      chain_id[total] = 16'($urandom);
      chain_error[total] = $urandom_range(99) < error_percent;
      chain_bytes[total] = chain_error[total] ? 14'd0 : 14'($urandom_range(9216) + 1);
      chain_normal[total] = normal_prefix[total];
      normal_prefix[total + 1] = normal_prefix[total] + (chain_error[total] ? 0 : 1);
      queue_chains[q][queue_total[q]] = total;
      queue_total[q]++;
      total++;
    end
  endtask

  task automatic step(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (!(idle && retired == total && written == total && !snap_write_valid) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    step(3);
    checks++;
    if (!idle || retired != total) begin
      fail($sformatf("not idle: %0d of %0d retired", retired, total));
      $display("state %0d stored %0d admitted %0d forming %0d credit %0d outstanding %0d head %0d begin %0d read %0d sent %0d normal_begun %0d written %0d begun %0d",
               dut.state, dut.stored, dut.admitted, dut.forming_count, dut.credit, dut.outstanding, infl_head, infl_begin,
               dut.read_index, sent, normal_after(begun), written, begun);
    end
    for (int q = 0; q < QUEUES; q++) begin
      checks++;
      if (queue_written[q] != queue_used[q]) begin
        fail($sformatf("queue %0d used index %0d written, %0d reserved", q, queue_written[q], queue_used[q]));
      end
    end
  endtask

  int start_cycle;
  int start_retired;

  initial begin
    // Ring sizes from 1 to 256, addresses at 0 and 4 mod 8, indices near the wrap
    for (int q = 0; q < QUEUES; q++) begin
      queue_size[q] = 16'(1 << (q % 2 == 0 ? q : 8));
      queue_ring[q] = 64'h0000_1000_0000_0000 + 64'(q) * 64'h1_0000 + (q % 2 == 1 ? 64'd4 : 64'd0) + 64'd8 * 64'(q);
      queue_used[q] = 16'hfff0 + 16'(q);
      queue_start[q] = queue_used[q];
      queue_written[q] = queue_used[q];
      queue_total[q] = 0;
    end
    normal_prefix[0] = 0;
    read_stage[0] = 1'b0;
    grant_stage[0] = 1'b0;
    step(3);
    rst_n = 1'b1;
    step(2);

    $display("test: error entries between normal ones, one queue");
    make_chains(40, 40, 30);
    wait_idle();

    $display("test: bursts across queues and at the ring wrap, with back-pressure");
    infl_percent = 70;
    update_percent = 50;
    dma_percent = 60;
    begin_percent = 50;
    snap_percent = 20;
    make_chains(3000, 20, 10);
    wait_idle();

    $display("test: image beats between bursts");
    snap_percent = 1000;
    step(200);
    snap_percent = 0;
    step(10);
    checks++;
    if (snap_seen != snap_sent || snap_seen == 0) begin
      fail($sformatf("%0d image beats offered, %0d written", snap_sent, snap_seen));
    end

    $display("test: 64-byte frames, one packet every 4 cycles, blocks of 16");
    infl_percent = 100;
    update_percent = 100;
    dma_percent = 100;
    begin_percent = 100;
    send_gap = 4;
    max_backlog = 0;
    begin
      int q;
      for (int b = 0; b < 100; b++) begin
        q = b % QUEUES;
        for (int i = 0; i < 16; i++) begin
          chain_queue[total] = 8'(q);
          chain_id[total] = 16'(total);
          chain_error[total] = 1'b0;
          chain_bytes[total] = 14'd64;
          chain_normal[total] = normal_prefix[total];
          normal_prefix[total + 1] = normal_prefix[total] + 1;
          queue_chains[q][queue_total[q]] = total;
          queue_total[q]++;
          total++;
        end
      end
    end
    step(400);
    start_cycle = cycle;
    start_retired = retired;
    step(4000);
    $display("used_writer: %0d elements in 4000 cycles, backlog at most %0d packets",
             retired - start_retired, max_backlog);
    checks++;
    if (retired - start_retired < 990 || max_backlog > 24) begin
      fail("writer does not keep up with one packet every 4 cycles");
    end
    wait_idle();

    $display("test: sent packets waiting, blocks of 16 and one queue a chain");
    send_gap = 1;
    for (int spread = 0; spread < 2; spread++) begin
      for (int n = 0; n < 800; n++) begin
        int q;
        q = spread != 0 ? n % QUEUES : (n / 16) % QUEUES;
        chain_queue[total] = 8'(q);
        chain_id[total] = 16'(total);
        chain_error[total] = 1'b0;
        chain_bytes[total] = 14'd64;
        chain_normal[total] = normal_prefix[total];
        normal_prefix[total + 1] = normal_prefix[total] + 1;
        queue_chains[q][queue_total[q]] = total;
        queue_total[q]++;
        total++;
      end
      step(300);
      start_cycle = cycle;
      start_retired = retired;
      step(1000);
      $display("used_writer: %s: %0d elements in 1000 cycles", spread != 0 ? "one queue a chain" : "blocks of 16",
               retired - start_retired);
      wait_idle();
    end

    $display("used_writer: %0d bursts for %0d elements, %0d beats", bursts, burst_elements, beats);
    $display("used_writer: %0d ring wraps inside a burst, %0d split elements, %0d error elements inside a burst, %0d queue changes",
             wraps_in_burst, split_elements, errors_in_burst, queue_changes);
    checks++;
    if (wraps_in_burst == 0 || split_elements == 0 || errors_in_burst == 0 || queue_changes == 0) begin
      fail("a planned case was not reached");
    end
    $display("used_writer: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
