#!/usr/bin/env python3
import random
import sys

M = 13
FIELD = (1 << M) - 1
PRIMITIVE = 0x201B
T = 4
PARITY_BITS = 52
DATA_BYTES = 512
PARITY_BYTES = 7
SECTOR_BYTES = 540
SECTORS = 8
PAGE_BYTES = SECTORS * SECTOR_BYTES
PAGE_DATA = SECTORS * DATA_BYTES
CODE_BITS = DATA_BYTES * 8 + PARITY_BITS

EXP = [0] * (2 * FIELD)
LOG = [0] * (FIELD + 1)
value = 1
for power in range(FIELD):
    EXP[power] = EXP[power + FIELD] = value
    LOG[value] = power
    value <<= 1
    if value & (1 << M):
        value ^= PRIMITIVE


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def power_of_alpha(exponent):
    return EXP[exponent % FIELD]


def minimal_polynomial(j):
    coefficients = [1]
    conjugates = sorted({(j << k) % FIELD for k in range(M)})
    for conjugate in conjugates:
        root = power_of_alpha(conjugate)
        product = [0] * (len(coefficients) + 1)
        for i, coefficient in enumerate(coefficients):
            product[i + 1] ^= coefficient
            product[i] ^= mul(coefficient, root)
        coefficients = product
    assert all(c in (0, 1) for c in coefficients)
    return sum(c << i for i, c in enumerate(coefficients))


def multiply_binary(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


GENERATOR = 1
for odd in (1, 3, 5, 7):
    GENERATOR = multiply_binary(GENERATOR, minimal_polynomial(odd))
assert GENERATOR.bit_length() - 1 == PARITY_BITS


def encode(data):
    """Seven parity bytes of 512 data bytes."""
    assert len(data) == DATA_BYTES
    message = int.from_bytes(bytes(data), "big") << PARITY_BITS
    for shift in range(message.bit_length() - 1 - PARITY_BITS, -1, -1):
        if message >> (shift + PARITY_BITS) & 1:
            message ^= GENERATOR << shift
    return ((message << 4) | 0xF).to_bytes(PARITY_BYTES, "big")


def code_word(sector):
    """Code word polynomial (bit i is the coefficient of x^i) of 519 received bytes."""
    return int.from_bytes(bytes(sector[:DATA_BYTES + PARITY_BYTES]), "big") >> 4


def syndromes(word):
    result = []
    for j in range(1, 2 * T + 1):
        total = 0
        bits = word
        position = 0
        while bits:
            if bits & 1:
                total ^= power_of_alpha(j * position)
            bits >>= 1
            position += 1
        result.append(total)
    return result


def berlekamp_massey(syndrome):
    locator = [1] + [0] * (2 * T)
    previous = [1] + [0] * (2 * T)
    length = 0
    shift = 1
    last_discrepancy = 1
    for n in range(2 * T):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            discrepancy ^= mul(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = mul(discrepancy, EXP[(FIELD - LOG[last_discrepancy]) % FIELD])
        updated = locator[:]
        for i in range(len(previous) - shift):
            updated[i + shift] ^= mul(scale, previous[i])
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


def decode(sector):
    """(corrected 519 bytes, bits corrected) or (sector as read, None) when uncorrectable."""
    word = code_word(sector)
    syndrome = syndromes(word)
    if not any(syndrome):
        return bytes(sector[:DATA_BYTES + PARITY_BYTES]), 0
    locator, length = berlekamp_massey(syndrome)
    degree = max(i for i, c in enumerate(locator) if c)
    if degree > T or degree != length:
        return bytes(sector[:DATA_BYTES + PARITY_BYTES]), None
    positions = []
    for position in range(CODE_BITS):
        inverse = (FIELD - position) % FIELD
        total = 0
        for i, coefficient in enumerate(locator[:degree + 1]):
            total ^= mul(coefficient, power_of_alpha(inverse * i))
        if total == 0:
            positions.append(position)
    if len(positions) != degree:
        return bytes(sector[:DATA_BYTES + PARITY_BYTES]), None
    for position in positions:
        word ^= 1 << position
    padding = sector[DATA_BYTES + PARITY_BYTES - 1] & 0xF
    return ((word << 4) | padding).to_bytes(DATA_BYTES + PARITY_BYTES, "big"), len(positions)


def bit_location(position):
    """(byte, bit) of code word position x^position within a sector."""
    offset = CODE_BITS - 1 - position
    return offset // 8, 7 - offset % 8


def page_image(data):
    assert len(data) == PAGE_DATA
    image = bytearray()
    for s in range(SECTORS):
        sector = bytes(data[s * DATA_BYTES:(s + 1) * DATA_BYTES])
        image += sector + encode(sector) + b"\xff" * (SECTOR_BYTES - DATA_BYTES - PARITY_BYTES)
    return image


def page_data(image):
    return b"".join(bytes(image[s * SECTOR_BYTES:s * SECTOR_BYTES + DATA_BYTES]) for s in range(SECTORS))


# test pages: received image, expected 4 KB in DRAM, per sector the bits corrected or ffh
UNCORRECTABLE = 0xFF


def flip(image, sector, position):
    byte, bit = bit_location(position)
    image[sector * SECTOR_BYTES + byte] ^= 1 << bit


def sector_cases(generator):
    random_positions = lambda count: generator.sample(range(CODE_BITS), count)
    data_positions = lambda count: generator.sample(range(PARITY_BITS, CODE_BITS), count)
    parity_positions = lambda count: generator.sample(range(PARITY_BITS), count)
    return [
        # page 0: 0 to 4 errors in data, 4 in parity, 4 mixed, 5
        ([], []), (data_positions(1), []), (data_positions(2), []), (data_positions(3), []),
        (data_positions(4), []), (parity_positions(4), []),
        (data_positions(2) + [0, 3], []), ("five", []),
        # page 1: first and last positions, padding and reserved bytes, one byte, more than five
        ([CODE_BITS - 1], []), ([0], []), ([], ["padding", "reserved"]), ([CODE_BITS - 8, CODE_BITS - 7], []),
        (list(range(PARITY_BITS + 8, PARITY_BITS + 12)), []), (random_positions(3), ["reserved"]),
        ("six", []), ([], []),
        # page 2: four errors in every sector
    ] + [(random_positions(4), []) for _ in range(SECTORS)]


def build_pages(seed=2024):
    generator = random.Random(seed)
    cases = sector_cases(generator)
    pages = []
    for first in range(0, len(cases), SECTORS):
        data = bytes(generator.randrange(256) for _ in range(PAGE_DATA))
        image = page_image(data)
        expected = bytearray(data)
        counts = []
        for s, (positions, extras) in enumerate(cases[first:first + SECTORS]):
            if isinstance(positions, str):
                wanted = {"five": 5, "six": 6}[positions]
                while True:
                    trial = bytearray(image)
                    for position in generator.sample(range(CODE_BITS), wanted):
                        flip(trial, s, position)
                    if decode(trial[s * SECTOR_BYTES:(s + 1) * SECTOR_BYTES])[1] is None:
                        break
                image = trial
                start = s * SECTOR_BYTES
                expected[s * DATA_BYTES:(s + 1) * DATA_BYTES] = image[start:start + DATA_BYTES]
                counts.append(UNCORRECTABLE)
                continue
            for position in positions:
                flip(image, s, position)
            if "padding" in extras:
                image[s * SECTOR_BYTES + DATA_BYTES + PARITY_BYTES - 1] ^= 0x0F
            if "reserved" in extras:
                for k in (DATA_BYTES + PARITY_BYTES, SECTOR_BYTES - 1):
                    image[s * SECTOR_BYTES + k] ^= 0x5A
            counts.append(len(positions))
        pages.append((bytes(image), bytes(expected), counts))
    return pages


def write_pages(path, pages):
    with open(path, "w") as out:
        for image, expected, counts in pages:
            for part in (image, expected, bytes(counts)):
                out.write("".join(f"{byte:02x}\n" for byte in part))


def read_pages(path):
    values = [int(word, 16) for line in open(path) for word in line.split("//")[0].split()]
    size = PAGE_BYTES + PAGE_DATA + SECTORS
    if len(values) % size:
        raise ValueError(f"{path}: {len(values)} bytes is not a whole number of pages")
    pages = []
    for start in range(0, len(values), size):
        part = values[start:start + size]
        pages.append((bytes(part[:PAGE_BYTES]), bytes(part[PAGE_BYTES:PAGE_BYTES + PAGE_DATA]), list(part[-SECTORS:])))
    return pages


def check_pages(pages):
    problems = []
    for number, (image, expected, counts) in enumerate(pages):
        for s in range(SECTORS):
            sector = image[s * SECTOR_BYTES:(s + 1) * SECTOR_BYTES]
            corrected, count = decode(sector)
            want = expected[s * DATA_BYTES:(s + 1) * DATA_BYTES]
            if count is None:
                if counts[s] != UNCORRECTABLE or bytes(sector[:DATA_BYTES]) != want:
                    problems.append(f"page {number} sector {s}: uncorrectable, expected count {counts[s]}")
                continue
            if count != counts[s]:
                problems.append(f"page {number} sector {s}: {count} bits corrected, expected {counts[s]}")
            if corrected[:DATA_BYTES] != want:
                problems.append(f"page {number} sector {s}: corrected data differs from the expected data")
            if code_word(bytes(want) + encode(want)) != code_word(corrected):
                problems.append(f"page {number} sector {s}: parity of the expected data differs from the corrected parity")
    return problems


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "generate":
        write_pages(arguments[1], build_pages())
        return 0
    if len(arguments) == 2 and arguments[0] == "check":
        pages = read_pages(arguments[1])
        problems = check_pages(pages)
        if read_pages_equal(pages, build_pages()):
            print(f"{arguments[1]}: {len(pages)} pages, identical to a fresh generation")
        else:
            problems.append("file differs from a fresh generation")
        for problem in problems:
            print(problem)
        print(f"{len(pages) * SECTORS - len(problems)} sectors passed, {len(problems)} failed")
        return 1 if problems else 0
    print("usage: bch.py generate FILE | check FILE", file=sys.stderr)
    return 2


def read_pages_equal(first, second):
    return [(a, b, list(c)) for a, b, c in first] == [(a, b, list(c)) for a, b, c in second]


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
