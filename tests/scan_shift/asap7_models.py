import os
import re
import shutil
import subprocess
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]
PROJECT_DIR = Path(__file__).resolve().parents[2]
PROJECT_MODELS = [PROJECT_DIR / "tb/models/fakeram_256x64.sv", PROJECT_DIR / "tb/models/ICGx1_ASAP7_75t_L.sv"]


class ModelError(Exception):
    pass


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ModelError("FLOW_HOME is not set")
    path = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    missing = [name for name in KIT_FILES if not (path / name).is_file()]
    if missing:
        raise ModelError(f"missing kit cell models in {path}: {' '.join(missing)}")
    return path


def write_cell_models(work):
    """Writes the kit's RVT cell models once per threshold voltage and returns the file list."""
    source = kit_dir()
    text = "\n".join((source / name).read_text() for name in KIT_FILES)

    # The kit models every flop with zero delay. A flop on a gated or buffered
    # clock then sees its edge a few delta cycles late and can sample data that
    # has already changed, so the copy gives every flop and latch output 10 ps.
    text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);", text, flags=re.M)
    if count < 20:
        raise ModelError(f"only {count} flop outputs found in the kit's sequential models")

    project = {model.stem for model in PROJECT_MODELS}
    files = []
    for threshold in THRESHOLDS:
        copy = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}")
        for name in project:
            copy = re.sub(rf"^module {name}\b.*?^endmodule", "", copy, flags=re.M | re.S)
        path = Path(work) / f"asap7_cells_{threshold}.v"
        path.write_text(copy)
        files.append(path)
    return files + PROJECT_MODELS


def cell_library():
    """Returns the output pins and the kind of every kit cell, for each threshold voltage."""
    source = kit_dir()
    cells = {}
    text = "\n".join((source / name).read_text() for name in KIT_FILES)
    for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, flags=re.M | re.S):
        body = match.group()
        outputs = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", body, flags=re.M):
            outputs.update(name.strip() for name in declaration.split(","))
        function = body.split("// Function")[1].split("// Timing")[0] if "// Function" in body else ""
        statements = [line.strip() for line in function.splitlines() if line.strip() and not line.strip().startswith("wire")]
        base = match.group(1)
        if base.startswith("SDFH"):
            kind = "scan_flop"
        elif base.startswith("ICG"):
            kind = "clock_gate"
        elif "altos_dff" in function:
            kind = "flop"
        elif "altos_latch" in function:
            kind = "latch"
        elif statements == ["buf (Y, A);"]:
            kind = "buffer"
        elif statements == ["not (Y, A);"]:
            kind = "inverter"
        else:
            kind = "logic"
        for threshold in THRESHOLDS:
            cells[f"{base}_ASAP7_75t_{threshold}"] = {"outputs": outputs, "kind": kind}
    if not any(cell["kind"] == "scan_flop" for cell in cells.values()):
        raise ModelError(f"no SDFH cell found in the kit's models in {source}")
    cells["fakeram_256x64"] = {"outputs": {"rd_out"}, "kind": "macro"}
    cells["ICGx1_ASAP7_75t_L"] = {"outputs": {"GCLK"}, "kind": "clock_gate"}
    return cells


def netlist_from_database(database, work, timeout=600):
    """Writes the Verilog netlist of an OpenROAD database and returns its path."""
    database = Path(database).resolve()
    if not database.is_file():
        raise ModelError(f"database {database} not found")
    if not shutil.which("openroad"):
        raise ModelError("openroad is not installed")
    netlist = Path(work).resolve() / f"{database.stem}.v"
    script = Path(__file__).resolve().parent / "write_netlist.tcl"
    environment = dict(os.environ, ODB=str(database), NETLIST=str(netlist))
    netlist.unlink(missing_ok=True)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ModelError(f"openroad timed out after {timeout} s writing {netlist}")
    if result.returncode != 0 or not netlist.is_file():
        raise ModelError(f"openroad could not write {netlist}: {result.stdout.strip().splitlines()[-1:]}")
    return netlist
