#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, 'tests', 'loop_latency')
PATHS = ('out', 'ref')
PHASES = ('output', 'missed')
BANDS = 4

parser = argparse.ArgumentParser()
parser.add_argument('--limit', type=int, default=12, help='cycles allowed from S4 to the second tap')
parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'loop_latency'))
parser.add_argument('--design', default='design.json', help="the top's design file, which names its RTL")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# SOURCES
with open(os.path.join(ROOT, args.design)) as handle:
    design = json.load(handle)
memories = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'verilog')
sources = [os.path.join(memories, name) for name in (
    'RM_IHPSG13_1P_512x64_c2_bm_bist.v', 'RM_IHPSG13_1P_core_behavioral_bm_bist.v',
    'RM_IHPSG13_2P_1024x32_c2_bm_bist.v', 'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v')]
sources.append(os.path.join(BENCH, 'sg13g2_slgcp_1.v'))
sources += [os.path.join(ROOT, name) for name in design['files']]
sources.append(os.path.join(BENCH, 'loop_latency_tb.sv'))
absent = [name for name in sources if not os.path.isfile(name)]
if absent:
    print('loop_latency: missing source %s' % absent[0])
    sys.exit(1)

# BUILD
objects = os.path.join(args.out, 'obj')
build_log = os.path.join(args.out, 'build.log')
command = ['verilator', '--binary', '--timing', '-j', '4', '-CFLAGS', '-O1',
           '-Wno-fatal', '-Wno-lint', '-Wno-style', '--timescale', '1ns/1ps', '-DFUNCTIONAL',
           '--top-module', 'loop_latency_tb', '--Mdir', objects, '-o', 'loop_latency_tb'] + sources
with open(build_log, 'w') as log:
    built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
if built.returncode != 0:
    print('loop_latency: build failed, see %s' % build_log)
    sys.exit(1)

# RUN
run_log = os.path.join(args.out, 'run.log')
try:
    ran = subprocess.run([os.path.join(objects, 'loop_latency_tb')], capture_output=True, text=True,
                         cwd=ROOT, timeout=600)
    output = ran.stdout + ran.stderr
except subprocess.TimeoutExpired:
    print('loop_latency: simulation timed out')
    sys.exit(1)
with open(run_log, 'w') as log:
    log.write(output)

# PARSE
measured = {}
failures = []
done = False
line_format = re.compile(r'band (\d) path (out|ref) phase (output|missed) latency (\d+) ')
for line in output.splitlines():
    found = line_format.match(line)
    if found:
        band, path, phase, cycles = int(found.group(1)), found.group(2), found.group(3), int(found.group(4))
        measured[(band, path, phase)] = cycles
    elif 'latency missing' in line or 'watchdog' in line:
        failures.append(line)
    elif line.startswith('loop latency bench done'):
        done = True
    elif line.startswith('- '):
        # Verilator's own finish message
        continue
    elif line.strip():
        failures.append('unparsed: ' + line)
if ran.returncode != 0:
    failures.append('simulation exit code %d' % ran.returncode)
if not done:
    failures.append('simulation did not finish')

# REPORT
worst = None
for path in PATHS:
    for phase in PHASES:
        values = [measured.get((band, path, phase)) for band in range(BANDS)]
        for band, value in enumerate(values):
            if value is None:
                failures.append('no measurement for band %d path %s phase %s' % (band, path, phase))
        known = [value for value in values if value is not None]
        if known:
            worst = max([worst or 0] + known)
        print('loop_latency path %s phase %-6s %s cycles (bands 0 to 3: %s)'
              % (path, phase, max(known) if known else '-',
                 ' '.join('-' if value is None else str(value) for value in values)))
print('loop_latency_max %s' % ('-' if worst is None else worst))

for failure in failures:
    print('FAIL %s' % failure)
if worst is not None and worst > args.limit:
    print('FAIL loop latency %d cycles is above the limit of %d' % (worst, args.limit))
    sys.exit(1)
if failures or worst is None:
    sys.exit(1)
print('PASS loop latency %d cycles, limit %d' % (worst, args.limit))
