import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--out', default='build/reg_crossing')
parser.add_argument('--threads', type=int, default=4)
parser.add_argument('--bad', action='store_true', help='run the bad inputs, each of which must fail')
args = parser.parse_args()

PDK = os.environ.get('PDK_ROOT', '/opt/pdk')
LIBERTY = f'{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib'
KIT_MODELS = f'{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v'
PRIMITIVES = f'{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v'
RTL = ['rtl/core/irc_reset_sync.v', 'rtl/core/irc_reset_release.v', 'rtl/core/irc_reg_port.v',
       'rtl/core/irc_reg_bridge.v', 'rtl/ihp/irc_sync.v', 'rtl/ihp/irc_clock_gate.v', 'tb/irc_reg_crossing.v']
CELLS = 'tb/irc_reg_crossing_cells.v'
BENCH = 'tb/irc_reg_crossing_tb.v'

for path in [LIBERTY, KIT_MODELS, PRIMITIVES, CELLS, BENCH] + RTL:
    if not os.path.isfile(path):
        sys.exit(f'FAIL reg_crossing: {path} is missing')
for tool in ['yosys', 'iverilog', 'vvp']:
    if shutil.which(tool) is None:
        sys.exit(f'FAIL reg_crossing: {tool} is not installed')

# BAD INPUTS
# old_ack_reset: the acknowledge synchronizer cleared by the clk reset too,
# as before the mend. no_settle: the bridge starts a transfer as soon as its
# reset is released.
PATCHES = {
    'old_ack_reset': ('rtl/core/irc_reg_port.v', [
        ('  input             rst_n,        // synchronized reg_clk reset\n',
         '  input             rst_n,        // synchronized reg_clk reset\n  input             clk_rst_n,\n'),
        ('    .rst_n (rst_n),\n    .d     (acknowledge),', '    .rst_n (rst_n && clk_rst_n),\n    .d     (acknowledge),'),
    ]),
    'no_settle': ('rtl/core/irc_reg_bridge.v', [
        ("wire         settled = (settle == 3'd7);", "wire         settled = 1'b1;"),
    ]),
}
EXPECTED = {
    'old_ack_reset': re.compile(r'request \S+ reg_ack \S+ at|SEG_LEN reads 4660|SEG_COUNT reads 1,'),
    'no_settle': re.compile(r'SEG_LEN reads 4660, expected 256'),
}

OFFSETS = [-0.3, -0.12, -0.06, -0.01, 0.02, 1.0, 10.0, 25.0]
TRIALS = [('arrive', edge, offset) for edge in range(1, 15) for offset in OFFSETS] + \
         [('stale', edge, offset) for edge in range(1, 6) for offset in OFFSETS]


def run(command, log):
    with open(log, 'w') as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode


def build(variant):
    folder = os.path.join(args.out, variant)
    source = os.path.join(folder, 'rtl')
    os.makedirs(source, exist_ok=True)
    files = []
    for path in RTL:
        target = os.path.join(source, os.path.basename(path))
        text = open(path).read()
        if variant in PATCHES and PATCHES[variant][0] == path:
            for old, new in PATCHES[variant][1]:
                if text.count(old) != 1:
                    return None, f'bad input {variant} not made: {path} does not hold the text to change'
                text = text.replace(old, new)
        open(target, 'w').write(text)
        files.append(target)
    define = '-DOLD_ACK_RESET ' if variant == 'old_ack_reset' else ''
    netlist = os.path.join(folder, 'netlist.v')
    script = os.path.join(folder, 'synth.ys')
    open(script, 'w').write('\n'.join([
        f'read_liberty -lib {LIBERTY}',
        f'read_verilog -sv {define}' + ' '.join(files),
        'hierarchy -check -top irc_reg_crossing',
        'synth -flatten -top irc_reg_crossing',
        'splitnets',
        'rename -wire t:*DFF*',
        f'dfflibmap -liberty {LIBERTY}',
        f'abc -liberty {LIBERTY}',
        'hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO',
        'opt_clean',
        f'write_verilog -noattr -noexpr {netlist}',
    ]) + '\n')
    if run(['yosys', '-q', '-s', script], os.path.join(folder, 'synth.log')) != 0:
        return None, f'{variant}: synthesis failed, see {folder}/synth.log'
    models = os.path.join(folder, 'kit_cells.v')
    if run(['python3', 'scripts/sim_cells.py', KIT_MODELS, PRIMITIVES, CELLS, models, netlist],
           os.path.join(folder, 'cells.log')) != 0:
        return None, f'{variant}: cell models not made, see {folder}/cells.log'
    simulation = os.path.join(folder, 'sim.vvp')
    if run(['iverilog', '-g2012', '-s', 'irc_reg_crossing_tb', '-o', simulation, PRIMITIVES, models, CELLS,
            netlist, BENCH], os.path.join(folder, 'compile.log')) != 0:
        return None, f'{variant}: compile failed, see {folder}/compile.log'
    return simulation, None


def trial(simulation, index, case, edge, offset):
    result = subprocess.run(['vvp', '-n', simulation, f'+case={case}', f'+edge={edge}', f'+offset={offset}',
                             f'+seed={index + 1}'], capture_output=True, text=True, timeout=600)
    verdicts = []
    for line in result.stdout.splitlines():
        if line.startswith('PASS ') or line.startswith('FAIL '):
            verdicts.append(line)
        elif not re.search(r'\$finish called at', line) and line.strip():
            verdicts.append(f'FAIL {case} edge {edge} offset {offset:.3f}: unparsed line: {line}')
    if result.returncode != 0:
        verdicts.append(f'FAIL {case} edge {edge} offset {offset:.3f}: vvp exited with {result.returncode}')
    if not verdicts:
        verdicts.append(f'FAIL {case} edge {edge} offset {offset:.3f}: no verdict')
    if len(verdicts) > 1 and verdicts[0].startswith('PASS'):
        verdicts[0] = verdicts[0].replace('PASS', 'FAIL', 1)
    return ' | '.join(verdicts)


def judge(variant):
    simulation, problem = build(variant)
    if problem:
        return [f'FAIL {problem}']
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        jobs = [pool.submit(trial, simulation, index, *spec) for index, spec in enumerate(TRIALS)]
        return [job.result() for job in jobs]


os.makedirs(args.out, exist_ok=True)
if not args.bad:
    lines = judge('mended')
    for line in lines:
        print(line)
    failed = sum(not line.startswith('PASS') for line in lines)
    print(f'reg_crossing: {len(lines) - failed} of {len(lines)} trials passed')
    sys.exit(1 if failed else 0)

missed = 0
for variant in PATCHES:
    lines = judge(variant)
    failures = [line for line in lines if not line.startswith('PASS')]
    expected = [line for line in failures if EXPECTED[variant].search(line)]
    for line in failures:
        print(f'{variant}: {line}')
    if expected:
        print(f'reg_crossing bad input {variant}: caught, {len(failures)} of {len(lines)} trials failed, '
              f'{len(expected)} for the expected reason')
    else:
        missed += 1
        print(f'reg_crossing bad input {variant}: NOT caught ({len(failures)} of {len(lines)} trials failed)')
sys.exit(1 if missed else 0)
