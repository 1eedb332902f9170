// Round-robin queue scheduler
module vtx_scheduler (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] pending,
  input  logic         enable,

  output logic         grant_valid,
  input  logic         grant_ready,
  output logic [7:0]   grant_queue
);

  // Next request after the last grant, wrapping, as a one-hot vector
  function automatic logic [15:0] pick_after(input logic [15:0] request, input logic [3:0] last);
    logic [15:0] above;
    logic [15:0] candidates;
    above = ~((16'd2 << last) - 16'd1);
    candidates = |(request & above) ? request & above : request;
    return candidates & (~candidates + 16'd1);
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      index = index | (one_hot[i] ? 4'(i) : 4'd0);
    end
    return index;
  endfunction

  // First level over one request bit for each group of 16 queues. The
  // request bits and the group choice are both registered. A queue that
  // stays pending is granted within 256 grants, because every requesting
  // group is chosen once in 16 grants and each choice of a group moves
  // that group's own pointer past one queue.
  logic [15:0] group_request;
  logic [3:0]  group_last;
  logic [3:0]  group_choice;
  logic        choice_valid;
  logic        grant_held;
  logic        grant_free;
  logic        attempt;

  assign grant_free = !grant_held || grant_ready;
  assign attempt = choice_valid && grant_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_request <= 16'd0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_request[g] <= |pending[16 * g +: 16];
      end
    end
  end

  // Skip a cycle after each attempt so that the choice sees the new pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= enable && |group_request && !attempt;
    end
  end

  always_ff @(posedge clk) begin
    group_choice <= encode(pick_after(group_request, group_last));
  end

  // Second level within the chosen group
  logic [3:0]  index_last [16];
  logic [15:0] member_request;
  logic [15:0] member_pick;
  logic        member_found;

  assign member_request = pending[16 * group_choice +: 16];
  assign member_pick = pick_after(member_request, index_last[group_choice]);
  assign member_found = |member_request;

  // Withdraw a waiting grant at once when disabled, so that replays go first
  assign grant_valid = grant_held && enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_held <= 1'b0;
    end else if (!enable) begin
      grant_held <= 1'b0;
    end else if (grant_free) begin
      grant_held <= attempt && member_found;
    end
  end

  always_ff @(posedge clk) begin
    if (attempt && member_found) begin
      grant_queue <= {group_choice, encode(member_pick)};
    end
  end

  // Pointers move on each grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_last <= 4'd15;
      for (int g = 0; g < 16; g++) begin
        index_last[g] <= 4'd15;
      end
    end else if (enable && attempt && member_found) begin
      group_last <= group_choice;
      index_last[group_choice] <= encode(member_pick);
    end
  end

endmodule
