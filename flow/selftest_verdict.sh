#!/usr/bin/env bash
# Self-test verdict from the logs of the audit and the floorplan check on both copies
set -u
folder=$1
status=0

fail() {
  echo "selftest: $1"
  status=1
}

# Every run finished
for mode in func shift; do
  for copy in good bad; do
    [ -s "$folder/audit_${mode}_$copy.txt" ] || fail "the $mode audit of the $copy copy did not finish"
  done
  grep -q "audit ($mode): [0-9]* failures" "$folder/audit_${mode}_bad.log" || fail "the $mode audit passed the broken copy"
done
for copy in good bad; do
  grep -q 'check_floorplan: ' "$folder/check_$copy.log" || fail "the floorplan check of the $copy copy did not finish"
done
grep -q 'check_floorplan: [0-9]* failures' "$folder/check_bad.log" || fail "the floorplan check passed the broken copy"

# Faults: each one reported on the broken copy and not on the good one
expect() {
  local run=$1 pattern=$2
  if ! grep -q -- "$pattern" "$folder/${run}_bad.log"; then
    fail "$run did not report '$pattern' on the broken copy"
  elif grep -q -- "$pattern" "$folder/${run}_good.log"; then
    fail "$run reported '$pattern' on the good copy too"
  fi
}
expect audit_func 'constraints: .*no_such_register'
expect audit_shift 'constraints: .*no_such_register'
expect audit_func 'is PLACED, not fixed'
expect audit_func 'is MX, not R0 or MY'
expect audit_func 'supply pin .* is not on a POWER net'
expect check 'not flush with the north edge'
expect check 'port rx_fclk0 is on the east side'
expect check 'lies within the halo of a macro'
# Which of the two crossed chains the check names depends on where the two
# flops sit in their chains, and so on the placement's scan order
expect check 'chain .* on \(core_clk holds .* flops of rx_fclk0\|rx_fclk0 holds .* flops of core_clk\)'
expect check 'chain 3 meets scan_out\[3\] .* um away'

# The cut leaves many endpoints unconstrained in both copies. The disabled
# capture flop must add its own loads to them.
endpoints() {
  grep -o -m 1 'There \(are\|is\) [0-9]* unconstrained endpoint' "$1" | grep -o '[0-9]*'
}
for mode in func shift; do
  grep -q 'check_setup: ' "$folder/audit_${mode}_bad.log" || fail "the $mode audit did not report check_setup on the broken copy"
  good=$(endpoints "$folder/audit_${mode}_good.log")
  bad=$(endpoints "$folder/audit_${mode}_bad.log")
  if [ -z "$good" ] || [ -z "$bad" ] || [ "$bad" -le "$good" ]; then
    fail "the $mode audit found ${bad:-no} unconstrained endpoints on the broken copy and ${good:-none} on the good one"
  fi
done

# Neither copy has straps, so the grid check fails on both
for copy in good bad; do
  for net in VDD VSS; do
    grep -q "check_power_grid $net: " "$folder/audit_func_$copy.log" || fail "the grid check passed $net of the $copy copy, which has no straps"
  done
done

if [ $status -eq 0 ]; then
  echo "selftest: the audit and the floorplan check reject each fault of the broken copy"
fi
exit $status
