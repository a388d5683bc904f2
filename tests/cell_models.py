"""Cell models for simulating the Pistoia-HA netlist."""

import glob
import gzip
import pathlib
import re
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Models that the Liberty files lack: the clock gates and the macros
MODELS = sorted((ROOT / "model" / "cells").glob("ICG*.sv")) + sorted((ROOT / "model" / "macros").glob("*.sv"))

SLOW_LIBERTY = "asap7sc7p5t_*_SS_nldm_2[12]*.lib"


class ModelError(Exception):
    pass


def run(command, log, timeout, cwd):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    log.write_text(result.stdout + result.stderr)
    return result


def slow_libraries(directory, work):
    """Slow-corner Liberty files of the kit, unpacked into work where gzipped."""
    libs = sorted(glob.glob(str(pathlib.Path(directory) / SLOW_LIBERTY)))
    names = {pathlib.Path(path).name for path in libs}
    for packed in sorted(glob.glob(str(pathlib.Path(directory) / (SLOW_LIBERTY + ".gz")))):
        unpacked = work / "lib" / pathlib.Path(packed).stem
        if unpacked.name in names:
            continue
        unpacked.parent.mkdir(parents=True, exist_ok=True)
        with gzip.open(packed, "rb") as source, unpacked.open("wb") as target:
            shutil.copyfileobj(source, target)
        libs.append(str(unpacked))
    if not libs:
        raise ModelError(f"no slow-corner Liberty files in {directory}")
    return sorted(libs)


def rename_clashes(text):
    """Rename instances that share a name with a net, which Verilator refuses."""
    # The clock stage names some buffers after the nets they drive.
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text, re.M))
    clashes = [name for name in re.findall(r"^\s*\w+\s+(\S+)\s*\(", text, re.M) if name in nets]
    for name in clashes:
        text, count = re.subn(r"^(\s*\w+\s+)%s(\s*\()" % re.escape(name), r"\g<1>%s_cell\g<2>" % name, text, flags=re.M)
        if count != 1:
            raise ModelError(f"cannot rename instance {name}")
    return text, len(clashes)


def write_models(libs, text, work, timeout):
    """Write cells.v from the Liberty functions and stubs.v for cells without one."""
    cells = work / "cells.v"
    script = "read_liberty -ignore_miss_func " + " ".join(libs) + f"; write_verilog -noattr {cells}"
    result = run(["yosys", "-q", "-p", script], work / "cells.log", timeout, work)
    if result is None or result.returncode != 0 or not cells.is_file():
        raise ModelError(f"yosys could not write the cell models, see {work / 'cells.log'}")

    # Give cells without function or pins an empty model
    defined = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))
    for model in MODELS:
        defined |= set(re.findall(r"^module\s+(\w+)", model.read_text(), re.M))
    used = {}
    for master, ports in re.findall(r"^\s*(\w+)\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        used.setdefault(master, set()).add(ports.strip() == "")
    stubs = work / "stubs.v"
    with stubs.open("w") as handle:
        for master, shapes in sorted(used.items()):
            if master in defined or master in ("module", "pistoia_ha"):
                continue
            if shapes != {True}:
                raise ModelError(f"no model for {master}, which has connected pins")
            handle.write(f"module {master}();\nendmodule\n")
    return cells, stubs
