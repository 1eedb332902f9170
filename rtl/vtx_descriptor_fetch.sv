// Descriptor fetch
module vtx_descriptor_fetch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sched_grant_valid,
  output logic         sched_grant_ready,
  input  logic [7:0]   sched_grant_queue,

  output logic         claim_valid,
  input  logic         claim_ready,
  output logic [7:0]   claim_queue,
  output logic [4:0]   claim_max,
  input  logic         grant_valid,
  input  logic [4:0]   grant_count,
  input  logic [15:0]  grant_next_avail,
  input  logic [15:0]  grant_size,
  input  logic [63:0]  grant_desc_addr,
  input  logic [63:0]  grant_avail_addr,

  output logic         read_valid,
  input  logic         read_ready,
  output logic [63:0]  read_addr,
  output logic [8:0]   read_len,
  output logic [31:0]  read_info,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  // Only the low six bits of the info word are used by this unit.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  beat_info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   beat_index,
  input  logic         beat_last,
  output logic         hold,

  output logic         chain_valid,
  input  logic         chain_ready,
  output logic [63:0]  chain_addr,
  output logic [31:0]  chain_len,
  output logic         chain_first,
  output logic         chain_last,
  output logic [7:0]   chain_queue,
  output logic [7:0]   chain_infl,
  output logic [13:0]  chain_frame_bytes,
  output logic [6:0]   chain_reads,

  input  logic         infl_read_valid,
  output logic         infl_read_ready,
  input  logic [7:0]   infl_read_index,
  output logic         infl_read_rsp_valid,
  output logic [63:0]  infl_read_rsp_entry,
  input  logic         infl_snap_valid,
  output logic         infl_snap_ready,
  input  logic [7:0]   infl_snap_index,
  output logic         infl_snap_rsp_valid,
  output logic [63:0]  infl_snap_rsp_entry,
  input  logic         infl_retire,
  output logic [8:0]   infl_head,
  output logic [8:0]   infl_begin,
  output logic [8:0]   infl_tail,

  input  logic         replay_valid,
  output logic         replay_ready,
  input  logic [7:0]   replay_queue,
  input  logic [15:0]  replay_head,

  input  logic         freeze,
  output logic         idle,
  output logic [15:0]  error_count
);

  localparam int BLOCKS = 16;
  localparam int BB = $clog2(BLOCKS);
  localparam int ENTRIES = 16;
  localparam int EB = $clog2(ENTRIES);
  localparam int LAND = 10;
  localparam int QUEUED = 2;
  localparam int OUTPUT_DEPTH = 2;

  // DCACHE rows 0 to 191 form the descriptor ring. Rows 192 to 255 hold
  // the claimed blocks, four rows each: the grant (meta row), then up to
  // three rows of avail entries, starting with the first row that holds
  // one. A replay keeps its head in the last lane of the meta row.
  localparam int DESC_ROWS = 192;
  localparam logic [1:0] AREA_TOP = 2'b11;

  localparam logic [14:0] CHAIN_BYTES_MAX = 15'd9228;

  typedef enum logic [2:0] {
    WALK_START,
    WALK_BEGIN,
    WALK_READ,
    WALK_CAPTURE,
    WALK_EVAL,
    WALK_SLOW,
    WALK_PARK
  } walk_state_t;

  // Add within the descriptor ring
  function automatic logic [7:0] row_add(input logic [7:0] row, input logic [4:0] count);
    logic [8:0] sum;
    sum = {1'b0, row} + {4'd0, count};
    if (sum >= 9'(DESC_ROWS)) begin
      sum = sum - 9'(DESC_ROWS);
    end
    return sum[7:0];
  endfunction

  // Distance within the descriptor ring
  function automatic logic [7:0] row_distance(input logic [7:0] to, input logic [7:0] from);
    logic [8:0] diff;
    diff = {1'b0, to} - {1'b0, from};
    if (diff[8]) begin
      diff = diff + 9'(DESC_ROWS);
    end
    return diff[7:0];
  endfunction

  // Entries of a read, never past the ring end and at most 256 - addr mod 32
  // bytes: 16, or 15 from an address at 16 mod 32
  function automatic logic [4:0] read_count(input logic [15:0] mask, input logic [15:0] index,
                                            input logic table_odd);
    logic [16:0] remain;
    logic [4:0]  limit;
    remain = {1'b0, mask} + 17'd1 - {1'b0, index};
    limit = (table_odd ^ index[0]) ? 5'd15 : 5'd16;
    return (remain[16:4] != 13'd0) ? limit : remain[4:0];
  endfunction

  // A read that its address alone cuts from 16 entries to 15
  function automatic logic read_cut(input logic [15:0] mask, input logic [15:0] index, input logic table_odd);
    logic [16:0] remain;
    remain = {1'b0, mask} + 17'd1 - {1'b0, index};
    return (table_odd ^ index[0]) && (remain >= 17'd16);
  endfunction

  // Claim and block state
  logic         running;
  logic         claim_busy;
  logic         claim_replay;
  logic [15:0]  claim_replay_head;
  logic         meta_pending;
  logic [63:0]  meta_desc;
  logic [15:0]  meta_mask;
  logic [4:0]   meta_count;
  logic [3:0]   meta_offset;
  logic         avail_pending;
  logic [47:0]  avail_high_q;
  logic [16:0]  avail_low_q;
  logic [BB-1:0] avail_block_q;
  logic [BB:0]  block_head;
  logic [BB:0]  block_tail;
  logic [BLOCKS-1:0] block_landed;
  logic [8:0]   infl_used;

  // Read requests
  logic [4:0]   space_count;
  logic [7:0]   row_alloc;
  logic [7:0]   row_free;

  // Descriptor read entries
  logic [15:0]  entry_base [ENTRIES];
  logic [4:0]   entry_count [ENTRIES];
  logic [7:0]   entry_row [ENTRIES];
  logic [15:0]  entry_chains [ENTRIES];
  logic [ENTRIES-1:0] entry_out;
  logic [ENTRIES-1:0] entry_landed;
  logic [ENTRIES-1:0] entry_discard;
  logic [ENTRIES-1:0] entry_reject;
  logic [EB:0]  entry_next;
  logic [EB:0]  entry_tail;
  logic [EB-1:0] entry_current;

  // Issuer
  logic [BB:0]  issue_block;
  logic [3:0]   issue_chain;
  logic         issue_meta_valid;
  logic         issue_meta_capture;
  logic [63:0]  issue_desc;
  logic [15:0]  issue_mask;
  logic [7:0]   issue_queue;
  logic [4:0]   issue_count;
  logic [2:0]   issue_lane;
  logic         issue_replay;
  logic         issue_past;
  logic         issue_row_valid;
  logic         issue_row_capture;
  logic [1:0]   issue_row_select;
  logic [127:0] issue_heads;
  logic         issue_have_head;
  logic [15:0]  issue_head;
  logic [4:0]   issue_head_count;
  logic         issue_reject;
  logic         issue_head_cut;
  logic         issue_cut;
  logic         issue_open;
  logic [15:0]  issue_prev;
  logic [15:0]  issue_end;
  logic [15:0]  issue_base;
  logic [EB-1:0] issue_entry;
  logic         parking;

  // Walk
  walk_state_t  walk_state;
  logic [3:0]   walk_chain;
  logic         walk_meta_valid;
  logic         walk_meta_capture;
  logic [15:0]  walk_mask;
  logic         walk_table_odd;
  logic [7:0]   walk_queue;
  logic [4:0]   walk_count;
  logic         current_valid;
  logic [3:0]   chain_offset;
  logic [3:0]   walk_offset;
  logic [7:0]   walk_row;
  logic [15:0]  walk_index_next;
  logic [15:0]  walk_end;
  logic [7:0]   walk_last_row;
  logic         look_found;
  logic [3:0]   look_offset;
  logic [15:0]  look_head;
  logic [7:0]   look_row;
  logic [4:0]   walk_desc_offset;
  logic [13:0]  walk_desc_len;
  logic         walk_desc_big;
  logic [2:0]   walk_desc_flags;
  logic [15:0]  walk_desc_next;
  logic [15:0]  chain_head_q;
  logic         chain_reject_q;
  logic [7:0]   chain_row_q;
  logic [4:0]   chain_count_q;
  logic [14:0]  chain_bytes_q;
  logic         chain_over_q;
  logic [6:0]   chain_reads_q;
  logic         slow_mode;
  logic         slow_request;
  logic [15:0]  slow_index;
  logic [7:0]   slow_row;
  logic [4:0]   slow_count;
  logic         rollback;
  logic [8:0]   park_tail;

  // Finish stage
  logic         finish_valid;
  logic [15:0]  finish_head;
  logic [7:0]   finish_queue;
  logic [7:0]   finish_row;
  logic [4:0]   finish_count;
  logic [14:0]  finish_bytes;
  logic         finish_over;
  logic [6:0]   finish_reads;
  logic         finish_bad;
  logic         finish_parked;
  logic         finish_bypass;

  // Chains queued for the stream, fetched back from INFL
  logic [7:0]   queued_row [QUEUED];
  logic [4:0]   queued_count [QUEUED];
  logic [7:0]   queued_queue [QUEUED];
  logic [13:0]  queued_frame [QUEUED];
  logic [6:0]   queued_reads [QUEUED];
  logic         queued_error [QUEUED];
  logic [1:0]   queued_read_ptr;
  logic [1:0]   queued_write_ptr;
  logic [3:0]   stream_pos;
  logic [8:0]   stream_next;
  logic         stream_fetch_stage;
  logic [7:0]   stream_infl;

  // Stream output queue
  logic [63:0]  output_addr [OUTPUT_DEPTH];
  logic [13:0]  output_len [OUTPUT_DEPTH];
  logic         output_first [OUTPUT_DEPTH];
  logic         output_last [OUTPUT_DEPTH];
  logic [7:0]   output_queue [OUTPUT_DEPTH];
  logic [7:0]   output_infl [OUTPUT_DEPTH];
  logic [13:0]  output_frame [OUTPUT_DEPTH];
  logic [6:0]   output_reads [OUTPUT_DEPTH];
  logic         output_read_ptr;
  logic         output_write_ptr;
  logic [1:0]   output_fill;
  logic         stream_pending;

  // Landing buffer
  logic [255:0] land_data [LAND];
  logic         land_kind [LAND];
  logic [BB-1:0] land_id [LAND];
  logic         land_odd [LAND];
  logic [3:0]   land_index [LAND];
  logic         land_last [LAND];
  logic [LAND-1:0] land_read_select;
  logic [LAND-1:0] land_write_select;
  logic [3:0]   land_fill;
  logic         drain_half;
  logic         drain_kind;
  logic [BB-1:0] drain_id;
  logic         drain_last;

  // INFL port
  logic         infl_read_stage;
  logic         infl_snap_stage;
  logic [63:0]  infl_rsp_q;
  logic [63:0]  infl_rdata;
  // Flag bits above INDIRECT and the spare meta bits are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] dcache_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // DCACHE port
  logic         drain_write;
  logic         drain_pop;
  logic         store_valid;
  logic [7:0]   store_row;
  logic [127:0] store_word;
  logic         walk_read_request;
  logic         walk_grant;
  logic         meta_write;
  logic         issue_read_request;
  logic         issue_read_grant;
  logic         stream_read_grant;

  // Shared control
  logic         park_begin;
  logic         park_done;
  logic         unpark;
  logic         walk_finish;
  logic         walk_block_last;
  logic         park_emit;
  logic         issue_go;
  logic         slow_go;
  logic         entry_create;
  logic [EB-1:0] new_slot;
  logic         bypass_take;
  logic         bypass_captured;
  logic         bypass_commit;

  // ---------------------------------------------------------------
  // Claim front end

  logic         front_free;
  logic         block_room;
  logic [8:0]   infl_free;
  logic         sched_take;
  logic         replay_take;
  logic         grant_take;
  logic         grant_alloc;
  logic [15:0]  grant_mask;
  logic [15:0]  grant_start;
  logic [BB-1:0] tail_slot;
  logic [127:0] meta_row;

  assign block_room = (block_tail - block_head) != (BB+1)'(BLOCKS);
  assign infl_free = 9'd256 - infl_used;
  assign front_free = running && !claim_busy && !avail_pending && !meta_pending && block_room
                    && (infl_used != 9'd256);
  assign replay_ready = front_free;
  // Claim whole blocks only: a claim cut short by INFL space costs an avail
  // read and a descriptor read of its own
  assign sched_grant_ready = front_free && !freeze && !replay_valid && (infl_free >= 9'd16);
  assign replay_take = replay_valid && replay_ready;
  assign sched_take = sched_grant_valid && sched_grant_ready;
  assign grant_take = grant_valid && claim_busy && !claim_valid;
  assign grant_alloc = grant_take && (claim_replay || (grant_count != 5'd0));
  assign grant_mask = grant_size - 16'd1;
  assign grant_start = grant_next_avail & grant_mask;
  assign tail_slot = block_tail[BB-1:0];

  // Issue claims
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      claim_busy <= 1'b0;
      claim_valid <= 1'b0;
      claim_replay <= 1'b0;
    end else begin
      running <= 1'b1;
      if (sched_take || replay_take) begin
        claim_busy <= 1'b1;
        claim_valid <= 1'b1;
        claim_replay <= replay_take;
      end else begin
        if (claim_valid && claim_ready) begin
          claim_valid <= 1'b0;
        end
        if (grant_take) begin
          claim_busy <= 1'b0;
        end
      end
    end
  end

  // Hold claim fields
  always_ff @(posedge clk) begin
    if (replay_take) begin
      claim_queue <= replay_queue;
      claim_max <= 5'd0;
      claim_replay_head <= replay_head;
    end else if (sched_take) begin
      claim_queue <= sched_grant_queue;
      claim_max <= 5'd16;
    end
  end

  // Count INFL entries reserved by claims
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      infl_used <= 9'd0;
    end else begin
      infl_used <= infl_used
                 + (grant_alloc ? (claim_replay ? 9'd1 : {4'd0, grant_count}) : 9'd0)
                 - {8'd0, infl_retire};
    end
  end

  // Hold the grant until its meta row is written and its avail read issued
  always_ff @(posedge clk) begin
    if (grant_alloc) begin
      meta_desc <= grant_desc_addr;
      meta_mask <= grant_mask;
      meta_count <= claim_replay ? 5'd1 : grant_count;
      meta_offset <= claim_replay ? 4'd7 : grant_avail_addr[4:1] + 4'd2 + grant_start[3:0];
      avail_high_q <= grant_avail_addr[63:16];
      avail_low_q <= {1'b0, grant_avail_addr[15:0]} + 17'd4 + {grant_start, 1'b0};
      avail_block_q <= tail_slot;
    end
  end

  assign meta_row = {claim_replay_head, 14'd0, claim_replay, meta_offset, meta_count,
                     claim_queue, meta_mask, meta_desc};

  logic         avail_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_pending <= 1'b0;
      avail_pending <= 1'b0;
      block_head <= '0;
      block_tail <= '0;
      block_landed <= '0;
    end else begin
      if (grant_alloc) begin
        meta_pending <= 1'b1;
        block_landed[tail_slot] <= claim_replay;
      end else if (meta_write) begin
        meta_pending <= 1'b0;
        block_tail <= block_tail + 1'b1;
      end
      if (grant_alloc && !claim_replay) begin
        avail_pending <= 1'b1;
      end else if (avail_go) begin
        avail_pending <= 1'b0;
      end
      if (drain_pop && !drain_kind && drain_last) begin
        block_landed[drain_id] <= 1'b1;
      end
      if (walk_finish && walk_block_last) begin
        block_head <= block_head + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Read request port: avail reads first, then slow reads, then the issuer

  logic         read_free;
  logic         read_issue;
  logic         issue_try;
  logic [15:0]  new_index;
  logic [63:0]  new_addr;
  logic         new_odd;
  logic [7:0]   new_row;
  logic [4:0]   new_count;
  logic         new_rows_ok;
  logic [EB:0]  entry_pending;
  logic         new_slot_ok;

  assign read_free = !read_valid || read_ready;
  assign avail_go = avail_pending && read_free && (space_count == 5'd0);

  // Share one adder between slow reads and the issuer. A slow read takes
  // the descriptor table address from the issuer, which a rollback places
  // on the walk's block.
  assign new_index = slow_request ? slow_index : issue_head;
  assign new_addr = issue_desc + {44'd0, new_index, 4'd0};
  assign new_odd = issue_desc[4] ^ new_index[0];
  assign new_row = slow_request ? slow_row : row_alloc;
  assign new_count = slow_request ? slow_count : issue_head_count;

  // Reserve DCACHE rows before the read is issued. Rows are freed in ring
  // order as the stream reads them, and one row is kept free to tell a full
  // ring from an empty one.
  assign new_rows_ok = ({1'b0, row_distance(new_row, row_free)} + {4'd0, new_count}) < 9'(DESC_ROWS);
  assign new_slot = entry_tail[EB-1:0];
  assign entry_pending = entry_tail - entry_next;
  assign new_slot_ok = (entry_pending < (EB+1)'(ENTRIES - 1)) && !entry_out[new_slot];

  assign slow_go = slow_request && !rollback && issue_meta_valid && new_rows_ok && new_slot_ok && read_free
                 && !avail_pending;
  assign issue_go = issue_try && !slow_request && new_rows_ok && new_slot_ok && read_free && !avail_pending
                  && (space_count == 5'd0);
  assign entry_create = slow_go || issue_go;
  assign read_issue = avail_go || slow_go || (issue_go && !issue_reject);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_issue) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  // Tag each read in its info word: bit 0 set for descriptors, bits [4:1]
  // the entry or block, bit 5 the position of the first entry in the beat
  always_ff @(posedge clk) begin
    if (avail_go) begin
      read_addr <= {avail_high_q + {47'd0, avail_low_q[16]}, avail_low_q[15:0]};
      read_len <= {3'd0, meta_count, 1'b0};
      read_info <= {26'd0, avail_low_q[4], avail_block_q, 1'b0};
    end else if (entry_create) begin
      read_addr <= new_addr;
      read_len <= {new_count, 4'd0};
      read_info <= {26'd0, new_odd, new_slot, 1'b1};
    end
  end

  // Space issued reads by their drain time: a row a descriptor, and at
  // most three rows for an avail read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_count <= 5'd0;
    end else if (avail_go) begin
      space_count <= 5'd3;
    end else if (issue_go && !issue_reject) begin
      space_count <= new_count;
    end else if (space_count != 5'd0) begin
      space_count <= space_count - 5'd1;
    end
  end

  // ---------------------------------------------------------------
  // Issuer: reads each block's meta row and avail rows, then opens a
  // descriptor read for every chain that no open read covers

  logic [BB-1:0] issue_slot;
  logic         issue_exists;
  logic [4:0]   issue_position;
  logic         issue_row_hit;
  logic         issue_need_meta;
  logic         issue_need_row;
  logic [7:0]   issue_read_row;
  logic         issue_load;
  logic [15:0]  issue_lane_head;
  logic         issue_outside;
  logic         issue_tail;
  logic         issue_extend;
  logic         issue_active;
  logic         issue_step;
  logic         issue_last_chain;
  logic         issue_reset;
  logic [3:0]   issue_bit;

  assign issue_slot = issue_block[BB-1:0];
  assign issue_exists = issue_block != block_tail;
  assign issue_position = {2'd0, issue_lane} + {1'b0, issue_chain};
  assign issue_row_hit = issue_row_valid && (issue_row_select == issue_position[4:3]);
  assign issue_need_meta = issue_exists && !issue_meta_valid && !issue_meta_capture;
  assign issue_need_row = issue_exists && issue_meta_valid && !issue_past && block_landed[issue_slot]
                        && !issue_have_head && !issue_row_hit && !issue_row_capture;
  assign issue_read_request = issue_need_meta || issue_need_row;
  assign issue_read_row = issue_need_meta ? {AREA_TOP, issue_slot, 2'd0}
                        : {AREA_TOP, issue_slot, issue_position[4:3] + {1'b0, !issue_replay}};
  assign issue_load = issue_exists && issue_meta_valid && !issue_past && !issue_have_head && issue_row_hit;
  assign issue_lane_head = issue_heads[16*issue_position[2:0] +: 16];
  assign issue_outside = (issue_lane_head & ~issue_mask) != 16'd0;
  assign issue_tail = issue_open && issue_cut && (issue_lane_head == issue_end);

  assign issue_extend = issue_open && (issue_head > issue_prev) && (issue_head < issue_end);
  assign issue_active = issue_have_head && !parking && !freeze && !slow_mode && !rollback;
  assign issue_try = issue_active && !issue_extend;
  assign park_emit = parking && issue_have_head && !finish_valid;
  assign issue_step = (issue_active && (issue_extend || issue_go)) || park_emit;
  assign issue_last_chain = ({1'b0, issue_chain} + 5'd1) == issue_count;
  assign issue_reset = rollback || park_begin || unpark;
  assign issue_bit = 4'(issue_head - issue_base);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_block <= '0;
      issue_chain <= 4'd0;
      issue_meta_valid <= 1'b0;
      issue_meta_capture <= 1'b0;
      issue_row_valid <= 1'b0;
      issue_row_capture <= 1'b0;
      issue_have_head <= 1'b0;
      issue_open <= 1'b0;
      issue_past <= 1'b0;
      parking <= 1'b0;
    end else if (issue_reset) begin
      issue_meta_valid <= 1'b0;
      issue_meta_capture <= 1'b0;
      issue_row_valid <= 1'b0;
      issue_row_capture <= 1'b0;
      issue_have_head <= 1'b0;
      issue_open <= 1'b0;
      parking <= park_begin;
      issue_block <= block_head;
      issue_past <= rollback && !park_begin && walk_block_last;
      if (park_begin || unpark) begin
        issue_chain <= walk_chain;
      end else begin
        issue_chain <= walk_chain + 4'd1;
      end
    end else if (issue_past && issue_meta_valid && !slow_mode) begin
      issue_block <= issue_block + 1'b1;
      issue_chain <= 4'd0;
      issue_meta_valid <= 1'b0;
      issue_row_valid <= 1'b0;
      issue_past <= 1'b0;
    end else begin
      issue_meta_capture <= issue_read_grant && issue_need_meta;
      issue_row_capture <= issue_read_grant && issue_need_row;
      if (issue_meta_capture) begin
        issue_meta_valid <= 1'b1;
      end
      if (issue_read_grant && issue_need_row) begin
        issue_row_valid <= 1'b0;
      end else if (issue_row_capture) begin
        issue_row_valid <= 1'b1;
      end
      if (issue_load) begin
        issue_have_head <= 1'b1;
      end
      if (issue_step) begin
        issue_have_head <= 1'b0;
        if (issue_last_chain) begin
          issue_block <= issue_block + 1'b1;
          issue_chain <= 4'd0;
          issue_meta_valid <= 1'b0;
          issue_row_valid <= 1'b0;
          issue_open <= 1'b0;
        end else begin
          issue_chain <= issue_chain + 4'd1;
          if (issue_go) begin
            issue_open <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_meta_capture) begin
      issue_desc <= dcache_rdata[63:0];
      issue_mask <= dcache_rdata[79:64];
      issue_queue <= dcache_rdata[87:80];
      issue_count <= dcache_rdata[92:88];
      issue_lane <= dcache_rdata[95:93];
      issue_replay <= dcache_rdata[97];
    end
    if (issue_read_grant && issue_need_row) begin
      issue_row_select <= issue_position[4:3];
    end
    if (issue_row_capture) begin
      issue_heads <= dcache_rdata;
    end
    // Give a head outside the table one DCACHE row and no read, so that
    // the walk rejects it in order with its id as posted. A head just past
    // a read cut to 15 entries reads only itself, so that the two reads
    // cover what one read of 16 would and a block costs one beat more.
    if (issue_load) begin
      issue_head <= issue_lane_head;
      issue_head_count <= (issue_outside || issue_tail) ? 5'd1
                        : read_count(issue_mask, issue_lane_head, issue_desc[4]);
      issue_head_cut <= !issue_outside && !issue_tail && read_cut(issue_mask, issue_lane_head, issue_desc[4]);
      issue_reject <= issue_outside;
    end
    if (issue_step) begin
      issue_prev <= issue_head;
    end
    if (issue_go) begin
      issue_cut <= issue_head_cut;
      issue_end <= issue_head + {11'd0, issue_head_count};
      issue_base <= issue_head;
      issue_entry <= new_slot;
    end
  end

  // ---------------------------------------------------------------
  // Landing buffer

  logic         drain_has;
  logic [EB-1:0] drain_entry;
  logic         drain_odd;
  logic [3:0]   drain_index;
  logic [4:0]   drain_pos0;
  logic [4:0]   drain_pos1;
  logic [4:0]   drain_rel0;
  logic [4:0]   drain_rel1;
  logic         drain_valid0;
  logic         drain_valid1;
  logic         drain_select;
  logic [4:0]   drain_rel;
  logic         drain_drop;
  logic [7:0]   drain_row;
  logic [127:0] drain_word;

  // Read the oldest beat through an AND-OR selector on the one-hot pointer
  always_comb begin
    drain_kind = 1'b0;
    drain_id = '0;
    drain_odd = 1'b0;
    drain_index = 4'd0;
    drain_last = 1'b0;
    for (int i = 0; i < LAND; i++) begin
      drain_kind = drain_kind | (land_read_select[i] & land_kind[i]);
      drain_id = drain_id | ({BB{land_read_select[i]}} & land_id[i]);
      drain_odd = drain_odd | (land_read_select[i] & land_odd[i]);
      drain_index = drain_index | ({4{land_read_select[i]}} & land_index[i]);
      drain_last = drain_last | (land_read_select[i] & land_last[i]);
    end
  end

  always_comb begin
    drain_word = '0;
    for (int i = 0; i < LAND; i++) begin
      drain_word = drain_word
                 | ({128{land_read_select[i] & !drain_select}} & land_data[i][127:0])
                 | ({128{land_read_select[i] & drain_select}} & land_data[i][255:128]);
    end
  end

  assign drain_has = land_fill != 4'd0;
  assign drain_entry = drain_id[EB-1:0];
  assign drain_pos0 = {drain_index, 1'b0};
  assign drain_pos1 = {drain_index, 1'b1};
  assign drain_rel0 = drain_pos0 - {4'd0, drain_odd};
  assign drain_rel1 = drain_pos1 - {4'd0, drain_odd};

  // Descriptor halves lie inside the read; avail halves are the three rows
  // from the first one that holds an entry
  assign drain_valid0 = drain_kind ? ((drain_pos0 >= {4'd0, drain_odd}) && (drain_rel0 < entry_count[drain_entry]))
                                   : ((drain_pos0 >= {4'd0, drain_odd}) && (drain_rel0 <= 5'd2));
  assign drain_valid1 = drain_kind ? (drain_rel1 < entry_count[drain_entry]) : (drain_rel1 <= 5'd2);
  assign drain_select = drain_half || !drain_valid0;
  assign drain_rel = drain_select ? drain_rel1 : drain_rel0;
  assign drain_drop = drain_kind && entry_discard[drain_entry];

  // Drain ahead of every other DCACHE access, so that a read of 16
  // descriptors lands without raising hold
  assign drain_write = drain_has && !drain_drop;
  assign drain_pop = drain_has && (drain_drop || drain_select || !drain_valid1);
  assign drain_row = drain_kind ? row_add(entry_row[drain_entry], drain_rel)
                                : {AREA_TOP, drain_id, drain_rel[1:0] + 2'd1};

  // Hold completions early enough for the three beats behind. A low hold
  // admits four more beats, and the drain frees at least two entries in
  // those four cycles because it writes a half beat every cycle.
  assign hold = land_fill >= 4'(LAND - 1);

  // Register each drained half for its DCACHE write, to keep the landing
  // select off the macro's inputs. The landed bits still rise at the pop, a
  // cycle before the write, which is safe only because a store write wins
  // the DCACHE port over every read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= drain_write;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_write) begin
      store_row <= drain_row;
      store_word <= drain_word;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LAND; i++) begin
      if (beat_valid && land_write_select[i]) begin
        land_data[i] <= beat_data;
        land_kind[i] <= beat_info[0];
        land_id[i] <= beat_info[BB:1];
        land_odd[i] <= beat_info[5];
        land_index[i] <= beat_index;
        land_last[i] <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_read_select <= LAND'(1);
      land_write_select <= LAND'(1);
      land_fill <= 4'd0;
      drain_half <= 1'b0;
    end else begin
      if (beat_valid) begin
        land_write_select <= {land_write_select[LAND-2:0], land_write_select[LAND-1]};
      end
      if (drain_pop) begin
        land_read_select <= {land_read_select[LAND-2:0], land_read_select[LAND-1]};
        drain_half <= 1'b0;
      end else if (drain_write) begin
        drain_half <= 1'b1;
      end
      land_fill <= land_fill + {3'd0, beat_valid} - {3'd0, drain_pop};
    end
  end

  // ---------------------------------------------------------------
  // Descriptor read entries

  logic [ENTRIES-1:0] rollback_range;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      rollback_range[i] = (EB'(i) - entry_next[EB-1:0]) < (entry_tail[EB-1:0] - entry_next[EB-1:0]);
    end
  end

  // Mark the chains that start in each read. A slow read starts inside a
  // chain, so it marks none.
  always_ff @(posedge clk) begin
    if (entry_create) begin
      entry_base[new_slot] <= new_index;
      entry_count[new_slot] <= new_count;
      entry_row[new_slot] <= new_row;
      entry_chains[new_slot] <= {15'd0, !slow_request};
      entry_reject[new_slot] <= !slow_request && issue_reject;
    end
    if (issue_active && issue_extend) begin
      entry_chains[issue_entry][issue_bit] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_out <= '0;
      entry_landed <= '0;
      entry_discard <= '0;
    end else begin
      if (drain_pop && drain_kind && drain_last) begin
        entry_out[drain_entry] <= 1'b0;
        entry_landed[drain_entry] <= !drain_drop;
      end
      if ((rollback || park_begin) && (entry_tail != entry_next)) begin
        entry_discard <= entry_discard | (rollback_range & entry_out);
      end
      if (entry_create) begin
        entry_out[new_slot] <= slow_request || !issue_reject;
        entry_landed[new_slot] <= !slow_request && issue_reject;
        entry_discard[new_slot] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Walk

  logic [BB-1:0] head_slot;
  logic         walk_exists;
  logic         walk_meta_request;
  logic         walk_issued;
  logic [15:0]  look_chains;
  logic [15:0]  look_above;
  logic [3:0]   look_first;
  logic         look_compute;
  logic         begin_ready;
  logic         begin_same;
  logic         begin_overlap;
  logic         begin_switch;
  logic [EB-1:0] entry_next_slot;
  logic [4:0]   walk_count_next;
  logic         desc_short;
  logic         desc_next_outside;
  logic         desc_bad;
  logic [14:0]  walk_bytes_next;
  logic         walk_over_next;
  // The low byte of the span is the remainder of the division by 256.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]  desc_span;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]   desc_reads;
  logic [6:0]   walk_reads_next;
  logic         walk_ends;
  logic [15:0]  walk_follow;
  logic         walk_in_place;
  logic         walk_eval_go;
  logic         eval_same;
  logic         eval_read;
  logic [7:0]   eval_row;
  logic         rollback_request;

  assign head_slot = block_head[BB-1:0];
  assign walk_exists = block_head != block_tail;
  assign walk_meta_request = (walk_state == WALK_START) && walk_exists && !walk_meta_valid && !walk_meta_capture;
  assign walk_issued = ((issue_block != block_head) && !issue_past) || (issue_chain > walk_chain);
  assign entry_next_slot = entry_next[EB-1:0];

  // Find the next chain that starts in the current read
  assign look_chains = entry_chains[entry_current];
  assign look_above = look_chains & ~((16'd2 << chain_offset) - 16'd1);
  assign look_compute = (walk_state == WALK_START) || (walk_state == WALK_CAPTURE);

  always_comb begin
    look_first = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (look_above[i]) begin
        look_first = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (look_compute) begin
      look_found <= current_valid && (look_above != 16'd0);
      look_offset <= look_first;
      look_head <= entry_base[entry_current] + {12'd0, look_first};
      look_row <= row_add(entry_row[entry_current], {1'b0, look_first});
    end
  end

  // Start a chain: in the current read after the last chain, or at the
  // start of the next read
  assign begin_ready = (walk_state == WALK_BEGIN) && !freeze && walk_exists && walk_meta_valid;
  assign begin_same = begin_ready && look_found && (look_offset > walk_offset);
  assign begin_overlap = begin_ready && look_found && !(look_offset > walk_offset);
  assign begin_switch = begin_ready && !look_found && walk_issued && (entry_tail != entry_next);

  // Check each descriptor
  assign walk_count_next = chain_count_q + 5'd1;
  assign desc_short = !walk_desc_big && (walk_desc_len < 14'd12);
  assign desc_next_outside = (walk_desc_next & ~walk_mask) != 16'd0;
  assign desc_bad = chain_reject_q || walk_desc_flags[1] || walk_desc_flags[2]
                  || ((chain_count_q == 5'd0) && desc_short)
                  || (walk_desc_flags[0] && ((walk_count_next == 5'd16) || desc_next_outside));
  assign walk_bytes_next = chain_bytes_q + {1'b0, walk_desc_len};
  assign walk_over_next = chain_over_q || walk_desc_big || (walk_bytes_next > CHAIN_BYTES_MAX);
  assign desc_span = {1'b0, walk_desc_len} + {10'd0, walk_desc_offset} + 15'd255;
  assign desc_reads = (!walk_desc_big && (walk_desc_len == 14'd0)) ? 7'd0 : desc_span[14:8];
  assign walk_reads_next = chain_reads_q + desc_reads;
  assign walk_ends = !walk_desc_flags[0] || desc_bad;
  assign walk_follow = walk_desc_next;
  assign walk_in_place = (walk_follow == walk_index_next) && (walk_follow < walk_end);
  assign walk_block_last = ({1'b0, walk_chain} + 5'd1) == walk_count;

  assign walk_eval_go = (walk_state == WALK_EVAL);
  assign walk_finish = walk_eval_go && walk_ends;

  // Read the next descriptor straight from the evaluate cycle when it is known
  assign eval_same = walk_ends && !walk_block_last && !slow_mode && look_found && (look_offset > walk_offset)
                   && !freeze;
  assign eval_read = walk_eval_go && (walk_ends ? eval_same : walk_in_place);
  assign eval_row = walk_ends ? look_row : row_add(walk_row, 5'd1);

  assign walk_read_request = walk_meta_request || ((walk_state == WALK_READ) && entry_landed[entry_current])
                           || eval_read;
  assign walk_grant = walk_read_request && !store_valid;

  // Roll the reads back when a chain leaves its read. The rollback acts one
  // cycle later, in the first cycle of the slow read, to keep the
  // evaluation off the pointer updates.
  assign rollback_request = begin_overlap || (walk_eval_go && !walk_ends && !walk_in_place);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rollback <= 1'b0;
    end else begin
      rollback <= rollback_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_START;
      walk_chain <= 4'd0;
      walk_meta_valid <= 1'b0;
      walk_meta_capture <= 1'b0;
      current_valid <= 1'b0;
      slow_mode <= 1'b0;
      slow_request <= 1'b0;
      entry_next <= '0;
      entry_tail <= '0;
      entry_current <= '0;
      row_alloc <= 8'd0;
      walk_last_row <= 8'(DESC_ROWS - 1);
    end else begin
      walk_meta_capture <= walk_grant && walk_meta_request;
      if (walk_meta_capture) begin
        walk_meta_valid <= 1'b1;
      end
      if (issue_go) begin
        row_alloc <= row_add(row_alloc, new_count);
      end
      if (entry_create) begin
        entry_tail <= entry_tail + 1'b1;
      end
      if (rollback || park_begin) begin
        entry_tail <= entry_next;
      end
      if (unpark) begin
        row_alloc <= row_add(walk_last_row, 5'd1);
      end

      case (walk_state)
        WALK_START: begin
          if (freeze) begin
            walk_state <= WALK_PARK;
          end else if (walk_exists && walk_meta_valid) begin
            walk_state <= WALK_BEGIN;
          end
        end

        WALK_BEGIN: begin
          if (freeze) begin
            walk_state <= WALK_PARK;
          end else if (begin_same) begin
            walk_state <= WALK_READ;
          end else if (begin_switch) begin
            entry_current <= entry_next_slot;
            entry_next <= entry_next + 1'b1;
            current_valid <= 1'b1;
            walk_state <= WALK_READ;
          end else if (begin_overlap) begin
            slow_mode <= 1'b1;
            slow_request <= 1'b1;
            current_valid <= 1'b0;
            walk_state <= WALK_SLOW;
          end else begin
            walk_state <= WALK_START;
          end
        end

        WALK_READ: begin
          if (walk_grant) begin
            walk_state <= WALK_CAPTURE;
          end
        end

        WALK_CAPTURE: begin
          walk_state <= WALK_EVAL;
        end

        WALK_EVAL: begin
          if (walk_ends) begin
            walk_last_row <= walk_row;
            if (walk_block_last) begin
              walk_chain <= 4'd0;
              walk_meta_valid <= 1'b0;
            end else begin
              walk_chain <= walk_chain + 4'd1;
            end
            if (slow_mode) begin
              slow_mode <= 1'b0;
              current_valid <= 1'b0;
              row_alloc <= row_add(walk_row, 5'd1);
            end
            if (eval_same) begin
              walk_state <= walk_grant ? WALK_CAPTURE : WALK_READ;
            end else begin
              walk_state <= WALK_START;
            end
          end else if (walk_in_place) begin
            walk_state <= walk_grant ? WALK_CAPTURE : WALK_READ;
          end else begin
            slow_mode <= 1'b1;
            slow_request <= 1'b1;
            walk_state <= WALK_SLOW;
          end
        end

        WALK_SLOW: begin
          if (park_begin) begin
            slow_mode <= 1'b0;
            slow_request <= 1'b0;
            walk_state <= WALK_PARK;
          end else if (slow_go) begin
            entry_current <= new_slot;
            entry_next <= entry_tail + 1'b1;
            row_alloc <= row_add(slow_row, slow_count);
            slow_request <= 1'b0;
            walk_state <= WALK_READ;
          end
        end

        WALK_PARK: begin
          if (unpark) begin
            walk_state <= WALK_START;
          end
        end

        default: begin
          walk_state <= WALK_START;
        end
      endcase

      if (park_begin) begin
        current_valid <= 1'b0;
      end
    end
  end

  // Track the walk position and the chain totals
  always_ff @(posedge clk) begin
    if (walk_meta_capture) begin
      walk_table_odd <= dcache_rdata[4];
      walk_mask <= dcache_rdata[79:64];
      walk_queue <= dcache_rdata[87:80];
      walk_count <= dcache_rdata[92:88];
    end

    case (walk_state)
      WALK_BEGIN: begin
        chain_count_q <= 5'd0;
        chain_bytes_q <= 15'd0;
        chain_over_q <= 1'b0;
        chain_reads_q <= 7'd0;
        chain_reject_q <= begin_switch && entry_reject[entry_next_slot];
        if (begin_switch) begin
          chain_head_q <= entry_base[entry_next_slot];
          chain_row_q <= entry_row[entry_next_slot];
          chain_offset <= 4'd0;
          walk_offset <= 4'd0;
          walk_row <= entry_row[entry_next_slot];
          walk_index_next <= entry_base[entry_next_slot] + 16'd1;
          walk_end <= entry_base[entry_next_slot] + {11'd0, entry_count[entry_next_slot]};
        end else if (begin_same) begin
          chain_head_q <= look_head;
          chain_row_q <= look_row;
          chain_offset <= look_offset;
          walk_offset <= look_offset;
          walk_row <= look_row;
          walk_index_next <= look_head + 16'd1;
        end else begin
          chain_head_q <= look_head;
          chain_row_q <= row_add(walk_last_row, 5'd1);
          slow_index <= look_head;
          slow_row <= row_add(walk_last_row, 5'd1);
          slow_count <= read_count(walk_mask, look_head, walk_table_odd);
        end
      end

      WALK_CAPTURE: begin
        walk_desc_offset <= dcache_rdata[4:0];
        walk_desc_len <= dcache_rdata[77:64];
        walk_desc_big <= dcache_rdata[95:78] != 18'd0;
        walk_desc_flags <= dcache_rdata[98:96];
        walk_desc_next <= dcache_rdata[127:112];
      end

      WALK_EVAL: begin
        if (walk_ends) begin
          if (eval_same) begin
            chain_count_q <= 5'd0;
            chain_bytes_q <= 15'd0;
            chain_over_q <= 1'b0;
            chain_reads_q <= 7'd0;
            chain_reject_q <= 1'b0;
            chain_head_q <= look_head;
            chain_row_q <= look_row;
            chain_offset <= look_offset;
            walk_offset <= look_offset;
            walk_row <= look_row;
            walk_index_next <= look_head + 16'd1;
          end
        end else begin
          chain_count_q <= walk_count_next;
          chain_bytes_q <= walk_bytes_next;
          chain_over_q <= walk_over_next;
          chain_reads_q <= walk_reads_next;
          walk_index_next <= walk_follow + 16'd1;
          walk_offset <= walk_offset + 4'd1;
          walk_row <= row_add(walk_row, 5'd1);
          slow_index <= walk_follow;
          slow_row <= row_add(walk_row, 5'd1);
          slow_count <= read_count(walk_mask, walk_follow, walk_table_odd);
        end
      end

      WALK_SLOW: begin
        if (slow_go) begin
          walk_row <= slow_row;
          walk_index_next <= slow_index + 16'd1;
          walk_end <= slow_index + {11'd0, slow_count};
        end
      end

      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------
  // Park on freeze: stop at a chain boundary, drop the reads ahead and
  // record every claimed chain not walked yet in INFL with no descriptors,
  // so that the image holds it. On unfreeze the walk starts again from the
  // same chain and writes those INFL entries again.

  // A chain that waits for its slow read to be issued is parked as well,
  // because its rows may be held by chains that the gather will not begin.
  assign park_begin = freeze && ((walk_state == WALK_START) || (walk_state == WALK_BEGIN)
                               || ((walk_state == WALK_SLOW) && !slow_go));
  assign park_done = (walk_state == WALK_PARK) && parking && !issue_exists;
  assign unpark = park_done && !freeze;

  // Count the entry of a chain that finished in the cycle before
  always_ff @(posedge clk) begin
    if (park_begin) begin
      park_tail <= infl_tail + {8'd0, finish_valid};
    end
  end

  // ---------------------------------------------------------------
  // Finish stage: INFL entry and chain queue

  logic         finish_error;
  logic [13:0]  finish_frame;
  logic [63:0]  finish_entry;

  assign finish_error = !finish_parked && (finish_bad || finish_over || (finish_bytes < 15'd13));
  assign bypass_commit = finish_valid && finish_bypass && !finish_error;
  assign finish_frame = finish_error ? 14'd0 : finish_bytes[13:0] - 14'd12;
  assign finish_entry = finish_parked ? {38'd0, finish_head, finish_queue, 2'b01}
                       : {4'd0, finish_reads, finish_count, finish_row, finish_frame, finish_head,
                          finish_queue, finish_error, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= walk_finish || park_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (park_emit) begin
      finish_head <= issue_head;
      finish_queue <= issue_queue;
      finish_parked <= 1'b1;
      finish_bypass <= 1'b0;
    end else if (walk_finish) begin
      finish_parked <= 1'b0;
      finish_bypass <= bypass_captured && (walk_count_next == 5'd1);
      finish_head <= chain_head_q;
      finish_queue <= walk_queue;
      finish_row <= chain_row_q;
      finish_count <= walk_count_next;
      finish_bytes <= walk_bytes_next;
      finish_over <= walk_over_next;
      finish_reads <= walk_reads_next;
      finish_bad <= desc_bad;
    end
  end

  // Fetch walked entries back from INFL for the stream
  logic         stream_fetch;
  logic [8:0]   stream_limit;

  assign stream_limit = (walk_state == WALK_PARK) ? park_tail : infl_tail;
  assign stream_fetch = running && !finish_valid && (stream_next != stream_limit)
                      && (({1'b0, queued_write_ptr - queued_read_ptr} + {2'd0, stream_fetch_stage}) < 3'(QUEUED));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_next <= 9'd0;
      stream_fetch_stage <= 1'b0;
    end else begin
      stream_fetch_stage <= stream_fetch;
      if (stream_fetch || bypass_commit) begin
        stream_next <= stream_next + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_fetch_stage) begin
      queued_error[queued_write_ptr[0]] <= infl_rdata[1];
      queued_queue[queued_write_ptr[0]] <= infl_rdata[9:2];
      queued_frame[queued_write_ptr[0]] <= infl_rdata[39:26];
      queued_row[queued_write_ptr[0]] <= infl_rdata[47:40];
      queued_count[queued_write_ptr[0]] <= infl_rdata[52:48];
      queued_reads[queued_write_ptr[0]] <= infl_rdata[59:53];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      infl_tail <= 9'd0;
      error_count <= 16'd0;
    end else if (unpark) begin
      infl_tail <= park_tail;
    end else if (finish_valid) begin
      infl_tail <= infl_tail + 9'd1;
      error_count <= error_count + {15'd0, finish_error};
    end
  end

  // ---------------------------------------------------------------
  // Stream to the gather

  logic         queued_slot;
  logic         queued_has;
  logic         error_pass;
  logic         stream_request;
  logic         stream_last_desc;
  logic [7:0]   stream_first_row;
  logic [7:0]   stream_row;
  logic         output_push;
  logic         output_pop;
  logic         output_grant_slot;
  logic         stream_idle;
  logic         bypass_slot;

  assign queued_slot = queued_read_ptr[0];
  assign queued_has = queued_write_ptr != queued_read_ptr;
  assign error_pass = queued_has && queued_error[queued_slot] && (output_fill == 2'd0) && !stream_pending;
  assign stream_request = queued_has && !queued_error[queued_slot]
                        && (({1'b0, output_fill} + {2'd0, stream_pending}) < 3'(OUTPUT_DEPTH));
  assign stream_last_desc = ({1'b0, stream_pos} + 5'd1) == queued_count[queued_slot];
  assign stream_first_row = queued_row[queued_slot];
  assign stream_row = row_add(stream_first_row, {1'b0, stream_pos});
  assign output_push = stream_pending;
  assign output_pop = chain_valid && chain_ready;

  // Hand a one-descriptor chain straight to the output queue when nothing
  // waits ahead of it: its row is copied as the walk reads it, and the chain
  // fields follow with its INFL entry. This saves the stream's INFL and
  // DCACHE reads in the common case.
  assign stream_idle = !queued_has && !stream_fetch_stage && !stream_pending && (stream_next == infl_tail)
                     && (!finish_valid || bypass_commit);
  assign bypass_take = (walk_state == WALK_CAPTURE) && (chain_count_q == 5'd0) && stream_idle
                     && ((output_fill == 2'd0) || ((output_fill == 2'd1) && !bypass_commit));
  assign bypass_slot = output_write_ptr ^ bypass_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_captured <= 1'b0;
    end else begin
      bypass_captured <= bypass_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_read_ptr <= 2'd0;
      queued_write_ptr <= 2'd0;
      stream_pos <= 4'd0;
      stream_pending <= 1'b0;
      stream_infl <= 8'd0;
      row_free <= 8'd0;
    end else begin
      if (stream_fetch_stage) begin
        queued_write_ptr <= queued_write_ptr + 2'd1;
      end
      stream_pending <= stream_read_grant;
      if (error_pass) begin
        queued_read_ptr <= queued_read_ptr + 2'd1;
        stream_infl <= stream_infl + 8'd1;
        row_free <= row_add(stream_first_row, queued_count[queued_slot]);
      end else if (bypass_commit) begin
        stream_infl <= stream_infl + 8'd1;
        row_free <= row_add(finish_row, 5'd1);
      end else if (stream_read_grant) begin
        row_free <= row_add(stream_row, 5'd1);
        if (stream_last_desc) begin
          queued_read_ptr <= queued_read_ptr + 2'd1;
          stream_infl <= stream_infl + 8'd1;
          stream_pos <= 4'd0;
        end else begin
          stream_pos <= stream_pos + 4'd1;
        end
      end
    end
  end

  // Fill the chain fields of an output entry when its row is read, and the
  // descriptor fields one cycle later. A valid stream chain has no length
  // above 16 KB, so the length is kept in 14 bits.
  assign output_grant_slot = output_write_ptr ^ stream_pending;

  always_ff @(posedge clk) begin
    if (stream_read_grant) begin
      output_first[output_grant_slot] <= stream_pos == 4'd0;
      output_last[output_grant_slot] <= stream_last_desc;
      output_queue[output_grant_slot] <= queued_queue[queued_slot];
      output_infl[output_grant_slot] <= stream_infl;
      output_frame[output_grant_slot] <= queued_frame[queued_slot];
      output_reads[output_grant_slot] <= queued_reads[queued_slot];
    end else if (bypass_commit) begin
      output_first[output_write_ptr] <= 1'b1;
      output_last[output_write_ptr] <= 1'b1;
      output_queue[output_write_ptr] <= finish_queue;
      output_infl[output_write_ptr] <= infl_tail[7:0];
      output_frame[output_write_ptr] <= finish_frame;
      output_reads[output_write_ptr] <= finish_reads;
    end
    if (output_push) begin
      output_addr[output_write_ptr] <= dcache_rdata[63:0];
      output_len[output_write_ptr] <= dcache_rdata[77:64];
    end else if (bypass_take) begin
      output_addr[bypass_slot] <= dcache_rdata[63:0];
      output_len[bypass_slot] <= dcache_rdata[77:64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_read_ptr <= 1'b0;
      output_write_ptr <= 1'b0;
      output_fill <= 2'd0;
      infl_begin <= 9'd0;
    end else begin
      if (output_push || bypass_commit) begin
        output_write_ptr <= !output_write_ptr;
      end
      if (output_pop) begin
        output_read_ptr <= !output_read_ptr;
      end
      output_fill <= output_fill + {1'b0, output_push || bypass_commit} - {1'b0, output_pop};
      if (error_pass || (output_pop && output_first[output_read_ptr])) begin
        infl_begin <= infl_begin + 9'd1;
      end
    end
  end

  assign chain_valid = output_fill != 2'd0;
  assign chain_addr = output_addr[output_read_ptr];
  assign chain_len = {18'd0, output_len[output_read_ptr]};
  assign chain_first = output_first[output_read_ptr];
  assign chain_last = output_last[output_read_ptr];
  assign chain_queue = output_queue[output_read_ptr];
  assign chain_infl = output_infl[output_read_ptr];
  assign chain_frame_bytes = output_frame[output_read_ptr];
  assign chain_reads = output_reads[output_read_ptr];

  // ---------------------------------------------------------------
  // DCACHE port: store writes, then the walk, the meta row, the issuer
  // and the stream

  logic         dcache_enable;
  logic         dcache_write;
  logic [7:0]   dcache_addr;
  logic [7:0]   walk_read_row;

  assign meta_write = meta_pending && !store_valid && !walk_read_request;
  assign issue_read_grant = issue_read_request && !store_valid && !walk_read_request && !meta_pending;
  assign stream_read_grant = stream_request && !store_valid && !walk_read_request && !meta_pending
                           && !issue_read_request;

  assign walk_read_row = walk_meta_request ? {AREA_TOP, head_slot, 2'd0}
                       : ((walk_state == WALK_READ) ? walk_row : eval_row);
  assign dcache_enable = store_valid || walk_read_request || meta_pending || issue_read_request
                       || stream_read_grant;
  assign dcache_write = store_valid || meta_write;
  assign dcache_addr = store_valid ? store_row
                     : walk_read_request ? walk_read_row
                     : meta_pending ? {AREA_TOP, tail_slot, 2'd0}
                     : issue_read_request ? issue_read_row
                     : stream_row;

  vtx_sram_256x128 u_dcache (
    .clk    (clk),
    .enable (dcache_enable),
    .write  (dcache_write),
    .addr   (dcache_addr),
    .wdata  (store_valid ? store_word : meta_row),
    .rdata  (dcache_rdata)
  );

  // ---------------------------------------------------------------
  // INFL port: finish writes first, then the used writer, then the snapshot

  logic         infl_read_take;
  logic         infl_snap_take;
  logic         infl_enable;
  logic [7:0]   infl_addr;

  assign infl_read_ready = running && !finish_valid && !stream_fetch;
  assign infl_snap_ready = running && !finish_valid && !stream_fetch && !infl_read_valid;
  assign infl_read_take = infl_read_valid && infl_read_ready;
  assign infl_snap_take = infl_snap_valid && infl_snap_ready;
  assign infl_enable = finish_valid || stream_fetch || infl_read_take || infl_snap_take;
  assign infl_addr = finish_valid ? infl_tail[7:0]
                   : stream_fetch ? stream_next[7:0]
                   : (infl_read_take ? infl_read_index : infl_snap_index);

  vtx_sram_256x64 u_infl (
    .clk    (clk),
    .enable (infl_enable),
    .write  (finish_valid),
    .addr   (infl_addr),
    .wdata  (finish_entry),
    .rdata  (infl_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      infl_read_stage <= 1'b0;
      infl_snap_stage <= 1'b0;
      infl_read_rsp_valid <= 1'b0;
      infl_snap_rsp_valid <= 1'b0;
      infl_head <= 9'd0;
    end else begin
      infl_read_stage <= infl_read_take;
      infl_snap_stage <= infl_snap_take;
      infl_read_rsp_valid <= infl_read_stage;
      infl_snap_rsp_valid <= infl_snap_stage;
      if (infl_retire) begin
        infl_head <= infl_head + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (infl_read_stage || infl_snap_stage) begin
      infl_rsp_q <= infl_rdata;
    end
  end

  assign infl_read_rsp_entry = infl_rsp_q;
  assign infl_snap_rsp_entry = infl_rsp_q;

  // ---------------------------------------------------------------
  // Idle

  assign idle = !claim_busy && !avail_pending && !meta_pending && (!walk_exists || park_done) && !read_valid
              && (entry_out == '0) && (land_fill == 4'd0) && !store_valid && !finish_valid;

endmodule
