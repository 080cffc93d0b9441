#!/usr/bin/env bash
# Full sign-off of the seven revisions and the project's own checks
set -u

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
flags=${SIGNOFF_FLAGS:-}
begin=$(date +%s)
step_logs=build/signoff/steps

# Clock time and seconds since the start
now() {
  echo "$(date +%T) (+$(( $(date +%s) - begin )) s)"
}

# Count one step's outcome
count() {
  local name=$1 status=$2 seconds=$3
  if [ "${status}" = 0 ]; then
    passed=$((passed + 1))
    echo "signoff: ${name} passed in ${seconds} s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "signoff: ${name} FAILED after ${seconds} s"
  fi
}

# Run one step and count it
step() {
  local name=$1
  shift
  echo "signoff: ${name}"
  local start=$(date +%s)
  "$@"
  local status=$?
  count "${name}" ${status} $(( $(date +%s) - start ))
}

# A whole sign-off run passes only on SIGNOFF PASS
signoff_verdict() {
  local out=$1
  tail -n 60 "${out}.log"
  grep -q "^SIGNOFF PASS" "${out}.log"
}

# Steps that run beside others, by tag
declare -A names=(
  [base_flow]="the base to GDS, with its views"
  [fast_flow]="the fast grade to GDS, with its views"
  [compact_flow]="the compact derivative to GDS, with its views"
  [lp_flow]="the low-power derivative to GDS, with its views"
  [wd_flow]="revision wd by its ECO on the low-power derivative's layout, with its views and equivalence"
  [lp_equivalence]="equivalence of the low-power derivative's placed netlist with the m1 RTL"
  [step_flow]="the base, the stepping and m1 to GDS and their hand-off folders"
  [handoff]="the seven hand-off folders"
  [released_layouts]="hand-off DEFs of the seven revisions of release 1.6 equal those of its release run"
  [abstracts]="abstracts of the seven revisions against their floorplans"
  [reset_base]="four-state reset check of the base and stepping RTL"
  [reset_m1]="four-state reset check of the m1 RTL, which the fast grade and the compact derivative build too"
  [reset_lp]="four-state reset check of the low-power derivative's RTL"
  [reset_wd]="four-state reset check of revision wd's RTL"
  [proofs]="proofs of the two mutants that no run reaches and of ERR_COUNT"
  [proofs_bad]="the same proofs fail on mutants that change an output or the count"
  [backend_base]="clock insertion and skew, SLVT share and utilization of the base"
  [slvt_step]="SLVT share of the stepping"
  [slvt_m1]="SLVT share of revision m1"
  [backend_fast]="clock insertion and skew, SLVT share and utilization of the fast grade"
  [backend_compact]="clock insertion and skew, SLVT share and utilization of the compact derivative"
  [backend_lp]="clock insertion and skew, SLVT share and utilization of the low-power derivative"
  [backend_wd]="clock insertion and skew and SLVT share of revision wd"
  [plan_wd]="floorplan and scan plan check of revision wd's layout"
  [scan_base]="scan shift through every chain of the base"
  [scan_step]="scan shift through every chain of the stepping"
  [scan_m1]="scan shift through every chain of revision m1"
  [scan_fast]="scan shift through every chain of the fast grade"
  [scan_compact]="scan shift through every chain of the compact derivative"
  [scan_lp]="scan shift through every chain of the low-power derivative"
  [scan_wd]="scan shift through every chain of revision wd"
)

# Run a step in the background, its output in a log of its own and its exit status and time in a file
job() {
  local tag=$1
  shift
  echo "signoff: ${names[${tag}]}: started at $(now)"
  local start=$(date +%s)
  "$@" > ${step_logs}/${tag}.log 2>&1
  local status=$?
  echo "${status} $(( $(date +%s) - start ))" > ${step_logs}/${tag}.new
  mv ${step_logs}/${tag}.new ${step_logs}/${tag}.status
}

# Count a background step from its log and status file; one that left no status did not end
ran() {
  local tag=$1 status=missing seconds=0
  echo "signoff: ${names[${tag}]}"
  tail -n 30 ${step_logs}/${tag}.log 2>/dev/null
  if [ -f ${step_logs}/${tag}.status ]; then
    read -r status seconds < ${step_logs}/${tag}.status
  else
    echo "no status: the step did not end"
  fi
  count "${names[${tag}]}" "${status}" "${seconds}"
}

# Exit status of a flow, empty while it runs or waits
flow_status() {
  if [ -f ${step_logs}/$1_flow.status ]; then
    cut -d ' ' -f 1 ${step_logs}/$1_flow.status
  fi
}

# A check of a flow's results runs only after that flow passed, since make would otherwise run the flow again
# beside the sign-offs
after_flow() {
  local flow=$1
  shift
  if [ "$(flow_status ${flow})" != 0 ]; then
    echo "not run: the ${flow} flow did not pass"
    return 1
  fi
  "$@"
}

alive() {
  [ -n "$1" ] && kill -0 "$1" 2>/dev/null
}

mkdir -p build/signoff
rm -rf ${step_logs}
mkdir -p ${step_logs}

# Thread budget of the machine, in the cores that each kind of step was seen to take. A flow takes the thread count
# that tools/tools.mk pins. A sign-off takes two cores more than its jobs, for its own process and for the bench
# builds and routing tiles that run four threads in one job: the low-power derivative's held at most 8.5 cores over
# a minute at -j 7, and 5.8 at -j 4. The proofs take three, the other RTL checks two and the layout checks one. Each
# sign-off starts with the jobs that the budget leaves, four to seven. At most two sign-offs run side by side, which
# also keeps within the machine's 47 GB: three exceeded it, and the kernel ended one of them.
cores=15
flow_threads=$(sed -n 's/^THREADS := *\([0-9][0-9]*\) *$/\1/p' tools/tools.mk)
signoff_extra=2
signoff_least_jobs=4
signoff_most_jobs=7
proof_threads=3
rtl_threads=2
layout_threads=1
if [ -z "${flow_threads}" ]; then
  echo "signoff: no thread count of the flow in tools/tools.mk"
  exit 1
fi

# Sign-offs in the order in which they start, and the flows that each needs: its own, the base's, whose macro views
# every configuration reads, and the one that wrote the DEF that its frozen table starts from. After the base, the
# longest go first (m1 took 1,688 s in run R24, the compact derivative 1,231 s), so that the last two end close
# together.
configs=(crocodile_dmx crocodile_dmx_m1 crocodile_dmx_eco crocodile_dmx_fast crocodile_dmx_wd crocodile_dmx_lp
  crocodile_dmx_compact)
declare -A needs=(
  [crocodile_dmx]="base"
  [crocodile_dmx_m1]="base step"
  [crocodile_dmx_eco]="base step"
  [crocodile_dmx_fast]="base fast"
  [crocodile_dmx_wd]="base lp wd"
  [crocodile_dmx_lp]="base compact lp"
  [crocodile_dmx_compact]="base compact"
)
for config in "${configs[@]}"; do
  rm -f build/signoff/${config}.log build/signoff/${config}/report.json
done

# One sign-off at the jobs given
run_signoff() {
  local config=$1 jobs=$2
  local start=$(date +%s)
  echo "signoff: sign-off of ${config} started with ${jobs} jobs at $(now)"
  signoff run signoff/${config}.toml -j ${jobs} ${flags} --out build/signoff/${config} \
    > build/signoff/${config}.log 2>&1
  echo "signoff: sign-off of ${config} ended after $(( $(date +%s) - start )) s, at $(now)"
}

# Flows, one at a time and each at its pinned thread count, since only then do the layouts repeat byte for byte.
# The short flows of the variants come first, so that their sign-offs are ready early; revision wd's ECO follows
# the low-power derivative's flow, whose layout it changes. The hand-off targets would run a failed flow again, and
# the equivalence checker takes the flow's threads, so they stay in this lane.
echo "signoff: the flows and the hand-off started at $(now)"
(
  job base_flow make views
  job fast_flow make fast-views
  job compact_flow make compact-views
  job lp_flow make lp-views
  job wd_flow after_flow lp make VARIANT=wd wd
  job step_flow make handoff-base
  job handoff make handoff
  job released_layouts make check-released-layouts
  job abstracts make check-abstract
  job lp_equivalence make VARIANT=lp equivalence
) &
flows=$!

# Checks of the RTL, which need no flow, in two lanes beside the flows until the base's sign-off can start
echo "signoff: the RTL checks started at $(now)"
( job proofs make proofs ) &
proof_lane=$!
(
  job reset_base make reset-xcheck
  job reset_m1 make reset-xcheck REVISION_DEFINES=CROCODILE_DMX_M1
  job reset_lp make VARIANT=lp reset-xcheck
  job reset_wd make VARIANT=wd reset-xcheck
  job proofs_bad make proofs-bad
) &
rtl_lane=$!

# Clock insertion and skew at every corner and SLVT share of revision wd, as check-backend runs them; wd has no
# placement stage of its own, so its layout is checked from its views alone
wd_backend() {
  local final=build/crocodile_dmx/wd/final
  for corner in slow typical fast; do
    LAYOUT_DEF=${final}/final.def LAYOUT_SPEF=${final}/crocodile_dmx.${corner}.spef CORNER=${corner} \
      MACRO_VIEWS=build/crocodile_dmx/wd/views FLOW_VARIANT=wd openroad -no_init -no_splash -exit \
      scripts/check_clock.tcl 2>&1 | grep "^check_clock" | tee ${final}/check_clock_${corner}.txt
    grep -q "check_clock: PASS" ${final}/check_clock_${corner}.txt || return 1
  done
  python3 scripts/check_slvt.py ${final}/final.v
}

# Floorplan and scan plan check of revision wd's routed DEF, with wd's settings and its utilization judged against lp's
wd_plan() {
  make VARIANT=wd wd-check
}

# Checks of the layouts, one at a time beside two sign-offs once the flows have ended
layout_checks() {
  job backend_base after_flow base make check-backend
  job slvt_step python3 scripts/check_slvt.py build/crocodile_dmx/step/final/final.v
  job slvt_m1 python3 scripts/check_slvt.py build/crocodile_dmx/m1/final/final.v
  job backend_fast after_flow fast make VARIANT=fast check-backend
  job backend_compact after_flow compact make VARIANT=compact check-backend
  job backend_lp after_flow lp make VARIANT=lp check-backend
  job backend_wd after_flow wd wd_backend
  job plan_wd after_flow wd wd_plan
  job scan_base make scan-shift
  job scan_step make scan-shift SCAN_NETLIST=build/crocodile_dmx/step/final/final.v
  job scan_m1 make scan-shift SCAN_NETLIST=build/crocodile_dmx/m1/final/final.v \
    SCAN_CHAINS=build/crocodile_dmx/m1/scan_chains.txt SCAN_LINKED=build/crocodile_dmx/m1/linked_spares.txt
  job scan_fast make scan-shift SCAN_NETLIST=build/crocodile_dmx/fast/final/final.v \
    SCAN_CHAINS=build/crocodile_dmx/fast/cts/scan_chains.txt
  job scan_compact make scan-shift SCAN_NETLIST=build/crocodile_dmx/compact/final/final.v \
    SCAN_CHAINS=build/crocodile_dmx/compact/cts/scan_chains.txt
  job scan_lp make scan-shift SCAN_NETLIST=build/crocodile_dmx/lp/final/final.v \
    SCAN_CHAINS=build/crocodile_dmx/lp/cts/scan_chains.txt
  job scan_wd make scan-shift SCAN_NETLIST=build/crocodile_dmx/wd/final/final.v \
    SCAN_CHAINS=build/crocodile_dmx/wd/eco/scan_chains.txt
}
layouts=

# Start each sign-off when its flows have passed and at least its least jobs fit in the budget, and count the
# background steps as they end
declare -A running=()
declare -A jobs_of=()
declare -A counted=()
queue=("${configs[@]}")
flows_ended=0
rtl_ended=0
layouts_ended=0
signoffs_started=0
signoffs_ended=0
while :; do
  threads=0
  if alive ${flows}; then
    threads=$((threads + flow_threads))
  elif [ ${flows_ended} -eq 0 ]; then
    flows_ended=1
    echo "signoff: the flows and the hand-off ended at $(now)"
  fi
  rtl_running=0
  if alive ${proof_lane}; then
    threads=$((threads + proof_threads))
    rtl_running=1
  fi
  if alive ${rtl_lane}; then
    threads=$((threads + rtl_threads))
    rtl_running=1
  fi
  if [ ${rtl_running} -eq 0 ] && [ ${rtl_ended} -eq 0 ]; then
    rtl_ended=1
    echo "signoff: the RTL checks ended at $(now)"
  fi
  if alive "${layouts}"; then
    threads=$((threads + layout_threads))
  elif [ -n "${layouts}" ] && [ ${layouts_ended} -eq 0 ]; then
    layouts_ended=1
    echo "signoff: the checks of the layouts ended at $(now)"
  fi
  for config in "${!running[@]}"; do
    if alive ${running[${config}]}; then
      threads=$((threads + jobs_of[${config}] + signoff_extra))
    else
      unset "running[${config}]"
    fi
  done

  if [ ${flows_ended} -eq 1 ] && [ -z "${layouts}" ] && [ $((threads + layout_threads)) -le ${cores} ]; then
    echo "signoff: the checks of the layouts started at $(now)"
    layout_checks &
    layouts=$!
    threads=$((threads + layout_threads))
  fi

  waiting=()
  for config in "${queue[@]}"; do
    state=ready
    for flow in ${needs[${config}]}; do
      status=$(flow_status ${flow})
      if [ -z "${status}" ]; then
        [ "${state}" = ready ] && state=waiting
      elif [ "${status}" != 0 ]; then
        state="not run: the ${flow} flow did not pass"
      fi
    done
    jobs=$((cores - threads - signoff_extra))
    if [ ${jobs} -gt ${signoff_most_jobs} ]; then
      jobs=${signoff_most_jobs}
    fi
    if [ "${state}" = ready ] && [ ${#running[@]} -lt 2 ] && [ ${jobs} -ge ${signoff_least_jobs} ]; then
      if [ ${signoffs_started} -eq 0 ]; then
        signoffs_started=1
        echo "signoff: the sign-offs started at $(now)"
      fi
      run_signoff ${config} ${jobs} &
      running[${config}]=$!
      jobs_of[${config}]=${jobs}
      threads=$((threads + jobs + signoff_extra))
    elif [ "${state}" = ready ] || [ "${state}" = waiting ]; then
      waiting+=(${config})
    else
      echo "${state}" > build/signoff/${config}.log
      echo "signoff: sign-off of ${config} ${state}"
    fi
  done
  queue=("${waiting[@]}")
  if [ ${signoffs_started} -eq 1 ] && [ ${signoffs_ended} -eq 0 ] && [ ${#queue[@]} -eq 0 ] \
    && [ ${#running[@]} -eq 0 ]; then
    signoffs_ended=1
    echo "signoff: the sign-offs ended at $(now)"
  fi

  for tag in "${!names[@]}"; do
    if [ -f ${step_logs}/${tag}.status ] && [ -z "${counted[${tag}]:-}" ]; then
      ran ${tag}
      counted[${tag}]=1
    fi
  done

  if [ ${#queue[@]} -eq 0 ] && [ ${#running[@]} -eq 0 ] && [ ${flows_ended} -eq 1 ] && [ ${rtl_ended} -eq 1 ] \
    && [ ${layouts_ended} -eq 1 ]; then
    break
  fi
  sleep 10
done
wait

for tag in "${!names[@]}"; do
  if [ -z "${counted[${tag}]:-}" ]; then
    ran ${tag}
  fi
done

step "sign-off of the base revision" signoff_verdict build/signoff/crocodile_dmx
step "sign-off of the stepping" signoff_verdict build/signoff/crocodile_dmx_eco
step "sign-off of revision m1" signoff_verdict build/signoff/crocodile_dmx_m1
step "sign-off of the fast grade" signoff_verdict build/signoff/crocodile_dmx_fast
step "sign-off of the compact derivative" signoff_verdict build/signoff/crocodile_dmx_compact
step "sign-off of the low-power derivative" signoff_verdict build/signoff/crocodile_dmx_lp
step "sign-off of revision wd" signoff_verdict build/signoff/crocodile_dmx_wd
step "block share of the IR drop, base" python3 scripts/check_ir_share.py build/signoff/crocodile_dmx/report.json
step "block share of the IR drop, stepping" python3 scripts/check_ir_share.py build/signoff/crocodile_dmx_eco/report.json
step "block share of the IR drop, revision m1" python3 scripts/check_ir_share.py build/signoff/crocodile_dmx_m1/report.json
step "block share of the IR drop, fast grade" python3 scripts/check_ir_share.py build/signoff/crocodile_dmx_fast/report.json
step "block share of the IR drop, compact derivative" \
  python3 scripts/check_ir_share.py build/signoff/crocodile_dmx_compact/report.json
step "block share of the IR drop, low-power derivative" \
  python3 scripts/check_ir_share.py build/signoff/crocodile_dmx_lp/report.json
step "block share of the IR drop, revision wd" python3 scripts/check_ir_share.py build/signoff/crocodile_dmx_wd/report.json

if [ ${failed} -ne 0 ]; then
  printf 'signoff: failed: %s\n' "${failures[@]}"
fi
echo "signoff: total $(( $(date +%s) - begin )) s"
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
