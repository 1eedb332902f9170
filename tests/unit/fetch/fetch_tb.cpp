// Descriptor fetch unit testbench
#include "Vvtx_descriptor_fetch.h"
#include "verilated.h"
#include "Vvtx_descriptor_fetch___024root.h"

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

static const uint32_t MEMORY_BYTES = 1u << 22;
static const uint32_t MAX_CHAIN_BYTES = 9228;

struct Descriptor {
  uint64_t addr;
  uint32_t len;
};

struct Chain {
  unsigned queue;
  unsigned head;
  bool error;
  unsigned count;
  unsigned frame;
  unsigned reads;
  std::vector<Descriptor> descriptors;
  bool replay = false;
};

struct Queue {
  uint64_t desc_addr = 0;
  uint64_t avail_addr = 0;
  unsigned size = 0;
  unsigned avail = 0;      // published to the context
  unsigned written = 0;    // entries written into the ring
  unsigned next_avail = 0;
  unsigned used = 0;       // retired, so the driver may reuse the slot
  bool enabled = false;
};

struct Read {
  uint64_t addr;
  unsigned len;
  uint32_t info;
  uint64_t ready_cycle;
  unsigned beats;
  unsigned sent;
};

struct Beat {
  bool valid = false;
  uint32_t data[8];
  uint32_t info;
  unsigned index;
  bool last;
};

class Bench {
 public:
  Vvtx_descriptor_fetch* top;
  std::mt19937 rng;
  std::vector<uint8_t> memory;
  std::map<unsigned, Queue> queues;
  uint64_t cycle = 0;
  int failures = 0;
  std::string name;

  // options
  unsigned latency = 225;
  unsigned jitter = 0;
  bool interleave = false;
  unsigned gather_ready_percent = 100;
  unsigned retire_delay = 0;

  // expected chains in fetch order
  std::deque<Chain> expected_infl;
  std::deque<Chain> expected_stream;
  unsigned chains_expected = 0;
  unsigned chains_retired = 0;
  unsigned chains_streamed = 0;
  unsigned errors_expected = 0;
  unsigned claims_seen = 0;
  unsigned claims_after_freeze = 0;
  bool freeze = false;
  bool feeding = false;
  bool stray_grants = false;
  unsigned empty_grants = 0;
  unsigned hold_cycles = 0;
  unsigned long reads_taken = 0;
  unsigned long beats_sent = 0;

  // context model
  bool claim_pending = false;
  unsigned claim_queue = 0;
  unsigned claim_max = 0;
  int grant_delay = -1;
  unsigned grant_count = 0;
  unsigned grant_next = 0;

  // scheduler model
  bool sched_valid = false;
  unsigned sched_queue = 0;
  unsigned sched_rr = 0;

  // replay requests
  std::deque<std::pair<unsigned, unsigned>> replays;

  // completion model
  std::vector<Read> reads;
  bool port_ready = false;
  Beat pipe[2];

  // gather model
  unsigned stream_desc_index = 0;
  std::vector<uint64_t> first_accept_cycles;

  // used writer model: reads begun entries in order and retires each on its response
  unsigned infl_next_read = 0;
  unsigned infl_reads_out = 0;
  unsigned infl_retire_pending = 0;
  unsigned infl_wait = 0;
  unsigned infl_checked = 0;

  // snapshot model: reads INFL entries from begin to tail
  bool snap_active = false;
  unsigned snap_index = 0;
  unsigned snap_end = 0;
  unsigned snap_checked = 0;
  std::deque<unsigned> snap_pending;

  Bench(const std::string& test_name, unsigned seed) : rng(seed), memory(MEMORY_BYTES, 0), name(test_name) {
    top = new Vvtx_descriptor_fetch;
  }

  ~Bench() { delete top; }

  void fail(const char* fmt, ...) __attribute__((format(printf, 2, 3))) {
    va_list args;
    va_start(args, fmt);
    if (failures < 10) {
      printf("FAIL %s cycle %llu: ", name.c_str(), (unsigned long long)cycle);
      vprintf(fmt, args);
      printf("\n");
    }
    va_end(args);
    failures++;
  }

  // host memory access
  void write16(uint64_t a, uint16_t v) {
    memory[a] = v & 0xff;
    memory[a + 1] = v >> 8;
  }
  void write32(uint64_t a, uint32_t v) {
    for (int i = 0; i < 4; i++) memory[a + i] = (v >> (8 * i)) & 0xff;
  }
  void write64(uint64_t a, uint64_t v) {
    for (int i = 0; i < 8; i++) memory[a + i] = (v >> (8 * i)) & 0xff;
  }
  uint16_t read16(uint64_t a) const { return memory[a] | (memory[a + 1] << 8); }
  uint32_t read32(uint64_t a) const {
    uint32_t v = 0;
    for (int i = 0; i < 4; i++) v |= uint32_t(memory[a + i]) << (8 * i);
    return v;
  }
  uint64_t read64(uint64_t a) const {
    uint64_t v = 0;
    for (int i = 0; i < 8; i++) v |= uint64_t(memory[a + i]) << (8 * i);
    return v;
  }

  void setup_queue(unsigned q, unsigned size, uint64_t desc_addr, uint64_t avail_addr) {
    Queue& queue = queues[q];
    queue.desc_addr = desc_addr;
    queue.avail_addr = avail_addr;
    queue.size = size;
    queue.enabled = true;
  }

  void set_desc(unsigned q, unsigned i, uint64_t addr, uint32_t len, uint16_t flags, uint16_t next) {
    uint64_t a = queues[q].desc_addr + 16ull * i;
    write64(a, addr);
    write32(a + 8, len);
    write16(a + 12, flags);
    write16(a + 14, next);
  }

  void post(unsigned q, unsigned head) {
    Queue& queue = queues[q];
    write16(queue.avail_addr + 4 + 2 * (queue.written % queue.size), head);
    queue.written = (queue.written + 1) & 0xffff;
  }

  void doorbell(unsigned q) { queues[q].avail = queues[q].written; }

  // reference walk
  Chain walk(unsigned q, unsigned head) {
    Queue& queue = queues[q];
    Chain chain;
    chain.queue = q;
    chain.head = head;
    chain.error = false;
    unsigned index = head;
    uint64_t bytes = 0;
    unsigned reads = 0;
    unsigned count = 0;
    while (true) {
      // an index outside the table is rejected before it is read
      if (index >= queue.size) {
        chain.error = true;
        break;
      }
      uint64_t a = queue.desc_addr + 16ull * index;
      uint64_t addr = read64(a);
      uint32_t len = read32(a + 8);
      uint16_t flags = read16(a + 12);
      uint16_t next = read16(a + 14);
      count++;
      chain.descriptors.push_back({addr, len});
      bytes += len;
      if (len) reads += (uint32_t)((len + (addr & 31) + 255) / 256);
      if ((flags & 6) || (count == 1 && len < 12)) {
        chain.error = true;
        break;
      }
      if (!(flags & 1)) break;
      if (count == 16) {
        chain.error = true;
        break;
      }
      index = next;
    }
    if (bytes < 13 || bytes > MAX_CHAIN_BYTES) chain.error = true;
    chain.count = count;
    chain.frame = chain.error ? 0 : (unsigned)(bytes - 12);
    chain.reads = reads;
    return chain;
  }

  void expect_chain(const Chain& chain) {
    expected_infl.push_back(chain);
    if (!chain.error) {
      expected_stream.push_back(chain);
    } else {
      errors_expected++;
    }
    chains_expected++;
  }

  bool pending(const Queue& q) const { return q.enabled && q.avail != q.next_avail; }

  // one clock cycle
  void step() {
    // inputs from the models
    top->freeze = freeze;
    top->sched_grant_valid = sched_valid;
    top->sched_grant_queue = sched_queue;
    top->replay_valid = !replays.empty();
    if (!replays.empty()) {
      top->replay_queue = replays.front().first;
      top->replay_head = replays.front().second;
    }
    top->claim_ready = 1;
    top->grant_valid = (grant_delay == 0);
    if (grant_delay == 0) {
      Queue& queue = queues[claim_queue];
      top->grant_count = grant_count;
      top->grant_next_avail = grant_next;
      top->grant_size = queue.size;
      top->grant_desc_addr = queue.desc_addr;
      top->grant_avail_addr = queue.avail_addr;
    }
    top->read_ready = (rng() % 8) != 0;
    top->beat_valid = pipe[1].valid;
    for (int i = 0; i < 8; i++) top->beat_data[i] = pipe[1].data[i];
    top->beat_info = pipe[1].info;
    top->beat_index = pipe[1].index;
    top->beat_last = pipe[1].last;
    bool gather_ready = (rng() % 100) < gather_ready_percent;
    top->chain_ready = gather_ready;
    bool begun = ((top->infl_begin - infl_next_read) & 255) != 0;
    top->infl_read_valid = begun && infl_reads_out < 4 && infl_wait >= retire_delay;
    top->infl_read_index = infl_next_read & 255;
    top->infl_snap_valid = snap_active && snap_index != snap_end;
    top->infl_snap_index = snap_index & 255;
    top->infl_retire = infl_retire_pending > 0;
    bool retire_presented = top->infl_retire;

    top->clk = 0;
    top->eval();

    // hold on the first chain while frozen, as the gather begins no chain then
    if (freeze && top->chain_first) {
      top->chain_ready = 0;
      top->eval();
    }

    // sample handshakes
    bool sched_take = top->sched_grant_valid && top->sched_grant_ready;
    bool replay_take = top->replay_valid && top->replay_ready;
    bool claim_take = top->claim_valid && top->claim_ready;
    bool read_take = top->read_valid && top->read_ready;
    bool chain_take = top->chain_valid && top->chain_ready;
    bool infl_take = top->infl_read_valid && top->infl_read_ready;
    bool snap_take = top->infl_snap_valid && top->infl_snap_ready;
    if (top->infl_snap_rsp_valid) check_snap(top->infl_snap_rsp_entry);
    bool hold = top->hold;
    unsigned claim_q = top->claim_queue;
    unsigned claim_m = top->claim_max;
    uint64_t read_addr = top->read_addr;
    unsigned read_len = top->read_len;
    uint32_t read_info = top->read_info;

    if (getenv("FETCH_TRACE") && claim_take) printf("trace %llu claim q %u max %u\n", (unsigned long long)cycle, claim_q, claim_m);
    if (getenv("FETCH_TRACE") && read_take) printf("trace %llu read %llx len %u info %x\n", (unsigned long long)cycle, (unsigned long long)read_addr, read_len, read_info);
    if (getenv("FETCH_TRACE") && chain_take) printf("trace %llu chain %llx len %u infl %u first %d\n", (unsigned long long)cycle, (unsigned long long)top->chain_addr, top->chain_len, top->chain_infl, top->chain_first);
    if (chain_take) check_stream();
    if (top->infl_read_rsp_valid) check_infl(top->infl_read_rsp_entry);

    top->clk = 1;
    top->eval();
    cycle++;
    if (hold) hold_cycles++;
    if (top->rootp->vtx_descriptor_fetch__DOT__land_fill > 10) fail("landing buffer overflow");

    // scheduler
    if (sched_take) sched_valid = false;
    if (replay_take) replays.pop_front();
    if (!sched_valid && !freeze && stray_grants && rng() % 8 == 0) {
      // a grant for a queue with nothing pending gets a count of 0
      sched_valid = true;
      sched_queue = rng() % 256;
    }
    if (!sched_valid && !freeze) {
      for (unsigned k = 0; k < 256; k++) {
        unsigned q = (sched_rr + k) & 255;
        auto it = queues.find(q);
        if (it != queues.end() && pending(it->second)) {
          sched_valid = true;
          sched_queue = q;
          sched_rr = q + 1;
          break;
        }
      }
    }

    // context
    if (grant_delay == 0) grant_delay = -1;
    if (grant_delay > 0) grant_delay--;
    if (claim_take) {
      claims_seen++;
      if (freeze) claims_after_freeze++;
      Queue& queue = queues[claim_q];
      unsigned count = 0;
      if (pending(queue)) {
        unsigned ahead = (queue.avail - queue.next_avail) & 0xffff;
        unsigned to_end = queue.size - (queue.next_avail & (queue.size - 1));
        count = std::min(std::min(claim_m, ahead), to_end);
      }
      claim_queue = claim_q;
      grant_count = count;
      if (count == 0 && claim_m != 0) empty_grants++;
      grant_next = queue.next_avail;
      for (unsigned i = 0; i < count; i++) {
        unsigned slot = (queue.next_avail + i) & (queue.size - 1);
        expect_chain(walk(claim_q, read16(queue.avail_addr + 4 + 2 * slot)));
      }
      queue.next_avail = (queue.next_avail + count) & 0xffff;
      grant_delay = 1;
    }

    // completion port
    pipe[1] = pipe[0];
    pipe[0].valid = false;
    if (port_ready) deliver_beat();
    port_ready = !hold;
    if (read_take) {
      reads_taken++;
      Read r;
      r.addr = read_addr;
      r.len = read_len;
      r.info = read_info;
      r.ready_cycle = cycle + latency + (jitter ? rng() % jitter : 0);
      r.beats = (unsigned)(((read_addr + read_len - 1) >> 5) - (read_addr >> 5) + 1);
      r.sent = 0;
      if (read_len == 0 || read_len > 256) fail("read length %u", read_len);
      if (read_len > 256 - (read_addr & 31)) fail("read of %u bytes at %llx, above 256 - addr mod 32", read_len,
                                                  (unsigned long long)read_addr);
      reads.push_back(r);
    }

    // snapshot reads
    if (snap_take) {
      snap_pending.push_back(snap_index);
      snap_index = (snap_index + 1) & 255;
    }

    // used writer
    if (infl_take) {
      infl_next_read = (infl_next_read + 1) & 255;
      infl_reads_out++;
      infl_wait = 0;
    } else if (begun) {
      infl_wait++;
    }
    if (retire_presented) {
      infl_retire_pending--;
      chains_retired++;
    }
  }

  void deliver_beat() {
    int pick = -1;
    std::vector<int> ready;
    for (size_t i = 0; i < reads.size(); i++) {
      if (reads[i].ready_cycle <= cycle) ready.push_back((int)i);
    }
    if (ready.empty()) return;
    if (interleave) {
      pick = ready[rng() % ready.size()];
    } else {
      pick = ready[0];
    }
    Read& r = reads[pick];
    uint64_t beat_addr = ((r.addr >> 5) << 5) + 32ull * r.sent;
    Beat& b = pipe[0];
    beats_sent++;
    b.valid = true;
    for (int w = 0; w < 8; w++) b.data[w] = read32(beat_addr + 4 * w);
    b.info = r.info;
    b.index = r.sent;
    r.sent++;
    b.last = (r.sent == r.beats);
    if (b.last) reads.erase(reads.begin() + pick);
  }

  void check_stream() {
    if (expected_stream.empty()) {
      fail("unexpected chain descriptor");
      return;
    }
    Chain& c = expected_stream.front();
    const Descriptor& d = c.descriptors[stream_desc_index];
    bool first = stream_desc_index == 0;
    bool last = stream_desc_index + 1 == c.descriptors.size();
    if (top->chain_addr != d.addr || top->chain_len != d.len || top->chain_first != first ||
        top->chain_last != last || top->chain_queue != c.queue || top->chain_frame_bytes != c.frame ||
        top->chain_reads != c.reads) {
      fail("stream queue %u head %u descriptor %u: addr %llx/%llx len %u/%u first %d/%d last %d/%d "
           "frame %u/%u reads %u/%u",
           c.queue, c.head, stream_desc_index, (unsigned long long)top->chain_addr,
           (unsigned long long)d.addr, top->chain_len, d.len, top->chain_first, first, top->chain_last, last,
           top->chain_frame_bytes, c.frame, top->chain_reads, c.reads);
    }
    if (first) first_accept_cycles.push_back(cycle);
    stream_desc_index++;
    if (last) {
      stream_desc_index = 0;
      expected_stream.pop_front();
      chains_streamed++;
    }
  }

  void check_infl(uint64_t entry) {
    infl_reads_out--;
    infl_retire_pending++;
    if (((infl_next_read - infl_reads_out - 1 - infl_checked) & 255) != 0) fail("INFL response out of order");
    infl_checked++;
    if (expected_infl.empty()) {
      fail("INFL entry with nothing expected");
      return;
    }
    Chain c = expected_infl.front();
    expected_infl.pop_front();
    if (!c.replay) queues[c.queue].used = (queues[c.queue].used + 1) & 0xffff;
    bool valid = entry & 1;
    bool error = (entry >> 1) & 1;
    unsigned queue = (entry >> 2) & 0xff;
    unsigned head = (entry >> 10) & 0xffff;
    unsigned frame = (entry >> 26) & 0x3fff;
    unsigned count = (entry >> 48) & 0x1f;
    if (!valid || error != c.error || queue != c.queue || head != c.head || frame != c.frame ||
        (!c.error && count != c.count)) {
      fail("INFL entry %u: valid %d error %d/%d queue %u/%u head %u/%u frame %u/%u count %u/%u",
           chains_retired, valid, error, c.error, queue, c.queue, head, c.head, frame, c.frame, count, c.count);
    }
  }

  void check_snap(uint64_t entry) {
    unsigned index = snap_pending.front();
    snap_pending.pop_front();
    unsigned offset = (index - infl_checked) & 255;
    if (offset >= expected_infl.size()) {
      fail("snapshot entry %u beyond the expected chains", index);
      return;
    }
    const Chain& c = expected_infl[offset];
    unsigned queue = (entry >> 2) & 0xff;
    unsigned head = (entry >> 10) & 0xffff;
    if (!(entry & 1) || queue != c.queue || head != c.head)
      fail("snapshot entry %u: valid %d queue %u/%u head %u/%u", index, (int)(entry & 1), queue, c.queue, head, c.head);
    snap_checked++;
  }

  void reset() {
    top->rst_n = 0;
    for (int i = 0; i < 5; i++) step();
    top->rst_n = 1;
  }

  // run until every expected chain is retired and the unit is idle
  bool run(uint64_t limit, std::function<void()> each = nullptr) {
    uint64_t end = cycle + limit;
    while (cycle < end) {
      if (each) each();
      step();
      bool all_posted = true;
      for (auto& kv : queues) {
        if (pending(kv.second)) all_posted = false;
      }
      if (all_posted && !feeding && replays.empty() && top->idle && expected_infl.empty() && expected_stream.empty() && chains_retired == chains_expected &&
          !sched_valid && grant_delay < 0)
        return true;
    }
    return false;
  }

  int finish(bool completed) {
    if (!completed) fail("timeout: %u of %u chains retired, %u streamed", chains_retired, chains_expected,
                         chains_streamed);
    if (top->error_count != errors_expected) fail("error_count %u, expected %u", top->error_count, errors_expected);
    if (!expected_stream.empty()) fail("%zu chains not streamed", expected_stream.size());
    printf("%s %s: %u chains, %u rejected, %llu cycles, hold high %u cycles\n", failures ? "FAIL" : "PASS",
           name.c_str(), chains_expected, errors_expected, (unsigned long long)cycle, hold_cycles);
    return failures ? 1 : 0;
  }
};

// ------------------------------------------------------------------
// Tests

static uint64_t buffer_addr(unsigned q, unsigned i) { return 0x200000ull + q * 0x8000ull + i * 96ull + (i % 7) * 4; }

// contiguous one-descriptor chains, chain i at descriptor i
static int test_contiguous(unsigned seed, bool rate) {
  Bench b(rate ? "rate64" : "contiguous", seed);
  const unsigned q = 3;
  const unsigned size = 256;
  const unsigned total = rate ? 2048 : 600;
  b.setup_queue(q, size, 0x10000, 0x40002);
  for (unsigned i = 0; i < size; i++) b.set_desc(q, i, 0x200000ull + i * 128, 76, 0, 0);
  b.reset();
  unsigned posted = 0;
  auto feed = [&]() {
    Queue& queue = b.queues[q];
    unsigned outstanding = (queue.written - queue.used) & 0xffff;
    if (posted < total && outstanding < 192) {
      unsigned n = std::min(64u, total - posted);
      for (unsigned k = 0; k < n; k++) b.post(q, (posted + k) % size);
      posted += n;
      b.doorbell(q);
    }
  };
  bool done = b.run(rate ? 40000 : 30000, feed);
  if (rate && b.first_accept_cycles.size() > 1200) {
    size_t n = b.first_accept_cycles.size();
    uint64_t span = b.first_accept_cycles[n - 200] - b.first_accept_cycles[400];
    double per_chain = double(span) / double(n - 600);
    printf("FIGURE fetch_cycles_per_chain %.3f (chains %zu to %zu)\n", per_chain, (size_t)400, n - 200);
    if (per_chain > 4.0) b.fail("chain rate %.3f cycles, target 4.0", per_chain);
  }
  return b.finish(done);
}

// mixed chains on several queues: scattered, long, rejected, wrapping
static int test_mixed(unsigned seed, bool interleave, bool freezes = false) {
  Bench b(freezes ? "mixed_freeze" : (interleave ? "mixed_interleaved" : "mixed"), seed);
  b.interleave = interleave;
  b.jitter = interleave ? 120 : 0;
  b.latency = interleave ? 150 : 225;
  b.gather_ready_percent = 70;
  b.retire_delay = 2;
  b.stray_grants = true;
  std::mt19937 r(seed * 7 + 1);
  const unsigned queue_count = 4;
  const unsigned sizes[queue_count] = {32, 64, 16, 256};
  std::vector<std::vector<unsigned>> heads(queue_count);
  for (unsigned q = 0; q < queue_count; q++) {
    unsigned size = sizes[q];
    b.setup_queue(10 + q, size, 0x10000 + q * 0x2000 + (q & 1) * 16, 0x60000 + q * 0x1000 + 2 * q);
    // build chains over a shuffled descriptor table
    std::vector<unsigned> order(size);
    for (unsigned i = 0; i < size; i++) order[i] = i;
    unsigned used = 0;
    while (used < size) {
      unsigned kind = r() % 10;
      unsigned length = 1;
      if (kind < 3) length = 1 + r() % 4;
      else if (kind < 5) length = 1 + r() % 16;
      else if (kind == 5) length = 17;
      if (length > size - used) length = size - used;
      bool scatter = (r() % 3) == 0;
      if (scatter) std::shuffle(order.begin() + used, order.begin() + used + length, r);
      for (unsigned k = 0; k < length; k++) {
        unsigned index = order[used + k];
        bool more = k + 1 < length;
        uint32_t len = 12 + r() % 300;
        if (k > 0) len = r() % 600;
        uint16_t flags = more ? 1 : 0;
        if (kind == 6 && k == length - 1) flags |= 4;
        if (kind == 7 && k == 0) len = 0;
        if (kind == 8 && k == 0) len = 5;
        b.set_desc(10 + q, index, 0x200000ull + (r() % 0x100000), len, flags, more ? order[used + k + 1] : r() % size);
      }
      heads[q].push_back(order[used]);
      used += length;
    }
  }
  b.reset();
  unsigned rounds = 0;
  b.feeding = true;
  auto feed = [&]() {
    b.feeding = rounds < 12;
    if (b.cycle % 200 != 0 || rounds >= 12) return;
    rounds++;
    for (unsigned q = 0; q < queue_count; q++) {
      Queue& queue = b.queues[10 + q];
      unsigned n = 1 + r() % 16;
      for (unsigned k = 0; k < n; k++) {
        if (((queue.written - queue.used) & 0xffff) >= queue.size) break;
        b.post(10 + q, heads[q][r() % heads[q].size()]);
      }
      b.doorbell(10 + q);
    }
  };
  // freeze windows: the unit must go idle in each, with every claimed chain in INFL
  unsigned windows = 0;
  uint64_t window_start = 0;
  bool window_idle = false;
  auto each = [&]() {
    feed();
    if (!freezes) return;
    if (!b.freeze && b.cycle % 1500 == 700 && windows < 8) {
      b.freeze = true;
      window_start = b.cycle;
      window_idle = false;
      windows++;
    }
    if (b.freeze && !window_idle && b.cycle > window_start + 2 && b.top->idle) {
      window_idle = true;
      unsigned held = (b.top->infl_tail - b.top->infl_head) & 255;
      if (held != b.chains_expected - b.chains_retired)
        b.fail("frozen INFL holds %u entries, %u chains claimed and not retired", held,
               b.chains_expected - b.chains_retired);
      b.snap_active = true;
      b.snap_index = b.top->infl_begin & 255;
      b.snap_end = b.top->infl_tail & 255;
    }
    if (b.freeze && b.cycle == window_start + 900) {
      if (!window_idle) b.fail("not idle 900 cycles into a freeze");
      b.snap_active = false;
      b.freeze = false;
    }
  };
  bool done = b.run(200000, each);
  if (freezes) printf("mixed_freeze: %u freeze windows, %u INFL entries read while frozen\n", windows, b.snap_checked);
  printf("%s: %u claims granted no entries\n", b.name.c_str(), b.empty_grants);
  if (b.empty_grants == 0) b.fail("no claim was granted 0 entries");
  return b.finish(done);
}

// blocks of every size from 1 to 16, ring wrap, table wrap
static int test_blocks(unsigned seed) {
  Bench b("blocks_and_wrap", seed);
  b.latency = 60;
  const unsigned q = 200;
  const unsigned size = 32;
  b.setup_queue(q, size, 0x30000, 0x50000);
  // chain at 30 wraps the table: 30 -> 31 -> 0 -> 1
  for (unsigned i = 0; i < size; i++) b.set_desc(q, i, 0x210000ull + i * 64, 40, 0, 0);
  b.set_desc(q, 30, 0x220000, 20, 1, 31);
  b.set_desc(q, 31, 0x220100, 30, 1, 0);
  b.set_desc(q, 0, 0x220200, 40, 1, 1);
  b.set_desc(q, 1, 0x220300, 50, 0, 0);
  // a chain that jumps backwards: 20 -> 12 -> 25
  b.set_desc(q, 20, 0x230000, 100, 1, 12);
  b.set_desc(q, 12, 0x230100, 200, 1, 25);
  b.set_desc(q, 25, 0x2301f0, 300, 0, 0);
  b.reset();
  unsigned block = 1;
  unsigned next_head = 2;
  b.feeding = true;
  auto feed = [&]() {
    b.feeding = block <= 16;
    if (b.cycle % 400 != 0 || block > 16) return;
    for (unsigned k = 0; k < block; k++) {
      unsigned h = next_head;
      next_head = next_head + 1;
      if (next_head >= 30) next_head = 2;
      if (k == 0 && block % 3 == 0) h = 30;
      if (k == 1 && block % 4 == 1) h = 20;
      b.post(q, h);
    }
    b.doorbell(q);
    block++;
  };
  bool done = b.run(60000, feed);
  return b.finish(done);
}

// chains at the limits of the checks, one block each
static int test_limits(unsigned seed) {
  Bench b("limits", seed);
  b.latency = 80;
  const unsigned q = 201;
  const unsigned size = 64;
  b.setup_queue(q, size, 0x38000, 0x58000);
  uint64_t buffer = 0x280000;
  auto put = [&](unsigned i, uint32_t len, uint16_t flags, uint16_t next) {
    b.set_desc(q, i, buffer, len, flags, next);
    buffer += 0x40 + (i % 5) * 3;
  };
  // 16 contiguous descriptors: accepted
  for (unsigned i = 0; i < 16; i++) put(i, 100, i < 15 ? 1 : 0, i + 1);
  // 17 contiguous descriptors: rejected
  for (unsigned i = 16; i < 33; i++) put(i, 100, i < 32 ? 1 : 0, i + 1);
  // INDIRECT: rejected
  put(33, 100, 4, 0);
  // WRITE in the second descriptor: rejected
  put(34, 100, 1, 35);
  put(35, 100, 2, 0);
  // first descriptor under 12 bytes: rejected
  put(36, 5, 0, 0);
  // header only, zero frame bytes: rejected
  put(37, 12, 0, 0);
  // one byte over the longest chain: rejected
  put(38, 9000, 1, 39);
  put(39, 229, 0, 0);
  // the longest chain: accepted
  put(40, 9000, 1, 41);
  put(41, 228, 0, 0);
  // 16 scattered descriptors with backward jumps and a wrap: accepted
  const unsigned scattered[16] = {63, 50, 42, 60, 44, 62, 43, 61, 45, 52, 51, 49, 48, 47, 46, 53};
  for (unsigned k = 0; k < 16; k++) put(scattered[k], 20 + k, k < 15 ? 1 : 0, k < 15 ? scattered[k + 1] : 0);
  // a length field above 16 KB: rejected
  put(54, 0x80000000u, 0, 0);
  // one byte of frame: accepted
  put(55, 13, 0, 0);
  // a next index of 55 + 64: rejected
  put(56, 100, 1, 55 + 64);
  b.reset();
  // heads 64 and 65535 are outside the table: rejected
  const unsigned heads[] = {0, 16, 33, 34, 36, 37, 38, 40, 63, 54, 55, 0, 63, 33, 40, 64, 56, 65535, 55};
  unsigned posted = 0;
  b.feeding = true;
  auto feed = [&]() {
    b.feeding = posted < sizeof(heads) / sizeof(heads[0]);
    if (b.cycle % 300 != 0 || !b.feeding) return;
    unsigned n = 1 + posted % 3;
    for (unsigned k = 0; k < n && posted < sizeof(heads) / sizeof(heads[0]); k++) b.post(q, heads[posted++]);
    b.doorbell(q);
  };
  bool done = b.run(40000, feed);
  return b.finish(done);
}

// freeze in the middle of a block, then unfreeze
static int test_freeze(unsigned seed) {
  Bench b("freeze", seed);
  b.latency = 120;
  b.jitter = 40;
  b.interleave = true;
  const unsigned q = 7;
  const unsigned size = 128;
  b.setup_queue(q, size, 0x12000, 0x52000);
  for (unsigned i = 0; i < size; i++) b.set_desc(q, i, 0x240000ull + i * 200, 12 + i, (i % 4 == 0) ? 1 : 0, i + 1);
  b.reset();
  bool idle_seen = false;
  unsigned streamed_at_idle = 0;
  unsigned snap_first = 0;
  unsigned posted = 0;
  uint64_t freeze_at = 620;
  b.feeding = true;
  auto each = [&]() {
    b.feeding = posted < 100;
    if (b.cycle % 150 == 0 && posted < 100 && !b.freeze) {
      for (unsigned k = 0; k < 16 && posted < 100; k++, posted++) b.post(q, (posted * 4) % size);
      b.doorbell(q);
    }
    if (b.cycle == freeze_at) {
      b.freeze = true;
      printf("freeze: raised at cycle %llu, %u chains claimed, %u streamed\n", (unsigned long long)b.cycle,
             b.chains_expected, b.chains_streamed);
    }
    if (b.freeze && b.cycle > freeze_at + 2 && b.top->idle && !idle_seen) {
      idle_seen = true;
      printf("freeze: idle at cycle %llu, %u chains claimed, %u streamed, INFL begin %u tail %u\n",
             (unsigned long long)b.cycle, b.chains_expected, b.chains_streamed, b.top->infl_begin, b.top->infl_tail);
      streamed_at_idle = b.chains_streamed;
      b.snap_active = true;
      snap_first = b.top->infl_begin & 255;
      b.snap_index = b.top->infl_begin & 255;
      b.snap_end = b.top->infl_tail & 255;
      if (((b.snap_end - b.top->infl_head) & 255) != b.chains_expected - b.chains_retired)
        b.fail("INFL holds %u entries, %u chains claimed and not retired", (b.snap_end - b.top->infl_head) & 255,
               b.chains_expected - b.chains_retired);
    }
    if (idle_seen && b.freeze && b.cycle > freeze_at + 3000) {
      if (b.chains_streamed != streamed_at_idle) b.fail("chains begun while frozen");
      if (b.chains_expected == 0 || b.chains_expected >= 100) b.fail("freeze did not stop in mid-ring");
      if (b.claims_after_freeze > 1) b.fail("%u claims after freeze", b.claims_after_freeze);
      if (b.chains_streamed == 0) b.fail("freeze came before any chain was streamed");
      printf("freeze: %u INFL entries read by the snapshot port, unfreeze\n", b.snap_checked);
      if (b.snap_checked != ((b.snap_end - snap_first) & 255) || b.snap_checked == 0)
        b.fail("snapshot read %u entries", b.snap_checked);
      b.snap_active = false;
      b.freeze = false;
    }
  };
  bool done = b.run(60000, each);
  if (!idle_seen) b.fail("never idle while frozen");
  return b.finish(done);
}

// replay two chains, then normal traffic
static int test_replay(unsigned seed) {
  Bench b("replay", seed);
  b.latency = 100;
  const unsigned q = 9;
  const unsigned size = 64;
  b.setup_queue(q, size, 0x14000, 0x54000);
  for (unsigned i = 0; i < size; i++) b.set_desc(q, i, 0x250000ull + i * 100, 30 + i, 0, 0);
  b.set_desc(q, 40, 0x260000, 100, 1, 5);
  b.set_desc(q, 5, 0x260100, 100, 0, 0);
  b.reset();
  b.replays.push_back({q, 40});
  b.replays.push_back({q, 17});
  b.replays.push_back({q, 40 + 64});
  for (unsigned head : {40u, 17u, 40u + 64u}) {
    Chain replayed = b.walk(q, head);
    replayed.replay = true;
    b.expect_chain(replayed);
  }
  for (unsigned i = 0; i < 20; i++) b.post(q, 20 + i);
  b.doorbell(q);
  bool done = b.run(20000);
  return b.finish(done);
}

// four queues kept 224 chains deep with doorbells of 16, 200-cycle round
// trip, tables 32-byte aligned or at 16 mod 32
static int test_queues(unsigned seed, unsigned table_lane) {
  Bench b(table_lane ? "rate64_queues_table16" : "rate64_queues", seed);
  b.latency = 200;
  const unsigned queue_count = 4;
  const unsigned size = 256;
  const unsigned total = 1024;
  for (unsigned q = 0; q < queue_count; q++) {
    b.setup_queue(q, size, 0x10000 + q * 0x1000 + table_lane, 0x40002 + q * 0x200);
    for (unsigned i = 0; i < size; i++) b.set_desc(q, i, 0x200000ull + q * 0x10000 + i * 128, 76, 0, 0);
  }
  b.reset();
  unsigned posted[queue_count] = {};
  auto feed = [&]() {
    for (unsigned q = 0; q < queue_count; q++) {
      Queue& queue = b.queues[q];
      unsigned outstanding = (queue.written - queue.used) & 0xffff;
      while (posted[q] < total && outstanding + 16 <= 224) {
        for (unsigned k = 0; k < 16; k++) b.post(q, (posted[q] + k) % size);
        posted[q] += 16;
        outstanding += 16;
        b.doorbell(q);
      }
    }
  };
  bool done = b.run(60000, feed);
  size_t n = b.first_accept_cycles.size();
  if (n > 1200) {
    double per_chain = double(b.first_accept_cycles[n - 200] - b.first_accept_cycles[800]) / double(n - 1000);
    printf("FIGURE fetch_cycles_per_chain_queues%s %.3f (chains 800 to %zu)\n", table_lane ? "_table16" : "",
           per_chain, n - 200);
    printf("%s: %lu reads, %lu beats for %zu chains\n", b.name.c_str(), b.reads_taken, b.beats_sent, n);
    if (per_chain > 4.0) b.fail("chain rate %.3f cycles, target 4.0", per_chain);
  } else {
    b.fail("only %zu chains streamed, rate not measured", n);
  }
  return b.finish(done);
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string which = argc > 1 ? argv[1] : "all";
  unsigned seed = argc > 2 ? (unsigned)strtoul(argv[2], nullptr, 0) : 0;
  int failed = 0;
  auto want = [&](const char* n) { return which == "all" || which == n; };
  if (want("contiguous")) failed += test_contiguous(1, false);
  if (want("blocks")) failed += test_blocks(2);
  if (want("limits")) failed += test_limits(8);
  if (want("mixed")) failed += test_mixed(3 + seed, false);
  if (want("interleaved")) failed += test_mixed(4 + seed, true);
  if (want("freeze")) failed += test_freeze(5);
  if (want("mixed_freeze")) failed += test_mixed(9 + seed, true, true);
  if (want("replay")) failed += test_replay(6);
  if (want("rate")) failed += test_contiguous(7, true);
  if (want("queues")) failed += test_queues(11, 0);
  if (want("queues16")) failed += test_queues(12, 16);
  printf("%s: %d test(s) failed\n", failed ? "FAIL" : "PASS", failed);
  return failed ? 1 : 0;
}
