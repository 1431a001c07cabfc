#!/bin/bash
set -euo pipefail

top=$EQUIV_TOP
work=$(realpath -m "$EQUIV_DIR")
inputs=$work/in
rm -rf "$work"
mkdir -p "$inputs"

# REFERENCE
# Scan outputs are wired only by the layout, so they come off the reference and off a copy of the netlist.
ref_args=(--top "$top" -o "$inputs/ref.v" --findings "$inputs/findings.txt" --threads "${THREADS:-4}")
for lib in $EQUIV_LIBS; do ref_args+=(--lib "$lib"); done
for box in ${EQUIV_BLACKBOXES:-}; do ref_args+=(--blackbox "$box"); done
for port in ${EQUIV_REMOVED_PORTS:-}; do ref_args+=(--remove-port "$port"); done
gatesyn ref "${ref_args[@]}" $EQUIV_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST
python3 - "$EQUIV_NETLIST" "$inputs/netlist.v" ${EQUIV_REMOVED_PORTS:-} <<'PYTHON'
import re
import sys

source, target, *removed = sys.argv[1:]
text = open(source).read()
for port in removed:
    header = re.compile(r'(module\s+\S+\s*\()([^;]*?)(\);)', re.S)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(',')]
    if port not in names:
        sys.exit(f'no port {port} in {source}')
    names.remove(port)
    text = text[:match.start(2)] + ',\n    '.join(names) + text[match.end(2):]
    text, count = re.subn(r'^(\s*)output(\s+(\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                          r'\1wire\2' + port + ';', text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'no declaration of output {port} in {source}')
open(target, 'w').write(text)
PYTHON

# BLOCK PINS REWIRED BY SCAN
# The chains of the top pass through the hardened blocks. Their scan inputs take back the RTL's connection in the
# copy of the netlist, because a black box is compared at every pin.
python3 - "$inputs/ref.v" "$inputs/netlist.v" ${EQUIV_SCAN_PINS:-} <<'PYTHON'
import re
import sys

reference, netlist, *pins = sys.argv[1:]
golden = open(reference).read()
text = open(netlist).read()
for item in pins:
    cell, pin = item.split('/')
    instance = re.compile(r'^\s*' + re.escape(cell) + r'\s+(\\?\S+)\s*\((.*?)\);', re.S | re.M)
    connection = re.compile(r'\.' + re.escape(pin) + r'\s*\((\{[^}]*\}|[^()]*)\)')
    wanted = {}
    for match in instance.finditer(golden):
        found = connection.search(match.group(2))
        if found:
            wanted[match.group(1).lstrip('\\')] = found.group(1)
    restored = 0
    def restore(match):
        global restored
        name = match.group(1).lstrip('\\')
        if name not in wanted:
            return match.group(0)
        restored += 1
        return connection.sub(lambda found: f'.{pin}({wanted[name]})', match.group(0))
    text = instance.sub(restore, text)
    if restored == 0 or restored != len(wanted):
        sys.exit(f'{cell}/{pin}: {restored} of {len(wanted)} connections restored')
    print(f'{cell}/{pin}: {restored} connections restored')
open(netlist, 'w').write(text)
PYTHON

# The hints are synthesis stages, which name the black boxes without their ports.
if [ -n "${EQUIV_HINTS:-}" ]; then
    cp -r "$EQUIV_HINTS" "$inputs/stages"
    if grep -q "^module" "$inputs/ref.v.boxes"; then
        for stage in "$inputs"/stages/*.v; do cat "$inputs/ref.v.boxes" >> "$stage"; done
    fi
fi

# JOB
list() { local items=(); for item in "$@"; do items+=("'$item'"); done; local IFS=,; echo "[${items[*]}]"; }
libs=()
for lib in $EQUIV_LIBS; do libs+=("$(realpath "$lib")"); done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(list "${libs[@]}")"
    echo "mode: replace"
    # An x of the RTL from an index or a memory read past its end may be any value in the netlist.
    if grep -q -E '^(x (Index|MemRead)|undriven|full_case|parallel_case) ' "$inputs/findings.txt"; then
        echo "golden_x: dont_care"
    else
        echo "golden_x: free"
    fi
    echo "coarse_cells: true"
    echo "clock: $(list $EQUIV_CLOCKS)"
    # The kit has no flop with a preset, so a register that resets to one holds its complement and has no
    # partner in the reference, which the control rule needs. Glitches on clocks and clears then go unchecked.
    echo "control_rule: off"
    if [ -n "${EQUIV_CONSTANTS:-}" ]; then
        constants=()
        for pair in $EQUIV_CONSTANTS; do constants+=("${pair%%=*}: ${pair#*=}"); done
        (IFS=,; echo "constants: {${constants[*]}}")
    fi
    if [ -n "${EQUIV_HINTS:-}" ]; then echo "hints: ['in/stages']"; fi
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_BUDGET:-900}"
} > "$work/job.yaml"

# CHECK
# Exit 0 alone is a proof. 1 is a difference, and 2 is no answer, which can hide a real fault.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then echo "equivalence of $top: exit $status, not proved (see $work/run.log)"; exit 1; fi
