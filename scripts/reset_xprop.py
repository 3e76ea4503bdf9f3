#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, 'tests', 'reset_xprop')
KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
CELLS = [os.path.join(KIT, 'sg13g2_stdcell', 'verilog', name) for name in ('sg13g2_stdcell.v', 'sg13g2_udp.v')]
MEMORIES = [os.path.join(KIT, 'sg13g2_sram', 'verilog', name) for name in (
    'RM_IHPSG13_1P_512x64_c2_bm_bist.v', 'RM_IHPSG13_1P_core_behavioral_bm_bist.v',
    'RM_IHPSG13_2P_1024x32_c2_bm_bist.v', 'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v')]

TOP_SIGNALS = ['det_valid', 'reg_ack', 'reg_rdata', 'reg_rdata_acknowledged', 'scan_out']
BAND_SIGNALS = ['out_valid', 'ref_valid', 'cfg_ack', 'cfg_rdata_acknowledged', 'scan_out']
RUNS = ('top_rtl', 'band_rtl', 'band_gate', 'top_gate')

# The kit's cell models carry specify blocks that Icarus only reports on.
# Delays are not simulated, so these lines are expected.
KNOWN_COMPILE = re.compile(r'sg13g2_stdcell\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$')

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', default=os.path.join(ROOT, 'build', 'irc_band', '1_synth.v'))
parser.add_argument('--top-netlist', default=os.path.join(ROOT, 'build', 'irc_top', '1_synth.v'),
                    help='the top, whose partitions are filled in from --netlist')
parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'checks', 'reset_xprop'))
parser.add_argument('--design', default='design.json', help="the top's design file, which names its RTL")
parser.add_argument('--runs', nargs='+', choices=RUNS, default=list(RUNS),
                    help='the runs made, or with --bad their bad copies (band_rtl has none)')
parser.add_argument('--data-outputs', nargs='+', default=[], metavar='SIGNAL',
                    help='outputs that carry flop data in the netlists given; counted, but not judged')
parser.add_argument('--bad', action='store_true',
                    help='run the copies in which one control register has lost its reset')
parser.add_argument('--bad-top', metavar='REGISTER',
                    help='with --bad, the copy of --top-netlist whose flop REGISTER has lost its reset')
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

results = []


def judge(item, passed, detail):
    results.append(passed)
    print('%s %s: %s' % ('PASS' if passed else 'FAIL', item, detail))


def design_files(name):
    with open(os.path.join(ROOT, name)) as handle:
        return [os.path.join(ROOT, path) for path in json.load(handle)['files']]


# BAD INPUTS
# Each copy differs from its source in one register only. A pattern that no
# longer matches exactly once stops the run, so a changed source cannot pass
# for a caught fault.
def drop_mismatch_reset(source, target):
    with open(source) as handle:
        text = handle.read()
    old = ("  always @(posedge clk or negedge rst_n) begin\n"
           "    if (!rst_n) begin\n"
           "      mismatch <= 1'b0;\n"
           "    end else if ((stream_valid")
    new = ("  always @(posedge clk) begin\n"
           "    if ((stream_valid")
    if text.count(old) != 1:
        return 'the reset of mismatch in %s was not found exactly once' % source
    with open(target, 'w') as handle:
        handle.write(text.replace(old, new))
    return None


# A routed netlist names its reset nets after buffers, so the top's flop is
# found by its register name alone.
def tie_reset(source, target, register, reset=None):
    with open(source) as handle:
        statements = handle.read().split(';')
    pin = r'\.RESET_B\(%s\)' % (re.escape(reset) if reset else r'[^()]+')
    found = [index for index, statement in enumerate(statements)
             if re.search(r'\\%s\S* *\(' % re.escape(register), statement) and re.search(pin, statement)]
    if len(found) != 1:
        return 'the flop of %s with RESET_B on %s was found %d times in %s' % (
            register, reset or 'any net', len(found), source)
    statements[found[0]] = re.sub(pin, ".RESET_B(1'b1)", statements[found[0]])
    with open(target, 'w') as handle:
        handle.write(';'.join(statements))
    return None


# RUNS
def simulate(name, top, sources, signals):
    absent = [path for path in sources if not os.path.isfile(path)]
    if absent:
        judge(name, False, 'missing source %s' % absent[0])
        return
    image = os.path.join(args.out, name + '.vvp')
    compile_log = os.path.join(args.out, name + '.compile.log')
    command = ['iverilog', '-g2012', '-DFUNCTIONAL', '-s', top, '-o', image] + sources
    try:
        built = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        judge(name, False, 'iverilog did not run: %s' % error)
        return
    with open(compile_log, 'w') as log:
        log.write(' '.join(command) + '\n' + built.stdout + built.stderr)
    unexpected = [line for line in (built.stdout + built.stderr).splitlines()
                  if line.strip() and not KNOWN_COMPILE.search(line)]
    if built.returncode != 0 or unexpected:
        judge(name, False, 'compile exit %d, %d unexpected lines, first: %s (see %s)'
              % (built.returncode, len(unexpected), unexpected[0] if unexpected else '-', compile_log))
        return

    run_log = os.path.join(args.out, name + '.run.log')
    try:
        ran = subprocess.run(['vvp', '-n', image], capture_output=True, text=True, cwd=ROOT, timeout=900)
    except subprocess.TimeoutExpired:
        judge(name, False, 'simulation timed out after 900 s')
        return
    output = ran.stdout + ran.stderr
    with open(run_log, 'w') as log:
        log.write(output)

    summary = {}
    first = {}
    transfers = None
    read_errors = []
    timeouts = []
    other = []
    done = False
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == 'XPROP' and len(words) == 4:
            first.setdefault(words[1], int(words[2]))
        elif words[0] == 'SUMMARY' and len(words) == 5 and words[1] == 'transfers':
            transfers, errors = int(words[2]), int(words[4])
        elif words[0] == 'SUMMARY' and len(words) == 6 and words[2] == 'checked':
            summary[words[1]] = (int(words[3]), int(words[5]))
        elif words[0] == 'READ':
            read_errors.append(line)
        elif words[0] == 'TIMEOUT':
            timeouts.append(line)
        elif words[0] == 'DONE':
            done = True
        elif re.match(r'\S+:\d+: \$finish called at \d+', line):
            continue
        else:
            other.append(line)

    if ran.returncode != 0:
        judge(name, False, 'vvp exit code %d' % ran.returncode)
    if not done:
        judge(name, False, 'bench did not reach its end')
    for line in timeouts:
        judge(name, False, line)
    for line in other:
        judge(name, False, 'unparsed: %s' % line)
    for signal in signals:
        if signal not in summary:
            judge('%s %s' % (name, signal), False, 'no summary from the bench')
            continue
        samples, unknown = summary[signal]
        detail = '%d samples after reset, %d unknown' % (samples, unknown)
        if unknown:
            detail += ', first at %.3f ns' % (first.get(signal, 0) / 1000.0)
        if signal in args.data_outputs:
            print('NOT JUDGED %s %s: %s, named a data output of this netlist' % (name, signal, detail))
            continue
        judge('%s %s' % (name, signal), samples > 0 and unknown == 0, detail)
    if transfers is None:
        judge('%s readback' % name, False, 'no transfer summary from the bench')
    else:
        detail = '%d transfers, %d wrong' % (transfers, errors)
        if read_errors:
            detail += ', first: %s' % read_errors[0]
        judge('%s readback' % name, transfers > 0 and errors == 0, detail)


top_tb = os.path.join(BENCH, 'reset_xprop_top_tb.sv')
band_tb = os.path.join(BENCH, 'reset_xprop_band_tb.sv')
top_rtl = design_files(args.design)
band_rtl = design_files(os.path.join('designs', 'irc_band.json'))
models = CELLS + MEMORIES

if not args.bad:
    if 'top_rtl' in args.runs:
        simulate('top_rtl', 'reset_xprop_top_tb', models + top_rtl + [top_tb], TOP_SIGNALS)
    if 'band_rtl' in args.runs:
        simulate('band_rtl', 'reset_xprop_band_tb', models + band_rtl + [band_tb], BAND_SIGNALS)
    for netlist in (args.netlist, args.top_netlist):
        if os.path.isfile(netlist) and {'band_gate', 'top_gate'} & set(args.runs):
            print('reset_xprop: gate netlist %s' % os.path.relpath(netlist, ROOT))
    if 'band_gate' in args.runs:
        simulate('band_gate', 'reset_xprop_band_tb', models + [args.netlist, band_tb], BAND_SIGNALS)
    if 'top_gate' in args.runs:
        simulate('top_gate', 'reset_xprop_top_tb', models + [args.top_netlist, args.netlist, top_tb], TOP_SIGNALS)
else:
    bridges = [path for path in top_rtl if os.path.basename(path) == 'irc_reg_bridge.v']
    bad_bridge = os.path.join(args.out, 'irc_reg_bridge_bad.v')
    if 'top_rtl' in args.runs:
        if len(bridges) == 1:
            problem = drop_mismatch_reset(bridges[0], bad_bridge)
        else:
            problem = '%s names irc_reg_bridge.v %d times' % (args.design, len(bridges))
        if problem:
            judge('top_rtl_bad', False, 'bad input not made: %s' % problem)
        else:
            sources = [bad_bridge if path == bridges[0] else path for path in top_rtl]
            simulate('top_rtl_bad', 'reset_xprop_top_tb', models + sources + [top_tb], TOP_SIGNALS)

    bad_netlist = os.path.join(args.out, 'irc_band_bad.v')
    if 'band_gate' in args.runs:
        if os.path.isfile(args.netlist):
            problem = tie_reset(args.netlist, bad_netlist, 'u_bank.init_done', 'rst_n')
        else:
            problem = 'missing netlist %s' % args.netlist
        if problem:
            judge('band_gate_bad', False, 'bad input not made: %s' % problem)
        else:
            simulate('band_gate_bad', 'reset_xprop_band_tb', models + [bad_netlist, band_tb], BAND_SIGNALS)

    if args.bad_top and 'top_gate' in args.runs:
        bad_top = os.path.join(args.out, 'irc_top_bad.v')
        if os.path.isfile(args.top_netlist):
            problem = tie_reset(args.top_netlist, bad_top, args.bad_top)
        else:
            problem = 'missing netlist %s' % args.top_netlist
        if problem:
            judge('top_gate_bad', False, 'bad input not made: %s' % problem)
        else:
            simulate('top_gate_bad', 'reset_xprop_top_tb', models + [bad_top, args.netlist, top_tb], TOP_SIGNALS)

failed = results.count(False)
print('reset_xprop: %d passed, %d failed' % (len(results) - failed, failed))
sys.exit(1 if failed or not results else 0)
