// Ring node and register access testbench
`timescale 1ps/1ps
module ring_tb;

  localparam int RING_PERIOD = 10000;
  localparam int CORE_PERIOD = 1111;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_async_n = 1'b0;
  logic core_rst_async_n = 1'b0;
  logic core_rst_n;
  logic core_reset_ring_n;

  always #(RING_PERIOD / 2) ring_clk = !ring_clk;
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // ring
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  // crossing
  logic         command_request;
  logic         command_acknowledge;
  logic         command_control_write;
  logic         command_image_write;
  logic         command_queue_valid;
  logic [1:0]   command_control;
  logic [63:5]  command_image_addr;
  logic [7:0]   command_queue;
  logic         command_select;
  logic         command_write;
  logic [127:0] command_row;
  logic [127:0] response_row;
  logic         status_request;
  logic         status_acknowledge;
  logic         status_init_done;
  logic         status_frozen;
  logic         status_restore_done;
  logic [15:0]  status_rejected;
  logic [31:0]  status_packets;
  logic         ring_active;
  logic         core_active;
  logic         core_reset_seen;

  // core side
  logic         control_freeze;
  logic         control_restore;
  logic [63:0]  image_addr;
  logic         ring_access_valid;
  logic         ring_access_ready;
  logic         ring_access_write;
  logic         ring_access_select;
  logic [7:0]   ring_access_queue;
  logic [127:0] ring_access_wdata;
  logic         ring_access_rsp_valid;
  logic [127:0] ring_access_rsp_rdata;
  logic         init_done = 1'b0;
  logic         frozen = 1'b0;
  logic         restore_done = 1'b0;
  logic [15:0]  error_count = 16'd0;
  logic         packet_sent = 1'b0;

  vtx_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_async_n),
    .scan_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  vtx_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_async_n),
    .scan_mode   (1'b0),
    .rst_n       (ring_rst_n)
  );

  vtx_reset_sync u_core_reset_ring (
    .clk         (ring_clk),
    .rst_async_n (core_rst_async_n),
    .scan_mode   (1'b0),
    .rst_n       (core_reset_ring_n)
  );

  vtx_ring_node u_node (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .command_request       (command_request),
    .command_acknowledge   (command_acknowledge),
    .command_control_write (command_control_write),
    .command_image_write   (command_image_write),
    .command_queue_valid   (command_queue_valid),
    .command_control       (command_control),
    .command_image_addr    (command_image_addr),
    .command_queue         (command_queue),
    .command_select        (command_select),
    .command_write         (command_write),
    .command_row           (command_row),
    .response_row          (response_row),
    .status_request        (status_request),
    .status_acknowledge    (status_acknowledge),
    .status_init_done      (status_init_done),
    .status_frozen         (status_frozen),
    .status_restore_done   (status_restore_done),
    .status_rejected       (status_rejected),
    .status_packets        (status_packets),
    .ring_active           (ring_active),
    .core_active           (core_active),
    .core_reset_ring_n     (core_reset_ring_n),
    .core_reset_seen       (core_reset_seen)
  );

  vtx_register_access u_access (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .command_request       (command_request),
    .command_acknowledge   (command_acknowledge),
    .command_control_write (command_control_write),
    .command_image_write   (command_image_write),
    .command_queue_valid   (command_queue_valid),
    .command_control       (command_control),
    .command_image_addr    (command_image_addr),
    .command_queue         (command_queue),
    .command_select        (command_select),
    .command_write         (command_write),
    .command_row           (command_row),
    .response_row          (response_row),
    .status_request        (status_request),
    .status_acknowledge    (status_acknowledge),
    .status_init_done      (status_init_done),
    .status_frozen         (status_frozen),
    .status_restore_done   (status_restore_done),
    .status_rejected       (status_rejected),
    .status_packets        (status_packets),
    .ring_active           (ring_active),
    .core_active           (core_active),
    .core_reset_seen       (core_reset_seen),
    .control_freeze        (control_freeze),
    .control_restore       (control_restore),
    .image_addr            (image_addr),
    .ring_access_valid     (ring_access_valid),
    .ring_access_ready     (ring_access_ready),
    .ring_access_write     (ring_access_write),
    .ring_access_select    (ring_access_select),
    .ring_access_queue     (ring_access_queue),
    .ring_access_wdata     (ring_access_wdata),
    .ring_access_rsp_valid (ring_access_rsp_valid),
    .ring_access_rsp_rdata (ring_access_rsp_rdata),
    .init_done             (init_done),
    .frozen                (frozen),
    .restore_done          (restore_done),
    .error_count           (error_count),
    .packet_sent           (packet_sent)
  );

  // Model the context port
  logic [127:0] context_rows [2][256];
  logic         access_enable = 1'b1;
  int           access_count = 0;
  logic [1:0]   rsp_pipe_valid;
  logic [127:0] rsp_pipe_data [2];

  assign ring_access_ready = init_done && access_enable && core_rst_n;
  assign ring_access_rsp_valid = rsp_pipe_valid[1];
  assign ring_access_rsp_rdata = rsp_pipe_data[1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_pipe_valid <= 2'b00;
    end else begin
      rsp_pipe_valid <= {rsp_pipe_valid[0], ring_access_valid && ring_access_ready};
      rsp_pipe_data[1] <= rsp_pipe_data[0];
      if (ring_access_valid && ring_access_ready) begin
        access_count <= access_count + 1;
        rsp_pipe_data[0] <= context_rows[ring_access_select][ring_access_queue];
        if (ring_access_write) begin
          context_rows[ring_access_select][ring_access_queue] <= ring_access_wdata;
        end
      end
    end
  end

  // Collect ring output bytes
  logic [7:0] out_bytes [$];
  int         out_gap = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      out_bytes.push_back(ring_out_data);
    end
    if (ring_out_valid === 1'bx) begin
      $display("FAIL ring_out_valid unknown at %0t", $time);
      failures++;
    end
  end

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Send bytes on the ring, one a ring cycle
  task automatic send_bytes(input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  function automatic void frame_bytes(output logic [7:0] bytes [$], input logic [7:0] hop,
                                      input logic write, input logic [7:0] address, input logic [63:0] data);
    bytes = {};
    bytes.push_back(hop);
    bytes.push_back({7'd0, write});
    bytes.push_back(address);
    for (int i = 0; i < 8; i++) begin
      bytes.push_back(data[8 * i +: 8]);
    end
  endfunction

  // Run one access at hop 0 and check the frame that leaves
  task automatic access(input logic write, input logic [7:0] address, input logic [63:0] data,
                        output logic [63:0] result);
    logic [7:0] bytes [$];
    frame_bytes(bytes, 8'd0, write, address, data);
    out_bytes = {};
    send_bytes(bytes);
    @(negedge ring_clk);
    check(out_bytes.size() == 11, $sformatf("frame length %0d", out_bytes.size()));
    if (out_bytes.size() == 11) begin
      check(out_bytes[0] == 8'hff, "hop decremented");
      check(out_bytes[1] == ({7'd0, write} | 8'h80), "served flag");
      check(out_bytes[2] == address, "address passed");
      for (int i = 0; i < 8; i++) begin
        result[8 * i +: 8] = out_bytes[3 + i];
      end
      if (write) begin
        check(result == data, "write data passed");
      end
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [63:0] result);
    access(1'b0, address, 64'd0, result);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [63:0] data);
    logic [63:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic wait_not_busy();
    logic [63:0] status;
    for (int i = 0; i < 50; i++) begin
      read_register(8'h02, status);
      if (!status[3]) begin
        return;
      end
    end
    check(1'b0, "BUSY cleared");
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  logic [63:0] value;
  logic [63:0] expected;
  logic [7:0]  bytes [$];
  int          access_base;

  initial begin
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < 256; q++) begin
        context_rows[s][q] = {s[7:0], q[7:0], 112'h1234_5678_9abc_def0_1122_3344_5566};
      end
    end

    // Release both resets
    $display("ring: reset");
    ring_cycles(3);
    ring_rst_async_n = 1'b1;
    core_rst_async_n = 1'b1;

    // Access in the first ring cycle after the ring reset ends
    @(posedge ring_rst_n);
    $display("ring: read ID in the first cycle after ring reset");
    read_register(8'h00, value);
    check(value == 64'h5654_5800_0000_0001, $sformatf("ID %h", value));

    ring_cycles(10);
    read_register(8'h02, value);
    check(value[4] == 1'b0, "CORE_IN_RESET low after reset");
    check(value[0] == 1'b0, "INIT_DONE low");

    // Status updates
    $display("ring: status and counters");
    init_done = 1'b1;
    error_count = 16'd7;
    repeat (5) begin
      @(posedge core_clk);
      packet_sent <= 1'b1;
      @(posedge core_clk);
      packet_sent <= 1'b0;
    end
    ring_cycles(10);
    read_register(8'h02, value);
    check(value[5:0] == 6'b000001, $sformatf("STATUS %h", value));
    read_register(8'h07, value);
    check(value == {16'd0, 32'd5, 16'd7}, $sformatf("COUNTERS %h", value));
    frozen = 1'b1;
    restore_done = 1'b1;
    ring_cycles(10);
    read_register(8'h02, value);
    check(value[2:0] == 3'b111, $sformatf("STATUS frozen %h", value));
    frozen = 1'b0;
    restore_done = 1'b0;

    // CONTROL
    $display("ring: CONTROL");
    write_register(8'h01, 64'h3);
    wait_not_busy();
    check(control_freeze && control_restore, "control levels set");
    read_register(8'h01, value);
    check(value == 64'h3, "CONTROL read back");
    write_register(8'h01, 64'h1);
    wait_not_busy();
    check(control_freeze && !control_restore, "control levels follow");

    // IMAGE_ADDR
    $display("ring: IMAGE_ADDR");
    write_register(8'h03, 64'h0123_4567_89ab_cdff);
    wait_not_busy();
    read_register(8'h03, value);
    check(value == 64'h0123_4567_89ab_cde0, $sformatf("IMAGE_ADDR %h", value));
    check(image_addr == 64'h0123_4567_89ab_cde0, "image_addr in core");
    check(control_freeze, "image write leaves control");

    // Queue write to CTX1
    $display("ring: queue write and read");
    write_register(8'h05, 64'haaaa_bbbb_cccc_dddd);
    write_register(8'h06, 64'h1111_2222_3333_4444);
    read_register(8'h05, value);
    check(value == 64'haaaa_bbbb_cccc_dddd, "QUEUE_DATA0 read back");
    read_register(8'h06, value);
    check(value == 64'h1111_2222_3333_4444, "QUEUE_DATA1 read back");
    write_register(8'h04, 64'h0000_0000_0000_0305);
    read_register(8'h04, value);
    check(value == 64'h305, "QUEUE_CMD read back");
    wait_not_busy();
    check(context_rows[1][5] == 128'h1111_2222_3333_4444_aaaa_bbbb_cccc_dddd, "CTX1 row 5 written");
    check(control_freeze && image_addr == 64'h0123_4567_89ab_cde0, "queue command leaves control");

    // Queue read from CTX0
    write_register(8'h04, 64'h0000_0000_0000_0009);
    wait_not_busy();
    expected = context_rows[0][9][63:0];
    read_register(8'h05, value);
    check(value == expected, $sformatf("QUEUE_DATA0 after read %h", value));
    read_register(8'h06, value);
    check(value == context_rows[0][9][127:64], "QUEUE_DATA1 after read");

    // Read-only registers ignore writes
    write_register(8'h00, 64'h0);
    read_register(8'h00, value);
    check(value == 64'h5654_5800_0000_0001, "ID ignores write");
    write_register(8'h07, 64'hffff);
    read_register(8'h07, value);
    check(value[15:0] == 16'd7, "COUNTERS ignores write");
    read_register(8'h20, value);
    check(value == 64'd0, "unmapped address reads 0");

    // Frames for other nodes
    $display("ring: pass-through");
    frame_bytes(bytes, 8'd3, 1'b1, 8'h01, 64'h0);
    out_bytes = {};
    send_bytes(bytes);
    @(negedge ring_clk);
    check(out_bytes.size() == 11, "pass-through length");
    check(out_bytes[0] == 8'd2 && out_bytes[1] == 8'h01, "pass-through hop and command");
    for (int i = 2; i < 11; i++) begin
      check(out_bytes[i] == bytes[i], "pass-through byte");
    end
    ring_cycles(20);
    check(control_freeze, "frame for another node not served");

    // Two frames back to back
    frame_bytes(bytes, 8'd1, 1'b0, 8'h00, 64'h0);
    begin
      logic [7:0] second [$];
      frame_bytes(second, 8'd0, 1'b0, 8'h00, 64'h0);
      out_bytes = {};
      send_bytes({bytes, second});
      @(negedge ring_clk);
      check(out_bytes.size() == 22, "back-to-back length");
      check(out_bytes[0] == 8'd0 && out_bytes[1] == 8'h00, "first frame passed");
      check(out_bytes[11] == 8'hff && out_bytes[12] == 8'h80 && out_bytes[14] == 8'h01, "second frame served");
    end

    // Cut frame
    $display("ring: cut frame");
    frame_bytes(bytes, 8'd0, 1'b1, 8'h01, 64'h0);
    bytes = bytes[0:9];
    out_bytes = {};
    send_bytes(bytes);
    @(negedge ring_clk);
    check(out_bytes.size() == 10, "cut frame passed on");
    ring_cycles(20);
    check(control_freeze, "cut frame not served");
    read_register(8'h01, value);
    check(value == 64'h1, "CONTROL after cut frame");

    // Ring reset in the middle of a frame
    $display("ring: ring reset mid-frame");
    frame_bytes(bytes, 8'd0, 1'b1, 8'h01, 64'h0);
    out_bytes = {};
    fork
      send_bytes({bytes, bytes});
      begin
        ring_cycles(4);
        ring_rst_async_n = 1'b0;
        ring_cycles(2);
        ring_rst_async_n = 1'b1;
      end
    join
    @(negedge ring_clk);
    check(out_bytes.size() <= 4, $sformatf("nothing passed after ring reset (%0d bytes)", out_bytes.size()));
    ring_cycles(20);
    check(control_freeze, "core keeps CONTROL over ring reset");
    read_register(8'h01, value);
    check(value == 64'h0, "CONTROL cleared by ring reset");
    read_register(8'h02, value);
    check(value[0] == 1'b1 && value[4] == 1'b0, $sformatf("STATUS resent after ring reset %h", value));
    write_register(8'h01, 64'h0);
    wait_not_busy();
    check(!control_freeze, "command after ring reset");

    // Ring reset during a queue command
    $display("ring: ring reset during a queue command");
    access_enable = 1'b0;
    access_base = access_count;
    write_register(8'h06, 64'h5);
    write_register(8'h04, 64'h0000_0000_0000_0307);
    ring_cycles(5);
    ring_rst_async_n = 1'b0;
    ring_cycles(2);
    ring_rst_async_n = 1'b1;
    ring_cycles(3);
    access_enable = 1'b1;
    ring_cycles(10);
    check(access_count == access_base + 1, "command taken access_base the ring reset completes once");
    read_register(8'h02, value);
    check(value[3] == 1'b0, "not busy after ring reset");
    write_register(8'h04, 64'h0000_0000_0000_0107);
    wait_not_busy();
    read_register(8'h06, value);
    check(value == 64'h5, "next queue read returns its own row");
    check(access_count == access_base + 2, "one access for the next command");

    // Write in the first ring cycle after a ring reset alone
    $display("ring: write in the first cycle after a ring reset");
    ring_rst_async_n = 1'b0;
    ring_cycles(2);
    ring_rst_async_n = 1'b1;
    @(posedge ring_rst_n);
    write_register(8'h01, 64'h1);
    wait_not_busy();
    check(control_freeze, "write right after ring reset served");
    write_register(8'h01, 64'h0);
    wait_not_busy();

    // Core reset alone during a queue command
    $display("ring: core reset during a queue command");
    access_enable = 1'b0;
    access_base = access_count;
    write_register(8'h04, 64'h0000_0000_0000_0008);
    ring_cycles(3);
    core_rst_async_n = 1'b0;
    init_done = 1'b0;
    ring_cycles(1);
    read_register(8'h02, value);
    check(value[4] == 1'b1, $sformatf("CORE_IN_RESET during core reset %h", value));
    check(value[5:3] == 3'b110, $sformatf("queue command dropped and reported %h", value));
    write_register(8'h01, 64'h1);
    core_rst_async_n = 1'b1;
    access_enable = 1'b1;
    ring_cycles(2);
    init_done = 1'b1;
    ring_cycles(20);
    read_register(8'h02, value);
    check(value[5:3] == 3'b000, $sformatf("core active, not busy, DROPPED cleared by the CONTROL write %h", value));
    check(access_count == access_base, "dropped queue command never issued");
    check(control_freeze, "CONTROL written during core reset sent afterwards");
    write_register(8'h01, 64'h0);
    wait_not_busy();
    check(!control_freeze, "command after core reset");

    // Access in the first core cycle after a core reset
    $display("ring: command arriving as the core reset ends");
    write_register(8'h01, 64'h1);
    core_rst_async_n = 1'b0;
    repeat (3) @(posedge core_clk);
    core_rst_async_n = 1'b1;
    ring_cycles(20);
    read_register(8'h02, value);
    check(value[3] == 1'b0, "not busy after short core reset");
    $display("ring: control_freeze=%0d dropped=%0d after short core reset", control_freeze, value[5]);
    check(control_freeze || value[5], "command performed or reported dropped");

    // Queue command written while the core is in reset
    $display("ring: queue command waiting for the core reset to end");
    write_register(8'h05, 64'h77);
    write_register(8'h06, 64'h0);
    core_rst_async_n = 1'b0;
    init_done = 1'b0;
    ring_cycles(2);
    write_register(8'h04, 64'h0000_0000_0000_0311);
    read_register(8'h02, value);
    check(value[4:3] == 2'b11, $sformatf("command waits while the core is in reset %h", value));
    core_rst_async_n = 1'b1;
    init_done = 1'b1;
    wait_not_busy();
    check(context_rows[1][17] == 128'h77, "queue write right after core reset");

    $display("ring: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("PASS ring");
    end else begin
      $display("FAIL ring");
    end
    $finish;
  end

  initial begin
    #(RING_PERIOD * 20000);
    $display("FAIL ring timeout");
    $finish;
  end

endmodule
