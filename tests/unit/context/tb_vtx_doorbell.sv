// Doorbell intake unit testbench
`timescale 1ns / 1ps
module tb_vtx_doorbell;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic        doorbell_valid = 1'b0;
  logic        doorbell_ready;
  logic [7:0]  doorbell_queue = '0;
  logic [15:0] doorbell_avail_idx = '0;
  logic        update_valid;
  logic        update_ready = 1'b0;
  logic [7:0]  update_queue;
  logic [15:0] update_avail;
  logic        init_done = 1'b0;
  logic        discard = 1'b0;
  logic        empty;

  vtx_doorbell dut (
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
    .discard            (discard),
    .empty              (empty)
  );

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int accepted = 0;
  int delivered = 0;
  int ready_percent = 100;
  int offer_percent = 100;
  int queue_span = 4;
  int stop_offers = 1;
  int since_update = 10;
  int max_held = 0;

  // Per queue: values accepted in order and how far delivery has got
  // Fixed arrays, because queues inside arrays misbehave in Verilator
  int          sent_values [256][2048];
  int          sent_count [256];
  int          sent_position [256];
  int          delivered_log [$];
  int          delivered_avail_log [$];
  logic [15:0] next_avail [256];

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Port driver and monitor, sampled delivered_before each edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (doorbell_valid && doorbell_ready) begin
      accepted++;
      if (!discard) begin
        sent_values[doorbell_queue][sent_count[doorbell_queue]] = int'(doorbell_avail_idx);
        sent_count[doorbell_queue]++;
      end
    end
    if (doorbell_ready && !init_done) begin
      fail("doorbell ready delivered_before init_done");
    end
    if (update_valid && since_update < 2) begin
      fail("update offered less than three cycles after the last one");
    end
    since_update++;
    if (update_valid && update_ready) begin
      int position;
      delivered++;
      delivered_log.push_back(int'(update_queue));
      delivered_avail_log.push_back(int'(update_avail));
      since_update = 0;
      checks++;
      position = sent_position[update_queue];
      while (position < sent_count[update_queue]
             && sent_values[update_queue][position] != int'(update_avail)) begin
        position++;
      end
      if (position == sent_count[update_queue]) begin
        fail($sformatf("queue %0d got index %0d out of order or never rung", update_queue, update_avail));
      end else begin
        sent_position[update_queue] = position;
      end
    end
    if (int'(dut.count) > max_held) begin
      max_held = int'(dut.count);
    end
    if (!doorbell_valid || doorbell_ready) begin
      if (!stop_offers && $urandom_range(99) < offer_percent) begin
        logic [7:0] queue;
        queue = 8'($urandom_range(queue_span - 1));
        next_avail[queue] = next_avail[queue] + 16'd1;
        doorbell_valid <= 1'b1;
        doorbell_queue <= queue;
        doorbell_avail_idx <= next_avail[queue];
      end else begin
        doorbell_valid <= 1'b0;
      end
    end
    update_ready <= $urandom_range(99) < ready_percent;
  end

  task automatic step(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic settle();
    stop_offers = 1;
    step(4);
    while (!empty || update_valid || doorbell_valid) begin
      @(posedge clk);
    end
    step(4);
  endtask

  // Every queue's last accepted index must have been delivered
  task automatic check_latest();
    for (int q = 0; q < 256; q++) begin
      if (sent_count[q] != 0) begin
        checks++;
        if (sent_position[q] != sent_count[q] - 1) begin
          fail($sformatf("queue %0d last index not delivered", q));
        end
      end
    end
  endtask

  int delivered_before;
  int first;

  // Offer one doorbell and wait until it is taken
  task automatic offer(input int queue, input int index);
    @(negedge clk);
    doorbell_valid = 1'b1;
    doorbell_queue = 8'(queue);
    doorbell_avail_idx = 16'(index);
    @(posedge clk);
    while (!doorbell_ready) begin
      @(posedge clk);
    end
  endtask

  // Waiting index, later index and the index expected to be written
  int merge_cases [5][3] = '{
    '{100, 99, 100},
    '{100, 100 - 32767 + 65536, 100},
    '{100, 101, 101},
    '{65534, 3, 3},
    '{0, 32768, 32768}
  };

  initial begin
    for (int q = 0; q < 256; q++) begin
      sent_position[q] = 0;
      sent_count[q] = 0;
      next_avail[q] = 16'(q * 100);
    end
    step(3);
    rst_n = 1'b1;

    $display("test: ready low until init_done");
    stop_offers = 0;
    step(20);
    checks++;
    if (accepted != 0) begin
      fail("doorbell taken delivered_before init_done");
    end
    init_done = 1'b1;
    settle();
    check_latest();

    $display("test: merge while the context is busy");
    ready_percent = 0;
    queue_span = 3;
    stop_offers = 0;
    step(200);
    stop_offers = 1;
    step(4);
    checks++;
    if (dut.count != 4'd3) begin
      fail($sformatf("%0d entries held for three queues", dut.count));
    end
    delivered_before = delivered;
    ready_percent = 100;
    settle();
    check_latest();
    checks++;
    if (delivered - delivered_before != 3) begin
      fail($sformatf("%0d updates after merging three queues", delivered - delivered_before));
    end

    $display("test: full buffer holds ready low and loses nothing");
    ready_percent = 0;
    queue_span = 40;
    stop_offers = 0;
    step(300);
    checks++;
    if (doorbell_ready) begin
      fail("ready high with a full buffer");
    end
    ready_percent = 100;
    settle();
    check_latest();

    $display("test: oldest first");
    ready_percent = 0;
    stop_offers = 1;
    step(2);
    for (int i = 0; i < 6; i++) begin
      @(negedge clk);
      doorbell_valid = 1'b1;
      doorbell_queue = 8'(200 + (i * 7) % 6);
      next_avail[doorbell_queue] = next_avail[doorbell_queue] + 16'd1;
      doorbell_avail_idx = next_avail[doorbell_queue];
      @(posedge clk);
      while (!doorbell_ready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    doorbell_valid = 1'b0;
    first = delivered_log.size();
    ready_percent = 100;
    settle();
    checks++;
    for (int i = 0; i < 6; i++) begin
      if (delivered_log[first + i] != 200 + (i * 7) % 6) begin
        fail("updates not in arrival order");
      end
    end

    $display("test: an index that is not ahead does not replace a waiting one");
    ready_percent = 0;
    step(2);
    for (int i = 0; i < 5; i++) begin
      offer(210 + i, merge_cases[i][0]);
    end
    for (int i = 0; i < 5; i++) begin
      offer(210 + i, merge_cases[i][1]);
    end
    @(negedge clk);
    doorbell_valid = 1'b0;
    first = delivered_log.size();
    ready_percent = 100;
    settle();
    checks++;
    if (delivered_log.size() - first != 5) begin
      fail($sformatf("%0d updates for five queues", delivered_log.size() - first));
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (delivered_log[first + i] != 210 + i || delivered_avail_log[first + i] != merge_cases[i][2]) begin
          fail($sformatf("queue %0d: index %0d, then %0d, wrote %0d, expected %0d", delivered_log[first + i],
                         merge_cases[i][0], merge_cases[i][1], delivered_avail_log[first + i], merge_cases[i][2]));
        end
      end
    end
    for (int q = 210; q < 215; q++) begin
      sent_position[q] = 0;
      sent_count[q] = 0;
    end

    $display("test: random doorbells and back-pressure");
    ready_percent = 40;
    offer_percent = 70;
    queue_span = 12;
    stop_offers = 0;
    step(20000);
    settle();
    check_latest();
    checks++;
    if (max_held > 8) begin
      fail("more than eight entries held");
    end

    $display("test: discard accepts and drops");
    discard = 1'b1;
    delivered_before = delivered;
    first = accepted;
    ready_percent = 100;
    offer_percent = 100;
    stop_offers = 0;
    step(100);
    stop_offers = 1;
    step(6);
    checks++;
    if (accepted - first < 90 || delivered != delivered_before || !empty) begin
      fail($sformatf("discard: %0d taken, %0d delivered", accepted - first, delivered - delivered_before));
    end
    discard = 1'b0;

    $display("doorbell: %0d accepted, %0d updates, at most %0d entries held", accepted, delivered, max_held);
    $display("doorbell: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
