#!/usr/bin/env python3
"""Scan shift simulation of a Crocodile-DMX netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CHAINS = 32
APB_CHAIN = 31
VT_SUFFIXES = ("L", "R", "SL")
KIT_SUFFIX = "_ASAP7_75t_R"
FLOP_DELAY_NS = 0.02
SPARE_PREFIX = "spare_"
EMPTY_CELLS = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


# Chain file: one line "chain N LENGTH {instance} ..." per chain
def read_chains(path):
    if not path.is_file():
        raise CheckError(f"chain file {path} is missing")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) (\d+) (.*)", line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: cannot parse the line")
        chain, length = int(match.group(1)), int(match.group(2))
        names = [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", match.group(3))]
        names = [name.replace("\\", "") for name in names]
        if len(names) != length:
            raise CheckError(f"{path}:{number}: chain {chain} states {length} flops and lists {len(names)}")
        if chain in chains:
            raise CheckError(f"{path}:{number}: chain {chain} is listed twice")
        chains[chain] = names
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    return chains


# Instances of the netlist by name, with their cell
def read_instances(path):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    instances = {}
    for cell, name in pattern.findall(path.read_text()):
        if cell in keywords:
            continue
        instances[name.lstrip("\\")] = cell
    if not instances:
        raise CheckError(f"{path}: no cell instances found")
    return instances


# Split a Verilog file into its modules and primitives
def verilog_units(text):
    pattern = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.M | re.S)
    return [(match.group(1), match.group(2), match.group(0)) for match in pattern.finditer(text)]


# Make a zero-delay copy of a kit model: no timing checks, and the delayed nets of those checks tied to
# their pins. Registers get a short clock-to-output delay, so that data leaving a register never races a
# clock that passes zero-delay tree buffers.
def adapt_model(text, name):
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)

    ports = set(re.findall(r"\w+", re.search(r"\(([^)]*)\)", text).group(1)))

    def tie(match):
        nets = [net for net in re.findall(r"delayed_(\w+)", match.group(0)) if net in ports]
        return match.group(0) + "".join(f"\n\tassign delayed_{net} = {net};" for net in nets)

    text = re.sub(r"^\s*wire\s+delayed_[^;]*;", tie, text, flags=re.M)
    if re.match(r"(SDF|DFF)", name):
        text = re.sub(r"^(\s*)buf\s*\((QN?),", rf"\1buf #({FLOP_DELAY_NS}) (\2,", text, flags=re.M)
    return text


def write_cell_models(cells, kit_dir, macro_dir, out_path):
    kit_modules = {}
    primitives = {}
    for path in sorted(kit_dir.glob("asap7sc7p5t_*.v")):
        for kind, name, text in verilog_units(path.read_text()):
            if kind == "primitive":
                primitives.setdefault(name, text)
            else:
                kit_modules.setdefault(name, text)
    if not kit_modules:
        raise CheckError(f"no cell models found in {kit_dir}")
    macro_models = {path.stem: path for path in macro_dir.glob("*.v")}

    parts = ["`timescale 1ns/10ps\n"]
    parts += [text + "\n" for text in primitives.values()]
    macro_files = []
    missing = []
    for cell in sorted(cells):
        if cell in macro_models:
            macro_files.append(macro_models[cell])
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", cell)
        if not match:
            missing.append(cell)
            continue
        base, vt = match.groups()
        if base in EMPTY_CELLS:
            parts.append(f"module {cell};\nendmodule\n")
            continue
        text = kit_modules.get(base + KIT_SUFFIX)
        if text is None:
            missing.append(cell)
            continue
        text = re.sub(rf"\b{base}{KIT_SUFFIX}\b", cell, text, count=1)
        parts.append(adapt_model(text, base) + "\n")
    if missing:
        raise CheckError(f"no simulation model for cells: {' '.join(missing)}")
    out_path.write_text("".join(parts))
    return macro_files


# Stimulus of one chain: 0011 repeated through the whole chain and beyond, a gap of zeros, then a walking one
def chain_stimulus(length):
    flush = [(0, 0, 1, 1)[index % 4] for index in range(length + 8)]
    walk = [0] * 4 + [1] + [0] * (length + 3)
    return flush + walk


def write_stimulus(chains, work):
    streams = {chain: chain_stimulus(len(names)) for chain, names in chains.items()}
    core_cycles = max(len(streams[chain]) + len(chains[chain]) for chain in chains if chain != APB_CHAIN)
    with open(work / "stimulus_core.txt", "w") as handle:
        for cycle in range(core_cycles):
            bits = "".join(
                str(streams[chain][cycle]) if cycle < len(streams[chain]) else "0"
                for chain in reversed(range(APB_CHAIN))
            )
            handle.write(bits + "\n")
    apb_cycles = len(streams[APB_CHAIN]) + len(chains[APB_CHAIN])
    with open(work / "stimulus_apb.txt", "w") as handle:
        for cycle in range(apb_cycles):
            stream = streams[APB_CHAIN]
            handle.write((str(stream[cycle]) if cycle < len(stream) else "0") + "\n")
    return streams


def run_simulator(template, file_list, work, timeout):
    command = template.replace("{files}", str(file_list)).replace("{top}", "scan_shift_tb")
    log(f"simulator: {command}")
    start = time.time()
    with open(work / "simulation.log", "w") as output:
        try:
            result = subprocess.run(shlex.split(command), cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulator did not finish within {timeout} s")
        except FileNotFoundError as error:
            raise CheckError(f"cannot start the simulator: {error}")
    log(f"simulator: exit {result.returncode} after {time.time() - start:.0f} s")
    text = (work / "simulation.log").read_text(errors="replace")
    if result.returncode != 0 or "HARNESS DONE" not in text or "HARNESS ERROR" in text:
        tail = "\n".join(text.splitlines()[-20:])
        raise CheckError(f"the simulation did not complete, see {work / 'simulation.log'}:\n{tail}")
    return text


def read_outputs(text):
    core = {}
    apb = {}
    for kind, cycle, bits in re.findall(r"^(CORE|APB) (\d+) ([01xXzZ]+)\s*$", text, re.M):
        if kind == "CORE":
            core[int(cycle)] = bits.lower()[::-1]
        else:
            apb[int(cycle)] = bits.lower()
    return core, apb


# Expected: the bit shifted in at cycle k leaves after the edge of cycle k + length - 1, inverted once a stage
def check_chain(chain, length, stream, outputs):
    inverted = length % 2
    mismatches = []
    for index, value in enumerate(stream):
        cycle = index + length - 1
        if cycle not in outputs:
            return f"no output recorded for cycle {cycle}"
        seen = outputs[cycle][chain if chain != APB_CHAIN else 0]
        expected = str(value ^ inverted)
        if seen != expected:
            mismatches.append((index, expected, seen))
    if not mismatches:
        return None
    index, expected, seen = mismatches[0]
    return f"{len(mismatches)} of {len(stream)} bits wrong, first at bit {index}: expected {expected}, seen {seen}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=str(REPO / "build/crocodile_dmx/final/final.v"))
    parser.add_argument("--chains", default=str(REPO / "build/crocodile_dmx/place/scan_chains.txt"))
    parser.add_argument("--work", default=str(REPO / "build/scan/shift"))
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIM_RUN", ""),
                        help="command with {files} and {top} in place of the file list and the top module")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-models", default=str(REPO / "models/macros"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--linked-spares", help="spare flops that a metal change linked into a chain, one a line")
    args = parser.parse_args()

    start = time.time()
    try:
        if not args.simulator:
            raise CheckError("no simulator command given (--simulator or SCAN_SIM_RUN)")
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            raise CheckError(f"netlist {netlist} is missing")
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)

        # Read the chains and the netlist
        chains = read_chains(Path(args.chains))
        log(f"chains: {len(chains)} from {args.chains}, {sum(len(names) for names in chains.values())} flops")
        instances = read_instances(netlist)
        log(f"netlist: {netlist}, {len(instances)} instances")

        # Compare chain membership with the scan flops of the netlist
        listed = {name for names in chains.values() for name in names}
        # Spare flops have their scan inputs tied and join a chain only when a metal change uses them
        spares = {name for name, cell in instances.items() if cell.startswith("SDF") and name.startswith(SPARE_PREFIX)}
        scan_flops = {name for name, cell in instances.items() if cell.startswith("SDF")} - spares
        log(f"netlist: {len(scan_flops)} scan flops, {len(spares)} spare flops outside the chains")
        linked = set()
        if args.linked_spares:
            if not Path(args.linked_spares).is_file():
                raise CheckError(f"list of linked spare flops {args.linked_spares} is missing")
            linked = set(Path(args.linked_spares).read_text().split())
            log(f"spares: {len(linked)} linked into a chain by a metal change, from {args.linked_spares}")
        listed_spares = sorted((listed & spares) - linked)
        missing_links = sorted(linked - (listed & spares))
        unknown = {chain: [name for name in names if not instances.get(name, "").startswith("SDF")]
                   for chain, names in chains.items()}
        unchained = sorted(scan_flops - listed)
        if unchained:
            log(f"membership: {len(unchained)} scan flops of the netlist are in no chain, first {unchained[0]}")

        # Build the simulation inputs
        macro_files = write_cell_models(set(instances.values()), Path(args.cell_models),
                                        Path(args.macro_models), work / "cells.v")
        streams = write_stimulus(chains, work)
        file_list = work / "files.f"
        file_list.write_text("\n".join(
            [str(work / "cells.v")] + [str(path.resolve()) for path in macro_files]
            + [str(netlist), str(REPO / "scripts/scan_shift_tb.sv")]) + "\n")

        # Shift and compare each chain
        text = run_simulator(args.simulator, file_list, work, args.timeout)
        core, apb = read_outputs(text)
        passed = 0
        failed = 0
        for chain in sorted(chains):
            length = len(chains[chain])
            problems = []
            if unknown[chain]:
                problems.append(f"{len(unknown[chain])} listed flops are not scan flops of the netlist, "
                                f"first {unknown[chain][0]}")
            outputs = apb if chain == APB_CHAIN else core
            result = check_chain(chain, length, streams[chain], outputs)
            if result:
                problems.append(result)
            parity = "inverting" if length % 2 else "non-inverting"
            if problems:
                failed += 1
                log(f"chain {chain}: {length} flops, {parity}: FAIL: {'; '.join(problems)}")
            else:
                passed += 1
                log(f"chain {chain}: {length} flops, {parity}: pass ({len(streams[chain])} bits)")
        if unchained:
            failed += 1
            log(f"membership: FAIL: {len(unchained)} scan flops in no chain")
        if listed_spares:
            failed += 1
            log(f"membership: FAIL: {len(listed_spares)} spare flops in a chain, first {listed_spares[0]}")
        if missing_links:
            failed += 1
            log(f"membership: FAIL: {len(missing_links)} linked spare flops in no chain, first {missing_links[0]}")
    except CheckError as error:
        log(f"scan shift: error: {error}")
        log(f"0 passed, {CHAINS} failed")
        return 2

    log(f"scan shift: {time.time() - start:.0f} s in all")
    log(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
