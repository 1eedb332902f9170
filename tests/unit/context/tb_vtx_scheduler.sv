// Scheduler unit testbench
`timescale 1ns / 1ps
module tb_vtx_scheduler;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [255:0] pending = '0;
  logic         enable = 1'b0;
  logic         grant_valid;
  logic         grant_ready = 1'b0;
  logic [7:0]   grant_queue;

  vtx_scheduler dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pending     (pending),
    .enable      (enable),
    .grant_valid (grant_valid),
    .grant_ready (grant_ready),
    .grant_queue (grant_queue)
  );

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int grants = 0;
  int ready_percent = 100;
  int clear_on_grant = 0;
  int grant_log [$];
  int waited [256];
  int worst_wait = 0;
  int recent [256];
  logic [7:0] held_queue;
  logic       held = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Monitor grants, sampled before each edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int q = 0; q < 256; q++) begin
      recent[q] = pending[q] ? 0 : recent[q] + 1;
    end
    if (grant_valid && !enable) begin
      fail("grant while disabled");
    end
    if (held && grant_valid && grant_queue != held_queue) begin
      fail("grant changed before it was taken");
    end
    if (grant_valid && !held) begin
      checks++;
      if (recent[grant_queue] > 3) begin
        fail($sformatf("queue %0d offered but not pending for %0d cycles", grant_queue, recent[grant_queue]));
      end
    end
    held = grant_valid && !grant_ready;
    held_queue = grant_queue;
    for (int q = 0; q < 256; q++) begin
      if (!pending[q]) begin
        waited[q] = 0;
      end
    end
    if (grant_valid && grant_ready) begin
      grants++;
      grant_log.push_back(int'(grant_queue));
      for (int q = 0; q < 256; q++) begin
        if (pending[q] && q != int'(grant_queue)) begin
          waited[q]++;
          if (waited[q] > worst_wait) begin
            worst_wait = waited[q];
          end
        end
      end
      waited[grant_queue] = 0;
      if (clear_on_grant != 0) begin
        pending[grant_queue] <= 1'b0;
      end
    end
    grant_ready <= $urandom_range(99) < ready_percent;
  end

  task automatic step(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic reset_waits();
    for (int q = 0; q < 256; q++) begin
      waited[q] = 0;
    end
    worst_wait = 0;
  endtask

  int first;
  int count_of [256];

  initial begin
    step(3);
    rst_n = 1'b1;
    step(2);

    $display("test: no grant while disabled");
    pending = '1;
    step(20);
    checks++;
    if (grants != 0) begin
      fail("grants while disabled");
    end

    $display("test: all queues pending, strict rotation");
    enable = 1'b1;
    reset_waits();
    grant_log.delete();
    step(1200);
    checks++;
    if (grant_log.size() < 512) begin
      fail($sformatf("only %0d grants in 1200 cycles", grant_log.size()));
    end
    for (int q = 0; q < 256; q++) begin
      count_of[q] = 0;
    end
    for (int i = 0; i < 512; i++) begin
      count_of[grant_log[i]]++;
      if (i >= 256 && grant_log[i] != grant_log[i - 256]) begin
        fail("rotation period is not 256 grants");
        break;
      end
    end
    for (int q = 0; q < 256; q++) begin
      if (count_of[q] != 2) begin
        fail($sformatf("queue %0d granted %0d times in 512 grants", q, count_of[q]));
        break;
      end
    end
    $display("scheduler: %0d grants in 1200 cycles with ready always high", grant_log.size());

    $display("test: one queue pending");
    pending = '0;
    step(4);
    pending[77] = 1'b1;
    grant_log.delete();
    step(40);
    checks++;
    foreach (grant_log[i]) begin
      if (grant_log[i] != 77) begin
        fail("grant to a queue that is not pending");
      end
    end
    if (grant_log.size() < 10) begin
      fail("single pending queue not granted repeatedly");
    end

    $display("test: four queues of one group against one alone");
    pending = '0;
    step(4);
    pending[4] = 1'b1;
    pending[5] = 1'b1;
    pending[6] = 1'b1;
    pending[7] = 1'b1;
    pending[40] = 1'b1;
    step(4);
    grant_log.delete();
    step(200);
    checks++;
    if (grant_log.size() < 50) begin
      fail($sformatf("only %0d grants in 200 cycles", grant_log.size()));
    end
    for (int q = 0; q < 256; q++) begin
      count_of[q] = 0;
    end
    for (int i = 0; i < 50 && i < grant_log.size(); i++) begin
      count_of[grant_log[i]]++;
    end
    for (int i = 5; i < 50 && i < grant_log.size(); i++) begin
      if (grant_log[i] != grant_log[i - 5]) begin
        fail($sformatf("grant %0d to queue %0d breaks the rotation of five", i, grant_log[i]));
        break;
      end
    end
    if (count_of[4] != 10 || count_of[5] != 10 || count_of[6] != 10 || count_of[7] != 10 || count_of[40] != 10) begin
      fail($sformatf("of 50 grants queues 4 to 7 got %0d, %0d, %0d, %0d and queue 40 got %0d",
                     count_of[4], count_of[5], count_of[6], count_of[7], count_of[40]));
    end

    $display("test: a group that begins to request waits for the group in its turn");
    pending = '0;
    step(4);
    pending[20] = 1'b1;
    pending[21] = 1'b1;
    pending[22] = 1'b1;
    step(7);
    @(negedge clk);
    pending[200] = 1'b1;
    grant_log.delete();
    step(40);
    checks++;
    first = -1;
    foreach (grant_log[i]) begin
      if (grant_log[i] == 200 && first < 0) begin
        first = i;
      end
    end
    if (first < 1 || grant_log[first - 1] != 22) begin
      fail($sformatf("queue 200 first granted at grant %0d, not after queue 22", first));
    end
    for (int i = first + 1; i >= 1 && i < grant_log.size(); i++) begin
      for (int back = 1; back < 4 && back <= i - first; back++) begin
        if (grant_log[i] == grant_log[i - back]) begin
          fail($sformatf("queue %0d granted again after %0d grants of four pending queues", grant_log[i], back));
        end
      end
    end

    $display("test: disable drops the grant");
    ready_percent = 0;
    step(4);
    enable = 1'b0;
    step(3);
    checks++;
    if (grant_valid) begin
      fail("grant held while disabled");
    end
    enable = 1'b1;
    ready_percent = 100;

    $display("test: random pending and back-pressure, fairness bound");
    ready_percent = 60;
    clear_on_grant = 1;
    reset_waits();
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      for (int k = 0; k < 4; k++) begin
        pending[$urandom_range(255)] = 1'b1;
      end
      if (n % 97 == 0) begin
        pending = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
    clear_on_grant = 0;
    checks++;
    if (worst_wait > 255) begin
      fail($sformatf("a pending queue waited %0d grants", worst_wait));
    end
    $display("scheduler: worst wait %0d grants over %0d grants", worst_wait, grants);

    $display("scheduler: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
