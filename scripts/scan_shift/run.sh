#!/bin/bash
# Scan shift simulation

set -u -o pipefail
odb=$1
build=$2
damage=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
limit=${SCAN_TIMEOUT:-3600}
start=$SECONDS

fail() {
  echo "SCAN SHIFT FAILED: $1"
  exit 1
}

# Check the tools and inputs
for tool in openroad yosys iverilog vvp timeout stdbuf; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$odb" ] || fail "no database $odb"
[ -d "$platform/lib/NLDM" ] || fail "no ASAP7 Liberty folder under $platform"
rm -rf "$build"
mkdir -p "$build"

# Write the netlist from the database
echo "Scan shift: netlist from $odb"
env SCAN_ODB="$odb" SCAN_BUILD="$build" ${damage:+SCAN_DAMAGE="$damage"} \
  openroad -exit -no_init -threads 2 "$here/write_netlist.tcl" > "$build/netlist.log" 2>&1 \
  || { tail -5 "$build/netlist.log"; fail "the netlist was not written (see $build/netlist.log)"; }
grep -E "^(Scan netlist|Damage)" "$build/netlist.log"
for file in netlist.v masters.txt ports.vh facts.vh; do
  [ -s "$build/$file" ] || fail "$file was not written"
done

# Build the cell models from the kit's Liberty
echo "Scan shift: cell models"
env SCAN_BUILD="$build" SCAN_PLATFORM="$platform" yosys -q -l "$build/models.log" -c "$here/cell_models.tcl" \
  > /dev/null 2>&1 || { tail -5 "$build/models.log"; fail "the cell models were not built (see $build/models.log)"; }

# Check that every cell type of the netlist has a model
models="$build/cells.v $here/icg_cells.v $root/macros/fakeram_256x128.v $root/macros/fakeregfile_64x64.v"
missing=0
while read -r master; do
  if ! grep -q -E "^module $master\b" $models; then
    echo "FAIL: no model for $master"
    missing=$((missing + 1))
  fi
done < "$build/masters.txt"
[ $missing -eq 0 ] || fail "$missing cell types have no model"
echo "Scan shift: $(wc -l < "$build/masters.txt") cell types modelled"

# Compile
echo "Scan shift: compiling with Icarus"
iverilog -g2005 -I "$build" -s scan_shift_tb -o "$build/scan_shift.vvp" \
  "$here/scan_shift_tb.v" "$build/netlist.v" $models > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; fail "the testbench and netlist did not compile (see $build/compile.log)"; }
echo "Scan shift: compiled in $((SECONDS - start)) s"

# Simulate
timeout "$limit" stdbuf -oL vvp -n "$build/scan_shift.vvp" 2>&1 | tee "$build/simulation.log"
status=$?
echo "Scan shift: $((SECONDS - start)) s in all"
if grep -q "^SCAN SHIFT FAILED" "$build/simulation.log"; then
  exit 1
fi
[ $status -ne 124 ] || fail "the simulation ran past $limit s"
[ $status -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^SCAN SHIFT PASSED" "$build/simulation.log" || fail "the simulation gave no result"
