-- Lonavala-VTX transmit protocol

const
  QUEUES: 2;
  RING: 2;
  INDEX: 8;
  POSTS: 3;
  TAGS: 2;
  INFL_ENTRIES: 4;
  BLOCK: 2;
  PACKETS: 2;
  FREEZES: 1;

type
  queue_t: 0..QUEUES-1;
  index_t: 0..INDEX-1;
  post_t: 0..POSTS;
  seq_t: 0..POSTS-1;
  slot_t: 0..RING-1;
  tag_t: 0..TAGS-1;
  infl_t: 0..INFL_ENTRIES-1;
  infl_count_t: 0..INFL_ENTRIES;
  block_t: 0..BLOCK;
  lane_t: 0..BLOCK-1;
  packet_t: 0..PACKETS-1;
  packet_count_t: 0..PACKETS;
  freeze_count_t: 0..FREEZES;

  context_t: record
    enable: boolean;
    avail: index_t;
    next: index_t;
    used: index_t;
  end;

  chain_t: record
    queue: queue_t;
    seq: seq_t;
    rejected: boolean;
  end;

  read_kind_t: enum { AVAIL_READ, REPLAY_READ, DATA_READ, REFRESH_READ };
  tag_state_t: enum { TAG_FREE, TAG_ISSUED, TAG_SERVED };

  tag_entry_t: record
    state: tag_state_t;
    kind: read_kind_t;
    queue: queue_t;
    index: index_t;
    count: block_t;
    slot: slot_t;
    packet: packet_t;
    seqs: array [lane_t] of seq_t;
    errors: array [lane_t] of boolean;
    value: index_t;
  end;

  fetch_state_t: enum { FETCH_IDLE, FETCH_ISSUE, FETCH_WAIT };
  snap_state_t: enum { SNAP_RUN, SNAP_DRAIN, SNAP_FROZEN, SNAP_RESET,
                       SNAP_RESTORE_WAIT, SNAP_REPLAY, SNAP_REFRESH };

var
  -- host memory and guests
  posted: array [queue_t] of post_t;
  desc: array [queue_t] of array [slot_t] of seq_t;
  desc_bad: array [queue_t] of array [slot_t] of boolean;
  bad: array [queue_t] of array [seq_t] of boolean;
  host_used: array [queue_t] of post_t;
  bell_count: array [queue_t] of post_t;
  bell_value: array [queue_t] of array [seq_t] of index_t;

  -- what the stream carried
  sent: array [queue_t] of post_t;

  -- doorbell intake and context
  init_done: boolean;
  merge_valid: array [queue_t] of boolean;
  merge_value: array [queue_t] of index_t;
  ctx: array [queue_t] of context_t;

  -- read tags
  tag: array [tag_t] of tag_entry_t;

  -- descriptor fetch
  fetch_state: fetch_state_t;
  fetch_kind: read_kind_t;
  fetch_queue: queue_t;
  fetch_index: index_t;
  fetch_count: block_t;
  fetch_slot: slot_t;
  fetch_tag: tag_t;

  -- inflight table: head is retired next, begun entries follow it
  infl: array [infl_t] of chain_t;
  infl_head: infl_t;
  infl_fill: infl_count_t;
  infl_begun: infl_count_t;
  infl_reserved: infl_count_t;

  -- packets between allocation and release, oldest at packet_head
  packet_chain: array [packet_t] of chain_t;
  packet_landed: array [packet_t] of boolean;
  packet_head: packet_t;
  packet_fill: packet_count_t;
  sent_pending: infl_count_t;

  -- snapshot
  snap_state: snap_state_t;
  discard: boolean;
  freeze: boolean;
  sched_enable: boolean;
  freezes: freeze_count_t;
  image_ctx: array [queue_t] of context_t;
  image_infl: array [infl_t] of chain_t;
  image_fill: infl_count_t;
  replay_done: infl_count_t;
  refresh_issued: array [queue_t] of boolean;
  refresh_landed: array [queue_t] of boolean;

-- common procedures

function base(q: queue_t): index_t;
begin
  -- start queue 1 near the top so that its indices wrap
  if q = 0 then return 0; else return INDEX - 2; endif;
end;

function host_index(q: queue_t): index_t;
begin
  return (base(q) + posted[q]) % INDEX;
end;

function distance(a: index_t; b: index_t): index_t;
begin
  return (a + INDEX - b) % INDEX;
end;

-- An index is taken only when it is further ahead of next-avail than the
-- stored one and within one queue size of it. A doorbell delayed past a refresh
-- then never moves the avail index back.
function ahead(q: queue_t; v: index_t): boolean;
begin
  return ctx[q].enable
         & distance(v, ctx[q].next) > distance(ctx[q].avail, ctx[q].next)
         & distance(v, ctx[q].next) <= RING;
end;

function pending(q: queue_t): boolean;
begin
  return ctx[q].enable & ctx[q].avail != ctx[q].next;
end;

function free_tag_exists(): boolean;
begin
  return exists t: tag_t do tag[t].state = TAG_FREE endexists;
end;

function packet_slot(k: packet_count_t): packet_t;
begin
  return (packet_head + k) % PACKETS;
end;

function infl_slot(k: infl_count_t): infl_t;
begin
  return (infl_head + k) % INFL_ENTRIES;
end;

procedure clear_tag(t: tag_t);
begin
  undefine tag[t];
  tag[t].state := TAG_FREE;
end;

procedure clear_fetch();
begin
  fetch_state := FETCH_IDLE;
  undefine fetch_kind;
  undefine fetch_queue;
  undefine fetch_index;
  undefine fetch_count;
  undefine fetch_slot;
  undefine fetch_tag;
end;

procedure clear_engine();
begin
  init_done := false;
  for q: queue_t do
    merge_valid[q] := false;
    undefine merge_value[q];
    ctx[q].enable := false;
    ctx[q].avail := 0;
    ctx[q].next := 0;
    ctx[q].used := 0;
    refresh_issued[q] := false;
    refresh_landed[q] := false;
  endfor;
  for t: tag_t do clear_tag(t); endfor;
  clear_fetch();
  undefine infl;
  infl_head := 0;
  infl_fill := 0;
  infl_begun := 0;
  infl_reserved := 0;
  undefine packet_chain;
  undefine packet_landed;
  packet_head := 0;
  packet_fill := 0;
  sent_pending := 0;
  discard := false;
  freeze := false;
  sched_enable := true;
end;

-- checks on every sent packet and used element

procedure check_send(c: chain_t);
begin
  assert c.seq >= sent[c.queue] "packet sent twice";
  assert !bad[c.queue][c.seq] "rejected chain sent";
  for k: seq_t do
    if k >= sent[c.queue] & k < c.seq then
      assert bad[c.queue][k] "packet skipped";
    endif;
  endfor;
  sent[c.queue] := c.seq + 1;
end;

procedure write_used(c: chain_t);
begin
  assert c.seq = host_used[c.queue] "used element out of order";
  assert c.rejected = bad[c.queue][c.seq] "used element with the wrong length";
  assert ctx[c.queue].enable "used element for a disabled queue";
  ctx[c.queue].used := (ctx[c.queue].used + 1) % INDEX;
  host_used[c.queue] := host_used[c.queue] + 1;
end;

startstate "reset"
begin
  for q: queue_t do
    posted[q] := 0;
    undefine desc[q];
    undefine desc_bad[q];
    undefine bad[q];
    host_used[q] := 0;
    bell_count[q] := 0;
    undefine bell_value[q];
    sent[q] := 0;
  endfor;
  clear_engine();
  snap_state := SNAP_RUN;
  freezes := 0;
  undefine image_ctx;
  undefine image_infl;
  image_fill := 0;
  replay_done := 0;
end;

-- guests, of which only queue 0 posts malformed chains to bound the states

ruleset q: queue_t do
  ruleset malformed: boolean do
  rule "guest posts a packet and rings"
    posted[q] < POSTS & posted[q] - host_used[q] < RING & (q = 0 | !malformed)
  ==>
  begin
    desc[q][posted[q] % RING] := posted[q];
    desc_bad[q][posted[q] % RING] := malformed;
    bad[q][posted[q]] := malformed;
    posted[q] := posted[q] + 1;
    bell_value[q][bell_count[q]] := host_index(q);
    bell_count[q] := bell_count[q] + 1;
  end;
  end;
end;

-- doorbell intake

ruleset q: queue_t do
  rule "doorbell port takes a doorbell"
    bell_count[q] > 0 & init_done
  ==>
  begin
    if !discard then
      merge_valid[q] := true;
      merge_value[q] := bell_value[q][0];
    endif;
    for k: seq_t do
      if k + 1 < bell_count[q] then
        bell_value[q][k] := bell_value[q][k + 1];
      endif;
    endfor;
    bell_count[q] := bell_count[q] - 1;
    undefine bell_value[q][bell_count[q]];
  end;

  rule "context writes a merged doorbell"
    merge_valid[q]
  ==>
  begin
    if ahead(q, merge_value[q]) then
      ctx[q].avail := merge_value[q];
    endif;
    merge_valid[q] := false;
    undefine merge_value[q];
  end;
end;

-- context clear after reset, and the setup of both queues by software

rule "context clears CTX1 and software sets up the queues"
  !init_done & snap_state = SNAP_RUN
==>
begin
  for q: queue_t do
    ctx[q].enable := true;
    ctx[q].avail := base(q);
    ctx[q].next := base(q);
    ctx[q].used := base(q);
  endfor;
  init_done := true;
end;

rule "context clears CTX1 before a restore"
  !init_done & snap_state = SNAP_RESET
==>
begin
  for q: queue_t do
    ctx[q].enable := false;
    ctx[q].avail := 0;
    ctx[q].next := 0;
    ctx[q].used := 0;
  endfor;
  init_done := true;
end;

-- descriptor fetch

ruleset q: queue_t do
  rule "fetch claims a block"
    init_done & sched_enable & !freeze & fetch_state = FETCH_IDLE
    & pending(q) & infl_fill + infl_reserved < INFL_ENTRIES
  ==>
  var count: block_t;
      wanted: infl_count_t;
  begin
    wanted := INFL_ENTRIES - infl_fill - infl_reserved;
    count := BLOCK;
    if wanted < count then count := wanted; endif;
    if distance(ctx[q].avail, ctx[q].next) < count then
      count := distance(ctx[q].avail, ctx[q].next);
    endif;
    if RING - ctx[q].next % RING < count then
      count := RING - ctx[q].next % RING;
    endif;
    fetch_state := FETCH_ISSUE;
    fetch_kind := AVAIL_READ;
    fetch_queue := q;
    fetch_index := ctx[q].next;
    fetch_count := count;
    ctx[q].next := (ctx[q].next + count) % INDEX;
    infl_reserved := infl_reserved + count;
  end;
end;

ruleset t: tag_t do
  rule "fetch issues its read"
    fetch_state = FETCH_ISSUE & tag[t].state = TAG_FREE
  ==>
  begin
    tag[t].state := TAG_ISSUED;
    tag[t].kind := fetch_kind;
    tag[t].queue := fetch_queue;
    if fetch_kind = AVAIL_READ then
      tag[t].index := fetch_index;
      tag[t].count := fetch_count;
    else
      tag[t].count := 1;
      tag[t].slot := fetch_slot;
    endif;
    fetch_state := FETCH_WAIT;
    fetch_tag := t;
  end;
end;

-- host memory serves a read when it chooses, in any order

ruleset t: tag_t do
  rule "host serves a descriptor or index read"
    tag[t].state = TAG_ISSUED & tag[t].kind != DATA_READ
  ==>
  var q: queue_t;
  begin
    q := tag[t].queue;
    switch tag[t].kind
    case AVAIL_READ:
      for k: lane_t do
        if k < tag[t].count then
          assert distance((tag[t].index + k) % INDEX, base(q)) < posted[q]
            "avail entry read before the guest posted it";
          tag[t].seqs[k] := desc[q][(tag[t].index + k) % RING];
          tag[t].errors[k] := desc_bad[q][(tag[t].index + k) % RING];
        endif;
      endfor;
    case REPLAY_READ:
      tag[t].seqs[0] := desc[q][tag[t].slot];
      tag[t].errors[0] := desc_bad[q][tag[t].slot];
    case REFRESH_READ:
      tag[t].value := host_index(q);
    endswitch;
    tag[t].state := TAG_SERVED;
  end;

  rule "completion lands"
    (tag[t].state = TAG_SERVED)
    | (tag[t].state = TAG_ISSUED & tag[t].kind = DATA_READ)
  ==>
  var q: queue_t;
      p: packet_t;
  begin
    q := tag[t].queue;
    switch tag[t].kind
    case AVAIL_READ, REPLAY_READ:
      assert fetch_state = FETCH_WAIT & fetch_tag = t "completion the fetch does not expect";
      for k: lane_t do
        if k < tag[t].count then
          infl[infl_slot(infl_fill)].queue := q;
          infl[infl_slot(infl_fill)].seq := tag[t].seqs[k];
          infl[infl_slot(infl_fill)].rejected := tag[t].errors[k];
          infl_fill := infl_fill + 1;
          infl_reserved := infl_reserved - 1;
        endif;
      endfor;
      clear_fetch();
    case DATA_READ:
      p := tag[t].packet;
      assert packet_fill > 0 & !packet_landed[p] "data completion with no read outstanding";
      packet_landed[p] := true;
    case REFRESH_READ:
      assert snap_state = SNAP_REFRESH & refresh_issued[q] & !refresh_landed[q]
        "refresh completion the snapshot does not expect";
      if ahead(q, tag[t].value) then
        ctx[q].avail := tag[t].value;
      endif;
      refresh_landed[q] := true;
    endswitch;
    clear_tag(t);
  end;
end;

-- gather begins chains in inflight order, one read a chain here

ruleset t: tag_t do
  rule "gather begins a chain"
    !freeze & infl_begun < infl_fill & packet_fill < PACKETS & tag[t].state = TAG_FREE
    & !infl[infl_slot(infl_begun)].rejected
  ==>
  var p: packet_t;
  begin
    p := packet_slot(packet_fill);
    packet_chain[p] := infl[infl_slot(infl_begun)];
    packet_landed[p] := false;
    packet_fill := packet_fill + 1;
    infl_begun := infl_begun + 1;
    tag[t].state := TAG_ISSUED;
    tag[t].kind := DATA_READ;
    tag[t].queue := packet_chain[p].queue;
    tag[t].packet := p;
  end;
end;

-- a rejected chain passes the gather at once, frozen or not

rule "begin pointer passes a rejected chain"
  infl_begun < infl_fill & infl[infl_slot(infl_begun)].rejected
==>
begin
  infl_begun := infl_begun + 1;
end;

-- reorder release and stream, in allocation order

rule "head packet released and sent"
  packet_fill > 0 & packet_landed[packet_head]
==>
begin
  check_send(packet_chain[packet_head]);
  undefine packet_chain[packet_head];
  undefine packet_landed[packet_head];
  packet_head := (packet_head + 1) % PACKETS;
  packet_fill := packet_fill - 1;
  sent_pending := sent_pending + 1;
end;

-- used writer retires in inflight order

rule "used writer retires the oldest chain"
  infl_begun > 0 & (infl[infl_head].rejected | sent_pending > 0)
==>
begin
  if !infl[infl_head].rejected then
    sent_pending := sent_pending - 1;
  endif;
  write_used(infl[infl_head]);
  undefine infl[infl_head];
  infl_head := (infl_head + 1) % INFL_ENTRIES;
  infl_fill := infl_fill - 1;
  infl_begun := infl_begun - 1;
end;

-- freeze, image and unfreeze

rule "ring sets FREEZE"
  snap_state = SNAP_RUN & init_done & freezes < FREEZES
==>
begin
  freezes := freezes + 1;
  snap_state := SNAP_DRAIN;
  discard := true;
  freeze := true;
end;

-- A rejected chain at the begin pointer is retired before the image is
-- written. Retired after it, the chain would be replayed and used twice.
rule "snapshot writes the image"
  snap_state = SNAP_DRAIN
  & (forall q: queue_t do !merge_valid[q] endforall)
  & fetch_state = FETCH_IDLE & infl_reserved = 0
  & packet_fill = 0 & infl_begun = 0 & sent_pending = 0
  & (infl_fill = 0 | !infl[infl_head].rejected)
  & (forall t: tag_t do tag[t].state = TAG_FREE endforall)
==>
begin
  image_ctx := ctx;
  undefine image_infl;
  for k: infl_t do
    if k < infl_fill then
      image_infl[k] := infl[infl_slot(k)];
    endif;
  endfor;
  image_fill := infl_fill;
  snap_state := SNAP_FROZEN;
end;

rule "ring clears FREEZE"
  snap_state = SNAP_FROZEN
==>
begin
  snap_state := SNAP_REFRESH;
  undefine image_ctx;
  undefine image_infl;
  image_fill := 0;
  discard := false;
end;

-- migration: the engine is reset and restored from the image

rule "core reset while frozen"
  snap_state = SNAP_FROZEN
==>
begin
  clear_engine();
  snap_state := SNAP_RESET;
end;

rule "ring sets RESTORE"
  snap_state = SNAP_RESET & init_done
==>
begin
  discard := true;
  freeze := true;
  sched_enable := false;
  snap_state := SNAP_RESTORE_WAIT;
end;

rule "restore writes the context rows"
  snap_state = SNAP_RESTORE_WAIT
  & (forall q: queue_t do !merge_valid[q] endforall)
==>
begin
  ctx := image_ctx;
  undefine image_ctx;
  replay_done := 0;
  snap_state := SNAP_REPLAY;
end;

rule "restore replays an inflight chain"
  snap_state = SNAP_REPLAY & replay_done < image_fill & fetch_state = FETCH_IDLE
  & infl_fill + infl_reserved < INFL_ENTRIES
==>
begin
  fetch_state := FETCH_ISSUE;
  fetch_kind := REPLAY_READ;
  fetch_queue := image_infl[replay_done].queue;
  fetch_slot := image_infl[replay_done].seq % RING;
  infl_reserved := infl_reserved + 1;
  replay_done := replay_done + 1;
end;

rule "restore has replayed every chain"
  snap_state = SNAP_REPLAY & replay_done = image_fill
==>
begin
  undefine image_infl;
  image_fill := 0;
  replay_done := 0;
  discard := false;
  snap_state := SNAP_REFRESH;
end;

-- refresh: discard has already fallen, so a doorbell that raced the read is kept

ruleset q: queue_t; t: tag_t do
  rule "snapshot issues a refresh read"
    snap_state = SNAP_REFRESH & !refresh_issued[q] & tag[t].state = TAG_FREE
  ==>
  begin
    refresh_issued[q] := true;
    tag[t].state := TAG_ISSUED;
    tag[t].kind := REFRESH_READ;
    tag[t].queue := q;
  end;
end;

rule "refresh ends and the scheduler starts"
  snap_state = SNAP_REFRESH & (forall q: queue_t do refresh_landed[q] endforall)
==>
begin
  for q: queue_t do
    refresh_issued[q] := false;
    refresh_landed[q] := false;
  endfor;
  freeze := false;
  sched_enable := true;
  snap_state := SNAP_RUN;
end;

-- end of the run

function complete(): boolean;
begin
  return (forall q: queue_t do
            posted[q] = POSTS & host_used[q] = POSTS & bell_count[q] = 0
          endforall)
         & snap_state = SNAP_RUN;
end;

rule "every packet sent and used"
  complete()
==>
begin
end;

invariant "used index equals the count of used elements"
  forall q: queue_t do
    (init_done & snap_state = SNAP_RUN & ctx[q].enable)
    -> ctx[q].used = (base(q) + host_used[q]) % INDEX
  endforall;

invariant "next-avail never passes the posted index"
  forall q: queue_t do
    (init_done & ctx[q].enable)
    -> distance(ctx[q].next, base(q)) <= posted[q]
  endforall;

invariant "sent never passes used by more than the packets held"
  forall q: queue_t do
    sent[q] <= posted[q]
  endforall;

liveness "every posted packet is eventually sent and used"
  complete();
