#!/usr/bin/env python3
"""The bench at another lane count.

The sign-off's bench runs the block at its LANES default (6), and no run of it reaches the code that LANES = 8
switches on, such as the rank unit's one-pass branch. This script copies the bench and the reference model with
LANES set to the given count (the DUT instance gets the parameter, the model's LANES constant the same value),
builds them with the RTL of design.json in Verilator as the sign-off's bench does (--binary --timing), and runs
every plusargs entry of design.json with +period_ns of the first clock added last. A run passes when its last
line (Verilator's closing report aside) is BENCH PASS, with no BENCH FAIL or $error line, a zero exit and no time-out. The check passes when every
run passes.

--drop-line TEXT removes the one RTL line whose text, stripped, is TEXT, in the copy alone: a fault put in on
purpose, under which the check must fail (make bench-lanes-test).

Verilator has no model of the kit's clock gate cell (the kit's is a UDP table), so the build takes a behavioural
one of its own: a latch open while CLK is low, on ENA or SE, and GCLK = CLK and the latch.

Any step that cannot run (a missing tool or file, a substitution that does not match exactly once, a build error)
fails the check.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ICG_MODEL = """\
// Behavioural model of the kit's ICGx1 clock gate for the Verilator build of scripts/bench_lanes.py.
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

RUN_SECONDS = 120
VERILATOR_REPORT = re.compile(r'^- (S i m u l a t i o n   R e p o r t|Verilator: |\S+:\d+: Verilog \$finish)')


def fail(message):
    print(f'bench_lanes: FAIL {message}')
    sys.exit(1)


def substitute(text, pattern, replacement, what):
    new, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        fail(f'{what}: the pattern {pattern!r} matched {count} times, not once')
    return new


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lanes', type=int, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--drop-line', help='RTL line (stripped text) removed in the copy')
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()

    for tool in ('verilator', 'timeout'):
        if shutil.which(tool) is None:
            fail(f'{tool} is not on PATH')
    with open('design.json') as handle:
        design = json.load(handle)
    bench = design['bench']
    period = design['clocks'][0]['period_ns']
    macro_models = [f'rtl/sram/{name}.sv' for name in design['macros']]
    for path in design['files'] + bench['files'] + macro_models:
        if not os.path.isfile(path):
            fail(f'{path} not found')

    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    src = os.path.join(out, 'src')
    os.makedirs(src)

    # Copies: the DUT instance and the model's lane count.
    files = []
    dropped = 0
    for path in design['files'] + macro_models:
        with open(path) as handle:
            text = handle.read()
        if args.drop_line is not None:
            lines = text.split('\n')
            kept = [line for line in lines if line.strip() != args.drop_line]
            if len(kept) != len(lines):
                dropped += len(lines) - len(kept)
                text = '\n'.join(kept)
                print(f'bench_lanes: line "{args.drop_line}" removed from {path} in the copy')
        copy = os.path.join(src, os.path.basename(path))
        with open(copy, 'w') as handle:
            handle.write(text)
        files.append(copy)
    if args.drop_line is not None and dropped != 1:
        fail(f'line "{args.drop_line}" found {dropped} times in the RTL, not once')
    icg = os.path.join(src, 'icg_model.sv')
    with open(icg, 'w') as handle:
        handle.write(ICG_MODEL)
    files.append(icg)
    for path in bench['files']:
        with open(path) as handle:
            text = handle.read()
        if path.startswith('model/'):
            text = substitute(text, r'^(  localparam int LANES = )\d+;', rf'\g<1>{args.lanes};', path)
        elif path == 'tb/mvr_tb.sv':
            text = substitute(text, r'^  mvr dut \(', f'  mvr #(.LANES({args.lanes})) dut (', path)
        copy = os.path.join(src, os.path.basename(path))
        with open(copy, 'w') as handle:
            handle.write(text)
        files.append(copy)

    # Build.
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--timescale', bench.get('timescale', '1ns/1ps'), '--top-module', bench['top'],
               '-j', str(args.threads), '-Mdir', os.path.join(out, 'obj'), '-o', 'bench']
    command += [f'-I{os.path.abspath(path)}' for path in bench['inc']]
    command += files
    start = time.time()
    with open(os.path.join(out, 'build.log'), 'w') as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f'Verilator build failed (exit {status}), see {out}/build.log')
    print(f'bench_lanes: LANES={args.lanes} built in {time.time() - start:.0f} s')

    # Runs, from the project's root.
    binary = os.path.join(out, 'obj', 'bench')
    failed = []
    for index, plusargs in enumerate(bench['plusargs']):
        name = plusargs.replace('+', '').replace(' ', ',')
        log_path = os.path.join(out, f'run{index}.log')
        start = time.time()
        with open(log_path, 'w') as log:
            status = subprocess.run(['timeout', str(RUN_SECONDS), binary] + plusargs.split()
                                    + [f'+period_ns={period}'], stdout=log, stderr=subprocess.STDOUT).returncode
        with open(log_path, errors='replace') as log:
            # Verilator's closing report lines are not the bench's.
            lines = [line.rstrip() for line in log if line.strip() and not VERILATOR_REPORT.match(line)]
        bad = [line for line in lines if 'BENCH FAIL' in line or re.search(r'\$error|%Error', line)]
        passed = status == 0 and lines and lines[-1] == 'BENCH PASS' and not bad
        figures = ' '.join(line.split(' ', 1)[1] for line in lines if line.startswith('FIGURE '))
        verdict = 'pass' if passed else 'FAIL'
        reason = '' if passed else f' (exit {status}; {bad[0] if bad else (lines[-1] if lines else "no output")})'
        print(f'bench_lanes: {verdict} {name} in {time.time() - start:.0f} s{reason}'
              + (f'; {figures}' if figures else ''))
        if not passed:
            failed.append(name)
    if failed:
        fail(f'{len(failed)} of {len(bench["plusargs"])} runs at LANES={args.lanes} failed: {" ".join(failed)}')
    print(f'bench_lanes: pass, all {len(bench["plusargs"])} runs at LANES={args.lanes}')


if __name__ == '__main__':
    main()
