#!/bin/bash
# Fill timing without its fill tiles

set -u
out=${1:?usage: fill_timing_no_tiles.sh FOLDER FILL_TIMING_OPTIONS...}
shift
python=${PYTHON_EXE:-python3}
copy=$out/script

# Copy the script and patch the copy
mkdir -p "$copy"
cp scripts/fill_timing.py scripts/fill_timing.tcl "$copy/"
echo "fault: applying tests/faults/fill_timing_no_tiles.patch to $copy/fill_timing.py"
patch --fuzz 0 --no-backup-if-mismatch "$copy/fill_timing.py" tests/faults/fill_timing_no_tiles.patch || exit 1

# Run the copy, which must stop at the capacitance check
echo "fault: running the patched fill timing into $out/run"
"$python" "$copy/fill_timing.py" --out "$out/run" "$@" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
  echo "FAIL: the fill timing passed without its fill tiles"
  exit 1
fi
if ! grep -q "^FAIL: .*the fill does not raise the path nets' capacitance" "$out/run.log"; then
  echo "FAIL: the fill timing stopped before its capacitance check (exit $status), see $out/run.log"
  exit 1
fi
echo "PASS: the fill timing failed without its fill tiles (exit $status): $(grep -m1 '^FAIL' "$out/run.log")"
