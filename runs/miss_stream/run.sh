#!/bin/bash
# Miss figures of a stream shared by the ports, at every legal TRACKER_ENTRIES.
# Builds the bench with stream.patch (test miss_stream) in a copy of the RTL and
# bench whose TRACKER_ENTRIES is set, and runs it with seeds 1 to SEEDS.
#   bash runs/miss_stream/run.sh [build folder]     (default build/miss_stream)
set -u -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$(mkdir -p "${1:-$root/build/miss_stream}" && cd "${1:-$root/build/miss_stream}" && pwd)
seeds=${SEEDS:-16}
jobs=${JOBS:-2}

fail() {
  echo "MISS STREAM FAILED: $1"
  exit 1
}

for tool in verilator patch make python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

for n in 12 16 20 24; do
  d=$build/e$n
  rm -rf "$d"
  mkdir -p "$d"
  cp -r "$root/rtl" "$root/tb" "$root/model" "$d/"
  (cd "$d" && patch -s -p1 < "$here/stream.patch") || fail "stream.patch does not apply"
  sed -i "s/parameter TRACKER_ENTRIES = 12/parameter TRACKER_ENTRIES = $n/" "$d/rtl/bernau_ioc.v"
  grep -q "parameter TRACKER_ENTRIES = $n\$" "$d/rtl/bernau_ioc.v" || fail "TRACKER_ENTRIES $n not set"
  files=$(python3 -c "import json, sys; print(' '.join('$d/' + f for f in json.load(open(sys.argv[1]))['files']))" \
          "$root/design.json") || fail "design.json not read"
  echo "size $n: building"
  (cd "$d" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$d/obj" --cc --main --exe \
     --prefix Vbench --top-module bernau_ioc_tb -o bench --x-initial unique --x-assign unique \
     -I"$d/model" -I"$d/tb" -I"$d/rtl" "$root"/macros/*.v "$root/scripts/scan_shift/icg_cells.v" $files \
     "$d/model/bernau_ioc_model_pkg.sv" "$d/tb/bernau_ioc_tb_pkg.sv" "$d/tb/tb_noc_master.sv" \
     "$d/tb/tb_ace_model.sv" "$d/tb/bernau_ioc_tb.sv" > "$d/compile.log" 2>&1 \
   && make -s -C "$d/obj" -f Vbench.mk -j $jobs OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$d/build.log" 2>&1) \
    || fail "size $n did not build (see $d/compile.log and $d/build.log)"
  for s in $(seq 1 $seeds); do
    "$d/obj/bench" +verilator+seed+$s +test=miss_stream +seed=$s +max_cycles=600000 +period_ns=1.176 \
      > "$d/seed$s.log" 2>&1 &
    [ $((s % jobs)) -eq 0 ] && wait
  done
  wait
done
python3 "$here/summary.py" "$build"
