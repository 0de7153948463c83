# =============================================================================
# reset_xcheck.py : four-state reset simulation of the RTL
# =============================================================================

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "reset_xcheck_tb.sv"
SRAM_MODEL = ROOT / "tb" / "sky130_sram_2kbyte_1rw1r_32x512_8.sv"


class CannotRun(Exception):
    pass


def run(command, log, timeout, what):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=log.parent, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CannotRun(f"{what} did not start: {error}")
    text = log.read_text()
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-15:]))
        raise CannotRun(f"{what} exited with {result.returncode}, see {log}")
    return text


def simulate(rtl, work, timeout):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CannotRun("PDK_ROOT is not set")
    models = Path(kit) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    design = sorted(rtl.glob("*.sv"))
    if not design:
        raise CannotRun(f"no RTL in {rtl}")
    sources = [models / "primitives.v", models / "sky130_fd_sc_hd.v", SRAM_MODEL] + design + [BENCH]
    for source in sources:
        if not source.is_file():
            raise CannotRun(f"no source {source}")

    # The cell library is read whole for sky130_fd_sc_hd__sdlclkp_2, the
    # clock gate cell of seq_clock_gate, and only that cell is elaborated.
    work.mkdir(parents=True, exist_ok=True)
    image = work / "reset_xcheck.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "reset_xcheck_tb", "-o", str(image)]
        + [str(source) for source in sources], work / "compile.log", 300, "iverilog")
    return run(["vvp", "-n", str(image)], work / "simulate.log", timeout, "vvp").splitlines()


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the simulation")
    arguments = parser.parse_args()

    try:
        log = simulate(arguments.rtl.resolve(), arguments.work.resolve(), arguments.timeout)
        verdicts = [line for line in log if line in ("RESET XCHECK PASS", "RESET XCHECK FAIL")]
        if len(verdicts) != 1:
            raise CannotRun("the simulation log has no verdict")
    except CannotRun as error:
        print(f"reset_xcheck: {error}")
        print("RESET XCHECK FAIL")
        return 2

    for line in log:
        if not line.startswith(str(BENCH)) and line not in verdicts:
            print(line)
    print(verdicts[0])
    return 0 if verdicts[0] == "RESET XCHECK PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
