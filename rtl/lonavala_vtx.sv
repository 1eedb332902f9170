// Lonavala-VTX transmit engine
module lonavala_vtx #(
  parameter int TAGS = 64
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic         dma_rd_req_valid,
  input  logic         dma_rd_req_ready,
  output logic [63:0]  dma_rd_req_addr,
  output logic [8:0]   dma_rd_req_len,
  output logic [5:0]   dma_rd_req_tag,

  input  logic         dma_rd_cpl_valid,
  output logic         dma_rd_cpl_ready,
  input  logic [5:0]   dma_rd_cpl_tag,
  input  logic         dma_rd_cpl_last,
  input  logic [255:0] dma_rd_cpl_data,

  output logic         dma_wr_valid,
  input  logic         dma_wr_ready,
  output logic [63:0]  dma_wr_addr,
  output logic [255:0] dma_wr_data,
  output logic [31:0]  dma_wr_be,

  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [255:0] tx_tdata,
  output logic [31:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic [7:0]   tx_tuser,

  input  logic         doorbell_valid,
  output logic         doorbell_ready,
  input  logic [7:0]   doorbell_queue,
  input  logic [15:0]  doorbell_avail_idx,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic rst_n;
  logic ring_rst_sync_n;
  logic core_reset_ring_n;

  vtx_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n)
  );

  vtx_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_rst_sync_n)
  );

  // Core reset as a ring-domain level for the ring node
  vtx_reset_sync u_core_reset_ring_sync (
    .clk         (ring_clk),
    .rst_async_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_ring_n)
  );

  // Hold every handshake low while its domain is in reset
  logic dma_rd_req_valid_q;
  logic dma_rd_cpl_ready_q;
  logic dma_wr_valid_q;
  logic tx_tvalid_q;
  logic doorbell_ready_q;
  logic ring_out_valid_q;

  assign dma_rd_req_valid = dma_rd_req_valid_q & rst_n;
  assign dma_rd_cpl_ready = dma_rd_cpl_ready_q & rst_n;
  assign dma_wr_valid = dma_wr_valid_q & rst_n;
  assign tx_tvalid = tx_tvalid_q & rst_n;
  assign doorbell_ready = doorbell_ready_q & rst_n;
  assign ring_out_valid = ring_out_valid_q & ring_rst_sync_n;

  // Chains are stitched in the layout
  assign scan_out = 16'h0000;

  // Context
  logic [255:0] pending;
  logic         init_done;

  logic        doorbell_update_valid;
  logic        doorbell_update_ready;
  logic [7:0]  doorbell_update_queue;
  logic [15:0] doorbell_update_avail;

  logic        refresh_update_valid;
  logic        refresh_update_ready;
  logic [7:0]  refresh_update_queue;
  logic [15:0] refresh_update_avail;

  logic        fetch_claim_valid;
  logic        fetch_claim_ready;
  logic [7:0]  fetch_claim_queue;
  logic [4:0]  fetch_claim_max;
  logic        fetch_grant_valid;
  logic [4:0]  fetch_grant_count;
  logic [15:0] fetch_grant_next_avail;
  logic [15:0] fetch_grant_size;
  logic [63:0] fetch_grant_desc_addr;
  logic [63:0] fetch_grant_avail_addr;

  logic        used_update_valid;
  logic        used_update_ready;
  logic [7:0]  used_update_queue;
  logic [4:0]  used_update_count;
  logic        used_grant_valid;
  logic [15:0] used_grant_used_idx;
  logic [15:0] used_grant_size;
  logic [63:0] used_grant_used_addr;

  logic         ring_access_valid;
  logic         ring_access_ready;
  logic         ring_access_write;
  logic         ring_access_select;
  logic [7:0]   ring_access_queue;
  logic [127:0] ring_access_wdata;
  logic         ring_access_rsp_valid;
  logic [127:0] ring_access_rsp_rdata;

  logic         snap_access_valid;
  logic         snap_access_ready;
  logic         snap_access_write;
  logic         snap_access_select;
  logic [7:0]   snap_access_queue;
  logic [127:0] snap_access_wdata;
  logic         snap_access_rsp_valid;
  logic [127:0] snap_access_rsp_rdata;

  vtx_context u_context (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .pending                (pending),
    .init_done              (init_done),
    .doorbell_update_valid  (doorbell_update_valid),
    .doorbell_update_ready  (doorbell_update_ready),
    .doorbell_update_queue  (doorbell_update_queue),
    .doorbell_update_avail  (doorbell_update_avail),
    .refresh_update_valid   (refresh_update_valid),
    .refresh_update_ready   (refresh_update_ready),
    .refresh_update_queue   (refresh_update_queue),
    .refresh_update_avail   (refresh_update_avail),
    .fetch_claim_valid      (fetch_claim_valid),
    .fetch_claim_ready      (fetch_claim_ready),
    .fetch_claim_queue      (fetch_claim_queue),
    .fetch_claim_max        (fetch_claim_max),
    .fetch_grant_valid      (fetch_grant_valid),
    .fetch_grant_count      (fetch_grant_count),
    .fetch_grant_next_avail (fetch_grant_next_avail),
    .fetch_grant_size       (fetch_grant_size),
    .fetch_grant_desc_addr  (fetch_grant_desc_addr),
    .fetch_grant_avail_addr (fetch_grant_avail_addr),
    .used_update_valid      (used_update_valid),
    .used_update_ready      (used_update_ready),
    .used_update_queue      (used_update_queue),
    .used_update_count      (used_update_count),
    .used_grant_valid       (used_grant_valid),
    .used_grant_used_idx    (used_grant_used_idx),
    .used_grant_size        (used_grant_size),
    .used_grant_used_addr   (used_grant_used_addr),
    .ring_access_valid      (ring_access_valid),
    .ring_access_ready      (ring_access_ready),
    .ring_access_write      (ring_access_write),
    .ring_access_select     (ring_access_select),
    .ring_access_queue      (ring_access_queue),
    .ring_access_wdata      (ring_access_wdata),
    .ring_access_rsp_valid  (ring_access_rsp_valid),
    .ring_access_rsp_rdata  (ring_access_rsp_rdata),
    .snap_access_valid      (snap_access_valid),
    .snap_access_ready      (snap_access_ready),
    .snap_access_write      (snap_access_write),
    .snap_access_select     (snap_access_select),
    .snap_access_queue      (snap_access_queue),
    .snap_access_wdata      (snap_access_wdata),
    .snap_access_rsp_valid  (snap_access_rsp_valid),
    .snap_access_rsp_rdata  (snap_access_rsp_rdata)
  );

  // Doorbell intake
  logic doorbell_discard;
  logic doorbell_empty;

  vtx_doorbell u_doorbell (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .doorbell_valid     (doorbell_valid),
    .doorbell_ready     (doorbell_ready_q),
    .doorbell_queue     (doorbell_queue),
    .doorbell_avail_idx (doorbell_avail_idx),
    .update_valid       (doorbell_update_valid),
    .update_ready       (doorbell_update_ready),
    .update_queue       (doorbell_update_queue),
    .update_avail       (doorbell_update_avail),
    .init_done          (init_done),
    .discard            (doorbell_discard),
    .empty              (doorbell_empty)
  );

  // Scheduler
  logic       sched_enable;
  logic       sched_grant_valid;
  logic       sched_grant_ready;
  logic [7:0] sched_grant_queue;

  vtx_scheduler u_scheduler (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .pending     (pending),
    .enable      (sched_enable),
    .grant_valid (sched_grant_valid),
    .grant_ready (sched_grant_ready),
    .grant_queue (sched_grant_queue)
  );

  // Descriptor fetch
  logic        fetch_read_valid;
  logic        fetch_read_ready;
  logic [63:0] fetch_read_addr;
  logic [8:0]  fetch_read_len;
  logic [31:0] fetch_read_info;

  logic         fetch_beat_valid;
  logic [255:0] fetch_beat_data;
  logic [31:0]  fetch_beat_info;
  logic [3:0]   fetch_beat_index;
  logic         fetch_beat_last;
  logic         fetch_hold;

  logic        chain_valid;
  logic        chain_ready;
  logic [63:0] chain_addr;
  logic [31:0] chain_len;
  logic        chain_first;
  logic        chain_last;
  logic [7:0]  chain_queue;
  logic [7:0]  chain_infl;
  logic [13:0] chain_frame_bytes;
  logic [6:0]  chain_reads;

  logic        infl_read_valid;
  logic        infl_read_ready;
  logic [7:0]  infl_read_index;
  logic        infl_read_rsp_valid;
  logic [63:0] infl_read_rsp_entry;

  logic        infl_snap_valid;
  logic        infl_snap_ready;
  logic [7:0]  infl_snap_index;
  logic        infl_snap_rsp_valid;
  logic [63:0] infl_snap_rsp_entry;

  logic       infl_retire;
  logic [8:0] infl_head;
  logic [8:0] infl_begin;
  logic [8:0] infl_tail;

  logic        replay_valid;
  logic        replay_ready;
  logic [7:0]  replay_queue;
  logic [15:0] replay_head;

  logic        freeze;
  logic        fetch_idle;
  logic [15:0] error_count;

  vtx_descriptor_fetch u_fetch (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .sched_grant_valid   (sched_grant_valid),
    .sched_grant_ready   (sched_grant_ready),
    .sched_grant_queue   (sched_grant_queue),
    .claim_valid         (fetch_claim_valid),
    .claim_ready         (fetch_claim_ready),
    .claim_queue         (fetch_claim_queue),
    .claim_max           (fetch_claim_max),
    .grant_valid         (fetch_grant_valid),
    .grant_count         (fetch_grant_count),
    .grant_next_avail    (fetch_grant_next_avail),
    .grant_size          (fetch_grant_size),
    .grant_desc_addr     (fetch_grant_desc_addr),
    .grant_avail_addr    (fetch_grant_avail_addr),
    .read_valid          (fetch_read_valid),
    .read_ready          (fetch_read_ready),
    .read_addr           (fetch_read_addr),
    .read_len            (fetch_read_len),
    .read_info           (fetch_read_info),
    .beat_valid          (fetch_beat_valid),
    .beat_data           (fetch_beat_data),
    .beat_info           (fetch_beat_info),
    .beat_index          (fetch_beat_index),
    .beat_last           (fetch_beat_last),
    .hold                (fetch_hold),
    .chain_valid         (chain_valid),
    .chain_ready         (chain_ready),
    .chain_addr          (chain_addr),
    .chain_len           (chain_len),
    .chain_first         (chain_first),
    .chain_last          (chain_last),
    .chain_queue         (chain_queue),
    .chain_infl          (chain_infl),
    .chain_frame_bytes   (chain_frame_bytes),
    .chain_reads         (chain_reads),
    .infl_read_valid     (infl_read_valid),
    .infl_read_ready     (infl_read_ready),
    .infl_read_index     (infl_read_index),
    .infl_read_rsp_valid (infl_read_rsp_valid),
    .infl_read_rsp_entry (infl_read_rsp_entry),
    .infl_snap_valid     (infl_snap_valid),
    .infl_snap_ready     (infl_snap_ready),
    .infl_snap_index     (infl_snap_index),
    .infl_snap_rsp_valid (infl_snap_rsp_valid),
    .infl_snap_rsp_entry (infl_snap_rsp_entry),
    .infl_retire         (infl_retire),
    .infl_head           (infl_head),
    .infl_begin          (infl_begin),
    .infl_tail           (infl_tail),
    .replay_valid        (replay_valid),
    .replay_ready        (replay_ready),
    .replay_queue        (replay_queue),
    .replay_head         (replay_head),
    .freeze              (freeze),
    .idle                (fetch_idle),
    .error_count         (error_count)
  );

  // Gather
  logic        snap_read_valid;
  logic        snap_read_ready;
  logic [63:0] snap_read_addr;
  logic [8:0]  snap_read_len;
  logic [31:0] snap_read_info;
  logic        snap_read_kind;

  logic        tagrf_write_valid;
  logic [5:0]  tagrf_write_tag;
  logic [63:0] tagrf_write_data;
  logic        tag_free_valid;
  logic [5:0]  tag_free_tag;

  logic       slot_write_valid;
  logic [3:0] slot_write_beats;
  logic [4:0] slot_write_first_lane;
  logic [4:0] slot_write_last_lane;
  logic       slot_write_sop;
  logic       slot_write_eop;
  logic       packet_alloc_valid;
  logic [5:0] packet_alloc_id;
  logic [6:0] packet_alloc_reads;
  logic       slot_released;
  logic [2:0] beats_released;
  logic       packet_released;

  logic        meta0_write_valid;
  logic [5:0]  meta0_write_addr;
  logic [63:0] meta0_write_data;

  logic gather_idle;

  vtx_gather #(
    .TAGS (TAGS)
  ) u_gather (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .dma_rd_req_valid      (dma_rd_req_valid_q),
    .dma_rd_req_ready      (dma_rd_req_ready),
    .dma_rd_req_addr       (dma_rd_req_addr),
    .dma_rd_req_len        (dma_rd_req_len),
    .dma_rd_req_tag        (dma_rd_req_tag),
    .fetch_read_valid      (fetch_read_valid),
    .fetch_read_ready      (fetch_read_ready),
    .fetch_read_addr       (fetch_read_addr),
    .fetch_read_len        (fetch_read_len),
    .fetch_read_info       (fetch_read_info),
    .snap_read_valid       (snap_read_valid),
    .snap_read_ready       (snap_read_ready),
    .snap_read_addr        (snap_read_addr),
    .snap_read_len         (snap_read_len),
    .snap_read_info        (snap_read_info),
    .snap_read_kind        (snap_read_kind),
    .chain_valid           (chain_valid),
    .chain_ready           (chain_ready),
    .chain_addr            (chain_addr),
    .chain_len             (chain_len),
    .chain_first           (chain_first),
    .chain_last            (chain_last),
    .chain_queue           (chain_queue),
    .chain_infl            (chain_infl),
    .chain_frame_bytes     (chain_frame_bytes),
    .chain_reads           (chain_reads),
    .tagrf_write_valid     (tagrf_write_valid),
    .tagrf_write_tag       (tagrf_write_tag),
    .tagrf_write_data      (tagrf_write_data),
    .tag_free_valid        (tag_free_valid),
    .tag_free_tag          (tag_free_tag),
    .slot_write_valid      (slot_write_valid),
    .slot_write_beats      (slot_write_beats),
    .slot_write_first_lane (slot_write_first_lane),
    .slot_write_last_lane  (slot_write_last_lane),
    .slot_write_sop        (slot_write_sop),
    .slot_write_eop        (slot_write_eop),
    .packet_alloc_valid    (packet_alloc_valid),
    .packet_alloc_id       (packet_alloc_id),
    .packet_alloc_reads    (packet_alloc_reads),
    .slot_released         (slot_released),
    .beats_released        (beats_released),
    .packet_released       (packet_released),
    .meta0_write_valid     (meta0_write_valid),
    .meta0_write_addr      (meta0_write_addr),
    .meta0_write_data      (meta0_write_data),
    .freeze                (freeze),
    .idle                  (gather_idle)
  );

  // Completion intake
  logic         rob_write_valid;
  logic [9:0]   rob_write_beat;
  logic [255:0] rob_write_data;
  logic [6:0]   rob_write_slot;
  logic [5:0]   rob_write_packet;
  logic         rob_write_read_last;
  logic         rob_hold;

  logic         snap_beat_valid;
  logic [255:0] snap_beat_data;
  logic [31:0]  snap_beat_info;
  logic [3:0]   snap_beat_index;
  logic         snap_beat_last;
  logic         snap_beat_kind;
  logic         snap_hold;

  logic        partial_valid;
  logic [5:0]  partial_packet;
  logic [15:0] partial_sum;
  logic        header_valid;
  logic [5:0]  header_packet;
  logic        header_needs_csum;

  logic        meta1_write_valid;
  logic [5:0]  meta1_write_addr;
  logic [63:0] meta1_write_data;
  logic [63:0] meta1_write_mask;

  vtx_completion #(
    .TAGS (TAGS)
  ) u_completion (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .dma_rd_cpl_valid    (dma_rd_cpl_valid),
    .dma_rd_cpl_ready    (dma_rd_cpl_ready_q),
    .dma_rd_cpl_tag      (dma_rd_cpl_tag),
    .dma_rd_cpl_last     (dma_rd_cpl_last),
    .dma_rd_cpl_data     (dma_rd_cpl_data),
    .tagrf_write_valid   (tagrf_write_valid),
    .tagrf_write_tag     (tagrf_write_tag),
    .tagrf_write_data    (tagrf_write_data),
    .tag_free_valid      (tag_free_valid),
    .tag_free_tag        (tag_free_tag),
    .rob_write_valid     (rob_write_valid),
    .rob_write_beat      (rob_write_beat),
    .rob_write_data      (rob_write_data),
    .rob_write_slot      (rob_write_slot),
    .rob_write_packet    (rob_write_packet),
    .rob_write_read_last (rob_write_read_last),
    .rob_hold            (rob_hold),
    .fetch_beat_valid    (fetch_beat_valid),
    .fetch_beat_data     (fetch_beat_data),
    .fetch_beat_info     (fetch_beat_info),
    .fetch_beat_index    (fetch_beat_index),
    .fetch_beat_last     (fetch_beat_last),
    .fetch_hold          (fetch_hold),
    .snap_beat_valid     (snap_beat_valid),
    .snap_beat_data      (snap_beat_data),
    .snap_beat_info      (snap_beat_info),
    .snap_beat_index     (snap_beat_index),
    .snap_beat_last      (snap_beat_last),
    .snap_beat_kind      (snap_beat_kind),
    .snap_hold           (snap_hold),
    .partial_valid       (partial_valid),
    .partial_packet      (partial_packet),
    .partial_sum         (partial_sum),
    .header_valid        (header_valid),
    .header_packet       (header_packet),
    .header_needs_csum   (header_needs_csum),
    .meta1_write_valid   (meta1_write_valid),
    .meta1_write_addr    (meta1_write_addr),
    .meta1_write_data    (meta1_write_data),
    .meta1_write_mask    (meta1_write_mask)
  );

  // Reorder buffer and head release
  logic         asm_ready;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [4:0]   beat_first_lane;
  logic [4:0]   beat_last_lane;
  logic         beat_sop;
  logic         beat_eop;
  logic         beat_header;
  logic [5:0]   beat_packet;
  logic         beat_needs_csum;
  logic [5:0]   start_packet;
  logic         start_permit;
  logic         reorder_idle;

  vtx_reorder u_reorder (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .rob_write_valid       (rob_write_valid),
    .rob_write_beat        (rob_write_beat),
    .rob_write_data        (rob_write_data),
    .rob_write_slot        (rob_write_slot),
    .rob_write_packet      (rob_write_packet),
    .rob_write_read_last   (rob_write_read_last),
    .rob_hold              (rob_hold),
    .slot_write_valid      (slot_write_valid),
    .slot_write_beats      (slot_write_beats),
    .slot_write_first_lane (slot_write_first_lane),
    .slot_write_last_lane  (slot_write_last_lane),
    .slot_write_sop        (slot_write_sop),
    .slot_write_eop        (slot_write_eop),
    .packet_alloc_valid    (packet_alloc_valid),
    .packet_alloc_id       (packet_alloc_id),
    .packet_alloc_reads    (packet_alloc_reads),
    .header_valid          (header_valid),
    .header_packet         (header_packet),
    .header_needs_csum     (header_needs_csum),
    .slot_released         (slot_released),
    .beats_released        (beats_released),
    .packet_released       (packet_released),
    .start_packet          (start_packet),
    .start_permit          (start_permit),
    .asm_ready             (asm_ready),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_first_lane       (beat_first_lane),
    .beat_last_lane        (beat_last_lane),
    .beat_sop              (beat_sop),
    .beat_eop              (beat_eop),
    .beat_header           (beat_header),
    .beat_packet           (beat_packet),
    .beat_needs_csum       (beat_needs_csum),
    .idle                  (reorder_idle)
  );

  // Packet checksums
  logic [15:0] total_sum;

  vtx_checksum u_checksum (
    .clk                (core_clk),
    .packet_alloc_valid (packet_alloc_valid),
    .packet_alloc_id    (packet_alloc_id),
    .partial_valid      (partial_valid),
    .partial_packet     (partial_packet),
    .partial_sum        (partial_sum),
    .total_packet       (start_packet),
    .total_sum          (total_sum)
  );

  // Frame assembly and stream output
  logic packet_sent;
  logic assembler_idle;

  vtx_assembler u_assembler (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tx_tvalid         (tx_tvalid_q),
    .tx_tready         (tx_tready),
    .tx_tdata          (tx_tdata),
    .tx_tkeep          (tx_tkeep),
    .tx_tlast          (tx_tlast),
    .tx_tuser          (tx_tuser),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_first_lane   (beat_first_lane),
    .beat_last_lane    (beat_last_lane),
    .beat_sop          (beat_sop),
    .beat_eop          (beat_eop),
    .beat_header       (beat_header),
    .beat_packet       (beat_packet),
    .beat_needs_csum   (beat_needs_csum),
    .asm_ready         (asm_ready),
    .start_packet      (start_packet),
    .start_permit      (start_permit),
    .total_sum         (total_sum),
    .meta0_write_valid (meta0_write_valid),
    .meta0_write_addr  (meta0_write_addr),
    .meta0_write_data  (meta0_write_data),
    .meta1_write_valid (meta1_write_valid),
    .meta1_write_addr  (meta1_write_addr),
    .meta1_write_data  (meta1_write_data),
    .meta1_write_mask  (meta1_write_mask),
    .packet_sent       (packet_sent),
    .idle              (assembler_idle)
  );

  // Used ring writer and DMA write port
  logic         snap_write_valid;
  logic         snap_write_ready;
  logic [63:0]  snap_write_addr;
  logic [255:0] snap_write_data;
  logic         used_idle;

  vtx_used_writer u_used_writer (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .dma_wr_valid         (dma_wr_valid_q),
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
    .idle                 (used_idle)
  );

  // Freeze, image and restore
  logic        control_freeze;
  logic        control_restore;
  logic [63:0] image_addr;
  logic        frozen;
  logic        restore_done;

  vtx_snapshot u_snapshot (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .control_freeze        (control_freeze),
    .control_restore       (control_restore),
    .image_addr            (image_addr),
    .discard               (doorbell_discard),
    .freeze                (freeze),
    .sched_enable          (sched_enable),
    .frozen                (frozen),
    .restore_done          (restore_done),
    .fetch_idle            (fetch_idle),
    .gather_idle           (gather_idle),
    .reorder_idle          (reorder_idle),
    .assembler_idle        (assembler_idle),
    .used_idle             (used_idle),
    .doorbell_empty        (doorbell_empty),
    .snap_access_valid     (snap_access_valid),
    .snap_access_ready     (snap_access_ready),
    .snap_access_write     (snap_access_write),
    .snap_access_select    (snap_access_select),
    .snap_access_queue     (snap_access_queue),
    .snap_access_wdata     (snap_access_wdata),
    .snap_access_rsp_valid (snap_access_rsp_valid),
    .snap_access_rsp_rdata (snap_access_rsp_rdata),
    .infl_snap_valid       (infl_snap_valid),
    .infl_snap_ready       (infl_snap_ready),
    .infl_snap_index       (infl_snap_index),
    .infl_snap_rsp_valid   (infl_snap_rsp_valid),
    .infl_snap_rsp_entry   (infl_snap_rsp_entry),
    .infl_begin            (infl_begin),
    .infl_tail             (infl_tail),
    .replay_valid          (replay_valid),
    .replay_ready          (replay_ready),
    .replay_queue          (replay_queue),
    .replay_head           (replay_head),
    .snap_read_valid       (snap_read_valid),
    .snap_read_ready       (snap_read_ready),
    .snap_read_addr        (snap_read_addr),
    .snap_read_len         (snap_read_len),
    .snap_read_info        (snap_read_info),
    .snap_read_kind        (snap_read_kind),
    .snap_beat_valid       (snap_beat_valid),
    .snap_beat_data        (snap_beat_data),
    .snap_beat_info        (snap_beat_info),
    .snap_beat_index       (snap_beat_index),
    .snap_beat_last        (snap_beat_last),
    .snap_beat_kind        (snap_beat_kind),
    .snap_hold             (snap_hold),
    .refresh_update_valid  (refresh_update_valid),
    .refresh_update_ready  (refresh_update_ready),
    .refresh_update_queue  (refresh_update_queue),
    .refresh_update_avail  (refresh_update_avail),
    .snap_write_valid      (snap_write_valid),
    .snap_write_ready      (snap_write_ready),
    .snap_write_addr       (snap_write_addr),
    .snap_write_data       (snap_write_data)
  );

  // Ring to core handshakes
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

  // Register access, core side
  vtx_register_access u_register_access (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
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

  // Register ring node
  vtx_ring_node u_ring_node (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_sync_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid_q),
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

endmodule
