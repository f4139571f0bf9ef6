"""Reference model of the decoded-instruction cache, as seen at its ports."""

BUNDLE_BITS = 256
SLOT_BITS = 64
SLOTS = 8
HEAD_BITS = 24
MAX_TAIL = 5
BUNDLE_BYTES = 32

# Program image
IMAGE_SIZE = 1024
VERSION_MASK = 0x2A5
FAR_BASE = 0x08400000                   # second copy of the program, address bits 27 and 22 set

# Branch kinds in the program table
FALL_THROUGH = 0
TAKEN = 1
JUMP = 2
END = 3


def field(value, low, width):
    """Bits [low+width-1:low] of value, with bits below bit 0 read as zero."""
    if width <= 0:
        return 0
    mask = (1 << width) - 1
    if low >= 0:
        return (value >> low) & mask
    return (value << -low) & mask


def expand(bundle):
    """Expand one bundle into (slots, slot valid mask, malformed flag)."""
    count = field(bundle, 0, 3) + 1
    slots = [0] * SLOTS
    malformed = False
    used = 0

    for index in range(count):
        head = field(bundle, 3 + HEAD_BITS * index, HEAD_BITS)
        unit = head & 7
        length = (head >> 3) & 7
        registers = (head >> 6) & 3

        # clamp
        if length > MAX_TAIL:
            malformed = True
            length = MAX_TAIL

        # realign
        top = BUNDLE_BITS - 8 * used
        tail = field(bundle, top - 8 * length, 8 * length)
        body = (tail << 16) | (head >> 8)
        # slot fields: the body follows the three head fields, so the operation
        # continues into the register fields that the instruction leaves unused
        slots[index] = unit | length << 3 | registers << 6 | body << 8
        used += length

    if 3 + HEAD_BITS * count > BUNDLE_BITS - 8 * used:
        malformed = True

    return slots, (1 << count) - 1, malformed


def packet(slots):
    """The 512-bit pkt_data word of a list of eight slots."""
    value = 0
    for index, slot in enumerate(slots):
        value |= slot << (SLOT_BITS * index)
    return value


def encode(instructions, filler=0):
    """Build a bundle from (unit, tail length, register count, body) tuples.

    The body holds 16 + 8L bits, its low 16 bits going into the head. Bits that
    no head or tail covers come from filler, so expansion must ignore them.
    """
    assert 1 <= len(instructions) <= SLOTS
    bundle = filler & ((1 << BUNDLE_BITS) - 1)
    bundle = (bundle & ~7) | (len(instructions) - 1)
    used = 0

    for index, (unit, length, registers, body) in enumerate(instructions):
        shown = min(length, MAX_TAIL)
        head = unit | (length << 3) | (registers << 6) | ((body & 0xFFFF) << 8)
        low = 3 + HEAD_BITS * index
        bundle = (bundle & ~(((1 << HEAD_BITS) - 1) << low)) | (head << low)
        tail = (body >> 16) & ((1 << (8 * shown)) - 1)
        bottom = BUNDLE_BITS - 8 * used - 8 * shown
        if bottom >= 0:
            bundle = (bundle & ~(((1 << (8 * shown)) - 1) << bottom)) | (tail << bottom)
        else:
            kept = 8 * shown + bottom
            if kept > 0:
                bundle = (bundle & ~((1 << kept) - 1)) | (tail >> -bottom)
        used += shown

    return bundle & ((1 << BUNDLE_BITS) - 1)


# ADDRESSES

def image_index(address, version=0):
    """Program image entry that holds the bundle at address."""
    upper = (address >> 15) & 0x1FFFF
    fold = (upper & 0x3FF) ^ (upper >> 10)
    index = ((address >> 5) & 0x3FF) ^ fold
    if version & 1:
        index ^= VERSION_MASK
    return index


def program_index(address):
    """Entry of the program table for address, or None outside the program."""
    if address >> 15 and address >> 15 != FAR_BASE >> 15:
        return None
    return (address >> 5) & 0x3FF


def branch_target(address, target):
    """Target of a table entry run from address; the copy at FAR_BASE has its targets moved by FAR_BASE."""
    if address >> 15 == FAR_BASE >> 15:
        return target ^ FAR_BASE
    return target


# DELIVERED STREAM

def successor(address, btb, btb_enable):
    """Next packet of a stream after address: the BTB target or address + 32.

    btb maps the branch address (bits 31:5) to its target, as the block holds it.
    """
    key = address & ~31
    if btb_enable and key in btb:
        return btb[key]
    return (key + BUNDLE_BYTES) & 0xFFFFFFFF


def btb_hit_count(accepted):
    """BTB_HITS of a list of (address, first after redirect) of accepted packets."""
    hits = 0
    previous = None
    for address, first in accepted:
        if not first and previous is not None and address != (previous + BUNDLE_BYTES) & 0xFFFFFFFF:
            hits += 1
        previous = address
    return hits


class Program:
    """Architectural path of the front end through a program table.

    Each entry is (kind, trip, target). A TAKEN branch with trip t is taken t - 1
    times and then falls through once; t = 0 means always taken. A JUMP makes the
    front end redirect to its target. END stops the front end.
    """

    def __init__(self, table):
        self.table = table
        self.counts = [0] * len(table)

    def step(self, address):
        """Return (next address or None at END, branch taken)."""
        index = program_index(address)
        if index is None:
            return (address + BUNDLE_BYTES) & 0xFFFFFFFF, False
        kind, trip, target = self.table[index]
        if kind == END:
            return None, False
        target = branch_target(address, target)
        if kind == JUMP:
            return target, True
        if kind == TAKEN:
            self.counts[index] += 1
            if trip and self.counts[index] == trip:
                self.counts[index] = 0
                return (address + BUNDLE_BYTES) & 0xFFFFFFFF, False
            return target, True
        return (address + BUNDLE_BYTES) & 0xFFFFFFFF, False

    def path(self, start, limit):
        """Addresses of the architectural path from start, up to limit packets."""
        result = []
        address = start
        while address is not None and len(result) < limit:
            result.append(address)
            address, _ = self.step(address)
        return result


# SELF CHECK

def _check():
    # one instruction, no tail, three registers
    bundle = encode([(5, 0, 3, 0b1_10101_01010_11111)])
    slots, valid, bad = expand(bundle)
    assert valid == 1 and not bad
    assert slots[0] == 5 | 3 << 6 | 0b11111 << 8 | 0b01010 << 13 | 0b10101 << 18 | 1 << 23
    assert slots[1:] == [0] * 7

    # longest operations reach the slot whole
    body = (1 << 56) - 1
    slots, valid, bad = expand(encode([(1, 5, 3, body)]))
    assert not bad and slots[0] >> 8 == body
    for registers in range(3):
        slots, valid, bad = expand(encode([(1, 5, registers, body)]))
        assert not bad and slots[0] >> 8 == body and (slots[0] >> 6) & 3 == registers

    # tail-length field of 7 is taken as 5
    slots, valid, bad = expand(encode([(0, 7, 3, body)]))
    assert bad and (slots[0] >> 3) & 7 == 5

    # eight heads leave room for seven tail bytes, not eight
    fit = [(k, 1, 1, 0xA5A5A5 + k) for k in range(7)] + [(7, 0, 0, 0x1234)]
    slots, valid, bad = expand(encode(fit))
    assert valid == 0xFF and not bad
    over = fit[:7] + [(7, 1, 0, 0x561234)]
    assert expand(encode(over))[2]

    # tails past bit 0 read as zero
    past = [(k, 5, 3, (1 << 56) - 1) for k in range(8)]
    slots, valid, bad = expand(encode(past))
    assert bad and valid == 0xFF

    assert btb_hit_count([(0x100, True), (0x120, False), (0x400, False), (0x420, False)]) == 1
    assert successor(0x100, {0x100: 0x400}, True) == 0x400
    assert successor(0x100, {0x100: 0x400}, False) == 0x120


if __name__ == "__main__":
    _check()
    print("model self-check passed")
