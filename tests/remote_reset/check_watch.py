#!/usr/bin/env python3
import argparse
import json
import re
import sys

# A register of the watched kind is every flop or latch whose clock comes
# from the clk_reg pin through logic alone (the test clock multiplexer and
# the clk_reg gate), that is the whole clk_reg domain. Each must be named by
# a watch of the bind module or left out in the list with its reason.

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="flattened design from yosys write_json")
parser.add_argument("--watch", required=True, help="bind module with the WATCH lines")
parser.add_argument("--left-out", required=True, help="registers left out, one per line with a reason")
parser.add_argument("--write-watch", help="copy of the bind module without the watches that name no clk_reg register")
arguments = parser.parse_args()

problems = []


def problem(text):
    problems.append(text)
    print(f"remote_reset: {text}")


module = json.load(open(arguments.design))["modules"]["cpi"]
cells = module["cells"]
if "clk_reg" not in module["ports"]:
    sys.exit("remote_reset: the design has no clk_reg port")


def is_state(cell):
    kind = cell["type"]
    if kind.startswith("$"):
        return "ff" in kind or "latch" in kind or kind == "$sr"
    return kind.startswith("sky130_fd_sc_hd__") and ("Q" in cell["connections"] or "Q_N" in cell["connections"])


def clock_of(cell):
    for port in ("CLK", "EN", "GATE"):
        if port in cell["connections"]:
            return cell["connections"][port]
    return []


# clock cone of clk_reg
# Standard cells and yosys' own cells pass the clock on; a macro or a state
# element ends the cone.
cone = set(module["ports"]["clk_reg"]["bits"])
grown = True
while grown:
    grown = False
    for cell in cells.values():
        kind = cell["type"]
        if is_state(cell) or not (kind.startswith("$") or kind.startswith("sky130_fd_sc_hd__")):
            continue
        directions = cell["port_directions"]
        inputs = [bit for port, bits in cell["connections"].items() if directions[port] == "input" for bit in bits]
        if not any(bit in cone for bit in inputs):
            continue
        for port, bits in cell["connections"].items():
            if directions[port] == "output":
                for bit in bits:
                    if isinstance(bit, int) and bit not in cone:
                        cone.add(bit)
                        grown = True

# clk_reg registers
# yosys-slang names each driver cell after the variable or array element
# that it drives, which is also how the watch names it.
registers = {}
for name, cell in cells.items():
    if cell["type"].startswith("$mem"):
        clocks = [bit for port, bits in cell["connections"].items() if "CLK" in port for bit in bits]
        if any(bit in cone for bit in clocks):
            memory = cell["parameters"].get("MEMID", name).lstrip("\\")
            problem(f"{memory} is a clk_reg array kept as a memory, so its words cannot be named")
        continue
    if not is_state(cell) or not any(bit in cone for bit in clock_of(cell)):
        continue
    if cell["type"].startswith("$"):
        match = re.fullmatch(r"\$driver\$(.+)", name)
        if not match:
            problem(f"clk_reg flop {name} ({cell['attributes'].get('src', 'no source')}) has no register name")
            continue
        name = match.group(1)
    registers[name] = registers.get(name, 0) + len(cell["connections"].get("Q", []))

if not registers:
    problem("no clk_reg register found in the design")


def resolve(term, where):
    match = re.fullmatch(r"([\w.]+(?:\[\d+\])*)(?:\[(\d+):(\d+)\])?", term)
    if not match:
        problem(f"{where}: {term} is not a register, an element or a range of elements")
        return []
    base, high, low = match.groups()
    if high is None:
        found = [name for name in registers if name == base or name.startswith(base + "[")]
    else:
        step = 1 if int(high) >= int(low) else -1
        found = [f"{base}[{index}]" for index in range(int(low), int(high) + step, step)]
        found = [name for name in found if name in registers]
        if len(found) != abs(int(high) - int(low)) + 1:
            found = []
    if not found:
        problem(f"{where}: {term} names no clk_reg register")
    return found


# watched registers
source = open(arguments.watch).read()
text = re.sub(r"//.*", "", source)
watch_call = r"`WATCH\(\s*(\w+)\s*,\s*([^()]*?)\s*\)"
watched = {}
unresolved = set()
for label, signal in re.findall(watch_call, text):
    for term in signal.strip("{} \n").split(","):
        term = re.sub(r"\s+", "", term)
        if not term.startswith("cpi_tb.dut."):
            problem(f"watch {label}: {term} is outside cpi_tb.dut")
            unresolved.add(label)
            continue
        found = resolve(term[len("cpi_tb.dut."):], f"watch {label}")
        if not found:
            unresolved.add(label)
        for name in found:
            watched[name] = label
if not watched:
    problem(f"no WATCH line found in {arguments.watch}")

# Another RTL (RTL=) may lack some watched registers. The bench is then built
# without those watches, so that the simulation still runs beside this failure.
if arguments.write_watch:
    kept = re.sub(watch_call, lambda match: "" if match.group(1) in unresolved else match.group(0), source)
    open(arguments.write_watch, "w").write(kept)

# registers left out
left_out = {}
for number, line in enumerate(open(arguments.left_out), 1):
    if not line.strip():
        continue
    fields = line.split(None, 1)
    if len(fields) < 2:
        problem(f"left-out line {number}: {fields[0]} has no reason")
        continue
    for name in resolve(fields[0], f"left-out line {number}"):
        if name in watched:
            problem(f"left-out line {number}: {name} is also watched by {watched[name]}")
        left_out[name] = fields[1].strip()

for name in sorted(registers):
    if name not in watched and name not in left_out:
        problem(f"clk_reg register {name} ({registers[name]} bits) is neither watched nor left out with a reason")

if problems:
    print(f"remote_reset: watch list check failed, {len(problems)} problems")
    sys.exit(1)
bits = sum(registers.values())
print(f"remote_reset: watch list covers {len(registers)} clk_reg registers ({bits} bits), "
      f"{len(registers) - len(left_out)} watched and {len(left_out)} left out")
