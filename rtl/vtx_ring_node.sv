// Register ring node
module vtx_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // command transfer to the core
  output logic         command_request,
  input  logic         command_acknowledge,
  output logic         command_control_write,
  output logic         command_image_write,
  output logic         command_queue_valid,
  output logic [1:0]   command_control,
  output logic [63:5]  command_image_addr,
  output logic [7:0]   command_queue,
  output logic         command_select,
  output logic         command_write,
  output logic [127:0] command_row,
  input  logic [127:0] response_row,

  // status transfer from the core
  input  logic         status_request,
  output logic         status_acknowledge,
  input  logic         status_init_done,
  input  logic         status_frozen,
  input  logic         status_restore_done,
  input  logic [15:0]  status_rejected,
  input  logic [31:0]  status_packets,

  // reset levels
  output logic         ring_active,
  input  logic         core_active,
  input  logic         core_reset_ring_n,
  output logic         core_reset_seen
);

  localparam logic [63:0] ID_VALUE = 64'h5654_5800_0000_0001;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_IMAGE = 8'h03;
  localparam logic [7:0] ADDRESS_QUEUE_CMD = 8'h04;
  localparam logic [7:0] ADDRESS_QUEUE_DATA0 = 8'h05;
  localparam logic [7:0] ADDRESS_QUEUE_DATA1 = 8'h06;
  localparam logic [7:0] ADDRESS_COUNTERS = 8'h07;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_LOAD,
    COMMAND_REQUEST,
    COMMAND_RELEASE
  } command_state_t;

  // frame parser
  logic        aligned;
  logic [3:0]  byte_index;
  logic        serve;
  logic        serve_write;
  logic [7:0]  address;
  logic [63:0] shift;
  logic        forward;
  logic        last_byte;
  logic        write_strobe;
  logic [63:0] write_value;
  logic [63:0] read_value;

  // registers
  logic [1:0]   control;
  logic [63:5]  image_addr;
  logic         control_pending;
  logic         image_pending;
  logic         queue_pending;
  logic         queue_busy;
  logic         dropped;
  logic         init_done;
  logic         frozen;
  logic         restore_done;
  logic [15:0]  rejected;
  logic [31:0]  packets;
  logic         busy;
  logic         command_write_access;

  // handshakes
  command_state_t command_state;
  logic command_acknowledge_seen;
  logic status_request_seen;
  logic core_active_seen;
  logic core_active_valid;
  logic core_side_rst_n;
  logic load;

  // Synchronize the core-side levels
  // These flops are cleared by either reset and read 0 meanwhile, which is
  // the safe value of each: the core reads as in reset, and no acknowledge or
  // status request is seen. A command starts only while core_active_seen is
  // high. That synchronizer fills on the same edges as the acknowledge one,
  // so an acknowledge left over from before a reset is seen before any
  // request can rise. A ring reset drops command_request, which the core
  // answers without an acknowledge, so it never issues a command. The core
  // reset level is asserted for any pulse width and released two ring edges
  // after the pin rises, so no sample from before a core reset survives it.
  assign core_side_rst_n = ring_rst_n && core_reset_ring_n;

  vtx_sync u_sync_command_acknowledge (
    .clk   (ring_clk),
    .rst_n (core_side_rst_n),
    .d     (command_acknowledge),
    .q     (command_acknowledge_seen)
  );

  vtx_sync u_sync_status_request (
    .clk   (ring_clk),
    .rst_n (core_side_rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  vtx_sync u_sync_core_active (
    .clk   (ring_clk),
    .rst_n (core_side_rst_n),
    .d     (core_active),
    .q     (core_active_seen)
  );

  // Own reset level for the core
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_active <= 1'b0;
    end else begin
      ring_active <= 1'b1;
    end
  end

  // Mark core_active_seen as sampled from the third edge after the reset
  // Its reset value must not raise core_reset_seen after a ring reset alone,
  // while the core runs on.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_active_valid <= 1'b0;
    end else begin
      core_active_valid <= ring_active;
    end
  end

  // Tell the core that this node holds it as in reset
  // The level rises with every core reset and falls only once core_active
  // from after that reset has been seen. The core starts no transfer before
  // it has seen the level rise and fall, and by then this node has dropped
  // the status acknowledge and withdrawn any command request.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= !core_reset_ring_n || (core_active_valid && !core_active_seen);
    end
  end

  // Track frame position
  // A node that leaves reset inside a frame must not parse its tail, so
  // aligned is only set from a cycle with ring_in_valid low. The last cycle
  // of reset counts, so a frame can start in the first cycle after it.
  assign forward = ring_in_valid && aligned;
  assign last_byte = forward && (byte_index == 4'd10);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      aligned <= !ring_in_valid;
      byte_index <= 4'd0;
    end else begin
      if (!ring_in_valid) begin
        aligned <= 1'b1;
        byte_index <= 4'd0;
      end else if (aligned) begin
        if (last_byte) begin
          byte_index <= 4'd0;
        end else begin
          byte_index <= byte_index + 4'd1;
        end
      end
    end
  end

  // Capture hop, command and address
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      serve <= 1'b0;
      serve_write <= 1'b0;
    end else if (forward) begin
      if (byte_index == 4'd0) begin
        serve <= (ring_in_data == 8'd0);
      end
      if (byte_index == 4'd1) begin
        serve_write <= ring_in_data[0];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward && byte_index == 4'd2) begin
      address <= ring_in_data;
    end
  end

  // Select the register read value
  always_comb begin
    case (ring_in_data)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_CONTROL:     read_value = {62'd0, control};
      ADDRESS_STATUS:      read_value = {58'd0, dropped, !core_active_seen, busy, restore_done, frozen, init_done};
      ADDRESS_IMAGE:       read_value = {image_addr, 5'd0};
      ADDRESS_QUEUE_CMD:   read_value = {54'd0, command_write, command_select, command_queue};
      ADDRESS_QUEUE_DATA0: read_value = command_row[63:0];
      ADDRESS_QUEUE_DATA1: read_value = command_row[127:64];
      ADDRESS_COUNTERS:    read_value = {16'd0, packets, rejected};
      default:             read_value = 64'd0;
    endcase
  end

  // Shift data bytes through one register
  // A read loads the value when the address byte arrives, so all eight bytes
  // come from one cycle. A write shifts the incoming bytes in.
  always_ff @(posedge ring_clk) begin
    if (forward) begin
      if (byte_index == 4'd2) begin
        shift <= read_value;
      end else begin
        shift <= {ring_in_data, shift[63:8]};
      end
    end
  end

  assign write_value = {ring_in_data, shift[63:8]};
  assign write_strobe = last_byte && serve && serve_write;

  // Pass each byte on one cycle later
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!forward) begin
      ring_out_data <= 8'd0;
    end else if (byte_index == 4'd0) begin
      ring_out_data <= ring_in_data - 8'd1;
    end else if (byte_index == 4'd1 && serve) begin
      ring_out_data <= ring_in_data | 8'h80;
    end else if (byte_index >= 4'd3 && serve && !serve_write) begin
      ring_out_data <= shift[7:0];
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Write CONTROL and IMAGE_ADDR
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control <= 2'd0;
      image_addr <= '0;
    end else if (write_strobe) begin
      if (address == ADDRESS_CONTROL) begin
        control <= write_value[1:0];
      end
      if (address == ADDRESS_IMAGE) begin
        image_addr <= write_value[63:5];
      end
    end
  end

  // Write the queue command and row
  // These registers are also the held word of a queue command, so they have
  // no reset and take no write while a queue command is in progress.
  always_ff @(posedge ring_clk) begin
    if (write_strobe && !queue_busy) begin
      if (address == ADDRESS_QUEUE_CMD) begin
        command_queue <= write_value[7:0];
        command_select <= write_value[8];
        command_write <= write_value[9];
      end
      if (address == ADDRESS_QUEUE_DATA0) begin
        command_row[63:0] <= write_value;
      end
      if (address == ADDRESS_QUEUE_DATA1) begin
        command_row[127:64] <= write_value;
      end
    end else if (command_state == COMMAND_REQUEST && command_acknowledge_seen && command_queue_valid && !command_write) begin
      command_row <= response_row;
    end
  end

  // Mark commands to send
  assign command_write_access = write_strobe && (address == ADDRESS_CONTROL || address == ADDRESS_IMAGE || address == ADDRESS_QUEUE_CMD);
  assign load = command_state == COMMAND_IDLE && (control_pending || image_pending || queue_pending) && core_active_seen && !command_acknowledge_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_pending <= 1'b0;
      image_pending <= 1'b0;
      queue_pending <= 1'b0;
    end else begin
      if (write_strobe && address == ADDRESS_CONTROL) begin
        control_pending <= 1'b1;
      end else if (load) begin
        control_pending <= 1'b0;
      end

      if (write_strobe && address == ADDRESS_IMAGE) begin
        image_pending <= 1'b1;
      end else if (load) begin
        image_pending <= 1'b0;
      end

      if (write_strobe && address == ADDRESS_QUEUE_CMD && !queue_busy) begin
        queue_pending <= 1'b1;
      end else if (load) begin
        queue_pending <= 1'b0;
      end
    end
  end

  // Load the held word
  // No reset, so that a ring reset during a transfer leaves the word that the
  // core may be capturing unchanged.
  always_ff @(posedge ring_clk) begin
    if (load) begin
      command_control_write <= control_pending;
      command_image_write <= image_pending;
      command_queue_valid <= queue_pending;
      command_control <= control;
      command_image_addr <= image_addr;
    end
  end

  // Run the command handshake
  // A core that is seen in reset while the request is up may or may not have
  // performed it. The request is withdrawn and DROPPED is set, and the command
  // is never sent again, so a core reset can't replay it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      command_state <= COMMAND_IDLE;
      command_request <= 1'b0;
      queue_busy <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (write_strobe && address == ADDRESS_QUEUE_CMD && !queue_busy) begin
        queue_busy <= 1'b1;
      end

      if (command_write_access) begin
        dropped <= 1'b0;
      end

      case (command_state)
        COMMAND_IDLE: begin
          if (load) begin
            command_state <= COMMAND_LOAD;
          end
        end
        COMMAND_LOAD: begin
          command_request <= 1'b1;
          command_state <= COMMAND_REQUEST;
        end
        COMMAND_REQUEST: begin
          if (command_acknowledge_seen || !core_active_seen) begin
            command_request <= 1'b0;
            command_state <= COMMAND_RELEASE;
            if (command_queue_valid) begin
              queue_busy <= 1'b0;
            end
            if (!command_acknowledge_seen) begin
              dropped <= 1'b1;
            end
          end
        end
        default: begin
          if (!command_acknowledge_seen) begin
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = control_pending || image_pending || queue_pending || command_state != COMMAND_IDLE;

  // Take status words
  // The word is held by the core from before the request rises until the
  // acknowledge has been seen low, so it is sampled only behind the
  // synchronized request. A core reset drops the acknowledge without taking
  // a word, so the first word after it starts a fresh handshake.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
      init_done <= 1'b0;
      frozen <= 1'b0;
      restore_done <= 1'b0;
      rejected <= 16'd0;
      packets <= 32'd0;
    end else if (!core_reset_ring_n) begin
      status_acknowledge <= 1'b0;
    end else if (!status_acknowledge && status_request_seen) begin
      status_acknowledge <= 1'b1;
      init_done <= status_init_done;
      frozen <= status_frozen;
      restore_done <= status_restore_done;
      rejected <= status_rejected;
      packets <= status_packets;
    end else if (status_acknowledge && !status_request_seen) begin
      status_acknowledge <= 1'b0;
    end
  end

endmodule
