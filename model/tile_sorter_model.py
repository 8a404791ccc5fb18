"""Reference model of the tile-bin sorter's bins, drops and drain stream."""

SCREEN_COLUMNS = 64
SCREEN_ROWS = 32
TILES = SCREEN_COLUMNS * SCREEN_ROWS
PATCH_MODULUS = 1 << 16
COORD_BITS = 18
# open patches a slice tracks, as the ID register reports it
REORDER_WINDOW = 32


class Beat:
    """One triangle beat of a tessellator lane, vertices in signed 14.4 fixed point."""

    def __init__(self, patch, prim, offset, vertices, eop=False, empty=False):
        self.patch = patch % PATCH_MODULUS
        self.prim = prim & 0x3FFF
        self.offset = offset & 0xFFFFFFFF
        self.vertices = list(vertices)
        self.eop = eop
        self.empty = empty
        for x, y in self.vertices:
            for value in (x, y):
                if not -(1 << (COORD_BITS - 1)) <= value < (1 << (COORD_BITS - 1)):
                    raise ValueError("coordinate %d out of 14.4 range" % value)

    def word(self):
        value = 0
        position = 0
        for x, y in self.vertices:
            value |= (x & 0x3FFFF) << position
            value |= (y & 0x3FFFF) << (position + 18)
            position += 36
        value |= self.patch << 108
        value |= self.prim << 124
        value |= self.offset << 138
        value |= int(self.eop) << 170
        value |= int(self.empty) << 171
        return value

    def entry(self):
        return (self.patch << 46) | (self.prim << 32) | self.offset


def tile_of(coordinate):
    # arithmetic shift right by 9: 4 fraction bits and 32 pixels a tile
    return coordinate >> 9


def tile_box(beat):
    """Clamped (tx_min, tx_max, ty_min, ty_max), or None when the beat gives no entry."""
    if beat.empty:
        return None
    xs = [x for x, _ in beat.vertices]
    ys = [y for _, y in beat.vertices]
    tx_min, tx_max = tile_of(min(xs)), tile_of(max(xs))
    ty_min, ty_max = tile_of(min(ys)), tile_of(max(ys))
    if tx_max < 0 or tx_min >= SCREEN_COLUMNS or ty_max < 0 or ty_min >= SCREEN_ROWS:
        return None
    return (max(tx_min, 0), min(tx_max, SCREEN_COLUMNS - 1),
            max(ty_min, 0), min(ty_max, SCREEN_ROWS - 1))


def tiles_of(beat):
    box = tile_box(beat)
    if box is None:
        return []
    tx_min, tx_max, ty_min, ty_max = box
    return [(ty << 6) | tx
            for ty in range(ty_min, ty_max + 1)
            for tx in range(tx_min, tx_max + 1)]


def slice_of(tile):
    tx = tile & 63
    ty = tile >> 6
    return ((ty & 1) << 2) | (tx & 3)


class PassResult:
    def __init__(self, bins, dropped, tile_chunks_log2):
        self.bins = bins
        self.dropped = dropped
        self.tile_chunks_log2 = tile_chunks_log2

    @property
    def kept(self):
        return sum(len(entries) for entries in self.bins)

    @property
    def chunk_writes(self):
        return sum((len(entries) + 3) // 4 for entries in self.bins)

    @property
    def filled_tiles(self):
        return sum(1 for entries in self.bins if entries)


def bin_pass(beats, first_patch, tile_chunks_log2):
    """Bins of one pass from its taken beats, each list given in its lane's order.

    Entries go in patch order and, within a patch, in the order its lane
    delivered them. A bin keeps its first 4 * TILE_CHUNKS entries.
    """
    capacity = 4 << tile_chunks_log2
    ordered = sorted(enumerate(beats),
                     key=lambda item: ((item[1].patch - first_patch) % PATCH_MODULUS, item[0]))
    bins = [[] for _ in range(TILES)]
    dropped = 0
    for _, beat in ordered:
        for tile in tiles_of(beat):
            if len(bins[tile]) < capacity:
                bins[tile].append(beat.entry())
            else:
                dropped += 1
    return PassResult(bins, dropped, tile_chunks_log2)


def chunk_address(bin_base, tile_chunks_log2, tile, chunk):
    return bin_base + ((tile << tile_chunks_log2) + chunk) * 32
