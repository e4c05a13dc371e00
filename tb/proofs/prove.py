#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
RTL = os.path.join(ROOT, "rtl")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
GATE = "sky130_fd_sc_hd__sdlclkp_4"

CORE = ["dpe_core_rst.sv", "dpe_sync2.sv"]
BANK = ["dpe_bank.sv", "dpe_sram.sv", "dpe_clk_gate.sv"]
UNLOAD = ["dpe_unload.sv", "dpe_aligner.sv", "dpe_recomp.sv", "dpe_skid.sv", "dpe_clk_gate.sv"]
FFT = ["dpe_fft.sv", "dpe_seq.sv", "dpe_xbar.sv", "dpe_table.sv", "dpe_engine.sv", "dpe_bexp.sv", "dpe_bank.sv",
       "dpe_gather.sv", "dpe_sram.sv", "dpe_clk_gate.sv"]
TOP = sorted(name for name in os.listdir(RTL) if name.endswith(".sv"))


def change(file, old, new, count=1):
    return {"file": file, "old": old, "new": new, "count": count}


# each proof: the unit, the harness, its parameters, the mutant as an edit of the RTL text,
# and the check, a visible change that the same harness must show
PROOFS = {
    "aligner_length": {
        "mutant": "aligner length[1] stuck at 0 in 'length == 5'd0'",
        "unit": "dpe_unload", "files": UNLOAD + CORE, "support": ["dpe_core_rst"], "harness": "unload.sv",
        "parameters": {"LARGEST_EXPONENT": 12},
        "edit": [change("dpe_aligner.sv", "if (length == 5'd0 || raw <= 6'd14)", "if ((length & 5'b11101) == 5'd0 || raw <= 6'd14)")],
        "check": {"parameters": {"LARGEST_EXPONENT": 13}},
    },
    "engine_input_valid": {
        "mutant": "engine input_valid never reset",
        "unit": "dpe_engine", "files": ["dpe_engine.sv", "dpe_clk_gate.sv"] + CORE, "support": ["dpe_core_rst"],
        "harness": "engine.sv",
        "edit": [change("dpe_engine.sv", "      input_valid <= 1'b0;\n", ""),
                 change("dpe_engine.sv", "      input_valid <= in_valid;\n", ""),
                 change("dpe_engine.sv", "  // operands\n",
                        "  always_ff @(posedge gated_clk) begin\n    input_valid <= in_valid;\n  end\n\n  // operands\n")],
        "functions": {"tree_i": ["add_difference_i", "add_difference_q", "add_cos", "add_sin"],
                      "tree_q": ["add_difference_i", "add_difference_q", "add_cos", "add_sin"]},
        "check": {"parameters": {"HELD": 0}},
    },
    "transform_pointer": {
        "mutant": "sequencer transform_pointer[1] inverted where the pass does not end a channel",
        "unit": "dpe_seq", "files": ["dpe_seq.sv"] + CORE, "support": ["dpe_core_rst"], "harness": "seq.sv",
        "loose": {"transform_pointer": None},
        "edit": [change("dpe_seq.sv", "          issue_pass <= issue_pass + 3'd1;\n          issue_step <= 6'd0;\n",
                        "          issue_pass <= issue_pass + 3'd1;\n          issue_step <= 6'd0;\n"
                        "          transform_pointer[1] <= ~transform_pointer[1];\n"),
                 change("dpe_seq.sv", "          issue_step <= issue_step + 6'd1;\n",
                        "          issue_step <= issue_step + 6'd1;\n          transform_pointer[1] <= ~transform_pointer[1];\n")],
        "check": {"edit": [change("dpe_seq.sv", "          issue_channel <= issue_channel + 2'd1;\n",
                                  "          issue_channel <= issue_channel + 2'd1;\n"
                                  "          transform_pointer[1] <= ~transform_pointer[1];\n")]},
    },
    **{f"bank{bank}_port0_reading": {
        "mutant": f"bank {bank} port0_reading never reset",
        "unit": "dpe_bank", "files": BANK + CORE, "support": ["dpe_core_rst"], "harness": "bank.sv",
        "elaborate": {"BANK": bank},
        "edit": [change("dpe_bank.sv", "      port0_reading <= 1'b0;\n", ""),
                 change("dpe_bank.sv", "      port0_reading <= port0_sampled;\n", ""),
                 change("dpe_bank.sv", "  always_ff @(posedge gated_clk) begin\n    if (gather_take) begin\n",
                        "  always_ff @(posedge gated_clk) begin\n    port0_reading <= port0_sampled;\n  end\n\n"
                        "  always_ff @(posedge gated_clk) begin\n    if (gather_take) begin\n")],
        "check": {"parameters": {"TEST_MODE": 1}},
    } for bank in (7, 4)},
    "bank_clock": {
        "mutant": "bank 7 clock gate test enable stuck at 1, so its clock runs freely",
        "unit": "dpe_bank", "files": BANK + CORE, "support": ["dpe_core_rst"],
        "harness": "bank.sv", "elaborate": {"BANK": 7},
        "edit": [change("dpe_bank.sv", "    .scan_en   (scan_en),\n    .gated_clk (gated_clk)", "    .scan_en   (1'b1),\n    .gated_clk (gated_clk)")],
        "check": {"edit": [change("dpe_bank.sv", "    .enable    (busy),", "    .enable    (busy & ~port1_reading),")]},
    },
    "next_shift": {
        "mutant": "block exponent unit next_shift[0] inverted at the register output, for every reader",
        "unit": "dpe_fft", "files": FFT + CORE, "support": ["dpe_core_rst"], "harness": "next_shift.sv", "lemma": True,
        "taps": {"merged_valid": "gold.u_bexp.merged_valid", "channel_start": "gold.u_bexp.channel_start",
                 **{f"{port}_{order}": f"gold.engines[{engine}].u_engine.in_{signal}"
                    for engine, order in enumerate(("first", "second"))
                    for port, signal in (("valid", "valid"), ("start", "pass_start"), ("preset", "preset"))}},
        "check": {"parameters": {"ODD": 0}},
    },
    "table_read": {
        "mutant": "table port0_reading stuck at 1 as the load enable of its read data register",
        "unit": "dpe", "files": TOP, "harness": "table_read.sv", "lemma": True, "ticks": {"reg_clk": "reg_tick"},
        "taps": {"reading": "gold.u_fft.u_table.port0_reading", "window_arrive": "gold.u_reader.window_arrive",
                 "window_stale": "gold.u_reader.window_stale", "respond": "gold.u_csr_core.respond",
                 "command_table": "gold.u_csr_core.command_table"},
        "check": {"parameters": {"LATE": 1}},
    },
    "withdrawn": {
        "mutant": "csr_core 'state != READY' stuck at 0 in the logic of withdrawn",
        "unit": "dpe", "files": TOP, "harness": "crossing.sv", "lemma": True, "ticks": {"reg_clk": "reg_tick"},
        "taps": {"finish": "gold.u_csr_core.finish", "withdrawn": "gold.u_csr_core.withdrawn",
                 "request": "gold.u_csr_core.request"},
        "parameters": {"SHORTEST": 3, "LONGEST": 5},
        "check": {"parameters": {"SHORTEST": 1, "LONGEST": 1, "RESET_TICKS": 1}},
    },
    # '!core_rst_n' stuck at 0 in the test-mode term of sram_off: in test mode sram_off then stays low while
    # core_rst_n holds the core in reset, so each unit that reads sram_off is compared with itself under both
    **{f"test_mode_{unit}": {
        "mutant": f"'!core_rst_n' stuck at 0 in the test-mode term of sram_off, as the {unit} sees it",
        "unit": f"dpe_{unit}", "files": files + CORE, "support": ["dpe_core_rst"], "harness": f"{unit}.sv",
        "elaborate": elaborate, "edit": [],
        "parameters": {"TEST_MODE": 1, "SRAM_OFF_LOW": 1, "HELD": 1},
        "check": {"parameters": {"TEST_MODE": 0}},
    } for unit, files, elaborate in (("bank", BANK, {"BANK": 0}),
                                     ("table", ["dpe_table.sv", "dpe_sram.sv"], {}),
                                     ("reader", ["dpe_reader.sv", "dpe_clk_gate.sv"], {}),
                                     ("unload", UNLOAD, {}))},
}


def mutated(text, edits):
    for edit in edits:
        found = text.count(edit["old"])
        if found != edit["count"]:
            raise SystemExit(f"edit of {edit['file']}: found {found} times, expected {edit['count']}: {edit['old']!r}")
        text = text.replace(edit["old"], edit["new"])
    return text


def prefixed(text):
    text = re.sub(r"\bmodule\s+dpe\b", "module mutant_dpe", text)
    return re.sub(r"\bdpe_(\w+)", r"mutant_dpe_\1", text)


def run(command, log, folder, seconds=None):
    with open(log, "w") as stream:
        done = subprocess.run(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds)
    if done.returncode != 0:
        raise SystemExit(f"{command[0]} failed, see {log}")
    return open(log).read()


# gated clocks become enables, and every SRAM is cut out of both copies
FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
ENABLED = {"$dffe", "$adffe", "$aldffe", "$dffsre"}


def logic_cell(kind, inputs, output):
    parameters = {"Y_WIDTH": 1}
    directions = {"Y": "output"}
    for port in inputs:
        parameters[f"{port}_SIGNED"] = 0
        parameters[f"{port}_WIDTH"] = 1
        directions[port] = "input"
    connections = dict(inputs)
    connections["Y"] = [output]
    return {"type": kind, "parameters": parameters, "port_directions": directions, "connections": connections,
            "attributes": {}}


class Netlist:
    def __init__(self, path, top):
        self.design = json.load(open(path))
        self.module = self.design["modules"][top]
        self.cells = self.module["cells"]
        bits = [bit for net in self.module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
        self.next_bit = max(bits) + 1

    def bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def enable(self, name, cell, enable):
        """Makes a register load only where enable is high."""
        wires = cell["connections"]
        if cell["type"] in FLOPS:
            cell["type"] = FLOPS[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            wires["EN"] = [enable]
            return
        both = self.bit()
        if int(str(cell["parameters"]["EN_POLARITY"]), 2):
            self.cells[name + "$enable"] = logic_cell("$and", {"A": wires["EN"], "B": [enable]}, both)
        else:
            inverted = self.bit()
            self.cells[name + "$inverted"] = logic_cell("$not", {"A": [enable]}, inverted)
            self.cells[name + "$enable"] = logic_cell("$or", {"A": wires["EN"], "B": [inverted]}, both)
        wires["EN"] = [both]

    def ungate(self, ticks):
        """Clocks every register from clk: a clock gate becomes an enable, and a clock of ticks
        becomes an enable that the harness's tick input gives."""
        nets = self.module["netnames"]
        core = nets["clk"]["bits"][0]
        clocks = {nets[clock]["bits"][0]: (core, nets[tick]["bits"][0]) for clock, tick in ticks.items()}
        gates = {name: cell for name, cell in self.cells.items() if cell["type"] == GATE}
        while gates:
            ready = [name for name, cell in gates.items() if cell["connections"]["CLK"][0] not in
                     {gate["connections"]["GCLK"][0] for gate in gates.values()}]
            if not ready:
                raise SystemExit("clock gates form a loop")
            for name in ready:
                wires = gates.pop(name)["connections"]
                root, outer = clocks.get(wires["CLK"][0], (wires["CLK"][0], None))
                enable = self.bit()
                self.cells[name + "$enable"] = logic_cell("$or", {"A": wires["GATE"], "B": wires["SCE"]}, enable)
                if outer is not None:
                    both = self.bit()
                    self.cells[name + "$both"] = logic_cell("$and", {"A": [outer], "B": [enable]}, both)
                    enable = both
                clocks[wires["GCLK"][0]] = (root, enable)
                del self.cells[name]
        for name, cell in list(self.cells.items()):
            wires = cell["connections"]
            if cell["type"].startswith("$sdff") or cell["type"] in ("$dlatch", "$adlatch", "$sr", "$dlatchsr"):
                raise SystemExit(f"the prover does not model {cell['type']} {name}")
            if cell["type"] in FLOPS or cell["type"] in ENABLED:
                root, enable = clocks.get(wires["CLK"][0], (wires["CLK"][0], None))
                if root != core:
                    raise SystemExit(f"register {name} has a clock that is neither clk nor derived from it")
                wires["CLK"] = [core]
                if enable is not None:
                    self.enable(name, cell, enable)
            elif cell["type"] == SRAM:
                for port in ("clk0", "clk1"):
                    root, enable = clocks.get(wires[port][0], (wires[port][0], None))
                    wires[port] = [enable if enable is not None else "1"]
            else:
                for port, bits in wires.items():
                    if cell["port_directions"].get(port) == "input" and any(bit in clocks for bit in bits):
                        raise SystemExit(f"a clock reaches {cell['type']} {name}")

    def cut(self):
        """Replaces each SRAM by ports, and gives the pairs of gold and mutant SRAMs."""
        found = {}
        for name, cell in list(self.cells.items()):
            if cell["type"] != SRAM:
                continue
            copy, _, place = name.partition(".")
            key = re.sub(r"\W+", "_", place).strip("_")
            found.setdefault(key, {})[copy] = cell
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"][port]
                label = f"{key}__{copy}__{port}"
                if direction == "input":
                    self.module["ports"][label] = {"direction": "output", "bits": bits}
                else:
                    self.module["ports"][label] = {"direction": "input", "bits": bits}
            del self.cells[name]
        for key, copies in found.items():
            if sorted(copies) != ["gold", "mutant"]:
                raise SystemExit(f"SRAM {key} is not in both copies")
        return sorted(found)

    def free_srams(self):
        """Removes each SRAM of a single copy, whose read data become free inputs."""
        for name, cell in list(self.cells.items()):
            if cell["type"] == SRAM:
                key = re.sub(r"\W+", "_", name).strip("_")
                for port, bits in cell["connections"].items():
                    if cell["port_directions"][port] == "output":
                        self.module["ports"][f"free_{key}_{port}"] = {"direction": "input", "bits": bits}
                del self.cells[name]

    def tap(self, taps):
        """Connects each undriven wire of the harness to the internal signal it names."""
        nets = self.module["netnames"]
        for wire, signal in taps.items():
            if wire not in nets or signal not in nets:
                raise SystemExit(f"tap {wire} or signal {signal} is not in the netlist")
            swap = dict(zip(nets[wire]["bits"], nets[signal]["bits"]))
            if len(nets[wire]["bits"]) != len(nets[signal]["bits"]):
                raise SystemExit(f"tap {wire} and signal {signal} differ in width")
            for cell in self.cells.values():
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "input":
                        bits[:] = [swap.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]

    def strengthen(self, loose):
        """Asserts that each register of the gold copy equals its mutant twin, where loose names
        the registers that may differ, with the gold signal under which they must still agree."""
        outputs = set()
        for cell in self.cells.values():
            if cell["type"] in ENABLED or cell["type"] in FLOPS:
                outputs.update(cell["connections"]["Q"])
        nets = self.module["netnames"]
        count = 0
        for name, net in sorted(nets.items()):
            if not name.startswith("gold.") or not net["bits"] or not all(bit in outputs for bit in net["bits"]):
                continue
            place = name[len("gold."):]
            twin = nets.get("mutant." + place)
            if twin is None or len(twin["bits"]) != len(net["bits"]):
                continue
            rule = next((condition for pattern, condition in loose.items() if re.fullmatch(pattern, place)), "always")
            if rule is None:
                continue
            same = self.bit()
            width = len(net["bits"])
            self.cells[f"$same${count}"] = {
                "type": "$eq", "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": net["bits"], "B": twin["bits"], "Y": [same]}, "attributes": {}}
            enable = ["1"] if rule == "always" else nets["gold." + rule]["bits"]
            self.cells[f"$assert${count}"] = {
                "type": "$check", "parameters": {"FLAVOR": "assert", "FORMAT": "", "PRIORITY": "1" * 32, "ARGS_WIDTH": 0,
                                                 "TRG_ENABLE": 0, "TRG_POLARITY": "", "TRG_WIDTH": 0},
                "port_directions": {"A": "input", "EN": "input", "ARGS": "input", "TRG": "input"},
                "connections": {"A": [same], "EN": enable, "ARGS": [], "TRG": []}, "attributes": {}}
            count += 1
        return count

    def functions(self, cuts):
        """Cuts a combinational function out of both copies: each copy reads a free value, the same
        for both whenever the function's inputs are the same."""
        nets = self.module["netnames"]
        for output, inputs in cuts.items():
            gold = nets["gold." + output]["bits"]
            mutant = nets["mutant." + output]["bits"]
            width = len(gold)
            fresh = {"gold": [self.bit() for _ in gold], "mutant": [self.bit() for _ in gold]}
            for copy, bits in (("gold", gold), ("mutant", mutant)):
                swap = {bit: new for bit, new in zip(bits, fresh[copy]) if isinstance(bit, int)}
                for cell in self.cells.values():
                    for port, wires in cell["connections"].items():
                        if cell["port_directions"].get(port) == "input":
                            wires[:] = [swap.get(bit, bit) for bit in wires]
                for port in self.module["ports"].values():
                    if port["direction"] == "output":
                        port["bits"][:] = [swap.get(bit, bit) for bit in port["bits"]]
            label = re.sub(r"\W+", "_", output)
            self.module["ports"][f"free_{label}_gold"] = {"direction": "input", "bits": fresh["gold"]}
            own = [self.bit() for _ in gold]
            self.module["ports"][f"free_{label}_mutant"] = {"direction": "input", "bits": own}
            left = [bit for name in inputs for bit in nets["gold." + name]["bits"]]
            right = [bit for name in inputs for bit in nets["mutant." + name]["bits"]]
            same = self.bit()
            self.cells[f"$function${label}$same"] = {
                "type": "$eq", "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(left), "B_WIDTH": len(right), "Y_WIDTH": 1},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": left, "B": right, "Y": [same]}, "attributes": {}}
            self.cells[f"$function${label}$pick"] = {
                "type": "$mux", "parameters": {"WIDTH": width},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": own, "B": fresh["gold"], "S": [same], "Y": fresh["mutant"]}, "attributes": {}}

    def write(self, path):
        json.dump(self.design, open(path, "w"))


def wrapper(netlist, pairs):
    inputs = [(name, len(port["bits"])) for name, port in netlist.module["ports"].items()
              if port["direction"] == "input" and "__" not in name]
    lines = ["module proof ("]
    lines.append(",\n".join(f"  input [{width - 1}:0] {name}" for name, width in inputs))
    lines.append(");")
    connections = [f".{name}({name})" for name, _ in inputs]
    for key in pairs:
        for copy in ("gold", "mutant"):
            for port, width in (("clk0", 1), ("csb0", 1), ("web0", 1), ("wmask0", 4), ("addr0", 8), ("din0", 32),
                                ("dout0", 32), ("clk1", 1), ("csb1", 1), ("addr1", 8), ("dout1", 32)):
                lines.append(f"  wire [{width - 1}:0] {key}__{copy}__{port};")
                connections.append(f".{key}__{copy}__{port}({key}__{copy}__{port})")
        pins = {port: f"{{{key}__mutant__{port}, {key}__gold__{port}}}"
                for port in ("clk0", "csb0", "web0", "wmask0", "addr0", "din0", "dout0", "clk1", "csb1", "addr1", "dout1")}
        lines.append(f"  sram_pair {key} (.clk(clk), .edge0({pins['clk0']}), .csb0({pins['csb0']}), .web0({pins['web0']}), "
                     f".wmask0({pins['wmask0']}), .addr0({pins['addr0']}), .din0({pins['din0']}), .dout0({pins['dout0']}), "
                     f".edge1({pins['clk1']}), .csb1({pins['csb1']}), .addr1({pins['addr1']}), .dout1({pins['dout1']}));")
    lines.append("  harness core (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def attempt(name, proof, variant, folder, seconds):
    """'proved', 'different' or 'undecided', with the log."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    edits = variant.get("edit", proof.get("edit", []))
    parameters = dict(proof.get("parameters", {}))
    parameters.update(variant.get("parameters", {}))

    lemma = proof.get("lemma", False)
    gold, mutant = [], []
    for file in proof["files"]:
        gold.append(os.path.join(RTL, file))
        if lemma:
            continue
        text = open(os.path.join(RTL, file)).read()
        mine = [edit for edit in edits if edit["file"] == file]
        path = os.path.join(folder, "mutant_" + file)
        open(path, "w").write(prefixed(mutated(text, mine)))
        mutant.append(path)
    for edit in edits:
        if edit["file"] not in proof["files"]:
            raise SystemExit(f"{name}: {edit['file']} is not among the unit's files")

    settings = " ".join(f"-set {key} {value}" for key, value in parameters.items())
    unit = proof["unit"]
    tops = " ".join(f"--top {top}" for top in [unit] + ["mutant_" + unit] * (not lemma) + proof.get("support", []))
    overrides = " ".join(f"-G {key}={value}" for key, value in proof.get("elaborate", {}).items())
    script = [f"read_verilog -formal {HERE}/cells.v", f"read_slang {tops} {overrides} {' '.join(gold + mutant)}",
              f"read_verilog -formal -sv {HERE}/{proof['harness']}"]
    if settings:
        script.append(f"chparam {settings} harness")
    script += ["hierarchy -top harness", "proc", "flatten", "memory_map -formal"]
    script += [f"setattr -set keep 1 w:{re.sub(r'[][]', '?', signal)}" for signal in proof.get("taps", {}).values()]
    script += ["opt_clean", "write_json read.json"]
    open(os.path.join(folder, "read.ys"), "w").write("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", "read.log", "read.ys"], os.path.join(folder, "read.out"), folder)

    netlist = Netlist(os.path.join(folder, "read.json"), "harness")
    netlist.ungate(proof.get("ticks", {}))
    netlist.tap(proof.get("taps", {}))
    if lemma:
        netlist.free_srams()
    pairs = netlist.cut()
    netlist.functions(proof.get("functions", {}))
    if "loose" in proof:
        netlist.strengthen(proof["loose"])
    netlist.write(os.path.join(folder, "cut.json"))
    open(os.path.join(folder, "proof.v"), "w").write(wrapper(netlist, pairs))
    open(os.path.join(folder, "model.ys"), "w").write(
        "read_json cut.json\n"
        f"read_verilog -formal {HERE}/cells.v\n"
        "read_verilog -formal proof.v\n"
        "hierarchy -top proof\nproc\nflatten\nasync2sync\nsetundef -init -zero\nformalff -clk2ff\n"
        "setundef -undriven -anyseq\nopt -fast\ntechmap\nopt -fast\nsimplemap\ndffunmap\naigmap\nopt_clean\nstat\n"
        "write_aiger -I -B -zinit -map model.aim model.aig\n")
    run(["yosys", "-q", "-l", "model.log", "model.ys"], os.path.join(folder, "model.out"), folder)

    script = f"read_aiger model.aig; print_stats; &get; &scorr; &put; print_stats; pdr -T {seconds}"
    try:
        text = run(["yosys-abc", "-c", script], os.path.join(folder, "abc.log"), folder, seconds + 120)
    except subprocess.TimeoutExpired:
        return "undecided", os.path.join(folder, "abc.log")
    if re.search(r"^Property proved", text, re.M):
        return "proved", os.path.join(folder, "abc.log")
    # correspondence alone can leave no register at all, and then a combinational check decides
    sizes = re.findall(r"lat =\s*(\d+)\s+and =\s*(\d+)", text)
    if len(sizes) == 2 and sizes[1][0] == "0":
        text = run(["yosys-abc", "-c", "read_aiger model.aig; &get; &scorr; &put; orpos; dprove"],
                   os.path.join(folder, "abc_rest.log"), folder, seconds + 120)
        if re.search(r"^UNSATISFIABLE", text, re.M):
            return "proved", os.path.join(folder, "abc_rest.log")
    if re.search(r"was asserted in frame", text):
        return "different", os.path.join(folder, "abc.log")
    return "undecided", os.path.join(folder, "abc.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs to run, all by default")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "proofs"), type=os.path.abspath)
    parser.add_argument("--seconds", type=int, default=600, help="limit of each proof")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()
    if args.list:
        for name, proof in PROOFS.items():
            print(f"{name}: {proof['mutant']}")
        return 0
    names = args.names or list(PROOFS)
    failed = 0
    for name in names:
        if name not in PROOFS:
            raise SystemExit(f"no proof {name}; --list shows them")
        proof = PROOFS[name]
        start = time.time()
        outcome, log = attempt(name, proof, {}, os.path.join(args.out, name, "proof"), args.seconds)
        check, check_log = attempt(name, proof, proof["check"], os.path.join(args.out, name, "check"), args.seconds)
        passed = outcome == "proved" and check == "different"
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}: mutant {outcome}, check {check} ({time.time() - start:.0f} s)")
        if not passed:
            print(f"      see {log if outcome != 'proved' else check_log}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
