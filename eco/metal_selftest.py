#!/usr/bin/env python3
# Self-test of the m1 edit derivation

import csv
import glob
import os
import subprocess
import sys
import tempfile
from pathlib import Path

import metal_edits

HERE = Path(__file__).resolve().parent
LIBERTY = sorted(glob.glob(os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                        'platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*')))
passed = 0
failed = 0


def check(name, condition, detail=''):
    global passed, failed
    if condition:
        passed += 1
        print(f'metal_selftest: pass {name}')
    else:
        failed += 1
        print(f'metal_selftest: FAIL {name} {detail}')


# A counter of two bits cleared by reset or init_busy, a register that shares the counter's enable gate, the
# revision ties at 0x01 and one spare cluster
COUNTER_D1 = 'NOR2x1_ASAP7_75t_L u_d1 (.A(clear), .B(count_enable), .Y(d1));'
SPARES = '''  TIELOx1_ASAP7_75t_L spare_00_tie (.L(spare_00_tie_lo));
  NAND2x1_ASAP7_75t_L spare_00_nand2_1 (.A(spare_00_tie_lo), .B(spare_00_tie_lo));
  NOR2x1_ASAP7_75t_L spare_00_nor2_1 (.A(spare_00_tie_lo), .B(spare_00_tie_lo));
  AOI22x1_ASAP7_75t_L spare_00_aoi22_1 (.A1(spare_00_tie_lo), .A2(spare_00_tie_lo), .B1(spare_00_tie_lo), .B2(spare_00_tie_lo));
  XOR2x1_ASAP7_75t_L spare_00_xor2_1 (.A(spare_00_tie_lo), .B(spare_00_tie_lo));
  INVx2_ASAP7_75t_L spare_00_inv_1 (.A(spare_00_tie_lo));
  INVx2_ASAP7_75t_L spare_00_inv_2 (.A(spare_00_tie_lo));
  BUFx4_ASAP7_75t_L spare_00_buf_1 (.A(spare_00_tie_lo));
'''


def netlist(counter_d1=COUNTER_D1, spares=SPARES):
    ties = []
    for bit in range(8):
        high = f'rev{bit}' if bit == 0 else f'open_high{bit}'
        low = f'rev{bit}' if bit else f'open_low{bit}'
        ties.append(f'  TIEHIx1_ASAP7_75t_L \\u_config_regs.u_revision_ties.g_bit[{bit}].u_high  (.H({high}));')
        ties.append(f'  TIELOx1_ASAP7_75t_L \\u_config_regs.u_revision_ties.g_bit[{bit}].u_low  (.L({low}));')
        ties.append(f'  BUFx2_ASAP7_75t_L u_rev_out{bit} (.A(rev{bit}), .Y(revision_out[{bit}]));')
    return f'''module crocodile_dmx(core_clk, core_rst_n, frame_error, init_start, revision_out, link_error);
  input core_clk;
  input core_rst_n;
  input frame_error;
  input init_start;
  output [7:0] revision_out;
  output link_error;
  DFFHQNx1_ASAP7_75t_L \\u_core_reset_sync.stage_2  (.QN(reset), .CLK(core_clk), .D(core_rst_n));
  DFFHQNx1_ASAP7_75t_L \\u_config_regs.init_busy$_SDFFE_PP1P_  (.QN(busy_n), .CLK(core_clk), .D(init_start));
  INVx1_ASAP7_75t_L u_busy (.A(busy_n), .Y(busy));
  OR2x2_ASAP7_75t_L u_clear (.A(reset), .B(busy), .Y(clear));
  INVx1_ASAP7_75t_L u_clear_n (.A(clear), .Y(clear_n));
  AND2x2_ASAP7_75t_L u_enable (.A(clear_n), .B(frame_error), .Y(count_enable));
  XOR2x1_ASAP7_75t_L u_toggle (.A(count_enable), .B(count0), .Y(toggle0));
  AND2x2_ASAP7_75t_L u_d0 (.A(toggle0), .B(clear_n), .Y(d0));
  {counter_d1}
  DFFHQNx1_ASAP7_75t_L \\u_config_regs.error_count[0]$_SDFFE_PP0P_  (.QN(count0), .CLK(core_clk), .D(d0));
  DFFHQNx1_ASAP7_75t_L \\u_config_regs.error_count[1]$_SDFFE_PP0P_  (.QN(count1), .CLK(core_clk), .D(d1));
  DFFHQNx1_ASAP7_75t_L \\u_config_regs.link_error$_SDFF_PP0_  (.QN(link_error), .CLK(core_clk), .D(count_enable));
{chr(10).join(ties)}
{spares}endmodule
'''


def placement(text):
    """DEF components on a small grid, the spares beside the counter"""
    lines = ['VERSION 5.8 ;', 'DESIGN crocodile_dmx ;', 'UNITS DISTANCE MICRONS 1000 ;', 'COMPONENTS 0 ;']
    instances, _, _ = metal_edits.read_netlist(text)
    for index, (name, (master, _)) in enumerate(sorted(instances.items())):
        x, y = (20000 + 540 * index, 5000) if name.startswith('spare_') else (1080 * index, 10000)
        lines.append(f'    - {name.replace("[", chr(92) + "[").replace("]", chr(92) + "]")} {master} '
                     f'+ PLACED ( {x} {y} ) N ;')
    lines += ['END COMPONENTS', 'END DESIGN']
    return '\n'.join(lines) + '\n'


def run(folder, name, text):
    case = Path(folder) / name
    case.mkdir()
    (case / 'netlist.v').write_text(text)
    (case / 'layout.def').write_text(placement(case / 'netlist.v'))
    command = [sys.executable, str(HERE / 'metal_edits.py'), '--netlist', str(case / 'netlist.v'),
               '--def', str(case / 'layout.def'), '--liberty', *LIBERTY, '--rtl', str(HERE.parent / 'rtl/config_regs.sv'),
               '--edits', str(case / 'edits.tsv'), '--log', str(case / 'edits.log')]
    result = subprocess.run(command, capture_output=True, text=True)
    log = (case / 'edits.log').read_text() if (case / 'edits.log').exists() else ''
    edits = []
    if result.returncode == 0:
        with open(case / 'edits.tsv', newline='') as handle:
            edits = [tuple(row) for row in csv.reader(handle, delimiter='\t')][1:]
    return result.returncode, log, edits, case


def main():
    if not LIBERTY:
        print('metal_selftest: FAIL no ASAP7 Liberty under FLOW_HOME')
        return 1
    cells = metal_edits.read_liberty(LIBERTY)
    with tempfile.TemporaryDirectory() as folder:
        print('metal_selftest: a counter whose clear feeds a shared enable gate')
        status, log, edits, case = run(folder, 'good', netlist())
        check('the derivation succeeds', status == 0, log)
        moved = {(instance, pin): net for action, instance, pin, net, _ in edits if action == 'connect'}
        check('the complement of the clear moves to the new reset net', moved.get(('u_d0', 'B')) == 'm1_reset_n', moved)
        check('the clear itself moves to the buffered reset', moved.get(('u_d1', 'A')) == 'm1_reset', moved)
        check('the shared enable gate is copied into spares',
              any(instance.startswith('spare_00_') and net.startswith('m1_u_enable_copy')
                  for (instance, _), net in moved.items()), moved)
        check('the register that shares the gate keeps it',
              ('u_config_regs.link_error$_SDFF_PP0_', 'D') not in moved and ('u_enable', 'A') not in moved, moved)
        check('revision bit 0 moves to its tie-low and bit 1 to its tie-high',
              moved.get(('u_config_regs.u_revision_ties.g_bit[0].u_low', 'L')) == 'rev0'
              and moved.get(('u_config_regs.u_revision_ties.g_bit[1].u_high', 'H')) == 'rev1', moved)
        check('each spare is stated with its distance', 'um from the logic it joins' in log, log)

        # Exhaustive truth tables over the few sources of the small netlist
        instances, assigns, ports = metal_edits.read_netlist(case / 'netlist.v')
        before = metal_edits.Design(cells, instances, assigns, ports)
        after = metal_edits.Design(cells, metal_edits.apply_edits(instances, edits), assigns, ports)
        variables = ['reset', 'busy_n', 'frame_error', 'count0', 'count1']

        for register, pin in (('u_config_regs.error_count[0]$_SDFFE_PP0P_', 'D'),
                              ('u_config_regs.error_count[1]$_SDFFE_PP0P_', 'D')):
            new = after.truth(after.pins(register)[pin], variables)
            old = before.truth(before.pins(register)[pin], variables)
            expected = 0
            # busy_n is variable 1, and init_busy is idle with busy_n high
            for row in range(32):
                if old >> (row | 2) & 1:
                    expected |= 1 << row
            check(f'{register} takes the old next state with init_busy idle', new == expected,
                  f'{new:#x} against {expected:#x}')
        check('the shared register keeps its function',
              after.truth(after.pins('u_config_regs.link_error$_SDFF_PP0_')['D'], variables)
              == before.truth(before.pins('u_config_regs.link_error$_SDFF_PP0_')['D'], variables))
        revision = sum((after.truth(f'rev{bit}', variables) & 1) << bit for bit in range(8))
        check('the revision reads 0x02', revision == 0x02, f'{revision:#04x}')

        print('metal_selftest: the check of the script on a wrong edit list')
        wrong = [edit for edit in edits if edit[1] != 'u_d1']
        try:
            metal_edits.check_edits(before, metal_edits.Design(cells, metal_edits.apply_edits(instances, wrong),
                                                               assigns, ports),
                                    wrong, ['u_config_regs.error_count[0]$_SDFFE_PP0P_',
                                            'u_config_regs.error_count[1]$_SDFFE_PP0P_'],
                                    'busy_n', 1, {'rev0': 0, 'rev1': 1}, [])
            check('an edit list that leaves one clear pin is refused', False)
        except metal_edits.EditError as error:
            check('an edit list that leaves one clear pin is refused', 'error_count[1]' in str(error), error)

        print('metal_selftest: bad inputs')
        status, log, _, _ = run(folder, 'busy_direct', netlist(
            counter_d1='NOR2x1_ASAP7_75t_L u_d1 (.A(busy), .B(count_enable), .Y(d1));'))
        check('init_busy that reaches a cone gate outside the clear term fails the derivation',
              status == 1 and 'not through the clear term' in log, log.splitlines()[-1:])
        status, log, _, _ = run(folder, 'no_spares', netlist(spares=''))
        check('a layout without free spares fails the derivation', status == 1 and 'free spare' in log,
              log.splitlines()[-1:])

    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
