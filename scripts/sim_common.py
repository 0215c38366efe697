# ============================================================================
# sim_common.py : netlists, cell models and simulators for own checks
# ============================================================================

import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SRAM_MODEL = ROOT / "rtl/macro/fakeregfile_64x64.sv"
GATE_MODEL = ROOT / "tb/cells/ICGx1_ASAP7_75t_R.sv"


def fail(text):
    print(f"FAIL: {text}", flush=True)
    sys.exit(1)


def need_tool(name):
    if shutil.which(name) is None:
        fail(f"{name} is not installed")


def run(command, log, cwd=None, timeout=3600):
    """Runs a command into a log file; a non-zero exit or a time-out fails."""
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return seconds


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def write_netlist(odb, verilog, log):
    """Verilog of an OpenROAD database, without supplies."""
    need_tool("openroad")
    if not Path(odb).is_file():
        fail(f"database {odb} is missing")
    script = Path(verilog).with_suffix(".tcl")
    script.write_text(f"read_db {{{Path(odb).resolve()}}}\nwrite_verilog {{{Path(verilog).resolve()}}}\n")
    run(["openroad", "-exit", "-no_splash", str(script)], log)
    if not Path(verilog).is_file() or Path(verilog).stat().st_size == 0:
        fail(f"openroad wrote no netlist from {odb}")


def cell_library(target, output_delay="0.01"):
    """The kit's cell models under every threshold voltage's names."""
    command = [sys.executable, str(ROOT / "scripts/cell_models.py"), str(target)]
    if output_delay:
        command += ["--output-delay", output_delay]
    run(command, Path(target).with_suffix(".log"))
    return Path(target)


# ----------------------------------------------------------------------------
# Simulators
# ----------------------------------------------------------------------------
# Verilator lint of the netlists and kit models
VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                      "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT"]


def icarus(sources, top, defines, work, log, timeout=3600, flags=()):
    need_tool("iverilog")
    image = Path(work) / f"{top}.vvp"
    command = ["iverilog", "-g2012", *flags, "-o", str(image), "-s", top]
    command += [f"-D{name}" if value is None else f"-D{name}={value}" for name, value in defines.items()]
    command += [str(s) for s in sources]
    seconds = run(command, log, cwd=work, timeout=timeout)
    return ["vvp", "-n", str(image)], seconds


def verilator(sources, top, defines, work, log, cores=4, timeout=3600, config=None):
    need_tool("verilator")
    binary = f"{top}_sim"
    command = ["verilator", "--binary", "--timing", "-j", str(cores), "--build-jobs", str(cores),
               "--top-module", top, "-o", binary, "--Mdir", "obj_dir",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *VERILATOR_WARNINGS]
    command += [f"-D{name}" if value is None else f"-D{name}={value}" for name, value in defines.items()]
    if config:
        command.append(str(config))
    command += [str(s) for s in sources]
    seconds = run(command, log, cwd=work, timeout=timeout)
    return [str(Path(work) / "obj_dir" / binary)], seconds
