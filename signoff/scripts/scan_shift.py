#!/usr/bin/env python3
import argparse
import random
import re
import shutil
from pathlib import Path

from common import PDK_ROOT, ROOT, Failure, finish, need, run, signoff_config

SRAM_MODEL = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
CELL_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
TOP = "dpe"
CHAINS = 9
REGISTER_CHAIN = 8
HALF_PERIOD_NS = 25
EXTRA_CYCLES = 256
SCAN_CELL = re.compile(r"^\s*sky130_fd_sc_hd__(sdf\w+|dlxtn_\d+)\s+(\\\S+|\w+)\s*\(", re.M)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
SPARE = re.compile(r"(spare_m\d+)_dff")
SHIFT_LINE = re.compile(r"^SHIFT (core|reg) (\d+) ([01xzXZ]+) ([01xzXZ]+)\s*$", re.M)

# self-test: the scan inputs of these two flops change places, and this chain's lockup latches are counted as stages
SWAPPED = ((2, 400), (5, 300))
MISCOUNTED = 6


def read_chains(path):
    """chain number to its rows (position, kind, instance); lockups share the position of the flop after them"""
    chains = {}
    lines = need(path, "scan chain list").read_text().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["chain", "position", "kind", "instance"]:
        raise Failure(f"{path.name} does not start with the columns chain, position, kind, instance")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) < 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[2] not in ("flop", "lockup"):
            raise Failure(f"{path.name} line {number} is unreadable: {line[:80]}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3]))
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path.name} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def chain_length(rows):
    """the number of shift stages, which is the number of positions"""
    positions = sorted({position for position, _, _ in rows})
    if positions != list(range(len(positions))):
        raise Failure("positions are not consecutive from 0")
    flops = [position for position, kind, _ in rows if kind == "flop"]
    if len(set(flops)) != len(flops):
        raise Failure("a position holds more than one flop")
    return len(positions)


def lengths(chains):
    result = {}
    for chain, rows in chains.items():
        try:
            result[chain] = chain_length(rows)
        except Failure as failure:
            raise Failure(f"chain {chain}: {failure}")
    return result


def netlist_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def tied_spares(netlist_text, cells, listed):
    """the spare registers, which stand in no chain by plan: named after their module, with clock, scan enable
    and scan input on the module's tie net; one that a fix has spliced into a chain is listed, and checked as
    any other register of its chain"""
    spares = set()
    for name in cells:
        match = SPARE.fullmatch(name)
        if not match or name in listed:
            continue
        block = re.search(r"\b" + re.escape(name) + r"\s*\((.*?)\);", netlist_text, re.S)
        pins = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", block.group(1))) if block else {}
        tie = f"{match.group(1)}_lo"
        if any(pins.get(pin) != tie for pin in ("CLK", "SCE", "SCD")):
            raise Failure(f"spare register {name} is not tied off: {pins}")
        spares.add(name)
    return spares


def check_instances(netlist_text, chains):
    """every scan flop and lockup latch of the netlist but the tied spare registers is in the list, and the other
    way round"""
    cells = {name.lstrip("\\") for _, name in SCAN_CELL.findall(netlist_text)}
    listed = {instance for rows in chains.values() for _, _, instance in rows}
    cells -= tied_spares(netlist_text, cells, listed)
    missing = sorted(listed - cells)
    unlisted = sorted(cells - listed)
    if missing:
        raise Failure(f"{len(missing)} listed scan cells are not in the netlist, e.g. {missing[0]}")
    if unlisted:
        raise Failure(f"{len(unlisted)} scan cells of the netlist are in no chain, e.g. {unlisted[0]}")
    return len(cells)


def top_ports(netlist_text):
    """port name to (direction, declared range) of the top module"""
    header = re.search(rf"^module {TOP}\b(.*?)^\s*wire\b", netlist_text, re.M | re.S)
    if not header:
        raise Failure(f"no module {TOP} in the netlist")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header.group(1), re.M):
        ports[name] = (direction, width)
    for name in ("core_clk", "reg_clk", "core_rst_n", "reg_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
        if name not in ports:
            raise Failure(f"the top has no port {name}")
    return ports


def patterns(cycles, seed):
    generator = random.Random(seed)
    return [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]


def driver(ports, bits, cycles):
    declarations = []
    for name, (direction, width) in ports.items():
        kind = " ".join(filter(None, ["wire" if direction == "output" else "logic", width]))
        if direction == "output":
            declarations.append(f"  {kind} {name};")
        elif name in ("scan_en", "test_mode"):
            declarations.append(f"  {kind} {name} = 1'b1;")
        else:
            declarations.append(f"  {kind} {name} = '0;")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    table = ",\n".join(
        f"    {cycles}'h{int(''.join(str(bit) for bit in reversed(chain_bits)), 2):0{(cycles + 3) // 4}x}"
        for chain_bits in bits)
    return f"""`timescale 1ns/1ps
module dpe_scan_shift;
{chr(10).join(declarations)}

  localparam int CYCLES = {cycles};
  localparam logic [CYCLES-1:0] PATTERN [{CHAINS}] = '{{
{table}
  }};

  {TOP} dut (
{connections}
  );

  always #{HALF_PERIOD_NS} core_clk = !core_clk;

  // reg_clk is asynchronous, so it runs a quarter period behind
  initial begin
    #{HALF_PERIOD_NS // 2};
    forever #{HALF_PERIOD_NS} reg_clk = !reg_clk;
  end

  task automatic shift_core();
    logic [7:0] observed;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      observed = scan_out[7:0];
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = PATTERN[chain][cycle];
      end
      $display("SHIFT core %0d %b %b", cycle, scan_in[7:0], observed);
    end
  endtask

  task automatic shift_register();
    logic observed;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge reg_clk);
      observed = scan_out[{REGISTER_CHAIN}];
      scan_in[{REGISTER_CHAIN}] = PATTERN[{REGISTER_CHAIN}][cycle];
      $display("SHIFT reg %0d %b %b", cycle, scan_in[{REGISTER_CHAIN}], observed);
    end
  endtask

  initial begin
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    fork
      shift_core();
      shift_register();
    join
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def simulate(netlist, ports, bits, cycles, work, simulator, timeout):
    work.mkdir(parents=True, exist_ok=True)
    text = need(SRAM_MODEL, "SRAM model").read_text()
    text, count = re.subn(r"(parameter\s+VERBOSE\s*=\s*)1\b", r"\g<1>0", text)
    if count != 1:
        raise Failure(f"VERBOSE parameter not found once in {SRAM_MODEL}")
    model = work / "sram_model.v"
    model.write_text(text)
    bench = work / "dpe_scan_shift.sv"
    bench.write_text(driver(ports, bits, cycles))

    # flops and latches take one unit of delay, so that the zero-delay clock tree cannot race the scan data
    listing = [str(netlist), str(bench), str(model), "+define+FUNCTIONAL", "+define+UNIT_DELAY=#1",
               f"-v {need(CELL_MODELS / 'primitives.v', 'kit cell primitives')}",
               f"-v {need(CELL_MODELS / 'sky130_fd_sc_hd.v', 'kit cell models')}"]
    file_list = work / "files.f"
    file_list.write_text("\n".join(listing) + "\n")
    log = work / "simulation.log"
    log.unlink(missing_ok=True)
    run([str(ROOT / simulator), "dpe_scan_shift", str(file_list), str(log)], work / "hook.log", timeout)
    return need(log, "simulation log").read_text(errors="replace")


def traces(text, cycles):
    """per chain, the bits driven into scan_in and the bits seen on scan_out, one a cycle"""
    driven = [[None] * cycles for _ in range(CHAINS)]
    observed = [[None] * cycles for _ in range(CHAINS)]
    for clock, cycle, inputs, outputs in SHIFT_LINE.findall(text):
        cycle = int(cycle)
        first, count = (0, REGISTER_CHAIN) if clock == "core" else (REGISTER_CHAIN, 1)
        if cycle >= cycles or len(inputs) != count or len(outputs) != count:
            raise Failure(f"unreadable shift line for {clock} cycle {cycle}")
        for offset in range(count):
            driven[first + offset][cycle] = inputs[count - 1 - offset].lower()
            observed[first + offset][cycle] = outputs[count - 1 - offset].lower()
    if "SHIFT DONE" not in text or any(None in trace for trace in driven + observed):
        raise Failure("the simulation ended before every cycle was shifted")
    return ["".join(trace) for trace in driven], ["".join(trace) for trace in observed]


def delays(sent, seen):
    """every delay at which scan_out repeats this scan_in over at least half the margin of cycles"""
    return [delay for delay in range(len(sent) - EXTRA_CYCLES // 2) if seen[delay:] == sent[:len(sent) - delay]]


def judge_chains(text, bits, cycles, expected):
    """chain number to None where scan_out repeats scan_in exactly the chain's length later, else the reason"""
    driven, observed = traces(text, cycles)
    verdicts = {}
    for chain in range(CHAINS):
        if driven[chain] != "".join(str(bit) for bit in bits[chain]):
            raise Failure(f"scan_in[{chain}] did not carry its pattern")
        length = expected[chain]
        seen = observed[chain]
        if seen[length:] == driven[chain][:cycles - length]:
            verdicts[chain] = None
            continue
        unknown = next((cycle for cycle in range(length, cycles) if seen[cycle] not in "01"), None)
        found = delays(driven[chain], seen)
        elsewhere = [(source, delay) for source in range(CHAINS) if source != chain
                     for delay in delays(driven[source], seen)]
        if unknown is not None:
            reason = f"scan_out[{chain}] is unknown in cycle {unknown}, after the {length} stages have filled"
        elif found:
            reason = f"scan_out[{chain}] repeats scan_in {found[0]} cycles later, not {length}"
        elif elsewhere:
            reason = f"scan_out[{chain}] repeats scan_in[{elsewhere[0][0]}] {elsewhere[0][1]} cycles later"
        else:
            reason = f"scan_out[{chain}] repeats no scan input at any delay"
        verdicts[chain] = reason
    return verdicts


def judge(text, bits, cycles, expected):
    verdicts = judge_chains(text, bits, cycles, expected)
    failures = [reason for reason in verdicts.values() if reason]
    if failures:
        raise Failure(f"{len(failures)} of {CHAINS} chains: {'; '.join(failures)}")
    core = [expected[chain] for chain in range(CHAINS) if chain != REGISTER_CHAIN]
    return (f"{CHAINS} chains shift {cycles} pseudo-random bits out exactly their length later "
            f"(core_clk chains {min(core)} to {max(core)} stages, reg_clk chain {expected[REGISTER_CHAIN]}, "
            f"{sum(expected.values())} stages in all)")


def inputs(arguments):
    """netlist and chain list, copied into the work folder in case the flow rewrites them"""
    if arguments.netlist:
        netlist = ROOT / arguments.netlist
    else:
        layout = ROOT / (arguments.layout or signoff_config(arguments.config)["files"]["def"])
        netlist = layout.with_suffix(".v")
    chains = ROOT / arguments.chains if arguments.chains else netlist.parent / "scan_chains.tsv"
    folder = ROOT / arguments.work / "input"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = Path(shutil.copy(need(netlist, "netlist"), folder / "netlist.v"))
    chains = Path(shutil.copy(need(chains, "scan chain list"), folder / "scan_chains.tsv"))
    return netlist, chains


def prepare(arguments):
    netlist, listing = inputs(arguments)
    text = netlist.read_text()
    chains = read_chains(listing)
    check_instances(text, chains)
    expected = lengths(chains)
    cycles = max(expected.values()) + EXTRA_CYCLES
    return netlist, text, chains, expected, cycles, patterns(cycles, arguments.seed)


def check(arguments):
    netlist, text, _, expected, cycles, bits = prepare(arguments)
    log = simulate(netlist, top_ports(text), bits, cycles, ROOT / arguments.work / "final", arguments.simulator,
                   arguments.timeout)
    return judge(log, bits, cycles, expected)


def swap_scan_inputs(text, chains, places):
    """the netlist with the SCD connections of two flops exchanged"""
    spans = []
    for chain, position in places:
        instance = next((name for spot, kind, name in chains[chain] if spot == position and kind == "flop"), None)
        if instance is None:
            raise Failure(f"chain {chain} has no flop at position {position} to swap")
        match = re.search(rf"^\s*sky130_fd_sc_hd__sdf\w+\s+{re.escape(netlist_name(instance))}\s*\(.*?\);", text,
                          re.M | re.S)
        if not match:
            raise Failure(f"flop {instance} not found in the netlist")
        scan = re.search(r"\.SCD\(([^()]*)\)", match.group(0))
        if not scan:
            raise Failure(f"flop {instance} has no SCD connection")
        spans.append((match.start() + scan.start(1), match.start() + scan.end(1), scan.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    return (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])


def miscount_lockups(rows):
    """the rows with each lockup latch given a position of its own"""
    renumbered = []
    shift = 0
    for position, kind, instance in rows:
        if kind == "lockup":
            shift += 1
            renumbered.append((position + shift - 1, kind, instance))
        else:
            renumbered.append((position + shift, kind, instance))
    return renumbered


def self_test(arguments):
    _, text, chains, expected, cycles, bits = prepare(arguments)
    work = ROOT / arguments.work / "broken"
    work.mkdir(parents=True, exist_ok=True)
    broken = work / "netlist.v"
    broken.write_text(swap_scan_inputs(text, chains, SWAPPED))
    log = simulate(broken, top_ports(text), bits, cycles, work, arguments.simulator, arguments.timeout)

    # the swap must break its two chains and no other
    verdicts = judge_chains(log, bits, cycles, expected)
    failed = sorted(chain for chain, reason in verdicts.items() if reason)
    swapped = sorted(chain for chain, _ in SWAPPED)
    if failed != swapped:
        raise Failure(f"with the scan inputs of chains {swapped[0]} and {swapped[1]} swapped, chains {failed} failed")
    example = verdicts[swapped[0]]

    # lockup latches counted as stages must break that chain too
    miscounted = dict(chains)
    miscounted[MISCOUNTED] = miscount_lockups(chains[MISCOUNTED])
    latches = sum(kind == "lockup" for _, kind, _ in chains[MISCOUNTED])
    if latches == 0:
        raise Failure(f"chain {MISCOUNTED} has no lockup latch to miscount")
    reason = judge_chains(log, bits, cycles, lengths(miscounted))[MISCOUNTED]
    if not reason:
        raise Failure(f"chain {MISCOUNTED} passed with its {latches} lockup latches counted as stages")

    # a spare register on the clock stands outside the chains without the plan's ties
    spare = SPARE.search(text)
    if not spare:
        raise Failure("the netlist has no spare register to clock")
    clocked = re.sub(r"(\b" + re.escape(spare.group(0)) + r"\s*\(.*?\.CLK\()\s*\S+?\s*\)", r"\1core_clk)", text,
                     count=1, flags=re.S)
    try:
        check_instances(clocked, chains)
    except Failure as failure:
        untied = str(failure)
    else:
        raise Failure(f"{spare.group(0)} on core_clk passed the chain listing")
    return (f"swapped scan inputs caught on chains {swapped[0]} and {swapped[1]} ({example}), "
            f"{latches} lockup latches counted as stages caught on chain {MISCOUNTED} ({reason}), "
            f"a clocked spare register caught ({untied[:60]})")


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of the final netlist")
    parser.add_argument("--config", default="signoff/dpe.toml")
    parser.add_argument("--def", dest="layout", help="the netlist of the same name is simulated")
    parser.add_argument("--netlist")
    parser.add_argument("--chains", help="chain list, by default scan_chains.tsv beside the netlist")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--work", default="build/scripts/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        finish("scan-shift-self-test", lambda: self_test(arguments))
    finish("scan-shift", lambda: check(arguments))


if __name__ == "__main__":
    main()
