// Snapshot freeze and restore
module vtx_snapshot (
  input  logic         clk,
  input  logic         rst_n,

  // control from vtx_register_access
  input  logic         control_freeze,
  input  logic         control_restore,
  input  logic [63:0]  image_addr,

  // engine control and status
  output logic         discard,
  output logic         freeze,
  output logic         sched_enable,
  output logic         frozen,
  output logic         restore_done,

  // idle levels
  input  logic         doorbell_empty,
  input  logic         fetch_idle,
  input  logic         gather_idle,
  input  logic         reorder_idle,
  input  logic         assembler_idle,
  input  logic         used_idle,

  // context access
  output logic         snap_access_valid,
  input  logic         snap_access_ready,
  output logic         snap_access_write,
  output logic         snap_access_select,
  output logic [7:0]   snap_access_queue,
  output logic [127:0] snap_access_wdata,
  input  logic         snap_access_rsp_valid,
  input  logic [127:0] snap_access_rsp_rdata,

  // inflight table
  output logic         infl_snap_valid,
  input  logic         infl_snap_ready,
  output logic [7:0]   infl_snap_index,
  input  logic         infl_snap_rsp_valid,
  input  logic [63:0]  infl_snap_rsp_entry,
  input  logic [8:0]   infl_begin,
  input  logic [8:0]   infl_tail,

  // replay to the descriptor fetch
  output logic         replay_valid,
  input  logic         replay_ready,
  output logic [7:0]   replay_queue,
  output logic [15:0]  replay_head,

  // reads through vtx_gather
  output logic         snap_read_valid,
  input  logic         snap_read_ready,
  output logic [63:0]  snap_read_addr,
  output logic [8:0]   snap_read_len,
  output logic [31:0]  snap_read_info,
  output logic         snap_read_kind,

  // completion beats
  input  logic         snap_beat_valid,
  input  logic [255:0] snap_beat_data,
  input  logic [31:0]  snap_beat_info,
  input  logic [3:0]   snap_beat_index,
  input  logic         snap_beat_last,
  input  logic         snap_beat_kind,
  output logic         snap_hold,

  // avail index refresh
  output logic         refresh_update_valid,
  input  logic         refresh_update_ready,
  output logic [7:0]   refresh_update_queue,
  output logic [15:0]  refresh_update_avail,

  // image writes through vtx_used_writer
  output logic         snap_write_valid,
  input  logic         snap_write_ready,
  output logic [63:0]  snap_write_addr,
  output logic [255:0] snap_write_data
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_SAVE_READ,
    STATE_SAVE_WAIT,
    STATE_SAVE_WRITE,
    STATE_SAVE_FLUSH,
    STATE_FROZEN,
    STATE_LOAD,
    STATE_REFRESH_ENABLE,
    STATE_REFRESH_ENABLE_WAIT,
    STATE_REFRESH_ADDRESS,
    STATE_REFRESH_ADDRESS_WAIT,
    STATE_REFRESH_READ,
    STATE_REFRESH_FINISH,
    STATE_RESTORED
  } state_t;

  localparam int IMAGE_BEATS = 320;
  localparam int CONTEXT_BEATS = 256;
  localparam int REFRESH_CREDITS = 8;

  // Beats in the image buffer. snap_hold rises the cycle after the first
  // beat lands, and three more beats can arrive from then on.
  localparam int BUFFER_BEATS = 4;

  state_t state;

  logic         fresh;
  logic         restore_previous;
  logic         restore_start;
  logic         after_restore;
  logic [1:0]   settle;
  logic         all_idle;

  // image position
  logic [8:0]   beat;
  logic [1:0]   part;
  logic         context_beat;
  logic [8:0]   infl_count;
  logic [7:0]   entry;
  logic         entry_present;
  logic [8:0]   address_beat;
  logic [63:5]  image_beat_addr;

  // image buffer
  logic [255:0] buffer [BUFFER_BEATS];
  logic [1:0]   buffer_write;
  logic [1:0]   buffer_read;
  logic [2:0]   buffer_count;
  logic         buffer_push;
  logic         buffer_pop;
  logic [255:0] head;
  logic         head_valid;

  // restore reads
  logic [8:0]   read_beat;
  logic         read_outstanding;
  logic         read_issue;

  // refresh
  logic [7:0]   refresh_queue;
  logic [63:0]  refresh_addr;
  logic [3:0]   credits;
  logic [23:0]  pending [REFRESH_CREDITS];
  logic [3:0]   pending_write;
  logic [3:0]   pending_read;
  logic         pending_push;
  logic         pending_pop;
  logic         refresh_issue;
  logic [3:0]   beat_lane;

  // snap_beat_index is not needed because one read is outstanding at a time and its
  // beats arrive in address order. Address bits [4:0] are zero, and the info
  // field carries only the queue and lane.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         unused;
  assign unused = ^{snap_beat_index, image_addr[4:0], snap_beat_info[31:12]};
  /* verilator lint_on UNUSEDSIGNAL */

  // Group idle levels
  assign all_idle = doorbell_empty && fetch_idle && gather_idle && reorder_idle && assembler_idle && used_idle;

  // Detect a new restore request
  // Only an engine fresh from a core reset takes a restore, because a frozen
  // one still holds its own unwalked chains. Any other rise is ignored, and
  // RESTORE must fall and rise again to be taken.
  assign restore_start = control_restore && !restore_previous && state == STATE_IDLE && fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_previous <= 1'b0;
      fresh <= 1'b1;
    end else begin
      restore_previous <= control_restore;
      if (!fetch_idle || state != STATE_IDLE) begin
        fresh <= 1'b0;
      end
    end
  end

  // Locate the current image beat
  assign context_beat = beat < 9'(CONTEXT_BEATS);
  assign infl_count = infl_tail - infl_begin;
  assign entry = {beat[5:0], part};
  assign entry_present = {1'b0, entry} < infl_count;
  assign address_beat = (state == STATE_LOAD) ? read_beat : beat;
  assign image_beat_addr = image_addr[63:5] + 59'(address_beat);

  // Buffer image beats
  assign buffer_push = snap_beat_valid && !snap_beat_kind;
  assign head = buffer[buffer_read];
  assign head_valid = head[64 * part];

  // Slot 0 also collects the beat being saved. Its rows and entries are
  // written through constant selects, because Yosys writes a variable
  // select into an array word with a negative offset, which Verilator
  // takes as offset 0.
  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer[buffer_write] <= snap_beat_data;
    end else if (state == STATE_SAVE_WAIT && snap_access_rsp_valid) begin
      for (int half = 0; half < 2; half++) begin
        if (part[0] == 1'(half)) begin
          buffer[0][128 * half +: 128] <= snap_access_rsp_rdata;
        end
      end
    end else begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (part == 2'(quarter)) begin
          if (state == STATE_SAVE_READ && !context_beat && !entry_present) begin
            buffer[0][64 * quarter +: 64] <= 64'd0;
          end else if (state == STATE_SAVE_WAIT && infl_snap_rsp_valid) begin
            buffer[0][64 * quarter +: 64] <= infl_snap_rsp_entry;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_push) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  // Hold completions while context beats wait
  // Only context beats are held back. Replays can wait on descriptor reads of
  // the fetch, so holding the completion port then could deadlock. INFL beats
  // are read 128 bytes at a time into an empty buffer instead.
  assign snap_hold = state == STATE_LOAD && context_beat && buffer_count != 3'd0;

  // Issue image reads one at a time
  assign read_issue = state == STATE_LOAD
                   && !read_outstanding
                   && read_beat < 9'(IMAGE_BEATS)
                   && (read_beat < 9'(CONTEXT_BEATS) || buffer_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= 9'd0;
      read_outstanding <= 1'b0;
    end else begin
      if (state != STATE_LOAD) begin
        read_beat <= 9'd0;
      end else if (read_issue && snap_read_ready) begin
        read_beat <= read_beat + ((read_beat < 9'(CONTEXT_BEATS)) ? 9'd8 : 9'd4);
      end

      if (read_issue && snap_read_ready) begin
        read_outstanding <= 1'b1;
      end else if (buffer_push && snap_beat_last) begin
        read_outstanding <= 1'b0;
      end
    end
  end

  // Pop restored beats
  always_comb begin
    buffer_pop = 1'b0;
    if (state == STATE_LOAD && buffer_count != 3'd0) begin
      if (context_beat) begin
        buffer_pop = snap_access_ready && part[0];
      end else begin
        buffer_pop = (replay_ready || !head_valid) && part == 2'd3;
      end
    end
  end

  // Request context rows
  always_comb begin
    snap_access_valid = 1'b0;
    snap_access_write = 1'b0;
    snap_access_select = beat[7];
    snap_access_queue = {beat[6:0], part[0]};
    case (state)
      STATE_SAVE_READ: begin
        snap_access_valid = context_beat;
      end
      STATE_LOAD: begin
        snap_access_valid = context_beat && buffer_count != 3'd0;
        snap_access_write = 1'b1;
      end
      STATE_REFRESH_ENABLE: begin
        snap_access_valid = 1'b1;
        snap_access_select = 1'b1;
        snap_access_queue = refresh_queue;
      end
      STATE_REFRESH_ADDRESS: begin
        snap_access_valid = 1'b1;
        snap_access_select = 1'b0;
        snap_access_queue = refresh_queue;
      end
      default: begin
      end
    endcase
  end

  assign snap_access_wdata = head[128 * part[0] +: 128];

  // Read inflight entries and replay them
  assign infl_snap_valid = state == STATE_SAVE_READ && !context_beat && entry_present;
  assign infl_snap_index = infl_begin[7:0] + entry;

  assign replay_valid = state == STATE_LOAD && !context_beat && buffer_count != 3'd0 && head_valid;
  assign replay_queue = head[64 * part + 2 +: 8];
  assign replay_head = head[64 * part + 10 +: 16];

  // Write the image beat
  assign snap_write_valid = state == STATE_SAVE_WRITE;
  assign snap_write_addr = {image_beat_addr, 5'd0};
  assign snap_write_data = buffer[0];

  // Issue refresh and image reads
  assign refresh_issue = state == STATE_REFRESH_READ && credits != 4'(REFRESH_CREDITS);
  assign snap_read_valid = read_issue || refresh_issue;
  assign snap_read_kind = state != STATE_LOAD;
  assign snap_read_addr = (state == STATE_LOAD) ? {image_beat_addr, 5'd0} : refresh_addr;
  assign snap_read_len = (state != STATE_LOAD) ? 9'd2 : (read_beat < 9'(CONTEXT_BEATS)) ? 9'd256 : 9'd128;
  assign snap_read_info = (state == STATE_LOAD) ? 32'd0 : {20'd0, refresh_addr[4:1], refresh_queue};

  // Queue refresh results
  // Credits count reads issued and not yet passed to vtx_context, so the
  // queue never overflows and refresh beats are never held.
  assign beat_lane = snap_beat_info[11:8];
  assign pending_push = snap_beat_valid && snap_beat_kind;
  assign pending_pop = refresh_update_valid && refresh_update_ready;

  always_ff @(posedge clk) begin
    if (pending_push) begin
      pending[pending_write[2:0]] <= {snap_beat_data[16 * beat_lane +: 16], snap_beat_info[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 4'd0;
      pending_read <= 4'd0;
      credits <= 4'd0;
    end else begin
      if (pending_push) begin
        pending_write <= pending_write + 4'd1;
      end
      if (pending_pop) begin
        pending_read <= pending_read + 4'd1;
      end
      credits <= credits + 4'(refresh_issue && snap_read_ready) - 4'(pending_pop);
    end
  end

  assign refresh_update_valid = pending_write != pending_read;
  assign refresh_update_queue = pending[pending_read[2:0]][7:0];
  assign refresh_update_avail = pending[pending_read[2:0]][23:8];

  // Capture the avail index address
  always_ff @(posedge clk) begin
    if (state == STATE_REFRESH_ADDRESS_WAIT && snap_access_rsp_valid) begin
      refresh_addr <= snap_access_rsp_rdata[127:64] + 64'd2;
    end
  end

  // Sequence freeze, image write, restore and refresh
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      beat <= 9'd0;
      part <= 2'd0;
      settle <= 2'd0;
      after_restore <= 1'b0;
      refresh_queue <= 8'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          beat <= 9'd0;
          part <= 2'd0;
          settle <= 2'd0;
          if (restore_start) begin
            state <= STATE_LOAD;
          end else if (control_freeze) begin
            state <= STATE_DRAIN;
          end
        end

        // Require four idle cycles in a row, because a unit that has just
        // handed work to the next one can show idle before the next one
        // shows busy.
        STATE_DRAIN: begin
          if (!all_idle) begin
            settle <= 2'd0;
          end else if (settle == 2'd3) begin
            state <= STATE_SAVE_READ;
          end else begin
            settle <= settle + 2'd1;
          end
        end

        STATE_SAVE_READ: begin
          if (context_beat) begin
            if (snap_access_ready) begin
              state <= STATE_SAVE_WAIT;
            end
          end else if (entry_present) begin
            if (infl_snap_ready) begin
              state <= STATE_SAVE_WAIT;
            end
          end else if (part == 2'd3) begin
            state <= STATE_SAVE_WRITE;
          end else begin
            part <= part + 2'd1;
          end
        end

        STATE_SAVE_WAIT: begin
          if (snap_access_rsp_valid || infl_snap_rsp_valid) begin
            if (context_beat ? part[0] : part == 2'd3) begin
              state <= STATE_SAVE_WRITE;
            end else begin
              part <= part + 2'd1;
              state <= STATE_SAVE_READ;
            end
          end
        end

        STATE_SAVE_WRITE: begin
          if (snap_write_ready) begin
            part <= 2'd0;
            beat <= beat + 9'd1;
            if (beat == 9'(IMAGE_BEATS - 1)) begin
              state <= STATE_SAVE_FLUSH;
            end else begin
              state <= STATE_SAVE_READ;
            end
          end
        end

        // Wait for the write transfer of the last beat. The used writer is
        // idle once its port and skid registers are empty, and it has no
        // other work while the engine is drained.
        STATE_SAVE_FLUSH: begin
          if (used_idle) begin
            state <= STATE_FROZEN;
          end
        end

        STATE_FROZEN: begin
          beat <= 9'd0;
          part <= 2'd0;
          refresh_queue <= 8'd0;
          if (restore_start) begin
            state <= STATE_LOAD;
          end else if (!control_freeze) begin
            after_restore <= 1'b0;
            state <= STATE_REFRESH_ENABLE;
          end
        end

        STATE_LOAD: begin
          refresh_queue <= 8'd0;
          if (context_beat) begin
            if (snap_access_valid && snap_access_ready) begin
              part <= {1'b0, !part[0]};
            end
          end else if (buffer_count != 3'd0 && (replay_ready || !head_valid)) begin
            part <= part + 2'd1;
          end
          if (buffer_pop) begin
            beat <= beat + 9'd1;
            if (beat == 9'(IMAGE_BEATS - 1)) begin
              after_restore <= 1'b1;
              state <= STATE_REFRESH_ENABLE;
            end
          end
        end

        STATE_REFRESH_ENABLE: begin
          if (snap_access_ready) begin
            state <= STATE_REFRESH_ENABLE_WAIT;
          end
        end

        STATE_REFRESH_ENABLE_WAIT: begin
          if (snap_access_rsp_valid) begin
            if (snap_access_rsp_rdata[126]) begin
              state <= STATE_REFRESH_ADDRESS;
            end else if (refresh_queue == 8'd255) begin
              state <= STATE_REFRESH_FINISH;
            end else begin
              refresh_queue <= refresh_queue + 8'd1;
              state <= STATE_REFRESH_ENABLE;
            end
          end
        end

        STATE_REFRESH_ADDRESS: begin
          if (snap_access_ready) begin
            state <= STATE_REFRESH_ADDRESS_WAIT;
          end
        end

        STATE_REFRESH_ADDRESS_WAIT: begin
          if (snap_access_rsp_valid) begin
            state <= STATE_REFRESH_READ;
          end
        end

        STATE_REFRESH_READ: begin
          if (refresh_issue && snap_read_ready) begin
            if (refresh_queue == 8'd255) begin
              state <= STATE_REFRESH_FINISH;
            end else begin
              refresh_queue <= refresh_queue + 8'd1;
              state <= STATE_REFRESH_ENABLE;
            end
          end
        end

        STATE_REFRESH_FINISH: begin
          if (credits == 4'd0 && after_restore) begin
            state <= STATE_RESTORED;
          end else if (credits == 4'd0) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          if (!control_restore) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Drive engine levels
  assign discard = state == STATE_DRAIN
                || state == STATE_SAVE_READ
                || state == STATE_SAVE_WAIT
                || state == STATE_SAVE_WRITE
                || state == STATE_SAVE_FLUSH
                || state == STATE_FROZEN
                || (state == STATE_LOAD && context_beat);

  assign freeze = discard
               || (!after_restore && (state == STATE_REFRESH_ENABLE
                                   || state == STATE_REFRESH_ENABLE_WAIT
                                   || state == STATE_REFRESH_ADDRESS
                                   || state == STATE_REFRESH_ADDRESS_WAIT
                                   || state == STATE_REFRESH_READ
                                   || state == STATE_REFRESH_FINISH));

  assign sched_enable = state == STATE_IDLE || state == STATE_RESTORED;
  assign frozen = state == STATE_FROZEN;
  assign restore_done = state == STATE_RESTORED;

endmodule
