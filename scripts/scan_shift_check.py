#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import fnmatch
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
WRAPPER = ROOT / "tests" / "scan" / "scan_dut.sv"
SIMULATE = ROOT / "tools" / "sim_run.sh"


# Netlist reading

TOKEN = re.compile(r"""(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
                     |(?P<escaped>\\\S+)
                     |(?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
                     |(?P<name>[A-Za-z_][\w$]*)
                     |(?P<symbol>[()\[\]{},;:.=#])""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SystemExit(f"netlist: cannot read text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "skip":
            tokens.append(match.group())
    if position != len(text):
        raise SystemExit(f"netlist: cannot read text at offset {position}")
    return tokens


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip().lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [c for d in digits for c in (d * 4 if d in "xz?" else format(int(d, 16), "04b"))]
    elif base == "o":
        bits = [c for d in digits for c in (d * 3 if d in "xz?" else format(int(d, 8), "03b"))]
    else:
        bits = list(format(int(digits), "b")) if digits.isdigit() else ["x"]
    bits = ["z" if b == "?" else b for b in bits]
    pad = bits[0] if bits[0] in "xz" else "0"
    bits = [pad] * max(0, width - len(bits)) + bits
    return ["1'b" + b for b in bits[-width:]]


class Netlist:
    """One flat module: declared widths, cell instances and assignments, bit by bit."""

    def __init__(self, path, top):
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = {}
        tokens = tokenize(Path(path).read_text(errors="replace"))
        modules = self._split_modules(tokens)
        if top not in modules:
            raise SystemExit(f"netlist: no module {top} in {path}")
        self.defined = set(modules)
        self._read_module(modules[top])

    @staticmethod
    def _split_modules(tokens):
        modules = {}
        index = 0
        while index < len(tokens):
            if tokens[index] in ("module", "macromodule"):
                end = tokens.index("endmodule", index)
                modules[tokens[index + 1]] = tokens[index + 2:end]
                index = end + 1
            else:
                index += 1
        return modules

    def _range(self, tokens, index):
        if tokens[index] != "[":
            return None, index
        close = tokens.index("]", index)
        msb, lsb = int(tokens[index + 1]), int(tokens[close - 1])
        return (msb, lsb), close + 1

    def bits_of(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def _expression(self, tokens, index):
        """Return (bits, next index), most significant bit first."""
        token = tokens[index]
        if token == "{":
            if re.fullmatch(r"\d+", tokens[index + 1]) and tokens[index + 2] == "{":
                count = int(tokens[index + 1])
                bits, index = self._expression(tokens, index + 2)
                return bits * count, index + 1
            bits = []
            index += 1
            while True:
                part, index = self._expression(tokens, index)
                bits += part
                if tokens[index] == ",":
                    index += 1
                    continue
                return bits, index + 1
        if "'" in token:
            return constant_bits(token), index + 1
        if re.fullmatch(r"\d+", token):
            return constant_bits(f"32'd{token}"), index + 1
        name = token
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            first = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                last = int(tokens[index + 3])
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)], index + 5
            return [f"{name}[{first}]"], index + 3
        return self.bits_of(name), index

    def _read_module(self, tokens):
        index = tokens.index(";") + 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "wand", "wor"):
                kind = token
                index += 1
                while tokens[index] in ("wire", "reg", "logic", "signed"):
                    index += 1
                span, index = self._range(tokens, index)
                while True:
                    name = tokens[index]
                    if span:
                        self.ranges[name] = span
                    if kind == "input":
                        self.inputs.append(name)
                    elif kind == "output":
                        self.outputs.append(name)
                    elif kind in ("supply0", "supply1"):
                        for bit in self.bits_of(name):
                            self.assigns[bit] = "1'b0" if kind == "supply0" else "1'b1"
                    index += 1
                    if tokens[index] == "=":
                        raise SystemExit(f"netlist: declaration with assignment at {name}")
                    if tokens[index] == ",":
                        index += 1
                        continue
                    break
                index += 1
            elif token == "assign":
                index += 1
                while True:
                    left, index = self._expression(tokens, index)
                    index += 1
                    right, index = self._expression(tokens, index)
                    if len(right) < len(left):
                        right = ["1'b0"] * (len(left) - len(right)) + right
                    for target, source in zip(left, right[-len(left):]):
                        self.assigns[target] = source
                    if tokens[index] == ",":
                        index += 1
                        continue
                    break
                index += 1
            elif token in ("parameter", "localparam", "defparam", "specparam"):
                index = tokens.index(";", index) + 1
            else:
                cell = token
                index += 1
                if tokens[index] == "#":
                    depth = 0
                    index += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                        index += 1
                        if depth == 0:
                            break
                while True:
                    name = tokens[index]
                    index += 2
                    pins = {}
                    while tokens[index] != ")":
                        if tokens[index] == ",":
                            index += 1
                            continue
                        if tokens[index] != ".":
                            raise SystemExit(f"netlist: instance {name} of {cell} connects by order")
                        pin = tokens[index + 1]
                        index += 3
                        if tokens[index] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], index = self._expression(tokens, index)
                        index += 1
                    self.instances.append((name, cell, pins))
                    index += 1
                    if tokens[index] == ",":
                        index += 1
                        continue
                    break
                index += 1


# Chain tracing

class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.kinds = {name: cell_models.classify(info) for name, info in cells.items()}
        self.drivers = {}
        for number, (name, cell, pins) in enumerate(netlist.instances):
            info = cells.get(cell)
            if info is None:
                continue
            for pin, bits in pins.items():
                if info["pins"].get(pin, {}).get("direction") == "output":
                    for bit in bits:
                        self.drivers[bit] = (number, pin)
        self.input_bits = {b for name in netlist.inputs for b in netlist.bits_of(name)}
        self.clock_cache = {}

    def source(self, bit):
        """Follow assignments to a constant, a top input or a cell output pin."""
        seen = set()
        while bit in self.netlist.assigns and bit not in seen:
            seen.add(bit)
            bit = self.netlist.assigns[bit]
        if bit.startswith("1'b"):
            return ("const", bit, None)
        if bit in self.drivers:
            number, pin = self.drivers[bit]
            return ("cell", number, pin)
        if bit in self.input_bits:
            return ("port", bit, None)
        return ("none", bit, None)

    def connection(self, number, pin):
        bits = self.netlist.instances[number][2].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def through_buffers(self, bit, limit=200):
        """Source of a bit behind buffers and inverters, with the number of inversions."""
        inversions = 0
        for _ in range(limit):
            kind, where, pin = self.source(bit)
            if kind != "cell":
                return kind, where, pin, inversions
            cell = self.netlist.instances[where][1]
            sort, detail = self.kinds.get(cell, ("unknown", {}))
            if sort != "buffer":
                return kind, where, pin, inversions
            inversions += detail["invert"]
            bit = self.connection(where, detail["in"])
            if bit is None:
                return "none", where, pin, inversions
        return "loop", bit, None, inversions

    def clock_of(self, number, pin):
        """Top clock port behind a clock pin, through buffers and clock gates."""
        bit = self.connection(number, pin)
        if bit is None:
            return "unconnected"
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        path = []
        result = None
        inversions = 0
        for _ in range(200):
            if bit in self.clock_cache:
                result = self.clock_cache[bit]
                break
            path.append(bit)
            kind, where, out_pin, flips = self.through_buffers(bit)
            inversions += flips
            if kind == "port":
                result = where + ("~" if inversions % 2 else "")
                break
            if kind == "cell":
                cell = self.netlist.instances[where][1]
                sort, detail = self.kinds.get(cell, ("unknown", {}))
                if sort == "icg" and out_pin == detail["out"]:
                    bit = self.connection(where, detail["clock"])
                    continue
                result = f"? ({cell})"
                break
            result = f"? ({kind} {where})"
            break
        for step in path:
            self.clock_cache[step] = result
        return result

    def sequential_step(self, number, out_pin):
        """For a scan flop or latch driving out_pin: (kind, previous bit, inverts)."""
        name, cell, pins = self.netlist.instances[number]
        info = self.cells[cell]
        function = info["pins"][out_pin].get("function", "")
        if info["ff"] and "SI" in pins and "SE" in info["pins"]:
            ff = info["ff"]
            outputs = []
            for value in (0, 1):
                names = {p: 0 for p in info["pins"]}
                names.update({"SE": 1, "SI": value})
                state = cell_models.evaluate(ff["next_state"], names)
                outputs.append(cell_models.evaluate(function, {ff["states"][0]: state,
                                                               ff["states"][1]: 1 - state}))
            if outputs not in ([0, 1], [1, 0]):
                raise ValueError(f"{cell} does not pass SI to {out_pin}")
            return "flop", self.connection(number, "SI"), outputs == [1, 0]
        if info["latch"]:
            latch = info["latch"]
            data_pin = latch["data_in"].strip()
            outputs = [cell_models.evaluate(function, {latch["states"][0]: v, latch["states"][1]: 1 - v})
                       for v in (0, 1)]
            return "latch", self.connection(number, data_pin), outputs == [1, 0]
        raise ValueError(f"{cell} is neither a scan flop nor a latch")

    def trace(self, chain):
        """Walk back from scan_out[chain] to scan_in[chain]; return (elements, problem)."""
        elements = []
        bit = f"scan_out[{chain}]"
        start = f"scan_in[{chain}]"
        visited = set()
        while True:
            kind, where, pin = self.source(bit)
            if kind == "port":
                if where == start:
                    elements.reverse()
                    return elements, None
                return elements, f"reaches input {where} instead of {start}"
            if kind == "const":
                return elements, f"reaches constant {where}"
            if kind == "none":
                return elements, f"net {where} has no driver"
            if where in visited:
                return elements, "loops back on itself"
            visited.add(where)
            name, cell, pins = self.netlist.instances[where]
            sort, detail = self.kinds.get(cell, ("unknown", {}))
            if sort == "buffer":
                elements.append({"kind": "inverter" if detail["invert"] else "buffer", "name": name,
                                 "cell": cell, "invert": detail["invert"]})
                bit = self.connection(where, detail["in"])
            elif sort in ("flop", "latch"):
                try:
                    step, previous, inverts = self.sequential_step(where, pin)
                except (ValueError, KeyError) as error:
                    return elements, f"stops at {name} ({cell}): {error}"
                clock_pin = "CLK" if "CLK" in pins else next(
                    (p for p, d in self.cells[cell]["pins"].items() if d.get("clock") == "true"), None)
                element = {"kind": step, "name": name, "cell": cell, "invert": int(inverts),
                           "clock": self.clock_of(where, clock_pin)}
                if step == "flop":
                    enable = self.through_buffers(self.connection(where, "SE") or "")
                    element["scan_enable"] = enable[1] if enable[0] == "port" and enable[3] % 2 == 0 else None
                else:
                    element["enable"] = self.cells[cell]["latch"].get("enable", "")
                    try:
                        element["open_low"] = cell_models.evaluate(element["enable"], {clock_pin: 0}) == 1
                    except (KeyError, IndexError):
                        element["open_low"] = False
                elements.append(element)
                bit = previous
            else:
                return elements, f"stops at {name} ({cell}), which is not a buffer, inverter, scan flop or latch"
            if bit is None:
                return elements, f"{name} has no single-bit input on the chain"


def domain_runs(elements):
    """Clock domains in chain order, with the lockup latches between them."""
    runs = []
    for element in elements:
        if element["kind"] == "flop":
            label = element["clock"]
        elif element["kind"] == "latch":
            label = f"lockup latch ({element['cell']} on {element['clock']}, {element['enable']})"
        else:
            continue
        if runs and runs[-1][0] == label:
            runs[-1][1] += 1
        else:
            runs.append([label, 1])
    return runs


def crossing_problems(elements):
    """A change of clock along a chain needs a latch on the launching clock, open while it is low."""
    problems = []
    last_flop = None
    latch = None
    for element in elements:
        if element["kind"] == "latch":
            latch = element
        elif element["kind"] == "flop":
            if last_flop and last_flop["clock"] != element["clock"]:
                if latch is None:
                    problems.append(f"{last_flop['name']} ({last_flop['clock']}) feeds {element['name']} "
                                    f"({element['clock']}) with no lockup latch")
                elif latch["clock"] != last_flop["clock"] or not latch["open_low"]:
                    problems.append(f"lockup latch {latch['name']} on {latch['clock']} ({latch['enable']}) "
                                    f"is not open in the low phase of {last_flop['clock']}")
            last_flop = element
            latch = None
    return problems


# Stimulus and comparison

def stimulus(lengths):
    """Per chain: 0011 from an offset of the chain number, then a walking one; long enough to flush."""
    longest = max(lengths)
    fill = longest + 8
    total = fill + 1 + longest + 8
    streams = []
    for chain in range(len(lengths)):
        bits = [(1 if (cycle + chain) % 4 >= 2 else 0) for cycle in range(fill)]
        walk = [0] * (1 + longest + 8)
        walk[chain] = 1
        streams.append(bits + walk)
    return streams, total


def best_shift(sent, seen):
    """Delay and inversion under which seen matches sent best, or None if none matches most bits."""
    best = None
    for delay in range(0, len(seen) // 2):
        for invert in (0, 1):
            pairs = [(sent[m - delay] ^ invert, seen[m]) for m in range(delay, len(seen))]
            misses = sum(1 for want, got in pairs if str(want) != got)
            if misses * 4 < len(pairs) and (best is None or misses < best[2]):
                best = (delay, invert, misses)
    return best


def shift_note(sent, seen):
    shift = best_shift(sent, seen)
    if shift is None:
        return "no delay or inversion matches three quarters of the bits"
    return f"best match delay {shift[0]} inversion {shift[1]} with {shift[2]} misses"


def run_simulation(work, netlist_path, streams, total, macro_dir, phase, timeout):
    work.mkdir(parents=True, exist_ok=True)
    chains = len(streams)
    stimulus_file = work / "stimulus.mem"
    with open(stimulus_file, "w") as handle:
        for cycle in range(total):
            handle.write("".join(str(streams[c][cycle]) for c in reversed(range(chains))) + "\n")
    files = cell_models.model_list(work, work.parent / "cache", macro_dir)
    files += [str(Path(netlist_path).resolve()), str(WRAPPER), str(HARNESS)]
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    plusargs = [f"+stimulus={stimulus_file}", f"+cycles={total}"]
    if phase == "aligned":
        plusargs += ["+npu_rise=2.0", "+hclk_rise=2.0"]
    command = [str(SIMULATE), "gate", "scan_shift_tb", str(file_list)] + plusargs
    log_path = work / "sim.log"
    print(f"scan: simulating {total} shift cycles ({phase} clocks), log {log_path}", flush=True)
    samples = {}
    done = False
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=ROOT)
        try:
            for line in process.stdout:
                log.write(line)
                words = line.split()
                if len(words) == 3 and words[0] == "SCAN" and words[1].isdigit():
                    samples[int(words[1])] = words[2]
                elif words[:2] == ["SCAN", "PROGRESS"]:
                    print(f"scan: {words[2]} cycles shifted, {time.time() - start:.0f} s", flush=True)
                elif words[:2] == ["SCAN", "DONE"]:
                    done = True
                if time.time() - start > timeout:
                    process.kill()
                    raise SystemExit(f"scan: FAIL simulation passed its time limit of {timeout} s")
            code = process.wait()
        finally:
            if process.poll() is None:
                process.kill()
    elapsed = time.time() - start
    if code != 0 or not done:
        tail = log_path.read_text().splitlines()[-15:]
        print("\n".join(tail))
        raise SystemExit(f"scan: FAIL simulator exited with {code}{'' if done else ' before the end'}")
    if sorted(samples) != list(range(total)):
        raise SystemExit("scan: FAIL the log is missing shift samples")
    rows = [samples[m] for m in range(total)]
    for row in rows:
        if len(row) != chains:
            raise SystemExit(f"scan: FAIL sample width {len(row)} is not {chains}")
    seen = [[row[chains - 1 - c].lower() for row in rows] for c in range(chains)]
    return seen, elapsed


# Main

def check(netlist_path, args):
    """Trace and shift one netlist; return (failures, traced chains, chains that failed)."""
    failures = []
    broken = set()
    work = Path(args.work).resolve() / (Path(netlist_path).name.split(".")[0] + f"_{args.phase}")

    # Read the netlist and the cells' Liberty views
    print(f"scan: reading {netlist_path}", flush=True)
    netlist = Netlist(netlist_path, args.top)
    hierarchy = sorted({cell for _, cell, _ in netlist.instances if cell in netlist.defined})
    if hierarchy:
        raise SystemExit(f"scan: FAIL netlist is not flat: {', '.join(hierarchy[:5])}")
    used = Counter(cell for _, cell, _ in netlist.instances)
    print(f"scan: {len(netlist.instances)} instances of {len(used)} cell types", flush=True)
    cells = cell_models.load_cells(used, Path(args.work).resolve() / "cache")
    connected = {cell for _, cell, pins in netlist.instances if pins}
    unknown = sorted(c for c in used if c not in cells and c in connected)
    if unknown:
        failures.append(f"no Liberty view for {', '.join(unknown[:8])}")
    tracer = Tracer(netlist, cells)

    # Count the scan ports
    ins = netlist.bits_of("scan_in") if "scan_in" in netlist.inputs else []
    outs = netlist.bits_of("scan_out") if "scan_out" in netlist.outputs else []
    if len(ins) != args.chains or len(outs) != args.chains:
        failures.append(f"{len(ins)} scan inputs and {len(outs)} scan outputs, expected {args.chains} each")
    chains = min(len(ins), len(outs))

    # Trace each chain back from its output
    traced = []
    on_chain = set()
    for chain in range(chains):
        elements, problem = tracer.trace(chain)
        flops = [e for e in elements if e["kind"] == "flop"]
        latches = [e for e in elements if e["kind"] == "latch"]
        inversions = sum(e["invert"] for e in elements)
        traced.append({"elements": elements, "problem": problem, "length": len(flops),
                       "inversions": inversions})
        on_chain.update(e["name"] for e in elements)
        if problem:
            broken.add(chain)
            failures.append(f"chain {chain} cannot be traced: {problem} "
                            f"({len(flops)} flops found back from scan_out[{chain}])")
            print(f"scan: chain {chain} cannot be traced: {problem}", flush=True)
            continue
        runs = " > ".join(f"{name} x {count}" if "latch" not in name else name
                          for name, count in domain_runs(elements))
        buffers = sum(1 for e in elements if e["kind"] == "buffer")
        inverters = sum(1 for e in elements if e["kind"] == "inverter")
        print(f"scan: chain {chain}: {len(flops)} flops, {len(latches)} latches, {inverters} inverters, "
              f"{buffers} buffers, {inversions} inversions; {runs}", flush=True)
        for problem in crossing_problems(elements):
            broken.add(chain)
            failures.append(f"chain {chain}: {problem}")
        bad_enable = [e["name"] for e in flops if e.get("scan_enable") != "scan_en"]
        if bad_enable:
            broken.add(chain)
            failures.append(f"chain {chain}: {len(bad_enable)} flops whose SE is not scan_en, "
                            f"first {bad_enable[0]}")

    # Account for every flop
    scan_flops, plain, asynchronous = [], [], []
    for name, cell, pins in netlist.instances:
        info = cells.get(cell)
        if not info or not info["ff"]:
            continue
        if "SI" in info["pins"]:
            scan_flops.append(name)
        elif info["ff"].get("clear") or info["ff"].get("preset"):
            asynchronous.append(name)
        else:
            plain.append(name)
    left_out = [n for n in scan_flops if n not in on_chain and any(fnmatch.fnmatchcase(n, pattern)
                                                                    for pattern in args.off_chain)]
    stranded = [n for n in scan_flops if n not in on_chain and n not in left_out]
    print(f"scan: {len(scan_flops)} scan flops, {sum(t['length'] for t in traced)} on chains, "
          f"{len(asynchronous)} flops with asynchronous pins off the chains, {len(plain)} plain flops",
          flush=True)
    if args.off_chain:
        print(f"scan: {len(left_out)} scan flops left off the chains by name ({', '.join(args.off_chain)}): "
              f"{args.off_chain_reason}", flush=True)
    if stranded:
        failures.append(f"{len(stranded)} scan flops on no chain, first {stranded[0]}")
    if plain:
        failures.append(f"{len(plain)} flops without a scan input, first {plain[0]}")
    lengths = [t["length"] for t in traced if not t["problem"]]
    if lengths:
        print(f"scan: chain lengths {min(lengths)} to {max(lengths)}", flush=True)

    # Shift patterns through every traceable chain
    if args.trace_only:
        print("scan: simulation skipped (--trace-only), so no chain is passed", flush=True)
        failures.append("simulation skipped")
    elif lengths and chains == args.chains:
        streams, total = stimulus([t["length"] for t in traced])
        seen, elapsed = run_simulation(work, netlist_path, streams, total, args.macros, args.phase,
                                       args.timeout)
        print(f"scan: simulation took {elapsed:.0f} s", flush=True)
        for chain, info in enumerate(traced):
            sent = streams[chain]
            length, invert = info["length"], info["inversions"] % 2
            if info["problem"]:
                print(f"scan: chain {chain} untraced; simulated output: {shift_note(sent, seen[chain])}",
                      flush=True)
                continue
            checked = list(range(length, total))
            misses = [m for m in checked if seen[chain][m] != str(sent[m - length] ^ invert)]
            ones = sum(1 for m in checked if sent[m - length] ^ invert)
            if misses:
                broken.add(chain)
                first = misses[0]
                failures.append(f"chain {chain}: {len(misses)} of {len(checked)} bits wrong, first at cycle "
                                f"{first} (got {seen[chain][first]}, sent {sent[first - length]}); "
                                f"{shift_note(sent, seen[chain])}")
                print(f"scan: chain {chain} length {length} FAIL ({len(misses)} of {len(checked)} bits wrong)",
                      flush=True)
            else:
                print(f"scan: chain {chain} length {length} inversions {info['inversions']} PASS "
                      f"({len(checked)} bits compared, {ones} ones, walking one out at cycle "
                      f"{max(lengths) + 8 + chain + length})", flush=True)
    else:
        failures.append("no chain to simulate")
    return failures, traced, broken


def tie_pin(text, instance, pin):
    """Netlist text with one pin of one instance tied low."""
    name = re.escape(instance) + (r"\s+\(" if instance.startswith("\\") else r"\s*\(")
    start = re.search(r"(?<![\w\\$])" + name, text)
    if not start:
        raise SystemExit(f"scan: self-test cannot find {instance} in the netlist text")
    end = text.index(";", start.end())
    body, count = re.subn(r"\." + pin + r"\s*\((?:[^()]|\([^()]*\))*\)", f".{pin}(1'b0)",
                          text[start.end():end], count=1)
    if count != 1:
        raise SystemExit(f"scan: self-test cannot find pin {pin} of {instance}")
    return text[:start.end()] + body + text[end:]


def broken_copy(netlist_path, args, chain, kind):
    """Copy the netlist with one fault on a chain: a scan input cut, or a clock gate's test pin low.
    Returns the copy and the chain that the fault breaks."""
    netlist = Netlist(netlist_path, args.top)
    cells = cell_models.load_cells({c for _, c, _ in netlist.instances}, Path(args.work).resolve() / "cache")
    tracer = Tracer(netlist, cells)
    text = Path(netlist_path).read_text()
    if kind == "cut":
        elements, problem = tracer.trace(chain)
        flops = [e for e in elements if e["kind"] == "flop"]
        if problem or len(flops) < 3:
            raise SystemExit(f"scan: self-test needs a whole chain {chain} of three flops or more")
        victim = flops[len(flops) // 2]["name"]
        text = tie_pin(text, victim, "SI")
        print(f"scan: self-test ties SI of {victim} (flop {len(flops) // 2} of chain {chain}) low", flush=True)
    else:

        # Take the first gated flop, on the given chain if it has one
        numbers = {name: number for number, (name, _, _) in enumerate(netlist.instances)}
        gate = None
        chains = len(netlist.bits_of("scan_out"))
        for candidate in [chain] + [c for c in range(chains) if c != chain]:
            elements, problem = tracer.trace(candidate)
            for flop in (e for e in elements if e["kind"] == "flop"):
                bit = tracer.connection(numbers[flop["name"]], "CLK")
                found, where, _, _ = tracer.through_buffers(bit)
                if found == "cell" and tracer.kinds.get(netlist.instances[where][1], ("",))[0] == "icg":
                    gate, chain = netlist.instances[where][0], candidate
                    break
            if gate:
                break
        if gate is None:
            raise SystemExit("scan: self-test finds no clock gate in front of a chain flop")
        test_pin = next(p for p, d in cells[netlist.instances[numbers[gate]][1]]["pins"].items()
                        if d.get("clock_gate_test_pin") == "true")
        text = tie_pin(text, gate, test_pin)
        print(f"scan: self-test ties {test_pin} of clock gate {gate}, which clocks {flop['name']} on chain "
              f"{chain}, low", flush=True)
    target = Path(args.work).resolve() / "selftest"
    target.mkdir(parents=True, exist_ok=True)
    copy = target / (Path(netlist_path).name.split(".")[0] + f"_{kind}.v")
    copy.write_text(text)
    return copy, chain


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a stitched netlist and shift "
                                                 "patterns through it.")
    parser.add_argument("netlist", help="scan-stitched gate-level netlist")
    parser.add_argument("--top", default="dsc_engine")
    parser.add_argument("--chains", type=int, default=8, help="expected number of chains")
    parser.add_argument("--macros", default=None,
                        help="folder with the SRAM models (default: the macros are black boxes)")
    parser.add_argument("--phase", choices=["staggered", "aligned"], default="staggered",
                        help="clock phases: edges apart (default) or both rising together")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan"))
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time limit in seconds")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and skip the simulation")
    parser.add_argument("--self-test", type=int, metavar="CHAIN", default=None,
                        help="break this chain in a copy of the netlist; pass only if the check fails on it")
    parser.add_argument("--fault", choices=["cut", "gate"], default="cut",
                        help="self-test fault: a scan input tied low, or a clock gate's test pin tied low")
    parser.add_argument("--off-chain", action="append", default=[], metavar="PATTERN",
                        help="scan flops, by instance name, that stand on no chain by design")
    parser.add_argument("--off-chain-reason", default="",
                        help="why the flops of --off-chain stand on no chain, printed with their count")
    args = parser.parse_args()
    if args.off_chain and not args.off_chain_reason:
        parser.error("--off-chain needs --off-chain-reason")
    started = time.time()
    if not Path(args.netlist).exists():
        print(f"scan: FAIL no netlist {args.netlist}")
        return 1

    # Self-test on a copy with one chain cut
    if args.self_test is not None:
        copy, chain = broken_copy(args.netlist, args, args.self_test, args.fault)
        failures, traced, broken = check(copy, args)
        for failure in failures:
            print(f"scan: self-test saw: {failure}")
        print(f"scan: run time {time.time() - started:.0f} s", flush=True)
        wanted = broken == {chain} if args.fault == "cut" else chain in broken
        if wanted:
            print(f"scan: PASS self-test, the check fails on chain {chain} (failing chains {sorted(broken)})")
            return 0
        print(f"scan: FAIL self-test, failing chains {sorted(broken)}, expected chain {chain}")
        return 1

    # Check the netlist as written
    failures, traced, broken = check(args.netlist, args)
    print(f"scan: run time {time.time() - started:.0f} s", flush=True)
    if failures:
        for failure in failures:
            print(f"scan: FAIL {failure}")
        print(f"scan: FAIL {len(failures)} problems")
        return 1
    print(f"scan: PASS {len(traced)} chains, {sum(t['length'] for t in traced)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
