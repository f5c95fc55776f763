#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

failures=0

# GOOD CONSTRAINTS
if ! python3 scripts/check_pins.py; then
  echo "test_check_pins: the committed constraints were rejected"
  failures=$((failures + 1))
fi

# BAD CASES
expect_rejection() {
  local name=$1
  shift
  local arguments=()
  while [ "$1" != "--" ]; do arguments+=("$1"); shift; done
  shift
  local output status
  output=$(python3 scripts/check_pins.py "${arguments[@]}" 2>&1)
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "test_check_pins: $name was accepted"
    failures=$((failures + 1))
    return
  fi
  for pattern in "$@"; do
    if ! grep -qF -- "$pattern" <<<"$output"; then
      echo "test_check_pins: $name did not report '$pattern'"
      failures=$((failures + 1))
    fi
  done
}

expect_rejection "bad LPF" --lpf tests/cases/pins_bad.lpf -- \
  "FREQUENCY PORT rgmii_rx_clk is not a chip top port" \
  "cannot parse 'LOCATE COMP sdram_a_cke SITE E17;'" \
  "site M26 of sdram_b_dq[8] is also given to sdram_b_dq[7]" \
  "port led[3] has no IO_TYPE" \
  "link0_tx_lane[1] on C4, plan says D4" \
  "rgmii_rx_clock is LVCMOS25, plan says LVCMOS33"

expect_rejection "bad pin plan" --plan tests/cases/pins_bad_plan.csv -- \
  "only A/B pairs have LVDS drivers" \
  "link1_rx_clock on K23 (PCLKT2_1), PCLKT2_0 expected" \
  "needs VCCIO 2.5 V in bank 0" \
  "pin N4 used twice" \
  "pin AB26 is in bank 4, plan says 3"

expect_rejection "missing LPF" --lpf tests/cases/no_such_file.lpf -- \
  "missing file tests/cases/no_such_file.lpf"

if [ "$failures" -ne 0 ]; then
  echo "test_check_pins: $failures failure(s)"
  exit 1
fi
echo "test_check_pins: good constraints pass, 3 bad cases rejected"
