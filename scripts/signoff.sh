#!/usr/bin/env bash
# Full sign-off of the five revisions and the project's own checks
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

# The flows of the fast grade and then the compact derivative run beside that of the three revisions of release 1.1,
# each at its pinned eight threads, since both spend much of their time on one core
echo "signoff: the flows of the fast grade and the compact derivative, beside the base's"
{ make fast-views > build/signoff/fast_flow.log 2>&1; echo $? > build/signoff/fast_flow.status;
  make compact-views > build/signoff/compact_flow.log 2>&1; echo $? > build/signoff/compact_flow.status; } &
variant_flows=$!
step "the base, the stepping and m1 to GDS and their hand-off folders" make handoff-base
wait ${variant_flows}
variant_flow_done() {
  local status=$(cat build/signoff/$1_flow.status 2>/dev/null || echo missing)
  tail -n 30 build/signoff/$1_flow.log
  [ "${status}" = 0 ]
}
step "the fast grade to GDS, with its views" variant_flow_done fast
step "the compact derivative to GDS, with its views" variant_flow_done compact
step "the five hand-off folders" make handoff
step "hand-off DEFs of the four revisions of release 1.2 equal those of its release run" make check-released-layouts

# Run the sign-offs two at a time, seven cores each, and start the next when one ends. Three side by side exceeded
# the machine's 47 GB, and the kernel ended one of them.
echo "signoff: sign-off of the five revisions, two at a time"
start=$(date +%s)
run_signoff() {
  signoff run signoff/$1.toml -j 7 ${flags} --out build/signoff/$1 > build/signoff/$1.log 2>&1
}
for config in crocodile_dmx crocodile_dmx_fast crocodile_dmx_compact crocodile_dmx_eco crocodile_dmx_m1; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  run_signoff ${config} &
done
wait
echo "signoff: the five sign-offs ended after $(( $(date +%s) - start )) s"
step "sign-off of the base revision" signoff_verdict build/signoff/crocodile_dmx
step "sign-off of the stepping" signoff_verdict build/signoff/crocodile_dmx_eco
step "sign-off of revision m1" signoff_verdict build/signoff/crocodile_dmx_m1
step "sign-off of the fast grade" signoff_verdict build/signoff/crocodile_dmx_fast
step "sign-off of the compact derivative" signoff_verdict build/signoff/crocodile_dmx_compact
step "clock insertion and skew, SLVT share and utilization of the base" make check-backend
step "SLVT share of the stepping" python3 scripts/check_slvt.py build/crocodile_dmx/step/final/final.v
step "SLVT share of revision m1" python3 scripts/check_slvt.py build/crocodile_dmx/m1/final/final.v
step "clock insertion and skew, SLVT share and utilization of the fast grade" make VARIANT=fast check-backend
step "clock insertion and skew, SLVT share and utilization of the compact derivative" make VARIANT=compact check-backend
step "abstracts of the five revisions against their floorplans" make check-abstract
step "scan shift through every chain of the base" make scan-shift
step "scan shift through every chain of the stepping" \
  make scan-shift SCAN_NETLIST=build/crocodile_dmx/step/final/final.v
step "scan shift through every chain of revision m1" \
  make scan-shift SCAN_NETLIST=build/crocodile_dmx/m1/final/final.v SCAN_CHAINS=build/crocodile_dmx/m1/scan_chains.txt \
  SCAN_LINKED=build/crocodile_dmx/m1/linked_spares.txt
step "scan shift through every chain of the fast grade" \
  make scan-shift SCAN_NETLIST=build/crocodile_dmx/fast/final/final.v SCAN_CHAINS=build/crocodile_dmx/fast/cts/scan_chains.txt
step "scan shift through every chain of the compact derivative" \
  make scan-shift SCAN_NETLIST=build/crocodile_dmx/compact/final/final.v \
  SCAN_CHAINS=build/crocodile_dmx/compact/cts/scan_chains.txt
step "four-state reset check of the base and stepping RTL" make reset-xcheck
step "four-state reset check of the m1 RTL, which the fast grade and the compact derivative build too" make reset-xcheck REVISION_DEFINES=CROCODILE_DMX_M1
step "proofs of the two mutants that no run reaches and of ERR_COUNT" make proofs
step "the same proofs fail on mutants that change an output or the count" make proofs-bad
step "block share of the IR drop, base" python3 scripts/check_ir_share.py build/signoff/crocodile_dmx/report.json
step "block share of the IR drop, stepping" python3 scripts/check_ir_share.py build/signoff/crocodile_dmx_eco/report.json
step "block share of the IR drop, revision m1" python3 scripts/check_ir_share.py build/signoff/crocodile_dmx_m1/report.json
step "block share of the IR drop, fast grade" python3 scripts/check_ir_share.py build/signoff/crocodile_dmx_fast/report.json
step "block share of the IR drop, compact derivative" \
  python3 scripts/check_ir_share.py build/signoff/crocodile_dmx_compact/report.json

if [ ${failed} -ne 0 ]; then
  printf 'signoff: failed: %s\n' "${failures[@]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
