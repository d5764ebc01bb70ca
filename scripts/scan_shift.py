import json
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import settings

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = os.path.join(REPOSITORY, "macros")
THREADS = "4"

CELL_NAME = re.compile(r"(\w+)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
STORAGE = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
PASS_THROUGH = re.compile(r"(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")

# Resets are active low and stay released for the whole shift.
HELD_HIGH = ("test_mode", "scan_en", "rst_n", "axi_rst_n")
CLOCK_PORT = "clk"
HALF_PERIOD_NS = 5
CLOCK_TO_Q_NS = 0.1
SEED = 7411
EXTRA_CYCLES = 48


# TRACE (inside openroad)

def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def scan_sinks(net, inversions, cells, seen):
    """SI pins and scan outputs that a net reaches through buffers and inverters."""
    sinks = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            sinks.append((bterm.getName(), None, inversions, cells))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
            sinks.append((inst.getName(), inst, inversions, cells))
        elif PASS_THROUGH.match(master) and inst.getName() not in seen:
            seen.add(inst.getName())
            next_net = output_net(inst)
            if next_net is not None:
                sinks += scan_sinks(next_net, inversions + bool(INVERTING.match(master)),
                                    cells + 1, seen)
    return sinks


def clock_root(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return "(none)"
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            return net.getName()
        master = source.getInst().getMaster().getName()
        if CLOCK_GATE.match(master):
            net = source.getInst().findITerm("CLK").getNet()
        elif PASS_THROUGH.match(master):
            net = source.getInst().findITerm("A").getNet()
        else:
            return net.getName()
    return "(loop)"


def trace_chain(block, index, owner):
    record = {"index": index, "flops": [], "inversions": 0, "buffers": 0, "end": None,
              "problem": None}
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        record["problem"] = f"scan_in[{index}] missing or unconnected"
        return record
    net = port.getNet()
    last = f"scan_in[{index}]"
    while True:
        sinks = scan_sinks(net, 0, 0, set())
        if not sinks:
            record["problem"] = f"chain ends at {last}, which reaches no SI pin or scan output"
            return record
        if len(sinks) > 1:
            names = ", ".join(sink[0] for sink in sinks[:4])
            record["problem"] = f"{last} reaches {len(sinks)} scan inputs ({names})"
            return record
        name, flop, inversions, cells = sinks[0]
        record["inversions"] += inversions
        record["buffers"] += cells
        if flop is None:
            record["end"] = name
            return record
        if name in owner:
            record["problem"] = f"{last} reaches {name}, already in chain {owner[name]}"
            return record
        owner[name] = index
        record["flops"].append(name)
        record["inversions"] += 1
        last = name
        net = output_net(flop)
        if net is None:
            record["problem"] = f"output of {name} is unconnected"
            return record


def trace(database, out_dir, chain_count):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()

    owner = {}
    chains = [trace_chain(block, index, owner) for index in range(chain_count)]
    insts = {inst.getName(): inst for inst in block.getInsts()}
    for chain in chains:
        roots = [clock_root(insts[name]) for name in chain["flops"]]
        chain["clocks"] = [root for position, root in enumerate(roots)
                           if position == 0 or root != roots[position - 1]]

    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            masters[master.getName()] = {
                "block": master.getType() == "BLOCK",
                "pins": [[mterm.getName(), mterm.getIoType()] for mterm in master.getMTerms()
                         if mterm.getSigType() not in ("POWER", "GROUND")]}

    ports = [[bterm.getName(), bterm.getIoType()] for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")]
    result = {
        "chains": chains,
        "scan_in_ports": sum(1 for name, _ in ports if name.startswith("scan_in[")),
        "scan_out_ports": sum(1 for name, _ in ports if name.startswith("scan_out[")),
        "scan_flops": sorted(name for name, inst in insts.items()
                             if SCAN_FLOP.match(inst.getMaster().getName())),
        "storage": sorted(name for name, inst in insts.items()
                          if STORAGE.match(inst.getMaster().getName())),
        "masters": masters,
        "ports": ports,
    }
    design.evalTclString(f"write_verilog {os.path.join(out_dir, 'netlist.v')}")
    with open(os.path.join(out_dir, "trace.json"), "w") as file:
        json.dump(result, file)


# STRUCTURE CHECKS

def bare(name):
    return name.replace("\\", "")


def check_structure(result, chain_count, excluded):
    problems = []
    if result["scan_in_ports"] != chain_count or result["scan_out_ports"] != chain_count:
        problems.append(f"{result['scan_in_ports']} scan_in and {result['scan_out_ports']} "
                        f"scan_out ports, expected {chain_count}")
    chains = result["chains"]
    for chain in chains:
        if chain["problem"] is None and chain["end"] != f"scan_out[{chain['index']}]":
            chain["problem"] = f"scan_in[{chain['index']}] arrives at {chain['end']}"
        if chain["problem"]:
            problems.append(f"chain {chain['index']}: {chain['problem']}")

    lengths = [len(chain["flops"]) for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chains unbalanced, lengths {min(lengths)} to {max(lengths)}")

    chained = set()
    for chain in chains:
        chained.update(chain["flops"])
    unchained = sorted(set(result["scan_flops"]) - chained)
    if unchained:
        problems.append(f"{len(unchained)} SDFH flops in no chain ({', '.join(unchained[:3])})")

    outside = {bare(name) for name in result["storage"]} - {bare(name) for name in chained}
    extra = sorted(outside - excluded)
    missing = sorted(excluded - outside)
    if extra:
        problems.append(f"{len(extra)} flops outside chains not excluded ({', '.join(extra[:3])})")
    if missing:
        problems.append(f"excluded flops not found outside chains ({', '.join(missing)})")
    return problems


# SIMULATION MODELS

def kit_blocks(platform_dir):
    """Modules and primitives of the kit's RVT cell models, each kept once."""
    folder = os.path.join(platform_dir, "verilog", "stdcell")
    files = sorted(name for name in os.listdir(folder) if re.search(r"_RVT_TT_\w+\.v$", name))
    if not files:
        raise RuntimeError(f"no RVT cell models in {folder}")
    blocks = {}
    pattern = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
    for name in files:
        for match in pattern.finditer(open(os.path.join(folder, name)).read()):
            blocks.setdefault(match.group(2), match.group(0))
    return blocks


def write_models(result, out_dir, platform_dir):
    """Cell models for the netlist, and the cell names to use in its simulation copy."""
    blocks = kit_blocks(platform_dir)
    used = set()
    renames = {}
    generated = []
    macro_files = []
    for master, info in sorted(result["masters"].items()):
        pins = info["pins"]
        if info["block"]:
            path = os.path.join(MACRO_MODELS, f"{master}.sv")
            if not os.path.isfile(path):
                raise RuntimeError(f"no model for macro {master}")
            macro_files.append(path)
            continue

        # Taps, fill and antenna cells have no function.
        if all(direction == "INPUT" for _, direction in pins):
            names = ", ".join(pin for pin, _ in pins)
            inputs = f"\n  input {names};" if pins else ""
            generated.append(f"module {master} ({names});{inputs}\nendmodule\n")
            continue

        match = CELL_NAME.match(master)
        kit = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if kit not in blocks:
            raise RuntimeError(f"no simulation model for {master}")
        used.add(kit)
        if not STORAGE.match(master):
            renames[master] = kit
            continue

        # Flop outputs are delayed so that no flop sees a neighbour's new value on the edge
        # where the clock reaches it a few delta cycles late through a clock gate or buffer.
        wrapper = f"scan_sim_{master}"
        renames[master] = wrapper
        outputs = [pin for pin, direction in pins if direction == "OUTPUT"]
        inputs = [pin for pin, direction in pins if direction == "INPUT"]
        connections = ", ".join(f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})"
                                for pin, _ in pins)
        lines = [f"module {wrapper} ({', '.join(pin for pin, _ in pins)});",
                 f"  output {', '.join(outputs)};",
                 f"  input {', '.join(inputs)};",
                 f"  wire {', '.join(pin + '_cell' for pin in outputs)};",
                 f"  {kit} model ({connections});"]
        lines += [f"  assign #{CLOCK_TO_Q_NS} {pin} = {pin}_cell;" for pin in outputs]
        generated.append("\n".join(lines + ["endmodule", ""]))

    primitives = [name for name, text in blocks.items() if text.startswith("primitive")]
    with open(os.path.join(out_dir, "cell_models.v"), "w") as file:
        file.write("`timescale 1ns/10ps\n")
        for name in primitives + sorted(used):
            file.write(blocks[name] + "\n\n")
        file.write("\n".join(generated))
    return renames, macro_files


def write_netlist(out_dir, renames):
    text = open(os.path.join(out_dir, "netlist.v")).read()
    pattern = re.compile(r"^(\s*)(\w+_ASAP7_75t_\w+)(\s)", re.M)
    text = pattern.sub(lambda m: m.group(1) + renames.get(m.group(2), m.group(2)) + m.group(3),
                       text)
    with open(os.path.join(out_dir, "netlist_sim.v"), "w") as file:
        file.write("`timescale 1ns/1ps\n" + text)


# TESTBENCH

def port_buses(ports):
    buses = {}
    for name, direction in ports:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    return buses


def write_testbench(result, out_dir, cycles, chain_count):
    buses = port_buses(result["ports"])
    for name in HELD_HIGH + (CLOCK_PORT, "scan_in", "scan_out"):
        if name not in buses:
            raise RuntimeError(f"port {name} not found")
    declarations = []
    connections = []
    for name, bus in sorted(buses.items()):
        width = f"[{max(bus['bits'])}:{min(bus['bits'])}] " if bus["bits"] else ""
        if bus["direction"] == "OUTPUT":
            declarations.append(f"  wire {width}{name};")
        elif bus["direction"] != "INPUT":
            raise RuntimeError(f"port {name} is {bus['direction']}")
        elif name in HELD_HIGH:
            declarations.append(f"  logic {width}{name} = '1;")
        else:
            declarations.append(f"  logic {width}{name} = '0;")
        connections.append(f".{name}({name})")

    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

{chr(10).join(declarations)}

  logic [{chain_count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer record;

  harq_combiner dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  always #{HALF_PERIOD_NS} {CLOCK_PORT} = ~{CLOCK_PORT};

  // SAMPLE AND DRIVE
  // The output is read just before the rising edge that takes in the same cycle's input.
  initial begin
    $readmemh("patterns.hex", pattern);
    record = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      if (cycle > 0) @(negedge {CLOCK_PORT});
      $fdisplay(record, "%0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(record);
    $display("scan shift simulation: %0d cycles", {cycles});
    $finish;
  end

endmodule
"""
    with open(os.path.join(out_dir, "scan_shift_tb.sv"), "w") as file:
        file.write(text)


def write_patterns(out_dir, cycles, chain_count):
    generator = random.Random(SEED)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chain_count)]
    if len({tuple(stream) for stream in streams}) != chain_count:
        raise RuntimeError("scan_in streams are not distinct")
    with open(os.path.join(out_dir, "patterns.hex"), "w") as file:
        for cycle in range(cycles):
            word = sum(streams[index][cycle] << index for index in range(chain_count))
            file.write(f"{word:0{(chain_count + 3) // 4}x}\n")
    return streams


def run(command, log, cwd, timeout):
    with open(log, "w") as file:
        completed = subprocess.run(command, cwd=cwd, stdout=file, stderr=subprocess.STDOUT,
                                   timeout=timeout)
    if completed.returncode != 0:
        tail = open(log).read().splitlines()[-5:]
        raise RuntimeError(f"{command[0]} exited with {completed.returncode}: "
                           + " | ".join(tail))


def read_outputs(out_dir, cycles, chain_count):
    path = os.path.join(out_dir, "scan_out.txt")
    if not os.path.isfile(path):
        raise RuntimeError("simulation wrote no scan_out.txt")
    samples = []
    for line in open(path):
        match = re.match(rf"^(\d+) ([01xzXZ]{{{chain_count}}})$", line.strip())
        if not match or int(match.group(1)) != len(samples):
            raise RuntimeError(f"unparsed simulation output line: {line.strip()}")
        samples.append(match.group(2)[::-1].lower())
    if len(samples) != cycles:
        raise RuntimeError(f"simulation gave {len(samples)} of {cycles} cycles")
    return samples


def compare(chain, streams, samples):
    """Mismatches and unknown outputs of one chain once its flops are all filled."""
    index = chain["index"]
    length = len(chain["flops"])
    polarity = chain["inversions"] % 2
    wrong = []
    unknown = []
    for cycle in range(length, len(samples)):
        bit = samples[cycle][index]
        if bit in "xz":
            unknown.append(cycle)
        elif int(bit) != streams[index][cycle - length] ^ polarity:
            wrong.append(cycle)
    return wrong, unknown


# MAIN

def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--trace":
        trace(sys.argv[2], sys.argv[3], int(sys.argv[4]))
        return 0
    if len(sys.argv) != 3:
        print("usage: python3 scripts/scan_shift.py DB.odb OUTDIR")
        print("scan shift: FAIL (bad arguments)")
        return 2

    start = time.time()
    database = os.path.abspath(sys.argv[1])
    out_dir = os.path.abspath(sys.argv[2])
    values = settings()
    chain_count = int(values["SCAN_CHAINS"])
    excluded = set(values["SCAN_EXCLUDE"].split())
    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(values["FLOW_HOME"], "platforms",
                                                               "asap7"))
    if not os.path.isfile(database):
        raise RuntimeError(f"{database} does not exist")
    os.makedirs(out_dir, exist_ok=True)
    for name in ("trace.json", "netlist.v", "scan_out.txt", "sim.vvp"):
        if os.path.exists(os.path.join(out_dir, name)):
            os.remove(os.path.join(out_dir, name))

    # Trace
    run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-threads", THREADS,
         "-exit", "-python", os.path.abspath(__file__), "--trace", database, out_dir,
         str(chain_count)], os.path.join(out_dir, "trace.log"), out_dir, 600)
    result = json.load(open(os.path.join(out_dir, "trace.json")))
    problems = check_structure(result, chain_count, excluded)
    chains = result["chains"]
    simulated = [chain for chain in chains if chain["problem"] is None]

    # Simulate
    cycles = max(len(chain["flops"]) for chain in chains) + EXTRA_CYCLES
    renames, macro_files = write_models(result, out_dir, platform_dir)
    write_netlist(out_dir, renames)
    write_testbench(result, out_dir, cycles, chain_count)
    streams = write_patterns(out_dir, cycles, chain_count)
    run(["iverilog", "-g2012", "-o", "sim.vvp", "-s", "scan_shift_tb", "cell_models.v"]
        + macro_files + ["netlist_sim.v", "scan_shift_tb.sv"],
        os.path.join(out_dir, "compile.log"), out_dir, 900)
    run(["vvp", "-n", "sim.vvp"], os.path.join(out_dir, "sim.log"), out_dir, 900)
    if "scan shift simulation:" not in open(os.path.join(out_dir, "sim.log")).read():
        raise RuntimeError("simulation did not finish")
    samples = read_outputs(out_dir, cycles, chain_count)

    # Report
    mismatched = 0
    for chain in chains:
        buffers = f"{chain['buffers']} buffer{'s' if chain['buffers'] != 1 else ''}"
        head = (f"chain {chain['index']:2d}: {len(chain['flops'])} flops, {buffers}, "
                f"{chain['inversions']} inversions, clocks {' > '.join(chain['clocks']) or '-'}")
        if chain["problem"]:
            print(f"{head}, not simulated ({chain['problem']})")
            continue
        wrong, unknown = compare(chain, streams, samples)
        if wrong or unknown:
            mismatched += 1
            first = min(wrong + unknown)
            print(f"{head}, shift FAIL ({len(wrong)} wrong and {len(unknown)} X/Z bits "
                  f"from cycle {first})")
        else:
            print(f"{head}, shift ok over {cycles - len(chain['flops'])} cycles")
    for problem in problems:
        print(f"FAIL {problem}")
    if mismatched:
        problems.append(f"{mismatched} chains shift wrongly")
    print(f"{len(simulated)} chains simulated for {cycles} cycles at "
          f"{2 * HALF_PERIOD_NS} ns, {time.time() - start:.0f} s")
    if problems:
        print(f"scan shift: FAIL ({len(problems)} problem{'s' if len(problems) > 1 else ''})")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan shift: FAIL ({error})")
        sys.exit(1)
