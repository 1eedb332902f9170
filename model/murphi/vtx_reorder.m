-- Lonavala-VTX reorder pipeline, cycle by cycle

const
  BANKS: 2;
  ROB_BEATS: 8;
  SLOTS: 3;
  TAGS: 2;
  PACKETS: 2;
  QUEUE_DEPTH: 4;
  HOLD_FREE: 3;
  READ_BEATS: 2;
  PACKET_READS: 2;
  TOTAL_PACKETS: 3;
  INPUT_DEPTH: 3;
  COUNT_DELAY: 2;

type
  bank_t: 0..BANKS-1;
  beat_t: 0..ROB_BEATS-1;
  beat_count_t: 0..ROB_BEATS;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  tag_t: 0..TAGS-1;
  offer_t: 0..TAGS;
  number_t: 0..PACKETS-1;
  packet_t: 0..TOTAL_PACKETS-1;
  packet_count_t: 0..TOTAL_PACKETS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  input_index_t: 0..INPUT_DEPTH-1;
  input_count_t: 0..INPUT_DEPTH;
  count_stage_t: 0..COUNT_DELAY-1;
  read_beats_t: 1..READ_BEATS;
  read_index_t: 0..READ_BEATS-1;
  read_count_t: 0..READ_BEATS;
  reads_t: 1..PACKET_READS;
  reads_count_t: 0..PACKET_READS;
  packet_beats_t: 0..READ_BEATS * PACKET_READS;

  -- a beat after the TAGRF lookup, as it waits in a write queue
  rob_write_t: record
    beat: beat_t;
    slot: slot_t;
    index: read_index_t;
    packet: packet_t;
  end;

  stage_t: record
    valid: boolean;
    tag: tag_t;
    write: rob_write_t;
    last: boolean;
    header: boolean;
  end;

  slot_entry_t: record
    beats: read_beats_t;
    first: beat_t;
    packet: packet_t;
    sop: boolean;
    eop: boolean;
    issued: boolean;
    landed: boolean;
    queued: read_count_t;
  end;

  tag_entry_t: record
    busy: boolean;
    slot: slot_t;
    first: beat_t;
    beats: read_beats_t;
    packet: packet_t;
    sop: boolean;
    looked_up: read_count_t;
    offered: read_count_t;
  end;

  packet_entry_t: record
    beats: packet_beats_t;
    needs_csum: boolean;
  end;

  -- state kept for a packet number and not cleared when the number is freed.
  -- partials_left stands for the total, which is final at 0. holder and
  -- flag_for (TOTAL_PACKETS for none) only serve the checks.
  number_entry_t: record
    holder: packet_count_t;
    reads_left: reads_count_t;
    partials_left: packet_beats_t;
    needs_csum: boolean;
    flag_for: packet_count_t;
  end;

  -- a landed beat on its way to the total and the reads count
  count_t: record
    valid: boolean;
    packet: packet_t;
    last: boolean;
  end;

  header_t: record
    valid: boolean;
    packet: packet_t;
    needs_csum: boolean;
  end;

  -- a released ROB beat
  token_t: record
    valid: boolean;
    packet: packet_t;
    sop: boolean;
    eop: boolean;
  end;

  -- a packet's first stream beat; other stream beats never hold
  first_t: record
    valid: boolean;
    packet: packet_t;
  end;

var
  revision_b: boolean;

  -- completion port and pipeline
  ready: boolean;
  port: stage_t;
  stage1: stage_t;
  tagrf: array [tag_t] of tag_entry_t;

  -- banks and write queues
  written: array [beat_t] of boolean;
  owner: array [beat_t] of rob_write_t;
  queue: array [bank_t] of array [queue_index_t] of rob_write_t;
  queue_count: array [bank_t] of queue_count_t;

  -- slot table and packets, allocated in ring order
  slot: array [slot_t] of slot_entry_t;
  slot_head: slot_t;
  slot_fill: slot_count_t;
  slot_issued: slot_count_t;
  packet: array [packet_t] of packet_entry_t;
  packets_begun: packet_count_t;
  packets_freed: packet_count_t;
  rob_tail: beat_t;
  rob_fill: beat_count_t;

  -- packet numbers, their totals and reads counts
  number: array [number_t] of number_entry_t;
  count: array [count_stage_t] of count_t;
  header: header_t;

  -- head release and packet retire
  read_index: read_index_t;
  head_packet: packet_count_t;
  retire_packet: packet_count_t;
  packet_released: boolean;
  asm_ready: boolean;
  release: token_t;

  -- assembler input queue, aligner and checksum stage
  input: array [input_index_t] of token_t;
  input_count: input_count_t;
  rotated: token_t;
  aligned: packet_count_t;
  align_open: boolean;
  align_pending: boolean;
  packed: first_t;
  insert: first_t;
  start_packet: packet_count_t;
  start_moved: boolean;
  start_hold: boolean;

  -- permit and total registers. The _for fields name the start packet each
  -- answers for, and permit_own tells that the permit came from that packet's
  -- own count or flag; they only serve the checks.
  start_permit: boolean;
  permit_for: packet_count_t;
  permit_own: boolean;
  total_final: boolean;
  total_for: packet_count_t;
  start_total_final: boolean;
  start_total_for: packet_count_t;

function number_of(p: packet_count_t): number_t;
begin
  return p % PACKETS;
end;

function done(s: slot_t): boolean;
begin
  return slot[s].landed & slot[s].queued = 0;
end;

function counting(p: packet_t): boolean;
begin
  return exists i: count_stage_t do count[i].valid & count[i].packet = p endexists;
end;

-- reads of a packet that have not landed
function unlanded(p: packet_count_t): slot_count_t;
var k: slot_count_t;
begin
  k := 0;
  for i: 0..SLOTS-1 do
    if i < slot_fill then
      if slot[(slot_head + i) % SLOTS].packet = p & !slot[(slot_head + i) % SLOTS].landed then
        k := k + 1;
      endif;
    endif;
  endfor;
  return k;
end;

-- whether the permit must wait for the packet's reads
function checked(p: packet_t): boolean;
begin
  return !revision_b | packet[p].needs_csum;
end;

procedure clear_stage(var st: stage_t);
begin
  undefine st;
  st.valid := false;
end;

procedure clear_tag(t: tag_t);
begin
  undefine tagrf[t];
  tagrf[t].busy := false;
end;

procedure clear_count(var c: count_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_token(var k: token_t);
begin
  undefine k;
  k.valid := false;
end;

procedure clear_first(var f: first_t);
begin
  undefine f;
  f.valid := false;
end;

-- issue reads in slot order to the free tags, lowest tag first. A read
-- issued later is the same as one the host has not answered yet, and tags
-- are alike, so no other order needs a state of its own.
procedure issue_reads();
var s: slot_t;
begin
  for t: tag_t do
    if slot_issued < slot_fill & !tagrf[t].busy then
      s := (slot_head + slot_issued) % SLOTS;
      tagrf[t].busy := true;
      tagrf[t].slot := s;
      tagrf[t].first := slot[s].first;
      tagrf[t].beats := slot[s].beats;
      tagrf[t].packet := slot[s].packet;
      tagrf[t].sop := slot[s].sop;
      tagrf[t].looked_up := 0;
      tagrf[t].offered := 0;
      slot[s].issued := true;
      slot_issued := slot_issued + 1;
    endif;
  endfor;
end;

procedure reset_all(b: boolean);
begin
  revision_b := b;
  ready := true;
  clear_stage(port);
  clear_stage(stage1);
  for t: tag_t do clear_tag(t); endfor;
  for k: beat_t do
    written[k] := false;
  endfor;
  undefine owner;
  undefine queue;
  for k: bank_t do queue_count[k] := 0; endfor;
  undefine slot;
  slot_head := 0;
  slot_fill := 0;
  slot_issued := 0;
  undefine packet;
  packets_begun := 0;
  packets_freed := 0;
  rob_tail := 0;
  rob_fill := 0;

  -- the RTL resets none of these; any start value is overwritten before use
  for n: number_t do
    number[n].holder := TOTAL_PACKETS;
    number[n].reads_left := 0;
    number[n].partials_left := 0;
    number[n].needs_csum := false;
    number[n].flag_for := TOTAL_PACKETS;
  endfor;
  for i: count_stage_t do clear_count(count[i]); endfor;
  undefine header;
  header.valid := false;

  read_index := 0;
  head_packet := 0;
  retire_packet := 0;
  packet_released := false;
  asm_ready := false;
  clear_token(release);

  for i: input_index_t do clear_token(input[i]); endfor;
  input_count := 0;
  clear_token(rotated);
  aligned := 0;
  align_open := false;
  align_pending := false;
  clear_first(packed);
  clear_first(insert);
  start_packet := 0;
  start_moved := false;
  start_hold := false;

  start_permit := false;
  permit_for := 0;
  permit_own := false;
  total_final := false;
  total_for := 0;
  start_total_final := false;
  start_total_for := 0;
end;

startstate "revision A"
begin
  reset_all(false);
end;

startstate "revision B"
begin
  reset_all(true);
end;

-- gather: a packet takes its packet number, slots and beats at once.
-- Revision A reads no flag, so its packets all take NEEDS_CSUM.

ruleset reads: reads_t; first_beats: read_beats_t; second_beats: read_beats_t;
        needs_csum: boolean do
  rule "gather begins a packet"
    packets_begun < TOTAL_PACKETS & packets_begun - packets_freed < PACKETS
    & slot_fill + reads <= SLOTS
    & (reads = 2 | second_beats = 1)
    & rob_fill + first_beats + (reads - 1) * second_beats <= ROB_BEATS
    & (revision_b | needs_csum)
  ==>
  var p: packet_t;
      n: number_t;
      s: slot_t;
      total: packet_beats_t;
  begin
    p := packets_begun;
    n := number_of(p);

    -- check that the number's previous packet is finished with it
    if p >= PACKETS then
      assert head_packet > p - PACKETS "packet number reused before its last beat was released";
      assert start_packet > p - PACKETS "packet number reused while its first beat is held";
      assert !counting(p - PACKETS) "packet number reused while a read of it is counted";
    endif;

    total := 0;
    for r: 0..PACKET_READS-1 do
      if r < reads then
        s := (slot_head + slot_fill) % SLOTS;
        if r = 0 then slot[s].beats := first_beats; else slot[s].beats := second_beats; endif;
        slot[s].first := rob_tail;
        slot[s].packet := p;
        slot[s].sop := r = 0;
        slot[s].eop := r = reads - 1;
        slot[s].issued := false;
        slot[s].landed := false;
        slot[s].queued := 0;
        rob_tail := (rob_tail + slot[s].beats) % ROB_BEATS;
        rob_fill := rob_fill + slot[s].beats;
        total := total + slot[s].beats;
        slot_fill := slot_fill + 1;
      endif;
    endfor;
    packet[p].beats := total;
    packet[p].needs_csum := needs_csum;

    -- load the reads count and clear the total; the flag waits for the header
    number[n].holder := p;
    number[n].reads_left := reads;
    number[n].partials_left := total;
    packets_begun := packets_begun + 1;
    issue_reads();
  end;
end;

-- one core_clk cycle: the host offers a beat of any tag, the skid register
-- stalls the assembler or not, a merged beat completes the first stream beat
-- or not, and every register takes its next value on the edge

ruleset offer: offer_t; stall: boolean; emit: boolean do
  rule "cycle"
    -- skip inputs that leave the next state as no input would
    (offer = TAGS
     | ready & tagrf[offer].busy & tagrf[offer].offered < tagrf[offer].beats)
    & (!stall
       | !start_hold & (input_count > 0 | rotated.valid | packed.valid | insert.valid))
    & (!emit
       | !stall & !start_hold & rotated.valid & align_pending
         & !rotated.sop & !rotated.eop)
  ==>
  var read_now: boolean;
      read_beat: beat_t;
      read_bank: bank_t;
      s: slot_t;
      p: packet_t;
      n: number_t;
      b: bank_t;
      hold: boolean;
      w: rob_write_t;
      t: tag_t;
      enqueue: boolean;
      advance: boolean;
      insert_move: boolean;
      start_next: boolean;
      next_first: packet_t;
      term: boolean;
      retire: boolean;
      emitted: first_t;
  begin
    -- decide the head release from the head slot's done term
    read_now := false;
    if slot_fill > 0 & asm_ready & slot_issued > 0 then
      if done(slot_head) then
        read_now := true;
        read_beat := (slot[slot_head].first + read_index) % ROB_BEATS;
        read_bank := read_beat % BANKS;
        assert written[read_beat] "beat read before it was written";
      endif;
    endif;

    -- compute the hold from this cycle's occupancy
    hold := exists k: bank_t do QUEUE_DEPTH - queue_count[k] < HOLD_FREE endexists;

    -- move the checksum stage; a held first beat stalls it
    advance := !stall & !start_hold;
    insert_move := insert.valid & advance;
    if insert_move then
      p := insert.packet;
      n := number_of(p);
      assert p = start_packet "first beat of another packet than the start packet";
      if checked(p) then
        assert number[n].holder = p & number[n].reads_left = 0
          "first beat left before every read was counted";
        assert start_total_for = p "checksum total of another packet";
        assert start_total_final "checksum total read before every partial";
      else
        cover "first beat cut through before its reads were counted" number[n].reads_left > 0;
      endif;
    endif;

    -- free a number once its last beat is released and its first beat has left
    if packet_released then
      packets_freed := packets_freed + 1;
    endif;
    retire := retire_packet != head_packet & retire_packet != start_packet;
    packet_released := retire;
    if retire then
      undefine packet[retire_packet];
      retire_packet := retire_packet + 1;
    endif;

    -- hold the first beat coming into the stage unless the permit is its own
    start_next := (advance & packed.valid) | (!advance & insert.valid);
    start_hold := start_next & !(start_permit & !start_moved & !insert_move);
    if start_next & !start_hold then
      if advance then next_first := packed.packet; else next_first := insert.packet; endif;
      assert permit_for = next_first & permit_own "first beat let go on another packet's permit";
    endif;
    start_moved := insert_move;

    -- take the permit and the total for this cycle's start packet
    n := number_of(start_packet);
    term := number[n].reads_left = 0 | (revision_b & !number[n].needs_csum);
    start_permit := term;
    permit_for := start_packet;
    permit_own := (number[n].holder = start_packet & number[n].reads_left = 0)
                  | (revision_b & number[n].flag_for = start_packet & !number[n].needs_csum);
    start_total_final := total_final;
    start_total_for := total_for;
    total_final := number[n].holder = start_packet & number[n].partials_left = 0;
    total_for := start_packet;
    if insert_move then
      start_packet := start_packet + 1;
    endif;

    -- merge the rotated beat, which may complete the first stream beat
    clear_first(emitted);
    if advance & rotated.valid then
      if rotated.sop then
        assert !align_open & rotated.packet = aligned "packet released out of order";
        aligned := aligned + 1;
        align_open := true;
        align_pending := true;
      else
        assert align_open & rotated.packet + 1 = aligned "packet released out of order";
      endif;
      if align_pending & ((emit & !rotated.sop) | rotated.eop) then
        emitted.valid := true;
        emitted.packet := rotated.packet;
        align_pending := false;
      endif;
      if rotated.eop then
        align_open := false;
      endif;
    endif;

    -- rotate the queue's head beat and move the stages
    if advance then
      if input_count > 0 then
        rotated := input[0];
        for i: input_index_t do
          if i + 1 < input_count then
            input[i] := input[i + 1];
          endif;
        endfor;
        input_count := input_count - 1;
        clear_token(input[input_count]);
      else
        clear_token(rotated);
      endif;
      insert := packed;
      packed := emitted;
    endif;

    -- queue the beat released in the cycle before, and register the room
    if release.valid then
      assert input_count < INPUT_DEPTH "assembler input queue overflow";
      input[input_count] := release;
      input_count := input_count + 1;
    endif;
    asm_ready := input_count + (asm_ready ? 1 : 0) <= INPUT_DEPTH - 1;

    -- add the partials and count the reads landed two edges before
    if count[COUNT_DELAY - 1].valid then
      p := count[COUNT_DELAY - 1].packet;
      n := number_of(p);
      assert number[n].holder = p "read counted for another packet";
      number[n].partials_left := number[n].partials_left - 1;
      if count[COUNT_DELAY - 1].last then
        number[n].reads_left := number[n].reads_left - 1;
      endif;
    endif;
    for i: count_stage_t do
      if i + 1 < COUNT_DELAY then
        count[COUNT_DELAY - 1 - i] := count[COUNT_DELAY - 2 - i];
      endif;
    endfor;
    clear_count(count[0]);

    -- write the header flag reported in the cycle before
    if header.valid then
      n := number_of(header.packet);
      number[n].needs_csum := header.needs_csum;
      number[n].flag_for := header.packet;
    endif;
    undefine header;
    header.valid := false;

    -- write each bank from its queue unless the reader has it
    for k: bank_t do
      if queue_count[k] > 0 & !(read_now & read_bank = k) then
        w := queue[k][0];
        assert !written[w.beat] "write over a beat not yet released";
        written[w.beat] := true;
        owner[w.beat] := w;
        slot[w.slot].queued := slot[w.slot].queued - 1;
        for i: queue_index_t do
          if i + 1 < queue_count[k] then
            queue[k][i] := queue[k][i + 1];
          endif;
        endfor;
        queue_count[k] := queue_count[k] - 1;
        undefine queue[k][queue_count[k]];
      endif;
    endfor;

    -- write the cycle 1 beat, or queue it behind the reader or older beats
    if stage1.valid then
      w := stage1.write;
      b := w.beat % BANKS;
      enqueue := (read_now & read_bank = b) | queue_count[b] > 0;
      if enqueue then
        assert queue_count[b] < QUEUE_DEPTH "write queue overflow";
        queue[b][queue_count[b]] := w;
        queue_count[b] := queue_count[b] + 1;
        slot[w.slot].queued := slot[w.slot].queued + 1;
      else
        assert !written[w.beat] "write over a beat not yet released";
        written[w.beat] := true;
        owner[w.beat] := w;
      endif;
      count[0].valid := true;
      count[0].packet := w.packet;
      count[0].last := stage1.last;

      -- report the flag; only revision B reads it
      if stage1.header & revision_b then
        header.valid := true;
        header.packet := w.packet;
        header.needs_csum := packet[w.packet].needs_csum;
      endif;
      if stage1.last then
        slot[w.slot].landed := true;
        clear_tag(stage1.tag);
      endif;
    endif;

    -- read the head beat; it must belong to the head slot
    clear_token(release);
    if read_now then
      s := slot_head;
      p := slot[s].packet;
      assert owner[read_beat].slot = s & owner[read_beat].index = read_index
        & p = head_packet "beat released out of order";
      written[read_beat] := false;
      undefine owner[read_beat];
      rob_fill := rob_fill - 1;
      release.valid := true;
      release.packet := p;
      release.sop := slot[s].sop & read_index = 0;
      release.eop := slot[s].eop & read_index + 1 = slot[s].beats;
      if read_index + 1 = slot[s].beats then
        read_index := 0;
        if slot[s].eop then
          head_packet := head_packet + 1;
        endif;
        undefine slot[s];
        slot_head := (slot_head + 1) % SLOTS;
        slot_fill := slot_fill - 1;
        slot_issued := slot_issued - 1;
      else
        read_index := read_index + 1;
      endif;
    endif;

    -- look up TAGRF for the port beat
    if port.valid then
      t := port.tag;
      assert tagrf[t].busy "completion for a free tag";
      stage1.valid := true;
      stage1.tag := t;
      stage1.write.beat := (tagrf[t].first + tagrf[t].looked_up) % ROB_BEATS;
      stage1.write.slot := tagrf[t].slot;
      stage1.write.index := tagrf[t].looked_up;
      stage1.write.packet := tagrf[t].packet;
      stage1.header := tagrf[t].sop & tagrf[t].looked_up = 0;
      stage1.last := tagrf[t].looked_up + 1 = tagrf[t].beats;
      tagrf[t].looked_up := tagrf[t].looked_up + 1;
    else
      clear_stage(stage1);
    endif;

    -- take the offered beat if ready
    if ready & offer < TAGS then
      if tagrf[offer].busy & tagrf[offer].offered < tagrf[offer].beats then
        port.valid := true;
        port.tag := offer;
        tagrf[offer].offered := tagrf[offer].offered + 1;
      else
        clear_stage(port);
      endif;
    else
      clear_stage(port);
    endif;
    undefine port.write;
    undefine port.last;
    undefine port.header;

    ready := !hold;
    issue_reads();
  end;
end;

function complete(): boolean;
begin
  return packets_freed = TOTAL_PACKETS;
end;

invariant "a slot is done only when every beat of it is written"
  forall k: slot_count_t do
    (k < slot_fill & done((slot_head + k) % SLOTS))
    -> forall i: read_index_t do
         (i < slot[(slot_head + k) % SLOTS].beats
          & !(k = 0 & i < read_index))
         -> written[(slot[(slot_head + k) % SLOTS].first + i) % ROB_BEATS]
       endforall
  endforall;

invariant "a read is counted only after it lands"
  forall n: number_t do
    number[n].holder < TOTAL_PACKETS
    -> number[n].reads_left >= unlanded(number[n].holder)
  endforall;

cover "first beat held for its reads"
  insert.valid & start_hold & number[number_of(insert.packet)].reads_left > 0;

cover "last beat released before the first beat left"
  head_packet > start_packet;

cover "assembler input queue full"
  input_count = INPUT_DEPTH;

-- Hit also on each pulse that counts progress: a beat released, a first beat
-- leaving the checksum stage or a packet retired. Each count is bounded and
-- never goes back, so every state still reaches the end, and the proof ends
-- far sooner.
liveness "every packet is released"
  release.valid | start_moved | packet_released | complete();
