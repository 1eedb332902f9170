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

type
  bank_t: 0..BANKS-1;
  beat_t: 0..ROB_BEATS-1;
  beat_count_t: 0..ROB_BEATS;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  tag_t: 0..TAGS-1;
  offer_t: 0..TAGS;
  packet_t: 0..PACKETS-1;
  packet_count_t: 0..PACKETS;
  total_t: 0..TOTAL_PACKETS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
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
    header_landed: boolean;
    reads_out: reads_count_t;
    queued: packet_beats_t;
    summed: packet_beats_t;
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

  -- slot and packet tables, allocated in ring order
  slot: array [slot_t] of slot_entry_t;
  slot_head: slot_t;
  slot_fill: slot_count_t;
  slot_issued: slot_count_t;
  packet: array [packet_t] of packet_entry_t;
  packet_head: packet_t;
  packet_fill: packet_count_t;
  packets_begun: total_t;
  rob_tail: beat_t;
  rob_fill: beat_count_t;

  -- head release
  read_index: read_index_t;
  started: boolean;

function done(s: slot_t): boolean;
begin
  return slot[s].landed & slot[s].queued = 0;
end;

function all_done(p: packet_t): boolean;
begin
  return packet[p].reads_out = 0 & packet[p].queued = 0;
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
  packet_head := 0;
  packet_fill := 0;
  packets_begun := 0;
  rob_tail := 0;
  rob_fill := 0;
  read_index := 0;
  started := false;
end;

startstate "revision A"
begin
  reset_all(false);
end;

startstate "revision B"
begin
  reset_all(true);
end;

-- gather: a packet takes its packet number, slots and beats at once

ruleset reads: reads_t; first_beats: read_beats_t; second_beats: read_beats_t;
        needs_csum: boolean do
  rule "gather begins a packet"
    packets_begun < TOTAL_PACKETS & packet_fill < PACKETS
    & slot_fill + reads <= SLOTS
    & (reads = 2 | second_beats = 1)
    & rob_fill + first_beats + (reads - 1) * second_beats <= ROB_BEATS
  ==>
  var p: packet_t;
      s: slot_t;
      total: packet_beats_t;
  begin
    p := (packet_head + packet_fill) % PACKETS;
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
    packet[p].header_landed := false;
    packet[p].reads_out := reads;
    packet[p].queued := 0;
    packet[p].summed := 0;
    packet_fill := packet_fill + 1;
    packets_begun := packets_begun + 1;
  end;
end;

-- gather: reads are issued in slot order as tags come free

ruleset t: tag_t do
  rule "gather issues a read"
    slot_issued < slot_fill & !tagrf[t].busy
  ==>
  var s: slot_t;
  begin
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
  end;
end;

-- one core_clk cycle: the host offers a beat of any tag, the assembler has
-- room or not, and every register takes its next value on the edge

ruleset offer: offer_t; asm_ready: boolean do
  rule "cycle"
    true
  ==>
  var read_now: boolean;
      read_beat: beat_t;
      read_bank: bank_t;
      s: slot_t;
      p: packet_t;
      go: boolean;
      b: bank_t;
      hold: boolean;
      w: rob_write_t;
      t: tag_t;
      enqueue: boolean;
  begin
    -- decide the head release from this cycle's done terms
    read_now := false;
    if slot_fill > 0 & asm_ready & slot_issued > 0 then
      s := slot_head;
      p := slot[s].packet;
      go := true;
      if read_index = 0 then
        go := done(s);
        if slot[s].sop & !started then
          if revision_b & done(s) then
            assert packet[p].header_landed "start decided before the header landed";
            go := all_done(p) | !packet[p].needs_csum;
          else
            go := all_done(p);
          endif;
        endif;
      endif;
      if go then
        read_now := true;
        read_beat := (slot[s].first + read_index) % ROB_BEATS;
        read_bank := read_beat % BANKS;
      endif;
    endif;

    -- compute the hold from this cycle's occupancy
    hold := exists k: bank_t do QUEUE_DEPTH - queue_count[k] < HOLD_FREE endexists;

    -- write each bank from its queue unless the reader has it
    for k: bank_t do
      if queue_count[k] > 0 & !(read_now & read_bank = k) then
        w := queue[k][0];
        assert !written[w.beat] "write over a beat not yet released";
        written[w.beat] := true;
        owner[w.beat] := w;
        slot[w.slot].queued := slot[w.slot].queued - 1;
        packet[w.packet].queued := packet[w.packet].queued - 1;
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
        packet[w.packet].queued := packet[w.packet].queued + 1;
      else
        assert !written[w.beat] "write over a beat not yet released";
        written[w.beat] := true;
        owner[w.beat] := w;
      endif;
      packet[w.packet].summed := packet[w.packet].summed + 1;
      if stage1.header then
        packet[w.packet].header_landed := true;
      endif;
      if stage1.last then
        slot[w.slot].landed := true;
        packet[w.packet].reads_out := packet[w.packet].reads_out - 1;
        clear_tag(stage1.tag);
      endif;
    endif;

    -- read the head beat; it must be written and belong to the head slot
    if read_now then
      s := slot_head;
      p := slot[s].packet;
      assert written[read_beat] "beat read before it was written";
      assert owner[read_beat].slot = s & owner[read_beat].index = read_index
        "beat released out of order";
      if slot[s].sop & read_index = 0 & packet[p].needs_csum then
        assert packet[p].summed = packet[p].beats "checksum read before every partial";
      endif;
      written[read_beat] := false;
      undefine owner[read_beat];
      rob_fill := rob_fill - 1;
      if slot[s].sop & read_index = 0 then
        started := true;
      endif;
      if read_index + 1 = slot[s].beats then
        read_index := 0;
        if slot[s].eop then
          started := false;
          undefine packet[p];
          packet_head := (packet_head + 1) % PACKETS;
          packet_fill := packet_fill - 1;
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
  end;
end;

function complete(): boolean;
begin
  return packets_begun = TOTAL_PACKETS & packet_fill = 0;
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

liveness "every packet is released"
  complete();
