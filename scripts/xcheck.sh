#!/usr/bin/env bash
# usage: scripts/xcheck.sh [build folder] [design root]

set -u

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

repo=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$repo/build/xcheck}
mkdir -p "$build" || fail "cannot create $build"
design=$(cd "${2:-$repo}" && pwd) || fail "no design root ${2:-}"

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# rtl sources as listed for the top
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design/designs/nzc.json") \
  || fail "cannot read $design/designs/nzc.json"

# the icg model goes first because its timescale then covers the rtl files
sources=("$repo/tb/models/icg_asap7.v")
while read -r file; do
  sources+=("$design/$file")
done <<< "$rtl"
sources+=("$repo/tb/models/fakeregfile_128x64.sv" "$repo/tb/nzc_xcheck_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

iverilog -g2012 -s nzc_xcheck_tb -o "$build/xcheck.vvp" "${sources[@]}" > "$build/compile.log" 2>&1
status=$?
cat "$build/compile.log"
[ $status -eq 0 ] || fail "compile error"

timeout 120 vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
last=$(grep -v '^\s*$' "$build/run.log" | grep -v '\$finish called' | tail -n 1)
case "$last" in
  "XCHECK PASS"*) echo "$last"; exit 0 ;;
  "XCHECK FAIL"*) echo "$last"; exit 1 ;;
  *) fail "no verdict from the testbench" ;;
esac
