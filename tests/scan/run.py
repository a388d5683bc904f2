#!/usr/bin/env python3
"""Scan shift simulation of the Pistoia-HA netlist in Verilator."""

# Failing input: --cut N (make bad) ties the input of scan_out_buffer_N to 0 in
# a copy of the netlist, which cuts chain N from its scan_out pin. The run then
# reports "SCAN FAIL chain N ..." and exits with 1.

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
TESTBENCH = HERE / "scan_tb.sv"
CHAINS = 16

sys.path.insert(0, str(HERE.parent))
from cell_models import MODELS, ModelError, rename_clashes, run, slow_libraries, write_models  # noqa: E402


def fail(reason):
    print(f"SCAN FAIL {reason}", flush=True)
    return 1


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines()[1:]:
        index, clock, falling, length, first, last = line.split()
        chains.append({"index": int(index), "clock": clock, "falling": int(falling), "length": int(length)})
    return chains


def cut_chain(text, chain):
    pattern = re.compile(r"(\bscan_out_buffer_%d\s*\(.*?\.A\()([^)]*)(\))" % chain, re.S)
    cut, count = pattern.subn(r"\g<1>1'b0\g<3>", text)
    return cut if count == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build" / "flow" / "results" / "6_final.v"))
    parser.add_argument("--chains", default=str(ROOT / "build" / "flow" / "reports" / "scan_chains.txt"))
    parser.add_argument("--libs", default=str(ROOT / "build" / "flow" / "lib"))
    parser.add_argument("--cut", type=int, help="cut this chain from its scan_out pin in a copy of the netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "scan"))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and for simulation")
    arguments = parser.parse_args()
    started = time.monotonic()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Check tools and inputs
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            return fail(f"{tool} is not installed")
    netlist = pathlib.Path(arguments.netlist).resolve()
    chain_report = pathlib.Path(arguments.chains).resolve()
    for path in [netlist, chain_report, TESTBENCH] + MODELS:
        if not path.is_file():
            return fail(f"missing file {path}")
    try:
        libs = slow_libraries(arguments.libs, work)
    except ModelError as error:
        return fail(str(error))
    try:
        chains = read_chains(chain_report)
    except ValueError as error:
        return fail(f"cannot read {chain_report}: {error}")
    if sorted(chain["index"] for chain in chains) != list(range(CHAINS)):
        return fail(f"{chain_report} lists chains {[chain['index'] for chain in chains]}, not 0 to {CHAINS - 1}")
    print(f"scan: {len(chains)} chains of {sum(chain['length'] for chain in chains)} flops in {chain_report.name}", flush=True)

    # Cut one chain for the failing run
    text = netlist.read_text()
    if arguments.cut is not None:
        text = cut_chain(text, arguments.cut)
        if text is None:
            return fail(f"cannot find the input of scan_out_buffer_{arguments.cut}")
        netlist = work / "netlist_cut.v"
        netlist.write_text(text)
        print(f"scan: bad input, chain {arguments.cut} cut from scan_out[{arguments.cut}] in {netlist.name}", flush=True)

    # Rename instances that share a name with a net, which Verilator refuses
    try:
        text, renamed = rename_clashes(text)
    except ModelError as error:
        return fail(str(error))
    if renamed:
        netlist = work / "netlist_renamed.v"
        netlist.write_text(text)
        print(f"scan: {renamed} instances renamed apart from their nets in {netlist.name}", flush=True)

    # Build the cell models from the Liberty functions
    print(f"scan: cell models from {len(libs)} Liberty files", flush=True)
    try:
        cells, stubs = write_models(libs, text, work, arguments.timeout)
    except ModelError as error:
        return fail(str(error))

    # Compile
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_tb", "-j", str(arguments.threads),
               "--Mdir", str(objects), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-CFLAGS", "-O0", str(cells), str(stubs)] + [str(model) for model in MODELS] + [str(netlist), str(TESTBENCH)]
    print(f"scan: compile {netlist.name} with verilator, {arguments.threads} threads", flush=True)
    result = run(command, work / "compile.log", arguments.timeout, work)
    binary = objects / "Vscan_tb"
    if result is None:
        return fail(f"compile took more than {arguments.timeout} s")
    if result.returncode != 0 or not binary.is_file():
        return fail(f"compile error, exit code {result.returncode}, see {work / 'compile.log'}")
    print(f"scan: compiled in {time.monotonic() - started:.0f} s", flush=True)

    # Shift a random pattern through every chain
    cycles = max(chain["length"] for chain in chains) + 200
    shifted = work / "scan_shift.txt"
    shifted.unlink(missing_ok=True)
    print(f"scan: shift {cycles} cycles", flush=True)
    try:
        process = subprocess.Popen([str(binary), f"+cycles={cycles}"], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        ended = False
        for line in process.stdout:
            print(f"  {line.rstrip()}", flush=True)
            ended |= line.startswith("SCAN TB END")
        process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        return fail(f"simulation took more than {arguments.timeout} s")
    if process.returncode != 0 or not ended or not shifted.is_file():
        return fail(f"simulation did not reach its end, exit code {process.returncode}")

    # Compare each chain's output with its input, delayed by its length
    # Every stage takes the previous flop's QN, so an odd chain inverts.
    words = [tuple(int(field, 16) for field in line.split()) for line in shifted.read_text().split("\n") if line]
    if len(words) != cycles:
        return fail(f"{shifted.name} has {len(words)} cycles, not {cycles}")
    failed = 0
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        wrong = 0
        for cycle in range(cycles - length + 1):
            expected = ((words[cycle][0] >> index) & 1) ^ (length % 2)
            if ((words[cycle + length - 1][1] >> index) & 1) != expected:
                wrong += 1
        compared = cycles - length + 1
        if wrong:
            failed += 1
            print(f"SCAN FAIL chain {index} on {chain['clock']}, {length} flops: {wrong} of {compared} bits wrong", flush=True)
        else:
            print(f"scan: chain {index} on {chain['clock']}, {length} flops ({chain['falling']} falling-edge): {compared} bits out", flush=True)
    seconds = time.monotonic() - started
    if failed:
        return fail(f"{failed} of {len(chains)} chains in {seconds:.0f} s")
    print(f"SCAN PASS {len(chains)} chains in {seconds:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
