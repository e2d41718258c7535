# SIZES
TILES = 8
BANKS = 4
QUADS = 64
BEAT_WIDTH = 256
MAX_VERTICES = 32
MAX_TRIANGLES = 48
VERTICES_PER_BEAT = 7
CODES_PER_BEAT = 36
FAR_DEPTH = 0xFFFFFF
GRADIENT_LIMIT = (1 << 31) - 1
READOUT_BEATS = TILES * QUADS

# CODE KINDS
RESTART = 0
LEFT = 1
RIGHT = 2
BACK = 3


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def reset_config(tile):
    return (1 << 16) | tile


def config_fields(config):
    return bits(config, 0, 8), bits(config, 8, 8), bits(config, 16, 1)


# CLUSTER FORMAT

def parse_header(beat):
    return {
        "anchor_x": bits(beat, 0, 16),
        "anchor_y": bits(beat, 16, 16),
        "anchor_z": bits(beat, 32, 24),
        "vertex_count": bits(beat, 56, 6),
        "triangle_count": bits(beat, 62, 6),
        "id_base": bits(beat, 68, 32),
        "bin_mask": bits(beat, 100, 8),
        "frame_end": bits(beat, 108, 1),
    }


def cluster_length(vertex_count, triangle_count):
    return 1 + (vertex_count + 6) // 7 + (triangle_count + 35) // 36


def header_is_malformed(header):
    vc = header["vertex_count"]
    tc = header["triangle_count"]
    if vc == 0 or vc > MAX_VERTICES:
        return True
    if tc == 0 or tc > MAX_TRIANGLES:
        return True
    return header["bin_mask"] == 0


def unpack_vertices(vertex_beats, vertex_count):
    vertices = []
    for k in range(vertex_count):
        field = bits(vertex_beats[k // 7], 36 * (k % 7), 36)
        vertices.append((bits(field, 0, 10), bits(field, 10, 10), bits(field, 20, 16)))
    return vertices


def unpack_codes(code_beats, triangle_count):
    return [bits(code_beats[n // 36], 7 * (n % 36), 7) for n in range(triangle_count)]


def make_header(anchor_x=0, anchor_y=0, anchor_z=0, vertex_count=0, triangle_count=0,
                id_base=0, bin_mask=0, frame_end=0, reserved=0):
    beat = anchor_x & 0xFFFF
    beat |= (anchor_y & 0xFFFF) << 16
    beat |= (anchor_z & 0xFFFFFF) << 32
    beat |= (vertex_count & 63) << 56
    beat |= (triangle_count & 63) << 62
    beat |= (id_base & 0xFFFFFFFF) << 68
    beat |= (bin_mask & 0xFF) << 100
    beat |= (frame_end & 1) << 108
    beat |= (reserved & ((1 << 147) - 1)) << 109
    return beat


def frame_end_beat(filler=0):
    return make_header(frame_end=1) | (filler & ~(1 << 108) & ((1 << 256) - 1))


def pack_vertex(x, y, z):
    return (x & 0x3FF) | ((y & 0x3FF) << 10) | ((z & 0xFFFF) << 20)


def make_code(kind, ref=0):
    return ((kind & 3) << 5) | (ref & 31)


def make_cluster(anchor_x, anchor_y, anchor_z, vertices, codes, id_base, bin_mask,
                 vertex_count=None, triangle_count=None):
    """Beats of one cluster; counts default to the list lengths, spare slots are zero."""
    vc = len(vertices) if vertex_count is None else vertex_count
    tc = len(codes) if triangle_count is None else triangle_count
    beats = [make_header(anchor_x, anchor_y, anchor_z, vc, tc, id_base, bin_mask)]
    for b in range((vc + 6) // 7):
        beat = 0
        for s in range(7):
            k = 7 * b + s
            if k < len(vertices):
                beat |= pack_vertex(*vertices[k]) << (36 * s)
        beats.append(beat)
    for b in range((tc + 35) // 36):
        beat = 0
        for s in range(36):
            n = 36 * b + s
            if n < len(codes):
                beat |= (codes[n] & 127) << (7 * s)
        beats.append(beat)
    return beats


# STRIP DECODER

def decode_cluster(codes, vertex_count, triangle_count):
    """Triangles in issue order as (i0, i1, i2, dropped_by_decoder)."""
    v0 = v1 = v2 = 0
    n = 0
    triangles = []
    for c in codes[:triangle_count]:
        kind = (c >> 5) & 3
        ref = c & 31
        if kind == RESTART:
            tri = (n, min(n + 1, 63), min(n + 2, 63))
            n = min(n + 3, 63)
        elif kind == LEFT:
            tri = (v0, v2, n)
            n = min(n + 1, 63)
        elif kind == RIGHT:
            tri = (v2, v1, n)
            n = min(n + 1, 63)
        else:
            tri = (v2, v1, ref)
        v0, v1, v2 = tri
        out_of_range = max(tri) >= vertex_count
        repeated = v0 == v1 or v1 == v2 or v0 == v2
        triangles.append((v0, v1, v2, out_of_range or repeated))
    return triangles


# TRIANGLE SETUP

def round_half_even(value, shift=16):
    q = value >> shift
    rest = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and q & 1):
        q += 1
    return q


def seed(t):
    return (1 << 24) // (2 * t + 129)


def reciprocal_steps(a):
    """(sh, m, t, r0, p, e, r1) for 1 <= a < 2^21."""
    assert 1 <= a < (1 << 21)
    lead = a.bit_length() - 1
    sh = 20 - lead
    m = a << sh
    t = (m >> 14) & 63
    r0 = seed(t)
    p = (m * r0) >> 20
    e = (1 << 18) - p
    r1 = (r0 * e) >> 17
    return sh, m, t, r0, p, e, r1


def reciprocal(a):
    """r1, which approximates 2^(37 - sh) / a."""
    return reciprocal_steps(a)[6]


def gradients(v0, v1, v2):
    """(area, GX, GY) of the depth plane, gradients with 16 fraction bits."""
    (x0, y0, z0), (x1, y1, z1), (x2, y2, z2) = v0, v1, v2
    dx1 = x1 - x0
    dy1 = y1 - y0
    dx2 = x2 - x0
    dy2 = y2 - y0
    area = dx1 * dy2 - dx2 * dy1
    if area == 0:
        return 0, 0, 0
    dz1 = z1 - z0
    dz2 = z2 - z0
    nx = dz1 * dy2 - dz2 * dy1
    ny = dz2 * dx1 - dz1 * dx2
    sh, _, _, _, _, _, r1 = reciprocal_steps(abs(area))
    gx = min((abs(nx) * r1) >> (21 - sh), GRADIENT_LIMIT)
    gy = min((abs(ny) * r1) >> (21 - sh), GRADIENT_LIMIT)
    GX = gx if (nx > 0) == (area > 0) else -gx
    GY = gy if (ny > 0) == (area > 0) else -gy
    if nx == 0:
        GX = 0
    if ny == 0:
        GY = 0
    return area, GX, GY


def setup_details(v0, v1, v2, anchor_x, anchor_y, anchor_z, bin_x, bin_y, enable):
    """Every intermediate of setup as a dict; 'drop' names the reason or is None."""
    d = {}
    verts = (v0, v1, v2)
    d["dxa"] = anchor_x - 256 * bin_x
    d["dya"] = anchor_y - 256 * bin_y
    (x0, y0, z0), (x1, y1, z1), (x2, y2, z2) = verts
    d["area"], d["GX"], d["GY"] = gradients(v0, v1, v2)
    area = d["area"]
    d["s"] = -1 if area < 0 else 1
    s = d["s"]
    edges = []
    for i, j in ((0, 1), (1, 2), (2, 0)):
        a_ij = s * (verts[i][1] - verts[j][1])
        b_ij = s * (verts[j][0] - verts[i][0])
        top_left = a_ij > 0 or (a_ij == 0 and b_ij > 0)
        edges.append((a_ij, b_ij, verts[i][0], verts[i][1], top_left))
    d["edges"] = edges
    xr = [x + d["dxa"] for x, _, _ in verts]
    yr = [y + d["dya"] for _, y, _ in verts]
    d["i_lo"] = max(0, (min(xr) + 7) >> 4)
    d["i_hi"] = min(15, (max(xr) - 8) >> 4)
    d["j_lo"] = max(0, (min(yr) + 7) >> 4)
    d["j_hi"] = min(15, (max(yr) - 8) >> 4)
    if area != 0:
        dz1 = z1 - z0
        dz2 = z2 - z0
        d["nx"] = dz1 * (y2 - y0) - dz2 * (y1 - y0)
        d["ny"] = dz2 * (x1 - x0) - dz1 * (x2 - x0)
        d["sh"], d["m"], d["t"], d["r0"], d["p"], d["e"], d["r1"] = reciprocal_steps(abs(area))
    if not enable:
        d["drop"] = "disabled"
    elif area == 0:
        d["drop"] = "area"
    elif d["i_lo"] > d["i_hi"] or d["j_lo"] > d["j_hi"]:
        d["drop"] = "box"
    else:
        d["drop"] = None
    return d


def pixel_result(d, v0, anchor_z, i, j):
    """(covered, depth) of pixel (i, j) for the setup d."""
    px = 16 * i + 8 - d["dxa"]
    py = 16 * j + 8 - d["dya"]
    covered = True
    for a_ij, b_ij, xi, yi, top_left in d["edges"]:
        e = a_ij * (px - xi) + b_ij * (py - yi)
        if e < 0 or (e == 0 and not top_left):
            covered = False
    x0, y0, z0 = v0
    z = (z0 << 16) + d["GX"] * (px - x0) + d["GY"] * (py - y0)
    depth = anchor_z + round_half_even(z)
    depth = max(0, min(FAR_DEPTH, depth))
    return covered, depth


def setup_triangle(v0, v1, v2, anchor_x, anchor_y, anchor_z, bin_x, bin_y, enable):
    """None when dropped, else quads in walk order as (address, covered[4], depth[4]).

    Bank b = 2 (j & 1) + (i & 1) of the quad; depth is given for uncovered pixels too.
    """
    d = setup_details(v0, v1, v2, anchor_x, anchor_y, anchor_z, bin_x, bin_y, enable)
    if d["drop"] is not None:
        return None
    quads = []
    for qy in range(d["j_lo"] >> 1, (d["j_hi"] >> 1) + 1):
        for qx in range(d["i_lo"] >> 1, (d["i_hi"] >> 1) + 1):
            covered = []
            depths = []
            for b in range(BANKS):
                i = 2 * qx + (b & 1)
                j = 2 * qy + (b >> 1)
                c, z = pixel_result(d, v0, anchor_z, i, j)
                covered.append(c)
                depths.append(z)
            quads.append((8 * qy + qx, covered, depths))
    return quads


# UNIT

def bank_word(depth, ident):
    return ((depth & FAR_DEPTH) << 32) | (ident & 0xFFFFFFFF)


def readout_beat(words):
    beat = 0
    for b, word in enumerate(words):
        beat |= word << (64 * b)
    return beat


class Tile:
    def __init__(self, index):
        self.index = index
        self.config = reset_config(index)
        self.triangles = 0
        self.frames = 0
        self.clear()

    def clear(self):
        self.banks = [[(FAR_DEPTH, 0)] * QUADS for _ in range(BANKS)]

    def rasterize(self, header, vertices, codes):
        bin_x, bin_y, enable = config_fields(self.config)
        tc = header["triangle_count"]
        for k, (i0, i1, i2, dropped) in enumerate(decode_cluster(codes, header["vertex_count"], tc)):
            self.triangles = (self.triangles + 1) & 0xFFFF
            if dropped:
                continue
            ident = (header["id_base"] + k) & 0xFFFFFFFF
            quads = setup_triangle(vertices[i0], vertices[i1], vertices[i2],
                                   header["anchor_x"], header["anchor_y"], header["anchor_z"],
                                   bin_x, bin_y, enable)
            if quads is None:
                continue
            for address, covered, depths in quads:
                for b in range(BANKS):
                    if covered[b] and depths[b] < self.banks[b][address][0]:
                        self.banks[b][address] = (depths[b], ident)

    def quad_words(self, address):
        return [bank_word(*self.banks[b][address]) for b in range(BANKS)]


class MtrModel:
    """Whole unit: feed beats, get 512 readout beats a frame and the status counters.

    configs[k] is the list of eight CONFIG values in force for frame k; frames
    beyond the list keep the last configuration.
    """

    def __init__(self):
        self.tiles = [Tile(t) for t in range(TILES)]
        self.dropped = 0
        self.frames_out = 0
        self.vis = []
        self.frame_starts = []
        self.cluster_log = []

    def run(self, beats, configs=None):
        configs = configs or []
        position = 0
        frame = 0
        frame_open = False
        while position < len(beats):
            header = parse_header(beats[position])
            if not frame_open:
                self.frame_starts.append(position)
                if frame < len(configs):
                    for t in range(TILES):
                        self.tiles[t].config = configs[frame][t]
                for tile in self.tiles:
                    tile.frames = (tile.frames + 1) & 0xFFFF
                frame_open = True
            if header["frame_end"]:
                self.read_out()
                frame += 1
                frame_open = False
                position += 1
                continue
            length = cluster_length(header["vertex_count"], header["triangle_count"])
            body = beats[position + 1:position + length]
            if len(body) != length - 1:
                raise ValueError("stream ends inside a cluster at beat %d" % position)
            position += length
            if header_is_malformed(header):
                self.dropped = (self.dropped + 1) & 0xFFFF
                self.cluster_log.append((header, "dropped"))
                continue
            vc = header["vertex_count"]
            tc = header["triangle_count"]
            vertex_beats = body[:(vc + 6) // 7]
            code_beats = body[(vc + 6) // 7:]
            vertices = unpack_vertices(vertex_beats, vc)
            codes = unpack_codes(code_beats, tc)
            self.cluster_log.append((header, "taken"))
            for t in range(TILES):
                if header["bin_mask"] >> t & 1:
                    self.tiles[t].rasterize(header, vertices, codes)
        return self.vis

    def read_out(self):
        for tile in self.tiles:
            for address in range(QUADS):
                self.vis.append(readout_beat(tile.quad_words(address)))
            tile.clear()
        self.frames_out = (self.frames_out + 1) & 0xFFFF

    def status(self):
        """TRIANGLES of tiles 0 to 7, then DROPPED."""
        return [tile.triangles for tile in self.tiles] + [self.dropped]


def run_stream(beats, configs=None):
    """(vis beats, status words) of a whole stream."""
    model = MtrModel()
    vis = model.run(beats, configs)
    return vis, model.status()

