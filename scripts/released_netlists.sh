#!/usr/bin/env bash
# Released netlists synthesized again from this checkout
set -euo pipefail

cd "$(dirname "$0")/.."

# The sums are those of run R30's synthesized netlists (release 1.6), under this checkout's paths
sums=${1:-runs/release_1.6_netlists.sha256}

# Synthesize each released revision as its build does, one at a time
echo "released netlists: base"
make --no-print-directory synth
echo "released netlists: m1"
make --no-print-directory m1-synth
for variant in fast compact lp wd; do
  echo "released netlists: ${variant}"
  make --no-print-directory VARIANT="${variant}" synth
done

# Compare each netlist with its release
echo "released netlists: comparing with ${sums}"
sha256sum --strict --check "${sums}"
