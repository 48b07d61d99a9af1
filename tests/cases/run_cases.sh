#!/bin/bash
# Bad inputs for the sign-off scripts

set -u
out=${1:?usage: run_cases.sh FOLDER}
mkdir -p "$out"

# Make the bad inputs from the final layout
spef_option=()
if [ -f "$CHECK_SPEF" ]; then
  spef_option=(--spef "$CHECK_SPEF")
fi
python3 tests/cases/make_bad_inputs.py --netlist "$CHECK_NETLIST" --chains "$CHECK_CHAINS" \
  --def "$CHECK_DEF" --settings flow/config.mk "${spef_option[@]}" --out "$out" || exit 1

passed=0
failed=0

# Run one check on a bad input, which must end in a FAIL line and a non-zero exit
expect_failure() {
  local name=$1
  shift
  echo "cases: $name"
  if ${MAKE:-make} --no-print-directory "$@" CHECK_DIR="$out/$name" > "$out/$name.log" 2>&1; then
    echo "FAIL: $name passed on its bad input"
    failed=$((failed + 1))
  elif grep -q '^FAIL' "$out/$name.log"; then
    echo "PASS: $name failed on its bad input: $(grep -m1 '^FAIL' "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL: $name stopped without a FAIL line, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

expect_failure scan_chains_short check-scan-chains CHECK_CHAINS="$out/scan_short.txt"
expect_failure scan_chains_broken check-scan-chains CHECK_NETLIST="$out/scan_broken.v"
expect_failure scan_shift_short check-scan-shift CHECK_CHAINS="$out/scan_short.txt"
expect_failure scan_shift_broken check-scan-shift CHECK_NETLIST="$out/scan_broken.v"
expect_failure four_state_unknown check-four-state CHECK_NETLIST="$out/xcheck_unknown.v"
expect_failure gray_far check-gray-slow CHECK_DEF="$out/gray_far.def" CHECK_SPEF_SLOW=estimate
expect_failure clocks_without_tree check-clocks-slow CHECK_DEF="$PLACED_DEF" CHECK_SPEF_SLOW=estimate
sed 's/u_buf0\.g_entry\\\[0\\\]\.u_gate\.u_cell/u_buf0.spare_gate.u_cell/g' "$CHECK_DEF" > "$out/gate_unclassed.def"
if grep -q 'u_buf0\.spare_gate\.u_cell' "$out/gate_unclassed.def"; then
  expect_failure clocks_gate_unclassed check-clocks-slow CHECK_DEF="$out/gate_unclassed.def" CHECK_SPEF_SLOW=estimate
else
  echo "FAIL: no entry clock gate u_buf0.g_entry[0].u_gate.u_cell in $CHECK_DEF, so the unclassed-gate case cannot run"
  failed=$((failed + 1))
fi
sed '0,/^    - _/s/^    - _/    - mystery_/' "$CHECK_DEF" > "$out/cells_unknown.def"
expect_failure cells_unknown check-cells CHECK_DEF="$out/cells_unknown.def"
expect_failure targets_top_metal2 check-targets CHECK_SETTINGS="$out/settings_top_metal2.mk"
if [ -f "$out/missing_net.spef" ]; then
  expect_failure gray_missing_parasitics check-gray-slow CHECK_SPEF_SLOW="$out/missing_net.spef"
else
  echo "FAIL: no SPEF at $CHECK_SPEF, so the missing-parasitics case cannot run"
  failed=$((failed + 1))
fi

echo "cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
