// Snapshot unit testbench
`timescale 1ps/1ps
module snapshot_tb;

  localparam int PERIOD = 1111;
  localparam logic [63:0] IMAGE_A = 64'h0000_0040_0012_3400;
  localparam logic [63:0] IMAGE_B = 64'h0000_0050_0000_8000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(PERIOD / 2) clk = !clk;

  logic         control_freeze = 1'b0;
  logic         control_restore = 1'b0;
  logic [63:0]  image_addr = IMAGE_A;
  logic         discard;
  logic         freeze;
  logic         sched_enable;
  logic         frozen;
  logic         restore_done;
  logic         doorbell_empty = 1'b1;
  logic         fetch_idle = 1'b1;
  logic         gather_idle = 1'b1;
  logic         reorder_idle = 1'b1;
  logic         assembler_idle = 1'b1;
  logic         used_idle = 1'b1;
  logic         snap_access_valid;
  logic         snap_access_ready;
  logic         snap_access_write;
  logic         snap_access_select;
  logic [7:0]   snap_access_queue;
  logic [127:0] snap_access_wdata;
  logic         snap_access_rsp_valid;
  logic [127:0] snap_access_rsp_rdata;
  logic         infl_snap_valid;
  logic         infl_snap_ready;
  logic [7:0]   infl_snap_index;
  logic         infl_snap_rsp_valid;
  logic [63:0]  infl_snap_rsp_entry;
  logic [8:0]   infl_begin = 9'd250;
  logic [8:0]   infl_tail = 9'd261;
  logic         replay_valid;
  logic         replay_ready;
  logic [7:0]   replay_queue;
  logic [15:0]  replay_head;
  logic         snap_read_valid;
  logic         snap_read_ready;
  logic [63:0]  snap_read_addr;
  logic [8:0]   snap_read_len;
  logic [31:0]  snap_read_info;
  logic         snap_read_kind;
  logic         snap_beat_valid;
  logic [255:0] snap_beat_data;
  logic [31:0]  snap_beat_info;
  logic [3:0]   snap_beat_index;
  logic         snap_beat_last;
  logic         snap_beat_kind;
  logic         snap_hold;
  logic         refresh_update_valid;
  logic         refresh_update_ready;
  logic [7:0]   refresh_update_queue;
  logic [15:0]  refresh_update_avail;
  logic         snap_write_valid;
  logic         snap_write_ready;
  logic [63:0]  snap_write_addr;
  logic [255:0] snap_write_data;

  vtx_snapshot u_dut (.*);

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Random ready patterns
  int unsigned seed = 1;
  logic replay_stall = 1'b0;

  always @(posedge clk) begin
    snap_access_ready <= ($urandom % 4) != 0;
    infl_snap_ready <= ($urandom % 3) != 0;
    replay_ready <= !replay_stall && ($urandom % 2) != 0;
    snap_read_ready <= ($urandom % 3) != 0;
    refresh_update_ready <= ($urandom % 3) != 0;
    snap_write_ready <= ($urandom % 2) != 0;
  end

  // Host memory, one 256-bit beat an entry
  logic [255:0] host [logic [58:0]];

  function automatic logic [255:0] host_beat(input logic [58:0] index);
    if (host.exists(index)) begin
      return host[index];
    end
    return 256'd0;
  endfunction

  // Context model
  logic [127:0] context_rows [2][256];
  logic [1:0]   access_pipe;
  logic [127:0] access_data [2];
  int           context_writes = 0;

  assign snap_access_rsp_valid = access_pipe[1];
  assign snap_access_rsp_rdata = access_data[1];

  always @(posedge clk) begin
    access_pipe <= {access_pipe[0], snap_access_valid && snap_access_ready};
    access_data[1] <= access_data[0];
    if (snap_access_valid && snap_access_ready) begin
      access_data[0] <= context_rows[snap_access_select][snap_access_queue];
      if (snap_access_write) begin
        context_rows[snap_access_select][snap_access_queue] <= snap_access_wdata;
        context_writes++;
      end
    end
  end

  // Inflight table model
  logic [63:0] infl [256];
  logic [1:0]  infl_pipe;
  logic [63:0] infl_data [2];

  assign infl_snap_rsp_valid = infl_pipe[1];
  assign infl_snap_rsp_entry = infl_data[1];

  always @(posedge clk) begin
    infl_pipe <= {infl_pipe[0], infl_snap_valid && infl_snap_ready};
    infl_data[1] <= infl_data[0];
    if (infl_snap_valid && infl_snap_ready) begin
      infl_data[0] <= infl[infl_snap_index];
    end
  end

  // Replays and refresh updates
  logic [23:0] replays [$];
  int          refreshed [256];
  logic [15:0] refreshed_avail [256];

  always @(posedge clk) begin
    if (replay_valid && replay_ready) begin
      replays.push_back({replay_queue, replay_head});
    end
    if (refresh_update_valid && refresh_update_ready) begin
      refreshed[refresh_update_queue]++;
      refreshed_avail[refresh_update_queue] = refresh_update_avail;
    end
  end

  // Image writes
  int          image_writes = 0;
  logic [63:0] last_write_addr;

  always @(posedge clk) begin
    if (snap_write_valid && snap_write_ready) begin
      check(snap_write_addr[4:0] == 5'd0, "image write aligned");
      if (image_writes > 0) begin
        check(snap_write_addr == last_write_addr + 64'd32, "image writes in address order");
      end
      host[snap_write_addr[63:5]] = snap_write_data;
      last_write_addr = snap_write_addr;
      image_writes++;
    end
  end

  // Hold the last image beat in the used writer's port for 25 cycles
  int port_hold = 0;

  always @(posedge clk) begin
    if (port_hold > 0) begin
      check(!frozen, "frozen only after the last beat's write transfer");
      port_hold--;
      if (port_hold == 0) begin
        used_idle <= 1'b1;
      end
    end
    if (snap_write_valid && snap_write_ready && snap_write_addr == image_addr + 64'(32 * 319)) begin
      port_hold = 25;
      used_idle <= 1'b0;
    end
  end

  // DMA and completion model
  // Reads are served in order after a fixed latency. ready is a register
  // that falls the cycle after snap_hold, and a beat taken through it is
  // delivered in the cycle after the next edge, as in the completion unit.
  typedef struct {
    logic [63:0] addr;
    logic [8:0]  len;
    logic [31:0] info;
    logic        kind;
    longint      due;
  } read_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  info;
    logic [3:0]   index;
    logic         last;
    logic         kind;
  } beat_t;

  read_t  reads [$];
  beat_t  beats [$];
  beat_t  pipe [$];
  longint cycle = 0;
  int     latency = 12;
  logic   port_ready = 1'b0;
  int     image_reads_256 = 0;
  int     image_reads_128 = 0;
  int     refresh_reads = 0;
  int     refresh_outstanding = 0;
  int     refresh_outstanding_max = 0;
  int     buffer_max = 0;
  int     hold_in_infl = 0;
  int     hold_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (snap_read_valid && snap_read_ready) begin
      read_t r;
      r.addr = snap_read_addr;
      r.len = snap_read_len;
      r.info = snap_read_info;
      r.kind = snap_read_kind;
      r.due = cycle + latency;
      reads.push_back(r);
      if (snap_read_kind) begin
        refresh_reads++;
        refresh_outstanding++;
        check(snap_read_len == 9'd2, "refresh read of 2 bytes");
      end else if (snap_read_len == 9'd256) begin
        image_reads_256++;
      end else begin
        image_reads_128++;
      end
    end
    if (refresh_update_valid && refresh_update_ready) begin
      refresh_outstanding--;
    end
    if (refresh_outstanding > refresh_outstanding_max) begin
      refresh_outstanding_max = refresh_outstanding;
    end

    // Split due reads into beats
    if (reads.size() > 0 && reads[0].due <= cycle) begin
      read_t r;
      logic [58:0] first;
      logic [58:0] last;
      r = reads.pop_front();
      first = r.addr[63:5];
      last = (r.addr + 64'(r.len) - 64'd1) >> 5;
      for (logic [58:0] b = first; b <= last; b++) begin
        beat_t t;
        t.data = host_beat(b);
        t.info = r.info;
        t.index = 4'(b - first);
        t.last = b == last;
        t.kind = r.kind;
        beats.push_back(t);
      end
    end

    // Take a beat into the port register and deliver it after the lookup
    stage[1] <= stage[0];
    stage_valid[1] <= stage_valid[0];
    stage_valid[0] <= port_ready && beats.size() > 0;
    if (port_ready && beats.size() > 0) begin
      stage[0] <= beats.pop_front();
    end
    port_ready <= !snap_hold;
  end

  // Watch the image buffer
  always @(negedge clk) begin
    if (snap_hold && u_dut.beat >= 9'd256) begin
      hold_in_infl++;
    end
    if (snap_hold) begin
      hold_cycles++;
    end
    if (u_dut.buffer_count > buffer_max) begin
      buffer_max = u_dut.buffer_count;
    end
    if (u_dut.buffer_count == 3'd4 && u_dut.buffer_push && !u_dut.buffer_pop) begin
      check(1'b0, "image buffer overflow");
    end
  end

  beat_t stage [2];
  logic  stage_valid [2] = '{1'b0, 1'b0};

  assign snap_beat_valid = stage_valid[1];
  assign snap_beat_data = stage[1].data;
  assign snap_beat_info = stage[1].info;
  assign snap_beat_index = stage[1].index;
  assign snap_beat_last = stage[1].last;
  assign snap_beat_kind = stage[1].kind;

  // Test data
  function automatic logic [127:0] context_pattern(input int select, input int queue, input int seed_value);
    logic [127:0] row;
    row = {32'(seed_value), 32'(select), 32'(queue), 32'(queue * 7 + seed_value)};
    if (select == 0) begin
      row[127:64] = 64'h0000_0100_0000_0000 + 64'(queue) * 64'h1000 + 64'((queue % 16) * 2);
    end else begin
      row[126] = (queue % 3) != 0;
      row[127] = 1'b0;
    end
    return row;
  endfunction

  function automatic logic [63:0] infl_pattern(input int index);
    return {38'd0, 16'(16'h4000 + index), 8'(index * 3), 1'b0, 1'b1};
  endfunction

  // Place each queue's avail idx at its avail ring address plus 2
  task automatic fill_avail(input int offset);
    for (int q = 0; q < 256; q++) begin
      logic [63:0] addr;
      logic [255:0] data;
      addr = 64'h0000_0100_0000_0000 + 64'(q) * 64'h1000 + 64'((q % 16) * 2) + 64'd2;
      data = host_beat(addr[63:5]);
      data[8 * addr[4:0] +: 16] = 16'(offset + q);
      host[addr[63:5]] = data;
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_for(ref logic signal, input int limit, input string what);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (signal) begin
        return;
      end
    end
    check(1'b0, what);
  endtask

  task automatic check_refresh(input int offset);
    for (int q = 0; q < 256; q++) begin
      if (q % 3 != 0) begin
        check(refreshed[q] == 1, $sformatf("queue %0d refreshed once (%0d)", q, refreshed[q]));
        check(refreshed_avail[q] == 16'(offset + q), $sformatf("queue %0d avail %h", q, refreshed_avail[q]));
      end else begin
        check(refreshed[q] == 0, $sformatf("disabled queue %0d not refreshed", q));
      end
      refreshed[q] = 0;
    end
  endtask

  int infl_valid_count;

  initial begin
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < 256; q++) begin
        context_rows[s][q] = context_pattern(s, q, 1);
      end
    end
    for (int i = 0; i < 256; i++) begin
      infl[i] = infl_pattern(i);
      refreshed[i] = 0;
    end
    fill_avail(16'h1000);

    $display("snapshot: reset");
    cycles(5);
    rst_n = 1'b1;
    @(negedge clk);
    check(sched_enable && !freeze && !discard, "running after reset");

    // Freeze with a unit still busy
    $display("snapshot: freeze and drain");
    fetch_idle = 1'b0;
    gather_idle = 1'b0;
    control_freeze = 1'b1;
    cycles(2);
    @(negedge clk);
    check(freeze && discard && !sched_enable, "freeze and discard raised");
    cycles(20);
    gather_idle = 1'b1;
    fetch_idle = 1'b1;
    cycles(2);
    fetch_idle = 1'b0;
    cycles(1);
    fetch_idle = 1'b1;
    cycles(3);
    check(image_writes == 0, "no image write before the engine is idle");

    // Image write
    $display("snapshot: image write");
    wait_for(frozen, 20000, "frozen");
    check(image_writes == 320, $sformatf("320 image beats written (%0d)", image_writes));
    for (int b = 0; b < 128; b++) begin
      check(host_beat(IMAGE_A[63:5] + 59'(b)) == {context_rows[0][2 * b + 1], context_rows[0][2 * b]}, $sformatf("CTX0 beat %0d", b));
      check(host_beat(IMAGE_A[63:5] + 59'(128 + b)) == {context_rows[1][2 * b + 1], context_rows[1][2 * b]}, $sformatf("CTX1 beat %0d", b));
    end
    for (int e = 0; e < 256; e++) begin
      logic [255:0] data;
      logic [63:0] expected;
      data = host_beat(IMAGE_A[63:5] + 59'(256 + e / 4));
      expected = (e < 11) ? infl_pattern((250 + e) % 256) : 64'd0;
      check(data[64 * (e % 4) +: 64] == expected, $sformatf("INFL entry %0d", e));
    end
    check(freeze && discard && !sched_enable, "held while frozen");

    // Unfreeze and refresh
    $display("snapshot: unfreeze and refresh");
    latency = 100;
    control_freeze = 1'b0;
    cycles(2);
    @(negedge clk);
    check(freeze && !discard && !sched_enable, "refresh with doorbells open");
    wait_for(sched_enable, 20000, "running after refresh");
    @(negedge clk);
    check(!freeze && !discard, "freeze lowered after refresh");
    check_refresh(16'h1000);
    check(refresh_outstanding_max == 8, $sformatf("at most 8 refresh reads outstanding (%0d)", refresh_outstanding_max));
    latency = 12;

    // Restore while running after use is ignored
    $display("snapshot: restore while running");
    fetch_idle = 1'b0;
    cycles(2);
    fetch_idle = 1'b1;
    control_restore = 1'b1;
    cycles(50);
    check(image_reads_256 == 0 && sched_enable && !restore_done, "restore ignored while running");
    control_restore = 1'b0;
    cycles(2);

    // Second image with a gap in the INFL entries
    for (int b = 0; b < 128; b++) begin
      host[IMAGE_B[63:5] + 59'(b)] = {context_pattern(0, 2 * b + 1, 2), context_pattern(0, 2 * b, 2)};
      host[IMAGE_B[63:5] + 59'(128 + b)] = {context_pattern(1, 2 * b + 1, 2), context_pattern(1, 2 * b, 2)};
    end
    infl_valid_count = 0;
    for (int b = 0; b < 64; b++) begin
      logic [255:0] data;
      for (int k = 0; k < 4; k++) begin
        int e;
        e = 4 * b + k;
        data[64 * k +: 64] = (e < 40 && e != 13) ? {38'd0, 16'(16'h7000 + e), 8'(e + 100), 2'b01} : 64'd0;
      end
      host[IMAGE_B[63:5] + 59'(256 + b)] = data;
    end
    fill_avail(16'h2000);

    // Freeze, then reset, then restore from the second image
    $display("snapshot: freeze, reset, then restore with INFL entries");
    image_writes = 0;
    infl_tail = infl_begin + 9'd256;
    control_freeze = 1'b1;
    wait_for(frozen, 20000, "frozen again");
    for (int e = 0; e < 256; e++) begin
      logic [255:0] data;
      data = host_beat(IMAGE_A[63:5] + 59'(256 + e / 4));
      check(data[64 * (e % 4) +: 64] == infl_pattern((250 + e) % 256), $sformatf("INFL entry %0d of 256", e));
    end
    control_restore = 1'b1;
    cycles(4);
    check(!restore_done && frozen, "restore ignored while frozen");
    control_restore = 1'b0;
    control_freeze = 1'b0;
    rst_n = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    cycles(2);
    image_writes = 0;
    image_addr = IMAGE_B;
    replay_stall = 1'b1;
    control_restore = 1'b1;
    cycles(2);
    @(negedge clk);
    check(freeze && discard && !sched_enable && !frozen, "restoring");
    while (u_dut.beat < 9'd256) begin
      @(posedge clk);
    end
    cycles(200);
    check(replays.size() == 0, "replays wait for the fetch");
    check(!freeze && !discard && !sched_enable, "freeze lowered for replay, scheduler held");
    replay_stall = 1'b0;
    wait_for(restore_done, 40000, "restore done");
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < 256; q++) begin
        check(context_rows[s][q] == context_pattern(s, q, 2), $sformatf("context %0d row %0d restored", s, q));
      end
    end
    check(replays.size() == 39, $sformatf("39 replays (%0d)", replays.size()));
    begin
      int e;
      e = 0;
      foreach (replays[i]) begin
        if (e == 13) begin
          e++;
        end
        check(replays[i] == {8'(e + 100), 16'(16'h7000 + e)}, $sformatf("replay %0d", i));
        e++;
      end
    end
    check_refresh(16'h2000);
    check(image_reads_256 == 32 && image_reads_128 == 16, $sformatf("image reads %0d of 256 bytes, %0d of 128 bytes", image_reads_256, image_reads_128));
    $display("snapshot: image buffer peak %0d beats, snap_hold high %0d cycles, refresh reads outstanding peak %0d",
             buffer_max, hold_cycles, refresh_outstanding_max);
    check(buffer_max <= 4, $sformatf("image buffer at most 4 (%0d)", buffer_max));
    check(hold_cycles > 0, "snap_hold exercised");
    check(hold_in_infl == 0, "no hold while INFL beats are read");
    check(sched_enable && restore_done && !freeze && !discard, "running after restore");
    check(image_writes == 0, "restore writes no image");
    control_restore = 1'b0;
    cycles(2);
    check(!restore_done && sched_enable, "restore_done follows RESTORE");

    // Restore right after reset
    $display("snapshot: restore right after reset");
    rst_n = 1'b0;
    cycles(3);
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < 256; q++) begin
        context_rows[s][q] = 128'd0;
      end
    end
    replays = {};
    control_restore = 1'b1;
    rst_n = 1'b1;
    wait_for(restore_done, 40000, "restore after reset done");
    check(context_rows[1][200] == context_pattern(1, 200, 2), "context restored after reset");
    check(replays.size() == 39, "replays after reset");
    check_refresh(16'h2000);

    $display("snapshot: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("PASS snapshot");
    end else begin
      $display("FAIL snapshot");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("FAIL snapshot timeout");
    $finish;
  end

endmodule
