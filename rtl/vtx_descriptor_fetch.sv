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
  output logic [7:0]   infl_head,
  output logic [7:0]   infl_begin,
  output logic [7:0]   infl_tail,

  input  logic         replay_valid,
  output logic         replay_ready,
  input  logic [7:0]   replay_queue,
  input  logic [15:0]  replay_head,

  input  logic         freeze,
  output logic         idle,
  output logic [15:0]  error_count
);

  localparam int BLOCKS = 8;
  localparam int BB = $clog2(BLOCKS);
  localparam int ENTRIES = 8;
  localparam int EB = $clog2(ENTRIES);
  localparam int LAND = 9;
  localparam int IB = (EB > BB) ? EB : BB;
  localparam int QUEUED = 2;
  localparam int OUTPUT_DEPTH = 3;

  localparam logic [14:0] CHAIN_BYTES_MAX = 15'd9228;

  typedef enum logic [2:0] {
    WALK_SETTLE,
    WALK_START,
    WALK_LAND,
    WALK_READ,
    WALK_CAPTURE,
    WALK_EVAL,
    WALK_SLOW,
    WALK_PARK
  } walk_state_t;

  // Block table
  logic [7:0]   block_queue [BLOCKS];
  logic [15:0]  block_mask [BLOCKS];
  logic [63:0]  block_desc [BLOCKS];
  logic [4:0]   block_count [BLOCKS];
  logic [3:0]   block_offset [BLOCKS];
  logic         block_landed [BLOCKS];
  logic [15:0]  block_newread [BLOCKS];
  logic [15:0]  heads [BLOCKS][16];
  logic [BB:0]  block_head;
  logic [BB:0]  block_tail;

  // Descriptor read entries
  logic [15:0]  entry_base [ENTRIES];
  logic [15:0]  entry_end [ENTRIES];
  logic [8:0]   entry_row [ENTRIES];
  logic [4:0]   entry_count [ENTRIES];
  logic         entry_odd [ENTRIES];
  logic [ENTRIES-1:0] entry_out;
  logic [ENTRIES-1:0] entry_landed;
  logic [4:0]   entry_filled [ENTRIES];
  logic [ENTRIES-1:0] entry_discard;
  logic [EB:0]  entry_next;
  logic [EB:0]  entry_tail;
  logic [EB-1:0] entry_current;

  // Row ring
  logic [8:0]   row_alloc;
  logic [8:0]   row_free;

  // Walk state
  walk_state_t  walk_state;
  logic [3:0]   walk_chain;
  logic         walk_block_last;
  logic [15:0]  walk_index;
  logic [15:0]  walk_index_next;
  logic [15:0]  walk_end;
  logic [8:0]   walk_row;
  logic [15:0]  walk_last_index;
  logic [8:0]   walk_last_row;
  logic         slow_mode;
  logic [15:0]  slow_index;
  logic [8:0]   slow_row;
  logic [4:0]   walk_desc_offset;
  logic [31:0]  walk_desc_len;
  logic [2:0]   walk_desc_flags;
  logic [15:0]  walk_desc_next;
  logic         walk_read_request;
  logic         walk_eval_read;
  logic [7:0]   walk_eval_row;
  logic [7:0]   walk_read_row;
  logic [7:0]   walk_read_offset;
  logic         walk_read_ready;
  logic [15:0]  chain_head_q;
  logic [7:0]   chain_row_q;
  logic [4:0]   chain_count_q;
  logic [14:0]  chain_bytes_q;
  logic         chain_over_q;
  logic [6:0]   chain_reads_q;

  // Park on freeze
  logic [BB:0]  park_block;
  logic [3:0]   park_chain;
  logic         park_phase;
  logic [7:0]   park_tail;
  logic         park_begin;
  logic [BB-1:0] park_slot;
  logic         park_ready;
  logic         park_emit;
  logic         park_done;
  logic         unpark;

  // Walk lookahead
  logic         look_valid;
  logic [15:0]  look_head;
  logic         look_newread;
  logic [8:0]   look_row;
  logic         look_after;
  logic         look_ready;
  logic         next_ready;

  // Issuer state
  logic [BB:0]  issue_block;
  logic [3:0]   issue_chain;
  logic         issue_open;
  logic [15:0]  issue_prev;
  logic [15:0]  issue_end;
  logic [4:0]   space_count;
  logic         issue_have_head;
  logic         issue_have_addr;
  logic [15:0]  issue_head;
  logic [63:0]  issue_addr;
  logic [4:0]   issue_count;
  logic         slow_prepared;
  logic [63:0]  slow_addr;
  logic [4:0]   slow_count;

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

  // Chains queued for the stream, fetched back from INFL
  logic [7:0]   queued_infl [QUEUED];
  logic [8:0]   queued_row [QUEUED];
  logic [4:0]   queued_count [QUEUED];
  logic [7:0]   queued_queue [QUEUED];
  logic [13:0]  queued_frame [QUEUED];
  logic [6:0]   queued_reads [QUEUED];
  logic         queued_error [QUEUED];
  logic [1:0]   queued_read_ptr;
  logic [1:0]   queued_write_ptr;
  logic [3:0]   stream_pos;
  logic [7:0]   stream_next;
  logic         stream_fetch_stage;

  // Stream output queue
  logic [63:0]  output_addr [OUTPUT_DEPTH];
  logic [31:0]  output_len [OUTPUT_DEPTH];
  logic         output_first [OUTPUT_DEPTH];
  logic         output_last [OUTPUT_DEPTH];
  logic [7:0]   output_queue [OUTPUT_DEPTH];
  logic [7:0]   output_infl [OUTPUT_DEPTH];
  logic [13:0]  output_frame [OUTPUT_DEPTH];
  logic [6:0]   output_reads [OUTPUT_DEPTH];
  logic [1:0]   output_read_ptr;
  logic [1:0]   output_write_ptr;
  logic [1:0]   output_fill;
  logic         stream_pending;
  logic         stream_pending_first;
  logic         stream_pending_last;
  logic [7:0]   stream_pending_queue;
  logic [7:0]   stream_pending_infl;
  logic [13:0]  stream_pending_frame;
  logic [6:0]   stream_pending_reads;

  // Landing buffer
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_kind;
  logic [IB-1:0] in_id;
  logic [3:0]   in_index;
  logic         in_last;
  logic [255:0] land_data [LAND];
  logic [EB-1:0] land_id [LAND];
  logic [3:0]   land_index [LAND];
  logic         land_last [LAND];
  logic [3:0]   land_read_ptr;
  logic [3:0]   land_write_ptr;
  logic [3:0]   land_fill;
  logic         drain_half;

  // Claim and grant
  logic         running;
  logic         claim_busy;
  logic         claim_replay;
  logic [15:0]  claim_replay_head;
  logic         avail_pending;
  logic [63:0]  avail_addr_q;
  logic [63:0]  avail_ring_q;
  logic [15:0]  avail_start_q;
  logic         avail_ready;
  logic [5:0]   avail_len_q;
  logic [BB-1:0] avail_block_q;
  logic [8:0]   infl_used;

  // INFL port
  logic         infl_read_stage;
  logic         infl_snap_stage;
  logic [63:0]  infl_rsp_q;
  logic [63:0]  infl_rdata;
  // Flag bits above INDIRECT are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] dcache_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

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
  logic [3:0]   grant_offset;
  logic [BB-1:0] tail_slot;

  assign block_room = (block_tail - block_head) != (BB+1)'(BLOCKS);
  assign infl_free = 9'd256 - infl_used;
  assign front_free = running && !claim_busy && !avail_pending && block_room && (infl_used != 9'd256);
  assign replay_ready = front_free;
  assign sched_grant_ready = front_free && !freeze && !replay_valid;
  assign replay_take = replay_valid && replay_ready;
  assign sched_take = sched_grant_valid && sched_grant_ready;
  assign grant_take = grant_valid && claim_busy && !claim_valid;
  assign grant_alloc = grant_take && (claim_replay || (grant_count != 5'd0));
  assign grant_mask = grant_size - 16'd1;
  assign grant_start = grant_next_avail & grant_mask;
  assign grant_offset = grant_avail_addr[4:1] + 4'd2 + grant_start[3:0];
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
      claim_max <= (infl_free >= 9'd16) ? 5'd16 : infl_free[4:0];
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

  // ---------------------------------------------------------------
  // Read request port

  logic         read_free;
  logic         slow_go;
  logic         avail_go;
  logic         issue_go;
  logic         use_slow;
  logic [BB-1:0] issue_slot;
  logic [15:0]  new_base;
  logic [63:0]  new_addr;
  logic [8:0]   new_row;
  logic [16:0]  issue_remain;
  logic [16:0]  slow_remain;
  logic [4:0]   new_count;
  logic [9:0]   new_rows_after;
  logic         new_rows_ok;
  logic         new_slot_ok;
  logic [EB:0]  entry_pending;
  logic [EB-1:0] new_slot;
  logic         rollback;
  logic         rollback_request;
  logic         issue_has;
  logic         issue_position;
  logic         issue_extend;
  logic         issue_step;
  logic [BB-1:0] head_slot;

  assign head_slot = block_head[BB-1:0];
  assign issue_slot = issue_block[BB-1:0];
  assign read_free = !read_valid || read_ready;
  assign use_slow = (walk_state == WALK_SLOW);
  assign issue_position = (issue_block != block_tail) && block_landed[issue_slot];
  assign issue_remain = {1'b0, block_mask[issue_slot]} + 17'd1 - {1'b0, issue_head};
  assign slow_remain = {1'b0, block_mask[head_slot]} + 17'd1 - {1'b0, slow_index};

  // Select the new entry's source
  assign new_base = use_slow ? slow_index : issue_head;
  assign new_addr = use_slow ? slow_addr : issue_addr;
  assign new_row = use_slow ? slow_row : row_alloc;
  assign new_count = use_slow ? slow_count : issue_count;
  // Reserve the read's DCACHE rows before it is issued. Rows are taken in
  // ring order and freed in the same order as the stream reads them, so the
  // read fits when its last row is within 256 rows of the free pointer.
  assign new_rows_after = {1'b0, new_row - row_free} + {5'd0, new_count};
  assign new_rows_ok = new_rows_after <= 10'd256;
  assign new_slot = entry_tail[EB-1:0];
  assign entry_pending = entry_tail - entry_next;
  assign new_slot_ok = (entry_pending < (EB+1)'(ENTRIES - 1)) && !entry_out[new_slot];

  // Choose the request
  assign slow_go = use_slow && slow_prepared && new_rows_ok && new_slot_ok && read_free;
  assign avail_go = avail_pending && avail_ready && read_free && !slow_go;
  assign issue_has = !slow_mode && !freeze && (walk_state != WALK_PARK) && issue_position
                   && issue_have_head && !rollback;
  assign issue_extend = issue_open && (issue_head > issue_prev) && (issue_head < issue_end);
  assign issue_go = issue_has && issue_have_addr && !issue_extend && !use_slow && new_rows_ok && new_slot_ok
                  && (space_count == 5'd0) && read_free && !avail_go;
  assign issue_step = issue_has && (issue_extend || issue_go);

  // Drive the request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (slow_go || avail_go || issue_go) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  // Tag each read in its info word: bit 5 set for descriptors, with the
  // entry number below it, or clear for avail entries, with the block number
  always_ff @(posedge clk) begin
    if (avail_go) begin
      read_addr <= avail_addr_q;
      read_len <= {3'd0, avail_len_q};
      read_info <= {26'd0, 1'b0, (5-BB)'(0), avail_block_q};
    end else if (slow_go || issue_go) begin
      read_addr <= new_addr;
      read_len <= {new_count, 4'd0};
      read_info <= {26'd0, 1'b1, (5-EB)'(0), new_slot};
    end
  end

  // Space issued descriptor reads by their drain time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_count <= 5'd0;
    end else if (issue_go) begin
      space_count <= new_count;
    end else if (space_count != 5'd0) begin
      space_count <= space_count - 5'd1;
    end
  end

  // Hold the avail read, and add its address one cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail_pending <= 1'b0;
      avail_ready <= 1'b0;
    end else begin
      if (grant_alloc && !claim_replay) begin
        avail_pending <= 1'b1;
      end else if (avail_go) begin
        avail_pending <= 1'b0;
      end
      avail_ready <= avail_pending && !avail_go;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_alloc) begin
      avail_ring_q <= grant_avail_addr;
      avail_start_q <= grant_start;
      avail_len_q <= {grant_count, 1'b0};
      avail_block_q <= tail_slot;
    end
    if (avail_pending) begin
      avail_addr_q <= avail_ring_q + 64'd4 + {47'd0, avail_start_q, 1'b0};
    end
  end

  // ---------------------------------------------------------------
  // Issuer

  // Load the head, then its read address, one cycle each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_have_head <= 1'b0;
      issue_have_addr <= 1'b0;
    end else if (issue_step || rollback || unpark) begin
      issue_have_head <= 1'b0;
      issue_have_addr <= 1'b0;
    end else if (!issue_have_head) begin
      issue_have_head <= issue_position;
    end else begin
      issue_have_addr <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_have_head) begin
      issue_head <= heads[issue_slot][issue_chain];
    end
    if (issue_have_head && !issue_have_addr) begin
      issue_addr <= block_desc[issue_slot] + {44'd0, issue_head, 4'd0};
      issue_count <= (issue_remain >= 17'd16) ? 5'd16 : issue_remain[4:0];
    end
  end

  // Prepare the slow read in its first cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slow_prepared <= 1'b0;
    end else begin
      slow_prepared <= use_slow && !slow_go && !park_begin;
    end
  end

  always_ff @(posedge clk) begin
    slow_addr <= block_desc[head_slot] + {44'd0, slow_index, 4'd0};
    slow_count <= (slow_remain >= 17'd16) ? 5'd16 : slow_remain[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_block <= '0;
      issue_chain <= 4'd0;
      issue_open <= 1'b0;
    end else if (unpark) begin
      issue_block <= block_head;
      issue_chain <= walk_chain;
      issue_open <= 1'b0;
    end else if (rollback) begin
      if ({1'b0, walk_chain} + 5'd1 == block_count[head_slot]) begin
        issue_block <= block_head + 1'b1;
        issue_chain <= 4'd0;
      end else begin
        issue_block <= block_head;
        issue_chain <= walk_chain + 4'd1;
      end
      issue_open <= 1'b0;
    end else if (issue_step) begin
      if ({1'b0, issue_chain} + 5'd1 == block_count[issue_slot]) begin
        issue_block <= issue_block + 1'b1;
        issue_chain <= 4'd0;
        issue_open <= 1'b0;
      end else begin
        issue_chain <= issue_chain + 4'd1;
        issue_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_step) begin
      issue_prev <= issue_head;
      if (issue_go) begin
        issue_end <= issue_head + {11'd0, new_count};
      end
    end
  end

  // ---------------------------------------------------------------
  // Block table

  logic         avail_beat;
  logic [BB-1:0] avail_slot;
  logic [8:0]   avail_shift;
  logic [255:0] avail_rotated;
  logic [15:0]  avail_mask;
  logic [4:0]   avail_pos [16];
  logic         walk_finish;

  assign avail_beat = in_valid && !in_kind;
  assign avail_slot = in_id[BB-1:0];
  assign avail_shift = {1'b0, block_offset[avail_slot], 4'd0};
  assign avail_rotated = (in_data >> avail_shift) | (in_data << (9'd256 - avail_shift));
  assign avail_mask = block_mask[avail_slot];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      avail_pos[j] = {1'b0, block_offset[avail_slot]} + 5'(j);
    end
  end

  // Fill block fields
  always_ff @(posedge clk) begin
    if (grant_alloc) begin
      block_queue[tail_slot] <= claim_queue;
      block_mask[tail_slot] <= grant_mask;
      block_desc[tail_slot] <= grant_desc_addr;
      block_count[tail_slot] <= claim_replay ? 5'd1 : grant_count;
      block_offset[tail_slot] <= grant_offset;
    end
  end

  // Land avail entries and replay heads
  always_ff @(posedge clk) begin
    if (grant_alloc && claim_replay) begin
      heads[tail_slot][0] <= claim_replay_head & grant_mask;
    end
    if (avail_beat) begin
      for (int j = 0; j < 16; j++) begin
        if (avail_pos[j][4] == in_index[0]) begin
          heads[avail_slot][j] <= avail_rotated[16*j +: 16] & avail_mask;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BLOCKS; b++) begin
        block_landed[b] <= 1'b0;
      end
    end else begin
      if (grant_alloc) begin
        block_landed[tail_slot] <= claim_replay;
      end
      if (avail_beat && in_last) begin
        block_landed[avail_slot] <= 1'b1;
      end
    end
  end

  // Mark chains that open a descriptor read
  always_ff @(posedge clk) begin
    if (issue_step) begin
      block_newread[issue_slot][issue_chain] <= issue_go;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_head <= '0;
      block_tail <= '0;
    end else begin
      if (grant_alloc) begin
        block_tail <= block_tail + 1'b1;
      end
      if (walk_finish && walk_block_last) begin
        block_head <= block_head + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Landing buffer

  logic         drain_has;
  logic [EB-1:0] drain_id;
  logic [3:0]   drain_beat;
  logic [4:0]   drain_pos0;
  logic [4:0]   drain_rel0;
  logic [4:0]   drain_rel1;
  logic         drain_valid0;
  logic         drain_valid1;
  logic         drain_select;
  logic [4:0]   drain_rel;
  logic         drain_drop;
  logic         drain_write;
  logic         drain_first;
  logic         drain_pop;
  logic [7:0]   drain_row;
  logic [127:0] drain_word;
  logic         land_push;

  assign land_push = in_valid && in_kind;
  assign drain_has = land_fill != 4'd0;
  assign drain_id = land_id[land_read_ptr];
  assign drain_beat = land_index[land_read_ptr];
  assign drain_pos0 = {drain_beat, 1'b0};
  assign drain_rel0 = drain_pos0 - {4'd0, entry_odd[drain_id]};
  assign drain_rel1 = drain_pos0 + 5'd1 - {4'd0, entry_odd[drain_id]};
  assign drain_valid0 = !(drain_beat == 4'd0 && entry_odd[drain_id]) && (drain_rel0 < entry_count[drain_id]);
  assign drain_valid1 = drain_rel1 < entry_count[drain_id];
  assign drain_select = drain_half || !drain_valid0;
  assign drain_rel = drain_select ? drain_rel1 : drain_rel0;
  assign drain_drop = entry_discard[drain_id];
  // Let the walk go first unless the landing buffer is filling up
  assign drain_first = land_fill >= 4'd3;
  assign drain_write = drain_has && !drain_drop && (drain_first || !walk_read_request);
  assign drain_pop = drain_has && (drain_drop || (drain_write && (drain_select || !drain_valid1)));
  assign drain_row = entry_row[drain_id][7:0] + {3'd0, drain_rel};
  assign drain_word = drain_select ? land_data[land_read_ptr][255:128] : land_data[land_read_ptr][127:0];

  // Hold completions early enough for the three beats behind
  assign hold = ({3'd0, in_valid} + land_fill) >= 4'(LAND - 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      in_data <= beat_data;
      in_kind <= beat_info[5];
      in_id <= beat_info[IB-1:0];
      in_index <= beat_index;
      in_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (land_push) begin
      land_data[land_write_ptr] <= in_data;
      land_id[land_write_ptr] <= in_id[EB-1:0];
      land_index[land_write_ptr] <= in_index;
      land_last[land_write_ptr] <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_read_ptr <= 4'd0;
      land_write_ptr <= 4'd0;
      land_fill <= 4'd0;
      drain_half <= 1'b0;
    end else begin
      if (land_push) begin
        land_write_ptr <= (land_write_ptr == 4'(LAND - 1)) ? 4'd0 : land_write_ptr + 4'd1;
      end
      if (drain_pop) begin
        land_read_ptr <= (land_read_ptr == 4'(LAND - 1)) ? 4'd0 : land_read_ptr + 4'd1;
        drain_half <= 1'b0;
      end else if (drain_write) begin
        drain_half <= 1'b1;
      end
      land_fill <= land_fill + {3'd0, land_push} - {3'd0, drain_pop};
    end
  end

  // ---------------------------------------------------------------
  // Descriptor read entries

  logic         entry_create;
  logic [ENTRIES-1:0] rollback_range;

  assign entry_create = slow_go || issue_go;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      rollback_range[i] = (EB'(i) - entry_next[EB-1:0]) < (entry_tail[EB-1:0] - entry_next[EB-1:0]);
    end
  end

  // Count the descriptors of each read already in DCACHE
  always_ff @(posedge clk) begin
    if (entry_create) begin
      entry_filled[new_slot] <= 5'd0;
    end
    if (drain_write) begin
      entry_filled[drain_id] <= drain_rel + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_create) begin
      entry_base[new_slot] <= new_base;
      entry_end[new_slot] <= new_base + {11'd0, new_count};
      entry_row[new_slot] <= new_row;
      entry_count[new_slot] <= new_count;
      entry_odd[new_slot] <= new_addr[4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_out <= '0;
      entry_landed <= '0;
      entry_discard <= '0;
    end else begin
      if (drain_pop && land_last[land_read_ptr]) begin
        entry_out[drain_id] <= 1'b0;
        entry_landed[drain_id] <= !drain_drop;
      end
      if ((rollback || park_begin) && (entry_tail != entry_next)) begin
        entry_discard <= entry_discard | (rollback_range & entry_out);
      end
      if (entry_create) begin
        entry_out[new_slot] <= 1'b1;
        entry_landed[new_slot] <= 1'b0;
        entry_discard[new_slot] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Walk

  logic [14:0]  desc_len_low;
  logic [4:0]   walk_count_next;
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
  logic [15:0]  walk_mask;
  logic [15:0]  walk_follow;
  logic         walk_in_place;
  logic         walk_eval_go;
  logic         walk_read_grant;
  logic         stream_read_grant;
  logic         look_same;
  logic         look_switch;
  logic         start_switch;
  logic         start_same;
  logic [EB-1:0] entry_next_slot;

  assign desc_len_low = {1'b0, walk_desc_len[13:0]};
  assign walk_count_next = chain_count_q + 5'd1;
  assign desc_bad = walk_desc_flags[1] || walk_desc_flags[2]
                  || ((chain_count_q == 5'd0) && (walk_desc_len < 32'd12))
                  || (walk_desc_flags[0] && (walk_count_next == 5'd16));
  assign walk_bytes_next = chain_bytes_q + desc_len_low;
  assign walk_over_next = chain_over_q || (walk_desc_len[31:14] != 18'd0) || (walk_bytes_next > CHAIN_BYTES_MAX);
  assign desc_span = desc_len_low + {10'd0, walk_desc_offset} + 15'd255;
  assign desc_reads = (walk_desc_len == 32'd0) ? 7'd0 : desc_span[14:8];
  assign walk_reads_next = chain_reads_q + desc_reads;
  assign walk_ends = !walk_desc_flags[0] || desc_bad;
  assign walk_mask = block_mask[head_slot];
  assign walk_follow = walk_desc_next & walk_mask;
  assign walk_in_place = (walk_follow == walk_index_next) && (walk_follow < walk_end);
  assign walk_block_last = ({1'b0, walk_chain} + 5'd1) == block_count[head_slot];
  assign entry_next_slot = entry_next[EB-1:0];

  assign walk_eval_go = (walk_state == WALK_EVAL);
  assign walk_finish = walk_eval_go && walk_ends;

  assign look_same = look_valid && !look_newread && look_after;
  assign look_switch = look_valid && look_newread && (entry_tail != entry_next) && !freeze;
  assign start_switch = look_valid && look_newread && (entry_tail != entry_next);
  assign start_same = look_valid && !look_newread && (look_head > walk_last_index);

  // Roll back the read pipeline when a chain leaves its read. The rollback
  // acts one cycle later, in the first cycle of the slow read, to keep the
  // evaluation off the pointer updates.
  assign rollback_request = ((walk_state == WALK_START) && !freeze && look_valid && !look_newread && !(look_head > walk_last_index))
                          || (walk_eval_go && !walk_ends && !walk_in_place);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rollback <= 1'b0;
    end else begin
      rollback <= rollback_request;
    end
  end

  // Read the next descriptor straight from the evaluate cycle when it is known
  assign walk_eval_read = walk_eval_go && (walk_ends ? (look_same && look_ready && !freeze) : (walk_in_place && next_ready));
  assign walk_eval_row = walk_ends ? look_row[7:0] : walk_row[7:0] + 8'd1;
  assign walk_read_row = (walk_state == WALK_READ) ? walk_row[7:0] : walk_eval_row;
  assign walk_read_offset = walk_row[7:0] - entry_row[entry_current][7:0];
  assign walk_read_ready = entry_landed[entry_current] || (walk_read_offset < {3'd0, entry_filled[entry_current]});
  assign walk_read_request = ((walk_state == WALK_READ) && walk_read_ready) || walk_eval_read;
  assign walk_read_grant = walk_read_request && !drain_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_SETTLE;
      walk_chain <= 4'd0;
      slow_mode <= 1'b0;
      entry_next <= '0;
      entry_tail <= '0;
      entry_current <= '1;
      row_alloc <= 9'd0;
      walk_last_index <= 16'd0;
      walk_last_row <= 9'd0;
    end else begin
      if (issue_go) begin
        row_alloc <= row_alloc + {4'd0, new_count};
      end
      if (entry_create) begin
        entry_tail <= entry_tail + 1'b1;
      end
      if (rollback) begin
        slow_mode <= 1'b1;
        entry_tail <= entry_next;
      end
      if (park_begin) begin
        entry_tail <= entry_next;
        slow_mode <= 1'b0;
      end
      if (unpark) begin
        row_alloc <= walk_last_row + 9'd1;
      end

      case (walk_state)
        WALK_SETTLE: begin
          walk_state <= WALK_START;
        end

        WALK_START: begin
          if (freeze) begin
            walk_state <= WALK_PARK;
          end else if (start_switch) begin
            entry_current <= entry_next_slot;
            walk_end <= entry_end[entry_next_slot];
            entry_next <= entry_next + 1'b1;
            walk_state <= WALK_LAND;
          end else if (start_same) begin
            walk_state <= WALK_READ;
          end else if (look_valid && !look_newread) begin
            walk_state <= WALK_SLOW;
          end
        end

        WALK_LAND: begin
          walk_state <= WALK_READ;
        end

        WALK_READ: begin
          if (walk_read_grant) begin
            walk_state <= WALK_CAPTURE;
          end
        end

        WALK_CAPTURE: begin
          walk_state <= WALK_EVAL;
        end

        WALK_EVAL: begin
          if (walk_eval_go) begin
            if (walk_ends) begin
              walk_last_index <= walk_index;
              walk_last_row <= walk_row;
              if (walk_block_last) begin
                walk_chain <= 4'd0;
              end else begin
                walk_chain <= walk_chain + 4'd1;
              end
              if (slow_mode) begin
                slow_mode <= 1'b0;
                row_alloc <= walk_row + 9'd1;
              end
              if (freeze) begin
                walk_state <= WALK_SETTLE;
              end else if (look_same) begin
                walk_state <= walk_read_grant ? WALK_CAPTURE : WALK_READ;
              end else if (look_switch) begin
                entry_current <= entry_next_slot;
                walk_end <= entry_end[entry_next_slot];
                entry_next <= entry_next + 1'b1;
                walk_state <= WALK_LAND;
              end else begin
                walk_state <= WALK_SETTLE;
              end
            end else if (walk_in_place) begin
              walk_state <= walk_read_grant ? WALK_CAPTURE : WALK_READ;
            end else begin
              walk_state <= WALK_SLOW;
            end
          end
        end

        WALK_PARK: begin
          if (unpark) begin
            walk_state <= WALK_SETTLE;
          end
        end

        WALK_SLOW: begin
          if (park_begin) begin
            walk_state <= WALK_PARK;
          end else if (slow_go) begin
            entry_current <= new_slot;
            walk_end <= new_base + {11'd0, new_count};
            entry_next <= entry_tail + 1'b1;
            row_alloc <= slow_row + {4'd0, new_count};
            walk_state <= WALK_LAND;
          end
        end

        default: begin
          walk_state <= WALK_SETTLE;
        end
      endcase
    end
  end

  // Track the walk position and the chain totals
  always_ff @(posedge clk) begin
    case (walk_state)
      WALK_START: begin
        chain_head_q <= look_head;
        chain_count_q <= 5'd0;
        chain_bytes_q <= 15'd0;
        chain_over_q <= 1'b0;
        chain_reads_q <= 7'd0;
        walk_index <= look_head;
        walk_index_next <= look_head + 16'd1;
        if (start_switch) begin
          walk_row <= entry_row[entry_next_slot];
          chain_row_q <= entry_row[entry_next_slot][7:0];
        end else if (start_same) begin
          walk_row <= look_row;
          chain_row_q <= look_row[7:0];
        end else begin
          slow_index <= look_head;
          slow_row <= walk_last_row + 9'd1;
          walk_row <= walk_last_row + 9'd1;
          chain_row_q <= walk_last_row[7:0] + 8'd1;
        end
      end

      WALK_CAPTURE: begin
        walk_desc_offset <= dcache_rdata[4:0];
        walk_desc_len <= dcache_rdata[95:64];
        walk_desc_flags <= dcache_rdata[98:96];
        walk_desc_next <= dcache_rdata[127:112];
      end

      WALK_EVAL: begin
        if (walk_eval_go) begin
          if (walk_ends) begin
            chain_head_q <= look_head;
            chain_count_q <= 5'd0;
            chain_bytes_q <= 15'd0;
            chain_over_q <= 1'b0;
            chain_reads_q <= 7'd0;
            walk_index <= look_head;
            walk_index_next <= look_head + 16'd1;
            if (look_same) begin
              walk_row <= look_row;
              chain_row_q <= look_row[7:0];
            end else if (look_switch) begin
              walk_row <= entry_row[entry_next_slot];
              chain_row_q <= entry_row[entry_next_slot][7:0];
            end
          end else begin
            chain_count_q <= walk_count_next;
            chain_bytes_q <= walk_bytes_next;
            chain_over_q <= walk_over_next;
            chain_reads_q <= walk_reads_next;
            walk_index <= walk_follow;
            walk_index_next <= walk_follow + 16'd1;
            walk_row <= walk_row + 9'd1;
            slow_index <= walk_follow;
            slow_row <= walk_row + 9'd1;
          end
        end
      end

      default: begin
      end
    endcase
  end

  // Look up the chain the walk takes next
  logic [BB:0]  look_block;
  logic [3:0]   look_chain;
  logic [BB-1:0] look_slot;
  logic         look_current;
  logic [BB:0]  look_distance;
  logic [BB:0]  issue_distance;
  logic         look_issued;
  logic [15:0]  look_head_next;
  logic [4:0]   look_offset;
  logic [7:0]   next_offset;

  assign look_current = (walk_state == WALK_SETTLE) || (walk_state == WALK_START);
  assign look_block = (walk_state == WALK_PARK) ? park_block
                    : ((look_current || !walk_block_last) ? block_head : block_head + 1'b1);
  assign look_chain = (walk_state == WALK_PARK) ? park_chain
                    : (look_current ? walk_chain : (walk_block_last ? 4'd0 : walk_chain + 4'd1));
  assign look_slot = look_block[BB-1:0];
  assign look_distance = look_block - block_head;
  assign issue_distance = issue_block - block_head;
  assign look_issued = (issue_distance > look_distance)
                     || ((issue_distance == look_distance) && (issue_chain > look_chain));
  assign look_head_next = heads[look_slot][look_chain];
  assign look_offset = look_head_next[4:0] - entry_base[entry_current][4:0];
  assign next_offset = walk_row[7:0] + 8'd1 - entry_row[entry_current][7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= (look_block != block_tail) && block_landed[look_slot] && look_issued
                  && !slow_mode && !rollback;
    end
  end

  always_ff @(posedge clk) begin
    look_head <= look_head_next;
    look_newread <= block_newread[look_slot][look_chain];
    look_after <= look_head_next > walk_index;
    look_ready <= entry_landed[entry_current] || (look_offset < entry_filled[entry_current]);
    next_ready <= entry_landed[entry_current] || (next_offset < {3'd0, entry_filled[entry_current]});
    look_row <= entry_row[entry_current] + look_head_next[8:0] - entry_base[entry_current][8:0];
  end

  // ---------------------------------------------------------------
  // Park on freeze: stop at a chain boundary, drop the reads ahead and
  // record every claimed chain not walked yet in INFL with no descriptors,
  // so that the image holds it. On unfreeze the walk starts again from the
  // same chain and writes those INFL entries again.

  // A chain that still waits for rows for its next read is parked as well,
  // because the rows may be held by chains that the gather will not begin.
  assign park_begin = freeze && ((walk_state == WALK_START) || (use_slow && !slow_go));
  assign park_slot = park_block[BB-1:0];
  assign park_done = (walk_state == WALK_PARK) && (park_block == block_tail);
  assign park_ready = (walk_state == WALK_PARK) && !park_done && block_landed[park_slot];
  assign park_emit = park_ready && park_phase;
  assign unpark = park_done && !freeze;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_phase <= 1'b0;
    end else if (park_begin || park_emit) begin
      park_phase <= 1'b0;
    end else if (park_ready) begin
      park_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (park_begin) begin
      park_block <= block_head;
      park_chain <= walk_chain;
      park_tail <= infl_tail;
    end else if (park_emit) begin
      if ({1'b0, park_chain} + 5'd1 == block_count[park_slot]) begin
        park_block <= park_block + 1'b1;
        park_chain <= 4'd0;
      end else begin
        park_chain <= park_chain + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Finish stage: INFL entry and chain queue

  logic         finish_error;
  logic [13:0]  finish_frame;
  logic [63:0]  finish_entry;

  assign finish_error = !finish_parked && (finish_bad || finish_over || (finish_bytes < 15'd13));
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
      finish_head <= look_head;
      finish_queue <= block_queue[park_slot];
      finish_parked <= 1'b1;
    end else if (walk_finish) begin
      finish_parked <= 1'b0;
      finish_head <= chain_head_q;
      finish_queue <= block_queue[head_slot];
      finish_row <= chain_row_q;
      finish_count <= walk_count_next;
      finish_bytes <= walk_bytes_next;
      finish_over <= walk_over_next;
      finish_reads <= walk_reads_next;
      finish_bad <= desc_bad;
    end
  end

  // Fetch walked entries back from INFL for the stream. The first row is
  // widened against the free pointer, which never passes a waiting chain.
  logic         stream_fetch;
  logic [7:0]   stream_fetch_index;
  logic [7:0]   stream_limit;

  assign stream_limit = (walk_state == WALK_PARK) ? park_tail : infl_tail;
  assign stream_fetch = running && !finish_valid && (stream_next != stream_limit)
                      && (({1'b0, queued_write_ptr - queued_read_ptr} + {2'd0, stream_fetch_stage}) < 3'(QUEUED));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_next <= 8'd0;
      stream_fetch_stage <= 1'b0;
    end else begin
      stream_fetch_stage <= stream_fetch;
      if (stream_fetch) begin
        stream_next <= stream_next + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_fetch) begin
      stream_fetch_index <= stream_next;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_fetch_stage) begin
      queued_infl[queued_write_ptr[0]] <= stream_fetch_index;
      queued_error[queued_write_ptr[0]] <= infl_rdata[1];
      queued_queue[queued_write_ptr[0]] <= infl_rdata[9:2];
      queued_frame[queued_write_ptr[0]] <= infl_rdata[39:26];
      queued_row[queued_write_ptr[0]] <= row_free + {1'b0, infl_rdata[47:40] - row_free[7:0]};
      queued_count[queued_write_ptr[0]] <= infl_rdata[52:48];
      queued_reads[queued_write_ptr[0]] <= infl_rdata[59:53];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      infl_tail <= 8'd0;
      error_count <= 16'd0;
    end else if (unpark) begin
      infl_tail <= park_tail;
    end else if (finish_valid) begin
      infl_tail <= infl_tail + 8'd1;
      error_count <= error_count + {15'd0, finish_error};
    end
  end

  // ---------------------------------------------------------------
  // Stream to the gather

  logic         queued_slot;
  logic [8:0]   stream_first_row;
  logic         queued_has;
  logic         error_pass;
  logic         stream_request;
  logic         stream_last_desc;
  logic [8:0]   stream_row;
  logic         output_push;
  logic         output_pop;

  assign queued_slot = queued_read_ptr[0];
  assign queued_has = queued_write_ptr != queued_read_ptr;
  assign error_pass = queued_has && queued_error[queued_slot] && (output_fill == 2'd0) && !stream_pending;
  assign stream_request = queued_has && !queued_error[queued_slot]
                        && (({1'b0, output_fill} + {2'd0, stream_pending}) < 3'(OUTPUT_DEPTH));
  assign stream_read_grant = stream_request && !drain_write && !walk_read_request;
  assign stream_last_desc = ({1'b0, stream_pos} + 5'd1) == queued_count[queued_slot];
  assign stream_first_row = queued_row[queued_slot];
  assign stream_row = stream_first_row + {5'd0, stream_pos};
  assign output_push = stream_pending;
  assign output_pop = chain_valid && chain_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_read_ptr <= 2'd0;
      queued_write_ptr <= 2'd0;
      stream_pos <= 4'd0;
      stream_pending <= 1'b0;
      row_free <= 9'd0;
    end else begin
      if (stream_fetch_stage) begin
        queued_write_ptr <= queued_write_ptr + 2'd1;
      end
      stream_pending <= stream_read_grant;
      if (error_pass) begin
        queued_read_ptr <= queued_read_ptr + 2'd1;
        row_free <= stream_first_row + {4'd0, queued_count[queued_slot]};
      end else if (stream_read_grant) begin
        row_free <= stream_row + 9'd1;
        if (stream_last_desc) begin
          queued_read_ptr <= queued_read_ptr + 2'd1;
          stream_pos <= 4'd0;
        end else begin
          stream_pos <= stream_pos + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_read_grant) begin
      stream_pending_first <= stream_pos == 4'd0;
      stream_pending_last <= stream_last_desc;
      stream_pending_queue <= queued_queue[queued_slot];
      stream_pending_infl <= queued_infl[queued_slot];
      stream_pending_frame <= queued_frame[queued_slot];
      stream_pending_reads <= queued_reads[queued_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (output_push) begin
      output_addr[output_write_ptr] <= dcache_rdata[63:0];
      output_len[output_write_ptr] <= dcache_rdata[95:64];
      output_first[output_write_ptr] <= stream_pending_first;
      output_last[output_write_ptr] <= stream_pending_last;
      output_queue[output_write_ptr] <= stream_pending_queue;
      output_infl[output_write_ptr] <= stream_pending_infl;
      output_frame[output_write_ptr] <= stream_pending_frame;
      output_reads[output_write_ptr] <= stream_pending_reads;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_read_ptr <= 2'd0;
      output_write_ptr <= 2'd0;
      output_fill <= 2'd0;
      infl_begin <= 8'd0;
    end else begin
      if (output_push) begin
        output_write_ptr <= (output_write_ptr == 2'(OUTPUT_DEPTH - 1)) ? 2'd0 : output_write_ptr + 2'd1;
      end
      if (output_pop) begin
        output_read_ptr <= (output_read_ptr == 2'(OUTPUT_DEPTH - 1)) ? 2'd0 : output_read_ptr + 2'd1;
      end
      output_fill <= output_fill + {1'b0, output_push} - {1'b0, output_pop};
      if (error_pass || (output_pop && output_first[output_read_ptr])) begin
        infl_begin <= infl_begin + 8'd1;
      end
    end
  end

  assign chain_valid = output_fill != 2'd0;
  assign chain_addr = output_addr[output_read_ptr];
  assign chain_len = output_len[output_read_ptr];
  assign chain_first = output_first[output_read_ptr];
  assign chain_last = output_last[output_read_ptr];
  assign chain_queue = output_queue[output_read_ptr];
  assign chain_infl = output_infl[output_read_ptr];
  assign chain_frame_bytes = output_frame[output_read_ptr];
  assign chain_reads = output_reads[output_read_ptr];

  // ---------------------------------------------------------------
  // DCACHE port: landing writes first, then the walk, then the stream

  logic         dcache_enable;
  logic [7:0]   dcache_addr;

  assign dcache_enable = drain_write || walk_read_request || stream_read_grant;
  assign dcache_addr = drain_write ? drain_row
                     : (walk_read_request ? walk_read_row : stream_row[7:0]);

  vtx_sram_256x128 u_dcache (
    .clk    (clk),
    .enable (dcache_enable),
    .write  (drain_write),
    .addr   (dcache_addr),
    .wdata  (drain_word),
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
  assign infl_addr = finish_valid ? infl_tail
                   : stream_fetch ? stream_next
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
      infl_head <= 8'd0;
    end else begin
      infl_read_stage <= infl_read_take;
      infl_snap_stage <= infl_snap_take;
      infl_read_rsp_valid <= infl_read_stage;
      infl_snap_rsp_valid <= infl_snap_stage;
      if (infl_retire) begin
        infl_head <= infl_head + 8'd1;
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

  assign idle = !claim_busy && !avail_pending && ((block_head == block_tail) || park_done) && !read_valid
              && (entry_out == '0) && (land_fill == 4'd0) && !in_valid && !finish_valid;

endmodule
