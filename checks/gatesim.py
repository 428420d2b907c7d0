import glob
import os
import re
import shutil
import subprocess
import sys

CELL = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(?:R|L|SL)(\s)", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# icarus reports each edge-sensitive ifnone path of the kit models, which it skips
COMPILE_NOISE = [
    re.compile(r".*: sorry: ifnone with an edge-sensitive path is not supported\.$"),
]
RUN_NOISE = [
    re.compile(r"^VCD info: .*"),
]


class CheckError(Exception):
    pass


def fail(name, message):
    print(f"{name}: FAIL: {message}")
    sys.exit(1)


def need_tools(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")


def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    folder = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(files) != 5:
        raise CheckError(f"expected the five RVT cell model files in {folder}, found {len(files)}")
    return files + [os.path.join(folder, "empty.v")]


def macro_models():
    files = sorted(glob.glob(os.path.join(ROOT, "rtl/macros/*.sv")))
    if not files:
        raise CheckError("no macro models in rtl/macros")
    return files


def prepare(paths, work, modules):
    sequential = {}
    for module in modules.values():
        for instance in module.instances:
            match = re.fullmatch(r"([A-Za-z0-9]+)_ASAP7_75t_(?:R|L|SL)", instance.cell)
            if match and SEQUENTIAL.match(match.group(1)):
                sequential.setdefault(match.group(1), set()).update(instance.pins)

    def rename(match):
        base = match.group(2)
        suffix = "_delayed" if base in sequential else "_ASAP7_75t_R"
        return f"{match.group(1)}{base}{suffix}{match.group(3)}"

    prepared = []
    for index, path in enumerate(paths):
        with open(path) as handle:
            text = handle.read()
        target = os.path.join(work, f"netlist{index}.v")
        with open(target, "w") as handle:
            handle.write(CELL.sub(rename, text))
        prepared.append(target)

    # every flop output is delayed by 1 ps, because a clock gate adds delta cycles to its
    # clock and a flop behind it would otherwise take its neighbour's new value
    wrappers = os.path.join(work, "delayed_flops.v")
    with open(wrappers, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        for base, pins in sorted(sequential.items()):
            outputs = sorted(pin for pin in pins if pin in ("Q", "QN"))
            inputs = sorted(pin for pin in pins if pin not in outputs)
            handle.write(f"\nmodule {base}_delayed ({', '.join(outputs + inputs)});\n")
            for pin in outputs:
                handle.write(f"  output {pin};\n  wire {pin}_now;\n  assign #1 {pin} = {pin}_now;\n")
            for pin in inputs:
                handle.write(f"  input {pin};\n")
            connections = [f".{pin}({pin}_now)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
            handle.write(f"  {base}_ASAP7_75t_R model ({', '.join(connections)});\n")
            handle.write("endmodule\n")
    return prepared + [wrappers]


def compile_bench(bench, sources, top, work, timeout):
    binary = os.path.abspath(os.path.join(work, "bench.vvp"))
    libraries = []
    for path in kit_models() + macro_models():
        libraries += ["-l", path]
    command = ["iverilog", "-g2012", "-o", binary, "-s", top, bench] + sources + libraries
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog did not finish in {timeout} s") from None
    log = result.stdout + result.stderr
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(log)
    unexpected = [line for line in log.splitlines()
                  if line.strip() and not any(noise.fullmatch(line) for noise in COMPILE_NOISE)]
    if result.returncode != 0 or unexpected:
        shown = "\n  ".join(unexpected[:10])
        raise CheckError(f"iverilog exit {result.returncode}, see {work}/compile.log\n  {shown}")
    return binary


def run_bench(binary, work, timeout, prefix):
    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"vvp did not finish in {timeout} s") from None
    log = result.stdout + result.stderr
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(log)
    lines = []
    for line in log.splitlines():
        if not line.strip() or any(noise.fullmatch(line) for noise in RUN_NOISE):
            continue
        if not line.startswith(prefix + " "):
            raise CheckError(f"unexpected simulator line: {line}")
        lines.append(line.split()[1:])
    if result.returncode != 0:
        raise CheckError(f"vvp exit {result.returncode}, see {work}/run.log")
    if not lines or lines[-1][0] != "done":
        raise CheckError(f"the bench stopped before its end, see {work}/run.log")
    return lines
