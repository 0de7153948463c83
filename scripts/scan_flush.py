# =============================================================================
# scan_flush.py : scan chain flush simulation of a stitched netlist
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan_flush_tb.sv"
SRAM_MODEL = ROOT / "tb" / "sky130_sram_2kbyte_1rw1r_32x512_8.sv"

CHAINS = 16
CHAIN_CLOCKS = ["clk_core"] * 14 + ["clk_data", "clk_reg"]
SCAN_CELL = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
HEADER = re.compile(r"^chain (\d+) (\S+) (\d+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Scan chain flush of a netlist")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    return parser.parse_args()


# =============================================================================
# Inputs
# =============================================================================

def read_chains(path):
    if not path.is_file():
        raise CannotRun(f"no chains file {path}")
    chains = []
    remaining = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if remaining:
            if not text or " " in text:
                raise CannotRun(f"{path}:{number}: expected an instance name, found '{line}'")
            chains[-1]["flops"].append(text)
            remaining -= 1
            continue
        if not text:
            continue
        match = HEADER.match(text)
        if not match:
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
        index, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        if index != len(chains):
            raise CannotRun(f"{path}:{number}: chain {index} out of order")
        if length < 1:
            raise CannotRun(f"{path}:{number}: chain {index} is empty")
        chains.append({"index": index, "clock": clock, "flops": []})
        remaining = length
    if remaining:
        raise CannotRun(f"{path}: chain {chains[-1]['index']} ends {remaining} names short")
    if len(chains) != CHAINS:
        raise CannotRun(f"{path}: {len(chains)} chains, expected {CHAINS}")
    for chain, clock in zip(chains, CHAIN_CLOCKS):
        if chain["clock"] != clock:
            raise CannotRun(f"{path}: chain {chain['index']} on {chain['clock']}, expected {clock}")
    return chains


def read_instances(path):
    if not path.is_file():
        raise CannotRun(f"no netlist {path}")
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise CannotRun(f"{path}: no instances found")
    return cells


# The database escapes brackets in instance names (g_bank\[0\].u_bank/...),
# and write_verilog prints the same name as one escaped identifier.
def netlist_name(chains_name):
    return re.sub(r"\\(.)", r"\1", chains_name)


def reference(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def match_flops(chains, cells):
    seen = {}
    for chain in chains:
        names = []
        for position, flop in enumerate(chain["flops"]):
            name = netlist_name(flop)
            cell = cells.get(name)
            if cell is None:
                raise CannotRun(f"chain {chain['index']} flop {position}: no instance {name} in the netlist")
            if not SCAN_CELL.match(cell):
                raise CannotRun(f"chain {chain['index']} flop {position}: {name} is a {cell}, not a scan flop")
            if name in seen:
                raise CannotRun(f"{name} is in chain {seen[name]} and chain {chain['index']}")
            seen[name] = chain["index"]
            names.append(name)
        chain["names"] = names


# =============================================================================
# Bench
# =============================================================================

def write_taps(chains, path):
    stride = max(len(chain["names"]) for chain in chains)
    lines = [
        f"localparam int CHAINS     = {len(chains)};",
        f"localparam int MAX_LENGTH = {stride};",
        "",
        "function automatic int chain_length(input int chain);",
        "  case (chain)",
    ]
    lines += [f"    {chain['index']}: return {len(chain['names'])};" for chain in chains]
    lines += [
        "    default: return 0;",
        "  endcase",
        "endfunction",
        "",
        f"wire [{len(chains) * stride - 1}:0] flop_q;",
        "",
    ]
    for chain in chains:
        base = chain["index"] * stride
        for position, name in enumerate(chain["names"]):
            lines.append(f"assign flop_q[{base + position}] = dut.{reference(name)}.Q;")
    path.write_text("\n".join(lines) + "\n")


def run(command, log, timeout, what):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=log.parent, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CannotRun(f"{what} did not start: {error}")
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-15:]
        print("\n".join(tail))
        raise CannotRun(f"{what} exited with {result.returncode}, see {log}")


def simulate(arguments, chains):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CannotRun("PDK_ROOT is not set")
    models = Path(kit) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    sources = [models / "primitives.v", models / "sky130_fd_sc_hd.v", SRAM_MODEL,
               arguments.netlist.resolve(), BENCH]
    for source in sources:
        if not source.is_file():
            raise CannotRun(f"no source {source}")

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    write_taps(chains, work / "scan_flush_chains.svh")

    # Flops take a 1 ns clock-to-Q, and buffers, inverters and clock gates
    # none, so a clock tree never races the data it launches.
    image = work / "scan_flush.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I", str(work),
                       "-s", "scan_flush_tb", "-o", str(image)] + [str(source) for source in sources]
    run(compile_command, work / "compile.log", 600, "iverilog")
    run(["vvp", "-n", str(image)], work / "simulate.log", arguments.timeout, "vvp")
    return (work / "simulate.log").read_text().splitlines()


# =============================================================================
# Results
# =============================================================================

def report(chains, log):
    mismatch = re.compile(r"^mismatch chain (\d+) flop (\d+) (.*)$")
    summary = re.compile(r"^chain (\d+) flops (\d+) wrong (\d+) stream (\d+) wrong (\d+)$")
    results = {}
    notes = {}
    finished = False
    for line in log:
        if match := mismatch.match(line):
            chain, position = int(match.group(1)), int(match.group(2))
            notes.setdefault(chain, []).append(
                f"      flop {position} {chains[chain]['names'][position]} {match.group(3)}")
        elif line.startswith("mismatch chain "):
            chain = int(line.split()[2])
            notes.setdefault(chain, []).append("      " + line[len("mismatch chain "):].split(" ", 1)[1])
        elif match := summary.match(line):
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("scan flush done"):
            finished = True
    if not finished or sorted(results) != list(range(len(chains))):
        raise CannotRun("the simulation log is incomplete")

    failed = 0
    flops_checked = 0
    for chain in chains:
        index = chain["index"]
        length, flop_wrong, bits, bits_wrong = results[index]
        if length != len(chain["names"]):
            raise CannotRun(f"chain {index} simulated with {length} flops, not {len(chain['names'])}")
        flops_checked += length
        text = (f"chain {index} {chain['clock']} {length} flops {flop_wrong} wrong, "
                f"scan_out[{index}] {bits} bits {bits_wrong} wrong")
        if flop_wrong or bits_wrong:
            failed += 1
            print(f"FAIL  {text}")
            for note in notes.get(index, []):
                print(note)
        else:
            print(f"PASS  {text}")
    print(f"{flops_checked} flops in {len(chains)} chains, {failed} chains failed")
    return failed


def main():
    arguments = parse_arguments()
    try:
        chains = read_chains(arguments.chains)
        match_flops(chains, read_instances(arguments.netlist))
        failed = report(chains, simulate(arguments, chains))
    except CannotRun as error:
        print(f"scan_flush: {error}")
        print("SCAN FLUSH FAIL")
        return 2
    print("SCAN FLUSH FAIL" if failed else "SCAN FLUSH PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
