#!/usr/bin/env bash
# Full sign-off of both revisions and the project's own checks
set -u

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
flags=${SIGNOFF_FLAGS:-}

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
signoff_verdict() {
  local out=$1
  tail -n 60 "${out}.log"
  grep -q "^SIGNOFF PASS" "${out}.log"
}

mkdir -p build/signoff

step "both revisions to GDS and their hand-off folders" make handoff

# Run both sign-offs side by side, seven cores each, then judge each
echo "signoff: sign-off of both revisions, side by side"
start=$(date +%s)
signoff run signoff/crocodile_dmx.toml -j 7 ${flags} --out build/signoff/crocodile_dmx \
  > build/signoff/crocodile_dmx.log 2>&1 &
base_job=$!
signoff run signoff/crocodile_dmx_eco.toml -j 7 ${flags} --out build/signoff/crocodile_dmx_eco \
  > build/signoff/crocodile_dmx_eco.log 2>&1 &
step_job=$!
wait ${base_job} ${step_job}
echo "signoff: both sign-offs ended after $(( $(date +%s) - start )) s"
step "sign-off of the base revision" signoff_verdict build/signoff/crocodile_dmx
step "sign-off of the stepping" signoff_verdict build/signoff/crocodile_dmx_eco
step "clock insertion and skew, SLVT share and utilization of the base" make check-backend
step "SLVT share of the stepping" python3 scripts/check_slvt.py build/crocodile_dmx/step/final/final.v
step "abstracts of both revisions against the floorplan" make check-abstract
step "scan shift through every chain of the base" make scan-shift
step "scan shift through every chain of the stepping" \
  make scan-shift SCAN_NETLIST=build/crocodile_dmx/step/final/final.v
step "four-state reset check" make reset-xcheck
step "proofs of the two mutants that no run reaches" make proofs
step "the same proofs fail on mutants that change an output" make proofs-bad
step "block share of the IR drop, base" python3 scripts/check_ir_share.py build/signoff/crocodile_dmx/report.json
step "block share of the IR drop, stepping" python3 scripts/check_ir_share.py build/signoff/crocodile_dmx_eco/report.json

if [ ${failed} -ne 0 ]; then
  printf 'signoff: failed: %s\n' "${failures[@]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
