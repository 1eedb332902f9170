#!/usr/bin/env bash
# Murphi models of the transmit protocol and the reorder pipeline
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/murphi}
mkdir -p "$out"

# install the checker where it is missing
if ! command -v rumur > /dev/null; then
  echo "installing rumur"
  apt-get install -y rumur > "$out/apt.log"
fi

failed=0
for name in vtx_protocol vtx_reorder; do
  echo "model $name: generating the verifier"
  rumur --threads 3 --deadlock-detection stuck \
    --output "$out/$name.c" "$root/model/murphi/$name.m"

  echo "model $name: compiling"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  echo "model $name: checking"
  start=$(date +%s)
  if timeout 300 "$out/$name" > "$out/$name.log" 2>&1 \
      && grep -q "No error found" "$out/$name.log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$out/$name.log" | tail -1)
  echo "model $name: $result, $states, $(( $(date +%s) - start )) s, log $out/$name.log"
done

exit $failed
