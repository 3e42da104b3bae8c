# Kit cell and macro models for the scan and reset simulations

import gzip
import json
import os
import re
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms" / "asap7"))
MODEL_DIR = PLATFORM / "verilog" / "stdcell"
LIB_DIR = PLATFORM / "lib" / "NLDM"
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
LIB_FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACROS = ["fakeram_256x64", "fakeram7_256x32", "fakeram_256x128"]


# Liberty reading

LIB_TOKEN = re.compile(r'([A-Za-z_]\w*)\s*\(([^{};]*?)\)\s*\{'
                       r'|(\})'
                       r'|([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;', re.S)
PIN_KEYS = {"direction", "function", "state_function", "clock", "clock_gate_clock_pin",
            "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin", "bus_type"}
SEQ_KEYS = {"clocked_on", "next_state", "enable", "data_in", "clear", "preset"}


def _value(text):
    text = text.strip()
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text.replace("\\\n", " ").strip()


def parse_liberty_text(text, wanted=None):
    """Return {cell: info} for the cells in text (all of them, or those in wanted)."""
    cells = {}
    types = {}
    stack = []
    cell = None
    current = None
    for match in LIB_TOKEN.finditer(text):
        group, name, close, key, value = match.groups()
        if group:
            name = name.strip().strip('"')
            stack.append((group, name))
            path = [g for g, _ in stack]
            if group == "cell" and len(stack) == 2:
                cell = None
                if wanted is None or name.strip() in wanted:
                    cell = {"pins": {}, "ff": None, "latch": None, "icg": False}
                    cells[name.strip()] = cell
            elif group == "type" and len(stack) == 2:
                current = types.setdefault(name.strip(), {})
            elif cell is not None and path[1:] in (["cell", "pin"], ["cell", "bus"]):
                current = cell["pins"].setdefault(name.strip(), {"bus": group == "bus"})
            elif cell is not None and path[1:] in (["cell", "ff"], ["cell", "latch"]):
                states = [s.strip() for s in name.split(",")]
                current = {"states": states}
                cell[group] = current
            else:
                current = None
            continue
        if close:
            if stack:
                stack.pop()
            current = None
            continue
        if key is None:
            continue
        depth = len(stack)
        if cell is not None and depth == 2 and stack[-1][0] == "cell":
            if key == "clock_gating_integrated_cell":
                cell["icg"] = True
        elif current is not None and depth == 3 and stack[-1][0] in ("pin", "bus"):
            if key in PIN_KEYS:
                current[key] = _value(value)
        elif current is not None and depth == 3 and stack[-1][0] in ("ff", "latch"):
            if key in SEQ_KEYS:
                current[key] = _value(value)
        elif current is not None and depth == 2 and stack[-1][0] == "type":
            if key in ("bit_from", "bit_to", "bit_width"):
                current[key] = int(_value(value))
    for info in cells.values():
        for pin in info["pins"].values():
            bus_type = types.get(pin.get("bus_type", ""))
            if pin.get("bus") and bus_type:
                pin["msb"] = bus_type["bit_from"]
                pin["lsb"] = bus_type["bit_to"]
    return cells


def _read(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


CELL_HEADER = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z_]\w*)\"?\s*\)\s*\{", re.M)


def parse_liberty_file(path, wanted):
    """Parse only the cells in wanted, jumping over the others' tables."""
    text = _read(path)
    if len(text) < 1 << 20:
        return parse_liberty_text(text, wanted)
    heads = [(m.start(), m.group(1)) for m in CELL_HEADER.finditer(text)]
    cells = {}
    for index, (start, name) in enumerate(heads):
        if name not in wanted:
            continue
        end = heads[index + 1][0] if index + 1 < len(heads) else len(text)
        chunk = "library (x) {\n" + text[start:end]
        cells.update(parse_liberty_text(chunk, {name}))
    return cells


def liberty_files(cell_names):
    """The slow-corner Liberty files that can hold the named cells."""
    files = []
    vts = set()
    for name in cell_names:
        suffix = name.rsplit("_", 1)[-1]
        if name.endswith("_ASAP7_75t_" + suffix) and suffix in VT_OF_SUFFIX:
            vts.add(VT_OF_SUFFIX[suffix])
    for vt in sorted(vts):
        for family in LIB_FAMILIES:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"))
            found = [f for f in found if "FAKE" not in f.name]
            if found:
                files.append(found[-1])
    for macro in MACROS:
        path = LIB_DIR / f"{macro}.lib"
        if path.exists():
            files.append(path)
    return files


def load_cells(cell_names, cache_dir):
    """Liberty facts for the named cells, cached by file and cell list."""
    cell_names = set(cell_names)
    cache_dir = Path(cache_dir)
    cache_dir.mkdir(parents=True, exist_ok=True)
    cells = {}
    for path in liberty_files(cell_names):
        stat = path.stat()
        key = re.sub(r"\W", "_", path.name)
        cache = cache_dir / f"{key}.json"
        stored = {}
        if cache.exists():
            stored = json.loads(cache.read_text())
            if stored.get("stamp") != [stat.st_size, stat.st_mtime]:
                stored = {}
        known = stored.get("cells", {})
        missing = {n for n in cell_names if n not in known and n not in stored.get("absent", [])}
        if missing:
            found = parse_liberty_file(path, missing)
            known.update(found)
            absent = sorted(set(stored.get("absent", [])) | (missing - set(found)))
            cache.write_text(json.dumps({"stamp": [stat.st_size, stat.st_mtime], "cells": known,
                                         "absent": absent}))
        for name in cell_names:
            if name in known:
                cells[name] = known[name]
    return cells


# Liberty boolean functions

def evaluate(expression, values):
    """Evaluate a Liberty function with 0/1 values; unknown names raise KeyError."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            result = 1 - primary()
        elif token == "(":
            result = alternatives()
            take()
        elif token in ("0", "1"):
            result = int(token)
        else:
            result = values[token]
        while peek() == "'":
            take()
            result = 1 - result
        return result

    def product():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result &= primary()
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result ^= product()
        return result

    def alternatives():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result |= exclusive()
        return result

    return alternatives()


def inputs_of(info):
    return [p for p, d in info["pins"].items() if d.get("direction") == "input"]


def outputs_of(info):
    return [p for p, d in info["pins"].items() if d.get("direction") == "output"]


def classify(info):
    """Sort a cell into the kinds that a scan chain or clock path may hold."""
    if info is None:
        return "unknown", {}
    if info["icg"]:
        pins = info["pins"]
        clock = next((p for p, d in pins.items() if d.get("clock_gate_clock_pin") == "true"), None)
        out = next((p for p, d in pins.items() if d.get("clock_gate_out_pin") == "true"), None)
        return "icg", {"clock": clock, "out": out}
    if info["ff"]:
        return "flop", {}
    if info["latch"]:
        return "latch", {}
    ins, outs = inputs_of(info), outputs_of(info)
    if len(ins) == 1 and len(outs) == 1 and "function" in info["pins"][outs[0]]:
        function = info["pins"][outs[0]]["function"]
        try:
            table = [evaluate(function, {ins[0]: v}) for v in (0, 1)]
        except (KeyError, IndexError):
            return "logic", {}
        if table == [0, 1]:
            return "buffer", {"in": ins[0], "out": outs[0], "invert": 0}
        if table == [1, 0]:
            return "buffer", {"in": ins[0], "out": outs[0], "invert": 1}
    return "logic", {}


# Simulation models

MODULE_HEAD = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def kit_modules():
    """Ports and directions of every module in the kit's model files."""
    modules = {}
    for name in MODEL_FILES:
        text = (MODEL_DIR / name).read_text(errors="replace")
        for match in MODULE_HEAD.finditer(text):
            ports = [p.strip() for p in match.group(2).split(",") if p.strip()]
            directions = {}
            for kind, names in DIRECTION.findall(match.group(3)):
                for port in names.split(","):
                    directions[port.strip()] = kind
            modules[match.group(1)] = (ports, directions)
    return modules


def write_aliases(path):
    """Write LVT and SLVT twins of the kit's RVT models, which share their function."""
    lines = ["// generated by scripts/cell_models.py; LVT and SLVT cells share the RVT models", ""]
    for name, (ports, directions) in sorted(kit_modules().items()):
        if not name.endswith("_ASAP7_75t_R"):
            continue
        base = name[: -len("R")]
        for suffix in ("L", "SL"):
            lines.append(f"module {base}{suffix} ({', '.join(ports)});")
            for port in ports:
                lines.append(f"  {directions.get(port, 'input')} {port};")
            connections = ", ".join(f".{p}({p})" for p in ports)
            if ports:
                lines.append(f"  {name} model ({connections});")
            lines.append("endmodule")
            lines.append("")
    Path(path).write_text("\n".join(lines))


def write_macro_stubs(path, cache_dir):
    """Write empty modules for the SRAM macros from their Liberty pins; outputs float."""
    cells = load_cells(MACROS, cache_dir)
    lines = ["// generated by scripts/cell_models.py; SRAM macros as black boxes", ""]
    for name in MACROS:
        if name not in cells:
            raise SystemExit(f"no Liberty view for macro {name}")
        pins = cells[name]["pins"]
        lines.append(f"module {name} ({', '.join(pins)});")
        for pin, data in pins.items():
            width = f"[{data['msb']}:{data['lsb']}] " if data.get("bus") else ""
            lines.append(f"  {data.get('direction', 'input')} {width}{pin};")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def model_list(work_dir, cache_dir, macro_dir=None):
    """Files that give every kit cell and macro a model: the kit's own, twins, macros."""
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    aliases = work_dir / "cell_aliases.v"
    write_aliases(aliases)
    files = [str(MODEL_DIR / name) for name in MODEL_FILES] + [str(aliases)]
    if macro_dir:
        for name in MACROS:
            found = sorted(Path(macro_dir).glob(f"{name}.*v"))
            if not found:
                raise SystemExit(f"no model of {name} in {macro_dir}")
            files.append(str(found[0]))
    else:
        stubs = work_dir / "macro_stubs.v"
        write_macro_stubs(stubs, cache_dir)
        files.append(str(stubs))
    return files
