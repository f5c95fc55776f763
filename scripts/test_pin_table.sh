#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
work=${1:-build/handoff/pin_table}
mkdir -p "$work"

failures=0
passes=0

# COMMITTED DOCUMENT
if python3 scripts/pin_table.py check; then
  passes=$((passes + 1))
else
  echo "test_pin_table: the committed document was rejected"
  failures=$((failures + 1))
fi

# PLANTED MISMATCHES
# Each copy is checked to differ from its original, so a case whose line has
# moved fails here instead of passing unplanted.
plant() {
  local original=$1 copy=$2 expression=$3
  sed -e "$expression" "$original" > "$copy"
  if cmp -s "$original" "$copy"; then
    echo "test_pin_table: '$expression' changed nothing in $original"
    failures=$((failures + 1))
    return 1
  fi
}

expect_rejection() {
  local name=$1 pattern=$2
  shift 2
  local output status
  output=$(python3 scripts/pin_table.py check "$@" 2>&1)
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "test_pin_table: $name was accepted"
    failures=$((failures + 1))
  elif ! grep -qF -- "$pattern" <<<"$output"; then
    echo "test_pin_table: $name did not report '$pattern'"
    echo "$output" | sed 's/^/    /'
    failures=$((failures + 1))
  else
    passes=$((passes + 1))
  fi
}

if plant constraints/nic.lpf "$work/moved.lpf" 's/"led\[3\]" SITE "T5"/"led[3]" SITE "T4"/'; then
  expect_rejection "LED moved in the LPF" "+     - T4" --lpf "$work/moved.lpf"
fi

if plant constraints/nic.lpf "$work/drive.lpf" 's/PORT "mdc" IO_TYPE=LVCMOS33;/PORT "mdc" IO_TYPE=LVCMOS33 DRIVE=4;/'; then
  expect_rejection "MDC drive set in the LPF" "+     - 4 mA" --lpf "$work/drive.lpf"
fi

if plant constraints/nic.lpf "$work/attribute.lpf" 's/PORT "mdc" IO_TYPE=LVCMOS33;/PORT "mdc" IO_TYPE=LVCMOS33 TERMINATION=50;/'; then
  expect_rejection "unknown LPF attribute" "attribute TERMINATION is not handled" --lpf "$work/attribute.lpf"
fi

if plant doc/pins.rst "$work/pins.rst" 's|- N6/N5$|- N6/N4|'; then
  expect_rejection "pair edited in the document" "does not match" --document "$work/pins.rst"
fi

if plant constraints/nic.lpf "$work/frequency.lpf" 's/PORT "rgmii_rx_clock" 125 MHZ;/PORT "rgmii_rx_clock" 100 MHZ;/'; then
  expect_rejection "clock frequency changed in the LPF" "rgmii_rx_clock is 125 MHz, the LPF gives 100 MHz" --lpf "$work/frequency.lpf"
fi

if plant doc/clocks.rst "$work/clocks.rst" 's|^   \* - ``shell.clk_memory``$|   * - ``shell.clk_memory_fast``|'; then
  expect_rejection "clock renamed in the clock table" "LPF clock shell.clk_memory is not in the clock table" --clocks "$work/clocks.rst"
fi

expect_rejection "missing LPF" "missing file" --lpf "$work/no_such_file.lpf"

echo "test_pin_table: $passes passed, $failures failed"
[ "$failures" -eq 0 ]
