#!/usr/bin/env python3
"""Four-state check that no control output of the RTL is unknown once the resets have acted."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SIGNALS = ("fab_in_ready", "fab_out_valid", "fab_out_last", "pcs_tx_valid", "ctl_stall", "ctl_credit_out",
           "apb_pready", "apb_pslverr")

# The RTL's wrappers place kit cells: the clock gate latches the enable while the clock is low, and the revision
# field's tie cells drive constants
CELL_MODELS = """\
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

module TIEHIx1_ASAP7_75t_L (H);
  output H;
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (L);
  output L;
  assign L = 1'b0;
endmodule
"""


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def read_file_list(path):
    if not path.is_file():
        raise CheckError(f"file list {path} is missing")
    files = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            files.append((REPO / line).resolve())
    if not files:
        raise CheckError(f"{path} names no file")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-list", default=str(REPO / "rtl/files.f"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--work", default=str(REPO / "build/scan/reset_xcheck"))
    parser.add_argument("--simulator", default=os.environ.get("XCHECK_SIM_RUN", ""),
                        help="command with {files} and {top} in place of the file list and the top module")
    parser.add_argument("--macro-models", default=str(REPO / "models/macros"))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--define", action="append", default=[], metavar="NAME",
                        help="revision define of the RTL, such as CROCODILE_DMX_M1")
    args = parser.parse_args()

    start = time.time()
    try:
        if not args.simulator:
            raise CheckError("no simulator command given (--simulator or XCHECK_SIM_RUN)")
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)

        # Collect the sources, with any replaced file swapped in
        files = read_file_list(Path(args.rtl_list))
        for item in args.replace:
            original, _, copy = item.partition("=")
            original = (REPO / original).resolve()
            copy = Path(copy).resolve()
            if original not in files:
                raise CheckError(f"{original} is not in {args.rtl_list}")
            if not copy.is_file():
                raise CheckError(f"replacement {copy} is missing")
            files[files.index(original)] = copy
            log(f"sources: {copy} in place of {original}")
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            raise CheckError(f"missing sources: {' '.join(missing)}")
        macros = sorted(Path(args.macro_models).glob("*.v"))
        if not macros:
            raise CheckError(f"no macro models in {args.macro_models}")
        (work / "cells.v").write_text(CELL_MODELS)
        file_list = work / "files.f"
        defines = [f"+define+{name}" for name in args.define]
        sources = [work / "cells.v", *macros, *files, REPO / "scripts/reset_xcheck_tb.sv"]
        file_list.write_text("\n".join(defines + [str(path) for path in sources]) + "\n")
        log(f"sources: {len(files)} RTL files, {len(macros)} macro models, defines: {' '.join(args.define) or 'none'}")

        # Simulate
        command = args.simulator.replace("{files}", str(file_list)).replace("{top}", "reset_xcheck_tb")
        log(f"simulator: {command}")
        with open(work / "simulation.log", "w") as output:
            try:
                result = subprocess.run(shlex.split(command), cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"the simulator did not finish within {args.timeout} s")
            except FileNotFoundError as error:
                raise CheckError(f"cannot start the simulator: {error}")
        text = (work / "simulation.log").read_text(errors="replace")
        log(f"simulator: exit {result.returncode} after {time.time() - start:.0f} s")
        for line in text.splitlines():
            if line.startswith("XCHECK phase") or line.startswith("XCHECK access"):
                log(line[len("XCHECK "):])
        if result.returncode != 0 or "XCHECK DONE" not in text:
            tail = "\n".join(text.splitlines()[-20:])
            raise CheckError(f"the simulation did not complete, see {work / 'simulation.log'}:\n{tail}")
    except CheckError as error:
        log(f"reset xcheck: error: {error}")
        log(f"0 passed, {len(SIGNALS) + 1} failed")
        return 2

    # Judge each output, then the harness's own checks
    results = dict((name, (int(unknown), int(checked))) for name, unknown, checked in
                   re.findall(r"^XCHECK RESULT (\w+) unknown (\d+) of (\d+)", text, re.M))
    passed = 0
    failed = 0
    for name in SIGNALS:
        if name not in results:
            failed += 1
            log(f"{name}: FAIL: no result from the harness")
            continue
        unknown, checked = results[name]
        firsts = re.findall(rf"^XCHECK unknown {name} at (.*)$", text, re.M)
        if checked == 0:
            failed += 1
            log(f"{name}: FAIL: never sampled")
        elif unknown:
            failed += 1
            log(f"{name}: FAIL: unknown in {unknown} of {checked} cycles, first at {firsts[0] if firsts else '?'}")
        else:
            passed += 1
            log(f"{name}: pass, known in all {checked} cycles")
    harness_errors = re.findall(r"^XCHECK ERROR (.*)$", text, re.M)
    if harness_errors:
        failed += 1
        for line in harness_errors:
            log(f"harness: FAIL: {line}")
    else:
        passed += 1
        log("harness: pass, accesses answered as specified")

    log(f"reset xcheck: {time.time() - start:.0f} s in all")
    log(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
