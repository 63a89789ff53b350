"""Node tables and the store image"""

import math
import random

from .code import BitReader, BitWriter, code_length, codeword, residual

ELEMENTS = 256
GROUPS = 16
GRID = (8, 8, 16)
BANK_WORDS = 2048
INDEX_WORDS = 128


class TableFull(Exception):
    pass


def bank_of(x, y):
    return (x + y) % 2


def node_index(x, y, z):
    return 32 * z + 4 * y + x // 2


def record_order():
    """Element numbers in the order of a record: group heads, then groups."""
    order = [16 * g for g in range(GROUPS)]
    for g in range(GROUPS):
        order.extend(16 * g + j for j in range(1, 16))
    return order


RECORD_ORDER = record_order()


class Table:
    """Node delays of a box of the grid from the origin: values[(x, y, z)] is 256 delays."""

    def __init__(self, shape, values):
        nx, ny, nz = shape
        if not (1 <= nx <= GRID[0] and 1 <= ny <= GRID[1] and 1 <= nz <= GRID[2]):
            raise ValueError(f"grid {shape} does not fit {GRID}")
        self.shape = shape
        self.values = values

    def nodes(self):
        nx, ny, nz = self.shape
        return [(x, y, z) for z in range(nz) for y in range(ny) for x in range(nx)]


def predictions(table, node):
    """Return the prediction of every element of a node, in element order."""
    x, y, z = node
    values = table.values[node]
    above = table.values[(x, y, z - 1)] if z > 0 else [0] * ELEMENTS
    return [above[e] if e % 16 == 0 else values[e - 1] for e in range(ELEMENTS)]


def record_residuals(table, node):
    values = table.values[node]
    prediction = predictions(table, node)
    return [residual(values[e], prediction[e]) for e in RECORD_ORDER]


def record_words(table, node, k):
    writer = BitWriter()
    for r in record_residuals(table, node):
        writer.put(*codeword(r, k))
    return writer.words()


def record_lengths(table, k):
    """Return a function that gives the codeword lengths of a node's record, in record order."""
    lengths = {node: [code_length(r, k) for r in record_residuals(table, node)] for node in table.nodes()}

    def of_node(node):
        if node not in lengths:
            raise KeyError(f"node {node} is outside the table's grid {table.shape}")
        return lengths[node]

    return of_node


def build_image(table, k):
    """Lay out the store as the table compiler does: two banks of 2048 words, None where unwritten."""
    banks = [[None] * BANK_WORDS for _ in range(2)]
    next_word = [INDEX_WORDS, INDEX_WORDS]
    for node in sorted(table.nodes(), key=lambda n: node_index(*n)):
        bank = bank_of(node[0], node[1])
        words = record_words(table, node, k)
        start = next_word[bank]
        if start + len(words) > BANK_WORDS:
            raise TableFull(f"bank {bank} needs more than {BANK_WORDS} words at node {node}")
        banks[bank][start:start + len(words)] = words
        next_word[bank] = start + len(words)

        # index entry
        n = node_index(*node)
        word = banks[bank][n // 4] or 0
        field = 16 * (n % 4)
        banks[bank][n // 4] = (word & ~(0xFFFF << field)) | (start << field)
    return banks


def image_writes(banks):
    """Return (store word w, data) for every written word, w = 2048 bank + address."""
    return [(BANK_WORDS * b + a, word) for b in range(2) for a, word in enumerate(banks[b]) if word is not None]


def index_entry(banks, node):
    bank = banks[bank_of(node[0], node[1])]
    n = node_index(*node)
    word = bank[n // 4]
    if word is None:
        raise ValueError(f"index word of node {node} is unwritten")
    entry = (word >> (16 * (n % 4))) & 0xFFFF
    if entry >> 11:
        raise ValueError(f"index entry of node {node} has bits [15:11] set")
    return entry


def decode_node(banks, k, node, heads_above):
    """Decode one record with the heads of the node above (None at depth 0)."""
    reader = BitReader(banks[bank_of(node[0], node[1])], index_entry(banks, node))
    values = [None] * ELEMENTS
    for e in RECORD_ORDER:
        r = reader.symbol(k)
        if e % 16 == 0:
            p = heads_above[e // 16] if heads_above is not None else 0
        else:
            p = values[e - 1]
        values[e] = (p + r) & 0xFFFF
    return values


def decode_image(banks, k, shape):
    """Read back every node of a box from a store image, column by column from the top."""
    nx, ny, nz = shape
    values = {}
    for x in range(nx):
        for y in range(ny):
            heads = None
            for z in range(nz):
                node_values = decode_node(banks, k, (x, y, z), heads)
                values[(x, y, z)] = node_values
                heads = [node_values[16 * g] for g in range(GROUPS)]
    return values


def element_position(e):
    """Place the quadrant's 16 x 16 elements on a unit pitch, centred."""
    return (e % 16) - 7.5, (e // 16) - 7.5


def smooth_table(shape, seed):
    """Delays of a focused probe: path difference from each element to the node, plus noise."""
    rng = random.Random(seed)
    nx, ny, nz = shape
    values = {}
    for x in range(nx):
        for y in range(ny):
            base = rng.randrange(0, 0x10000)
            for z in range(nz):
                fx = (x - nx / 2) * 6 + rng.uniform(-1, 1)
                fy = (y - ny / 2) * 6 + rng.uniform(-1, 1)
                fz = 10 + 12 * z
                scale = rng.uniform(0.5, 3)
                base += rng.randrange(500, 3000)
                node_values = []
                for e in range(ELEMENTS):
                    ex, ey = element_position(e)
                    path = math.sqrt((fx - ex) ** 2 + (fy - ey) ** 2 + fz ** 2)
                    node_values.append((base + int(scale * path) + rng.randrange(-1, 2)) & 0xFFFF)
                values[(x, y, z)] = node_values
    return Table(shape, values)


def extreme_residuals(k):
    """Residuals that give every codeword length of order k, each at both ends of its range."""
    result = []
    for length_log in range(k, 17):
        for m in (1 << length_log, (2 << length_log) - 1):
            u = m - (1 << k)
            if u <= 0xFFFF:
                result.append(u // 2 if u % 2 == 0 else -(u + 1) // 2)
    return result


def set_residuals(table, node, residuals):
    """Replace a node's values so that its record holds the given residuals, repeated."""
    x, y, z = node
    above = table.values[(x, y, z - 1)] if z > 0 else [0] * ELEMENTS
    values = [0] * ELEMENTS
    for i, e in enumerate(RECORD_ORDER):
        r = residuals[i % len(residuals)]
        p = above[e] if e % 16 == 0 else values[e - 1]
        values[e] = (p + r) & 0xFFFF
    table.values[node] = values


def adversarial_table(shape, k, seed, nodes):
    """A smooth table in which the given nodes carry every codeword length of order k."""
    table = smooth_table(shape, seed)
    rng = random.Random(seed + 1)
    for node in nodes:
        residuals = extreme_residuals(k)
        rng.shuffle(residuals)
        set_residuals(table, node, residuals)
    return table


def image_lengths(table, k):
    """Return the set of codeword lengths used by a table."""
    lengths = set()
    for node in table.nodes():
        lengths.update(codeword(r, k)[1] for r in record_residuals(table, node))
    return lengths
