import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from europa_tag_model import (  # noqa: E402
    CLEAN, COLUMNS, DC_DEMAND_READ, DC_DRAIN_READ, DC_FILL, DIRTY, ECC_CORRECTED, ECC_INJECT,
    ECC_LAST, ECC_UNCORRECTABLE, INVALID, INVALIDATE, MC_READ, MC_WRITE, PROBE, READ,
    STALE_CPL, STATUS_UNCORRECTABLE, STATUS_UNKNOWN_OP, WRITE, EuropaTag, decode, encode)

UNCORRECTABLE = STATUS_UNCORRECTABLE << 13


def address(tag, set_index, sector, bank=0):
    return tag << 21 | set_index << 11 | bank << 10 | sector << 7


def has_completion(command):
    return command.channel == "mc" or command.kind <= DC_DRAIN_READ


def complete(model, command):
    return model.completion(command.channel, command.tag)


def settle(model, outcome):
    """Complete every tagged command in the order sent and gather what follows."""
    responses = list(outcome.responses)
    commands = list(outcome.commands)
    waiting = [command for command in outcome.commands if has_completion(command)]
    while waiting:
        result = complete(model, waiting.pop(0))
        responses += result.responses
        commands += result.commands
        waiting += [command for command in result.commands if has_completion(command)]
    return responses, commands


def fill_line(model, addr, op=READ, id=1):
    responses, _ = settle(model, model.request(addr, op, id))
    assert [response.id for response in responses] == [id]
    return responses[0]


def only(commands, channel, kind):
    found = [command for command in commands if (command.channel, command.kind) == (channel, kind)]
    assert len(found) == 1
    return found[0]


def flip(model, set_index, *bits, bank=0):
    """Flip stored bits of a set, as a soft error in the array would."""
    for bit in bits:
        model.arrays[bank][set_index] ^= 1 << bit


def test_column_table_has_175_distinct_odd_weight_columns():
    weights = [bin(column).count("1") for column in COLUMNS]
    assert len(COLUMNS) == 175
    assert len(set(COLUMNS)) == 175
    assert all(weight in (3, 5) for weight in weights)
    assert weights.count(3) == 84
    assert COLUMNS[:84] == sorted(COLUMNS[:84])
    assert COLUMNS[84:] == sorted(COLUMNS[84:])
    assert COLUMNS[0] == 0b000000111
    assert COLUMNS[84] == 0b000011111


def test_zero_word_is_a_valid_empty_set():
    assert encode(0) == 0
    assert decode(0) == (0, "ok", 0)


def test_sec_ded_corrects_one_bit_and_detects_two():
    data = 0x5A5A_1234_0F0F << 40 | 0x3C
    word = encode(data)
    assert decode(word ^ 1 << 100) == (data, "corrected", COLUMNS[100])
    assert decode(word ^ 1 << 178) == (data, "corrected", 1 << 3)
    assert decode(word ^ 1 << 100 ^ 1 << 7)[1] == "uncorrectable"


def test_read_miss_then_hit():
    model = EuropaTag()
    addr = address(5, 3, 2)
    outcome = model.request(addr, READ, 1)
    assert outcome.responses == []
    assert [(command.channel, command.kind, command.tag) for command in outcome.commands] == [("mc", MC_READ, 0)]
    assert outcome.commands[0].data == MC_READ | 0 << 3 | (addr >> 7) << 8

    outcome = complete(model, outcome.commands[0])
    assert [(command.channel, command.kind, command.tag) for command in outcome.commands] == [("dc", DC_FILL, 0)]
    fill = outcome.commands[0]
    assert fill.data == DC_FILL | (3 << 1 | 0 << 11 | 2 << 13) << 16 | 5 << 32

    outcome = complete(model, fill)
    assert outcome.responses[0].data == 1 | 0 << 8 | 0 << 9 | CLEAN << 11
    assert [command.kind for command in outcome.commands] == [DC_DEMAND_READ]

    outcome = model.request(addr, READ, 2)
    assert outcome.responses[0].data == 2 | 1 << 8 | 0 << 9 | CLEAN << 11
    demand = outcome.commands[0]
    assert demand.data == DC_DEMAND_READ | 2 << 8 | (3 << 1 | 2 << 13) << 16 | 5 << 32


def test_miss_with_clean_victim_follows_the_tree_lru_bits():
    model = EuropaTag()
    for line in range(4):
        assert fill_line(model, address(line, 7, 0), id=line).way == line
    fill_line(model, address(1, 7, 0), id=9)

    # ways 0, 1, 2, 3, 1 used: the tree points at pair 2-3, then at way 2, not at way 0
    outcome = model.request(address(4, 7, 0), READ, 10)
    assert [(command.channel, command.kind) for command in outcome.commands] == [("mc", MC_READ)]
    responses, commands = settle(model, outcome)
    assert responses[0].way == 2
    assert not any(command.kind == MC_WRITE and command.channel == "mc" for command in commands)


def test_miss_with_dirty_victim_drains_needed_sector_first_and_rest_after_fill():
    model = EuropaTag()
    fill_line(model, address(0, 9, 1), WRITE, id=1)
    fill_line(model, address(0, 9, 4), WRITE, id=2)
    for line in range(1, 4):
        fill_line(model, address(line, 9, 0), id=line + 2)

    outcome = model.request(address(4, 9, 1), READ, 7)
    sent = [(command.channel, command.kind, command.tag, command.sector) for command in outcome.commands]
    assert sent == [("mc", MC_READ, 0, 1), ("dc", DC_DRAIN_READ, 12, 1)]
    memory_read, drain_read = outcome.commands

    # rule 2: the fill waits for the drain read of its own location
    outcome = complete(model, memory_read)
    assert outcome.commands == []
    outcome = complete(model, drain_read)
    sent = [(command.channel, command.kind, command.tag, command.sector) for command in outcome.commands]
    assert sent == [("dc", DC_FILL, 0, 1), ("mc", MC_WRITE, 12, 1)]
    fill, memory_write = outcome.commands
    assert memory_write.line == 0

    # sector 4 drains only after the demand fill
    outcome = complete(model, fill)
    assert outcome.responses[0].id == 7
    assert outcome.responses[0].way == 0
    assert [(command.kind, command.sector) for command in outcome.commands if command.tag == 12] == [(DC_DRAIN_READ, 4)]
    responses, commands = settle(model, outcome)
    responses, commands = settle(model, complete(model, memory_write))
    assert model.slots == [None] * 4


def test_invalidate_of_dirty_sector_orders_a_later_write_behind_its_memory_write():
    model = EuropaTag()
    addr = address(3, 20, 2)
    fill_line(model, addr, WRITE, id=1)

    invalidate = model.request(addr, INVALIDATE, 2)
    assert invalidate.responses == []
    drain_read = invalidate.commands[0]
    assert (drain_read.kind, drain_read.tag) == (DC_DRAIN_READ, 12)

    write = model.request(addr, WRITE, 3)
    assert write.responses == [] and write.commands == []

    memory_write = complete(model, drain_read).commands[0]
    assert memory_write.kind == MC_WRITE
    outcome = complete(model, memory_write)
    assert [(response.id, response.hit, response.state) for response in outcome.responses] == [(2, 1, INVALID)]
    assert [command.kind for command in outcome.commands] == [MC_READ]

    responses, _ = settle(model, outcome)
    assert [(response.id, response.state) for response in responses] == [(2, INVALID), (3, DIRTY)]
    read = model.request(addr, READ, 4)
    assert (read.responses[0].hit, read.responses[0].state) == (1, DIRTY)


def test_three_requests_to_one_sector_respond_in_acceptance_order():
    model = EuropaTag()
    addr = address(8, 30, 5, bank=1)
    first = model.request(addr, READ, 1)
    second = model.request(addr, WRITE, 2)
    third = model.request(addr, READ, 3)
    assert second.commands == [] and third.commands == []

    responses, _ = settle(model, first)
    assert [(response.id, response.hit) for response in responses] == [(1, 0), (2, 1), (3, 1)]
    assert responses[2].state == DIRTY


def test_a_later_request_links_to_the_youngest_entry_of_its_sector():
    model = EuropaTag()
    other = model.request(address(9, 31, 0), READ, 1)
    addr = address(8, 31, 5)
    first = model.request(addr, READ, 2)
    model.request(addr, WRITE, 3)
    settle(model, other)

    # the third request takes the lower entry that just freed
    model.request(addr, READ, 4)
    assert model.entries[0][0].request.id == 4
    responses, _ = settle(model, first)
    assert [response.id for response in responses] == [2, 3, 4]


def test_injected_single_error_is_corrected_counted_and_scrubbed():
    model = EuropaTag()
    addr = address(2, 40, 0)
    fill_line(model, addr, id=1)
    model.write_register(ECC_INJECT, 1 << 31 | 1 << 16 | 10)
    model.request(addr, WRITE, 2)

    response = model.request(addr, READ, 3).responses[0]
    assert (response.hit, response.corrected) == (1, 1)
    assert model.read_register(ECC_CORRECTED)[0] == 1
    assert model.read_register(ECC_LAST)[0] == 40 | COLUMNS[10] << 11 | 1 << 31

    response = model.request(addr, READ, 4).responses[0]
    assert response.corrected == 0
    assert model.read_register(ECC_CORRECTED)[0] == 1


def test_injected_double_error_responds_uncorrectable_and_writes_nothing():
    model = EuropaTag()
    addr = address(2, 41, 0)
    fill_line(model, addr, id=1)
    model.write_register(ECC_INJECT, 1 << 31 | 1 << 17 | 1 << 16 | 11 << 8 | 10)
    model.request(addr, WRITE, 2)
    stored = model.arrays[0][41]

    for id in (3, 4):
        outcome = model.request(addr, READ, id)
        assert outcome.responses[0].data == id | STATUS_UNCORRECTABLE << 13
        assert outcome.commands == []
    assert model.arrays[0][41] == stored
    assert model.read_register(ECC_UNCORRECTABLE)[0] == 2
    assert model.read_register(ECC_LAST)[0] >> 20 & 1 == 1


def test_probe_and_unknown_operation_change_nothing():
    model = EuropaTag()
    addr = address(6, 50, 3)
    assert model.request(addr, PROBE, 1).responses[0].data == 1
    fill_line(model, addr, WRITE, id=2)
    before = model.arrays[0][50]
    assert model.request(addr, PROBE, 3).responses[0].state == DIRTY
    assert model.request(addr, 9, 4).responses[0].status == STATUS_UNKNOWN_OP
    assert model.arrays[0][50] == before


def test_unknown_operation_reads_nothing_and_counts_no_error():
    model = EuropaTag()
    corrected = address(6, 52, 3)
    fill_line(model, corrected, WRITE, id=1)
    flip(model, 52, 10)
    stored = model.arrays[0][52]
    assert model.request(corrected, 9, 2).responses[0].data == 2 | STATUS_UNKNOWN_OP << 13
    assert model.arrays[0][52] == stored

    uncorrectable = address(6, 53, 3)
    fill_line(model, uncorrectable, WRITE, id=3)
    flip(model, 53, 10, 11)
    assert model.request(uncorrectable, 15, 4).responses[0].data == 4 | STATUS_UNKNOWN_OP << 13

    # nor is it held behind a miss of its sector
    missing = address(7, 54, 0)
    miss = model.request(missing, READ, 5)
    assert model.request(missing, 4, 6).responses[0].data == 6 | STATUS_UNKNOWN_OP << 13
    assert model.read_register(ECC_CORRECTED)[0] == 0
    assert model.read_register(ECC_UNCORRECTABLE)[0] == 0
    assert model.read_register(ECC_LAST)[0] == 0
    responses, _ = settle(model, miss)
    assert [(response.id, response.state) for response in responses] == [(5, CLEAN)]


def test_uncorrectable_lookup_responds_ahead_of_an_older_entry_of_its_sector():
    model = EuropaTag()
    addr = address(4, 42, 6)
    model.write_register(ECC_INJECT, 1 << 31 | 1 << 17 | 1 << 16 | 11 << 8 | 10)
    first = model.request(addr, READ, 1)
    assert first.responses == []

    # the miss's allocation took the double error, and the entry still holds the sector
    second = model.request(addr, WRITE, 2)
    assert [response.data for response in second.responses] == [2 | UNCORRECTABLE]
    assert second.commands == []
    assert model.read_register(ECC_UNCORRECTABLE)[0] == 1

    responses, commands = settle(model, first)
    assert [response.data for response in responses] == [1 | UNCORRECTABLE]
    assert not any(command.kind == DC_DEMAND_READ for command in commands)


def test_drain_waiters_answer_from_their_final_lookup():
    model = EuropaTag()
    fill_line(model, address(0, 10, 1), WRITE, id=1)
    fill_line(model, address(0, 10, 2), WRITE, id=2)
    for line in range(1, 4):
        fill_line(model, address(line, 10, 0), id=line + 2)

    # line 4 evicts way 0, and a probe of line 0 waits for the drain of sector 1
    miss = model.request(address(4, 10, 0), READ, 6)
    probe = model.request(address(0, 10, 1), PROBE, 7)
    assert probe.responses == [] and probe.commands == []
    fill = only(complete(model, only(miss.commands, "mc", MC_READ)).commands, "dc", DC_FILL)
    drain_read = only(complete(model, fill).commands, "dc", DC_DRAIN_READ)
    assert drain_read.sector == 1
    memory_write = only(complete(model, drain_read).commands, "mc", MC_WRITE)

    # an error that appears during the wait is seen by the repeated lookup
    flip(model, 10, 10)
    outcome = complete(model, memory_write)
    assert [response.data for response in outcome.responses] == [7 | 1 << 15]
    assert model.read_register(ECC_CORRECTED)[0] == 1
    assert decode(model.arrays[0][10])[1] == "ok"

    # an invalidate that hands its dirty sector over answers with its own lookup's bits
    fill_line(model, address(1, 10, 0), WRITE, id=8)
    flip(model, 10, 10)
    invalidate = model.request(address(1, 10, 0), INVALIDATE, 9)
    assert invalidate.responses == []
    assert model.read_register(ECC_CORRECTED)[0] == 2
    flip(model, 10, 10)
    drain_read = only(invalidate.commands, "dc", DC_DRAIN_READ)
    memory_write = only(complete(model, drain_read).commands, "mc", MC_WRITE)
    outcome = complete(model, memory_write)
    assert [response.data for response in outcome.responses] == [9 | 1 << 8 | 1 << 9 | 1 << 15]
    assert model.read_register(ECC_CORRECTED)[0] == 2


def test_lookup_that_waits_for_a_slot_counts_a_corrected_error_and_writes_nothing():
    model = EuropaTag()
    drains = []
    for number in range(4):
        addr = address(9, 60 + number, 0)
        fill_line(model, addr, WRITE, id=number)
        drains.append(only(model.request(addr, INVALIDATE, 10 + number).commands, "dc", DC_DRAIN_READ))

    addr = address(2, 70, 5)
    fill_line(model, addr, WRITE, id=20)
    flip(model, 70, 10)
    stored = model.arrays[0][70]
    outcome = model.request(addr, INVALIDATE, 21)
    assert outcome.responses == [] and outcome.commands == []
    assert model.read_register(ECC_CORRECTED)[0] == 1
    assert model.arrays[0][70] == stored

    # a free slot wakes it, and the repeated lookup counts the error again and scrubs it
    memory_write = only(complete(model, drains[0]).commands, "mc", MC_WRITE)
    outcome = complete(model, memory_write)
    assert [response.id for response in outcome.responses] == [10]
    assert [(command.kind, command.set) for command in outcome.commands] == [(DC_DRAIN_READ, 70)]
    assert model.read_register(ECC_CORRECTED)[0] == 2
    assert decode(model.arrays[0][70])[1] == "ok"


def test_way_waiter_wakes_when_a_slot_frees_not_at_each_memory_write():
    model = EuropaTag()
    fill_line(model, address(0, 11, 1), WRITE, id=1)
    fill_line(model, address(0, 11, 2), WRITE, id=2)
    for line in range(1, 4):
        fill_line(model, address(line, 11, 0), id=line + 2)

    # way 0 drains two sectors, ways 1 to 3 are fill pending, so line 5 has no way
    miss = model.request(address(4, 11, 0), READ, 6)
    for line in range(1, 4):
        model.request(address(line, 11, 1), READ, line + 6)
    waiter = model.request(address(5, 11, 0), READ, 10)
    assert waiter.responses == [] and waiter.commands == []
    assert model.entries[0][4].state == "way"

    fill = only(complete(model, only(miss.commands, "mc", MC_READ)).commands, "dc", DC_FILL)
    first_read = only(complete(model, fill).commands, "dc", DC_DRAIN_READ)

    # an uncorrectable set shows when the waiter looks up again
    flip(model, 11, 10, 11)
    outcome = complete(model, first_read)
    first_write = only(outcome.commands, "mc", MC_WRITE)
    second_read = only(outcome.commands, "dc", DC_DRAIN_READ)
    assert complete(model, first_write).responses == []
    second_write = only(complete(model, second_read).commands, "mc", MC_WRITE)
    outcome = complete(model, second_write)
    assert [response.data for response in outcome.responses] == [10 | UNCORRECTABLE]


def test_way_waiter_ignores_an_uncorrectable_tag_update_and_wakes_on_any_slot():
    model = EuropaTag()
    misses = [model.request(address(line, 12, 0), READ, line) for line in range(4)]
    waiter = model.request(address(4, 12, 0), READ, 4)
    assert waiter.responses == [] and waiter.commands == []

    flip(model, 12, 10, 11)
    fill = only(complete(model, misses[0].commands[0]).commands, "dc", DC_FILL)
    outcome = complete(model, fill)
    assert [response.data for response in outcome.responses] == [0 | UNCORRECTABLE]
    assert model.entries[0][4].state == "way"

    # a slot of the other bank frees
    addr = address(3, 12, 0, bank=1)
    fill_line(model, addr, WRITE, id=5)
    drain_read = only(model.request(addr, INVALIDATE, 6).commands, "dc", DC_DRAIN_READ)
    memory_write = only(complete(model, drain_read).commands, "mc", MC_WRITE)
    outcome = complete(model, memory_write)
    assert sorted(response.data for response in outcome.responses) == [
        6 | 1 << 8, 4 | UNCORRECTABLE]


def test_core_reset_drops_misses_and_counts_stale_completion():
    model = EuropaTag()
    outcome = model.request(address(1, 60, 0), READ, 1)
    model.reset_core()
    assert not model.ready()
    assert complete(model, outcome.commands[0]).responses == []
    assert model.read_register(STALE_CPL)[0] == 1
    assert model.ready()
    assert fill_line(model, address(1, 60, 0), id=1).state == CLEAN
