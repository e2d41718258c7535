import argparse
import glob
import os
import re
import subprocess
import sys
import time

MODELS = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
          "SIMPLE_RVT_TT_201020")
PHYSICAL = "empty"                             # taps, fillers and decaps, without ports

failures = 0


def result(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}", flush=True)
    if not ok:
        failures += 1


def write_models(platform, folder):
    """Run-time copy of the platform's cell models, one per flavour. The tables and their
    unknown states stay as the platform wrote them."""
    os.makedirs(folder, exist_ok=True)
    files = []
    for model in MODELS + (PHYSICAL,):
        name = model if model == PHYSICAL else f"asap7sc7p5t_{model}"
        with open(f"{platform}/verilog/stdcell/{name}.v") as stream:
            text = stream.read()
        for flavour in ("R", "L", "SL"):
            path = f"{folder}/{model}_{flavour}.v"
            with open(path, "w") as stream:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(path)
    return files


def run(item, command, log, timeout):
    """One tool run with its output in a log, or None after a FAIL line."""
    start = time.monotonic()
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        result(item, False, f"no end within {timeout} s")
        return None
    with open(log, "w") as stream:
        stream.write(done.stdout + done.stderr)
    seconds = time.monotonic() - start
    if done.returncode:
        result(item, False, f"exit {done.returncode} after {seconds:.0f} s, see {log}")
        return None
    result(item, True, f"{seconds:.0f} s, log {log}")
    return done.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("gate", "rtl"), default="gate")
    parser.add_argument("--top-netlist", default="build/mtr_top/6_final.v")
    parser.add_argument("--tile-netlist", default="build/mtr_tile/6_final.v")
    parser.add_argument("--rtl", nargs="*", default=None)
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob("rtl/macros/*.sv")))
    parser.add_argument("--bench", default="tb/mtr_x_tb.sv")
    parser.add_argument("--case", default="tests/cases/small_clusters")
    parser.add_argument("--window", type=int, default=700)
    parser.add_argument("--platform", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7")
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=2400)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    # SOURCES
    # The package comes first, so that every RTL file sees it.
    if options.level == "gate":
        design = [options.top_netlist, options.tile_netlist]
        described = f"gate-level netlists {options.top_netlist} and {options.tile_netlist}"
    else:
        design = options.rtl if options.rtl is not None else sorted(glob.glob("rtl/*.sv"))
        design = sorted(design, key=lambda path: not path.endswith("mtr_pkg.sv"))
        described = f"RTL, {len(design)} files"
    sources = [options.bench] + design + options.macros
    missing = [path for path in sources + [f"{options.case}/clu.hex", f"{options.case}/meta.hex"]
               if not os.path.isfile(path)]
    result("design", not missing and bool(options.macros),
           f"missing {', '.join(missing) or 'SRAM models'}" if missing or not options.macros
           else f"{described}, SRAM models {', '.join(options.macros)}, case {options.case}")
    if missing or not options.macros:
        print("RESULT FAIL")
        return 1
    if options.level == "gate":
        try:
            sources += write_models(options.platform, f"{options.out}/cells")
        except OSError as error:
            result("cell models", False, str(error))
            print("RESULT FAIL")
            return 1

    # SIMULATION
    program = f"{options.out}/mtr_x_tb.vvp"
    compiled = run("compile", ["iverilog", "-g2012", "-s", "mtr_x_tb", "-o", program] + sources,
                   f"{options.out}/compile.log", options.timeout)
    output = None
    if compiled is not None:
        output = run("simulation", ["vvp", "-n", program, f"+window={options.window}", f"+case={options.case}"],
                     f"{options.out}/simulation.log", options.timeout)

    # VERDICTS OF THE BENCH
    if output is not None:
        lines = [line for line in output.splitlines() if re.match(r"(PASS|FAIL)  ", line)]
        for line in lines:
            print(line)
        if "X BENCH DONE" not in output or not lines:
            result("bench", False, f"no verdicts, see {options.out}/simulation.log")
        else:
            global failures
            failures += sum(line.startswith("FAIL") for line in lines)

    print(f"RESULT {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
