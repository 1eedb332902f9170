// Gather reader and read request port
module vtx_gather #(
  parameter int TAGS = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  // DMA read request port
  output logic         dma_rd_req_valid,
  input  logic         dma_rd_req_ready,
  output logic [63:0]  dma_rd_req_addr,
  output logic [8:0]   dma_rd_req_len,
  output logic [5:0]   dma_rd_req_tag,

  // descriptor fetch reads
  input  logic         fetch_read_valid,
  output logic         fetch_read_ready,
  input  logic [63:0]  fetch_read_addr,
  input  logic [8:0]   fetch_read_len,
  input  logic [31:0]  fetch_read_info,

  // snapshot reads
  input  logic         snap_read_valid,
  output logic         snap_read_ready,
  input  logic [63:0]  snap_read_addr,
  input  logic [8:0]   snap_read_len,
  input  logic [31:0]  snap_read_info,
  input  logic         snap_read_kind,

  // descriptor stream
  input  logic         chain_valid,
  output logic         chain_ready,
  input  logic [63:0]  chain_addr,
  input  logic [31:0]  chain_len,
  input  logic         chain_first,
  input  logic         chain_last,
  input  logic [7:0]   chain_queue,
  input  logic [7:0]   chain_infl,
  input  logic [13:0]  chain_frame_bytes,
  input  logic [6:0]   chain_reads,

  // TAGRF rows and returned tags
  output logic         tagrf_write_valid,
  output logic [5:0]   tagrf_write_tag,
  output logic [63:0]  tagrf_write_data,
  input  logic         tag_free_valid,
  input  logic [5:0]   tag_free_tag,

  // reorder slots and packets
  output logic         slot_write_valid,
  output logic [3:0]   slot_write_beats,
  output logic [4:0]   slot_write_first_lane,
  output logic [4:0]   slot_write_last_lane,
  output logic         slot_write_sop,
  output logic         slot_write_eop,
  output logic         packet_alloc_valid,
  output logic [5:0]   packet_alloc_id,
  output logic [6:0]   packet_alloc_reads,
  input  logic         slot_released,
  input  logic [2:0]   beats_released,
  input  logic         packet_released,

  // packet metadata
  output logic         meta0_write_valid,
  output logic [5:0]   meta0_write_addr,
  output logic [63:0]  meta0_write_data,

  input  logic         freeze,
  output logic         idle
);

  localparam int SLOTS = 128;
  localparam int ROB_BEATS = 1024;
  localparam int PACKETS = 64;
  localparam int MAX_CHAIN_BYTES = 9228;
  localparam int HEADER_BYTES = 12;

  typedef struct packed {
    logic [8:0]  len;
    logic [3:0]  beats;
    logic [4:0]  last_lane;
    logic        final_read;
    logic [13:0] rest;
  } read_t;

  // Split off the next read of a buffer
  // A read takes min(remaining, 256 - lane) bytes, so it ends the buffer or a 32-byte beat.
  function automatic read_t split_read(input logic [4:0] lane, input logic [13:0] remaining);
    logic [8:0] room;
    logic [7:0] last_byte;
    read_t      next;
    room = 9'd256 - {4'd0, lane};
    next.final_read = remaining <= {5'd0, room};
    next.len = next.final_read ? remaining[8:0] : room;
    last_byte = 8'({4'd0, lane} + next.len - 9'd1);
    next.beats = {1'b0, last_byte[7:5]} + 4'd1;
    next.last_lane = last_byte[4:0];
    next.rest = remaining - {5'd0, next.len};
    return next;
  endfunction

  // Current buffer and read
  logic        buffer_valid;
  logic        buffer_last;
  logic [63:0] read_addr;
  logic [49:0] page_next;
  read_t       read;
  read_t       first_read;
  read_t       next_read;
  logic [63:0] next_addr;

  // Current chain
  logic        chain_begun;
  logic [5:0]  chain_packet;
  logic [6:0]  reads_left;
  logic        chain_parity;
  logic        sop_pending;

  // Ring positions and free space
  logic [5:0]  packet_tail;
  logic [6:0]  slot_tail;
  logic [9:0]  beat_tail;
  logic [6:0]  packets_free;
  logic [7:0]  slots_free;
  logic [10:0] beats_free;

  // Tag free list
  logic [TAGS-1:0] tags_free;
  logic [5:0]      tag_pick;
  logic            tag_ready;

  // Request registers
  logic        spare_valid;
  logic [63:0] spare_addr;
  logic [8:0]  spare_len;
  logic [5:0]  spare_tag;
  logic        port_room;
  logic        port_pop;

  // Issue decisions
  logic        chain_accept;
  logic        chain_begin;
  logic        beats_ready;
  logic        fetch_issue;
  logic        snap_issue;
  logic        packet_issue;
  logic        issue;
  logic [63:0] issue_addr;
  logic [8:0]  issue_len;
  logic [63:0] issue_row;
  logic        read_swap;
  logic        read_eop;

  // Pick the lowest free tag
  always_comb begin
    tag_pick = '0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (tags_free[tag]) begin
        tag_pick = 6'(tag);
      end
    end
  end

  assign tag_ready = |tags_free;

  // Arbitrate the request port: fetch, snapshot, packet data
  // The port takes a new request whenever its spare register is empty, which depends on
  // flops only and keeps dma_rd_req_ready out of the issue logic.
  assign port_room = !spare_valid;
  assign beats_ready = |beats_free[10:4] || beats_free[3:0] >= read.beats;

  assign fetch_read_ready = tag_ready && port_room;
  assign snap_read_ready = tag_ready && port_room && !fetch_read_valid;
  assign fetch_issue = fetch_read_valid && fetch_read_ready;
  assign snap_issue = snap_read_valid && snap_read_ready;
  assign packet_issue = buffer_valid && tag_ready && port_room && !fetch_read_valid &&
                        !snap_read_valid && slots_free != 8'd0 && beats_ready;
  assign issue = fetch_issue || snap_issue || packet_issue;

  assign read_swap = read_addr[0] ^ chain_parity;
  assign read_eop = reads_left == 7'd1;

  always_comb begin
    if (fetch_read_valid) begin
      issue_addr = fetch_read_addr;
      issue_len = fetch_read_len;
      issue_row = {30'd0, fetch_read_info, 2'd1};
    end else if (snap_read_valid) begin
      issue_addr = snap_read_addr;
      issue_len = snap_read_len;
      issue_row = {30'd0, snap_read_info, 1'b1, snap_read_kind};
    end else begin
      issue_addr = read_addr;
      issue_len = read.len;
      issue_row = {27'd0, sop_pending, read_swap, read.last_lane, read_addr[4:0],
                   chain_packet, slot_tail, beat_tail, 2'd0};
    end
  end

  // Hold the request in the port register or the spare
  assign port_pop = dma_rd_req_valid && dma_rd_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_rd_req_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      dma_rd_req_valid <= issue || spare_valid || (dma_rd_req_valid && !port_pop);
      spare_valid <= spare_valid ? !port_pop : issue && dma_rd_req_valid && !port_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (port_pop && spare_valid) begin
      dma_rd_req_addr <= spare_addr;
      dma_rd_req_len <= spare_len;
      dma_rd_req_tag <= spare_tag;
    end else if (issue && (!dma_rd_req_valid || port_pop)) begin
      dma_rd_req_addr <= issue_addr;
      dma_rd_req_len <= issue_len;
      dma_rd_req_tag <= tag_pick;
    end
    if (issue) begin
      spare_addr <= issue_addr;
      spare_len <= issue_len;
      spare_tag <= tag_pick;
    end
  end

  // Write the TAGRF row on the edge after the issue
  // The request leaves the port no earlier than that edge, so the row is in place before
  // the first beat can be looked up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tagrf_write_valid <= 1'b0;
    end else begin
      tagrf_write_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    tagrf_write_tag <= tag_pick;
    tagrf_write_data <= issue_row;
  end

  // Take and return tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_free <= '1;
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (tag_free_valid && tag_free_tag == 6'(tag)) begin
          tags_free[tag] <= 1'b1;
        end else if (issue && tag_pick == 6'(tag)) begin
          tags_free[tag] <= 1'b0;
        end
      end
    end
  end

  // Accept descriptors
  // A chain begins when a packet number is free. Its reads then wait for slots and beats
  // one at a time, which cannot deadlock because every earlier chain has issued all its
  // reads and one chain fits in the slot ring and the reorder buffer on its own.
  assign chain_ready = !buffer_valid && (!chain_first || (!freeze && packets_free != 7'd0));
  assign chain_accept = chain_valid && chain_ready;
  assign chain_begin = chain_accept && chain_first;

  assign first_read = split_read(chain_addr[4:0], chain_len[13:0]);
  assign next_read = split_read(5'd0, read.rest);

  // Step to the next 256 bytes
  // A buffer of at most MAX_CHAIN_BYTES crosses at most one 16 KB boundary, so the page
  // above bit 14 is incremented once on accept and the step itself is only six bits wide.
  assign next_addr = {&read_addr[13:8] ? page_next : read_addr[63:14],
                      read_addr[13:8] + 6'd1, read_addr[7:5], 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      chain_begun <= 1'b0;
    end else if (chain_accept) begin
      buffer_valid <= chain_len != 32'd0;
      chain_begun <= chain_len != 32'd0 || !chain_last;
    end else if (packet_issue && read.final_read) begin
      buffer_valid <= 1'b0;
      chain_begun <= !buffer_last;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_accept) begin
      buffer_last <= chain_last;
      read_addr <= chain_addr;
      page_next <= chain_addr[63:14] + 50'd1;
      read <= first_read;
    end else if (packet_issue) begin
      read_addr <= next_addr;
      read <= next_read;
    end
  end

  // Track the chain's reads
  always_ff @(posedge clk) begin
    if (chain_begin) begin
      chain_packet <= packet_tail;
      reads_left <= chain_reads;
      chain_parity <= 1'b0;
      sop_pending <= 1'b1;
    end else if (packet_issue) begin
      reads_left <= reads_left - 7'd1;
      chain_parity <= chain_parity ^ read.len[0];
      sop_pending <= 1'b0;
    end
  end

  // Allocate in ring order and count free space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_tail <= '0;
      slot_tail <= '0;
      beat_tail <= '0;
      packets_free <= 7'(PACKETS);
      slots_free <= 8'(SLOTS);
      beats_free <= 11'(ROB_BEATS);
    end else begin
      if (chain_begin) begin
        packet_tail <= packet_tail + 6'd1;
      end
      if (packet_issue) begin
        slot_tail <= slot_tail + 7'd1;
        beat_tail <= beat_tail + {6'd0, read.beats};
      end
      packets_free <= packets_free - {6'd0, chain_begin} + {6'd0, packet_released};
      slots_free <= slots_free - {7'd0, packet_issue} + {7'd0, slot_released};
      beats_free <= beats_free - (packet_issue ? {7'd0, read.beats} : 11'd0) +
                    {8'd0, beats_released};
    end
  end

  // Announce packets and slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_alloc_valid <= 1'b0;
      meta0_write_valid <= 1'b0;
      slot_write_valid <= 1'b0;
    end else begin
      packet_alloc_valid <= chain_begin;
      meta0_write_valid <= chain_begin;
      slot_write_valid <= packet_issue;
    end
  end

  always_ff @(posedge clk) begin
    packet_alloc_id <= packet_tail;
    packet_alloc_reads <= chain_reads;
    meta0_write_addr <= packet_tail;
    meta0_write_data <= {34'd0, chain_infl, chain_frame_bytes, chain_queue};
    slot_write_beats <= read.beats;
    slot_write_first_lane <= read_addr[4:0];
    slot_write_last_lane <= read.last_lane;
    slot_write_sop <= sop_pending;
    slot_write_eop <= read_eop;
  end

  assign idle = !chain_begun && !dma_rd_req_valid;

  // Check the descriptor stream
  // A chain of at most MAX_CHAIN_BYTES in 16 descriptors needs at most 54 reads and
  // 319 beats, so it fits in the slot ring and the reorder buffer by itself.
  always_ff @(posedge clk) begin
    if (rst_n && chain_begin) begin
      assert (32'(chain_frame_bytes) <= MAX_CHAIN_BYTES - HEADER_BYTES);
      assert (chain_reads != 7'd0 && 32'(chain_reads) <= SLOTS);
      assert (chain_len >= 32'(HEADER_BYTES));
      assert (!chain_begun);
    end
    if (rst_n && chain_accept) begin
      assert (chain_len <= 32'(MAX_CHAIN_BYTES));
      assert (chain_first || chain_begun);
    end
    if (rst_n && packet_issue) begin
      assert (reads_left != 7'd0);
    end
    if (rst_n && packet_issue && read.final_read && buffer_last) begin
      assert (read_eop);
    end
    if (rst_n && tag_free_valid) begin
      assert (32'(tag_free_tag) < TAGS && !tags_free[tag_free_tag]);
    end
  end

endmodule
