// Reorder unit testbench
module tb_vtx_reorder;

  localparam int CYCLES_LIMIT = 200000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         rob_write_valid = 1'b0;
  logic [9:0]   rob_write_beat = '0;
  logic [255:0] rob_write_data = '0;
  logic [6:0]   rob_write_slot = '0;
  logic [5:0]   rob_write_packet = '0;
  logic         rob_write_read_last = 1'b0;
  logic         rob_hold;
  logic         slot_write_valid = 1'b0;
  logic [3:0]   slot_write_beats = '0;
  logic [4:0]   slot_write_first_lane = '0;
  logic [4:0]   slot_write_last_lane = '0;
  logic         slot_write_sop = 1'b0;
  logic         slot_write_eop = 1'b0;
  logic         packet_alloc_valid = 1'b0;
  logic [5:0]   packet_alloc_id = '0;
  logic [6:0]   packet_alloc_reads = '0;
  logic         header_valid = 1'b0;
  logic [5:0]   header_packet = '0;
  logic         header_needs_csum = 1'b0;
  logic         slot_released;
  logic [2:0]   beats_released;
  logic         packet_released;
  logic [5:0]   start_packet = '0;
  logic         start_permit;
  logic         asm_ready = 1'b0;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [4:0]   beat_first_lane;
  logic [4:0]   beat_last_lane;
  logic         beat_sop;
  logic         beat_eop;
  logic         beat_header;
  logic [5:0]   beat_packet;
  logic         beat_needs_csum;
  logic         idle;

  vtx_reorder dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .rob_write_valid (rob_write_valid), .rob_write_beat (rob_write_beat),
    .rob_write_data (rob_write_data), .rob_write_slot (rob_write_slot),
    .rob_write_packet (rob_write_packet), .rob_write_read_last (rob_write_read_last),
    .rob_hold (rob_hold),
    .slot_write_valid (slot_write_valid), .slot_write_beats (slot_write_beats),
    .slot_write_first_lane (slot_write_first_lane), .slot_write_last_lane (slot_write_last_lane),
    .slot_write_sop (slot_write_sop), .slot_write_eop (slot_write_eop),
    .packet_alloc_valid (packet_alloc_valid), .packet_alloc_id (packet_alloc_id),
    .packet_alloc_reads (packet_alloc_reads),
    .header_valid (header_valid), .header_packet (header_packet), .header_needs_csum (header_needs_csum),
    .slot_released (slot_released), .beats_released (beats_released), .packet_released (packet_released),
    .start_packet (start_packet), .start_permit (start_permit), .asm_ready (asm_ready), .beat_valid (beat_valid), .beat_data (beat_data),
    .beat_first_lane (beat_first_lane), .beat_last_lane (beat_last_lane),
    .beat_sop (beat_sop), .beat_eop (beat_eop), .beat_header (beat_header),
    .beat_packet (beat_packet), .beat_needs_csum (beat_needs_csum), .idle (idle)
  );

  always #5 clk = ~clk;

  typedef struct {
    int          packet;
    int          slot;
    int          base;
    int          beats;
    int          first_lane;
    int          last_lane;
    bit          sop;
    bit          eop;
    bit          needs_csum;
    int          sent;
    int          eligible_cycle;
    logic [255:0] data [8];
  } read_t;

  typedef struct {
    logic [255:0] data;
    int           first_lane;
    int           last_lane;
    bit           sop;
    bit           eop;
    bit           header;
    int           packet;
    bit           needs_csum;
    int           sequence_number;
  } beat_t;

  // Traffic settings of the running phase
  int  max_reads = 4;
  int  max_tags = 8;
  bit  round_robin = 1'b0;
  bit  aligned_reads = 1'b0;
  int  ready_percent = 100;
  int  alloc_percent = 100;
  int  take_percent = 100;
  int  csum_mode = -1;
  int  delay_later_reads = 0;
  bit  revision_b = 1'b0;

  // Allocation state
  int  next_packet = 0;
  int  next_slot = 0;
  int  next_beat = 0;
  int  packets_held = 0;
  int  slots_held = 0;
  int  beats_held = 0;
  int  packet_sequence = 0;
  read_t pending_reads [$];
  read_t active_reads [$];
  beat_t expected [$];
  int  rotate_index = 0;

  // Header flag reported with the beat or a cycle later
  bit  header_late = 1'b0;
  bit  late_valid = 1'b0;
  int  late_packet = 0;
  bit  late_needs = 1'b0;

  // Completion pipeline model (port register, TAGRF read)
  bit  port_ready = 1'b0;
  bit  hold_seen = 1'b0;
  bit  stage_valid [2];
  read_t stage_read [2];
  int  stage_index [2];

  // Measurements
  int  cycle = 0;
  int  errors = 0;
  int  released_beats = 0;
  int  hold_cycles = 0;
  int  taken_beats = 0;
  int  last_landing_cycle [64];
  int  first_read_cycle [64];
  int  all_landed_cycle [64];
  int  cut_through_starts = 0;
  int  cut_latency_max = 0;
  int  cut_latency_min = 1000;
  bit  landing_clear [64];
  int  latency_count [8];
  int  start_cycle = 0;
  int  first_release = -1;
  int  last_release = 0;

  // Assembler model: the start packet moves on once permitted and begun
  int  permitted_packets = 0;
  bit  packet_needs [64];
  bit  sop_released [64];
  int  permit_cycle [64];

  // Allocate one packet: a packet number, then a slot and ROB beats for each read
  task automatic allocate_packet();
    int reads;
    int total;
    read_t r;
    read_t list [$];
    reads = $urandom_range(1, max_reads);
    total = 0;
    for (int i = 0; i < reads; i++) begin
      r.packet = next_packet;
      r.sop = (i == 0);
      r.eop = (i == reads - 1);
      r.needs_csum = (csum_mode < 0) ? $urandom_range(0, 1) : csum_mode;
      if (aligned_reads) begin
        r.first_lane = 0;
        r.last_lane = 31;
        r.beats = 8;
      end else begin
        r.first_lane = (i == 0 || $urandom_range(0, 1)) ? $urandom_range(0, 31) : 0;
        r.beats = $urandom_range(1, 8);
        if (r.sop && r.first_lane > 20 && r.beats == 1) begin
          r.beats = 2;
        end
        r.last_lane = r.eop ? $urandom_range(0, 31) : 31;
        if (r.beats == 1 && r.last_lane < r.first_lane) begin
          r.last_lane = r.first_lane;
        end
        if (r.sop && r.beats == 1 && r.last_lane < r.first_lane + 12) begin
          r.last_lane = 31;
        end
      end
      r.sent = 0;
      total += r.beats;
      list.push_back(r);
    end
    if (packets_held >= 64 || slots_held + reads > 128 || beats_held + total > 1024) begin
      return;
    end
    packet_alloc_valid = 1'b1;
    packet_alloc_id = 6'(next_packet);
    packet_alloc_reads = 7'(reads);
    packets_held++;
    for (int i = 0; i < reads; i++) begin
      r = list[i];
      r.slot = next_slot;
      r.base = next_beat;
      r.needs_csum = list[0].needs_csum;
      for (int b = 0; b < r.beats; b++) begin
        beat_t x;
        for (int w = 0; w < 8; w++) begin
          r.data[b][32 * w +: 32] = $urandom;
        end
        x.data = r.data[b];
        x.first_lane = (b == 0) ? r.first_lane : 0;
        x.last_lane = (b == r.beats - 1) ? r.last_lane : 31;
        x.sop = r.sop && b == 0;
        x.eop = r.eop && b == r.beats - 1;
        x.header = r.sop && (b == 0 || (b == 1 && r.first_lane > 20));
        x.packet = next_packet;
        x.needs_csum = r.needs_csum;
        x.sequence_number = packet_sequence;
        expected.push_back(x);
      end
      next_slot = (next_slot + 1) % 128;
      next_beat = (next_beat + r.beats) % 1024;
      slots_held++;
      beats_held += r.beats;
      pending_reads.push_back(r);
    end
    landing_clear[next_packet] = 1'b0;
    first_read_cycle[next_packet] = -1;
    all_landed_cycle[next_packet] = -1;
    packet_needs[next_packet] = list[0].needs_csum;
    sop_released[next_packet] = 1'b0;
    permit_cycle[next_packet] = -1;
    next_packet = (next_packet + 1) % 64;
    packet_sequence++;
  endtask

  // Drive one cycle of stimulus after the falling edge
  task automatic drive_cycle(bit allow_alloc);
    read_t r;
    int pick;
    packet_alloc_valid = 1'b0;
    slot_write_valid = 1'b0;
    header_valid = late_valid;
    header_packet = 6'(late_packet);
    header_needs_csum = late_needs;
    late_valid = 1'b0;
    rob_write_valid = 1'b0;
    rob_write_read_last = 1'b0;

    // Completion beat in cycle 1
    if (stage_valid[1]) begin
      r = stage_read[1];
      rob_write_valid = 1'b1;
      rob_write_beat = 10'((r.base + stage_index[1]) % 1024);
      rob_write_data = r.data[stage_index[1]];
      rob_write_slot = 7'(r.slot);
      rob_write_packet = 6'(r.packet);
      rob_write_read_last = (stage_index[1] == r.beats - 1);
      if (r.sop && stage_index[1] == 0) begin
        if (!header_late) begin
          header_valid = 1'b1;
          header_packet = 6'(r.packet);
          header_needs_csum = r.needs_csum;
        end else begin
          late_valid = 1'b1;
          late_packet = r.packet;
          late_needs = r.needs_csum;
        end
      end
    end

    // Issue a slot (and its packet) as the gather would
    if (pending_reads.size() == 0 && allow_alloc && $urandom_range(1, 100) <= alloc_percent) begin
      allocate_packet();
    end
    if (pending_reads.size() != 0 && active_reads.size() < max_tags) begin
      r = pending_reads.pop_front();
      slot_write_valid = 1'b1;
      slot_write_beats = 4'(r.beats);
      slot_write_first_lane = 5'(r.first_lane);
      slot_write_last_lane = 5'(r.last_lane);
      slot_write_sop = r.sop;
      slot_write_eop = r.eop;
      r.eligible_cycle = cycle + (r.sop ? 0 : delay_later_reads);
      active_reads.push_back(r);
    end

    asm_ready = $urandom_range(1, 100) <= ready_percent;
  endtask

  // Take a beat into the port register on the rising edge
  task automatic edge_update();
    read_t r;
    int pick;
    stage_valid[1] = stage_valid[0];
    stage_read[1] = stage_read[0];
    stage_index[1] = stage_index[0];
    stage_valid[0] = 1'b0;
    pick = -1;
    if (port_ready && active_reads.size() != 0 && $urandom_range(1, 100) <= take_percent) begin
      if (round_robin) begin
        pick = rotate_index % active_reads.size();
        rotate_index = pick + 1;
      end else begin
        pick = $urandom_range(0, active_reads.size() - 1);
      end
      for (int i = 0; i < active_reads.size(); i++) begin
        if (active_reads[(pick + i) % active_reads.size()].eligible_cycle <= cycle) begin
          pick = (pick + i) % active_reads.size();
          break;
        end
        if (i == active_reads.size() - 1) pick = -1;
      end
    end
    if (pick >= 0) begin
      r = active_reads[pick];
      stage_valid[0] = 1'b1;
      stage_read[0] = r;
      stage_index[0] = r.sent;
      r.sent++;
      taken_beats++;
      if (r.sent == r.beats) begin
        active_reads.delete(pick);
        if (round_robin && rotate_index > pick) begin
          rotate_index--;
        end
      end else begin
        active_reads[pick] = r;
      end
    end
    port_ready = !hold_seen;
  endtask

  // Check released beats and count freed resources
  task automatic check_outputs();
    beat_t x;
    hold_seen = rob_hold;
    check_permit();
    if (rob_hold) begin
      hold_cycles++;
    end
    if (slot_released) begin
      slots_held--;
    end
    beats_held -= int'(beats_released);
    if (packet_released) begin
      packets_held--;
    end
    if (beat_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: beat released with none expected", cycle);
        errors++;
        return;
      end
      x = expected.pop_front();
      if (first_release < 0) begin
        first_release = cycle;
      end
      last_release = cycle;
      released_beats++;
      if (beat_data !== x.data || beat_first_lane != 5'(x.first_lane) || beat_last_lane != 5'(x.last_lane)
          || beat_sop != x.sop || beat_eop != x.eop || beat_header != x.header
          || beat_packet != 6'(x.packet) || beat_needs_csum != x.needs_csum) begin
        if (errors < 10) begin
          $display("ERROR cycle %0d: packet %0d beat mismatch (sop %0d eop %0d lanes %0d-%0d, got lanes %0d-%0d sop %0d eop %0d header %0d/%0d csum %0d/%0d data %0s)",
                   cycle, x.packet, x.sop, x.eop, x.first_lane, x.last_lane, beat_first_lane, beat_last_lane,
                   beat_sop, beat_eop, beat_header, x.header, beat_needs_csum, x.needs_csum,
                   (beat_data === x.data) ? "ok" : "wrong");
        end
        errors++;
      end
      if (x.sop) begin
        bool_check_start(x);
        sop_released[x.packet] = 1'b1;
      end
      if (x.sop && landing_clear[x.packet] && !(revision_b && !x.needs_csum)) begin
        int latency;
        latency = cycle - last_landing_cycle[x.packet];
        if (latency >= 0 && latency < 8) begin
          latency_count[latency]++;
        end
      end
    end
  endtask

  // Check when a packet may start: once its first read has landed
  function automatic void bool_check_start(beat_t x);
    bit landed_all;
    landed_all = all_landed_cycle[x.packet] >= 0 && all_landed_cycle[x.packet] + 2 <= cycle;
    if (first_read_cycle[x.packet] < 0 || first_read_cycle[x.packet] + 2 > cycle) begin
      $display("ERROR cycle %0d: packet %0d started before its first read landed", cycle, x.packet);
      errors++;
    end else if (!landed_all) begin
      cut_through_starts++;
    end
  endfunction

  // Check the permit of the start packet: every read counted, two cycles after its
  // landing and a cycle for the register, or in revision B no checksum needed
  task automatic check_permit();
    int p = int'(start_packet);
    if (!start_permit || !sop_released[p] || permit_cycle[p] >= 0) begin
      return;
    end
    if (!revision_b || packet_needs[p]) begin
      if (all_landed_cycle[p] < 0 || all_landed_cycle[p] + 4 > cycle) begin
        $display("ERROR cycle %0d: packet %0d permitted before all its reads were counted", cycle, p);
        errors++;
      end
    end
    permit_cycle[p] = cycle;
    permitted_packets++;
    start_packet = 6'(p + 1);
  endtask

  // Record the cycle of each packet's first and last landing read, and whether the
  // head was waiting for the first
  task automatic note_landing();
    if (rob_write_valid && rob_write_read_last) begin
      bit last_of_packet;
      if (stage_read[1].sop) begin
        first_read_cycle[rob_write_packet] = cycle;
        last_landing_cycle[rob_write_packet] = cycle;
        landing_clear[rob_write_packet] = expected.size() != 0 && expected[0].packet == int'(rob_write_packet)
                                          && expected[0].sop && ready_percent == 100;
      end
      last_of_packet = 1'b1;
      foreach (active_reads[i]) begin
        if (active_reads[i].packet == int'(rob_write_packet)) last_of_packet = 1'b0;
      end
      foreach (pending_reads[i]) begin
        if (pending_reads[i].packet == int'(rob_write_packet)) last_of_packet = 1'b0;
      end
      if (stage_valid[0] && stage_read[0].packet == int'(rob_write_packet)) last_of_packet = 1'b0;
      if (last_of_packet) begin
        all_landed_cycle[rob_write_packet] = cycle;
      end
    end
  endtask

  task automatic run_phase(string name, int packets, bit check_full_rate);
    int goal;
    int hold_before;
    goal = packet_sequence + packets;
    hold_before = hold_cycles;
    released_beats = 0;
    first_release = -1;
    foreach (latency_count[i]) latency_count[i] = 0;
    $display("phase %s: %0d packets, %0d tags, %0s order, asm_ready %0d%%", name, packets, max_tags,
             round_robin ? "round robin" : "random", ready_percent);
    while (cycle < CYCLES_LIMIT) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      drive_cycle(packet_sequence < goal);
      note_landing();
      @(posedge clk);
      #1;
      edge_update();
      if (packet_sequence >= goal && expected.size() == 0 && pending_reads.size() == 0
          && active_reads.size() == 0 && !stage_valid[0] && !stage_valid[1]
          && permitted_packets == packet_sequence) begin
        break;
      end
    end
    repeat (4) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      drive_cycle(1'b0);
      @(posedge clk);
      #1;
      edge_update();
    end
    @(negedge clk);
    if (expected.size() != 0 || !idle || permitted_packets != packet_sequence) begin
      $display("ERROR phase %s: %0d beats not released, idle %0d, %0d of %0d packets permitted", name,
               expected.size(), idle, permitted_packets, packet_sequence);
      errors++;
    end
    $display("  released %0d beats in %0d cycles, hold cycles %0d, start latency after the first read landed (head waiting): 2:%0d 3:%0d other:%0d",
             released_beats, last_release - first_release + 1, hold_cycles - hold_before,
             latency_count[2], latency_count[3],
             latency_count[0] + latency_count[1] + latency_count[4] + latency_count[5] + latency_count[6] + latency_count[7]);
    if (latency_count[0] + latency_count[1] + latency_count[4] + latency_count[5] + latency_count[6] + latency_count[7] != 0) begin
      $display("ERROR phase %s: start latency outside 2 to 3 cycles", name);
      errors++;
    end
    if (check_full_rate && hold_cycles != hold_before) begin
      $display("ERROR phase %s: completion port held at full rate", name);
      errors++;
    end
  endtask

  // Directed release latency: one packet of two reads, landing in order
  task automatic latency_case();
    int land_cycle;
    int sop_cycle;
    int beat1_cycle;
    int goal;
    int goal_packet;
    $display("phase latency: one packet, no packet ahead");
    max_reads = 1;
    max_tags = 1;
    round_robin = 1'b1;
    aligned_reads = 1'b1;
    ready_percent = 100;
    land_cycle = -1;
    sop_cycle = -1;
    beat1_cycle = -1;
    goal = packet_sequence + 1;
    goal_packet = next_packet;
    while (cycle < CYCLES_LIMIT && (sop_cycle < 0 || beat1_cycle < 0 || expected.size() != 0
                                    || permitted_packets != packet_sequence)) begin
      @(negedge clk);
      cycle++;
      if (beat_valid && beat_sop) sop_cycle = cycle;
      if (beat_valid && !beat_sop && sop_cycle >= 0 && beat1_cycle < 0) beat1_cycle = cycle;
      check_outputs();
      drive_cycle(packet_sequence < goal);
      note_landing();
      if (rob_write_valid && rob_write_read_last) land_cycle = cycle;
      @(posedge clk);
      #1;
      edge_update();
    end
    $display("  last beat in cycle 1 at %0d, beat 0 out at +%0d, beat 1 out at +%0d (edges 3 and 4 expected: +2, +3), permit at +%0d (+4 expected)",
             land_cycle, sop_cycle - land_cycle, beat1_cycle - land_cycle, permit_cycle[goal_packet] - land_cycle);
    if (sop_cycle - land_cycle != 2 || (beat1_cycle >= 0 && beat1_cycle - land_cycle != 3)
        || permit_cycle[goal_packet] - land_cycle != 4) begin
      $display("ERROR latency: expected +2, +3 and +4");
      errors++;
    end
  endtask

  // Directed cut-through: a packet whose later reads land 30 cycles after its first
  task automatic cut_through_case(int needs);
    int sop_cycle;
    int goal;
    int packet;
    $display("phase cut-through: three reads, needs_csum %0d, later reads delayed 30 cycles", needs);
    max_reads = 1;
    aligned_reads = 1'b1;
    max_tags = 8;
    round_robin = 1'b1;
    ready_percent = 100;
    csum_mode = needs;
    delay_later_reads = 30;
    sop_cycle = -1;
    packet = next_packet;
    goal = packet_sequence + 1;
    max_reads = 3;
    while (cycle < CYCLES_LIMIT && (sop_cycle < 0 || expected.size() != 0 || packet_sequence < goal
                                    || permitted_packets != packet_sequence)) begin
      @(negedge clk);
      cycle++;
      if (beat_valid && beat_sop) sop_cycle = cycle;
      check_outputs();
      drive_cycle(packet_sequence < goal);
      note_landing();
      @(posedge clk);
      #1;
      edge_update();
    end
    $display("  first read landed in cycle %0d, all reads in cycle %0d, packet start released in cycle %0d, permitted in cycle %0d",
             first_read_cycle[packet], all_landed_cycle[packet], sop_cycle, permit_cycle[packet]);
    if (sop_cycle != first_read_cycle[packet] + 2) begin
      $display("ERROR: start expected 2 cycles after the first read landed");
      errors++;
    end
    if (revision_b && needs == 0) begin
      if (permit_cycle[packet] < 0 || permit_cycle[packet] >= all_landed_cycle[packet]) begin
        $display("ERROR cut-through: permit expected before the last read landed");
        errors++;
      end
    end else if (permit_cycle[packet] != all_landed_cycle[packet] + 4) begin
      $display("ERROR: permit expected 4 cycles after the last read landed");
      errors++;
    end
    delay_later_reads = 0;
    csum_mode = -1;
  endtask

  initial begin
    revision_b = $test$plusargs("revision_b");
    $display("revision %0s", revision_b ? "B" : "A");
    stage_valid[0] = 1'b0;
    stage_valid[1] = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (!idle) begin
      $display("ERROR: not idle after reset");
      errors++;
    end

    header_late = 1'b1;
    latency_case();
    cut_through_case(0);
    cut_through_case(1);
    header_late = 1'b0;
    cut_through_case(0);

    max_reads = 1;
    max_tags = 1;
    round_robin = 1'b1;
    aligned_reads = 1'b0;
    ready_percent = 100;
    run_phase("in order", 200, 1'b1);

    max_reads = 4;
    max_tags = 8;
    round_robin = 1'b0;
    ready_percent = 100;
    run_phase("out of order", 2000, 1'b0);

    ready_percent = 60;
    take_percent = 80;
    header_late = 1'b1;
    run_phase("out of order, reader held, header flag a cycle late", 2000, 1'b0);
    header_late = 1'b0;

    max_reads = 2;
    max_tags = 8;
    round_robin = 1'b1;
    aligned_reads = 1'b1;
    ready_percent = 100;
    take_percent = 100;
    run_phase("8 tags round robin, 256-byte reads", 1000, 1'b1);

    max_tags = 16;
    run_phase("16 tags round robin (queue back-pressure)", 1000, 1'b0);

    aligned_reads = 1'b0;
    max_reads = 16;
    max_tags = 32;
    round_robin = 1'b0;
    ready_percent = 90;
    run_phase("long packets, 32 tags random", 300, 1'b0);

    max_reads = 4;
    max_tags = 8;
    aligned_reads = 1'b0;
    round_robin = 1'b0;
    ready_percent = 100;
    delay_later_reads = 20;
    run_phase("later reads delayed 20 cycles", 400, 1'b0);
    header_late = 1'b1;
    max_reads = 1;
    max_tags = 1;
    alloc_percent = 10;
    run_phase("one-read packets with gaps, header flag a cycle late", 400, 1'b0);
    alloc_percent = 100;
    max_tags = 8;
    max_reads = 4;
    run_phase("later reads delayed 20 cycles, header flag a cycle late", 400, 1'b0);
    header_late = 1'b0;
    delay_later_reads = 0;
    $display("  packets started before their last read landed: %0d", cut_through_starts);
    if (revision_b && cut_through_starts == 0) begin
      $display("ERROR: no packet was cut through");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_vtx_reorder (%0d cycles)", cycle);
    end else begin
      $display("FAIL tb_vtx_reorder: %0d errors", errors);
    end
    $finish;
  end

endmodule

