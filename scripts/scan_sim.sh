#!/usr/bin/env bash
# usage: scripts/scan_sim.sh tile TILE_ODB [BUILD]
#        scripts/scan_sim.sh top TOP_ODB TILE_ODB [BUILD]
# SCAN_NETLIST and SCAN_TILE_NETLIST, when set, replace the netlists written from the
# databases, while the chain table still comes from the databases.

set -u

level=${1:-}
fail() {
  echo "SCAN FAIL ${level:-level} $*"
  exit 1
}

repo=$(cd "$(dirname "$0")/.." && pwd)
case "$level" in
  tile)
    odb=${2:-}
    tile_odb=$odb
    build=${3:-$repo/build/scan/tile}
    ;;
  top)
    odb=${2:-}
    tile_odb=${3:-}
    build=${4:-$repo/build/scan/top}
    ;;
  *)
    fail "unknown level '$level', expected tile or top"
    ;;
esac

threads=${SCAN_THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
liberty=$platform/lib/NLDM

for tool in openroad yosys verilator timeout awk; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$odb" "$tile_odb"; do
  [ -n "$file" ] && [ -f "$file" ] || fail "missing database '$file'"
done
mkdir -p "$build" || fail "cannot create $build"
rm -rf "$build/tile" "$build/top" "$build/cells" "$build/obj"
mkdir -p "$build/tile" "$build/cells"

trace() {
  local out=$1
  shift
  env SCAN_OUT="$out" SCAN_CHAIN_LIMIT=1000 "$@" \
    timeout 300 openroad -no_init -no_splash -exit "$repo/scripts/scan_chains.tcl" > "$out/trace.log" 2>&1
  local status=$?
  tail -n 1 "$out/trace.log"
  [ $status -eq 0 ] || fail "chain trace of $(basename "$out") exited with $status (see $out/trace.log)"
}

# chains and netlists from the databases
trace "$build/tile" SCAN_ODB="$tile_odb"
netlists=("${SCAN_TILE_NETLIST:-$build/tile/netlist.v}")
chains=$build/tile/chains.hex
physical=("$build/tile/physical_cells.v")
defines=()
if [ "$level" = top ]; then
  mkdir -p "$build/top"
  trace "$build/top" SCAN_ODB="$odb" SCAN_TILE_TABLE="$build/tile/chains.txt"
  netlists+=("$repo/tb/models/fakeregfile_128x64.sv" "${SCAN_NETLIST:-$build/top/netlist.v}")
  chains=$build/top/chains.hex
  physical+=("$build/top/physical_cells.v")
  defines+=(-DSCAN_TOP)
elif [ -n "${SCAN_NETLIST:-}" ]; then
  netlists=("$SCAN_NETLIST")
fi
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "missing netlist $file"
done

# Cell models come from the typical Liberty of every flavour. read_liberty drops the
# clock gates, whose function is a statetable, so the ICG model is added by hand.
script=""
for group in AO OA SIMPLE INVBUF SEQ; do
  for flavour in RVT LVT SLVT; do
    source=$(ls "$liberty"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* 2>/dev/null | head -n 1)
    [ -n "$source" ] || fail "no typical Liberty for $group $flavour in $liberty"
    copy=$build/cells/$(basename "${source%.gz}")
    case "$source" in
      *.gz) gzip -dc "$source" > "$copy" || fail "cannot unpack $source" ;;
      *) cp "$source" "$copy" ;;
    esac
    script+="read_liberty -ignore_miss_func $copy; "
  done
done
timeout 120 yosys -q -p "${script}write_verilog -noattr $build/cells/cells.v" > "$build/cells/yosys.log" 2>&1 \
  || fail "cell models from Liberty failed (see $build/cells/yosys.log)"
awk '/^module/ { skip = seen[$2]++ } !skip' "${physical[@]}" > "$build/cells/physical_cells.v"

# Built flat, the top took over three minutes to convert, so the tile is built once
# as a hierarchical block.
cat > "$build/scan.vlt" <<'EOF'
`verilator_config
hier_block -module "nzc_tile"
EOF

timeout 900 verilator --binary --timing --hierarchical -j "$threads" --build-jobs 1 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps "${defines[@]}" "$build/scan.vlt" \
  --top-module scan_shift_tb -Mdir "$build/obj" -o scan_sim -MAKEFLAGS OPT_FAST=-O0 \
  "$build/cells/cells.v" "$build/cells/physical_cells.v" "$repo/tb/models/icg_asap7.v" \
  "${netlists[@]}" "$repo/tb/scan_shift_tb.sv" > "$build/compile.log" 2>&1
status=$?
grep -E '^%Error' "$build/compile.log" | head -n 20
[ $status -eq 0 ] || fail "compile exited with $status (see $build/compile.log)"

timeout 300 "$build/obj/scan_sim" +chains="$chains" > "$build/run.log" 2>&1
status=$?
grep -v -E '^(- |SCAN (PASS|FAIL))' "$build/run.log"
[ $status -eq 0 ] || fail "simulation exited with $status"
last=$(grep -E '^SCAN (PASS|FAIL)' "$build/run.log" | tail -n 1)
case "$last" in
  "SCAN PASS"*) echo "$last"; exit 0 ;;
  "SCAN FAIL"*) echo "$last"; exit 1 ;;
  *) fail "no verdict from the testbench" ;;
esac
