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


def run(folder, name, text, extra=()):
    case = Path(folder) / name
    case.mkdir()
    (case / 'netlist.v').write_text(text)
    (case / 'layout.def').write_text(placement(case / 'netlist.v'))
    command = [sys.executable, str(HERE / 'metal_edits.py'), '--netlist', str(case / 'netlist.v'),
               '--def', str(case / 'layout.def'), '--liberty', *LIBERTY, '--rtl', str(HERE.parent / 'rtl/config_regs.sv'),
               '--edits', str(case / 'edits.tsv'), '--log', str(case / 'edits.log'), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    log = (case / 'edits.log').read_text() if (case / 'edits.log').exists() else ''
    edits = []
    if result.returncode == 0:
        with open(case / 'edits.tsv', newline='') as handle:
            edits = [tuple(row) for row in csv.reader(handle, delimiter='\t')][1:]
    return result.returncode, log, edits, case


# Three chain flops on one clock leaf, a hold buffer on the link from u_b to u_c, an APB chain of one flop, and a
# spare cluster with one flop on that leaf and one on another
SCAN_CHAINS = 'chain 0 3 u_a u_b u_c\nchain 1 1 {u_apb.data\\[0\\]$_DFF_P_}\n'


def scan_netlist(spare_1='.SE(spare_00_low), .SI(spare_00_low)'):
    return f"""module crocodile_dmx(core_clk, apb_pclk, scan_en, scan_in, scan_out);
  input core_clk;
  input apb_pclk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  BUFx4_ASAP7_75t_L clock_leaf_0 (.A(core_clk), .Y(clk_leaf_0));
  BUFx4_ASAP7_75t_L clock_leaf_1 (.A(core_clk), .Y(clk_leaf_1));
  BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en), .Y(scan_en_leaf));
  HB1xp67_ASAP7_75t_L scan_in_0__buffer (.A(scan_in[0]), .Y(scan_in_0__chain));
  SDFHx1_ASAP7_75t_L u_a (.CLK(clk_leaf_0), .D(d_a), .SE(scan_en_leaf), .SI(scan_in_0__chain), .QN(q_a));
  SDFHx1_ASAP7_75t_L u_b (.CLK(clk_leaf_0), .D(q_a), .SE(scan_en_leaf), .SI(q_a), .QN(q_b));
  HB1xp67_ASAP7_75t_L hold_1 (.A(q_b), .Y(hold_b));
  SDFHx1_ASAP7_75t_L u_c (.CLK(clk_leaf_0), .D(q_b), .SE(scan_en_leaf), .SI(hold_b), .QN(q_c));
  INVx1_ASAP7_75t_L u_d (.A(q_c), .Y(d_a));
  BUFx2_ASAP7_75t_L scan_out_0__buffer (.A(q_c), .Y(scan_out_0__port));
  assign scan_out[0] = scan_out_0__port;
  HB1xp67_ASAP7_75t_L scan_in_1__buffer (.A(scan_in[1]), .Y(scan_in_1__chain));
  SDFHx1_ASAP7_75t_L \\u_apb.data[0]$_DFF_P_  (.CLK(apb_pclk), .D(q_apb), .SE(scan_en_leaf), .SI(scan_in_1__chain), .QN(q_apb));
  INVx2_ASAP7_75t_L rebuffer_1 (.A(q_apb), .Y(q_apb_n));
  INVx2_ASAP7_75t_L rebuffer_2 (.A(q_apb_n), .Y(q_apb_p));
  BUFx2_ASAP7_75t_L scan_out_1__buffer (.A(q_apb_p), .Y(scan_out_1__port));
  assign scan_out[1] = scan_out_1__port;
  TIELOx1_ASAP7_75t_L spare_00_tie (.L(spare_00_low));
  SDFHx1_ASAP7_75t_L spare_00_flop_1 (.CLK(clk_leaf_0), .D(spare_00_low), {spare_1});
  SDFHx1_ASAP7_75t_L spare_00_flop_2 (.CLK(clk_leaf_1), .D(spare_00_low), .SE(spare_00_low), .SI(spare_00_low));
  INVx2_ASAP7_75t_L spare_00_inv_1 (.A(spare_00_low));
endmodule
"""


def scan_places(instances, spare_at):
    """Chain flops 10 um apart on one row, and the spare cluster below them"""
    spots = {'u_a': (0.0, 10.0), 'u_b': (10.0, 10.0), 'u_c': (20.0, 10.0)}
    places = {}
    for index, (name, (master, _)) in enumerate(sorted(instances.items())):
        x, y = spare_at if name.startswith('spare_') else spots.get(name, (40.0 + index, 20.0))
        places[name] = (master, x, y)
    return places


def link(folder, name, cells, spare_at=(12.0, 5.0), netlist_text=None, chains_text=SCAN_CHAINS, flop='spare_00_flop_1',
         wiring=None, change=()):
    """Use a spare flop as a change would (D from q_a, QN read by a spare inverter, and any further moves), then
    link it"""
    case = Path(folder) / name
    case.mkdir()
    (case / 'netlist.v').write_text(netlist_text or scan_netlist())
    (case / 'chains.txt').write_text(chains_text)
    instances, assigns, ports = metal_edits.read_netlist(case / 'netlist.v')
    design = metal_edits.Design(cells, instances, assigns, ports)
    log = []
    planner = metal_edits.Planner(design, scan_places(instances, spare_at), log)
    planner.move(flop, 'D', 'q_a', 'change')
    planner.move(flop, 'QN', 'm1_flag', 'change')
    planner.move('spare_00_inv_1', 'A', 'm1_flag', 'change')
    for instance, pin, net in change:
        planner.move(instance, pin, net, 'change')
    change = len(planner.edits)
    text, chains = metal_edits.read_chains(case / 'chains.txt')
    layers = wiring or {}
    linked = metal_edits.link_used_flops(planner, cells, instances, assigns, ports, chains, 'spare_*',
                                         lambda nets: {net: layers.get(net, {'M2', 'V2', 'M3'}) for net in nets},
                                         ['M1', 'V1', 'M2', 'V2', 'M3', 'V3', 'M4'])
    after = metal_edits.Design(cells, metal_edits.apply_edits(instances, planner.edits), assigns, ports)
    metal_edits.write_chains(case / 'chains_out.txt', text, chains)
    return {'planner': planner, 'linked': linked, 'edits': planner.edits[change:], 'chains': chains,
            'before': design, 'after': after, 'instances': instances, 'assigns': assigns, 'ports': ports,
            'log': log, 'written': (case / 'chains_out.txt').read_text()}


def shift(design, chain, bits):
    """Values at scan_out of a chain, one a cycle before each edge, while the bits shift in with scan_en high"""
    state = {name: 0 for name in design.instances if metal_edits.inverting_scan_flop(design, name)}

    def value(net, bit):
        if net == f'scan_in[{chain}]':
            return bit
        if design.ports.get(net) == 'input':
            return 0
        constant = design.constant(net)
        if constant is not None:
            return constant
        name = design.driver[net][0]
        if name in state:
            return 1 - state[name]
        stage = metal_edits.stage_inversion(design, name)
        if stage is None:
            raise AssertionError(f'{name} on a scan path')
        source = name[1:] if name.startswith('=') else list(design.inputs(name).values())[0]
        return value(source, bit) ^ stage

    outputs = []
    for bit in bits:
        outputs.append(value(f'scan_out[{chain}]', bit))
        state = {name: value(design.pins(name)['SI'], bit) for name in state}
    return outputs


def shifts_as_described(design, chain, length):
    """A bit shifted in leaves after length edges, inverted when the length is odd"""
    bits = [(0, 0, 1, 1)[index % 4] for index in range(length + 8)] + [0, 0, 0, 0, 1] + [0] * (length + 3)
    outputs = shift(design, chain, bits + [0] * length)
    return all(outputs[index + length] == bit ^ length % 2 for index, bit in enumerate(bits))


def refused(action, text):
    try:
        action()
    except metal_edits.EditError as error:
        return text in str(error), str(error)
    return False, 'no error'


def scan_tests(folder, cells):
    print('metal_selftest: a spare flop used by a change joins the chain of its clock leaf')
    result = link(folder, 'link', cells)
    check('the used spare flop is linked', result['linked'] == ['spare_00_flop_1'], result['linked'])
    reason = 'spare_00_flop_1 joins scan chain 0 after u_b'
    expected = [('disconnect', 'spare_00_flop_1', 'SI', 'spare_00_low', reason),
                ('connect', 'spare_00_flop_1', 'SI', 'hold_b', reason),
                ('disconnect', 'spare_00_flop_1', 'SE', 'spare_00_low', reason),
                ('connect', 'spare_00_flop_1', 'SE', 'scan_en_leaf', reason),
                ('disconnect', 'u_c', 'SI', 'hold_b', reason),
                ('connect', 'u_c', 'SI', 'm1_flag', reason)]
    check('the link follows u_b, the nearest chain flop of the leaf, cut at u_c behind the hold buffer',
          result['edits'] == expected, result['edits'])
    check('the chain description lists the spare after u_b',
          result['written'] == 'chain 0 4 u_a u_b spare_00_flop_1 u_c\nchain 1 1 {u_apb.data\\[0\\]$_DFF_P_}\n',
          repr(result['written']))
    check('the chain of four flops is logged as non-inverting', any('chain 0 has 4 flops, non-inverting' in line
                                                                    for line in result['log']), result['log'])
    check('the edited netlist shifts chain 0 as its four flops describe',
          shifts_as_described(result['after'], 0, 4) and not shifts_as_described(result['after'], 0, 3))
    check('the input netlist shifts chain 0 as its three flops describe', shifts_as_described(result['before'], 0, 3))
    check('the APB chain through an inverter pair shifts as described', shifts_as_described(result['after'], 1, 1))
    try:
        metal_edits.check_scan_chains(result['after'], result['chains'], result['log'])
        check('the script\'s own chain check passes the link', True)
    except metal_edits.EditError as error:
        check('the script\'s own chain check passes the link', False, error)

    print('metal_selftest: the script\'s chain check on a wrong description and a wrong edit list')
    wrong = [dict(chain) for chain in result['chains']]
    wrong[0] = dict(wrong[0], names=['u_a', 'spare_00_flop_1', 'u_b', 'u_c'])
    check('a description with the spare in the wrong place is refused',
          *refused(lambda: metal_edits.check_scan_chains(result['after'], wrong, []), 'is not reached'))
    short = [edit for edit in result['planner'].edits if edit[1] != 'u_c']
    unmoved = metal_edits.Design(cells, metal_edits.apply_edits(result['instances'], short), result['assigns'],
                                 result['ports'])
    check('an edit list that leaves u_c on the old link is refused',
          *refused(lambda: metal_edits.check_scan_chains(unmoved, result['chains'], []), 'is not reached'))
    no_enable = [edit for edit in result['planner'].edits if edit[2] != 'SE']
    tied = metal_edits.Design(cells, metal_edits.apply_edits(result['instances'], no_enable), result['assigns'],
                              result['ports'])
    check('an edit list that leaves the spare\'s SE tied is refused',
          *refused(lambda: metal_edits.check_scan_chains(tied, result['chains'], []), 'SE tied'))

    print('metal_selftest: a spare next to the last flop of the chain')
    result = link(folder, 'link_end', cells, spare_at=(22.0, 5.0))
    check('the scan_out buffer moves to the spare', ('connect', 'scan_out_0__buffer', 'A', 'm1_flag',
                                                      'spare_00_flop_1 joins scan chain 0 after u_c') in result['edits'],
          result['edits'])
    check('the edited netlist shifts chain 0 with the spare last',
          result['written'].startswith('chain 0 4 u_a u_b u_c spare_00_flop_1\n')
          and shifts_as_described(result['after'], 0, 4), repr(result['written']))
    planner = result['planner']
    sinks = planner.scan_sinks
    check('the functional check leaves out the scan output that the spare now feeds',
          sinks == {('port', 'scan_out[0]')}
          and refused(lambda: metal_edits.check_edits(result['before'], result['after'], planner.edits, [], 'q_a', 1,
                                                      {}, [], width=64, skip=sinks), '')[1] == 'no error'
          and refused(lambda: metal_edits.check_edits(result['before'], result['after'], planner.edits, [], 'q_a', 1,
                                                      {}, [], width=64), 'scan_out[0]')[0], sinks)

    print('metal_selftest: the wiring of the nets that gain a pin')
    result = link(folder, 'link_high', cells, wiring={'hold_b': {'M4', 'V4', 'M5'}})
    check('a chain flop whose link has wiring on M5 is passed over for the next nearest',
          ('connect', 'spare_00_flop_1', 'SI', 'q_c', 'spare_00_flop_1 joins scan chain 0 after u_c') in result['edits']
          and shifts_as_described(result['after'], 0, 4), result['edits'])
    check('a leaf whose every link net has wiring on M5 is refused',
          *refused(lambda: link(folder, 'link_all_high', cells,
                                wiring={'hold_b': {'M5'}, 'q_a': {'M5'}, 'q_c': {'V4'}}), 'wiring outside'))
    case = Path(folder) / 'wiring'
    case.mkdir()
    (case / 'tech.lef').write_text('VIA VIA34 Default\n  LAYER M3 ;\n  LAYER M4 ;\n  LAYER V3 ;\nEND VIA34\n'
                                   'VIA VIA45 Default\n  LAYER M4 ;\n  LAYER M5 ;\n  LAYER V4 ;\nEND VIA45\n')
    nets = ('NETS 3 ;\n'
            '    - low ( a A ) ( b Y ) + USE SIGNAL\n      + ROUTED M3 ( 0 0 ) ( * 90 )\n      NEW M3 ( 0 90 ) VIA34 ;\n'
            '    - high ( c A ) ( d Y ) + USE SIGNAL\n      + ROUTED M4 ( 0 0 ) VIA45\n      NEW M2 ( 0 0 ) RECT ( -9 -9 9 9 ) ;\n'
            '    - odd ( e A ) ( f Y ) + USE SIGNAL\n      + ROUTED M3 ( 0 0 ) VIA9X ;\nEND NETS\n')
    (case / 'layout.def').write_text('VIAS 1 ;\n    - via1_2_9_1 + VIARULE M2_M1 + LAYERS M1 V1 M2 ;\nEND VIAS\n' + nets)
    found = metal_edits.read_wiring_layers(case / 'layout.def', case / 'tech.lef', ['low', 'high'])
    check('the wiring reader gives each via its cut and both metals',
          found == {'low': {'M3', 'V3', 'M4'}, 'high': {'M4', 'V4', 'M5', 'M2'}}, found)
    check('the wiring reader refuses a via that nothing defines',
          *refused(lambda: metal_edits.read_wiring_layers(case / 'layout.def', case / 'tech.lef', ['odd']), 'VIA9X'))

    print('metal_selftest: spare flops that must not be linked')
    check('a spare flop on a leaf without chain flops is refused',
          *refused(lambda: link(folder, 'other_leaf', cells, flop='spare_00_flop_2'), 'no chain flop is on the clock leaf'))
    check('a spare flop already in a chain is refused',
          *refused(lambda: link(folder, 'listed', cells,
                                chains_text='chain 0 4 u_a u_b spare_00_flop_1 u_c\nchain 1 1 {u_apb.data\\[0\\]$_DFF_P_}\n'),
                   'already used'))
    check('a spare flop whose SI is already on a chain net is refused',
          *refused(lambda: link(folder, 'used', cells, netlist_text=scan_netlist('.SE(spare_00_low), .SI(q_b)')),
                   'already used'))
    check('a spare flop whose SI the change has taken is refused',
          *refused(lambda: link(folder, 'taken', cells, change=[('spare_00_flop_1', 'SI', 'q_b')]), 'already used'))
    check('a spare flop whose SE is not tied is refused',
          *refused(lambda: link(folder, 'enabled', cells,
                                netlist_text=scan_netlist('.SE(scan_en_leaf), .SI(spare_00_low)')), 'not on a tie'))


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

        print('metal_selftest: the chains of a change that uses no spare flop')
        chains = Path(folder) / 'chains.txt'
        chains.write_text('chain 0 2 {u_config_regs.error_count\\[0\\]$_SDFFE_PP0P_} '
                          '{u_config_regs.error_count\\[1\\]$_SDFFE_PP0P_}\n')
        status, log, chained, case = run(folder, 'good_chains', netlist(),
                                         ['--chains', str(chains), '--chains-out', str(Path(folder) / 'chains_out.txt')])
        check('the edit list is the same with the chains given', status == 0 and chained == edits, log)
        check('the chains are written unchanged', (Path(folder) / 'chains_out.txt').read_bytes() == chains.read_bytes())

        scan_tests(folder, cells)

    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
