#!/usr/bin/env bash
set -u

dir=${SCAN_GATE_DIR:-build/checks/scan_enable_gate}
rtl=${SCAN_GATE_RTL:-rtl}
here=$(dirname "$0")

fail() {
  echo "FAIL scan enable gate: $*"
  exit 1
}

mkdir -p "$dir" || fail "cannot make $dir"
[ -f "$rtl/yreka_sfr.v" ] || fail "no chip top in $rtl"

# CHIP TOP
# read_verilog keeps the core a module of its own, so its scan_en port stays one connection of the
# top. read_slang would flatten it.
yosys -l "$dir/top.log" -p "
  read_verilog -sv $(echo $rtl/*.v) $here/cells.sv $here/../table_read_equivalence/cells.sv
  hierarchy -check -top yreka_sfr
  proc
  opt_clean
  write_json $dir/top.json
" > /dev/null 2>&1 || fail "the chip top was not read, see $dir/top.log"

# QUERY
python3 "$here/query.py" "$dir/top.json"
