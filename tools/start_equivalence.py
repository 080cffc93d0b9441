#!/usr/bin/env python3
# Equivalence job of a patched netlist against its start, with the change held off

import argparse
import re
import subprocess
from pathlib import Path

TOOLS = Path(__file__).resolve().parent


def strip_scan(source, target):
    subprocess.run(['tclsh', str(TOOLS / 'strip_scan_outputs.tcl'), str(source), str(target)], check=True)


def leave_out_port(text, port):
    """The port becomes a wire: its logic stays, and the checker no longer compares it"""
    end = text.index(');')
    head = re.sub(rf'\b{port},\s*', '', text[:end], count=1)
    head = re.sub(rf',\s*{port}\b', '', head, count=1)
    text, count = re.subn(rf'^( *)output\b(\s*(?:\[\d+:\d+\])?\s*{port};)', r'\1wire\2', head + text[end:], flags=re.M)
    if count != 1:
        raise SystemExit(f'start_equivalence: port {port} not found')
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help="the start's netlist")
    parser.add_argument('--patched', required=True, help='the patched netlist')
    parser.add_argument('--views', required=True)
    parser.add_argument('--findings', required=True, help="the reference's findings file, for the job's golden_x")
    parser.add_argument('--work', required=True)
    parser.add_argument('--hold-zero', action='append', default=[], metavar='PREFIX',
                        help='scan flops of the patch, named from this prefix, held at 0')
    parser.add_argument('--tie-low', action='append', default=[], metavar='INSTANCE',
                        help='a tie-high of the patch that reads low again, as in the start')
    parser.add_argument('--leave-out', action='append', default=[], metavar='PORT')
    args = parser.parse_args()

    work = Path(args.work)
    (work / 'in').mkdir(parents=True, exist_ok=True)
    golden, candidate = work / 'in' / 'golden.v', work / 'in' / 'candidate.v'
    strip_scan(args.start, golden)
    strip_scan(args.patched, candidate)
    text = candidate.read_text()

    # Each held flop stores 0, so its inverted output is a tie-high
    held = 0
    for prefix in args.hold_zero:
        pattern = re.compile(r'^ *SDFHx\d+_ASAP7_75t_\w+ (\\' + re.escape(prefix) + r'\S* ) *\(.*?\);\n', re.M | re.S)

        def hold(match):
            output = re.search(r'\.QN\(([^)]*)\)', match.group(0)).group(1)
            return f' TIEHIx1_ASAP7_75t_L {match.group(1)} (.H({output}));\n'
        text, count = pattern.subn(hold, text)
        if count == 0:
            raise SystemExit(f'start_equivalence: no scan flop named from {prefix}')
        held += count
    for instance in args.tie_low:
        pattern = re.compile(r'TIEHIx1_ASAP7_75t_L \\' + re.escape(instance) + r' +\(\.H\(([^)]*)\)\);')
        text, count = pattern.subn(lambda match: f'TIELOx1_ASAP7_75t_L \\{instance}  (.L({match.group(1)}));', text)
        if count != 1:
            raise SystemExit(f'start_equivalence: tie {instance} not found once')
    start_text = golden.read_text()
    for port in args.leave_out:
        text = leave_out_port(text, port)
        start_text = leave_out_port(start_text, port)
    candidate.write_text(text)
    golden.write_text(start_text)
    boxes = Path(args.findings).with_name('reference.v.boxes')
    (work / 'in' / 'reference.v.boxes').write_text(boxes.read_text())

    # The job: both netlists are gates, so there are no hints and no word cells
    job = work / 'job.yaml'
    subprocess.run(['tclsh', str(TOOLS / 'equivalence_job.tcl'), args.views, args.findings, str(job), 'gates_as_enables'],
                   check=True)
    lines = []
    for line in job.read_text().splitlines():
        if line.startswith(('hints:', 'coarse_cells:')):
            continue
        lines.append(line.replace("'in/reference.v'", "'in/golden.v'").replace("'in/netlist.v'", "'in/candidate.v'"))
    job.write_text('\n'.join(lines) + '\n')
    print(f'start_equivalence: {held} flops held at 0, {len(args.tie_low)} ties low again, '
          f'ports left out: {" ".join(args.leave_out) or "none"}')


if __name__ == '__main__':
    main()
