from dataclasses import dataclass

# SIZES
TILE_LINES = 16
TILE_COLUMNS = 64
TILE_PIXELS = TILE_LINES * TILE_COLUMNS
BLOCK_SIZE = 8
BLOCKS = 16
BACKGROUND_LINES = 8
BACKGROUND_COLUMNS = 32
BACKGROUND_PIXELS = BACKGROUND_LINES * BACKGROUND_COLUMNS
BACKGROUND_WORDS = BACKGROUND_PIXELS * 3 // 2
WHITE = 0xFFFFFF

# CLASS CODES
SMOOTH = 0
TEXT = 1
PICTURE = 2


@dataclass(frozen=True)
class Settings:
    range_smooth: int = 24
    range_text: int = 96
    edge_delta: int = 48
    edge_count: int = 8
    pass_count: int = 30

    @classmethod
    def written(cls, range_smooth, range_text, edge_delta, edge_count, pass_count):
        # Fields as stored by an SPI write
        return cls(range_smooth & 0xFF,
                   max(range_text & 0xFF, 1),
                   edge_delta & 0xFF,
                   edge_count & 0x7F,
                   pass_count & 0x3F)


@dataclass
class BlockResult:
    minimum: int
    maximum: int
    edges: int
    threshold: int
    code: int
    mask: list          # 8 lines of 8 bits, None unless text
    foreground: int     # RGB, None unless text


@dataclass
class TileResult:
    blocks: list
    background: list    # formed, None for a hole
    filled: list        # after the passes, None for a hole left
    class_words: list
    mask_words: list
    foreground_words: list
    background_words: list

    def text_blocks(self):
        return sum(1 for block in self.blocks if block.code == TEXT)


# PIXELS
def channels(pixel):
    return (pixel >> 16) & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF


def rgb(red, green, blue):
    return (red << 16) | (green << 8) | blue


def luma(pixel):
    red, green, blue = channels(pixel)
    return (77 * red + 150 * green + 29 * blue + 128) >> 8


def rounded_mean(total, count):
    return (total + count // 2) // count


def mean_colour(pixels):
    sums = [0, 0, 0]
    for pixel in pixels:
        for index, value in enumerate(channels(pixel)):
            sums[index] += value
    return rgb(*(rounded_mean(total, len(pixels)) for total in sums))


# BLOCK ANALYSIS
def block_origin(block):
    return BLOCK_SIZE * (block // 8), BLOCK_SIZE * (block % 8)


def block_lumas(lumas, block):
    top, left = block_origin(block)
    return [[lumas[(top + y) * TILE_COLUMNS + left + x] for x in range(BLOCK_SIZE)]
            for y in range(BLOCK_SIZE)]


def count_edges(values, edge_delta):
    edges = 0
    for y in range(BLOCK_SIZE):
        for x in range(BLOCK_SIZE):
            if x + 1 < BLOCK_SIZE and abs(values[y][x] - values[y][x + 1]) > edge_delta:
                edges += 1
            if y + 1 < BLOCK_SIZE and abs(values[y][x] - values[y + 1][x]) > edge_delta:
                edges += 1
    return edges


def classify(value_range, edges, settings):
    if value_range < settings.range_smooth:
        return SMOOTH
    if value_range >= settings.range_text and edges >= settings.edge_count:
        return TEXT
    return PICTURE


def analyze_block(pixels, lumas, block, settings):
    values = block_lumas(lumas, block)
    flat = [value for line in values for value in line]
    minimum = min(flat)
    maximum = max(flat)
    edges = count_edges(values, settings.edge_delta)
    threshold = (minimum + maximum + 1) >> 1
    code = classify(maximum - minimum, edges, settings)
    result = BlockResult(minimum, maximum, edges, threshold, code, None, None)
    if code != TEXT:
        return result

    result.mask = [[1 if value < threshold else 0 for value in line] for line in values]
    top, left = block_origin(block)
    ink = [pixels[(top + y) * TILE_COLUMNS + left + x]
           for y in range(BLOCK_SIZE) for x in range(BLOCK_SIZE) if result.mask[y][x]]
    result.foreground = mean_colour(ink)
    return result


def tile_mask(blocks):
    # Mask bit of every tile pixel, 0 outside text blocks.
    mask = [0] * TILE_PIXELS
    for block, result in enumerate(blocks):
        if result.mask is None:
            continue
        top, left = block_origin(block)
        for y in range(BLOCK_SIZE):
            for x in range(BLOCK_SIZE):
                mask[(top + y) * TILE_COLUMNS + left + x] = result.mask[y][x]
    return mask


# BACKGROUND
def form_background(pixels, mask):
    background = []
    for i in range(BACKGROUND_LINES):
        for j in range(BACKGROUND_COLUMNS):
            corners = [(2 * i + dy) * TILE_COLUMNS + 2 * j + dx for dy in (0, 1) for dx in (0, 1)]
            kept = [pixels[index] for index in corners if not mask[index]]
            background.append(mean_colour(kept) if kept else None)
    return background


def fill_pass(background):
    result = list(background)
    for i in range(BACKGROUND_LINES):
        for j in range(BACKGROUND_COLUMNS):
            if background[i * BACKGROUND_COLUMNS + j] is not None:
                continue
            neighbours = []
            for y in (i - 1, i, i + 1):
                for x in (j - 1, j, j + 1):
                    if (y, x) == (i, j):
                        continue
                    if not (0 <= y < BACKGROUND_LINES and 0 <= x < BACKGROUND_COLUMNS):
                        continue
                    value = background[y * BACKGROUND_COLUMNS + x]
                    if value is not None:
                        neighbours.append(value)
            if neighbours:
                result[i * BACKGROUND_COLUMNS + j] = mean_colour(neighbours)
    return result


def fill(background, pass_count):
    for _ in range(pass_count):
        background = fill_pass(background)
    return background


def holes(background):
    return sum(1 for value in background if value is None)


# PARTITION VIEW
def load_index(i):
    # Background raster index of load pixel i.
    block = i // 16
    y = (i % 16) // 4
    x = i % 4
    return (4 * (block // 8) + y) * BACKGROUND_COLUMNS + 4 * (block % 8) + x


def load_stream(background, hole_values=None):
    # A hole goes out with bit 24 clear and RGB 0, or with hole_values[index] when given.
    stream = []
    for i in range(BACKGROUND_PIXELS):
        index = load_index(i)
        value = background[index]
        if value is None:
            stream.append(hole_values[index] if hole_values else 0)
        else:
            stream.append((1 << 24) | value)
    return stream


def background_from_load(stream):
    background = [None] * BACKGROUND_PIXELS
    for i, word in enumerate(stream):
        if (word >> 24) & 1:
            background[load_index(i)] = word & WHITE
    return background


def unload_stream(filled):
    return [WHITE if value is None else value for value in filled]


def fill_partition(stream, pass_count):
    # Unload pixels for one tile of load pixels.
    return unload_stream(fill(background_from_load(stream), pass_count))


# OUTPUT WORDS
def class_words(blocks):
    words = [0, 0]
    for block, result in enumerate(blocks):
        words[block // 8] |= result.code << (2 * (block % 8))
    return words


def mask_words(blocks):
    words = []
    for result in blocks:
        if result.code != TEXT:
            continue
        lines = [sum(bit << x for x, bit in enumerate(line)) for line in result.mask]
        for j in range(4):
            words.append(lines[2 * j] | (lines[2 * j + 1] << 8))
    return words


def foreground_words(blocks):
    words = []
    for result in blocks:
        if result.code != TEXT:
            continue
        red, green, blue = channels(result.foreground)
        words.append((red << 8) | green)
        words.append(blue << 8)
    return words


def background_words(pixels):
    words = []
    for index in range(0, len(pixels), 2):
        red0, green0, blue0 = channels(pixels[index])
        red1, green1, blue1 = channels(pixels[index + 1])
        words.append((red0 << 8) | green0)
        words.append((blue0 << 8) | red1)
        words.append((green1 << 8) | blue1)
    return words


# WHOLE TILE
def process_tile(pixels, settings):
    if len(pixels) != TILE_PIXELS:
        raise ValueError(f"a tile has {TILE_PIXELS} pixels, not {len(pixels)}")
    lumas = [luma(pixel) for pixel in pixels]
    blocks = [analyze_block(pixels, lumas, block, settings) for block in range(BLOCKS)]
    background = form_background(pixels, tile_mask(blocks))
    filled = fill(background, settings.pass_count)
    return TileResult(blocks=blocks,
                      background=background,
                      filled=filled,
                      class_words=class_words(blocks),
                      mask_words=mask_words(blocks),
                      foreground_words=foreground_words(blocks),
                      background_words=background_words(unload_stream(filled)))


# PAGES
def settings_by_tile(tile_count, changes):
    # changes maps a tile index to the Settings copied for that tile and the ones after it.
    if 0 not in changes:
        raise ValueError("the settings of tile 0 must be given")
    current = None
    result = []
    for tile in range(tile_count):
        current = changes.get(tile, current)
        result.append(current)
    return result


def process_tiles(tiles, changes):
    settings = settings_by_tile(len(tiles), changes)
    return [process_tile(pixels, tile_settings) for pixels, tile_settings in zip(tiles, settings)]


def fill_partition_tiles(streams, pass_counts):
    # Unload pixels of consecutive tiles, each filled with its own pass count.
    if len(streams) != len(pass_counts):
        raise ValueError(f"{len(streams)} tiles but {len(pass_counts)} pass counts")
    return [fill_partition(stream, passes) for stream, passes in zip(streams, pass_counts)]
