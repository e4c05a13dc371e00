#!/usr/bin/env python3
"""timing simulation hook: runs poppy with an SDF and writes its results in the project's own forms

usage: tools/timing_sim.py --top TOP --files LIST --sdf FILE --scope PATH --values min|max --work DIR
                           [--threads N] [--stop-after N] [--timeout S] -- PLUSARGS...
writes DIR/sim.log, DIR/annotation.txt (key value lines) and DIR/violations.tsv (time_ps, instance, cell, check,
limit_ps, short_ps); exits with the simulator's status, or 3 where its report can't be read
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

# poppy's annotation summary, one line a file
SUMMARY = re.compile(
    r"^\[sdf\] .*?: cells (?P<cells_matched>\d+)/(?P<cells_total>\d+) matched \((?P<cells_not_found>\d+) not found, "
    r"(?P<celltype_mismatch>\d+) CELLTYPE mismatch\); IOPATH (?P<iopath_rows>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<interconnect_rows>\d+) \((?P<interconnect_applied>\d+) applied, "
    r"(?P<interconnect_unresolved>\d+) unresolved\); TIMINGCHECK (?P<check_rows>\d+) \((?P<check_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty_values>\d+); negative delays clamped (?P<negative_clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<parse_errors>\d+);.*?(?P<ntc_infeasible>\d+) infeasible; "
    r"(?:coverage: (?P<covered>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partly_annotated>\d+) partial, (?P<not_annotated>\d+) not, (?P<default_rows>\d+) path rows at default\); )?"
    r"macro shells: (?P<macro_matched>\d+)/(?P<macro_total>\d+) matched \(IOPATH (?P<macro_iopath>\d+) applied, "
    r"TIMINGCHECK (?P<macro_checks>\d+)", re.M)
CHECK_COUNT = re.compile(r"^\[tchk\] timing checks \(report-only, unit (\d+)(fs|ps)\): (\d+) violation", re.M)
REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
MESSAGE_NOISE = re.compile(r": warning: |^poppy: warning: \d+ more like")


def convert_report(report, scope, out, unit_ps):
    """the simulator's violation report in ps, with the scope taken off the instance names"""
    lines = report.read_text().splitlines() if report.exists() else None
    if not lines or lines[0].split("\t") != REPORT_HEADER:
        raise ValueError(f"violation report {report} is missing or has another header")
    rows = ["time_ps\tinstance\tcell\tcheck\tlimit_ps\tshort_ps"]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(REPORT_HEADER) or not fields[0].isdigit():
            raise ValueError(f"violation report line {number} is unreadable: {line[:100]}")
        instance = fields[1][len(scope) + 1:] if fields[1].startswith(scope + ".") else fields[1]
        times = [f"{int(fields[index]) * unit_ps:.1f}" for index in (0, 6, 7)]
        rows.append("\t".join([times[0], instance, fields[2], fields[3].lstrip("$"), times[1], times[2]]))
    out.write_text("\n".join(rows) + "\n")
    return len(rows) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--values", choices=["min", "max"], required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--stop-after", type=int, default=0)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("plusargs", nargs="*")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    report = work / "checks.tsv"
    report.unlink(missing_ok=True)

    # timing checks report only, so a violation is counted and the run goes on; negative limits act
    # a precision of 100 fs holds every SDF value (0.1 ps steps); at 1 ps the simulator leaves out the output
    # ports' wire delays of 0.3 to 0.5 ps
    command = ["poppy", "sim", "-f", arguments.files, "--top", arguments.top, "--timescale-override", "1ns/100fs",
               "--threads", str(arguments.threads), "--seed", "1",
               "-sdf", f"{arguments.values}:{arguments.scope}={arguments.sdf}",
               "-sdf_macro", "sky130_sram_1kbyte_1rw1r_32x256_8", "-sdf_port_wires", "+neg_tchk",
               "-tchk_report", str(report)]
    if arguments.stop_after:
        command += ["-tchk_report_limit", str(arguments.stop_after)]
    command += arguments.plusargs
    (work / "command.txt").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nTIMEOUT after {arguments.timeout} s\n"
        status = 124
    text = "\n".join(line for line in output.splitlines() if not MESSAGE_NOISE.search(line))
    (work / "sim.log").write_text(text + "\n")

    annotation = [f"status {status}"]
    summary = SUMMARY.search(output)
    if summary:
        annotation += [f"{key} {value}" for key, value in summary.groupdict().items() if value is not None]
    else:
        annotation.append("error no annotation summary")
    counted = CHECK_COUNT.search(output)
    if counted:
        unit_ps = int(counted.group(1)) * (0.001 if counted.group(2) == "fs" else 1)
        try:
            rows = convert_report(report, arguments.scope, work / "violations.tsv", unit_ps)
            annotation.append(f"violation_rows {rows}")
            if int(counted.group(3)) != rows:
                annotation.append(f"error {counted.group(3)} violations counted, {rows} reported")
        except ValueError as error:
            annotation.append(f"error {error}")
    else:
        annotation.append("error no violation count")
    (work / "annotation.txt").write_text("\n".join(annotation) + "\n")
    if any(line.startswith("error ") for line in annotation):
        sys.exit(3 if status == 0 else status)
    sys.exit(status)


if __name__ == "__main__":
    main()
