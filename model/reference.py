"""Router reference model."""

from dataclasses import dataclass, field

EOP = "EOP"
EEP = "EEP"
FILL = "FILL"
END_MARKERS = (EOP, EEP)
PORTS = (0, 1, 2, 3)
WORD_BYTES = 4


@dataclass(frozen=True)
class TableEntry:
    port: int
    delete: bool
    valid: bool = True
    uncorrectable: bool = False


@dataclass(frozen=True)
class Packet:
    name: str
    port: int
    vc: int
    chars: tuple


@dataclass(frozen=True)
class Event:
    kind: str
    packet: str
    word: int = 0
    port: int = -1


@dataclass
class Counters:
    invalid_address: int = 0
    table_discard: int = 0
    output_down: int = 0
    empty: int = 0
    router_eep: int = 0
    transmitter_eep: int = 0


@dataclass
class Result:
    outputs: dict = field(default_factory=dict)
    counters: Counters = field(default_factory=Counters)


def to_words(chars):
    words = []
    for start in range(0, len(chars), WORD_BYTES):
        word = list(chars[start:start + WORD_BYTES])
        word += [FILL] * (WORD_BYTES - len(word))
        words.append(tuple(word))
    return words


def input_words(packet):
    """Pack a packet's N-chars into words, with FILL after its end marker."""
    return to_words(packet.chars)


def route(packet, table):
    """Return (output port, delete address) or the name of the discard counter."""
    first = packet.chars[0]
    if first in END_MARKERS or first == FILL:
        return "empty"
    if first <= 3:
        return first, True
    if first <= 31:
        return "invalid_address"
    entry = table.get(first)
    if entry is None or not entry.valid or entry.uncorrectable:
        return "table_discard"
    return entry.port, entry.delete


def cut_at_word(packet, word):
    """N-chars of the packet before input word WORD, without the end marker."""
    chars = list(packet.chars[:word * WORD_BYTES])
    return [char for char in chars if char not in END_MARKERS]


def simulate(packets, table, events=(), down_ports=()):
    """Expected output per (port, VC) and input port, as lists of packets in words."""
    result = Result()
    down = set(down_ports)
    by_packet = {}
    for event in events:
        by_packet.setdefault(event.packet, []).append(event)

    for packet in packets:
        packet_events = by_packet.get(packet.name, [])

        # output ports that come back before this packet
        for event in packet_events:
            if event.kind == "output_up":
                down.discard(event.port)

        decision = route(packet, table)
        if isinstance(decision, str):
            setattr(result.counters, decision, getattr(result.counters, decision) + 1)
            continue
        port, delete = decision
        if port in down:
            result.counters.output_down += 1
            continue

        # break point and cause, the earliest event of this packet first
        breaks = [event for event in packet_events if event.kind != "output_up"]
        breaks.sort(key=lambda event: event.word)
        chars = list(packet.chars)
        ending = None
        if breaks:
            first_break = breaks[0]
            chars = cut_at_word(packet, first_break.word)
            ending = first_break
        if delete:
            chars = chars[1:]

        if ending is None:
            pass
        elif ending.kind in ("input_fail", "input_reset", "rx_uncorrectable"):
            # bytes held back for realignment are dropped at the break
            chars = chars[:len(chars) // WORD_BYTES * WORD_BYTES]
            chars.append(EEP)
            result.counters.router_eep += 1
        elif ending.kind in ("output_fail", "output_reset"):
            # a failed output sends no EEP, and its part-filled word is lost
            chars = chars[:len(chars) // WORD_BYTES * WORD_BYTES]
            down.add(port)
        elif ending.kind == "retry_uncorrectable":
            # the word is counted after realignment, so the cut is on output words
            chars = [char for char in packet.chars if char not in END_MARKERS]
            if delete:
                chars = chars[1:]
            chars = chars[:ending.word * WORD_BYTES] + [EEP]
            result.counters.transmitter_eep += 1
        else:
            raise ValueError(f"unknown event {ending.kind}")

        # the header byte may have been the whole packet
        if not chars:
            continue
        output = result.outputs.setdefault((port, packet.vc), {})
        output.setdefault(packet.port, []).append(to_words(chars))
    return result


def is_interleaving(observed, per_input):
    """Check that OBSERVED packets are the per-input lists merged, each in its order."""
    positions = {port: 0 for port in per_input}

    def search(index):
        if index == len(observed):
            return all(positions[port] == len(per_input[port]) for port in per_input)
        for port, sequence in per_input.items():
            position = positions[port]
            if position < len(sequence) and sequence[position] == observed[index]:
                positions[port] += 1
                if search(index + 1):
                    return True
                positions[port] -= 1
        return False

    return search(0)
