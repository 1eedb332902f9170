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

  function automatic logic [15:0] above(input logic [3:0] last);
    return ~((16'd2 << last) - 16'd1);
  endfunction

  // Next request after the last grant, wrapping, as a one-hot vector
  function automatic logic [15:0] pick_after(input logic [15:0] request, input logic [3:0] last);
    logic [15:0] candidates;
    candidates = |(request & above(last)) ? request & above(last) : request;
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
  // request bits and the group choice are both registered. The last
  // group is chosen again while it has pending queues after the last
  // grant, and a group chosen anew starts from its lowest pending queue,
  // so the grants go round the 256 queues in order.
  logic [15:0] group_request;
  logic [3:0]  group_last;
  logic        group_stay;
  logic [3:0]  group_next;
  logic [3:0]  group_choice;
  logic        choice_stays;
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

  // Search from just below the last group while it keeps its turn
  assign group_next = encode(pick_after(group_request, group_stay ? group_last - 4'd1 : group_last));

  always_ff @(posedge clk) begin
    group_choice <= group_next;
    choice_stays <= group_stay && group_next == group_last;
  end

  // Second level within the chosen group
  logic [3:0]  member_last;
  logic [15:0] member_request;
  logic [15:0] member_pick;
  logic [15:0] member_above;
  logic        member_found;
  logic        member_wraps;

  assign member_request = pending[16 * group_choice +: 16];
  assign member_pick = pick_after(member_request, choice_stays ? member_last : 4'd15);
  assign member_found = |member_request;

  // Find whether the pick is the group's highest pending queue
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      member_above[i] = |(member_request >> (i + 1));
    end
  end

  // The turn ends with the highest pending queue. A turn that finds
  // nothing after the last grant, because a queue above it has stopped
  // pending, also ends here, so the group does not go round twice.
  assign member_wraps = !(|(member_pick & member_above))
                        || (choice_stays && !(|(member_request & above(member_last))));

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
      group_stay <= 1'b0;
      member_last <= 4'd15;
    end else if (enable && attempt && member_found) begin
      group_last <= group_choice;
      group_stay <= !member_wraps;
      member_last <= encode(member_pick);
    end
  end

endmodule
