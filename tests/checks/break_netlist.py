#!/usr/bin/env python3
import re
import sys

FLOP = "sg13g2_sdfrbp_1"
STAGE = r"\u_sample_reset_sync.stage[1] "


def statements(text):
    return text.split(";")


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        raise SystemExit(f"no pin {pin} in: {statement.strip()[:80]}")
    return match.group(1)


def add_before_end(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + "".join(lines) + text[end:]


# one more flop between the sample synchronizer and the registers it feeds
def reset_stage(text):
    parts = statements(text)
    source = [part for part in parts if FLOP in part and f".Q({STAGE})" in part]
    if len(source) != 1:
        raise SystemExit(f"{len(source)} flops drive {STAGE.strip()}")
    clock = pin_net(source[0], "CLK")
    reset = pin_net(source[0], "RESET_B")
    enable = pin_net(source[0], "SCE")
    moved = 0
    for index, part in enumerate(parts):
        if FLOP in part or f"({STAGE})" not in part or " wire " in part:
            continue
        parts[index] = part.replace(f"({STAGE})", "(extra_stage_q)")
        moved += 1
    if not moved:
        raise SystemExit(f"no gate reads {STAGE.strip()}")
    text = ";".join(parts)
    return add_before_end(text, [
        " wire extra_stage_q;\n",
        f" {FLOP} extra_stage (.CLK({clock}), .D({STAGE}), .RESET_B({reset}), .SCD(extra_stage_q),\n",
        f"    .SCE({enable}), .Q(extra_stage_q));\n",
    ])


# a datapath flop whose reset pin is tied high
def reset_constant(text):
    parts = statements(text)
    for index, part in enumerate(parts):
        if FLOP in part and "u_track_a/" in part:
            net = pin_net(part, "RESET_B")
            parts[index] = part.replace(f".RESET_B({net})", ".RESET_B(extra_tie_net)")
            break
    else:
        raise SystemExit("no datapath flop in u_track_a")
    text = ";".join(parts)
    return add_before_end(text, [
        " wire extra_tie_net;\n",
        " sg13g2_tiehi extra_tie (.L_HI(extra_tie_net));\n",
    ])


# the ring clock no longer reaches the ring domain's tree
def ring_clock(text):
    count = len(re.findall(r"\.A\(ring_clk\)", text))
    if not count:
        raise SystemExit("no buffer reads ring_clk")
    return re.sub(r"\.A\(ring_clk\)", ".A(core_clk)", text)


# the stop gate replaced by a buffer, so the sample clock is never stopped
def stop_gate(text):
    parts = statements(text)
    gates = [index for index, part in enumerate(parts) if re.search(r"\bsg13g2_slgcp_1\b", part)]
    if len(gates) != 1:
        raise SystemExit(f"{len(gates)} clock gates instead of 1")
    part = parts[gates[0]]
    head, name = re.search(r"^(\s*)sg13g2_slgcp_1\s+(\\\S+ |\S+)", part).groups()
    clock = pin_net(part, "CLK")
    gated = pin_net(part, "GCLK")
    parts[gates[0]] = f"{head}sg13g2_buf_1 {name} (.A({clock}), .X({gated}))"
    return ";".join(parts)


def main():
    kind, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    edit = {"reset-stage": reset_stage, "reset-constant": reset_constant, "ring-clock": ring_clock,
            "stop-gate": stop_gate}[kind]
    with open(target, "w") as handle:
        handle.write(edit(text))


if __name__ == "__main__":
    main()
