#!/bin/bash
# usage: tools/equivalence.sh TOP NETLIST FOLDER RTL...
set -euo pipefail
top=$1
netlist=$2
mkdir -p "$3/inputs"
work=$(realpath "$3")
shift 3
tools=$(dirname "$(realpath "$0")")
slow_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$(realpath "$FLOW_SRAM_LIB")
stages=$(realpath "$FLOW_RESULTS/1_synth/stages")

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" --lib "$slow_lib" --lib "$sram_lib" --remove-port scan_out \
  -o "$work/inputs/reference.v" --findings "$work/inputs/findings.txt" "$@"

# the netlist's scan outputs become inner wires
python3 - "$netlist" "$work/inputs/netlist.v" <<'END'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text = re.sub(r"^(\s*)output(\s*\[\d+:\d+\])?\s*scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
END

sed -e "s|@TOP@|$top|g" -e "s|@SLOW_LIB@|$slow_lib|" -e "s|@SRAM_LIB@|$sram_lib|" -e "s|@STAGES@|$stages|" \
  "$tools/equivalence.yaml" > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
