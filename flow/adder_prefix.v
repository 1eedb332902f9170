// Wide adders as Sklansky parallel-prefix adders, for synthesis only.
//
// An $add whose result is 24 bits or wider becomes one generate/propagate
// level per prefix step, each level a wire with the keep attribute. Yosys
// passes kept wires to ABC as cut points, so ABC maps each level on its own
// and can't trade the log-depth carry tree for a ripple chain when it
// recovers area. Narrower adders are left to the flow's own adder mapping.
(* techmap_celltype = "$add" *)
module _lv_prefix_add (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;
  localparam MIN_WIDTH = 24;
  localparam LEVELS = $clog2(Y_WIDTH);

  input [A_WIDTH-1:0] A;
  input [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  generate
    if (Y_WIDTH < MIN_WIDTH) begin : narrow
      wire _TECHMAP_FAIL_ = 1;
    end else begin : wide
      wire [Y_WIDTH-1:0] a, b;
      \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_extend (.A(A), .Y(a));
      \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_extend (.A(B), .Y(b));

      // Level l holds, for bit i, the generate and propagate of the group
      // from bit i down to the start of its block of 2**l bits. Only the
      // joins are kept: a kept copy would cost a buffer.
      wire [(LEVELS+1)*Y_WIDTH-1:0] group_g;
      wire [(LEVELS+1)*Y_WIDTH-1:0] group_p;
      assign group_g[Y_WIDTH-1:0] = a & b;
      assign group_p[Y_WIDTH-1:0] = a ^ b;

      genvar l, i;
      for (l = 1; l <= LEVELS; l = l + 1) begin : level
        for (i = 0; i < Y_WIDTH; i = i + 1) begin : bit
          if ((i >> (l - 1)) % 2 == 1) begin : join
            // Join with the top bit of the lower half of this block
            localparam J = ((i >> (l - 1)) << (l - 1)) - 1;
            (* keep *) wire g;
            assign g = group_g[(l-1)*Y_WIDTH+i] | (group_p[(l-1)*Y_WIDTH+i] & group_g[(l-1)*Y_WIDTH+J]);
            assign group_g[l*Y_WIDTH+i] = g;
            // A group that reaches bit 0 needs no propagate: the carry into
            // bit 0 is 0. A kept wire that nothing reads would still cost a cell.
            if ((i >> l) != 0) begin : propagate
              (* keep *) wire p;
              assign p = group_p[(l-1)*Y_WIDTH+i] & group_p[(l-1)*Y_WIDTH+J];
              assign group_p[l*Y_WIDTH+i] = p;
            end else begin : none
              assign group_p[l*Y_WIDTH+i] = 1'b0;
            end
          end else begin : pass
            assign group_g[l*Y_WIDTH+i] = group_g[(l-1)*Y_WIDTH+i];
            assign group_p[l*Y_WIDTH+i] = group_p[(l-1)*Y_WIDTH+i];
          end
        end
      end

      // The carry into bit i is the generate of bits i-1 down to 0
      assign Y = group_p[Y_WIDTH-1:0] ^ {group_g[LEVELS*Y_WIDTH +: Y_WIDTH-1], 1'b0};
    end
  endgenerate
endmodule
