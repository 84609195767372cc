import argparse
import re
import sys
from collections import defaultdict

# EXPECTED GATES
# Instance pattern, number of gates, flops behind each.
EXPECTED = [
    (r"u_corr\.u_queue\.g_entry\[\d+\]\.u_cg_entry", 64, 41),
    (r"u_corr\.u_latency\.g_start\[\d+\]\.u_cg_start", 20, 16),
    (r"u_corr\.u_latency\.u_cg_reading", 1, 16),
    (r"u_fmt\.g_word\[\d+\]\.u_cg_word", 9, 33),
    (r"u_fmt\.u_cg_count", 1, 16),
    (r"u_det\.u_trace\.u_cg_bits", 1, 256),
    (r"u_det\.u_trace\.u_cg_report", 1, 288),
    (r"u_ring\.u_cg_cfg_send", 1, 76),
    (r"u_ring\.u_cg_cfg_copy", 1, 76),
    (r"u_ring\.u_cg_status_snap", 1, 136),
    (r"u_ring\.u_cg_status_ring", 1, 136),
    (r"u_cg_det", 1, None),
    (r"u_cg_fmt", 1, None),
    (r"u_cg_bist", 1, None),
]

GATE_CELL = "sg13g2_slgcp_1"
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def instances(text):
    for match in CELL.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        yield match.group(1), match.group(2).lstrip("\\"), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"GATES FAIL: {error}")
        return 1

    # NETLIST
    gates = {}
    loads = defaultdict(list)
    cells = 0
    for cell, name, pins in instances(text):
        cells += 1
        if cell == GATE_CELL:
            gates[name.removesuffix(".u_cell")] = pins
        for pin, net in pins.items():
            if pin in ("CLK", "A"):
                loads[net].append((cell, name, pin))
    if cells == 0 or not gates:
        print(f"GATES FAIL: no cells or no {GATE_CELL} read from {args.netlist}")
        return 1

    # FLOPS BEHIND EACH GATE
    # Synthesis may buffer a wide gated net, so buffers are followed.
    def flops_behind(net):
        count = 0
        stack = [net]
        while stack:
            for cell, name, pin in loads[stack.pop()]:
                if pin == "CLK" and cell.startswith("sg13g2_df"):
                    count += 1
                elif pin == "A" and cell.startswith("sg13g2_buf_"):
                    stack.append(pin_net(name, "X"))
        return count

    outputs = {name: pins for _, name, pins in instances(text) if "X" in pins}

    def pin_net(name, pin):
        return outputs[name][pin]

    failures = []
    matched = set()
    print(f"{'gate':48s} {'clock':12s} {'flops':>6s}")
    for pattern, number, flops in EXPECTED:
        found = sorted(name for name in gates if re.fullmatch(pattern, name))
        matched.update(found)
        if len(found) != number:
            failures.append(f"{pattern}: {len(found)} gates, expected {number}")
        for name in found:
            behind = flops_behind(gates[name].get("GCLK", ""))
            print(f"{name:48s} {gates[name].get('CLK', '?'):12s} {behind:6d}")
            if flops is not None and behind != flops:
                failures.append(f"{name}: {behind} flops behind it, expected {flops}")
    for name in sorted(set(gates) - matched):
        failures.append(f"{name}: gate not expected")

    print(f"{len(gates)} gates in {args.netlist}")
    for failure in failures:
        print(f"GATES FAIL: {failure}")
    if failures:
        return 1
    print("GATES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
