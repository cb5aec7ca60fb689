"""Transaction-level reference model of one Europa-TAG slice."""

from dataclasses import dataclass, field

WAYS = 4
SECTORS = 8
SETS = 1024
BANKS = 2
MQ_DEPTH = 8
SLOTS = 4
DATA_BITS = 175
WORD_BITS = 184
LRU_LOW = 172

READ, WRITE, PROBE, INVALIDATE = range(4)
INVALID, CLEAN, DIRTY, PENDING = range(4)
STATUS_DONE, STATUS_UNCORRECTABLE, STATUS_UNKNOWN_OP = range(3)
DC_FILL, DC_DRAIN_READ, DC_DEMAND_READ, DC_DEMAND_WRITE = range(4)
MC_READ, MC_WRITE = range(2)

ID_VALUE = 0x4554_0100
ID, CONFIG, STATUS = 0x000, 0x004, 0x008
ECC_CORRECTED, ECC_UNCORRECTABLE, ECC_LAST, ECC_INJECT = 0x010, 0x014, 0x018, 0x01C
MQ_OCCUPANCY, STALE_CPL = 0x020, 0x024
MBIST_CTRL, MBIST_STATUS, MBIST_FAIL, MBIST_CYCLES = 0x030, 0x034, 0x038, 0x03C
OKAY, SLVERR = 0, 2


# SEC-DED code

def column_table():
    columns = [value for value in range(512) if bin(value).count("1") == 3]
    columns += [value for value in range(512) if bin(value).count("1") == 5]
    return columns[:DATA_BITS]


COLUMNS = column_table()
BIT_OF_COLUMN = {column: bit for bit, column in enumerate(COLUMNS)}


def check_bits(data):
    check = 0
    for bit in range(DATA_BITS):
        if data >> bit & 1:
            check ^= COLUMNS[bit]
    return check


def encode(data):
    return data | check_bits(data) << DATA_BITS


def decode(word):
    """Return (data, outcome, syndrome) with outcome 'ok', 'corrected' or 'uncorrectable'."""
    data = word & ((1 << DATA_BITS) - 1)
    syndrome = (word >> DATA_BITS) ^ check_bits(data)
    if syndrome == 0:
        return data, "ok", 0
    if syndrome in BIT_OF_COLUMN:
        return data ^ (1 << BIT_OF_COLUMN[syndrome]), "corrected", syndrome
    if bin(syndrome).count("1") == 1:
        return data, "corrected", syndrome
    return data, "uncorrectable", syndrome


# Set format and replacement

@dataclass
class TagSet:
    tags: list = field(default_factory=lambda: [0] * WAYS)
    states: list = field(default_factory=lambda: [[INVALID] * SECTORS for _ in range(WAYS)])
    lru: int = 0

    @classmethod
    def unpack(cls, data):
        tag_set = cls()
        for way in range(WAYS):
            base = 43 * way
            tag_set.tags[way] = data >> base & ((1 << 27) - 1)
            for sector in range(SECTORS):
                tag_set.states[way][sector] = data >> (base + 27 + 2 * sector) & 3
        tag_set.lru = data >> LRU_LOW & 7
        return tag_set

    def pack(self):
        data = self.lru << LRU_LOW
        for way in range(WAYS):
            base = 43 * way
            data |= self.tags[way] << base
            for sector in range(SECTORS):
                data |= self.states[way][sector] << (base + 27 + 2 * sector)
        return data

    def empty(self, way):
        return all(state == INVALID for state in self.states[way])

    def way_of(self, tag):
        for way in range(WAYS):
            if not self.empty(way) and self.tags[way] == tag:
                return way
        return None

    def touch(self, way):
        pair = way >> 1
        self.lru = (self.lru & ~1) | (1 - pair)
        own_bit = 1 << (1 + pair)
        if way & 1:
            self.lru &= ~own_bit
        else:
            self.lru |= own_bit

    def replacement_order(self):
        pair = self.lru & 1
        first = 2 * pair + (self.lru >> (1 + pair) & 1)
        other = 2 * (1 - pair) + (self.lru >> (2 - pair) & 1)
        return [first, first ^ 1, other, other ^ 1]


# Ports

@dataclass
class Request:
    addr: int
    op: int
    id: int

    @property
    def sector(self):
        return self.addr >> 7 & 7

    @property
    def bank(self):
        return self.addr >> 10 & 1

    @property
    def set(self):
        return self.addr >> 11 & 0x3FF

    @property
    def tag(self):
        return self.addr >> 21 & ((1 << 27) - 1)


@dataclass
class Response:
    id: int
    hit: int = 0
    way: int = 0
    state: int = 0
    status: int = STATUS_DONE
    corrected: int = 0

    @property
    def data(self):
        return (self.id | self.hit << 8 | self.way << 9 | self.state << 11
                | self.status << 13 | self.corrected << 15)


@dataclass
class Command:
    channel: str
    kind: int
    tag: int = 0
    requester: int = 0
    bank: int = 0
    set: int = 0
    way: int = 0
    sector: int = 0
    line: int = 0

    @property
    def data(self):
        if self.channel == "mc":
            sector_addr = self.line << 14 | self.set << 4 | self.bank << 3 | self.sector
            return self.kind | self.tag << 3 | sector_addr << 8
        location = self.bank | self.set << 1 | self.way << 11 | self.sector << 13
        return (self.kind | self.tag << 3 | self.requester << 8 | location << 16
                | self.line << 32)


@dataclass
class Outcome:
    """What one event produced, in the order the slice generates it.

    Commands may leave on their channels in any order, except that demand
    commands keep their order on dc and a fill or drain read leaves only after
    every demand command listed before it, here or in an earlier outcome.
    Responses of misses and of different banks may reach the mesh stop in any
    order.
    """
    responses: list = field(default_factory=list)
    commands: list = field(default_factory=list)


# Miss queue and victim slots

@dataclass
class Entry:
    request: Request
    seq: int
    state: str
    link: int = None
    way: int = None
    read: str = "wait"
    fill: str = "wait"
    found_way: int = None
    corrected: int = 0


@dataclass
class Slot:
    bank: int
    set: int
    way: int
    line: int
    dirty: int
    read_out: int = 0
    written: int = 0
    read_sector: int = None
    write_sector: int = None
    evictor: tuple = None


class EuropaTag:
    def __init__(self):
        self.power_on()

    # Resets and registers

    def power_on(self):
        self.in_flight = set()
        self.reset_core()

    def reset_core(self, withdrawn=()):
        for command in withdrawn:
            self.in_flight.discard((command.channel, command.tag))
        self.arrays = [[0] * SETS for _ in range(BANKS)]
        self.entries = [[None] * MQ_DEPTH for _ in range(BANKS)]
        self.input_queue = [[] for _ in range(BANKS)]
        self.ready_passes = []
        self.slots = [None] * SLOTS
        self.owners = {}
        self.next_seq = 0
        self.registers = {CONFIG: 1, ECC_CORRECTED: 0, ECC_UNCORRECTABLE: 0, ECC_LAST: 0,
                          ECC_INJECT: 0, STALE_CPL: 0}
        self.old_commands = set(self.in_flight)

    def ready(self):
        return bool(self.registers[CONFIG] & 1) and not self.old_commands

    def read_register(self, addr):
        if addr in self.registers:
            return self.registers[addr], OKAY
        if addr == ID:
            return ID_VALUE, OKAY
        if addr == STATUS:
            live = any(entry for bank in self.entries for entry in bank) or any(self.slots)
            return bool(self.old_commands) << 2 | live << 3, OKAY
        if addr == MQ_OCCUPANCY:
            counts = [sum(entry is not None for entry in bank) for bank in self.entries]
            busy = sum(slot is not None for slot in self.slots)
            return counts[0] | counts[1] << 8 | busy << 16, OKAY
        if addr in (MBIST_CTRL, MBIST_STATUS, MBIST_FAIL, MBIST_CYCLES):
            return 0, OKAY
        return 0, SLVERR

    def write_register(self, addr, value, strobe=0xF):
        if addr in (ECC_CORRECTED, ECC_UNCORRECTABLE, STALE_CPL):
            self.registers[addr] = 0
        elif addr == ECC_LAST:
            self.registers[addr] &= ~(1 << 31)
        elif addr in (CONFIG, ECC_INJECT):
            mask = sum(0xFF << 8 * byte for byte in range(4) if strobe >> byte & 1)
            self.registers[addr] = self.registers[addr] & ~mask | value & mask
        elif addr not in (ID, STATUS, MQ_OCCUPANCY, MBIST_CTRL, MBIST_STATUS, MBIST_FAIL,
                          MBIST_CYCLES):
            return SLVERR
        return OKAY

    # Mesh requests and completions

    def request(self, addr, op, id):
        assert self.ready(), "the mesh port is not ready"
        request = Request(addr, op, id)
        outcome = Outcome()
        self.input_queue[request.bank].append((self.next_seq, request))
        self.next_seq += 1
        self._settle(outcome)
        return outcome

    def completion(self, channel, tag):
        outcome = Outcome()
        key = (channel, tag)
        self.in_flight.discard(key)
        owner = self.owners.pop(key, None)
        if key in self.old_commands or owner is None:
            self.old_commands.discard(key)
            self.registers[STALE_CPL] = min(self.registers[STALE_CPL] + 1, 0xFFFF)
        elif owner[0] == "entry":
            entry = self.entries[owner[1]][owner[2]]
            if channel == "mc":
                entry.read = "done"
            else:
                entry.fill = "done"
                self._fill_done(owner[1], owner[2])
            if entry.read == entry.fill == "done":
                self.ready_passes.append((owner[1], owner[2]))
        else:
            self._slot_completion(owner[1], channel, outcome)
        self._settle(outcome)
        return outcome

    # Passes through a bank

    def _settle(self, outcome):
        progress = True
        while progress:
            progress = False
            while self.ready_passes:
                bank, index = self.ready_passes.pop(0)
                entry = self.entries[bank][index]
                if entry is None:
                    continue
                if entry.state == "fill":
                    self._tag_update(bank, index, outcome)
                else:
                    self._lookup(bank, entry.request, index, outcome)
                progress = True
            for bank in range(BANKS):
                while self.input_queue[bank]:
                    seq, request = self.input_queue[bank][0]
                    if not self._lookup(bank, request, None, outcome, seq):
                        break
                    self.input_queue[bank].pop(0)
                    progress = True
            progress |= self._send_commands(outcome)

    def _read_set(self, bank, set_index):
        return decode(self.arrays[bank][set_index])

    def _count_error(self, bank, set_index, result, syndrome):
        if result == "ok":
            return 0
        name = ECC_CORRECTED if result == "corrected" else ECC_UNCORRECTABLE
        self.registers[name] = min(self.registers[name] + 1, 0xFFFF)
        self.registers[ECC_LAST] = (set_index | bank << 10 | syndrome << 11
                                    | (result == "uncorrectable") << 20 | 1 << 31)
        return int(result == "corrected")

    def _write_set(self, bank, set_index, tag_set):
        word = encode(tag_set.pack())
        inject = self.registers[ECC_INJECT]
        if inject >> 31 & 1:
            for enable, bit in ((inject >> 16 & 1, inject & 0xFF), (inject >> 17 & 1, inject >> 8 & 0xFF)):
                if enable and bit < WORD_BITS:
                    word ^= 1 << bit
            self.registers[ECC_INJECT] = inject & ~(1 << 31)
        self.arrays[bank][set_index] = word

    def _sector_held(self, bank, request):
        return any(entry and entry.request.addr >> 7 == request.addr >> 7
                   for entry in self.entries[bank])

    def _slot_holds(self, request):
        return any(slot and slot.bank == request.bank and slot.set == request.set
                   and slot.line == request.tag and (slot.dirty & ~slot.written) >> request.sector & 1
                   for slot in self.slots)

    def _eligible(self, bank, set_index, tag_set, way):
        if PENDING in tag_set.states[way]:
            return False
        return not any(slot and (slot.bank, slot.set, slot.way) == (bank, set_index, way)
                       and slot.dirty & ~slot.written for slot in self.slots)

    def _choose_victim(self, bank, set_index, tag_set):
        eligible = [way for way in range(WAYS) if self._eligible(bank, set_index, tag_set, way)]
        for way in eligible:
            if tag_set.empty(way):
                return way
        for way in tag_set.replacement_order():
            if way in eligible:
                return way
        return None

    def _lookup(self, bank, request, index, outcome, seq=None):
        """One lookup; a new request returns False when it needs an entry and none is free."""
        new = index is None
        if request.op > INVALIDATE:
            outcome.responses.append(Response(request.id, status=STATUS_UNKNOWN_OP))
            return True
        free = [i for i, entry in enumerate(self.entries[bank]) if entry is None]
        data, result, syndrome = self._read_set(bank, request.set)
        tag_set = TagSet.unpack(data)
        way = tag_set.way_of(request.tag)
        state = INVALID if way is None else tag_set.states[way][request.sector]
        hit = state in (CLEAN, DIRTY)
        wait = None
        evict = False
        response = None

        # an uncorrectable set responds at once, even ahead of an older entry of its sector
        if result == "uncorrectable":
            response = Response(request.id, status=STATUS_UNCORRECTABLE)
        elif new and self._sector_held(bank, request):
            wait = "link"
        elif hit and request.op in (READ, WRITE):
            tag_set.touch(way)
            if request.op == WRITE:
                tag_set.states[way][request.sector] = DIRTY
            response = Response(request.id, 1, way, tag_set.states[way][request.sector])
            outcome.commands.append(self._demand(request, way))
        elif hit and request.op == PROBE:
            response = Response(request.id, 1, way, state)
        elif hit and state == CLEAN:
            tag_set.states[way][request.sector] = INVALID
            response = Response(request.id, 1, way, INVALID)
        elif hit:
            wait = "slot" if None not in self.slots else "drain"
        elif request.op in (PROBE, INVALIDATE):
            wait = "drain" if self._slot_holds(request) else None
            response = None if wait else Response(request.id)
        elif way is None:
            way = self._choose_victim(bank, request.set, tag_set)
            if way is None:
                wait = "way"
            elif DIRTY in tag_set.states[way] and None not in self.slots:
                wait = "slot"
            else:
                wait = "fill"
                evict = True
        else:
            wait = "fill"

        if wait and new and not free:
            return False
        corrected = self._count_error(bank, request.set, result, syndrome)
        if wait:
            if new:
                index = free[0]
                self.entries[bank][index] = Entry(request, seq, wait)
            entry = self.entries[bank][index]
            entry.state = wait
            entry.corrected = corrected
            if wait == "link":
                entry.link = max((i for i, other in enumerate(self.entries[bank])
                                  if other and i != index
                                  and other.request.addr >> 7 == request.addr >> 7),
                                 key=lambda i: self.entries[bank][i].seq)
            elif wait == "drain" and hit:
                self._take_slot(bank, request.set, way, tag_set.tags[way], 1 << request.sector, None)
                tag_set.states[way][request.sector] = INVALID
                entry.found_way = way
            elif wait == "fill":
                self._allocate(bank, request, index, tag_set, way, evict)
        # a pass that waits for a slot leaves its set as it was, even a corrected one
        changed = result == "corrected" or result == "ok" and tag_set.pack() != data
        if changed and wait != "slot":
            self._write_set(bank, request.set, tag_set)
        if response:
            response.corrected = corrected
            outcome.responses.append(response)
            if not new:
                self._free_entry(bank, index)
        return True

    def _allocate(self, bank, request, index, tag_set, way, evict):
        if evict:
            dirty = sum(1 << s for s in range(SECTORS) if tag_set.states[way][s] == DIRTY)
            if dirty:
                self._take_slot(bank, request.set, way, tag_set.tags[way], dirty, (bank, index))
            tag_set.tags[way] = request.tag
            tag_set.states[way] = [INVALID] * SECTORS
        tag_set.states[way][request.sector] = PENDING
        tag_set.touch(way)
        entry = self.entries[bank][index]
        entry.way = way
        entry.read = entry.fill = "wait"

    def _take_slot(self, bank, set_index, way, line, dirty, evictor):
        number = self.slots.index(None)
        self.slots[number] = Slot(bank, set_index, way, line, dirty, evictor=evictor)

    def _tag_update(self, bank, index, outcome):
        entry = self.entries[bank][index]
        request = entry.request
        data, result, syndrome = self._read_set(bank, request.set)
        corrected = self._count_error(bank, request.set, result, syndrome)
        if result == "uncorrectable":
            outcome.responses.append(Response(request.id, status=STATUS_UNCORRECTABLE))
        else:
            tag_set = TagSet.unpack(data)
            assert tag_set.tags[entry.way] == request.tag
            assert tag_set.states[entry.way][request.sector] == PENDING
            state = CLEAN if request.op == READ else DIRTY
            tag_set.states[entry.way][request.sector] = state
            self._write_set(bank, request.set, tag_set)
            outcome.commands.append(self._demand(request, entry.way))
            outcome.responses.append(Response(request.id, 0, entry.way, state, corrected=corrected))
            self._wake(bank, "way")
        self._free_entry(bank, index)

    def _free_entry(self, bank, index):
        self.entries[bank][index] = None
        for number, entry in enumerate(self.entries[bank]):
            if entry and entry.state == "link" and entry.link == index:
                entry.state = "woken"
                self.ready_passes.append((bank, number))

    def _wake(self, bank, state):
        for number, entry in enumerate(self.entries[bank]):
            if entry and entry.state == state:
                entry.state = "woken"
                self.ready_passes.append((bank, number))

    def _demand(self, request, way):
        kind = DC_DEMAND_READ if request.op == READ else DC_DEMAND_WRITE
        return Command("dc", kind, 0, request.id, request.bank, request.set, way,
                       request.sector, request.tag)

    # Commands and the victim engine

    def _send(self, outcome, command, owner):
        key = (command.channel, command.tag)
        if key in self.in_flight:
            return False
        self.in_flight.add(key)
        self.owners[key] = owner
        outcome.commands.append(command)
        return True

    def _location_unread(self, bank, set_index, way, sector):
        return any(slot and (slot.bank, slot.set, slot.way) == (bank, set_index, way)
                   and (slot.dirty & ~slot.read_out) >> sector & 1 for slot in self.slots)

    def _send_commands(self, outcome):
        sent = False
        for bank in range(BANKS):
            for index, entry in enumerate(self.entries[bank]):
                if not entry or entry.state != "fill":
                    continue
                request = entry.request
                tag = bank << 4 | index
                if entry.read == "wait" and not self._slot_holds(request):
                    command = Command("mc", MC_READ, tag, 0, bank, request.set, 0,
                                      request.sector, request.tag)
                    if self._send(outcome, command, ("entry", bank, index)):
                        entry.read = "sent"
                        sent = True
                if (entry.fill == "wait" and entry.read == "done"
                        and not self._location_unread(bank, request.set, entry.way, request.sector)):
                    command = Command("dc", DC_FILL, tag, 0, bank, request.set, entry.way,
                                      request.sector, request.tag)
                    if self._send(outcome, command, ("entry", bank, index)):
                        entry.fill = "sent"
                        sent = True
        for number, slot in enumerate(self.slots):
            if slot:
                sent |= self._drain(number, slot, outcome)
        return sent

    def _drain(self, number, slot, outcome):
        sent = False
        tag = 12 + number
        unread = slot.dirty & ~slot.read_out
        if slot.read_sector is None and unread:
            needed = [s for s in range(SECTORS) if unread >> s & 1 and self._fill_waits(slot, s)]
            if needed or slot.evictor is None:
                sector = (needed or [s for s in range(SECTORS) if unread >> s & 1])[0]
            else:
                sector = None
            if sector is not None:
                command = Command("dc", DC_DRAIN_READ, tag, 0, slot.bank, slot.set, slot.way,
                                  sector, slot.line)
                if self._send(outcome, command, ("slot", number)):
                    slot.read_sector = sector
                    sent = True
        unwritten = slot.read_out & ~slot.written
        pending = [s for s in range(SECTORS) if unwritten >> s & 1]
        if slot.write_sector is None and pending:
            command = Command("mc", MC_WRITE, tag, 0, slot.bank, slot.set, 0, pending[0], slot.line)
            if self._send(outcome, command, ("slot", number)):
                slot.write_sector = pending[0]
                sent = True
        return sent

    def _fill_waits(self, slot, sector):
        return any(entry and entry.state == "fill" and entry.way == slot.way
                   and entry.request.set == slot.set and entry.request.sector == sector
                   for entry in self.entries[slot.bank])

    def _fill_done(self, bank, index):
        # the other dirty sectors of a victim go after its demand fill
        for slot in self.slots:
            if slot and slot.evictor == (bank, index):
                slot.evictor = None

    def _slot_completion(self, number, channel, outcome):
        slot = self.slots[number]
        if channel == "dc":
            slot.read_out |= 1 << slot.read_sector
            slot.read_sector = None
            return
        sector = slot.write_sector
        slot.written |= 1 << sector
        slot.write_sector = None
        if slot.written == slot.dirty:
            self.slots[number] = None
            for bank in range(BANKS):
                self._wake(bank, "slot")
                self._wake(bank, "way")

        # an invalidate that handed its sector over answers from its own lookup,
        # and a probe or invalidate that missed looks up again
        for index, entry in enumerate(self.entries[slot.bank]):
            if entry and entry.state == "drain" and not self._slot_holds(entry.request):
                if entry.found_way is None:
                    entry.state = "woken"
                    self.ready_passes.append((slot.bank, index))
                    continue
                outcome.responses.append(Response(entry.request.id, 1, entry.found_way, INVALID,
                                                  corrected=entry.corrected))
                self._free_entry(slot.bank, index)
