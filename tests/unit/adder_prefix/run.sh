#!/usr/bin/env bash
# Proves flow/adder_prefix.v, the synthesis map of wide adders, equal to
# Yosys's own $add with a SAT miter, at the widths and signedness that the
# design's wide adders take and at the map's width threshold. It then shows
# that the proof fails on a map with a broken carry join, and that an adder
# under the threshold is left to the flow.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/unit/adder_prefix}
mkdir -p "$build"

# prove MAP A_WIDTH B_WIDTH Y_WIDTH SIGNED: exit status of the SAT proof
prove() {
  local map=$1 aw=$2 bw=$3 yw=$4 signed=$5 name="$build/add_$2_$3_$4_$5"
  local s=""
  [ "$signed" = 1 ] && s="signed"
  cat > "$name.v" <<V
module gold(input $s [$aw-1:0] a, input $s [$bw-1:0] b, output [$yw-1:0] y);
  assign y = a + b;
endmodule
V
  yosys -q -l "$name.log" -p "read_verilog $name.v; proc; opt_clean; copy gold gate;
    techmap -map $map gate/t:\$add; select -assert-count 0 gate/t:\$add;
    flatten; opt_clean; miter -equiv -flatten -make_assert gold gate miter;
    sat -verify -prove-asserts -set-init-zero -show-ports miter" > /dev/null 2>&1
}

failed=0
for case in "24 24 24 0" "46 46 46 0" "46 1 46 0" "47 47 48 0" "50 50 50 0" "50 9 59 0" "64 20 64 0" \
            "64 64 64 0" "33 12 40 1" "64 64 64 1"; do
  if prove flow/adder_prefix.v $case; then
    echo "pass: adder $case (A, B, Y widths, signed) equals \$add"
  else
    echo "FAIL: adder $case differs from \$add or was not mapped"; failed=1
  fi
done

# A bad map: the carry join takes the lower group's propagate for its
# generate; the proof must fail
sed 's/& group_g\[(l-1)\*Y_WIDTH+J\]/\& group_p[(l-1)*Y_WIDTH+J]/' flow/adder_prefix.v > "$build/broken.v"
if cmp -s flow/adder_prefix.v "$build/broken.v"; then
  echo "FAIL: the broken map was not made"; failed=1
elif prove "$build/broken.v" 46 46 46 0; then
  echo "FAIL: the proof passed on a broken map"; failed=1
elif grep -q "SAT proof finished - model found: FAIL" "$build/add_46_46_46_0.log"; then
  echo "pass: the proof fails on a broken map, with a counterexample"
else
  echo "FAIL: the broken map did not reach the proof"; failed=1
fi

# Under 24 bits the map declines, and the \$add stays for the flow
cat > "$build/narrow.v" <<V
module narrow(input [22:0] a, input [22:0] b, output [22:0] y);
  assign y = a + b;
endmodule
V
if yosys -q -p "read_verilog $build/narrow.v; proc; techmap -map flow/adder_prefix.v t:\$add;
    select -assert-count 1 t:\$add" > /dev/null 2>&1; then
  echo "pass: a 23-bit adder is left to the flow"
else
  echo "FAIL: a 23-bit adder was mapped"; failed=1
fi

if [ "$failed" = 0 ]; then echo "PASS adder_prefix"; else echo "FAIL adder_prefix"; exit 1; fi
