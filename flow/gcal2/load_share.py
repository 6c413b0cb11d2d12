#!/usr/bin/env python3
# Register load share

import argparse
import collections
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# flop types: extra pins, enable pin, sync reset loads past the enable
FLOPS = {
    "$dff": ([], None, False),
    "$dffe": (["EN"], "EN", False),
    "$sdff": (["SRST"], None, False),
    "$sdffe": (["SRST", "EN"], "EN", True),
    "$sdffce": (["SRST", "EN"], "EN", False),
    "$adff": (["ARST"], None, False),
    "$adffe": (["ARST", "EN"], "EN", False),
    "$aldff": (["ALOAD", "AD"], None, False),
    "$aldffe": (["ALOAD", "AD", "EN"], "EN", False),
}

COUNTER = """\
// Load counter

module load_count #(
  parameter string NAME = "",
  parameter int POLARITY = 1
) (
  input logic clk,
  input logic load
);

  longint unsigned edges = 0;
  longint unsigned loads = 0;
  longint unsigned signature = 0;
  longint unsigned mix;

  // Hash the edge numbers of the loads, so that flops loading in the same cycles can be told apart from others.
  assign mix = (edges + 1) * 64'h9E37_79B9_7F4A_7C15;

  if (POLARITY != 0) begin : g_rise
    always @(posedge clk) begin
      edges <= edges + 1;
      if (load) begin
        loads <= loads + 1;
        signature <= signature ^ mix ^ (mix >> 29);
      end
    end
  end else begin : g_fall
    always @(negedge clk) begin
      edges <= edges + 1;
      if (load) begin
        loads <= loads + 1;
        signature <= signature ^ mix ^ (mix >> 29);
      end
    end
  end

  final $display("LOADS %s %0d %0d %0d", NAME, edges, loads, signature);

endmodule
"""


def fail(message):
    print(f"load_share: FAIL {message}")
    sys.exit(1)


def read_list(path):
    if not path.is_file():
        fail(f"file list {path} is missing")
    files = []
    for line in path.read_text().splitlines():
        line = re.sub(r"(//|#).*", "", line).strip()
        if not line or line[0] in "+-":
            continue
        name = ROOT / line
        if not name.is_file():
            fail(f"{line} in {path} is missing")
        files.append(name)
    if not files:
        fail(f"file list {path} names no file")
    return files


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if done.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {done.returncode}, see {log}")


def techmap_rules():
    rules = []
    for kind, (ports, enable, reset_loads) in FLOPS.items():
        pins = ["CLK"] + ports
        params = ["WIDTH", "CLK_POLARITY"] + [f"{port}_POLARITY" for port in ports if port != "AD"]
        params += [f"{port}_VALUE" for port in ports if port in ("SRST", "ARST")]
        if enable is None:
            load = "1'b1"
        else:
            load = f"{enable} == {enable}_POLARITY"
            if reset_loads:
                load = f"({load}) || (SRST == SRST_POLARITY)"
        lines = [f'(* techmap_celltype = "{kind}" *)', f"module count_{kind[1:]} ({', '.join(pins + ['D', 'Q'])});"]
        lines += [f"  parameter {param} = 1;" for param in params]
        lines.append('  parameter _TECHMAP_CELLNAME_ = "";')
        lines += [f"  input {'[WIDTH-1:0] ' if pin == 'AD' else ''}{pin};" for pin in pins]
        lines += ["  input [WIDTH-1:0] D;", "  output [WIDTH-1:0] Q;"]
        assign = ", ".join(f".{param}({param})" for param in params)
        connect = ", ".join(f".{pin}({pin})" for pin in pins + ["D", "Q"])
        lines.append(f"  \\{kind} #({assign}) _TECHMAP_REPLACE_ ({connect});")
        lines.append("  load_count #(.NAME(_TECHMAP_CELLNAME_), .POLARITY(CLK_POLARITY)) _TECHMAP_REPLACE_.count "
                     f"(.clk(CLK), .load({load}));")
        lines.append("endmodule\n")
        rules.append("\n".join(lines))
    return "\n".join(rules)


def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index))
    return names


def ranges(positions):
    spans = []
    for position in sorted(positions):
        if spans and position == spans[-1][1] + 1:
            spans[-1][1] = position
        else:
            spans.append([position, position])
    return ",".join(f"{high}" if low == high else f"{high}:{low}" for low, high in reversed(spans))


def family(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


parser = argparse.ArgumentParser(description="Share of core_clk cycles in which each register group loads")
parser.add_argument("--build", default="build/gcal2/load_share", help="build folder")
parser.add_argument("--rtl-files", default="build/gcal_eco2/src/rtl/files.f", help="RTL file list")
parser.add_argument("--bench", default="build/gcal_eco2/src/tb/gcal_tb.sv", help="testbench")
parser.add_argument("--models", default="tb/macros/files.f", help="macro and clock gate model list")
parser.add_argument("--release", default="1.2", help="release named in the outputs")
parser.add_argument("--top", default="gcal")
parser.add_argument("--bench-top", default="gcal_tb")
parser.add_argument("--test", default="workload")
parser.add_argument("--period-ns", default="0.7407")
parser.add_argument("--min-bits", type=int, default=8)
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

# Read the file lists
start = time.time()
build = ROOT / args.build
build.mkdir(parents=True, exist_ok=True)
stem = "load_share_" + args.release.replace(".", "_")
rtl = read_list(ROOT / args.rtl_files)
models = read_list(ROOT / args.models)
bench = ROOT / args.bench
if not bench.is_file():
    fail(f"bench {args.bench} is missing")
model_names = []
for model in models:
    model_names += re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M)
print(f"load_share: {len(rtl)} RTL files from {args.rtl_files}, models {' '.join(model_names)}")

# Elaborate, extract enables and attach a counter to every flop
print("load_share: elaborating")
(build / "count_map.v").write_text(techmap_rules())
blackboxes = " ".join(f"--blackboxed-module {name}" for name in model_names)
sources = " ".join(str(path) for path in models + rtl)
script = f"""\
# Keep arrays as registers, because arrays written on more than one clock do not map from memories.
read_slang --no-implicit-memories --top {args.top} {blackboxes} {sources}
hierarchy -top {args.top}
write_json {build}/registers.json
proc
# Map bitwise muxes first, so that a write to one array element gives that element its own enable.
techmap t:$bwmux
opt_expr
opt_clean
opt_dff
opt_clean
rename -enumerate -pattern flop_% t:$*dff*
write_json {build}/flops.json
techmap -max_iter 1 -map {build}/count_map.v
opt_clean
write_verilog -noattr {build}/netlist.v
"""
(build / "elaborate.ys").write_text(script)
run(["yosys", "-s", str(build / "elaborate.ys")], build / "elaborate.log", 1800)

# Name each register bit after its variable and array element in the elaborated RTL
registers = json.loads((build / "registers.json").read_text())["modules"][args.top]
variables = {name for name, net in registers["netnames"].items() if "hdlname" in net["attributes"]}
names = bit_names(registers)
owners = {}
elements = collections.defaultdict(set)
for cell_name, cell in registers["cells"].items():
    if cell["type"] not in FLOPS:
        continue
    driver = cell_name.removeprefix("$driver$")
    found = [name for name in variables if driver == name or (driver.startswith(name) and driver[len(name)] in "[.")]
    if not found:
        fail(f"flop {cell_name} drives no variable of the RTL")
    variable = max(found, key=len)
    register = variable + re.match(r"(\[\d+\])*", driver[len(variable):]).group(0)
    index = {bit: position for position, bit in enumerate(registers["netnames"][variable]["bits"])}
    for bit in cell["connections"]["Q"]:
        if bit not in index:
            fail(f"flop {cell_name} drives bits outside {variable}")
        elements[register].add(index[bit])
        for pair in names.get(bit, []):
            owners[pair] = (register, index[bit])
widths = {register: len(positions) for register, positions in elements.items()}

design = json.loads((build / "flops.json").read_text())["modules"][args.top]
names = bit_names(design)
ports = {net["bits"][0]: port for port, net in design["ports"].items() if len(net["bits"]) == 1}
drivers = {}
for cell_name, cell in design["cells"].items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) == "output":
            for bit in bits:
                drivers[bit] = (cell_name, cell)

flops = {}
problems = []
for cell_name, cell in design["cells"].items():
    kind = cell["type"]
    unknown = kind.startswith("$") and "ff" in kind.lower() and kind not in FLOPS
    if "latch" in kind.lower() or kind.startswith("$mem") or unknown:
        problems.append(f"{cell_name} is a {kind}, which this measurement does not handle")
        continue
    if kind not in FLOPS:
        continue
    bits = []
    for bit in cell["connections"]["Q"]:
        found = {owners[pair] for pair in names.get(bit, []) if pair in owners}
        if len({register for register, _ in found}) != 1:
            problems.append(f"{cell_name} bit {bit} has {len(found)} register names")
            continue
        bits.append(found.pop())
    flops[cell_name] = (kind, cell, bits)
if problems:
    print("\n".join(problems[:20]))
    fail(f"{len(problems)} flop bits or cells cannot be named")
print(f"load_share: {sum(len(bits) for _, _, bits in flops.values())} flops in {len(flops)} cells")

# Trace every flop clock to a clock port through its chain of clock gates
direct = {ports[cell["connections"]["CLK"][0]] for _, cell, _ in flops.values()
          if cell["connections"]["CLK"][0] in ports}
if "core_clk" not in direct:
    fail("no flop is clocked by core_clk")
gates = {}


def trace(bit, user):
    if bit in ports:
        return ports[bit], None
    if bit not in drivers or drivers[bit][1]["type"].startswith("$"):
        fail(f"the clock of {user} comes from no port and no clock gate")
    gate_name, gate = drivers[bit]
    label = gate_name.rsplit(".", 1)[0]
    if label not in gates:
        inputs = [source for pin, source_bits in gate["connections"].items()
                  if gate.get("port_directions", {}).get(pin) == "input" for source in source_bits]
        sources = [source for source in inputs if (source in ports and ports[source] in direct)
                   or (source in drivers and drivers[source][1]["type"] == gate["type"])]
        if len(sources) != 1:
            fail(f"clock gate {gate_name} has {len(sources)} clock inputs")
        root, parent = trace(sources[0], gate_name)
        gates[label] = {"bit": bit, "root": root, "source": parent or root}
    return gates[label]["root"], label


clocks = {}
for cell_name, (kind, cell, bits) in flops.items():
    bit = cell["connections"]["CLK"][0]
    if bit not in clocks:
        clocks[bit] = trace(bit, cell_name)

# Count the edges of every clock port and gate output
binds = [f'bind {args.top} load_count #(.NAME("{port}")) u_count_{port} (.clk({port}), .load(1\'b1));'
         for port in sorted(direct)]
for number, (label, gate) in enumerate(sorted(gates.items())):
    nets = sorted((len(design["netnames"][name]["bits"]), name, index) for name, index in names[gate["bit"]]
                  if not name.startswith("$"))
    if not nets:
        fail(f"the output of clock gate {label} has no name in the netlist")
    width, net, index = nets[0]
    signal = f"\\{net} " + (f"[{index}]" if width > 1 else "")
    binds.append(f'bind {args.top} load_count #(.NAME("gate:{label}")) u_count_gate_{number} '
                 f"(.clk({signal}), .load(1'b1));")
(build / "count.sv").write_text(COUNTER + "\n" + "\n".join(binds) + "\n")

# Build the bench on the counted netlist
print(f"load_share: building the simulator in {build / 'obj'}")
# Build at -O0, because the bench's main task takes some 20 minutes to compile with optimization.
verilate = ["verilator", "--cc", "--main", "--exe", "--build", "-j", str(args.jobs), "--timing",
            "--timescale", "1ns/1ps", "--top-module", args.bench_top, "-o", "bench", "--Mdir", str(build / "obj"),
            "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
            "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"]
verilate += [str(path) for path in models] + [str(build / "count.sv"), str(build / "netlist.v"), str(bench)]
run(verilate, build / "build.log", 3600)

# Run the test
plusargs = ["+verilator+seed+1", f"+test={args.test}", f"+period_ns={args.period_ns}"]
print(f"load_share: running {' '.join(plusargs[1:])}")
run([str(build / "obj" / "bench")] + plusargs, build / "sim.log", 1800)
log = (build / "sim.log").read_text().splitlines()
if "BENCH PASS" not in log or any(line.startswith("BENCH FAIL") for line in log):
    fail(f"the bench did not pass, see {build / 'sim.log'}")

# Read the counters
counts = {}
for line in log:
    if line.startswith("LOADS"):
        found = re.fullmatch(r"LOADS (\S+) (\d+) (\d+) (\d+)", line)
        if not found or found.group(1) in counts:
            fail(f"unparsed or repeated counter line: {line}")
        counts[found.group(1)] = tuple(int(found.group(index)) for index in (2, 3, 4))
missing = [name for name in list(flops) + sorted(direct) + [f"gate:{label}" for label in gates] if name not in counts]
if missing:
    fail(f"{len(missing)} counters are missing from the run, first {missing[0]}")
cycles = counts["core_clk"][0]
if cycles == 0:
    fail("no core_clk cycle was counted")
print(f"load_share: {cycles} core_clk cycles")

# Check that every flop saw each edge of its clock port or gate
for cell_name, (kind, cell, bits) in flops.items():
    port, gate = clocks[cell["connections"]["CLK"][0]]
    source = f"gate:{gate}" if gate else port
    if counts[cell_name][0] != counts[source][0]:
        fail(f"{cell_name} saw {counts[cell_name][0]} edges of {source}, which had {counts[source][0]}")

# Group the bits of a register that loaded in the same cycles. Elaboration gives the bits of one array element
# separate enable nets of equal function, so the nets themselves cannot tell the groups.
groups = collections.OrderedDict()
for cell_name, (kind, cell, bits) in flops.items():
    for register in sorted({register for register, _ in bits}):
        key = (register, cell["connections"]["CLK"][0], counts[cell_name])
        group = groups.setdefault(key, {"positions": set(), "enables": set(), "kinds": set()})
        group["positions"] |= {position for name, position in bits if name == register}
        group["enables"].add(FLOPS[kind][1] is not None)
        group["kinds"].add(kind)

# Turn each group into a row
rows = []
for (register, clock_bit, (seen, loads, _)), group in groups.items():
    port, gate = clocks[clock_bit]
    positions = group["positions"]
    low = min(elements[register])
    part = "" if len(positions) == widths[register] else f"[{ranges(position - low for position in positions)}]"
    rows.append({
        "register": register,
        "part": part,
        "bits": len(positions),
        "loads": loads,
        "edges": seen,
        "share": 100.0 * loads / cycles,
        "own": 100.0 * loads / seen if seen else 0.0,
        "clock": f"gated by {gate}" if gate else port,
        "enable": {(True,): "yes", (False,): "no"}.get(tuple(group["enables"]), "partly"),
        "kinds": " ".join(sorted(group["kinds"])),
    })

# Pick the groups to list and total the flops
listed = [row for row in rows if row["bits"] >= args.min_bits]
listed.sort(key=lambda row: (-row["bits"] * (100.0 - row["share"]), row["register"]))
total = sum(row["bits"] for row in rows)
listed_bits = sum(row["bits"] for row in listed)
holding = sum(row["bits"] for row in listed if row["share"] < 50.0)

# Write the per-instance table
header = ["register", "bits", "loads", "clock_edges", "load_pct", "hold_pct", "own_clock_pct", "clock", "enable",
          "flop_types"]
tsv = ["\t".join(header)]
for row in listed:
    tsv.append("\t".join([row["register"] + row["part"], str(row["bits"]), str(row["loads"]), str(row["edges"]),
                          f"{row['share']:.2f}", f"{100.0 - row['share']:.2f}", f"{row['own']:.2f}", row["clock"],
                          row["enable"], row["kinds"]]))
(build / f"{stem}.tsv").write_text("\n".join(tsv) + "\n")

# Summarize generate and array families
families = collections.OrderedDict()
for row in listed:
    key = (family(row["register"]) + row["part"], row["bits"], family(row["clock"]), row["enable"])
    families.setdefault(key, []).append(row)
family_rows = []
for (name, bits, clock, enable), members in families.items():
    shares = [member["share"] for member in members]
    mean = sum(shares) / len(shares)
    spread = f"{min(shares):.1f} to {max(shares):.1f}" if len(members) > 1 else ""
    own = sum(member["own"] for member in members) / len(members)
    family_rows.append((bits * len(members) * (100.0 - mean), [
        f"``{name}``", str(len(members)), str(bits), f"{mean:.1f}", spread, f"{100.0 - mean:.1f}", f"{own:.1f}",
        clock, enable]))
family_rows.sort(key=lambda item: -item[0])

# Write the summary document
gate_rows = []
for label, gate in sorted(gates.items()):
    opened = counts[f"gate:{label}"][0]
    behind = sum(row["bits"] for row in rows if row["clock"] == f"gated by {label}")
    gate_rows.append([f"``{label}``", gate["source"], str(opened), f"{100.0 * opened / cycles:.1f}", str(behind)])

pieces = collections.defaultdict(list)
for row in rows:
    pieces[row["register"]].append(row["bits"])
removed = sorted(register for register, width in widths.items() if width >= args.min_bits and register not in pieces)
split = sorted(register for register, bits in pieces.items()
               if widths[register] >= args.min_bits and max(bits) < args.min_bits)

title = f"Register load share, release {args.release}"
rst = [title, "=" * len(title), "",
       f"The tables give, for every register group of release {args.release} with {args.min_bits} bits or more, "
       f"the share of core_clk cycles in which the group loads. The ``{args.test}`` test ran at a core_clk period "
       f"of {args.period_ns} ns for {cycles} core_clk cycles and passed. A group is the set of bits of one register "
       "of one instance that share a clock and load in the same cycles. A group without an enable loads on every "
       "edge of its clock. Groups behind a clock gate load only while their gate is open, and their share is still "
       "taken over all core_clk cycles. Registers on apb_clk are counted against core_clk cycles as well.",
       "",
       "Registers and their enables come from elaboration of the RTL, with the enables found where a register "
       "keeps its value. Every flop of that netlist carries a counter of the clock edges at which it loads, and "
       "the bench ran on the counted netlist. An array element is one register.",
       "",
       f"This file is generated by flow/gcal2/load_share.py from the sources in {args.rtl_files}.",
       "",
       "Clock gates", "-----------", ""]
rst += list_table("Clock gate open share", ["Gate", "Clock in", "Open cycles", "Open (%)", "Flops behind"],
                  gate_rows, [40, 25, 12, 11, 12])
rst += ["", "Totals", "------", ""]
rst += list_table("Flop totals", ["Flops", "Count"], [
    ["All flops", str(total)],
    [f"Flops in groups of {args.min_bits} bits or more", str(listed_bits)],
    ["Flops in those groups that hold in more than half of the cycles", str(holding)],
], [70, 30])
rst += ["", "Registers", "---------", "",
        "Rows are register families, with generate and array indices replaced by ``*``, sorted by the flop "
        "cycles held. Bits are per copy. The load share is the mean over the copies, with the range where "
        "copies differ. Own clock gives the loads per edge of the group's own clock, which is the open gate for a "
        "gated group and apb_clk for the register file. The per-instance figures are in the TSV file of the same "
        "name.", ""]
rst += list_table("Load share of register groups", ["Register", "Copies", "Bits", "Load (%)", "Load range (%)",
                                                     "Holds (%)", "Own clock (%)", "Clock", "Enable"],
                  [cells for _, cells in family_rows], [32, 6, 5, 7, 11, 7, 7, 17, 8])
if removed:
    rst += ["", "Elaboration removed these registers as unused or constant, so they have no flops: "
            + ", ".join(f"``{register}``" for register in removed) + "."]
if split:
    rst += ["", f"These registers of {args.min_bits} bits or more split into narrower groups that load in "
            "different cycles, so the table leaves them out: "
            + ", ".join(f"``{register}`` ({'+'.join(map(str, pieces[register]))} bits)" for register in split) + "."]
(build / f"{stem}.rst").write_text("\n".join(rst) + "\n")

print(f"load_share: {len(listed)} groups of {args.min_bits} bits or more have {listed_bits} of the {total} flops")
print(f"load_share: {holding} flops are in groups that hold in more than half of the cycles")
if split or removed:
    print(f"load_share: {len(split)} registers split into narrower groups, {len(removed)} removed in elaboration")
if gate_rows:
    shares = [float(gate[3]) for gate in gate_rows]
    print(f"load_share: {len(gate_rows)} clock gates, open {min(shares)}% to {max(shares)}% of core_clk cycles")
print(f"load_share: wrote {build / stem}.rst and .tsv in {time.time() - start:.0f} s")
