#!/usr/bin/env python3
import random
import sys

FLIT_BITS = 512
DATA_BITS = 472
CHECK_BITS = 40
CRC_BITS = 24
CRC_POLY = 0x864CFB
CRC_INIT = 0xB704CE
CRC_LOW = 448
HEADER_BITS = 64
PAYLOAD_BYTES = 48
T = 4
GENERATOR_SPEC = 0x182EBE91E9B

TYPE_DATA = 1
TYPE_HANDSHAKE = 2
TYPE_LOST = 3
VALID_TYPES = (TYPE_DATA, TYPE_HANDSHAKE, TYPE_LOST)

# GF(2^10)

FIELD_BITS = 10
FIELD_ORDER = (1 << FIELD_BITS) - 1
FIELD_POLY = (1 << 10) | (1 << 3) | 1

EXP = [0] * (2 * FIELD_ORDER)
LOG = [-1] * (FIELD_ORDER + 1)
element = 1
for power in range(FIELD_ORDER):
    EXP[power] = element
    LOG[element] = power
    element <<= 1
    if element >> FIELD_BITS:
        element ^= FIELD_POLY
for power in range(FIELD_ORDER, 2 * FIELD_ORDER):
    EXP[power] = EXP[power - FIELD_ORDER]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_pow(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % FIELD_ORDER]


def alpha(n):
    return EXP[n % FIELD_ORDER]


# GF(2) POLYNOMIALS (bit i is the coefficient of x^i)

def poly_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def poly_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def minimal_polynomial(power):
    # Product of (x - alpha^(power * 2^i)) over the cyclotomic coset, kept over GF(2^10)
    coset = []
    exponent = power % FIELD_ORDER
    while exponent not in coset:
        coset.append(exponent)
        exponent = (exponent * 2) % FIELD_ORDER
    coefficients = [1]
    for exponent in coset:
        root = alpha(exponent)
        shifted = [0] + coefficients
        for i in range(len(coefficients)):
            shifted[i] ^= gf_mul(coefficients[i], root)
        coefficients = shifted
    result = 0
    for i, coefficient in enumerate(coefficients):
        if coefficient not in (0, 1):
            raise ValueError("minimal polynomial is not binary")
        result |= coefficient << i
    return result


def make_generator():
    factors = []
    for power in range(1, 2 * T, 2):
        factor = minimal_polynomial(power)
        if factor not in factors:
            factors.append(factor)
    generator = 1
    for factor in factors:
        generator = poly_mul(generator, factor)
    return generator


GENERATOR = make_generator()
if GENERATOR != GENERATOR_SPEC:
    raise ValueError("generator 0x%X differs from the specification" % GENERATOR)


# FLIT AND POLYNOMIAL ORDER

def flit_to_poly(flit):
    # Flit bit b is the coefficient of x^(511-b)
    return int(format(flit, "0512b")[::-1], 2)


def poly_to_flit(poly):
    return int(format(poly, "0512b")[::-1], 2)


def get_bits(flit, high, low):
    return (flit >> low) & ((1 << (high - low + 1)) - 1)


# CRC-24

def crc_bits(bits, crc=CRC_INIT):
    for bit in bits:
        feedback = ((crc >> 23) & 1) ^ bit
        crc = (crc << 1) & 0xFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def reverse_byte(byte):
    return int(format(byte, "08b")[::-1], 2)


# One step per byte: the byte's bit 0 goes in first, so the table is indexed by the reversed byte
CRC_TABLE = [crc_bits([(index >> (7 - i)) & 1 for i in range(8)], 0) for index in range(256)]
REVERSED_BYTE = [reverse_byte(byte) for byte in range(256)]


def crc_of_flit(flit):
    crc = CRC_INIT
    for j in range(CRC_LOW // 8):
        byte = REVERSED_BYTE[(flit >> (8 * j)) & 0xFF]
        crc = ((crc << 8) & 0xFFFFFF) ^ CRC_TABLE[((crc >> 16) ^ byte) & 0xFF]
    return crc


def crc_of_flit_serial(flit):
    return crc_bits((flit >> b) & 1 for b in range(CRC_LOW))


def crc_field(flit):
    # Stored MSB first: flit[448+i] = crc[23-i]
    field = 0
    for i in range(CRC_BITS):
        field |= ((flit >> (CRC_LOW + i)) & 1) << (23 - i)
    return field


def put_crc_field(flit, crc):
    for i in range(CRC_BITS):
        bit = (crc >> (23 - i)) & 1
        flit = (flit & ~(1 << (CRC_LOW + i))) | (bit << (CRC_LOW + i))
    return flit


def crc_matches(flit):
    return crc_of_flit(flit) == crc_field(flit)


# HEADER

HEADER_FIELDS = (
    ("type", 3, 0),
    ("nak", 4, 4),
    ("restart_req", 5, 5),
    ("restart_ack", 6, 6),
    ("sequence", 19, 8),
    ("ack", 31, 20),
    ("credit", 43, 32),
)
RESERVED_MASK = (1 << 7) | (((1 << 20) - 1) << 44)


def pack_header(type=TYPE_DATA, nak=0, restart_req=0, restart_ack=0, sequence=0, ack=0, credit=0):
    values = dict(type=type, nak=nak, restart_req=restart_req, restart_ack=restart_ack,
                  sequence=sequence, ack=ack, credit=credit)
    header = 0
    for name, high, low in HEADER_FIELDS:
        value = values[name]
        if value >> (high - low + 1):
            raise ValueError("%s does not fit: %d" % (name, value))
        header |= value << low
    return header


def unpack_header(flit):
    fields = {name: get_bits(flit, high, low) for name, high, low in HEADER_FIELDS}
    fields["reserved"] = flit & RESERVED_MASK
    return fields


def header_valid(flit):
    return (flit & RESERVED_MASK) == 0 and get_bits(flit, 3, 0) in VALID_TYPES


# ENCODER

def encode(flit):
    # Systematic: flit[471:0] kept, flit[511:472] replaced by the remainder
    message = flit_to_poly(flit & ((1 << DATA_BITS) - 1))
    remainder = poly_mod(message, GENERATOR)
    return (flit & ((1 << DATA_BITS) - 1)) | poly_to_flit(remainder)


def build_flit(header, payload=b"", crc_error=0):
    # crc_error is XORed into the CRC before encoding, for deliberately bad flits
    if len(payload) > PAYLOAD_BYTES:
        raise ValueError("payload longer than 48 bytes")
    flit = header & ((1 << HEADER_BITS) - 1)
    for k, byte in enumerate(payload):
        flit |= byte << (HEADER_BITS + 8 * k)
    flit = put_crc_field(flit, crc_of_flit(flit) ^ crc_error)
    return encode(flit)


def is_codeword(flit):
    return poly_mod(flit_to_poly(flit), GENERATOR) == 0


# DECODER

def syndrome_serial(flit, power):
    total = 0
    for b in range(FLIT_BITS):
        if (flit >> b) & 1:
            total ^= alpha(power * (511 - b))
    return total


def make_syndrome_table(power):
    table = []
    for j in range(FLIT_BITS // 8):
        row = [0] * 256
        for byte in range(1, 256):
            low = (byte & -byte).bit_length() - 1
            row[byte] = row[byte & (byte - 1)] ^ alpha(power * (511 - 8 * j - low))
        table.append(row)
    return table


SYNDROME_TABLES = {power: make_syndrome_table(power) for power in range(1, 2 * T, 2)}


def syndromes(flit):
    # S1..S8; S[0] unused
    values = [0] * (2 * T + 1)
    for power in range(1, 2 * T, 2):
        table = SYNDROME_TABLES[power]
        total = 0
        for j in range(FLIT_BITS // 8):
            total ^= table[j][(flit >> (8 * j)) & 0xFF]
        values[power] = total
    for power in range(2, 2 * T + 1, 2):
        values[power] = gf_mul(values[power // 2], values[power // 2])
    return values


def berlekamp_massey(syndrome):
    # Returns the locator coefficients (lowest first) and the LFSR length L
    locator = [1] + [0] * (2 * T)
    previous = [1] + [0] * (2 * T)
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(2 * T):
        discrepancy = syndrome[n + 1]
        for i in range(1, length + 1):
            discrepancy ^= gf_mul(locator[i], syndrome[n + 1 - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_mul(discrepancy, gf_pow(previous_discrepancy, FIELD_ORDER - 1))
        updated = list(locator)
        for i in range(len(previous)):
            if i + shift < len(updated):
                updated[i + shift] ^= gf_mul(scale, previous[i])
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


def poly_degree(coefficients):
    for i in range(len(coefficients) - 1, -1, -1):
        if coefficients[i]:
            return i
    return -1


def chien(locator):
    # Flit bit b is in error when locator(alpha^-(511-b)) = 0
    terms = [(i, LOG[coefficient]) for i, coefficient in enumerate(locator) if coefficient]
    roots = []
    for b in range(FLIT_BITS):
        value = 0
        for i, logarithm in terms:
            value ^= EXP[(logarithm - i * (511 - b)) % FIELD_ORDER]
        if value == 0:
            roots.append(b)
    return roots


class Result:
    def __init__(self, **fields):
        self.__dict__.update(fields)

    def __repr__(self):
        return "Result(good=%s, corrected=%s, degree=%d, length=%d, roots=%s, crc_ok=%s, header_ok=%s)" % (
            self.good, self.corrected, self.degree, self.length, self.roots, self.crc_ok, self.header_ok)


def decode(received):
    """Return the specification's verdict for a received 512-bit flit.

    code_good is the verdict of the BCH and CRC check alone; good also needs a
    valid header. data is the received flit with the Chien roots flipped when
    the locator has degree 1 to 4, whatever the verdict.
    """
    syndrome = syndromes(received)
    zero = not any(syndrome[1:])
    if zero:
        locator, length, degree, roots = [1], 0, 0, []
    else:
        locator, length = berlekamp_massey(syndrome)
        degree = poly_degree(locator)
        roots = chien(locator) if degree <= T else []
    data = received
    if 1 <= degree <= T:
        for b in roots:
            data ^= 1 << b
    locator_ok = zero or (degree <= T and len(roots) == degree)
    crc_ok = crc_matches(data)
    code_good = crc_ok and locator_ok
    header_ok = header_valid(data)
    return Result(good=code_good and header_ok, code_good=code_good, corrected=bool(roots) and locator_ok,
                  data=data, syndrome=syndrome, zero_syndrome=zero, locator=locator, degree=degree,
                  length=length, roots=roots, locator_ok=locator_ok, crc_ok=crc_ok, header_ok=header_ok)


# TEST ROUTINES

def random_flit(rng, sequence=None):
    header = pack_header(type=rng.choice(VALID_TYPES), nak=rng.getrandbits(1),
                         restart_req=rng.getrandbits(1), restart_ack=rng.getrandbits(1),
                         sequence=rng.getrandbits(12) if sequence is None else sequence,
                         ack=rng.getrandbits(12), credit=rng.getrandbits(12))
    payload = bytes(rng.getrandbits(8) for _ in range(PAYLOAD_BYTES))
    return build_flit(header, payload)


def flip_random(rng, flit, count, low=0, high=FLIT_BITS - 1):
    positions = rng.sample(range(low, high + 1), count)
    for b in positions:
        flit ^= 1 << b
    return flit, positions


def shifted_generator_flit(shift):
    # x^shift g(x) as a flit, a codeword of weight 23 when shift <= 471
    if not 0 <= shift <= FLIT_BITS - 1 - CHECK_BITS:
        raise ValueError("shift outside the shortened code")
    return poly_to_flit(GENERATOR << shift)


def set_positions(flit):
    return [b for b in range(FLIT_BITS) if (flit >> b) & 1]


def miscorrection(rng, flit, shift):
    """Move flit by w-4 bits towards the codeword flit + x^shift g(x).

    Returns the received flit and the codeword the BCH decoder corrects to.
    """
    pattern = shifted_generator_flit(shift)
    positions = set_positions(pattern)
    kept = rng.sample(positions, len(positions) - T)
    received = flit
    for b in kept:
        received ^= 1 << b
    return received, flit ^ pattern


def roots_outside(rng, flit, inside, outside, degrees=None):
    """Errors of which only some lie within the 512 positions of the shortened code.

    The full-length error pattern has inside errors at flit bits and outside
    errors at degrees 512 to 1022. Returns the received flit and the flit that
    flipping only the inside errors gives, which keeps a matching CRC, so the
    root count alone makes the flit uncorrectable.
    """
    if degrees is None:
        degrees = rng.sample(range(FLIT_BITS, FIELD_ORDER), outside)
    pattern = 0
    for degree in degrees:
        pattern |= 1 << degree
    partial = flit ^ poly_to_flit(poly_mod(pattern, GENERATOR))
    received, positions = flip_random(rng, partial, inside)
    return received, partial, positions, degrees


def single_syndrome(flit, power, shift=0):
    """Change the check bits so that of S1, S3, S5 and S7 only S_power is not zero.

    The CRC still matches. For power 5 or 7 the locator is 1 + S x^power, so a
    decoder that looked only at the locator's low five terms would find degree
    0 and take the flit for good.
    """
    pattern = 1
    for other in range(1, 2 * T, 2):
        if other != power:
            pattern = poly_mul(pattern, minimal_polynomial(other))
    return flit ^ poly_to_flit(poly_mod(pattern << shift, GENERATOR))


# SELFTEST

class SelftestError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise SelftestError(message)


def selftest(trials=3000, seed=1):
    rng = random.Random(seed)
    checks = 0

    # field and generator
    expect(len(set(EXP[:FIELD_ORDER])) == FIELD_ORDER, "p(x) is not primitive")
    expect(GENERATOR.bit_length() - 1 == CHECK_BITS, "generator degree is not 40")
    expect(bin(GENERATOR).count("1") == 23, "generator weight is not 23")
    for power in range(1, 2 * T + 1):
        value = 0
        for i in range(CHECK_BITS + 1):
            if (GENERATOR >> i) & 1:
                value ^= alpha(power * i)
        expect(value == 0, "alpha^%d is not a root of g(x)" % power)
    checks += 1

    # CRC-24 known answer, "123456789" fed MSB first is 0x21CF02
    message_bits = [(byte >> (7 - i)) & 1 for byte in b"123456789" for i in range(8)]
    expect(crc_bits(message_bits) == 0x21CF02, "CRC-24 check value differs")
    checks += 1

    # table-driven CRC and syndromes against the bit-serial definitions
    for trial in range(50):
        flit = rng.getrandbits(FLIT_BITS)
        expect(crc_of_flit(flit) == crc_of_flit_serial(flit), "CRC table differs from the serial CRC")
        values = syndromes(flit)
        expect(all(values[power] == syndrome_serial(flit, power) for power in range(1, 2 * T + 1)),
               "syndrome table differs from the serial sum")
    checks += 1

    # bit order: flit[471] is x^40, so its check bits are g(x) - x^40 with flit[511] = g0
    check = get_bits(encode(1 << 471), FLIT_BITS - 1, DATA_BITS)
    expected = int(format(GENERATOR & ((1 << CHECK_BITS) - 1), "040b")[::-1], 2)
    expect(check == expected, "check bits of x^40 are 0x%010X, not 0x%010X" % (check, expected))
    expect(crc_field(put_crc_field(0, 0x800000)) == 0x800000 and put_crc_field(0, 0x800000) == 1 << CRC_LOW,
           "crc[23] is not stored in flit[448]")
    checks += 1

    # header round trip
    fields = dict(type=TYPE_HANDSHAKE, nak=1, restart_req=0, restart_ack=1, sequence=0xABC, ack=0x123, credit=0xFED)
    unpacked = unpack_header(pack_header(**fields))
    expect(all(unpacked[name] == value for name, value in fields.items()) and unpacked["reserved"] == 0,
           "header pack and unpack disagree")
    checks += 1

    # all-zero flit
    result = decode(0)
    expect(result.zero_syndrome and not result.crc_ok and not result.good, "all-zero flit is not invalid")
    checks += 1

    # round trip and 1 to 4 errors
    for trial in range(trials):
        data = rng.getrandbits(DATA_BITS)
        flit = encode(data | (rng.getrandbits(CHECK_BITS) << DATA_BITS))
        expect(is_codeword(flit) and get_bits(flit, DATA_BITS - 1, 0) == data, "encoder is not systematic")
        flit = random_flit(rng)
        result = decode(flit)
        expect(result.good and not result.corrected and result.data == flit, "clean flit not good: %r" % result)
        count = 1 + trial % T
        received, positions = flip_random(rng, flit, count)
        result = decode(received)
        expect(result.good and result.corrected and result.data == flit and sorted(result.roots) == sorted(positions),
               "%d errors at %s not corrected: %r" % (count, positions, result))
        checks += 2

    # 5 or more errors never good with wrong data
    outcomes = {}
    for trial in range(trials):
        flit = random_flit(rng)
        count = 5 + trial % 12
        received, positions = flip_random(rng, flit, count)
        result = decode(received)
        expect(not (result.good and result.data != flit), "%d errors at %s reported good" % (count, positions))
        expect(result.locator_ok == is_codeword(result.data),
               "locator verdict %s disagrees with the corrected word for errors at %s" % (result.locator_ok, positions))
        key = "good" if result.good else ("crc_caught" if result.locator_ok else "locator_failed")
        outcomes[key] = outcomes.get(key, 0) + 1
        checks += 1

    # miscorrection caught by the CRC
    flit = random_flit(rng)
    received, wrong = miscorrection(rng, flit, 100)
    result = decode(received)
    expect(is_codeword(wrong) and result.locator_ok and result.data == wrong and not result.crc_ok and not result.good,
           "miscorrection not caught by the CRC: %r" % result)
    checks += 1

    # locator roots beyond the shortened length
    for inside in range(T):
        received, partial, positions, degrees = roots_outside(rng, random_flit(rng), inside, T - inside)
        result = decode(received)
        expect(result.degree == T and sorted(result.roots) == sorted(positions) and result.crc_ok
               and not result.locator_ok and not result.good,
               "locator with roots at degrees %s accepted: %r" % (degrees, result))
    checks += 1

    # locator degree above 4 with a matching CRC
    for power in (5, 7):
        received = single_syndrome(random_flit(rng), power, 9)
        result = decode(received)
        expect(result.degree == power and result.crc_ok and not result.good,
               "degree %d locator accepted: %r" % (power, result))
    received, positions = flip_random(rng, received, 1)
    result = decode(received)
    expect(result.degree == 6 and not result.good, "degree 6 locator accepted: %r" % result)
    checks += 1

    # zero syndromes with a bad CRC
    header = pack_header(sequence=5)
    bad = build_flit(header, bytes(range(PAYLOAD_BYTES)), crc_error=0x000100)
    result = decode(bad)
    expect(result.zero_syndrome and not result.crc_ok and not result.good, "zero-syndrome bad-CRC flit passed")
    checks += 1

    # invalid header with a good code
    bad = build_flit(pack_header(sequence=7) | (1 << 50), b"")
    result = decode(bad)
    expect(result.code_good and not result.header_ok and not result.good, "reserved header bit not rejected")
    bad = build_flit(pack_header(type=0, sequence=7), b"")
    expect(not decode(bad).good, "invalid type not rejected")
    checks += 1

    return checks, outcomes


def main(argv):
    if len(argv) >= 2 and argv[1] == "selftest":
        trials = int(argv[2]) if len(argv) >= 3 else 3000
        try:
            checks, outcomes = selftest(trials)
        except SelftestError as error:
            print("SELFTEST FAIL: %s" % error)
            return 1
        print("beyond 4 errors: %s" % ", ".join("%s %d" % item for item in sorted(outcomes.items())))
        print("SELFTEST PASS (%d checks)" % checks)
        return 0
    if len(argv) == 3 and argv[1] == "decode":
        result = decode(int(argv[2], 16))
        print("good %d corrected %d roots %s" % (result.good, result.corrected, result.roots))
        print("%0128x" % result.data)
        return 0
    if len(argv) == 2 and argv[1] == "generator":
        print("0x%X" % GENERATOR)
        return 0
    print("usage: orizaba_model.py selftest [trials] | decode HEX | generator")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
