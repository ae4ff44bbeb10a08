#!/usr/bin/env bash
set -u

dir=${TABLE_READ_DIR:-build/checks/table_read_equivalence}
stage=${TABLE_LOAD_STAGE:-0}
here=$(dirname "$0")
units="rtl/sfr_secded_encode.v rtl/sfr_secded_check.v rtl/sfr_secded_correct.v rtl/sfr_clkgate.v"
units="$units rtl/sfr_sram_256x16.v rtl/sfr_route.v rtl/sfr_mbist.v"

fail() {
  echo "FAIL table macro BIST read enable stuck at 1: $*"
  exit 1
}

mkdir -p "$dir" || fail "cannot make $dir"

# READERS OF THE MACRO OUTPUT
# In the whole core, the table macro's A_DOUT reaches two registers and nothing else: the route
# unit's table_capture and the BIST's capture_table, which the proof below covers.
core_files=$(ls rtl/*.v | grep -v 'rtl/yreka_sfr.v')
yosys -l "$dir/readers.log" -p "
  read_slang $(echo $core_files) $here/cells.sv --top sfr_core
  prep -top sfr_core
  flatten
  opt_clean
  select -assert-count 1 c:u_route.u_ram_table.u_sram
  select -set readers c:u_route.u_ram_table.u_sram %co1:+[A_DOUT] c:u_route.u_ram_table.u_sram %d %co*:-\$adff[Q]:-\$dff[Q]:-\$aldff[Q]:-\$dffe[Q]:-\$adffe[Q]:-\$aldffe[Q]:-\$sdff[Q]:-\$sdffe[Q]:-\$dffsr[Q]:-\$dffsre[Q]
  select -assert-none @readers x:* %i
  select -assert-count 2 @readers t:*dff* %i
  select -assert-count 1 @readers w:u_route.table_capture %ci1 t:*dff* %i %i
  select -assert-count 1 @readers w:u_mbist.capture_table %ci1 t:*dff* %i %i
  select -assert-none @readers t:*dff* t:\$mux %u %d c:* %i
" > /dev/null 2>&1 || fail "the macro output reaches more than the two capture registers, see $dir/readers.log"

# MITER
yosys -l "$dir/model.log" -p "
  read_slang -D FORMAL $units $here/miter.sv --top table_read_miter -G LOAD_STAGE=$stage
  prep -top table_read_miter
  flatten
  async2sync
  dffunmap
  setundef -undriven -anyseq
  write_rtlil $dir/model.il
" > /dev/null 2>&1 || fail "the model was not built, see $dir/model.log"

# PROOF
cp "$here/table_read.sby" "$dir/table_read.sby"
(cd "$dir" && sby -f -d proof table_read.sby) > "$dir/proof.log" 2>&1
code=$?
tail -n 4 "$dir/proof.log"
status=$(cut -d' ' -f1 "$dir/proof/status" 2>/dev/null)

if [ "$code" -ne 0 ] || [ "$status" != "PASS" ]; then
  fail "proof ended ${status:-without a status} (sby exit $code), see $dir/proof"
fi
echo "PASS table macro BIST read enable stuck at 1: both capture registers load the same word in functional use, from reset, proved by abc pdr"
