// Used ring writer and DMA write port
module vtx_used_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // DMA write port
  output logic         dma_wr_valid,
  input  logic         dma_wr_ready,
  output logic [63:0]  dma_wr_addr,
  output logic [255:0] dma_wr_data,
  output logic [31:0]  dma_wr_be,

  // INFL entries
  output logic         infl_read_valid,
  input  logic         infl_read_ready,
  output logic [7:0]   infl_read_index,
  input  logic         infl_read_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // The valid bit and the reserved bits of an entry are not needed
  input  logic [63:0]  infl_read_rsp_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         infl_retire,
  input  logic [8:0]   infl_head,
  input  logic [8:0]   infl_begin,

  input  logic         packet_sent,

  // context update
  output logic         used_update_valid,
  input  logic         used_update_ready,
  output logic [7:0]   used_update_queue,
  output logic [4:0]   used_update_count,
  input  logic         used_grant_valid,
  input  logic [15:0]  used_grant_used_idx,
  input  logic [15:0]  used_grant_size,
  /* verilator lint_off UNUSEDSIGNAL */
  // The used ring address is 4-byte aligned
  input  logic [63:0]  used_grant_used_addr,
  /* verilator lint_on UNUSEDSIGNAL */

  // snapshot image beats
  input  logic         snap_write_valid,
  output logic         snap_write_ready,
  input  logic [63:0]  snap_write_addr,
  input  logic [255:0] snap_write_data,

  output logic         idle
);

  localparam int SLOTS = 16;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_GRANT,
    STATE_ELEMENT,
    STATE_SPLIT,
    STATE_INDEX
  } state_t;

  state_t state;
  logic   port_free;
  logic   port_room;
  logic   skid_valid;
  logic   retire_now;

  // Take a beat only while the skid register is empty. The port's ready then
  // reaches the port and skid flops but no clock gate enable.
  assign port_free = !dma_wr_valid || dma_wr_ready;
  assign port_room = !skid_valid;

  // Read begun entries in order, as far as the buffer has room
  logic [8:0] read_index;
  logic [1:0] outstanding;
  logic [4:0] stored;
  logic       read_take;

  assign infl_read_index = read_index[7:0];
  assign infl_read_valid = read_index != infl_begin && {1'b0, stored} + {4'd0, outstanding} < 6'(SLOTS);
  assign read_take = infl_read_valid && infl_read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 9'd0;
      outstanding <= 2'd0;
    end else begin
      read_index <= read_index + {8'd0, read_take};
      outstanding <= outstanding + {1'b0, read_take} - {1'b0, infl_read_rsp_valid};
    end
  end

  // Entry buffer
  logic [7:0]  entry_queue [SLOTS];
  logic [15:0] entry_id [SLOTS];
  logic [13:0] entry_len [SLOTS];
  logic        entry_error [SLOTS];
  logic [38:0] entry_fields;
  logic [3:0]  fill;
  logic [3:0]  candidate;
  logic [3:0]  oldest;

  assign entry_fields = {infl_read_rsp_entry[1],
                         infl_read_rsp_entry[1] ? 14'd0 : infl_read_rsp_entry[39:26],
                         infl_read_rsp_entry[25:10],
                         infl_read_rsp_entry[9:2]};

  // Gate the clock of each entry
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic        entry_gclk;
    logic [38:0] entry;

    vtx_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (infl_read_rsp_valid && fill == 4'(i)),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry <= entry_fields;
    end

    assign entry_queue[i] = entry[7:0];
    assign entry_id[i] = entry[23:8];
    assign entry_len[i] = entry[37:24];
    assign entry_error[i] = entry[38];
  end

  // Admit entries in order into the forming burst. A normal entry needs a
  // sent packet that no earlier entry has taken, an error entry needs none.
  // The buffer holds 16 entries, which caps a burst at 16.
  logic [4:0] admitted;
  logic [8:0] credit;
  logic [4:0] forming_count;
  logic [7:0] forming_queue;
  logic       admit;
  logic       raise;

  assign admit = stored != admitted
              && (entry_error[candidate] || credit != 9'd0)
              && (forming_count == 5'd0 || entry_queue[candidate] == forming_queue);

  // Start a burst once the forming one stops growing, so that bursts
  // lengthen while the previous one is written. The next burst may start
  // as the index beat of the last one leaves.
  logic burst_closing;

  assign burst_closing = state == STATE_IDLE || (state == STATE_INDEX && port_room);
  assign raise = burst_closing && forming_count != 5'd0 && !admit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 4'd0;
      candidate <= 4'd0;
      oldest <= 4'd0;
      stored <= 5'd0;
      admitted <= 5'd0;
      credit <= 9'd0;
      forming_count <= 5'd0;
    end else begin
      fill <= fill + {3'd0, infl_read_rsp_valid};
      candidate <= candidate + {3'd0, admit};
      oldest <= oldest + {3'd0, retire_now};
      stored <= stored + {4'd0, infl_read_rsp_valid} - {4'd0, retire_now};
      admitted <= admitted + {4'd0, admit} - {4'd0, retire_now};
      credit <= credit + {8'd0, packet_sent} - {8'd0, admit && !entry_error[candidate]};
      if (raise) begin
        forming_count <= 5'd0;
      end else begin
        forming_count <= forming_count + {4'd0, admit};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      forming_queue <= entry_queue[candidate];
    end
  end

  // Context update, one burst at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_update_valid <= 1'b0;
    end else if (raise) begin
      used_update_valid <= 1'b1;
    end else if (used_update_ready) begin
      used_update_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (raise) begin
      used_update_queue <= forming_queue;
      used_update_count <= forming_count;
    end
  end

  // Burst registers, loaded from the grant. Word addresses count 4-byte
  // words. The slot word holds the low 16 bits of the element's word
  // address and a carry, so only a 17-bit sum is formed per element and
  // the upper bits choose between two registered values.
  logic [45:0] ring_high;
  logic [45:0] ring_high_next;
  logic [15:0] ring_low;
  logic [16:0] slot_word;
  logic [15:0] to_ring_end;
  logic [15:0] position_mask;
  logic [15:0] index_after;
  logic [4:0]  remaining;
  logic [15:0] grant_mask;
  logic [15:0] grant_position;

  assign grant_mask = used_grant_size - 16'd1;
  assign grant_position = used_grant_used_idx & grant_mask;

  logic grant_take;
  logic grant_gclk;

  assign grant_take = state == STATE_GRANT && used_grant_valid;

  vtx_clock_gate u_grant_gate (
    .clk     (clk),
    .enable  (grant_take),
    .scan_en (scan_en),
    .gclk    (grant_gclk)
  );

  always_ff @(posedge grant_gclk) begin
    ring_high <= used_grant_used_addr[63:18];
    ring_high_next <= used_grant_used_addr[63:18] + 46'd1;
    ring_low <= used_grant_used_addr[17:2];
    position_mask <= grant_mask;
    index_after <= used_grant_used_idx + {11'd0, used_update_count};
  end

  always_ff @(posedge clk) begin
    if (grant_take) begin
      slot_word <= {1'b0, used_grant_used_addr[17:2]} + {grant_position, 1'b1};
      to_ring_end <= grant_mask & ~used_grant_used_idx;
      remaining <= used_update_count;
    end else if (retire_now) begin
      if (to_ring_end == 16'd0) begin
        slot_word <= {1'b0, ring_low} + 17'd1;
        to_ring_end <= position_mask;
      end else begin
        slot_word <= slot_word + 17'd2;
        to_ring_end <= to_ring_end - 16'd1;
      end
      remaining <= remaining - 5'd1;
    end
  end

  // Element at used_addr + 4 + 8 * position. An element at word 7 of a
  // beat crosses into the next beat, so it is written as two beats of one
  // word each.
  logic        split;
  logic [16:0] word_low;
  logic [58:0] element_beat;
  logic        crossing;
  logic        id_parity;
  logic [31:0] id_word;
  logic [31:0] len_word;
  logic [255:0] element_data;
  logic [31:0] element_be;

  assign split = state == STATE_SPLIT;
  assign word_low = slot_word + {16'd0, split};
  assign element_beat = {word_low[16] ? ring_high_next : ring_high, word_low[15:3]};
  assign crossing = slot_word[2:0] == 3'd7;
  assign id_parity = word_low[0] ^ split;
  assign id_word = {16'd0, entry_id[oldest]};
  assign len_word = {18'd0, entry_len[oldest]};
  assign element_be = split ? 32'h0000_000f : 32'h0000_00ff << {word_low[2:0], 2'b00};

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      element_data[32 * w +: 32] = (w % 2 == 1) == id_parity ? id_word : len_word;
    end
  end

  // Used index, 2 bytes at used_addr + 2
  logic [4:0] index_lane;

  assign index_lane = {ring_low[2:0], 2'b10};

  // Burst sequence
  logic writer_beat;

  assign writer_beat = state == STATE_ELEMENT || state == STATE_SPLIT || state == STATE_INDEX;
  assign retire_now = port_room && (split || (state == STATE_ELEMENT && !crossing));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (raise) begin
            state <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (used_update_ready) begin
            state <= STATE_GRANT;
          end
        end
        STATE_GRANT: begin
          if (used_grant_valid) begin
            state <= STATE_ELEMENT;
          end
        end
        STATE_ELEMENT, STATE_SPLIT: begin
          if (port_room) begin
            if (state == STATE_ELEMENT && crossing) begin
              state <= STATE_SPLIT;
            end else if (remaining == 5'd1) begin
              state <= STATE_INDEX;
            end else begin
              state <= STATE_ELEMENT;
            end
          end
        end
        STATE_INDEX: begin
          if (raise) begin
            state <= STATE_REQUEST;
          end else if (port_room) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      infl_retire <= 1'b0;
    end else begin
      infl_retire <= retire_now;
    end
  end

  // DMA write port and skid registers. Image beats pass only between bursts.
  logic         snap_take;
  logic         beat_take;
  logic [63:0]  beat_addr;
  logic [255:0] beat_data;
  logic [31:0]  beat_be;
  logic [63:0]  skid_addr;
  logic [255:0] skid_data;
  logic [31:0]  skid_be;

  assign snap_write_ready = port_room && state == STATE_IDLE;
  assign snap_take = snap_write_valid && snap_write_ready;
  assign beat_take = port_room && (writer_beat || snap_take);

  always_comb begin
    if (state == STATE_INDEX) begin
      beat_addr = {ring_high, ring_low[15:3], 5'd0};
      beat_data = {16{index_after}};
      beat_be = 32'h0000_0003 << index_lane;
    end else if (writer_beat) begin
      beat_addr = {element_beat, 5'd0};
      beat_data = element_data;
      beat_be = element_be;
    end else begin
      beat_addr = snap_write_addr;
      beat_data = snap_write_data;
      beat_be = 32'hffff_ffff;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_wr_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_free) begin
        dma_wr_valid <= skid_valid || beat_take;
      end
      skid_valid <= (skid_valid || beat_take) && !port_free;
    end
  end

  // Gate the clocks of the port and skid registers
  logic port_gclk;
  logic skid_gclk;

  vtx_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (skid_valid || beat_take),
    .scan_en (scan_en),
    .gclk    (port_gclk)
  );

  vtx_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (beat_take),
    .scan_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge port_gclk) begin
    if (port_free) begin
      if (skid_valid) begin
        dma_wr_addr <= skid_addr;
        dma_wr_data <= skid_data;
        dma_wr_be <= skid_be;
      end else begin
        dma_wr_addr <= beat_addr;
        dma_wr_data <= beat_data;
        dma_wr_be <= beat_be;
      end
    end
  end

  always_ff @(posedge skid_gclk) begin
    skid_addr <= beat_addr;
    skid_data <= beat_data;
    skid_be <= beat_be;
  end

  assign idle = infl_head == infl_begin && state == STATE_IDLE && !dma_wr_valid && !skid_valid;

endmodule
