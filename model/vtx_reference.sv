// Lonavala-VTX reference model
package vtx_reference;

  // Sizes and formats
  localparam int HEADER_BYTES = 12;
  localparam int CHAIN_DESCRIPTORS = 16;
  localparam int MAX_CHAIN_BYTES = 9228;
  localparam int MAX_FRAME_BYTES = MAX_CHAIN_BYTES - HEADER_BYTES;
  localparam int IMAGE_BEATS = 320;
  localparam int IMAGE_BYTES = IMAGE_BEATS * 32;
  localparam int QUEUES = 256;
  localparam int TAGS = 64;

  localparam int FLAG_NEXT = 1;
  localparam int FLAG_WRITE = 2;
  localparam int FLAG_INDIRECT = 4;

  // Registers
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_IMAGE_ADDR = 8'h03;
  localparam bit [7:0] REG_QUEUE_CMD = 8'h04;
  localparam bit [7:0] REG_QUEUE_DATA0 = 8'h05;
  localparam bit [7:0] REG_QUEUE_DATA1 = 8'h06;
  localparam bit [7:0] REG_COUNTERS = 8'h07;
  localparam bit [63:0] ID_VALUE = 64'h5654_5800_0000_0001;

  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_FROZEN = 1;
  localparam int STATUS_RESTORE_DONE = 2;
  localparam int STATUS_BUSY = 3;
  localparam int STATUS_CORE_IN_RESET = 4;
  localparam int STATUS_DROPPED = 5;

  // Deterministic random numbers (xorshift64*)
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] beat();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[i*32 +: 32] = next();
      end
      return value;
    endfunction
  endclass

  // Sparse host memory with access rights per byte
  class host_memory;
    bit [255:0] beats [longint unsigned];
    bit [31:0] readable [longint unsigned];
    bit [31:0] writable [longint unsigned];
    bit [31:0] buffer [longint unsigned];
    bit buffer_end [longint unsigned];

    function byte unsigned read_byte(longint unsigned addr);
      longint unsigned beat = addr >> 5;
      int lane = int'(addr & 31);
      bit [255:0] word;
      if (!beats.exists(beat)) begin
        return 8'h00;
      end
      word = beats[beat];
      return word[lane*8 +: 8];
    endfunction

    function void write_byte(longint unsigned addr, byte unsigned value);
      longint unsigned beat = addr >> 5;
      int lane = int'(addr & 31);
      bit [255:0] word = '0;
      if (beats.exists(beat)) begin
        word = beats[beat];
      end
      word[lane*8 +: 8] = value;
      beats[beat] = word;
    endfunction

    function bit [255:0] read_beat(longint unsigned beat);
      if (!beats.exists(beat)) begin
        return '0;
      end
      return beats[beat];
    endfunction

    function longint unsigned read_le(longint unsigned addr, int bytes);
      longint unsigned value = 0;
      for (int i = bytes - 1; i >= 0; i--) begin
        value = (value << 8) | longint'(read_byte(addr + longint'(i)));
      end
      return value;
    endfunction

    function void write_le(longint unsigned addr, int bytes, longint unsigned value);
      for (int i = 0; i < bytes; i++) begin
        write_byte(addr + longint'(i), byte'(value >> (8 * i)));
      end
    endfunction

    // kind 0 readable, 1 writable, 2 buffer
    function void mark(int kind, longint unsigned addr, longint unsigned length, bit value);
      for (longint unsigned a = addr; a < addr + length; a++) begin
        longint unsigned beat = a >> 5;
        int lane = int'(a & 31);
        bit [31:0] mask = '0;
        case (kind)
          0: begin
            if (readable.exists(beat)) mask = readable[beat];
            mask[lane] = value;
            readable[beat] = mask;
          end
          1: begin
            if (writable.exists(beat)) mask = writable[beat];
            mask[lane] = value;
            writable[beat] = mask;
          end
          default: begin
            if (buffer.exists(beat)) mask = buffer[beat];
            mask[lane] = value;
            buffer[beat] = mask;
          end
        endcase
      end
    endfunction

    function bit is_readable(longint unsigned addr);
      longint unsigned beat = addr >> 5;
      bit [31:0] mask;
      if (!readable.exists(beat)) return 0;
      mask = readable[beat];
      return mask[int'(addr & 31)];
    endfunction

    function bit is_writable(longint unsigned addr);
      longint unsigned beat = addr >> 5;
      bit [31:0] mask;
      if (!writable.exists(beat)) return 0;
      mask = writable[beat];
      return mask[int'(addr & 31)];
    endfunction

    function bit is_buffer(longint unsigned addr);
      longint unsigned beat = addr >> 5;
      bit [31:0] mask;
      if (!buffer.exists(beat)) return 0;
      mask = buffer[beat];
      return mask[int'(addr & 31)];
    endfunction

    // Return the first byte of a range that may not be read, or -1
    function longint first_unreadable(longint unsigned addr, int length);
      for (int i = 0; i < length; i++) begin
        if (!is_readable(addr + longint'(i))) begin
          return longint'(addr) + i;
        end
      end
      return -1;
    endfunction

    function bit all_buffer(longint unsigned addr, int length);
      for (int i = 0; i < length; i++) begin
        if (!is_buffer(addr + longint'(i))) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // One descriptor chain as the engine must treat it
  class chain_result;
    int unsigned head;
    bit rejected;
    string reason;
    int descriptors;
    longint unsigned chain_bytes;
    byte unsigned frame[$];
    bit needs_csum;
    int csum_position;
    int used_len;
    longint unsigned buffers_addr[$];
    int unsigned buffers_len[$];
    int desc_indices[$];
    int queue;
    int position;
    bit sent;
    bit used;
  endclass

  // Internet checksum over frame bytes in frame-offset parity
  function automatic bit [15:0] ones_sum(input byte unsigned data[$], input int first, input int stop);
    bit [31:0] sum = 0;
    for (int i = first; i < stop; i++) begin
      if ((i & 1) == 0) begin
        sum += {16'h0, data[i], 8'h00};
      end else begin
        sum += {24'h0, data[i]};
      end
      if (sum[31:16] != 0) begin
        sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
      end
    end
    while (sum[31:16] != 0) begin
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    end
    return sum[15:0];
  endfunction

  // Walk a chain in host memory and build its frame
  function automatic chain_result evaluate_chain(host_memory memory, longint unsigned table_addr,
                                                 int unsigned size, int unsigned head);
    chain_result result = new;
    int unsigned index = head;
    longint unsigned total = 0;
    byte unsigned bytes[$];
    int frame_bytes;

    result.head = head;
    result.rejected = 0;
    result.csum_position = -1;
    for (int n = 0; ; n++) begin
      longint unsigned entry = table_addr + 16 * longint'(index);
      longint unsigned addr;
      int unsigned length;
      int unsigned flags;
      int unsigned next;

      if (n == CHAIN_DESCRIPTORS) begin
        result.rejected = 1;
        result.reason = "more than 16 descriptors";
        break;
      end
      // Reject an index outside the table before its descriptor is read
      if (index >= size) begin
        result.rejected = 1;
        result.reason = (n == 0) ? "head index not below the queue size" : "next index not below the queue size";
        break;
      end
      addr = memory.read_le(entry, 8);
      length = int'(memory.read_le(entry + 8, 4));
      flags = int'(memory.read_le(entry + 12, 2));
      next = int'(memory.read_le(entry + 14, 2));
      result.descriptors = n + 1;
      if ((flags & FLAG_INDIRECT) != 0) begin
        result.rejected = 1;
        result.reason = "INDIRECT descriptor";
      end
      if ((flags & FLAG_WRITE) != 0) begin
        result.rejected = 1;
        result.reason = "WRITE descriptor";
      end
      if (n == 0 && length < HEADER_BYTES) begin
        result.rejected = 1;
        result.reason = "first descriptor shorter than the header";
      end
      total += longint'(length);
      result.buffers_addr.push_back(addr);
      result.buffers_len.push_back(length);
      if (total <= MAX_CHAIN_BYTES) begin
        for (int unsigned i = 0; i < length; i++) begin
          bytes.push_back(memory.read_byte(addr + longint'(i)));
        end
      end
      if ((flags & FLAG_NEXT) == 0) begin
        break;
      end
      index = next;
    end

    result.chain_bytes = total;
    if (!result.rejected && total < HEADER_BYTES + 1) begin
      result.rejected = 1;
      result.reason = "no frame bytes";
    end
    if (!result.rejected && total > MAX_CHAIN_BYTES) begin
      result.rejected = 1;
      result.reason = "longer than the largest accepted frame";
    end
    if (result.rejected) begin
      result.used_len = 0;
      return result;
    end

    frame_bytes = int'(total) - HEADER_BYTES;
    for (int i = HEADER_BYTES; i < int'(total); i++) begin
      result.frame.push_back(bytes[i]);
    end
    result.used_len = frame_bytes;
    result.needs_csum = bytes[0][0];
    if (result.needs_csum) begin
      int start = int'({bytes[7], bytes[6]});
      int offset = int'({bytes[9], bytes[8]});
      int position = start + offset;
      if (position + 1 < frame_bytes) begin
        bit [15:0] value = ~ones_sum(result.frame, start, frame_bytes);
        result.frame[position] = value[15:8];
        result.frame[position + 1] = value[7:0];
        result.csum_position = position;
      end
    end
    return result;
  endfunction

  // Release rule of the revision under test
`ifdef VTX_REVISION_B
  localparam bit CUT_THROUGH = 1;
`else
  localparam bit CUT_THROUGH = 0;
`endif
  localparam int RELEASE_CYCLES = 10;

  // One packet data read, as the gather splits a buffer from its start
  typedef struct {
    longint unsigned addr;
    int length;
    int chain_offset;
  } data_read_t;

  function automatic void split_reads(chain_result chain, ref data_read_t reads[$]);
    int offset = 0;
    reads.delete();
    foreach (chain.buffers_addr[i]) begin
      longint unsigned addr = chain.buffers_addr[i];
      int left = int'(chain.buffers_len[i]);
      while (left > 0) begin
        int length = 256 - int'(addr & 31);
        if (length > left) begin
          length = left;
        end
        reads.push_back('{addr, length, offset});
        addr += longint'(length);
        offset += length;
        left -= length;
      end
    end
  endfunction

  // Reads of one packet and when they landed, as the ports show them
  class release_watch;
    chain_result chain;
    data_read_t reads[$];
    longint gate_cycle = -1;
    longint landed_cycle = -1;
  endclass

  // Revision B starts a packet without NEEDS_CSUM before its later reads land
  function automatic bit cuts_through(chain_result chain);
    return CUT_THROUGH && !chain.rejected && !chain.needs_csum;
  endfunction

  // Chain bytes behind the first stream beat: the header and frame bytes 0 to 31
  function automatic int first_beat_bytes(chain_result chain);
    return HEADER_BYTES + (chain.frame.size() < 32 ? chain.frame.size() : 32);
  endfunction

  // Find whether the first stream beat waits for a read. A packet that does not
  // cut through waits for every read, one that does for the reads that hold
  // any byte of its first beat, wherever they lie in the chain.
  function automatic bit gates_first_beat(chain_result chain, data_read_t read);
    return !cuts_through(chain) || read.chain_offset < first_beat_bytes(chain);
  endfunction

  // Per-queue state as the driver and the engine must see it
  class queue_model;
    int id;
    bit enabled;
    longint unsigned desc_addr;
    longint unsigned avail_addr;
    longint unsigned used_addr;
    int size;
    int unsigned start_index;
    chain_result entries[$];
    int published;
    int announced;
    int used_published;
    int next_frame;
    int descriptors_busy;
    bit desc_busy[];
    int desc_next;
    bit doorbell_seen;
    int unsigned last_doorbell;

    function new(int queue);
      id = queue;
      enabled = 0;
    endfunction

    function int unsigned index_of(int position);
      return (start_index + int'(position)) & 16'hFFFF;
    endfunction

    function int pending_entries();
      return published - used_published;
    endfunction
  endclass

  // Context rows
  function automatic bit [127:0] ctx0_row(queue_model queue);
    return {queue.avail_addr, queue.desc_addr};
  endfunction

  function automatic bit [127:0] ctx1_row(queue_model queue, int unsigned avail, int unsigned next_avail,
                                          int unsigned used, bit enable);
    bit [127:0] row = '0;
    row[61:0] = queue.used_addr[63:2];
    row[77:62] = 16'(queue.size);
    row[93:78] = 16'(avail);
    row[109:94] = 16'(next_avail);
    row[125:110] = 16'(used);
    row[126] = enable;
    return row;
  endfunction

  // Queue-relative index distance, modulo 2^16
  function automatic int index_distance(int unsigned from, int unsigned to);
    return int'((to - from) & 16'hFFFF);
  endfunction

endpackage
