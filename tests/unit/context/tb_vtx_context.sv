// Context store unit testbench
`timescale 1ns / 1ps
module tb_vtx_context;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  localparam int RING = 0;
  localparam int SNAP = 1;
  localparam int USED = 2;
  localparam int DOORBELL = 3;
  localparam int REFRESH = 4;
  localparam int FETCH = 5;
  localparam int SOURCES = 6;

  typedef struct {
    logic [7:0]   queue;
    logic [15:0]  avail;
    logic [4:0]   count;
    logic         write;
    logic         select;
    logic [127:0] wdata;
  } request_t;

  typedef struct {
    int           due;
    int           source;
    logic [127:0] rdata;
    logic [4:0]   count;
    logic [15:0]  index;
    logic [15:0]  size;
    logic [63:0]  addr0;
    logic [63:0]  addr1;
  } expect_t;

  // DUT
  logic [255:0] pending;
  logic         init_done;
  logic         valid [SOURCES];
  logic         ready [SOURCES];
  request_t     presented [SOURCES];

  logic         fetch_grant_valid;
  logic [4:0]   fetch_grant_count;
  logic [15:0]  fetch_grant_next_avail;
  logic [15:0]  fetch_grant_size;
  logic [63:0]  fetch_grant_desc_addr;
  logic [63:0]  fetch_grant_avail_addr;
  logic         used_grant_valid;
  logic [15:0]  used_grant_used_idx;
  logic [15:0]  used_grant_size;
  logic [63:0]  used_grant_used_addr;
  logic         ring_access_rsp_valid;
  logic [127:0] ring_access_rsp_rdata;
  logic         snap_access_rsp_valid;
  logic [127:0] snap_access_rsp_rdata;

  vtx_context dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .pending                (pending),
    .init_done              (init_done),
    .doorbell_update_valid  (valid[DOORBELL]),
    .doorbell_update_ready  (ready[DOORBELL]),
    .doorbell_update_queue  (presented[DOORBELL].queue),
    .doorbell_update_avail  (presented[DOORBELL].avail),
    .refresh_update_valid   (valid[REFRESH]),
    .refresh_update_ready   (ready[REFRESH]),
    .refresh_update_queue   (presented[REFRESH].queue),
    .refresh_update_avail   (presented[REFRESH].avail),
    .fetch_claim_valid      (valid[FETCH]),
    .fetch_claim_ready      (ready[FETCH]),
    .fetch_claim_queue      (presented[FETCH].queue),
    .fetch_claim_max        (presented[FETCH].count),
    .fetch_grant_valid      (fetch_grant_valid),
    .fetch_grant_count      (fetch_grant_count),
    .fetch_grant_next_avail (fetch_grant_next_avail),
    .fetch_grant_size       (fetch_grant_size),
    .fetch_grant_desc_addr  (fetch_grant_desc_addr),
    .fetch_grant_avail_addr (fetch_grant_avail_addr),
    .used_update_valid      (valid[USED]),
    .used_update_ready      (ready[USED]),
    .used_update_queue      (presented[USED].queue),
    .used_update_count      (presented[USED].count),
    .used_grant_valid       (used_grant_valid),
    .used_grant_used_idx    (used_grant_used_idx),
    .used_grant_size        (used_grant_size),
    .used_grant_used_addr   (used_grant_used_addr),
    .ring_access_valid      (valid[RING]),
    .ring_access_ready      (ready[RING]),
    .ring_access_write      (presented[RING].write),
    .ring_access_select     (presented[RING].select),
    .ring_access_queue      (presented[RING].queue),
    .ring_access_wdata      (presented[RING].wdata),
    .ring_access_rsp_valid  (ring_access_rsp_valid),
    .ring_access_rsp_rdata  (ring_access_rsp_rdata),
    .snap_access_valid      (valid[SNAP]),
    .snap_access_ready      (ready[SNAP]),
    .snap_access_write      (presented[SNAP].write),
    .snap_access_select     (presented[SNAP].select),
    .snap_access_queue      (presented[SNAP].queue),
    .snap_access_wdata      (presented[SNAP].wdata),
    .snap_access_rsp_valid  (snap_access_rsp_valid),
    .snap_access_rsp_rdata  (snap_access_rsp_rdata)
  );

  // Reference rows
  logic [127:0] model_ctx0 [256];
  logic [127:0] model_ctx1 [256];
  logic [255:0] model_pending;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  // Plans are fixed arrays because queues inside arrays misbehave in Verilator
  request_t plan [SOURCES][4096];
  int       plan_head [SOURCES];
  int       plan_tail [SOURCES];
  int       hold_off [SOURCES];
  expect_t  expected [$];
  int       accept_order [$];
  int       accept_cycle [$];
  int       fetch_counts [$];

  function automatic logic [127:0] ctx1_row(input logic [61:0] used_word, input logic [15:0] size,
                                            input logic [15:0] avail, input logic [15:0] next,
                                            input logic [15:0] used, input logic enable);
    return {1'b0, enable, used, next, avail, size, used_word};
  endfunction

  function automatic logic row_pending(input logic [127:0] row);
    return row[126] && row[93:78] != row[109:94];
  endfunction

  // Apply an accepted request to the model and queue its response
  task automatic apply(input int source, input request_t r);
    expect_t e;
    logic [127:0] row;
    logic [15:0] size;
    logic [15:0] avail;
    logic [15:0] next;
    logic [15:0] used;
    logic        enable;
    int          count;
    int          room;
    int          ahead;
    row = model_ctx1[r.queue];
    size = row[77:62];
    avail = row[93:78];
    next = row[109:94];
    used = row[125:110];
    enable = row[126];
    e.due = cycle + 2;
    e.source = source;
    e.rdata = 'x;
    e.count = 'x;
    e.index = 'x;
    e.size = 'x;
    e.addr0 = 'x;
    e.addr1 = 'x;
    case (source)
      RING, SNAP: begin
        e.rdata = r.select ? model_ctx1[r.queue] : model_ctx0[r.queue];
        if (r.write) begin
          if (r.select) begin
            model_ctx1[r.queue] = r.wdata;
          end else begin
            model_ctx0[r.queue] = r.wdata;
          end
        end
      end
      USED: begin
        e.index = used;
        e.size = size;
        e.addr0 = {row[61:0], 2'b00};
        model_ctx1[r.queue][125:110] = used + 16'(r.count);
      end
      DOORBELL, REFRESH: begin
        if (enable && 16'(r.avail - next) > 16'(avail - next) && 16'(r.avail - next) <= size) begin
          model_ctx1[r.queue][93:78] = r.avail;
        end
      end
      FETCH: begin
        ahead = int'(16'(avail - next));
        room = int'(size) - int'(next & (size - 16'd1));
        count = int'(r.count);
        if (ahead < count) begin
          count = ahead;
        end
        if (room < count) begin
          count = room;
        end
        if (!enable) begin
          count = 0;
        end
        e.count = 5'(count);
        e.index = next;
        e.size = size;
        e.addr0 = model_ctx0[r.queue][63:0];
        e.addr1 = model_ctx0[r.queue][127:64];
        model_ctx1[r.queue][109:94] = next + 16'(count);
      end
      default: begin
      end
    endcase
    model_pending[r.queue] = row_pending(model_ctx1[r.queue]);
    expected.push_back(e);
    accept_order.push_back(source);
    accept_cycle.push_back(cycle);
  endtask

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Check the pulses due in this cycle
  task automatic check_responses();
    logic seen [SOURCES];
    seen[RING] = ring_access_rsp_valid;
    seen[SNAP] = snap_access_rsp_valid;
    seen[USED] = used_grant_valid;
    seen[FETCH] = fetch_grant_valid;
    seen[DOORBELL] = 1'b0;
    seen[REFRESH] = 1'b0;
    while (expected.size() != 0 && expected[0].due == cycle) begin
      expect_t e;
      e = expected.pop_front();
      checks++;
      case (e.source)
        RING: begin
          if (!ring_access_rsp_valid || ring_access_rsp_rdata !== e.rdata) begin
            fail($sformatf("ring response %h, want %h", ring_access_rsp_rdata, e.rdata));
          end
        end
        SNAP: begin
          if (!snap_access_rsp_valid || snap_access_rsp_rdata !== e.rdata) begin
            fail($sformatf("snapshot response %h, want %h", snap_access_rsp_rdata, e.rdata));
          end
        end
        USED: begin
          if (!used_grant_valid || used_grant_used_idx !== e.index || used_grant_size !== e.size
              || used_grant_used_addr !== e.addr0) begin
            fail($sformatf("used grant %0d %0d %h, want %0d %0d %h", used_grant_used_idx,
                           used_grant_size, used_grant_used_addr, e.index, e.size, e.addr0));
          end
        end
        FETCH: begin
          fetch_counts.push_back(int'(fetch_grant_count));
          if (!fetch_grant_valid || fetch_grant_count !== e.count || fetch_grant_next_avail !== e.index
              || fetch_grant_size !== e.size || fetch_grant_desc_addr !== e.addr0
              || fetch_grant_avail_addr !== e.addr1) begin
            fail($sformatf("fetch grant count %0d next %0d size %0d, want %0d %0d %0d",
                           fetch_grant_count, fetch_grant_next_avail, fetch_grant_size,
                           e.count, e.index, e.size));
          end
        end
        default: begin
        end
      endcase
      seen[e.source] = 1'b0;
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (seen[s]) begin
        fail($sformatf("unexpected pulse from source %0d", s));
      end
    end
  endtask

  // Drivers and monitor, sampled before each edge
  int random_gaps = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      check_responses();
      for (int s = 0; s < SOURCES; s++) begin
        if (valid[s] && ready[s]) begin
          apply(s, presented[s]);
          plan_head[s]++;
          hold_off[s] = random_gaps != 0 ? $urandom_range(random_gaps) : 0;
        end
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (valid[s] && !(ready[s] && rst_n)) begin
        continue;
      end
      if (hold_off[s] != 0) begin
        hold_off[s]--;
        valid[s] <= 1'b0;
      end else if (plan_head[s] != plan_tail[s]) begin
        valid[s] <= 1'b1;
        presented[s] <= plan[s][plan_head[s]];
      end else begin
        valid[s] <= 1'b0;
      end
    end
  end

  // Every CTX1 write after the sweep follows a read of the same row
  logic        last_read;
  logic [7:0]  last_addr;
  int          ctx1_busy = 0;

  int          sweep_writes = 0;

  always @(posedge clk) begin
    if (rst_n && !init_done && dut.ctx1_enable && dut.ctx1_write && dut.ctx1_wdata == '0) begin
      sweep_writes++;
    end
    if (!init_done && (ready[RING] || ready[SNAP] || ready[USED] || ready[DOORBELL] || ready[REFRESH]
                       || ready[FETCH])) begin
      fail("ready before init_done");
    end
    if (init_done && dut.ctx1_enable) begin
      ctx1_busy++;
      if (dut.ctx1_write && !(last_read && last_addr == dut.ctx1_address)) begin
        fail("CTX1 write without a read of the same row in the cycle before");
      end
    end
    last_read <= dut.ctx1_enable && !dut.ctx1_write;
    last_addr <= dut.ctx1_address;
  end

  task automatic step(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk);
      quiet++;
      for (int s = 0; s < SOURCES; s++) begin
        if (plan_head[s] != plan_tail[s] || valid[s]) begin
          quiet = 0;
        end
      end
      if (expected.size() != 0) begin
        quiet = 0;
      end
    end
  endtask

  task automatic push(input int source, input request_t r);
    plan[source][plan_tail[source]] = r;
    plan_tail[source]++;
  endtask

  function automatic request_t make(input logic [7:0] queue, input logic [15:0] avail, input logic [4:0] count);
    request_t r;
    r.queue = queue;
    r.avail = avail;
    r.count = count;
    r.write = 1'b0;
    r.select = 1'b1;
    r.wdata = '0;
    return r;
  endfunction

  function automatic request_t row_write(input logic [7:0] queue, input logic select, input logic [127:0] data);
    request_t r;
    r = make(queue, 16'd0, 5'd0);
    r.write = 1'b1;
    r.select = select;
    r.wdata = data;
    return r;
  endfunction

  task automatic setup_queue(input logic [7:0] queue, input logic [15:0] size, input logic [15:0] avail,
                             input logic [15:0] next, input logic [15:0] used, input logic enable);
    push(RING, row_write(queue, 1'b0, {64'h0000_00a0_0000_0000 | 64'(queue) << 12,
                                       64'h0000_00d0_0000_0000 | 64'(queue) << 12}));
    push(RING, row_write(queue, 1'b1, ctx1_row(62'h0000_00c0_0000_0400 | 62'(queue) << 10, size,
                                               avail, next, used, enable)));
    drain();
  endtask

  task automatic check_pending();
    checks++;
    if (pending !== model_pending) begin
      fail($sformatf("pending %h, want %h", pending, model_pending));
    end
  endtask

  // Directed and random phases
  int wait_cycles;
  int order_errors;
  int first_accept;

  initial begin
    for (int s = 0; s < SOURCES; s++) begin
      valid[s] = 1'b0;
      presented[s] = make(8'd0, 16'd0, 5'd0);
      hold_off[s] = 0;
      plan_head[s] = 0;
      plan_tail[s] = 0;
    end
    for (int q = 0; q < 256; q++) begin
      model_ctx0[q] = '0;
      model_ctx1[q] = '0;
    end
    model_pending = '0;

    // Fill CTX1 with junk so that the sweep shows
    for (int q = 0; q < 256; q++) begin
      dut.u_ctx1.u_macro.mem[q] = {$urandom, $urandom, $urandom, $urandom};
      dut.u_ctx0.u_macro.mem[q] = '0;
    end
    step(4);

    $display("test: init sweep (cycle %0d, accepts %0d)", cycle, accept_order.size());
    push(RING, make(8'd3, 16'd0, 5'd0));
    rst_n = 1'b1;
    wait_cycles = 0;
    while (!init_done) begin
      @(posedge clk);
      wait_cycles++;
    end
    checks++;
    if (sweep_writes != 256) begin
      fail($sformatf("%0d clear writes before init_done, want 256", sweep_writes));
    end
    drain();
    for (int q = 0; q < 256; q++) begin
      push(SNAP, make(8'(q), 16'd0, 5'd0));
    end
    drain();
    check_pending();

    $display("test: doorbell on enabled and disabled queues (cycle %0d, accepts %0d)", cycle, accept_order.size());
    setup_queue(8'd1, 16'd256, 16'd10, 16'd10, 16'd5, 1'b1);
    setup_queue(8'd2, 16'd256, 16'd10, 16'd10, 16'd5, 1'b0);
    check_pending();
    push(DOORBELL, make(8'd1, 16'd14, 5'd0));
    push(DOORBELL, make(8'd2, 16'd14, 5'd0));
    drain();
    check_pending();
    push(RING, make(8'd1, 16'd0, 5'd0));
    push(RING, make(8'd2, 16'd0, 5'd0));
    drain();

    $display("test: refresh older and newer than a doorbell (cycle %0d, accepts %0d)", cycle, accept_order.size());
    setup_queue(8'd4, 16'd64, 16'd100, 16'd90, 16'd0, 1'b1);
    push(REFRESH, make(8'd4, 16'd95, 5'd0));
    push(REFRESH, make(8'd4, 16'd100, 5'd0));
    push(REFRESH, make(8'd4, 16'd101, 5'd0));
    push(REFRESH, make(8'd4, 16'd98, 5'd0));
    drain();
    setup_queue(8'd5, 16'd64, 16'hfffe, 16'hfff0, 16'd0, 1'b1);
    push(DOORBELL, make(8'd5, 16'h0003, 5'd0));
    drain();
    push(REFRESH, make(8'd5, 16'hffff, 5'd0));
    push(REFRESH, make(8'd5, 16'h0004, 5'd0));
    drain();
    push(RING, make(8'd4, 16'd0, 5'd0));
    push(RING, make(8'd5, 16'd0, 5'd0));
    drain();
    check_pending();
    checks++;
    if (model_ctx1[4][93:78] != 16'd101 || model_ctx1[5][93:78] != 16'h0004) begin
      fail("reference model refresh");
    end

    $display("test: doorbell behind next-avail or past a ring ahead (cycle %0d, accepts %0d)", cycle, accept_order.size());
    setup_queue(8'd7, 16'd16, 16'd8, 16'd8, 16'd0, 1'b1);
    push(DOORBELL, make(8'd7, 16'd7, 5'd0));
    push(DOORBELL, make(8'd7, 16'd25, 5'd0));
    push(DOORBELL, make(8'd7, 16'd24, 5'd0));
    push(REFRESH, make(8'd7, 16'd23, 5'd0));
    push(RING, make(8'd7, 16'd0, 5'd0));
    drain();
    check_pending();
    checks++;
    if (model_ctx1[7][93:78] != 16'd24) begin
      fail("reference model doorbell window");
    end

    $display("test: claims at the ring end, by max, by avail, disabled, idle (cycle %0d, accepts %0d)", cycle, accept_order.size());
    fetch_counts.delete();
    setup_queue(8'd6, 16'd64, 16'd70, 16'd60, 16'd0, 1'b1);
    push(FETCH, make(8'd6, 16'd0, 5'd16));
    push(FETCH, make(8'd6, 16'd0, 5'd16));
    push(FETCH, make(8'd6, 16'd0, 5'd16));
    drain();
    setup_queue(8'd7, 16'd1, 16'd9, 16'd3, 16'd0, 1'b1);
    push(FETCH, make(8'd7, 16'd0, 5'd16));
    drain();
    setup_queue(8'd8, 16'd32768, 16'd40, 16'hfff8, 16'd0, 1'b1);
    push(FETCH, make(8'd8, 16'd0, 5'd16));
    push(FETCH, make(8'd8, 16'd0, 5'd5));
    push(FETCH, make(8'd8, 16'd0, 5'd16));
    push(FETCH, make(8'd8, 16'd0, 5'd16));
    push(FETCH, make(8'd8, 16'd0, 5'd16));
    drain();
    setup_queue(8'd9, 16'd256, 16'd50, 16'd10, 16'd0, 1'b0);
    push(FETCH, make(8'd9, 16'd0, 5'd16));
    push(FETCH, make(8'd1, 16'd0, 5'd1));
    drain();
    check_pending();
    begin
      int want [11] = '{4, 6, 0, 1, 8, 5, 16, 16, 3, 0, 1};
      checks++;
      if (fetch_counts.size() != 11) begin
        fail($sformatf("%0d claims seen, want 11", fetch_counts.size()));
      end else begin
        for (int i = 0; i < 11; i++) begin
          if (fetch_counts[i] != want[i]) begin
            fail($sformatf("claim %0d count %0d, want %0d", i, fetch_counts[i], want[i]));
          end
        end
      end
    end

    $display("test: used updates (cycle %0d, accepts %0d)", cycle, accept_order.size());
    setup_queue(8'd10, 16'd16, 16'd0, 16'd0, 16'hfffc, 1'b1);
    push(USED, make(8'd10, 16'd0, 5'd16));
    push(USED, make(8'd10, 16'd0, 5'd3));
    drain();

    $display("test: back-to-back updates of one queue (cycle %0d, accepts %0d)", cycle, accept_order.size());
    setup_queue(8'd11, 16'd128, 16'd120, 16'd120, 16'd100, 1'b1);
    first_accept = accept_cycle.size();
    push(USED, make(8'd11, 16'd0, 5'd2));
    push(DOORBELL, make(8'd11, 16'd130, 5'd0));
    push(REFRESH, make(8'd11, 16'd125, 5'd0));
    push(FETCH, make(8'd11, 16'd0, 5'd16));
    push(FETCH, make(8'd11, 16'd0, 5'd16));
    push(USED, make(8'd11, 16'd0, 5'd7));
    push(RING, make(8'd11, 16'd0, 5'd0));
    drain();
    check_pending();
    checks++;
    if (accept_cycle.size() - first_accept != 7) begin
      fail("back-to-back requests not all taken");
    end
    for (int i = first_accept + 1; i < accept_cycle.size(); i++) begin
      if (accept_cycle[i] - accept_cycle[i - 1] != 2) begin
        fail("back-to-back accepts not two cycles apart");
      end
    end

    $display("test: every priority conflict (cycle %0d, accepts %0d)", cycle, accept_order.size());
    order_errors = 0;
    for (int high = 0; high < SOURCES; high++) begin
      for (int low = high + 1; low < SOURCES; low++) begin
        accept_order.delete();
        push(low, make(8'd12, 16'd3, 5'd1));
        push(high, make(8'd13, 16'd3, 5'd1));
        drain();
        checks++;
        if (accept_order.size() != 2 || accept_order[0] != high || accept_order[1] != low) begin
          order_errors++;
          fail($sformatf("sources %0d and %0d served out of order", high, low));
        end
      end
    end
    accept_order.delete();
    for (int s = SOURCES - 1; s >= 0; s--) begin
      push(s, make(8'd14, 16'd2, 5'd1));
    end
    drain();
    checks++;
    for (int s = 0; s < SOURCES; s++) begin
      if (accept_order[s] != s) begin
        fail("six-way conflict out of order");
      end
    end

    $display("test: random traffic on eight queues (cycle %0d, accepts %0d)", cycle, accept_order.size());
    for (int q = 16; q < 24; q++) begin
      setup_queue(8'(q), 16'(1 << $urandom_range(6)), 16'($urandom_range(65535)), 16'($urandom_range(65535)),
                  16'($urandom_range(65535)), 1'($urandom_range(3) != 0));
    end
    for (int q = 16; q < 24; q++) begin
      logic [15:0] next;
      next = model_ctx1[q][109:94];
      push(DOORBELL, make(8'(q), next + 16'($urandom_range(40)), 5'd0));
    end
    drain();
    random_gaps = 3;
    for (int n = 0; n < 3000; n++) begin
      int source;
      request_t r;
      source = $urandom_range(SOURCES - 1);
      r = make(8'(16 + $urandom_range(7)), 16'd0, 5'($urandom_range(15) + 1));
      case (source)
        RING, SNAP: begin
          r.select = 1'($urandom_range(1));
          r.write = $urandom_range(9) == 0;
          if (r.select) begin
            r.wdata = ctx1_row(62'($urandom), 16'(1 << $urandom_range(5)), 16'($urandom), 16'($urandom),
                               16'($urandom), 1'($urandom_range(3) != 0));
          end else begin
            r.wdata = {$urandom, $urandom, $urandom, $urandom};
          end
        end
        DOORBELL, REFRESH: begin
          r.avail = model_ctx1[r.queue][109:94] + 16'($urandom_range(40)) - 16'd8;
        end
        default: begin
        end
      endcase
      push(source, r);
    end
    drain();
    random_gaps = 0;
    check_pending();

    $display("context: CTX1 busy %0d cycles after the sweep", ctx1_busy);
    $display("context: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
