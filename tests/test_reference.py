"""Router reference model tests."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from reference import (  # noqa: E402
    EEP,
    EOP,
    FILL,
    Event,
    Packet,
    TableEntry,
    input_words,
    is_interleaving,
    simulate,
)

A, B, C, D, E = 0xA1, 0xB2, 0xC3, 0xD4, 0xE5


def only_output(result, port, vc, source):
    return result.outputs[(port, vc)][source]


def test_path_address_is_deleted_and_realigned():
    packet = Packet("p", 1, 0, (2, A, B, C, D, EOP))
    result = simulate([packet], {})
    assert only_output(result, 2, 0, 1) == [[(A, B, C, D), (EOP, FILL, FILL, FILL)]]


def test_realignment_takes_byte_zero_of_the_next_word():
    packet = Packet("p", 1, 1, (3, A, B, C, D, E, EOP))
    assert input_words(packet) == [(3, A, B, C), (D, E, EOP, FILL)]
    result = simulate([packet], {})
    assert only_output(result, 3, 1, 1) == [[(A, B, C, D), (E, EOP, FILL, FILL)]]


def test_address_zero_goes_to_the_configuration_port():
    result = simulate([Packet("p", 2, 0, (0, A, EOP))], {})
    assert only_output(result, 0, 0, 2) == [[(A, EOP, FILL, FILL)]]


def test_packet_may_leave_through_its_input_port():
    result = simulate([Packet("p", 1, 0, (1, A, EOP))], {})
    assert only_output(result, 1, 0, 1) == [[(A, EOP, FILL, FILL)]]


def test_output_vc_equals_input_vc():
    result = simulate([Packet("p", 1, 3, (2, A, EOP))], {})
    assert list(result.outputs) == [(2, 3)]


def test_invalid_addresses_are_discarded_and_counted():
    packets = [Packet("low", 1, 0, (4, A, EOP)), Packet("high", 1, 0, (31, A, EOP))]
    result = simulate(packets, {})
    assert result.outputs == {}
    assert result.counters.invalid_address == 2


def test_logical_address_keeps_its_header_unless_the_entry_deletes_it():
    table = {32: TableEntry(port=2, delete=False), 200: TableEntry(port=3, delete=True)}
    packets = [Packet("kept", 1, 0, (32, A, EOP)), Packet("deleted", 1, 0, (200, A, EOP))]
    result = simulate(packets, table)
    assert only_output(result, 2, 0, 1) == [[(32, A, EOP, FILL)]]
    assert only_output(result, 3, 0, 1) == [[(A, EOP, FILL, FILL)]]


def test_invalid_missing_or_uncorrectable_entries_discard_the_packet():
    table = {
        40: TableEntry(port=2, delete=False, valid=False),
        41: TableEntry(port=2, delete=False, uncorrectable=True),
    }
    packets = [Packet(f"p{address}", 1, 0, (address, A, EOP)) for address in (40, 41, 42)]
    result = simulate(packets, table)
    assert result.outputs == {}
    assert result.counters.table_discard == 3


def test_empty_packets_are_discarded_and_counted():
    packets = [Packet("eop", 1, 0, (EOP,)), Packet("eep", 1, 0, (EEP,)), Packet("fill", 1, 0, (FILL,))]
    result = simulate(packets, {})
    assert result.outputs == {}
    assert result.counters.empty == 3


def test_packet_for_a_down_output_is_discarded_until_it_comes_back():
    packets = [Packet("lost", 1, 0, (2, A, EOP)), Packet("sent", 1, 0, (2, B, EOP))]
    events = [Event("output_up", "sent", port=2)]
    result = simulate(packets, {}, events, down_ports=[2])
    assert result.counters.output_down == 1
    assert only_output(result, 2, 0, 1) == [[(B, EOP, FILL, FILL)]]


def test_input_link_loss_after_a_deleted_header_sends_only_the_eep_word():
    packets = [Packet("broken", 1, 0, (2, A, B, C, D, E, EOP)), Packet("next", 1, 0, (2, E, EOP))]
    events = [Event("input_fail", "broken", word=1)]
    result = simulate(packets, {}, events)
    assert only_output(result, 2, 0, 1) == [[(EEP, FILL, FILL, FILL)], [(E, EOP, FILL, FILL)]]
    assert result.counters.router_eep == 1


def test_input_port_reset_without_header_deletion_sends_a_word_of_eep():
    table = {50: TableEntry(port=3, delete=False)}
    packet = Packet("broken", 2, 1, (50, A, B, C, D, E, EOP))
    result = simulate([packet], table, [Event("input_reset", "broken", word=1)])
    assert only_output(result, 3, 1, 2) == [[(50, A, B, C), (EEP, FILL, FILL, FILL)]]


def test_uncorrectable_receive_word_drops_the_held_bytes_with_it():
    chars = (1,) + tuple(range(1, 12)) + (EOP,)
    result = simulate([Packet("broken", 2, 0, chars)], {}, [Event("rx_uncorrectable", "broken", word=2)])
    assert only_output(result, 1, 0, 2) == [[(1, 2, 3, 4), (EEP, FILL, FILL, FILL)]]


def test_output_reset_truncates_without_eep_and_spills_later_packets():
    packets = [
        Packet("cut", 1, 0, (3, A, B, C, D, E, EOP)),
        Packet("spilled", 2, 0, (3, A, EOP)),
        Packet("after", 2, 0, (3, B, EOP)),
    ]
    events = [Event("output_reset", "cut", word=2, port=3), Event("output_up", "after", port=3)]
    result = simulate(packets, {}, events)
    assert only_output(result, 3, 0, 1) == [[(A, B, C, D)]]
    assert only_output(result, 3, 0, 2) == [[(B, EOP, FILL, FILL)]]
    assert result.counters.output_down == 1
    assert result.counters.router_eep == 0


def test_output_failure_loses_the_part_filled_word():
    packet = Packet("cut", 1, 0, (3, A, B, C, D, E, EOP))
    result = simulate([packet], {}, [Event("output_fail", "cut", word=1, port=3)])
    assert result.outputs == {}


def test_uncorrectable_retry_word_is_replaced_by_an_eep():
    chars = (1,) + tuple(range(1, 10)) + (EOP,)
    result = simulate([Packet("p", 2, 0, chars)], {}, [Event("retry_uncorrectable", "p", word=1)])
    assert only_output(result, 1, 0, 2) == [[(1, 2, 3, 4), (EEP, FILL, FILL, FILL)]]
    assert result.counters.transmitter_eep == 1


def test_a_packet_never_gets_longer():
    table = {99: TableEntry(port=1, delete=False)}
    for length in range(9):
        address = 99 if length % 2 else 3
        packet = Packet("p", 2, 0, (address,) + tuple(range(length)) + (EOP,))
        result = simulate([packet], table)
        sent = next(iter(result.outputs.values()))[2][0]
        assert len(sent) <= len(input_words(packet))


def test_packets_of_two_inputs_merge_in_each_input_order():
    packets = [
        Packet("a1", 1, 0, (3, A, EOP)),
        Packet("a2", 1, 0, (3, B, EOP)),
        Packet("b1", 2, 0, (3, C, EOP)),
    ]
    per_input = simulate(packets, {}).outputs[(3, 0)]
    a1, a2 = per_input[1]
    b1 = per_input[2][0]
    assert is_interleaving([a1, b1, a2], per_input)
    assert is_interleaving([b1, a1, a2], per_input)
    assert not is_interleaving([a2, a1, b1], per_input)
    assert not is_interleaving([a1, a2], per_input)
