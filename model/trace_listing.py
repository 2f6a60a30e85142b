#!/usr/bin/env python3
"""Counterexample listing for the testbench."""

import re
import sys

SEQ_MOD = 10


def parse_states(text):
    trace = text.split("The following is the error trace for the error:", 1)[1]
    trace = trace.split("End of the error trace.", 1)[0]
    steps = []
    for block in trace.split("----------"):
        rule = re.search(r'(Startstate \d+|Rule "([^"]+)"((?:, \w+: \w+)*)) fired', block)
        if not rule:
            continue
        state = dict(re.findall(r"^([\w\[\]\.]+):(\S+)$", block, re.M))
        parameters = dict(re.findall(r"(\w+): (\w+)", rule.group(3) or ""))
        steps.append((rule.group(2) or "start", parameters.get("v"), state, parameters))
    return steps


def absolute(relative, offset):
    value = int(relative)
    if value > SEQ_MOD // 2:
        value -= SEQ_MOD
    return (value + offset) % 256


def listing(steps):
    lines = []
    offset = 0
    before = steps[0][2]
    for rule, vc, after, _ in steps[1:]:
        # the model stores sequence numbers relative to the receiver, so undo
        # each rotation at a commit to list the numbers that the link carries
        if rule == "receive link word":
            word = before["forward[0].kind"]
            fields = f"vc={before['forward[0].vc']}"
            if word != "DATA":
                fields += f" seq={absolute(before['forward[0].seq'], offset)}"
            if before["forward[0].bad"] == "true":
                fields += " corrupted"
            lines.append(f"rx {word} {fields}")
            parity = [k for k in after if k.startswith("delivery_parity")]
            if any(after[k] != before[k] for k in parity):
                offset += 1
                lines.append(f"rx commit seq={offset - 1}")
        elif rule == "receive control word":
            word = before["reverse[0].kind"]
            if word == "FCT":
                lines.append(f"tx {word} vc={before['reverse[0].vc']}")
            else:
                lines.append(f"tx {word} seq={absolute(before['reverse[0].seq'], offset)}")
            if after["replay_allowance"] != before["replay_allowance"]:
                lines.append("tx replay starts")
        elif rule in ("send NACK", "send ACK"):
            count = int(after["reverse_count"])
            word = after[f"reverse[{count - 1}].kind"]
            lines.append(f"rx sends {word} seq={absolute(after[f'reverse[{count - 1}].seq'], offset)}")
        elif rule in ("send changed FCT", "repeat FCT"):
            lines.append(f"rx sends FCT vc={vc}")
        elif rule == "router reads word":
            lines.append(f"router reads vc={vc}")
        elif rule == "ACK time-out":
            lines.append("tx time-out replay starts")
        elif rule == "end replay":
            lines.append("tx replay ends")
        elif rule.startswith(("start", "send", "close")):
            count = int(after["forward_count"])
            word = after[f"forward[{count - 1}].kind"]
            fields = f"vc={after[f'forward[{count - 1}].vc']}"
            if word != "DATA":
                fields += f" seq={absolute(after[f'forward[{count - 1}].seq'], offset)}"
            if "replayed" in rule:
                fields += " replay"
            lines.append(f"tx sends {word} {fields}")
        elif rule == "corrupt data word":
            lines.append("link corrupts DATA")
        elif rule == "lose frame control word":
            lines.append(f"link loses {before['forward[0].kind']}")
        elif rule == "lose reverse control word":
            lines.append(f"link loses {before['reverse[0].kind']}")
        else:
            lines.append(rule)
        before = after
    return lines


def cycle_listing(steps):
    lines = []
    kinds = {"0": "none", "1": "ACK", "2": "NACK", "3": "time-out"}
    for cycle, (_, _, _, inputs) in enumerate(steps[1:], start=1):
        received = kinds[inputs["rx_kind"]]
        if received != "none":
            received += f" window+{inputs['rx_distance']}"
        control = 1 if inputs["control_request"] == "true" else 0
        drain = 1 if inputs["drain"] == "true" else 0
        lines.append(f"cycle {cycle} rx {received} control {control} drain {drain}")
    return lines


def main():
    text = sys.stdin.read()
    if "The following is the error trace for the error:" not in text:
        sys.exit("trace_listing: no counterexample in the checker output")
    failure = re.search(r"(?:Assertion failed: \S+ |invariant )(\"?)(.+?)\1(?: failed)?$", text, re.M)
    steps = parse_states(text)
    if all(step[0] == "clock" for step in steps[1:]):
        lines = cycle_listing(steps)
    else:
        lines = listing(steps)
    if failure:
        lines.append(f"fails {failure.group(2)}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
