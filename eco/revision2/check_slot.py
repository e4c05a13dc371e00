#!/usr/bin/env python3
"""The two nets that the edit list takes as 'load slot not open' are checked on the start netlist: their OR must
equal the sequencer's load slot state outside free and loading, for every value of the slot states and the load
pointer, by the cells' Liberty functions."""
import argparse
import itertools
import re
import sys

POINTER = [r"\u_fft.u_seq.load_pointer[%d]" % bit for bit in range(2)]
STATES = [r"\u_fft.u_seq.slot_state[%d]" % bit for bit in range(12)]
OUTPUTS = ("X", "Y")


def liberty_functions(path):
    functions, cell, pin = {}, None, None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell:
                functions[(cell, pin)] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    text = text.replace("|", " or ").replace("+", " or ").replace("^", " != ")
    return re.sub(r"\b([A-Z]\w*)\b", lambda match: f'pins["{match.group(1)}"]', text)


def netlist_drivers(path):
    """net to (cell, output pin, input pins to nets) for every combinational cell"""
    drivers = {}
    with open(path) as stream:
        text = stream.read()
    for cell, body in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", body))
        for output in OUTPUTS:
            if output in pins:
                drivers[pins[output]] = (cell, output, {k: v for k, v in pins.items() if k not in OUTPUTS})
    return drivers


def evaluate(net, values, drivers, functions, memo, depth=0):
    if net in values:
        return values[net]
    if net in memo:
        return memo[net]
    if net not in drivers or depth > 12:
        raise SystemExit(f"check_slot: {net} depends on more than the slot states and the load pointer")
    cell, output, inputs = drivers[net]
    pins = {pin: evaluate(source, values, drivers, functions, memo, depth + 1) for pin, source in inputs.items()
            if pin not in ("VPWR", "VGND", "VPB", "VNB")}
    result = bool(eval(python_expression(functions[(cell, output)]), {"pins": pins}))
    memo[net] = result
    return result


def mismatches(nets, drivers, functions):
    count = 0
    for bits in itertools.product((False, True), repeat=14):
        values = dict(zip(POINTER + STATES, bits))
        memo = {}
        closed = any(evaluate(net, values, drivers, functions, memo) for net in nets)
        pointer = bits[0] + 2 * bits[1]
        state = sum(bits[2 + 3 * pointer + bit] << bit for bit in range(3))
        count += closed != (state not in (0, 1))
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--edits", required=True, help="the edit list, whose slot_closed names the nets")
    parser.add_argument("--self-test", action="store_true", help="each net alone must fail")
    args = parser.parse_args()
    with open(args.edits) as stream:
        match = re.search(r"^set slot_closed \[list ([^\]]+)\]", stream.read(), re.M)
    if not match:
        sys.exit(f"check_slot: {args.edits} sets no slot_closed list")
    args.nets = match.group(1).split()
    drivers = netlist_drivers(args.netlist)
    functions = liberty_functions(args.liberty)
    if args.self_test:
        for net in args.nets:
            if mismatches([net], drivers, functions) == 0:
                sys.exit(f"FAIL check_slot self-test: {net} alone passed")
        print(f"PASS check_slot self-test: each of {' '.join(args.nets)} alone was refused")
        return
    count = mismatches(args.nets, drivers, functions)
    if count:
        sys.exit(f"FAIL check_slot: {' or '.join(args.nets)} differs from 'load slot not open' "
                 f"in {count} of 16384 cases")
    print(f"PASS check_slot: {' or '.join(args.nets)} is 'load slot not open' in all 16384 cases")


if __name__ == "__main__":
    main()
