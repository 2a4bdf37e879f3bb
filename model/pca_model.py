BEAT_BYTES = 16
RECORD_BYTES = 64
FEATURE_STRIDE = 32

C_IN_VALUES = (8, 16, 24, 32)
C_OUT_VALUES = (16, 32, 48, 64)


# ARITHMETIC

def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def distance_key(p, q):
    squared = sum((a - b) * (a - b) for a, b in zip(p, q))
    assert 0 <= squared < (1 << 34)
    return squared >> 2


def requantize(acc, shift):
    acc = wrap_signed(acc, 24)
    rounding = (1 << (shift - 1)) if shift else 0
    return min(127, max(0, (acc + rounding) >> shift))


# SAMPLING AND GROUPING

def farthest_point_sampling(points, centroid_count):
    centroids = [0]
    minimum = None
    for _ in range(1, centroid_count):
        last = points[centroids[-1]]
        keys = [distance_key(p, last) for p in points]
        if minimum is None:
            minimum = keys
        else:
            minimum = [min(m, k) for m, k in zip(minimum, keys)]
        best = 0
        for index, value in enumerate(minimum):
            if value > minimum[best]:
                best = index
        centroids.append(best)
    return centroids


def ball_query(search_set, centers, radius, k):
    """Return (indices, count) per center, with filling slots repeating slot 0."""
    lists = []
    for center in centers:
        found = []
        for index, point in enumerate(search_set):
            if distance_key(point, center) <= radius:
                found.append(index)
                if len(found) == k:
                    break
        assert found, "a center is always inside its own ball"
        count = len(found)
        lists.append((found + [found[0]] * (k - count), count))
    return lists


def group_layer(points, centroids, layer_centroids, search, radius, k):
    if search == 0:
        search_set = points
    else:
        search_set = [points[centroids[r]] for r in range(search)]
    centers = [points[centroids[c]] for c in range(layer_centroids)]
    return ball_query(search_set, centers, radius, k)


# ENCODE

def encode_vector(weights, features, c_in, c_out, shift):
    out = []
    for o in range(c_out):
        acc = sum(weights[o][i] * features[i] for i in range(c_in))
        out.append(requantize(acc, shift))
    return out


def encode_layer(lists, features, weights, c_in, c_out, shift):
    """Outputs by centroid and slot. Filling slots copy slot 0 without being computed."""
    outputs = []
    for indices, count in lists:
        row = [encode_vector(weights, features[indices[s]], c_in, c_out, shift) for s in range(count)]
        row += [row[0]] * (len(indices) - count)
        outputs.append(row)
    return outputs


def max_pool(outputs):
    return [[max(column) for column in zip(*row)] for row in outputs]


# MEMORY FORMATS

def to_bytes(values, bits=8):
    data = bytearray()
    for value in values:
        data += (value & ((1 << bits) - 1)).to_bytes(bits // 8, "little")
    return bytes(data)


def point_image(points, upper_words):
    data = bytearray()
    for (x, y, z), upper in zip(points, upper_words):
        data += to_bytes([x, y, z, upper], 16)
    return bytes(data)


def centroid_image(centroids):
    beats = -(-len(centroids) // 8)
    ranks = centroids + [0] * (beats * 8 - len(centroids))
    return to_bytes(ranks, 16)


def list_record(indices, count):
    k = len(indices)
    beats = -(-k // 8)
    slots = [((1 << 15) if s >= count else 0) | (indices[s] & 0x7FF) for s in range(k)]
    slots += [0] * (beats * 8 - k)
    return to_bytes(slots, 16)


def list_images(lists, base):
    """Map of byte address to record bytes for every centroid."""
    return {base + RECORD_BYTES * c: list_record(indices, count) for c, (indices, count) in enumerate(lists)}


def feature_image(vector):
    return to_bytes(vector)


def weight_image(weights, c_in, c_out):
    data = bytearray()
    for group in range(c_out // 4):
        for i in range(c_in):
            for m in range(4):
                data += to_bytes([weights[4 * group + m][i]])
    return bytes(data)


def output_image(outputs, c_out):
    data = bytearray()
    for row in outputs:
        for vector in row:
            assert len(vector) == c_out
            data += to_bytes(vector)
    return bytes(data)


def beats_of(data):
    assert len(data) % BEAT_BYTES == 0
    return [int.from_bytes(data[i:i + BEAT_BYTES], "little") for i in range(0, len(data), BEAT_BYTES)]


# SYSTEM MEMORY

class Memory:
    """Sparse beat-addressed memory image."""

    def __init__(self):
        self.beats = {}

    def write(self, address, data):
        assert address % BEAT_BYTES == 0
        for offset, beat in enumerate(beats_of(data)):
            self.beats[address + BEAT_BYTES * offset] = beat

    def read_bytes(self, address, length):
        data = bytearray()
        for offset in range(length):
            beat_address = (address + offset) & ~(BEAT_BYTES - 1)
            shift = 8 * ((address + offset) % BEAT_BYTES)
            data.append((self.beats[beat_address] >> shift) & 0xFF)
        return bytes(data)


def read_points(memory, base, count):
    points = []
    for p in range(count):
        raw = memory.read_bytes(base + 8 * p, 6)
        points.append(tuple(wrap_signed(int.from_bytes(raw[2 * a:2 * a + 2], "little"), 16) for a in range(3)))
    return points


def read_features(memory, base, count, c_in):
    return [[wrap_signed(b, 8) for b in memory.read_bytes(base + FEATURE_STRIDE * j, c_in)] for j in range(count)]


def read_weights(memory, base, c_in, c_out):
    raw = memory.read_bytes(base, c_in * c_out)
    weights = [[0] * c_in for _ in range(c_out)]
    for group in range(c_out // 4):
        for i in range(c_in):
            for m in range(4):
                weights[4 * group + m][i] = wrap_signed(raw[(group * c_in + i) * 4 + m], 8)
    return weights


def read_lists(memory, base, centroids, k):
    lists = []
    for c in range(centroids):
        raw = memory.read_bytes(base + RECORD_BYTES * c, 2 * k)
        slots = [int.from_bytes(raw[2 * s:2 * s + 2], "little") for s in range(k)]
        indices = [slot & 0x7FF for slot in slots]
        count = next((s for s, slot in enumerate(slots) if slot >> 15), k)
        lists.append((indices, count))
    return lists
