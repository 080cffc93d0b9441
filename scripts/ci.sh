#!/usr/bin/env bash
# Continuous integration steps
set -u

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: ${name}"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: ${name} passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "ci: ${name} FAILED after $(( $(date +%s) - start )) s"
  fi
}

# Sign-off verdict of a run: PARTIAL or OPEN passes, anything else fails
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "${config}" "$@" --out "${out}" > "${out}.log" 2>&1
  local status=$?
  tail -n 25 "${out}.log"
  grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)" "${out}.log" && [ ${status} -eq 0 ]
}

mkdir -p build/signoff

# The flows of the base, the fast grade, the compact and low-power derivatives and revision p512 through placement run
# one after the other beside the function checks, which use few cores
rm -f build/signoff/ci_*_place.status
{ make place > build/signoff/ci_base_place.log 2>&1; echo $? > build/signoff/ci_base_place.status;
  make VARIANT=fast place > build/signoff/ci_fast_place.log 2>&1; echo $? > build/signoff/ci_fast_place.status;
  make VARIANT=compact place > build/signoff/ci_compact_place.log 2>&1; echo $? > build/signoff/ci_compact_place.status;
  make VARIANT=lp place > build/signoff/ci_lp_place.log 2>&1; echo $? > build/signoff/ci_lp_place.status;
  make VARIANT=p512 place > build/signoff/ci_p512_place.log 2>&1; echo $? > build/signoff/ci_p512_place.status; } &
place_status() {
  while [ ! -f build/signoff/ci_$1_place.status ]; do
    sleep 5
  done
  cat build/signoff/ci_$1_place.status
}
variant_place_done() {
  local status=$(place_status $1)
  grep -h "^synthesized\|^core \|^timing at\|^spare: [0-9]" build/signoff/ci_$1_place.log
  [ "${status}" = 0 ] || tail -n 30 build/signoff/ci_$1_place.log
  [ "${status}" = 0 ]
}

# The early sign-offs (as make early runs them) go in two lanes, each once its placement has ended, and call the
# sign-off command directly, so that no second make works on a stage's stamps at the same time
rm -f build/signoff/ci_early_*.status
early_job() {
  local tag=$1
  shift
  if [ "$(place_status ${tag})" != 0 ]; then
    echo "not run: the placement failed" > build/signoff/ci_early_${tag}.log
    echo 1 > build/signoff/ci_early_${tag}.status
    return
  fi
  "$@" > build/signoff/ci_early_${tag}.log 2>&1
  echo $? > build/signoff/ci_early_${tag}.status
}
early_signoff() {
  signoff run signoff/$1.toml --early build/crocodile_dmx/$2place/place.def --out build/signoff/$3
}
{ early_job base early_signoff crocodile_dmx "" early;
  early_job compact early_signoff crocodile_dmx_compact compact/ early_compact; } &
{ early_job fast early_signoff crocodile_dmx_fast fast/ early_fast;
  early_job lp early_signoff crocodile_dmx_lp lp/ early_lp;
  early_job p512 early_signoff crocodile_dmx_p512 p512/ early_p512; } &
early_done() {
  while [ ! -f build/signoff/ci_early_$1.status ]; do
    sleep 5
  done
  tail -n 25 build/signoff/ci_early_$1.log
  [ "$(cat build/signoff/ci_early_$1.status)" = 0 ]
}

# The planted faults of revision m1, the longest function check, run beside the others; each check has its own
# output folder, and the faults run in a copy of the tree that the sign-off command makes
rm -f build/signoff/ci_faults_m1.status
{ signoff_step signoff/crocodile_dmx_m1.toml build/signoff/ci_faults_m1 --only faults > build/signoff/ci_faults_m1.tail 2>&1;
  echo $? > build/signoff/ci_faults_m1.status; } &
faults_done() {
  while [ ! -f build/signoff/ci_faults_m1.status ]; do
    sleep 5
  done
  cat build/signoff/ci_faults_m1.tail
  [ "$(cat build/signoff/ci_faults_m1.status)" = 0 ]
}

step "sign-off lock, design, bench, mutants and coverage" \
  signoff_step signoff/crocodile_dmx.toml build/signoff/ci_function --only lock,design,bench,mutants,coverage
step "sign-off design and bench of revision m1" \
  signoff_step signoff/crocodile_dmx_m1.toml build/signoff/ci_function_m1 --only design,bench
step "sign-off design and bench of revision wd" \
  signoff_step signoff/crocodile_dmx_wd.toml build/signoff/ci_function_wd --only design,bench
step "sign-off design and bench of revision p512" \
  signoff_step signoff/crocodile_dmx_p512.toml build/signoff/ci_function_p512 --only design,bench
step "sign-off planted faults of revision m1" faults_done
step "flow through placement" variant_place_done base

step "floorplan and scan plan check" make check
step "plan check fails on a bad plan" make check-plan-bad
step "own checks fail on bad cases" make check-backend-bad
step "abstract check fails on a bad abstract" make check-abstract-bad
step "stepping ECO selection and report on good and bad cases" make eco-selftest
step "metal-only change: edit derivation on good and bad cases" make m1-selftest
step "equivalence of the placed netlist" make equivalence
step "scan shift through every chain of the placed netlist" \
  make scan-shift SCAN_NETLIST=build/crocodile_dmx/place/place.v SCAN_CHAINS=build/crocodile_dmx/place/scan_chains.txt
step "scan shift fails on bad chains" make scan-shift-bad SCAN_NETLIST=build/crocodile_dmx/place/place.v SCAN_CHAINS=build/crocodile_dmx/place/scan_chains.txt
step "four-state reset check" make reset-xcheck
step "four-state reset check of revision m1" make reset-xcheck REVISION_DEFINES=CROCODILE_DMX_M1
step "four-state reset check of revision p512" make VARIANT=p512 reset-xcheck
step "four-state reset check fails on a bad reset" make reset-xcheck-bad
step "early sign-off of the placed layout" early_done base
step "fast grade through placement" variant_place_done fast
step "floorplan and scan plan check of the fast grade" make VARIANT=fast check
step "equivalence of the fast grade's placed netlist" make VARIANT=fast equivalence
step "scan shift through every chain of the fast grade's placed netlist" \
  make scan-shift SCAN_NETLIST=build/crocodile_dmx/fast/place/place.v SCAN_CHAINS=build/crocodile_dmx/fast/place/scan_chains.txt
step "early sign-off of the fast grade's placed layout" early_done fast
step "compact derivative through placement" variant_place_done compact
step "floorplan and scan plan check of the compact derivative" make VARIANT=compact check
step "equivalence of the compact derivative's placed netlist" make VARIANT=compact equivalence
step "scan shift through every chain of the compact derivative's placed netlist" \
  make scan-shift SCAN_NETLIST=build/crocodile_dmx/compact/place/place.v \
  SCAN_CHAINS=build/crocodile_dmx/compact/place/scan_chains.txt
step "early sign-off of the compact derivative's placed layout" early_done compact
step "low-power derivative through placement" variant_place_done lp
step "floorplan and scan plan check of the low-power derivative" make VARIANT=lp check
step "equivalence of the low-power derivative's placed netlist with the m1 RTL" make VARIANT=lp equivalence
step "scan shift through every chain of the low-power derivative's placed netlist" \
  make scan-shift SCAN_NETLIST=build/crocodile_dmx/lp/place/place.v SCAN_CHAINS=build/crocodile_dmx/lp/place/scan_chains.txt
step "early sign-off of the low-power derivative's placed layout" early_done lp
step "revision p512 through placement" variant_place_done p512
step "floorplan and scan plan check of revision p512" make VARIANT=p512 check
step "equivalence of revision p512's placed netlist" make VARIANT=p512 equivalence
step "scan shift through every chain of revision p512's placed netlist" \
  make scan-shift SCAN_NETLIST=build/crocodile_dmx/p512/place/place.v SCAN_CHAINS=build/crocodile_dmx/p512/place/scan_chains.txt
step "early sign-off of revision p512's placed layout" early_done p512
step "the release 1.6 layout check fails on another DEF" make check-released-layouts-bad

wait
if [ ${failed} -ne 0 ]; then
  printf 'ci: failed: %s\n' "${failures[@]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
