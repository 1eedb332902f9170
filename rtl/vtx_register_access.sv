// Register access in the core domain
module vtx_register_access (
  input  logic         clk,
  input  logic         rst_n,

  // command transfer from the ring node
  input  logic         command_request,
  output logic         command_acknowledge,
  input  logic         command_control_write,
  input  logic         command_image_write,
  input  logic         command_queue_valid,
  input  logic [1:0]   command_control,
  input  logic [63:5]  command_image_addr,
  input  logic [7:0]   command_queue,
  input  logic         command_select,
  input  logic         command_write,
  input  logic [127:0] command_row,
  output logic [127:0] response_row,

  // status transfer to the ring node
  output logic         status_request,
  input  logic         status_acknowledge,
  output logic         status_init_done,
  output logic         status_frozen,
  output logic         status_restore_done,
  output logic [15:0]  status_rejected,
  output logic [31:0]  status_packets,

  // reset levels
  input  logic         ring_active,
  output logic         core_active,
  input  logic         core_reset_seen,

  // snapshot control
  output logic         control_freeze,
  output logic         control_restore,
  output logic [63:0]  image_addr,

  // queue commands to vtx_context
  output logic         ring_access_valid,
  input  logic         ring_access_ready,
  output logic         ring_access_write,
  output logic         ring_access_select,
  output logic [7:0]   ring_access_queue,
  output logic [127:0] ring_access_wdata,
  input  logic         ring_access_rsp_valid,
  input  logic [127:0] ring_access_rsp_rdata,

  // status sources
  input  logic         init_done,
  input  logic         frozen,
  input  logic         restore_done,
  input  logic [15:0]  error_count,
  input  logic         packet_sent
);

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_ACCESS,
    COMMAND_RESPONSE,
    COMMAND_ACKNOWLEDGE
  } command_state_t;

  typedef enum logic [1:0] {
    STATUS_IDLE,
    STATUS_LOAD,
    STATUS_REQUEST,
    STATUS_RELEASE
  } status_state_t;

  logic command_request_seen;
  logic status_acknowledge_seen;
  logic ring_active_seen;
  logic core_reset_seen_sync;
  logic handshakes_open;

  command_state_t command_state;
  logic           image_refresh;
  logic           abandoned;
  logic           start;
  logic           withdrawn;

  status_state_t status_state;
  logic          status_current;
  logic [31:0]   packets;
  logic          status_changed;
  logic          status_start;

  // Synchronize the ring-side levels
  vtx_sync u_sync_command_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_request),
    .q     (command_request_seen)
  );

  vtx_sync u_sync_status_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_seen)
  );

  vtx_sync u_sync_ring_active (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_active),
    .q     (ring_active_seen)
  );

  vtx_sync u_sync_core_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_seen),
    .q     (core_reset_seen_sync)
  );

  // Raise core_active once the ring node has seen the reset
  // The synchronizer is cleared by this reset, so a high sample comes from
  // after it. The node keeps core_reset_seen high from the reset until it has
  // seen core_active, and meanwhile drops its status acknowledge and
  // withdraws its command request. Transfers wait for the level to fall, so
  // neither handshake can meet a value from before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else if (core_reset_seen_sync) begin
      core_active <= 1'b1;
    end
  end

  assign handshakes_open = core_active && !core_reset_seen_sync;

  // Take a command
  assign start = command_state == COMMAND_IDLE && handshakes_open && ring_active_seen && command_request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_freeze <= 1'b0;
      control_restore <= 1'b0;
    end else if (start && command_control_write) begin
      control_freeze <= command_control[0];
      control_restore <= command_control[1];
    end
  end

  // Take IMAGE_ADDR from the first command after a reset, marked or not
  // The copy then matches the ring node's before any FREEZE or RESTORE can
  // arrive, also when an IMAGE_ADDR write was dropped by the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_refresh <= 1'b1;
    end else if (start) begin
      image_refresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && (command_image_write || image_refresh)) begin
      image_addr <= {command_image_addr, 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (start && command_queue_valid) begin
      ring_access_write <= command_write;
      ring_access_select <= command_select;
      ring_access_queue <= command_queue;
      ring_access_wdata <= command_row;
    end
  end

  // Run the command handshake
  // A request that falls before it is acknowledged means a ring reset. The
  // access still completes, because it may already be in vtx_context, but it
  // is not acknowledged, so the ring node never takes it for a later command.
  assign withdrawn = !command_request_seen || !ring_active_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      command_acknowledge <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          abandoned <= 1'b0;
          if (start) begin
            if (command_queue_valid) begin
              command_state <= COMMAND_ACCESS;
            end else begin
              command_state <= COMMAND_ACKNOWLEDGE;
            end
          end
        end
        COMMAND_ACCESS: begin
          if (withdrawn) begin
            abandoned <= 1'b1;
          end
          if (ring_access_ready) begin
            command_state <= COMMAND_RESPONSE;
          end
        end
        COMMAND_RESPONSE: begin
          if (withdrawn) begin
            abandoned <= 1'b1;
          end
          if (ring_access_rsp_valid) begin
            if (abandoned || withdrawn) begin
              command_state <= COMMAND_IDLE;
            end else begin
              command_state <= COMMAND_ACKNOWLEDGE;
            end
          end
        end
        default: begin
          if (!command_request_seen) begin
            command_acknowledge <= 1'b0;
            command_state <= COMMAND_IDLE;
          end else begin
            command_acknowledge <= 1'b1;
          end
        end
      endcase
    end
  end

  assign ring_access_valid = command_state == COMMAND_ACCESS;

  // Hold the response row until the next request
  // The row is loaded a cycle before the acknowledge rises, so it is stable
  // whenever the ring node can see the acknowledge.
  always_ff @(posedge clk) begin
    if (command_state == COMMAND_RESPONSE && ring_access_rsp_valid) begin
      response_row <= ring_access_rsp_rdata;
    end
  end

  // Count packets sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packets <= 32'd0;
    end else if (packet_sent) begin
      packets <= packets + 32'd1;
    end
  end

  // Send the status word when it changes
  // status_current is cleared by a core reset and while the ring node is in
  // reset, so that each side's reset is followed by a fresh word.
  assign status_changed = !status_current
                       || status_init_done != init_done
                       || status_frozen != frozen
                       || status_restore_done != restore_done
                       || status_rejected != error_count
                       || status_packets != packets;

  assign status_start = handshakes_open && ring_active_seen && !status_acknowledge_seen && status_changed;

  always_ff @(posedge clk) begin
    if (status_state == STATUS_IDLE && status_start) begin
      status_init_done <= init_done;
      status_frozen <= frozen;
      status_restore_done <= restore_done;
      status_rejected <= error_count;
      status_packets <= packets;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_state <= STATUS_IDLE;
      status_request <= 1'b0;
      status_current <= 1'b0;
    end else begin
      case (status_state)
        STATUS_IDLE: begin
          if (status_start) begin
            status_state <= STATUS_LOAD;
          end
        end
        STATUS_LOAD: begin
          status_request <= 1'b1;
          status_state <= STATUS_REQUEST;
        end
        STATUS_REQUEST: begin
          if (status_acknowledge_seen || !ring_active_seen) begin
            status_request <= 1'b0;
            status_current <= status_acknowledge_seen;
            status_state <= STATUS_RELEASE;
          end
        end
        default: begin
          if (!status_acknowledge_seen) begin
            status_state <= STATUS_IDLE;
          end
        end
      endcase

      if (!ring_active_seen) begin
        status_current <= 1'b0;
      end
    end
  end

endmodule
