# ---------------------------------------------------------------------------
# dpin_model.py    reference model of the DP IN adapter
# ---------------------------------------------------------------------------
import argparse
import random
from dataclasses import dataclass

# ---------------------------------------------------------------------------
# Line format
# ---------------------------------------------------------------------------
LANES             = 4
SYMBOL_BITS       = 10
PAIR_BITS         = 3960
PAIR_SYMBOLS      = 396
BLOCK_BITS        = 132
BLOCKS_PER_PAIR   = 30
DATA_BLOCKS       = 29
BLOCK_PAYLOAD     = 16
RESERVED_BITS     = 48
MESSAGE_BITS      = 3880
PARITY_BIT_START  = 3880
PAYLOAD_BYTES     = 464
PAYLOAD_BITS      = 3712
HEADER_BITS       = 4
DATA_HEADER       = (0, 0, 1, 1)
PARITY_HEADER     = (1, 1, 0, 0)

LANE_SEEDS        = (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB)
SCRAMBLER_MASK    = 0x7FFFFF

LOCK_HEADERS      = 31
LOCK_LOSS_COUNT   = 5

# RS(198,194) over GF(2^10)
GF_POLY           = 0x409
GF_SIZE           = 1024
GF_ORDER          = 1023
CODEWORD_SYMBOLS  = 198
MESSAGE_SYMBOLS   = 194
PARITY_SYMBOLS    = 4
CORRECTABLE       = 2

# Slots and east stream
SLOTS             = 64
PAY_WORDS         = 116
BEAT_WORDS        = 4
PACKET_WORDS      = 64

COUNTER_MAX       = 0xFFFFFFFF
BLOCK_ID          = 0x44504E02

# Pair acceptance
STORE_SLOTS       = 2
ACCEPT_ROOM_BEATS = 256
REJECT_DELAY      = 2          # decision to PAIRS_DROPPED, core cycles
ABANDON_DELAY     = 1


# ---------------------------------------------------------------------------
# GF(2^10) arithmetic
# ---------------------------------------------------------------------------
def _field_tables():
    exp = [0] * (2 * GF_ORDER)
    log = [0] * GF_SIZE
    value = 1
    for power in range(GF_ORDER):
        exp[power] = value
        exp[power + GF_ORDER] = value
        log[value] = power
        value <<= 1
        if value & GF_SIZE:
            value ^= GF_POLY
    return exp, log


EXP, LOG = _field_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^10)")
    return EXP[GF_ORDER - LOG[a]]


def gf_pow(power):
    return EXP[power % GF_ORDER]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest degree first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


# ---------------------------------------------------------------------------
# RS(198,194) encoder and syndromes
# ---------------------------------------------------------------------------
def _generator():
    # highest degree first, g(x) = (x + a^0)(x + a^1)(x + a^2)(x + a^3)
    generator = [1]
    for i in range(PARITY_SYMBOLS):
        root = gf_pow(i)
        product = generator + [0]
        for n, coefficient in enumerate(generator):
            product[n + 1] ^= gf_mul(coefficient, root)
        generator = product
    return generator


GENERATOR = _generator()


def rs_encode(message):
    """Return c_0..c_197 for message symbols c_0..c_193 (transmission order)."""
    if len(message) != MESSAGE_SYMBOLS:
        raise ValueError("message must hold 194 symbols")
    remainder = [0] * PARITY_SYMBOLS
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        for i in range(PARITY_SYMBOLS):
            remainder[i] ^= gf_mul(feedback, GENERATOR[i + 1])
    return list(message) + remainder


def syndromes(codeword):
    """S_i = C(a^i), i = 0..3, with c_0 the highest power."""
    result = []
    for i in range(PARITY_SYMBOLS):
        root = gf_pow(i)
        value = 0
        for symbol in codeword:
            value = gf_mul(value, root) ^ symbol
        result.append(value)
    return result


# ---------------------------------------------------------------------------
# Reference decoder
# ---------------------------------------------------------------------------
@dataclass
class CodewordResult:
    corrected: list        # c_0..c_197 after the correction pass
    syndromes: list        # S0..S3
    locator: list          # full Lambda from Berlekamp-Massey, lowest degree first
    length: int            # final register length L
    omega: list            # Omega0, Omega1
    roots: list            # codeword indices j where Lambda0..2 has a root
    correctable: bool


def berlekamp_massey(syndrome_values):
    """Return (Lambda lowest degree first, register length L)."""
    locator = [1] + [0] * 7
    previous = [1] + [0] * 7
    previous_discrepancy = 1
    length = 0
    shift = 1
    for r in range(2 * CORRECTABLE):
        discrepancy = syndrome_values[r]
        for i in range(1, length + 1):
            discrepancy ^= gf_mul(locator[i], syndrome_values[r - i])
        if discrepancy == 0:
            shift += 1
            continue

        scale = gf_mul(discrepancy, gf_inv(previous_discrepancy))
        updated = list(locator)
        for i in range(len(previous) - shift):
            updated[i + shift] ^= gf_mul(scale, previous[i])

        if 2 * length <= r:
            previous = locator
            previous_discrepancy = discrepancy
            length = r + 1 - length
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


def evaluator(syndrome_values, locator):
    """Omega0, Omega1 of Omega(x) = S(x) Lambda(x) mod x^4."""
    omega0 = gf_mul(locator[0], syndrome_values[0])
    omega1 = gf_mul(locator[0], syndrome_values[1]) ^ gf_mul(locator[1], syndrome_values[0])
    return [omega0, omega1]


def decode_codeword(received):
    syndrome_values = syndromes(received)
    locator, length = berlekamp_massey(syndrome_values)
    omega = evaluator(syndrome_values, locator)

    # Chien over the 198 positions with the solver's Lambda0..2
    reported = locator[:CORRECTABLE + 1]
    roots = []
    for j in range(CODEWORD_SYMBOLS):
        power = CODEWORD_SYMBOLS - 1 - j
        if poly_eval(reported, gf_pow(-power)) == 0:
            roots.append(j)

    correctable = length <= CORRECTABLE and len(roots) == length

    # Forney, first root a^0: e = (Omega0 X + Omega1) / Lambda1.
    # The pass corrects before the root count is known, so an uncorrectable
    # codeword is also changed at every root found (none when Lambda1 = 0).
    corrected = list(received)
    if reported[1] != 0:
        lambda1_inverse = gf_inv(reported[1])
        for j in roots:
            locator_value = gf_pow(CODEWORD_SYMBOLS - 1 - j)
            numerator = gf_mul(omega[0], locator_value) ^ omega[1]
            corrected[j] ^= gf_mul(numerator, lambda1_inverse)

    return CodewordResult(corrected, syndrome_values, locator, length, omega, roots, correctable)


# ---------------------------------------------------------------------------
# Scrambler
# ---------------------------------------------------------------------------
def scrambler_keystream(seed, count):
    """Keystream bits s[22] of x^23+x^21+x^16+x^8+x^5+x^2+1, one per payload bit."""
    state = seed & SCRAMBLER_MASK
    bits = []
    for _ in range(count):
        bits.append((state >> 22) & 1)
        feedback = (state >> 22) ^ (state >> 20) ^ (state >> 15) ^ (state >> 7) ^ (state >> 4) ^ (state >> 1)
        state = ((state << 1) & SCRAMBLER_MASK) | (feedback & 1)
    return bits


LANE_KEYSTREAMS = [scrambler_keystream(seed, PAYLOAD_BITS) for seed in LANE_SEEDS]


# ---------------------------------------------------------------------------
# Pair framing
# ---------------------------------------------------------------------------
def _payload_positions():
    positions = []
    for q in range(PAYLOAD_BYTES):
        block = q // BLOCK_PAYLOAD
        for i in range(8):
            positions.append(BLOCK_BITS * block + HEADER_BITS + 8 * (q % BLOCK_PAYLOAD) + i)
    return positions


PAYLOAD_POSITIONS = _payload_positions()


def header_positions():
    return [BLOCK_BITS * block for block in range(BLOCKS_PER_PAIR)]


def expected_header(block):
    return PARITY_HEADER if block == BLOCKS_PER_PAIR - 1 else DATA_HEADER


def bits_to_symbols(bits):
    symbols = []
    for k in range(len(bits) // SYMBOL_BITS):
        value = 0
        for i in range(SYMBOL_BITS):
            value |= bits[SYMBOL_BITS * k + i] << i
        symbols.append(value)
    return symbols


def symbols_to_bits(symbols):
    bits = []
    for symbol in symbols:
        for i in range(SYMBOL_BITS):
            bits.append((symbol >> i) & 1)
    return bits


def deinterleave(pair_symbols):
    return [list(pair_symbols[0::2]), list(pair_symbols[1::2])]


def interleave(codeword_a, codeword_b):
    pair_symbols = []
    for a, b in zip(codeword_a, codeword_b):
        pair_symbols += [a, b]
    return pair_symbols


def message_bits(payload, lane):
    """Pair bits 0..3879 of one lane: headers, scrambled payload, reserved zeros."""
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError("a lane carries 464 payload bytes per pair")
    bits = [0] * MESSAGE_BITS
    for block in range(BLOCKS_PER_PAIR):
        start = BLOCK_BITS * block
        bits[start:start + HEADER_BITS] = expected_header(block)

    keystream = LANE_KEYSTREAMS[lane]
    for n, position in enumerate(PAYLOAD_POSITIONS):
        bits[position] = ((payload[n // 8] >> (n % 8)) & 1) ^ keystream[n]
    return bits


def encode_pair(payload, lane):
    """Scramble, then RS-encode both codewords: 396 pair symbols."""
    message = bits_to_symbols(message_bits(payload, lane))
    codeword_a, codeword_b = deinterleave(message)
    return interleave(rs_encode(codeword_a), rs_encode(codeword_b))


def extract_payload(pair_symbols, lane):
    bits = symbols_to_bits(pair_symbols)
    keystream = LANE_KEYSTREAMS[lane]
    payload = [0] * PAYLOAD_BYTES
    for n, position in enumerate(PAYLOAD_POSITIONS):
        payload[n // 8] |= (bits[position] ^ keystream[n]) << (n % 8)
    return payload


# ---------------------------------------------------------------------------
# Pair decoding
# ---------------------------------------------------------------------------
@dataclass
class PairResult:
    payload: list          # [lane][464] descrambled bytes
    codewords: list        # [lane][A, B] CodewordResult
    corrected: int         # fec_corrected_inc
    uncorrectable: int     # fec_uncorrectable_inc
    error: bool            # pass_error


def decode_lane(pair_symbols, lane):
    codeword_a, codeword_b = deinterleave(pair_symbols)
    result_a = decode_codeword(codeword_a)
    result_b = decode_codeword(codeword_b)
    corrected = interleave(result_a.corrected, result_b.corrected)
    return extract_payload(corrected, lane), [result_a, result_b]


def decode_pair(lane_symbols):
    """Correct, strip and descramble one pair of all four lanes."""
    payload = []
    codewords = []
    for lane in range(LANES):
        lane_payload, lane_codewords = decode_lane(lane_symbols[lane], lane)
        payload.append(lane_payload)
        codewords.append(lane_codewords)

    results = [result for lane_codewords in codewords for result in lane_codewords]
    corrected = sum(result.length for result in results if result.correctable)
    uncorrectable = sum(1 for result in results if not result.correctable)
    return PairResult(payload, codewords, corrected, uncorrectable, uncorrectable > 0)


# ---------------------------------------------------------------------------
# Lane serialisation and error injection
# ---------------------------------------------------------------------------
@dataclass
class SymbolError:
    pair: int
    lane: int
    symbol: int            # pair symbol k, 0..395
    value: int             # XOR pattern, 10 bits


@dataclass
class Link:
    words: list            # [lane] 32-bit PHY words, rx_data[0] earliest
    symbols: list          # [pair][lane] transmitted symbols, errors included
    lead_bits: list        # [lane] filler bits ahead of pair 0


def bits_to_words(bits):
    words = []
    for start in range(0, len(bits), 32):
        word = 0
        for i, bit in enumerate(bits[start:start + 32]):
            word |= bit << i
        words.append(word)
    return words


def words_to_bits(words):
    bits = []
    for word in words:
        for i in range(32):
            bits.append((word >> i) & 1)
    return bits


def build_link(payload, errors=(), offset=0, skew=(0, 0, 0, 0), seed=1):
    """Serialise payload[pair][lane][464] into PHY words.

    Lane l starts with offset + skew[l] random filler bits, and its tail is
    padded with filler up to a whole word.
    """
    rng = random.Random(seed)
    symbols = [[encode_pair(payload[pair][lane], lane) for lane in range(LANES)]
               for pair in range(len(payload))]
    for error in errors:
        symbols[error.pair][error.lane][error.symbol] ^= error.value & (GF_SIZE - 1)

    words = []
    lead_bits = []
    for lane in range(LANES):
        lead = offset + skew[lane]
        bits = [rng.getrandbits(1) for _ in range(lead)]
        for pair in range(len(payload)):
            bits += symbols_to_bits(symbols[pair][lane])
        bits += [rng.getrandbits(1) for _ in range(-len(bits) % 32)]
        words.append(bits_to_words(bits))
        lead_bits.append(lead)
    return Link(words, symbols, lead_bits)


# ---------------------------------------------------------------------------
# Block lock
# ---------------------------------------------------------------------------
def block_lock(bits):
    """Run HUNT/LOCKED over one lane's bit stream.

    Returns events (kind, bit): ("lock", first bit of the next pair),
    ("pair", start of a pair checked in LOCKED) and ("lost", start of the
    pair whose headers lost the lock).
    """
    events = []
    hunting = True
    position = 0
    in_pattern = 0
    while True:
        if not hunting:
            if position + PAIR_BITS > len(bits):
                break
            mismatches = 0
            for block, start in enumerate(header_positions()):
                header = tuple(bits[position + start:position + start + HEADER_BITS])
                if header != expected_header(block):
                    mismatches += 1
            if mismatches >= LOCK_LOSS_COUNT:
                events.append(("lost", position))
                hunting = True
                in_pattern = 0
            else:
                events.append(("pair", position))
            position += PAIR_BITS
            continue

        # HUNT: a slip moves the next test 133 bits on, a valid header 132
        if position + HEADER_BITS > len(bits):
            break
        header = tuple(bits[position:position + HEADER_BITS])
        if header == PARITY_HEADER and in_pattern == LOCK_HEADERS - 1:
            hunting = False
            events.append(("lock", position + BLOCK_BITS))
        elif header == PARITY_HEADER:
            in_pattern = 1
        elif header == DATA_HEADER and 1 <= in_pattern < LOCK_HEADERS - 1:
            in_pattern += 1
        elif header == DATA_HEADER:
            in_pattern = 0
        else:
            in_pattern = 0
            position += 1
        position += BLOCK_BITS
    return events


def receive_lane(words):
    """Pairs that one lane delivers in LOCKED: list of (start bit, symbols)."""
    bits = words_to_bits(words)
    pairs = []
    for kind, start in block_lock(bits):
        if kind == "pair":
            pairs.append((start, bits_to_symbols(bits[start:start + PAIR_BITS])))
    return pairs


def receive_link(lane_words):
    """Pairs delivered by all four lanes, matched by start time.

    A pair of lane 0 is matched with the pair of every other lane that starts
    within half a pair of it. Returns a list of [lane][396] symbol lists.
    """
    lanes = [receive_lane(words) for words in lane_words]
    aligned = []
    for start, symbols in lanes[0]:
        group = [symbols]
        for other in lanes[1:]:
            match = [candidate for other_start, candidate in other if abs(other_start - start) < PAIR_BITS // 2]
            if match:
                group.append(match[0])
        if len(group) == LANES:
            aligned.append(group)
    return aligned


# ---------------------------------------------------------------------------
# Slot demultiplexer and packer
# ---------------------------------------------------------------------------
@dataclass
class Beat:
    data: int              # ts_data, first slot word in bits [31:0], unused words 0
    size: int              # ts_bytes
    first: bool            # ts_first
    last: bool             # ts_last
    error: bool            # ts_error


def slot_words(payload):
    """Slot word of every slot-time q: {lane3, lane2, lane1, lane0} byte q."""
    return [payload[0][q] | payload[1][q] << 8 | payload[2][q] << 16 | payload[3][q] << 24
            for q in range(PAYLOAD_BYTES)]


def slot_kept(q, table):
    slot = q % SLOTS
    return slot != 0 and (table >> slot) & 1 == 1


def kept_words(payload, table, pay_words=PAY_WORDS):
    words = slot_words(payload)
    return [words[q] for q in range(BEAT_WORDS * pay_words) if slot_kept(q, table)]


def pack(words, error):
    """Beats of one pair's kept slot words; the closing beat carries error."""
    beats = []
    for packet_start in range(0, len(words), PACKET_WORDS):
        packet = words[packet_start:packet_start + PACKET_WORDS]
        for beat_start in range(0, len(packet), BEAT_WORDS):
            chunk = packet[beat_start:beat_start + BEAT_WORDS]
            data = 0
            for i, word in enumerate(chunk):
                data |= word << (32 * i)
            beats.append(Beat(data, 4 * len(chunk), beat_start == 0,
                              beat_start + BEAT_WORDS >= len(packet), False))
    if beats:
        beats[-1].error = error
    return beats


def expected_beats(pairs, tables):
    """East beats for a list of PairResult (or (payload, error) tuples).

    tables is one active_table value for every pair, or one per pair. The
    bytes of a pair that closes with ts_error are those of the model's
    correction pass.
    """
    if isinstance(tables, int):
        tables = [tables] * len(pairs)
    beats = []
    for pair, table in zip(pairs, tables):
        payload, error = (pair.payload, pair.error) if isinstance(pair, PairResult) else pair
        beats += pack(kept_words(payload, table), error)
    return beats


def aborted_beats(payload, table, pay_words):
    """Beats of a pass abandoned after pay_words pay words reached the packer."""
    return pack(kept_words(payload, table, pay_words), True)


# ---------------------------------------------------------------------------
# Counters and registers
# ---------------------------------------------------------------------------
class Counters:
    def __init__(self):
        self.corrected = 0
        self.uncorrectable = 0
        self.pairs_dropped = 0
        self.pairs_decoded = 0

    def add_pass(self, pair):
        self.corrected = min(self.corrected + pair.corrected, COUNTER_MAX)
        self.uncorrectable = min(self.uncorrectable + pair.uncorrectable, COUNTER_MAX)
        self.pairs_decoded = min(self.pairs_decoded + 1, COUNTER_MAX)

    def add_dropped(self, count=1):
        """A rejected pair, or pairs abandoned at an alignment loss."""
        self.pairs_dropped = min(self.pairs_dropped + count, COUNTER_MAX)


# ---------------------------------------------------------------------------
# Pair acceptance
# ---------------------------------------------------------------------------
class PairAcceptance:
    """Store slots and the fate of every pair offered to the pass control.

    A pair is offered when its first lane starts it while align_run is high.
    It is accepted or rejected then, and an accepted pair is later decoded,
    abandoned at an alignment loss, or cleared by a lane reset.
    """

    def __init__(self, counters=None):
        self.counters = counters if counters is not None else Counters()
        self.aligned = True
        self.slots = []            # accepted pairs: [number, lanes ended, pass running]
        self.offered = 0
        self.cleared = 0

    def offer(self, number, stream_room):
        """First lane starts a pair; returns True when it is accepted."""
        if not self.aligned:
            return False
        self.offered += 1
        waiting = len(self.slots)
        accepted = waiting == 0 or (waiting == 1 and stream_room >= ACCEPT_ROOM_BEATS)
        if accepted:
            self.slots.append([number, set(), False])
        else:
            self.counters.add_dropped()
        return accepted

    def lane_ended(self, number, lane):
        for slot in self.slots:
            if slot[0] == number:
                slot[1].add(lane)

    def start_pass(self):
        head = self.slots[0]
        if len(head[1]) != LANES:
            raise ValueError("a pass needs the pair on every lane")
        head[2] = True

    def end_pass(self, pair_result):
        self.slots.pop(0)
        self.counters.add_pass(pair_result)

    def lose_alignment(self):
        """align_run falls for a lock loss: abandon what has not ended."""
        self.aligned = False
        kept = [slot for slot in self.slots if slot[2] or len(slot[1]) == LANES]
        self.counters.add_dropped(len(self.slots) - len(kept))
        self.slots = kept

    def lane_reset(self):
        """A lane reset while align_run is high clears every pair uncounted."""
        if self.aligned:
            self.cleared += len(self.slots)
            self.slots = []
        self.aligned = False

    def align(self):
        self.aligned = True

    def in_flight(self):
        return len(self.slots)


def pairs_dropped_trace(rejections, abandonments, cycles, clear_cycle=None):
    """PAIRS_DROPPED after each core cycle.

    rejections and abandonments give the cycle of each pass-control
    decision (an abandonment cycle may repeat for two slots). A rejection
    reaches the counter two cycles later and an abandonment one cycle later.
    A clear zeroes the counter at the end of its cycle, and whatever reaches
    the counter in that cycle is lost.
    """
    increments = [0] * cycles
    for cycle in rejections:
        if cycle + REJECT_DELAY < cycles:
            increments[cycle + REJECT_DELAY] += 1
    for cycle in abandonments:
        if cycle + ABANDON_DELAY < cycles:
            increments[cycle + ABANDON_DELAY] += 1
    value = 0
    trace = []
    for cycle in range(cycles):
        value = 0 if cycle == clear_cycle else min(value + increments[cycle], COUNTER_MAX)
        trace.append(value)
    return trace


# offset, name, access, reset value (None for write-only)
REGISTERS = (
    (0x000, "ID",             "RO",  BLOCK_ID),
    (0x004, "CONTROL",        "W1S", 0),
    (0x008, "STATUS",         "RO",  0),
    (0x010, "SLOT_NEXT_LO",   "RW",  0),
    (0x014, "SLOT_NEXT_HI",   "RW",  0),
    (0x018, "SLOT_ACTIVE_LO", "RO",  0),
    (0x01C, "SLOT_ACTIVE_HI", "RO",  0),
    (0x020, "CORRECTED",      "RO",  0),
    (0x024, "UNCORRECTABLE",  "RO",  0),
    (0x028, "PAIRS_DROPPED",  "RO",  0),
    (0x02C, "EB_OVERFLOWS",   "RO",  0),
    (0x030, "LOCK_LOSSES",    "RO",  0),
    (0x034, "PAIRS_DECODED",  "RO",  0),
    (0x040, "COUNTER_CLEAR",  "WO",  None),
)


def reset_read_value(offset):
    """Value read at offset after reset; unmapped and write-only offsets read 0."""
    for register_offset, _, _, reset in REGISTERS:
        if register_offset == offset and reset is not None:
            return reset
    return 0


# ---------------------------------------------------------------------------
# Golden pair file
# ---------------------------------------------------------------------------
def golden_payload(lane):
    return [(q * 7 + lane * 13 + 5) % 256 for q in range(PAYLOAD_BYTES)]


def golden_pair_lines():
    lines = [
        "// golden_pair.hex: generated by model/dpin_model.py (python3 model/dpin_model.py --golden FILE), do not edit",
        "// One codeword pair per lane, scrambled then RS(198,194) encoded, no errors.",
        "// Word 396*l + k is pair symbol k of lane l, lanes 0 to 3 in order, 10 bits in 3 hex digits.",
        "// Payload byte q of lane l before scrambling = (q*7 + l*13 + 5) mod 256, q = 0..463.",
    ]
    for lane in range(LANES):
        lines += ["%03x" % symbol for symbol in encode_pair(golden_payload(lane), lane)]
    return lines


def main():
    parser = argparse.ArgumentParser(description="DP IN adapter reference model")
    parser.add_argument("--golden", metavar="FILE", required=True, help="write the golden pair file")
    arguments = parser.parse_args()
    with open(arguments.golden, "w") as handle:
        handle.write("\n".join(golden_pair_lines()) + "\n")


if __name__ == "__main__":
    main()
