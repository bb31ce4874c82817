#!/bin/bash
# Four-state reset simulation of the RTL

set -u -o pipefail
build=$1
damage=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
limit=${X_TIMEOUT:-600}

fail() {
  echo "X CHECK FAILED: $1"
  exit 1
}

# Check the tools and sources
for tool in yosys tclsh iverilog vvp timeout stdbuf; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rtl=${X_RTL:-$root/rtl}
sources="$(echo "$rtl"/*.v "$root"/macros/*.v) $root/scripts/scan_shift/icg_cells.v"
[ -f "$rtl/bernau_ioc.v" ] || fail "no bernau_ioc.v in $rtl"
rm -rf "$build"
mkdir -p "$build"

# Read the port list of the elaborated top
echo "X check: reading the port list of bernau_ioc"
yosys -q -l "$build/ports.log" -p "read_verilog -sv $sources; hierarchy -check -top bernau_ioc; select bernau_ioc; write_json -selected $build/design.json" \
  > /dev/null 2>&1 || { tail -5 "$build/ports.log"; fail "Yosys could not read the RTL (see $build/ports.log)"; }
tclsh "$here/generate.tcl" "$build/design.json" "$build" || fail "the testbench parts were not generated"

# Compile
define=""
if [ -n "$damage" ]; then
  echo "X check: with $damage"
  define="-DX_DAMAGE=\"$damage\""
fi
iverilog -g2005 -I "$build" $define -s x_check_tb -o "$build/x_check.vvp" "$here/x_check_tb.v" $sources \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "the RTL did not compile (see $build/compile.log)"; }

# Simulate
timeout "$limit" stdbuf -oL vvp -n "$build/x_check.vvp" 2>&1 | tee "$build/simulation.log"
status=$?
if grep -q "^X CHECK FAILED" "$build/simulation.log"; then
  exit 1
fi
[ $status -ne 124 ] || fail "the simulation ran past $limit s"
[ $status -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^X CHECK PASSED" "$build/simulation.log" || fail "the simulation gave no result"
