import json
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODELS = ROOT / "tb" / "models"
MEMORY_MODELS = [MODELS / "fakeram_256x128.v", MODELS / "fakeregfile_64x64.v"]


class Failure(Exception):
    pass


def rtl_files():
    # the top's own file list where it exists, else every file under rtl/ with packages first
    design = ROOT / "designs" / "fritzlar_rdx.json"
    if design.exists():
        files = [ROOT / name for name in json.loads(design.read_text())["files"]]
    else:
        files = sorted((ROOT / "rtl").rglob("*.sv"), key=lambda path: (not path.name.endswith("_pkg.sv"), path.name))
    for path in files:
        if not path.exists():
            raise Failure(f"{path.relative_to(ROOT)} is missing")
    names = [path.name for path in files]
    if "fritzlar_rdx.sv" not in names or "rdx_pkg.sv" not in names:
        raise Failure("rtl/fritzlar_rdx.sv or rtl/rdx_pkg.sv is missing")
    return files


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="ignore"), re.MULTILINE))


def cell_models(files):
    # memories always, and a model for every kit cell that the RTL instantiates but does not define
    for path in MEMORY_MODELS:
        if not path.exists():
            raise Failure(f"{path.relative_to(ROOT)} is missing")
    defined = set()
    for path in files + MEMORY_MODELS:
        defined |= defined_modules(path)
    wanted = set()
    for path in files:
        wanted |= set(re.findall(r"\b(\w+_ASAP7_75t_[RLS]L?)\b", path.read_text(errors="ignore")))
    models = list(MEMORY_MODELS)
    for cell in sorted(wanted - defined):
        found = [path for path in sorted(MODELS.glob("*.v")) + sorted(MODELS.glob("*.sv"))
                 if cell in defined_modules(path)]
        if not found:
            raise Failure(f"no simulation model of {cell} under tb/models")
        models.append(found[0])
    return list(dict.fromkeys(models))


def fine_partitions_of(path):
    values = re.findall(r"localparam\s+int\s+FINE_PARTITIONS\s*=\s*(\d+)", path.read_text())
    if len(values) != 1:
        raise Failure(f"{path} holds {len(values)} FINE_PARTITIONS definitions, expected one")
    return int(values[0])


def sized_package(fine_partitions, folder):
    source = ROOT / "rtl" / "rdx_pkg.sv"
    fine_partitions_of(source)
    text = re.sub(r"(localparam\s+int\s+FINE_PARTITIONS\s*=\s*)\d+", rf"\g<1>{fine_partitions}", source.read_text())
    path = folder / "rdx_pkg.sv"
    path.write_text(text)
    return path
