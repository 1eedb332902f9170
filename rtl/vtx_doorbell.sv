// Doorbell intake and merge buffer
module vtx_doorbell (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        doorbell_valid,
  output logic        doorbell_ready,
  input  logic [7:0]  doorbell_queue,
  input  logic [15:0] doorbell_avail_idx,

  output logic        update_valid,
  input  logic        update_ready,
  output logic [7:0]  update_queue,
  output logic [15:0] update_avail,

  input  logic        init_done,
  input  logic        discard,
  output logic        empty
);

  localparam int ENTRIES = 8;

  // Port registers. The pins go straight into flops, and the ready value
  // that was offered with them is kept to qualify them.
  logic        port_valid;
  logic        port_offered;
  logic [7:0]  port_queue;
  logic [15:0] port_avail;
  logic        arrived;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_offered <= 1'b0;
    end else begin
      port_valid <= doorbell_valid;
      port_offered <= doorbell_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_queue <= doorbell_queue;
    port_avail <= doorbell_avail_idx;
  end

  assign arrived = port_valid && port_offered;

  // Merge buffer, oldest entry at the head
  logic [7:0]  entry_queue [ENTRIES];
  logic [15:0] entry_avail [ENTRIES];
  logic [2:0]  head;
  logic [3:0]  count;
  logic [1:0]  rest;
  logic        drain;

  // Rest two cycles after each accepted update so that the context's next
  // free slot goes to a lower-priority requester, the fetch claim above all.
  assign update_valid = count != 4'd0 && rest == 2'b00;
  assign update_queue = entry_queue[head];
  assign update_avail = entry_avail[head];
  assign drain = update_valid && update_ready;

  // Match the arriving queue. The head leaving in this cycle does not
  // count, so each queue stays in at most one entry.
  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] newer;
  logic [15:0]        lead [ENTRIES];
  logic               merge;
  logic               append;
  logic [2:0]         tail;

  // Replace a waiting index only with one 1 to 2^15 ahead of it, modulo
  // 2^16, so that a late doorbell never moves the index back. The sum
  // below is the new index minus the waiting one, less one.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      held[i] = count[3] || 3'(3'(i) - head) < count[2:0];
      match[i] = held[i] && entry_queue[i] == port_queue && !(drain && 3'(i) == head);
      lead[i] = port_avail + ~entry_avail[i];
      newer[i] = !lead[i][15];
    end
  end

  assign merge = arrived && !discard && |match;
  assign append = arrived && !discard && !(|match);
  assign tail = head + count[2:0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (merge && match[i] && newer[i]) begin
        entry_avail[i] <= port_avail;
      end
    end
    if (append) begin
      entry_queue[tail] <= port_queue;
      entry_avail[tail] <= port_avail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      count <= 4'd0;
      rest <= 2'b00;
    end else begin
      head <= head + {2'd0, drain};
      count <= count + {3'd0, append} - {3'd0, drain};
      rest <= {rest[0], drain};
    end
  end

  // Offer ready only when the buffer can take the doorbell in the port
  // register and one more accepted in this cycle, without counting merges.
  // The rule holds while discarding too, because the buffer keeps draining
  // and a doorbell taken just before discard falls must still fit.
  logic [4:0] claimed;

  assign claimed = {1'b0, count} + {4'd0, arrived} + {4'd0, doorbell_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doorbell_ready <= 1'b0;
    end else begin
      doorbell_ready <= init_done && claimed < 5'(ENTRIES);
    end
  end

  assign empty = count == 4'd0 && !(arrived && !discard);

endmodule
