#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/murphi
threads=4
limit=300
failed=0
mkdir -p "$build"

# rumur comes from the distribution and may be missing on a fresh machine
if ! command -v rumur > /dev/null; then
  apt-get install -y rumur > "$build/install.log" 2>&1
fi
if ! command -v rumur > /dev/null; then
  echo "FAIL rumur is not installed (apt-get install -y rumur)"
  exit 1
fi
rumur --version

# build one verifier and run it under the time limit
verify() {
  local name=$1
  local source=$2
  local start
  if ! rumur --threads "$threads" "$source" --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log"
    return 2
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.gcc.log" 2>&1; then
    cat "$build/$name.gcc.log"
    return 2
  fi
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -A2 "State Space Explored" "$build/$name.log" | grep -o "[0-9]* states, [0-9]* rules fired" || true)
  return 0
}

# models that must pass
for model in channel pipeline; do
  verify "$model" "$root/murphi/$model.m" || { echo "FAIL $model does not build"; failed=1; continue; }
  if [ "$status" -eq 124 ]; then
    echo "FAIL $model timed out after $limit s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$model.log" || [ -z "$states" ]; then
    echo "FAIL $model (exit $status), see $build/$model.log"
    grep -m3 -A2 "error trace\|violated" "$build/$model.log"
    failed=1
  else
    echo "PASS $model: $states in $seconds s"
  fi
done

# the per-lane push of design review finding R1 must still be caught
sed "s/^  LANE_PUSH: false;/  LANE_PUSH: true;/" "$root/murphi/channel.m" > "$build/channel_r1.m"
if ! grep -q "^  LANE_PUSH: true;" "$build/channel_r1.m"; then
  echo "FAIL channel_r1: LANE_PUSH switch not found"
  failed=1
elif ! verify channel_r1 "$build/channel_r1.m"; then
  echo "FAIL channel_r1 does not build"
  failed=1
elif [ "$status" -eq 124 ]; then
  echo "FAIL channel_r1 timed out after $limit s"
  failed=1
elif [ "$status" -ne 0 ] && grep -q "byte lost, repeated or out of line" "$build/channel_r1.log"; then
  echo "PASS channel_r1: per-lane push caught ($states in $seconds s)"
else
  echo "FAIL channel_r1: per-lane push not caught (exit $status), see $build/channel_r1.log"
  failed=1
fi

exit $failed
