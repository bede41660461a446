#!/bin/sh
# Equivalence of the channel-fetch write mask before and after its restructuring

set -e
cd "$(dirname "$0")"

# Prove the two forms equal for every first unit and unit count
echo "equiv: write mask, shift-and-subtract form against per-unit compare"
yosys -q -p "read_slang write_mask.sv --top old_mask --top new_mask; proc; miter -equiv -make_assert -flatten old_mask new_mask miter; hierarchy -top miter; opt; sat -verify -prove-asserts miter"
echo "equiv: PASS"
