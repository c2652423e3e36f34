#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan chain trace and shift simulation of a netlist
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=""
threads=${THREADS:-4}
netlist=""
broken=""

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --build)   build=$2; shift 2 ;;
    --broken)  broken=$2; shift 2 ;;
    *) echo "scan_shift: unknown option $1" >&2; exit 2 ;;
  esac
done
[ -n "$build" ] || { echo "scan_shift: no build folder given (--build)" >&2; exit 2; }

case $broken in
  ""|cut|swap|enable) ;;
  *) echo "scan_shift: --broken takes cut, swap or enable" >&2; exit 2 ;;
esac
[ -n "$netlist" ] || { echo "scan_shift: no netlist given (--netlist)"; exit 1; }
[ -s "$netlist" ] || { echo "scan_shift: netlist $netlist not found"; exit 1; }

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
macros=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v")
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
# Follows each chain from scan_in[i] through buffers to scan_out[i], one SCD
# pin at a time. It fails on a fork, a break, an inverted link, a chain that
# reaches another scan output, a scan flip-flop on no chain, a chain with
# flip-flops of the other clock, and a chain whose last flip-flop is the
# first stage of a synchronizer. Writes the chains and their lengths.
trace() {
  python3 - "$1" "$root/design.json" "$2" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "${macros[@]}" <<'PYTHON'
import json
import re
import sys
from collections import defaultdict

netlist_path, design_path, out_dir = sys.argv[1:4]
model_paths = sys.argv[4:]
root = design_path.rsplit("/", 1)[0]
errors = []


def fail(message):
    errors.append(message)
    if len(errors) <= 20:
        print(f"scan_shift: {message}")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)"


def split_concat(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        return [net_name(token) for token in re.findall(NAME, expr[1:-1] + " ")]
    return [net_name(expr)] if expr else []


# Pin directions, buffers and inverters from the cell models
direction = {}
single_input = {}
gates = r"^\s*(and|or|nand|nor|xor|xnor|ihp_\w+)\s*\("
for path in model_paths:
    text = strip_comments(open(path).read())
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        name, body = match.groups()
        pins = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s*)?(\[[^\]]*\])?\s*([^;]*);", body):
            for pin in declaration.group(3).split(","):
                pins[pin.strip()] = declaration.group(1)
        direction[name] = pins
        inputs = [pin for pin, kind in pins.items() if kind == "input"]
        outputs = [pin for pin, kind in pins.items() if kind == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and not re.search(gates, body, re.M):
            if re.search(r"^\s*buf\s*\(", body, re.M):
                single_input[name] = (inputs[0], outputs[0], 0)
            elif re.search(r"^\s*not\s*\(", body, re.M):
                single_input[name] = (inputs[0], outputs[0], 1)

# Netlist
text = strip_comments(open(netlist_path).read())
modules = re.findall(r"\bmodule\s+(\w+)", text)
if len(modules) != 1:
    print(f"scan_shift: netlist holds modules {modules}, expected one flat top")
    sys.exit(1)
body = text[text.index(";") + 1:text.rindex("endmodule")]

ports = {}
alias = {}
instances = {}
for statement in body.split(";"):
    statement = statement.strip()
    if not statement:
        continue
    head = statement.split(None, 1)[0]
    if head in ("input", "output", "inout"):
        match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        kind, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = net_name(name)
            if msb is None:
                ports[name] = kind
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = kind
        continue
    if head in ("wire", "supply0", "supply1", "tri"):
        continue
    if head == "assign":
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
        left = split_concat(match.group(1)) if match else []
        right = split_concat(match.group(2)) if match else []
        if not left or len(left) != len(right):
            fail(f"unparsed line: {statement[:80]}")
            continue
        alias.update(zip(left, right))
        continue
    match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        fail(f"unparsed line: {statement[:80]}")
        continue
    cell, name, pin_list = match.groups()
    if cell not in direction:
        fail(f"no model for cell {cell}")
        continue
    pins = {}
    for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pin_list):
        nets = split_concat(expr)
        if nets:
            pins[pin] = nets
    instances[net_name(name)] = (cell, pins)
if errors:
    sys.exit(1)


def resolve(net):
    for _ in range(100):
        if net not in alias:
            break
        net = alias[net]
    return net


driver = {}
loads = defaultdict(list)
for port, kind in ports.items():
    if kind == "input":
        driver[resolve(port)] = ("port", port)
    else:
        loads[resolve(port)].append(("port", port))
for name, (cell, pins) in instances.items():
    for pin, nets in pins.items():
        for net in nets:
            if direction[cell].get(pin) == "output":
                driver[resolve(net)] = (name, pin)
            else:
                loads[resolve(net)].append((name, pin))

scan_flops = {name for name, (cell, pins) in instances.items()
              if "SCD" in direction[cell] and "CLK" in direction[cell]}


# Clock port of a flip-flop, through buffers, inverters and clock gates
def clock_root(name):
    net = resolve(instances[name][1]["CLK"][0])
    for _ in range(200):
        source = driver.get(net)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return source[1]
        cell, pins = instances[source[0]]
        if cell in single_input:
            net = resolve(pins[single_input[cell][0]][0])
        elif "GCLK" in direction[cell]:
            net = resolve(pins["CLK"][0])
        else:
            return f"{source[0]}/{source[1]}"
    return "too deep"


# Input port that drives a net, through buffers and inverters
def driving_port(net):
    for _ in range(200):
        source = driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1]
        cell, pins = instances[source[0]]
        if cell not in single_input:
            return None
        net = resolve(pins[single_input[cell][0]][0])
    return None


# Scan loads of a net through buffers, inverters and the AND gate with
# scan_en that ends each chain: (kind, name, parity)
def scan_loads(net, parity=0, depth=0):
    found = []
    for name, pin in loads[net]:
        if name == "port":
            if pin.startswith("scan_out"):
                found.append(("port", pin, parity))
            continue
        cell, pins = instances[name]
        if pin == "SCD" and name in scan_flops:
            found.append(("flop", name, parity))
        elif cell in single_input and depth < 64 and single_input[cell][1] in pins:
            found += scan_loads(resolve(pins[single_input[cell][1]][0]), parity ^ single_input[cell][2], depth + 1)
        elif (cell.startswith("sg13g2_and2_") and pin == "A" and "X" in pins and "B" in pins
              and driving_port(resolve(pins["B"][0])) == "scan_en"):
            found += scan_loads(resolve(pins["X"][0]), parity, depth + 1)
    return found


# Synchronizer first stages, by instance path from the RTL
design = json.load(open(design_path))
sources = {}
for path in design["files"]:
    source = strip_comments(open(f"{root}/{path}").read())
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", source, re.S):
        sources[match.group(1)] = match.group(2)
synchronizers = ("sync_2ff", "reset_sync")
for module in synchronizers:
    if not re.search(r"\bfirst_stage\b", sources.get(module, "")):
        fail(f"module {module} has no register first_stage")
instance_pattern = re.compile(r"\b(" + "|".join(map(re.escape, sources)) +
                              r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")


def synchronizer_paths(module, prefix):
    found = []
    for child, name in instance_pattern.findall(sources[module]):
        if child in synchronizers:
            found.append(prefix + name)
        else:
            found += synchronizer_paths(child, prefix + name + ".")
    return found


first_stage_prefixes = [path + ".first_stage" for path in synchronizer_paths(design["top"], "")]
first_stages = {flop for flop in scan_flops if any(flop.startswith(p) for p in first_stage_prefixes)}
for prefix in first_stage_prefixes:
    if not any(flop.startswith(prefix) for flop in first_stages):
        fail(f"no scan flip-flop found for the synchronizer stage {prefix}")

# Chains
chain_count = sum(1 for port in ports if re.fullmatch(r"scan_in\[\d+\]", port))
if chain_count == 0:
    fail("no scan_in port")
chains = []
placed = {}
for chain in range(chain_count):
    start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
    members = []
    net = resolve(start)
    if ports.get(end) != "output":
        fail(f"chain {chain}: no port {end}")
        chains.append(members)
        continue
    while True:
        found = scan_loads(net)
        where = f"after {members[-1]}" if members else f"at {start}"
        if len(found) != 1:
            names = ", ".join(f[1] for f in found[:4])
            fail(f"chain {chain}: {len(found)} scan loads {where}" + (f" ({names})" if names else ""))
            break
        kind, name, parity = found[0]
        if parity:
            fail(f"chain {chain}: inverted link {where}")
            break
        if kind == "port":
            if name != end:
                fail(f"chain {chain}: reaches {name} instead of {end}")
            break
        if name in placed:
            fail(f"chain {chain}: {name} is already on chain {placed[name]}")
            break
        placed[name] = chain
        members.append(name)
        net = resolve(instances[name][1]["Q"][0])
    chains.append(members)

unplaced = sorted(scan_flops - set(placed))
if unplaced:
    fail(f"{len(unplaced)} scan flip-flops on no chain, such as {unplaced[:3]}")

with open(f"{out_dir}/chains.txt", "w") as listing, open(f"{out_dir}/lengths.args", "w") as lengths:
    for chain, members in enumerate(chains):
        if not members:
            fail(f"chain {chain}: no flip-flop found")
            continue
        clocks = sorted({clock_root(flop) for flop in members})
        wanted = "clk_sample" if chain == 0 else "clk_core"
        if clocks != [wanted]:
            fail(f"chain {chain}: clocked by {clocks[:3]}, expected {wanted} alone")
        if members[-1] in first_stages:
            fail(f"chain {chain}: ends on the synchronizer first stage {members[-1]}")
        print(f"chain {chain}  {len(members):5d} flip-flops  {clocks[0]:10s}  last {members[-1]}")
        lengths.write(f"+chain_length_{chain}={len(members)}\n")
        for position, flop in enumerate(members):
            listing.write(f"{chain} {position} {flop}\n")

print(f"scan_shift: {len(scan_flops)} scan flip-flops, {len(placed)} on {chain_count} chains, "
      f"{len(first_stages)} synchronizer first stages, none at a chain end" if not errors else
      f"scan_shift: trace failed with {len(errors)} errors")
sys.exit(1 if errors else 0)
PYTHON
}

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------
# cut:    the SCD pin of one flip-flop in the middle of chain 3 is left open
# swap:   the SCD connections of two neighbours in chain 3 are exchanged
# enable: one flip-flop in the middle of chain 3 has SCE tied low, which
#         only the simulation can see
if [ -n "$broken" ]; then
  mkdir -p "$build/reference"
  trace "$netlist" "$build/reference" > "$build/reference/trace.log" \
    || { cat "$build/reference/trace.log"; echo "scan_shift: the netlist to be broken fails already"; exit 1; }
  python3 - "$netlist" "$build/reference/chains.txt" "$broken" "$build/ulfe_broken.v" <<'PYTHON'
import re
import sys

netlist_path, chains_path, kind, out_path = sys.argv[1:5]
chain = [line.split()[2] for line in open(chains_path) if line.split()[0] == "3"]
first, second = chain[len(chain) // 2], chain[len(chain) // 2 + 1]
text = open(netlist_path).read()


def instance_span(name):
    match = re.search(r"\s(?:\\" + re.escape(name) + r" |" + re.escape(name) + r")\s*\(", text)
    return match.start(), text.index(";", match.start())


def pin(span, name):
    match = re.search(r"\." + name + r"\(((?:[^()]|\([^()]*\))*)\)", text[span[0]:span[1]])
    return span[0] + match.start(1), span[0] + match.end(1)


edits = []
if kind == "cut":
    edits.append((pin(instance_span(first), "SCD"), ""))
elif kind == "swap":
    first_pin = pin(instance_span(first), "SCD")
    second_pin = pin(instance_span(second), "SCD")
    edits.append((first_pin, text[second_pin[0]:second_pin[1]]))
    edits.append((second_pin, text[first_pin[0]:first_pin[1]]))
else:
    edits.append((pin(instance_span(first), "SCE"), "1'b0"))
for (start, end), replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
open(out_path, "w").write(text)
print(f"scan_shift: broken copy ({kind}) at {first}" + (f" and {second}" if kind == "swap" else ""))
PYTHON
  netlist=$build/ulfe_broken.v
fi

# ----------------------------------------------------------------------------
# Trace and simulation
# ----------------------------------------------------------------------------
# The kit's cell models go to Verilator in a run-time copy without specify
# blocks, whose delayed timing-check nets Verilator leaves undriven. They
# are joined to the pins instead.
check() {
  local start seconds status verdict
  start=$(date +%s)
  rm -f "$build/trace.log" "$build/run.log" "$build/lengths.args" "$build/chains.txt"
  trace "$netlist" "$build" | tee "$build/trace.log" || { echo "scan_shift: TRACE FAIL"; return 1; }

  sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/\bdelayed_\([A-Za-z0-9_]*\)/\1/g' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
  if ! timeout 3600 verilator --binary --timing -j "$threads" --threads 1 \
       -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift_tb \
       "$root/tb/scan_shift_tb.sv" "$netlist" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
       "$build/sg13g2_stdcell.v" "${macros[@]}" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
       > "$build/build.log" 2>&1; then
    grep -E '^%Error' "$build/build.log" | head -20 || tail -20 "$build/build.log"
    echo "scan_shift: build failed"
    return 1
  fi
  echo "scan_shift: built in $(( $(date +%s) - start )) s"

  # Flip-flops and memories start from random values
  status=0
  # shellcheck disable=SC2046
  timeout "${TIMEOUT:-600}" "$build/obj/scan_shift_tb" $(cat "$build/lengths.args") \
    +verilator+rand+reset+2 +verilator+seed+${SEED:-1} > "$build/run.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  grep -v '^- ' "$build/run.log" | tail -16
  if [ $status -eq 124 ]; then
    echo "scan_shift: time-out after $seconds s"
    return 1
  fi
  verdict=$(grep -E '^SCAN (PASS|FAIL)' "$build/run.log" | tail -1 || true)
  echo "scan_shift: ${verdict:-no verdict} after $seconds s"
  [ $status -eq 0 ] && [ "$verdict" = "SCAN PASS" ]
}

if [ -z "$broken" ]; then
  check
  exit
fi

# ----------------------------------------------------------------------------
# A broken copy must fail, and for its own reason
# ----------------------------------------------------------------------------
if check; then
  echo "scan_shift: the broken copy ($broken) passed"
  exit 1
fi
case $broken in
  cut)    expected='scan loads after' ;;
  swap)   expected='scan flip-flops on no chain' ;;
  enable) expected='^SCAN MISMATCH chain 3 ' ;;
esac
if grep -qE "$expected" "$build/trace.log" "$build/run.log" 2>/dev/null; then
  echo "scan_shift: the broken copy ($broken) fails as it must"
  exit 0
fi
echo "scan_shift: the broken copy ($broken) failed for another reason"
exit 1
