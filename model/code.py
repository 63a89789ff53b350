"""Residual code"""

MASK16 = 0xFFFF


def residual(value, prediction):
    """Return the signed 16-bit residual that takes prediction to value."""
    r = (value - prediction) & MASK16
    return r - 0x10000 if r & 0x8000 else r


def to_unsigned(r):
    return 2 * r if r >= 0 else -2 * r - 1


def from_unsigned(u):
    return u // 2 if u % 2 == 0 else -(u + 1) // 2


def codeword(r, k):
    """Return (bits, length) of the Exp-Golomb codeword of order k for residual r."""
    if not -0x8000 <= r <= 0x7FFF:
        raise ValueError(f"residual {r} is not a 16-bit number")
    m = to_unsigned(r) + (1 << k)
    length = 2 * m.bit_length() - 1 - k
    return m, length


def code_length(r, k):
    return codeword(r, k)[1]


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, bits, length):
        self.value = (self.value << length) | bits
        self.length += length

    def words(self):
        """Return the stream as 64-bit words, the last one padded with zeros."""
        count = -(-self.length // 64)
        padded = self.value << (64 * count - self.length)
        return [(padded >> (64 * (count - 1 - i))) & ((1 << 64) - 1) for i in range(count)]


class BitReader:
    """Reads a record from bit 63 of its first word downwards."""

    def __init__(self, bank, address):
        self.bank = bank
        self.address = address
        self.bit = 63

    def get(self):
        word = self.bank[self.address]
        if word is None:
            raise ValueError(f"record reads unwritten word {self.address}")
        value = (word >> self.bit) & 1
        self.bit -= 1
        if self.bit < 0:
            self.bit = 63
            self.address += 1
            if self.address >= len(self.bank):
                raise ValueError("record runs past the end of the bank")
        return value

    def symbol(self, k):
        zeros = 0
        while self.get() == 0:
            zeros += 1
            if zeros > 16:
                raise ValueError("more than 16 leading zeros")
        m = 1
        for _ in range(zeros + k):
            m = (m << 1) | self.get()
        u = m - (1 << k)
        if u > MASK16:
            raise ValueError(f"code value {u} is out of range")
        return from_unsigned(u)
