// Queue context store
module vtx_context (
  input  logic         clk,
  input  logic         rst_n,

  output logic [255:0] pending,
  output logic         init_done,

  // doorbell and refresh updates
  input  logic         doorbell_update_valid,
  output logic         doorbell_update_ready,
  input  logic [7:0]   doorbell_update_queue,
  input  logic [15:0]  doorbell_update_avail,
  input  logic         refresh_update_valid,
  output logic         refresh_update_ready,
  input  logic [7:0]   refresh_update_queue,
  input  logic [15:0]  refresh_update_avail,

  // fetch claim
  input  logic         fetch_claim_valid,
  output logic         fetch_claim_ready,
  input  logic [7:0]   fetch_claim_queue,
  input  logic [4:0]   fetch_claim_max,
  output logic         fetch_grant_valid,
  output logic [4:0]   fetch_grant_count,
  output logic [15:0]  fetch_grant_next_avail,
  output logic [15:0]  fetch_grant_size,
  output logic [63:0]  fetch_grant_desc_addr,
  output logic [63:0]  fetch_grant_avail_addr,

  // used update
  input  logic         used_update_valid,
  output logic         used_update_ready,
  input  logic [7:0]   used_update_queue,
  input  logic [4:0]   used_update_count,
  output logic         used_grant_valid,
  output logic [15:0]  used_grant_used_idx,
  output logic [15:0]  used_grant_size,
  output logic [63:0]  used_grant_used_addr,

  // register ring access
  input  logic         ring_access_valid,
  output logic         ring_access_ready,
  input  logic         ring_access_write,
  input  logic         ring_access_select,
  input  logic [7:0]   ring_access_queue,
  input  logic [127:0] ring_access_wdata,
  output logic         ring_access_rsp_valid,
  output logic [127:0] ring_access_rsp_rdata,

  // snapshot access
  input  logic         snap_access_valid,
  output logic         snap_access_ready,
  input  logic         snap_access_write,
  input  logic         snap_access_select,
  input  logic [7:0]   snap_access_queue,
  input  logic [127:0] snap_access_wdata,
  output logic         snap_access_rsp_valid,
  output logic [127:0] snap_access_rsp_rdata
);

  // Clear sweep
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_row <= clear_row + 8'd1;
      init_done <= clear_row == 8'd255;
    end
  end

  // Fixed priority: ring, snapshot, used, doorbell, refresh, fetch.
  // A claim can wait behind the higher requesters only for a bounded time:
  // the doorbell unit rests two cycles after each accepted update, so a
  // waiting claim takes at least every other slot from a doorbell flood,
  // used updates are limited by the chains the fetch has written, and
  // ring, snapshot and refresh accesses come one at a time from slow
  // sequencers.
  logic slot_busy;
  logic slot_free;

  assign slot_free = init_done && !slot_busy;
  assign ring_access_ready = slot_free;
  assign snap_access_ready = slot_free && !ring_access_valid;
  assign used_update_ready = snap_access_ready && !snap_access_valid;
  assign doorbell_update_ready = used_update_ready && !used_update_valid;
  assign refresh_update_ready = doorbell_update_ready && !doorbell_update_valid;
  assign fetch_claim_ready = refresh_update_ready && !refresh_update_valid;

  logic take_ring;
  logic take_snap;
  logic take_used;
  logic take_doorbell;
  logic take_refresh;
  logic take_fetch;
  logic take_any;

  assign take_ring = ring_access_valid && ring_access_ready;
  assign take_snap = snap_access_valid && snap_access_ready;
  assign take_used = used_update_valid && used_update_ready;
  assign take_doorbell = doorbell_update_valid && doorbell_update_ready;
  assign take_refresh = refresh_update_valid && refresh_update_ready;
  assign take_fetch = fetch_claim_valid && fetch_claim_ready;
  assign take_any = take_ring || take_snap || take_used || take_doorbell || take_refresh || take_fetch;

  // Select the accepted request
  logic [7:0]  take_queue;
  logic        take_write;
  logic        take_select;
  logic [15:0] take_avail;
  logic [4:0]  take_count;

  always_comb begin
    take_queue = fetch_claim_queue;
    take_write = 1'b0;
    take_select = 1'b1;
    take_avail = refresh_update_avail;
    take_count = fetch_claim_max;
    if (take_ring) begin
      take_queue = ring_access_queue;
      take_write = ring_access_write;
      take_select = ring_access_select;
    end else if (take_snap) begin
      take_queue = snap_access_queue;
      take_write = snap_access_write;
      take_select = snap_access_select;
    end else if (take_used) begin
      take_queue = used_update_queue;
      take_count = used_update_count;
    end else if (take_doorbell) begin
      take_queue = doorbell_update_queue;
      take_avail = doorbell_update_avail;
    end else if (take_refresh) begin
      take_queue = refresh_update_queue;
    end
  end

  // Hold the request for its write cycle
  logic        kind_ring;
  logic        kind_snap;
  logic        kind_used;
  logic        kind_doorbell;
  logic        kind_refresh;
  logic        kind_fetch;
  logic        access_write;
  logic        access_select;
  logic [7:0]  access_queue;
  logic [15:0] request_avail;
  logic [4:0]  request_count;
  logic [127:0] row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
    end else begin
      slot_busy <= take_any;
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      kind_ring <= take_ring;
      kind_snap <= take_snap;
      kind_used <= take_used;
      kind_doorbell <= take_doorbell;
      kind_refresh <= take_refresh;
      kind_fetch <= take_fetch;
      access_write <= take_write;
      access_select <= take_select;
      access_queue <= take_queue;
      request_avail <= take_avail;
      request_count <= take_count;
    end
  end

  // Row register: write data of a ring or snapshot write in the write
  // cycle, then the row read, which drives the responses and grants.
  logic [127:0] ctx0_rdata;
  logic [127:0] ctx1_rdata;
  logic         direct;

  assign direct = kind_ring || kind_snap;

  always_ff @(posedge clk) begin
    if (take_ring) begin
      row <= ring_access_wdata;
    end else if (take_snap) begin
      row <= snap_access_wdata;
    end else if (slot_busy) begin
      row <= (kind_fetch || (direct && !access_select)) ? ctx0_rdata : ctx1_rdata;
    end
  end

  // CTX1 fields as read
  logic [15:0] size;
  logic [15:0] avail;
  logic [15:0] next_avail;
  logic [15:0] used;
  logic        enabled;

  assign size = ctx1_rdata[77:62];
  assign avail = ctx1_rdata[93:78];
  assign next_avail = ctx1_rdata[109:94];
  assign used = ctx1_rdata[125:110];
  assign enabled = ctx1_rdata[126];

  // Refresh only moves the avail index forward. The new index is further
  // ahead of next-avail than the stored one, modulo 2^16, exactly when it
  // lies outside the circular range from next-avail to the stored index,
  // which three compares decide faster than two subtracts and a compare.
  logic no_wrap;
  logic from_next;
  logic to_avail;
  logic request_newer;

  assign no_wrap = next_avail <= avail;
  assign from_next = next_avail <= request_avail;
  assign to_avail = request_avail <= avail;
  assign request_newer = no_wrap ? !(from_next && to_avail) : !(from_next || to_avail);

  // Take a doorbell's or refresh's index only if it is also no more than a
  // ring ahead of next-avail. A late doorbell overtaken by a refresh would
  // otherwise put avail behind next-avail and fetch entries never posted.
  logic [15:0] request_ahead;
  logic        request_in_ring;
  logic        request_accepted;

  assign request_ahead = request_avail - next_avail;
  assign request_in_ring = request_ahead <= size;
  assign request_accepted = request_newer && request_in_ring;

  // Claim min(max, avail - next, room to the ring end). The row arrives
  // late from the macro, so each candidate is formed as a 5-bit count
  // saturated at 31, which is exact because max is at most 16, and no
  // full-width subtract or increment lies on the way to the write data.
  logic [15:0] size_mask;
  logic [5:0]  ahead_low;
  logic        ahead_small;
  logic [15:0] room_less_one;
  logic        room_small;
  logic [4:0]  avail_count;
  logic [4:0]  room_count;
  logic        avail_least;
  logic        room_least;
  logic [4:0]  claim_count;

  for (genvar i = 0; i < 15; i++) begin : g_size_mask
    assign size_mask[i] = |size[15:i + 1];
  end
  assign size_mask[15] = 1'b0;

  assign ahead_low = {1'b0, avail[4:0]} - {1'b0, next_avail[4:0]};
  assign ahead_small = ahead_low[5] ? avail[15:5] == next_avail[15:5] + 11'd1 : avail[15:5] == next_avail[15:5];
  assign avail_count = ahead_small ? ahead_low[4:0] : 5'd31;
  assign room_less_one = ~next_avail & size_mask;
  assign room_small = ~|room_less_one[15:4];
  assign room_count = room_small ? {1'b0, room_less_one[3:0]} + 5'd1 : 5'd31;
  assign avail_least = avail_count <= request_count && avail_count <= room_count;
  assign room_least = room_count <= request_count;

  always_comb begin
    if (!enabled) begin
      claim_count = 5'd0;
    end else if (avail_least) begin
      claim_count = avail_count;
    end else if (room_least) begin
      claim_count = room_count;
    end else begin
      claim_count = request_count;
    end
  end

  // Build the CTX1 write row. The late selects of the claim and the
  // refresh act on the last mux level only.
  logic         claim_write;
  logic         claim_to_avail;
  logic         claim_to_ring_end;
  logic         refresh_write;
  logic [127:0] base_row;
  logic [15:0]  write_avail;
  logic [15:0]  write_next;
  logic [127:0] ctx1_wdata;

  assign claim_write = init_done && !direct && kind_fetch && enabled;
  assign claim_to_avail = claim_write && avail_least;
  assign claim_to_ring_end = claim_write && !avail_least && room_least;
  assign refresh_write = init_done && !direct && (kind_refresh || kind_doorbell) && enabled && request_accepted;

  always_comb begin
    if (!init_done) begin
      base_row = 128'd0;
    end else if (direct) begin
      base_row = row;
    end else begin
      base_row = ctx1_rdata;
      if (kind_used) begin
        base_row[125:110] = used + {11'd0, request_count};
      end
      if (claim_write) begin
        base_row[109:94] = next_avail + {11'd0, request_count};
      end
    end
  end

  assign write_avail = refresh_write ? request_avail : base_row[93:78];

  always_comb begin
    if (claim_to_avail) begin
      write_next = avail;
    end else if (claim_to_ring_end) begin
      write_next = (next_avail | size_mask) + 16'd1;
    end else begin
      write_next = base_row[109:94];
    end
  end

  assign ctx1_wdata = {base_row[127:110], write_next, write_avail, base_row[77:0]};

  // Pending after the write, with the compares taken before the muxes
  logic ctx1_update;
  logic pending_value;
  logic row_pending;
  logic read_pending;
  logic request_pending;

  assign ctx1_update = slot_busy && (!direct || (access_write && access_select));
  assign row_pending = row[126] && row[93:78] != row[109:94];
  assign read_pending = enabled && avail != next_avail;
  assign request_pending = enabled && request_avail != next_avail;

  always_comb begin
    if (direct) begin
      pending_value = row_pending;
    end else if (kind_fetch) begin
      pending_value = enabled && !avail_least;
    end else if (refresh_write) begin
      pending_value = request_pending;
    end else begin
      pending_value = read_pending;
    end
  end

  // Macro ports: read in the accept cycle, write in the next. A read in
  // the cycle after a write of the same row gets the written row from the
  // macro itself, because the write lands on the edge before the read, so
  // no bypass path is needed.
  logic        ctx0_enable;
  logic        ctx0_write;
  logic        ctx1_enable;
  logic        ctx1_write;
  logic [7:0]  row_address;
  logic [7:0]  ctx1_address;
  logic        take_ctx0;
  logic        take_ctx1;

  assign take_ctx0 = take_fetch || ((take_ring || take_snap) && !take_select);
  assign take_ctx1 = take_any && (take_select || take_fetch);
  assign row_address = slot_busy ? access_queue : take_queue;
  assign ctx0_write = slot_busy && direct && access_write && !access_select;
  assign ctx0_enable = take_ctx0 || ctx0_write;
  assign ctx1_write = !init_done || ctx1_update;
  assign ctx1_enable = take_ctx1 || ctx1_write;
  assign ctx1_address = init_done ? row_address : clear_row;

  vtx_sram_256x128 u_ctx0 (
    .clk    (clk),
    .enable (ctx0_enable),
    .write  (ctx0_write),
    .addr   (row_address),
    .wdata  (row),
    .rdata  (ctx0_rdata)
  );

  vtx_sram_256x128 u_ctx1 (
    .clk    (clk),
    .enable (ctx1_enable),
    .write  (ctx1_write),
    .addr   (ctx1_address),
    .wdata  (ctx1_wdata),
    .rdata  (ctx1_rdata)
  );

  // Grant and response pulses
  logic [4:0]  grant_count;
  logic [15:0] grant_next_avail;
  logic [15:0] grant_size;
  logic        pending_strobe;
  logic        pending_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_access_rsp_valid <= 1'b0;
      snap_access_rsp_valid <= 1'b0;
      used_grant_valid <= 1'b0;
      fetch_grant_valid <= 1'b0;
      pending_strobe <= 1'b0;
    end else begin
      ring_access_rsp_valid <= slot_busy && kind_ring;
      snap_access_rsp_valid <= slot_busy && kind_snap;
      used_grant_valid <= slot_busy && kind_used;
      fetch_grant_valid <= slot_busy && kind_fetch;
      pending_strobe <= ctx1_update;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_busy) begin
      grant_count <= claim_count;
      grant_next_avail <= next_avail;
      grant_size <= size;
      pending_written <= pending_value;
    end
  end

  assign fetch_grant_count = grant_count;
  assign fetch_grant_next_avail = grant_next_avail;
  assign fetch_grant_size = grant_size;
  assign fetch_grant_desc_addr = row[63:0];
  assign fetch_grant_avail_addr = row[127:64];
  assign used_grant_used_idx = row[125:110];
  assign used_grant_size = row[77:62];
  assign used_grant_used_addr = {row[61:0], 2'b00};
  assign ring_access_rsp_rdata = row;
  assign snap_access_rsp_rdata = row;

  // Pending flops follow each CTX1 write one cycle later. The queue is
  // still held then, because the next request is taken at the earliest
  // in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 256'd0;
    end else if (pending_strobe) begin
      pending[access_queue] <= pending_written;
    end
  end

endmodule
