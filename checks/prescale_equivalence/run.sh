#!/usr/bin/env bash
set -u

dir=${PRESCALE_DIR:-build/checks/prescale_equivalence}
bit=${PRESCALE_BIT:-2}
buckets=${TOKEN_BUCKETS:-2}
here=$(dirname "$0")

fail() {
  echo "FAIL prescale[$bit] inverted: $*"
  exit 1
}

mkdir -p "$dir" || fail "cannot make $dir"

# REFERENCE, MUTANT AND MITER
# The inverter goes after the Q pin of the prescale register, so the increment and the compare both
# read the inverted bit while D and the reset value stay as written
yosys -l "$dir/model.log" -p "
  read_verilog rtl/sfr_policer.v
  chparam -set TOKEN_BUCKETS $buckets sfr_policer
  proc
  rename -wire t:\$adff
  select -assert-count 1 sfr_policer/c:prescale\$adff
  rename sfr_policer sfr_policer_reference
  copy sfr_policer_reference sfr_policer_mutant
  mutate -mode inv -module sfr_policer_mutant -cell prescale\$adff -port Q -portbit $bit
  read_verilog -sv -formal $here/miter.sv
  chparam -set TOKEN_BUCKETS $buckets prescale_miter
  hierarchy -top prescale_miter
  write_rtlil $dir/model.il
" > /dev/null 2>&1 || fail "the model was not built, see $dir/model.log"
grep -qF "Add output inverter at sfr_policer_mutant.prescale\$adff.Q[$bit]." "$dir/model.log" \
  || fail "no inverter at prescale[$bit], see $dir/model.log"

# PROOF
cp "$here/prescale.sby" "$dir/prescale.sby"
(cd "$dir" && sby -f -d proof prescale.sby) > "$dir/proof.log" 2>&1
code=$?
tail -n 4 "$dir/proof.log"
status=$(cut -d' ' -f1 "$dir/proof/status" 2>/dev/null)

if [ "$code" -ne 0 ] || [ "$status" != "PASS" ]; then
  fail "proof ended ${status:-without a status} (sby exit $code), see $dir/proof"
fi
echo "PASS prescale[$bit] inverted: sfr_policer (TOKEN_BUCKETS $buckets) equals the original at every output from reset, proved by abc pdr"
