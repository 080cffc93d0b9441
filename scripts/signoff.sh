#!/usr/bin/env bash
# Full sign-off of both revisions and the project's own checks
set -u

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
record=${SIGNOFF_RECORD:-}

# Run one step and count it
step() {
  local name=$1
  shift
  echo "signoff: ${name}"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: ${name} passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "signoff: ${name} FAILED after $(( $(date +%s) - start )) s"
  fi
}

# A whole sign-off run passes only on SIGNOFF PASS
signoff_step() {
  local config=$1
  local out=$2
  signoff run "${config}" ${record} --out "${out}" > "${out}.log" 2>&1
  tail -n 60 "${out}.log"
  grep -q "^SIGNOFF PASS" "${out}.log"
}

mkdir -p build/signoff

step "base revision to GDS and hand-off views" make handoff
step "stepping ECO to GDS and hand-off views" make step
step "sign-off of the base revision" signoff_step signoff/crocodile_dmx.toml build/signoff/crocodile_dmx
step "sign-off of the stepping" signoff_step signoff/crocodile_dmx_eco.toml build/signoff/crocodile_dmx_eco
step "clock insertion and skew, SLVT share and utilization of the base" make check-backend
step "SLVT share of the stepping" python3 scripts/check_slvt.py build/crocodile_dmx/step/final/final.v
step "scan shift through every chain of the base" make scan-shift
step "scan shift through every chain of the stepping" \
  make scan-shift SCAN_NETLIST=build/crocodile_dmx/step/final/final.v
step "four-state reset check" make reset-xcheck
step "block share of the IR drop" python3 scripts/check_ir_share.py build/signoff/crocodile_dmx/report.json

if [ ${failed} -ne 0 ]; then
  printf 'signoff: failed: %s\n' "${failures[@]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
